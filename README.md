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

*`depth_slice` routed (run 021): the four macros at the west and east edges
with their pins facing the logic column, pins on the south edge; signal
wiring coloured by layer, M2 to M6.*

## Status

`depth_slice` is signed off: its whole `signoff run` says SIGNOFF PASS,
28 checks passed (run 025). The layout is the one that `make signoff` built
from a clean checkout (run 021): routed with no DRC marker, repaired on the
routed database by a scripted ECO of threshold-voltage swaps, and given its
hand-off views. Sign-off judged it against the current RTL, whose one
change since that build (b628bca) removed two registers that were constant
and that synthesis had already removed; `equiv` and `rtl` proved the routed
netlist equal to the new synthesized netlist and to the RTL. Because the
RTL changed, the next `make signoff` rebuilds the slice from it, and that
layout needs its own run.

`depth_unit` is placed and has its clock tree and global route, which
misses setup by 148.3 ps at SS (run 024). Its detailed route was stopped in
its second iteration, once the slice's views had changed under it, so the
top has no routed database, GDS or whole `signoff run` yet, and nothing at
the top is signed off.

The RTL was frozen at commit 7982a9a. Two changes came after it, each with
its reason: the slice's checks wait for three cycles of reset (c257d14),
since bench runs from random initial values failed; and with one pass the
slice sequencer's last-pass flags are constants rather than registers
(b628bca), since sign-off's `rtl` check of run 021 failed on them. The
slice's layouts in this README (run 021) predate the second change, and
the next `make signoff` rebuilds the slice from it. The slice's outline is
fixed at the frozen synthesis. At the frozen commit:

| Level | Synthesized cells | Standard-cell area |
|---|---|---|
| `depth_slice` | 23,345 (flops 1,925, clock gates 22) | 2,571.1 um2, core 158.976 x 115.290 um at 47.99% |
| `depth_unit`, own logic | 35,286 (flops 9,057, clock gates 90) | 4,864.6 um2 |

After the first change the slice synthesizes to 23,348 cells and 2,573.7
um2 (48.00% of the same core), after the second to 23,346 cells.

The figures below come from the runs named. Commit b628bca, the last to
change code, passed a CI dry run in a clean clone with an empty HOME (9
passed, 0 failed, 16 minutes); later commits change only documents, run
records and pending rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, tiles of 800 quads or more | 1 command per cycle | 1.0000 | bench `+test=workload` |
| Flush and next load after a tile's last quad | at most 800 cycles | 752 | bench `+test=workload` |
| Quad to result, without contention | at most 10 cycles | 9 | bench `+test=workload` |
| `gclk` setup at SS, slice | 0 ps (about 40 ps kit-update margin planned) | placed +42.0 ps; at global route +28.7 ps; routed -0.4 ps; after the ECO +40.1 ps | runs/021, 025 (`signoff run`) |
| `gclk` hold, slice | 0 ps at FF | +4.6 ps | runs/021 (`signoff run`) |
| Slew, capacitance, fanout, slice | within the limits | no violation | runs/021 (`signoff run`) |
| Slice DRC | the kit's rules | no violation in the 41 of 204 windows that the check drew (16,749 markers in rules that stock blocks break too are not judged) | runs/021 (`signoff run`) |
| Slice LVS, antennas | match; the kit's rules | LVS passes as a trace of metal and vias to the cells' pins (the kit has no LVS deck); the kit has no antenna rules | runs/021 (`signoff run`) |
| Slice IR drop, power | 0.9% IR drop | 0.36% (2.5 mV, static, supplies at the M6 pins); 25.6 mW, of which 24.0 mW is the macros' Liberty figure | runs/021 (`signoff run`) |
| Slice netlist against its RTL | equal | `equiv` and `rtl` pass (run 021 found 854 registers apart, fixed in the RTL) | runs/025 (`signoff run`) |
| `gclk` setup at SS, top | 0 ps | placed +35.1 ps; after the tree +0.7 ps; at global route -126.3 ps (run 023) and -148.3 ps (run 024) | runs/023, 024 |
| Slice cells | 21,000 planned; the size check allows 63,000 synthesized | 23,348 synthesized, 23,874 placed | runs/021 |
| Top cells (own logic) | 16,000 planned; the size check allows 48,000 synthesized | 35,286 synthesized | runs/016 |
| SLVT share | at most 35% per level | slice 3.4% after the ECO, top 20.7% synthesized | runs/021, 016 |
| FA, HA, SLVT XOR/XNOR | under 3% per level | slice 0.00%, top 0.53% | runs/020, 016 |
| Slice starting utilization | 48% | 48.00% | runs/021, `make slice-check` |
| Channels between slices | at most 12 um | 9.94 um between columns, 11.61 um between rows | runs/023 (floorplan check) |
| Registered read data to macro write pins | one cycle | every one of the 1,024 write-data pins, one cycle, +42.6 ps (placed) | `make target-read-modify-write` |
| Skew between top and slice registers | at most 30 ps at SS | after the tree: strip 681.2 to 769.2 ps against the slices' registers near 713 ps; at global route the slices' clock pins spread over 83 ps | runs/023 |
| Bench coverage, lines and branches | 90% | top 98.5% and 97.7%, slice 99.2% and 97.7% | CI, `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20; slice 30 of 30 and 19 of 20 | CI |
| Scan shift through every chain | every bit | slice 2 chains on its final netlist, no bit wrong; top 24 chains on placed netlists | `make scan-shift-slice` (run 021), `make scan-shift-unit` |
| No unknown control output after reset (Icarus, four-state) | none | none | `make four-state` |
| Flat timing across both levels | 0 ps | functional setup at SS -51.1 ps, hold at FF +4.1 ps, on placed netlists with estimated wires | `make flat-timing TARGETS_VIEWS=placed` |

Open, each standing in `signoff/pending` with its reason: at the top,
detailed routing, GDS, every check that needs them and its whole sign-off
run; the hand-off views of the top; and the kit-update ECO. Also open:

- The slice's signed-off layout predates the RTL change b628bca; the next
  `make signoff` rebuilds it (23,346 synthesized cells) and must sign it
  off again before the top can use it. A rebuild from b628bca (run 026)
  came out of its ECO at +40.1 ps but with 23 slew violations in the
  flow's count (14 from routing, more after the swaps), which the ECO
  stage neither repairs nor checks yet.
- The top was routed in this pass on the slice's views from before the
  slice's ECO. The ECO changed only cells' threshold flavours inside the
  slice, but the views' Liberty changed, so the next `make signoff` runs
  the top again from placement.
- Top timing at global route (runs 023, 024): the worst paths run inside
  the strip (the collector's count to its result mask and tag, -148.3 ps;
  the flush stage to the write FIFO, -106.7 ps) and out of the latest
  slices, whose clock pins spread over 83 ps on routed wires. On the worst
  path the two registers take their clock 102.5 ps apart: the strip's own
  tree spreads its registers over about 90 ps, gated and free alike. The
  resizer crashes in its threshold-voltage swap at the top, so repair there
  runs without swaps.
- The top's detailed route left 28,469 violations after its first
  iteration, which took 86 minutes at eight threads (run 024); it was
  stopped in the second.
- The slice's routed setup fell by about 29 ps from the global route to the
  extracted layout, in both rebuilds; the ECO restores the 40 ps margin
  with 331 swaps.
- `make handoff` and the top's view scripts (`flow/handoff/`) have not run
  on a routed top.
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
