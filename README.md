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

Both levels are synthesized at full size and placed on designed floorplans.
Nothing is routed yet, so nothing is signed off: `signoff` has passed only its
lock, design, bench, coverage and mutant checks, and its early checks of the
constraints. The figures below come from the commit that carries this README
and the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, tiles of 800 quads or more | 1 command per cycle | 1.0000 | bench `+test=workload` |
| Flush and next load after a tile's last quad | at most 800 cycles | 752 | bench `+test=workload` |
| Quad to result, without contention | at most 10 cycles | 9 | bench `+test=workload` |
| `gclk` setup at SS, slice, placed, ideal clock | 0 ps (about 40 ps kit-update margin planned) | +0.1 ps | runs/009 |
| `gclk` setup at SS, top, placed, ideal clock | 0 ps | +16.3 ps | runs/008 |
| Slice cells | 21,000 planned; the size check allows 63,000 synthesized | 23,498 placed | runs/009 |
| Top cells (own logic) | 16,000 planned; the size check allows 48,000 synthesized | 39,964 placed, of which 7,381 buffers | runs/008 |
| SLVT share | at most 35% per level | slice 0%, top 15.0% | runs/009, runs/008 |
| FA, HA, SLVT XOR/XNOR | under 3% per level | slice 0.00%, top 0.48% | runs/009, runs/008 |
| Slice starting utilization | 48% | 47.96% | runs/009, `make slice-check` |
| Bench coverage, lines and branches | 90% | passed at both levels | `signoff run --only coverage`, before the last bench additions |
| Mutants caught | 26 of 30, and 14 of 20 in control | passed at both levels: no survivor at the top, two at the slice | `make ci` on commit e81270e |

Open: clock trees, routing, GDS and every check that needs them (timing with
parasitics, power, IR drop, DRC, LVS, equivalence, crossings on the final
netlist, gate-level simulation), the hand-off views, and the kit-update ECO.
Each stands in `signoff/pending` with its reason. Also open:

- The placed slice has 0.1 ps of setup slack, not the 40 ps that the plan
  keeps for the kit update (runs/009).
- A global route of the placed top overflows (220,303 in runs/007), because
  the router gives the far row's buses no M7 capacity over the near row's
  abstract. The strip height and channels are not judged until that is
  solved.
- The top's own logic is about twice the plan's estimate of 16,000 cells
  (32,578 logic cells synthesized), because its two 256-bit clock-crossing
  FIFOs are flip-flops.
- The protocol models found four cases (review table, C1 to C4) whose
  testbench cases are not written yet.
- Two slice mutants survive (a read issued while the input queue is
  empty, and a queue entry's shift enable) with no test that catches them
  yet. The earlier survivors, three at the top and one in the slice, were
  answered by better tests.

`LANES` is 8, as planned.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, at both levels, `signoff run --only lock,design,bench,mutants`, the
slice's flow through global placement, the
early constraint checks on the placed slice and the synthesized top, and the
floorplan check with its negative test. Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make unit-place` | each level from synthesis to global placement, each stage saving a database under `build/` |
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
