// Four-entry command queue at the slice input, with credit return
module slice_input_queue #(
  parameter int WIDTH = 8
) (
  input  logic             gclk,
  input  logic             gclk_reset_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,

  output logic             credit
);

  localparam int DEPTH = 4;

  // The head is always entry 0 and the others move down on a pop, so the
  // interpolators start from a register rather than from a read multiplexer.
  logic [WIDTH-1:0] entries [DEPTH];
  logic [2:0]       count;
  logic [2:0]       write_index;

  assign write_index = pop ? count - 3'd1 : count;

  // Occupancy and credit
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
      credit <= pop;
    end
  end

  // Entries take the bus directly, so they are the slice's input registers
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic take_bus;

    assign take_bus = push && write_index == 3'(entry);

    if (entry == DEPTH - 1) begin : last
      always_ff @(posedge gclk) begin
        if (take_bus) begin
          entries[entry] <= push_entry;
        end
      end
    end else begin : inner
      logic shift;

      assign shift = pop && 3'(entry) < count;

      always_ff @(posedge gclk) begin
        if (take_bus || shift) begin
          entries[entry] <= take_bus ? push_entry : entries[entry + 1];
        end
      end
    end
  end

  assign head_valid = count != 3'd0;
  assign head_entry = entries[0];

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

  // The distributor sends only with a credit, so a full queue takes nothing.
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(push && count == 3'(DEPTH)));
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(pop && !head_valid));

endmodule
