Tile depth/stencil unit: integration notes
==========================================

Each shader core holds one ``depth_unit``, a hard block of 684.72 x
328.32 um on ASAP7 with eight placed copies of the hardened partition
``depth_slice`` and one 64x28 SRAM (the mapping cache). Its signals use M1
to M7 and its power grid M8 and M9, so no signal of the shader core can
pass over it. Its ports and behaviour are specified in the interface
specification (Tile depth/stencil unit: interface), and its floorplan and
clocking in the plan (Tile depth/stencil unit: plan).

Every measured figure below names its run, and one that no run record
gives is marked as not recorded. Timing on a path that starts or ends at
an SRAM pin rests on the typical-only models of ``fakeram7_64x256`` (four
in each slice) and ``fakeram7_64x28``, derated by 10%, and is marked
(est.). Power and IR drop count each SRAM at the specification's figure
(3 mW and 0.4 mW), so they are estimates too.

Pins
----

Every signal pin is on M5, one every fourth track (0.192 um), 0.024 x
0.24 um, on the south and north edges. A bus runs from bit 0 in the west
to its top bit in the east. Groups on one edge are 1.92 um apart. The LEF
gives every offset.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Edge
     - Pins
     - Order, west to east
   * - south
     - 841
     - quad (151): ``quad_valid``, ``quad_ready``, ``quad_command``,
       ``quad_x``, ``quad_y``, ``quad_coverage``, ``quad_depth``,
       ``quad_depth_dx``, ``quad_depth_dy``, ``quad_stencil_reference``,
       ``quad_tag``

       result (34): ``result_valid``, ``result_ready``, ``result_mask``,
       ``result_tag``

       AXI read (311): ``axi_arvalid``, ``axi_arready``, ``axi_araddr``,
       ``axi_arlen``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata``,
       ``axi_rresp``, ``axi_rlast``

       AXI write (345): ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``,
       ``axi_awlen``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata``,
       ``axi_wstrb``, ``axi_wlast``, ``axi_bvalid``, ``axi_bready``,
       ``axi_bresp``
   * - north, middle
     - 107
     - ``reg_request``, ``reg_acknowledge``, ``reg_write``,
       ``reg_address``, ``reg_write_data``, ``reg_read_data``, ``rclk``,
       ``rclk_reset_n``, ``fclk``, ``fclk_reset_n``, ``gclk_reset_n``,
       ``gclk``, ``scan_enable``, ``scan_mode``, ``scan_in[16]`` to
       ``scan_in[23]``, ``scan_out[16]`` to ``scan_out[23]``
   * - north, over column c (0 to 3)
     - 4 x 8
     - ``scan_in[2c]``, ``scan_in[2c+1]``, ``scan_in[2c+8]``,
       ``scan_in[2c+9]``, ``scan_out[2c]``, ``scan_out[2c+1]``,
       ``scan_out[2c+8]``, ``scan_out[2c+9]``

The quad and result pins end at the middle of the south edge and the AXI
pins start there. ``gclk`` stands at the middle of the north edge, above
the central channel. Column c, counted from the west, holds slice c in the
near row and slice c+4 in the far row, and the scan pins of those two
slices are centred over the slices' own scan pins.

Clocks
------

The three clocks are asynchronous to each other. In the scan shift mode
every clock runs at 10 ns (100 MHz) with 300 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Ports timed against it
   * - ``gclk``
     - 943 ps
     - 28.3 ps
     - 8 ps
     - ``quad_*``, ``result_*``, ``gclk_reset_n``, ``scan_enable``,
       chains 0 to 20
   * - ``fclk``
     - 1.25 ns
     - 37.5 ps
     - 8 ps
     - ``axi_*``, ``fclk_reset_n``, chains 21 and 22
   * - ``rclk``
     - 10 ns
     - 300 ps
     - 8 ps
     - ``reg_*``, ``rclk_reset_n``, chain 23

