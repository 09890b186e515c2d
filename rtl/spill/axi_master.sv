// AXI4 master on fclk behind the five crossings. It expands a load descriptor
// into 32 read bursts, issues page-table reads between them with walks first,
// keeps up to six reads outstanding and tags each read beat with its kind in
// issue order. When the gclk side closes the crossings it drains the fabric:
// started write bursts finish with zero strobes and every response is taken
// and discarded before the crossings may reopen.
module axi_master #(
  parameter int BEAT_ADDRESS_BITS = 3,
  parameter int RESPONSE_ADDRESS_BITS = 2
) (
  input  logic                           fclk,
  input  logic                           fclk_reset,
  input  logic                           link_open,
  output logic                           drain,

  // read requests: {walk, address[39:5]}
  input  logic                           request_valid,
  input  logic [35:0]                    request_data,
  output logic                           request_pop,

  // read beats: {walk, response, data}
  output logic                           beat_push,
  output logic [258:0]                   beat_data,
  input  logic [BEAT_ADDRESS_BITS:0]     beat_used,

  // write bursts: address[39:9], then 16 beats each
  input  logic                           burst_valid,
  input  logic [30:0]                    burst_address,
  output logic                           burst_pop,
  input  logic                           data_valid,
  input  logic [255:0]                   data_word,
  output logic                           data_pop,

  // write responses
  output logic                           response_push,
  output logic [1:0]                     response_data,
  input  logic [RESPONSE_ADDRESS_BITS:0] response_used,

  // AXI
  output logic                           axi_arvalid,
  input  logic                           axi_arready,
  output logic [39:0]                    axi_araddr,
  output logic [7:0]                     axi_arlen,
  input  logic                           axi_rvalid,
  output logic                           axi_rready,
  input  logic [255:0]                   axi_rdata,
  input  logic [1:0]                     axi_rresp,
  input  logic                           axi_rlast,
  output logic                           axi_awvalid,
  input  logic                           axi_awready,
  output logic [39:0]                    axi_awaddr,
  output logic                           axi_wvalid,
  input  logic                           axi_wready,
  output logic [255:0]                   axi_wdata,
  output logic [31:0]                    axi_wstrb,
  output logic                           axi_wlast,
  input  logic                           axi_bvalid,
  output logic                           axi_bready,
  input  logic [1:0]                     axi_bresp
);

  localparam int BEAT_DEPTH = 1 << BEAT_ADDRESS_BITS;
  localparam int RESPONSE_DEPTH = 1 << RESPONSE_ADDRESS_BITS;
  localparam logic [2:0] READS_ALLOWED = 3'd6;
  localparam logic [3:0] WRITES_ALLOWED = 4'd15;

  typedef enum logic [1:0] {
    MODE_WAIT,
    MODE_RUN,
    MODE_DRAIN
  } mode_t;

  mode_t        mode;
  logic         run;

  logic         read_address_valid;
  logic         read_address_burst;
  logic [39:0]  read_address;
  logic         read_address_free;
  logic         issue_walk;
  logic         issue_burst;
  logic         take_load;
  logic         load_active;
  logic [25:0]  load_base;
  logic [4:0]   load_burst;
  logic [2:0]   reads_outstanding;
  logic         read_handshake;
  logic         read_done;

  logic [7:0]   kinds;
  logic [2:0]   kind_write;
  logic [2:0]   kind_read;

  logic         read_ready;

  logic         write_address_valid;
  logic [39:0]  write_address;
  logic         issue_write;
  logic [3:0]   writes_outstanding;
  logic [1:0]   bursts_owed;
  logic         write_valid;
  logic         write_strobe;
  logic         write_last;
  logic [255:0] write_word;
  logic [3:0]   write_beat;
  logic         write_free;
  logic         load_data_beat;
  logic         load_zero_beat;
  logic         burst_end;

  logic         response_ready;
  logic         response_handshake;

  // mode
  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      mode <= MODE_WAIT;
    end else begin
      unique case (mode)
        MODE_WAIT: begin
          if (link_open) begin
            mode <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (!link_open) begin
            mode <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (reads_outstanding == 3'd0 && writes_outstanding == 4'd0) begin
            mode <= MODE_WAIT;
          end
        end
        default: begin
          mode <= MODE_WAIT;
        end
      endcase
    end
  end

  assign run = mode == MODE_RUN;
  assign drain = mode == MODE_DRAIN;

  // read address issue, walks ahead of load bursts
  assign read_address_free = !read_address_valid || axi_arready;
  assign issue_walk = run && read_address_free && reads_outstanding < READS_ALLOWED
                      && request_valid && request_data[35];
  assign issue_burst = run && read_address_free && reads_outstanding < READS_ALLOWED
                       && load_active && !issue_walk;
  assign take_load = run && request_valid && !request_data[35] && !load_active;
  assign request_pop = issue_walk || take_load;

  always_ff @(posedge fclk) begin
    if (fclk_reset || !run) begin
      load_active <= 1'b0;
    end else if (take_load) begin
      load_active <= 1'b1;
    end else if (issue_burst && load_burst == 5'd31) begin
      load_active <= 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (take_load) begin
      load_base <= request_data[34:9];
      load_burst <= 5'd0;
    end else if (issue_burst) begin
      load_burst <= load_burst + 5'd1;
    end
  end

  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      read_address_valid <= 1'b0;
    end else if (issue_walk || issue_burst) begin
      read_address_valid <= 1'b1;
    end else if (axi_arready) begin
      read_address_valid <= 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (issue_walk) begin
      read_address <= {request_data[34:0], 5'd0};
      read_address_burst <= 1'b0;
    end else if (issue_burst) begin
      read_address <= {load_base, load_burst, 9'd0};
      read_address_burst <= 1'b1;
    end
  end

  // outstanding reads, counted from issue to the last beat
  assign read_handshake = axi_rvalid && axi_rready;
  assign read_done = read_handshake && axi_rlast;

  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      reads_outstanding <= 3'd0;
    end else begin
      reads_outstanding <= reads_outstanding + 3'(issue_walk || issue_burst) - 3'(read_done);
    end
  end

  // kinds of outstanding reads in issue order
  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      kind_write <= 3'd0;
      kind_read <= 3'd0;
    end else begin
      if (issue_walk || issue_burst) begin
        kind_write <= kind_write + 3'd1;
      end
      if (read_done) begin
        kind_read <= kind_read + 3'd1;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (issue_walk || issue_burst) begin
      kinds[kind_write] <= issue_walk;
    end
  end

  // Read beats go straight into the crossing's entries, and are discarded
  // while draining. The ready output is registered, so it is raised only
  // when the entry for a beat in the next cycle is certain to be free.
  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      read_ready <= 1'b0;
    end else if (drain) begin
      read_ready <= 1'b1;
    end else if (run) begin
      read_ready <= 32'(beat_used) + 32'(read_ready) + 1 <= BEAT_DEPTH;
    end else begin
      read_ready <= 1'b0;
    end
  end

  assign beat_push = read_handshake && run;
  assign beat_data = {kinds[kind_read], axi_rresp, axi_rdata};

  // write address issue, at most two bursts ahead of their data
  assign issue_write = run && (!write_address_valid || axi_awready) && burst_valid
                       && bursts_owed != 2'd2 && writes_outstanding < WRITES_ALLOWED;
  assign burst_pop = issue_write;

  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      write_address_valid <= 1'b0;
    end else if (issue_write) begin
      write_address_valid <= 1'b1;
    end else if (axi_awready) begin
      write_address_valid <= 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (issue_write) begin
      write_address <= {burst_address, 9'd0};
    end
  end

  // write data: crossing data while running, zero strobes while draining
  assign write_free = !write_valid || axi_wready;
  assign load_data_beat = run && write_free && bursts_owed != 2'd0 && data_valid;
  assign load_zero_beat = drain && write_free && bursts_owed != 2'd0;
  assign burst_end = (load_data_beat || load_zero_beat) && write_beat == 4'd15;
  assign data_pop = load_data_beat;

  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      write_valid <= 1'b0;
      write_beat <= 4'd0;
      bursts_owed <= 2'd0;
    end else begin
      if (load_data_beat || load_zero_beat) begin
        write_valid <= 1'b1;
        write_beat <= write_beat + 4'd1;
      end else if (axi_wready) begin
        write_valid <= 1'b0;
      end
      bursts_owed <= bursts_owed + 2'(issue_write) - 2'(burst_end);
    end
  end

  always_ff @(posedge fclk) begin
    if (load_data_beat || load_zero_beat) begin
      write_strobe <= load_data_beat;
      write_last <= write_beat == 4'd15;
    end
    if (load_data_beat) begin
      write_word <= data_word;
    end
  end

  // write responses
  assign response_handshake = axi_bvalid && axi_bready;

  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      writes_outstanding <= 4'd0;
    end else begin
      writes_outstanding <= writes_outstanding + 4'(issue_write) - 4'(response_handshake);
    end
  end

  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      response_ready <= 1'b0;
    end else if (drain) begin
      response_ready <= 1'b1;
    end else if (run) begin
      response_ready <= 32'(response_used) + 32'(response_ready) + 1 <= RESPONSE_DEPTH;
    end else begin
      response_ready <= 1'b0;
    end
  end

  assign response_push = response_handshake && run;
  assign response_data = axi_bresp;

  // ports, closed while fclk is in reset
  assign axi_arvalid = read_address_valid && !fclk_reset;
  assign axi_araddr = read_address;
  assign axi_arlen = {4'd0, {4{read_address_burst}}};
  assign axi_rready = read_ready && !fclk_reset;
  assign axi_awvalid = write_address_valid && !fclk_reset;
  assign axi_awaddr = write_address;
  assign axi_wvalid = write_valid && !fclk_reset;
  assign axi_wdata = write_word;
  assign axi_wstrb = {32{write_strobe}};
  assign axi_wlast = write_last;
  assign axi_bready = response_ready && !fclk_reset;

endmodule
