Tile depth/stencil unit: protocol models
========================================

Two Murphi models check the parts of the unit whose ordering rules are
easiest to get wrong. ``model/spill_protocol.m`` holds the messages of the
spill protocol: slot roles, tile starts and ends, flushes, loads,
translations, the invalidate, the AXI channels and the reset of each clock
domain. ``model/rmw_pipeline.m`` follows one slice's read-modify-write
pipeline cycle by cycle, with its slot table and forwarding register. Both
are kept at the smallest size at which requests collide. What they found
and what had to be decided to write them is listed below, and each
counterexample has a testbench case.

Running the models
------------------

``make model`` generates each verifier with ``rumur`` (Debian package
``rumur``), compiles it with ``cc -std=c11 -O2 -mcx16`` into
``build/model/``, and runs it with 4 threads and a limit of 300 s. A model
passes only when the verifier exits with 0 and prints ``No error found``.
A missing tool, a violated property, a deadlock or a time-out fails the
target, which then prints the end of the log with the counterexample.
Deadlock detection is rumur's ``stuck`` mode. Every rule of both models
except ``finished`` consumes bounded work (tile starts, commands,
transfers, resets, rewrites), so the state graph has no cycle, and a state
other than the final one with no enabled rule is a deadlock. This is how
"every tile eventually renders and every flush completes when the fabric
answers" is checked. Idle fields are undefined in both models.

.. list-table:: Measured with ``make model`` on the 15-core machine
   (load average about 8)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``spill_protocol``
     - 6,449,481
     - 28,990,730
     - 163 s
     - No error found
   * - ``rmw_pipeline``
     - 2,385,513
     - 8,039,620
     - 7 s
     - No error found

Generating and compiling both verifiers takes about another 30 s, and the
whole target took 3 min 21 s.

Spill protocol model
--------------------

The model has a distributor, two slices with their input queues, the
spill engine's slot table, its tile-end queue, load queue and queue of
prepared slots, a flush walker and a load walker, the mapping cache,
the crossings, an AXI fabric with in-order read and write channels and no
order between them, L2, the page table, and software that rewrites a
page-table entry and writes ``CONTROL.INVALIDATE``. The slot states are
those of the plan, and a RESERVED slot is a FLUSH_WAIT or FLUSHING slot
whose reuse flag is set.

A tile's image in one slice is abstracted to a small version number. The
clear value is 0, L2 starts at 1, and the quads of the run's n-th tile
start leave version n + 1 in each slice that they change, so every image
of a tile differs from every older one. Beside the unit, the model keeps the sequential
reference of the interface specification (section Outcome of a tile
sequence): at TILE_START the tile's image is taken from the reference L2
if it starts from memory and its page is present, and at TILE_END the
image is written to the reference L2 if the page is present. Each quad
carries the version that the reference expects to find in the slot.

