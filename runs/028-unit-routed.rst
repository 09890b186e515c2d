028 unit: the top routed, filled and streamed, on run 027's slice
=================================================================

The top was built in the sign-off build folder at commit 6d619f3 (its
stages as in c1c9c83), on the slice's clock-tree views of run 027, so that
its detailed route ran beside the slice's. Its fill, GDS and hand-off
views came after the slice's final database and read the slice's final
views. Stage times at six threads, detailed route at eight::

    unit-place: done in 172 s       Placed: worst slack 39.0 ps, ..., worst hold slack 23.1 ps
    unit-cts: done in 203 s         Clock tree repaired: worst slack -0.5 ps, ..., worst hold slack 4.9 ps
    unit-route: done in 872 s       Global route: worst slack -102.9 ps, total negative slack -13101.3 ps, worst hold slack -19.9 ps
    unit-detail: done in 7634 s     Detailed route: 796 DRC markers
    unit-fill: done in 37 s
    unit-gds: done in 48 s

The slice's insertion delay was 237.4 ps at SS in its clock-tree view and
is 233.1 ps in its final one, so the strip was balanced about 4 ps late
against the final slice.

Clock tree
----------

The tree put 4,632 hold buffers in and gave, at SS on placement
estimates::

    Clock arrival at SS, late: strip registers 687.4 to 764.2 ps, mean 723.2 ps
    Clock arrival at SS, late: slice_0/gclk 493.7 ps, its registers 731.1 ps   (slices 729.0 to 731.6 ps)
    Clock arrival at SS, late: mapping cache 764.6 ps

On the global route the slices' clock pins spread from 542.1 to 606.2 ps
and the strip's registers from 727.3 to 838.5 ps.

Detailed route
--------------

Nine iterations (0 to 8) at eight threads, about two hours in all, the
first three beside the slice's ECO, sign-off run and CI:

| Iteration | 0 | 1 | 2 | 3 | 4 | 5 to 8 |
|---|---|---|---|---|---|---|
| Violations | 28,753 | 3,763 | 3,038 | 868 | 798 | 796 |
| Minutes | 40 | 43 | 20 | 11 | 3 | 1 each |

Every one of the 796 markers that remain lies within 20 um of the mapping
cache's pin edge (x 490 um, y 30 to 50 um), most of them on M5 and the
vias to it::

    487 Lef58EolKeepOut, 142 Short, 115 Lef58CutSpacingTable, 29 Metal Spacing,
    18 Cut Short, 4 Rect Only, 1 Lef58SpacingEndOfLine
    M4 40, M5 559, M6 64, V4 70, V5 63

The cache's pins stand at the M4 pitch along one edge, and the router
could not reach them all without breaking the end-of-line rules. The
iterations after the fourth changed nothing there. The cache's pin edge
needs more room, by a keep-out of cells in front of it or by its
placement, which this run did not try.

Timing on the extracted layout
------------------------------

::

    Detailed route: worst slack -213.0 ps, total negative slack -44578.0 ps, worst hold slack -22.6 ps
    Views at SS: worst slack -213.0 ps, worst hold slack -8.9 ps

The worst path is the same kind as at global route, and the clock makes
most of the miss::

    722.8  722.8   clock network delay (propagated)   launch, spill/flush/stage_column[4][1]
          1720.5   data arrival time
    585.6 1528.6   clock network delay (propagated)   capture, spill/data_fifo/entries[7][113]
          -213.0   slack (VIOLATED)

The data FIFO's clock gates take their clock about 140 ps before the flush
stage's registers. The strip's tree change that followed this run (cb7a4de)
balances each gate's and each leaf's registers to the latest group and
brought the strip from 76.8 to 18.8 ps of spread at the tree stage, with
the data FIFO's registers among those it moves; it has not been routed.

Sign-off run
------------

``signoff run signoff/depth_unit.toml --only`` with every check but
``drc`` and ``gatesim``, at eight cores, took 1 hour 40 minutes::

    OPEN  slack        29 of 36 items passed, 3854 s
    OPEN  ir           0 of 2 items passed, 3561 s
            fail drop/VDD: 6.8691 % (at most 2), 48.1 mV at slice_3 (598.968, 130.497)
    OPEN  electrical   7 of 13 items passed, 3851 s
            fail slew/func/SS: 404 pins over; worst flush_select_0/place19457/A 0.5626 ns (at most 0.32)
    OPEN  clocks       17 of 22 items passed, 4948 s
            fail port_skew/func/SS/gclk: 0.070039 ns (at most 0.04715), ... 11 of 420 port registers over
    OPEN  routing      4 of 20 items passed, 5979 s
    SIGNOFF FAIL depth_unit (not signed off): 7 passed; failed: equiv, rtl, placement, macros, grid,
      antenna, power, corners, parasitics, sdc, constrained, exceptions, levels; open: structure,
      crossings, routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt,
      faults; not run: gatesim, drc

The 13 failed checks failed only on their pending rows, written before the
top had a layout, which had nothing left to hold. Those rows were removed
and the others given this run's figures. A second run of seven of the
checks on the same layout, with the new pending rows, read::

    PASS  equiv        6 of 6 items passed, 102 s
    OPEN  structure    6 of 7 items passed, 108 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 231 s
    OPEN  crossings    5 of 6 items passed, 282 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF PARTIAL depth_unit (not signed off): 3 passed; open: structure, crossings, record; ...

The other checks were not run again after the change. Its figures: power 219.3 mW, 1.23 m of wire, 7,105.6
um2 of the top's own cells, setup -213.0 ps, hold -22.6 ps.

Own checks on the final views
-----------------------------

::

    PASS scan shift: 24 chains, 24457 flops on them, 24457 scan flops in the netlist, 256 bits each, 1546 edges
    PASS scan exit: reset after the shift, then 24 quads and both tiles' spill, 15514 samples of control outputs, none unknown
    TOP CHANNELS PASS: 9.94 9.94 9.94 11.61 um (at most 12) in build/unit/6_final.odb
    CELL SHARES PASS depth_unit: SLVT 6300 of 48443 cells, 13.0% (limit 35%); FA, HA, SLVT XOR/XNOR 186 of 48452 instances, 0.38%
    FAIL flat setup func SS: -267.5 ps, spill/load/load_data[62]$_DFFE_PP_/QN to slice_4/memory/load_request_data[62]$_DFFE_PP_/D
    FAIL flat hold func FF: -22.6 ps, collector/entry[300]$_DFFE_PP_/QN to flush_select_1/column_data[23]$_DFF_P_/SI
    PASS flat setup shift SS: 4128.2 ps, reg_request to port/_399_/ENA
    FAIL top to slice skew func SS: -141.4 ps (at most 30) over 5792 slice pins
    IR DROP SPLIT FAIL: VDD 0.344% + 6.869% = 7.213%, VSS 0.357% + 6.836% = 7.193% (slice + top, under 3% per rail)

Each negative target failed as it must. Those of the flat timing and the
skew fail on the final views without their faults too, so here they show
only that the checks can fail. The channel target's negative test had also
passed when the check could not read the slice's abstract; its pattern now
needs a measured channel.
