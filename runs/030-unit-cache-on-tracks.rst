030 unit: the top with the cache on the M4 tracks, slice-centred M7 columns and the tree's nets renamed
======================================================================================================

The top was built in a build folder of its own at commit 174351e (its
floorplan at 231e145, the same files), on the slice's clock-tree views of
run 027, beside run 029's sign-off run: four threads a stage and six for
detailed route. It carries the three fixes that followed run 029: the
mapping cache's origin on the 0.048 um M4 track grid (231e145), M7 supply
columns centred on each slice (eafa79d), and the clock tree's nets named
apart from its buffers (174351e).

This record stops where the session's time did: the detailed route was
still running when it was written, so the run has no final layout, no
extracted timing and no sign-off run yet.

::

    unit-place: done in 133 s       Placed: worst slack 37.7 ps, total negative slack 0.0 ps, worst hold slack 23.4 ps
    unit-cts: done in 267 s         Clock tree repaired: worst slack 2.7 ps, total negative slack 0.0 ps, worst hold slack 4.4 ps
    unit-route: done in 547 s       Global route: worst slack -176.0 ps, total negative slack -41466.9 ps, worst hold slack -23.5 ps

Placement gave +37.7 ps against run 029's +46.8 ps; the cause was not
looked into. The tree took 333 delay buffers in the strip's
branches and 5,595 hold buffers, and put the strip's registers at 722.2 to
745.8 ps at SS on placement estimates. On the global route they spread
from 759.5 to 800.6 ps and the slices' clock pins from 558.8 to 604.9 ps;
287 pins were over the slew limit there (run 029: 50).

Detailed route::

    iteration 0: 30,027 violations (35 minutes at six threads)
    iteration 1:  3,977 violations (43 minutes, partly beside a CI dry run)

None of the 3,977 markers after iteration 1 lies at the cache's pins
(x 480 to 483.5 um, y 34 to 43 um), where run 029 had 1,297 of 3,607
after iteration 2 and all 1,202 at its end. The rest lie in the strip's
logic, as in the earlier runs' early iterations.
