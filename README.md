# Dholak-ZTU tile depth/stencil unit

The unit tests the depth and stencil of every 2x2 quad that a shader core's
rasterizer produces, against a 32x32-pixel tile held on chip, and spills
tiles to and from L2 over a 256-bit AXI4 master. Each of the GPU's ten shader
cores has one. It is built on ASAP7 at 1.06 GHz (943 ps) in two levels:
`depth_slice`, a hardened partition with four 64x256 SRAMs and eight sample
lanes, placed eight times, and `depth_unit`, the top, with the quad
distributor, the result collector, the spill engine (mapping cache in a 64x28
SRAM, page walker, AXI master on its own clock) and the register port.

![depth_slice routed](doc/images/depth_slice_routed.png)

*`depth_slice` routed (run 027): the four macros at the west and east edges
with their pins facing the logic column, pins on the south edge; signal
wiring coloured by layer, M2 to M6.*

![depth_unit routed](doc/images/depth_unit_routed.png)

*`depth_unit` routed (run 029): the top's own wiring coloured by layer,
with the slices and the mapping cache left undrawn. The strip with the
shared logic lies along the south edge, the far row's buses run on M7 over
the near row down to it, and the spine comes down the central channel from
the north edge.*

## Status

`depth_slice` is signed off: its whole `signoff run` says SIGNOFF PASS,
27 checks passed (run 027), on the layout that its flow built from the
current RTL in a clean build folder. The layout is routed with no DRC
marker and repaired on the routed database by a scripted ECO of
threshold-voltage swaps and a slew repair, which the new checks of that
stage judge, then filled and given its hand-off views.

`depth_unit` is routed, filled and streamed to GDS, and has its hand-off
views, but it is not signed off. Its first whole sign-off run, with `drc`
and `gatesim` (run 029), ended SIGNOFF FAIL: 15 checks passed, among them
`clocks` in full (port skew 43.8 ps against 47.2 ps); 7 are open under
their pending rows (gatesim, routing, ir, drc, lvs, slack, electrical) and
8 failed. Of those, `clocks` and `record` failed only on pending rows that
had nothing left to hold, and are off the list. The other six (`rtl`,
`structure`, `crossings`, `equiv`, `power`, `parasitics`) could not judge
the final netlist, in which a clock-tree buffer and a net share the name
`collector/gclk_branch21427`. On that layout setup misses by 262.1 ps at SS and hold by 16.9 ps at FF, and 1,202 router
markers and all but two of the judged DRC markers stand at the mapping
cache's pins, which lay 12 nm off the M4 tracks.

