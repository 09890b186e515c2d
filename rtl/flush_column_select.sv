// Flush data of one slice column, near or far row
module flush_column_select (
  input  logic         far_row,
  input  logic [255:0] near_data,
  input  logic [255:0] far_data,
  output logic [255:0] column_data
);

  assign column_data = far_row ? far_data : near_data;

endmodule
