049 the top on the RTL with the invalidate, handshake and TILE_COUNT mends
=========================================================================

The build folder was empty at the start of this run. The slice was built
again from its unchanged sources, and the top from c8cba5f's RTL (the
three mends of its load settlement across an invalidate, its register
handshake across a ``gclk`` reset and its TILE_COUNT) with 2f67a2b's
floorplan, which blocks V6 as well as M1 to M6 in each slice's margins.

Commands, in the main checkout with ``build`` pointing to an empty folder::

    make slice-cts
    make slice-views
    make UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= unit-route
    signoff run signoff/depth_slice.toml --out build/slice/signoff_full -j 4 --record

The top's stages up to its clock tree ran on the RTL and floorplan of
c8cba5f and 2f67a2b before those were committed; their content is the
committed one (each stage's stamp is a hash of its inputs' content).

Stage times
-----------

From the stages' own lines (``done in``)::

    slice-synth 57 s, floorplan 9 s, scan 7 s, global 17 s, stitch 9 s,
    place 165 s, cts 90 s, route 255 s, detail 2627 s, eco 1172 s,
    fill 5 s, gds 8 s, views 16 s
    unit-synth 61 s, floorplan 14 s, global 63 s, stitch 11 s, place 210 s,
    cts 1586 s, route (failed after about 51 minutes, below)

The slice
---------

Every stage repeats run 048's figures::

    Global route repaired: worst slack 38.3 ps, total negative slack 0.0 ps, worst hold slack 10.0 ps
    Detailed route: 0 DRC markers
    ECO: 393 cells swapped to a faster flavour
    Slew repair, extracted: worst slack 39.1 ps, total negative slack 0.0 ps, worst hold slack 6.3 ps, 0 slew violations

The top: synthesis to the clock tree
------------------------------------

Synthesis on c8cba5f gives 36,792 cells (flops 10,589, clock gates 91)
and 5,404.1 um2, 203 cells and 8 flops more than on c673296. The
floorplan reports ``slice margins: 168 routing blockages on M1 M2 M3 M4
M5 M6 V6`` (144 without V6, run 046). From placement on, the layout
differs from run 048's, which had the same flow but the RTL before
c8cba5f::

    Placed: worst slack -64.4 ps, total negative slack -20418.2 ps, worst hold slack 23.4 ps
    Routed clock: strip registers 778.8 to 935.9 ps, mean 829.5 ps; slice registers 831.3 to 893.7 ps
    Routed clock: 215 groups and slices, 779.8 to 935.9 ps, target 935.9 ps
    Routed clock: groups and slices 879.7 to 1029.1 ps on estimates corrected by the route
    Clock tree: 6723 hold buffers for 10589 flip-flops
    Clock tree repaired: worst slack -0.3 ps, total negative slack -0.3 ps, worst hold slack 3.9 ps

Run 048 had these lines at -65.0 ps, 860.1 to 877.8 ps and 6,325 hold
buffers. The tree stage's balance on the routed clock no longer
converges here: its target is the latest group without a delay chain, at
935.9 ps, about 106 ps after the strip's mean, so most groups took chains
(1,549 to 1,606 delay buffers over four rounds) and the corrected spread
ended at 149.4 ps where run 048 ended at 17.7 ps.

The top: route stage
--------------------

::

    Estimates on M2 with the routed clock: worst slack -135.8 ps, total negative slack -176396.6 ps, worst hold slack -84.2 ps
    Routed clock before repair clock: strip registers 871.6 to 1002.7 ps, mean 916.9 ps
    Hold repair on estimates on M2: worst slack -44.7 ps, total negative slack -1000.8 ps, worst hold slack 5.0 ps
    [INFO RSZ-0032] Inserted 1635 hold buffers.
    Repaired on estimates on M2: worst slack -36.8 ps, total negative slack -675.2 ps, worst hold slack 5.0 ps
    Total         13484457       2827956           20.97%             2 /  4 / 47
    [ERROR GRT-0116] Global routing finished with congestion.

The last global route overflowed in 33 spots (47 edges) after its 50
extra iterations, and the stage stopped, as it must, without a database.
The spots lie in two groups in ``build/unit/reports/5_1_congestion.rpt``:

- 15 at slice_2's west edge and slice_1's east edge, x = 334.0 to 336.9
  and 347.1 to 349.4 um, y = 107.7 to 144.8 um, on the nets
  ``net40217``, ``net40243``, ``net40257`` (nets that the route stage's
  repair made) and ``net22762``, each with capacity 0 and usage 1. This
  is the stretch of slice_2's west margin where run 048's detailed route
  left nine markers, and the first run with V6 blocked there.
