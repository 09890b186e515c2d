Tile depth/stencil unit: plan
=============================

The unit keeps the depth and stencil samples of one 32x32-pixel tile on
chip, tests every 2x2 quad of the tile against them, and spills tiles to
and from L2 over AXI. Each of the GPU's ten shader cores has one. It is
built on ASAP7 for ``gclk`` at 1.06 GHz (943 ps) in two levels.
``depth_slice`` is a hardened partition that holds one eighth of every
tile, and is placed eight times. ``depth_unit`` is the top, which holds
the eight slices, the quad distributor, the result collector, the spill
engine and the register port. The ports, commands, arithmetic, registers
and resets are specified in the interface specification (Tile
depth/stencil unit: interface), which wins where this plan differs.

Data flow
---------

A quad is taken into the input register and passed to the quad
distributor. The distributor picks the quad's slice from its position,
``{quad_y[0] ^ quad_x[2], quad_x[1:0] ^ quad_y[2:1]}``, and sends the
quad to all eight slices with a valid for that slice alone.
This map puts any eight consecutive quads of a row or a column into eight
different slices. TILE_START, TILE_END and STATE go to every slice, in
order with the quads. The distributor keeps a credit counter for each
slice's four-entry input queue, so no ready signal has to come back from a
far slice within the cycle. The bus leaves from four equal registers, one
for each column of slices (slice k and slice k+4 read copy k), so that
each copy can sit in the strip below its column and drive only the two
slices above it. The spill engine's load bus is copied the same way,
from a stage beside its beat crossing (see Top). One register driving all
eight slices across the die left slice inputs over their slew limit.

Each slice returns a pass mask and the quad's tag to the result
collector. The collector holds four entries per slice, returns a credit
when one frees, and picks among the slices round-robin into the result
register. Results of different slices can overtake each other, and the tag
identifies them.

The spill engine loads tiles into the slices and flushes them to L2. It
allocates the slots of the whole unit, tracks which slices each tile has
touched, translates tile numbers to physical pages, and drives the AXI
master. At a TILE_START the distributor asks the spill engine for the
tile's slot, and holds the command and everything behind it until the
tile's load has finished in every slice. The next tile is normally loaded
while the current one renders, so the grant is immediate.

Depth slice
-----------

Memories and slots
~~~~~~~~~~~~~~~~~~

Each slice has four single-port ``fakeram7_64x256`` macros behind an SRAM
wrapper, and slot n is macro n. A slot holds the slice's 2 KiB share of
one tile, 64 words of 256 bits. A word holds two horizontally adjacent
pixels with their four D24S8 samples each, and is addressed by
``{quad_y[3:1], quad_x[3:2], row}``.

The spill engine chooses a slot for every tile, and the tile uses the same
slot in all eight slices. Its slot table gives each slot one of these
states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - FREE
     - holds nothing that is still needed
   * - LOADING
     - being filled from L2 or with the clear value
   * - READY
     - loaded in every slice, waiting for its TILE_START
   * - RENDER
     - its tile is rendering in at least one slice
   * - FLUSH_WAIT
     - TILE_END has left the distributor, and the engine waits for
       ``tile_done`` from all eight slices
   * - FLUSHING
     - the touched slices are being written to L2
   * - RESERVED
     - flushing a tile that is to be rendered again, which becomes READY
       after the flush's last write response

In a steady stream the four slots hold the tile being flushed, the tile
that renders, the next tile, and a spare. The spare covers a second flush
that is still running, or a slice that lags behind the others.

The render slot reaches each slice in band. The distributor sends
TILE_START with the tile's slot on ``quad_slot``, and a slice switches its
render slot when that TILE_START leaves its own queue. A slice whose queue
or results are backed up therefore keeps rendering the previous tile in
the previous slot while the others move on. Loads go only into FREE
slots, so a load never reaches a slot that any slice still renders.

Pipeline
~~~~~~~~

The macro has no write mask, so every update is a read-modify-write of a
whole word. A quad covers two words, and the render macro's port runs
read, read, write, write, so a slice takes one quad every four cycles and
the eight slices together peak at two quads per cycle. ``LANES`` sample
lanes interpolate the depth of each sample from the quad's plane and test
depth and stencil. At the planned 8 lanes a word's eight samples are
tested in one cycle. At 4 lanes each word passes the lanes twice, in
consecutive cycles, and is written after its second pass. A quad's four
passes then fit the four cycles of its two reads and two writes on the
port, so the slice still takes one quad every four cycles on a stream of
full quads and the peak stays at two quads per cycle.

