017 unit: first global route after the clock tree
=================================================

The route stage (``flow/unit/route.tcl``) ran on run 016's clock-tree
database, still with the slice views of a placed slice. The global route
itself is clean, with the slices taken as plain obstructions (run 015)::

    M7             3874416        646349           16.68%             0 /  0 /  0
    Total         13941924       2170984           15.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1339961 um
    Global route: worst slack -319.7 ps, total negative slack -33929.4 ps, worst hold slack -171.0 ps

A map of the route guides on M7 (``flow/unit/guide_map.py``) shows the far
row's buses crossing the near row on M7, with the grid's columns left free.

Timing at global route
----------------------

The same route, repeated in a session of its own, shows where the 320 ps
went. On the routed wires the slices' clock pins
arrive at 679 to 792 ps at SS, where the estimate of run 016 had 593 to
596 ps, and the strip's registers at 588 to 704 ps (mean 638 ps). Each leaf
buffer drives the 176.9 fF that the placed slice's view gives its ``gclk``
pin, and on the routed wire to ``slice_7`` that took 294 ps with a slew of
240 ps. The view of the slice's clock-tree database has 9.2 fF on that pin.
The worst setup paths run from the slices' scan outputs to the north pins
``scan_out[14]`` and ``scan_out[15]`` (-191.6 ps), whose repeaters from
placement drive some 250 um of routed wire each.

The spine's two nets run on M5 (about 131 um each), not on M7. Most of the
slice branch runs on M4 to M7.

Repair at global route
----------------------

A first try switched the slice master back to BLOCK right after the global
route, so the repair's incremental reroutes saw a block where the route had
seen a plain obstruction. The global router then stopped in the first pass
of ``repair_timing``::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (608, 350) usage=65535 limit=3300

The gcell (346.6, 199.5 um) lies where the central channel meets the row
channel. The repair now runs with the master marked CORE from
``global_route -start_incremental`` to ``-end_incremental``, and BLOCK only
for the detailed placer, which needs it because the slice stands on no site
(with CORE, ``detailed_placement`` stops with DPL-0033, site aligned check
failed, on the probe of run 015).

With that change the stage got past the point of the first try, but
``repair_design`` at global route had checked none of its 53,270 nets
after 15 minutes, and the run was stopped there. No repaired route,
detailed route or fill exists yet.

Not checked
-----------

Whether the incremental reroute still fails with the master marked CORE,
the detailed route of the top, fill and GDS (``flow/unit/final.tcl`` and
``flow/unit/gds.sh`` have not run), and every figure with the slice's final
views.
