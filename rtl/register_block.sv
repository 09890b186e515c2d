// Register block on gclk: configuration, control, status and counters. An
// access from the register port is captured once its request has passed the
// synchronizer, is served, and is answered by an acknowledge held until the
// request falls. A write to a held register waits until the unit is idle, and
// an invalidate waits for the spill engine to finish it.
module register_block
  import depth_pkg::*;
(
  input  logic        gclk,
  input  logic        gclk_reset_n,

  // held access from the register port
  input  logic        access_request,
  input  logic        access_write,
  input  logic [13:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,

  // unit state and events
  input  logic        unit_idle,
  input  logic        sequence_error,
  input  logic        table_error,
  input  logic        read_error,
  input  logic        write_error,
  input  logic        quad_event,
  input  logic        tile_event,
  input  logic        miss_event,
  input  logic        flush_event,
  input  logic        load_event,

  // configuration and invalidate to the spill engine
  output logic [23:0] clear_depth,
  output logic [7:0]  clear_stencil,
  output logic [39:0] table_base,
  output logic        invalidate_request,
  input  logic        invalidate_done
);

  // Request crossing
  logic request_synchronized;

  synchronizer request_synchronizer (
    .clock    (gclk),
    .data_in  (access_request),
    .data_out (request_synchronized)
  );

  // Captured access
  logic        access_active;
  logic        capture;
  logic        write;
  logic [13:0] address;
  logic [31:0] write_data;

  assign capture = request_synchronized && !access_active && !access_acknowledge;

  always_ff @(posedge gclk) begin
    if (capture) begin
      write <= access_write;
      address <= access_address;
      write_data <= access_write_data;
    end
  end

  // Address decode
  logic select_control;
  logic select_status;
  logic select_clear_depth;
  logic select_clear_stencil;
  logic select_table_base_low;
  logic select_table_base_high;

  assign select_control = address == REGISTER_CONTROL[15:2];
  assign select_status = address == REGISTER_STATUS[15:2];
  assign select_clear_depth = address == REGISTER_CLEAR_DEPTH[15:2];
  assign select_clear_stencil = address == REGISTER_CLEAR_STENCIL[15:2];
  assign select_table_base_low = address == REGISTER_TABLE_BASE_LOW[15:2];
  assign select_table_base_high = address == REGISTER_TABLE_BASE_HIGH[15:2];

  // Access completion
  // The spill engine takes an invalidate as a one-cycle pulse and answers
  // with invalidate_done once every translation made before it has finished.
  // A done in the cycle of the pulse belongs to an earlier invalidate.
  logic held_write;
  logic invalidate_write;
  logic invalidate_issued;
  logic complete;

  assign held_write = write && (select_clear_depth || select_clear_stencil || select_table_base_low || select_table_base_high);
  assign invalidate_write = write && select_control && write_data[0];

  always_comb begin
    if (invalidate_write) begin
      complete = access_active && request_synchronized && invalidate_issued && !invalidate_request && invalidate_done;
    end else if (held_write) begin
      complete = access_active && request_synchronized && unit_idle;
    end else begin
      complete = access_active && request_synchronized;
    end
  end

  // Handshake and invalidate
  // An access whose request falls before it completes has been abandoned by
  // an rclk reset, and is dropped. A gclk reset keeps an acknowledge until
  // its request falls, so the access is neither ended early on the rclk
  // side nor captured and served a second time.
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      access_active <= 1'b0;
      access_acknowledge <= access_acknowledge && request_synchronized;
      invalidate_request <= 1'b0;
      invalidate_issued <= 1'b0;
    end else begin
      if (capture) begin
        access_active <= 1'b1;
      end else if (complete || !request_synchronized) begin
        access_active <= 1'b0;
      end

      if (complete) begin
        access_acknowledge <= 1'b1;
      end else if (!request_synchronized) begin
        access_acknowledge <= 1'b0;
      end

      invalidate_request <= access_active && request_synchronized && invalidate_write && !invalidate_issued;

      if (access_active && request_synchronized && invalidate_write && !invalidate_issued) begin
        invalidate_issued <= 1'b1;
      end else if (complete || !request_synchronized) begin
        invalidate_issued <= 1'b0;
      end
    end
  end

  // Configuration
  logic [29:0] table_base_low;
  logic [7:0]  table_base_high;
  logic        register_write;

  assign register_write = complete && write;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      clear_depth <= 24'hFF_FFFF;
      clear_stencil <= 8'h00;
      table_base_low <= '0;
      table_base_high <= '0;
    end else begin
      if (register_write && select_clear_depth) begin
        clear_depth <= write_data[23:0];
      end
      if (register_write && select_clear_stencil) begin
        clear_stencil <= write_data[7:0];
      end
      if (register_write && select_table_base_low) begin
        table_base_low <= write_data[31:2];
      end
      if (register_write && select_table_base_high) begin
        table_base_high <= write_data[7:0];
      end
    end
  end

  assign table_base = {table_base_high, table_base_low, 2'b00};

  // Status flags
  logic       table_error_flag;
  logic       read_error_flag;
  logic       write_error_flag;
  logic       sequence_error_flag;
  logic [4:1] status_clear;

  assign status_clear = (register_write && select_status) ? write_data[4:1] : 4'b0000;

  // A new error in the cycle of a clear wins, so no error goes unseen.
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      table_error_flag <= 1'b0;
      read_error_flag <= 1'b0;
      write_error_flag <= 1'b0;
      sequence_error_flag <= 1'b0;
    end else begin
      table_error_flag <= table_error || (table_error_flag && !status_clear[1]);
      read_error_flag <= read_error || (read_error_flag && !status_clear[2]);
      write_error_flag <= write_error || (write_error_flag && !status_clear[3]);
      sequence_error_flag <= sequence_error || (sequence_error_flag && !status_clear[4]);
    end
  end

  // Counters
  logic [31:0] quad_count;
  logic [31:0] tile_count;
  logic [31:0] miss_count;
  logic [31:0] flush_count;
  logic [31:0] load_count;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      quad_count <= '0;
      tile_count <= '0;
      miss_count <= '0;
      flush_count <= '0;
      load_count <= '0;
    end else begin
      if (quad_event) begin
        quad_count <= quad_count + 32'd1;
      end
      if (tile_event) begin
        tile_count <= tile_count + 32'd1;
      end
      if (miss_event) begin
        miss_count <= miss_count + 32'd1;
      end
      if (flush_event) begin
        flush_count <= flush_count + 32'd1;
      end
      if (load_event) begin
        load_count <= load_count + 32'd1;
      end
    end
  end

  // Read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {27'd0, sequence_error_flag, write_error_flag, read_error_flag, table_error_flag, !unit_idle};

  always_comb begin
    case (address)
      REGISTER_IDENTITY[15:2]: read_value = IDENTITY_VALUE;
      REGISTER_STATUS[15:2]: read_value = status;
      REGISTER_CLEAR_DEPTH[15:2]: read_value = {8'd0, clear_depth};
      REGISTER_CLEAR_STENCIL[15:2]: read_value = {24'd0, clear_stencil};
      REGISTER_TABLE_BASE_LOW[15:2]: read_value = {table_base_low, 2'b00};
      REGISTER_TABLE_BASE_HIGH[15:2]: read_value = {24'd0, table_base_high};
      REGISTER_QUAD_COUNT[15:2]: read_value = quad_count;
      REGISTER_TILE_COUNT[15:2]: read_value = tile_count;
      REGISTER_MISS_COUNT[15:2]: read_value = miss_count;
      REGISTER_FLUSH_COUNT[15:2]: read_value = flush_count;
      REGISTER_LOAD_COUNT[15:2]: read_value = load_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (complete && !write) begin
      access_read_data <= read_value;
    end
  end

endmodule
