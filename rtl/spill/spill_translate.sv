// Page translation for the flush and load directions. A direct-mapped cache
// of 64 entries sits in one 64x28 macro with its valid bits in flip-flops
// beside it, and a lookup compares the tag in the cycle after the read.
// A miss queues a page walk, which reads the 32-bit entry over the read
// channel and fills the cache, unless an invalidate has marked it stale. Each
// direction has its own request, so a miss stalls only that direction.
module spill_translate (
  input  logic         gclk,
  input  logic         gclk_reset,
  // The table base is word aligned, so its bits 1:0 are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  table_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         invalidate,
  input  logic         link_abort,

  // requests: 0 flush, 1 load
  input  logic [1:0]   request_valid,
  input  logic [17:0]  request_page,
  output logic [1:0]   response_valid,
  output logic [1:0]   response_present,
  output logic [47:0]  response_number,
  output logic [1:0]   response_stale,

  // page-table reads
  output logic         walk_valid,
  output logic [34:0]  walk_address,
  input  logic         walk_ready,
  input  logic         entry_valid,
  input  logic [255:0] entry_data,
  input  logic [1:0]   entry_response,

  output logic         stale_pending,
  output logic         miss_event,
  output logic         table_error
);

  typedef enum logic [1:0] {
    CLIENT_IDLE,
    CLIENT_PENDING,
    CLIENT_LOOKUP,
    CLIENT_WALK
  } client_t;

  client_t     client_state [2];
  logic [8:0]  client_page [2];
  logic        prefer_load;

  logic        issue;
  logic        issue_client;
  logic [8:0]  issue_page;

  logic        lookup_valid;
  logic        lookup_client;
  logic [8:0]  lookup_page;
  logic        lookup_entry_valid;
  logic        lookup_hit;
  logic        lookup_retry;
  logic        lookup_miss;
  logic        join_walk;
  logic        join_index;

  logic [63:0] cache_valid;
  logic        cache_enable;
  logic        cache_write;
  logic [5:0]  cache_address;
  logic [27:0] cache_write_data;
  logic [27:0] cache_read_data;

  logic [1:0]  walk_used;
  logic [1:0]  walk_issued;
  logic [1:0]  walk_stale;
  logic [1:0]  walk_clients [2];
  logic [8:0]  walk_page [2];
  logic [2:0]  walk_select [2];
  logic        walk_head;
  logic        walk_tail;
  logic        walk_send;
  logic        walk_send_index;
  logic [37:0] walk_entry_word;

  logic        entry_index;
  logic        fill_valid;
  logic [23:0] fill_number;
  logic        fill_bit;
  logic        fill_error;
  logic        fill_stale;
  logic        fill_present;

  logic [1:0]  answer_valid;
  logic [1:0]  answer_present;
  logic [23:0] answer_number [2];
  logic [1:0]  answer_stale;

  // lookup issue, alternating between the directions, never during a fill
  always_comb begin
    issue = 1'b0;
    issue_client = 1'b0;
    if (!fill_valid) begin
      if (client_state[1] == CLIENT_PENDING && (prefer_load || client_state[0] != CLIENT_PENDING)) begin
        issue = 1'b1;
        issue_client = 1'b1;
      end else if (client_state[0] == CLIENT_PENDING) begin
        issue = 1'b1;
        issue_client = 1'b0;
      end
    end
  end

  assign issue_page = client_page[issue_client];

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      prefer_load <= 1'b0;
    end else if (issue) begin
      prefer_load <= !issue_client;
    end
  end

  // macro port: a fill has priority over a lookup
  assign cache_enable = issue || (fill_valid && !fill_stale);
  assign cache_write = fill_valid && !fill_stale;
  assign cache_address = fill_valid ? walk_page[walk_head][5:0] : issue_page[5:0];
  assign cache_write_data = {fill_present, walk_page[walk_head][8:6], fill_number};

  sram_64x28 cache (
    .clk     (gclk),
    .ce_in   (cache_enable),
    .we_in   (cache_write),
    .addr_in (cache_address),
    .wd_in   (cache_write_data),
    .rd_out  (cache_read_data)
  );

  // Valid bits are sampled with the read, so an entry invalidated before the
  // read never hits. A lookup that meets an invalidate is repeated.
  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      lookup_client <= issue_client;
      lookup_page <= issue_page;
      lookup_entry_valid <= cache_valid[issue_page[5:0]] && !invalidate;
    end
  end

  assign lookup_retry = lookup_valid && invalidate;
  assign lookup_hit = lookup_valid && !invalidate && lookup_entry_valid
                      && cache_read_data[26:24] == lookup_page[8:6];
  assign lookup_miss = lookup_valid && !invalidate && !lookup_hit;

  // A miss joins a walk of the other direction to the same page that has not
  // met an invalidate and does not finish in this cycle.
  always_comb begin
    join_walk = 1'b0;
    join_index = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (walk_used[i] && !walk_stale[i] && walk_page[i] == lookup_page
          && !(fill_valid && walk_head == 1'(i))) begin
        join_walk = 1'b1;
        join_index = 1'(i);
      end
    end
  end

  // walk queue, two entries in issue order
  assign walk_tail = walk_used[walk_head] ? !walk_head : walk_head;

  always_comb begin
    walk_send = 1'b0;
    walk_send_index = walk_head;
    if (walk_used[walk_head] && !walk_issued[walk_head]) begin
      walk_send = 1'b1;
    end else if (walk_used[!walk_head] && !walk_issued[!walk_head]) begin
      walk_send = 1'b1;
      walk_send_index = !walk_head;
    end
  end

  assign walk_entry_word = table_base[39:2] + {29'd0, walk_page[walk_send_index]};
  assign walk_valid = walk_send;
  assign walk_address = walk_entry_word[37:3];

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      walk_used <= 2'b00;
      walk_issued <= 2'b00;
      walk_stale <= 2'b00;
      walk_head <= 1'b0;
    end else begin
      if (walk_send && walk_ready) begin
        walk_issued[walk_send_index] <= 1'b1;
      end
      if (link_abort) begin
        walk_issued <= 2'b00;
      end
      if (fill_valid) begin
        walk_used[walk_head] <= 1'b0;
        walk_head <= !walk_head;
      end
      if (lookup_miss && !join_walk) begin
        walk_used[walk_tail] <= 1'b1;
        walk_issued[walk_tail] <= 1'b0;
        walk_stale[walk_tail] <= 1'b0;
      end
      if (invalidate) begin
        walk_stale <= 2'b11;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (walk_send && walk_ready) begin
      walk_select[walk_send_index] <= walk_entry_word[2:0];
    end
    if (lookup_miss && !join_walk) begin
      walk_page[walk_tail] <= lookup_page;
      walk_clients[walk_tail] <= lookup_client ? 2'b10 : 2'b01;
    end else if (lookup_miss) begin
      walk_clients[join_index] <= walk_clients[join_index] | (lookup_client ? 2'b10 : 2'b01);
    end
  end

  // Returned entry, registered before the fill. A beat that arrives while
  // the previous walk fills belongs to the entry after the head.
  assign entry_index = fill_valid ? !walk_head : walk_head;

  always_ff @(posedge gclk) begin
    if (gclk_reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= entry_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (entry_valid) begin
      fill_number <= entry_data[32*walk_select[entry_index] + 8 +: 24];
      fill_bit <= entry_data[32*walk_select[entry_index]];
      fill_error <= entry_response != 2'b00;
    end
  end

  assign fill_stale = walk_stale[walk_head] || invalidate;
  assign fill_present = fill_bit && !fill_error;

  always_ff @(posedge gclk) begin
    if (gclk_reset || invalidate) begin
      cache_valid <= '0;
    end else if (fill_valid && !walk_stale[walk_head]) begin
      cache_valid[walk_page[walk_head][5:0]] <= 1'b1;
    end
  end

  // direction states
  for (genvar d = 0; d < 2; d++) begin : directions
    always_ff @(posedge gclk) begin
      if (gclk_reset) begin
        client_state[d] <= CLIENT_IDLE;
      end else begin
        unique case (client_state[d])
          CLIENT_IDLE: begin
            if (request_valid[d] && !answer_valid[d]) begin
              client_state[d] <= CLIENT_PENDING;
            end
          end
          CLIENT_PENDING: begin
            if (issue && issue_client == 1'(d)) begin
              client_state[d] <= CLIENT_LOOKUP;
            end
          end
          CLIENT_LOOKUP: begin
            if (lookup_retry) begin
              client_state[d] <= CLIENT_PENDING;
            end else if (lookup_hit) begin
              client_state[d] <= CLIENT_IDLE;
            end else if (lookup_miss) begin
              client_state[d] <= CLIENT_WALK;
            end
          end
          CLIENT_WALK: begin
            if (fill_valid && walk_clients[walk_head][d]) begin
              client_state[d] <= CLIENT_IDLE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge gclk) begin
      if (client_state[d] == CLIENT_IDLE) begin
        client_page[d] <= request_page[9*d +: 9];
      end
    end

    // answers, from a hit or from a finished walk
    always_ff @(posedge gclk) begin
      if (gclk_reset) begin
        answer_valid[d] <= 1'b0;
      end else begin
        answer_valid[d] <= (lookup_hit && lookup_client == 1'(d))
                           || (fill_valid && walk_clients[walk_head][d]);
      end
    end

    always_ff @(posedge gclk) begin
      if (lookup_hit && lookup_client == 1'(d)) begin
        answer_present[d] <= cache_read_data[27];
        answer_number[d] <= cache_read_data[23:0];
        answer_stale[d] <= 1'b0;
      end else if (fill_valid && walk_clients[walk_head][d]) begin
        answer_present[d] <= fill_present;
        answer_number[d] <= fill_number;
        answer_stale[d] <= fill_stale;
      end
    end

    assign response_number[24*d +: 24] = answer_number[d];
  end

  assign response_valid = answer_valid;
  assign response_present = answer_present;
  assign response_stale = answer_stale | {2{invalidate}};

  assign stale_pending = |(walk_used & walk_stale) || |(answer_valid & answer_stale);
  assign miss_event = lookup_miss && !join_walk;
  assign table_error = fill_valid && fill_error;

endmodule
