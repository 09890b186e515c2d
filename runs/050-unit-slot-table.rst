050 the top on the RTL with the slot table's mends
=================================================

The top built again from synthesis on 1c2f400's RTL, whose spill engine
has the two slot-table mends of 19b4ab1 and 76f1462, with the flow and
floorplan of run 049c. On 13dd752's RTL the start sweep of ``+test=tiles``
hangs at d = 159 for both the named next tile and the first tile of a
pass, and on 19b4ab1's the kept-slot case of ``+test=invalidate_decisions``
got no acknowledge before the second A's TILE_END and, with the page made
present, the second A's flush wrote nothing to its new page. The slice
is unchanged, and the build folder held run 049c's slice views, so the
top's stages began at synthesis::

    make UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= UNIT_DETAIL_THREADS=14 unit-route

Stage times: synth 58 s, floorplan 13 s, global 34 s, stitch 8 s, place
148 s, cts 1236 s, route 2086 s.

The stages' lines::

    Placed: worst slack -69.7 ps, total negative slack -70411.3 ps, worst hold slack 22.8 ps
    Routed clock: 223 groups and slices, 755.3 to 861.8 ps, target 861.8 ps
    Routed clock: groups and slices 853.7 to 871.6 ps on estimates corrected by the route
    Clock tree: 6375 hold buffers for 10693 flip-flops
    Clock tree repaired: worst slack 0.8 ps, total negative slack 0.0 ps, worst hold slack 3.9 ps
    Routed clock before repair clock: strip registers 838.2 to 925.6 ps, mean 873.0 ps
    Repaired on estimates on M2: worst slack -26.9 ps, total negative slack -76.5 ps, worst hold slack 5.0 ps
    Total         13483817       2750614           20.40%             0 /  0 /  0
    Global route: worst slack -119.5 ps, total negative slack -69056.6 ps, worst hold slack -29.6 ps
    Global route: 655 slew and 0 capacitance violations
    Global route clock: slices' gclk pins 643.5 to 675.1 ps
    Global route clock: strip registers 841.1 to 953.5 ps, mean 880.6 ps
    Global route: 7817 hold buffers

The tree stage's balance ends at 853.7 to 871.6 ps on the corrected
estimates (run 049b: 860.0 to 901.6 ps), with 6,375 hold buffers after
the tree (6,684).

The global route has no overflow. Its worst setup paths run from the
flush's ``flush_valid[0]`` into the burst FIFO's write side (-119.5 ps to
-113.5 ps), where run 049b's were the far row's slice_4 into the
collector's count (-182.5 ps). The total negative slack is twelve times
run 049b's. Most of it is the functional ``scan_enable`` input, which
reaches the scan-enable pins of the collector's entry registers and the
distributor at -108.5 to about -99 ps under the flow's constraints. Run
049c's sign-off, on the detailed route, found no failing ``scan_enable``
path, and this route's cause has not been looked into. The strip's
registers lie within 112.4 ps (049b: 131.5 ps).

=============================  ==============  ==============
global route, SS, functional   run 049b        run 050
=============================  ==============  ==============
RTL                            13dd752         1c2f400
overflow                       0               0
worst setup                    -182.5 ps       -119.5 ps
total negative slack           -5,675.8 ps     -69,056.6 ps
worst hold (FF)                -50.0 ps        -29.6 ps
slew violations                751             655
strip registers                851.6-983.1 ps  841.1-953.5 ps
hold buffers                   8,822           7,817
=============================  ==============  ==============

