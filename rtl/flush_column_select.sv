// Flush data of one slice column, near or far row, registered below the column
module flush_column_select (
  input  logic         gclk,
  input  logic         far_row,
  input  logic         choice_load,
  input  logic         choice,
  input  logic [255:0] near_data,
  input  logic [255:0] far_data,
  output logic [255:0] column_data
);

  logic         far_row_copy;
  logic         chosen;
  logic [255:0] column_word;

  // The row select comes a cycle ahead of the word, and the column choice
  // with the word. Both are registered here, so no select crosses the strip
  // in the cycle in which it is used.
  // Both processes are kept, so that even a flattened synthesis cannot merge
  // the four columns' flops into one at the centre.
  (* keep *) always_ff @(posedge gclk) begin
    far_row_copy <= far_row;
  end

  (* keep *) always_ff @(posedge gclk) begin
    if (choice_load) begin
      chosen <= choice;
    end
  end

  always_ff @(posedge gclk) begin
    column_word <= far_row_copy ? far_data : near_data;
  end

  // A column that is not chosen sends zeros, and the spill engine ORs the four
  assign column_data = chosen ? column_word : 256'd0;

endmodule
