// Register port on rclk. An access is held in rclk flip-flops and passed to
// the register block on gclk by a four-phase request and acknowledge. The
// port acknowledges for one cycle when the gclk side has answered, and takes
// the next access only after the gclk acknowledge has fallen again.
module register_port (
  input  logic        rclk,
  input  logic        rclk_reset_n,

  // register port
  input  logic        reg_request,
  output logic        reg_acknowledge,
  input  logic        reg_write,
  // Address bits 1:0 select a byte and are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  // held access towards gclk
  output logic        access_request,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data
);

  logic acknowledge_synchronized;
  logic acknowledge_register;
  logic start;
  logic complete;

  synchronizer acknowledge_synchronizer (
    .clock    (rclk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_synchronized)
  );

  // After an rclk reset the gclk side may still acknowledge the abandoned
  // access, so a new access starts only once that acknowledge has fallen.
  assign start = reg_request && !access_request && !acknowledge_synchronized;
  assign complete = access_request && acknowledge_synchronized;

  // Handshake
  always_ff @(posedge rclk) begin
    if (!rclk_reset_n) begin
      access_request <= 1'b0;
      acknowledge_register <= 1'b0;
    end else begin
      if (start) begin
        access_request <= 1'b1;
      end else if (complete) begin
        access_request <= 1'b0;
      end
      acknowledge_register <= complete;
    end
  end

  assign reg_acknowledge = acknowledge_register && rclk_reset_n;

  // Held access
  always_ff @(posedge rclk) begin
    if (start) begin
      access_write <= reg_write;
      access_address <= reg_address[15:2];
      access_write_data <= reg_write_data;
    end
  end

  // Read data, held until the next read completes
  always_ff @(posedge rclk) begin
    if (!rclk_reset_n) begin
      reg_read_data <= '0;
    end else if (complete && !access_write) begin
      reg_read_data <= access_read_data;
    end
  end

endmodule
