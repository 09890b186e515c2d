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

Detailed route, ECO and sign-off
--------------------------------

Detailed route at six threads, beside run 035's, took 2 hours 6 minutes
and stopped after its last iteration with 19 violations left (28,814
after iteration 0, 4,684, 3,204, 173, 61, then 48, 41, 30 and 19 in the
guide-tile iterations), all in one spot at the south-west corner of
``slice_2`` (348.2 to 348.5, 71.3 to 72.9 um). The ECO stage then swapped
7,810 cells faster for setup and 124 slower for hold (eight sessions)::

    Before setup round 1: worst slack -201.9 ps, total negative slack -229503.2 ps, worst hold slack -26.8 ps, 344 slew and 0 load violations
    Swapped: worst slack -79.3 ps, total negative slack -1659.4 ps, worst hold slack -16.2 ps, 311 slew and 0 load violations

``signoff run signoff/depth_unit.toml --record`` at six cores, with the
pending rows of run 033, took 74 minutes::

    SIGNOFF FAIL depth_unit (not signed off): 22 passed; failed: routing, ir, drc, lvs, clocks;
      open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

    fail setup/func/SS: -79.3 ps, gclk_reset_synchronizer/second_stage/QN to slice_7/load_valid; 95 of 21659 endpoints miss
    fail hold/func/FF: -16.2 ps, distributor/slice_depth[22]/QN to slice_1/quad_depth[22]; 87 endpoints
      (TT -8.3 ps on 73, SS -5.3 ps on 2; the same in shift)
    fail slew/func/SS: 290 pins over; worst slice_1/quad_depth_dy[0] 370.1 ps (at most 150)   (TT 158, FF 165)
    fail pending/*: nothing fails under the pending row depth_unit:ir: remove the row
    fail shorts: 3 shorts, all at slice_2's south-west corner, where routing lists 19 markers and drc 2 (M4.S.2)
    fail port_skew/func/SS/gclk: 59.1 ps (at most 47.15), spill/flush/read_valid[2]/CLK at 744.9 ps, mean 685.7 ps (TT 54.0, FF 51.6)
    fail slew/func/TT: 125.0 ps (at most 60) at spill/flush/read_valid[2]/CLK; 19 of 9,057 clock pins over

The IR drop passed: VDD 1.29% (9.0 mV, now at ``slice_4``, not at the
mapping cache). Flat timing and the other own checks on this run's
sign-off netlists and parasitics::

    FAIL flat setup func SS: -58.3 ps, gclk_reset_synchronizer/second_stage$_DFF_P_/QN to slice_5/memory/_14677_/ENA
    FAIL flat hold func FF: -24.9 ps, distributor/slice_depth[22]$_DFFE_PP_/QN to slice_1/queue/entries[3][112]$_DFFE_PP_/D
    FAIL top to slice skew func SS: -132.8 ps (at most 30) over 5792 slice pins, slice_1/update/result_tag[8] to collector/entry[232]
    IR DROP SPLIT PASS: VDD 0.344% + 1.292% = 1.636%, VSS 0.357% + 1.320% = 1.677%
    CELL SHARES PASS depth_unit: SLVT 11259 of 58729 cells, 19.2% (limit 35%); FA, HA, SLVT XOR/XNOR 0.32%
    TOP CHANNELS PASS: 9.94 9.94 9.94 11.61 um
    PASS scan shift: 24 chains, 24457 flops on them, 256 bits each; PASS scan exit: none of 15514 samples unknown

Against run 033, flat setup went from -329.3 ps to -58.3 ps and sign-off's
setup from -121.5 ps to -79.3 ps, now on the same kind of path (the reset
synchronizer's output into the slices' clock gates and load inputs), and
the VDD drop from 2.13% to 1.29%. Hold got worse (-10.3 to -16.2 ps in
sign-off, -24.9 ps flat, now on the distributor's quad bus into slice_1's
inputs), and so did the top to slice skew (-91.2 to -132.8 ps). The
routing hotspot, the three shorts and the one late clock pin are new.
Flat timing's hold figure is 8.7 ps worse than sign-off's on the views;
the cause was not looked into.
