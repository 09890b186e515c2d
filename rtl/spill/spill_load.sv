// Load direction. It takes the next tile to load from the slot table,
// translates its page and settles it: kept in the rendering slot, taken from
// the slot reserved for it once that slot's flush has finished, filled with
// the clear value at one word per cycle to all eight slices, or read over AXI
// into a free slot with each beat written to its slice and word as it
// arrives. A reserved slot is taken only if its flush went to the page of the
// load. An AXI load cut off by an fclk reset is repeated from its start.
// A load settled without a burst (kept, reused or cleared for an absent page)
// is walked and settled again when an invalidate comes before its grant.
module spill_load (
  input  logic         gclk,
  input  logic         gclk_reset,
  input  logic [23:0]  clear_depth,
  input  logic [7:0]   clear_stencil,
  input  logic         invalidate,
  input  logic         link_up,
  input  logic         link_abort,

  // slot table
  input  logic         entry_valid,
  input  logic [10:0]  entry_tile,
  input  logic         entry_from_memory,
  input  logic         entry_named,
  input  logic         entry_reserved,
  input  logic [1:0]   entry_reserved_slot,
  output logic         entry_take,
  output logic         busy,
  output logic         retire_hold,
  output logic [10:0]  query_tile,
  input  logic [10:0]  render_tile,
  input  logic         render_live,
  input  logic [3:0]   parked,
  input  logic         reserved_flushed,
  input  logic         reserved_flush_present,
  input  logic [23:0]  reserved_flush_number,
  input  logic         free_found,
  input  logic [1:0]   free_slot,
  output logic         keep,
  output logic         reuse_take,
  output logic         reuse_release,
  output logic [1:0]   reuse_slot,
  output logic         allocate,
  output logic         allocate_clear,
  output logic         allocate_page_valid,
  output logic         allocate_page_present,
  output logic [23:0]  allocate_page_number,
  output logic         fill_done,
  output logic [1:0]   fill_slot,
  output logic         settled_free,
  output logic         settled_stale,
  output logic         reserve_request,
  input  logic         redo,
  input  logic         reserve_again,
  input  logic [1:0]   reserve_again_slot,

  // translation
  output logic         translate_valid,
  output logic [8:0]   translate_page,
  input  logic         translate_done,
  input  logic         translate_present,
  input  logic [23:0]  translate_number,
  input  logic         translate_stale,

  // read requests and beats
  output logic         descriptor_valid,
  output logic [34:0]  descriptor_address,
  input  logic         descriptor_ready,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_response,

  // load bus, one copy per column of slices
  output logic [7:0]        load_valid,
  output logic [3:0][1:0]   load_slot,
  output logic [3:0][5:0]   load_address,
  output logic [3:0][255:0] load_data,

  output logic         old_translation,
  output logic         read_error,
  output logic         load_event
);

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_TRANSLATE,
    LOAD_ALLOCATE,
    LOAD_FILL,
    LOAD_READ,
    LOAD_REUSE
  } load_state_t;

  load_state_t  state;
  logic [10:0]  tile;
  logic         named;
  logic         reserved;
  logic [1:0]   reserved_slot;
  logic         clear_mode;
  logic         translated;
  logic         stale;
  logic         present;
  logic [23:0]  number;
  logic [1:0]   slot;
  logic [8:0]   count;
  logic         requested;
  logic         old;
  logic         burst_free;
  logic         stale_settle;
  logic         released;
  logic         keep_outcome;
  logic         reuse_outcome;
  logic         reuse_match;
  logic         reuse_refuse;
  logic         recheck;
  logic         decide;
  logic         decide_keep;
  logic         decide_reuse;
  logic         release_slot;
  logic         retranslate;
  logic         fill_word;
  logic         read_beat;
  logic         last_word;
  logic         finished;

  logic [7:0]        stage_valid;
  logic              stage_write;
  logic              stage_last;
  logic [1:0]        stage_slot;
  logic [5:0]        stage_address;
  logic [255:0]      stage_data;

  logic [7:0]        bus_valid;
  logic [3:0][1:0]   bus_slot;
  logic [3:0][5:0]   bus_address;
  logic [3:0][255:0] bus_data;

  assign entry_take = state == LOAD_IDLE && entry_valid;
  assign keep_outcome = translate_present && named && tile == render_tile && render_live;
  // A reserved slot whose flush has started holds the image of the page
  // that the flush went to, so it serves only a load of that page.
  assign reuse_outcome = translate_present && !keep_outcome && reserved
                         && (!reserved_flushed || (reserved_flush_present && reserved_flush_number == translate_number));

  // A stale answer is used only by an AXI load, which holds the invalidate
  // until it has finished. Any other outcome asks for the page again.
  assign recheck = state == LOAD_TRANSLATE && translate_done && translate_stale
                   && (keep_outcome || reuse_outcome || !translate_present);
  assign decide = state == LOAD_TRANSLATE && translate_done && !recheck;
  assign decide_keep = decide && keep_outcome;
  assign decide_reuse = decide && reuse_outcome;
  assign release_slot = decide && reserved && !keep_outcome && !reuse_outcome;

  // A flush that had not started at the decision may still take a stale
  // walk's translation, so the page is compared again once the slot has
  // parked. A slot that fails is freed, and the tile is read over AXI, which
  // is safe now that the flush has finished.
  assign reuse_match = reserved_flush_present && reserved_flush_number == number;
  assign reuse_take = state == LOAD_REUSE && parked[reserved_slot] && reuse_match;
  assign reuse_refuse = state == LOAD_REUSE && parked[reserved_slot] && !reuse_match;

  assign retranslate = translated && invalidate
                       && (state == LOAD_ALLOCATE || (state == LOAD_REUSE && !reuse_take));
  assign allocate = state == LOAD_ALLOCATE && !retranslate && free_found
                    && (clear_mode || descriptor_ready);
  assign fill_word = state == LOAD_FILL;
  assign read_beat = state == LOAD_READ && beat_valid;
  assign last_word = count == (clear_mode ? 9'd63 : 9'd511);

  // state
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      state <= LOAD_IDLE;
    end else begin
      unique case (state)
        LOAD_IDLE: begin
          if (redo) begin
            state <= LOAD_TRANSLATE;
          end else if (entry_take && entry_from_memory) begin
            state <= LOAD_TRANSLATE;
          end else if (entry_take) begin
            state <= LOAD_ALLOCATE;
          end
        end
        LOAD_TRANSLATE: begin
          if (decide_keep) begin
            state <= LOAD_IDLE;
          end else if (decide_reuse) begin
            state <= LOAD_REUSE;
          end else if (decide) begin
            state <= LOAD_ALLOCATE;
          end
        end
        LOAD_ALLOCATE: begin
          if (retranslate) begin
            state <= LOAD_TRANSLATE;
          end else if (allocate && clear_mode) begin
            state <= LOAD_FILL;
          end else if (allocate) begin
            state <= LOAD_READ;
          end
        end
        LOAD_FILL: begin
          if (last_word) begin
            state <= LOAD_IDLE;
          end
        end
        LOAD_READ: begin
          if (read_beat && last_word) begin
            state <= LOAD_IDLE;
          end
        end
        LOAD_REUSE: begin
          if (retranslate) begin
            state <= LOAD_TRANSLATE;
          end else if (reuse_take) begin
            state <= LOAD_IDLE;
          end else if (reuse_refuse) begin
            state <= LOAD_ALLOCATE;
          end
        end
        default: begin
          state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // tile and translation of the load
  always_ff @(posedge gclk) begin
    if (entry_take) begin
      tile <= entry_tile;
      named <= entry_named;
      reserved <= entry_reserved;
      reserved_slot <= entry_reserved_slot;
      clear_mode <= !entry_from_memory;
      translated <= 1'b0;
    end else if (decide) begin
      clear_mode <= !translate_present;
      translated <= 1'b1;
      stale <= translate_stale;
      present <= translate_present;
      number <= translate_number;
    end
    if (release_slot || reuse_refuse) begin
      reserved <= 1'b0;
    end
    if ((redo || retranslate) && reserve_again) begin
      reserved <= 1'b1;
      reserved_slot <= reserve_again_slot;
    end
    if (allocate) begin
      slot <= free_slot;
    end
  end

  // Settled without a burst, and met by an invalidate before the grant. The
  // slot table then undoes the settlement and the load is walked again. A
  // reuse released for an absent page asks for its slot back when it is
  // walked again, since that slot's flush may still be pending.
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      burst_free <= 1'b0;
      stale_settle <= 1'b0;
      released <= 1'b0;
    end else if (entry_take || redo) begin
      burst_free <= 1'b0;
      stale_settle <= 1'b0;
      released <= 1'b0;
    end else begin
      if (decide) begin
        burst_free <= decide_keep || decide_reuse || !translate_present;
      end else if (reuse_refuse) begin
        burst_free <= 1'b0;
      end
      if (release_slot) begin
        released <= 1'b1;
      end else if (retranslate && reserve_again) begin
        released <= 1'b0;
      end
      if (invalidate && burst_free && (state == LOAD_IDLE || state == LOAD_FILL || reuse_take)) begin
        stale_settle <= 1'b1;
      end
    end
  end

  assign settled_free = burst_free;
  assign settled_stale = stale_settle;
  assign reserve_request = (redo || retranslate) && released;

  // A translation taken before an invalidate keeps the invalidate waiting
  // until the AXI load that uses it has finished.
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      old <= 1'b0;
    end else if (decide) begin
      old <= translate_stale && translate_present && !decide_keep && !decide_reuse;
    end else if (retranslate || fill_done) begin
      old <= 1'b0;
    end else if (invalidate && state == LOAD_READ) begin
      old <= 1'b1;
    end
  end

  // An AXI load claims its slot only in the cycle its read request enters the
  // crossing, so an invalidate before then can still drop its translation.
  // The request is repeated after the crossings reopen.
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      count <= 9'd0;
      requested <= 1'b0;
    end else if (allocate) begin
      count <= 9'd0;
      requested <= !clear_mode;
    end else if (link_abort && state == LOAD_READ) begin
      count <= 9'd0;
      requested <= 1'b0;
    end else begin
      if (fill_word || read_beat) begin
        count <= count + 9'd1;
      end
      if (descriptor_valid && descriptor_ready) begin
        requested <= 1'b1;
      end
    end
  end

  assign descriptor_valid = link_up && ((state == LOAD_ALLOCATE && !clear_mode && !retranslate && free_found)
                                       || (state == LOAD_READ && !requested));
  assign descriptor_address = {number, tile[1:0], 9'd0};

  // Central load stage beside the beat crossing. The crossing's read
  // pointer fans out to all 256 bits of its read multiplexer, and the column
  // copies lie across the whole strip, so the stage gives each of the two
  // its own cycle.
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      stage_valid <= 8'd0;
      stage_write <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      if (fill_word) begin
        stage_valid <= 8'hFF;
      end else if (read_beat) begin
        stage_valid <= 8'd1 << count[8:6];
      end else begin
        stage_valid <= 8'd0;
      end
      stage_write <= fill_word || read_beat;
      stage_last <= (fill_word || read_beat) && last_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (fill_word || read_beat) begin
      stage_slot <= slot;
      stage_address <= count[5:0];
    end
    if (fill_word) begin
      stage_data <= {8{clear_stencil, clear_depth}};
    end else if (read_beat) begin
      stage_data <= beat_data;
    end
  end

  // load bus
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      bus_valid <= 8'd0;
    end else begin
      bus_valid <= stage_valid;
    end
  end

  // Slot, address and data are registered once for each column of slices
  // (slice k and slice k+4 read copy k), so each copy can sit below its own
  // column and the word crosses the strip in a cycle of its own. The copies
  // are equal, and Yosys would merge them into one register, so every
  // copy's process is kept.
  for (genvar column = 0; column < 4; column++) begin : columns
    (* keep *) always_ff @(posedge gclk) begin
      if (stage_write) begin
        bus_slot[column] <= stage_slot;
        bus_address[column] <= stage_address;
        bus_data[column] <= stage_data;
      end
    end
  end

  // The load counts as finished once its last word has been written, one
  // cycle after that word was put on the bus.
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      finished <= 1'b0;
    end else begin
      finished <= stage_last;
    end
  end

  // Not gated by the reset: the slices' own reset copies hold them in reset
  // on the same edges as this side.
  assign load_valid = bus_valid;
  assign load_slot = bus_slot;
  assign load_address = bus_address;
  assign load_data = bus_data;

  // Slot table. Busy lasts until fill_done, so it also covers the cycle in
  // which the last word sits in the stage while the state is idle again.
  assign busy = state != LOAD_IDLE || stage_last || finished;
  assign retire_hold = (state == LOAD_TRANSLATE && named && tile == render_tile)
                       || (entry_take && entry_named && entry_tile == render_tile);
  assign query_tile = tile;
  assign keep = decide_keep;
  assign reuse_release = release_slot || reuse_refuse;
  assign reuse_slot = reserved_slot;
  assign allocate_clear = clear_mode;
  assign allocate_page_valid = translated && !stale;
  assign allocate_page_present = present;
  assign allocate_page_number = number;
  assign fill_done = finished;
  assign fill_slot = slot;

  assign translate_valid = state == LOAD_TRANSLATE;
  assign translate_page = tile[10:2];

  assign old_translation = old;

  // The error flag and the load event come from the beat's read, two cycles
  // before its word is on the bus. The register block only counts and flags
  // them.
  assign read_error = read_beat && beat_response != 2'b00;
  assign load_event = read_beat && last_word;

endmodule
