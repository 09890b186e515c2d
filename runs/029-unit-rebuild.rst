029 unit: the top rebuilt with the strip's new tree, and its whole sign-off run
==============================================================================

The top was rebuilt in the sign-off build folder from its floorplan on,
with the flow of commit 204c62f, on the slice's clock-tree views of run
027 as in run 028. Against run 028 it changed:

- the strip's clock tree: delay-buffer chains ahead of each early clock
  gate and free leaf (cb7a4de);
- the mapping cache: its pin edge mid-way between two M7 supply columns,
  rows ending 6 um in front of its pins, and M3 and M5 closed over the
  first 1.5 um of that band (81204fb, 204c62f);
- repair before global route with 30% slew margin in place of 10%;
- detailed route on twelve threads.

Its whole `signoff run --record` followed, with drc and gatesim, on
commit 231e145's sign-off configuration: the bump feed of the supplies
(7a44b83) and the constant AXI bits listed (bd481b1).

Stage times at six threads, detailed route at twelve::

    unit-place: done in 210 s       Placed: worst slack 46.8 ps, total negative slack 0.0 ps, worst hold slack 23.3 ps
    unit-cts: done in 440 s         Clock tree repaired: worst slack -3.3 ps, total negative slack -3.3 ps, worst hold slack 4.6 ps
    unit-route: done in 844 s       Global route: worst slack -176.0 ps, total negative slack -80137.6 ps, worst hold slack -19.6 ps
    unit-detail: done in 5041 s     Detailed route: 1202 DRC markers
    unit-fill: done in 23 s
    unit-gds: done in 29 s

Clock tree
----------

The strip's branches took 632 delay buffers and hold repair 5,859
buffers. At SS on placement estimates::

    Clock arrival at SS, late: strip registers 718.8 to 732.5 ps, mean 726.7 ps
    Clock arrival at SS, late: slice_0/gclk 493.6 ps, its registers 731.0 ps   (slices 729.3 to 731.5 ps)
    Clock arrival at SS, late: mapping cache 740.1 ps

On the global route the slices' clock pins spread from 556.6 to 605.5 ps
and the strip's registers from 752.6 to 809.9 ps (run 028: 542.1 to
606.2 and 727.3 to 838.5 ps). The strip is tighter, but the global route's
total negative slack is six times run 028's (-80.1 against -13.1 ns) for a
worst slack of -176.0 ps (run 028 -102.9 ps). The worst paths are of the
same two kinds as before: the flush stage to the data FIFO, and the
collector's count to its result tag. Which of this run's changes (the
tree's delay chains, the margin of repair, the cache's place) costs the
slack was not separated.

Repair before global route put 2,556 buffers on 1,365 nets; 50 pins were
over the slew limit at global route (run 028: 78).

Detailed route
--------------

| Iteration | 0 | 1 | 2 | 3 | 4 | 5 | 6 to 8 |
|---|---|---|---|---|---|---|---|
| Violations | 29,172 | 4,501 | 3,607 | 1,343 | 1,231 | 1,208 | 1,208, 1,202, 1,202 |
| Minutes | 29 | 24 | 12 | 8 | 2 | 1 | under 2 each |

After the second iteration 1,297 of the 3,607 markers stood within 0.1 um
of the cache's pin column (x 481.7 um), and the 1,202 left at the end all
do. The band and the closed layers did not help: the router still dropped
M5 vias onto the pins, on M5 inside the closed strip too. The slice's
flow places its macros with their origins on the M4 track grid (0.048 um),
which puts their M4 pins on the tracks; the top's cache stood on the row
grid, at y 36.18 um, so its pins lay 12 nm off the tracks, in run 028 as
here. Commit 231e145 puts the cache's origin on the track grid and takes
the band and the closed layers out again.

Sign-off run
------------

