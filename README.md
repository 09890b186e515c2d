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

*`depth_unit` routed (run 050, after its ECO's swaps, RTL of 1c2f400):
the top's own wiring coloured by layer, with the slices and the mapping
cache left undrawn.
The strip with the shared logic lies along the south edge, the far row's
buses run on M7 over the near row down to it, and the spine comes down the
central channel from the north edge.*

## Status

Not released. `depth_slice` is signed off, at the base kit and after the
kit update; `depth_unit` is not. The figures below come from the runs
named, all on this machine's `signoff` and flow.

The top's RTL changed after run 048 in three mends (c8cba5f, 13dd752)
and again after run 049c in two more of the spill engine's slot table
(19b4ab1, 76f1462), all listed below with their tests. Run 050 is the
layout of the current RTL (1c2f400, whose RTL files are those of
76f1462), built from synthesis with run 049c's flow and floorplan
(`runs/050`): a global route with no overflow, a detailed route of 5 h
23 min at 14 threads that left 4 router markers at the west edges of
`slice_2` and `slice_3`, and the ECO's threshold-voltage swaps (1,287
faster, 248 slower). The ECO's buffer repair is off, because the route
of its repaired nets stopped with DRT-1231 in run 049c on a net that it
had not changed. Sign-off of run 050, run on a checkout of 08a60b2 (the
current RTL, bench and constraints), says SIGNOFF OPEN, 25 passed, every
miss under a pending row: setup -77.4 ps at SS inside the result
collector (39 endpoints), where 58.5 ps of the strip's clock spread
falls on the path, hold -10.1 ps at FF (7 endpoints), slew over on 1,294
pins at SS, port skew 55.2 ps against 47.15 ps, clock pin slew 208.8 ps
at TT on 18 pins, and the 4 markers. LVS, DRC, IR drop, `levels` and
every function check pass. The figures in this README for `depth_unit`
come from run 050 unless a row names another run.

The slice's sign-off ran again on the current sources (bench of
1271df3) before the top's, and says SIGNOFF PASS with its earlier
figures.

**Closed**

