// Scan shift through every chain of a level's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = `CHAINS;
  localparam integer LIMIT = `LIMIT;
  localparam integer WINDOW = 256;

  // Shift clock at 100 MHz, every domain alike
  reg clock = 1'b0;
  always #5 clock = ~clock;

  reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
  wire [CHAINS-1:0] scan_out;

  // Functional inputs idle and every reset asserted, as during shift. The top
  // then leaves scan and runs traffic on its functional clocks.
`ifdef UNIT
`define BENCH_NAME "scan exit"
  reg shifting = 1'b1;
  reg gclk_run = 1'b0;
  reg fclk_run = 1'b0;
  reg rclk_run = 1'b0;
  always begin
    #0.471 gclk_run = 1'b1;
    #0.472 gclk_run = 1'b0;
  end
  always #0.625 fclk_run = ~fclk_run;
  always #5 rclk_run = ~rclk_run;

  wire gclk = shifting ? clock : gclk_run;
  wire fclk = shifting ? clock : fclk_run;
  wire rclk = shifting ? clock : rclk_run;
  reg  gclk_reset_n = 1'b0;
  reg  fclk_reset_n = 1'b0;
  reg  rclk_reset_n = 1'b0;
  reg  scan_enable = 1'b1;
  reg  scan_mode = 1'b1;
  reg  exit_started = 1'b0;

  `include "unit_bench.svh"
`else
  depth_slice dut (
    .gclk                   (clock),
    .gclk_reset_n           (1'b0),
    .scan_enable            (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .quad_valid             (1'b0),
    .quad_command           (2'b0),
    .quad_position          (5'b0),
    .quad_coverage          (16'b0),
    .quad_depth             (35'b0),
    .quad_depth_dx          (32'b0),
    .quad_depth_dy          (32'b0),
    .quad_stencil_reference (8'b0),
    .quad_tag               (16'b0),
    .quad_slot              (2'b0),
    .result_credit          (1'b0),
    .load_valid             (1'b0),
    .load_slot              (2'b0),
    .load_address           (6'b0),
    .load_data              (256'b0),
    .flush_valid            (1'b0),
    .flush_slot             (2'b0),
    .flush_address          (6'b0)
  );
`endif

  // Each chain takes its own pseudo-random sequence (xorshift32). Every flop
  // starts unknown, so a chain's length is the number of edges before its
  // output first shows a known bit, and from then on the output must be the
  // input of that many edges earlier, inverted once for each SDFH on the way.
  reg [31:0] state [0:CHAINS-1];
  reg        sent [0:CHAINS*LIMIT-1];
  integer    length [0:CHAINS-1];
  integer    compared [0:CHAINS-1];
  integer    mismatches [0:CHAINS-1];
  integer    expected_flops;
  integer    edges;
  integer    chain;
  integer    done;
  integer    total;
  integer    found;
  integer    wrong_chains;
  reg        expected;

  initial begin
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $display("FAIL scan shift: no +flops=N given");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193 + 1);
      length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // A chain still unknown after more edges than there are flops left over
    // from the other chains cannot be whole, so the run ends there
    edges = 0;
    done = 0;
    total = 0;
    found = 0;
    while (done < CHAINS && edges < LIMIT && (found == CHAINS || edges <= expected_flops - total)) begin
      // New input bits half a period before the edge
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
        sent[chain * LIMIT + edges] = state[chain][0];
      end

      @(posedge clock);
      edges = edges + 1;

      // Outputs after the edge
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          length[chain] = edges;
          total = total + edges;
          found = found + 1;
        end
        if (length[chain] >= 0 && compared[chain] < WINDOW) begin
          expected = sent[chain * LIMIT + edges - length[chain]] ^ (length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
          end
          compared[chain] = compared[chain] + 1;
          if (compared[chain] == WINDOW) begin
            done = done + 1;
          end
        end
      end
    end

    // Verdict
    wrong_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("chain %0d: output still unknown after %0d edges", chain, edges);
        wrong_chains = wrong_chains + 1;
      end else begin
        $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong",
                 chain, length[chain], length[chain] % 2 ? "inverting" : "not inverting",
                 mismatches[chain], compared[chain]);
        if (mismatches[chain] != 0 || compared[chain] < WINDOW) begin
          wrong_chains = wrong_chains + 1;
        end
      end
    end
    if (wrong_chains == 0 && total == expected_flops) begin
      $display("PASS scan shift: %0d chains, %0d flops on them, %0d scan flops in the netlist, %0d bits each, %0d edges",
               CHAINS, total, expected_flops, WINDOW, edges);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains wrong, %0d flops on the chains, %0d scan flops in the netlist",
               wrong_chains, CHAINS, total, expected_flops);
      $finish;
    end

`ifdef UNIT
    // Leave scan as the interface specification prescribes: the resets stay
    // asserted while scan_mode falls and for four cycles of each clock after,
    // then the flops that held scan data must serve normal traffic
    @(negedge clock);
    scan_enable = 1'b0;
    shifting = 1'b0;
    exit_started = 1'b1;
    repeat (4) @(posedge rclk);
    scan_mode = 1'b0;
    repeat (4) @(posedge rclk);
    checking = 1'b1;
    repeat (4) @(posedge rclk);
    @(negedge fclk) fclk_reset_n = 1'b1;
    @(negedge gclk) gclk_reset_n = 1'b1;
    @(negedge rclk) rclk_reset_n = 1'b1;
    repeat (8) @(posedge rclk);

    run_traffic;

    if (failures == 0 && unknown_samples == 0) begin
      $display("PASS scan exit: reset after the shift, then %0d quads and both tiles' spill, %0d samples of control outputs, none unknown",
               quads, samples);
    end else begin
      $display("FAIL scan exit: %0d of %0d samples unknown, %0d run failures", unknown_samples, samples, failures);
    end
`endif
    $finish;
  end

`ifdef UNIT
  // Watchdog of the traffic, at five times its length
  initial begin
    wait (exit_started);
    #10000;
    $display("FAIL scan exit: no end after 10 us (%0d results of %0d quads)", results, quads);
    $finish;
  end
`endif

endmodule
