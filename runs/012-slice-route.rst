012 slice: global route clean, detailed route stalled at the quad pins
======================================================================

The route stage (``flow/slice/route.tcl``) reads the clock tree database of
run 011 with SS and FF loaded, routes globally on M2 to M6 with the
platform's adjustment of 0.25, repairs on the global route's parasitics,
checks antennas and routes in detail at six threads. It stops before
detailed routing if setup misses by more than 10 ps at global route. From
the log::

    [INFO GRT-0018] Total wirelength: 322146 um
    Global route: worst slack -29.5 ps, total negative slack -208.6 ps, worst hold slack 0.3 ps
    [INFO RSZ-0051] Resized 241 instances: 32 up, 0 up match, 0 down, 209 VT
    [INFO RSZ-0032] Inserted 73 hold buffers.
    Global route repaired: worst slack 35.6 ps, total negative slack 0.0 ps, worst hold slack 10.0 ps
    [INFO ANT-0002] Found 0 net violations.

The global route has no overflow on any layer (usage M2 31.5%, M3 31.5%,
M4 31.8%, M5 19.5%, M6 17.6%). Setup read 66 ps worse than the clock
tree's estimate and was repaired to 35.6 ps, again limited by the
``quad_valid`` port's path to the input queue's clock gate; the next
endpoints are macro write-data pins at 40.1 ps. The kit has no antenna
rules, so the check finds nothing, as expected.

Detailed routing converged slowly. Its first iterations took 16 to 25
minutes each, the later ones 7 to 13 minutes on a single core::

    [INFO DRT-0199]   Number of violations = 12847.
    [INFO DRT-0199]   Number of violations = 3429.
    [INFO DRT-0199]   Number of violations = 3025.
    [INFO DRT-0199]   Number of violations = 438.
    [INFO DRT-0199]   Number of violations = 206.
    [INFO DRT-0199]   Number of violations = 106.
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0199]   Number of violations = 58.

After the fifth iteration every one of the 106 markers lay in one window of
15 x 10 um at the south edge (x 35 to 50 um), under 146 pins of the quad
and result buses: shorts, end-of-line keep-outs and spacing on M2 to M5.
That window holds 1,081 cells with 134 um2 of cell area in its 150 um2:
378 hold buffers, 421 cells of the input queue and 93 port buffers. The
hold buffers come from the clock tree stage, where the input ports' hold
budget of zero from the mean register arrival, the 10 ps hold margin and
the 8 ps uncertainty put a chain of BUFx2 cells behind each quad input.

The detailed route was stopped in its ninth iteration, at 58 markers, as
not converging, so the stage wrote no routed database and its routed timing
is not known. The flow now lets hold repair use the kit's HB delay cells,
which the platform's ``*xp*`` pattern bars, so that an input gets one cell
instead of a chain, and ends detailed routing after 20 iterations with
whatever markers remain, so that a stuck window is reported rather than
iterated for hours. Pins, outline and macros stay where they are, since the
top's floorplan is built around them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree (run 011)
     - Global route
     - Global route, repaired
   * - worst setup slack at SS, ps
     - 36.6
     - -29.5
     - 35.6
   * - total negative slack, ps
     - 0
     - -208.6
     - 0
   * - worst hold slack at FF, ps
     - 9.9
     - 0.3
     - 10.0
   * - overflow
     -
     - 0
     - 0