The detailed route did not start in the session of the global route. A
later session found the build folder with this global route and its
stamps, and the same make target skipped every stage up to the detailed
route and ran it at 14 threads from ``5_1_grt.odb``, alone on the machine
(``build/unit/logs/unit-detail.log``; the stage's time from the make
output)::

    [INFO DRT-0199]   Number of violations = 44656.   (iteration 0, 63.6 minutes)
    [INFO DRT-0199]   Number of violations = 6970.    (iteration 1, 99.6 minutes)
    [INFO DRT-0199]   Number of violations = 5801.
    [INFO DRT-0199]   Number of violations = 289.     (iteration 3, 52.0 minutes)
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    Detailed route: 4 DRC markers
    [INFO ANT-0002] Found 0 net violations.
    Design area 161477 um^2 73% utilization.
    Detailed route: worst slack -157.4 ps, total negative slack -164164.4 ps, worst hold slack -21.2 ps
    Detailed route clock: slice_0/gclk 571.0 ps
    Detailed route clock: slice_1/gclk 574.9 ps
    Detailed route clock: slice_2/gclk 567.4 ps
    Detailed route clock: slice_3/gclk 569.2 ps
    Detailed route clock: slice_4/gclk 560.5 ps
    Detailed route clock: slice_5/gclk 552.4 ps
    Detailed route clock: slice_6/gclk 562.5 ps
    Detailed route clock: slice_7/gclk 566.6 ps
    Detailed route clock: strip registers 777.1 to 866.8 ps, mean 807.7 ps
    Detailed route: 7817 hold buffers
    unit-detail: done in 19372 s

The route took 5 h 23 min (run 049c: 6 h 23 min, with CI dry runs beside
it for part of the time). Its four markers lie at the same two slice
edges as run 049c's five, within 0.03 um of the outlines: M6 spacing,
M6 end-of-line and V6 cut spacing at slice_2's west edge (x = 347.30 to
347.33 um, y = 140.29 um) and M2 spacing at slice_3's (x = 518.39 um,
y = 129.24 um), each between a top net and the slice's obstruction.

The worst setup figure, -157.4 ps, and most of the total are the flow's
bound on the functional ``scan_enable`` input (``scan_enable`` to
``distributor/_3452_``'s SE pin, and the collector's entry registers at
-138.7 ps and below), which sign-off holds at a constant in each mode.
The worst register path of ``gclk`` is -154.3 ps at SS, from
``slice_6``'s ``result_valid`` to ``collector/count[20]``: the far row's
output crosses the near row through two wire buffers (254.0 ps on one),
and an ``INVx1`` in the collector then drives 29.1 fF with a 468.3 ps
slew; the slice's clock pin is at 562.5 ps and the capturing flop's at
724.8 ps. The worst hold path at FF is -21.2 ps, from
``spill/translate/fill_number[21]`` into the mapping cache's input.
The strip's registers lie within 89.7 ps (run 049c: 112.7 ps).

The ECO (threshold-voltage swaps alone, ``eco_buffer_repair`` 0) and the
final stages then ran on this route in the same build folder::

    make UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= UNIT_DETAIL_THREADS=14 unit-final

    ECO: 1287 cells swapped faster for setup, 248 slower for hold, in 9 sessions
    ECO route: nothing to route, the detailed route's wiring stands
    ECO, extracted: worst slack -122.4 ps, total negative slack -68280.8 ps, worst hold slack -10.1 ps, 1336 slew and 0 load violations
    unit-eco-repair: done in 783 s
    unit-eco-route: done in 110 s
    unit-fill: done in 21 s
    unit-gds: done in 29 s

The slice's sign-off ran again on these sources, since its report lists
the spill engine's files (``signoff run signoff/depth_slice.toml --out
build/slice/signoff_full -j 8``, about 30 minutes beside the top's
stages)::

    SIGNOFF PASS depth_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.039136 hold_slack_ns=0.00634 die_area_um2=18925 synth_cells=23346 power_mw=25.595

and ``signoff run signoff/depth_unit.toml --only levels`` then passes.

The bench's kept-slot case (1271df3) changed ``tb/depth_unit_tb.sv`` after
that run, and the slice's report lists the file, so the slice's sign-off
ran once more before the top's, alone on the machine (``-j 12 --record``,
about 30 minutes)::

    SIGNOFF PASS depth_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.039136 hold_slack_ns=0.00634 die_area_um2=18925 synth_cells=23346 power_mw=25.595

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``; they equal the earlier ones, and the file's slice
rows did not change.

Sign-off
--------

