// Result collector. Each slice owns four result entries here and holds one
// credit per free entry, so a slice sends a result only when it has a place.
// A round-robin arbiter moves one entry per cycle from the slices that have
// results into the result register, and the credit goes back to the slice in
// the next cycle.
module result_collector (
  input  logic             gclk,
  input  logic             gclk_reset_n,

  // results from the slices
  input  logic [7:0]       slice_result_valid,
  input  logic [7:0][15:0] slice_result_mask,
  input  logic [7:0][15:0] slice_result_tag,
  output logic [7:0]       slice_result_credit,

  // result port
  output logic             result_valid,
  input  logic             result_ready,
  output logic [15:0]      result_mask,
  output logic [15:0]      result_tag
);

  // Per-slice entries
  logic [7:0][3:0][31:0] entry;
  logic [7:0][1:0]       write_pointer;
  logic [7:0][1:0]       read_pointer;
  logic [7:0][2:0]       count;
  logic [7:0]            pending;
  logic [7:0]            take;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pending[k] = count[k] != 3'd0;
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 8; k++) begin
      if (slice_result_valid[k]) begin
        entry[k][write_pointer[k]] <= {slice_result_mask[k], slice_result_tag[k]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (slice_result_valid[k]) begin
          write_pointer[k] <= write_pointer[k] + 2'd1;
        end
        if (take[k]) begin
          read_pointer[k] <= read_pointer[k] + 2'd1;
        end
        if (slice_result_valid[k] && !take[k]) begin
          count[k] <= count[k] + 3'd1;
        end else if (take[k] && !slice_result_valid[k]) begin
          count[k] <= count[k] - 3'd1;
        end
      end
    end
  end

  // Round-robin arbiter
  logic [7:0] eligible;
  logic [7:0] upper_pending;
  logic [7:0] grant;
  logic       result_load;
  logic       result_valid_register;

  function automatic logic [7:0] lowest_set(input logic [7:0] bits);
    logic [7:0] onehot;
    logic       seen;
    onehot = '0;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      onehot[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return onehot;
  endfunction

  function automatic logic [7:0] above(input logic [7:0] onehot);
    logic [7:0] mask;
    logic       seen;
    mask = '0;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      mask[i] = seen;
      seen = seen || onehot[i];
    end
    return mask;
  endfunction

  // Slices above the last one served go first, then the others from slice 0.
  assign upper_pending = pending & eligible;
  assign grant = lowest_set(|upper_pending ? upper_pending : pending);

  assign result_load = !result_valid || result_ready;
  assign take = result_load ? grant : 8'd0;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      eligible <= '0;
      result_valid_register <= 1'b0;
      slice_result_credit <= '0;
    end else begin
      if (|take) begin
        eligible <= above(take);
      end
      if (result_load) begin
        result_valid_register <= |pending;
      end
      slice_result_credit <= take;
    end
  end

  // Result register
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < 8; k++) begin
      if (grant[k]) begin
        selected = selected | entry[k][read_pointer[k]];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (result_load && |pending) begin
      {result_mask, result_tag} <= selected;
    end
  end

  assign result_valid = result_valid_register && gclk_reset_n;

endmodule
