// Port sequencer of the depth slice. It takes commands in order from the head
// of the input queue and issues at most one operation a cycle into the
// two-stage interpolation and the compare stage: one for each pass over each
// covered word of a quad, the first pass carrying the word's read, and a
// single marker for a quad without words and for TILE_END. A read waits while
// the compare stage holds the render port for a write, and a quad starts only
// with a result credit in hand, so the pipeline behind never stalls. The
// write-back of a word is decided here, from the state alone, a cycle before
// the compare stage, so that the macro enables come from flip-flops.
module slice_sequencer
  import depth_pkg::*;
#(
  parameter int PASSES = 1
) (
  input  logic        gclk,
  input  logic        gclk_reset_n,

  // queue head
  input  logic        head_valid,
  input  logic [1:0]  head_command,
  input  logic [4:0]  head_position,
  input  logic [15:0] head_coverage,
  input  logic [1:0]  head_rows_covered,
  input  logic [16:0] head_state_low,
  input  logic [15:0] head_state_high,
  input  logic [7:0]  head_stencil_reference,
  input  logic [15:0] head_tag,
  input  logic [1:0]  head_slot,
  output logic        pop,

  input  logic        result_credit,

  // render port read, in the issue cycle
  output logic        read_valid,
  output logic [1:0]  read_slot,
  output logic [5:0]  read_address,

  // first interpolation stage, in the issue cycle
  output logic        setup_enable,
  output logic        setup_row,

  // second interpolation stage
  output logic        stage1_valid,
  output logic        stage1_access,
  output logic        stage1_pass,
  output logic        stage1_write,
  output logic [1:0]  stage1_slot,
  output logic [5:0]  stage1_address,

  // compare stage
  output logic        stage2_valid,
  output logic        stage2_access,
  output logic        stage2_pass,
  output logic        stage2_last_pass,
  output logic        stage2_quad_first,
  output logic        stage2_quad_last,
  output logic        stage2_tile_end,
  output logic [1:0]  stage2_slot,
  output logic [5:0]  stage2_address,
  output logic [7:0]  stage2_coverage,
  output logic [7:0]  stage2_stencil_reference,
  output logic [7:0]  stage2_masked_reference,
  output logic [15:0] stage2_tag,

  // state from STATE commands
  output logic [2:0]  depth_function,
  output logic        depth_write,
  output logic        stencil_enable,
  output logic [2:0]  stencil_function,
  output logic [2:0]  stencil_fail_operation,
  output logic [2:0]  depth_fail_operation,
  output logic [2:0]  pass_operation,
  output logic [7:0]  stencil_read_mask,
  output logic [7:0]  stencil_write_mask,

  // tile
  output logic        rendering,
  output logic [1:0]  render_slot
);

  localparam logic LAST_PASS = 1'(PASSES - 1);
  localparam logic [2:0] RESULT_CREDITS = 3'd4;

  logic       row_zero_done;
  logic       pass;
  logic [2:0] result_credits;

  // Head command
  logic is_quad;
  logic is_tile_start;
  logic is_tile_end;
  logic is_state;

  assign is_quad = head_command == COMMAND_QUAD;
  assign is_tile_start = head_command == COMMAND_TILE_START;
  assign is_tile_end = head_command == COMMAND_TILE_END;
  assign is_state = head_command == COMMAND_STATE;

  // Words of the head quad
  logic row_zero_needed;
  logic row_one_needed;
  logic has_words;
  logic issue_row;
  logic issue_last_pass;
  logic issue_quad_first;
  logic issue_quad_last;
  logic issue_read;

  assign row_zero_needed = rendering && head_rows_covered[0];
  assign row_one_needed = rendering && head_rows_covered[1];
  assign has_words = row_zero_needed || row_one_needed;
  assign issue_row = row_zero_done || !head_rows_covered[0];
  assign issue_last_pass = pass == LAST_PASS;
  assign issue_quad_first = !row_zero_done && pass == 1'b0;
  assign issue_quad_last = !has_words || ((issue_row || !row_one_needed) && issue_last_pass);
  assign issue_read = has_words && pass == 1'b0;

  // Issue
  // The compare stage writes in its last pass, so a read must not share that
  // cycle on the single-port macro.
  logic read_blocked;
  logic quad_ready;
  logic issue;

  assign read_blocked = stage2_valid && stage2_access && stage2_last_pass;
  assign quad_ready = (!issue_quad_first || result_credits != 3'd0) && !(issue_read && read_blocked);
  assign issue = head_valid && ((is_quad && quad_ready) || is_tile_end);

  // A STATE waits one cycle behind an operation, which would otherwise reach
  // the compare stage after the new state.
  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      unique case (head_command)
        COMMAND_QUAD:       pop = quad_ready && issue_quad_last;
        COMMAND_STATE:      pop = !stage1_valid;
        COMMAND_TILE_START: pop = 1'b1;
        COMMAND_TILE_END:   pop = 1'b1;
      endcase
    end
  end

  assign read_valid = head_valid && is_quad && quad_ready && issue_read;
  assign read_slot = render_slot;
  assign read_address = {head_position, issue_row};

  assign setup_enable = read_valid;
  assign setup_row = issue_row;

  // Quad progress
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      row_zero_done <= 1'b0;
      pass <= 1'b0;
    end else if (issue && is_quad) begin
      if (issue_quad_last) begin
        row_zero_done <= 1'b0;
        pass <= 1'b0;
      end else if (issue_last_pass) begin
        row_zero_done <= 1'b1;
        pass <= 1'b0;
      end else begin
        pass <= pass + 1'b1;
      end
    end
  end

  // Result credits, taken when a quad starts
  logic take_credit;

  assign take_credit = issue && is_quad && issue_quad_first;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      result_credits <= RESULT_CREDITS;
    end else if (take_credit && !result_credit) begin
      result_credits <= result_credits - 3'd1;
    end else if (result_credit && !take_credit) begin
      result_credits <= result_credits + 3'd1;
    end
  end

  // Render slot from TILE_START
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      rendering <= 1'b0;
      render_slot <= '0;
    end else if (pop && is_tile_start) begin
      rendering <= 1'b1;
      render_slot <= head_slot;
    end else if (pop && is_tile_end) begin
      rendering <= 1'b0;
    end
  end

  // Whether a STATE lets a covered sample change at all, decoded from the
  // command so that the write decision starts from one flip-flop. EQUAL with
  // depth writes never changes a depth, and operations that a function makes
  // unreachable are left out.
  logic [2:0] next_depth_function;
  logic       next_depth_write;
  logic       next_stencil_enable;
  logic [2:0] next_stencil_function;
  logic [2:0] next_stencil_fail_operation;
  logic [2:0] next_depth_fail_operation;
  logic [2:0] next_pass_operation;
  logic [7:0] next_stencil_write_mask;
  logic       next_depth_passes;
  logic       next_depth_fails;
  logic       next_stencil_passes;
  logic       next_stencil_fails;
  logic       next_stencil_writes;
  logic       next_depth_changes;
  logic       next_stencil_changes;
  logic       write_possible;

  assign next_depth_function = head_state_low[2:0];
  assign next_depth_write = head_state_low[3];
  assign next_stencil_enable = head_state_low[4];
  assign next_stencil_function = head_state_low[7:5];
  assign next_stencil_fail_operation = head_state_low[10:8];
  assign next_depth_fail_operation = head_state_low[13:11];
  assign next_pass_operation = head_state_low[16:14];
  assign next_stencil_write_mask = head_state_high[15:8];

  assign next_depth_passes = next_depth_function != FUNCTION_NEVER;
  assign next_depth_fails = next_depth_function != FUNCTION_ALWAYS;
  assign next_stencil_passes = !next_stencil_enable || next_stencil_function != FUNCTION_NEVER;
  assign next_stencil_fails = next_stencil_enable && next_stencil_function != FUNCTION_ALWAYS;
  assign next_stencil_writes = next_stencil_enable && next_stencil_write_mask != 8'd0;
  assign next_depth_changes = next_depth_write && next_stencil_passes && next_depth_passes &&
                              next_depth_function != FUNCTION_EQUAL;
  assign next_stencil_changes = next_stencil_writes &&
    ((next_stencil_fails && next_stencil_fail_operation != STENCIL_KEEP) ||
     (next_stencil_passes && next_depth_fails && next_depth_fail_operation != STENCIL_KEEP) ||
     (next_stencil_passes && next_depth_passes && next_pass_operation != STENCIL_KEEP));

  // State from STATE
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      write_possible <= 1'b1;
      depth_function <= FUNCTION_LESS;
      depth_write <= 1'b1;
      stencil_enable <= 1'b0;
      stencil_function <= FUNCTION_ALWAYS;
      stencil_fail_operation <= STENCIL_KEEP;
      depth_fail_operation <= STENCIL_KEEP;
      pass_operation <= STENCIL_KEEP;
      stencil_read_mask <= 8'hFF;
      stencil_write_mask <= 8'hFF;
    end else if (pop && is_state) begin
      write_possible <= next_depth_changes || next_stencil_changes;
      depth_function <= next_depth_function;
      depth_write <= next_depth_write;
      stencil_enable <= next_stencil_enable;
      stencil_function <= next_stencil_function;
      stencil_fail_operation <= next_stencil_fail_operation;
      depth_fail_operation <= next_depth_fail_operation;
      pass_operation <= next_pass_operation;
      stencil_read_mask <= head_state_high[7:0];
      stencil_write_mask <= next_stencil_write_mask;
    end
  end

  // Operation valids
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  // Operation fields, qualified by the valids
  // A word is written back in its last pass whenever the state lets a
  // covered sample change, whether it changes or not, so that the macro's
  // write enable is known a cycle ahead. Only the words that did change mark
  // the slot touched. A STATE waits while an operation is in the first
  // interpolation stage, so the state at issue is the one that the compare
  // stage applies.
  logic       stage1_last_pass;
  logic       stage1_quad_first;
  logic       stage1_quad_last;
  logic       stage1_tile_end;
  logic [7:0] stage1_coverage;
  logic [7:0] stage1_stencil_reference;
  logic [15:0] stage1_tag;

  always_ff @(posedge gclk) begin
    if (issue) begin
      stage1_access <= is_quad && has_words;
      stage1_pass <= pass;
      stage1_write <= is_quad && has_words && issue_last_pass && write_possible;
      stage1_quad_first <= is_quad && issue_quad_first;
      stage1_quad_last <= is_quad && issue_quad_last;
      stage1_tile_end <= is_tile_end;
      stage1_slot <= render_slot;
      stage1_address <= {head_position, issue_row};
      stage1_coverage <= !(is_quad && has_words) ? 8'd0 : issue_row ? head_coverage[15:8] : head_coverage[7:0];
      stage1_stencil_reference <= head_stencil_reference;
      stage1_tag <= head_tag;
    end
  end

  // The stencil compare takes its reference already masked, from a register
  // of its own, so that the lanes' compare starts from a lightly loaded
  // flip-flop. The read mask holds while an operation is in the first stage.
  always_ff @(posedge gclk) begin
    if (stage1_valid) begin
      stage2_access <= stage1_access;
      stage2_pass <= stage1_pass;
      stage2_quad_first <= stage1_quad_first;
      stage2_quad_last <= stage1_quad_last;
      stage2_tile_end <= stage1_tile_end;
      stage2_slot <= stage1_slot;
      stage2_address <= stage1_address;
      stage2_coverage <= stage1_coverage;
      stage2_stencil_reference <= stage1_stencil_reference;
      stage2_masked_reference <= stage1_stencil_reference & stencil_read_mask;
      stage2_tag <= stage1_tag;
    end
  end

  // Last pass
  // With one pass every operation is in its last pass, so no register holds
  // it: synthesis would remove such registers as constants, and the netlist
  // would no longer match the RTL from every state.
  if (PASSES == 1) begin : one_pass
    assign stage1_last_pass = 1'b1;
    assign stage2_last_pass = 1'b1;
  end else begin : more_passes
    always_ff @(posedge gclk) begin
      if (issue) begin
        stage1_last_pass <= !(is_quad && has_words) || issue_last_pass;
      end
    end

    always_ff @(posedge gclk) begin
      if (stage1_valid) begin
        stage2_last_pass <= stage1_last_pass;
      end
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
  // The second pass over a word follows its first in the next cycle, where
  // it finds the first pass's merged samples.
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(stage2_valid && stage2_access && stage2_pass) ||
    ($past(stage2_valid) && $past(stage2_access) && !$past(stage2_pass) &&
     $past(stage2_address) == stage2_address && $past(stage2_slot) == stage2_slot));
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(result_credit && result_credits == RESULT_CREDITS));

endmodule
