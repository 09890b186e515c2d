// Second interpolation stage of one sample lane: depth, rounded and clamped
module sample_interpolator #(
  parameter int LANE  = 0,
  parameter int LANES = 8
) (
  input  logic               gclk,
  input  logic               enable,
  input  logic               pass,
  input  logic signed [35:0] base_left,
  input  logic signed [35:0] base_right,
  input  logic signed [33:0] offset_03,
  input  logic signed [33:0] offset_12,
  output logic [23:0]        depth
);

  // Samples of the lane in its two passes, repeating the first where the
  // second would lie past sample 7
  localparam int FIRST_SAMPLE = LANE;
  localparam int SECOND_SAMPLE = (LANES + LANE < 8) ? LANES + LANE : LANE;

  localparam bit FIRST_RIGHT = FIRST_SAMPLE >= 4;
  localparam bit SECOND_RIGHT = SECOND_SAMPLE >= 4;
  localparam int FIRST_INDEX = FIRST_SAMPLE % 4;
  localparam int SECOND_INDEX = SECOND_SAMPLE % 4;
  localparam bit FIRST_NEGATIVE = FIRST_INDEX == 0 || FIRST_INDEX == 2;
  localparam bit SECOND_NEGATIVE = SECOND_INDEX == 0 || SECOND_INDEX == 2;
  localparam bit FIRST_DIAGONAL = FIRST_INDEX == 0 || FIRST_INDEX == 3;
  localparam bit SECOND_DIAGONAL = SECOND_INDEX == 0 || SECOND_INDEX == 3;

  // Base and offset of the sample in this pass
  logic               right;
  logic               diagonal;
  logic signed [35:0] base;
  logic signed [33:0] offset;
  logic signed [39:0] scaled_base;
  logic signed [39:0] scaled_offset;
  logic signed [39:0] sum;

  assign right = pass ? SECOND_RIGHT : FIRST_RIGHT;
  assign diagonal = pass ? SECOND_DIAGONAL : FIRST_DIAGONAL;
  assign base = right ? base_right : base_left;
  assign offset = diagonal ? offset_03 : offset_12;
  assign scaled_base = {base, 4'b0000};
  assign scaled_offset = 40'(signed'({offset, 1'b0}));

  // Lanes whose sign never changes get a plain adder or subtractor
  if (FIRST_NEGATIVE == SECOND_NEGATIVE) begin : fixed_sign
    if (FIRST_NEGATIVE) begin : subtract
      assign sum = scaled_base - scaled_offset;
    end else begin : add
      assign sum = scaled_base + scaled_offset;
    end
  end else begin : switched_sign
    logic negative;

    assign negative = pass ? SECOND_NEGATIVE : FIRST_NEGATIVE;
    assign sum = scaled_base + (scaled_offset ^ {40{negative}}) + 40'(negative);
  end

  // Clamp to the 24-bit depth range after the division by 4096
  logic [23:0] clamped;

  always_comb begin
    if (sum[39]) begin
      clamped = 24'd0;
    end else if (|sum[38:36]) begin
      clamped = 24'hFF_FFFF;
    end else begin
      clamped = sum[35:12];
    end
  end

  always_ff @(posedge gclk) begin
    if (enable) begin
      depth <= clamped;
    end
  end

endmodule
