// One eighth of the tile's depth and stencil store, with its sample lanes.
// Quads arrive on the broadcast bus in order with the tile and state commands,
// pass the interpolators and the read-modify-write loop on the render slot's
// macro, and leave as pass masks. The load and flush ports reach the other
// slots' macros independently of rendering.
module depth_slice #(
  parameter int LANES = 8
) (
  input  logic         gclk,
  input  logic         gclk_reset_n,

  input  logic         scan_enable,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // quad bus from the distributor
  input  logic         quad_valid,
  input  logic [1:0]   quad_command,
  input  logic [4:0]   quad_position,
  input  logic [15:0]  quad_coverage,
  input  logic [34:0]  quad_depth,
  input  logic [31:0]  quad_depth_dx,
  input  logic [31:0]  quad_depth_dy,
  input  logic [7:0]   quad_stencil_reference,
  input  logic [15:0]  quad_tag,
  input  logic [1:0]   quad_slot,
  output logic         quad_credit,

  // results to the collector
  output logic         result_valid,
  output logic [15:0]  result_mask,
  output logic [15:0]  result_tag,
  input  logic         result_credit,

  // load port
  input  logic         load_valid,
  input  logic [1:0]   load_slot,
  input  logic [5:0]   load_address,
  input  logic [255:0] load_data,

  // flush port
  input  logic         flush_valid,
  input  logic [1:0]   flush_slot,
  input  logic [5:0]   flush_address,
  output logic [255:0] flush_data,

  // tile tracking for the spill engine
  output logic         touched_valid,
  output logic [1:0]   touched_slot,
  output logic         tile_done
);


  localparam int PASSES = (LANES >= 8) ? 1 : 2;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Input queue
  // The rows that a quad covers are found on the way in, to keep the coverage
  // OR off the port sequencer's issue decision.
  localparam int ENTRY_BITS = 2 + 5 + 16 + 2 + 35 + 32 + 32 + 8 + 16 + 2;

  logic [1:0]            quad_rows_covered;

  assign quad_rows_covered = {|quad_coverage[15:8], |quad_coverage[7:0]};

  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  pop;
  logic [1:0]            head_command;
  logic [4:0]            head_position;
  logic [15:0]           head_coverage;
  logic [1:0]            head_rows_covered;
  logic [34:0]           head_depth;
  logic [31:0]           head_depth_dx;
  logic [31:0]           head_depth_dy;
  logic [7:0]            head_stencil_reference;
  logic [15:0]           head_tag;
  logic [1:0]            head_slot;

  slice_input_queue #(
    .WIDTH (ENTRY_BITS)
  ) queue (
    .gclk         (gclk),
    .gclk_reset_n (gclk_reset_n),
    .push         (quad_valid),
    .push_entry   ({quad_command, quad_position, quad_coverage, quad_rows_covered, quad_depth,
                    quad_depth_dx, quad_depth_dy, quad_stencil_reference, quad_tag, quad_slot}),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .credit       (quad_credit)
  );

  assign {head_command, head_position, head_coverage, head_rows_covered, head_depth,
          head_depth_dx, head_depth_dy, head_stencil_reference, head_tag, head_slot} = head_entry;

  // Port sequencer
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [5:0]  read_address;
  logic        setup_enable;
  logic        setup_row;
  logic        stage1_valid;
  logic        stage1_access;
  logic        stage1_pass;
  logic        stage1_write;
  logic [1:0]  stage1_slot;
  logic [5:0]  stage1_address;
  logic        stage2_valid;
  logic        stage2_access;
  logic        stage2_pass;
  logic        stage2_last_pass;
  logic        stage2_quad_first;
  logic        stage2_quad_last;
  logic        stage2_tile_end;
  logic [1:0]  stage2_slot;
  logic [5:0]  stage2_address;
  logic [7:0]  stage2_coverage;
  logic [7:0]  stage2_stencil_reference;
  logic [7:0]  stage2_masked_reference;
  logic [15:0] stage2_tag;
  logic [2:0]  depth_function;
  logic        depth_write;
  logic        stencil_enable;
  logic [2:0]  stencil_function;
  logic [2:0]  stencil_fail_operation;
  logic [2:0]  depth_fail_operation;
  logic [2:0]  pass_operation;
  logic [7:0]  stencil_read_mask;
  logic [7:0]  stencil_write_mask;
  logic        rendering;
  logic [1:0]  render_slot;

  slice_sequencer #(
    .PASSES (PASSES)
  ) sequencer (
    .gclk                     (gclk),
    .gclk_reset_n             (gclk_reset_n),
    .head_valid               (head_valid),
    .head_command             (head_command),
    .head_position            (head_position),
    .head_coverage            (head_coverage),
    .head_rows_covered        (head_rows_covered),
    .head_state_low           (head_depth_dx[16:0]),
    .head_state_high          (head_depth_dy[15:0]),
    .head_stencil_reference   (head_stencil_reference),
    .head_tag                 (head_tag),
    .head_slot                (head_slot),
    .pop                      (pop),
    .result_credit            (result_credit),
    .read_valid               (read_valid),
    .read_slot                (read_slot),
    .read_address             (read_address),
    .setup_enable             (setup_enable),
    .setup_row                (setup_row),
    .stage1_valid             (stage1_valid),
    .stage1_access            (stage1_access),
    .stage1_pass              (stage1_pass),
    .stage1_write             (stage1_write),
    .stage1_slot              (stage1_slot),
    .stage1_address           (stage1_address),
    .stage2_valid             (stage2_valid),
    .stage2_access            (stage2_access),
    .stage2_pass              (stage2_pass),
    .stage2_last_pass         (stage2_last_pass),
    .stage2_quad_first        (stage2_quad_first),
    .stage2_quad_last         (stage2_quad_last),
    .stage2_tile_end          (stage2_tile_end),
    .stage2_slot              (stage2_slot),
    .stage2_address           (stage2_address),
    .stage2_coverage          (stage2_coverage),
    .stage2_stencil_reference (stage2_stencil_reference),
    .stage2_masked_reference  (stage2_masked_reference),
    .stage2_tag               (stage2_tag),
    .depth_function           (depth_function),
    .depth_write              (depth_write),
    .stencil_enable           (stencil_enable),
    .stencil_function         (stencil_function),
    .stencil_fail_operation   (stencil_fail_operation),
    .depth_fail_operation     (depth_fail_operation),
    .pass_operation           (pass_operation),
    .stencil_read_mask        (stencil_read_mask),
    .stencil_write_mask       (stencil_write_mask),
    .rendering                (rendering),
    .render_slot              (render_slot)
  );

  // Interpolation, first stage
  logic signed [35:0] base_left;
  logic signed [35:0] base_right;
  logic signed [33:0] offset_03;
  logic signed [33:0] offset_12;

  plane_setup setup (
    .gclk        (gclk),
    .enable      (setup_enable),
    .row         (setup_row),
    .plane_depth (head_depth),
    .gradient_x  (head_depth_dx),
    .gradient_y  (head_depth_dy),
    .base_left   (base_left),
    .base_right  (base_right),
    .offset_03   (offset_03),
    .offset_12   (offset_12)
  );

  // Interpolation, second stage
  logic [LANES*24-1:0] lane_depths;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    sample_interpolator #(
      .LANE  (lane),
      .LANES (LANES)
    ) interpolator (
      .gclk       (gclk),
      .enable     (stage1_valid && stage1_access),
      .pass       (stage1_pass),
      .base_left  (base_left),
      .base_right (base_right),
      .offset_03  (offset_03),
      .offset_12  (offset_12),
      .depth      (lane_depths[24*lane +: 24])
    );
  end

  // Compare stage
  logic [255:0] read_data;
  logic         next_write_valid;
  logic         write_reserved;
  logic [1:0]   write_slot;
  logic [5:0]   write_address;
  logic [255:0] write_word;

  render_update #(
    .LANES  (LANES),
    .PASSES (PASSES)
  ) update (
    .gclk                     (gclk),
    .gclk_reset_n             (gclk_reset_n),
    .stage2_valid             (stage2_valid),
    .stage2_access            (stage2_access),
    .stage2_pass              (stage2_pass),
    .stage2_last_pass         (stage2_last_pass),
    .stage2_quad_first        (stage2_quad_first),
    .stage2_quad_last         (stage2_quad_last),
    .stage2_tile_end          (stage2_tile_end),
    .stage2_slot              (stage2_slot),
    .stage2_address           (stage2_address),
    .stage2_coverage          (stage2_coverage),
    .stage2_stencil_reference (stage2_stencil_reference),
    .stage2_masked_reference  (stage2_masked_reference),
    .stage2_tag               (stage2_tag),
    .stage1_valid             (stage1_valid),
    .stage1_write             (stage1_write),
    .lane_depths              (lane_depths),
    .read_data                (read_data),
    .depth_function           (depth_function),
    .depth_write              (depth_write),
    .stencil_enable           (stencil_enable),
    .stencil_function         (stencil_function),
    .stencil_fail_operation   (stencil_fail_operation),
    .depth_fail_operation     (depth_fail_operation),
    .pass_operation           (pass_operation),
    .stencil_read_mask        (stencil_read_mask),
    .stencil_write_mask       (stencil_write_mask),
    .next_write_valid         (next_write_valid),
    .write_reserved           (write_reserved),
    .write_slot               (write_slot),
    .write_address            (write_address),
    .write_word               (write_word),
    .result_valid             (result_valid),
    .result_mask              (result_mask),
    .result_tag               (result_tag),
    .touched_valid            (touched_valid),
    .touched_slot             (touched_slot),
    .tile_done                (tile_done)
  );

  // Slot macros
  slice_memory memory (
    .gclk               (gclk),
    .gclk_reset_n       (gclk_reset_n),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_address       (read_address),
    .read_data          (read_data),
    .next_write_valid   (next_write_valid),
    .next_write_slot    (stage1_slot),
    .next_write_address (stage1_address),
    .write_reserved     (write_reserved),
    .write_slot         (write_slot),
    .write_address      (write_address),
    .write_word         (write_word),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_address       (load_address),
    .load_data          (load_data),
    .flush_valid        (flush_valid),
    .flush_slot         (flush_slot),
    .flush_address      (flush_address),
    .flush_data         (flush_data)
  );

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
  // A word read in cycle t is in the compare stage in cycle t+2, and with
  // eight lanes that cycle holds the render port for its write-back.
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !$past(read_valid, 2) ||
    (stage2_valid && stage2_access && !stage2_pass &&
     stage2_slot == $past(read_slot, 2) && stage2_address == $past(read_address, 2) &&
     (PASSES > 1 || write_reserved)));

  // Loads and flushes go to slots that are not rendering.
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(load_valid && rendering && load_slot == render_slot));
  assert property (@(posedge gclk) disable iff (!gclk_reset_n || !checks_armed)
    !(flush_valid && rendering && flush_slot == render_slot));

endmodule