``signoff run signoff/depth_unit.toml --out build/unit/signoff_full -j 12
--record``, on ``6_final.odb`` and ``6_final.gds`` of this build folder,
with ``signoff/pending`` holding run 049c's rows, took 79 minutes::

    SIGNOFF OPEN depth_unit (not signed off): 25 passed; open: routing, slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

    fail setup/func/SS: -0.077377 ns, collector/count[12]$_SDFFE_PN0P_/QN to collector/result_tag[10]$_DFFE_PP_/D;
      39 of 24943 endpoints miss, by 1.155 ns in all
    fail hold/func/FF: -0.010085 ns, gclk_reset_distributor/copy[7]$_DFF_P_/QN to collector/slice_result_credit[2]$_SDFF_PN0_/SI;
      7 of 24833 endpoints miss (TT: -0.00122 ns on 1; the same in shift)
    fail slew/func/SS: 1294 pins over; worst wire41578/A 0.7946 ns (at most 0.32)   (TT 509, FF 508; the same in shift)
    fail port_skew/func/SS/gclk: 0.055228 ns (at most 0.04715), collector/read_pointer[9]; 34 of 423 port registers over
      (TT 53.1 ps, FF 52.5 ps, 2 over each)
    fail slew/func/TT (clocks): 208.75 ps (at most 60), flush_select_0/column_word[72]$_DFF_P_/CLK; 18 of 10693 pins over
    fail rules/...: the detailed route's four markers at slice_2's and slice_3's west edges
    PASS lock, design, size, structure, equiv, bench, coverage, gatesim, rtl, mutants, placement, grid, lvs,
      macros, crossings, power, drc, parasitics, corners, ir, constrained, exceptions, sdc, levels, goals

Every item that fails is under a pending row, so the verdict is OPEN, not
FAIL: against run 049c's sign-off ``lvs`` (whose pending row had no miss
left to cover) and ``levels`` (the slice's report is of the current
sources) now pass. LVS and DRC pass. The rows of ``signoff/pending``
now hold this run's figures.

The worst setup path lies inside the collector as in run 049c, but by
-77.4 ps rather than -190.9 ps. Its launching flop's clock pin is at
814.9 ps and the capturing flop's at 756.4 ps, behind a clock gate, so
58.5 ps of the clock spread falls on the path, and the data path
(939.7 ps) has a ``BUFx2`` driving 28.0 fF and an ``AO32x1`` driving
33.6 fF at 288.5 ps slew. The ECO stage's own setup report
(``build/unit/reports/5_3_eco_setup.rpt``) has the same path at -77.4 ps;
its worst figure, -122.4 ps, is the flow's bound on the functional
``scan_enable`` input into ``distributor/_3452_``, which sign-off holds
constant. The worst hold path
is a scan input: ``gclk_reset_distributor/copy[7]`` feeds the scan input
of ``collector/slice_result_credit[2]`` directly, and the capturing
clock pin's slew at FF is 100.9 ps. The slew misses at SS fall from
1,483 to 1,294 pins and the load miss is gone; the worst are wire
buffers of the far row's buses (``wire41578/A`` at 794.6 ps) and slice
inputs (``slice_4/load_data[218]`` at 502.0 ps against 150 ps). The
figures recorded in ``runs/signoff.csv``: 37,260 synthesized cells, cell
area 9,684.0 um2, wire length 1,560,960 um, 227.0 mW.

=============================  ==============  ==============
top sign-off                   run 049c        run 050
=============================  ==============  ==============
RTL                            13dd752         1c2f400
verdict                        FAIL            OPEN
setup at SS                    -190.9 ps (48)  -77.4 ps (39)
hold at FF                     -23.0 ps (59)   -10.1 ps (7)
slew pins over at SS           1,483           1,294
load pins over                 1               0
port skew at SS                59.0 ps         55.2 ps
clock pin slew at TT           142.6 ps (21)   208.8 ps (18)
router markers                 5               4
=============================  ==============  ==============

