004 slice: repair without banned cells, newer RTL, one stage at a time
=====================================================================

Setup repair no longer uses the cells that the kit update bans (FA, HA,
SLVT XOR and XNOR), since in run 003 its Vt swaps had brought in 38 of
them. The RTL had moved on meanwhile (the sample test and the input
queue), so synthesis gave 24,683 cells (logic 22,770) and 2,410 flops,
against 23,465 and 2,416 in run 003. From the placement log::

    Global placement: worst slack -241.1 ps, total negative slack -69090.3 ps
    [INFO RSZ-0051] Resized 1423 instances: 321 up, 0 up match, 0 down, 1102 VT
    [INFO RSZ-0049] Cloned 17 instances.
    Placed: worst slack -40.3 ps, total negative slack -197.3 ps, worst hold slack 7.9 ps
    cells 28594 (logic 22776, buffers 5816, ties 2), flops 2410, clock gates 23, macros 4, taps and fill 1635
    SLVT 1017 of 28594 cells, 3.6% (limit 35%)
    FA, HA, SLVT XOR/XNOR 0 of 28598 instances, 0.00% (limit under 3%)

Nine endpoints fail. Seven are ``ce_in`` and ``we_in`` of the macros
(-18 to -40 ps), on the same path as in run 003: the forwarding hit selects the
stored word, lane 4's compare and the OR of the change bits decide the
write, and the enable then runs to the control pins at the far end of the
macros' pin edges. The other two (a macro pin and a plane setup
register) miss by 0.2 ps or less. Because
the RTL changed between runs 003 and 004, the gain from -116.8 to
-40.3 ps cannot be put down to the flow alone. The global route found no
overflow (usage 24.8%, M5 15%, M6 17%).

The floorplan check and the early sign-off run passed on this database::

    FLOORPLAN CHECK PASS
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed

Two runs of the flow had written the same build folder at the same time,
so that one log showed a different placement from the database. Each
stage now takes a lock on its build folder. With the lock, the placement
stage was run again from the same stitched database, and it wrote the
same database and netlist, byte for byte (SHA-256 240a2ca6e470825c... for
the database), at six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - worst setup slack placed, ps
     - -116.8
     - -40.3
   * - total negative slack placed, ps
     - -788
     - -197
   * - failing endpoints
     - 12
     - 9
   * - worst hold slack (ideal clock), ps
     - 7.6
     - 7.9
   * - global route overflow
     - 0
     - 0
   * - cells, cell area
     - 28,123, 3,311 um2
     - 28,594, 3,386 um2
   * - SLVT, banned cells
     - 2.5%, 38
     - 3.6%, 0
