// Registered copies of a synchronized reset, one for each unit that it resets
module reset_distributor #(
  parameter int COPIES = 1
) (
  input  logic              clock,
  input  logic              reset_n_in,
  input  logic              reset_n_sync,
  input  logic              scan_mode,
  output logic [COPIES-1:0] reset_n_out
);

  // Each copy is placed beside the unit that it resets, so that the one wire
  // across the die runs flop to flop. The copies are equal, and Yosys would
  // merge them into one flop, so every copy's process is kept.
  logic [COPIES-1:0] copy;

  for (genvar i = 0; i < COPIES; i++) begin : copies
    (* keep *) always_ff @(posedge clock) begin
      copy[i] <= reset_n_sync;
    end
  end

  // In scan mode the reset follows the pin, as at the synchronizer
  assign reset_n_out = scan_mode ? {COPIES{reset_n_in}} : copy;

endmodule