- 18 along slice_0's south edge, x = 89.5 to 107.2 um, y = 62.1 to
  63.8 um, where run 048's detailed route left three M3 spacing markers
  against the strip's power straps.

Two scratch runs of the route stage on the same clock-tree database, each
at four threads with the stage's script changed only to route on with the
overflow and to write its database (``-allow_congestion``), one with the
24 V6 blockages removed first, gave the same lines, overflow included::

    Total         13484457       2827956           20.97%             2 /  4 / 47
    Global route: worst slack -1614.1 ps, total negative slack -59732.9 ps, worst hold slack -34.4 ps
    Global route clock: strip registers 868.7 to 1018.9 ps, mean 934.5 ps
    Global route: 8778 hold buffers

So the V6 blockage is not what crowds slice_2's west margin here; the
route stage's repair and the placement of this netlist are. Run 048 had,
at the same point, -98.6 ps, strip registers 839.6 to 931.2 ps and 7,559
hold buffers. The worst slack of -1,614.1 ps comes from the nets that the
route forced through the overflowed edges; it was not taken apart.

The tree's outlier
------------------

A global route of the clock-tree database in a scratch session put the
strip's groups at 869.3 to 968.6 ps, the latest being
``collector/_5709_`` (32 registers at x = 408 um), which the placement
estimate had among the earliest at 795.9 ps. Its clock comes from the
west half of the builder's tree: ``clkbuf_leaf_5_gclk`` at x = 351 um,
then the builder's delay buffers ``delaybuf_23_gclk`` at 330 um (a net of
114.5 um) and ``delaybuf_22_gclk`` at 365 um (59.9 um), then its chain of
seven branch buffers. As the latest group without a chain of its own it
set the balance's target.

A change that moved each clock gate more than 30 um from its leaf to the
nearest leaf of the ungated tree, where that lay at less than half the
distance, moved 9 gates (``collector/_5709_`` from 57.0 um to 3.9 um) in a
scratch run of the tree stage. The balance then took another group as its
target, at 950.9 ps, and ended at 835.0 to 1,060.2 ps on the corrected
estimates, wider than before, so the change was not kept and the route
stage was not run on it. Both balances also overshoot their target on
placement estimates alone (target 649.6 ps, groups at 642.6 to 708.0 ps
after four rounds, in both runs), which points at the chains' delays in
the settings rather than at this one gate.

049b: the top on 13dd752's RTL
------------------------------

13dd752 adds the reuse's page check to the RTL (37,218 cells, 10,689
flops, 95 clock gates at synthesis). The top was built again from
synthesis with the same flow and floorplan::

    make UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= unit-route

Stage times: synth 53 s, floorplan 16 s, global 43 s, stitch 9 s, place
147 s, cts 1066 s, route 2140 s. The stage's lines::

    Placed: worst slack -35.3 ps, total negative slack -2269.0 ps, worst hold slack 23.3 ps
    Routed clock: 217 groups and slices, 782.0 to 893.4 ps, target 893.4 ps
    Routed clock: groups and slices 860.0 to 901.6 ps on estimates corrected by the route
    Clock tree: 6684 hold buffers for 10689 flip-flops
    Clock tree repaired: worst slack -1.5 ps, total negative slack -1.5 ps, worst hold slack 1.8 ps
    Routed clock before repair clock: strip registers 854.4 to 973.7 ps, mean 889.1 ps
    Repaired on estimates on M2: worst slack -30.5 ps, total negative slack -3451.6 ps, worst hold slack 5.0 ps
    Total         13483840       2772597           20.56%             0 /  0 /  0
    Global route: worst slack -182.5 ps, total negative slack -5675.8 ps, worst hold slack -50.0 ps
    Global route: 751 slew and 0 capacitance violations
    Global route clock: strip registers 851.6 to 983.1 ps, mean 894.3 ps
    Global route: 8822 hold buffers

``flow/unit/slice_input_slew.tcl`` on this global route (run directly,
since the detailed route held the stage lock)::

    Slice input slew: 50 of 3440 slice inputs over 150.0 ps

