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

The top's RTL changed after run 048 in three mends (c8cba5f, 13dd752) and
again after run 049c in two more of the spill engine's slot table
(19b4ab1, 76f1462), all listed below with their tests. Run 050 is the
layout of the current RTL (1c2f400, whose RTL files are those of
76f1462), built from synthesis with run 049c's flow and floorplan
(`runs/050`): a global route with no overflow, a detailed route of 5 h
23 min at 14 threads that left 4 router markers at the west edges of
`slice_2` and `slice_3`, and the ECO's threshold-voltage swaps (1,287
faster, 248 slower). The ECO's buffer repair is off, because the route
of its repaired nets stopped with DRT-1231 in run 049c on a net that it
had not changed. Sign-off of run 050, run on a checkout of 08a60b2
(the current RTL, bench and constraints), says SIGNOFF OPEN, 25 passed, every
miss under a pending row: setup -77.4 ps at SS inside the result
collector (39 endpoints), where 58.5 ps of the strip's clock spread falls
on the path, hold -10.1 ps at FF (7 endpoints), slew over on 1,294 pins
at SS, port skew 55.2 ps against 47.15 ps, clock pin slew 208.8 ps at
TT on 18 pins, and the 4 markers. LVS, DRC, IR drop, `levels` and every
function check pass. The figures in this README for `depth_unit` come
from run 050 unless a row names another run.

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
  043, with it: 531).
- Run 045 held each column's copies below their column in bands along
  the strip's north edge (`runs/045-unit-column-bands.patch`, not in
  the flow; it applies to 7d75ad3): placed in the right columns, but the congestion route of the
  placed top overflowed in 45 spots (run 043's placement: 17), 28 of
  them where column 2's band meets the strip's centre, and the route
  stage's first global route did not finish in 1 hour 40 minutes. Not
  kept.
- Run 046 (3dee64d) relieves the strip's centre and keeps the copies in
  their columns: the AXI data pins stand every eighth track, so the two
  256-bit FIFOs behind them spread along the strip, bands hold only the
  outer columns' copies (columns 0 and 3), the slices' margins are
  blocked, and the 2 um of rows beside the slices at the die's west and
  east edges are removed, where the route stage's repair had put far-row
  repeaters that overflowed the second global route (33 spots beside
  `slice_0`). At its global route, with the flow's constraints: no
  overflow, setup -157.0 ps at SS (run 043: -153.6 ps) with a fifth of
  run 043's total negative slack (-10,328.7 ps), hold -56.6 ps at FF
  (-34.0 ps), 652 slew violations (705), the slices' clock pins within
  22.9 ps of each other (65.5 ps), every copy below its own column. The
  worst setup and hold paths are now the strip's own clock skew (130 ps
  between two collector flops). With delay chains of up to eight buffers
  in the tree stage (4d00e2d, run 046e) the strip's registers lie within
  91.6 ps and global route reads setup -98.6 ps, total -3,452.8 ps, hold
  -38.2 ps and 408 slew violations, with no overflow. No detailed route
  has run on either (runs/046).
- Run 048 built both levels again from an empty build folder at b3319b7.
  The top's figures up to global route equal run 046e's line for line;
  its detailed route at 14 threads (5 h 8 min, other runs beside it)
  ended at 16 router markers (run 043: 8). On its extraction, functional
  mode, flow constraints: setup -121.0 ps at SS (run 043's detailed
  route: -133.1 ps), total -12,487.1 ps, hold -28.5 ps at FF (-23.2 ps),
  752 slew violations (1,480), 79 slice inputs over 150 ps, the slices'
  clock pins within 33.6 ps and the strip's registers within 81.9 ps
  (53.1 and 129.2 ps). The routed clock again came 62 to 96 ps earlier
  than the global route said. The worst setup paths are the collector's
  result registers (-121.0 ps), then the quad bus into `slice_7`; the
  worst hold path is the mapping cache's write data. Nine markers lie in
  `slice_2`'s west margin, where an M7 track over the margin comes down
  to M6 inside the margin's M1-M6 blockage; four are spacing at slice
  edges and three at strip power straps. The top's ECO has not run on
  this database (runs/048).
- Run 038 rebuilt the top with the changes below. With the clock rule on
  every layer, global route read -139.0 ps of setup at SS (run 034:
  -180.1 ps), -16.3 ps of hold and 86 slew violations (138); its detailed
  route left 102,396 violations after the first iteration, mostly on M2
  at the registers' pins, and was stopped. With the rule on M4 to M7
  only, global route read -168.6 ps and hold -71.6 ps into the quad
  distributor's new column copies, whose four copies of each bit shared
  one clock gate with a tree along the whole strip (up to 905.4 ps
  against a strip mean of 741.5 ps).
