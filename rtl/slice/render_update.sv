// Compare stage of the depth slice. The word in the read register, which
// already holds a write-back of the cycle before to the same word, is tested
// and merged by the sample lanes and written back to its macro in the same
// cycle. The write was planned a cycle ahead from the state alone, so a word
// may be written unchanged, and the lanes' change flags decide whether it
// marks its slot touched. Below eight lanes a word takes two passes in
// consecutive cycles, and the merged samples of the first are held for the
// write in the second.
module render_update #(
  parameter int LANES  = 8,
  parameter int PASSES = 1
) (
  input  logic               gclk,
  input  logic               gclk_reset_n,

  // compare stage operation
  input  logic               stage2_valid,
  input  logic               stage2_access,
  input  logic               stage2_pass,
  input  logic               stage2_last_pass,
  input  logic               stage2_quad_first,
  input  logic               stage2_quad_last,
  input  logic               stage2_tile_end,
  input  logic [1:0]         stage2_slot,
  input  logic [5:0]         stage2_address,
  input  logic [7:0]         stage2_coverage,
  input  logic [7:0]         stage2_stencil_reference,
  input  logic [7:0]         stage2_masked_reference,
  input  logic [15:0]        stage2_tag,

  // operation behind it
  input  logic               stage1_valid,
  input  logic               stage1_write,

  input  logic [LANES*24-1:0] lane_depths,
  input  logic [255:0]       read_data,

  // state
  input  logic [2:0]         depth_function,
  input  logic               depth_write,
  input  logic               stencil_enable,
  input  logic [2:0]         stencil_function,
  input  logic [2:0]         stencil_fail_operation,
  input  logic [2:0]         depth_fail_operation,
  input  logic [2:0]         pass_operation,
  input  logic [7:0]         stencil_read_mask,
  input  logic [7:0]         stencil_write_mask,

  // write-back to the render slot's macro
  output logic               next_write_valid,
  output logic               write_reserved,
  output logic [1:0]         write_slot,
  output logic [5:0]         write_address,
  output logic [255:0]       write_word,

  output logic               result_valid,
  output logic [15:0]        result_mask,
  output logic [15:0]        result_tag,
  output logic               touched_valid,
  output logic [1:0]         touched_slot,
  output logic               tile_done
);

  // Write-back of this cycle and the next
  assign next_write_valid = stage1_valid && stage1_write;
  assign write_reserved = stage2_valid && stage2_access && stage2_last_pass;
  assign write_slot = stage2_slot;
  assign write_address = stage2_address;

  // Sample lanes
  logic [LANES-1:0] lane_passed;
  logic [LANES-1:0] lane_changed;
  logic [31:0]      lane_sample [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int FIRST_SAMPLE = lane;
    localparam int SECOND_SAMPLE = LANES + lane;

    logic        covered;
    logic [31:0] stored_sample;

    if (PASSES == 1) begin : single_pass
      assign covered = stage2_coverage[FIRST_SAMPLE];
      assign stored_sample = read_data[32*FIRST_SAMPLE +: 32];
    end else if (SECOND_SAMPLE < 8) begin : two_passes
      assign covered = stage2_pass ? stage2_coverage[SECOND_SAMPLE] : stage2_coverage[FIRST_SAMPLE];
      assign stored_sample = stage2_pass ? read_data[32*SECOND_SAMPLE +: 32] : read_data[32*FIRST_SAMPLE +: 32];
    end else begin : first_pass_only
      assign covered = !stage2_pass && stage2_coverage[FIRST_SAMPLE];
      assign stored_sample = read_data[32*FIRST_SAMPLE +: 32];
    end

    sample_test test (
      .covered                (covered),
      .new_depth              (lane_depths[24*lane +: 24]),
      .stored_sample          (stored_sample),
      .stencil_reference      (stage2_stencil_reference),
      .masked_reference       (stage2_masked_reference),
      .depth_function         (depth_function),
      .depth_write            (depth_write),
      .stencil_enable         (stencil_enable),
      .stencil_function       (stencil_function),
      .stencil_fail_operation (stencil_fail_operation),
      .depth_fail_operation   (depth_fail_operation),
      .pass_operation         (pass_operation),
      .stencil_read_mask      (stencil_read_mask),
      .stencil_write_mask     (stencil_write_mask),
      .passed                 (lane_passed[lane]),
      .updated_sample         (lane_sample[lane]),
      .changed                (lane_changed[lane])
    );
  end

  // Word to write and samples that passed
  localparam int CHANGE_BITS = PASSES * LANES;

  logic [7:0]             word_passed;
  logic [CHANGE_BITS-1:0] word_changes;

  if (PASSES == 1) begin : single_pass_word
    for (genvar sample = 0; sample < 8; sample++) begin : samples
      assign write_word[32*sample +: 32] = lane_sample[sample];
    end
    assign word_passed = lane_passed;
    assign word_changes = lane_changed;
  end else begin : two_pass_word
    logic [31:0]      held_sample [LANES];
    logic [LANES-1:0] held_changes;

    always_ff @(posedge gclk) begin
      if (stage2_valid && stage2_access && !stage2_pass) begin
        held_sample <= lane_sample;
        held_changes <= lane_changed;
      end
    end

    for (genvar sample = 0; sample < 8; sample++) begin : samples
      if (sample < LANES) begin : first
        assign write_word[32*sample +: 32] = held_sample[sample];
        assign word_passed[sample] = !stage2_pass && lane_passed[sample];
      end else begin : second
        assign write_word[32*sample +: 32] = lane_sample[sample - LANES];
        assign word_passed[sample] = stage2_pass && lane_passed[sample - LANES];
      end
    end
    assign word_changes = {lane_changed, held_changes};
  end

  // Touched slot
  // The lanes' change flags of a written word are registered and ORed in the
  // next cycle, so only a word that changed marks its slot touched, and the
  // decision stays off the loop. tile_done is delayed to match, so that it
  // still follows every touched pulse of its tile.
  logic                   written;
  logic [CHANGE_BITS-1:0] written_changes;
  logic [1:0]             written_slot;
  logic                   tile_ended;

  always_ff @(posedge gclk) begin
    if (write_reserved) begin
      written_changes <= word_changes;
      written_slot <= stage2_slot;
    end
    if (written) begin
      touched_slot <= written_slot;
    end
  end

  // Result, touched and tile_done registers
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      result_valid <= 1'b0;
      written <= 1'b0;
      touched_valid <= 1'b0;
      tile_ended <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      result_valid <= stage2_valid && stage2_quad_last;
      written <= write_reserved;
      touched_valid <= written && (|written_changes);
      tile_ended <= stage2_valid && stage2_tile_end;
      tile_done <= tile_ended;
    end
  end

  // The mask gathers over a quad's passes and words, and the next quad
  // clears it no earlier than the cycle in which the result is offered.
  always_ff @(posedge gclk) begin
    if (stage2_valid) begin
      result_mask <= (stage2_quad_first ? 16'd0 : result_mask) |
                     (stage2_address[0] ? {word_passed, 8'd0} : {8'd0, word_passed});
    end
    if (stage2_valid && stage2_quad_last) begin
      result_tag <= stage2_tag;
    end
  end

  // Flops start at random values in simulation, so the checks wait for three
  // cycles of reset: the top's reset synchronizer can give a one-cycle reset
  // ahead of the real one, and $past would then reach before the reset.
  // Synthesis removes these flops with the checks.
  logic [1:0] reset_cycles = 2'd0;
  logic checks_armed;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n && reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  assign checks_armed = reset_cycles == 2'd3;

  // Checks
  // Every word that changes has its write-back planned, and a planned
  // write-back falls in a cycle that holds the render port.
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(write_reserved && (|word_changes) && !$past(next_write_valid)));
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !($past(next_write_valid) && !write_reserved));

endmodule
