003 slice: macros against the north edge, setup repair after placement
======================================================================

The macros now stand against the north edge, as the plan gives it, so
that the south band (22 um of rows) holds the input queue and the load
and flush registers beside their pins. The placement stage repairs setup
after legalization. From the log::

    Global placement: worst slack -280.8 ps, total negative slack -80195.3 ps
    [INFO RSZ-0051] Resized 971 instances: 218 up, 0 up match, 0 down, 753 VT
    [INFO RSZ-0045] Inserted 73 buffers, 4 to split loads.
    Placed: worst slack -116.8 ps, total negative slack -788.1 ps, worst hold slack 7.6 ps

After legalization 12 endpoints fail, and eight of them are the
``ce_in`` and ``we_in`` pins of the four macros (-73 to -117 ps). The
other four miss by 0.7 ps or less, and the rest of the read-modify-write
loop (``wd_in``), the interpolators and the forwarding register pass. The enable is the latest signal of
the loop: it waits for the compare of all eight lanes, the OR of their
change bits and the slot decode, and then has to reach the macros'
control pins. Those lie at the far end of each macro's pin edge, at the
core's north edge for the upper pair and 47 um below the centre line for
the lower pair, because the mirroring that brings every macro's data pins
to the centre line takes the control pins away from it. The last two
cells of the worst path (a BUFx6f on 22 fF and an OR2x6 at the pin) take
111 ps.

A global route, run by hand on this database because the stage stopped
early (below), found no overflow: usage 24%, M4 30%, M5 14%, M6 15%. The
picture shows the logic packed round the centre line and along the south
pins, and the column above the centre line is nearly empty.

The stage failed after writing its database: the cell count read no
cells in OpenROAD's netlist, whose instance lines carry their first
connection, and which also lists the taps. The count now takes both. On
the placed netlist it gave::

    cells 28123 (logic 21735, buffers 6386, ties 2), flops 2416, clock gates 23, macros 4, taps and fill 1620
    SLVT 715 of 28123 cells, 2.5% (limit 35%)
    FA, HA, SLVT XOR/XNOR 38 of 28127 instances, 0.14% (limit under 3%)

The 38 SLVT XOR and XNOR come from the Vt swaps of setup repair. They are
under the limit, but the kit update bans them, so the flow's repairs now
leave FA, HA and SLVT XOR and XNOR alone (run 004).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - worst setup slack after global placement, ps
     - -243.1
     - -280.8
   * - worst setup slack placed, ps
     - -244.4
     - -116.8
   * - total negative slack placed, ps
     - -84,940
     - -788
   * - failing endpoints
     - 1,057
     - 12
   * - worst hold slack (ideal clock), ps
     - 8.8
     - 7.6
   * - global route overflow
     - 0
     - 0
   * - cells, cell area
     - 27,830, 3,234 um2
     - 28,123, 3,311 um2

What is left is not a matter of the floorplan as planned. The macros'
read paths (``rd_out`` to the read and flush registers) have 436 ps of
slack and their inputs 81 ps of hold slack, so clocking the four macros
about 120 ps later than the registers, once the clock tree is built,
would cover the enables. The other remedy lies in the RTL, where the
enables could be taken from the reserved write cycle, known a cycle
ahead, with only the write decision late. Neither was tried here.
