018 unit: slice views from the clock-tree database, placement and clock tree
============================================================================

Run 017 timed the top against slice views written from a placed slice with
ideal clocks, whose ``gclk`` pin has 176.9 fF and whose arcs hold no
insertion delay. The views are now written from the slice's clock-tree
database, with propagated clocks and without the driving cell, one session
a corner (``make UNIT_SLICE_VIEW=cts unit-slice-cts-views``, into
``build/unit/slice_cts``). The database is a copy of the slice's
``4_cts.odb`` taken at the start of the run (SHA-256 ``1fa41cea``), since
the slice's own flow wrote a new one during it. The new one comes from the
same placement, and its SS view gives the same ``gclk`` figures.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Placed slice, ideal clocks
     - Slice clock tree, propagated
   * - ``gclk`` pin capacitance
     - 176.9 fF
     - 10.5 fF
   * - Earliest and latest clock-tree path
     - 0 and 785.1 ps
     - 205.6 and 250.0 ps
   * - Outline
     - 160.920 x 117.180 um
     - 161.136 x 117.450 um

The slice in its clock-tree database is 0.216 um wider and 0.270 um taller
than the older placed slice of ``build/unit/slice``, and its signal pins
lie 0.096 um (691 pins) or 0.144 um (34 pins) further east. The floorplan takes the outline from the abstract,
so the die grows to 684.720 x 328.320 um, and the floorplan check passes
(channels, pin order, 9,057 scan flops on chains 16 to 23, taps).

The views' own slack at each corner, from their sessions::

    Slice view at SS: worst slack 40.0 ps, worst hold slack 25.0 ps
    Slice view at TT: worst slack 186.4 ps, worst hold slack 15.5 ps
    Slice view at FF: worst slack 255.3 ps, worst hold slack 9.9 ps

Placement
---------

Floorplan, global placement, stitching and placement ran again on the new
abstract. The slice's clock-to-output arcs now hold its insertion, which
ideal clocks at the top do not offset, so placement reads slower than in
run 016::

    Total cells:                   40286
    Placed: worst slack -17.1 ps, total negative slack -19.0 ps, worst hold slack 23.1 ps

Clock tree
----------

The balance now counts 227.8 ps of slice insertion, and eight delay
buffers between the tap and the strip's roots bring the strip's registers
to the slices' registers::

    Clock balance: slice insertion 227.8 ps, slice registers 250.1 ps after the strip's
    Clock balance: 8 delay buffers, slice registers 8.1 ps after the strip's
    Clock tree: worst slack -78.0 ps, total negative slack -602.8 ps, worst hold slack -57.1 ps
    [INFO RSZ-0046] Found 8308 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8127 hold buffers.
    Clock arrival at SS, late: strip registers 692.6 to 771.1 ps, mean 725.7 ps
    Clock arrival at SS, late: slice_0/gclk 507.0 ps, its registers 734.8 ps
    Clock arrival at SS, late: slice_7/gclk 504.9 ps, its registers 732.7 ps
    Clock arrival at SS, late: mapping cache 780.8 ps
    Clock tree repaired: worst slack 2.3 ps, total negative slack 0.0 ps, worst hold slack 9.7 ps

The database after the tree holds 50,479 cells. The strip's registers
still spread over 78 ps, so a strip register sits up to 38 ps after and
42 ps before the slices' registers, against the 30 ps of the clock plan.

Hold buffers
------------

The stage let hold repair use the kit's HB delay cells, but every one of
the 8,127 buffers is BUFx2. The resizer fixes its buffer list at its first
repair and prunes it, so a ``unset_dont_use`` after setup repair changes
nothing. With pruning turned off (``set_opt_config
-disable_buffer_pruning true``) ahead of hold repair, the same stage gave
6,431 HB4xp67 cells, with the same arrivals and a worst slack of 2.5 ps.
Turning pruning off for the whole stage crashed setup repair (signal 11 in
``RepairSetup::setupMoveSequence``). ``flow/unit/cts.tcl`` now turns it off
right before hold repair; run 018's own database was built before that
change and holds the BUFx2 cells.

The count follows the number of failing endpoints, one cell each, not the
delay a cell gives. With the hold buffers of the tree stage removed, hold
slack at FF on the registers' data and scan pins is:

.. list-table::
   :header-rows: 1

   * - Hold slack at FF
     - Pins
   * - below -5 ps
     - 2,649
   * - -5 to 0 ps
     - 1,136
   * - 0 to 5 ps
     - 2,749
   * - 5 to 10 ps
     - 1,723
   * - 10 ps or more
     - 13,203

Of the 8,257 pins under the 10 ps margin, 5,847 are scan inputs. Almost
half of the hold buffers thus only lift paths that already meet hold into
the margin. The true misses come from the skew between the strip's gated
branches, for example 90 ps at FF between two of the distributor's clock
gates, where the tree builder put four of its delay buffers ahead of one
gate and one ahead of the other.
