034 unit: the slices' timing views carry an input slew
=====================================================

Why flat timing missed by 329 ps where sign-off read 122
--------------------------------------------------------

Flat timing of run 033 failed by -329.3 ps at SS, from
``spill/load/load_data[16]`` into ``slice_4/memory/load_request_data[16]``.
Sign-off's timing of the same layout, on the slice's views, read -32.7 ps
at the pin ``slice_4/load_data[16]``. The flat path shows where the time
went::

     73.4 1143.4 v place14649/Y (BUFx6f_ASAP7_75t_SL)
    677.2 1820.6 v slice_4/hold6211/Y (HB4xp67_ASAP7_75t_R)     a hold buffer behind the slice's pin
     41.7 1862.4 v slice_4/input5207/Y (BUFx2_ASAP7_75t_L)

The slice's timing views come from ``write_timing_model``, which gives
each input scalar setup and hold checks taken at the input slew of the
constraints. The views are written without a driving cell (so that the
clock driver is not counted into every arc), so that slew was 0 ps, and
the views held at any slew. They also had no ``max_transition`` on their
inputs, so neither the top's repair nor sign-off's slew check looked at
the slices' pins. A probe of run 033's final database at SS (top
extraction, the slice's final views) read the slew at each of the 3,424
slice inputs other than the clock::

    slew (ps)   0-99  100-149  150-199  200-299  300-399  400-499  500-1019
    pins         240     753      438      1002      577      277       137

    1019.4 slice_7/load_data[176]
     914.7 slice_7/scan_enable
     903.3 slice_4/load_data[16]
     900.4 slice_3/load_data[176]

The worst net, ``place14649`` to ``slice_0`` and ``slice_4``, runs about
150 um west along the strip and 130 um north over ``slice_0``: 295 ps of
wire delay and 888 ps of slew at ``slice_4/load_data[16]``.

Views written at 150 ps (commit 839148e)
-----------------------------------------

Written with ``set_input_transition -max 150`` and ``-min 0`` on every
input but the clock, the slice's SS view moved every input's setup check
later by 15.9 to 55.7 ps (55.4 ps on average, the hold buffers' delay at
150 ps) and left every hold check as it was. Each input then carries
``max_transition : 150.0``. Run 033's final database on such a view at SS
read 2,786 slew violations and a worst setup slack of -172.4 ps (-83.7 ps
at ``slice_4/load_data[16]``, which still sees 888 ps of slew there).

The top rebuilt on these views
------------------------------

The top's flow ran again from its floorplan on the slice's clock-tree
views written this way, in a build folder of its own (the slice's
databases of run 027 copied in), with the mapping cache's grid of commit
232b793. Stage figures at SS:

======================  ====================  ===================
stage                    run 030 (old views)   run 034
======================  ====================  ===================
placed                   +37.7 ps              -24.5 ps, 3 slew violations (``flush_valid`` of slices 5 to 7)
tree repaired            +2.7 ps, hold +4.4    -0.6 ps, hold -11.7
repaired on M2           -69.5 ps              -139.0 ps, then -66.2 ps after a second pass
global route             -176.0 ps             -180.1 ps
total negative slack     -41,466.9 ps          -151,583.1 ps
global route slew        287 violations        138 violations
global route hold        -23.5 ps              -29.2 ps
======================  ====================  ===================

Placement's slew repair added 4,420 more buffers than run 030's to meet
the slices' limit. In the route stage the slew repair on M2 estimates
then added 5,438 buffers in 2,980 nets (run 030: 2,548 in 1,363), and
after setup and hold repair the worst slack on M2 estimates was -14.8 ps.
The legalizer then moved those buffers off the slices, which lengthened
the wires by 9% (run 030: 3%) and took the worst slack to -139.0 ps; a
global route from there read -231.2 ps. Commit 22dfe40 adds a second setup
and hold repair on the legalized places (581 buffers removed, 511 added,
1,609 cells sized up, 88 hold buffers; -139.0 to -63.2 ps), and global
route then read -180.1 ps.

The total negative slack is larger because each of the 3,424 slice inputs
now has its setup check 55 ps later than before; it counts what the old
views hid. The worst path at global route lies inside the strip, from
``spill/flush/stage_column[4][0]`` to ``spill/data_fifo/entries[6][70]``:
the launching register's clock came through the free registers' H-tree at
812.4 ps, the capturing one's through a clock gate at 672.7 ps (strip
registers 733.9 to 843.3 ps at global route, 698.8 to 740.0 ps after the
tree stage).
