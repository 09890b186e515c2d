016 unit: placement with the spill-engine fix, and the first clock tree
=======================================================================

The spill engine's invalidate now also waits while the crossings are closed
(``!link_up``), so synthesis and every stage after it ran again, with the
slice views of run 007 (``build/unit/slice``, from a placed slice with
ideal clocks). Placement and its checks::

    cells 35286 (logic 32559, buffers 2711, ties 16), flops 9057, clock gates 90, macros 9
    SLVT 7291 of 35286 cells, 20.7% (limit 35%)
    FA, HA, SLVT XOR/XNOR 186 of 35295 instances, 0.53% (limit under 3%)
    Placed: worst slack 37.9 ps, total negative slack 0.0 ps, worst hold slack 22.9 ps
    FLOORPLAN CHECK PASS

The placed top holds 40,001 cells (7,437 buffers) and 13,939 taps.

Clock tree
----------

The new stage ``flow/unit/cts.tcl`` builds the clock plan in this order:

#. The slices' ``gclk`` pins and the mapping cache's clock pin leave
   ``gclk``, and the tree builder makes the strip's trees of ``gclk``,
   ``fclk`` and ``rclk`` (BUFx12, wires estimated on M5).
#. The cache's clock pin goes onto the nearest leaf of the ``gclk``
   register tree (23.1 um away).
#. The four repeaters that the builder put on the wire from the north pin
   to the strip's roots are removed, and the spine is inserted: a buffer
   beside the north pin, one where the central channel meets the row
   channel (y 195 um) and the tap at the top of the strip (y 64 um).
#. From a root beside the tap, the slice branch runs west and east along
   the top of the strip to a repeater half-way, to a branch buffer in the
   column channel between the two columns of its side, half-way between
   the rows, and from there to a leaf buffer 3 um below each slice's clock
   pin. Every slice pin thus sits at the same wire length from the tap.
#. Delay buffers between the tap and the later side's root bring the mean
   arrival at the strip's registers to the mean arrival at the slices'
   registers, that is the slice pin's arrival plus the insertion delay
   that the slice's timing view gives.
#. The constraints are read again with the tree built, setup is repaired
   at SS and hold at FF with both corners loaded.

The insertion delay is the middle of the view's ``min_clock_tree_path``
and ``max_clock_tree_path`` on ``gclk``. The views of run 007 give 0 and
785.1 ps at SS, but their clock-to-output arcs hold no insertion (109 ps
for ``flush_data[7]``), since they were written with ideal clocks. A view
written from the slice's clock-tree database with propagated clocks gives
212.2 and 256.5 ps, and 383 ps for the same arc. A view whose earliest
clock-tree path is 0 therefore counts as having no insertion. With the 785
ps taken at face value, as in a first try, the strip was delayed by 23
buffers and setup missed by 724 ps on every path between the strip and the
slices.

From the log::

    Clock tree: 4 repeaters removed between gclk and the strip's roots
    Clock balance: slice insertion 0.0 ps, slice registers 109.7 ps after the strip's
    Clock balance: 3 delay buffers, slice registers -0.5 ps after the strip's
    Clock tree: worst slack -106.0 ps, total negative slack -355.5 ps, worst hold slack -61.5 ps
    [INFO RSZ-0032] Inserted 8360 hold buffers.
    Clock arrival at SS, late: strip registers 565.7 to 643.4 ps, mean 594.8 ps
    Clock arrival at SS, late: slice_0/gclk 595.5 ps ... slice_7/gclk 593.1 ps
    Clock arrival at SS, late: mapping cache 637.1 ps
    Clock arrival at SS, late: fclk registers 436.8 to 462.9 ps
    Clock arrival at SS, late: rclk registers 298.9 to 303.9 ps
    Clock tree repaired: worst slack 0.5 ps, total negative slack 0.0 ps, worst hold slack 9.7 ps

The database after the tree holds 50,375 cells and 7,029 um2 of cells
(6,071 um2 placed).

Open points
-----------

- The strip's registers spread over 78 ps. Those behind the collector's
  and distributor's clock gates are the latest and earliest, so a
  collector entry sits up to 49 ps after the slices' registers, more than
  the 30 ps that the clock plan allows between a top register and a slice
  register.
- Hold repair at FF inserted 8,360 buffers for 9,057 flip-flops. In the
  try before the repeaters were removed, 5,743 of its 8,295 hold buffers
  drove scan inputs and 2,431 data inputs. Hold on the AXI read data missed by 31.8 ps before
  repair, because the capturing FIFO entries sit behind clock gates 37 ps
  after ``fclk``'s mean arrival, from which the port's hold budget counts.
- ``-balance_levels`` gave the same arrivals.
- The spine's layers are left to the router.