- Run 040 gives such a gate a clone for each further column (e84d3a7).
  At global route: setup -133.1 ps at SS, total -20,984.6 ps, hold
  -20.6 ps, 56 slew violations, 21 of the slices' 3,440 inputs over
  150 ps (`make unit-slice-input-slew`), the strip's registers at 731.4
  to 772.8 ps and the slices' at 743.2 to 754.4 ps. The worst setup path
  now feeds the load bus's four column copies from one FIFO read across
  the strip (runs/040). Its detailed route was in its first iteration
  when these figures were written.
- Run 040's two worst setup paths are taken apart in the RTL since: the load
  word has a stage of its own beside the beat crossing (1ef4aa7), and
  each flush column registers whether it is chosen (c673296). Run 041
  built the top with them at 0a54fbc. At global route: setup -89.6 ps at
  SS, total -3,341.2 ps, hold -49.2 ps, 615 slew violations (detours at
  the strip's centre, where the columns' buses meet and the first route
  overflowed in 119 spots, on nets that the placement estimate saw
  short), 22 slice inputs over 150 ps, the strip's registers at 753.2
  to 841.9 ps (runs/041). Its detailed route does not clear the clock rule's markers: 53,116,
  10,456, 8,422 and 2,952 violations after its first four iterations,
  2,351 of the last rectangle-only markers on M4 and M5. The clock rule's double
  width (0.048 um there) is not among the widths that the kit's
  technology LEF allows on these layers (0.024, 0.12 um and up), so the
  rule as built cannot route clean. The rule at single width with double
  spacing is legal, but with it the route stage repairs against the tree
  stage's estimate of the clock, about 100 ps earlier than the routed
  clock (run 042, which also tried a strip of 80 um: setup -114.4 ps at
  global route, the same 119 congestion spots).
