040 unit: a clock gate for each column's registers
==================================================

Run 038's second global route put the quad distributor's column copies
up to 905.4 ps on ``gclk``, against a strip mean of 741.5 ps, and its
worst hold paths ended there. The four copies of each bit share one
enable, so synthesis gave them one clock gate, and the tree builder laid
that gate's tree along the strip from the first column to the last.

The tree stage (e84d3a7) now clones, before the tree is built, every
clock gate whose registers spread over more than 100 um and more than one
column: the gate keeps the column with most of its registers, and each
further column gets a clone with the same clock, enable and test enable,
placed among that column's registers. It made four clones::

    Clock gates: 4 clones for registers under further columns
    Routed clock: strip registers 701.3 to 739.2 ps, mean 716.7 ps; slice registers 693.1 to 713.1 ps
    Routed clock: groups and slices 723.9 to 739.6 ps on estimates corrected by the route
    Clock tree: 5523 hold buffers for 10305 flip-flops

The run was built in a folder of its own from run 038's placed database
(same RTL and placement). At the route stage's global route, at SS:

=============================  ======================  ======================  ======================
figure                         run 034                 run 038 (second)        run 040
=============================  ======================  ======================  ======================
worst setup                    -180.1 ps               -168.6 ps               -133.1 ps
total negative slack           -151,583.1 ps           -23,343.5 ps            -20,984.6 ps
worst hold                     -29.2 ps                -71.6 ps                -20.6 ps
slew violations                138                     111                     56
slice inputs over 150 ps       not measured            21 of 3,440             21 of 3,440
slice registers (late)         797 to 857 ps           753.5 to 785.4 ps       743.2 to 754.4 ps
strip registers (late)         733.9 to 843.3 ps       728.3 to 905.4 ps       731.4 to 772.8 ps
=============================  ======================  ======================  ======================

The worst setup path now runs from ``spill/beat_fifo/read_binary[1]``
into ``spill/load/load_data[174]``: the load bus's four column copies take
the same D, so that net crosses the strip. Next come
``spill/flush/stage_column[4][0]`` into the data FIFO (-118.0 ps), as in
run 038. The worst hold paths (-20.6 ps) run from the data FIFO into the
flush columns' registers. The slice inputs over 150 ps are the quad bus's
at slices 0 and 3 (worst 281.9 ps at ``slice_0/quad_slot[1]``) and the
load bus's at the far row (worst 225.6 ps at ``slice_7/load_data[161]``).

Its detailed route, at ten threads, was in its first iteration when this
record was written (19,401 violations at 40%); it, the ECO and the
sign-off of this layout are not recorded here.
