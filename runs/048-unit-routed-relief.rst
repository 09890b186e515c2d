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
runs beside it under nice 10 for its first 3 hours 40 minutes, and a CI
dry run (also under nice 10) for 35 minutes of its fourth iteration::

    [INFO DRT-0199]   Number of violations = 41555.    (iteration 0, about 55 minutes)
    [INFO DRT-0199]   Number of violations = 5696.     (iteration 1, about 87 minutes)
    [INFO DRT-0199]   Number of violations = 4517.     (iteration 2, about 45 minutes)
    [INFO DRT-0199]   Number of violations = 221.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 16.       (the ninth and last)
    Total wire length = 1513783 um.
    Detailed route: 16 DRC markers
    Design area 161310 um^2 72% utilization.
    Detailed route: worst slack -121.0 ps, total negative slack -12487.1 ps, worst hold slack -28.5 ps
    Detailed route clock: slice_0/gclk 543.1 ps ... slice_7/gclk 552.5 ps (538.0 to 571.6 ps)
    Detailed route clock: strip registers 777.3 to 859.2 ps, mean 813.6 ps
    Detailed route: 7559 hold buffers
    unit-detail: done in 18468 s

Run 043 had 39,391, 4,844, 3,576 and 146 after the first four
iterations and ended at 8 markers in 4 h 22 min. This route took 5 h 8
min, with the other runs beside it.

In functional mode, on the route's own extraction and the flow's
constraints (a scratch session on ``5_2_route.odb`` and
``5_2_route.spef``, at two threads)::

    DR func: ws -121.0 tns -12487.1 hold -28.5 slew 752 cap 0
    DR slice inputs over 150 ps: 79, worst 350.2 at slice_4/load_data[242]

=============================  ======================  ======================
figure, SS, functional mode    run 043, detailed       run 048, detailed
                               route                   route
=============================  ======================  ======================
worst setup                    -133.1 ps               -121.0 ps
total negative slack           -13,346.8 ps            -12,487.1 ps
worst hold (FF)                -23.2 ps                -28.5 ps
slew violations                1,480                   752
slice clock pins (late)        502.7 to 555.8 ps       538.0 to 571.6 ps
strip registers (late)         745.0 to 874.2 ps       777.3 to 859.2 ps
router markers                 8                       16
wire length                    not recorded            1,513,783 um
=============================  ======================  ======================

Each slice's clock pin came 81.6 to 96.0 ps earlier than at global route
(624.9 to 653.2 ps there), and the strip's earliest, latest and mean
arrivals 62.3, 72.0 and 65.4 ps earlier (839.6 to 931.2 ps, mean 879.0
ps): the routed clock is again faster than the global
route's estimate on which the route stage repaired, as in run 043. The
strip's registers now lie within 81.9 ps (run 043: 129.2 ps) and the
slices' pins within 33.6 ps (53.1 ps).

Worst setup paths at SS: the collector's result registers,
``collector/result_tag[2]`` (-121.0 ps), ``result_mask[8]`` (-102.0 ps),
``result_tag[11]`` (-100.9 ps), the paths that the strip's own skew
limited at 046d's global route; then the quad bus into the far row,
``slice_7/quad_stencil_reference[3]`` (-99.9 ps). Worst hold paths at FF:
the mapping cache's write data ``spill/translate/cache/macro/wd_in[19]``
(-28.5 ps), scan links into ``spill/data_fifo`` (-27.3 to -25.6 ps) and
``spill/load/load_data[656]`` (-25.5 ps).

Router markers
--------------

From ``build/unit/reports/5_2_route_drc.rpt``:

- 8 shorts on M6 and one V6 cut-spacing marker along slice_2's west edge
  (x = 347.328 um, y = 129.7 to 184.5 um), 0.04 to 0.17 um inside the
  slice's outline, in the margin that run 046 blocks on M1 to M6. Five
  shorts and the cut marker belong to one net, ``net38812``, from a
  repeater in the channel west of slice_2 (``wire38857`` at 344.6,
  135.3 um) to ``wire28870`` north of slice_2 (389.3, 192.5 um); the
  others to ``net41177``, ``net41180`` and ``net41575``. The margin is
  blocked on M1 to M6 but not on V6 and M7, and the cut marker sits at
  x = 347.36 um, inside it: the router took an M7 track over the margin
  and came down to M6 there, so the via's M6 landing lies in the
  blockage. Blocking V6 (or M7) over the west and east margins as well is
  the next floorplan's step; it is not tried here.
- 4 metal spacing markers at slice edges: M2 at slice_2's west edge
  (347.315 to 347.328 um at y = 72.3 and 132.2 um), M2 and M4 at
  slice_3's west edge (518.4 um, y = 72.4 to 72.6 um), each a single net
  against the edge.
- 3 M3 spacing markers between the strip's VDD or VSS straps and signal
  nets of ``flush_select_0`` and ``spill/load`` (x = 93.4 to 109.4 um,
  y = 63.4 to 64.8 um).

None lies in the strip's centre, where run 043's crowding was.

What is next
------------

This database is the base of the top's ECO stage (``make unit-eco``),
which has not run on it. Run 043's ECO took 3 h 23 min on its own, so the
ECO, the top's final stages and sign-off (72 minutes in run 043) need a
session of their own after the detailed route. From an empty build folder
the top takes about 55 minutes to global route and 5 hours to detailed
route here, so ``make signoff`` from a clean checkout does not fit in one
session.
