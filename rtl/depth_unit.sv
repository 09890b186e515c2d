// Tile depth/stencil unit: eight depth slices, the quad distributor, the
// result collector, the spill engine with its AXI master, and the register port.
module depth_unit (
  input  logic         gclk,
  input  logic         fclk,
  input  logic         rclk,
  input  logic         gclk_reset_n,
  input  logic         fclk_reset_n,
  input  logic         rclk_reset_n,

  input  logic         scan_enable,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,

  // quad input
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [1:0]   quad_command,
  input  logic [3:0]   quad_x,
  input  logic [3:0]   quad_y,
  input  logic [15:0]  quad_coverage,
  input  logic [34:0]  quad_depth,
  input  logic [31:0]  quad_depth_dx,
  input  logic [31:0]  quad_depth_dy,
  input  logic [7:0]   quad_stencil_reference,
  input  logic [15:0]  quad_tag,

  // result
  output logic         result_valid,
  input  logic         result_ready,
  output logic [15:0]  result_mask,
  output logic [15:0]  result_tag,

  // AXI read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // register port
  input  logic         reg_request,
  output logic         reg_acknowledge,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic [31:0]  reg_read_data
);

  // Reset synchronizers
  logic gclk_reset_n_sync;
  logic fclk_reset_n_sync;
  logic rclk_reset_n_sync;

  reset_synchronizer gclk_reset_synchronizer (
    .clock       (gclk),
    .reset_n_in  (gclk_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (gclk_reset_n_sync)
  );

  // gclk reset copies, one for each slice and each unit of the strip, all
  // one cycle behind the synchronizer
  logic [7:0] slice_reset_n;
  logic       distributor_reset_n;
  logic       collector_reset_n;
  logic       spill_reset_n;
  logic       registers_reset_n;

  reset_distributor #(
    .COPIES (12)
  ) gclk_reset_distributor (
    .clock        (gclk),
    .reset_n_in   (gclk_reset_n),
    .reset_n_sync (gclk_reset_n_sync),
    .scan_mode    (scan_mode),
    .reset_n_out  ({registers_reset_n, spill_reset_n, collector_reset_n, distributor_reset_n, slice_reset_n})
  );

  reset_synchronizer fclk_reset_synchronizer (
    .clock       (fclk),
    .reset_n_in  (fclk_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (fclk_reset_n_sync)
  );

  reset_synchronizer rclk_reset_synchronizer (
    .clock       (rclk),
    .reset_n_in  (rclk_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (rclk_reset_n_sync)
  );

  // Quad bus, one copy per column (slice k and slice k+4 read copy k)
  logic [7:0]       slice_quad_valid;
  logic [7:0]       slice_quad_credit;
  logic [3:0][1:0]  slice_command;
  logic [3:0][4:0]  slice_position;
  logic [3:0][15:0] slice_coverage;
  logic [3:0][34:0] slice_depth;
  logic [3:0][31:0] slice_depth_dx;
  logic [3:0][31:0] slice_depth_dy;
  logic [3:0][7:0]  slice_stencil_reference;
  logic [3:0][15:0] slice_tag;
  logic [3:0][1:0]  slice_slot;

  // Results
  logic [7:0]       slice_result_valid;
  logic [7:0][15:0] slice_result_mask;
  logic [7:0][15:0] slice_result_tag;
  logic [7:0]       slice_result_credit;

  // Load and flush buses, the load bus with one copy per column
  logic [7:0]        load_valid;
  logic [3:0][1:0]   load_slot;
  logic [3:0][5:0]   load_address;
  logic [3:0][255:0] load_data;
  logic [7:0]        flush_valid;
  logic [1:0]        flush_slot;
  logic [5:0]        flush_address;
  logic              flush_far_row;
  logic              flush_column_load;
  logic [3:0]        flush_column_choice;
  logic [7:0][255:0] slice_flush_data;
  logic [3:0][255:0] flush_column_data;

  // Tile tracking
  logic [7:0]      slice_touched_valid;
  logic [7:0][1:0] slice_touched_slot;
  logic [7:0]      slice_tile_done;

  // Tile starts
  logic        start_request;
  logic [10:0] start_tile;
  logic        start_from_memory;
  logic        start_next_valid;
  logic [10:0] start_next_tile;
  logic        start_next_from_memory;
  logic        start_grant;
  logic [1:0]  start_slot;

  // Configuration, status and events
  logic [23:0] clear_depth;
  logic [7:0]  clear_stencil;
  logic [39:0] table_base;
  logic        invalidate_request;
  logic        invalidate_done;
  logic        distributor_idle;
  logic        spill_idle;
  logic        sequence_error;
  logic        table_error;
  logic        read_error;
  logic        write_error;
  logic        quad_event;
  logic        tile_event;
  logic        miss_event;
  logic        flush_event;
  logic        load_event;

  quad_distributor distributor (
    .gclk                    (gclk),
    .gclk_reset_n            (distributor_reset_n),
    .quad_valid              (quad_valid),
    .quad_ready              (quad_ready),
    .quad_command            (quad_command),
    .quad_x                  (quad_x),
    .quad_y                  (quad_y),
    .quad_coverage           (quad_coverage),
    .quad_depth              (quad_depth),
    .quad_depth_dx           (quad_depth_dx),
    .quad_depth_dy           (quad_depth_dy),
    .quad_stencil_reference  (quad_stencil_reference),
    .quad_tag                (quad_tag),
    .slice_valid             (slice_quad_valid),
    .slice_command           (slice_command),
    .slice_position          (slice_position),
    .slice_coverage          (slice_coverage),
    .slice_depth             (slice_depth),
    .slice_depth_dx          (slice_depth_dx),
    .slice_depth_dy          (slice_depth_dy),
    .slice_stencil_reference (slice_stencil_reference),
    .slice_tag               (slice_tag),
    .slice_slot              (slice_slot),
    .slice_credit            (slice_quad_credit),
    .start_request           (start_request),
    .start_tile              (start_tile),
    .start_from_memory       (start_from_memory),
    .start_next_valid        (start_next_valid),
    .start_next_tile         (start_next_tile),
    .start_next_from_memory  (start_next_from_memory),
    .start_grant             (start_grant),
    .start_slot              (start_slot),
    .idle                    (distributor_idle),
    .sequence_error          (sequence_error),
    .quad_event              (quad_event),
    .tile_event              (tile_event)
  );

  // Near row, slices 0 to 3 from the west
  depth_slice slice_0 (
    .gclk                   (gclk),
    .gclk_reset_n           (slice_reset_n[0]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[1:0]),
    .scan_out               (scan_out[1:0]),
    .quad_valid             (slice_quad_valid[0]),
    .quad_command           (slice_command[0]),
    .quad_position          (slice_position[0]),
    .quad_coverage          (slice_coverage[0]),
    .quad_depth             (slice_depth[0]),
    .quad_depth_dx          (slice_depth_dx[0]),
    .quad_depth_dy          (slice_depth_dy[0]),
    .quad_stencil_reference (slice_stencil_reference[0]),
    .quad_tag               (slice_tag[0]),
    .quad_slot              (slice_slot[0]),
    .quad_credit            (slice_quad_credit[0]),
    .result_valid           (slice_result_valid[0]),
    .result_mask            (slice_result_mask[0]),
    .result_tag             (slice_result_tag[0]),
    .result_credit          (slice_result_credit[0]),
    .load_valid             (load_valid[0]),
    .load_slot              (load_slot[0]),
    .load_address           (load_address[0]),
    .load_data              (load_data[0]),
    .flush_valid            (flush_valid[0]),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_data             (slice_flush_data[0]),
    .touched_valid          (slice_touched_valid[0]),
    .touched_slot           (slice_touched_slot[0]),
    .tile_done              (slice_tile_done[0])
  );

  depth_slice slice_1 (
    .gclk                   (gclk),
    .gclk_reset_n           (slice_reset_n[1]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[3:2]),
    .scan_out               (scan_out[3:2]),
    .quad_valid             (slice_quad_valid[1]),
    .quad_command           (slice_command[1]),
    .quad_position          (slice_position[1]),
    .quad_coverage          (slice_coverage[1]),
    .quad_depth             (slice_depth[1]),
    .quad_depth_dx          (slice_depth_dx[1]),
    .quad_depth_dy          (slice_depth_dy[1]),
    .quad_stencil_reference (slice_stencil_reference[1]),
    .quad_tag               (slice_tag[1]),
    .quad_slot              (slice_slot[1]),
    .quad_credit            (slice_quad_credit[1]),
    .result_valid           (slice_result_valid[1]),
    .result_mask            (slice_result_mask[1]),
    .result_tag             (slice_result_tag[1]),
    .result_credit          (slice_result_credit[1]),
    .load_valid             (load_valid[1]),
    .load_slot              (load_slot[1]),
    .load_address           (load_address[1]),
    .load_data              (load_data[1]),
    .flush_valid            (flush_valid[1]),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_data             (slice_flush_data[1]),
    .touched_valid          (slice_touched_valid[1]),
    .touched_slot           (slice_touched_slot[1]),
    .tile_done              (slice_tile_done[1])
  );

  depth_slice slice_2 (
    .gclk                   (gclk),
    .gclk_reset_n           (slice_reset_n[2]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[5:4]),
    .scan_out               (scan_out[5:4]),
    .quad_valid             (slice_quad_valid[2]),
    .quad_command           (slice_command[2]),
    .quad_position          (slice_position[2]),
    .quad_coverage          (slice_coverage[2]),
    .quad_depth             (slice_depth[2]),
    .quad_depth_dx          (slice_depth_dx[2]),
    .quad_depth_dy          (slice_depth_dy[2]),
    .quad_stencil_reference (slice_stencil_reference[2]),
    .quad_tag               (slice_tag[2]),
    .quad_slot              (slice_slot[2]),
    .quad_credit            (slice_quad_credit[2]),
    .result_valid           (slice_result_valid[2]),
    .result_mask            (slice_result_mask[2]),
    .result_tag             (slice_result_tag[2]),
    .result_credit          (slice_result_credit[2]),
    .load_valid             (load_valid[2]),
    .load_slot              (load_slot[2]),
    .load_address           (load_address[2]),
    .load_data              (load_data[2]),
    .flush_valid            (flush_valid[2]),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_data             (slice_flush_data[2]),
    .touched_valid          (slice_touched_valid[2]),
    .touched_slot           (slice_touched_slot[2]),
    .tile_done              (slice_tile_done[2])
  );

  depth_slice slice_3 (
    .gclk                   (gclk),
    .gclk_reset_n           (slice_reset_n[3]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[7:6]),
    .scan_out               (scan_out[7:6]),
    .quad_valid             (slice_quad_valid[3]),
    .quad_command           (slice_command[3]),
    .quad_position          (slice_position[3]),
    .quad_coverage          (slice_coverage[3]),
    .quad_depth             (slice_depth[3]),
    .quad_depth_dx          (slice_depth_dx[3]),
    .quad_depth_dy          (slice_depth_dy[3]),
    .quad_stencil_reference (slice_stencil_reference[3]),
    .quad_tag               (slice_tag[3]),
    .quad_slot              (slice_slot[3]),
    .quad_credit            (slice_quad_credit[3]),
    .result_valid           (slice_result_valid[3]),
    .result_mask            (slice_result_mask[3]),
    .result_tag             (slice_result_tag[3]),
    .result_credit          (slice_result_credit[3]),
    .load_valid             (load_valid[3]),
    .load_slot              (load_slot[3]),
    .load_address           (load_address[3]),
    .load_data              (load_data[3]),
    .flush_valid            (flush_valid[3]),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_data             (slice_flush_data[3]),
    .touched_valid          (slice_touched_valid[3]),
    .touched_slot           (slice_touched_slot[3]),
    .tile_done              (slice_tile_done[3])
  );

  // Far row, slices 4 to 7 from the west
  depth_slice slice_4 (
    .gclk                   (gclk),
    .gclk_reset_n           (slice_reset_n[4]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[9:8]),
    .scan_out               (scan_out[9:8]),
    .quad_valid             (slice_quad_valid[4]),
    .quad_command           (slice_command[0]),
    .quad_position          (slice_position[0]),
    .quad_coverage          (slice_coverage[0]),
    .quad_depth             (slice_depth[0]),
    .quad_depth_dx          (slice_depth_dx[0]),
    .quad_depth_dy          (slice_depth_dy[0]),
    .quad_stencil_reference (slice_stencil_reference[0]),
    .quad_tag               (slice_tag[0]),
    .quad_slot              (slice_slot[0]),
    .quad_credit            (slice_quad_credit[4]),
    .result_valid           (slice_result_valid[4]),
    .result_mask            (slice_result_mask[4]),
    .result_tag             (slice_result_tag[4]),
    .result_credit          (slice_result_credit[4]),
    .load_valid             (load_valid[4]),
    .load_slot              (load_slot[0]),
    .load_address           (load_address[0]),
    .load_data              (load_data[0]),
    .flush_valid            (flush_valid[4]),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_data             (slice_flush_data[4]),
    .touched_valid          (slice_touched_valid[4]),
    .touched_slot           (slice_touched_slot[4]),
    .tile_done              (slice_tile_done[4])
  );

  depth_slice slice_5 (
    .gclk                   (gclk),
    .gclk_reset_n           (slice_reset_n[5]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[11:10]),
    .scan_out               (scan_out[11:10]),
    .quad_valid             (slice_quad_valid[5]),
    .quad_command           (slice_command[1]),
    .quad_position          (slice_position[1]),
    .quad_coverage          (slice_coverage[1]),
    .quad_depth             (slice_depth[1]),
    .quad_depth_dx          (slice_depth_dx[1]),
    .quad_depth_dy          (slice_depth_dy[1]),
    .quad_stencil_reference (slice_stencil_reference[1]),
    .quad_tag               (slice_tag[1]),
    .quad_slot              (slice_slot[1]),
    .quad_credit            (slice_quad_credit[5]),
    .result_valid           (slice_result_valid[5]),
    .result_mask            (slice_result_mask[5]),
    .result_tag             (slice_result_tag[5]),
    .result_credit          (slice_result_credit[5]),
    .load_valid             (load_valid[5]),
    .load_slot              (load_slot[1]),
    .load_address           (load_address[1]),
    .load_data              (load_data[1]),
    .flush_valid            (flush_valid[5]),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_data             (slice_flush_data[5]),
    .touched_valid          (slice_touched_valid[5]),
    .touched_slot           (slice_touched_slot[5]),
    .tile_done              (slice_tile_done[5])
  );

  depth_slice slice_6 (
    .gclk                   (gclk),
    .gclk_reset_n           (slice_reset_n[6]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[13:12]),
    .scan_out               (scan_out[13:12]),
    .quad_valid             (slice_quad_valid[6]),
    .quad_command           (slice_command[2]),
    .quad_position          (slice_position[2]),
    .quad_coverage          (slice_coverage[2]),
    .quad_depth             (slice_depth[2]),
    .quad_depth_dx          (slice_depth_dx[2]),
    .quad_depth_dy          (slice_depth_dy[2]),
    .quad_stencil_reference (slice_stencil_reference[2]),
    .quad_tag               (slice_tag[2]),
    .quad_slot              (slice_slot[2]),
    .quad_credit            (slice_quad_credit[6]),
    .result_valid           (slice_result_valid[6]),
    .result_mask            (slice_result_mask[6]),
    .result_tag             (slice_result_tag[6]),
    .result_credit          (slice_result_credit[6]),
    .load_valid             (load_valid[6]),
    .load_slot              (load_slot[2]),
    .load_address           (load_address[2]),
    .load_data              (load_data[2]),
    .flush_valid            (flush_valid[6]),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_data             (slice_flush_data[6]),
    .touched_valid          (slice_touched_valid[6]),
    .touched_slot           (slice_touched_slot[6]),
    .tile_done              (slice_tile_done[6])
  );

  depth_slice slice_7 (
    .gclk                   (gclk),
    .gclk_reset_n           (slice_reset_n[7]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[15:14]),
    .scan_out               (scan_out[15:14]),
    .quad_valid             (slice_quad_valid[7]),
    .quad_command           (slice_command[3]),
    .quad_position          (slice_position[3]),
    .quad_coverage          (slice_coverage[3]),
    .quad_depth             (slice_depth[3]),
    .quad_depth_dx          (slice_depth_dx[3]),
    .quad_depth_dy          (slice_depth_dy[3]),
    .quad_stencil_reference (slice_stencil_reference[3]),
    .quad_tag               (slice_tag[3]),
    .quad_slot              (slice_slot[3]),
    .quad_credit            (slice_quad_credit[7]),
    .result_valid           (slice_result_valid[7]),
    .result_mask            (slice_result_mask[7]),
    .result_tag             (slice_result_tag[7]),
    .result_credit          (slice_result_credit[7]),
    .load_valid             (load_valid[7]),
    .load_slot              (load_slot[3]),
    .load_address           (load_address[3]),
    .load_data              (load_data[3]),
    .flush_valid            (flush_valid[7]),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_data             (slice_flush_data[7]),
    .touched_valid          (slice_touched_valid[7]),
    .touched_slot           (slice_touched_slot[7]),
    .tile_done              (slice_tile_done[7])
  );

  result_collector collector (
    .gclk                (gclk),
    .gclk_reset_n        (collector_reset_n),
    .slice_result_valid  (slice_result_valid),
    .slice_result_mask   (slice_result_mask),
    .slice_result_tag    (slice_result_tag),
    .slice_result_credit (slice_result_credit),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_mask         (result_mask),
    .result_tag          (result_tag)
  );

  // Flush columns, one multiplexer, register and choice below each column
  flush_column_select flush_select_0 (
    .gclk        (gclk),
    .far_row     (flush_far_row),
    .choice_load (flush_column_load),
    .choice      (flush_column_choice[0]),
    .near_data   (slice_flush_data[0]),
    .far_data    (slice_flush_data[4]),
    .column_data (flush_column_data[0])
  );

  flush_column_select flush_select_1 (
    .gclk        (gclk),
    .far_row     (flush_far_row),
    .choice_load (flush_column_load),
    .choice      (flush_column_choice[1]),
    .near_data   (slice_flush_data[1]),
    .far_data    (slice_flush_data[5]),
    .column_data (flush_column_data[1])
  );

  flush_column_select flush_select_2 (
    .gclk        (gclk),
    .far_row     (flush_far_row),
    .choice_load (flush_column_load),
    .choice      (flush_column_choice[2]),
    .near_data   (slice_flush_data[2]),
    .far_data    (slice_flush_data[6]),
    .column_data (flush_column_data[2])
  );

  flush_column_select flush_select_3 (
    .gclk        (gclk),
    .far_row     (flush_far_row),
    .choice_load (flush_column_load),
    .choice      (flush_column_choice[3]),
    .near_data   (slice_flush_data[3]),
    .far_data    (slice_flush_data[7]),
    .column_data (flush_column_data[3])
  );

  spill_engine spill (
    .gclk                   (gclk),
    .gclk_reset             (!spill_reset_n),
    .fclk                   (fclk),
    .fclk_reset             (!fclk_reset_n_sync),
    .start_request          (start_request),
    .start_tile             (start_tile),
    .start_from_memory      (start_from_memory),
    .start_next_valid       (start_next_valid),
    .start_next_tile        (start_next_tile),
    .start_next_from_memory (start_next_from_memory),
    .start_grant            (start_grant),
    .start_slot             (start_slot),
    .tile_done              (slice_tile_done),
    .touched_valid          (slice_touched_valid),
    .touched_slot           (slice_touched_slot),
    .load_valid             (load_valid),
    .load_slot              (load_slot),
    .load_address           (load_address),
    .load_data              (load_data),
    .flush_valid            (flush_valid),
    .flush_slot             (flush_slot),
    .flush_address          (flush_address),
    .flush_far_row          (flush_far_row),
    .flush_column_load      (flush_column_load),
    .flush_column_choice    (flush_column_choice),
    .flush_column_data      (flush_column_data),
    .clear_depth            (clear_depth),
    .clear_stencil          (clear_stencil),
    .table_base             (table_base),
    .invalidate_request     (invalidate_request),
    .invalidate_done        (invalidate_done),
    .idle                   (spill_idle),
    .table_error            (table_error),
    .read_error             (read_error),
    .write_error            (write_error),
    .miss_event             (miss_event),
    .flush_event            (flush_event),
    .load_event             (load_event),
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
    .axi_bresp              (axi_bresp)
  );

  // Register port and register block
  logic        access_request;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;

  register_port port (
    .rclk               (rclk),
    .rclk_reset_n       (rclk_reset_n_sync),
    .reg_request        (reg_request),
    .reg_acknowledge    (reg_acknowledge),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  register_block registers (
    .gclk               (gclk),
    .gclk_reset_n       (registers_reset_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .unit_idle          (distributor_idle && spill_idle),
    .sequence_error     (sequence_error),
    .table_error        (table_error),
    .read_error         (read_error),
    .write_error        (write_error),
    .quad_event         (quad_event),
    .tile_event         (tile_event),
    .miss_event         (miss_event),
    .flush_event        (flush_event),
    .load_event         (load_event),
    .clear_depth        (clear_depth),
    .clear_stencil      (clear_stencil),
    .table_base         (table_base),
    .invalidate_request (invalidate_request),
    .invalidate_done    (invalidate_done)
  );

  // Chains 16 to 23 run through the top's own flip-flops and are stitched
  // after synthesis, so the RTL ties their outputs low.
  assign scan_out[23:16] = '0;

endmodule
