// One side of the reset unit of an asynchronous FIFO
module fifo_link #(
  parameter int MARGIN = 4
) (
  input  logic       clock,
  input  logic       reset,
  input  logic       hold,
  input  logic [1:0] remote_phase,
  output logic [1:0] phase,
  output logic       open,
  output logic       clear
);

  // Phases step in Gray order, so the other side never samples a false one.
  // A side closes on its own reset or when the other side closes, clears its
  // pointer once the other side has left OPEN, and reopens only after the
  // other side is ready too and MARGIN more cycles have passed, by which time
  // the cleared pointer has settled in the other side's synchronizer.
  localparam logic [1:0] PHASE_OPEN    = 2'b00;
  localparam logic [1:0] PHASE_CLOSED  = 2'b01;
  localparam logic [1:0] PHASE_CLEARED = 2'b11;
  localparam logic [1:0] PHASE_READY   = 2'b10;

  logic [1:0] remote;
  logic       remote_closing;
  logic       remote_left_open;
  logic [2:0] margin_count;
  logic       margin_done;
  logic [1:0] phase_next;

  synchronizer #(
    .WIDTH (2)
  ) remote_sync (
    .clock    (clock),
    .data_in  (remote_phase),
    .data_out (remote)
  );

  assign remote_closing = remote[0];
  assign remote_left_open = remote != PHASE_OPEN;
  assign margin_done = margin_count == 3'(MARGIN);

  // next phase
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_OPEN: begin
        if (remote_closing) begin
          phase_next = PHASE_CLOSED;
        end
      end
      PHASE_CLOSED: begin
        if (remote_left_open) begin
          phase_next = PHASE_CLEARED;
        end
      end
      PHASE_CLEARED: begin
        if (!hold) begin
          phase_next = PHASE_READY;
        end
      end
      PHASE_READY: begin
        if (hold) begin
          phase_next = PHASE_CLEARED;
        end else if (margin_done) begin
          phase_next = PHASE_OPEN;
        end
      end
    endcase
  end

  // In reset every phase moves one step towards CLEARED. The bitwise form
  // also settles an unknown power-up phase within two cycles.
  always_ff @(posedge clock) begin
    if (reset) begin
      phase[0] <= 1'b1;
      phase[1] <= phase[1] | (phase[0] & remote_left_open);
    end else begin
      phase <= phase_next;
    end
  end

  // margin before reopening
  always_ff @(posedge clock) begin
    if (reset || phase != PHASE_READY || remote_closing) begin
      margin_count <= 3'd0;
    end else if (!margin_done) begin
      margin_count <= margin_count + 3'd1;
    end
  end

  assign open = phase == PHASE_OPEN;
  assign clear = phase[0] & remote_left_open;

endmodule