An uncontended quad (empty slice queue, collector free) passes these
edges at 8 lanes, counted from the edge that takes it:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register
   * - 1
     - distributor register, the copy for the slice's column
   * - 2
     - slice input
   * - 3
     - first interpolation stage, first word's read issued
   * - 4
     - second interpolation stage, second word's read issued, first
       word's data registered
   * - 5
     - first word compared and written, second word's data registered
   * - 6
     - second word compared and written, slice result register
   * - 7
     - collector entry
   * - 8
     - collector result register, result offered
   * - 9
     - first edge on which ``result_valid`` is high

The specification counts its latency up to edge 9, so an uncontended quad
takes 9 edges at 8 lanes. At 4 lanes a full quad's second word ends its
second pass two cycles later, which adds two edges and gives 11. At the
slice's own ports, from the edge that takes a quad to the first edge on
which its result is valid, the slice takes 4 to 5 edges at 8 lanes and 4
to 7 at 4 lanes, and the top adds 4.

The read data of the render macro passes a 4:1 slot multiplexer into the
read register. From that register, through depth compare, stencil
operation and merge, to the write pins of all four macros is one cycle.
This read-modify-write loop is the slice's critical path, and the latency
cap leaves no cycle to pipeline it.

Bypass
~~~~~~

A read issued in cycle t reaches the compare stage in cycle t+2. The macro
has one port, so no write of the render slot shares cycle t with the read,
and the only write that the read data can miss is the one in cycle t+1.
That happens after a partial quad, which has one row uncovered and needs
one read and one write, when the port sequencer issues the next quad's read
into the free cycle. The plan first kept the write-backs of the last two
cycles in a two-deep forwarding register in front of the compare. The
protocol model showed that the older entry can never match at 8 lanes, and
the forwarding multiplexer sat at the start of the loop. The slice
therefore bypasses instead: when the write of cycle t+1 is to the slot and
word of the read issued in cycle t (decided from registers in cycle t),
the read register takes that write's data in place of the macro's. Nothing
is held beyond one cycle, so a slot that has been refilled or renders its
tile again can never be served stale data.

Write-back, loads and flushes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The render macro's ``ce_in`` and ``we_in`` for a write cycle come from
flip-flops, decided a cycle ahead from the reserved write cycle and from
whether the word can change at all (the quad covers samples in it and the
state lets a covered sample change). The word is then written even when
the compare leaves it unchanged.

Whether the state lets a sample change is decided from the last STATE
command alone, and the stencil read mask and reference are not looked at.
Depth can change when depth writes are on, the depth function is neither
NEVER nor EQUAL, and the stencil function is not NEVER (or stencil is
off). The stencil can change when stencil is on, its write mask is not
zero, and some operation that can be reached is not KEEP: the stencil-fail
operation unless the stencil function is ALWAYS, the depth-fail operation
unless the depth function is ALWAYS or the stencil function NEVER, the
pass operation unless either
function is NEVER. A quad whose row covers no sample, or that comes while
neither can change, costs one read and no write. The testbench counts the
macros' reads and writes on this rule. The plan first wrote a word only when its
content changed, which put the compare of all eight lanes and the OR of
their change bits in front of the macros' control pins (117 ps short at
placement, run 003). Each lane's change flags are registered with the
write and ORed in the next cycle, and only a changed word pulses
``touched_valid`` with its slot, two cycles after its write-back. A quad
that only reads, or fails everywhere, therefore still costs no flush. The
slice pulses ``tile_done`` after the last write-back of a tile and after
every ``touched_valid`` pulse of that tile, since the spill engine relies
on that order.

The load port writes words from the spill engine (or the clear value) into
a slot that is not rendering. The flush port reads words out of such a
slot and returns them three cycles later. Both work on their own macros
beside the render port.

Control flip-flops have a synchronous reset and datapath registers have
none. A reset on every flip-flop would cost about 12% of the slice's
area.

Spill engine
------------

The spill engine runs on ``gclk`` and reaches ``fclk`` only through the
AXI crossings. It has a flush direction and a load direction, each with
its own translation request, so a translation miss stalls only its own
direction. Both translations that a TILE_START needs (the flush of its
tile and the load of the next tile) are requested at that TILE_START, so
a page walk is hidden behind the rendering.

