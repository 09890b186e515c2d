050 the top on the RTL with the slot table's mends
=================================================

The top built again from synthesis on 1c2f400's RTL, whose spill engine
has the two slot-table mends of 19b4ab1 and 76f1462, with the flow and
floorplan of run 049c. The slice is unchanged, and the build folder held
run 049c's slice views, so the top's stages began at synthesis::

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

The detailed route did not start in this session. At run 049c's pace
(6 h 23 min at 14 threads) it cannot end within one, so it runs from this
global route at the start of the next session that finds the build
folder, or from synthesis again if the folder is gone.

The slice's sign-off ran again on these sources, since its report lists
the spill engine's files (``signoff run signoff/depth_slice.toml --out
build/slice/signoff_full -j 8``, about 30 minutes beside the top's
stages)::

    SIGNOFF PASS depth_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.039136 hold_slack_ns=0.00634 die_area_um2=18925 synth_cells=23346 power_mw=25.595

and ``signoff run signoff/depth_unit.toml --only levels`` then passes.