A write reaches L2 at some time before its response. A read returns its
address's contents at some time between its issue and its data. The model
samples a read when its data returns, and explores an earlier sample only
while a write to the same tile has yet to land, since L2 changes at no
other time. A page walk returns the old entry when it had read it before
the rewrite.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - A slot has one role
     - one state per slot, at most one RENDER and one FLUSHING slot, a
       slice inside a tile always renders a RENDER or FLUSH_WAIT slot
   * - No load writes a render slot
     - no clear fill, load allocation or load data reaches a slot that
       any slice, lagging or not, renders
   * - No flush reads a slot being written
     - the same check at every flush write, including a repeated one
   * - Data
     - every quad finds the reference's image in its slot; L2 holds the
       reference image of every tile at the end of a run
   * - Order
     - tile starts are granted in order, loads complete in the order of
       their tile starts, ``tile_done`` is taken by the oldest ended tile
       of its slice, write responses belong to the running flush
   * - Unexpected messages
     - read data, walk data, a write response or ``tile_done`` that the
       receiving state does not expect is an error
   * - Invalidate
     - no cache entry holds the old page-table entry once the invalidate
       has reached ``gclk``, and no AXI access to the old page is in flight
       or issued after the acknowledge
   * - Deadlock
     - stuck states, as above

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Model
     - Unit
   * - Slices
     - 2 (enough to lag)
     - 8
   * - Slots
     - 4, allocated by the spill engine for all slices
     - 4
   * - Tiles
     - 2, each on its own page, the first page present and the second
       present or not
     - 2,048
   * - Tile starts in one run
     - 3, in passes of any length
     - unbounded
   * - Slice input queue
     - 3 commands (TILE_START with the tile's quads, TILE_END)
     - 4 commands
   * - Quads
     - one write of a changed word per slice and tile, or none
     - up to 32 quad positions per slice
   * - AXI
     - one read per load, one write per flush with the touched slices,
       one read per page walk
     - 32 read bursts, 4 write bursts per slice, 1 read
   * - Resets
     - one per run, ``gclk`` or ``fclk``
     - any
   * - Page-table rewrites
     - one per run, present to not present
     - any

What it leaves out
~~~~~~~~~~~~~~~~~~

To finish under five minutes the model leaves out the following.

* An ``fclk`` reset is taken only while a load's read or a flush's write
  is outstanding, and never after a page-table rewrite. A ``gclk`` reset
  is taken only while AXI transactions are outstanding. A rewrite never
  follows a reset.
* After a reset or a rewrite the stream only finishes its render pass,
  and after a ``gclk`` reset one more pass of one tile starts.
* A rewrite happens only while the page is being walked. The images of
  a rewritten tile are no longer checked.
* Transfers are whole tiles, so a flush cannot land in part. After a
  ``gclk`` reset the L2 image of every tile whose write-back had not
  finished is taken as undefined, as the interface specification allows.
* Four tiles per page, cache conflicts in the direct-mapped cache, error
  responses, the status bits and counters, STATE commands,
  ``SEQUENCE_ERROR``, the held registers, the ``rclk`` reset, and
  mismatched tile starts.

Decisions
~~~~~~~~~

These were needed to write the model and belong in the specification.

1. The spill engine tracks tile ends in one queue in command order. A
   slice's ``tile_done`` belongs to the oldest ended tile that the slice
   has not yet reported. An entry whose slot is kept (A, A) is retired
   without a flush. The model needs one entry per tile start of a run
   (with four tile starts and three entries it overflowed), so in the unit
   the queue must hold as many TILE_ENDs as can be outstanding, or the
   distributor must hold TILE_END while it is full.
2. A tile start is granted with the head of a queue of prepared slots,
   which are pushed in the order of their loads, never by looking up the
   tile number (case 2 below).
3. The rendering tile that a load is compared with is the tile of the
   TILE_START that named the load, even while that TILE_START waits for
   its grant. Its slot is then the last prepared slot. A slot can be kept
   for several tile starts in a row (A, A, A) (case 3 below).
4. The comparison is made when the load's own translation has returned
   "present", against the slots at that time. If the rendering tile has
   ended by then, the match is with its pending flush and the slot is
   reused instead of kept. Both give the sequential outcome.
5. When two flushes of the tile are pending or running, the newer one is
   reused (seeded run ``any_flush``).
6. Loads are decided and completed one at a time in the order of their
   tile starts. Flushes start one at a time in the order of their tile
   ends. An ``fclk`` reset therefore repeats at most one flush, and that
   flush reads its slot again.
7. The flush translation of a tile is requested when its TILE_START is
   granted, which in a stream is the cycle of the TILE_START.
8. An invalidate walks again every translation that no transfer has used
   yet. A running flush and a load whose reads have been issued count as
   used, and the acknowledge waits for them. A stale walk still serves its
   request, and the acknowledge also waits for the transfer that it
   served.
9. After a ``gclk`` reset, an invalidate that is pending (or repeated by
   the register port) is acknowledged only once the crossings have
   reopened, that is, once every AXI response outstanding from before the
   reset has been discarded (case 1 below).

Read-modify-write pipeline model
--------------------------------

The model follows one slice at eight lanes, one rule firing per
``gclk`` cycle, with the input queue, the port sequencer, the two read
stages, the compare stage, the forwarding register, the render slot and
the spill engine's view of each slot (loaded, rendering, ended, done,
flushed). The distributor and the spill engine act between cycles: commands
enter the queue at any time, and the engine flushes a slot as soon as
``tile_done`` allows it and refills it at once, which is the fastest they
can be.

