Tile depth/stencil unit: interface
==================================

The unit tests depth and stencil for every 2x2 quad of a 32x32-pixel tile
that it holds on chip, and spills tiles to and from L2 over AXI. This page
defines everything that can be seen at its ports and registers, so that the
unit can be verified from it. Where this page and the plan differ, this page
holds.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
     - Reset (active low)
     - Reset latency (cycles)
   * - ``gclk``
     - 943 ps
     - quad input, results, all tile state, configuration
     - ``gclk_reset_n``
     - 3
   * - ``fclk``
     - 1.25 ns
     - AXI read and write channels
     - ``fclk_reset_n``
     - 2
   * - ``rclk``
     - 10 ns
     - register port
     - ``rclk_reset_n``
     - 2

The three clocks are asynchronous to each other. Each reset may be asserted
at any time without regard to any clock. Inside the unit each reset is
synchronized to its own clock on both edges by two flip-flops. The ``gclk``
reset then passes one more register, which has a copy for each slice and for
each unit of the shared logic, because one flip-flop cannot reach every
slice within a cycle. A domain enters reset the number of its own clock
cycles given in the table after its pin falls, and leaves it the same number
of cycles after the pin rises, with every part of the domain on the same
edge. For example, after ``gclk_reset_n`` rises, the third ``gclk`` edge is
the last on which the ``gclk`` logic is reset, and a quad offered in the
cycle after it is taken on the fourth. A reset pin must stay low for at
least four cycles of its own clock, and that clock must run meanwhile. All
three resets are asserted together at power-up and after scan.
A reset of one domain alone is described under `Resets of one domain`_.

Every ready, valid and acknowledge output is low while its domain is in
reset, so no handshake completes while the logic behind the port is in
reset.

Ports
-----

All buses are little-endian: bit 0 is the least significant.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1, 1
     - gclk
     - quad input handshake
   * - ``quad_command``
     - in
     - 2
     - gclk
     - QUAD 0, TILE_START 1, TILE_END 2, STATE 3
   * - ``quad_x``, ``quad_y``
     - in
     - 4, 4
     - gclk
     - quad position in the tile, in quads
   * - ``quad_coverage``
     - in
     - 16
     - gclk
     - covered samples
   * - ``quad_depth``
     - in
     - 35
     - gclk
     - plane depth at the top-left pixel centre, signed 27.8
   * - ``quad_depth_dx``, ``quad_depth_dy``
     - in
     - 32, 32
     - gclk
     - plane gradients per pixel, signed 24.8
   * - ``quad_stencil_reference``
     - in
     - 8
     - gclk
     - stencil reference
   * - ``quad_tag``
     - in
     - 16
     - gclk
     - returned with the result
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - gclk
     - result handshake
   * - ``result_mask``, ``result_tag``
     - out
     - 16, 16
     - gclk
     - passing samples and the quad's tag
   * - ``axi_ar*``, ``axi_r*``
     - out, in
     - as listed
     - fclk
     - AXI4 read. Outputs ``arvalid``, ``araddr[39:0]``, ``arlen[7:0]``,
       ``rready``. Inputs ``arready``, ``rvalid``, ``rdata[255:0]``,
       ``rresp[1:0]``, ``rlast``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - out, in
     - as listed
     - fclk
     - AXI4 write. Outputs ``awvalid``, ``awaddr[39:0]``, ``awlen[7:0]``,
       ``wvalid``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``,
       ``bready``. Inputs ``awready``, ``wready``, ``bvalid``,
       ``bresp[1:0]``
   * - ``reg_request``, ``reg_acknowledge``
     - in, out
     - 1, 1
     - rclk
     - register handshake
   * - ``reg_write``, ``reg_address``, ``reg_write_data``
     - in
     - 1, 16, 32
     - rclk
     - register access
   * - ``reg_read_data``
     - out
     - 32
     - rclk
     - register read data
   * - ``scan_enable``, ``scan_mode``
     - in
     - 1, 1
     - any
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - shift clock of each chain
     - scan chains

Quad input
----------

A command is taken on a rising ``gclk`` edge on which ``quad_valid`` and
``quad_ready`` are both high. The producer holds every ``quad_*`` input
stable while ``quad_valid`` is high and ``quad_ready`` is low, and may not
withdraw a command that it has offered. Once the ``gclk`` domain is in
reset, an offered command may be withdrawn and is lost, and one that is
kept offered is taken after the reset. ``quad_ready`` may depend on the
unit's state only, never combinationally on ``quad_valid``.

