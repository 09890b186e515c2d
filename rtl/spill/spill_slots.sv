// Slot table of the unit. Each tile gets one of four slots, the same in all
// eight slices, which passes FREE, LOADING, READY, RENDER, FLUSH_WAIT and
// FLUSHING back to FREE, or back to READY when it is reserved for reuse.
// Granted tiles queue in render order, and the oldest retires once all eight
// slices have sent tile_done for it, to be flushed or kept for an equal next
// tile. The start handshake, the load entries, and the touched bits and page
// translations of the slots are kept here too. An invalidate before the grant
// undoes a loaded tile that no burst brought in, so its load is settled again.
module spill_slots (
  input  logic         gclk,
  input  logic         gclk_reset,

  // start handshake
  input  logic         start_request,
  input  logic [10:0]  start_tile,
  input  logic         start_from_memory,
  input  logic         start_next_valid,
  input  logic [10:0]  start_next_tile,
  input  logic         start_next_from_memory,
  output logic         start_grant,
  output logic [1:0]   start_slot,

  // slices
  input  logic [7:0]   tile_done,
  input  logic [7:0]   touched_valid,
  input  logic [15:0]  touched_slot,

  input  logic         invalidate,

  // load direction
  output logic         entry_valid,
  output logic [10:0]  entry_tile,
  output logic         entry_from_memory,
  output logic         entry_named,
  output logic         entry_reserved,
  output logic [1:0]   entry_reserved_slot,
  input  logic         entry_take,
  input  logic         load_busy,
  input  logic         retire_hold,
  input  logic [10:0]  query_tile,
  output logic [10:0]  render_tile,
  output logic         render_live,
  output logic [3:0]   parked,
  output logic         reserved_flushed,
  output logic         reserved_flush_present,
  output logic [23:0]  reserved_flush_number,
  output logic         free_found,
  output logic [1:0]   free_slot,
  input  logic         keep,
  input  logic         reuse_take,
  input  logic         reuse_release,
  input  logic [1:0]   reuse_slot,
  input  logic         allocate,
  input  logic         allocate_clear,
  input  logic         allocate_page_valid,
  input  logic         allocate_page_present,
  input  logic [23:0]  allocate_page_number,
  input  logic         fill_done,
  input  logic [1:0]   fill_slot,
  input  logic         settled_free,
  input  logic         settled_stale,
  input  logic         reserve_request,
  output logic         redo,
  output logic         reserve_again,
  output logic [1:0]   reserve_again_slot,

  // flush direction
  output logic         flush_head_valid,
  output logic [1:0]   flush_head_slot,
  output logic [1:0]   flush_head_quarter,
  output logic [7:0]   flush_head_touched,
  output logic         flush_head_present,
  output logic [23:0]  flush_head_number,
  output logic         flush_head_old,
  input  logic         flush_start,
  input  logic         flush_finish,
  input  logic [1:0]   flush_finish_slot,
  output logic [3:0]   translate_needed,
  output logic [43:0]  slot_tiles,
  input  logic         page_store,
  input  logic [1:0]   page_store_slot,
  input  logic         page_store_present,
  input  logic [23:0]  page_store_number,
  input  logic         page_store_old,

  output logic         old_translation,
  output logic         idle
);

  localparam logic [2:0] SLOT_FREE       = 3'd0;
  localparam logic [2:0] SLOT_LOADING    = 3'd1;
  localparam logic [2:0] SLOT_READY      = 3'd2;
  localparam logic [2:0] SLOT_RENDER     = 3'd3;
  localparam logic [2:0] SLOT_FLUSH_WAIT = 3'd4;
  localparam logic [2:0] SLOT_FLUSHING   = 3'd5;

  // slots
  logic [2:0]  state [4];
  logic [10:0] tile [4];
  logic [7:0]  touched [4];
  logic [2:0]  keeps [4];
  logic [3:0]  reserved;
  logic [3:0]  superseded;
  logic [3:0]  page_valid;
  logic [3:0]  page_present;
  logic [3:0]  page_old;
  logic [23:0] page_number [4];
  logic [3:0]  kept_over;
  logic        store_translation;
  logic [3:0]  flushed_present;
  logic [23:0] flushed_number [4];

  // start handshake and load entries
  logic        accepted;
  logic        accept;
  logic        grant;
  logic        named;
  logic [10:0] named_tile;
  logic [10:0] start_render_tile;
  logic        first_valid;
  logic        first_memory;
  logic [10:0] first_tile;
  logic        first_reserved;
  logic [1:0]  first_reserved_slot;
  logic        next_valid;
  logic        next_memory;
  logic [10:0] next_tile;
  logic        next_reserved;
  logic [1:0]  next_reserved_slot;
  logic        result_valid;
  logic [1:0]  result_slot;
  logic [1:0]  result_kind;
  logic [1:0]  render_slot;

  // render order and tile_done counts
  logic [1:0]  order [4];
  logic [1:0]  order_head;
  logic [2:0]  order_count;
  logic [2:0]  done_count [8];
  logic        all_done;
  logic [1:0]  retire_slot;
  logic        retire;
  logic        retire_keep;
  logic        retire_again;

  // flush order
  logic [1:0]  flushes [4];
  logic [1:0]  flush_head;
  logic [2:0]  flush_count;

  logic [3:0]  pending;
  logic [3:0]  flush_owed;
  logic        redo_flush;
  logic        rereserve;
  logic        first_reuse;
  logic [1:0]  first_reuse_slot;
  logic        next_reuse;
  logic [1:0]  next_reuse_slot;
  logic        finish_reserved;
  logic        finish_parks;

  // A start whose tile is loaded already is granted in the cycle of its
  // request, so a named next tile costs the distributor no cycle.
  assign accept = start_request && !accepted && !first_valid && !next_valid;
  assign grant = (accept || accepted) && result_valid && order_count != 3'd4
                 && !settled_stale && !(invalidate && settled_free);

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      accepted <= 1'b0;
      named <= 1'b0;
      first_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (grant) begin
        accepted <= 1'b0;
      end else if (accept) begin
        accepted <= 1'b1;
      end
      if (accept) begin
        named <= start_next_valid;
        first_valid <= !named;
        next_valid <= start_next_valid;
      end
      if (entry_take) begin
        if (first_valid) begin
          first_valid <= 1'b0;
        end else begin
          next_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      named_tile <= start_next_tile;
      first_tile <= start_tile;
      first_memory <= start_from_memory;
      first_reserved <= first_reuse;
      first_reserved_slot <= first_reuse_slot;
      next_tile <= start_next_tile;
      next_memory <= start_next_from_memory;
      next_reserved <= next_reuse;
      next_reserved_slot <= next_reuse_slot;
    end
  end

  // Not gated by the reset: the distributor's own reset copy holds it in
  // reset on the same edges.
  assign start_grant = grant;
  assign start_slot = result_slot;

  // Loads run in grant order. The tile of a start that was not named comes
  // first, and the named next tile follows once the start has been granted.
  assign entry_valid = !result_valid && !load_busy && (first_valid || next_valid);
  assign entry_tile = first_valid ? first_tile : next_tile;
  assign entry_from_memory = first_valid ? first_memory : next_memory;
  assign entry_named = !first_valid;
  assign entry_reserved = first_valid ? first_reserved : next_reserved;
  assign entry_reserved_slot = first_valid ? first_reserved_slot : next_reserved_slot;

  // A load from memory of a tile whose flush is pending or running reserves
  // that slot as soon as its start is accepted, so the slot is not freed
  // after the flush. A next tile equal to the tile of its own start is kept
  // instead, which the load direction settles after the grant.
  assign start_render_tile = named ? named_tile : start_tile;

  always_comb begin
    first_reuse = 1'b0;
    first_reuse_slot = 2'd0;
    next_reuse = 1'b0;
    next_reuse_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      pending[i] = (state[i] == SLOT_RENDER || state[i] == SLOT_FLUSH_WAIT || state[i] == SLOT_FLUSHING)
                   && !superseded[i];
      if (pending[i] && !named && start_from_memory && tile[i] == start_tile) begin
        first_reuse = 1'b1;
        first_reuse_slot = 2'(i);
      end
      if (pending[i] && start_next_valid && start_next_from_memory && tile[i] == start_next_tile
          && start_next_tile != start_render_tile) begin
        next_reuse = 1'b1;
        next_reuse_slot = 2'(i);
      end
    end
  end

  // loaded tile waiting for its grant
  localparam logic [1:0] RESULT_KEEP  = 2'd0;
  localparam logic [1:0] RESULT_FILL  = 2'd1;
  localparam logic [1:0] RESULT_REUSE = 2'd2;

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      result_valid <= 1'b0;
    end else if (keep || fill_done || reuse_take) begin
      result_valid <= 1'b1;
    end else if (grant || redo) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (keep) begin
      result_slot <= render_slot;
      result_kind <= RESULT_KEEP;
    end else if (fill_done) begin
      result_slot <= fill_slot;
      result_kind <= RESULT_FILL;
    end else if (reuse_take) begin
      result_slot <= reuse_slot;
      result_kind <= RESULT_REUSE;
    end
  end

  // Undoing a stale settlement. A keep whose tile has not retired yet is
  // taken back from the count; once that tile has retired as kept, its slot
  // holds the only copy of the image and is flushed, with the load reserving
  // it as for a reuse. A reused slot is reserved again, and a cleared slot
  // is freed.
  assign redo = result_valid && settled_stale;
  assign redo_flush = redo && result_kind == RESULT_KEEP && order_count == 3'd0;

  for (genvar i = 0; i < 4; i++) begin : owed
    assign flush_owed[i] = state[i] == SLOT_RENDER || state[i] == SLOT_FLUSH_WAIT || state[i] == SLOT_FLUSHING;
  end

  assign rereserve = reserve_request && flush_owed[reuse_slot] && tile[reuse_slot] == query_tile
                     && !(flush_finish && flush_finish_slot == reuse_slot);
  assign reserve_again = rereserve || redo_flush || (redo && result_kind == RESULT_REUSE);
  assign reserve_again_slot = rereserve ? reuse_slot : result_slot;

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      render_slot <= 2'd0;
      render_tile <= 11'd0;
    end else if (grant) begin
      render_slot <= result_slot;
      render_tile <= tile[result_slot];
    end
  end

  // Retirement in render order. The youngest tile is held while the load
  // direction decides whether the next tile keeps its slot.
  always_comb begin
    all_done = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (done_count[k] == 3'd0) begin
        all_done = 1'b0;
      end
    end
  end

  assign retire_slot = order[order_head];
  assign render_live = order_count != 3'd0;
  assign retire = order_count != 3'd0 && all_done && !(retire_hold && retire_slot == render_slot) && !redo;
  assign retire_keep = keeps[retire_slot] != 3'd0;

  always_comb begin
    retire_again = 1'b0;
    for (int i = 1; i < 4; i++) begin
      if (3'(i) < order_count && order[order_head + 2'(i)] == retire_slot) begin
        retire_again = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      order_head <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (retire) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + 3'(grant) - 3'(retire);
    end
  end

  always_ff @(posedge gclk) begin
    if (grant) begin
      order[order_head + order_count[1:0]] <= result_slot;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : slices
    always_ff @(posedge gclk) begin
      if (gclk_reset) begin
        done_count[k] <= 3'd0;
      end else begin
        done_count[k] <= done_count[k] + 3'(tile_done[k]) - 3'(retire);
      end
    end
  end

  // flush order
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      flush_head <= 2'd0;
      flush_count <= 3'd0;
    end else begin
      if (flush_start) begin
        flush_head <= flush_head + 2'd1;
      end
      flush_count <= flush_count + 3'((retire && !retire_keep) || redo_flush) - 3'(flush_start);
    end
  end

  always_ff @(posedge gclk) begin
    if (redo_flush) begin
      flushes[flush_head + flush_count[1:0]] <= result_slot;
    end else if (retire && !retire_keep) begin
      flushes[flush_head + flush_count[1:0]] <= retire_slot;
    end
  end

  assign flush_head_slot = flushes[flush_head];
  assign flush_head_valid = flush_count != 3'd0 && page_valid[flush_head_slot];
  assign flush_head_quarter = tile[flush_head_slot][1:0];
  assign flush_head_touched = touched[flush_head_slot];
  assign flush_head_present = page_present[flush_head_slot];
  assign flush_head_number = page_number[flush_head_slot];
  assign flush_head_old = page_old[flush_head_slot];

  // A reserved slot waits in READY after its flush until its load takes it.
  // A start accepted in the finishing cycle reserves the slot on the same
  // edge, so the finish counts that reservation too, or it would free a slot
  // that the load then waits for.
  assign finish_reserved = reserved[flush_finish_slot]
                           || (accept && first_reuse && first_reuse_slot == flush_finish_slot)
                           || (accept && next_reuse && next_reuse_slot == flush_finish_slot);
  assign finish_parks = flush_finish && finish_reserved
                        && !(reuse_release && reuse_slot == flush_finish_slot);

  for (genvar i = 0; i < 4; i++) begin : parking
    assign parked[i] = reserved[i] && state[i] == SLOT_READY;
  end

  // free slot for the load direction
  always_comb begin
    free_found = 1'b0;
    free_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (state[i] == SLOT_FREE) begin
        free_found = 1'b1;
        free_slot = 2'(i);
      end
    end
  end

  // slot states
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      for (int i = 0; i < 4; i++) begin
        state[i] <= SLOT_FREE;
        keeps[i] <= 3'd0;
      end
      reserved <= 4'd0;
      superseded <= 4'd0;
    end else begin
      if (allocate) begin
        state[free_slot] <= SLOT_LOADING;
        for (int i = 0; i < 4; i++) begin
          if (state[i] != SLOT_FREE && tile[i] == query_tile) begin
            superseded[i] <= 1'b1;
          end
        end
        superseded[free_slot] <= 1'b0;
      end
      if (fill_done) begin
        state[fill_slot] <= SLOT_READY;
      end
      if (keep) begin
        keeps[render_slot] <= keeps[render_slot] + 3'd1;
      end
      if (redo && result_kind == RESULT_KEEP && !redo_flush) begin
        keeps[result_slot] <= keeps[result_slot] - 3'd1;
      end
      if (redo_flush) begin
        state[result_slot] <= SLOT_FLUSH_WAIT;
      end
      if (redo && result_kind == RESULT_FILL) begin
        state[result_slot] <= SLOT_FREE;
      end
      if (reserve_again) begin
        reserved[reserve_again_slot] <= 1'b1;
      end
      if (rereserve) begin
        superseded[reuse_slot] <= 1'b0;
      end
      if (retire) begin
        if (retire_keep) begin
          keeps[retire_slot] <= keeps[retire_slot] - 3'd1;
          state[retire_slot] <= retire_again ? SLOT_RENDER : SLOT_READY;
        end else begin
          state[retire_slot] <= SLOT_FLUSH_WAIT;
        end
      end
      if (grant) begin
        state[result_slot] <= SLOT_RENDER;
      end
      if (accept && first_reuse) begin
        reserved[first_reuse_slot] <= 1'b1;
      end
      if (accept && next_reuse) begin
        reserved[next_reuse_slot] <= 1'b1;
      end
      if (reuse_take) begin
        reserved[reuse_slot] <= 1'b0;
      end
      if (reuse_release) begin
        reserved[reuse_slot] <= 1'b0;
        if (state[reuse_slot] == SLOT_READY) begin
          state[reuse_slot] <= SLOT_FREE;
        end
      end
      if (flush_start) begin
        state[flush_head_slot] <= SLOT_FLUSHING;
      end
      if (flush_finish) begin
        state[flush_finish_slot] <= finish_parks ? SLOT_READY : SLOT_FREE;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (allocate) begin
      tile[free_slot] <= query_tile;
    end
  end

  // touched slices
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 8; k++) begin
      if (touched_valid[k]) begin
        touched[touched_slot[2*k +: 2]][k] <= 1'b1;
      end
    end
    if (allocate) begin
      touched[free_slot] <= {8{allocate_clear}};
    end
    if (finish_parks) begin
      touched[flush_finish_slot] <= 8'd0;
    end
  end

  // A stale walk's answer serves only the flush that the walk was asked
  // for. A slot that has retired as kept since then, or has been freed, no
  // longer has that flush, so the answer is dropped and the slot is walked
  // again if it still needs a translation.
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      kept_over <= 4'd0;
    end else begin
      if (page_store) begin
        kept_over[page_store_slot] <= 1'b0;
      end
      if (retire && retire_keep) begin
        kept_over[retire_slot] <= 1'b1;
      end
    end
  end

  assign store_translation = page_store && state[page_store_slot] != SLOT_FREE
                             && !(page_store_old && (kept_over[page_store_slot]
                                                     || (retire && retire_keep && retire_slot == page_store_slot)));

  // Page translations of the slots. A stale translation is dropped wherever
  // the slot passes to another tile without using it (a finish that parks
  // the slot, a keep, a clear fill undone), so it never reaches a later
  // tile's flush and never holds the invalidate past the flush it served.
  always_ff @(posedge gclk) begin
    if (gclk_reset || invalidate) begin
      page_valid <= 4'd0;
      page_old <= 4'd0;
    end else begin
      if (allocate) begin
        page_valid[free_slot] <= allocate_page_valid;
        page_old[free_slot] <= 1'b0;
      end
      if (store_translation) begin
        page_valid[page_store_slot] <= 1'b1;
        page_old[page_store_slot] <= page_store_old;
      end
      if (flush_finish && (!finish_parks || page_old[flush_finish_slot])) begin
        page_valid[flush_finish_slot] <= 1'b0;
        page_old[flush_finish_slot] <= 1'b0;
      end
      if (retire && retire_keep && page_old[retire_slot]) begin
        page_valid[retire_slot] <= 1'b0;
        page_old[retire_slot] <= 1'b0;
      end
      if (redo && result_kind == RESULT_FILL) begin
        page_valid[result_slot] <= 1'b0;
        page_old[result_slot] <= 1'b0;
      end
      if (reuse_release && state[reuse_slot] == SLOT_READY) begin
        page_valid[reuse_slot] <= 1'b0;
        page_old[reuse_slot] <= 1'b0;
      end
    end
  end

  // The page that each slot's last flush went to, fixed when it started
  always_ff @(posedge gclk) begin
    if (flush_start) begin
      flushed_present[flush_head_slot] <= flush_head_present;
      flushed_number[flush_head_slot] <= flush_head_number;
    end
  end

  assign reserved_flushed = state[reuse_slot] == SLOT_FLUSHING || state[reuse_slot] == SLOT_READY;
  assign reserved_flush_present = flushed_present[reuse_slot];
  assign reserved_flush_number = flushed_number[reuse_slot];

  always_ff @(posedge gclk) begin
    if (allocate) begin
      page_present[free_slot] <= allocate_page_present;
      page_number[free_slot] <= allocate_page_number;
    end
    if (store_translation) begin
      page_present[page_store_slot] <= page_store_present;
      page_number[page_store_slot] <= page_store_number;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : slots
    assign translate_needed[i] = !page_valid[i] && (state[i] == SLOT_LOADING || state[i] == SLOT_READY
                                 || state[i] == SLOT_RENDER || state[i] == SLOT_FLUSH_WAIT);
    assign slot_tiles[11*i +: 11] = tile[i];
  end

  assign old_translation = |page_old;

  always_comb begin
    idle = !gclk_reset && !start_request && !accepted && !named && !first_valid && !next_valid
           && !result_valid && !load_busy;
    for (int i = 0; i < 4; i++) begin
      if (state[i] != SLOT_FREE) begin
        idle = 1'b0;
      end
    end
  end

endmodule