The port timing is as follows. A read issued in cycle t sees every write
up to cycle t-1 and reaches the compare stage in cycle t+2. The compare
picks the newer matching forwarding entry, then the older one, then the
read data. A changed word is written in the same cycle and pushed into the
forwarding register, which shifts every cycle. The port reads in every
cycle that is not the write cycle of the read two cycles earlier, and that
cycle is kept for the write even when the word does not change. A full
quad therefore reads in t and t+1 and writes in t+2 and t+3. A partial
quad reads in t and writes in t+2, and the next quad's read goes into
t+1. TILE_START and TILE_END take no cycle of the sequencer, so the first
read of a tile can follow the last read of the previous tile directly.

Word values are abstracted to counters. Every write of a changed word and
every refill takes a new value, so a stale value never equals the latest.
A reference keeps the latest value of each word of each slot, and a
refill count per slot.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - Every compare sees the latest write
     - the forwarded or read value equals the reference's latest value of
       the word in its slot
   * - No stale entry after a refill
     - a matching entry was written since the slot's last refill
   * - No write after ``tile_done``
     - every write-back goes to a slot whose tile has not reported
       ``tile_done`` (or whose slot is kept)
   * - No flush or refill under a read
     - no read of the slot is in the pipeline when it is flushed or
       refilled
   * - Deadlock
     - stuck states

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Model
     - Unit
   * - Slots
     - 2
     - 4
   * - Words
     - 2 (one quad position, upper and lower row)
     - 64
   * - Tiles in one run
     - 3, each in a loaded slot or keeping the previous one (A, A)
     - unbounded
   * - Quads per tile
     - 0 to 2, each full, upper row only or lower row only
     - any
   * - Input queue
     - 4 commands
     - 4 commands

What it leaves out
~~~~~~~~~~~~~~~~~~

The model leaves out four lanes, at which a word's compare takes two
cycles. It also leaves out the interpolation, the tests and the merge (a
compare only decides whether its word changes), STATE, the result path,
and the cycle-level timing of the load and flush ports, which move a whole
slot between two cycles.

Decisions
~~~~~~~~~

1. ``tile_done`` is pulsed once the tile's last write-back cycle has
   passed, that is, when no read of the tile remains in the two read
   stages. A ``touched_valid`` pulse goes with each write, so it always
   comes before the tile's ``tile_done`` (case 4 below).
2. The sequencer may pass TILE_START and TILE_END without spending a
   cycle. The model covers that, and an RTL that spends cycles on them
   only removes cases.
3. Forwarding must match on slot and word. Without the slot, a tile start
   into another slot takes the previous tile's write (seeded run
   ``address_only``). Clearing the register at TILE_START is no
   substitute, because the write that must not be forwarded happens after
   the TILE_START has passed.
4. At eight lanes the older forwarding entry is never valid in a compare
   cycle: a read in cycle t means no write in t, and the compare in t+2
   sees the writes of t+1 and t. A run with the older entry ignored, and a
   run that asserts it is never valid when a compare happens, both found
   no error over the full state space. The second stage of the register
   is therefore needed only if four lanes are built, and could be left out
   of the read-modify-write loop at eight lanes.

Counterexamples and testbench cases
-----------------------------------

