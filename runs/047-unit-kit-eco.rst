047 unit: the kit update taken by ECO on run 043's routed top
=============================================================

The top is not signed off at the base kit (runs/043), and the recorded
attempts of runs 034 to 046 have missed its setup, hold, slew and skew
targets, so the
kit update's ECO runs on its best routed database, run 043's
``6_final.odb``, as the specification allows. None of its figures is a
sign-off.

``make UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= UNIT_DETAIL_THREADS=12
unit-kit-eco`` at 94891ff. That commit runs the top's ECO sessions at
eight threads (four before) and lets a round's route leave as many router
markers as the base's own last route left and no more (6 on the top, 0 on
the slice), since the top's base keeps 6 markers that its sign-off lists.
Every base stage was up to date. The slice's ECO ran again, since its
settings file changed, and gave run 039's figures (9 buffers, 15 nets
routed again, 0 markers, PASS, 1,669 s); its views were written again.

The top's ECO, before its route
-------------------------------

From the stage's log::

    Base, platform extraction: worst slack -77.5 ps, total negative slack -1537.2 ps, worst hold slack -23.6 ps, 534 slew and 0 load violations
    Base, updated extraction: worst slack -96.8 ps, total negative slack -4723.7 ps, worst hold slack -24.8 ps, 744 slew and 0 load violations
    Base: 200 banned instances
    Round 1: 200 banned instances replaced
    [INFO RSZ-0039] Resized 20 instances.
    [INFO RSZ-0038] Inserted 521 buffers in 748 nets.
    Round 1, slew repair: worst slack -80.7 ps, total negative slack -2471.2 ps, worst hold slack -24.8 ps, 333 slew and 0 load violations
    [INFO RSZ-0051] Resized 652 instances: 651 up, 1 up match, 0 down, 0 VT
    Round 1, setup repair: worst slack -33.2 ps, total negative slack -155.4 ps, worst hold slack -24.8 ps, 333 slew and 0 load violations
    [INFO RSZ-0032] Inserted 3 hold buffers.
    Round 1, hold repair: worst slack -33.2 ps, total negative slack -155.4 ps, worst hold slack 2.5 ps, 333 slew and 0 load violations
    Round 1: 526 cells added, 485 resized or swapped (200 of them moved), 2066 nets routed again, 0 cells' nets freed for pin access

The platform's extraction of the base reads within 0.7 ps of sign-off's
setup (-76.8 ps) and equals its hold; the update costs it 19.3 ps of
setup and 1.2 ps of hold, and 210 more pins over the slew limit. The 200
banned cells were all SLVT XOR and XNOR (113 ``XNOR2x2``, 11
``XNOR2x1``, 70 ``XOR2x2``, 6 ``XOR2x1``), each replaced by its LVT
twin; the 200 moved cells are these, which legalization shifted. Before
the route, 526 added and 485 resized cells are 1.6% of the base's 62,739
placed cells (fill and taps aside).

The figures after repair are the resizer's, on the base's extraction for
unchanged nets and estimates for the changed ones; run 043's base ECO
read +5.0 ps of hold the same way and -23.6 ps once routed and
extracted.

The route
---------

The route of the 2,066 nets started at about 15:25 and took 26 GB at
eight threads. Its first iteration, over the whole die, ended with
27,047 violations after about 95 minutes (run 043's base ECO: 19,877
after 52 minutes at twelve threads, from 1,615 nets). The route was
still running when this record was written; its result, and the fill,
GDS, views and sign-off of the ECO, are not in this record.