- `depth_slice`, base: `signoff run signoff/depth_slice.toml` says SIGNOFF
  PASS, 29 passed, goals included (die area 18,925 um2 against the
  specification's 18,926), on the slice rebuilt from a clean build folder
  at commit 46bc2af (run 038). Its layout and figures equal run 027's:
  setup +39.1 ps at SS, hold +6.3 ps at FF, no DRC marker.
  Run 048 built it again from an empty build folder at b3319b7 and
  sign-off said SIGNOFF PASS again (28 passed, `record` not applicable
  as the run wrote its figures), with the same setup, hold, die area and
  endpoints; only power moved, by 0.007 mW (25.5945 mW). Run 049 built
  it again at c8cba5f, after the top's RTL changes, and sign-off said
  SIGNOFF PASS, 28 passed, with the same figures. Its sign-off ran once
  more in run 050, on the current sources (the bench of 1271df3), and
  said SIGNOFF PASS, 28 passed, with the same figures.
- `depth_slice` after the kit update: its ECO on the routed database
  (`make slice-kit-eco`) and `signoff run signoff/depth_slice_kit.toml`
  say SIGNOFF PASS, 29 passed (run 039, repeated from an empty build
  folder in run 048 with the same figures). No banned cell was in the slice;
  setup fell from +39.1 ps to +17.4 ps on the updated extraction, and 9
  slew buffers (15 nets routed again, 0.035% of its cells) left it at
  +18.1 ps, hold +6.7 ps, with ports, pins, outline and placement frozen.
- The bench, mutants and coverage pass on the current RTL at both levels
  (`signoff run --only lock,design,bench,mutants` and `--only coverage`,
  in the CI dry run of 1271df3: 9 passed, 0 failed, in 37 minutes), and
  so does the four-state check (`make four-state` on 1c2f400, whose RTL
  is the current one).

**Open**

- `depth_unit` is not signed off. Its last whole sign-off run is run
  050's, on the current RTL after the ECO's swaps (`signoff run
  signoff/depth_unit.toml`, SIGNOFF OPEN, 25 passed; runs/050): DRC,
  LVS, IR drop (VSS 1.32% at `slice_6`, VDD 1.30% at `slice_3`),
  `levels` and every function check pass; open are setup -77.4 ps at SS
  (39 endpoints, `collector/count[12]` to `collector/result_tag[10]`),
  hold -10.1 ps at FF (7 endpoints, `gclk_reset_distributor/copy[7]`
  into the scan input of `collector/slice_result_credit[2]`), slew on
  1,294 pins at SS, port skew 55.2 ps against 47.15 ps at the
  collector's pointers, clock pin slew 208.8 ps at TT on 18 pins, and
  the router's 4 markers. The project's `target-skew` reads -55.3 ps
  against 30 ps (run 049c: -77.4 ps) and `flat-timing` setup
  -77.4 ps at SS and hold -10.1 ps at FF, sign-off's paths.
  `signoff/pending` holds these rows, with run 050's figures.
- The four router markers lie within 0.03 um of the west edges of
  `slice_2` and `slice_3`, at the outline itself (M2 spacing at one
  spot; M6 spacing, end-of-line and V6 cut spacing at another), each
  between a top net and the slice's obstruction, as run 049c's five did.
  With each slice's margin blocked (3dee64d, 2f67a2b) the short of run
  043 inside the margin is gone and LVS passes.
- The ECO's buffer repair is off (`eco_buffer_repair` 0). Its route of
  2,041 nets on run 049c stopped after an hour with DRT-1231 on the SE pin
  of a beat FIFO flop whose net and neighbours it had not changed, as run
  031's did on an SI pin. The route stage now reads the pin's name from a
  tee of the router's log (its error carries only the code) and tears out
  that net's wire before trying again, which no route has yet exercised.
  Without the repair, sign-off's slew misses are 1,294 pins at SS (run
  043, with it: 531). A trial with the repair on run 050's layout, outside
  the flow (runs/050), added 858 buffers and resized 66 cells; pin access
  on its repaired database gives all 193,861 signal pins of standard cells
  an access point, and its route passed its first two iterations (28,542
  and 1,612 violations) without DRT-1231. Its route had not ended when
  this was written, and it has not been signed off.
- The strip's centre, where the columns' buses, the spill engine's pins
  and the mapping cache meet, is the top's congested spot: the detailed
  route's violations gather there (run 043: 2,807 of 3,576 after its
  third iteration between x = 300 and 450 um, where the top's logic
  stands at 70 to 78% of the area), and the route takes 5 to 6.5 hours
  at 14 threads. Bands of column copies along the strip's north edge
  (run 045, `runs/045-unit-column-bands.patch`, not in the flow; it
  applies to 7d75ad3) and a lower placement density (run 044) did not
  relieve it and are not in the flow; the spread FIFOs, bands for the
  outer columns only and blocked slice margins of run 046 (3dee64d) are.
- The top's clock still spreads over the strip: its registers lie at
  777.1 to 866.8 ps after run 050's detailed route, against 841.1 to
  953.5 ps at its global route, on which the route stage's repair is
  judged, and 58.5 ps of the spread falls on sign-off's worst setup
  path. The clock rule keeps double spacing at each layer's own width on
  M4 to M7, since the kit's width table does not allow double width
  there (run 041).
- The earlier layouts of the top, runs 034 to 049c, and what each tried
  and measured are in their run records (`runs/`); none of them is of
  the current RTL.