A quad covers pixels ``(2*quad_x + px, 2*quad_y + py)`` of the tile for
``px, py`` in 0 and 1, with y growing downwards. Its pixels are numbered
``p = 2*py + px`` (0 top left, 1 top right, 2 bottom left, 3 bottom right),
and its samples ``i = 4*p + s`` for the four samples ``s`` of each pixel.
Bit ``i`` of ``quad_coverage`` and of ``result_mask`` belongs to sample
``i``.

Commands must come in the order of this grammar, where STATE may also stand
between tiles::

   pass  := { TILE_START { QUAD | STATE } TILE_END }
   
.. list-table:: Fields by command (fields not listed are ignored)
   :header-rows: 1

   * - Command
     - Fields
   * - QUAD
     - ``quad_x``, ``quad_y``, ``quad_coverage``, ``quad_depth``,
       ``quad_depth_dx``, ``quad_depth_dy``, ``quad_stencil_reference``,
       ``quad_tag``
   * - TILE_START
     - ``quad_depth_dx[10:0]`` tile index T, ``quad_depth_dx[11]`` T starts
       from memory (1) or from the clear value (0), ``quad_depth_dy[10:0]``
       next tile N, ``quad_depth_dy[11]`` N starts from memory,
       ``quad_depth_dy[15]`` no next tile (1)
   * - TILE_END
     - none
   * - STATE
     - ``quad_depth_dx[2:0]`` depth function, ``[3]`` depth write enable,
       ``[4]`` stencil test enable, ``[7:5]`` stencil function,
       ``[10:8]`` stencil-fail operation, ``[13:11]`` depth-fail operation,
       ``[16:14]`` pass operation; ``quad_depth_dy[7:0]`` stencil read mask,
       ``[15:8]`` stencil write mask

A STATE command applies to every QUAD taken after it. After a ``gclk`` reset
the state is: depth function LESS, depth writes on, stencil test off,
stencil function ALWAYS, all three operations KEEP, both masks 0xFF.

A command that breaks the grammar sets ``STATUS.SEQUENCE_ERROR``. A QUAD
outside a tile returns a result with mask 0 and changes nothing. A
TILE_START inside a tile and a TILE_END outside one are dropped.

Every QUAD returns exactly one result. No other command returns one.

Depth plane and sample positions
--------------------------------

``quad_depth`` (z0) is signed with 8 fraction bits, so it can lie outside
the depth range when the top-left pixel centre is outside the primitive.
``quad_depth_dx`` and ``quad_depth_dy`` are signed with 8 fraction bits.
The sample positions are those of the standard 4x pattern, in sixteenths of
a pixel from the pixel centre:

.. list-table::
   :header-rows: 1

   * - Sample s
     - 0
     - 1
     - 2
     - 3
   * - x offset
     - -2
     - 6
     - -6
     - 2
   * - y offset
     - -6
     - -2
     - 2
     - 6

Here z0, dx and dy stand for the port fields read as two's-complement
integers (the real depth times 256). The depth of sample s of pixel
(px, py) is computed exactly as::

   a = 16*z0 + dx*(16*px + xoffset(s)) + dy*(16*py + yoffset(s))
   z = floor((a + 2048) / 4096)
   depth = min(max(z, 0), 16777215)

``a`` needs 40 bits. The rounding is to nearest with halves rounded up, and
the clamp to the 24-bit range comes only after the interpolation.

Depth and stencil test
----------------------

Each covered sample is tested against its stored depth (24 bits) and stencil
(8 bits). Uncovered samples are neither tested nor changed, and their mask
bits are 0.

.. list-table:: Compare functions (code: passes when)
   :header-rows: 1

   * - 0 NEVER
     - 1 LESS
     - 2 EQUAL
     - 3 LEQUAL
     - 4 GREATER
     - 5 NOTEQUAL
     - 6 GEQUAL
     - 7 ALWAYS
   * - never
     - new < stored
     - new = stored
     - new <= stored
     - new > stored
     - new != stored
     - new >= stored
     - always

For depth, "new" is the sample's interpolated depth. For stencil, "new" is
``reference & read_mask`` and "stored" is ``stored_stencil & read_mask``,
both unsigned.

