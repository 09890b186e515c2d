// Self-checking top-level testbench of depth_unit
module depth_unit_tb;
  import depth_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  localparam real FCLK_PERIOD = 1.25;
  localparam real RCLK_PERIOD = 10.0;

  real gclk_period = 0.943;
  logic gclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic gclk_reset_n = 1'b0;
  logic fclk_reset_n = 1'b0;
  logic rclk_reset_n = 1'b0;

  reset_window gclk_window;
  reset_window fclk_window;
  reset_window rclk_window;

  // nothing is judged before each domain's first reset has acted
  bit gclk_started = 0;
  bit fclk_started = 0;
  bit rclk_started = 0;

  // Unit ports
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
  logic         quad_valid = 1'b0;
  logic         quad_ready;
  logic [1:0]   quad_command = '0;
  logic [3:0]   quad_x = '0;
  logic [3:0]   quad_y = '0;
  logic [15:0]  quad_coverage = '0;
  logic [34:0]  quad_depth = '0;
  logic [31:0]  quad_depth_dx = '0;
  logic [31:0]  quad_depth_dy = '0;
  logic [7:0]   quad_stencil_reference = '0;
  logic [15:0]  quad_tag = '0;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic [15:0]  result_mask;
  logic [15:0]  result_tag;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         reg_request = 1'b0;
  logic         reg_acknowledge;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_address = '0;
  logic [31:0]  reg_write_data = '0;
  logic [31:0]  reg_read_data;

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
    .result_ready           (result_ready),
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

  logic fclk_unit_in_reset = 1'b1;

  depth_fabric l2_fabric (
    .fclk          (fclk),
    .reset_n       (fclk_reset_n),
    .unit_in_reset (fclk_unit_in_reset),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp)
  );

  // Clock generators, with phases that share no edge pattern
  initial begin
    real high;
    #0.317;
    high = $floor(gclk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      gclk = 1'b1;
      #(high);
      gclk = 1'b0;
      #(gclk_period - high);
    end
  end

  initial begin
    #0.711;
    forever begin
      fclk = 1'b1;
      #(FCLK_PERIOD / 2.0);
      fclk = 1'b0;
      #(FCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #3.13;
    forever begin
      rclk = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b0;
      #(RCLK_PERIOD / 2.0);
    end
  end

  // Stimulus generators
  bench_random stimulus;
  bench_random traffic;

  // Quad producer and result consumer
  quad_command_t command_queue[$];
  longint taken_cycles[$];
  logic [1:0] taken_commands[$];
  int commands_pushed = 0;
  int next_tag = 0;
  bit quad_probe = 0;
  bit driving_probe = 0;
  int quad_gap_percent = 0;
  int result_ready_percent = 100;
  longint result_stall_until = 0;
  logic previous_result_valid = 1'b0;
  logic previous_result_ready = 1'b0;
  logic [15:0] previous_result_tag = '0;
  logic [15:0] previous_result_mask = '0;
  bit previous_gclk_active = 1;

  // Macro access counts at the end of the last gclk reset, and the fclk resets since
  longint unsigned macro_reads_base = 0;
  longint unsigned macro_writes_base = 0;
  longint macro_base_cycle = 0;
  bit macro_base_taken = 0;
  int fclk_resets_since_base = 0;

  function automatic quad_command_t pins();
    quad_command_t c;
    c.command = quad_command;
    c.x = quad_x;
    c.y = quad_y;
    c.coverage = quad_coverage;
    c.depth = quad_depth;
    c.depth_dx = quad_depth_dx;
    c.depth_dy = quad_depth_dy;
    c.reference = quad_stencil_reference;
    c.tag = quad_tag;
    return c;
  endfunction

  task automatic drive(quad_command_t c);
    quad_command <= c.command;
    quad_x <= c.x;
    quad_y <= c.y;
    quad_coverage <= c.coverage;
    quad_depth <= c.depth;
    quad_depth_dx <= c.depth_dx;
    quad_depth_dy <= c.depth_dy;
    quad_stencil_reference <= c.reference;
    quad_tag <= c.tag;
  endtask

  always @(posedge gclk) begin
    bit taken;
    bit holding;
    core_cycle++;
    gclk_window.clock_edge($realtime);
    if (gclk_window.active) gclk_started = 1;

    // ports closed in reset
    if (gclk_window.active) begin
      if (quad_valid && quad_ready) mismatch("quad handshake while the gclk domain is in reset");
      else if (quad_ready) mismatch("quad_ready high while the gclk domain is in reset");
      if (result_valid && result_ready) mismatch("result handshake while the gclk domain is in reset");
      else if (result_valid) mismatch("result_valid high while the gclk domain is in reset");
    end
    // The distributor is empty after a reset, so the command offered in the
    // first cycle after it is taken on that cycle's edge.
    if (gclk_window.first_edge_after && gclk_started && quad_valid && !quad_ready)
      mismatch("quad_ready low in the first cycle after the gclk reset");
    if (gclk_window.started_now) begin
      model.gclk_reset();
      l2_fabric.forget_order();
    end

    // The slices are held in reset on this edge, so no access of theirs
    // falls between the model's reset and this count.
    if (gclk_window.last_edge) begin
      macro_reads_base = fakeram7_64x256_accesses::reads;
      macro_writes_base = fakeram7_64x256_accesses::writes;
      macro_base_cycle = core_cycle;
      macro_base_taken = 1;
      fclk_resets_since_base = 0;
    end

    // command taken
    taken = quad_valid && quad_ready && !gclk_window.active && gclk_started;
    if (taken) begin
      model.command(pins(), core_cycle);
      if (!driving_probe) begin
        void'(command_queue.pop_front());
        taken_cycles.push_back(core_cycle);
        taken_commands.push_back(quad_command);
      end
    end

    // result offered and taken
    if (result_valid && !gclk_window.active && gclk_started) begin
      int key;
      key = int'(result_tag);
      if (model.pending.exists(key) && model.pending[key].offer_cycle < 0) model.pending[key].offer_cycle = core_cycle;
    end
    if (result_valid && result_ready && !gclk_window.active && gclk_started) model.result(result_tag, result_mask, core_cycle);
    if (previous_result_valid && !previous_result_ready && !gclk_window.active && !previous_gclk_active && gclk_started
        && (!result_valid || result_tag !== previous_result_tag || result_mask !== previous_result_mask))
      mismatch($sformatf("result tag %0d changed or withdrawn before result_ready", previous_result_tag));
    previous_result_valid = result_valid;
    previous_result_ready = result_ready;
    previous_result_tag = result_tag;
    previous_result_mask = result_mask;
    previous_gclk_active = gclk_window.active;

    // next command; a probe is offered while the domain is in reset
    if (quad_probe && gclk_window.last_edge) quad_probe = 0;
    if (quad_probe) begin
      quad_command_t probe;
      probe = '{command: COMMAND_STATE, x: 4'd1, y: 4'd2, coverage: 16'hFFFF, depth: '0,
                depth_dx: {15'd0, KEEP, KEEP, KEEP, ALWAYS, 1'b0, 1'b1, LESS}, depth_dy: 32'h0000_FFFF,
                reference: 8'h00, tag: 16'hFFFF};
      drive(probe);
      quad_valid <= 1'b1;
      driving_probe = 1;
    end else begin
      holding = quad_valid && !taken && !driving_probe;
      if (!holding) begin
        if (command_queue.size() > 0 && !(quad_gap_percent > 0 && traffic.chance(quad_gap_percent))) begin
          drive(command_queue[0]);
          quad_valid <= 1'b1;
        end else begin
          quad_valid <= 1'b0;
        end
        driving_probe = 0;
      end
    end

    result_ready <= (core_cycle + 1 >= result_stall_until)
                    && (result_ready_percent >= 100 || traffic.chance(result_ready_percent));
  end

  // AXI ports closed in reset, and nothing new issued while gclk is in reset
  logic previous_arvalid = 1'b0;
  logic previous_awvalid = 1'b0;

  always @(posedge fclk) begin
    fclk_window.clock_edge($realtime);
    if (fclk_window.active) fclk_started = 1;
    fclk_unit_in_reset = fclk_window.active || !fclk_started;
    if (fclk_window.started_now && macro_base_taken) fclk_resets_since_base++;
    if (fclk_window.active) begin
      if (axi_arvalid) mismatch($sformatf("axi_arvalid high while the fclk domain is in reset%s", axi_arready ? " (handshake)" : ""));
      if (axi_awvalid) mismatch($sformatf("axi_awvalid high while the fclk domain is in reset%s", axi_awready ? " (handshake)" : ""));
      if (axi_wvalid) mismatch($sformatf("axi_wvalid high while the fclk domain is in reset%s", axi_wready ? " (handshake)" : ""));
      if (axi_rready) mismatch($sformatf("axi_rready high while the fclk domain is in reset%s", axi_rvalid ? " (handshake)" : ""));
      if (axi_bready) mismatch($sformatf("axi_bready high while the fclk domain is in reset%s", axi_bvalid ? " (handshake)" : ""));
    end
    // the crossing needs a few fclk cycles to learn of the gclk reset
    if (gclk_window.active && $realtime - gclk_window.start_time > 8.0 * FCLK_PERIOD && !fclk_window.active) begin
      if (axi_arvalid && !previous_arvalid)
        mismatch($sformatf("AXI read at %010h raised while the gclk domain is in reset", axi_araddr));
      if (axi_awvalid && !previous_awvalid)
        mismatch($sformatf("AXI write at %010h raised while the gclk domain is in reset", axi_awaddr));
    end
    previous_arvalid = axi_arvalid && !(axi_arvalid && axi_arready);
    previous_awvalid = axi_awvalid && !(axi_awvalid && axi_awready);
  end

  // Register port initiator
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int id;
  } register_access_t;

  register_access_t register_queue[$];
  register_access_t current_access;
  bit access_active = 0;
  bit register_probe = 0;
  int probes_served = 0;
  bit register_done[int];
  real register_done_time[int];
  int acknowledges_seen = 0;
  bit register_abandoned[int];
  logic [31:0] register_result[int];
  int next_access_id = 0;
  logic [31:0] held_read_data = '0;
  int read_data_check_from = 1 << 30;
  int rclk_edges = 0;
  int last_ack_edge = -100;
  bit back_to_back = 0;
  logic previous_acknowledge = 1'b0;
  longint access_issue_cycle = 0;

  task automatic present(register_access_t access);
    reg_request <= 1'b1;
    reg_write <= access.write;
    reg_address <= access.address;
    reg_write_data <= access.data;
  endtask

  always @(posedge rclk) begin
    bit handshake;
    rclk_edges++;
    rclk_window.clock_edge($realtime);
    if (rclk_window.active) rclk_started = 1;
    if (rclk_window.active) begin
      if (reg_request && reg_acknowledge) mismatch("register handshake while the rclk domain is in reset");
      else if (reg_acknowledge) mismatch("reg_acknowledge high while the rclk domain is in reset");
    end
    if (rclk_window.started_now) begin
      held_read_data = '0;
      read_data_check_from = rclk_edges + 1;
    end

    handshake = reg_request && reg_acknowledge && !rclk_window.active && rclk_started;
    if (reg_acknowledge && !reg_request && !rclk_window.active && rclk_started) mismatch("reg_acknowledge without reg_request");
    if (reg_acknowledge && previous_acknowledge && rclk_started) mismatch("reg_acknowledge high on two edges in a row");
    if (handshake && back_to_back && rclk_edges - last_ack_edge < 4)
      mismatch($sformatf("access held on from the previous one acknowledged after %0d rclk cycles", rclk_edges - last_ack_edge));
    if (rclk_edges >= read_data_check_from && !(handshake && !reg_write) && reg_read_data !== held_read_data)
      mismatch($sformatf("reg_read_data changed from %08h to %08h without a read", held_read_data, reg_read_data));
    previous_acknowledge = reg_acknowledge;
    if (reg_acknowledge && !rclk_window.active && rclk_started) acknowledges_seen++;

    if (handshake) begin
      if (current_access.write) model.register_write(current_access.address, current_access.data, access_issue_cycle);
      else held_read_data = reg_read_data;
      if (current_access.id >= 0) begin
        register_result[current_access.id] = reg_read_data;
        register_done[current_access.id] = 1;
        register_done_time[current_access.id] = $realtime;
      end else begin
        probes_served++;
        if (reg_read_data !== IDENTITY_VALUE)
          mismatch($sformatf("IDENTITY read right after the rclk reset returned %08h", reg_read_data));
      end
      last_ack_edge = rclk_edges;
      access_active = 0;
    end

    // next access; a probe read of IDENTITY is offered through an rclk reset
    if (register_probe && rclk_window.last_edge) register_probe = 0;
    if (register_probe) begin
      if (access_active && current_access.id >= 0) begin
        register_abandoned[current_access.id] = 1;
        register_done[current_access.id] = 1;
        access_active = 0;
      end
      if (!access_active) begin
        current_access = '{write: 1'b0, address: ADDRESS_IDENTITY, data: 32'h0, id: -1};
        present(current_access);
        access_active = 1;
        back_to_back = 0;
      end
    end else if (!access_active) begin
      if (register_queue.size() > 0 && !(rclk_window.active && !rclk_window.last_edge)) begin
        current_access = register_queue.pop_front();
        present(current_access);
        access_active = 1;
        back_to_back = handshake;
        access_issue_cycle = core_cycle;
      end else begin
        reg_request <= 1'b0;
      end
    end
  end

  // Run control
  real watchdog_ns = 2_000_000.0;

  task automatic finish_run();
    $display("SUMMARY: %0d quads taken, %0d results checked, %0d mismatches", model.quads_taken,
             model.results_received, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(string text);
    mismatch(text);
    finish_run();
  endtask

  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) fatal($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    end
  end

  // Waits
  task automatic wait_gclk(int cycles);
    repeat (cycles) @(posedge gclk);
  endtask

  task automatic wait_taken(int limit = 400000);
    int n;
    n = 0;
    while (command_queue.size() > 0) begin
      @(posedge gclk);
      n++;
      if (n > limit) fatal($sformatf("%0d commands not taken after %0d cycles (quad_ready stuck low)", command_queue.size(), limit));
    end
  endtask

  task automatic wait_results(int limit = 100000);
    int n;
    n = 0;
    wait_taken();
    while (model.pending.size() > 0) begin
      @(posedge gclk);
      n++;
      if (n > limit) begin
        foreach (model.pending[key]) begin
          mismatch($sformatf("no result for tag %0d, taken at cycle %0d", key, model.pending[key].accept_cycle));
          break;
        end
        fatal($sformatf("%0d quads without a result", model.pending.size()));
      end
    end
  endtask

  task automatic wait_fabric_idle(int limit = 100000);
    int n;
    n = 0;
    while (model.flushes_pending() || !fabric.idle()) begin
      @(posedge gclk);
      n++;
      if (n > limit)
        fatal($sformatf("flushes or AXI transfers still pending after %0d cycles (%0d reads, %0d writes held by the fabric)%s",
                        limit, fabric.read_queue, fabric.write_queue, model.pending_text()));
    end
  endtask

  task automatic wait_load(longint unsigned address, int limit = 20000);
    int n;
    n = 0;
    while (!fabric.loads_done.exists(address >> 14)) begin
      @(posedge gclk);
      n++;
      if (n > limit) fatal($sformatf("no load of the tile at %010h", address));
    end
    wait_fabric_idle();
  endtask

  task automatic wait_quiet();
    logic [31:0] status;
    int polls;
    wait_results();
    wait_fabric_idle();
    wait_gclk(60);
    wait_fabric_idle();
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[STATUS_BUSY] && polls < 20);
    if (status[STATUS_BUSY]) mismatch("STATUS.BUSY stays high with no tile in flight");
  endtask

  // Register accesses
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data,
                                 output logic [31:0] value, output bit abandoned);
    int id;
    int n;
    id = next_access_id++;
    register_queue.push_back('{write: write, address: address, data: data, id: id});
    n = 0;
    while (!register_done.exists(id)) begin
      @(posedge rclk);
      n++;
      if (n > 40000) fatal($sformatf("register %s of %04h not acknowledged", write ? "write" : "read", address));
    end
    value = register_result[id];
    abandoned = register_abandoned.exists(id);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit abandoned;
    register_access(1'b1, address, data, value, abandoned);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    bit abandoned;
    register_access(1'b0, address, 32'h0, value, abandoned);
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      mismatch($sformatf("register %s (%04h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask));
  endtask

  task automatic check_status(logic [4:0] expected);
    logic [31:0] value;
    register_read(ADDRESS_STATUS, value);
    if (value[4:1] !== expected[4:1])
      mismatch($sformatf("STATUS error bits %04b, expected %04b (sequence, write, read, table)", value[4:1], expected[4:1]));
  endtask

  // Resets
  task automatic power_up();
    fork
      begin
        repeat (12) @(posedge gclk);
        #(0.4 * gclk_period);
        gclk_reset_n = 1'b1;
        gclk_window.rise($realtime);
      end
      begin
        repeat (12) @(posedge fclk);
        #(0.4 * FCLK_PERIOD);
        fclk_reset_n = 1'b1;
        fclk_window.rise($realtime);
      end
      begin
        repeat (3) @(posedge rclk);
        #(0.4 * RCLK_PERIOD);
        rclk_reset_n = 1'b1;
        rclk_window.rise($realtime);
      end
    join
    while (gclk_window.active || fclk_window.active || rclk_window.active) @(posedge rclk);
    repeat (2) @(posedge rclk);
  endtask

  task automatic gclk_reset_pulse(int cycles);
    @(posedge gclk);
    #(0.45 * gclk_period);
    gclk_reset_n = 1'b0;
    gclk_window.fall($realtime);
    repeat (cycles) @(posedge gclk);
    #(0.45 * gclk_period);
    gclk_reset_n = 1'b1;
    gclk_window.rise($realtime);
  endtask

  task automatic fclk_reset_pulse(int cycles);
    @(posedge fclk);
    #(0.45 * FCLK_PERIOD);
    fclk_reset_n = 1'b0;
    fclk_window.fall($realtime);
    repeat (cycles) @(posedge fclk);
    #(0.45 * FCLK_PERIOD);
    fclk_reset_n = 1'b1;
    fclk_window.rise($realtime);
  endtask

  task automatic rclk_reset_pulse(int cycles);
    @(posedge rclk);
    #(0.45 * RCLK_PERIOD);
    rclk_reset_n = 1'b0;
    rclk_window.fall($realtime);
    repeat (cycles) @(posedge rclk);
    #(0.45 * RCLK_PERIOD);
    rclk_reset_n = 1'b1;
    rclk_window.rise($realtime);
  endtask

  // Commands
  function automatic quad_command_t filler(logic [1:0] code);
    quad_command_t c;
    logic [63:0] value;
    value = stimulus.next();
    c.command = code;
    c.x = value[3:0];
    c.y = value[7:4];
    c.coverage = value[23:8];
    c.reference = value[31:24];
    c.tag = value[47:32];
    c.depth = {stimulus.word(), value[50:48]};
    c.depth_dx = stimulus.word();
    c.depth_dy = stimulus.word();
    return c;
  endfunction

  function automatic void push(quad_command_t c);
    command_queue.push_back(c);
    commands_pushed++;
  endfunction

  function automatic void tile_start(int tile, bit from_memory, int next = -1, bit next_from_memory = 1'b1);
    quad_command_t c;
    c = filler(COMMAND_TILE_START);
    c.depth_dx[11:0] = {from_memory, tile[10:0]};
    if (next < 0) begin
      c.depth_dy[15] = 1'b1;
    end else begin
      c.depth_dy[15] = 1'b0;
      c.depth_dy[11:0] = {next_from_memory, next[10:0]};
    end
    push(c);
  endfunction

  function automatic void tile_end();
    push(filler(COMMAND_TILE_END));
  endfunction

  function automatic void set_state(logic [2:0] depth_function, bit depth_write, bit stencil_enable = 1'b0,
                                    logic [2:0] stencil_function = ALWAYS, logic [2:0] fail = KEEP,
                                    logic [2:0] depth_fail = KEEP, logic [2:0] pass = KEEP,
                                    logic [7:0] read_mask = 8'hFF, logic [7:0] write_mask = 8'hFF);
    quad_command_t c;
    c = filler(COMMAND_STATE);
    c.depth_dx[16:0] = {pass, depth_fail, fail, stencil_function, stencil_enable, depth_write, depth_function};
    c.depth_dy[15:0] = {write_mask, read_mask};
    push(c);
  endfunction

  function automatic int quad(int x, int y, logic [15:0] coverage, longint depth, longint dx = 0, longint dy = 0,
                              logic [7:0] reference = 8'h00);
    quad_command_t c;
    c.command = COMMAND_QUAD;
    c.x = x[3:0];
    c.y = y[3:0];
    c.coverage = coverage;
    c.depth = depth[34:0];
    c.depth_dx = dx[31:0];
    c.depth_dy = dy[31:0];
    c.reference = reference;
    c.tag = next_tag[15:0];
    next_tag++;
    push(c);
    return int'(c.tag);
  endfunction

  // Depth in the plane's units (1/256)
  function automatic longint flat(longint depth);
    return depth * 256;
  endfunction

  // A layer of the tile: rows (0), columns (1), rows reversed (2), columns reversed (3)
  function automatic void layer(int order, longint base, longint gradient_x, longint gradient_y,
                                int count = 256, logic [15:0] coverage = 16'hFFFF);
    for (int i = 0; i < count; i++) begin
      int a;
      int x;
      int y;
      a = i % 256;
      case (order)
        0: begin y = a / 16; x = a % 16; end
        1: begin x = a / 16; y = a % 16; end
        2: begin y = 15 - a / 16; x = 15 - a % 16; end
        default: begin x = 15 - a / 16; y = 15 - a % 16; end
      endcase
      void'(quad(x, y, coverage, base * 256 + gradient_x * 2 * x + gradient_y * 2 * y, gradient_x, gradient_y));
    end
  endfunction

  // Quads over the positions of a set of slices
  function automatic void slice_quads(bit [7:0] slices, int count, longint depth, logic [15:0] coverage = 16'hFFFF);
    int n;
    n = 0;
    while (n < count) begin
      for (int a = 0; a < 256 && n < count; a++) begin
        if (!slices[slice_of(a % 16, a / 16)]) continue;
        void'(quad(a % 16, a / 16, coverage, flat(depth) - n, 3, -2));
        n++;
      end
    end
  endfunction

  // Random quads for fuzzing
  function automatic void random_quad(int x, int y);
    logic [15:0] coverage;
    longint depth;
    longint dx;
    longint dy;
    case (stimulus.below(4))
      0, 1: coverage = 16'hFFFF;
      2: coverage = stimulus.chance(50) ? {8'h00, stimulus.word() | 32'h1} : {stimulus.word() | 32'h1, 8'h00};
      default: coverage = stimulus.word();
    endcase
    if (stimulus.chance(10)) begin
      depth = longint'($signed({stimulus.word(), 3'b0})) >>> stimulus.below(8);
      dx = longint'($signed(stimulus.word())) >>> stimulus.below(12);
      dy = longint'($signed(stimulus.word())) >>> stimulus.below(12);
    end else begin
      depth = longint'(stimulus.between(32'h10_0000, 32'hF0_0000)) * 256 + stimulus.below(256);
      dx = stimulus.between(-32'h20_0000, 32'h20_0000);
      dy = stimulus.between(-32'h20_0000, 32'h20_0000);
    end
    void'(quad(x, y, coverage, depth, dx, dy, stimulus.word()));
  endfunction

  function automatic void random_state();
    logic [2:0] functions[8] = '{LESS, LEQUAL, ALWAYS, GREATER, GEQUAL, EQUAL, NOTEQUAL, NEVER};
    logic [2:0] depth_function;
    depth_function = functions[stimulus.chance(70) ? stimulus.below(3) : stimulus.below(8)];
    set_state(depth_function, stimulus.chance(80), stimulus.chance(40), stimulus.below(8), stimulus.below(8),
              stimulus.below(8), stimulus.below(8), stimulus.chance(50) ? 8'hFF : stimulus.word(),
              stimulus.chance(50) ? 8'hFF : stimulus.word());
  endfunction

  // Page tables, written into both memories as software would
  function automatic void set_entry(logic [39:0] base, int page, logic [23:0] ppn, bit present);
    logic [31:0] entry;
    longint unsigned address;
    entry = {ppn, 7'h00, present};
    address = longint'(base) + 4 * longint'(page);
    fabric_memory.write_word(address, entry);
    model_memory.write_word(address, entry);
  endfunction

  function automatic void clear_table(logic [39:0] base);
    for (int page = 0; page < 512; page++) set_entry(base, page, 24'(page * 7 + 1), 1'b0);
  endfunction

  task automatic configure(logic [23:0] clear_depth, logic [7:0] clear_stencil, logic [39:0] base);
    register_write(ADDRESS_CLEAR_DEPTH, {8'h00, clear_depth});
    register_write(ADDRESS_CLEAR_STENCIL, {24'h0, clear_stencil});
    register_write(ADDRESS_TABLE_BASE_LOW, base[31:0]);
    register_write(ADDRESS_TABLE_BASE_HIGH, {24'h0, base[39:32]});
    register_write(ADDRESS_CONTROL, 32'h1);
  endtask

  function automatic longint unsigned tile_address(logic [23:0] ppn, int tile);
    return (longint'(ppn) << 16) + (longint'(tile & 3) << 14);
  endfunction

  function automatic int tile_write_bursts(longint unsigned address);
    int count;
    count = 0;
    for (int k = 0; k < 8; k++)
      if (fabric.write_bursts.exists((address >> 11) + longint'(k))) count += fabric.write_bursts[(address >> 11) + longint'(k)];
    return count;
  endfunction

  // End-of-run checks
  function automatic string beat_text(longint unsigned key, logic [255:0] expected, logic [255:0] got);
    longint unsigned address;
    string text;
    address = key << 5;
    text = $sformatf("L2 beat at %010h (ppn %06h, tile offset %0d, slice %0d, word %0d) differs:",
                     address, address >> 16, (address >> 14) & 3, (address >> 11) & 7, (address >> 5) & 63);
    for (int j = 0; j < 8; j++)
      if (expected[32*j +: 32] !== got[32*j +: 32])
        text = {text, $sformatf("\n    pixel %0d sample %0d: expected %08h, got %08h", j / 4, j % 4,
                                expected[32*j +: 32], got[32*j +: 32])};
    return text;
  endfunction

  function automatic void check_memory();
    bit keys[longint unsigned];
    int bad;
    bad = 0;
    foreach (fabric_memory.beats[key]) keys[key] = 1;
    foreach (model_memory.beats[key]) keys[key] = 1;
    foreach (keys[key]) begin
      logic [255:0] got;
      logic [255:0] expected;
      bit allowed;
      got = fabric_memory.read(key);
      expected = model_memory.read(key);
      if (got === expected) continue;
      allowed = 0;
      if (model.alternatives.exists(key)) foreach (model.alternatives[key][i]) if (got === model.alternatives[key][i]) allowed = 1;
      if (allowed) continue;
      bad++;
      if (bad <= 6) mismatch(beat_text(key, expected, got));
    end
    if (bad > 0) mismatch($sformatf("%0d L2 beats differ from the model", bad));
  endfunction

  // 0 exact, 1 at most the model's count, 2 at least it and nothing where it has none
  function automatic void check_writes(int mode);
    bit keys[longint unsigned];
    foreach (fabric.write_bursts[key]) keys[key] = 1;
    foreach (model.expected_writes[key]) keys[key] = 1;
    foreach (keys[key]) begin
      int got;
      int expected;
      bit bad;
      got = fabric.write_bursts.exists(key) ? fabric.write_bursts[key] : 0;
      expected = model.expected_writes.exists(key) ? model.expected_writes[key] : 0;
      case (mode)
        0: bad = got != expected;
        1: bad = got > expected;
        default: bad = (expected == 0 && got > 0) || got < expected;
      endcase
      if (bad) mismatch($sformatf("slice part at %010h (slice %0d): %0d write bursts, expected %0d",
                                  key << 11, key & 7, got, expected));
    end
  endfunction

  function automatic void check_loads();
    bit keys[longint unsigned];
    foreach (fabric.load_bursts[key]) keys[key] = 1;
    foreach (model.load_minimum[key]) keys[key] = 1;
    foreach (keys[key]) begin
      int got;
      int minimum;
      int maximum;
      got = fabric.load_bursts.exists(key) ? fabric.load_bursts[key] : 0;
      minimum = model.load_minimum.exists(key) ? model.load_minimum[key] : 0;
      maximum = model.load_maximum.exists(key) ? model.load_maximum[key] : 0;
      if (got % 32 != 0 || got / 32 < minimum || got / 32 > maximum) begin
        string text;
        text = $sformatf("tile at %010h: %0d read bursts, expected %0d to %0d loads of 32", key << 14, got, minimum, maximum);
        if (fabric.load_start_cycles.exists(key))
          foreach (fabric.load_start_cycles[key][i]) text = {text, $sformatf("\n    load started at cycle %0d", fabric.load_start_cycles[key][i])};
        if (model.load_requests.exists(key))
          foreach (model.load_requests[key][i])
            text = {text, $sformatf("\n    load requested at cycle %0d: %s", model.load_requests[key][i] / 4,
                                    model.load_requests[key][i] % 4 == 2 ? "read from L2" :
                                    model.load_requests[key][i] % 4 == 1 ? "read or reuse" :
                                    model.load_requests[key][i] % 4 == 3 ? "same as the rendering tile, no load" :
                                    "reuse of a pending flush, no read")};
        mismatch(text);
      end
    end
  endfunction

  task automatic check_counters(bit tiles = 1);
    register_expect(ADDRESS_QUAD_COUNT, model.quad_count, '1, "QUAD_COUNT");
    if (tiles) register_expect(ADDRESS_TILE_COUNT, model.tile_count, '1, "TILE_COUNT");
    register_expect(ADDRESS_MISS_COUNT, fabric.table_reads_since_reset, '1, "MISS_COUNT");
    register_expect(ADDRESS_FLUSH_COUNT, fabric.write_bursts_since_reset / 4, '1, "FLUSH_COUNT");
    register_expect(ADDRESS_LOAD_COUNT, fabric.load_bursts_since_reset / 32, '1, "LOAD_COUNT");
  endtask

  // Macro accesses since the last gclk reset against the traffic: one read
  // per covered row of a quad in a tile, and one write back under a state that
  // can change a sample; 64 reads per slice flushed; 512 writes per tile
  // filled with the clear value or loaded over AXI. An fclk reset repeats the
  // flush and the load that it interrupts, which can add up to 512 accesses
  // each, and a load repeated after its last beat counts twice over AXI.
  function automatic void check_macro_accesses();
    longint reads;
    longint writes;
    longint loads;
    longint expected_reads;
    longint expected_writes;
    longint slack;
    if (!macro_base_taken) begin
      mismatch("macro accesses: no count taken at the end of a gclk reset");
      return;
    end
    reads = longint'(fakeram7_64x256_accesses::reads - macro_reads_base);
    writes = longint'(fakeram7_64x256_accesses::writes - macro_writes_base);
    loads = 0;
    foreach (fabric.load_start_cycles[region])
      foreach (fabric.load_start_cycles[region][i])
        if (fabric.load_start_cycles[region][i] > macro_base_cycle) loads++;
    expected_reads = model.render_reads + model.flush_reads;
    expected_writes = model.render_writes + model.fill_writes + 512 * loads;
    slack = 512 * longint'(fclk_resets_since_base);
    note($sformatf("macro accesses since the gclk reset: %0d reads, expected %0d (render %0d, flush %0d); %0d writes, expected %0d (render %0d, clear fill %0d, %0d loads); slack %0d",
                   reads, expected_reads, model.render_reads, model.flush_reads, writes, expected_writes,
                   model.render_writes, model.fill_writes, loads, slack));
    if (reads < expected_reads || reads > expected_reads + slack)
      mismatch($sformatf("macro reads: %0d since the gclk reset, expected %0d%s", reads, expected_reads,
                         slack > 0 ? $sformatf(" to %0d", expected_reads + slack) : ""));
    if (writes < expected_writes - slack || writes > expected_writes + slack)
      mismatch($sformatf("macro writes: %0d since the gclk reset, expected %0d%s", writes, expected_writes,
                         slack > 0 ? $sformatf(" within %0d", slack) : ""));
  endfunction

  task automatic final_checks(int write_mode, bit loads, bit counters);
    wait_quiet();
    check_macro_accesses();
    if (model.pending.size() > 0) mismatch($sformatf("%0d quads without a result", model.pending.size()));
    check_memory();
    check_writes(write_mode);
    if (loads) check_loads();
    if (counters) check_counters();
    check_status(model.status_expected());
  endtask

  `include "depth_unit_tests.svh"

  // Test selection
  initial begin
    string text;
    string test;
    int seed;
    if ($value$plusargs("period_ns=%s", text)) gclk_period = text.atoreal();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    fabric_memory = new();
    model_memory = new();
    fabric = new();
    model = new(model_memory, fabric);
    fabric_random = new(longint'(seed) * 7919 + 3);
    stimulus = new(longint'(seed) * 104729 + 11);
    traffic = new(longint'(seed) * 1299709 + 17);
    gclk_window = new(gclk_period, 3);
    fclk_window = new(FCLK_PERIOD, 2);
    rclk_window = new(RCLK_PERIOD, 2);
    $display("depth_unit_tb: test %s, seed %0d, gclk %0.4f ns", test, seed, gclk_period);
    model_self_check();
    case (test)
      "workload": test_workload();
      "directed": test_directed();
      "tiles": test_tiles();
      "passes": test_passes();
      "translation": test_translation();
      "reset_gclk": test_reset_gclk();
      "reset_fclk": test_reset_fclk();
      "reset_rclk": test_reset_rclk();
      "random": test_random();
      "counterexamples": test_counterexamples();
      "invalidate_decisions": test_invalidate_decisions();
      "start_sweep": start_sweep();
      "stale_walks": stale_walks();
      "stale_keeps": stale_keeps();
      default: mismatch($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
