046 unit: the strip's centre relieved, bands for the outer columns, the slices' margins blocked
==============================================================================================

Run 043's layout left three faults whose cause lies in the floorplan
(runs/043, runs/044, runs/045):

- all 6 router markers and the one short lay in the 1.08 um between a
  slice's outline and its abstract's M1 to M6 obstruction, where the
  top's router ran wires against the slice's own straps;
- the strip's centre held most of the top's cells at 70 to 78% of the
  area between x = 300 and 475 um, and most of the detailed route's
  violations lay there;
- column 3's copies of the quad and load buses stood below column 2,
  about 150 um west of their column, and its far-row paths were the worst
  setup paths.

Cells of the placed top by unit (run 043's ``3_3_place.def``, x in um):
``spill/beat_fifo`` 6,275 cells at x = 346 to 409 and
``spill/data_fifo`` 6,208 at x = 397 to 466, each over the AXI data pins
that it serves (``axi_rdata`` at 354 to 403 um, ``axi_wdata`` at 415 to
464 um, every fourth track). The two FIFOs follow their bits, so the
centre's cluster is set by the width of those two pin rows.

What changed
------------

In ``flow/unit/floorplan.tcl`` and ``flow/unit/settings.tcl``:

1. Each slice's margin (its outline less its abstract's obstruction: 1.08
   um at the west and east edges and along the north edge) gets a routing
   blockage on every layer that the abstract obstructs, M1 to M6: 144
   blockages.
2. ``axi_rdata``, ``axi_wdata`` and ``axi_wstrb`` stand every eighth
   track (0.384 um) in place of every fourth. The south pins now reach
   from 306.8 to 575.9 um (were 306.8 to 471.4 um), still one group in
   the specification's order, and the mapping cache, 20 um east of the
   last pin, moved from x = 481.7 to 581.5 um. The floorplan check passes
   (pin order, bus order, spacing, edges).
3. Bands along the strip's north edge for the registers that drive one
   column's slices (runs/045), for columns 0 and 3 only
   (``column_bands``): 840 cells in each band.
4. The rows between the die's west and east edges and the slices beside
   them (2 um wide, above the strip) are removed: 1,788 rows.

Items 1 to 3 went in first (046a, with all four bands), then without
bands (046b, in a folder of its own), then with bands for columns 0 and
3 (046c); item 4 came from 046c's route stage (046d).

Placement and the congestion route of the placed top
----------------------------------------------------

SS, the flow's constraints, ideal clocks (``make unit-congestion``, a
global route with 10 congestion iterations and overflow allowed):

==============================  ============  ===========  ===========  ===========
                                043           046a         046b         046c, 046d
==============================  ============  ===========  ===========  ===========
bands                           none          columns 0-3  none         columns 0, 3
placed, gclk group              +36.0 ps      +20.9 ps     -10.4 ps     +36.8 ps
placed, path delay group        -6.8 ps       -39.7 ps     +21.0 ps     -65.0 ps
congestion route overflow       17            42           27           41
of it, in the strip             (not kept)    2            0            0
wire length                     1,401,980 um  1,515,697    1,456,467    1,467,948
==============================  ============  ===========  ===========  ===========

The path delay group is the flow's bound on ``scan_enable`` into the
scan flops' SE pins (here the data FIFO's, now spread to the east).
All of 046b's and 046c's overflow, and all but 2 of 046a's, lies in
single gcells over a slice's edge on M6, where the slice leaves no
horizontal capacity (capacity 0, usage 1 or 2): nets of far-row
repeaters, whose two ends stand a micron or so apart in x, took their
jog over the slice. The flow's own global route, with more iterations,
cleared such spots in 043 and 046b. 046a's two strip spots lie at x =
406 to 414 um, y = 62 to 63 um, below column 2's band, as in run 045.

Where the quad and load buses' copies stand (x of the quartiles, in um;
a scratch script over each placed database):

===========================  ===========  ===========  ===========  ===========
copy, column (x range)       0 (5-166)    1 (176-337)  2 (347-508)  3 (518-680)
===========================  ===========  ===========  ===========  ===========
046b ``slice_coverage``      128-137      204-209      373-377      373-377
046b ``load_data``           191-231      235-248      406-420      407-428
046c ``slice_coverage``      40-42        201-205      377-379      530-537
046c ``load_data``           86-112       235-249      406-419      566-587
===========================  ===========  ===========  ===========  ===========

Without bands, column 3's copies again stand below column 2, and column
0's load copy east of its column. With bands for the outer columns only,
every copy stands below its own column.

Tree stage
----------

=================================  ===============  ===============  ===============
SS                                 043              046b             046c
=================================  ===============  ===============  ===============
stage time                         -                980 s            1,114 s
before its repair                  -60.4 ps,        -80.9 ps,        -635.6 ps,
                                   -67.4 hold       -92.2 hold       -88.3 hold
hold buffers                       5,989            6,354            5,741
strip registers                    721.7-799.9 ps   706.2-795.2 ps   712.9-831.6 ps
slices' registers                  730.4-766.0 ps   730.3-797.5 ps   729.9-797.4 ps
after its repair                   -0.6 ps, +4.5    -0.4 ps, +4.7    +1.7 ps, +4.2
=================================  ===============  ===============  ===============

