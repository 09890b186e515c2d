// depth_unit, an AXI memory, the port drivers and a short run, for testbenches
// that declare the clocks, resets and scan pins and define BENCH_NAME

  // Ports. Payloads are unknown whenever their valid or request is low.
  reg          quad_valid = 1'b0;
  wire         quad_ready;
  reg  [1:0]   quad_command = 2'bx;
  reg  [3:0]   quad_x = 4'bx;
  reg  [3:0]   quad_y = 4'bx;
  reg  [15:0]  quad_coverage = 16'bx;
  reg  [34:0]  quad_depth = 35'bx;
  reg  [31:0]  quad_depth_dx = 32'bx;
  reg  [31:0]  quad_depth_dy = 32'bx;
  reg  [7:0]   quad_stencil_reference = 8'bx;
  reg  [15:0]  quad_tag = 16'bx;
  wire         result_valid;
  wire [15:0]  result_mask;
  wire [15:0]  result_tag;
  wire         axi_arvalid;
  reg          axi_arready = 1'b1;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  reg          axi_rvalid = 1'b0;
  wire         axi_rready;
  reg  [255:0] axi_rdata = 256'bx;
  reg  [1:0]   axi_rresp = 2'bx;
  reg          axi_rlast = 1'bx;
  wire         axi_awvalid;
  reg          axi_awready = 1'b1;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_wvalid;
  reg          axi_wready = 1'b1;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  reg          axi_bvalid = 1'b0;
  wire         axi_bready;
  reg  [1:0]   axi_bresp = 2'bx;
  reg          reg_request = 1'b0;
  wire         reg_acknowledge;
  reg          reg_write = 1'bx;
  reg  [15:0]  reg_address = 16'bx;
  reg  [31:0]  reg_write_data = 32'bx;
  wire [31:0]  reg_read_data;

  depth_unit dut (
    .gclk                   (gclk),
    .fclk                   (fclk),
    .rclk                   (rclk),
    .gclk_reset_n           (gclk_reset_n),
    .fclk_reset_n           (fclk_reset_n),
    .rclk_reset_n           (rclk_reset_n),
    .scan_enable            (scan_enable),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .quad_valid             (quad_valid),
    .quad_ready             (quad_ready),
    .quad_command           (quad_command),
    .quad_x                 (quad_x),
    .quad_y                 (quad_y),
    .quad_coverage          (quad_coverage),
    .quad_depth             (quad_depth),
    .quad_depth_dx          (quad_depth_dx),
    .quad_depth_dy          (quad_depth_dy),
    .quad_stencil_reference (quad_stencil_reference),
    .quad_tag               (quad_tag),
    .result_valid           (result_valid),
    .result_ready           (1'b1),
    .result_mask            (result_mask),
    .result_tag             (result_tag),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_arlen              (axi_arlen),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rlast              (axi_rlast),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_awlen              (axi_awlen),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wlast              (axi_wlast),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bresp              (axi_bresp),
    .reg_request            (reg_request),
    .reg_acknowledge        (reg_acknowledge),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_read_data          (reg_read_data)
  );

  // Unknown bits, counted once the resets have acted
  reg     checking = 1'b0;
  integer unknown_samples = 0;
  integer samples = 0;

  task check(input [8*24-1:0] name, input [255:0] value, input integer width);
    integer bit_index;
    reg     unknown;
    begin
      unknown = 1'b0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown = 1'b1;
        end
      end
      samples = samples + 1;
      if (unknown) begin
        $display("unknown %0s at %.3f ns: %0h", name, $realtime, value);
        unknown_samples = unknown_samples + 1;
        if (unknown_samples == 20) begin
          $display("FAIL %0s: 20 unknown samples of control outputs by %.0f ns, run stopped", `BENCH_NAME, $realtime);
          $finish;
        end
      end
    end
  endtask

  // Control outputs on their own clocks, and payloads while their valid is high
  always @(negedge gclk) begin
    if (checking) begin
      check("quad_ready", quad_ready, 1);
      check("result_valid", result_valid, 1);
      if (result_valid === 1'b1) begin
        check("result_mask", result_mask, 16);
        check("result_tag", result_tag, 16);
      end
    end
  end

  always @(negedge fclk) begin
    if (checking) begin
      check("axi_arvalid", axi_arvalid, 1);
      check("axi_rready", axi_rready, 1);
      check("axi_awvalid", axi_awvalid, 1);
      check("axi_wvalid", axi_wvalid, 1);
      check("axi_bready", axi_bready, 1);
      if (axi_arvalid === 1'b1) begin
        check("axi_araddr", axi_araddr, 40);
        check("axi_arlen", axi_arlen, 8);
      end
      if (axi_awvalid === 1'b1) begin
        check("axi_awaddr", axi_awaddr, 40);
        check("axi_awlen", axi_awlen, 8);
      end
      if (axi_wvalid === 1'b1) begin
        check("axi_wlast", axi_wlast, 1);
        check("axi_wstrb", axi_wstrb, 32);
        check("axi_wdata", axi_wdata, 256);
      end
    end
  end

  always @(negedge rclk) begin
    if (checking) begin
      check("reg_acknowledge", reg_acknowledge, 1);
      check("reg_read_data", reg_read_data, 32);
    end
  end

  // AXI memory: one page-table entry (page 0 present at physical page 0x10)
  // and an address pattern everywhere else, with in-order read bursts
  localparam [31:0] TABLE_ENTRY = {24'h000010, 7'd0, 1'b1};
  reg [39:0] read_address [0:63];
  reg [7:0]  read_length [0:63];
  integer    reads_queued = 0;
  integer    reads_served = 0;
  integer    read_beat = 0;
  integer    read_bursts = 0;
  integer    write_bursts = 0;
  integer    write_beats = 0;
  integer    responses_owed = 0;

  function [255:0] read_word(input [39:0] address);
    begin
      if (address < 40'h10000) begin
        read_word = {8{TABLE_ENTRY}};
      end else begin
        read_word = {8{address[31:0]}};
      end
    end
  endfunction

  always @(posedge fclk) begin
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_address[reads_queued % 64] <= axi_araddr;
      read_length[reads_queued % 64] <= axi_arlen;
      reads_queued <= reads_queued + 1;
      read_bursts <= read_bursts + 1;
    end

    if (axi_rvalid && axi_rready === 1'b1) begin
      if (axi_rlast) begin
        reads_served = reads_served + 1;
        read_beat = 0;
      end else begin
        read_beat = read_beat + 1;
      end
    end
    if (reads_served < reads_queued) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= read_word(read_address[reads_served % 64] + 32 * read_beat);
      axi_rresp <= 2'b00;
      axi_rlast <= read_beat == read_length[reads_served % 64];
    end else begin
      axi_rvalid <= 1'b0;
      axi_rdata <= 256'bx;
      axi_rresp <= 2'bx;
      axi_rlast <= 1'bx;
    end

    if (axi_awvalid === 1'b1 && axi_awready) begin
      write_bursts <= write_bursts + 1;
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      write_beats <= write_beats + 1;
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      responses_owed = responses_owed - 1;
    end
    if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1) begin
      responses_owed = responses_owed + 1;
    end
    axi_bvalid <= responses_owed > 0;
    axi_bresp <= responses_owed > 0 ? 2'b00 : 2'bx;
  end

  // Results
  integer results = 0;
  always @(posedge gclk) begin
    if (result_valid === 1'b1) begin
      results <= results + 1;
    end
  end

  // Register access, four-phase
  reg [31:0] read_value;

  task register_access(input write, input [15:0] address, input [31:0] data);
    begin
      reg_request <= 1'b1;
      reg_write <= write;
      reg_address <= address;
      reg_write_data <= data;
      @(posedge rclk);
      while (reg_acknowledge !== 1'b1) begin
        @(posedge rclk);
      end
      read_value = reg_read_data;
      reg_request <= 1'b0;
      reg_write <= 1'bx;
      reg_address <= 16'bx;
      reg_write_data <= 32'bx;
    end
  endtask

  // Quad commands
  task send(input [1:0] command, input [3:0] x, input [3:0] y, input [31:0] dx, input [31:0] dy, input [15:0] tag);
    begin
      quad_valid <= 1'b1;
      quad_command <= command;
      quad_x <= x;
      quad_y <= y;
      quad_coverage <= 16'hFFFF;
      quad_depth <= 35'd100 << 8;
      quad_depth_dx <= dx;
      quad_depth_dy <= dy;
      quad_stencil_reference <= 8'h5A;
      quad_tag <= tag;
      @(posedge gclk);
      while (quad_ready !== 1'b1) begin
        @(posedge gclk);
      end
      quad_valid <= 1'b0;
      quad_command <= 2'bx;
      quad_x <= 4'bx;
      quad_y <= 4'bx;
      quad_coverage <= 16'bx;
      quad_depth <= 35'bx;
      quad_depth_dx <= 32'bx;
      quad_depth_dy <= 32'bx;
      quad_stencil_reference <= 8'bx;
      quad_tag <= 16'bx;
    end
  endtask

  // Two tiles of one pass, the first from the clear value naming the second,
  // which is loaded from memory, then the counters
  localparam [1:0] QUAD = 2'd0;
  localparam [1:0] TILE_START = 2'd1;
  localparam [1:0] TILE_END = 2'd2;

  integer quads = 0;
  integer position;
  integer failures = 0;
  reg [31:0] quad_count;
  reg [31:0] tile_count;
  reg [31:0] load_count;
  reg [31:0] flush_count;
  reg [31:0] status;

  task run_traffic;
    begin
      register_access(1'b0, 16'h0000, 32'd0);
      $display("%.0f ns: out of reset, IDENTITY read", $realtime);
      if (read_value !== 32'h5A7D0100) begin
        $display("IDENTITY reads %h", read_value);
        failures = failures + 1;
      end

      @(posedge gclk);
      send(TILE_START, 4'd0, 4'd0, {20'd0, 1'b0, 11'd0}, {16'd0, 4'd0, 1'b1, 11'd1}, 16'd0);
      for (position = 0; position < 16; position = position + 1) begin
        send(QUAD, position[1:0], position[3:2], 32'd0, 32'd0, quads[15:0]);
        quads = quads + 1;
      end
      send(TILE_END, 4'd0, 4'd0, 32'd0, 32'd0, 16'd0);
      $display("%.0f ns: first tile sent", $realtime);
      send(TILE_START, 4'd0, 4'd0, {20'd0, 1'b1, 11'd1}, 32'h0000_8000, 16'd0);
      for (position = 0; position < 8; position = position + 1) begin
        send(QUAD, position[2:0], 4'd5, 32'd0, 32'd0, quads[15:0]);
        quads = quads + 1;
      end
      send(TILE_END, 4'd0, 4'd0, 32'd0, 32'd0, 16'd0);
      $display("%.0f ns: second tile sent", $realtime);

      // Wait for both flushes, then read the counters
      status = 32'd1;
      while (status[0] !== 1'b0) begin
        repeat (10) @(posedge rclk);
        register_access(1'b0, 16'h0008, 32'd0);
        status = read_value;
      end
      register_access(1'b0, 16'h0020, 32'd0);
      quad_count = read_value;
      register_access(1'b0, 16'h0024, 32'd0);
      tile_count = read_value;
      register_access(1'b0, 16'h002C, 32'd0);
      flush_count = read_value;
      register_access(1'b0, 16'h0030, 32'd0);
      load_count = read_value;
      repeat (4) @(posedge rclk);

      // Figures of the run
      $display("run: %0d quads, %0d results, STATUS %h, QUAD_COUNT %0d, TILE_COUNT %0d, FLUSH_COUNT %0d, LOAD_COUNT %0d",
               quads, results, status, quad_count, tile_count, flush_count, load_count);
      $display("AXI: %0d read bursts, %0d write bursts, %0d write beats", read_bursts, write_bursts, write_beats);
      if (status !== 32'd0 || results != quads || quad_count != quads || tile_count != 2
          || load_count != 1 || flush_count < 8 || write_bursts == 0 || read_bursts < 2) begin
        $display("the run did not complete as the interface specification describes");
        failures = failures + 1;
      end
    end
  endtask