``signoff run signoff/depth_unit.toml --record`` at eight cores, every
check, took 65 minutes::

    PASS  lock, design, size, bench, coverage, placement, mutants, exceptions, constrained, sdc,
          corners, grid, macros, levels, goals
    ERROR rtl, structure, crossings, equiv, power
            yosys exited with 1: final.v:69974: ERROR: Cannot add cell `\collector/gclk_branch21427'
            because a signal with the same name was already created at final.v:43472
    OPEN  gatesim      11 of 12 items passed (the final netlist did not build, the same clash)
    FAIL  parasitics   317 of 54123 loaded nets have no or partial parasitics: collector/gclk_branch21427 ...
    OPEN  electrical   1 of 13 items passed
            slew/func/SS: 171 pins over; worst hold30726/Y 0.4678 ns (at most 0.32)
            capacitance/func/SS: 1 pins over; worst hold30726/Y 24.39 fF (at most 23.04)
    OPEN  slack        27 of 36 items passed
            setup/func/SS: -0.26213 ns, spill/flush/stage_column[4][1] to spill/data_fifo/entries[1][12];
              2123 of 21659 endpoints miss
            output_setup/func/SS: -0.02252 ns, gclk_reset_synchronizer/second_stage to quad_ready
            hold/func/FF: -0.016875 ns, spill/load/load_data[54] to collector/write_pointer[12]/SI;
              89 of 21550 endpoints miss
    FAIL  clocks       22 of 23 items passed (only its pending row, which held nothing)
    OPEN  ir           (not run: power gave no figure)
    OPEN  lvs          6 shorts, five at the cache's pins, one of VDD to flush_select_0/net30089
    OPEN  routing      4 of 17 items passed; 72 shorts
    OPEN  drc          3 of 10 items passed (456 of 2,277 windows)
            M4.AUX.3 35, M4.S.1 66, M5.S.2 2, M6.AUX.3 4, M6.S.1 2, V4.S.1-2-3 54, V5.S.1-2-3 9,
            all at the cache's pins but two M6.AUX.3 at slice_0's north-east corner (165.2, 117.1 um)
    FAIL  record       (only its pending row; 15 figures were written to runs/signoff.csv)
    SIGNOFF FAIL depth_unit (not signed off): 15 passed; failed: equiv, rtl, structure, crossings,
      power, parasitics, clocks, record; open: gatesim, routing, ir, drc, lvs, slack, electrical

This is the top's first run of ``drc``: outside the cache's pins it found
only the two M6 markers at slice_0's corner, where the router also left
a short of VDD to a signal net, in the windows that the deck drew.
``clocks`` passes in full: port skew 43.8 ps at SS against 47.2 ps, clock
pin slew 45.0 ps at TT against 60 ps.

The clock tree script gave a branch buffer and a net the same name, since
insert_buffer numbers instances and nets from separate counters. Yosys
refuses a netlist with a cell and a wire of one name, so every check that
reads the final netlist stopped, and the extraction lost those nets' wires.
Commit 174351e gives the tree's nets a suffix of their own.

Figures recorded: setup -262.1 ps, hold -16.9 ps, 7,577.4 um2 of the
top's own cells, 1.24 m of wire, 44,225 timed endpoints.

Supplies fed at bumps
---------------------

Sign-off had fed the top's supplies at the M9 straps' ends on the north
and south edges. The integration notes now give a bump array on the M9
straps (a bump every 50 um per rail, the rails' arrays offset by half a
pitch, eight points under each 16 um pad), and sign-off takes its points
from ``signoff/depth_unit.feed.toml``, written by
``scripts/power/feed_points.py``. ``signoff run --only ir`` on run 028's
layout with those points::

    drop/VDD: 2.2201 % (at most 2), 15.5 mV at slice_7 (598.968, 259.557)
    drop/VSS: 2.13 %

(6.87% and 6.84% from the straps' ends.) The largest drops are at the
slices' own nodes, 13.1 to 15.5 mV, while the channel cells beside them
drop at most 4 mV, and the slices whose centre lies 4.8 um from an M7
column drop 13.1 to 13.8 mV against 15.3 to 15.5 mV at 7 um. This fits
an analysis that charges a slice's current to the middle of each of its
M6 pins. An exploratory analyze_power_grid run on the floorplan database
(macros' power alone, the same feed points and layer resistances, not
part of the flow) gave 2.22% as sign-off did, and 1.29% on VDD and 1.32%
on VSS with M7 columns of the slices' own at the same 20 um pitch, one
pair on each slice's centre line (eafa79d). That grid has not been routed.

On run 028's netlist, with the constant AXI bits listed and the shift-mode
reset entry removed, ``--only structure,crossings`` passed both checks
(bd481b1).

Own checks on the final views
-----------------------------

The scan shift of the top could not compile the netlist written from the
database, for the same name clash::

    build/checks/scan_unit/6_final.v:1952646: error: 'gclk_branch21993' has already been declared in this scope.
    FAIL scan shift: the netlist does not compile