Flush and load
~~~~~~~~~~~~~~

When all eight slices have sent ``tile_done``, the engine reads each
touched slice's 64 words through the flush port and writes them as four
16-beat INCR bursts. A tile that started from the clear value has every
slice touched, because L2 still holds older contents. A flush to a page
that is not present is dropped. The slot becomes FREE at the flush's last
write response.

A tile from memory is read as 32 bursts of 16 beats into a FREE slot of
every slice. The ``gclk`` side sends one descriptor across, and the
``fclk`` side issues the bursts itself with up to six outstanding, so the
crossing's latency never limits the read stream. A tile that starts from
the clear value, or whose page is not present, is filled with the clear
value without an AXI read.

Every burst uses ID 0, INCR and 32-byte beats. ``axi_awlen`` is always 15
and is listed as an allowed constant output for that reason.

Translation
~~~~~~~~~~~

Page ``T[10:2]`` (64 KiB, four tiles) is looked up in a direct-mapped
cache of 64 entries in one ``fakeram7_64x28`` macro, which holds 3 tag
bits, a 24-bit physical page and a present bit. The valid bits are
flip-flops beside the macro, so an invalidate clears all of them in one
cycle. On a miss the page walker reads the 32-bit entry with a
single-beat read. An error response fills the entry as not present and
sets ``STATUS.TABLE_ERROR``.

An invalidate marks every walk in flight stale, so that its result serves
its own request without filling the cache. The invalidate is acknowledged
only once the walks and transfers translated before it have finished.

Next-tile match
~~~~~~~~~~~~~~~

AXI keeps no order between reads and writes, so a load could overtake a
flush of the same tile. Every load from memory of a present page, whether
named as the next tile or the first tile of a pass, is therefore compared
with the rendering tile and with every tile whose flush is pending or
running.

* Equal to the rendering tile (A, A): the slot stays the render slot, with
  no flush and no load, and its touched bits are kept.
* Equal to a tile whose flush is pending or running (A, B, A, or the first
  tile of a pass equal to the last tile of the previous pass): the slot is
  RESERVED, and becomes READY only after the flush's last write response,
  with no AXI read. Its touched bits are cleared then.
* A page that is not present needs no comparison, and a FREE slot is
  filled with the clear value.

The slot is handed over at the last write response, not at the last
read-out, because an ``fclk`` reset repeats an interrupted flush from its
slot, which must still hold the flushed tile.

Tile order and grants
~~~~~~~~~~~~~~~~~~~~~

The spill protocol model could not be written without the following
rules, and the RTL follows them.

Granted tiles enter a four-entry queue in the order of their TILE_STARTs.
A slice's ``tile_done`` always belongs to the oldest tile in the queue that
the slice has not yet reported, and the oldest tile retires once all eight
slices have reported it. It is then flushed, or retired without a flush if
a later tile kept its slot (A, A). A TILE_START that finds the queue full
waits for its grant, and the distributor holds everything behind it, so
the queue can never overflow however many TILE_ENDs are outstanding.

Loads are decided and completed one at a time in the order of their
TILE_STARTs, and flushes start one at a time in the order of their tile
ends. An ``fclk`` reset therefore repeats at most one flush. A finished
load, a clear fill, a kept slot or a reused slot waits in one prepared-slot
register, and a TILE_START is granted with that slot. The grant never looks
up the tile number, because with A, A, A two prepared slots of one tile can
exist at once and only the order tells them apart (model case 2).

The tile that a named next tile is compared with for a keep is the tile of
the TILE_START that named it, even while that TILE_START still waits for
its grant. A slot can therefore be kept for several tile starts in a row
(model case 3). When two flushes of one tile are pending or running, only
the newer one can be reused.

An invalidate walks again every translation that no transfer has used yet.
A running flush and a load whose reads have been issued count as used, and
the acknowledge waits for them. After a ``gclk`` reset, an invalidate that
is still requested is acknowledged only once the crossings have reopened,
that is, once every AXI response outstanding from before the reset has been
discarded (model case 1).

Clocks, resets and crossings
----------------------------

The unit has three clocks, asynchronous to each other. ``gclk`` (943 ps)
runs the quad and result ports, all tile state and the configuration.
``fclk`` (800 MHz, 1.25 ns) runs the AXI ports, and ``rclk`` (100 MHz)
the register port.

