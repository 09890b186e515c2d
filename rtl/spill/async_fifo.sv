// Gray-pointer FIFO between two clocks, closed and cleared as one reset unit.
// The source clock writes the entries, and the destination reads them through
// a multiplexer on its own pointer, qualified by the synchronized source
// pointer. Either side's reset closes both sides, each pointer is cleared
// only once both sides are closed, and the FIFO reopens when both are ready.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 2
) (
  input  logic                  write_clock,
  input  logic                  write_reset,
  input  logic                  write_hold,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_open,
  output logic [ADDRESS_BITS:0] write_used,

  input  logic                  read_clock,
  input  logic                  read_reset,
  input  logic                  read_hold,
  input  logic                  read_pop,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_open
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [1:0]            write_phase;
  logic [1:0]            read_phase;
  logic                  write_clear;
  logic                  read_clear;
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] read_binary_synced;
  logic                  push;
  logic                  pop;

  // reset unit
  fifo_link write_link (
    .clock        (write_clock),
    .reset        (write_reset),
    .hold         (write_hold),
    .remote_phase (read_phase),
    .phase        (write_phase),
    .open         (write_open),
    .clear        (write_clear)
  );

  fifo_link read_link (
    .clock        (read_clock),
    .reset        (read_reset),
    .hold         (read_hold),
    .remote_phase (write_phase),
    .phase        (read_phase),
    .open         (read_open),
    .clear        (read_clear)
  );

  // write side
  synchronizer #(
    .WIDTH (ADDRESS_BITS + 1)
  ) read_pointer_sync (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  always_comb begin
    read_binary_synced[ADDRESS_BITS] = read_gray_synced[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      read_binary_synced[i] = read_binary_synced[i+1] ^ read_gray_synced[i];
    end
  end

  assign write_used = write_binary - read_binary_synced;
  assign push = write_valid && write_open && !write_used[ADDRESS_BITS];
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (push) begin
      entries[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // read side
  synchronizer #(
    .WIDTH (ADDRESS_BITS + 1)
  ) write_pointer_sync (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_valid = read_open && read_gray != write_gray_synced;
  assign pop = read_pop && read_valid;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = entries[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
