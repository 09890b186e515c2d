// Spill engine: touched-slice tracking, slot allocation, flush and load
// directions with their translations, the mapping cache and page walker on
// gclk, and the AXI4 master on fclk behind the asynchronous FIFOs.
module spill_engine (
  input  logic         gclk,
  input  logic         gclk_reset,
  input  logic         fclk,
  input  logic         fclk_reset,

  // tile starts from the distributor
  input  logic         start_request,
  input  logic [10:0]  start_tile,
  input  logic         start_from_memory,
  input  logic         start_next_valid,
  input  logic [10:0]  start_next_tile,
  input  logic         start_next_from_memory,
  output logic         start_grant,
  output logic [1:0]   start_slot,

  // slices
  input  logic [7:0]   tile_done,
  input  logic [7:0]   touched_valid,
  input  logic [15:0]  touched_slot,
  output logic [7:0]   load_valid,
  output logic [1:0]   load_slot,
  output logic [5:0]   load_address,
  output logic [255:0] load_data,
  output logic [7:0]   flush_valid,
  output logic [1:0]   flush_slot,
  output logic [5:0]   flush_address,
  output logic         flush_far_row,
  input  logic [1023:0] flush_column_data,

  // configuration and status
  input  logic [23:0]  clear_depth,
  input  logic [7:0]   clear_stencil,
  input  logic [39:0]  table_base,
  input  logic         invalidate_request,
  output logic         invalidate_done,
  output logic         idle,
  output logic         table_error,
  output logic         read_error,
  output logic         write_error,
  output logic         miss_event,
  output logic         flush_event,
  output logic         load_event,

  // AXI master on fclk
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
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
  input  logic [1:0]   axi_bresp
);

endmodule