.. list-table:: Stencil operations
   :header-rows: 1

   * - Code
     - Operation
     - Result
   * - 0
     - KEEP
     - stored
   * - 1
     - ZERO
     - 0
   * - 2
     - REPLACE
     - reference
   * - 3
     - INCR_SAT
     - stored + 1, at most 255
   * - 4
     - DECR_SAT
     - stored - 1, at least 0
   * - 5
     - INVERT
     - bitwise inverse of stored
   * - 6
     - INCR_WRAP
     - stored + 1 modulo 256
   * - 7
     - DECR_WRAP
     - stored - 1 modulo 256

For a covered sample:

1. If the stencil test is enabled and fails, the stencil-fail operation is
   applied and the depth is kept.
2. Otherwise, if the depth test fails, the depth-fail operation is applied
   (when the stencil test is enabled) and the depth is kept.
3. Otherwise the sample passes, its mask bit is 1, the pass operation is
   applied (when the stencil test is enabled) and, if depth writes are on,
   the depth is replaced by the interpolated depth.

An operation's result is written through the write mask:
``stencil = (stored & ~write_mask) | (result & write_mask)``. With the
stencil test disabled the stencil never changes.

Quads are processed in command order per sample: a quad always sees the
depth and stencil left by every earlier quad of the tile, including one that
was taken in the cycle before it on the same pixels.

Results
-------

A result is taken on a rising ``gclk`` edge on which ``result_valid`` and
``result_ready`` are both high, and the unit holds it stable until then.
Results of quads that belong to different slices may return in any order.
Results of quads of the same slice return in command order. The slice of a
quad is ``{quad_y[0] ^ quad_x[2], quad_x[1:0] ^ quad_y[2:1]}``.

Without contention, the result of a quad is offered at most 10 ``gclk``
cycles after the edge that took it, counted as the rising edges from that
edge to the first edge on which ``result_valid`` is high with its tag.
Without contention means that the quad's slice holds no earlier command,
no other slice offers a result meanwhile, ``result_ready`` is high, and the
tile's load has finished.

With 8 sample lanes per slice the unit takes one command per cycle in a
sustained stream, on tiles of 800 quads or more, when translations hit, the
fabric returns one beat per ``fclk`` cycle after 40 cycles, ``result_ready``
stays high, and the stream spreads over the slices at least as evenly as a
row or a column of quads does (any eight consecutive quads along a row or a
column of a tile lie in eight different slices). The rate counts every
command, since TILE_START, TILE_END and STATE take an input cycle like a
quad. Under the same conditions a tile's flush and the load that the
following TILE_START starts (of the tile that it names) have both finished
(the flush's last write response received, the load's last word written)
within 800 ``gclk`` cycles of the edge that took the tile's last quad.

Tiles, slots and memory
-----------------------

A tile is 32x32 pixels, 16 KiB of D24S8 samples. A sample is stored as a
32-bit word with the depth in bits 23:0 and the stencil in bits 31:24.
Tile index T (11 bits) lies in page ``T[10:2]`` (64 KiB, four tiles) at byte
offset ``T[1:0] * 16384``. Within a tile the bytes are ordered by slice
(2 KiB each), then by word (32 bytes each). Word ``w`` of slice ``k`` holds
the two pixels of one row of one quad position::

   k = {qy[0] ^ qx[2], qx[1:0] ^ qy[2:1]}
   w = {qy[3:1], qx[3:2], py}
   byte = 2048*k + 32*w + 16*px + 4*s

for quad position (qx, qy), pixel (px, py) and sample s. The L2 address
of a sample is ``(ppn << 16) + (T[1:0] << 14) + byte``, where ppn is the
physical page number from the page table. AXI data bit ``8*b + j`` of a beat
at address A is bit j of byte ``A + b``.

The clear value of a sample is ``{CLEAR_STENCIL, CLEAR_DEPTH}``.

TILE_START and the next tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TILE_START names the tile to render and, unless ``quad_depth_dy[15]`` is
set, the next tile, so that the next tile's load runs while this one
renders. The last tile of a render pass names no next tile.

If the previous TILE_START named a next tile, this TILE_START must carry the
same tile index and source. The unit renders the named tile, and a mismatch
sets ``STATUS.SEQUENCE_ERROR``. The mismatching TILE_START's own next-tile
fields still name the next tile. If no next tile was named (the first tile
of a pass, and the first tile after a ``gclk`` reset), the tile's load
starts at its own TILE_START. The unit takes no command after a TILE_START
until the tile's load has finished, which with a named next tile has
normally already happened.