Three fixes followed run 029, none of them yet through a whole sign-off
run: the cache on the M4 track grid (231e145), the tree's nets named apart
from its buffers (174351e), and M7 supply columns centred on each slice
(eafa79d), which in an exploratory analysis of the floorplan took the top's
static drop from 2.22% to 1.29% with the bump feed that sign-off now uses.
Run 030 built the top with all three to a filled GDS. Its detailed route
ended with no marker (run 029: 1,202 at the cache), and sign-off's
`routing`, `lvs`, `parasitics`, `equiv`, `structure` and `rtl` find
nothing wrong on it (`signoff run --only`; `routing` and `lvs` failed only
on run 028's pending rows, which had nothing left to hold). On
its extracted wires setup still misses by 256.8 ps and hold by 13.0 ps in
the flow's report. No whole sign-off run was made on it, so the table
below keeps run 029's sign-off figures.

The RTL was frozen at commit 7982a9a. Two changes came after it, each with
its reason: the slice's checks wait for three cycles of reset (c257d14),
since bench runs from random initial values failed; and with one pass the
slice sequencer's last-pass flags are constants rather than registers
(b628bca), since sign-off's `rtl` check of run 021 failed on them. The
slice's layout in this README (run 027) is built from that RTL. The slice's
outline is fixed at the frozen synthesis. At the frozen commit:

| Level | Synthesized cells | Standard-cell area |
|---|---|---|
| `depth_slice` | 23,345 (flops 1,925, clock gates 22) | 2,571.1 um2, core 158.976 x 115.290 um at 47.99% |
| `depth_unit`, own logic | 35,286 (flops 9,057, clock gates 90) | 4,864.6 um2 |

After the first change the slice synthesizes to 23,348 cells and 2,573.7
um2 (48.00% of the same core), after the second to 23,346 cells.

The figures below come from the runs named. The slice's layout (run 027)
comes from commit c5b159e and the top's (run 029) from 204c62f, judged by
the sign-off configuration of 231e145. The fixes 231e145, 174351e and
eafa79d came after that layout. Commit 174351e, the last to change code, passed a CI dry run in a clean
clone with an empty HOME (9 passed, 0 failed, 10 minutes), and so did
8043a2e with the pending rows above (9 passed, 11 minutes); later commits
change only this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, tiles of 800 quads or more | 1 command per cycle | 1.0000 | bench `+test=workload` |
| Flush and next load after a tile's last quad | at most 800 cycles | 752 | bench `+test=workload` |
| Quad to result, without contention | at most 10 cycles | 9 | bench `+test=workload` |
| `gclk` setup at SS, slice | 0 ps (about 40 ps kit-update margin planned) | placed +40.1 ps; at global route +38.3 ps; routed -17.1 ps; after the ECO +39.1 ps | runs/027 (`signoff run`) |
| `gclk` hold, slice | 0 ps at FF | +6.3 ps | runs/027 (`signoff run`) |
| Slew, capacitance, fanout, slice | within the limits | no violation (23 slew violations after the swaps, repaired by the ECO's 3 buffers) | runs/027 (`signoff run`) |
| Slice DRC | the kit's rules | no violation in the 41 of 204 windows that the check drew (15,232 markers in 14 rules that stock blocks break too are not judged) | runs/027 (`signoff run`) |
| Slice LVS, antennas | match; the kit's rules | LVS passes as a trace of metal and vias to the cells' pins (the kit has no LVS deck); the kit has no antenna rules | runs/027 (`signoff run`) |
| Slice IR drop, power | 0.9% IR drop | 0.36% (2.5 mV, static, supplies at the M6 pins); 25.6 mW, of which 24.0 mW is the macros' Liberty figure | runs/027 (`signoff run`) |
| Slice netlist against its RTL | equal | `equiv` and `rtl` pass (run 021 found 854 registers apart, fixed in the RTL) | runs/027 (`signoff run`) |
| `gclk` setup and hold, top | 0 ps at every corner | placed +46.8 ps; after the tree -3.3 ps; at global route -176.0 ps; routed setup -262.1 ps at SS (2,123 endpoints) and -24.6 ps at TT, hold -16.9 ps at FF (89 endpoints) | runs/029 (`signoff run`) |
| Slew, capacitance, fanout, top | within the limits | slew over the limit on 171 pins at SS (worst 467.8 ps against 320 ps), one load 24.4 fF against 23.04 fF (run 028: 404 pins) | runs/029 (`signoff run`) |
| Top clocks | port skew within 5% of the period; clock pin slew 60 ps at TT | `clocks` passes: port skew 43.8 ps at SS against 47.2 ps, clock pin slew 45.0 ps | runs/029 (`signoff run`) |
| Top DRC, routing, LVS | the kit's rules; no router marker; match | 172 DRC markers in 7 judged rules (456 of 2,277 windows), 1,202 router markers, 6 LVS shorts, all at the mapping cache's pins but a short and two M6 markers at slice_0's north-east corner | runs/029 (`signoff run`) |
| Top IR drop | 2.0% from the feed points on M9 | 2.22% on VDD, 2.13% on VSS on run 028's layout fed at the bump array (6.87% at the straps' ends); not run on run 029 | runs/029 (`signoff run --only ir`) |
| Slice cells | 21,000 planned; the size check allows 63,000 synthesized | 23,346 synthesized, 25,540 placed in sign-off's count | runs/027 (`signoff run`) |
| Top cells (own logic) | 16,000 planned; the size check allows 48,000 synthesized | 35,286 synthesized, 51,995 in the final netlist | runs/016, 029 (`make target-cells`) |
| SLVT share | at most 35% per level | slice 3.3%, top 12.1%, final netlists | runs/027, 029 (`make target-cells`) |
| FA, HA, SLVT XOR/XNOR | under 3% per level | slice 0.00%, top 0.36%, final netlists | runs/027, 029 (`make target-cells`) |
| Slice starting utilization | 48% | 48.00% | runs/027, `make target-utilization` |
| Channels between slices | at most 12 um | 9.94 um between columns, 11.61 um between rows | runs/029 (`make target-channels`) |
| Registered read data to macro write pins | one cycle | every one of the 1,024 write-data pins, one cycle, +39.9 ps at SS on the final slice | runs/027, `make target-read-modify-write` |
| Skew between top and slice registers | at most 30 ps at SS | -108.2 ps on the final views, with 317 tree nets of the top unannotated (run 028: -141.4 ps) | runs/029 (`make target-skew`) |
| IR drop summed over both levels | under 3% per rail | not measured on run 029 (its `ir` did not run); slice 0.34% with the top's 2.22% of run 028's layout fed at bumps would give 2.56% | runs/027, 029 (`make target-ir-split`) |
| Bench coverage, lines and branches | 90% | top 98.5% and 97.7%, slice 99.2% and 97.7% | CI, `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20; slice 30 of 30 and 20 of 20 | CI, runs/027 (`signoff run`) |
| Scan shift through every chain | every bit | slice 2 chains, 1,925 flops, no bit wrong (run 027); top 24 chains, 24,457 flops with the slices', no bit wrong on run 028's netlist; run 029's netlist did not compile (the name clash) | runs/027, 028, 029 (`make scan-shift-slice`, `make scan-shift-unit`) |
| No unknown control output after reset (Icarus, four-state) | none | none | `make four-state` |
| Flat timing across both levels | 0 ps | functional setup at SS -310.2 ps (top to slice), hold at FF -16.9 ps; each run also fails on 317 tree nets without parasitics | runs/029 (`make flat-timing`) |

Open, each standing in `signoff/pending` with its reason and figure: at
the top, every check that its whole sign-off run failed (run 029). The
kit-update ECO has not been started. Also open:

- Top timing on the extracted layout (run 029): setup misses by 262.1 ps
  at SS, again from the flush stage into the data FIFO and from the
  collector's count to its result tag, and flat timing across both levels
  by 310.2 ps on a path from the spill engine into a slice. The strip's
  tree (cb7a4de) put its registers within 13.7 ps at the tree stage, but
  on global-route wires they spread over 57.3 ps and the slices' clock pins
  over 48.9 ps, and the global route's total negative slack was six times
  run 028's. Which of run 029's changes costs that was not separated.
- Hold misses by 16.9 ps at FF on 89 scan inputs after detailed route;
  the top has no repair on the routed database yet, as the slice's ECO
  stage gives the slice.
- Slew: 171 pins over the limit at SS with 30% margin in the repair before
  global route (404 with 10%).
- Every router, DRC and LVS fault of run 029 but those at slice_0's
  north-east corner stands at the mapping cache's pins, whose origin was on
  the row grid and the pins 12 nm off the M4 tracks (fixed in 231e145;
  run 030's detailed route ends with no marker, and its routing and LVS
  checks find nothing; its DRC has not been run).
- The name clash of a tree buffer and a net in run 029's netlist (fixed in
  174351e) kept `rtl`, `structure`, `crossings`, `equiv`, `power`,
  `parasitics` and the final-netlist simulation of `gatesim` from judging
  that layout, and with `power`, `ir` too; the own scan shift of the top
  and the flat timing stopped or failed on it as well.
- Top IR drop: 2.22% against 2% on run 028's layout fed at the bump array.
  The M7 columns centred on each slice (eafa79d) gave 1.29% in an
  exploratory analysis of the floorplan only; sign-off has not judged them.
- The top was built on the slice's clock-tree views (insertion 237.4 ps at
  SS) and judged on its final views (233.1 ps). Its fill, GDS and hand-off
  views read the final views. `make handoff` has not run; the top's views
  were written by `make unit-views`.
- The resizer crashes in its threshold-voltage swap at the top, so repair
  there runs without swaps.
- The negative tests of `make flat-timing` and `make target-skew` (a slice
  input or clock delayed by a chain of buffers) fail as they must, but the
  final views fail the same checks without the fault, so on these views the
  tests show only that the checks can fail.
- Once, in a CI dry run beside the top's detailed route, sign-off's
  `mutants` stopped with "Text file busy" when starting a bench script
  (run 028). The same target passed when run again, and in the later dry
  runs.
- In earlier runs one slice mutant survived: an input-queue entry that
  shifts while it is invalid (`slice_input_queue.sv:58`). It changes no
  output, since the next push overwrites the entry, and sign-off's proof
  gave up at its limit. The slice's run 027 caught all 20 control mutants
  of its draw.
- The top's own logic is about twice the plan's estimate of 16,000 cells,
  because its two 256-bit clock-crossing FIFOs are flip-flops.
- `fakeram7_64x256` and `fakeram7_64x28` ship no GDS, so their cells stay
  empty in the layouts.

`LANES` is 8, as planned.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, at both levels, `signoff run --only lock,design,bench,mutants` and
`--only coverage`, the slice's flow through global placement, the early
constraint checks on the placed slice and the synthesized top, and the
floorplan check with its negative test. Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make unit-place` | each level from synthesis to global placement, each stage saving a database under `build/` |
| `make slice-views`, `make unit-views` | each level on to its clock tree, routing, fill, GDS and hand-off views |
| `make handoff` | GDS, abstract, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, the top built on the slice's clock-tree views while the slice routes, `signoff run` on each, and the own checks on the final views |
| `make scan-shift-slice`, `make scan-shift-unit`, `make four-state`, `make targets` | the project's own checks, each with a `-negative` target that must see it fail |
| `make slice-check` | holds the placed slice to its floorplan and scan targets |
| `make slice-eco-negative` | each check of the slice's ECO stage on a copy of the stage with one fault |
| `make doc-image-slice-routed`, `make doc-image-unit-routed` | the pictures of the routed levels in `doc/images/` |
| `make model` | the Murphi models of the spill protocol and of the read-modify-write pipeline (outside CI) |

Tools the project needs, all installed on the machine image: `signoff` (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with its slang front end, Verilator, Icarus Verilog and
KLayout. `make model` also needs Debian's `rumur`, which it installs.

## Documents

- `doc/interface.rst`: ports, commands, depth arithmetic, registers, resets.
- `doc/plan.rst`: the plan, with floorplan, clocking and budgets.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for shader-core integration.
- `doc/models.rst`: the Murphi models.
- `runs/`: the table of runs and a record of each run that decided something.
