043 unit: the clock rule at legal width, and repair on the routed clock
======================================================================

Run 041's detailed route could not clear the clock rule's markers, since
double width is not a legal width on M4 to M7 in this kit (runs/041), and
run 042 showed that with the rule at single width the routed clock comes
about 100 ps after the tree stage's M5 estimate, on which the route stage
repaired. This run changes both (84b5f48), on run 041's RTL and
placement (0a54fbc; synthesis, floorplan and placement were up to date
in the build folder and did not run again):

- The clock rule ``clock_double`` keeps double spacing on M4 to M7 and
  takes the layers' own width (0.024 um on M4 and M5, 0.032 um on M6
  and M7).
- The route stage global-routes once before its repair and keeps the
  clock nets' parasitics from that route (``flow/unit/routed_clock.tcl``).
  Every later estimate of the signal nets is written as SPEF, the clock
  nets' sections are replaced by the route's and the whole file is read
  back, so that setup and hold repair work against the routed clock.

Probes before the run
---------------------

On run 041's tree-stage database, in scratch sessions:

- A SPEF with only the clock nets, read over the placement estimates,
  took the clock from the route (slice_0's clock pin 555.8 ps against
  557.1 ps on the full global route) but left every signal net without
  wire: the worst setup path read +86.6 ps where the estimates gave
  -120.3 ps, its enable net of 68.8 fF showing no wire delay. OpenSTA
  drops the estimates of every net when a SPEF is read. With the whole
  estimate written out and only the clock sections replaced, the signal
  paths kept their estimates (-120.3 ps) and the clock pins the route's
  figures; a hold repair on that and a new estimate after legalization
  gave the same hold slack (+5.0 ps), so the resizer's own updates of
  the nets that it changes sit on top of the read file.
- Two global routes in one session run; the second took the resizer's
  changes.
- Restricting the clock nets to M6 and M7 (``set_routing_layers -clock
  M6-M7``, where the wire resistance is 11.9 and 12.5 ohm/um against
  19 to 20 on M4 and M5) overflowed: the router was still in its 25th
  extra iteration after 30 minutes and was stopped. Not pursued.

Cells
-----

=============================  ======================  ======================
stage                          run 041                 run 043
=============================  ======================  ======================
placed                         45,533                  45,533 (same database)
after the tree stage           54,548                  54,676
after the route stage          58,150                  59,791
hold buffers after the tree    5,685                   5,989
=============================  ======================  ======================

The counts are the detailed placer's, taps left out. The route stage's
repair inserted 5,681 buffers for slew, and 16 and 8 hold buffers in its
two passes.

Tree stage
----------

The tree stage's own global route put the strip's registers at 788.7 to
883.5 ps and the slices' at 839.2 to 874.6 ps, where its M5 estimate
gave the strip 721.7 to 799.9 ps (mean 761.4 ps) and the slices' clock
pins 492.9 to 528.5 ps.

Route stage
-----------

Its first global route, before any repair::

    Routed clock before repair clock: slice_0/gclk 674.1 ps
    ...
    Routed clock before repair clock: slice_1/gclk 634.3 ps
    Routed clock before repair clock: strip registers 810.7 to 916.5 ps, mean 873.3 ps
    Estimates on M2 with the routed clock: worst slack -120.4 ps, total negative slack -53559.2 ps, worst hold slack -58.4 ps
    Hold repair on estimates on M2: worst slack -20.7 ps, total negative slack -37.5 ps, worst hold slack 1.4 ps
    Repaired on estimates on M2: worst slack -71.9 ps, total negative slack -175.1 ps, worst hold slack 5.0 ps

At its final global route, at SS, with the flow's constraints::

    Global route: worst slack -153.6 ps, total negative slack -48221.3 ps, worst hold slack -34.0 ps
    Global route: 705 slew and 0 capacitance violations
    Global route clock: strip registers 816.7 to 953.9 ps, mean 871.3 ps

The slices' clock pins lay at 596.3 to 661.8 ps. Overflow was 0 after
the router's extra iterations; its congestion report lists 116 spots.

The flow's constraints bound ``scan_enable`` from its pin (a tenth of
the period for the tester, flow/unit/depth_unit_scan.sdc), and the gclk
group's twenty worst paths all start there; sign-off holds the pin
constant in every mode. The same global route timed in functional mode
(``SIGNOFF_MODE=func``, a scratch session that routed the saved database
again) reads::

    func GRT: ws -100.5 tns -2563.7 hold -45.2

