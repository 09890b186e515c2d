Tile depth/stencil unit: integration notes
==========================================

Each shader core holds one ``depth_unit``, a hard block of about
680 x 330 um on ASAP7 that contains eight placed copies of the hardened
partition ``depth_slice``. It routes signals on M1 to M7 and its power
grid on M8 and M9, so no signal of the shader core passes over it. Its
ports and behaviour are specified in the interface specification (Tile
depth/stencil unit: interface), and its floorplan and clocking in the plan
(Tile depth/stencil unit: plan).

Views
-----

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``depth_unit`` with the slices merged, and ``depth_slice``
   * - LEF
     - abstracts of the top and the slice, with pins, obstructions and
       power pins
   * - Liberty
     - top and slice, one file per corner (SS, TT, FF), each written in a
       session with that corner alone and from an SDC without a driving
       cell on the clock ports. Each input but the clocks has scalar setup
       and hold checks, taken at 150 ps of input slew for setup and at
       0 ps for hold, and a ``max_transition`` of 150 ps: the checks hold
       only for slews up to that limit, and a tool that reads the view
       flags any input beyond it
   * - Netlist
     - final Verilog of the top and the slice
   * - SPEF
     - top and slice, one file per corner
   * - SDC
     - top and slice, for the modes ``func`` and ``shift``
   * - ECO scripts
     - the kit update, applied to the routed databases of both levels

The kit update keeps the macros, pins and outlines where they are, so the
footprint and pin positions of the views do not change with it.

Pins
----

All signal pins are on M5, on the south and north edges. Within a group
the ports follow the order of the top's port list, and each bus runs from
bit 0 in the west to its top bit in the east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups, west to east
   * - south
     - quad (``quad_valid`` to ``quad_tag``), result, AXI read (``axi_ar*``
       then ``axi_r*``), AXI write (``axi_aw*``, ``axi_w*``, ``axi_b*``).
       Quad and result sit west of the centre, the AXI buses east of it.
   * - north
     - register port (``reg_*``), ``gclk`` at the middle of the edge, then
       ``fclk``, ``rclk``, ``gclk_reset_n``, ``fclk_reset_n``,
       ``rclk_reset_n``, ``scan_enable``, ``scan_mode``, ``scan_in[23:16]``,
       ``scan_out[23:16]``. The scan pins of slice k (``scan_in[2k+1:2k]``,
       ``scan_out[2k+1:2k]``) stand apart, above that slice's middle.

The south groups are in the tile router's order. The exact pin offsets are
in the LEF.

Power
-----

``VDD`` and ``VSS`` have their pins on the top's M9 straps. The grid is M8
(horizontal) and M9 (vertical) over the whole outline, and its pitch and
offsets are in the LEF. The shader core feeds the unit through bumps on
those straps: for each rail a bump every 50 um in x and y, the VSS array
offset by 25 um in both directions from the VDD array, each bump a 16 um
pad centred on an M9 strap of its rail. The feed points that sign-off
uses are generated from that plan by ``scripts/power/feed_points.py``
into ``signoff/depth_unit.feed.toml``. Fed only at the straps' ends on the
north and south edges, the top dropped 6.87% (run 028).
The unit's static IR budget is 2.9% per rail (slice 0.9%, top 2.0%),
counted from those feed points, so the drop in the shader core's own grid
and bumps comes on top of it. The 33 macros count 96.4 mW, and the logic's power will come
from the workload run on the routed netlist.

Clocks and resets
-----------------

``gclk`` (943 ps), ``fclk`` (1.25 ns) and ``rclk`` (10 ns) are
asynchronous to each other, and every clock runs at 10 ns in ``shift``.
The port budgets below count from the mean clock arrival at the unit's
registers, which the Liberty gives. The tile router's registers should be
clocked at that arrival, because any difference comes out of the
router's share.

The resets are active low and may be asserted at any time. Each is
synchronized inside the unit on both edges, so its domain enters and
leaves reset a fixed number of its own clock cycles after the pin
changes: three for ``gclk``, whose synchronized reset reaches the slices
and the shared logic through a registered copy each, and two for
``fclk`` and ``rclk``. The clocks must run while a reset is asserted,
because the logic resets synchronously. At power-up all three resets are
asserted together.

After scan the reset synchronizers and the ``gclk`` reset copies hold
scan data, and ``scan_mode`` bypasses them only while it is high. The resets therefore go low before
``scan_mode`` does.

1. Set ``scan_enable`` low.
2. Assert all three resets, with ``scan_mode`` still high, and run every
   clock for at least three cycles.
3. Set ``scan_mode`` low, and keep the resets low for at least two more
   cycles of each clock.
4. Release the resets in any order.

``quad_ready`` is high in the first cycle after the ``gclk`` reset
ends. A TILE_START taken then may hold it low for some cycles.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay outside the unit
   * - quad
     - ``gclk``
     - 425 ps
   * - result
     - ``gclk``
     - 400 ps
   * - AXI read and write
     - ``fclk``
     - 500 ps
   * - register port
     - ``rclk``
     - 5 ns

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The
unit's timing assumes that the tile router drives each input with a
``BUFx2_ASAP7_75t_R`` and loads each output with 4 fF. A longer wire
between the router and the pins must be buffered on the shader core's
side.

Programming between passes
--------------------------

The clear value and the page-table base never change under a tile, so a
write to them is acknowledged only when no tile is in flight. Software
changes them between render passes as follows.

1. End the pass with a TILE_START that names no next tile
   (``quad_depth_dy[15]`` set), its quads and its TILE_END.
2. Write ``CLEAR_DEPTH``, ``CLEAR_STENCIL``, ``TABLE_BASE_LOW`` and
   ``TABLE_BASE_HIGH`` as the next pass needs. Each write is acknowledged
   after the last flush of the pass has its write response, and the
   register port waits until then.
3. If page-table entries that the unit may hold have changed, write 1 to
   ``CONTROL.INVALIDATE`` and wait for its acknowledge.
4. Send the next pass's first TILE_START.

A held write that meets the next pass's TILE_START waits for that whole
pass, so step 4 must follow the acknowledges. A pass that needs no
register write may follow the previous one at once. The configuration is
reset by ``gclk_reset_n``, so it is written again after every ``gclk``
reset.

Open items
----------

The layout is not yet routed or signed off, and none of the views above
exists yet. The outline, pin spans, power and timing figures in these notes
are plan figures, and the slice's cell area is still an estimate. The kit
update has not been applied. Timing that rests on the abstract SRAM models
will be marked as an estimate when it is reported.
