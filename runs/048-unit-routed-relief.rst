048 both levels from an empty build folder, and run 046e's detailed route
========================================================================

The build folder was empty at the start of this run, so both levels were
built again from commit b3319b7's sources: the slice to its final views,
its sign-off, its kit-update ECO and that ECO's sign-off, and the top to
its detailed route on run 046's floorplan with 046e's tree stage. Run
047's route, which was still running when its record was written, was not
read to its end: its build folder was gone.

Commands, in the main checkout with ``build`` pointing to an empty folder::

    make slice-cts
    make slice-views                     # beside the top, under nice 10
    make UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= UNIT_DETAIL_THREADS=14 unit-route
    signoff run signoff/depth_slice.toml --out build/slice/signoff_full -j 4 --record
    make slice-kit-eco
    signoff run signoff/depth_slice_kit.toml --out build/slice_kit_signoff -j 2 --record

The slice's commands ran under nice 10 beside the top's detailed route.

Stage times
-----------

From the stages' own lines (``done in``)::

    slice-synth 54 s, floorplan 9 s, scan 7 s, global 19 s, stitch 8 s,
    place 178 s, cts 96 s, route 259 s, detail 2033 s, eco 1370 s,
    fill 4 s, gds 8 s, views 16 s, views at SS, TT and FF 33 to 37 s each
    unit-synth 50 s, floorplan 15 s, global 38 s, stitch 9 s, place 162 s,
    cts 1217 s, route 1596 s, detail (below)

The top reached its detailed route 57 minutes after the slice's clock-tree
stage ended.

The slice
---------

Every stage's figures equal run 027's and run 038's: global route +38.3 ps
and +10.0 ps, detailed route 0 markers, 393 cells swapped faster by the
ECO, views at SS, TT and FF reading +20.3, +153.5 and +217.0 ps of setup
and +24.2, +13.7 and +6.3 ps of hold (clock insertion 233.1, 175.0 and
142.1 ps).

``signoff run signoff/depth_slice.toml`` (62 minutes at four cores,
beside the top's detailed route)::

    SIGNOFF PASS depth_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +39.1 ps at SS, hold +6.3 ps at FF, 10,448 timed endpoints,
die area 18,925 um2 (the goal: at most 18,926), 269,350 um of wire, and
the goal check passed. The power figure came out at 25.5945 mW, against
25.6015 mW in the committed row of ``runs/signoff.csv`` (run 038); every
other figure of the row is unchanged. This run did not look for the cause
of the 0.007 mW.

The slice's kit-update ECO (``make slice-kit-eco``, 78 minutes at four
threads under nice 10) gave run 039's figures line by line: 0 banned
instances, setup +39.1 ps on the platform's rules and +17.4 ps on the
updated ones, 9 slew buffers in 6 nets, 15 nets routed again (389, 77, 72,
12, 12 and 0 violations), checked +18.1 ps and +6.7 ps, views +16.7,
+151.2 and +213.2 ps.

``signoff run signoff/depth_slice_kit.toml`` (69 minutes at two cores,
beside the top's detailed route)::

    PASS  frozen       5 of 5 items passed, 362 s
    PASS  slack        36 of 36 items passed, 1962 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS depth_slice_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal run 039's (setup +18.1 ps, hold +6.7 ps, 10,448
endpoints) but for power, 25.6179 mW against the committed 25.6250 mW,
the same 0.007 mW as the base's.

The top: placement to global route
----------------------------------

Every figure up to global route equals run 046e's, line for line::

    Placed: worst slack -65.0 ps, total negative slack -27773.9 ps, worst hold slack 22.9 ps
    Routed clock: groups and slices 860.1 to 877.8 ps on estimates corrected by the route
    Clock tree: 6325 hold buffers for 10581 flip-flops
    Clock tree repaired: worst slack -2.4 ps, total negative slack -2.4 ps, worst hold slack 4.1 ps
    [INFO RSZ-0032] Inserted 2318 hold buffers.
    Repaired on estimates on M2: worst slack -52.1 ps, total negative slack -224.5 ps, worst hold slack 5.0 ps
    Global route: worst slack -98.6 ps, total negative slack -3452.8 ps, worst hold slack -38.2 ps
    Global route clock: strip registers 839.6 to 931.2 ps, mean 879.0 ps
    Global route: 7559 hold buffers

The top: detailed route
-----------------------

At 14 threads (``UNIT_DETAIL_THREADS=14``), with the slice's sign-off
runs beside it under nice 10 for its first 3 hours 40 minutes::

    [INFO DRT-0199]   Number of violations = 41555.    (iteration 0, about 55 minutes)
    [INFO DRT-0199]   Number of violations = 5696.     (iteration 1, about 87 minutes)
    [INFO DRT-0199]   Number of violations = 4517.     (iteration 2, about 45 minutes)

Run 043 had 39,391, 4,844 and 3,576 after the same iterations. The route
was in its fourth iteration when this part of the record was written.