=============================  ======================  ======================
figure, global route at SS     run 041 (flow SDC)      run 043 (func mode)
=============================  ======================  ======================
worst setup                    -89.6 ps                -100.5 ps
total negative slack           -3,341.2 ps             -2,563.7 ps
worst hold                     -49.2 ps                -45.2 ps
slew violations                615                     705 (flow SDC)
slice clock pins (late)        543.3 to 560.6 ps       596.3 to 661.8 ps
strip registers (late)         753.2 to 841.9 ps       816.7 to 953.9 ps
=============================  ======================  ======================

The functional setup misses, worst first: the enable of the clock gate
clone ``distributor/_3434__column1`` from ``distributor/head[152]``
(-100.5 ps, as in run 041); the ``result_ready`` input into the
collector's read pointer and credits (-94.0 ps); the collector's count
into ``result_tag`` (-83.8 ps); the quad bus into ``slice_7`` and
``slice_4`` (-63.7, -49.7 ps); the beat FIFO's pointer into
``registers/read_error_flag`` (-40.5 ps); the mapping cache's read into
``registers/miss_count`` (-35.4 ps). The worst hold paths (-45.2 ps) go
from ``spill/load/stage_data`` into ``spill/flush``.

What the routed clock did not fix: the clock moves between global
routes. From the route stage's first route to its last, in the same
session, with only the repair's buffers placed between them, each gclk
register's arrival moved by -52.3 to +61.2 ps (standard deviation
14.7 ps, 7,922 registers), and the strip's spread grew from 105.8 ps to
137.2 ps. So a repair on any one route's clock leaves hold and skew
misses on the next; the clock nets would have to keep their routes (or
carry much less resistance) for the balance to hold.

Detailed route
--------------

At 14 threads (``UNIT_DETAIL_THREADS=14``)::

    [INFO DRT-0199]   Number of violations = 39391.    (iteration 0, about 62 minutes)
    [INFO DRT-0199]   Number of violations = 4844.     (iteration 1, about 78 minutes)

    [INFO DRT-0199]   Number of violations = 3576.     (iteration 2, about 55 minutes)
    [INFO DRT-0199]   Number of violations = 146.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 8.        (iteration 7, the last)
    Detailed route: 8 DRC markers
    unit-detail: done in 15732 s

After iteration 1 no marker is rectangle-only (run 041: 3,437 on M4 and
M5); the rest are end-of-line keep-out (1,909), spacing (1,064), shorts
(593) and cut spacing (236), on M2 (1,762), M3 (1,667) and M4 (997).
Of the 3,576 after iteration 2, 2,807 lie between x = 300 and 450 um
and 3,284 between y = 20 and 80 um: the strip's centre (runs/044).
Run 034, without the clock rule, had 28,814 and 4,684 after the first
two iterations and ended at 19. The route took 4 hours 22 minutes at
14 threads, a CI dry run and the placement probes of run 044 beside it
for part of that time.

On the detailed route's own extraction (OpenRCX, the kit's rules), with
the flow's constraints::

    Detailed route: worst slack -180.8 ps, total negative slack -221520.8 ps, worst hold slack -23.2 ps
    Detailed route clock: slice_0/gclk 555.8 ps
    Detailed route clock: slice_7/gclk 502.7 ps
    Detailed route clock: strip registers 745.0 to 874.2 ps, mean 791.9 ps

The slices' clock pins lay at 502.7 to 555.8 ps: 88 to 113 ps earlier
than at global route, and near the tree stage's own estimate. In
functional mode (a scratch session on the same database and SPEF,
``SIGNOFF_MODE=func``)::

    func DR: ws -133.1 tns -13346.8 hold -23.2 slew 1480

=============================  ======================  ======================
figure, SS, functional mode    global route            detailed route
=============================  ======================  ======================
worst setup                    -100.5 ps               -133.1 ps
total negative slack           -2,563.7 ps             -13,346.8 ps
worst hold (FF)                -45.2 ps                -23.2 ps
slew violations                705 (flow SDC)          1,480
slice clock pins (late)        596.3 to 661.8 ps       502.7 to 555.8 ps
strip registers (late)         816.7 to 953.9 ps       745.0 to 874.2 ps
router markers                                         8
=============================  ======================  ======================

