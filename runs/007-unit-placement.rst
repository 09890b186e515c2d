007 unit: floorplan and timing-driven placement of the top
==========================================================

The top was taken from synthesis through timing-driven global placement,
repair and legalization, with the slice entering as the abstract and timing
views written from the slice's placed database of run 005 (160.92 x 117.18
um). Timing is at SS with the slice's Liberty view and ideal clocks. Figures
from the planned slice outline, used before the slice's database existed,
are not reported here.

Floorplan
---------

The die is 682.99 x 328.32 um. The slices stand in two rows of four in R0,
with channels of 9.72 um between columns and 11.88 um between the rows, a
strip of 71.82 um along the south edge and 10.26 um of north margin. The
south pins span 306.0 to 470.5 um, with the AXI pins from 343.0 um, and
gclk sits at 341.5 um on the north edge above the central channel. M7
columns stand every 20 um over the whole core and M8 and M9 cover the die.
The floorplan check (``flow/unit/check_floorplan.tcl``) passes all 16
targets on the placed database; on a copy with the far row lifted by 2 um
it fails on the channel (13.88 um) and the keep-out, as it must.

Three faults on the way
-----------------------

The channels and the north margin first carried partial placement
blockages (30%) to keep the top's logic in the strip. Global placement
honours them as a density, the detailed placer as a hard blockage::

    [INFO DPL-0034] Detailed placement failed on the following 2216 instances:
    [ERROR DPL-0036] Detailed placement failed.

The cells it could not move were the collector's result entries and the
flush column multiplexers, pulled into the channel between the rows by the
far row's pins, and the register port, pulled to its north pins. The
blockages gave way to a region over the strip holding every cell of the
synthesized netlist. It places the logic below the slices in global
placement and is removed before legalization, because the detailed placer
keeps every cell outside the region's group out of it, which would have
pushed the port buffers and repeaters out of the strip.

The flow's constraints first held ``scan_enable`` and ``scan_mode`` low,
which made both nets constants for repair: ``scan_enable`` reached 8,119
pins unbuffered (slew 358 ns in the electrical report) and the global route
stalled on it. The flow now leaves ``scan_enable`` free, bounded from its pin
like an asynchronous input, and holds only ``scan_mode``, whose wire from
the north edge to the three reset synchronizers gets six repeaters.

With input delays on all three clocks, ``scan_enable`` and ``scan_mode``
were timed between unrelated clocks (a required time of 429,853 ps on
``slice_7/flush_valid``), which gave a worst slack of -6,036 ps. Each now
has one clock and its bound.

Before and after:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - partial blockages in the channels
     - detailed placement failed on 2,216 cells
   * - strip region, test controls held low
     - WNS -6,036 ps, 8,118 slew violations
   * - strip region, scan_enable bounded, scan_mode repeated
     - WNS -50.7 ps, TNS -14,801.5 ps, no slew, capacitance or fanout violation

Result
------

::

    Global placement: worst slack -88.5 ps, total negative slack -15815.7 ps
    Placed: worst slack -50.7 ps, total negative slack -14801.5 ps, worst hold slack 23.8 ps

The placed netlist holds 38,422 cells (13,299 of them buffers and inverters)
in 5,793 um2, with 13,939 taps; 15.4% of the cells are SLVT and 0.51% of the
instances are FA, HA or SLVT XOR and XNOR. All of the top's logic lies in
the strip, clustered between x = 300 and 470 um beside the south pins, with
the flush column multiplexers along the top of the strip under their columns
(picture ``build/unit/reports/3_3_place.png``).

Every failing path ends in the write data of the W FIFO::

    spill/flush/stage_slice[0][11] (select, x 400 um)
      -> flush_select_0 (256 multiplexers under column 0, x 85 um)
      -> spill/flush -> spill/data_fifo/entries[4][199]/D   -50.7 ps

The select leaves the spill engine, crosses the strip to column 0, fans out
to 256 multiplexers there, and their data comes back to the FIFO, about
800 um of wire in one gclk cycle. Placement cannot shorten a round trip
between the two ends of the strip. A register on the column data below each
column, or a copy of the select register there, makes it one way; that is a
change to the RTL.

Congestion
----------

A global route of the placed database (``flow/unit/congestion.tcl``, 22
minutes) ended with overflow::

    M3   148442   M5   61104   M7   10552   total 220303
    [WARNING GRT-0115] Global routing finished with congestion.

Nearly all of it is vertical, over the near row, where 2,747 nets of the far
row cross. M7 is used on 10% of its capacity, and none of it over the
slices: the far row's buses fall onto M3 and M5, which the abstract blocks.
A route of slice 5's nets alone goes round the near slice through the
channels, and straight down once ``slice_1`` is removed.

The cause is the global router's reading of the abstract. On a test top of
two slices, one above the other, the router counts these M7 resources:

.. list-table::
   :header-rows: 1

   * - Abstract of the slice
     - M7 resources
     - Routes over the lower slice on M7
   * - as written (obstructions on M1 to M6)
     - 625,113
     - none
   * - without its power pins
     - 625,113
     - none
   * - without its threshold-voltage layers
     - 625,113
     - none
   * - without the M6 obstruction
     - 1,640,625
     - 16
   * - as written, top layer M8 in place of M7
     - 1,082,073
     - (not counted)

An obstruction on M6 over the whole block takes M7 away as well, though the
abstract has no M7 shape. Whether the detailed router loses M7 too was not
tried. It has to be settled before routing: by an abstract whose M6
obstruction covers only what the slice uses on M6, or by a setting of the
global router that has not been found yet. Until then the congestion figure
says nothing about the strip's height or the channels.

Not checked
-----------

Clock tree, hold at FF, routing and every figure after placement. The slice
views are those of a placed slice with ideal clocks, so its insertion delay
is not in them.
