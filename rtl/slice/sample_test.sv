// Depth and stencil test of one sample, with its stencil operation and merge
module sample_test
  import depth_pkg::*;
(
  input  logic        covered,
  input  logic [23:0] new_depth,
  input  logic [31:0] stored_sample,
  input  logic [7:0]  stencil_reference,
  input  logic [7:0]  masked_reference,

  input  logic [2:0]  depth_function,
  input  logic        depth_write,
  input  logic        stencil_enable,
  input  logic [2:0]  stencil_function,
  input  logic [2:0]  stencil_fail_operation,
  input  logic [2:0]  depth_fail_operation,
  input  logic [2:0]  pass_operation,
  input  logic [7:0]  stencil_read_mask,
  input  logic [7:0]  stencil_write_mask,

  output logic        passed,
  output logic [31:0] updated_sample,
  output logic        changed
);

  // The codes pass on less (bit 0), equal (bit 1) and greater (bit 2), so
  // the function is a single multiplexer after the compare.
  function automatic logic compare(input logic [2:0] code, input logic less, input logic equal);
    if (less) begin
      compare = code[0];
    end else if (equal) begin
      compare = code[1];
    end else begin
      compare = code[2];
    end
  endfunction

  function automatic logic [7:0] operate(
    input logic [2:0] code,
    input logic [7:0] stored,
    input logic [7:0] reference,
    input logic [7:0] incremented,
    input logic [7:0] decremented
  );
    unique case (code)
      STENCIL_KEEP:      operate = stored;
      STENCIL_ZERO:      operate = 8'd0;
      STENCIL_REPLACE:   operate = reference;
      STENCIL_INCR_SAT:  operate = (&stored) ? stored : incremented;
      STENCIL_DECR_SAT:  operate = (stored == 8'd0) ? stored : decremented;
      STENCIL_INVERT:    operate = ~stored;
      STENCIL_INCR_WRAP: operate = incremented;
      STENCIL_DECR_WRAP: operate = decremented;
    endcase
  endfunction

  logic [23:0] stored_depth;
  logic [7:0]  stored_stencil;

  assign stored_depth = stored_sample[23:0];
  assign stored_stencil = stored_sample[31:24];

  // Depth test, the long path of the read-modify-write loop
  logic depth_less;
  logic depth_equal;
  logic depth_pass;

  assign depth_less = new_depth < stored_depth;
  assign depth_equal = new_depth == stored_depth;
  assign depth_pass = compare(depth_function, depth_less, depth_equal);

  // Stencil test
  logic [7:0] masked_stencil;
  logic       stencil_pass;

  assign masked_stencil = stored_stencil & stencil_read_mask;
  assign stencil_pass = compare(stencil_function, masked_reference < masked_stencil,
                                masked_reference == masked_stencil);

  // Stencil operations, resolved before the depth test ends
  logic [7:0] incremented;
  logic [7:0] decremented;
  logic [7:0] fail_stencil;
  logic [7:0] depth_fail_stencil;
  logic [7:0] pass_stencil;

  assign incremented = stored_stencil + 8'd1;
  assign decremented = stored_stencil - 8'd1;
  assign fail_stencil = (stored_stencil & ~stencil_write_mask) |
    (operate(stencil_fail_operation, stored_stencil, stencil_reference, incremented, decremented) & stencil_write_mask);
  assign depth_fail_stencil = (stored_stencil & ~stencil_write_mask) |
    (operate(depth_fail_operation, stored_stencil, stencil_reference, incremented, decremented) & stencil_write_mask);
  assign pass_stencil = (stored_stencil & ~stencil_write_mask) |
    (operate(pass_operation, stored_stencil, stencil_reference, incremented, decremented) & stencil_write_mask);

  logic fail_changes;
  logic depth_fail_changes;
  logic pass_changes;

  assign fail_changes = fail_stencil != stored_stencil;
  assign depth_fail_changes = depth_fail_stencil != stored_stencil;
  assign pass_changes = pass_stencil != stored_stencil;

  // Merge
  // Both outcomes of the depth test are prepared, so that the late depth
  // result is the last select on the stencil, the depth and the change flag.
  logic       stencil_active;
  logic       stencil_failed;
  logic       depth_candidate;
  logic [7:0] stencil_if_pass;
  logic [7:0] stencil_if_fail;
  logic       changed_if_pass;
  logic       changed_if_fail;

  assign stencil_active = covered && stencil_enable;
  assign stencil_failed = stencil_enable && !stencil_pass;
  assign depth_candidate = covered && !stencil_failed;

  always_comb begin
    if (!stencil_active) begin
      stencil_if_pass = stored_stencil;
      stencil_if_fail = stored_stencil;
      changed_if_pass = 1'b0;
      changed_if_fail = 1'b0;
    end else if (stencil_failed) begin
      stencil_if_pass = fail_stencil;
      stencil_if_fail = fail_stencil;
      changed_if_pass = fail_changes;
      changed_if_fail = fail_changes;
    end else begin
      stencil_if_pass = pass_stencil;
      stencil_if_fail = depth_fail_stencil;
      changed_if_pass = pass_changes;
      changed_if_fail = depth_fail_changes;
    end
  end

  logic write_depth;

  assign passed = depth_candidate && depth_pass;
  assign write_depth = depth_candidate && depth_write && depth_pass;
  assign updated_sample = {depth_pass ? stencil_if_pass : stencil_if_fail,
                           write_depth ? new_depth : stored_depth};
  assign changed = depth_pass ? (changed_if_pass || (depth_candidate && depth_write && !depth_equal)) :
                                changed_if_fail;

endmodule
