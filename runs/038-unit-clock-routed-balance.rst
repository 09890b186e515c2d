038 both levels: a fresh build, the reset and bus copies, and the clock routed as balanced
==========================================================================================

The machine was new, so both levels were built again from an empty build
folder. The slice came out as run 027's layout (setup +39.1 ps at SS,
hold +6.3 ps at FF, no DRC marker), and its whole sign-off run, now with
the specification's goal on its die area, passed::

    SIGNOFF PASS depth_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=18925 ... setup_slack_ns=0.039136 hold_slack_ns=0.00634 ...

The top was first built again at commit 46bc2af on the slice's clock-tree
views, and repeated run 034 to global route exactly (-180.1 ps at SS,
TNS -151,583.1 ps, 138 slew violations). That database served to find
why the clock came out so differently from the tree stage.

Clock at global route
---------------------

On the same placement, the late arrival at the strip's registers was
699.6 to 740.8 ps on the tree stage's estimate (M5, 19 ohm/um) and 733.9
to 843.3 ps on the global route, and the slices' clock pins came at 560
to 619 ps against 492 ps. A global route of the top measured net by net
shows where: the slice trunk ``gclk_slice_trunk`` routed 366 um for a
Steiner length of about 250 um (26.9 ps of wire delay estimated, 75.2 ps
routed), ``slice_1_gclk_wire`` 207 um where about 147 um was planned,
with 12 um on M2. The clock nets took detours round the slices and
through the strip's buses. Legalization had not moved the tree: the
estimate on the routed stage's database gave the same arrivals as the
tree stage.

Two further findings:

- The route stage estimated clock wires at the platform's 51 ohm/um while
  it repaired, not at the tree stage's M5 figure, so its repair saw hold
  at -66.3 ps where the tree had left -11.7 ps. It now uses the tree's
  estimate (6729f0a); in this run the route stage started at +4.4 ps.
- With a rule of double width and spacing on the clock nets, the same
  global route put the slices' pins at 462 to 492 ps and the strip's
  registers at 702.5 to 785.5 ps: the wider wires made up for the
  detours at the slices but not in the strip.

Fix
---

The tree stage (d2a6738) gives every clock net a rule of double width and
spacing, routes the top globally, and measures each strip branch (the
registers behind one clock gate or leaf) and each slice's leaf. It then
sets the branches' delay chains again on placement estimates, each
corrected by what the route measured, to the latest branch that has no
chain. Routing the changed nets incrementally and timing on the result
stopped with GRT-0116 (overflow) and then EST-0104 (inconsistent
parasitics), so the route stage measures the result. The clock cells are
held in place (FIRM) from the tree stage on.

The RTL at this run also holds the registered reset copies (run 036) and
the per-column bus copies (run 037).

=============================  ======================  ======================
stage                          run 034                 run 038
=============================  ======================  ======================
synthesized cells, flops       35,286, 9,057           37,622, 10,305
placed                         -24.5 ps                -16.2 ps (46,082 cells)
tree stage, hold buffers       5,593 (run 029)         5,545 (54,255 cells)
route stage start, hold        -66.3 ps                +4.4 ps
repaired on estimates          -66.2 ps                -37.2 ps
global route setup at SS       -180.1 ps               -139.0 ps
global route TNS               -151,583.1 ps           -31,452.3 ps
global route hold              -29.2 ps                -16.3 ps
global route slew violations   138                     86
slice inputs over 150 ps       not measured            38 of 3,440
slice registers (late, SS)     797 to 857 ps           740.3 to 761.2 ps
strip registers (late, SS)     733.9 to 843.3 ps       731.3 to 790.8 ps
=============================  ======================  ======================

The worst global-route path is inside the strip, from
``spill/flush/stage_column[4][0]`` to ``spill/data_fifo/entries[6][76]``:
950 ps of data path, with 151 to 178 ps of slew on the spill engine's
long nets, launched at 749.5 ps and captured on an early branch at
645.9 ps (both after derating). The slices' inputs over 150 ps are on the
load bus at the far row (slices 4 to 7, worst 435.4 ps at
``slice_5/load_data[248]``) and on the quad bus at slices 0 and 3; slices
1 and 2 have none (``make unit-slice-input-slew``).

Detailed route
--------------

The first detailed route, at ten threads, with the rule on every layer,
left 102,396 violations after iteration 0 (run 034: 28,814), most of them
on M2 (19,226 rectangle-only, 9,620 spacing, 5,424 shorts) where the wide
clock wires reached the registers' pins, and took 70 minutes for that
iteration. It was stopped. The rule now covers M4 to M7 only (51b70da),
and the top was built again from its tree stage.

Second attempt
--------------

With the rule on M4 to M7 the tree stage's measure on a global route read
the strip's registers at 705.3 to 820.2 ps (mean 719.4 ps) and the
slices' registers at 682.8 to 693.7 ps, and its corrected estimates put
every branch and slice leaf at 721.1 to 732.3 ps. The route stage then
read, at global route::

    Global route: worst slack -168.6 ps, total negative slack -23343.5 ps, worst hold slack -71.6 ps
    Global route: 111 slew and 0 capacitance violations
    Global route clock: strip registers 728.3 to 905.4 ps, mean 741.5 ps
    Global route: 5711 hold buffers

with the slices' clock pins at 516.1 to 548.0 ps (registers 753.5 to
785.4 ps). Of 7,638 strip registers on ``gclk``, 422 lie above 761 ps,
and the latest are the quad distributor's new column copies
(``distributor/slice_command[6]`` at 905.4 ps, 33 of the 35 registers
above 780 ps). The four copies of each bit share one clock gate, since
they share one enable, so that gate's tree spans the strip from the first
column to the last. The worst hold paths end there (-71.6 ps from
``distributor/head[152]``, -66.1 ps from ``distributor/slice_command[4]``,
and scan paths from the flush columns' registers), and the worst setup
path is again ``spill/flush/stage_column[4][0]`` into the spill engine's
data FIFO. The next attempt needs a clock gate for each column's copies.

``make unit-slice-input-slew`` on this second global route found 21 of
the 3,440 slice inputs over 150 ps. Its detailed route had 45,537
violations after iteration 0 (run 034: 28,814) and was stopped in
iteration 1, so that run 040, with a clock gate for each column, could
be routed in its place.