=============================  ==============  ==============  ==============
global route, SS, functional   run 048         run 049         run 049b
=============================  ==============  ==============  ==============
RTL                            b3319b7         c8cba5f         13dd752
overflow                       0               47              0
worst setup                    -98.6 ps        (stopped)       -182.5 ps
total negative slack           -3,452.8 ps     (stopped)       -5,675.8 ps
worst hold (FF)                -38.2 ps        (stopped)       -50.0 ps
strip registers                839.6-931.2 ps  (stopped)       851.6-983.1 ps
hold buffers                   7,559           (stopped)       8,822
=============================  ==============  ==============  ==============

The route has no overflow this time and the tree's balance ends within
41.6 ps, with the same flow and floorplan as run 049, so run 049's
overflow and its 149 ps spread came from that run's placement rather than
from the flow.
The worst setup paths start at slice_4, a far-row slice, and end in the
collector's result count (``collector/count[14]`` -182.5 ps,
``count[13]`` -139.2 ps) and its clock gates (-115.1 ps); the worst hold
path is a scan link from ``spill/load/load_data[335]`` into
``collector/count[12]`` (-50.0 ps). The strip's registers spread over
131.5 ps (run 048: 91.6 ps).

The same make target went on into the detailed route at 10 threads,
4 h 22 min into this working session. It cannot end within the session
(run 048's took 5 h 8 min at 14 threads), so it has no figures here, and
the next detailed route starts again from a surviving build folder or an
empty one.

049c: the detailed route of 049b's global route
-----------------------------------------------

The build folder survived into the next working session with 049b's
global route and its stamps, so the same make target, with the detailed
route at 14 threads, skipped every stage up to the detailed route and
started it again from ``5_1_grt.odb``::

    make UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= UNIT_DETAIL_THREADS=14 unit-route

Its first iterations, against run 048's on b3319b7::

    [INFO DRT-0199]   Number of violations = 45051.   (iteration 0, about 70 minutes)
    [INFO DRT-0199]   Number of violations = 6747.    (iteration 1, about 115 minutes)
    [INFO DRT-0199]   Number of violations = 5725.    (iteration 2, about 90 minutes)
        Completing 60% with 2610 violations.          (iteration 3, at 02:08)

    run 048:   41555 (55 minutes), 5696 (87), 4517 (45), 221 ... 16 markers

Each iteration takes longer than run 048's, and the third leaves more
violations. A CI dry run ran beside it for 17 minutes of its second
iteration and another for 19 minutes of its fourth; run 048's route had
other runs beside it for most of its time. Its last iterations and its
figures (``build/unit/logs/unit-detail.log``, and the stage's time from
the make output), on its own extraction,
functional mode, flow constraints::

    [INFO DRT-0199]   Number of violations = 362.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 5.
    Detailed route: 5 DRC markers
    [INFO ANT-0002] Found 0 net violations.
    Design area 161567 um^2 73% utilization.
    Detailed route: worst slack -207.1 ps, total negative slack -15431.7 ps, worst hold slack -37.7 ps
    Detailed route clock: slice_0/gclk 565.6 ps
    Detailed route clock: slice_1/gclk 598.5 ps
    Detailed route clock: slice_2/gclk 545.0 ps
    Detailed route clock: slice_3/gclk 559.4 ps
    Detailed route clock: slice_4/gclk 578.4 ps
    Detailed route clock: slice_5/gclk 572.4 ps
    Detailed route clock: slice_6/gclk 554.1 ps
    Detailed route clock: slice_7/gclk 547.8 ps
    Detailed route clock: strip registers 776.9 to 889.6 ps, mean 823.4 ps
    Detailed route: 8822 hold buffers
    unit-detail: done in 22957 s

The route took 6 h 23 min at 14 threads. Its five markers lie on the
west edges of two slices, within 0.03 um of the outline: four at
slice_2's (x = 347.30 to 347.33 um; M2 spacing at y = 122.7 um, and M6
spacing, M6 end-of-line and V6 cut spacing at y = 133.44 um) and one at
slice_3's (M2 spacing at x = 518.39 um, y = 115.2 um). Run 048 left 16,
nine of them in slice_2's west margin.

The worst setup paths are inside the collector, from ``count[21]`` to
``result_tag`` and ``result_mask`` (-207.1 ps to -179.6 ps over the
twelve worst): the launching flop's clock arrives at 864.9 ps and the
capturing one's at 720.5 ps, so 144 ps of the strip's clock spread falls
on this path, and the launching flop drives 27 fF with a 352.9 ps slew.
The slices' clock pins came 106 to 120 ps earlier than at global route,
and the strip's earliest and latest registers 75 and 94 ps earlier,
spread over 112.7 ps (global route: 131.5 ps). The worst hold paths are a scan link from
``spill/load/load_data[335]`` into ``collector/count[12]`` (-37.7 ps) and
the mapping cache's input from ``spill/translate/fill_number[9]``
(-35.5 ps).