The port budgets count from the mean clock arrival at the unit's port
registers, and the Liberty views carry that insertion delay in their arcs.
The tile router's registers should be clocked at the same arrival, since
any difference comes out of the router's share of the cycle. The slices'
own insertion delay is inside the top's and is given here for flat timing.
The figures are the mean arrival at the registers from the view's clock
pin.

.. list-table::
   :header-rows: 1

   * - Level and view
     - SS
     - TT
     - FF
     - Run
   * - slice, clock-tree view (the top was built on it)
     - 237.4 ps
     - not recorded
     - not recorded
     - 028, on run 027's slice
   * - slice, final view
     - 233.1 ps
     - 175.0 ps
     - 142.1 ps
     - 027
   * - slice, final view after the kit ECO
     - 236.2 ps
     - 177.3 ps
     - 143.9 ps
     - 039
   * - top, ``gclk`` at its port registers
     - 685.7 ps
     - not recorded
     - not recorded
     - 034 (sign-off)

The spread of each slice view's insertion is written to its clock report
(``depth_slice_SS_clock.rpt`` and so on) beside the view, but no run record
gives it. In run 034 the latest ``gclk`` port register
(``spill/flush/read_valid[2]``) was clocked at 744.9 ps, 59.1 ps after the
mean against the 47.15 ps allowed. The insertion of ``fclk`` and ``rclk``
at the top has not been recorded.

Port budgets
------------

Input and output delays are those outside the unit, counted from the mean
clock arrival. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Inputs, max
     - Outputs, max
   * - ``quad_*`` (``quad_ready`` out)
     - ``gclk``, 943 ps
     - 425 ps
     - 425 ps
   * - ``result_*`` (``result_ready`` in)
     - ``gclk``, 943 ps
     - 400 ps
     - 400 ps
   * - ``axi_*``
     - ``fclk``, 1.25 ns
     - 500 ps
     - 500 ps
   * - ``reg_*``
     - ``rclk``, 10 ns
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``, functional mode
     - the chain's clock
     - 10% of its period (94.3 ps, 125 ps, 1 ns)
     - the same
   * - ``scan_in``, ``scan_out``, shift mode
     - the chain's clock, 10 ns
     - 4 ns
     - 4 ns

The functional ports keep these budgets in shift mode. Each reset pin is
bounded to one period of its own clock from the pin (943 ps, 1.25 ns,
10 ns) and has no hold check, since its synchronizer orders it. Sign-off
holds ``scan_enable`` and ``scan_mode`` at 0 in functional mode and at 1 in
shift. The flow, which times ``scan_enable`` as a free input, bounds it to
848.7 ps (90% of the ``gclk`` period) from the pin.

The timing assumes that the tile router drives every input, clocks
included, with a ``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF.
A longer wire between the router and the pins must be buffered on the
shader core's side. Every input but the clocks must also stay within the
150 ps ``max_transition`` of the Liberty view (see Views).

Resets
------

The resets are active low, may be asserted at any time, and are
synchronized inside the unit on both edges. A domain enters and leaves
reset a fixed number of its own clock cycles after its pin changes: three
for ``gclk`` (two synchronizer stages and a registered copy for each slice
and each unit of the shared logic), two for ``fclk`` and ``rclk``. A reset
pin must stay low for at least four cycles of its own clock, and that clock
must run meanwhile, because the logic resets synchronously. All three
resets are asserted together at power-up. ``quad_ready`` is high in the
first cycle after the ``gclk`` reset ends, and a TILE_START taken then may
hold it low for some cycles. A reset of one domain alone is described in
the interface specification (Resets of one domain).

Scan
----

Scan is full, with the clock gates opened by ``scan_enable``. Each chain
lies in one clock domain and is clocked by that domain's clock, at 10 ns in
shift. ``scan_mode`` bypasses the reset synchronizers and the ``gclk`` reset
copies, so each reset pin acts directly.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Where
   * - 0 to 15
     - ``gclk``
     - two in each slice, slice k holding 2k and 2k+1
   * - 16 to 20
     - ``gclk``
     - top
   * - 21, 22
     - ``fclk``
     - top
   * - 23
     - ``rclk``
     - top

