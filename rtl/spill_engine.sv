// Spill engine: touched-slice tracking, slot allocation, flush and load
// directions with their translations, the mapping cache and page walker on
// gclk, and the AXI4 master on fclk behind the asynchronous FIFOs.
module spill_engine (
  input  logic         gclk,
  input  logic         gclk_reset,
  input  logic         fclk,
  input  logic         fclk_reset,

  // tile starts from the distributor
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
  output logic [7:0]   load_valid,
  output logic [3:0][1:0] load_slot,
  output logic [3:0][5:0] load_address,
  output logic [3:0][255:0] load_data,
  output logic [7:0]   flush_valid,
  output logic [1:0]   flush_slot,
  output logic [5:0]   flush_address,
  output logic         flush_far_row,
  output logic         flush_column_load,
  output logic [3:0]   flush_column_choice,
  input  logic [1023:0] flush_column_data,

  // configuration and status
  input  logic [23:0]  clear_depth,
  input  logic [7:0]   clear_stencil,
  input  logic [39:0]  table_base,
  input  logic         invalidate_request,
  output logic         invalidate_done,
  output logic         idle,
  output logic         table_error,
  output logic         read_error,
  output logic         write_error,
  output logic         miss_event,
  output logic         flush_event,
  output logic         load_event,

  // AXI master on fclk
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  // Eight entries in the W and R crossings cover the round trip through their
  // pointer synchronizers, so both streams run at one beat per fclk cycle.
  localparam int REQUEST_ADDRESS_BITS = 2;
  localparam int BEAT_ADDRESS_BITS = 3;
  localparam int BURST_ADDRESS_BITS = 2;
  localparam int DATA_ADDRESS_BITS = 3;
  localparam int RESPONSE_ADDRESS_BITS = 2;

  // crossings, gclk side
  logic                             request_push;
  logic [35:0]                      request_word;
  logic                             request_open;
  logic [REQUEST_ADDRESS_BITS:0]    request_used;
  logic                             request_ready;
  logic                             beat_ready;
  logic [258:0]                     beat_word;
  logic                             beat_open;
  logic                             beat_take;
  logic                             burst_push;
  logic [30:0]                      burst_word;
  logic                             burst_open;
  logic [BURST_ADDRESS_BITS:0]      burst_used;
  logic                             burst_ready;
  logic                             data_push;
  logic [255:0]                     data_word;
  logic                             data_open;
  logic [DATA_ADDRESS_BITS:0]       data_used;
  logic                             response_ready;
  logic [1:0]                       response_word;
  logic                             response_open;
  logic                             link_up;
  logic                             link_was_up;
  logic                             link_abort;

  // crossings, fclk side
  logic                             fabric_request_valid;
  logic [35:0]                      fabric_request_word;
  logic                             fabric_request_open;
  logic                             fabric_request_pop;
  logic                             fabric_beat_push;
  logic [258:0]                     fabric_beat_word;
  logic                             fabric_beat_open;
  logic [BEAT_ADDRESS_BITS:0]       fabric_beat_used;
  logic                             fabric_burst_valid;
  logic [30:0]                      fabric_burst_word;
  logic                             fabric_burst_open;
  logic                             fabric_burst_pop;
  logic                             fabric_data_valid;
  logic [255:0]                     fabric_data_word;
  logic                             fabric_data_open;
  logic                             fabric_data_pop;
  logic                             fabric_response_push;
  logic [1:0]                       fabric_response_word;
  logic                             fabric_response_open;
  logic [RESPONSE_ADDRESS_BITS:0]   fabric_response_used;
  logic                             fabric_link_open;
  logic                             fabric_drain;

  // slot table and load direction
  logic         entry_valid;
  logic [10:0]  entry_tile;
  logic         entry_from_memory;
  logic         entry_named;
  logic         entry_reserved;
  logic [1:0]   entry_reserved_slot;
  logic         entry_take;
  logic         load_busy;
  logic         retire_hold;
  logic [10:0]  query_tile;
  logic [10:0]  render_tile;
  logic         render_live;
  logic         reserved_flushed;
  logic         reserved_flush_present;
  logic [23:0]  reserved_flush_number;
  logic         settled_free;
  logic         settled_stale;
  logic         reserve_request;
  logic         redo;
  logic         reserve_again;
  logic [1:0]   reserve_again_slot;
  logic [3:0]   parked;
  logic         free_found;
  logic [1:0]   free_slot;
  logic         keep;
  logic         reuse_take;
  logic         reuse_release;
  logic [1:0]   reuse_slot;
  logic         allocate;
  logic         allocate_clear;
  logic         allocate_page_valid;
  logic         allocate_page_present;
  logic [23:0]  allocate_page_number;
  logic         fill_done;
  logic [1:0]   fill_slot;
  logic         descriptor_valid;
  logic [34:0]  descriptor_address;
  logic         descriptor_ready;

  // flush direction
  logic         flush_head_valid;
  logic [1:0]   flush_head_slot;
  logic [1:0]   flush_head_quarter;
  logic [7:0]   flush_head_touched;
  logic         flush_head_present;
  logic [23:0]  flush_head_number;
  logic         flush_head_old;
  logic         flush_start;
  logic         flush_finish;
  logic [1:0]   flush_finish_slot;
  logic [3:0]   translate_needed;
  logic [43:0]  slot_tiles;
  logic         page_store;
  logic [1:0]   page_store_slot;
  logic         page_store_present;
  logic [23:0]  page_store_number;
  logic         page_store_old;
  logic         burst_valid;
  logic [30:0]  burst_address;
  logic         response_pop;

  // translation
  logic [1:0]   translate_valid;
  logic [17:0]  translate_page;
  logic [1:0]   translate_done;
  logic [1:0]   translate_present;
  logic [47:0]  translate_number;
  logic [1:0]   translate_stale;
  logic         walk_valid;
  logic [34:0]  walk_address;
  logic         walk_ready;

  // invalidate and status
  logic         slots_old;
  logic         load_old;
  logic         flush_old;
  logic         stale_pending;
  logic         translations_in_use;
  logic         invalidate_waiting;
  logic         invalidate_finished;
  logic         walk_miss;
  logic         walk_error;
  logic         load_read_error;
  logic         load_done_event;
  logic         flush_write_error;
  logic         flush_part_event;

  // crossings
  async_fifo #(
    .WIDTH        (36),
    .ADDRESS_BITS (REQUEST_ADDRESS_BITS)
  ) request_fifo (
    .write_clock (gclk),
    .write_reset (gclk_reset),
    .write_hold  (1'b0),
    .write_valid (request_push),
    .write_data  (request_word),
    .write_open  (request_open),
    .write_used  (request_used),
    .read_clock  (fclk),
    .read_reset  (fclk_reset),
    .read_hold   (fabric_drain),
    .read_pop    (fabric_request_pop),
    .read_valid  (fabric_request_valid),
    .read_data   (fabric_request_word),
    .read_open   (fabric_request_open)
  );

  async_fifo #(
    .WIDTH        (259),
    .ADDRESS_BITS (BEAT_ADDRESS_BITS)
  ) beat_fifo (
    .write_clock (fclk),
    .write_reset (fclk_reset),
    .write_hold  (fabric_drain),
    .write_valid (fabric_beat_push),
    .write_data  (fabric_beat_word),
    .write_open  (fabric_beat_open),
    .write_used  (fabric_beat_used),
    .read_clock  (gclk),
    .read_reset  (gclk_reset),
    .read_hold   (1'b0),
    .read_pop    (beat_take),
    .read_valid  (beat_ready),
    .read_data   (beat_word),
    .read_open   (beat_open)
  );

  async_fifo #(
    .WIDTH        (31),
    .ADDRESS_BITS (BURST_ADDRESS_BITS)
  ) burst_fifo (
    .write_clock (gclk),
    .write_reset (gclk_reset),
    .write_hold  (1'b0),
    .write_valid (burst_push),
    .write_data  (burst_word),
    .write_open  (burst_open),
    .write_used  (burst_used),
    .read_clock  (fclk),
    .read_reset  (fclk_reset),
    .read_hold   (fabric_drain),
    .read_pop    (fabric_burst_pop),
    .read_valid  (fabric_burst_valid),
    .read_data   (fabric_burst_word),
    .read_open   (fabric_burst_open)
  );

  async_fifo #(
    .WIDTH        (256),
    .ADDRESS_BITS (DATA_ADDRESS_BITS)
  ) data_fifo (
    .write_clock (gclk),
    .write_reset (gclk_reset),
    .write_hold  (1'b0),
    .write_valid (data_push),
    .write_data  (data_word),
    .write_open  (data_open),
    .write_used  (data_used),
    .read_clock  (fclk),
    .read_reset  (fclk_reset),
    .read_hold   (fabric_drain),
    .read_pop    (fabric_data_pop),
    .read_valid  (fabric_data_valid),
    .read_data   (fabric_data_word),
    .read_open   (fabric_data_open)
  );

  async_fifo #(
    .WIDTH        (2),
    .ADDRESS_BITS (RESPONSE_ADDRESS_BITS)
  ) response_fifo (
    .write_clock (fclk),
    .write_reset (fclk_reset),
    .write_hold  (fabric_drain),
    .write_valid (fabric_response_push),
    .write_data  (fabric_response_word),
    .write_open  (fabric_response_open),
    .write_used  (fabric_response_used),
    .read_clock  (gclk),
    .read_reset  (gclk_reset),
    .read_hold   (1'b0),
    .read_pop    (response_pop),
    .read_valid  (response_ready),
    .read_data   (response_word),
    .read_open   (response_open)
  );

  // The gclk side works only while all five crossings are open. When they
  // close under an fclk reset, every transfer in flight starts again from
  // its beginning once they have reopened.
  assign link_up = request_open && beat_open && burst_open && data_open && response_open;
  assign link_abort = link_was_up && !link_up;

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      link_was_up <= 1'b0;
    end else begin
      link_was_up <= link_up;
    end
  end

  // read requests: page walks ahead of load descriptors
  assign request_ready = link_up && !request_used[REQUEST_ADDRESS_BITS];
  assign walk_ready = request_ready;
  assign descriptor_ready = request_ready && !walk_valid;
  assign request_push = (walk_valid || descriptor_valid) && request_ready;
  assign request_word = walk_valid ? {1'b1, walk_address} : {1'b0, descriptor_address};

  // read beats, each to the walker or the load by its kind
  assign beat_take = link_up && beat_ready;

  // write bursts
  assign burst_ready = link_up && !burst_used[BURST_ADDRESS_BITS];
  assign burst_push = burst_valid && burst_ready;
  assign burst_word = burst_address;

  // slot table
  spill_slots slots (
    .gclk                   (gclk),
    .gclk_reset             (gclk_reset),
    .start_request          (start_request),
    .start_tile             (start_tile),
    .start_from_memory      (start_from_memory),
    .start_next_valid       (start_next_valid),
    .start_next_tile        (start_next_tile),
    .start_next_from_memory (start_next_from_memory),
    .start_grant            (start_grant),
    .start_slot             (start_slot),
    .tile_done              (tile_done),
    .touched_valid          (touched_valid),
    .touched_slot           (touched_slot),
    .invalidate             (invalidate_request),
    .entry_valid            (entry_valid),
    .entry_tile             (entry_tile),
    .entry_from_memory      (entry_from_memory),
    .entry_named            (entry_named),
    .entry_reserved         (entry_reserved),
    .entry_reserved_slot    (entry_reserved_slot),
    .entry_take             (entry_take),
    .load_busy              (load_busy),
    .retire_hold            (retire_hold),
    .query_tile             (query_tile),
    .render_tile            (render_tile),
    .render_live            (render_live),
    .parked                 (parked),
    .reserved_flushed       (reserved_flushed),
    .reserved_flush_present (reserved_flush_present),
    .reserved_flush_number  (reserved_flush_number),
    .free_found             (free_found),
    .free_slot              (free_slot),
    .keep                   (keep),
    .reuse_take             (reuse_take),
    .reuse_release          (reuse_release),
    .reuse_slot             (reuse_slot),
    .allocate               (allocate),
    .allocate_clear         (allocate_clear),
    .allocate_page_valid    (allocate_page_valid),
    .allocate_page_present  (allocate_page_present),
    .allocate_page_number   (allocate_page_number),
    .fill_done              (fill_done),
    .fill_slot              (fill_slot),
    .settled_free           (settled_free),
    .settled_stale          (settled_stale),
    .reserve_request        (reserve_request),
    .redo                   (redo),
    .reserve_again          (reserve_again),
    .reserve_again_slot     (reserve_again_slot),
    .flush_head_valid       (flush_head_valid),
    .flush_head_slot        (flush_head_slot),
    .flush_head_quarter     (flush_head_quarter),
    .flush_head_touched     (flush_head_touched),
    .flush_head_present     (flush_head_present),
    .flush_head_number      (flush_head_number),
    .flush_head_old         (flush_head_old),
    .flush_start            (flush_start),
    .flush_finish           (flush_finish),
    .flush_finish_slot      (flush_finish_slot),
    .translate_needed       (translate_needed),
    .slot_tiles             (slot_tiles),
    .page_store             (page_store),
    .page_store_slot        (page_store_slot),
    .page_store_present     (page_store_present),
    .page_store_number      (page_store_number),
    .page_store_old         (page_store_old),
    .old_translation        (slots_old),
    .idle                   (idle)
  );

  // load direction
  spill_load load (
    .gclk                  (gclk),
    .gclk_reset            (gclk_reset),
    .clear_depth           (clear_depth),
    .clear_stencil         (clear_stencil),
    .invalidate            (invalidate_request),
    .link_up               (link_up),
    .link_abort            (link_abort),
    .entry_valid           (entry_valid),
    .entry_tile            (entry_tile),
    .entry_from_memory     (entry_from_memory),
    .entry_named           (entry_named),
    .entry_reserved        (entry_reserved),
    .entry_reserved_slot   (entry_reserved_slot),
    .entry_take            (entry_take),
    .busy                  (load_busy),
    .retire_hold           (retire_hold),
    .query_tile            (query_tile),
    .render_tile           (render_tile),
    .render_live           (render_live),
    .parked                (parked),
    .reserved_flushed      (reserved_flushed),
    .reserved_flush_present (reserved_flush_present),
    .reserved_flush_number (reserved_flush_number),
    .free_found            (free_found),
    .free_slot             (free_slot),
    .keep                  (keep),
    .reuse_take            (reuse_take),
    .reuse_release         (reuse_release),
    .reuse_slot            (reuse_slot),
    .allocate              (allocate),
    .allocate_clear        (allocate_clear),
    .allocate_page_valid   (allocate_page_valid),
    .allocate_page_present (allocate_page_present),
    .allocate_page_number  (allocate_page_number),
    .fill_done             (fill_done),
    .fill_slot             (fill_slot),
    .settled_free          (settled_free),
    .settled_stale         (settled_stale),
    .reserve_request       (reserve_request),
    .redo                  (redo),
    .reserve_again         (reserve_again),
    .reserve_again_slot    (reserve_again_slot),
    .translate_valid       (translate_valid[1]),
    .translate_page        (translate_page[17:9]),
    .translate_done        (translate_done[1]),
    .translate_present     (translate_present[1]),
    .translate_number      (translate_number[47:24]),
    .translate_stale       (translate_stale[1]),
    .descriptor_valid      (descriptor_valid),
    .descriptor_address    (descriptor_address),
    .descriptor_ready      (descriptor_ready),
    .beat_valid            (beat_take && !beat_word[258]),
    .beat_data             (beat_word[255:0]),
    .beat_response         (beat_word[257:256]),
    .load_valid            (load_valid),
    .load_slot             (load_slot),
    .load_address          (load_address),
    .load_data             (load_data),
    .old_translation       (load_old),
    .read_error            (load_read_error),
    .load_event            (load_done_event)
  );

  // flush direction
  spill_flush #(
    .DATA_ADDRESS_BITS (DATA_ADDRESS_BITS)
  ) flush (
    .gclk                (gclk),
    .gclk_reset          (gclk_reset),
    .invalidate          (invalidate_request),
    .link_up             (link_up),
    .link_abort          (link_abort),
    .head_valid          (flush_head_valid),
    .head_slot           (flush_head_slot),
    .head_quarter        (flush_head_quarter),
    .head_touched        (flush_head_touched),
    .head_present        (flush_head_present),
    .head_number         (flush_head_number),
    .head_old            (flush_head_old),
    .flush_start         (flush_start),
    .flush_finish        (flush_finish),
    .flush_finish_slot   (flush_finish_slot),
    .translate_needed    (translate_needed),
    .slot_tiles          (slot_tiles),
    .page_store          (page_store),
    .page_store_slot     (page_store_slot),
    .page_store_present  (page_store_present),
    .page_store_number   (page_store_number),
    .page_store_old      (page_store_old),
    .translate_valid     (translate_valid[0]),
    .translate_page      (translate_page[8:0]),
    .translate_done      (translate_done[0]),
    .translate_present   (translate_present[0]),
    .translate_number    (translate_number[23:0]),
    .translate_stale     (translate_stale[0]),
    .flush_valid         (flush_valid),
    .flush_slot          (flush_slot),
    .flush_address       (flush_address),
    .flush_far_row       (flush_far_row),
    .flush_column_load   (flush_column_load),
    .flush_column_choice (flush_column_choice),
    .flush_column_data   (flush_column_data),
    .burst_valid         (burst_valid),
    .burst_address       (burst_address),
    .burst_ready         (burst_ready),
    .data_valid          (data_push),
    .data_word           (data_word),
    .data_used           (data_used),
    .response_valid      (response_ready),
    .response_code       (response_word),
    .response_pop        (response_pop),
    .old_translation     (flush_old),
    .write_error         (flush_write_error),
    .flush_event         (flush_part_event)
  );

  // translation
  spill_translate translate (
    .gclk             (gclk),
    .gclk_reset       (gclk_reset),
    .table_base       (table_base),
    .invalidate       (invalidate_request),
    .link_abort       (link_abort),
    .request_valid    (translate_valid),
    .request_page     (translate_page),
    .response_valid   (translate_done),
    .response_present (translate_present),
    .response_number  (translate_number),
    .response_stale   (translate_stale),
    .walk_valid       (walk_valid),
    .walk_address     (walk_address),
    .walk_ready       (walk_ready),
    .entry_valid      (beat_take && beat_word[258]),
    .entry_data       (beat_word[255:0]),
    .entry_response   (beat_word[257:256]),
    .stale_pending    (stale_pending),
    .miss_event       (walk_miss),
    .table_error      (walk_error)
  );

  // The invalidate is answered once no walk, load or flush that was
  // translated before it is still in flight, and only while the crossings
  // are open. After a gclk reset they reopen once the fclk side has
  // discarded every response from before the reset, which the engine itself
  // no longer tracks.
  assign translations_in_use = stale_pending || load_old || flush_old || slots_old || !link_up;

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      invalidate_waiting <= 1'b0;
      invalidate_finished <= 1'b0;
    end else begin
      invalidate_finished <= invalidate_waiting && !invalidate_request && !translations_in_use;
      if (invalidate_request) begin
        invalidate_waiting <= 1'b1;
      end else if (!translations_in_use) begin
        invalidate_waiting <= 1'b0;
      end
    end
  end

  // Status, counter and invalidate lines go only to the register block, whose
  // own reset copy falls on the same cycle, so they are not gated here.
  assign invalidate_done = invalidate_finished;

  // status and counter events
  assign table_error = walk_error;
  assign read_error = load_read_error;
  assign write_error = flush_write_error;
  assign miss_event = walk_miss;
  assign flush_event = flush_part_event;
  assign load_event = load_done_event;

  // AXI master on fclk
  assign fabric_link_open = fabric_request_open && fabric_beat_open && fabric_burst_open
                            && fabric_data_open && fabric_response_open;

  axi_master #(
    .BEAT_ADDRESS_BITS     (BEAT_ADDRESS_BITS),
    .RESPONSE_ADDRESS_BITS (RESPONSE_ADDRESS_BITS)
  ) master (
    .fclk          (fclk),
    .fclk_reset    (fclk_reset),
    .link_open     (fabric_link_open),
    .drain         (fabric_drain),
    .request_valid (fabric_request_valid),
    .request_data  (fabric_request_word),
    .request_pop   (fabric_request_pop),
    .beat_push     (fabric_beat_push),
    .beat_data     (fabric_beat_word),
    .beat_used     (fabric_beat_used),
    .burst_valid   (fabric_burst_valid),
    .burst_address (fabric_burst_word),
    .burst_pop     (fabric_burst_pop),
    .data_valid    (fabric_data_valid),
    .data_word     (fabric_data_word),
    .data_pop      (fabric_data_pop),
    .response_push (fabric_response_push),
    .response_data (fabric_response_word),
    .response_used (fabric_response_used),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp)
  );

  // Every write burst is 16 beats, so the length is a constant output.
  assign axi_awlen = 8'd15;

endmodule