- Run 043 (84b5f48) takes both steps: the clock rule keeps double
  spacing at the layers' own width, and the route stage repairs on the
  clock nets' parasitics from a global route of its own
  (`flow/unit/routed_clock.tcl`). Its global route in functional mode:
  setup -100.5 ps at SS, total -2,563.7 ps, hold -45.2 ps, 705 slew
  violations (flow constraints), no overflow. The routed clock still
  moves between global routes (each register by -52 to +61 ps from the
  route stage's first route to its last), so the strip's registers
  spread over 137 ps. Its detailed route has no rectangle-only marker:
  39,391 and 4,844 violations after its first two iterations (runs/043),
  where run 034 had 28,814 and 4,684. Its markers lie at the strip's
  centre (2,807 of 3,576 after the third iteration between x = 300 and
  450 um), where the top's logic stands at 70 to 78% of the area while
  the strip's sides, below y = 48 um, are empty. A lower placement
  density (0.40, 0.30) did not move the cells sideways and cost 40 to
  90 ps at placement (run 044, dropped): the crowding comes from where
  the spill engine's pins and mapping cache stand, which is the next
  attempt's lever. Run 043's detailed route ended at 8 router markers
  after its 8 iterations (4 h 22 min at 14 threads). On its extraction,
  in functional mode at SS: setup -133.1 ps, total -13,346.8 ps, hold
  -23.2 ps at FF, 1,480 slew violations; the worst paths are the quad and
  load buses into the far row (`slice_7`, `slice_4`) and the flush
  column's choice flop into the W crossing. The slices' clock pins came
  88 to 113 ps earlier than at global route, which the route stage's
  repair did not see. Its ECO (`make unit-eco`, 3 hours 23 minutes, most in its route)
  swapped 1,829 cells faster and 153 slower, added 644 buffers and routed
  1,615 nets again; the resizer's -42.3 ps and +5.0 ps came out at
  -76.8 ps and -23.6 ps on the ECO's own extraction, and its route left 6
  markers.
- The top's kit-update ECO (`make unit-kit-eco`) last ran on run 043's
  routed top (runs/047, at 94891ff), whose RTL is older than c8cba5f; it has not
  run on run 050's layout, the layout of the current RTL, and the
  project's kit checks on the top (`target-cells`, `frozen`) have not
  run either. On run 043, before its route: 200 banned instances (all SLVT XOR and
  XNOR) replaced, setup -77.5 ps on the platform's extraction and
  -96.8 ps on the updated one, -33.2 ps and hold +2.5 ps after its
  repair (the resizer's figures), 526 cells added and 485 resized
  (1.6% of the base's 62,739). Its route of 2,066 nets was still
  running when its record was written (27,047 violations after its
  first iteration, 499 after its third), and its build folder was gone
  before its end could be read; its fill, GDS, views and sign-off have
  not run, and `signoff/pending` has no rows for it. Run 043's routed
  databases, its base, have to be built again for any further kit ECO
  on them.
- `make signoff` with the kit steps has not run from a clean checkout.
- `make signoff` cannot finish within one working session from an empty
  build folder: the top's detailed route alone took 4 h 22 min at 14
  threads in run 043 and 5 h 8 min in run 048, and the ECO stage's
  route about 3 hours more (run 043), with sign-off after them. The
  ECO's repair and its route are stages of their own since 6d5acd6
  (`5_3_eco_repair.odb`), so a session that stops during the ECO's
  route loses only the route; run 049c restarted that way at the route.
  The top's detailed route spends most of its time in its second to
  fourth iterations (1 h 55 min, 1 h 32 min and 1 h 3 min in run 049c,
  with 6,747, 5,725 and 362 violations left), so a layout of the top
  takes one session to its detailed route and another to sign-off.

**Changes since run 034**

Two RTL changes of the slot table after run 049c, each with a bench test
that fails on 13dd752's RTL:

- A TILE_START accepted in the very cycle in which its tile's flush
  finished reserved the slot on the same edge on which the finish freed
  it, since the finish saw only the registered reservation. The load then
  waited for a park that never came and the unit took no further command.
  The finish now counts a reservation made in its own cycle (19b4ab1).
  `+test=tiles` ends with the start swept over the flush's finish, d from
  152 to 184 cycles after A's TILE_END, for the named next tile of (A, B,
  A) and for the first tile of the next pass; on 13dd752 both hang at
  d = 159, and the sweep fails unless it took the start at every offset
  from 0 to 12 cycles after the flush's last write response.
- A finish that parked its slot for a reserved load left that flush's
  translation, and its mark of a walk older than an invalidate, on the
  slot. A load decided before the flush started took the slot whatever
  page the flush then went to, and the reused tile's flush inherited a
  stale "not present"; the mark also held the invalidate's acknowledge
  until the reused tile's own flush, so software that waited for it
  deadlocked the pass. The load now compares the page again once the slot
  has parked and reads the tile over AXI on a mismatch, and a parked,
  kept or undone slot drops a stale translation (76f1462).
  `+test=invalidate_decisions` ends with a flush served by a stale walk
  against the reuse of its slot, with the page made present during the
  walk and with it present throughout, the acknowledge awaited in both,
  and then with a kept slot (A, A) whose stale answer lands before and
  after the keep retires its tile (1271df3; on 19b4ab1 no acknowledge
  came before the second A's TILE_END, and with the page made present
  the second A's flush wrote nothing to its new page).

The top synthesizes to 37,260 cells (flops 10,693, clock gates 95) and
5,472.8 um2 on 76f1462 (`make unit-synth`). SLVT is 22.4% and banned
cells 0.58%.

Three RTL changes after run 048 (c8cba5f, with the reuse's page check in
13dd752), each with a bench test that fails on the RTL before it:

- A load that the spill engine settled without an AXI burst (a keep, a
  reuse, or a clear fill for an absent page) stayed settled across
  `CONTROL.INVALIDATE` until its tile was granted, so a tile could start
  on a dropped translation. Such a settlement met by an invalidate before
  its grant is now undone in the slot table and the load walked and
  settled again, and a keep whose tile has already retired has its slot
  flushed and reserved as for a reuse (`+test=invalidate_decisions`). A
  reserved slot whose flush has started now serves a load only of the page
  that the flush went to, so a load of a page moved by the invalidate is
  read from its new page (13dd752; the case failed on c8cba5f).
- A `gclk` reset cleared the register block's acknowledge while the
  request was still high, so the register port started the next access at
  once and the block served the old one again. The acknowledge now stays
  up through the reset until its request falls (`+test=reset_gclk`, its
  sweep of 31 reset starts).
- TILE_COUNT counted dropped TILE_ENDs; it counts the issued ones
  (`+test=directed`).

The top synthesizes to 37,218 cells (flops 10,689, clock gates 95) and
5,467.6 um2 on 13dd752 (`make unit-synth`), against 36,792 cells and
5,404.1 um2 on c8cba5f and 36,589 and 5,384.0 um2 on c673296. SLVT is
22.3% and banned cells 0.60%.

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
