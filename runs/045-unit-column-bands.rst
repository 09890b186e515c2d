045 unit: column bands for the registers that drive each column (failed at global route)
=========================================================================================

Why
---

Run 043's worst setup paths after detailed route run from the quad bus's
and the load bus's column copies into the far row (``slice_7``,
``slice_4``). The copies exist so that each can stand below its own
column, but placement did not put them there. Their places on run 043's
routed database (a scratch script over ``build/unit/5_2_route.odb``),
x of the quartiles, in um:

=============================  ===========  ===========  ===========  ===========
copy, column (its x range)     0 (5-166)    1 (176-337)  2 (347-508)  3 (518-680)
=============================  ===========  ===========  ===========  ===========
``distributor/slice_coverage``  133-154     206-209      370-375      371-375
``distributor/slice_depth``     133-172     207-213      376-380      375-380
``spill/load/load_data``        188-228     235-248      405-420      405-422
=============================  ===========  ===========  ===========  ===========

Column 3's copies stood below column 2, about 150 um west of their
column, held by the logic that feeds them: a copy's input net and its
output net share the distance, and the wire length is the same wherever
the copy stands between them, but the output side has only what the
slice's input leaves of the cycle. The worst path (-133.1 ps, func, SS)
was ``distributor/slice_coverage[63]`` at x = 378 um to
``slice_7/quad_coverage[15]`` at x = 555 um, through four buffers and
498 ps of wire and buffers, where the slice's pin left 365 ps after the
flop's clock-to-output.

What changed
------------

``runs/045-unit-column-bands.patch`` (against 7d75ad3, kept out of the
flow): the floorplan traces every slice input back through inverters and
buffers to its flip-flop, and puts each flip-flop that drives only one
column's slices (1,680 of them, with their inverters: 840 cells a column;
8 drive more than one column and stay in the strip) into a placement
region along the strip's north edge below that column, 6.48 um tall and
as wide as the slice. The strip's region becomes the strip less the four
bands.

A first attempt created the bands before the strip's region. Timing-driven
placement put all 9,886 buffers of its first repair into the first region,
a band of 1,044 um2 ("new target density: 1.4519627"), and the wire length
went from 0.96e6 to 2.70e6 (+153%) at its tenth iteration; it was stopped.
With ``-keep_resize_below_overflow 0`` instead (the resizer's buffers not
kept), the repair after placement chained buffers on the high-fanout nets
(``flush_select_0/chosen`` through 30 buffers in series) and the placed top
read -2,749.4 ps; dropped. With the strip's region created first, as in
the patch, the buffers join the strip's region (+16.1%, target density
0.619, as run 043's +15.2% and 0.620).

Results
-------

The copies now stand below their columns (on the placed database): column
3's ``slice_coverage`` at x = 519 to 537 um, its ``load_data`` at 519 to
597 um, column 0's at 38 to 56 um and 64 to 163 um.

=========================================  ==================  ==================
SS, the flow's constraints                 run 043 (0a54fbc)   run 045
=========================================  ==================  ==================
placed, worst (path delay group)           -6.8 ps             -105.1 ps
placed, worst in the gclk group            +36.0 ps            +23.2 ps
tree stage, before its repair              -60.4 ps, -67.4     -298.3 ps, -113.2
                                           hold                hold
tree stage, hold buffers                   5,989               6,588
tree stage, strip registers (late)         721.7 to 799.9 ps   679.9 to 807.0 ps
congestion route of the placed top         17                  45
(overflow, ``flow/unit/congestion.tcl``)
its wire length                            1,401,980 um        1,479,878 um
its worst slack                            -148.1 ps           -215.4 ps
=========================================  ==================  ==================

The placed figures are with ideal clocks, and run 043's +36.0 ps in the
gclk group was -133.1 ps after detailed route, so the placement does not
show the far row's wires. The path delay group is the flow's bound on
``scan_enable`` (-105.1 ps into ``flush_select_2/column_word`` SE pins).

The route stage's first global route (the clock rule on, before its
repair) did not finish: after pin access it ran 1 hour 40 minutes, with
the clock rule taken off one clock net to reduce congestion (GRT-0273 on
``clknet_0_collector/_3364_``), and was stopped. The congestion route of
the placed top shows where: 28 of its 37 overflowing spots lie between
x = 400 and 450 um and y = 50 and 75 um, at the top of the strip below
column 2, where column 2's band meets the cluster of the spill engine's
logic at the strip's centre (runs/044). Each band also takes the
copies' input buses (412 bits a column) from the distributor and the
load stage at the centre along the strip's north edge, where the slices'
own pins come down, and the wire length grew by 5.6%.

Not kept. What it shows: the copies can be held below their columns, but
not by a band at the strip's north edge over the centre's cluster. The
next attempt needs the centre relieved first (the spill engine's pins and
mapping cache apart, runs/044) or column 2's band placed beside the
cluster rather than over it. The run used about 2 hours of cores at four
to six threads beside run 043's ECO.
