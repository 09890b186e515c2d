022 unit: clock tree on the routed slice's views, and repair crashes
====================================================================

The top was placed again and given its clock tree with the views that the
slice's own flow writes from its final database (run 013's slice), in place
of the views of the slice's clock-tree database. The hold margin of the
tree stage went from 10 to 5 ps: the SDC already holds 8 ps of hold
uncertainty and the 5% early derate, and in run 018 most of the hold
buffers served scan inputs that missed only the margin. From the log::

    Clock balance: slice insertion 224.6 ps, slice registers 237.7 ps after the strip's
    Clock balance: 8 delay buffers, slice registers 4.7 ps after the strip's
    [INFO RSZ-0032] Inserted 3109 hold buffers.
    Clock arrival at SS, late: strip registers 675.6 to 758.8 ps, mean 708.5 ps
    Clock tree repaired: worst slack 1.1 ps, total negative slack 0.0 ps, worst hold slack 4.7 ps

The slices' registers arrive at 711.9 to 714.5 ps.

Repair after the tree crashes
-----------------------------

The route stage of run 019 had no repair, since incremental global routing
stopped with GRT-0229 when repair_timing rerouted its changes. Three other
ways were tried on this tree, each with the same result::

    Signal 11 received
     2# rsz::RepairSetup::setupMoveSequence(...)

once on the global route's parasitics after repair_design had changed nets
that the route no longer covered, once on placement estimates with M2's
resistance and capacitance, and once with the platform's estimates, the
last with and without ``-skip_pin_swap -skip_gate_cloning``. With
``-sequence "unbuffer,sizeup,swap,buffer"`` the moves ran, but the last
pass then stopped in the threshold-voltage swap::

     2# rsz::VTSwapSpeedMove::isSwappable(sta::Pin const*&, sta::LibertyCell*&, sta::LibertyCell*&)
     5# rsz::RepairSetup::repairSetup_LastGasp(...)

The route stage now repairs before routing, on placement estimates made
with M2's resistance and capacitance (the strip's long nets took M2 to M4
in run 019), with that move sequence and without threshold-voltage swaps,
and then routes once.

The worst path on those estimates
---------------------------------

On the platform's estimates the worst path left slice 7's first scan chain
for the port ``scan_out[14]`` at the middle of the north edge::

    666.3 ^ slice_7/gclk (depth_slice)
    508.0 1174.3 v slice_7/scan_out[0] (depth_slice)
    ...   1699.8 v scan_out[14] (out)          five buffers, 525.5 ps
          1624.5   data required time          capture 1747.1, uncertainty 28.3, output delay 94.3
           -75.3   slack (VIOLATED)

Run 023 moves each slice's scan pins above the slice.

Clock layers for the global route
---------------------------------

On run 019's tree with a driver for each slice-branch wire, the global
route was repeated with other layer ranges for the clock nets. The
platform's script already sets M4 to M7, so that setting changed nothing.
M5 to M7 brought the slices' clock pins together but spread the strip's
registers, whose leaf nets then climb to M5:

.. list-table::
   :header-rows: 1

   * - Figure at global route, SS
     - Clock nets on M4 to M7
     - Clock nets on M5 to M7
   * - Slices' clock pins
     - 538.4 to 601.8 ps
     - 544.8 to 588.0 ps
   * - Strip registers
     - 719.2 to 839.9 ps
     - 724.9 to 873.1 ps
   * - Worst setup slack
     - -238.3 ps
     - -155.7 ps
   * - Total negative slack
     - -39,087.2 ps
     - -177,925.6 ps
   * - Slew violations
     - 171
     - 382

The clock layers stay at M4 to M7.
