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

*`depth_unit` routed (run 034): the top's own wiring coloured by layer,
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

`depth_unit` is routed, repaired on its routed database by a scripted ECO
stage, filled and streamed to GDS, and has its hand-off views, but it is
not signed off. Its latest whole sign-off run (run 033) ended SIGNOFF OPEN:
26 checks passed, among them `drc`, `lvs`, `routing`, `clocks` (port
skew 36.0 ps against 47.2 ps), `power`, `gatesim`, `equiv` and `rtl`, and
three are open under their pending rows:

- `slack`: setup -121.5 ps at SS (49 of 21,659 endpoints, 1.24 ns in all),
  from the spill engine's load slot into `slice_4/load_slot[1]`; setup
  passes at TT and FF. Hold -10.3 ps at FF (16 endpoints, scan inputs),
  -6.5 ps at TT and -3.6 ps at SS, in both modes (run 031: -12.2 ps at FF
  on 43 endpoints).
- `electrical`: 355 pins over the slew limit at SS (worst 489.1 ps against
  320 ps), 158 at TT and 169 at FF, and one load 24.2 fF against 23.04 fF.
- `ir`: 2.13% VDD drop against 2% at the mapping cache (VSS within the
  limit); the cache stands in the strip mid-way between two M7 columns.

The layout is run 030's: the cache on the M4 track grid (231e145), the
tree's nets named apart from its buffers (174351e) and M7 supply columns
centred on each slice (eafa79d). In run 030's own whole sign-off run
every item of every other check passed (ten checks failed only on pending
rows that had nothing left to hold), with setup at -256.9 ps. The
ECO stage (`make unit-eco`, runs 031 and 033) swapped 2,204 cells to a
faster threshold-voltage flavour on failing setup paths and 57 to a slower
one on failing hold paths, scan flops among them (run 031, before the
stage looked at the launching flop: 22), leaving every wire as it was. Its buffer repair for
slew and hold is written but off: on run 030's layout its detailed route
stopped with DRT-1231 after 68 minutes, on a pin whose net the repair had
not changed.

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

`make signoff` from a clean checkout of commit 41b2726 (run 035) rebuilt
both levels to GDS and views and ran every check: the slice SIGNOFF PASS
(28 passed), the top SIGNOFF OPEN (27 passed; open ir, slack, electrical),
with run 033's figures, since the rebuilt top is the same layout (its
routed database is the same file as run 030's).

Since then the flow has changed in three ways, and run 034 rebuilt the
top with them (runs/034, on the slice of run 027). Its whole sign-off run
ended SIGNOFF FAIL, 22 passed: setup -79.3 ps at SS (run 033: -121.5 ps),
hold -16.2 ps at FF, 290 slew pins at SS (now including the slices'
inputs against 150 ps), VDD drop 1.29% (passes; its ir row was stale),
and new failures in routing, drc and lvs at one spot at slice_2's
south-west corner (19 router markers left, 3 shorts) and in clocks (port
skew 59.1 ps against 47.15 ps at spill/flush/read_valid[2]). Flat timing
now reads -58.3 ps setup (run 033: -329.3 ps) and -24.9 ps hold; top to
slice skew -132.8 ps. The pending rows now carry run 034's figures; they
have not yet been through a whole sign-off run. The table below still
gives run 033's figures for the top where runs/034 has no other:

- The slices' timing views were written at 0 ps of input slew, so their
  scalar input checks held at any slew, and they set no limit on it. On
  run 033 the slices' inputs saw up to 1,019 ps, which neither the top's
  repair nor sign-off's slew check looked at; that is why flat timing
  (-329.3 ps) and sign-off (-121.5 ps) disagreed. The views are now
  written at 150 ps for setup and 0 ps for hold, and carry 150 ps as each
  input's `max_transition` (839148e); the top's hand-off views likewise
  (4545827). Against the old views every slice input's setup check is
  up to 55.7 ps later.
- The mapping cache has a power grid of its own and stands across a pair
  of M8 straps (232b793), for the VDD drop at it.
- The route stage repairs setup and hold a second time on the legalized
  places (22dfe40), since with the slices' limit its slew repair's
  buffers, legalized off the slices, cost 124 ps.