046a's tree stage did not finish: its global route of the tree (the
measure of the routed clock, with the clock rule) ran over an hour,
in the router's maze stage (a stack trace of the process), and was
stopped. 046b's took about 3 minutes and 046c's about 8.

Route stage (global route and repair)
-------------------------------------

=====================================  ===============  ===============  ===============  ===============
SS and FF, the flow's constraints      043              046b             046c             046d
=====================================  ===============  ===============  ===============  ===============
repaired, on estimates                 -71.9 ps, +5.0   -49.6 ps, +1.0   -35.0 ps, +5.0   -35.0 ps, +5.0
global route overflow                  0                0                34 (failed)      0
global route, setup                    -153.6 ps        -184.3 ps        -                -157.0 ps
its total negative slack               -48,221.3 ps     -13,350.0 ps     -                -10,328.7 ps
global route, hold                     -34.0 ps         -93.2 ps         -                -56.6 ps
slew violations                        705              1,077            -                652
slices' clock pins                     596.3-661.8 ps   657.2-705.0 ps   -                626.4-649.3 ps
strip registers                        816.7-953.9 ps   773.2-946.3 ps   -                775.6-912.6 ps
hold buffers                           7,056            7,456            -                7,124
wire length                            -                -                -                1,685,423 um
stage time                             -                1,663 s          about 2,100 s    2,253 s
=====================================  ===============  ===============  ===============  ===============

046b routes, but worse than 043: its slices' clock pins came 50 to 80
ps later at the final global route than at the route stage's first
(624.7 to 667.8 ps), so the strip's registers launched into the slices
early and hold failed by 93.2 ps (``collector/slice_result_credit[2]``
into ``slice_2``).

046c's final global route stopped with GRT-0116: 33 of its 34 overflowing
gcells lie on M6 at x = 5.7 to 7.4 um, y = 106 to 156 um, over
``slice_0``'s west edge. The route stage's repair had put repeaters of
the far row's buses into the 2 um of rows between the die's west edge
and ``slice_0``, which can reach their wires over the near row only
along that channel. Item 4 removes those rows.

046d
----

With those rows gone, the placement and the tree stage gave 046c's
figures exactly (placed -65.0 ps and +36.8 ps; tree stage +1.7 ps and
+4.2 ps, 5,741 hold buffers), and the route stage's final global route
needed 27 of its 50 extra iterations and ended with no overflow.
Against run 043's global route: the same worst setup (-157.0 ps against
-153.6 ps), a fifth of its total negative slack, 53 fewer slew
violations, the slices' clock pins within 22.9 ps of each other (65.5
ps in 043) and the strip's registers within 137.0 ps (137.2 ps), but
hold 22.6 ps worse.

The worst setup path now lies inside the collector,
``collector/count[18]`` into ``collector/result_tag[9]`` (-157.0 ps):
the launching flop's clock arrives at 856.9 ps through four branch
delay buffers, the capturing flop's, behind a clock gate, at 726.9 ps,
so the strip's own skew takes 130 ps of the path. The worst hold path
(-56.6 ps at FF) runs from ``flush_select_1/column_word[249]`` (479.1
ps) into ``spill/load/load_data[512]`` (574.2 ps). Both are the strip's
clock, the class that the branch chains set against the slices' arrival
and that moves between global routes (runs/043).

The floorplan is kept: the margins' blockages, the wider AXI data pins,
the outer columns' bands and the side rows are in the flow, and 046d's
route-stage database (``5_1_grt.odb``) is the next detailed route's
start. Its detailed route did not run: it takes about 4.5 hours at 14
threads (run 043), and run 047's ECO route held 26 GB of the machine's
48 GB, too little for both. After the run the floorplan script skips a
margin that holds one of the slice's signal pins (the planned outline's
abstract has its pins in its south margin); on the slice's own abstract
it writes the same floorplan database, byte for byte.

The runs used about 5 hours of cores at four threads each, beside run
047.

046e: delay chains of up to eight buffers
-----------------------------------------

The tree stage's correction by the routed clock left 046d's groups
spread over 770.0 to 904.7 ps, since a branch's delay chain stopped at
four buffers and the early groups already had four. ``flow/unit/cts.tcl``
now allows eight (``branch_chain_length``). On 046d's placement, in a
folder of its own, run at the end of the session:

=====================================  ===============  ===============
SS and FF, the flow's constraints      046d             046e
=====================================  ===============  ===============
groups after the routed correction     770.0-904.7 ps   860.1-877.8 ps
tree stage, hold buffers               5,741            6,325
route stage's first route, strip       755.6-967.1 ps   828.1-915.8 ps
registers
repaired, on estimates                 -35.0 ps, +5.0   -52.1 ps, +5.0
global route overflow                  0                0
global route, setup                    -157.0 ps        -98.6 ps
its total negative slack               -10,328.7 ps     -3,452.8 ps
global route, hold                     -56.6 ps         -38.2 ps
slew violations                        652              408
slices' clock pins                     626.4-649.3 ps   624.9-653.2 ps
strip registers                        775.6-912.6 ps   839.6-931.2 ps
hold buffers                           7,124            7,559
wire length                            1,685,423 um     1,636,288 um
stage time (tree, route)               1,416 s, 2,253   1,396 s, 1,851
=====================================  ===============  ===============

The change is kept, and 046e's route-stage database replaces 046d's as
the next detailed route's start. Its worst paths and its detailed route
were not looked at in this session.