Outcome of a tile sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

The results and the final L2 image are those of the following sequential
model, whatever the timing and whatever order AXI gives to reads and writes:

1. At TILE_START the tile's image is loaded. It is read from L2 if the tile
   starts from memory and its page is present, and is the clear value
   everywhere otherwise.
2. The tile's quads are tested and update the image in command order.
3. At TILE_END the image is written back to L2 if the page is present.

The unit writes less than step 3 says but with the same outcome. A slice's
2 KiB part of the tile is written only if the slice is touched, which means
that it wrote back a changed word during the tile, or that the tile started
from the clear value (L2 still holds older contents). A flush to a page that
is not present is dropped, and a load from such a page fills the tile with
the clear value without an AXI read.

Requests that meet on one tile are settled as follows, and each gives the
sequential outcome:

.. list-table::
   :header-rows: 1

   * - Case
     - What the unit does
   * - The next tile equals the rendering tile (A, A), from memory, page
       present
     - The tile stays in its slot. It is neither flushed nor loaded, and its
       touched slices stay touched.
   * - The next tile, or the first tile of a pass, equals a tile whose flush
       is pending or running (A, B, A), from memory, page present
     - The load waits for that flush's last write response, then the flushed
       slot becomes the loaded tile without an AXI read. Its slices are
       untouched again.
   * - Either case with the page not present
     - Nothing is flushed and the tile starts from the clear value.
   * - A tile that starts from the clear value, whatever is in flight
     - It is filled with the clear value and every slice is touched.

When software changes a page-table entry during a pass, a load whose tile
has not started rendering, or a flush that has not finished, and that has
issued no AXI burst when ``CONTROL.INVALIDATE`` is written (a keep, a reuse
and a clear fill never issue one) follows the new entry, and one whose walk
is in flight at that time may follow either entry.

Page table and mapping cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The page table holds one 32-bit entry per page, at byte address
``TABLE_BASE + 4*page`` (page = ``T[10:2]``, 512 pages). Entry bit 0 is
"present", bits 31:8 are the physical page number (address bits 39:16), and
bits 7:1 are ignored.

Translations are kept in a direct-mapped cache of 64 entries (index
``page[5:0]``, tag ``page[8:6]``). A miss reads the entry from L2 with a
single-beat read at the entry's address with bits 4:0 cleared, and takes the
entry from data bits ``32*a+31 : 32*a`` where ``a`` is address bits 4:2. A
read of an entry that returns an error response fills the cache with "not
present" and sets ``STATUS.TABLE_ERROR``.

The translation for a tile's flush and for the next tile's load are both
requested at the TILE_START that names them, so a walk is normally hidden by
the rendering. A miss stalls only its own direction (flush or load).

Software that changes a page-table entry that the unit may hold must write
``CONTROL.INVALIDATE`` afterwards and wait for its acknowledge. The write
clears every cache entry at once, and drops the translations already taken
for flushes and loads that have not issued their first AXI burst, which are
then walked again. A load that was settled without a burst (kept, reused or
filled with the clear value) and whose tile has not started rendering is
walked and settled again as well. A page walk that is in flight at that time
still serves its own request but does not fill the cache. The acknowledge
comes once every such walk has finished, and every transfer that had issued
a burst before the invalidate or that a stale walk served has finished too,
so after it no transfer uses an old translation. An invalidate that is
pending over a ``gclk`` reset is taken again after it, and is then
acknowledged only once every AXI response outstanding from before the reset
has been discarded. A write to ``TABLE_BASE_LOW`` or ``TABLE_BASE_HIGH``
leaves the cache as it is, so software writes ``CONTROL.INVALIDATE`` after
moving the table. Two pages that map to the same physical page are not
supported. A page is moved to another physical page only while none of its
tiles is in flight.

AXI master
----------

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bursts
     - Data
   * - Flush of one touched slice
     - 4 write bursts, ``awlen`` 15, ascending addresses
     - ``wstrb`` all ones
   * - Load of a tile from memory
     - 32 read bursts, ``arlen`` 15, ascending addresses
     - every beat written to its word
   * - Page-table read
     - 1 read, ``arlen`` 0
     - one 32-bit entry selected as above