Each reset is synchronized inside its own domain on both edges by two
flip-flops, and ``scan_mode`` bypasses the synchronizer to the pin. The
``gclk`` reset reaches every control flip-flop of the unit, across the
whole die, and one flip-flop cannot drive that within a cycle. It
therefore leaves the synchronizer through twelve registered copies of
equal latency, one for each slice, the distributor, the collector, the
spill engine and the register block, so that each copy can be placed
beside the logic that it resets. ``scan_mode`` bypasses each copy to the
pin as well. The ``fclk`` and ``rclk`` resets stay within the spill
engine's AXI side and the register port, so they have no copies. The
logic uses synchronous resets, because ASAP7 scan flip-flops have no
asynchronous reset. Every ready, valid and acknowledge output is gated
by its own unit's reset, so no handshake completes while the logic
behind it is in reset.

The five AXI channels (AR, R, AW, W, B) cross in Gray-pointer FIFOs. Each
FIFO is one reset unit. When either side's synchronized reset asserts,
that side closes and raises a closed level, which the other side takes
through a synchronizer and answers by closing too. The pointers are frozen
while a side closes and are cleared only when both sides are closed. A
side reopens only after both pointers are cleared and both resets have
ended, with a few cycles of margin so that a Gray pointer is never sampled
while it clears. The register port crosses from ``rclk`` to ``gclk`` by a
request and acknowledge handshake with held data. The configuration
registers are in ``gclk`` and are reset by ``gclk_reset_n``.

What a reset of one domain alone does is specified in the interface
specification (Resets of one domain). The one that shapes the spill
engine is the ``fclk`` reset, after which every interrupted flush, load
and page walk is repeated from its start.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift`` (scan shift, every clock at 10 ns).
Scan is full, and the clock gates are ICG cells behind a wrapper,
inserted in synthesis, with their test enable on ``scan_enable``. Each
chain is stitched by location within one clock domain, so no chain needs
a lockup latch, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Where
   * - 0 to 15
     - ``gclk``
     - two in each slice (slice k holds 2k and 2k+1)
   * - 16 to 20
     - ``gclk``
     - top
   * - 21, 22
     - ``fclk``
     - top
   * - 23
     - ``rclk``
     - top

After shift the FIFO pointers hold scan data, so all three resets are
asserted together before functional traffic.

Floorplan and power
-------------------

Slice
~~~~~

The slice is a rectangle at 48% starting utilization, counted as cell
area plus macro area over the core area. The synthesized cell area is not
known yet, and the plan uses the estimate of 2,700 um2 for 21,000 cells. The
four macros take 4 x 33.25 x 46.8 = 6,224 um2, so the core is
(2,700 + 6,224) / 0.48 = 18,590 um2, for example 160 x 116 um (48.1%).

The macros sit two high at the west and east edges, against the north
edge. Their pins are all on one side (M4), which faces the central logic
column, so the west pair is mirrored about the y axis. The lower pair is
mirrored about the x axis, so that the read-data pins of all four macros
lie within 12.3 um of the line between the two macro rows, with the
write-data pins 15 to 27 um from it. The read register with its bypass,
compare and merge sit in the logic column on that line. The width is two
macros (66.5 um) and a logic column of 93.5 um. The height is two macros
(93.6 um) and a band of 22.4 um along the south edge for the pins and
their buffers. Note that the macros' inputs need about 50 ps of hold at
every corner, so room for a few hold buffers per input is kept beside
their pin edges.

The slice has 725 signal pins, all on its south edge on M5, with the
spill data (512 pins) in the middle. At a pitch of two M5 tracks
(0.096 um) they span 70 um of the 160 um edge. The slice routes on M1 to
M6, with power straps on M5 and M6 and its power pins on M6.

Top
~~~

The top places the slices in two rows of four, all in R0, with channels
of 12 um between them (the specification allows at most 12). The width is
4 x 160 + 3 x 12 = 676 um, about 680 um with 2 um at each side. From north
to south the height is made of a 10 um margin for the north pins and
their buffers, so that they do not sit over the far row, then the far row
(116 um), the channel between the rows (12 um), the near row (116 um) and
a strip of 60 to 80 um for the top's logic. That is 254 um plus the
strip, and with a 76 um strip the top is about 680 x 330 um.