The scan shift simulation of run 034 shifted 24,457 flip-flops through the
24 chains without a wrong bit, 1,925 of them in each slice's two chains
(run 027). Functional mode needs ``scan_mode`` and ``scan_enable`` low. To leave
scan:

1. Set ``scan_enable`` low.
2. Assert all three resets, with ``scan_mode`` still high, for at least
   three cycles of each clock.
3. Set ``scan_mode`` low and keep the resets low for at least four more
   cycles of each clock.
4. Release the resets in any order.

Power
-----

``VDD`` and ``VSS`` have their pins on the top's M9 straps. The grid is M8
(horizontal) and M9 (vertical) over the whole die, 1.6 um straps with a
VSS and a VDD strap every 10 um. The shader core feeds the unit through a
bump array on those straps: for each rail a bump every 50 um in x and y,
the VSS array offset by 25 um in both directions from the VDD array, each
bump a 16 um pad on the nearest M9 strap of its rail. That gives 98 VDD
bumps (14 x 7, the first centred at 17.36, 14.16 um) and 78 VSS bumps
(13 x 6, from 42.36, 39.16 um). Sign-off's IR analysis feeds each pad at
eight points 2 um apart along its strap, as ``scripts/power/feed_points.py``
writes them into ``signoff/depth_unit.feed.toml``. A different bump plan
needs that file generated again and the drop measured again.

The static drop is shared out between the levels: under 0.9% in the slice
from its M6 pins and under 2.0% in the top from the feed points, 2.9% of
the 3% per rail. The shader core's own grid and bumps come on top of this.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - slice
     - 0.9%
     - 0.344%
     - 0.357%
     - 027 (after the kit ECO, VDD 0.34%, run 039)
   * - top
     - 2.0%
     - 1.292%
     - 1.320%
     - 034
   * - sum
     - under 3%
     - 1.636%
     - 1.677%
     - 034 (``make target-ir-split``)

Sign-off counts 222.1 mW for the unit (run 034) and 25.6 mW for a slice
(run 027), both estimates, on the SRAM figures above.

Views
-----

``make handoff`` writes the views of both levels, before and after the kit
update, into ``build/handoff/``: ``depth_slice``, ``depth_unit``,
``depth_slice_kit`` and ``depth_unit_kit``, and the update's ban list
``banned_cells.txt``.

.. list-table::
   :header-rows: 1

   * - View
     - Files in each folder
   * - GDS
     - ``depth_unit.gds`` with the slices' GDS merged, ``depth_slice.gds``.
       The kit ships no layout for ``fakeram7_64x256`` or
       ``fakeram7_64x28``, so those cells are empty in both files.
   * - LEF
     - abstract with pins, obstructions and power pins. The slice's
       obstructs nothing above M6.
   * - Liberty
     - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``
   * - SPEF
     - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``. The kit has one set of
       extraction rules, so the three are the same extraction. The kit ECO's
       come from the updated rules.
   * - Netlist
     - final Verilog without fill and taps. The top keeps the slices as
       instances of ``depth_slice``.
   * - SDC
     - the slice's ``depth_slice.sdc`` and ``depth_slice_shift.sdc``. The
       top's ``depth_unit.sdc`` and ``depth_unit_scan.sdc`` are the
       functional constraints as the flow reads them (``scan_mode`` held
       low, ``scan_enable`` free), the second with the scan ports. The top's
       shift mode is the same two source files read with ``SIGNOFF_MODE``
       set to ``shift``.

