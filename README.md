# Dholak-ZTU tile depth/stencil unit

The unit tests the depth and stencil of every 2x2 quad that a shader core's
rasterizer produces, against a 32x32-pixel tile held on chip, and spills
tiles to and from L2 over a 256-bit AXI4 master. Each of the GPU's ten shader
cores has one. It is built on ASAP7 at 1.06 GHz (943 ps) in two levels:
`depth_slice`, a hardened partition with four 64x256 SRAMs and eight sample
lanes, placed eight times, and `depth_unit`, the top, with the quad
distributor, the result collector, the spill engine (mapping cache in a 64x28
SRAM, page walker, AXI master on its own clock) and the register port.

![depth_slice after global placement](doc/images/depth_slice_placed.png)

*`depth_slice` after global placement (run 005): the four macros at the west
and east edges with their pins facing the logic column, pins on the south
edge.*

## Status

Both levels are synthesized at full size, placed on designed floorplans and
given clock trees, and both global-route without overflow. The slice is
routed with no DRC marker and has its GDS and hand-off views (runs/013).
The top is not routed yet: its global route on the views of the slice's
clock-tree database missed setup by 347 ps, mostly on the clock branch to
the slices, and its detailed route was lost unfinished (runs/019). Nothing
is signed off: no whole `signoff run` has been made at either level.
`signoff` has passed its lock, design, bench, coverage and mutant checks,
its early checks of the constraints, and on the routed slice every timing
check but slew.

The RTL is frozen at commit 7982a9a. Later RTL changes need a reason from a
report, a review or a failing test. At the frozen commit:

| Level | Synthesized cells | Standard-cell area |
|---|---|---|
| `depth_slice` | 23,345 (flops 1,925, clock gates 22) | 2,571.1 um2, core 158.976 x 115.290 um at 47.99% |
| `depth_unit`, own logic | 35,286 (flops 9,057, clock gates 90) | 4,864.6 um2 |

The figures below come from the runs named and from commit 5f29b8c (CI
dry run in a clean clone, 9 passed, 0 failed, 16 minutes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, tiles of 800 quads or more | 1 command per cycle | 1.0000 | bench `+test=workload` |
| Flush and next load after a tile's last quad | at most 800 cycles | 752 | bench `+test=workload` |
| Quad to result, without contention | at most 10 cycles | 9 | bench `+test=workload` |
| `gclk` setup at SS, slice | 0 ps (about 40 ps kit-update margin planned) | placed +40.8 ps; at global route +38.7 ps; routed +9.1 ps | runs/020, 013 (`signoff run --only timing`) |
| `gclk` hold, slice | 0 ps at FF | +9.6 ps at global route; routed +6.0 ps | runs/013 (`signoff run --only timing`) |
| Slew, capacitance, fanout, slice | within the limits | slew over 0.32 ns on 100 pins at SS (worst 0.352 ns) | runs/013 (`signoff run --only timing`) |
| Slice detailed route | no DRC marker | 0 markers after 7 iterations | runs/013 |
| `gclk` setup at SS, top | 0 ps | placed +37.9 ps; after the tree +2.3 ps; at global route -346.9 ps (-238.3 ps with a driver for each slice-branch wire, tried at global route only) | runs/016, 018, 019 |
| Slice cells | 21,000 planned; the size check allows 63,000 synthesized | 23,345 synthesized, 26,292 after the tree and repair | runs/020, 012 |
| Top cells (own logic) | 16,000 planned; the size check allows 48,000 synthesized | 35,286 synthesized, 50,479 after the tree (8,127 hold buffers) | runs/016, 018 |
| SLVT share | at most 35% per level | slice 0.1%, top 20.7% synthesized | runs/020, 016 |
| FA, HA, SLVT XOR/XNOR | under 3% per level | slice 0.00%, top 0.53% | runs/020, 016 |
| Slice starting utilization | 48% | 47.99% | `make target-utilization` |
| Channels between slices | at most 12 um | 9.72 um between columns, 11.88 um between rows | `make target-channels` |
| Registered read data to macro write pins | one cycle | every one of the 1,024 write-data pins, one cycle, +42.6 ps (placed) | `make target-read-modify-write` |
| Skew between top and slice registers | at most 30 ps at SS | up to 42 ps after the tree (strip 692.6 to 771.1 ps, slices' registers 732.7 to 734.8 ps) | runs/018 |
| Bench coverage, lines and branches | 90% | top 98.5% and 97.7%, slice 99.2% and 97.7% | CI, `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20; slice 30 of 30 and 19 of 20 | CI |
| Scan shift through every chain | every bit | slice 2 chains and top 24 chains, no bit wrong (placed netlists) | `make scan-shift-slice`, `make scan-shift-unit` |
| No unknown control output after reset (Icarus, four-state) | none | none in 52,482 samples | `make four-state` |
| Flat timing across both levels | 0 ps | functional setup at SS -51.1 ps (the `gclk` reset into slice 7), hold at FF +4.1 ps, on placed netlists with estimated wires | `make flat-timing TARGETS_VIEWS=placed` |

Open, each standing in `signoff/pending` with its reason: detailed routing,
GDS and every check that needs them (timing with parasitics, power, IR
drop, DRC, LVS, equivalence, crossings on the final netlist, gate-level
simulation), the whole sign-off runs, the hand-off views and the kit-update
ECO. Also open:

- The routed slice has 9.1 ps of setup slack at SS in sign-off's timing,
  against the 38.7 ps that the global route estimated and the 40 ps that
  the plan keeps for the kit update, and 100 pins over the slew limit.
  Sign-off's other groups (layout, decks, logic, gate-level simulation,
  power) have not run on it yet.
- The top's clock branch to the slices: the leaf wires, about 630 um each
  from one driver per side, reached the slices' clock pins 548.6 to 779.3 ps
  after the root at global route (runs/019). A driver for each wire is in
  the tree stage now but has not been routed.
- `make signoff`, `make handoff` and the top's view scripts
  (`flow/handoff/`) have not run yet, since the top has no routed
  database.
- The top's strip registers spread over 78 ps, so a strip register can
  sit 42 ps from the slices' registers, where the clock plan allows 30.
- Hold repair at the top inserted 8,127 buffers for 9,057 flip-flops; most
  endpoints missed only the 10 ps margin, and 5,847 were scan inputs.
- The testbench fails with random initial flip-flop values for some seeds
  (`+verilator+rand+reset+2`): the reset synchronizer can give the slices a
  one-cycle reset ahead of the real one, and the slice's checks, armed by
  the first reset cycle, then read `$past` values from before it. The
  checks must wait for three cycles of reset. This is a change to the slice
  RTL after the freeze (reason: this failing run), to be made with the next
  rebuild of the slice. Sign-off's gate-level simulation of the top, which
  starts from random values with the slices as RTL, is expected to fail on
  it until then.
- One slice mutant survives: an input-queue entry that shifts while it is
  invalid (`slice_input_queue.sv:58`). It changes no output, since the next
  push overwrites the entry, and sign-off's proof gave up at its limit.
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks on the final views |
| `make scan-shift-slice`, `make scan-shift-unit`, `make four-state`, `make targets` | the project's own checks, each with a `-negative` target that must see it fail |
| `make slice-check` | holds the placed slice to its floorplan and scan targets |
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