A burst's first ``axi_wvalid`` never comes before its ``axi_awvalid``.
Every burst is INCR with 32-byte beats and ID 0, so the signals for ID,
burst type, size, cache and protection are not ports and take their AXI
defaults. ``axi_awlen`` is always 15 and is a constant output for that
reason. Addresses are 32-byte aligned, and no burst crosses a 2 KiB
boundary. The master keeps up to six read bursts outstanding and issues
write bursts as their data comes. Reads return in
order (one ID), and the unit does not depend on any order between the read
and the write channels.

A write response other than OKAY sets ``STATUS.WRITE_ERROR``, and the
flush still counts as complete. A read response other than OKAY on a tile
load sets ``STATUS.READ_ERROR``, and the beat's data is stored as received.

Register port
-------------

An access is taken on a rising ``rclk`` edge on which ``reg_request`` and
``reg_acknowledge`` are both high. The initiator raises ``reg_request`` with
``reg_write``, ``reg_address`` and ``reg_write_data`` and holds them until
that edge. ``reg_acknowledge`` is high for exactly one cycle per access, and
``reg_read_data`` carries the read value in that cycle and holds it until
the next read is acknowledged. The initiator may keep ``reg_request`` high
for the next access, which is then acknowledged at least four ``rclk``
cycles later. Address bits 1:0 are ignored. Unlisted addresses read 0 and
ignore writes. Every write is idempotent and no read has a side effect.

.. list-table:: Registers (R read-only, RW read-write, W1C write 1 to clear)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - IDENTITY
     - 31:0
     - R
     - 0x5A7D0100
     - unit and revision
   * - 0x04
     - CONTROL
     - 0 INVALIDATE
     - W, reads 0
     - 0
     - write 1 to invalidate the mapping cache
   * - 0x08
     - STATUS
     - 0 BUSY (R), 1 TABLE_ERROR, 2 READ_ERROR, 3 WRITE_ERROR,
       4 SEQUENCE_ERROR (W1C)
     - R, W1C
     - 0
     - BUSY is high while any tile is in flight. An error in the same
       ``gclk`` cycle as the clear of its bit leaves the bit set, and an AXI
       error response that arrives while the clear crosses may fall on
       either side of it.
   * - 0x10
     - CLEAR_DEPTH
     - 23:0
     - RW, held
     - 0xFFFFFF
     - depth of the clear value
   * - 0x14
     - CLEAR_STENCIL
     - 7:0
     - RW, held
     - 0
     - stencil of the clear value
   * - 0x18
     - TABLE_BASE_LOW
     - 31:2
     - RW, held
     - 0
     - page-table address bits 31:2
   * - 0x1C
     - TABLE_BASE_HIGH
     - 7:0
     - RW, held
     - 0
     - page-table address bits 39:32
   * - 0x20
     - QUAD_COUNT
     - 31:0
     - R
     - 0
     - QUAD commands taken, wrapping
   * - 0x24
     - TILE_COUNT
     - 31:0
     - R
     - 0
     - tiles ended (TILE_END commands that were not dropped), wrapping
   * - 0x28
     - MISS_COUNT
     - 31:0
     - R
     - 0
     - page walks started
   * - 0x2C
     - FLUSH_COUNT
     - 31:0
     - R
     - 0
     - 2 KiB slice parts written to L2
   * - 0x30
     - LOAD_COUNT
     - 31:0
     - R
     - 0
     - tiles loaded from L2 over AXI

A tile is in flight from the TILE_START that starts or names it until its
flush has completed (its last write response, or the decision to drop it).
A write to a register marked "held" is acknowledged only once no tile is in
flight and no command waits inside the unit (results waiting to be taken
do not count), so the clear value and the page-table base never change
under a tile. Software must therefore end a render pass (its last
TILE_START names no next tile) and wait for that acknowledge before the
next pass's first TILE_START. Reads are never held.

Resets of one domain
--------------------