The figures below come from the runs named. The slice's layout (run 027)
comes from commit c5b159e. The top's layout (run 033) is run 030's routed
database, built at commit 174351e, with the ECO stage of commit 7668a2b;
at commit 41b2726,
`make unit-views UNIT_SLICE_VIEW=cts UNIT_SLICE_CTS_PREREQUISITE=`, as
`make signoff` calls it, found every stage of the top up to date on those
databases; from 839148e on, every stage of the top runs again. Its sign-off run used the configuration of
commit 429559a, whose pending rows carried run 031's figures; the rows
now carry run 033's. Commit 006da0e passed a CI dry run in a clean clone
with an empty HOME (9 passed, 0 failed, 9 minutes); later commits change
only this README.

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
| `gclk` setup and hold, top | 0 ps at every corner | placed +37.7 ps; after the tree +2.7 ps; at global route -176.0 ps; routed -256.9 ps at SS (run 030, 1,871 endpoints); after the ECO's swaps setup -121.5 ps at SS (49 endpoints), met at TT and FF; hold -10.3 ps at FF (16 endpoints), -6.5 ps at TT, -3.6 ps at SS | runs/030, 033 (`signoff run`) |
| Slew, capacitance, fanout, top | within the limits | slew over the limit on 355 pins at SS, 158 at TT, 169 at FF (worst 489.1 ps against 320 ps), one load 24.2 fF against 23.04 fF (run 030 before the swaps: 435 pins at SS) | runs/033 (`signoff run`) |
| Top clocks | port skew within 5% of the period; clock pin slew 60 ps at TT | `clocks` passes: port skew 36.0 ps against 47.2 ps, clock pin slew 43.5 ps | runs/031, 033 (`signoff run`) |
| Top DRC, routing, LVS | the kit's rules; no router marker; match | `drc` passes in the 456 of 2,277 windows that it drew (236,954 markers in 18 rules that stock blocks break too are not judged); `routing` and `lvs` pass, LVS as a trace of metal and vias to the pins (run 029: 172 judged DRC markers, 1,202 router markers and 6 shorts, at the mapping cache's pins) | runs/033 (`signoff run`) |
| Top IR drop | 2.0% from the feed points on M9 | 2.13% on VDD (14.9 mV at the mapping cache), VSS within the limit (1.95%), static, fed at the bump array; power 220.4 mW | runs/031, 033 (`signoff run`) |
| Slice cells | 21,000 planned; the size check allows 63,000 synthesized | 23,346 synthesized, 25,540 placed in sign-off's count | runs/027 (`signoff run`) |
| Top cells (own logic) | 16,000 planned; the size check allows 48,000 synthesized | 35,286 synthesized, 51,559 in the final netlist | runs/016, 033 (`make target-cells`) |
| SLVT share | at most 35% per level | slice 3.3%, top 14.3% after the ECO's swaps, final netlists | runs/027, 033 (`make target-cells`) |
| FA, HA, SLVT XOR/XNOR | under 3% per level | slice 0.00%, top 0.36%, final netlists | runs/027, 033 (`make target-cells`) |
| Slice starting utilization | 48% | 48.00% | runs/027, `make target-utilization` |
| Channels between slices | at most 12 um | 9.94 um between columns, 11.61 um between rows | runs/033 (`make target-channels`) |
| Registered read data to macro write pins | one cycle | every one of the 1,024 write-data pins, one cycle, +39.9 ps at SS on the final slice | runs/027, `make target-read-modify-write` |
| Skew between top and slice registers | at most 30 ps at SS | -91.2 ps on the final views, every loaded net annotated (run 029: -108.2 ps) | runs/033 (`make target-skew`) |
| IR drop summed over both levels | under 3% per rail | VDD 0.344% + 2.129% = 2.47%, VSS 0.357% + 1.953% = 2.31% | runs/027, 033 (`make target-ir-split`) |
| Bench coverage, lines and branches | 90% | top 98.5% and 97.7%, slice 99.2% and 97.7% | CI, `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20; slice 30 of 30 and 20 of 20 | CI, runs/027 (`signoff run`) |
| Scan shift through every chain | every bit | slice 2 chains, 1,925 flops, no bit wrong (run 027); top 24 chains, 24,457 flops with the slices', no bit wrong, and no unknown control output in 15,514 samples after the shift (runs 031, 033) | runs/027, 033 (`make scan-shift-slice`, `make scan-shift-unit`) |
| No unknown control output after reset (Icarus, four-state) | none | none | `make four-state` |
| Flat timing across both levels | 0 ps | functional setup at SS -329.3 ps (spill engine into slice_4, 888 ps of slew at the slice's pin, which the old views did not see), hold at FF -10.3 ps in both modes; shift setup at SS passes; every loaded net annotated | runs/033, 034 (`make flat-timing`) |

Open, each standing in `signoff/pending` with its reason and figure: at
the top, `slack`, `electrical` and `ir` of run 033, and the project's own
`target-skew` and `flat-timing`, which fail on it. The kit-update ECO has
not been started. Also open:

- Top setup: -121.5 ps at SS after the swaps, on long wires into the far
  slices through weak buffers (spill/load/load_slot[1] to slice_4), which
  a swap cannot make stronger. Flat timing across both levels misses by
  329.3 ps at SS on a path from the spill engine into slice_4's load data, far
  more than the slice's timing view showed for the same inputs: 677 ps of
  it lies in a hold buffer behind the slice's pin, at 888 ps of input slew,
  which the old views neither timed nor limited (runs/034). The strip's registers spread over 41 ps and the
  slices' clock pins over 46 ps on global-route wires (run 030), where the
  tree stage put them within 24 ps and 3 ps; run 030's worst path had
  87 ps of clock skew against it after detailed route.
- Hold -10.3 ps at FF on 16 scan inputs, and slew on 355 pins at SS: the
  ECO stage's buffer repair, which the resizer ran to +5.0 ps hold and 70
  slew violations in its own figures, is off, since its detailed route
  stopped with DRT-1231 (run 031). The hold swaps leave a flop's flavour
  where its output has under 40 ps of setup slack at SS; the worst hold
  endpoint left starts at such a flop (run 033).
- Repair on the global route's parasitics in the route stage (run 032, an
  experiment): with the slices back to BLOCK the incremental route stopped
  with GRT-0228 after 1,500 setup moves (-176.0 ps to -61.4 ps); with them
  kept CORE the slew repair had not ended after half an hour.
- Top IR drop: 2.13% at the mapping cache, which reaches the M7 columns
  only through the strip's M5 and M6 straps.
- The top was built on the slice's clock-tree views (insertion 237.4 ps at
  SS) and judged on its final views (233.1 ps). Its fill, GDS and hand-off
  views read the final views. `make handoff` has not run; the top's views
  were written by `make unit-views`.
- The resizer crashes in its threshold-voltage swap at the top (also on
  the routed database, and with the slices and cache dont_touch), so the
  route stage repairs without swaps and the ECO stage chooses its swaps
  itself, one round a session, since a session's own slack figures went
  stale after `swapMaster`.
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
| `make unit-eco`, `make unit-eco-negative` | the top's ECO on its routed database, and each check of its swap rounds on a copy of the stage with one fault |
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
