030 unit: the top with the cache on the M4 tracks, slice-centred M7 columns and the tree's nets renamed
======================================================================================================

The top was built in a build folder of its own at commit 174351e (its
floorplan at 231e145, the same files), on the slice's clock-tree views of
run 027, beside run 029's sign-off run: four threads a stage and six for
detailed route. It carries the three fixes that followed run 029: the
mapping cache's origin on the 0.048 um M4 track grid (231e145), M7 supply
columns centred on each slice (eafa79d), and the clock tree's nets named
apart from its buffers (174351e).

The detailed route ended clean; fill and GDS followed. No whole sign-off
run was made on this layout: only the checks named under Sign-off below,
started at the session's end.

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

Detailed route, at six threads, 2 hours 4 minutes in all:

| Iteration | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Violations | 30,027 | 3,977 | 2,989 | 130 | 7 | 2 | 2 | 0 |
| Minutes | 35 | 43 | 22 | 13 | 2 | under 1 | under 1 | 4 |

None of the markers after iteration 1 lay at the cache's pins (x 480 to
483.5 um, y 34 to 43 um), where run 029 had 1,297 of 3,607 after
iteration 2 and all 1,202 at its end; the route's own checker leaves no
marker at all::

    Detailed route: 0 DRC markers
    Detailed route: worst slack -256.8 ps, total negative slack -136626.0 ps, worst hold slack -13.0 ps

The worst setup paths are again the flush stage into the data FIFO
(spill/flush/stage_column[4][0] to spill/data_fifo/entries[3][36]), and
the worst hold paths inside the AXI side's beat FIFO (-2.5 ps in the
flow's report, which reads both corners in one session).

Sign-off
--------

Two ``signoff run signoff/depth_unit.toml --only`` runs on the final
layout, side by side, with the pending rows of 174351e (those of run 028),
at four and ten cores::

    PASS  equiv        6 of 6 items passed, 45 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  rtl          6 of 6 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 873 s

    FAIL  lvs          7 of 8 items passed, 644 s
            fail pending/*: nothing fails under the pending row depth_unit:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 1113 s
            fail pending/*: nothing fails under the pending row depth_unit:routing: remove the row
    figures: wire_length_um=1.2564e+06

Every item of ``routing`` and ``lvs`` passed; each check failed only on
its pending row, which had nothing left to hold. The final netlist reads
back, so the name clash of run 029 is gone, and the cache's pins route
clean. ``drc``, ``gatesim``, ``power``, ``ir``, ``crossings``, timing and
the rest were not run on this layout.

Whole sign-off run
------------------

``signoff run signoff/depth_unit.toml --record`` on the same final layout,
at ten cores, with the pending rows of run 029 (54ad4d7), took 61 minutes::

    SIGNOFF FAIL depth_unit (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings,
      routing, power, drc, lvs, parasitics; open: ir, slack, electrical

Each of the ten failed checks passed every one of its own items and failed
only on its pending row, which had nothing left to hold (``nothing fails
under the pending row``): the name clash of run 029 is gone, and with the
cache on the M4 tracks the drc check's 456 drawn windows hold no judged
marker (run 029: 172). The three open checks::

    fail setup/func/SS: -0.25685 ns, spill/flush/stage_column[4][0]$_DFFE_PP_/QN to spill/data_fifo/entries[3][36]$_DFFE_PP_/D;
      1871 of 21659 endpoints miss
    fail setup/func/TT: -0.002576 ns; 5 of 21659 endpoints miss
    fail hold/func/FF: -0.01296 ns, spill/translate/walk_page[1][7]$_DFFE_PP_/QN to spill/translate/cache/macro/wd_in[25];
      51 of 21550 endpoints miss (TT -8.8 ps, SS -8.1 ps; the same in shift)
    fail slew/func/SS: 435 pins over; worst wire21284/A 0.4891 ns (at most 0.32)   (TT 186, FF 183)
    fail capacitance/func/SS: 1 pins over; worst hold30151/Y 24.16 fF (at most 23.04)
    fail drop/VDD: 2.1293 % (at most 2), 14.9 mV at spill/translate/cache/macro (488.995, 39.024)

VSS passed. The worst VDD node is no longer a slice's (run 028: 15.5 mV at
slice_7) but the mapping cache's, which stands in the strip mid-way between
two M7 columns, so that its M4 pins reach M7 through the strip's M5 and M6
straps alone. Its figures, recorded by the run: power 220.32 mW, cell area
7,539.7 um2, wire length 1,256,400 um.