Worst setup paths after detailed route: the quad bus into the far row,
``distributor/slice_coverage[63]`` into ``slice_7`` (-133.1 ps) and
``spill/load/load_valid[7]`` into ``slice_7`` (-123.1 ps), into
``slice_4`` (-100.0 ps); ``flush_select_1/chosen`` into the W crossing's
``spill/data_fifo`` (-94.7 ps). The slices' pins now take their clock
88 to 113 ps earlier than the global route said, which the route stage's
repair, done on the global route's clock, did not see. Worst hold paths:
``registers/write_data`` into ``registers/table_base_low`` (-23.2 ps),
``spill/load/stage_valid[4]`` into ``load_valid[4]`` (-19.6 ps), the
``axi_bresp`` inputs (-17.7 ps).

ECO
---

The ECO stage (``make unit-eco``, its route at 12 threads) was started on
this database at the end of the session. Its figures up to its detailed
route, with the flow's constraints on the detailed route's extraction
and the resizer's estimates for the nets that it changed::

    Before setup round 1: worst slack -180.8 ps, total negative slack -222754.3 ps, worst hold slack -23.2 ps, 1495 slew and 0 load violations
    ECO: 1829 cells swapped faster for setup, 153 slower for hold, in 11 sessions
    Swapped: worst slack -67.2 ps, total negative slack -3282.1 ps, worst hold slack -13.0 ps, 1464 slew and 0 load violations
    Slew repair: worst slack -67.2 ps, total negative slack -2929.5 ps, worst hold slack -13.0 ps, 372 slew and 0 load violations
    Setup repair: worst slack -42.3 ps, total negative slack -1669.8 ps, worst hold slack -13.0 ps, 372 slew and 0 load violations
    Hold repair: worst slack -42.3 ps, total negative slack -1669.8 ps, worst hold slack 5.0 ps, 372 slew and 0 load violations
    Repair: 644 buffers added, 165 cells resized, 1615 nets routed again

The session stopped during that first ECO route, and ``make unit-eco`` was
run again from the same database in the next session (the same command,
its route at 12 threads). Its figures up to the route repeated to the
digit. Its detailed route of the changed nets, with 19 iterations::

    [INFO DRT-0199]   Number of violations = 19877.   (iteration 0, about 52 minutes)
    [INFO DRT-0199]   Number of violations = 787.
    [INFO DRT-0199]   Number of violations = 495.
    [INFO DRT-0199]   Number of violations = 27.
    ... 9, 9, 8, 8, 8, 8, then 6 in the last nine iterations
    ECO route: 6 DRC markers
    ECO, extracted: worst slack -76.8 ps, total negative slack -1495.1 ps, worst hold slack -23.6 ps, 531 slew and 0 load violations
    unit-eco: done in 12185 s

The stage took 3 hours 23 minutes, most of it in the route, whose first
iteration reworked the whole top as a detailed route from scratch does.
On its own extraction the setup that the resizer put at -42.3 ps came out
at -76.8 ps and hold at -23.6 ps (the resizer: +5.0 ps), with 531 slew
violations (372): the repaired nets' routed wires are longer than their
estimates, and the hold figure is back at the detailed route's -23.2 ps.

The six markers lie at two slices' west edges, 1.07 to 1.26 um inside the
slices' outlines (from ``build/unit/reports/5_3_eco_drc.rpt``)::

    Metal Spacing  (177.323, 95.454) - (177.336, 95.472) on M2     slice_1, west edge at 176.256
    Metal Spacing  (348.395, 91.332) - (348.408, 91.350) on M2     slice_2, west edge at 347.328
    Metal Spacing  (348.395, 129.856) - (348.408, 129.888) on M6
    Short          (348.408, 127.872) - (348.587, 127.904) on M6   (twice)
    Lef58SpacingEndOfLine (348.395, 129.856) - (348.408, 129.888) on M6

The slice's abstract (``build/slice/views/depth_slice.lef``) obstructs M1
to M6 only from x = 1.08 um, its core's edge, and its M6 supply pins start
there too; the 1.08 um between the outline and the core is free, and the
top's router runs wires in it, against the obstruction's and the pins' west
ends. The short at y = 127.87 um is slice_2's VDD strap at its local
y = 55.83 to 56.12 um. Run 034's 19 markers at slice_2's south-west corner
(348.2 to 348.5 um) lay in the same margin. This is a cause that the next
routed top can remove by blocking M1 to M6 over each slice's whole
outline in the top's floorplan; it was found on this database and has not
been tried.

Fill and GDS (``make unit-final``) took under a minute. Sign-off of this
layout is recorded below.

Sign-off
--------