The model runs found the following counterexamples. Each is fixed in the
models as stated above, and each is a testbench case. Tile numbers are
examples, with tile 4 on a present page whose entry is not in the cache
at the start.

1. Invalidate across a ``gclk`` reset. TILE_START(4 from memory, no next).
   The page walk for page 1 returns the entry as present, the load's first
   read burst is issued, and the fabric holds its data. Software writes
   page 1's entry as not present, then writes ``CONTROL.INVALIDATE``, which
   waits for the load. While it waits, ``gclk_reset_n`` is asserted for
   four cycles. The invalidate is then taken again by an engine that holds
   no translation and no transfer, and an acknowledge given at once comes
   while the load's read of the old page is still outstanding in the
   fabric. Expected: ``reg_acknowledge`` for the invalidate comes only
   after the fabric has returned the held read data and the ``fclk`` side
   has discarded it, and no AXI access to the old page follows the
   acknowledge. The model found this with the walk's data returning
   between the rewrite and the invalidate's arrival in ``gclk``, which
   leads to the same state.
2. Grant by tile number. TILE_START(4 from the clear value, next 4 from
   memory), quads in every slice that write depth, TILE_END. The load of
   the second 4 keeps the slot. TILE_START(4 from memory, next 4 from the
   clear value), with one slice's input queue full (``result_ready`` held
   low) so that its grant waits while the third 4's clear fill finishes in
   another slot. Expected: the second 4's quads see the first 4's depth
   (its grant takes the kept slot), and the third 4 starts from the clear
   value. A grant that looks up tile 4 can give the second 4 the cleared
   slot.
3. Keep before grant. TILE_START(4 from the clear value, next 4 from
   memory) as the first tile of a pass, with its grant held back as in
   case 2 until the clear fill has finished and the next 4's translation
   has returned. Then quads in every slice, TILE_END and TILE_START(4 from
   memory, no next). Expected: the second 4 sees every write of the first,
   without an AXI read. Comparing only with the slot in RENDER misses the
   match, because the first 4's slot is still READY, and reads the old
   image from L2. The same happens for the third 4 of A, A, A when it is
   decided while the second 4 waits for its grant.
4. ``tile_done`` before the last write-back. In one slice, TILE_START, one
   quad covering only the lower row of its position with a depth that
   passes, and TILE_END directly behind it, with no quads in the other
   slices so that all ``tile_done`` pulses come at once. Expected: the
   flush carries that quad's depth. A slice that pulses ``tile_done``
   when TILE_END leaves its sequencer does so one cycle after the quad's
   read and one cycle before its write, and the flush can read the old
   word (the model flushed right after ``tile_done``). At slice level,
   ``tile_done`` must never precede a write-back of its tile.

Seeded faults
-------------

Each run below checked a copy of a model with one fault put in by hand,
to see that the model catches it. The committed models hold none of these
edits, since rumur has no preprocessor switch to keep them behind.

