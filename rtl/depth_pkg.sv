// Shared widths, command codes and register map of the tile depth/stencil unit
package depth_pkg;

  // Quad commands
  localparam logic [1:0] COMMAND_QUAD       = 2'd0;
  localparam logic [1:0] COMMAND_TILE_START = 2'd1;
  localparam logic [1:0] COMMAND_TILE_END   = 2'd2;
  localparam logic [1:0] COMMAND_STATE      = 2'd3;

  // Tile and memory geometry
  localparam int SLICES        = 8;
  localparam int SLOTS         = 4;
  localparam int WORDS         = 64;
  localparam int WORD_BITS     = 256;
  localparam int TILE_BITS     = 11;
  localparam int PAGE_BITS     = 9;
  localparam int ADDRESS_BITS  = 40;
  localparam int DEPTH_BITS    = 35;
  localparam int GRADIENT_BITS = 32;

  // Compare functions, for depth and stencil
  localparam logic [2:0] FUNCTION_NEVER    = 3'd0;
  localparam logic [2:0] FUNCTION_LESS     = 3'd1;
  localparam logic [2:0] FUNCTION_EQUAL    = 3'd2;
  localparam logic [2:0] FUNCTION_LEQUAL   = 3'd3;
  localparam logic [2:0] FUNCTION_GREATER  = 3'd4;
  localparam logic [2:0] FUNCTION_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNCTION_GEQUAL   = 3'd6;
  localparam logic [2:0] FUNCTION_ALWAYS   = 3'd7;

  // Stencil operations
  localparam logic [2:0] STENCIL_KEEP      = 3'd0;
  localparam logic [2:0] STENCIL_ZERO      = 3'd1;
  localparam logic [2:0] STENCIL_REPLACE   = 3'd2;
  localparam logic [2:0] STENCIL_INCR_SAT  = 3'd3;
  localparam logic [2:0] STENCIL_DECR_SAT  = 3'd4;
  localparam logic [2:0] STENCIL_INVERT    = 3'd5;
  localparam logic [2:0] STENCIL_INCR_WRAP = 3'd6;
  localparam logic [2:0] STENCIL_DECR_WRAP = 3'd7;

  // Register map, byte addresses on the register port
  localparam logic [15:0] REGISTER_IDENTITY        = 16'h0000;
  localparam logic [15:0] REGISTER_CONTROL         = 16'h0004;
  localparam logic [15:0] REGISTER_STATUS          = 16'h0008;
  localparam logic [15:0] REGISTER_CLEAR_DEPTH     = 16'h0010;
  localparam logic [15:0] REGISTER_CLEAR_STENCIL   = 16'h0014;
  localparam logic [15:0] REGISTER_TABLE_BASE_LOW  = 16'h0018;
  localparam logic [15:0] REGISTER_TABLE_BASE_HIGH = 16'h001C;
  localparam logic [15:0] REGISTER_QUAD_COUNT      = 16'h0020;
  localparam logic [15:0] REGISTER_TILE_COUNT      = 16'h0024;
  localparam logic [15:0] REGISTER_MISS_COUNT      = 16'h0028;
  localparam logic [15:0] REGISTER_FLUSH_COUNT     = 16'h002C;
  localparam logic [15:0] REGISTER_LOAD_COUNT      = 16'h0030;

  localparam logic [31:0] IDENTITY_VALUE = 32'h5A7D_0100;

endpackage