The project's own checks on this sign-off's netlists and parasitics
(``make UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE= target-skew``,
then ``flat-timing``, ``target-ir-split`` and ``target-cells``)::

    FAIL top to slice skew func SS: -55.3 ps (at most 30) over 5792 slice pins,
      slice_0/update/result_tag[4]$_DFFE_PP_ to collector/entry[4]$_DFFE_PP_
    gclk arrival: top registers 729.8 to 816.3 ps, slice registers 740.9 to 802.0 ps
    FAIL flat setup func SS: -77.4 ps, collector/count[12]$_SDFFE_PN0P_/QN to collector/result_tag[10]$_DFFE_PP_/D
    FAIL flat hold func FF: -10.1 ps, gclk_reset_distributor/copy[7]$_DFF_P_/QN to collector/slice_result_credit[2]$_SDFF_PN0_/SI
    PASS flat setup shift SS: 4169.0 ps, reg_request to port/_399_/ENA
    FAIL flat hold shift FF: -10.1 ps, the same path
    IR DROP SPLIT PASS: VDD 0.344% + 1.295% = 1.640%, VSS 0.357% + 1.320% = 1.677% (slice + top, under 3% per rail)
    CELL SHARES PASS depth_unit: SLVT 8019 of 64430 cells, 12.4% (limit 35%); FA, HA, SLVT XOR/XNOR 217 of 64439 instances, 0.34%

Flat setup and hold equal sign-off's, as both worst paths lie in the
top's own logic. ``target-cells`` fails as a whole, because its kit-ECO
half cannot read the kit sign-offs' netlists, which are not in this build
folder (the kit ECO has not run on this layout). A first ``flat-timing``
run, started beside ``target-skew``, failed its functional SS session
with a Liberty syntax error in ``build/targets/liberty``, which both
targets write; run again alone, it gave the lines above. The two targets
share that folder of Liberty copies, so they cannot run side by side.

The layout picture of the README (``make doc-image-unit-routed``) is of
this run's ``6_final.def``.

Buffer repair trial (not the flow's result)
-------------------------------------------

To see whether the ECO's buffer repair can be routed on this layout, the
ECO ran again with ``eco_buffer_repair`` set to 1 and nothing else
changed, in a worktree of 08a60b2 with a build folder of its own (a copy
of this run's, outside the repository's ``build``). The flow keeps
``eco_buffer_repair`` 0, and sign-off's figures above are of the swaps
alone. The repair stage (1,314 s) reported, with the resizer's
estimates for the nets that it changed::

    Swapped: worst slack -122.4 ps, total negative slack -68280.8 ps, worst hold slack -10.1 ps, 1336 slew and 0 load violations
    Slew repair: worst slack -122.4 ps, total negative slack -54747.1 ps, worst hold slack -10.1 ps, 549 slew and 0 load violations
    Setup repair: worst slack -115.2 ps, total negative slack -38482.9 ps, worst hold slack -10.1 ps, 549 slew and 0 load violations
    Hold repair: worst slack -115.2 ps, total negative slack -39501.3 ps, worst hold slack 5.0 ps, 549 slew and 0 load violations
    Repair: 858 buffers added, 66 cells resized, 1851 nets routed again

(the worst slack here is the flow's ``scan_enable`` bound). Pin access on
the repaired database (``make unit-pin-access-report
UNIT_PIN_ACCESS_DB=...`` with that folder's ``5_3_eco_repair.odb``)::

    Pin access of .../5_3_eco_repair.odb: 0 of 193861 signal pins of standard cells without a preferred access point

so the router starts with an access point on every signal pin, and
DRT-1231 in runs 031 and 049c was not a pin left without one before the
route. The route stage then ran at 12 threads on 1,854 unwired nets. Its
first iteration ended after 77.8 minutes without DRT-1231, where run
049c's stopped at 80% of it::

    [INFO DRT-0199]   Number of violations = 28542.   (iteration 0, 77.8 minutes)
    [INFO DRT-0199]   Number of violations = 1612.    (iteration 1, 84.3 minutes)

Its third iteration was running when this was written; the trial's
database has not been filled, streamed or signed off, and the session's
end stops its route.
