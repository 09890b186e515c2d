// Flush direction and column selects of commit 84ae9a4 (the _before modules)
// against the current ones on the same inputs

module flush_select_equivalence #(
  parameter int DATA_ADDRESS_BITS = 3
) (
  input  logic                       gclk,
  input  logic                       gclk_reset,
  input  logic                       invalidate,
  input  logic                       link_up,
  input  logic                       link_abort,
  input  logic                       head_valid,
  input  logic [1:0]                 head_slot,
  input  logic [1:0]                 head_quarter,
  input  logic [7:0]                 head_touched,
  input  logic                       head_present,
  input  logic [23:0]                head_number,
  input  logic                       head_old,
  input  logic [3:0]                 translate_needed,
  input  logic [43:0]                slot_tiles,
  input  logic                       translate_done,
  input  logic                       translate_present,
  input  logic [23:0]                translate_number,
  input  logic                       translate_stale,
  input  logic [7:0][255:0]          slice_flush_data,
  input  logic                       burst_ready,
  input  logic [DATA_ADDRESS_BITS:0] data_used,
  input  logic                       response_valid,
  input  logic [1:0]                 response_code
);

  typedef struct packed {
    logic                       flush_start;
    logic                       flush_finish;
    logic [1:0]                 flush_finish_slot;
    logic                       page_store;
    logic [1:0]                 page_store_slot;
    logic                       page_store_present;
    logic [23:0]                page_store_number;
    logic                       page_store_old;
    logic                       translate_valid;
    logic [8:0]                 translate_page;
    logic [7:0]                 flush_valid;
    logic [1:0]                 flush_slot;
    logic [5:0]                 flush_address;
    logic                       flush_far_row;
    logic                       burst_valid;
    logic [30:0]                burst_address;
    logic                       data_valid;
    logic                       response_pop;
    logic                       old_translation;
    logic                       write_error;
    logic                       flush_event;
  } control_t;

  control_t      previous_control;
  control_t      current_control;
  logic [255:0]  previous_word;
  logic [255:0]  current_word;
  logic [1023:0] previous_columns;
  logic [1023:0] current_columns;
  logic          column_load;
  logic [3:0]    column_choice;

  spill_flush_before #(
    .DATA_ADDRESS_BITS (DATA_ADDRESS_BITS)
  ) previous (
    .gclk               (gclk),
    .gclk_reset         (gclk_reset),
    .invalidate         (invalidate),
    .link_up            (link_up),
    .link_abort         (link_abort),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_quarter       (head_quarter),
    .head_touched       (head_touched),
    .head_present       (head_present),
    .head_number        (head_number),
    .head_old           (head_old),
    .flush_start        (previous_control.flush_start),
    .flush_finish       (previous_control.flush_finish),
    .flush_finish_slot  (previous_control.flush_finish_slot),
    .translate_needed   (translate_needed),
    .slot_tiles         (slot_tiles),
    .page_store         (previous_control.page_store),
    .page_store_slot    (previous_control.page_store_slot),
    .page_store_present (previous_control.page_store_present),
    .page_store_number  (previous_control.page_store_number),
    .page_store_old     (previous_control.page_store_old),
    .translate_valid    (previous_control.translate_valid),
    .translate_page     (previous_control.translate_page),
    .translate_done     (translate_done),
    .translate_present  (translate_present),
    .translate_number   (translate_number),
    .translate_stale    (translate_stale),
    .flush_valid        (previous_control.flush_valid),
    .flush_slot         (previous_control.flush_slot),
    .flush_address      (previous_control.flush_address),
    .flush_far_row      (previous_control.flush_far_row),
    .flush_column_data  (previous_columns),
    .burst_valid        (previous_control.burst_valid),
    .burst_address      (previous_control.burst_address),
    .burst_ready        (burst_ready),
    .data_valid         (previous_control.data_valid),
    .data_word          (previous_word),
    .data_used          (data_used),
    .response_valid     (response_valid),
    .response_code      (response_code),
    .response_pop       (previous_control.response_pop),
    .old_translation    (previous_control.old_translation),
    .write_error        (previous_control.write_error),
    .flush_event        (previous_control.flush_event)
  );

  spill_flush #(
    .DATA_ADDRESS_BITS (DATA_ADDRESS_BITS)
  ) current (
    .gclk                (gclk),
    .gclk_reset          (gclk_reset),
    .invalidate          (invalidate),
    .link_up             (link_up),
    .link_abort          (link_abort),
    .head_valid          (head_valid),
    .head_slot           (head_slot),
    .head_quarter        (head_quarter),
    .head_touched        (head_touched),
    .head_present        (head_present),
    .head_number         (head_number),
    .head_old            (head_old),
    .flush_start         (current_control.flush_start),
    .flush_finish        (current_control.flush_finish),
    .flush_finish_slot   (current_control.flush_finish_slot),
    .translate_needed    (translate_needed),
    .slot_tiles          (slot_tiles),
    .page_store          (current_control.page_store),
    .page_store_slot     (current_control.page_store_slot),
    .page_store_present  (current_control.page_store_present),
    .page_store_number   (current_control.page_store_number),
    .page_store_old      (current_control.page_store_old),
    .translate_valid     (current_control.translate_valid),
    .translate_page      (current_control.translate_page),
    .translate_done      (translate_done),
    .translate_present   (translate_present),
    .translate_number    (translate_number),
    .translate_stale     (translate_stale),
    .flush_valid         (current_control.flush_valid),
    .flush_slot          (current_control.flush_slot),
    .flush_address       (current_control.flush_address),
    .flush_far_row       (current_control.flush_far_row),
    .flush_column_load   (column_load),
    .flush_column_choice (column_choice),
    .flush_column_data   (current_columns),
    .burst_valid         (current_control.burst_valid),
    .burst_address       (current_control.burst_address),
    .burst_ready         (burst_ready),
    .data_valid          (current_control.data_valid),
    .data_word           (current_word),
    .data_used           (data_used),
    .response_valid      (response_valid),
    .response_code       (response_code),
    .response_pop        (current_control.response_pop),
    .old_translation     (current_control.old_translation),
    .write_error         (current_control.write_error),
    .flush_event         (current_control.flush_event)
  );

  // The two designs start from any one state of the registers that both
  // have. The old column select and the new column flops start free.
  logic started = 1'b0;
  logic loaded = 1'b0;

  always_ff @(posedge gclk) begin
    started <= 1'b1;
    if (previous.stage_valid[3]) begin
      loaded <= 1'b1;
    end
  end

  // Column c takes slice c and slice c+4, wired as in depth_unit
  for (genvar c = 0; c < 4; c++) begin : columns
    flush_column_select_before previous_select (
      .gclk        (gclk),
      .far_row     (previous_control.flush_far_row),
      .near_data   (slice_flush_data[c]),
      .far_data    (slice_flush_data[c + 4]),
      .column_data (previous_columns[256*c +: 256])
    );

    flush_column_select current_select (
      .gclk        (gclk),
      .far_row     (current_control.flush_far_row),
      .choice_load (column_load),
      .choice      (column_choice[c]),
      .near_data   (slice_flush_data[c]),
      .far_data    (slice_flush_data[c + 4]),
      .column_data (current_columns[256*c +: 256])
    );

    always_comb begin
      if (!started) begin
        assume (previous_select.far_row_copy == current_select.far_row_copy);
        assume (previous_select.column_data == current_select.column_word);
      end
      assert (previous_select.far_row_copy == current_select.far_row_copy);
      assert (previous_select.column_data == current_select.column_word);
      if (loaded) begin
        assert (current_select.chosen == (previous.stage_column[4] == 2'(c)));
      end
    end
  end

  // Registers of both flush directions, equal from the start
  `define FLUSH_REGISTER_EQUAL(check, name) check (previous.name == current.name);
  `define FLUSH_REGISTERS(check) \
    `FLUSH_REGISTER_EQUAL(check, running) \
    `FLUSH_REGISTER_EQUAL(check, slot) \
    `FLUSH_REGISTER_EQUAL(check, tile_quarter) \
    `FLUSH_REGISTER_EQUAL(check, touched) \
    `FLUSH_REGISTER_EQUAL(check, number) \
    `FLUSH_REGISTER_EQUAL(check, slice) \
    `FLUSH_REGISTER_EQUAL(check, word) \
    `FLUSH_REGISTER_EQUAL(check, reads_done) \
    `FLUSH_REGISTER_EQUAL(check, responses) \
    `FLUSH_REGISTER_EQUAL(check, bursts) \
    `FLUSH_REGISTER_EQUAL(check, old) \
    `FLUSH_REGISTER_EQUAL(check, read_valid) \
    `FLUSH_REGISTER_EQUAL(check, read_slot) \
    `FLUSH_REGISTER_EQUAL(check, read_address) \
    `FLUSH_REGISTER_EQUAL(check, read_slice) \
    `FLUSH_REGISTER_EQUAL(check, stage_valid) \
    `FLUSH_REGISTER_EQUAL(check, stage_slice[1]) \
    `FLUSH_REGISTER_EQUAL(check, stage_slice[2]) \
    `FLUSH_REGISTER_EQUAL(check, held) \
    `FLUSH_REGISTER_EQUAL(check, events) \
    `FLUSH_REGISTER_EQUAL(check, translating) \
    `FLUSH_REGISTER_EQUAL(check, translate_slot)

  always_comb begin
    if (!started) begin
      `FLUSH_REGISTERS(assume)
      assume (previous.stage_column[3] == current.stage_column);
    end
    `FLUSH_REGISTERS(assert)
    assert (previous.stage_column[3] == current.stage_column);

    // Every output, and the word in every cycle once stage_column[4] of the
    // old design has been loaded
    assert (previous_control == current_control);
    if (loaded) begin
      assert (previous_word == current_word);
    end
  end

  // After a reset, a word of the last column reaches the W crossing
  logic reset_seen = 1'b0;

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (reset_seen && !gclk_reset && previous_control.data_valid && previous.stage_column[4] == 2'd3);
  end

endmodule