``signoff run signoff/depth_unit.toml --out build/unit/signoff_full -j 12
--record`` on this layout (with ``signoff/pending`` still holding run
034's rows) took 72 minutes::

    SIGNOFF FAIL depth_unit (not signed off): 22 passed; failed: drc, levels;
      open: routing, lvs, slack, clocks, electrical

    fail setup/func/SS: -0.076779 ns, distributor/slice_depth_dy[107]$_DFFE_PP_/QN to slice_7/quad_depth_dy[11];
      78 of 24713 endpoints miss, by 1.495 ns in all
    fail hold/func/FF: -0.02363 ns, flush_select_1/column_word[130]$_DFF_P_/QN to flush_select_1/column_word[82]$_DFF_P_/SI;
      3 of 24603 endpoints miss   (TT -19.8 ps on 2, SS -15.0 ps on 2; the same in shift)
    fail slew/func/SS: 531 pins over; worst flush_select_1/_1052_/A 0.5909 ns (at most 0.32)   (TT 254, FF 204)
    fail slew/func/TT (clocks): 121.98 ps (at most 60), registers/flush_count[12]$_SDFFE_PN0P_/CLK; 30 of 10581 pins over
    fail shorts: 1 shorts: VDD to net41997 on V6 at 348.560 127.888 um
    fail rules/...: the six router markers above
    fail pending/*: nothing fails under the pending row depth_unit:drc: remove the row
    fail depth_slice (levels): build/slice/signoff_full/report.json says PASS, but changed since:
      rtl/spill/spill_flush.sv, rtl/spill/spill_load.sv, rtl/flush_column_select.sv, rtl/spill_engine.sv, rtl/depth_unit.sv
    PASS ir, grid, power, macros, placement, constrained, exceptions, sdc, corners, parasitics, equiv, bench,
      coverage, gatesim, crossings, mutants, rtl, size, structure, design, lock, goals

Port skew passes (run 034: 59.1 ps against 47.15 ps) and so does DRC
(run 034: 2 markers of M4.S.2). The figures it recorded: 36,589
synthesized cells, cell area 9,406.1 um2, wire length 1,458,600 um,
224.8 mW. ``signoff/pending`` now holds this run's rows, and the drc row
is gone.

``levels`` fails because the slice's report is from before the top's RTL
changes (runs 036, 037 and the strip changes), whose files the slice's
report also lists; the slice's layout has not changed. The slice's
sign-off run again on these sources (``signoff run signoff/depth_slice.toml
--out build/slice/signoff_full -j 12``, 11 minutes)::

    SIGNOFF PASS depth_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.039136 hold_slack_ns=0.00634 die_area_um2=18925 synth_cells=23346

and ``signoff run signoff/depth_unit.toml --only levels`` then passes. The
top's whole sign-off was not run again after it.

The IR drop of the top is VDD 1.29% at ``slice_4`` and VSS 1.32% at
``slice_6``, as in run 034, and ``make target-ir-split`` passes on the two
reports: VDD 0.344% + 1.292% = 1.636%, VSS 0.357% + 1.320% = 1.677%.

The project's own checks on this run's sign-off netlists and parasitics
(``make target-skew``, ``make flat-timing``)::

    FAIL top to slice skew func SS: 82.7 ps (at most 30) over 5792 slice pins,
      slice_5/memory/flush_data[234]$_DFFE_PP_ to flush_select_1/column_word[234]$_DFF_P_
    FAIL flat setup func SS: -107.7 ps, distributor/slice_depth_dy[107]$_DFFE_PP_/QN to slice_7/queue/entries[1][37]$_DFFE_PP_/D
    FAIL flat hold func FF: -23.6 ps, flush_select_1/column_word[130]$_DFF_P_/QN to flush_select_1/column_word[82]$_DFF_P_/SI
    PASS flat setup shift SS: 4177.6 ps, reg_request to port/_399_/ENA
    FAIL flat hold shift FF: -23.6 ps, the same path

Against run 034: sign-off's setup -79.3 to -76.8 ps, hold -16.2 to
-23.6 ps, slew pins 290 to 531 at SS, shorts 3 to 1, router markers 19
to 6, skew 132.8 to 82.7 ps, flat setup -58.3 to -107.7 ps. Flat hold
now equals sign-off's (run 034: 8.7 ps worse); flat setup is 30.9 ps
worse than sign-off's on the same far-row path, which ends inside
``slice_7`` in flat timing and at its pin in sign-off. The worst setup
path is still the far row's quad bus from a column copy that placement
put below the wrong column (run 045 tried to move it). The worst hold
endpoints are scan links between neighbouring flops of
``flush_select_1``, which the ECO's route lengthened after its hold repair.