The strip holds the distributor and collector west of centre, beside the
quad and result pins, and the spill engine with the mapping cache east of
centre, beside the AXI pins. Flush data of the two slices in each column
is combined below that column, so the strip carries four 256-bit flush
buses rather than eight. The strip's height is set by the buses that run
along it, not by its cell area. West of the spill engine it carries the
flush data of the two western columns (512 wires), the load bus to their
column registers with its controls (268), the quad bus to the column
registers of the two eastern columns with valids and credits (156), those
slices' results with credits (136), and 58 wires of tile control, about
1,130 in all. M4 and M6 give
20.8 + 15.6 = 36.5 horizontal tracks per um. At 60 um these buses take
52% of them, at 80 um 39%, and the rest is needed for the M6 power
straps, the strip's own routing and the pin escapes. At 50 um they would
take 62%.

Two paths along the strip were too long for one cycle, because each
combined a wide fan-out beside the spill engine with the wire across the
strip. Global route of the top put them 133 ps and 118 ps short at SS.
The load word is therefore registered once beside the beat crossing, with
its slot, address, valids and last-word flag, before the four column
copies take it. This costs the load one cycle, and the load still counts
as finished only in the cycle in which its last word is on the bus. On
the flush side each column also registers whether it is chosen, on the
same edge as its word, and sends zeros otherwise. The word
that enters the W crossing is then the OR of the four columns, so the
column choice never has to reach all 1,024 column bits within the cycle.
The flush path keeps its latency.

The far row's pins face the channel between the rows. Its buses rise to
M7 there and run south over the near row, whose abstract stops at M6. A
far slice needs 725 wires across the 160 um of a near slice, which offers
2,500 M7 tracks, of which 90% remain beside the power via columns, so the
buses take 32%.

Pins
~~~~

Each bus keeps its bits in ascending order from west to east, and the
pins are on M5. The counts come from the top's port list.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, west to east
     - Pins
   * - south
     - quad
     - 151
   * - south
     - result
     - 34
   * - south
     - AXI read
     - 311
   * - south
     - AXI write
     - 345
   * - north
     - register port
     - 83
   * - north
     - clocks and resets
     - 6
   * - north
     - scan
     - 50

The south edge has 841 pins, which span 81 um at a two-track pitch. Quad
and result sit west of centre, and the AXI buses east of it. The north
edge has 139, with ``gclk`` at the middle of the edge. Each slice's four
scan pins (its two chains in and out) stand above the slice's own scan
pins, so that the chains cross the slices straight on M7. Placed at the
middle of the edge, slice 7's scan output needed 525 ps of wire and
buffers after the slice's own 508 ps, where the functional-mode budget
left 450 ps for them. The full order is given in the integration notes
(Pins).

Power
~~~~~

The top's power grid is M8 and M9 over the whole die, joined to the
slices' M6 pins and to the strip's M5 and M6 straps, and its power pins
are on M9. Over the slices the via stacks stand in columns 20 um apart,
so that their M7 landings block the same few tracks all the way down. As
long as a column blocks no more than 2 um, at least 90% of M7 is left for
the far row's buses. Every macro is fed by its own grid connection.
The macros count 3 mW each and the ``fakeram7_64x28`` 0.4 mW, 96.4 mW for
the 33 macros.

Clock plan
----------

Port budgets count from the mean clock arrival at each level's registers,
so insertion delay itself costs nothing at the ports. What matters is that
the top's registers and the slices' registers see the same edge.
``gclk`` enters at the middle of the north edge and runs down the central
channel as a buffered spine on M7, about 270 um, to a tap in the strip.
From the tap, balanced branches reach the eight slice clock pins and the
strip's registers. The near row's clock pins lie at the strip and the far
row's in the channel between the rows, so the near-row branches are
padded to the far-row length. The strip's registers are balanced to the
slice clock pin arrival plus the slices' own insertion delay, as the
routed slice's timing models give it. An early abstract is not used for
this, because its latency can differ from the routed slice's by tens of
ps. Inside a slice the four macros hang on the register tree, not on a
separate macro tree.

The skew between any two registers on a shared path, top to slice
included, is at most 30 ps at SS. It is shared out as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Skew
   * - arrival at the eight slice clock pins
     - 10 ps
   * - a slice's registers about its mean insertion delay
     - 10 ps
   * - the strip's registers about pin arrival plus slice insertion delay
     - 10 ps
   * - total
     - 30 ps

