// Flush direction. It takes the oldest retired tile, drops it when its page is
// not present or no slice is touched, and otherwise reads each touched slice
// word by word through the flush ports and the column registers into the W
// crossing, with the address of each 16-beat burst pushed as its first word is
// read, and then counts the write responses. A read is issued only against a
// free place in the W entries or one word held in the column registers,
// counting the reads still in the slices and column registers, so the W
// stream is fed as fast as the fabric takes it. The direction also translates
// the pages of granted tiles ahead of their flushes.
module spill_flush #(
  parameter int DATA_ADDRESS_BITS = 4
) (
  input  logic                       gclk,
  input  logic                       gclk_reset,
  input  logic                       invalidate,
  input  logic                       link_up,
  input  logic                       link_abort,

  // slot table
  input  logic                       head_valid,
  input  logic [1:0]                 head_slot,
  input  logic [1:0]                 head_quarter,
  input  logic [7:0]                 head_touched,
  input  logic                       head_present,
  input  logic [23:0]                head_number,
  input  logic                       head_old,
  output logic                       flush_start,
  output logic                       flush_finish,
  output logic [1:0]                 flush_finish_slot,
  input  logic [3:0]                 translate_needed,
  input  logic [43:0]                slot_tiles,
  output logic                       page_store,
  output logic [1:0]                 page_store_slot,
  output logic                       page_store_present,
  output logic [23:0]                page_store_number,
  output logic                       page_store_old,

  // translation
  output logic                       translate_valid,
  output logic [8:0]                 translate_page,
  input  logic                       translate_done,
  input  logic                       translate_present,
  input  logic [23:0]                translate_number,
  input  logic                       translate_stale,

  // slices
  output logic [7:0]                 flush_valid,
  output logic [1:0]                 flush_slot,
  output logic [5:0]                 flush_address,
  output logic                       flush_far_row,
  output logic                       flush_column_load,
  output logic [3:0]                 flush_column_choice,
  input  logic [1023:0]              flush_column_data,

  // write crossings
  output logic                       burst_valid,
  output logic [30:0]                burst_address,
  input  logic                       burst_ready,
  output logic                       data_valid,
  output logic [255:0]               data_word,
  input  logic [DATA_ADDRESS_BITS:0] data_used,
  input  logic                       response_valid,
  input  logic [1:0]                 response_code,
  output logic                       response_pop,

  output logic                       old_translation,
  output logic                       write_error,
  output logic                       flush_event
);

  localparam int DATA_DEPTH = 1 << DATA_ADDRESS_BITS;

  logic        running;
  logic [1:0]  slot;
  logic [1:0]  tile_quarter;
  logic [7:0]  touched;
  logic [23:0] number;
  logic [2:0]  slice;
  logic [5:0]  word;
  logic        reads_done;
  logic [5:0]  responses;
  logic [5:0]  bursts;
  logic        old;
  logic        start;
  logic        drop;
  logic        finish;
  logic [2:0]  first_slice;
  logic [2:0]  head_first_slice;
  logic [3:0]  head_count;
  logic [2:0]  next_slice;
  logic        next_found;

  logic        issue;
  logic        room;
  logic [3:0]  in_flight;
  logic [7:0]  read_valid;
  logic [1:0]  read_slot;
  logic [5:0]  read_address;
  logic [2:0]  read_slice;
  logic [4:1]  stage_valid;
  logic [2:0]  stage_slice [2:1];
  logic [1:0]  stage_column;
  logic        crossing_full;
  logic        held;

  logic [3:0]  events;
  logic        translating;
  logic [1:0]  translate_slot;
  logic [1:0]  needed_slot;

  // touched slices
  always_comb begin
    head_first_slice = 3'd0;
    first_slice = 3'd0;
    head_count = 4'd0;
    for (int k = 7; k >= 0; k--) begin
      if (head_touched[k]) begin
        head_first_slice = 3'(k);
      end
      if (touched[k]) begin
        first_slice = 3'(k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      head_count = head_count + 4'(head_touched[k]);
    end
  end

  always_comb begin
    next_found = 1'b0;
    next_slice = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (touched[k] && 3'(k) > slice) begin
        next_found = 1'b1;
        next_slice = 3'(k);
      end
    end
  end

  // start, drop and finish
  // A flush starts only when its first burst can enter the crossing at once,
  // so an invalidate before then still drops its translation.
  assign start = !running && head_valid && !invalidate
                 && (!head_present || head_touched == 8'd0 || (link_up && burst_ready));
  assign drop = start && (!head_present || head_touched == 8'd0);
  assign finish = running && reads_done && responses == bursts;

  assign flush_start = start;
  assign flush_finish = drop || finish;
  assign flush_finish_slot = running ? slot : head_slot;

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      running <= 1'b0;
    end else if (start && !drop) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      slot <= head_slot;
      tile_quarter <= head_quarter;
      touched <= head_touched;
      number <= head_number;
      bursts <= {head_count, 2'd0};
    end
  end

  // A flush started with a translation from before an invalidate, or running
  // when one arrives, keeps the invalidate waiting until it has finished.
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      old <= 1'b0;
    end else if (start) begin
      old <= head_old && !drop;
    end else if (finish) begin
      old <= 1'b0;
    end else if (invalidate && running) begin
      old <= 1'b1;
    end
  end

  // Touched slices are read in ascending order, 64 words each. The reads
  // start again from the first touched slice when the crossings close.
  assign room = 32'(data_used) + 32'(in_flight) + 32'(held) < DATA_DEPTH + 1;
  assign issue = running && link_up && !reads_done && room && (word[3:0] != 4'd0 || burst_ready);
  assign burst_valid = running && link_up && !reads_done && room && word[3:0] == 4'd0;
  assign burst_address = {number, tile_quarter, slice, word[5:4]};

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      reads_done <= 1'b0;
      responses <= 6'd0;
    end else if (start || link_abort) begin
      reads_done <= 1'b0;
      responses <= 6'd0;
    end else begin
      if (issue && word == 6'd63 && !next_found) begin
        reads_done <= 1'b1;
      end
      if (response_pop) begin
        responses <= responses + 6'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      slice <= head_first_slice;
      word <= 6'd0;
    end else if (link_abort) begin
      slice <= first_slice;
      word <= 6'd0;
    end else if (issue) begin
      word <= word + 6'd1;
      if (word == 6'd63) begin
        slice <= next_slice;
      end
    end
  end

  // slice reads: the word reaches the W crossing four cycles after flush_valid
  always_ff @(posedge gclk) begin
    if (gclk_reset || link_abort) begin
      read_valid <= 8'd0;
      stage_valid <= 4'd0;
    end else begin
      read_valid <= issue ? 8'd1 << slice : 8'd0;
      stage_valid <= {stage_valid[3:1], read_valid != 8'd0};
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      read_slot <= slot;
      read_address <= word;
      read_slice <= slice;
    end
    if (read_valid != 8'd0) begin
      stage_slice[1] <= read_slice;
    end
    if (stage_valid[1]) begin
      stage_slice[2] <= stage_slice[1];
    end
    if (stage_valid[2]) begin
      stage_column <= stage_slice[2][1:0];
    end
  end

  assign in_flight = 4'(read_valid != 8'd0) + 4'(stage_valid[1]) + 4'(stage_valid[2])
                     + 4'(stage_valid[3]) + 4'(stage_valid[4]);

  // Not gated by the reset: the slices' own reset copies hold them in reset
  // on the same edges as this side.
  assign flush_valid = read_valid;
  assign flush_slot = read_slot;
  assign flush_address = read_address;

  // Column c carries slice c, or slice c+4 when flush_far_row was high two
  // cycles before. The flag is high in the cycle two cycles after a far
  // slice's flush_valid, and each column registers it and then the selected
  // word, so the word is taken here four cycles after flush_valid and no path
  // goes out to the columns and back in one cycle.
  assign flush_far_row = stage_slice[2][2];

  // Each column registers whether it is chosen, with stage 3's valid as its
  // enable, and sends zeros unless it is. The word is then the OR of the
  // four columns, so no select fans out from here to all 1,024 column bits.
  assign flush_column_load = stage_valid[3];
  assign flush_column_choice = 4'd1 << stage_column;
  assign data_word = flush_column_data[255:0] | flush_column_data[511:256]
                     | flush_column_data[767:512] | flush_column_data[1023:768];

  // The column registers lengthen the round trip of a W entry, through the
  // reads and both pointer synchronizers, beyond what the crossing's entries
  // cover at one beat per fclk cycle, so the reads count one more entry. A
  // word that finds the crossing full is held until it has room. It stays in
  // its column register meanwhile, because the count then stops every read
  // and the slice keeps its flush_data until the next one.
  assign crossing_full = data_used[DATA_ADDRESS_BITS];

  always_ff @(posedge gclk) begin
    if (gclk_reset || link_abort) begin
      held <= 1'b0;
    end else begin
      held <= crossing_full && (held || stage_valid[4]);
    end
  end

  assign data_valid = held || stage_valid[4];

  // write responses
  assign response_pop = running && link_up && response_valid;
  assign write_error = response_pop && response_code != 2'b00;

  // one event per slice part written
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      events <= 4'd0;
    end else begin
      events <= events - 4'(events != 4'd0) + (finish ? 4'(bursts[5:2]) : 4'd0);
    end
  end

  assign flush_event = events != 4'd0;
  assign old_translation = old;

  // page translations of granted tiles, ahead of their flushes
  always_comb begin
    needed_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (translate_needed[i]) begin
        needed_slot = 2'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      translating <= 1'b0;
    end else if (translating) begin
      if (translate_done) begin
        translating <= 1'b0;
      end
    end else if (translate_needed != 4'd0) begin
      translating <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!translating) begin
      translate_slot <= needed_slot;
    end
  end

  assign translate_valid = translating;
  assign translate_page = slot_tiles[11*translate_slot + 2 +: 9];
  assign page_store = translate_done;
  assign page_store_slot = translate_slot;
  assign page_store_present = translate_present;
  assign page_store_number = translate_number;
  assign page_store_old = translate_stale;

endmodule
