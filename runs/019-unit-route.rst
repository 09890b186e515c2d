019 unit: global route and detailed route on the clock-tree views
==================================================================

The route stage ran on run 018's clock tree, with the slice's clock-tree
views. The global route is again free of overflow, and the slices' clock
pins now load their leaf buffers with 10.5 fF, but setup misses by about
the same amount as in run 017::

    M7             3885205        652670           16.80%             0 /  0 /  0
    Total         13943285       2150938           15.43%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1324209 um
    [INFO GRT-0303] Global routing runtime = 00:09:33
    Global route: worst slack -346.9 ps, total negative slack -80592.8 ps, worst hold slack -163.7 ps
    Global route: 147 slew and 0 capacitance violations

Where the time went
-------------------

On the routed wires the slices' clock pins spread over 231 ps, where the
clock tree's estimate had 504.9 to 507.0 ps::

    Global route clock: slice_0/gclk 628.1 ps
    Global route clock: slice_1/gclk 666.5 ps
    Global route clock: slice_2/gclk 733.7 ps
    Global route clock: slice_3/gclk 763.0 ps
    Global route clock: slice_4/gclk 548.6 ps
    Global route clock: slice_5/gclk 688.7 ps
    Global route clock: slice_6/gclk 553.3 ps
    Global route clock: slice_7/gclk 779.3 ps
    Global route clock: strip registers 720.2 to 839.4 ps, mean 772.2 ps

Each side's branch buffer drives the four leaf buffers of its side through
one net that spans the column pair, from the near row's pins to the far
row's. The route guides give that net about 630 um on the east side, of
which some 370 um lie on M2 to M4, and the worst slew limits of the stage
are the leaf buffers' inputs:

.. list-table::
   :header-rows: 1

   * - Leaf buffer input
     - Slew at SS
   * - ``slice_7_clock_leaf/A``
     - 688.5 ps
   * - ``slice_3_clock_leaf/A``
     - 650.5 ps
   * - ``slice_2_clock_leaf/A``
     - 584.2 ps
   * - ``slice_5_clock_leaf/A``
     - 484.1 ps
   * - ``slice_1_clock_leaf/A``
     - 435.3 ps
   * - ``slice_0_clock_leaf/A``
     - 354.7 ps

The clock tree stage estimated every clock wire on M5, so it saw none of
this. The worst setup paths leave ``slice_7`` and ``slice_3``, the latest
slices: ``slice_7/scan_out[0]`` to the north pin ``scan_out[14]`` (-346.9
ps, 521.1 ps from the slice's clock pin to its output and five buffers of
89 to 160 ps each on the routed wire) and ``slice_7/result_valid`` into the
collector (-313.4 ps). The worst hold paths run from the spill engine's load
registers into ``slice_2`` (-163.7 ps). ``scan_enable`` misses its bound of
848.7 ps by 86.2 ps on its buffer tree to the collector.

Slice branch with a driver for each wire
----------------------------------------

In a copy of the clock tree stage, each branch buffer drives four buffers
beside it, and each of those drives the wire to one leaf. The same
placement, with the hold cells of run 018 (6,430 HB4xp67), routed globally
the same way (global route only, in ``build/unit/exp018/branch``):

.. list-table::
   :header-rows: 1

   * - Figure at global route, SS
     - One branch buffer (this run)
     - A driver for each wire
   * - Slices' clock pins
     - 548.6 to 779.3 ps
     - 538.4 to 601.8 ps
   * - Strip registers
     - 720.2 to 839.4 ps, mean 772.2 ps
     - 719.2 to 839.9 ps, mean 769.5 ps
   * - Worst setup slack
     - -346.9 ps
     - -238.3 ps
   * - Total negative slack
     - -80,592.8 ps
     - -39,087.2 ps
   * - Worst hold slack
     - -163.7 ps
     - -39.8 ps
   * - Slew violations
     - 147
     - 171

``flow/unit/cts.tcl`` now builds the branch so. The worst setup path is
still ``slice_7`` to ``scan_out[14]``; the next ones run inside the strip,
from ``spill/flush/stage_column[4][0]`` to the write FIFO's entries (-143.6
ps), on long nets whose placement buffers now see up to 476 ps of slew.
Those need repair on the routed wires, which the next point blocks.

Repair at global route
----------------------

``repair_timing`` at global route stopped before its first move, in the
incremental reroute, with the slice master marked CORE::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (882, 89) usage=65535 limit=3400

The gcell lies in the strip at about (503, 51) um. A usage of 65,535 is a
count that went below zero. Repair at global route is therefore left out of
``flow/unit/route.tcl`` for now, and the stage goes from the global route
to detailed routing with the clock tree's repair only, so that the misses of
the routed top can be read.

Detailed route
--------------

Detailed routing ends after 30 iterations (``-droute_end_iter``) and writes
its database whether or not it converged. Its first iteration is slow at
six threads, beside the slice's own detailed route::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 1916 violations.
        elapsed time = 00:04:16, memory = 9254.30 (MB).
        Completing 30% with 8924 violations.
        elapsed time = 00:17:35, memory = 14503.36 (MB).
        Completing 50% with 13089 violations.
        elapsed time = 00:35:40, memory = 15512.82 (MB).
        Completing 60% with 14550 violations.
        elapsed time = 00:42:20, memory = 16095.64 (MB).

The detailed route ended unfinished in its first iteration, 60% through
and about 45 minutes in, when the session that had started it closed. No
routed top, fill, GDS, extracted timing or sign-off exists from this run.
Its global-route timing was far from met in any case, so the next pass
starts again from the clock tree with the branch fix below.

Open points
-----------

- The slices' clock pins still spread over 63 ps on the routed wires, and
  the balance is made on the M5 estimate, which put them about 45 to 110 ps
  early.
  The branch nets may need to be held to M6 and M7, and the balance done on
  the global route's parasitics.
- Incremental repair at global route with the slices marked CORE (GRT-0229).
- The far row's scan outputs leave at the slices' south edge and reach the
  north pins over or around their own slice, behind placement's buffers;
  they need buffering on the routed wire.
