001 slice: first synthesis of the slice RTL
===========================================

The slice was synthesized with OpenROAD-flow-scripts and the project's own Yosys
script at the slow corner, with every module kept, clock gates on enables
of eight flops or more, no adder map and DFFHQx4 barred. ABC was offered
LVT, RVT and SLVT. The cell count failed on the SLVT share::

    cells 23455 (logic 21728, buffers 1711, ties 16), flops 2416, clock gates 23, macros 4
    SLVT 9499 of 23455 cells, 40.5% (limit 35%)
    FA, HA, SLVT XOR/XNOR 431 of 23459 instances, 1.84% (limit under 3%)
    CELL COUNT FAIL: SLVT share 40.5% over 35%

SLVT cells have the same area as the other flavours and are faster, so
ABC's delay-driven mapping takes them wherever a path is near its target.
The flow now maps to LVT and RVT only. SLVT stays available to the repairs after
placement, whose share the placed netlist's count holds to the same limit.
The second synthesis, on the same RTL, gave the same structure in the
other flavours::

    cells 23465 (logic 21728, buffers 1721, ties 16), flops 2416, clock gates 23, macros 4
    SLVT 0 of 23465 cells, 0.0% (limit 35%)
    FA, HA, SLVT XOR/XNOR 0 of 23469 instances, 0.00% (limit under 3%)
    CELL COUNT PASS

Cells by module at the first synthesis (each instance's cells include its
submodules'):

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells each
     - Cells in all
   * - ``depth_slice``
     - 1
     - 23,459
     - 23,459
   * - ``render_update``
     - 1
     - 8,269
     - 8,269
   * - ``sample_test``
     - 8
     - 742 to 754
     - 5,948
   * - ``forwarding_register``
     - 1
     - 1,064
     - 1,064
   * - ``slice_memory``
     - 1
     - 7,682
     - 7,682
   * - ``sram_64x256`` (one macro)
     - 4
     - 1
     - 4
   * - ``plane_setup``
     - 1
     - 2,808
     - 2,808
   * - ``sample_interpolator``
     - 8
     - 300 and 311
     - 2,444
   * - ``slice_input_queue``
     - 1
     - 1,780
     - 1,780
   * - ``slice_sequencer``
     - 1
     - 472
     - 472

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT, RVT, SLVT
     - LVT, RVT
   * - cells (logic)
     - 23,455 (21,728)
     - 23,465 (21,728)
   * - cell area (Liberty), um2
     - 2,671
     - 2,665
   * - SLVT share
     - 40.5%
     - 0%
   * - FA, HA, SLVT XOR/XNOR
     - 1.84%
     - 0%

The planned 21,000 cells hold: the logic is 21,728 against a ceiling of
63,000 (1.5 times the limits' 42,000). Not checked here: timing of the
netlist, which is judged at placement (runs 002 and 003).
