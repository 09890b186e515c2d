run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit-or-note
001,depth_slice,synthesis,,,,,,2671,23455,SLVT 40.5% of cells over the 35% limit; synthesis moved to LVT and RVT (2665 um2 and 23465 cells after)
002,depth_slice,placement,-244.4,-84940.4,8.8,0,,3234,27830,macros centred on the core height; no setup repair
003,depth_slice,placement,-116.8,-788.1,7.6,0,,3311,28123,macros against the north edge; setup repair after legalization; stage stopped at the placed cell count
004,depth_slice,placement,-40.3,-197.3,7.9,0,,3386,28594,RTL with the new sample test and input queue; banned cells barred from repair; placement repeated to the same database
005,depth_slice,placement,19.6,0.0,10.0,0,,2752,23465,RTL with the write planned a cycle ahead; the same flow as run 004
006,depth_unit,synthesis,,,,,,,39448,first synthesis of the top; 36287 logic cells against the planned 16000 (ceiling 48000); SLVT 20.0%; banned 0.67%
007,depth_unit,placement,-50.7,-14801.5,23.8,220303,,5793,38422,slice views from its placed database; strip region in place of channel blockages; overflow over the near row: the global router takes M7 away over a block whose abstract obstructs M6
008,depth_unit,placement,16.3,0.0,23.7,,,,39964,flush select copied and flush word registered below each column; the W crossing read four cycles after flush_valid with one word held in the column registers; no congestion route
009,depth_slice,placement,0.1,0.0,8.3,,,2560,23498,RTL with the bypass into the read register and the write decided a cycle ahead; 40 ps kit-update margin not reached
010,depth_slice,clock tree,5.2,0.0,-53.7,,,,24330,macros hung on the ungated tree after it was built: macros 316 to 349 ps and ungated registers 300 to 316 ps against 247 to 270 ps at SS; 2389 hold endpoints; stage stopped at its own report line
011,depth_slice,clock tree,36.6,0.0,9.9,,,,26210,macro clock pins behind own buffers before the tree and one delay buffer off the ungated branch; insertion 277.2 ps SS and 154.5 ps FF; 1864 hold buffers; quad_valid to the queue's clock gate 3.4 ps short of the 40 ps margin
012,depth_slice,global route,35.6,0.0,10.0,0,58,,26292,figures at global route after repair; detailed route stopped in its ninth iteration at 58 markers; all markers in one 15 x 10 um window under the quad pins holding 378 hold buffers at 90% cell density
013,depth_slice,detailed route,9.1,,6.0,0,0,,,routed with 0 markers after 7 iterations; hold repair with HB delay cells (1103 hold buffers after the tree against 1864); sign-off timing (--only timing): setup 9.1 ps, hold 6.0 ps, 100 pins over the slew limit at SS; 38.7 ps setup at global route
015,depth_unit,global route,,,,2,,,,the global router blocks the layer above a BLOCK master's top obstruction (all of M7 over the slices); slices marked CORE while it runs; run 008's placed top: overflow 220303 to 2 and wire length 1747238 to 1296027 um
016,depth_unit,clock tree,0.5,0.0,9.7,,,7029,50375,spill-engine fix placed at WNS 37.9 ps (40001 cells); gclk spine and slice branch by hand with the strip balanced to the slices' registers; 8360 hold buffers; strip registers 565.7 to 643.4 ps against the slices' 593.1 to 595.5 ps at SS
017,depth_unit,global route,-319.7,-33929.4,-171.0,0,,7029,50375,route stage on run 016's tree with the views of a placed slice: no overflow; leaf buffers into the view's 176.9 fF clock pin put the slices at 679 to 792 ps; GRT-0228 in incremental repair with the master back to BLOCK; repair_design with CORE stopped unfinished after 15 min
018,depth_unit,clock tree,2.3,0.0,9.7,,,7446,50479,slice views from the slice's clock-tree database (gclk 10.5 fF and insertion 205.6 to 250.0 ps at SS); placed at WNS -17.1 ps (40286 cells); 8127 BUFx2 hold buffers for 8308 failing endpoints since the resizer's pruned buffer list kept the HB cells out (6431 HB4xp67 with pruning off); strip registers 692.6 to 771.1 ps against the slices' registers at 732.7 to 734.8 ps
019,depth_unit,global route,-346.9,-80592.8,-163.7,0,,7446,50479,no overflow; slices' gclk pins at 548.6 to 779.3 ps on the routed slice branch (leaf buffer input slew up to 688.5 ps); a driver for each slice-branch wire (global route only) gives 538.4 to 601.8 ps and WNS -238.3 / TNS -39087.2 / hold -39.8 ps; repair at global route stopped with GRT-0229 and is left out; detailed route lost in its first iteration when its session closed
020,depth_slice,placement,40.8,0.0,9.4,0,,2859,23926,setup repair with a 40 ps margin for the kit update; 256 more inverters from ABC on the macro read multiplexer after the slice checks were gated by reset
021,depth_slice,detailed route,40.1,0.0,4.6,0,0,,,clean rebuild under make signoff (c257d14 to 9ab7cd7); 23348 cells synthesized; routed -0.4 ps at SS in the views; ECO of 331 threshold-voltage swaps to +40.1 ps; hold at FF 4.6 ps; no slew violation
022,depth_unit,clock tree,1.1,0.0,4.7,,,,,views of run 013's routed slice; hold margin 5 ps: 3109 hold buffers; repair_timing crashes after the tree (setupMoveSequence; VTSwapSpeedMove::isSwappable)
023,depth_unit,global route,-126.3,-31755.4,-15.3,0,,,,scan pins above the slices; repair before the global route on M2 estimates (-106.6 to -81.5 ps); slices' clock pins 560.9 to 643.6 ps
024,depth_unit,global route,-148.3,-28892.3,-27.5,0,,,,sign-off build on run 021's slice views before its ECO; detailed route 28469 violations after its first iteration (86 min); worst path collector count to result mask with 102.5 ps of clock skew inside the strip
025,depth_slice,sign-off,40.1,0.0,4.6,0,0,3008.3,,SIGNOFF PASS (28 checks) on run 021's layout against the RTL of b628bca (pass flags as constants); rtl check fixed
026,depth_slice,detailed route,40.1,0.0,6.7,0,0,,,rebuild from b628bca (23346 cells); routed -17.1 ps and 14 slew violations; ECO of 393 swaps to +40.1 ps with 23 slew violations (flow count, SS and FF); not signed off
027,depth_slice,sign-off,39.1,0.0,6.3,0,0,3000.9,25540,SIGNOFF PASS (27 checks) on the slice rebuilt at c5b159e; ECO of 393 swaps and a slew repair (3 buffers; 23 slew violations to none)
028,depth_unit,sign-off,-213.0,-44578.0,-22.6,0,796,7105.6,48443,routed on run 027 slice clock-tree views; 796 DRC markers at the mapping cache pins; SIGNOFF FAIL without drc and gatesim (9 open rows with figures; 13 stale rows removed); IR drop 6.87%
029,depth_unit,sign-off,-262.1,-199278.2,-16.9,0,1202,7577.4,51995,flow of 204c62f on run 027 slice clock-tree views; whole sign-off run with drc and gatesim SIGNOFF FAIL (15 passed); 1202 router markers at the mapping cache pins (off the M4 tracks); tree buffer and net name clash kept six checks from the netlist
030,depth_unit,detailed route,-256.8,-136626.0,-13.0,0,0,,,174351e with the cache on the M4 track grid and slice-centred M7 columns; detailed route clean after 8 iterations (none at the cache pins after iteration 1); whole sign-off run (54ad4d7 pending rows): 16 passed, 10 failed only on stale pending rows, open ir (VDD 2.13% at the mapping cache), slack (-256.9 ps SS, hold -13.0 ps FF) and electrical (435 slew pins SS)
031,depth_unit,sign-off,-121.5,-1243.0,-12.2,0,0,7539.7,51559,ECO of threshold-voltage swaps on run 030 (2204 faster for setup; 22 slower for hold) with its buffer repair off after DRT-1231; SIGNOFF OPEN (26 passed; open ir 2.13% VDD at the mapping cache; slack setup -121.5 ps SS and hold -12.2 ps FF; electrical 355 slew pins SS); flat setup -329.3 ps; skew -91.2 ps
032,depth_unit,global route,-176.0,-41466.9,-23.5,,,,,experiment: repair on global-route parasitics in incremental mode from run 030 tree (figures before the repair); GRT-0228 after 1500 setup moves with slices as BLOCK (the resizer at -61.4 ps then); with slices kept CORE the slew repair ran over half an hour and was stopped; no detailed route
033,depth_unit,sign-off,-121.5,-1243.0,-10.3,0,0,7539.7,51559,ECO of 7668a2b on run 030: hold rounds may slow the launching scan flop (57 cells slower for hold against 22); SIGNOFF OPEN (26 passed; open ir 2.13%; slack setup -121.5 ps SS and hold -10.3 ps FF on 16 endpoints; electrical 355 slew pins SS); flat hold -10.3 ps; skew -91.2 ps
034,depth_unit,global route,-180.1,-151583.1,-29.2,0,,,,"839148e, 232b793, 22dfe40: slice views at 150 ps input slew with a 150 ps max_transition on each input; mapping cache grid of its own over a pair of M8 straps; second repair pass on legalized places (first try without it: -231.2 ps); figures at global route, views now as strict as flat timing at the slice pins"
034,depth_unit,sign-off,-79.3,-1659.4,-16.2,0,19,8623.4,58729,"ECO swaps on run 034 (7810 faster, 124 slower); SIGNOFF FAIL (22 passed; failed routing, drc, lvs on one spot at slice_2 (19 router markers, 3 shorts), clocks (port skew 59.1 ps, one clock pin 125 ps at TT), ir only on its stale row (VDD 1.29%); open slack and electrical (290 slew pins SS, limit 150 ps at slice pins)); flat setup -58.3 ps, flat hold -24.9 ps, skew -132.8 ps"
035,both,sign-off,-121.5,-1243.0,-10.3,0,0,7539.7,51559,"make signoff in a fresh clone of 41b2726: slice SIGNOFF PASS (28 passed), top SIGNOFF OPEN (27 passed; open ir, slack, electrical); routed top identical to run 030, sign-off netlist to run 033; own checks as run 033 (skew and flat timing fail)"
036,depth_unit,synthesis,,,,,,,35154,"cd220d3: a registered copy of the gclk reset for each slice and strip unit (12 flops kept by keep; 1 without it); flops 9057 to 9069, cells 35286 to 35154; bench, mutants (30/30, 20/20), coverage and four-state pass; not placed"
037,depth_unit,synthesis,,,,,,,37622,"085ff03: a register copy of the quad bus (148 bits) and the load bus (264 bits) for each column of slices (kept by keep); flops 9069 to 10305, cells 35154 to 37622; bench, mutants (30/30, 20/20), coverage and four-state pass; not placed"
038,depth_slice,sign-off,39.1,0.0,6.3,0,0,3000.9,25540,"slice rebuilt from an empty build folder at 46bc2af: run 027's layout; SIGNOFF PASS (29 passed) with the die-area goal (18925 of 18926 um2)"
038,depth_unit,global route,-139.0,-31452.3,-16.3,0,,,54255,"d2a6738 with the reset copies (036), column copies (037), route stage on the tree's clock estimate and a clock rule on every layer balanced on a global route: slice registers 740.3 to 761.2 ps, strip 731.3 to 790.8 ps; 86 slew violations, 38 of 3440 slice inputs over 150 ps; cells after the tree stage"
038,depth_unit,detailed route,,,,,102396,,,"first attempt stopped after iteration 0 (70 minutes at ten threads): 102396 violations, most on M2 where the wide clock wires reached the registers' pins (run 034: 28814)"
038,depth_unit,global route,-168.6,-23343.5,-71.6,0,,,,"51b70da, clock rule on M4 to M7 only: strip registers 728.3 to 905.4 ps; the latest are the distributor's column copies behind one shared clock gate, and so are the worst hold endpoints; 111 slew violations"
039,depth_slice,sign-off,18.1,0.0,6.7,0,0,3001.8,25549,"kit-update ECO on the slice rebuilt at 46bc2af (base +39.1 ps; +17.4 ps on the updated extraction); 0 banned instances, 9 slew buffers, 15 nets routed again; SIGNOFF FAIL with 29 passed (record: no row yet), then with --record SIGNOFF PASS (29 passed); changed cells 0.035%"
040,depth_unit,global route,-133.1,-20984.6,-20.6,0,,,,"e84d3a7: a clock gate clone for each further column of a gate's registers (4 clones); strip registers 731.4 to 772.8 ps, slice registers 743.2 to 754.4 ps; 56 slew violations, 21 of 3440 slice inputs over 150 ps; detailed route not finished in this record"
041,depth_unit,global route,-89.6,-3341.2,-49.2,0,,,58150,"0a54fbc: load stage and flush columns' choice flops; 615 slew violations (strip detours), 22 of 3440 slice inputs over 150 ps; strip registers 753.2 to 841.9 ps; detailed route not finished in this record"
042,depth_unit,global route,-114.4,-68240.9,-53.9,0,,,57701,"strip 80 um and the clock rule at single width (both dropped): slice clock pins 602.8 to 677.5 ps, strip registers 830.1 to 924.3 ps, 479 slew violations, the same 119 congestion spots"
041,depth_unit,detailed route,,,,0,2952,,,"0a54fbc at 14 threads: 53116, 10456, 8422, 2952 violations after iterations 0 to 3; 2351 rectangle-only on M4 and M5, where the clock rule's double width is not in the layers' width table; left running, not recorded to its end"
043,depth_unit,global route,-100.5,-2563.7,-45.2,0,,,59791,"84b5f48: clock rule at the layers' width with double spacing; route stage repairs on the routed clock; func mode in a scratch session (flow SDC: -153.6/-48221.3/-34.0, scan_enable bound); 705 slew violations; slice clock pins 596.3 to 661.8 ps, strip registers 816.7 to 953.9 ps"
044,depth_unit,placement,-47.1,-8316.4,13.0,0,,,,"da511fe with place_density 0.40 (0.30: -98.9/-24062.1); run 043 placement -6.8/-135.8; strip cells stay at x 300 to 475 um; dropped"
043,depth_unit,detailed route,-133.1,-13346.8,-23.2,0,8,,,"84b5f48 at 14 threads, 4 h 22 min: 39391, 4844, 3576, 146, 14, 10, 10, 8 violations; func mode on its extraction (flow SDC: -180.8/-221520.8/-23.2); 1480 slew violations; slice clock pins 502.7 to 555.8 ps, strip registers 745.0 to 874.2 ps"
043,depth_unit,sign-off,-76.8,-1495.1,-23.6,0,6,9406.1,,"ECO of 7d75ad3's flow on run 043 (1829 faster, 153 slower, 644 buffers, 1615 nets rerouted; route 6 markers, 3 h 23 min); SIGNOFF FAIL (22 passed; failed drc (stale pending row), levels (slice report older than the top's RTL); open routing, lvs, slack, clocks, electrical); port skew and DRC pass; target-skew 82.7 ps; flat setup -107.7 ps, hold -23.6 ps"
045,depth_unit,placement,-105.1,-35979.9,23.2,45,,,,"column bands for the registers that drive each column (runs/045-unit-column-bands.patch on 7d75ad3): copies below their columns; congestion route 45 overflow (043: 17), wire length +5.6%; route stage's first global route unfinished after 1 h 40 min; not kept"
046a,depth_unit,placement,-39.7,,20.9,42,,,,"margins blocked, AXI data pins every eighth track, bands for all four columns: congestion route 42 overflow (2 in the strip below column 2's band), wire length 1515697 um; the tree stage's global route of the clock ran over an hour and was stopped"
046b,depth_unit,global route,-184.3,-13350.0,-93.2,0,,,,"as 046a without bands: column 3's copies below column 2 again; 1077 slew violations; slices' clock pins 657.2 to 705.0 ps; not kept"
046c,depth_unit,global route,,,,34,,,,"as 046a with bands for columns 0 and 3 (every copy below its column): route stage repaired -35.0/+5.0 on estimates; final global route GRT-0116, 33 of 34 overflow on M6 beside slice_0's west edge, from repeaters in the 2 um rows there"
046d,depth_unit,global route,-157.0,-10328.7,-56.6,0,,,,"3dee64d's floorplan (046c and no rows beside the slices at the die's edges): 652 slew violations; slices' clock pins 626.4 to 649.3 ps, strip registers 775.6 to 912.6 ps; 7124 hold buffers; worst setup the strip's own skew (130 ps) in the collector; detailed route not run"
047,depth_unit,kit ECO before route,-33.2,-155.4,2.5,,,,,"on run 043's 6_final.odb: base -77.5/-1537.2/-23.6 (platform rules), -96.8/-4723.7/-24.8 (updated); 200 banned SLVT XOR and XNOR replaced; 526 cells added, 485 resized, 2066 nets routed again; resizer figures before the route"
046e,depth_unit,global route,-98.6,-3452.8,-38.2,0,,,,"4d00e2d (046d and delay chains of up to eight buffers): groups after the routed correction 860.1 to 877.8 ps; 408 slew violations; strip registers 839.6 to 931.2 ps; 7559 hold buffers; detailed route not run"
048,depth_slice,sign-off,39.1,0.0,6.3,0,0,3000.9,,"slice rebuilt from an empty build folder at b3319b7: SIGNOFF PASS (28 passed, record not applicable), run 038's figures but power 25.5945 mW (25.6015); its kit ECO repeats run 039 (9 buffers, 15 nets) and its sign-off says SIGNOFF PASS, 29 passed"
048,depth_unit,detailed route,-121.0,-12487.1,-28.5,,16,,,"b3319b7 from an empty build folder (repeats 046e to global route); 9 iterations at 14 threads, 5 h 8 min: 41555, 5696, 4517, 221 ... 16 markers (9 at slice_2's west margin, an M7 track dropping to M6 inside the M1-M6 blockage); 752 slew violations, 79 slice inputs over 150 ps; slices' clock pins 538.0 to 571.6 ps, strip 777.3 to 859.2 ps; functional mode, flow SDC"
049,depth_slice,sign-off,39.1,0.0,6.3,0,0,3000.9,,"slice rebuilt from an empty build folder at c8cba5f (its RTL unchanged): SIGNOFF PASS, 28 passed, run 048's figures (power 25.595 mW)"
049,depth_unit,global route,-1614.1,-59732.9,-34.4,47,,,,"c8cba5f's RTL and 2f67a2b's floorplan (V6 blocked in the slices' margins): GRT-0116, 47 overflowed edges in 33 spots at slice_2's west margin and slice_0's south edge, the stage stopped; slack figures from a scratch route on with the overflow, the same with V6 unblocked; tree balance 879.7 to 1029.1 ps on corrected estimates (048: 860.1 to 877.8 ps); 8778 hold buffers"
049b,depth_unit,global route,-182.5,-5675.8,-50.0,0,,,,"13dd752's RTL, same flow and floorplan as 049: tree balance 860.0 to 901.6 ps on corrected estimates; 751 slew violations; 50 of 3440 slice inputs over 150 ps; strip registers 851.6 to 983.1 ps; 8822 hold buffers; worst setup slice_4 to collector/count[14]; detailed route started, not finished in its session"
049c,depth_unit,detailed route,-207.1,-15431.7,-37.7,,5,,,"049b's global route (13dd752) routed again at 14 threads from a surviving build folder, 6 h 23 min: 45051, 6747, 5725, 362, 70, 31, 11, 11, 5 markers at slice_2's and slice_3's west edges; worst setup collector/count[21] to result_tag (144 ps of clock skew); slices' clock pins 545.0 to 598.5 ps, strip 776.9 to 889.6 ps; 0 antenna violations; functional mode, flow SDC"
049c,depth_unit,ECO repair,-104.2,-1462.1,5.0,,,,,"ECO repair stage on 049c's routed database, resizer's figures before the ECO's route: 1317 cells swapped faster, 511 slower, 926 buffers added, 88 resized, 2040 nets to route again; 652 slew violations; route not finished at the record"
049c,depth_unit,ECO swaps,-190.9,-4857.0,-21.1,,5,,,"the ECO's route of the buffer repair (2041 nets, 14 threads) stopped after 1 h with DRT-1231 on spill/beat_fifo/entries[1][98]/SE, a net the repair had not changed; buffer repair off, swaps alone on the detailed route's wires: 1317 faster, 511 slower; 1491 slew and 1 load violations; extracted"
049c,depth_unit,sign-off,-190.9,,-23.0,,5,9773.6,,"SIGNOFF FAIL, 23 passed; failed lvs (only its pending row: no short left) and levels (slice report older than 13dd752); open routing (5 markers), slack (48 setup endpoints; 59 hold at FF), clocks (port skew 59.0 ps, clock slew 142.6 ps at TT), electrical (1483 slew pins at SS); target-skew -77.4 ps; flat setup -190.9 ps, hold -21.1 ps; 226.9 mW"
050,depth_unit,global route,-119.5,-69056.6,-29.6,0,,,37260,"1c2f400's RTL (slot-table mends), run 049c's flow and floorplan: worst setup spill/flush/flush_valid[0] to the burst FIFO; most of the total from the functional scan_enable input into the collector's entries (about -99 to -108.5 ps); 655 slew violations; strip registers 841.1 to 953.5 ps; tree balance 853.7 to 871.6 ps on corrected estimates; 7817 hold buffers; detailed route not started"
050,depth_slice,sign-off,39.1,0.0,6.3,0,0,3000.9,,"slice sign-off again on 1c2f400's sources (its layout unchanged): SIGNOFF PASS, 29 passed, the same figures; the top's levels check then passes"
050,depth_unit,detailed route,-157.4,-164164.4,-21.2,,4,,,"5 h 23 min at 14 threads from the global route; worst setup is the flow's bound on the functional scan_enable input (sign-off holds it constant); worst gclk path -154.3 ps, slice_6/result_valid to collector/count[20] (wire buffers across the near row, INVx1 at 468.3 ps slew); hold at FF from spill/translate/fill_number[21] into the mapping cache; 4 markers at slice_2 and slice_3 west edges; strip registers 777.1 to 866.8 ps; extracted, flow constraints"
050,depth_unit,ECO swaps,-122.4,-68280.8,-10.1,,4,,,"swaps alone on the detailed route's wires: 1287 faster, 248 slower; 1336 slew and 0 load violations; extracted, flow constraints (worst setup includes the flow's scan_enable bound); final stages and GDS written; sign-off not yet run"
050,depth_unit,sign-off,-77.4,,-10.1,,4,9684.0,,"SIGNOFF OPEN, 25 passed; open routing (4 markers), slack (39 setup endpoints at SS; 7 hold at FF), clocks (port skew 55.2 ps, clock slew 208.8 ps at TT), electrical (1294 slew pins at SS, no load over); lvs and levels pass; target-skew -55.3 ps; flat setup -77.4 ps, hold -10.1 ps; IR split 1.640% VDD, 1.677% VSS; 227.0 mW"
