037 unit: a register copy of the quad and load buses for each column
=====================================================================

At global route of run 034 reproduced, 138 slice input pins were over the
slices' 150 ps input slew limit at SS, the worst 392 ps at
``slice_3/quad_depth[1]``. Every one of them was on the quad distributor's
bus (76 pins) or the spill engine's load bus (62 pins, all ``load_data``).
Each bus was one register broadcast to the same pins of all eight slices,
so each bit was a net with eight loads spread over the whole die, and
repair's buffers on those nets were moved off their Steiner points by the
legalizer.

The distributor's bus (command, position, coverage, depth plane, stencil
reference, tag and slot, 148 bits) and the load bus's slot, address and
data (264 bits) are now registered four times, with the same D and
enable, in a generate loop. Slice k and slice k+4 read copy k, so each
copy drives the two slices of one column and can be placed in the strip
below it. ``slice_valid`` and ``load_valid`` stay one bit per slice, and
the slices are unchanged. Yosys merges equal registers, so each copy's
process carries ``keep``, as in ``reset_distributor``. No pipeline stage
is added, and the workload's figures stay at 1 quad per cycle, 752 spill
cycles and 9 cycles quad to result.

The top's synthesis (``make unit-synth``) at commit 085ff03 keeps all four
copies: 592 flops named ``slice_*`` in the distributor (4 x 148) and 1,056
named ``load_*`` in ``spill_load`` (4 x 264), and in the netlist slice k
and slice k+4 connect to copy k::

    cells 37622 (logic 34915, buffers 2691, ties 16), flops 10305, clock gates 90, macros 9, taps and fill 0
    SLVT 7341 of 37622 cells, 19.5% (limit 35%)
    FA, HA, SLVT XOR/XNOR 204 of 37631 instances, 0.54% (limit under 3%)
    CELL COUNT PASS

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - Before (run 036, cd220d3)
     - After (085ff03)
   * - Cells
     - 35,154
     - 37,622
   * - Flops
     - 9,069
     - 10,305
   * - Buffers
     - 2,687
     - 2,691
   * - SLVT share
     - 21.0%
     - 19.5%
   * - FA, HA, SLVT XOR/XNOR
     - 0.58%
     - 0.54%
   * - Yosys area, mapping cache included
     - 4,939.3 um2
     - 5,353.3 um2

The 1,236 new flops are 3 x 412, and their enable multiplexers make up
most of the rest of the 2,468 new cells. The top stays under its size
ceiling of 48,000 synthesized cells.

On two RTL copies, one whose column 2 quad bus copy never took a new
command and one whose column 1 load data copy never took an AXI beat,
every one of the eleven testbench runs failed, for example::

    MISMATCH at 391.662 ns (gclk cycle 416): result with tag 0 (mask 0000) matches no outstanding quad
    MISMATCH at 1246.963 ns (gclk cycle 1323): tag 0 quad (3,5) slice 5 coverage ffff z0 6400 dx 00000000 dy 00000000 ...

``signoff run signoff/depth_unit.toml --only lock,design,bench,mutants``
passed all sixteen bench items and caught 30 of 30 mutants and 20 of 20
in control logic, one of them in the copies' slot multiplexer. The same
run of ``signoff/depth_slice.toml``, whose slices are tested in the top's
testbench, passed its bench and caught 30 of 30 and 20 of 20. Coverage
(``make ci-unit-coverage ci-slice-coverage``) gave 98.47% of lines and
97.60% of branches at the top, and 99.23% and 97.69% in the slice. ``make four-state`` passed (52,482 samples of control outputs,
none unknown), and ``make four-state-negative`` failed as it must.

The layout has not been rebuilt. Placement, global route, timing and the
scan shift simulation were not run on this RTL, so whether the placer
puts each copy below its column and whether the slew violations on these
pins are gone is still open. The copies also add 1,236 scan flops to the
top's chains, and ``beat_data`` from the read FIFO and the distributor's
head register now each drive four registers along the strip instead of
one.
