// Four-state run of depth_unit: every flop starts unknown, and once the resets
// have acted no control output may be unknown again
`timescale 1ns/1ps
`define BENCH_NAME "four-state"

module four_state_tb;

  // Clocks
  reg gclk = 1'b0;
  reg fclk = 1'b0;
  reg rclk = 1'b0;
  always begin
    #0.471 gclk = 1'b1;
    #0.472 gclk = 1'b0;
  end
  always #0.625 fclk = ~fclk;
  always #5 rclk = ~rclk;

  reg gclk_reset_n = 1'b0;
  reg fclk_reset_n = 1'b0;
  reg rclk_reset_n = 1'b0;
  wire        scan_enable = 1'b0;
  wire        scan_mode = 1'b0;
  wire [23:0] scan_in = 24'b0;
  wire [23:0] scan_out;

  `include "unit_bench.svh"

  // Credits, valids and status bits between the top's blocks and the slices
  always @(negedge gclk) begin
    if (checking) begin
      check("slice_quad_valid", dut.slice_quad_valid, 8);
      check("slice_quad_credit", dut.slice_quad_credit, 8);
      check("slice_result_valid", dut.slice_result_valid, 8);
      check("slice_result_credit", dut.slice_result_credit, 8);
      check("load_valid", dut.load_valid, 8);
      check("flush_valid", dut.flush_valid, 8);
      check("slice_touched_valid", dut.slice_touched_valid, 8);
      check("slice_tile_done", dut.slice_tile_done, 8);
      check("start_request", dut.start_request, 1);
      check("start_grant", dut.start_grant, 1);
      check("invalidate_request", dut.invalidate_request, 1);
      check("invalidate_done", dut.invalidate_done, 1);
      check("distributor_idle", dut.distributor_idle, 1);
      check("spill_idle", dut.spill_idle, 1);
      check("sequence_error", dut.sequence_error, 1);
      check("table_error", dut.table_error, 1);
      check("read_error", dut.read_error, 1);
      check("write_error", dut.write_error, 1);
    end
  end

  initial begin
    // Every pin low for eight rclk cycles; checking starts after four
    #40;
    checking = 1'b1;
    #40;
    @(negedge fclk) fclk_reset_n = 1'b1;
    @(negedge gclk) gclk_reset_n = 1'b1;
    @(negedge rclk) rclk_reset_n = 1'b1;
    repeat (8) @(posedge rclk);

    run_traffic;

    if (failures == 0 && unknown_samples == 0) begin
      $display("PASS four-state: %0d samples of control outputs from reset to %.0f ns, none unknown", samples, $realtime);
    end else begin
      $display("FAIL four-state: %0d of %0d samples unknown, %0d run failures", unknown_samples, samples, failures);
    end
    $finish;
  end

  // Watchdog, at five times the run's length
  initial begin
    #10000;
    $display("FAIL four-state: no end after 10 us (%0d results of %0d quads)", results, quads);
    $finish;
  end

endmodule
