// Reset synchronizer, both edges, with the scan bypass
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  // Both edges pass two flip-flops, so the logic behind enters and leaves
  // reset on a clock edge. The pin stays asynchronous to every clock.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_n_out = scan_mode ? reset_n_in : second_stage;

endmodule
