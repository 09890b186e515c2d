// First interpolation stage: pixel bases and sample offsets of one word
module plane_setup (
  input  logic               gclk,
  input  logic               enable,
  input  logic               row,
  input  logic [34:0]        plane_depth,
  input  logic [31:0]        gradient_x,
  input  logic [31:0]        gradient_y,
  output logic signed [35:0] base_left,
  output logic signed [35:0] base_right,
  output logic signed [33:0] offset_03,
  output logic signed [33:0] offset_12
);

  // With a = 16*z0 + dx*(16*px + xoffset) + dy*(16*py + yoffset), a sample's
  // depth is 16 times its pixel base plus twice a signed offset: samples 0
  // and 3 take -/+(dx + 3*dy), samples 1 and 2 take +/-(3*dx - dy). We add
  // 128 to the bases here, which is the 2048 that rounds the final division
  // by 4096 to nearest.
  logic signed [35:0] depth_wide;
  logic signed [35:0] step_x;
  logic signed [35:0] step_y;
  logic signed [33:0] gradient_x_wide;
  logic signed [33:0] gradient_y_wide;

  assign depth_wide = 36'(signed'(plane_depth));
  assign step_x = 36'(signed'(gradient_x));
  assign step_y = row ? 36'(signed'(gradient_y)) : 36'sd0;
  assign gradient_x_wide = 34'(signed'(gradient_x));
  assign gradient_y_wide = 34'(signed'(gradient_y));

  always_ff @(posedge gclk) begin
    if (enable) begin
      base_left <= depth_wide + step_y + 36'sd128;
      base_right <= depth_wide + step_x + step_y + 36'sd128;
      offset_03 <= gradient_x_wide + gradient_y_wide + (gradient_y_wide <<< 1);
      offset_12 <= gradient_x_wide + (gradient_x_wide <<< 1) - gradient_y_wide;
    end
  end

endmodule
