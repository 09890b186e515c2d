006 unit: first synthesis of the top
=====================================

The top was synthesized with OpenROAD-flow-scripts and the project's own Yosys script
(``flow/unit/synth.tcl``) at the slow corner, with the eight slices as black
boxes and the ``fakeram7_64x28`` mapping cache as a macro. Every module is
kept, clock gates go on enables of eight flops or more (ICG cell, test enable
tied low until the scan stage), the adder map is empty and DFFHQx4 is barred.
ABC was offered LVT, RVT and SLVT, LVT first.

Two faults of the script showed on the way. Yosys's ``rename`` is shadowed by
Tcl's own command inside a Tcl script, so the register renaming now runs as
``yosys rename -wire``. The slang front end writes every parameter of the
slice module onto the black-box instances (``ENTRY_BITS``, ``PASSES`` and
more), which OpenROAD's Verilog reader cannot take; the script now drops all
parameters of the ``depth_slice`` cells before writing the netlist, since the
RTL instantiates the slices with their defaults.

The counts, from ``flow/common/cell_count.tcl``::

    cells 39448 (logic 36287, buffers 3145, ties 16), flops 10335, clock gates 99, macros 9
    SLVT 7908 of 39448 cells, 20.0% (limit 35%)
    FA, HA, SLVT XOR/XNOR 263 of 39457 instances, 0.67% (limit under 3%)
    CELL COUNT PASS

Unlike the slice (run 001), the top stays well inside the SLVT limit with all
three flavours, so its synthesis keeps SLVT. The spill engine's RTL changed
after this run; the synthesis behind run 007 gave::

    cells 33174 (logic 30475, buffers 2683, ties 16), flops 8026, clock gates 90, macros 9, taps and fill 0
    SLVT 7409 of 33174 cells, 22.3% (limit 35%)
    FA, HA, SLVT XOR/XNOR 195 of 33183 instances, 0.59% (limit under 3%)

Cells by module (each instance's cells include its submodules'):

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``spill_engine``
     - 30,244
   * - of which ``data_fifo`` (256 bits, 16 entries, gclk to fclk)
     - 12,947
   * - of which ``beat_fifo`` (259 bits, 8 entries, fclk to gclk)
     - 6,621
   * - of which ``spill_flush``, ``spill_slots``, ``axi_master``
     - 2,540, 2,043, 1,850
   * - of which ``spill_translate``, ``spill_load``
     - 1,583, 1,179
   * - ``result_collector``
     - 3,488
   * - ``register_block``, ``quad_distributor``
     - 1,582, 1,546
   * - ``flush_column_select`` (four)
     - 569 each
   * - ``register_port``
     - 286

At the first synthesis the logic (36,287 cells) was within the size check's
ceiling of 48,000 (1.5 times the limits' 32,000) but 2.3 times the planned
16,000. The two wide FIFOs then held 6,144 flip-flops and their read
multiplexers, half of the top. At run 007 the logic is 30,475 cells, still
1.9 times the plan. This is a miss against the plan, not against a limit.

Not checked here: timing of the netlist, which is judged at placement.
