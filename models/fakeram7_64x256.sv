// Simulation model of the fakeram7_64x256 macro, with the pins of its LEF

// Accesses of every instance, read by the testbench to check the port schedule.
// The package lives here because the design and scan checks compile this model
// without the testbench.
package fakeram7_64x256_accesses;
  longint unsigned reads = 0;
  longint unsigned writes = 0;

  function automatic void count(bit write);
    if (write) begin
      writes++;
    end else begin
      reads++;
    end
  endfunction
endpackage

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] words [64];

  // A write leaves rd_out unchanged, and so does a cycle with ce_in low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end else begin
        rd_out <= words[addr_in];
      end
    end
  end

  // Access count, for simulation only: Yosys reads this model in the
  // four-state check and has no place for package variables.
`ifndef SYNTHESIS
  import fakeram7_64x256_accesses::*;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      count(we_in === 1'b1);
    end
  end
`endif

endmodule
