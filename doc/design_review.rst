Tile depth/stencil unit: design review
======================================

The design review of the plan worked concrete cases through it and
reported the faults below (R1 to R10 serious, m1 to m17 minor). A second
review of the plan added S1 to S6, and the protocol models found C1 to C4.
Each row gives the failing case, the fix that the design takes, and the
test, model or run that would fail if the fix were undone.

Testbench runs are named by their plusargs (``+test=workload`` and so
on). The Murphi models ``model/spill_protocol.m`` and
``model/rmw_pipeline.m`` are run by ``make model``. The floorplan check,
flat timing and the cell counts (banned cells, SLVT) are the project's own
scripts, and the other checks are those of ``signoff`` at each level.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With three 16-beat reads outstanding, each taking 40 + 16 + about
       8 fabric cycles, a load streams 0.75 to 0.86 beat per cycle and
       takes 840 to 930 core cycles, over the 800.
     - serious
     - The ``fclk`` side issues a load's bursts from a descriptor, with up
       to six outstanding.
     - ``+test=workload``: ``spill_cycles`` at most 800 and
       ``quads_per_cycle`` at least 1.0, against a fabric model of 40
       cycles and one beat per cycle
   * - R2
     - A, A (or A, B, A) loads the next A from L2 before A's flush has
       written anything, so the old image comes back.
     - serious
     - Every load from memory is compared with the rendering tile and
       with pending and running flushes (plan, Next-tile match).
     - ``model/spill_protocol.m``, ``+test=tiles`` (A, A and A, B, A
       checked against the reference model)
   * - R3
     - Tile 9 is flushed whole, then starts from the clear value with
       quads in slices 0 to 3 only. Slices 4 to 7 keep the old depth in
       L2.
     - serious
     - A tile that starts from the clear value has every slice touched.
     - ``+test=tiles`` (that sequence), ``model/spill_protocol.m``
   * - R4
     - A ``gclk`` reset alone zeroes the W FIFO's write pointer at 13
       against a read pointer of 10, and ``fclk`` reads stale entries into
       L2. The R FIFO fails alike the other way.
     - serious
     - Each crossing is one reset unit, closed on both sides before its
       pointers clear, and the ``fclk`` side finishes or discards what it
       has issued.
     - ``+test=reset_gclk``, ``+test=reset_fclk`` (mid-traffic, with an
       access in the first cycle after), ``model/spill_protocol.m``
   * - R5
     - An ``rclk`` reset returns the clear value or page-table base to
       its default in the middle of a clear fill or a page walk.
     - serious
     - The configuration is in ``gclk`` and reset by ``gclk_reset_n``.
       An ``rclk`` reset clears only the port's handshake and read data.
     - ``+test=reset_rclk`` (results and L2 image against the model)
   * - R6
     - The last tile of a pass prefetches the next pass's first tile with
       the old clear value and page-table base.
     - serious
     - Writes to those registers are held until no tile is in flight, and
       a pass ends with a TILE_START that names no next tile.
     - ``+test=passes`` (two passes with different clear values and page
       tables)
   * - R7
     - A page walk returns an entry that software rewrote and invalidated
       meanwhile, and the stale entry is filled as valid.
     - serious
     - An invalidate marks walks in flight stale, and is acknowledged only
       after earlier walks and transfers end.
     - ``model/spill_protocol.m``, ``+test=translation`` (invalidate while
       the fabric model holds a page-table read)
   * - R8
     - With synchronous resets, ``quad_ready`` is still high on the edge
       that resets the logic, which takes a quad and drops it. Other
       ready and acknowledge outputs alike.
     - serious
     - Every ready, valid and acknowledge output is gated by its domain's
       synchronized reset (in ``gclk``, its own unit's registered copy of
       it).
     - Testbench assertion, in each reset run, that no handshake completes
       while its domain is in reset
   * - R9
     - At 4 lanes a unit-wide slot switch idles each slice for 8 to 12
       cycles per tile, below the rate.
     - serious
     - Each slice switches its render slot when the TILE_START leaves its
       own queue, and the bypass into the read register matches on the
       slot.
     - ``+test=workload`` (``quads_per_cycle`` at the chosen lane count),
       ``+test=tiles`` (other slices take the next tile while one slice
       is backlogged), ``model/spill_protocol.m``
   * - R10
     - ``gclk`` reaches the strip and the slices' registers through
       unrelated paths, and a top-to-slice path loses 100 ps or more.
     - serious
     - Clock spine, balanced branches, strip registers balanced to the
       slices' insertion delay, skew at most 30 ps at SS.
     - Flat timing at SS and FF, ``signoff`` clocks at each level
   * - m1
     - Slice ``{y[0], x[1:0]}`` puts a column of quads on two slices.
     - minor
     - XOR slice map.
     - ``+test=workload`` (column runs)
   * - m2
     - South-edge pins on M4, a horizontal layer.
     - minor
     - Slice pins on M5.
     - Floorplan check
   * - m3
     - An IR split of 1.0% and 2.0% is not under 3%.
     - minor
     - 0.9% slice, 2.0% top.
     - ``signoff`` ``ir`` at each level
   * - m4
     - North pins over the far slices.
     - minor
     - 10 um north margin.
     - Floorplan check
   * - m5
     - Via stacks from M8 to the slices' M6 wall off M7 over the near
       row.
     - minor
     - Via stacks in aligned columns 20 um apart.
     - Top's global-route overflow, ``signoff`` routing
   * - m6
     - The buses along the strip do not fit 50 um.
     - minor
     - Strip of 60 to 80 um.
     - Top's global-route overflow
   * - m7
     - The write length never changes, a constant output.
     - minor
     - Tied to 15 and listed with its reason.
     - ``signoff`` structure (constant outputs)
   * - m8
     - The loop budget used the fast corner's clock to output and left
       out the fan-out to 1,024 pins.
     - minor
     - Restated at about 750 of 943 ps at SS.
     - ``signoff`` setup at SS on ``depth_slice``
   * - m9
     - Each full adder replaced in the ECO costs about four instances
       against the 15% ceiling.
     - minor
     - Banned cells under 3% of each level's instances at base.
     - Cell count at every synthesis
   * - m10
     - Interpolated depth at extreme gradients needs 27 integer bits.
     - minor
     - Clamped after interpolation.
     - ``+test=directed`` (extreme gradients)
   * - m11
     - The drain was counted as 8 cycles, but is queue depth times four.
     - minor
     - Slice queues of four quads (16 cycles).
     - ``+test=tiles`` (a tile ending with quads queued in one slice)
   * - m12
     - Forwarding by address alone carries tile N's write into tile N+1.
     - minor
     - The bypass into the read register matches on slot and word.
     - ``+test=tiles`` (tile boundary). ``model/rmw_pipeline.m`` models
       the bypass, but with the slot left out of the match it found no
       error either, because a tile's first read comes at least three
       cycles after the last read of the tile before; no check here would
       fail if the slot were dropped from the match
   * - m13
     - A quad that only reads marks its slice touched.
     - minor
     - Only a write-back that changes its word marks the slice touched.
       The write itself is decided a cycle ahead, so an unchanged word
       may be written (plan, Write-back, loads and flushes).
     - ``+test=directed`` (depth writes off, no AXI writes)
   * - m14
     - Surfaces over 256 tiles miss every fourth tile and stall.
     - minor
     - Translations requested at TILE_START.
     - ``+test=workload`` (surface over 256 tiles)
   * - m15
     - An error response to a page-table read fills garbage.
     - minor
     - Fill not present, set ``STATUS.TABLE_ERROR``.
     - ``+test=translation``
   * - m16
     - FIFO pointers hold scan data after shift.
     - minor
     - All three resets asserted after scan.
     - Scan shift simulation, then reset and traffic
   * - m17
     - A reset on every datapath flip-flop costs about 12% of the slice.
     - minor
     - Only control flip-flops are reset.
     - Four-state simulation (no unknown control output after reset)
   * - S1
     - With the result port stalled and slice 0 backlogged, the load of
       N+2 starts at TILE_START N+1 and overwrites tile N+1 in slice 0,
       which has not rotated its slots yet.
     - serious
     - Global slot allocation, render slot in band with TILE_START, loads
       only into FREE slots.
     - ``model/spill_protocol.m``, ``+test=tiles`` (that case), assertion
       in ``depth_slice`` that no load targets its render slot
   * - S2
     - An edge quad whose lower-right depth is 1,000 with both gradients
       +2,000 has a plane depth of -3,000 at its top-left pixel centre,
       which an unsigned 24.8 ``quad_depth`` cannot carry.
     - serious
     - ``quad_depth`` signed 27.8 (35 bits), clamped only after
       interpolation.
     - ``+test=directed`` (that quad)
   * - S3
     - Held write-backs forward stale data into a slot that was refilled
       or renders its tile again.
     - serious
     - No write-back is held beyond one cycle: the write of the cycle
       after a read is bypassed into the read register, and nothing else
       is forwarded.
     - ``+test=tiles`` (A, B, A with short tiles), ``+test=random``,
       ``model/rmw_pipeline.m`` (the bypass into the read register, with
       refills and re-rendered slots)
   * - S4
     - The first tile of a pass is loaded from L2 before the previous
       pass's flush of the same tile is written.
     - serious
     - Every load from memory, named or not, is compared with pending and
       running flushes.
     - ``model/spill_protocol.m``, ``+test=passes`` (the fabric model
       returns the read ahead of the writes)
   * - S5
     - After an ``fclk`` reset a flush must be repeated from a slot that
       already renders again.
     - serious
     - A flushed slot becomes the loaded slot only after the flush's last
       write response.
     - ``model/spill_protocol.m``, ``+test=reset_fclk`` (during A, B, A)
   * - S6
     - A reset asserted asynchronously into synchronous logic corrupts the
       FIFO pointers.
     - serious
     - Both reset edges synchronized, and the crossing reset protocol
       freezes the pointers and clears them only when both sides are
       closed.
     - ``+test=reset_gclk``, ``+test=reset_fclk``,
       ``model/spill_protocol.m``, ``signoff`` crossings
   * - C1
     - The protocol model: an invalidate pending over a ``gclk`` reset is
       taken again and acknowledged while a read of the old page is still
       outstanding in the fabric. The RTL did the same in the testbench
       case.
     - serious
     - The acknowledge waits until every response from before the reset
       has been discarded (interface, Page table and mapping cache). The
       spill engine holds it while its crossings are closed, and they
       reopen only after the ``fclk`` side has drained.
     - ``model/spill_protocol.m``, ``+test=counterexamples`` (the load's
       read data held by the fabric over a four-cycle ``gclk`` reset)
   * - C2
     - The protocol model: a grant that looks up the tile number gives
       the second of A, A, A (the third from the clear value) the cleared
       slot.
     - serious
     - Grants come from a queue of prepared slots in tile-start order.
     - ``model/spill_protocol.m``, ``+test=counterexamples`` (the second
       TILE_START waits on a full slice queue while the third tile's clear
       fill finishes)
   * - C3
     - The protocol model: a keep match made only against the slot in
       RENDER misses a TILE_START that still waits for its grant, and
       loads a stale image.
     - serious
     - The load is compared with the tile of the TILE_START that named
       it, granted or not.
     - ``model/spill_protocol.m``, ``+test=counterexamples`` (the first
       tile of a pass, and A, A, A, each waiting on a full slice queue,
       with no AXI read of the kept tile)
   * - C4
     - The protocol model: ``tile_done`` raised when TILE_END leaves the
       sequencer lets a flush read a word before its last write-back.
     - serious
     - ``tile_done`` follows the tile's last write-back, as the
       partition ports specify.
     - ``model/rmw_pipeline.m``, ``+test=tiles`` (a tile ending with
       quads queued in one slice), ``+test=counterexamples`` (a lone
       one-row quad with TILE_END right behind it, in each slice)