``gclk_reset_n`` alone
   Every tile, command and result in the unit is abandoned; no result is
   returned for a quad taken before the reset. Configuration, state,
   counters and status return to their reset values and the mapping cache is
   emptied. On AXI, a write burst that has started is finished with
   ``wstrb`` zero, and every outstanding response is awaited and discarded.
   A burst has started once its ``axi_awvalid`` has been raised. A read or
   write address can still be issued up to one ``gclk`` cycle and four
   ``fclk`` cycles after the domain enters reset (at the rated clocks,
   within 8.8 ns of the fall of ``gclk_reset_n``), and none after that until
   the ``gclk`` domain is out of reset. A tile whose flush was interrupted
   is left in L2 with each beat either written or not. A register access
   that the ``gclk`` domain has not yet served when it enters reset
   completes after the reset, on the reset configuration. One that it has
   served is acknowledged once, even when the acknowledge comes after the
   reset, and the reset undoes a write among them like the rest of the
   configuration.
   ``quad_ready`` is high in the first cycle after the reset ends. A
   TILE_START taken then may hold it low for some cycles, until the spill
   engine grants the tile.

``fclk_reset_n`` alone
   The fabric is taken to be reset with ``fclk``, and every AXI transaction
   in flight is abandoned. The AXI outputs are idle during the reset. Once
   it ends, the unit repeats every interrupted flush, load and page walk
   from its start. Results and the final L2 image are those without the
   reset, and quads are taken throughout unless a load is needed. A
   transfer that the reset repeats is counted once.

``rclk_reset_n`` alone
   Only the register port's handshake and ``reg_read_data`` (to 0) are
   reset. An access in progress is abandoned, and a write in progress may or
   may not take effect. The configuration is kept.

In every case the first access offered in the first cycle after the reset
ends is taken as soon as the port is ready, and is served normally.

Scan
----

With ``scan_mode`` high the reset synchronizers are bypassed, so each
reset pin acts directly. With ``scan_enable`` high every flip-flop shifts:
``scan_in[n]`` to ``scan_out[n]`` for each chain n, with clock gates open.
Chains 0 to 15 lie in the slices (two per slice, slice k holding chains
2k and 2k+1), chains 16 to 20 in the top's ``gclk`` logic, 21 and 22 in
its ``fclk`` logic and 23 in its ``rclk`` logic. Each chain is clocked by
its own domain's clock, which in shift mode runs at 10 ns. To leave scan,
all three resets are asserted for at least three cycles of each clock while
``scan_mode`` is still high, so that the synchronizers and the ``gclk``
reset copies fill with the asserted reset, and held for at least four
cycles of each clock after ``scan_mode`` falls.

Partition ports
---------------

``depth_slice`` is placed eight times. Its ports face the top's quad
distributor, result collector and spill engine, all on ``gclk``, and its
reset is its own registered copy of the top's synchronized ``gclk`` reset
(active low, synchronous).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``quad_valid``
     - in
     - 1
     - a command for this slice; the distributor sends one only when the
       slice has a credit
   * - ``quad_command``, ``quad_coverage``, ``quad_depth``,
       ``quad_depth_dx``, ``quad_depth_dy``, ``quad_stencil_reference``,
       ``quad_tag``
     - in
     - as at the top
     - the same at every slice; the two slices of a column read one copy
       of the bus
   * - ``quad_position``
     - in
     - 5
     - ``{quad_y[3:1], quad_x[3:2]}``, the quad's word pair in the slice
   * - ``quad_slot``
     - in
     - 2
     - with TILE_START, the tile's slot (macro)
   * - ``quad_credit``
     - out
     - 1
     - one-cycle pulse when an entry leaves the four-entry input queue
   * - ``result_valid``, ``result_mask``, ``result_tag``
     - out
     - 1, 16, 16
     - one-cycle result; sent only with a result credit
   * - ``result_credit``
     - in
     - 1
     - pulse when the collector frees one of the slice's four entries
   * - ``load_valid``, ``load_slot``, ``load_address``, ``load_data``
     - in
     - 1, 2, 6, 256
     - write ``load_data`` to word ``load_address`` of the slot; never the
       slot of a tile that the slice renders, from the TILE_START that gives
       the slot until that tile's ``tile_done``
   * - ``flush_valid``, ``flush_slot``, ``flush_address``
     - in
     - 1, 2, 6
     - read a word of a slot that is not rendering
   * - ``flush_data``
     - out
     - 256
     - the word, valid exactly three cycles after ``flush_valid`` and held
       until the next one
   * - ``touched_valid``, ``touched_slot``
     - out
     - 1, 2
     - pulse two cycles after each write-back that changed its word,
       naming its slot
   * - ``tile_done``
     - out
     - 1
     - pulse once per TILE_END, after the slice's last write-back of the
       tile has been issued to its macro and after every ``touched_valid``
       pulse of the tile
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - the slice's two scan chains
