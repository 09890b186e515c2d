015 unit: M7 over the slices at global route
============================================

Run 007's global route of the placed top overflowed by 220,303 over the near
row, where the far row's buses should cross on M7. The congestion report
gave those gcells no vertical capacity at all, so M7 counted as blocked over
the slices although the abstract has no M7 shape and the power grid's M7
columns leave most of the layer free.

Probe
-----

A probe top of 220 x 200 um holds one slice from the abstract at (20, 40) um
and 24 nets from buffers north of it to buffers south of it, five seconds
a run. The global router's
resource report gives M7 1,205,050 with nothing over the slice and 698,414
with all of M7 over the slice blocked. Power pins, threshold-voltage layers
and the power grid were ruled out one by one:

.. list-table::
   :header-rows: 1

   * - Slice in the probe
     - Routing layers
     - Resources of the layer above the top obstruction
     - Share of it blocked over the slice
   * - abstract as written (M1 to M6 obstructed)
     - M2 to M7
     - M7 698,414
     - 100%, nets go round the slice
   * - the same, without power pins or threshold-voltage layers
     - M2 to M7
     - M7 698,414
     - 100%
   * - abstract as written
     - M2 to M8
     - M7 925,774
     - 55%, nets cross on M7
   * - M1 to M5 obstructed, no power pins
     - M2 to M7
     - M6 927,166, M7 1,205,050
     - 50% of M6, none of M7
   * - M1 to M4 obstructed
     - M2 to M5
     - M5 931,475
     - 100%
   * - M1 to M6 obstructed over the west half only
     - M2 to M7
     - M7 952,242
     - 100% over that half, none elsewhere
   * - no obstruction in the abstract, M1 to M6 blocked by obstructions of
       the top block
     - M2 to M7
     - M7 1,205,050
     - none
   * - abstract as written, master marked CORE, COVER or RING
     - M2 to M7
     - M7 1,205,050
     - none
   * - abstract as written, master marked BLOCK_BLACKBOX
     - M2 to M7
     - M7 698,414
     - 100%

So the global router blocks the routing layer right above the highest
obstruction of a block master (class BLOCK): all of it when that layer is
the top routing layer, about half otherwise. It does not do so for
obstructions of other masters or of the top block. The slice abstract
obstructs M1 to M6 and the top routes up to M7, so M7 over all eight slices
had no capacity. The power grid plays no part.

Fix
---

The slice master is marked CORE while ``global_route`` runs and BLOCK again
at once (``global_route_over_slices`` in ``flow/unit/backend_settings.tcl``,
used by ``flow/unit/congestion.tcl`` and ``flow/unit/route.tcl``). The
router then takes the abstract's obstructions on M1 to M6 as they stand and
leaves M7 open. The detailed router, the placer and the database see the
block as it is. The abstract and the slice flow stay as they are.

On the probe, the 24 nets then run straight over the slice on M7, and the
detailed router, with the master back to BLOCK, routed every one of them on
M7 over the slice with no violation.

Result
------

Global route with adjustment 0.25 on M2 to M7 and 10 congestion
iterations. The route as written is run 007's, of run 007's placement. The
route with the fix is of run 008's placement, which differs in the flush columns'
registers, so the two placements are not the same, but the overflow was
almost all over the slices, where nothing else changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007, as written
     - Run 008, slices as plain obstructions
   * - M7 resources, before and after adjustment
     - 1,937,592 and 1,307,474
     - 5,744,646 and 3,874,416
   * - M7 used
     - 10.2%
     - 16.8%
   * - total overflow
     - 220,303 (M3 148,442, M5 61,104, M7 10,552)
     - 2 (one gcell on M6 over slice_2)
   * - wire length
     - 1,747,238 um
     - 1,296,027 um
   * - runtime
     - 22 min 30 s
     - 7 min 32 s

M7 loses 32.6% of its resources against 25% on M2 to M5, so the grid's M7
columns and their via stacks take about 8% of the layer, as planned.

Not checked
-----------

The congestion stage was not run again on the new placement (run 016), whose
global route is part of the route stage.
