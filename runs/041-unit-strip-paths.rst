041 unit: the load stage and the flush columns' choice flops
============================================================

Run 040's global route left two structures in the strip at the bottom of
the list: the beat FIFO's read pointer through its 256-bit read
multiplexer into the load bus's four column copies (-133.1 ps), and the
flush column select, which fanned out to all 1,024 column bits before
the word went into the W crossing (-118.0 ps). Both cross the strip in
one cycle, so the RTL changed (1ef4aa7, c673296, merged in 0a54fbc):

- The load word is registered once beside the beat crossing, and the
  column copies take it from there. A load reaches the slices one cycle
  later and finishes one cycle later.
- Each flush column registers whether it is chosen, on the same edge and
  from the same source as the old select, and sends zeros otherwise, so
  the word into the W crossing is the OR of the four columns. A k-induction
  proof (``make flush-select-proof``) shows the word equal to the old
  multiplexer's.

The bench, mutants (30 of 30 and 20 of 20 at both levels), coverage
and the four-state check pass on the new RTL. The top was then built from
synthesis on the slice's clock-tree views at 0a54fbc (the flow as in run
040), in build folder ``build``.

Cells
-----

=============================  ======================  ======================
stage                          run 040                 run 041
=============================  ======================  ======================
synthesized                    37,622 (10,305 flops)   36,589 (10,581 flops)
placed                         46,082                  45,533
after the tree stage           54,243                  54,548
after the route stage          57,971                  58,150
hold buffers after the tree    5,523                   5,685
=============================  ======================  ======================

The counts are the detailed placer's, taps left out.

Global route
------------

At the route stage's global route, at SS::

    Global route: worst slack -89.6 ps, total negative slack -3341.2 ps, worst hold slack -49.2 ps
    Global route: 615 slew and 0 capacitance violations
    Global route clock: strip registers 753.2 to 841.9 ps, mean 780.0 ps

=============================  ======================  ======================
figure                         run 040                 run 041
=============================  ======================  ======================
worst setup                    -133.1 ps               -89.6 ps
total negative slack           -20,984.6 ps            -3,341.2 ps
worst hold                     -20.6 ps                -49.2 ps
slew violations                56                      615
slice inputs over 150 ps       21 of 3,440             22 of 3,440
slice clock pins (late)        505.8 to 517.0 ps       543.3 to 560.6 ps
strip registers (late)         731.4 to 772.8 ps       753.2 to 841.9 ps
overflow                       0                       0
=============================  ======================  ======================

Both old paths are gone from the list. The worst setup paths now are:

- the enable of a clock gate clone under another column
  (``distributor/head[152]`` to ``distributor/_3434__column1``,
  -89.6 ps): the clone sits among its column's registers, so the enable
  crosses the strip, and the gate is clocked earlier than the registers;
- the mapping cache's read data into ``registers/miss_count`` (-68.7 ps);
- the distributor's quad bus into ``slice_7`` (-67.4 ps).

The slew violations are new. 174 of the 615 are at the load copies'
inputs and 22 at the reset distributor's scan bypass, whose input net
(one NAND2x2, 12 loads from x = 258 to 430 um) has 75.8 fF of wire and
659 ps of slew. A probe of the global route (the route stage's own
commands, then ``report_net``) shows that these nets take detours that the
placement estimate, on which the route stage repairs, does not see: a
load copy's input net of three pins within 76 um carries 43.3 fF of
wire. The global route's congestion report lists 118 spots of horizontal
overflow, 77 of them between x = 300 and 450 um, at the strip's centre,
where every column's buses meet; the router cleared them by detours
(0 overflow at the end). The strip's
registers also came out 22 to 69 ps later than in run 040, the latest
being the flush columns' new choice flops and word registers
(``flush_select_0/column_word``, 841.9 ps). The worst hold paths (-49.2 ps)
are scan paths from ``spill/load/load_data`` into
``flush_select_0/column_word``.

Detailed route
--------------

The detailed route ran at 14 threads (``UNIT_DETAIL_THREADS=14``). It
leaves the rectangle-only markers::

    [INFO DRT-0199]   Number of violations = 53116.    (iteration 0, 49 minutes)
    [INFO DRT-0199]   Number of violations = 10456.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 8422.     (iteration 2, 59 minutes)
    [INFO DRT-0199]   Number of violations = 2952.     (iteration 3)

=====================  ===========  ===========  ===========  ===========
violations             iteration 0  iteration 1  iteration 2  iteration 3
=====================  ===========  ===========  ===========  ===========
rectangle-only, M4     3,205        2,195        2,149        1,435
rectangle-only, M5     2,127        1,242        1,100        916
shorts, all layers     12,557       963          625          55
all                    53,116       10,456       8,422        2,952
=====================  ===========  ===========  ===========  ===========

Run 034, without the clock rule, went from 28,814 to 4,684 and 3,204 in
the same iterations and ended at 19. Here the rectangle-only markers on
M4 and M5, the layers where the clock nets carry double width, fall
slowest and make up 80% of what is left after iteration 3. The kit's technology LEF allows
only some widths on these layers (LEF58_WIDTHTABLE 0.024, 0.12, 0.216 um
and up on M4 and M5; 0.032, 0.16 um and up on M6 and M7), and the rule's
double width (0.048 um on M4 and M5, 0.064 um on M6 and M7) is none of
them; every routing layer is also rectangle-only. So the clock rule as
built cannot route clean on this kit, and run 038's first attempt (the
rule on every layer, 102,396 markers) fits the same cause. The rule at
the layers' own width with double spacing is legal, but run 042 showed
that the route stage, which repairs on the tree stage's M5 estimate of
the clock, then works against a clock about 100 ps later than the one
that the route gives. That estimate must come from the routed clock
before the rule's width can be dropped.

The route was left running past this record, so its end and the ECO on
it are not recorded here.
