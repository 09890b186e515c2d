Tile depth/stencil unit: protocol models
========================================

Two Murphi models check the parts of the unit whose ordering rules are
easiest to get wrong. ``model/spill_protocol.m`` holds the messages of the
spill protocol: slot roles, tile starts and ends, flushes, loads,
translations, the invalidate, the AXI channels and the reset of each clock
domain. ``model/rmw_pipeline.m`` follows one slice's read-modify-write
pipeline cycle by cycle, with its slot table, the bypass into the read
register and the ``touched_valid`` and ``tile_done`` pulses. Both are kept
at the smallest size at which requests collide. What they found and what
had to be decided to write them is listed below, and each counterexample
has a testbench case.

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
     - 8,462,911
     - 20,495,850
     - 43 s
     - No error found

Generating and compiling both verifiers takes about another 30 s, and the
whole target took 3 min 21 s with the pipeline model's earlier form. The
pipeline model as it stands was measured on its own with two threads
(``make model MODEL_NAMES=rmw_pipeline MODEL_THREADS=2``), which took 48 s
including its generation and compilation.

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
stages, the compare stage, the bypass into the read register, the
``touched_valid`` and ``tile_done`` registers, the render slot, and the
spill engine's view of each slot (loaded, rendering, ended, done, flushed)
with its touched bit. The distributor and the spill engine act between
cycles: commands enter the queue at any time, and the engine flushes a
slot as soon as ``tile_done`` allows it and refills it at once, which is
the fastest they can be.

The port timing is that of the RTL. A read issued in cycle t sees every
write up to cycle t-1, is registered in t+1 and reaches the compare stage
in t+2. When the compare stage writes the word of that read in t+1, the
write word is taken into the read register instead of the macro's data,
and nothing is held past t+1. The port reads in every cycle that is not
the compare cycle of a read two cycles earlier. A full quad therefore
reads in t and t+1 and writes in t+2 and t+3, and a partial quad reads in
t and writes in t+2, with the next quad's read in t+1.

The write of a word is decided a cycle ahead from the state alone: every
word of a quad whose state lets a sample change (``write_possible``) is
written back in its compare cycle, changed or not, and the words of other
quads are not written. Only a word that changes sends ``touched_valid``,
two cycles after its write-back. TILE_END goes down the two stages as a
marker in its own issue cycle, without a read, and ``tile_done`` follows
it by the same two cycles. TILE_START takes no cycle in the model.

Word values are abstracted to counters. Every write of a changed word and
every refill takes a new value, so a stale value never equals the latest,
and a word written unchanged keeps its value. A reference keeps the latest
value of each word of each slot, and each slot keeps the values of its
last refill.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - Every compare sees the latest write
     - the read or bypassed value equals the reference's latest value of
       the word in its slot
   * - No write after ``tile_done``
     - every write-back, changed or not, goes to a slot whose tile has not
       reported ``tile_done`` (or whose slot is kept)
   * - ``touched_valid`` before ``tile_done``
     - no ``touched_valid`` names a slot whose tile has reported
       ``tile_done``
   * - An untouched slot is unchanged
     - a slot flushed without its touched bit holds exactly the words of
       its last refill, so skipping its write-back loses nothing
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
     - 0 to 2, each full, upper row only or lower row only, with or
       without ``write_possible``
     - any
   * - Input queue
     - 4 commands
     - 4 commands

What it leaves out
~~~~~~~~~~~~~~~~~~

The model leaves out four lanes, at which a word's compare takes two
cycles. It also leaves out the interpolation, the tests and the merge (a
compare only decides whether its word changes), the result path and its
credits, and the cycle-level timing of the load and flush ports, which
move a whole slot between two cycles. STATE is folded into each quad as
its ``write_possible`` flag, so the state may change between any two
quads. The slice spends a cycle on TILE_START and on STATE, and holds STATE
behind an operation in the first stage, which only removes cases. The
spill engine's own latency from ``tile_done`` to the first flush read is
left out, so the model flushes earlier than the unit can.

Decisions
~~~~~~~~~

1. ``tile_done`` follows the TILE_END marker out of the compare stage by
   the two register stages that ``touched_valid`` takes after its
   write-back, so it comes after every write-back and every touched pulse
   of its tile (case 4 below). One stage less still works, because the
   spill engine then takes ``tile_done`` and the last ``touched_valid`` at
   the same edge (seeded run ``short_done``). Raised while the marker is in
   the compare stage (``compare_done``), it lets a flush skip a slice whose
   last change has not been reported yet.
2. A word written unchanged must not mark its slot touched, and need not:
   it writes the value that the slot already holds.
3. The bypass matches on slot and word. Because TILE_END takes an issue
   cycle, the first read of a tile comes at least three cycles after the
   last read of the tile before and finds that tile's last write in the
   macro, so a match on the word alone also found no error (seeded run
   ``word_only``). The slot is kept in the match, which costs two bits of
   the compare, because a sequencer that let a read follow TILE_END
   directly would need it.
4. An earlier form of this model, with the plan's two-deep forwarding
   register, found its older entry never valid in a compare cycle at eight
   lanes, because a read in cycle t means no write in t. That is why the
   RTL has only the one-cycle bypass.

Counterexamples and testbench cases
-----------------------------------

The model runs found the following counterexamples. Each is fixed in the
models as stated above, and each is a case of the testbench run
``+test=counterexamples``, which checks the expected outcome against the
reference model (results, L2 image, write bursts and loads) and with
explicit checks of its own. Tile numbers are examples, with tile 4 on a
present page whose entry is not in the cache at the start.