.. list-table:: Spill protocol model
   :header-rows: 1

   * - Run
     - Edit
     - Reported
     - Sequence found
   * - ``no_match``
     - keep and reuse rules disabled, loads from memory never compared
     - ``render starts from a stale image`` (79,254 states)
     - 4 from the clear value naming 4 from memory, quads in both slices,
       TILE_END; the next 4 is read from L2 before the first 4 is flushed
   * - ``any_flush``
     - reuse of any pending flush of the tile, not the newest
     - ``render starts from a stale image`` (1,344,051 states)
     - 4 from memory with a quad in one slice, 4 from the clear value with
       a quad in one slice, then 4 from memory as a new pass while both
       flushes are pending; it reuses the first 4's slot
   * - ``early_reuse``
     - a reserved slot handed over once its flush write is issued, not at
       the response
     - ``slot is the render slot of a slice`` (1,184,335 states)
     - 4 from the clear value without quads, then 5 from the clear value
       naming 4 from memory, then 4 renders in the handed-over slot while
       the first 4's write is outstanding; an ``fclk`` reset repeats the
       flush from a slot being rendered
   * - ``clear_untouched``
     - a clear fill leaves the slices untouched
     - ``L2 ends with the last flushed image`` (27,248 states)
     - after a ``gclk`` reset that abandoned an earlier tile, 4 from the
       clear value without quads; nothing is flushed and L2 keeps the old
       image
   * - ``stale_fill``
     - a stale walk fills the cache
     - ``cache holds no stale entry after an invalidate`` (269 states)
     - 5 naming 4 from memory; the walk for 4 reads the old entry, the
       rewrite and invalidate follow, and the walk fills on return
   * - ``ack_early``
     - the acknowledge does not wait for walks and transfers translated
       before the invalidate
     - ``invalidate acknowledged with an access to the old page`` (10,630
       states)
     - 4 from memory; its walk reads the old entry, the load is issued,
       and the invalidate is acknowledged under it
   * - ``grant_by_tile``
     - a tile start is granted with a READY slot of its tile when there is
       one (case 2 undone)
     - ``one render slot`` (21,754 states)
     - 4 from the clear value naming 4 from memory (kept), TILE_END, 4
       from memory naming 4 from the clear value; the second 4 is granted
       the third 4's cleared slot
   * - ``keep_render_only``
     - the keep match looks only at the slot in RENDER (case 3 undone)
     - ``render starts from a stale image`` (441,652 states)
     - case 3 above, first form
   * - ``no_reopen``
     - after a ``gclk`` reset the acknowledge does not wait for the
       crossings to reopen (case 1 undone)
     - ``invalidate acknowledged with an access to the old page`` (26,012
       states)
     - case 1 above
   * - ``orphans_delivered``
     - after a ``gclk`` reset, outstanding responses reach the reset
       engine
     - ``walk data without a walk`` (97 states)
     - 5 naming 4 from memory, a ``gclk`` reset during 4's walk
   * - ``no_repeat``
     - transfers interrupted by an ``fclk`` reset are not repeated
     - ``deadlock`` (9,955 states)
     - 4 from memory, an ``fclk`` reset during its read

.. list-table:: Read-modify-write pipeline model
   :header-rows: 1

   * - Run
     - Edit
     - Reported
     - Sequence found
   * - ``no_forward``
     - no forwarding
     - ``compare misses the latest write to its word`` (577 states)
     - two upper-row quads at one position in a row; the second read is
       in the free cycle and misses the first write
   * - ``address_only``
     - entries match on word alone
     - ``compare misses the latest write to its word`` (6,159 states)
     - a tile in slot 1 ending with an upper-row quad, then a tile in slot
       0 with a full quad at the same position; its first read follows the
       upper-row read by one cycle and takes slot 1's write
   * - ``tile_match``
     - entries match only within the tile that wrote them
     - ``compare misses the latest write to its word`` (3,072 states)
     - a lower-row quad, TILE_END with the slot kept, and a lower-row quad
       of the same tile again (A, A); the new tile's read needs the old
       tile's write
   * - ``no_expire``
     - the register shifts only on a write, so entries do not expire (the
       clock then stops once the pipeline is empty)
     - ``stale entry used after a refill`` (14,839 states)
     - writes in slot 0, TILE_END, flush and refill of the slot, and a new
       tile in it with a full quad at the same position; the last write
       before the refill is still in the register
   * - ``naive_done``
     - ``tile_done`` when TILE_END leaves the sequencer
     - ``flush of a slot with a read in flight`` (92 states)
     - case 4 above
   * - ``no_older``
     - older entry ignored
     - No error found (2,385,513 states)
     - see decision 4 of the pipeline model
   * - ``older_never``
     - assertion that the older entry is never valid in a compare cycle
     - No error found (2,385,513 states)
     - see decision 4 of the pipeline model
