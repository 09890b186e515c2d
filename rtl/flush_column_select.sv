// Flush data of one slice column, near or far row, registered below the column
module flush_column_select (
  input  logic         gclk,
  input  logic         far_row,
  input  logic [255:0] near_data,
  input  logic [255:0] far_data,
  output logic [255:0] column_data
);

  logic far_row_copy;

  // The select comes one cycle ahead of the word and is registered here, so
  // neither the select nor the word crosses the strip twice in one cycle.
  always_ff @(posedge gclk) begin
    far_row_copy <= far_row;
  end

  always_ff @(posedge gclk) begin
    column_data <= far_row_copy ? far_data : near_data;
  end

endmodule