``fclk`` and ``rclk`` also enter on the north edge and reach only small
groups of registers in the strip, ``fclk`` beside the AXI pins. Their
budgets count from the mean arrival at their own registers, so the long
route down to the strip costs nothing, and their own skew is held to
30 ps too.

Slice port budgets
------------------

Each slice port has a budget, which is the part of the 943 ps cycle that
the top takes. For an input it runs from the clock edge at the top's
register to the slice pin, and for an output from the slice pin to the
top's register. The slice keeps the rest, less the 28.3 ps of setup
uncertainty. Both levels count from the mean clock arrival at their own
registers (see Clock plan), so the figures below are the slice's input
and output delays.

The top's part is worked out for the slice farthest from the strip
register that serves the port, which is always in the far row. Its pins
face the channel between the rows, 204 um above the top's south edge
(strip 76 um, near row 116 um, channel 12 um), and the strip's registers
lie at mid-strip, 38 um up. The far row's wires cross the near row on M7.
The distributor and collector sit about 90 um west of the top's centre
and the spill engine about 90 um east of it. Within a slice's edge the
quad and result pins lie 34 to 53 um from its west side, the load pins
54 to 79 um, ``gclk``, reset and scan at 80 um, and the flush and
tracking pins 82 to 109 um. All figures are at SS.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - clock to output of a strip register
     - 110 ps, as in the read-modify-write budget
   * - repeated wire on M7 (BUFx12f every 150 um, LVT), with its 5% derate
     - 390 ps/mm
   * - fan-out of a bus to its slices
     - 30 ps
   * - skew between a strip register and the slice's mean arrival, the
       first and third shares under Clock plan
     - 20 ps
   * - setup of a strip register
     - 20 ps
   * - margin for detours on the top's part
     - 15%, rounded up to 10 ps

The repeated wire was measured in OpenSTA as a chain of
BUFx12f_ASAP7_75t_L, each loaded with 150 um of M7 at the platform's
layer capacitance, with the wire's own RC added (366 ps/mm).

.. list-table::
   :header-rows: 1
   :widths: 20 26 24 14 8 8

   * - Group
     - Ports
     - Worst route
     - Top's part
     - Budget
     - Slice keeps
   * - quad bus
     - ``quad_*`` inputs
     - distributor to far slice 3, 483 um
     - 110 + 188 + 30 + 20 = 348
     - 410
     - 504
   * - result credit
     - ``result_credit``
     - collector to far slice 3, 487 um
     - 110 + 190 + 20 = 320
     - 370
     - 544
   * - load bus
     - ``load_*``
     - spill engine to far slice 0, 540 um
     - 110 + 211 + 30 + 20 = 371
     - 430
     - 484
   * - flush request
     - ``flush_valid``, ``flush_slot``, ``flush_address``
     - spill engine to far slice 0, 487 um
     - 110 + 190 + 30 + 20 = 350
     - 410
     - 504
   * - reset and scan input
     - ``gclk_reset_n``, ``scan_in``
     - the slice's reset copy, or a strip scan register, to far slice 3, 515 um at most
     - 110 + 201 + 30 + 20 = 361
     - 420
     - 494
   * - quad credit
     - ``quad_credit``
     - far slice 3 to the distributor's credit counter, 483 um
     - 188 + 80 (counter) + 20 + 20 = 308
     - 360
     - 554
   * - results
     - ``result_valid``, ``result_mask``, ``result_tag``
     - far slice 3 to the collector's entries, 487 um
     - 190 + 40 (entry select) + 20 + 20 = 270
     - 320
     - 594
   * - flush data
     - ``flush_data``
     - far slice 0 through its column's combiner to the spill engine, 512 um
     - 200 + 60 (combiner and FIFO write) + 20 + 20 = 300
     - 350
     - 564
   * - tracking
     - ``touched_valid``, ``touched_slot``, ``tile_done``
     - far slice 0 to the spill engine, 485 um
     - 189 + 60 (tracking logic) + 20 + 20 = 289
     - 340
     - 574
   * - scan output
     - ``scan_out``
     - far slice 3 to the next chain segment, 515 um
     - 201 + 20 + 20 = 241
     - 280
     - 634