In the unit a TILE_START is granted as soon as it reaches the
distributor's head and its tile is prepared, before it has a credit from
every slice, and the next tile's load or clear fill starts with that
grant. The run therefore holds back the TILE_START's issue to the slices
rather than its grant: it holds ``result_ready`` low until slice 5 has
taken five quads (its four collector entries and the result register),
queues three more behind them and a TILE_END, so that the slice's queue is
full and the TILE_START behind waits for its credit for 800 cycles. The
run checks that no command after the one behind that TILE_START is taken
meanwhile.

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
   leads to the same state. In the run the fabric holds every read burst
   of the load (six outstanding), the invalidate must not be acknowledged
   in the 20 ``rclk`` cycles before the reset nor in the 60 after it, and
   once the data is released the acknowledge must find no read burst left
   in the fabric and no read beat after it. Tile 4 then starts again from
   memory and must get the clear value of the reset configuration with no
   AXI access to the old page. The RTL failed this case. It acknowledged
   less than 60 ns after the reset had ended, with all six bursts held,
   so the spill engine now counts closed crossings as a translation in
   use.
2. Grant by tile number. TILE_START(4 from the clear value, next 4 from
   memory), quads in every slice that write depth, TILE_END. The load of
   the second 4 keeps the slot. TILE_START(4 from memory, next 4 from the
   clear value), with one slice's input queue full (``result_ready`` held
   low) so that its grant waits while the third 4's clear fill finishes in
   another slot. Expected: the second 4's quads see the first 4's depth
   (its grant takes the kept slot), and the third 4 starts from the clear
   value. A grant that looks up tile 4 can give the second 4 the cleared
   slot. In the run the second 4 repeats the first 4's quads with EQUAL and
   depth writes off, so every covered sample must pass, the third 4's
   quads must pass EQUAL against ``CLEAR_DEPTH``, and tile 4 must not be
   read from L2. In a trial on a copy of the RTL whose distributor took
   the slot at the TILE_START's issue instead of at its grant, the case
   failed.
3. Keep before grant. TILE_START(4 from the clear value, next 4 from
   memory) as the first tile of a pass, with its grant held back as in
   case 2 until the clear fill has finished and the next 4's translation
   has returned. Then quads in every slice, TILE_END and TILE_START(4 from
   memory, no next). Expected: the second 4 sees every write of the first,
   without an AXI read. Comparing only with the slot in RENDER misses the
   match, because the first 4's slot is still READY, and reads the old
   image from L2. The same happens for the third 4 of A, A, A when it is
   decided while the second 4 waits for its grant. The run does both forms
   on tile 9, the first tile of a pass whose only earlier tile stalls
   slice 5, then A, A, A with the second 9 waiting. The second and third 9
   repeat every earlier quad with EQUAL, so every covered sample must pass,
   and tile 9 must not be read from L2.
4. ``tile_done`` before the last write-back. In one slice, TILE_START, one
   quad covering only the lower row of its position with a depth that
   passes, and TILE_END directly behind it, with no quads in the other
   slices so that all ``tile_done`` pulses come at once. Expected: the
   flush carries that quad's depth. A slice that pulses ``tile_done``
   when TILE_END leaves its sequencer does so one cycle after the quad's
   read and one cycle before its write, and the flush can read the old
   word (the model flushed right after ``tile_done``). At slice level,
   ``tile_done`` must never precede a write-back of its tile. The run
   renders a chain of eight tiles, each named by the one before, with one
   quad in slice k of tile k, alternately on the lower and the upper row,
   and TILE_END right behind it. Each flushed word must carry the quad's
   interpolated depth. In the unit the spill engine takes several cycles
   from ``tile_done`` to its first flush read, so a slice that raised
   ``tile_done`` when TILE_END left its sequencer would not let the flush
   read the old word. Its flush would be skipped as untouched instead,
   because its ``touched_valid`` comes later, and in a trial on a copy of
   the RTL with that fault the case failed that way.

Seeded faults
-------------

Each run below checked a copy of a model with one fault put in by hand,
to see that the model catches it. The committed models hold none of these
edits, since rumur has no preprocessor switch to keep them behind. The
pipeline model's runs used two threads, and the number of states explored
before an error varies from run to run with them.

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
   * - ``no_bypass``
     - no bypass into the read register
     - ``compare misses the latest write to its word`` (760 states)
     - two lower-row quads at one position in a row; the second read
       follows the first by one cycle and misses its write
   * - ``word_only``
     - the bypass matches on the word alone
     - No error found (8,462,911 states)
     - see decision 3 of the pipeline model
   * - ``naive_done``
     - ``tile_done`` when TILE_END leaves the sequencer
     - ``flush of a slot with a read in flight`` (923 states)
     - case 4 above
   * - ``short_done``
     - ``tile_done`` one register stage after the marker's compare
     - No error found (9,161,129 states)
     - see decision 1 of the pipeline model
   * - ``compare_done``
     - ``tile_done`` when the marker is in the compare stage
     - ``untouched slot holds a changed word`` (14,598 states)
     - a lone upper-row quad that changes its word, then TILE_END; the
       slot is flushed before its ``touched_valid`` arrives
   * - ``no_touched``
     - no ``touched_valid``
     - ``untouched slot holds a changed word`` (59,731 states)
     - any tile with a changed word