=============================  ==============  ==============
detailed route, SS             run 048         run 049c
=============================  ==============  ==============
RTL                            b3319b7         13dd752
time, threads                  5 h 8 min, 14   6 h 23 min, 14
markers                        16              5
worst setup                    -121.0 ps       -207.1 ps
total negative slack           -12,487.1 ps    -15,431.7 ps
worst hold (FF)                -28.5 ps        -37.7 ps
strip registers                777.3-859.2 ps  776.9-889.6 ps
=============================  ==============  ==============

The ECO (``make unit-eco``, its repair and then its route as stages of
their own since 6d5acd6) ran on this database. Its repair stage took
28 minutes, with the flow's constraints on the detailed route's
extraction and the resizer's estimates for the nets that it changed::

    Before setup round 1: worst slack -207.1 ps, total negative slack -16328.0 ps, worst hold slack -37.7 ps, 1485 slew and 1 load violations
    ECO: 1317 cells swapped faster for setup, 511 slower for hold, in 11 sessions
    Swapped: worst slack -190.9 ps, total negative slack -4857.0 ps, worst hold slack -21.1 ps, 1491 slew and 1 load violations
    Slew repair: worst slack -157.7 ps, total negative slack -3189.7 ps, worst hold slack -21.1 ps, 652 slew and 0 load violations
    Setup repair: worst slack -104.2 ps, total negative slack -1462.1 ps, worst hold slack -21.1 ps, 652 slew and 0 load violations
    Hold repair: worst slack -104.2 ps, total negative slack -1462.1 ps, worst hold slack 5.0 ps, 652 slew and 0 load violations
    Repair: 926 buffers added, 88 cells resized, 2040 nets routed again
    unit-eco-repair: done in 1695 s

The swaps left the worst path at -190.9 ps, since its loss is clock skew
and a weak launching flop rather than slow cells. The resizer's figures
before the route are -104.2 ps and +5.0 ps; run 043's came out 34 ps
worse in setup and back at the detailed route's hold on the ECO's own
extraction.

The ECO's route (``5_3_eco_repair.odb`` to ``5_3_eco.odb``, 2,041 nets, 14
threads) ran in the next session from the same build folder, every earlier
stage's stamp matching. It stopped after an hour, at 80% of its first
iteration (21,131 violations)::

    [ERROR DRT-1231] Pin spill/beat_fifo/entries\[1\]\[98\]$_DFFE_PP_/SE does not have access point
    Error: eco_route.tcl, 64 ECO route, attempt 1: no pin of a routed net named in: DRT-1231

The pin's net (``net27985``, 55 pins) was not among those that the repair
changed, and the flop's neighbours within 2 um are the same cells at the
same places in ``5_2_route.odb`` and ``5_3_eco_repair.odb``, so the stop
is not a new cell taking the pin's access as the stage's comment had it
(run 031 met the same error on an SI pin). The retry after DRT-1231 could
not start: the router's Tcl error carries only the code, not the text
with the pin's name, which the stage searched. ``eco_route.tcl`` now
keeps each attempt's log with a tee and reads the pin's name from it (the
tee and the pattern were tried on a logged DRT-1231 in a small script;
no route has run with them). Whether removing that net's wire gets a
route past the stop is not known.

The buffer repair is therefore off (``eco_buffer_repair 0``), and the
ECO's result is the swapped database with the detailed route's wires::

    ECO: 1317 cells swapped faster for setup, 511 slower for hold, in 11 sessions
    Swapped: worst slack -190.9 ps, total negative slack -4857.0 ps, worst hold slack -21.1 ps, 1491 slew and 1 load violations
    ECO: swaps only; the buffer repair is off (eco_buffer_repair)
    ECO route: nothing to route, the detailed route's wiring stands
    ECO, extracted: worst slack -190.9 ps, total negative slack -4857.0 ps, worst hold slack -21.1 ps, 1491 slew and 1 load violations

``make unit-final`` then filled it and streamed its GDS (59 s).

Sign-off
--------

