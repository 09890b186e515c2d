044 unit: a lower placement density for the strip (failed, placement only)
=========================================================================

Run 043's detailed route left its markers at the strip's centre: of the
3,576 after its third iteration, 2,807 lie between x = 300 and 450 um and
3,284 between y = 20 and 80 um. A density map of its global-route
database (cell area over 25 x 12 um bins, a scratch script over the
database) shows why: below y = 48 um the strip's cells stand only
between x = 300 and 475 um, at 70 to 78% of the bins' area, and the rest
of the strip, 684 um wide, is empty. Only the row under the slices'
pins (y = 60 to 72 um) is filled along the whole width.

The placement density (``place_density`` in flow/unit/settings.tcl, 0.60,
read by both global placements) was set to 0.40 and to 0.30 in folders of
their own, at da511fe (run 043's flow), with synthesis run again in each
folder, and each placed top was global-routed by ``flow/unit/congestion.tcl``
(ideal clocks, the flow's constraints). Run 043's own placement (the
database of runs 041 and 043) was routed the same way for comparison.

=================================  ============  ============  ============
at placement, SS                   0.60 (043)    0.40          0.30
=================================  ============  ============  ============
placed, after repair               -6.8 ps       -47.1 ps      -98.9 ps
placed, total negative slack       -135.8 ps     -8,316.4 ps   -24,062.1 ps
global route, worst (flow SDC)     -148.1 ps     -257.2 ps     -224.6 ps
global route, total negative       -104,981 ps   -520,519 ps   -493,768 ps
global route, overflow             17            0             0
wire length                        1,401,980 um  1,404,917 um  1,450,436 um
=================================  ============  ============  ============

The global routes' worst paths are all ``scan_enable`` into scan flops'
SE pins, which only the flow's constraints bound; the placed figures
after repair are the placement stage's own.

At 0.40 the centre's bins fell to 35 to 44% but the cells did not move
sideways: below y = 36 um they still stand between x = 300 and 475 um,
held there by their nets (the AXI pins, the mapping cache at x = 481 um
and the spill engine), not by the density limit. Lower density only made
the cluster's wires longer, and placement timing lost 40 to 90 ps. Neither
value was kept, and no tree or route was built on them.

So the crowding at the strip's centre is set by where the spill engine's
pins and macro stand and by how much logic meets there, not by the
placer's density target. What the next attempt can try instead: moving
the AXI pins and the mapping cache apart along the south edge, or
splitting the spill engine's units (flush, load, slots, master) into
placement regions of their own along the strip.