- The top's kit-update ECO (`make unit-kit-eco`) last ran on run 043's
  routed top (runs/047, at 94891ff), whose RTL is older than c8cba5f; it
  has not run on run 050's layout, the layout of the current RTL, and
  the project's kit checks on the top (`target-cells`, `frozen`) have
  not run either. On run 043, before its route: 200 banned instances
  (all SLVT XOR and XNOR) replaced, setup -77.5 ps on the platform's
  extraction and -96.8 ps on the updated one, -33.2 ps and hold +2.5 ps
  after its repair (the resizer's figures), 526 cells added and 485
  resized (1.6% of the base's 62,739). Its route of 2,066 nets was still
  running when its record was written (27,047 violations after its first
  iteration, 499 after its third), and its build folder was gone before
  its end could be read; its fill, GDS, views and sign-off have not run,
  and `signoff/pending` has no rows for it. Run 043's routed databases,
  its base, have to be built again for any further kit ECO on them.
- `make signoff` with the kit steps has not run from a clean checkout.
- `make signoff` cannot finish within one working session from an empty
  build folder: the top's detailed route alone took 4 h 22 min at 14
  threads in run 043, 5 h 8 min in run 048 and 5 h 23 min in run 050,
  and the ECO stage's
  route about 3 hours more (run 043), with sign-off after them. The
  ECO's repair and its route are stages of their own since 6d5acd6
  (`5_3_eco_repair.odb`), so a session that stops during the ECO's
  route loses only the route; run 049c restarted that way at the route.
  The top's detailed route spends most of its time in its second to
  fourth iterations (1 h 55 min, 1 h 32 min and 1 h 3 min in run 049c,
  with 6,747, 5,725 and 362 violations left), so a layout of the top
  takes one session to its detailed route and another to sign-off.

**Changes since run 034**

RTL changes after run 048, laid out in run 050, each with a bench test
that fails on the RTL before it (the commits' messages and runs/049 and
runs/050 give those failures):

- A load that the spill engine has settled without an AXI burst (a keep,
  a reuse, or a clear fill for an absent page) and that has not been
  granted is undone by `CONTROL.INVALIDATE`, walked and settled again; a
  keep whose tile has already retired has its slot flushed and reserved
  as for a reuse (c8cba5f). A parked slot serves a load only of the page
  that its flush went to, compared once the flush has started and again
  once the slot has parked; on a mismatch the load releases the slot and
  reads the tile over AXI with its own translation (13dd752, 76f1462). A
  parked, kept or undone slot drops a translation from before an
  invalidate, so the next flush is walked again and the acknowledge
  waits only for the transfers that the invalidate met (76f1462).
  `+test=invalidate_decisions` holds a clear fill, a kept slot and a
  reused slot across an invalidate; a flush served by a stale walk
  against the reuse of its slot, with the page made present during the
  walk and with it present throughout, the acknowledge awaited in both;
  and a kept slot (A, A) whose stale answer lands before and after the
  keep retires its tile.
- A flush's finish parks its slot for a reservation that a TILE_START
  accepted in the same cycle makes (19b4ab1). `+test=tiles` sweeps the
  start over the flush's finish, d from 152 to 184 cycles after A's
  TILE_END, for the named next tile of (A, B, A) and for the first tile
  of the next pass, and fails unless the start was taken at every
  offset from 0 to 12 cycles after the flush's last write response.
- A `gclk` reset keeps the register block's acknowledge up until its
  request falls, so the register port never ends a handshake on a reset
  (c8cba5f). `+test=reset_gclk` sweeps 31 reset starts over a write
  whose request stays high for a following read.
- TILE_COUNT counts the issued TILE_ENDs, not the dropped ones (c8cba5f,
  `+test=directed`).

The top synthesizes to 37,260 cells (flops 10,693, clock gates 95) and
5,472.8 um2 on 76f1462 (`make unit-synth`). SLVT is 22.4% and banned
cells 0.58%.

Four RTL changes after the freeze (commit 7982a9a) and before run 043,
each with its reason:

- The synchronized `gclk` reset reaches each slice and each strip unit
  through a registered copy of its own, twelve flops of equal latency with
  the scan bypass (7fdf553). Run 034's worst setup path in sign-off
  (-79.3 ps) and in flat timing (-58.3 ps) started at the one synchronizer
  flop that drove every slice's reset. The `gclk` domain now enters and
  leaves reset three cycles after its pin instead of two (the interface
  specification, Resets).
- The quad distributor's bus and the spill engine's load bus are
  registered once for each column of slices (085ff03), so each copy
  drives two slices from the strip below its column. At run 034's global
  route all 138 slice inputs over 150 ps were on these two broadcast
  buses. The top's synthesis grows from 35,286 to 37,622 cells and from
  9,057 to 10,305 flops (runs 036, 037).
- The load word, read from the beat FIFO or taken from the clear value,
  is registered once beside the crossing before the four column copies
  take it (1ef4aa7). At run 040's global route the path from the FIFO's
  read pointer through its 256-bit read multiplexer to the column copies
  across the strip was the worst at -133.1 ps. A load now reaches the
  slices one cycle later and finishes one cycle later. The bench's
  figures are unchanged.
- Each flush column registers its own choice bit, on the same edge as the
  old column select, and sends zeros unless chosen, so the word into the
  W crossing is the OR of the four columns (c673296). The select had
  fanned out to all 1,024 column bits along the strip (-118.0 ps at run
  040's global route). `make flush-select-proof` proves the word equal to
  the old multiplexer's in every cycle once the select has been loaded.
  With both changes the top's synthesis (`make unit-synth` on c673296)
  has 36,589 cells, 10,581 flops and 91 clock gates, against 37,622,
  10,305 and 90 before (run 037's RTL). `spill_flush` falls from 2,594
  to 860 cells, each column select grows from 1,082 to 1,114 and
  `spill_load` from 2,795 to 3,341. SLVT is 22.0% (19.5%) and banned
  cells 0.55%.

And in the top's flow:

- The route stage estimated the clock wires at the platform's 51 ohm/um
  during its repair, where the tree stage used M5's 19 ohm/um, so the
  repair saw hold at -66.3 ps where the tree had left -11.7 ps; it now
  uses the tree's estimate (6729f0a).
- Every clock net takes a rule of double spacing on M4 to M7 (double
  width until 84b5f48, which the kit's width table does not allow there),
  the tree stage measures each branch of the strip and each slice's leaf
  on a global route of the top and sets the delay chains again against
  that measure, and the clock cells are held in place from then on
  (d2a6738, 51b70da, e84d3a7). At run 034's global route the slices' clock pins
  came 66 to 125 ps after their estimate and the strip's registers
  spread over 109 ps. At run 040's global route the slices' registers
  lay at 743.2 to 754.4 ps and the strip's at 731.4 to 772.8 ps (mean
  744.4 ps), against 797 to 857 ps and 733.9 to 843.3 ps in run 034.
  A clock gate whose registers spread over more than one column is
  cloned for each further column.
  Hold buffers after the tree: 5,545 for 10,305 flops in the first
  attempt and 5,684 in the second (run 029: 5,593 for 9,057).
- The route stage's two repair passes share one procedure.
- The route stage repairs against the clock nets' parasitics from a
  global route of its own, with the placement's estimates on every other
  net (84b5f48). Run 043's first route put the slices' clock pins 118 to
  153 ps after the tree stage's estimate.

RTL freeze: the RTL was frozen at commit 7982a9a. Before the seven changes
above, two others came after it: the slice's checks wait for three cycles
of reset (c257d14), and the slice sequencer's last-pass flags are
constants (b628bca). The slice's RTL has not changed since.

| Level | Synthesized cells | Standard-cell area |
|---|---|---|
| `depth_slice` | 23,346 (flops 1,925, clock gates 22) | 2,573.7 um2, core 158.976 x 115.290 um at 48.00% |
| `depth_unit`, own logic | 37,260 (flops 10,693, clock gates 95), 76f1462; 37,218 (flops 10,689, clock gates 95), 13dd752; 36,589 (flops 10,581, clock gates 91), c673296; 37,622 (flops 10,305, clock gates 90) on run 037's RTL | 5,472.8 um2 in Yosys's count, mapping cache included, 76f1462; 5,467.6 um2 on 13dd752 (5,384.0 um2 on c673296, 5,353.3 um2 on run 037's RTL) |

The unit's placed cells: eight slices of 25,540 each in sign-off's count
(204,320; run 038) and the top's own 54,255 after its clock tree stage
(run 038's first attempt, 54,802 in its second; taps and fill left
out), about 258,600 in all against the specification's estimate of
about 184,000. The slice synthesizes to 23,346 cells against the plan's 21,000, and
placement, its clock tree and repair add 2,194. The top synthesized to 37,622 against the plan's 16,000
on run 037's RTL (37,218 on 13dd752):
its two 256-bit clock-crossing FIFOs are flip-flops, and the reset and bus
copies add 1,248 flops. Placement's buffers then took it to 46,082 and the
tree stage's clock, delay and hold buffers to 54,255; the route stage's
repair and the ECO add more, which the final count of the next routed run
will give.

### Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, tiles of 800 quads or more | 1 command per cycle | 1.0000 | bench `+test=workload`, 1c2f400 |
| Flush and next load after a tile's last quad | at most 800 cycles | 752 (the load's end taken at its last AXI read beat) | bench `+test=workload`, 1c2f400 |
| Quad to result, without contention | at most 10 cycles | 9 | bench `+test=workload`, 1c2f400 |
| Bench coverage, lines and branches | 90% | top 99.25% and 98.60%, slice 99.23% and 97.69% (1271df3) | `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20, slice 30 of 30 and 20 of 20 (1271df3) | `signoff run --only mutants` |
| No unknown control output after reset (four-state) | none | none in 52,482 samples | `make four-state`, 1c2f400 |
| `gclk` setup at SS, slice | 0 ps (about 40 ps kit-update margin planned) | +39.1 ps | run 038 (`signoff run`), 46bc2af |
| `gclk` hold at FF, slice | 0 ps | +6.3 ps | run 038, 46bc2af |
| Slew, capacitance, fanout, slice | within the limits | no violation | run 038, 46bc2af |
| Slice DRC, LVS, routing | the kit's rules; match; no marker | pass (LVS as a trace of metal and vias to the cells' pins; the kit has no LVS deck) | run 038, 46bc2af |
| Slice IR drop, power | 0.9% | 0.36% static; 25.6 mW, 24.0 mW of it the macros' Liberty figure | run 038, 46bc2af |
| Slice outline | die area at most 18,926 um2 | 18,925 um2 | run 038 (`goals`), 46bc2af |
| Slice on the updated kit | every base target | SIGNOFF PASS, 29 passed; setup +18.1 ps, hold +6.7 ps, no slew or load over | runs/039, 0435205 |
| Banned cells after the kit update (FA, HA, SLVT XOR/XNOR) | none | slice none; top not run | runs/039 (`make target-cells`) |
| Cells changed by the kit ECO | under 15% per level | slice 9 of 25,540 (0.035%); top not run | runs/039 (goal `changed_cells_pct`) |
| Ports, pins, outline, macros after the kit ECO | unchanged | slice: `frozen` passes; top not run | runs/039 |
| `gclk` setup and hold, top | 0 ps at every corner | run 050 sign-off: setup -77.4 ps at SS (39 endpoints), hold -10.1 ps at FF (7 endpoints) and -1.2 ps at TT (1); TT and FF setup met (run 049c: -190.9 ps and -23.0 ps) | runs/050 (`signoff run`), 1c2f400's RTL |
| Slew, top | within the limits, 150 ps at slice inputs | run 050: 1,294 pins over at SS, 509 at TT, 508 at FF, without the ECO's buffer repair (run 043, with it: 531 at SS); no load over | runs/050 |
| Top clocks | port skew within 5% of the period; clock pin slew 60 ps at TT | run 050: port skew 55.2 ps at SS against 47.15 ps; clock pin slew 208.8 ps at TT on 18 of 10,693 pins | runs/050 |
| Top DRC, routing, LVS | the kit's rules; no router marker; match | run 050: DRC and LVS pass; 4 router markers at the west edges of slice_2 and slice_3 | runs/050 |
| Top IR drop | 2.0% from the feed points on M9 | run 050: VDD 1.30% at slice_3, VSS 1.32% at slice_6 | runs/050 |
| IR drop summed over both levels | under 3% per rail | VDD 0.344% + 1.295% = 1.640%, VSS 0.357% + 1.320% = 1.677% | run 050 (`make target-ir-split`) |
| Skew between top and slice registers | at most 30 ps at SS | -55.3 ps, `slice_0/update/result_tag[4]` to `collector/entry[4]` (run 049c: -77.4 ps) | runs/050 (`make target-skew`) |
| Flat timing across both levels | 0 ps | functional setup -77.4 ps at SS, hold -10.1 ps at FF in both modes (sign-off's paths); shift setup +4,169.0 ps at SS (run 049c: -190.9 ps and -21.1 ps) | runs/050 (`make flat-timing`) |
| Slice cells | 21,000 planned; the size check allows 63,000 synthesized | 23,346 synthesized, 25,540 placed | run 038 |
| Top cells (own logic) | 16,000 planned; the size check allows 48,000 synthesized | 37,260 synthesized on 76f1462, 37,218 on 13dd752 (36,589 on c673296); on run 037's RTL 37,622 synthesized, 46,082 placed, 54,255 after the tree stage (first attempt) | `make unit-synth` on 76f1462, 13dd752 and c673296; runs/037, run 038 |
| SLVT share | at most 35% per level | slice 3.3%, top 12.4% (final netlists; top 19.2% in run 034) | run 050 (`make target-cells`; its kit-ECO half fails, as the kit sign-offs' netlists are not in the build folder) |
| Slice starting utilization | 48% | 48.00% | runs/027, `make target-utilization` |
| Channels between slices | at most 12 um | 9.94 um between columns, 11.61 um between rows | runs/034 (`make target-channels`) |
| Registered read data to macro write pins | one cycle | every one of the 1,024 write-data pins, +39.9 ps at SS on the final slice | runs/027, `make target-read-modify-write` |
| Scan shift through every chain | every bit | slice 2 chains, 1,925 flops; top 24 chains, 24,457 flops with the slices' (before the new flops) | runs/027, 034 |

Also open or noted:

- Top setup on the routed database has been closed so far only by the ECO
  stage's threshold-voltage swaps, which the stage chooses itself, one
  round a session: the resizer's own swap crashes on the top (signal 11
  in its move sequence, also with the slices and cache dont_touch).
- The route stage repairs on placement estimates; its repair on a global
  route's parasitics (run 032) stopped with GRT-0228 or did not end.
- The tree stage's measure on a global route is taken before the route
  stage's repair, which adds and moves buffers, so the route stage's own
  global route differs from it (run 040: slice registers 743.2 to
  754.4 ps and strip registers up to 772.8 ps, where the tree stage aimed
  at 723.9 to 739.6 ps on its corrected estimates).
- Flat timing's hold figure on run 034 was 8.7 ps worse than sign-off's
  on the views; the cause has not been looked into.
- run 034's routing hotspot at slice_2's south-west corner (19 router
  markers, 3 shorts) has not been looked into on a new detailed route.
- `make target-skew` and `make flat-timing` write the same folder of
  Liberty copies (`build/targets/liberty`), so run side by side one of
  them can read a copy half written: in run 050 the functional SS
  session of `flat-timing` failed that way with a Liberty syntax error,
  and passed its read when run alone.
- The negative tests of `make flat-timing` and `make target-skew` fail as
  they must, but the last final views failed the same checks without the
  fault, so on those views they show only that the checks can fail.
- Once, in a CI dry run beside the top's detailed route, sign-off's
  `mutants` stopped with "Text file busy" (run 028); it passed when run
  again.
- In earlier runs one slice mutant survived: an input-queue entry that
  shifts while it is invalid (`slice_input_queue.sv:58`). It changes no
  output, and sign-off's proof gave up at its limit. The slice's later
  runs caught all 20 control mutants of their draw.
- `fakeram7_64x256` and `fakeram7_64x28` ship no GDS, so their cells stay
  empty in the layouts, and their timing views are typical only, so paths
  through them are estimates.
- The bench does not catch a load that reports itself finished one cycle
  early, or a busy flag without the load stage's term: with either fault
  in `spill_load` all 16 bench runs still pass. By reasoning over the RTL,
  not by a test, both are harmless with the present timing, since a
  loaded slot's first render read comes at least three cycles after the
  cycle that its last word needs; no test holds that relation.
- A TILE_START of a tile whose flush has had its last write response at
  the ports can still reuse that flush's slot if it is accepted within a
  few cycles of the response (seen in the bench, not traced further).
  The interface specification counts such a tile as no longer in flight,
  so software that rewrote the tile's L2 image in that gap would get the
  slot's image. The start sweep waits 300 cycles between its points
  because an earlier draft of it met this. Whether the specification or
  the RTL should change is open; no test holds either reading.
- By reasoning over the RTL, not by a test: a page walk still in flight
  when its slot is freed could store its answer in the slot once it is
  allocated again. The same tile always takes that slot again, so no
  wrong translation results today.
- The kept-slot cases of `+test=invalidate_decisions` check at the ports
  only that the stale walk is still outstanding after the first A's
  results; that its answer lands after the keep has retired is not seen
  inside the design. In the case with the page made present during the
  walk the first A renders no quads, since the bench's model cannot
  follow an ended tile that names itself while its page turns present,
  and the case assumes that the unit keeps the slot, one of the outcomes
  that the specification allows.
- The register sweep in `+test=reset_gclk` checks that a write read back
  after the reset holds 0 when its acknowledge came before the domain
  entered reset, and 0 or 5 otherwise, since the ports cannot show whether
  the `gclk` domain served it before the reset. A write still pending at a
  reset is checked by the same test's held CLEAR_STENCIL write.
- At 4 lanes a full quad would take 11 edges to its result, over the cap
  of 10 (plan, Pipeline); `LANES` is 8.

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
| `make handoff` | GDS, abstract, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels, base and kit ECO, in `build/handoff/` with the ban list |
| `make signoff` | both levels from a clean checkout to GDS, the top built on the slice's clock-tree views while the slice routes, both kit ECOs, `signoff run` on all four configurations, and the own checks on the final views |
| `make scan-shift-slice`, `make scan-shift-unit`, `make four-state`, `make targets` | the project's own checks, each with a `-negative` target that must see it fail |
| `make flush-select-proof` | the flush word from the columns' choice flops proved equal to the column multiplexer of 84ae9a4 (SBY), with a `-negative` target |
| `make slice-check` | holds the placed slice to its floorplan and scan targets |
| `make slice-eco-negative` | each check of the slice's ECO stage on a copy of the stage with one fault |
| `make unit-eco`, `make unit-eco-negative` | the top's ECO on its routed database, its repair and its route saved as stages of their own, and each check of its swap rounds and of the route's guides on a copy of the stage with one fault |
| `make unit-pin-access-report` | pin access of the ECO's repaired top (or `UNIT_PIN_ACCESS_DB`), and the signal pins left without an access point; a report, outside CI |
| `make unit-slice-input-slew` | the slew at each slice input on the top's global route, against the views' 150 ps |
| `make kit-update` | the updated kit derived from the installed platform into `build/kit`: ban list, extraction rules and layer RC |
| `make slice-kit-eco`, `make unit-kit-eco` | each level's kit-update ECO on its routed database, with fill, GDS and views on the updated rules |
| `make kit-ban-test`, `make kit-ban-dry-run-unit`, `make slice-kit-goal-negative` | the ban replacement proved equal on a small netlist (and failing on a wrong one), tried on the top's synthesized netlist, and the changed-cell goal seen to fail |
| `make targets-kit` | the own targets on the ECO's layouts |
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