The quad bus and load bus rows are worked out as if one strip register
drove all eight slices. Each of these buses leaves from a copy below each
column, whose worst route is the 166 um up to the far slice above it plus
at most a column's width, so the two rows hold with room to spare. They
are kept as they are, because the slice's input constraints come from
them.

The slice registers every port at its boundary: the quad bus goes into
the input queue's entries, the load and flush requests into their
request registers, and flush data, results, credit and tracking leave
from registers. Its share is therefore one wire and a register, and the
slack on its side is kept on purpose, because the top's part rests on
estimates until the top is placed. The reset is the exception, since it
fans out to every control flip-flop of the slice.

For hold, every input has a minimum delay of 0 ps, which is a strip
register's clock to output at FF (about 30 ps) less the 20 ps of skew,
rounded down. Every output has a minimum delay of -30 ps, a strip
register's hold time of about 10 ps plus the 20 ps of skew, with no wire
delay.

Every input, ``gclk`` included, is driven by a BUFx2_ASAP7_75t_R of the
top and every output sees 4 fF. Timing views are written without the
driving cell, because the timing model would count the clock port's
driver into every arc. In the scan shift mode (10 ns) every port has
4 ns, 40% of the period, and the minimum delays stay as above.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Budget
     - Figure
   * - Quad to result
     - 9 edges at 8 lanes, counted as the specification counts (see
       Pipeline), against its cap of 10, without contention. At 4 lanes a
       full quad takes 11, over the cap
   * - Read-modify-write loop at SS
     - clock to output of the scan flip-flop 110 ps, forwarding 25, 24-bit
       depth compare 320 (stencil in parallel), pass fan-out, merge and
       slot select 120, wire to the 1,024 write-data pins 90, macro setup
       55 with its 10% derate, uncertainty 28, in all 748 of 943 ps as
       first planned. The bypass took the 25 ps of forwarding out of the
       loop, whose worst path at placement is now the read register,
       one lane's depth compare and the write-data net to all four macros
       (run 009)
   * - Flush of a fully touched tile, from its last quad
     - drain of the slice queues 4 x 4 = 16 cycles, 512 write beats at one
       per ``fclk`` cycle 512 x 1.25 / 0.943 = 679, last response 40
       ``fclk`` cycles later 53, crossings about 15, in all about 763 of
       the 800
   * - Next tile's load, from the TILE_START that names it
     - (40 + 512) x 1.25 / 0.943 = 732 cycles, crossings about 15, the
       load stage in the strip 1, in all about 748, hidden behind a render
       of at least 800 cycles
   * - Read bursts outstanding
     - a 16-beat burst holds its place for 40 + 16 + about 8 = 64 ``fclk``
       cycles, so four in flight carry one beat per cycle, and the master
       keeps five in steady state (six at most). Three would give only
       0.75 beat per cycle.
   * - Slots
     - a tile's flush ends about 763 cycles after its last quad, before
       the next 800-quad tile ends, so four slots keep one spare
   * - Sustained rate
     - 1 quad per cycle, against a peak of 8 / 4 = 2 at both 8 and 4
       lanes
   * - Clock skew at SS
     - 30 ps, shared out under Clock plan
   * - Static IR drop, under 3% per rail
     - slice 0.9% from its M6 pins, top 2.0% from its feed points on M9,
       together 2.9% (20.3 mV of 21 mV at the typical 0.7 V)
   * - Cells
     - slice 21,000 and top 16,000, 8 x 21,000 + 16,000 = 184,000, with
       twice each level's figure as the specification's ceiling
   * - SLVT cells
     - at most 35% of each level's cells, the specification's limit,
       before and after the kit update. The base aims at 30% to leave the
       update's repairs some room.
   * - Banned cells at base
     - FA, HA and SLVT XOR and XNOR under 3% of each level's instances at
       every synthesis (see Kit update)

Kit update
~~~~~~~~~~

The kit update bans every FA and HA cell and the SLVT XOR and XNOR, and
raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7. It is taken
as an ECO on the routed databases of both levels, in which under 15% of
instances may change, and macros, pins and outlines stay where they are.
Replacing one full adder takes about four instances, so 3% of banned cells
would take 12% of the 15%, and the rest is left for sizing and buffers
against the higher capacitance. The base closes with about 40 ps of setup
slack at SS on the read-modify-write loop and the interpolators, because
they carry most of the wire load and the adders.
