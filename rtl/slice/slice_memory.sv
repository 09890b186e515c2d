// Four slot macros of the depth slice with their render, load and flush ports.
// The render port reads into a register behind a 4:1 slot multiplexer and
// writes back from the compare stage. A write-back to the word being read in
// the cycle before is bypassed into that register, so the compare stage
// always sees the latest content. The load and flush ports are registered at
// the slice boundary and reach the other slots' macros on their own, with
// flush data three cycles after the request.
module slice_memory (
  input  logic         gclk,
  input  logic         gclk_reset_n,

  // render port
  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  input  logic         next_write_valid,
  input  logic [1:0]   next_write_slot,
  input  logic [5:0]   next_write_address,
  input  logic         write_reserved,
  input  logic [1:0]   write_slot,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_word,

  // load port
  input  logic         load_valid,
  input  logic [1:0]   load_slot,
  input  logic [5:0]   load_address,
  input  logic [255:0] load_data,

  // flush port
  input  logic         flush_valid,
  input  logic [1:0]   flush_slot,
  input  logic [5:0]   flush_address,
  output logic [255:0] flush_data
);

  localparam int SLOTS = 4;

  // Macro selects, decoded into flip-flops a cycle ahead
  logic [SLOTS-1:0] render_write;
  logic [SLOTS-1:0] load_access;
  logic [SLOTS-1:0] flush_access;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      render_write <= '0;
      load_access <= '0;
      flush_access <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        render_write[slot] <= next_write_valid && next_write_slot == 2'(slot);
        load_access[slot] <= load_valid && load_slot == 2'(slot);
        flush_access[slot] <= flush_valid && flush_slot == 2'(slot);
      end
    end
  end

  // Load and flush requests at the boundary
  logic [5:0]   load_request_address;
  logic [255:0] load_request_data;
  logic         flush_request;
  logic [1:0]   flush_request_slot;
  logic [5:0]   flush_request_address;

  assign flush_request = |flush_access;

  always_ff @(posedge gclk) begin
    if (load_valid) begin
      load_request_address <= load_address;
      load_request_data <= load_data;
    end
    if (flush_valid) begin
      flush_request_slot <= flush_slot;
      flush_request_address <= flush_address;
    end
  end

  // Render address: a read never falls in a cycle reserved for a write
  logic [5:0] render_address;

  assign render_address = write_reserved ? write_address : read_address;

  // Macros
  logic [SLOTS-1:0] chip_enable;
  logic [SLOTS-1:0] write_enable;
  logic [5:0]       address [SLOTS];
  logic [255:0]     write_data [SLOTS];
  logic [255:0]     macro_data [SLOTS];
  logic [SLOTS-1:0] render_read;
  logic [SLOTS-1:0] render_access;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    assign render_read[slot] = read_valid && read_slot == 2'(slot);
    assign render_access[slot] = render_read[slot] || render_write[slot];

    assign chip_enable[slot] = render_read[slot] || render_write[slot] || load_access[slot] || flush_access[slot];
    assign write_enable[slot] = render_write[slot] || load_access[slot];

    always_comb begin
      if (render_access[slot]) begin
        address[slot] = render_address;
      end else if (load_access[slot]) begin
        address[slot] = load_request_address;
      end else begin
        address[slot] = flush_request_address;
      end
    end

    assign write_data[slot] = load_access[slot] ? load_request_data : write_word;

    sram_64x256 memory (
      .clock        (gclk),
      .chip_enable  (chip_enable[slot]),
      .write_enable (write_enable[slot]),
      .address      (address[slot]),
      .write_data   (write_data[slot]),
      .read_data    (macro_data[slot])
    );
  end

  // Render read data, registered behind the slot multiplexer
  // A read issued in cycle t is registered in t+1, while the compare stage
  // may write the same word in t+1. That write-back is taken instead of the
  // macro's data, which predates it. The match is found in cycle t from the
  // operation then in the first interpolation stage. Nothing is held past
  // t+1, so a slot that is refilled or renders again meets no old data.
  logic       read_pending;
  logic [1:0] read_pending_slot;
  logic       bypass;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      read_pending <= 1'b0;
      bypass <= 1'b0;
    end else begin
      read_pending <= read_valid;
      bypass <= read_valid && next_write_valid &&
                {next_write_slot, next_write_address} == {read_slot, read_address};
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      read_pending_slot <= read_slot;
    end
    if (read_pending) begin
      read_data <= bypass ? write_word : macro_data[read_pending_slot];
    end
  end

  // Flush data, registered and held until the next flush read
  logic       flush_pending;
  logic [1:0] flush_pending_slot;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_request;
    end
  end

  always_ff @(posedge gclk) begin
    if (flush_request) begin
      flush_pending_slot <= flush_request_slot;
    end
    if (flush_pending) begin
      flush_data <= macro_data[flush_pending_slot];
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
  // The compare stage writes a planned word in the cycle after its read
  // data was registered, on the pins of that word's own macro.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : write_checks
    assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
      !render_write[slot] ||
      (write_reserved && write_slot == 2'(slot) && chip_enable[slot] && write_enable[slot] &&
       address[slot] == write_address && write_data[slot] == write_word));
  end

  // The bypass sees every write-back to the word of the pending read.
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(read_pending && (|render_write) && {write_slot, write_address} == $past({read_slot, read_address})) ||
    bypass);

  // Each macro serves one port a cycle, and a load never meets a flush.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : port_checks
    assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
      32'(render_access[slot]) + 32'(load_access[slot]) + 32'(flush_access[slot]) <= 1);
  end
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(read_valid && write_reserved));

endmodule