``signoff run signoff/depth_unit.toml --out build/unit/signoff_full -j 12
--record``, with ``signoff/pending`` holding run 043's rows, took 75
minutes::

    SIGNOFF FAIL depth_unit (not signed off): 23 passed; failed: lvs, levels;
      open: routing, slack, clocks, electrical

    fail setup/func/SS: -0.19085 ns, collector/count[21]$_SDFFE_PN0P_/QN to collector/result_tag[9]$_DFFE_PP_/D;
      48 of 24935 endpoints miss, by 4.85 ns in all
    fail hold/func/FF: -0.022978 ns, result_ready to collector/eligible[1]$_SDFFE_PN0P_/D; 59 of 24825 endpoints miss
      (TT -10.8 ps on 4, SS -10.6 ps on 9; the same in shift)
    fail slew/func/SS: 1483 pins over; worst gclk_reset_distributor/_37_/A1 0.7783 ns (at most 0.32)   (TT 671, FF 555)
    fail capacitance/func/SS: 1 pins over; worst hold33902/Y 25.57 fF (at most 23.04)
    fail port_skew/func/SS/gclk: 0.058956 ns (at most 0.04715), collector/read_pointer[9]; 7 of 423 port registers over
    fail slew/func/TT (clocks): 142.61 ps (at most 60), collector/write_pointer[8]$_SDFFE_PN0P_/CLK; 21 of 10689 pins over
    fail rules/...: the detailed route's five markers at slice_2's and slice_3's west edges
    fail pending/*: nothing fails under the pending row depth_unit:lvs: remove the row
    fail depth_slice (levels): build/slice/signoff_full/report.json says PASS, but changed since:
      rtl/spill/spill_load.sv, rtl/spill/spill_slots.sv, rtl/spill_engine.sv
    PASS lock, design, size, structure, equiv, bench, coverage, gatesim, mutants, rtl, grid, placement,
      macros, drc, power, exceptions, constrained, sdc, ir, crossings, corners, goals

LVS passes, so the short of run 043 is gone with the slices' margins
blocked (3dee64d, 2f67a2b), and ``signoff/pending`` loses its lvs row; the
other rows now hold this run's figures. DRC passes. The slew and load
misses are those that the buffer repair would have mended (1,491 by the
resizer's count before it). Port skew, which passed in run 043, now fails
at the collector's pointers, on the same clock spread as the worst setup
path. ``levels`` fails because the slice's own sign-off report predates
13dd752's spill changes, which it also lists; the slice's layout has not
changed. The figures recorded in ``runs/signoff.csv``: 37,218 synthesized
cells, cell area 9,773.6 um2, wire length 1,572,230 um, 226.9 mW.

=============================  ==============  ==============
top sign-off                   run 043         run 049c
=============================  ==============  ==============
ECO                            swaps, buffers  swaps alone
setup at SS                    -76.8 ps (78)   -190.9 ps (48)
hold at FF                     -23.6 ps (3)    -23.0 ps (59)
slew pins over at SS           531             1,483
port skew at SS                within 47.15    59.0 ps
clock pin slew at TT           122.0 ps (30)   142.6 ps (21)
router markers, shorts         6, 1            5, 0
=============================  ==============  ==============

The project's own checks on this sign-off's netlists and parasitics::

    FAIL top to slice skew func SS: -77.4 ps (at most 30) over 5792 slice pins,
      distributor/slice_valid[2]$_SDFF_PN0_ to slice_2/queue/entries[1][25]$_DFFE_PP_
    FAIL flat setup func SS: -190.9 ps, collector/count[21]$_SDFFE_PN0P_/QN to collector/result_tag[9]$_DFFE_PP_/D
    FAIL flat hold func FF: -21.1 ps, spill/translate/fill_number[9]$_DFFE_PP_/QN to spill/translate/cache/macro/wd_in[9]
    PASS flat setup shift SS: 4137.0 ps, reg_request to port/_399_/ENA
    FAIL flat hold shift FF: -21.1 ps, the same path

Flat setup equals sign-off's, as the worst path lies in the top's own
logic. Flat hold (-21.1 ps, the mapping cache's write data) is 1.9 ps
better than sign-off's -23.0 ps at the port ``result_ready``, which flat
timing does not drive from a port budget. The skew is 77.4 ps against run
043's 82.7 ps.

The slice's sign-off was not run again on 13dd752's sources, so ``levels``
stays failed for this layout; this layout is of RTL that the spill engine's
next mends replace, and no further run was made on it.