The Liberty views come from ``write_timing_model`` on the routed,
extracted layout, one corner (SS, TT or FF) in each session, because with
several corners loaded every view took the slow clock-to-output. They are
written from a copy of the functional SDC without ``set_driving_cell``,
which the model would otherwise count into every arc, so no port has a
driving cell and the clock ports see no input slew. Every other input gets
150 ps of slew for its setup check and 0 ps for its hold check, and carries
``max_transition : 150.0`` in the view, so a tool that reads the view flags
a slower input. The models hold each level's own insertion delay, with no
source latency.

Each view can be rebuilt from a checkout with the installed tools. The top
is built on the slice's clock-tree views, as in the runs, with
``UNIT_SLICE_VIEW=cts``.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``make slice-views``
     - ``build/slice/views``, the slice from synthesis to its views
   * - ``make UNIT_SLICE_VIEW=cts unit-views``
     - ``build/unit/views``, the top on the slice's views
   * - ``make kit-update``
     - ``build/kit``: ban list, extraction rules, layer RC
   * - ``make slice-kit-eco``
     - ``build/slice_kit/views``
   * - ``make UNIT_SLICE_VIEW=cts unit-kit-eco``
     - ``build/unit_kit/views``
   * - ``make UNIT_SLICE_VIEW=cts handoff``
     - all of the above, copied into ``build/handoff``

``make signoff`` runs the same steps with sign-off after each level.

Kit update
----------

The update bans every full and half adder (``FA*``, ``HA*``) and the SLVT
XOR and XNOR, and raises wire capacitance by 10% on M1 to M3 and 6% on M4
to M7, in both the extraction rules and the layer RC. ``make kit-update``
derives all three from the installed kit (14 banned cells, run 039). Each
level takes it as an ECO on its routed database: banned cells are replaced,
slew, load, setup and hold are repaired where they fail, and only the
changed nets are routed again. The macros, pins and outline stay where
they are, and the ECO sign-off holds them frozen, so the LEF's footprint
and pin positions do not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Run
   * - slice
     - SIGNOFF PASS, 29 checks passed. Setup +18.1 ps at SS (est., on
       the read-modify-write loop into a macro's write data), hold +6.7 ps
       at FF. No banned cell. 9 of 25,540 cells changed (0.035%).
     - 039
   * - top
     - not run yet, so ``depth_unit_kit`` has no views
     - none

Status
------

The slice is signed off: SIGNOFF PASS on its base (run 027, setup +39.1 ps
(est.), hold +6.3 ps) and on its kit ECO (run 039). The top is not signed
off. Its latest whole sign-off run (run 034) ended SIGNOFF FAIL with 22
checks passed. The items still open stand in ``signoff/pending`` with that
run's figures, and the README's Status section describes them:

- setup -79.3 ps at SS and hold -16.2 ps at FF, measured with the ECO's
  buffer repair off (the ECO stage now has it on, but it has not run on a
  routed top)
- 290 pins over the slew limit at SS, the worst 370.1 ps at
  ``slice_1/quad_depth_dy[0]`` against the slice view's 150 ps
- 19 router markers and 3 shorts in one spot at ``slice_2``'s south-west
  corner, which also fail the DRC and LVS checks
- ``gclk`` port skew 59.1 ps against 47.15 ps
- top to slice register skew -132.8 ps against 30 ps, and flat timing
  across both levels (setup -58.3 ps, hold -24.9 ps)

Run 034's layout predates four RTL changes at the top: the registered
copies of the ``gclk`` reset, the register copies of the quad and load
buses for each column, the load bus's stage beside the beat crossing, and
the flush columns' own choice flops. The first two were synthesized (runs
036 and 037) and taken to global route (runs 038 and 040), and the last
two have been synthesized but not placed. No detailed route of any of
them has finished, so the top's measured figures above come from the RTL
before them.
The top's kit ECO has not run, so ``make handoff`` has not yet run to its
end with the ECO views.

Software orders its writes to the clear value, the page-table base and
``CONTROL.INVALIDATE`` against render passes as the interface
specification requires (Register port, Page table and mapping cache).
