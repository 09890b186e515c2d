// L2 and AXI fabric on fclk, with the protocol checks of the unit's master
module depth_fabric (
  input  logic         fclk,
  input  logic         reset_n,
  input  logic         unit_in_reset,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp
);
  import depth_tb_pkg::*;

  longint cycle = 0;
  read_burst reads[$];
  write_burst writes[$];
  write_burst responses[$];
  logic [255:0] early_data[$];
  logic [31:0] early_strobe[$];
  logic early_last[$];
  int next_read_offset[longint unsigned];
  int next_write_offset[longint unsigned];
  bit may_restart[longint unsigned];
  int addresses_taken = 0;
  int data_bursts_started = 0;
  int data_beat = 0;

  // master outputs at the previous edge, for the stability checks
  bit checked = 0;
  bit previous_unit_in_reset = 1;
  logic previous_arvalid = 0;
  logic previous_arready = 0;
  logic [39:0] previous_araddr = '0;
  logic [7:0] previous_arlen = '0;
  logic previous_awvalid = 0;
  logic previous_awready = 0;
  logic [39:0] previous_awaddr = '0;
  logic previous_wvalid = 0;
  logic previous_wready = 0;
  logic [255:0] previous_wdata = '0;
  logic [31:0] previous_wstrb = '0;
  logic previous_wlast = 0;

  initial begin
    axi_arready = 1'b1;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = '0;
  end

  function automatic void accept_read();
    read_burst burst;
    longint unsigned address;
    burst = new();
    address = longint'(axi_araddr);
    burst.address = address;
    burst.beats = int'(axi_arlen) + 1;
    burst.served = 0;
    burst.due = cycle + fabric.read_latency;
    burst.table_walk = (axi_arlen == 8'd0);
    fabric.ar_handshakes++;
    fabric.last_access_time[address >> 16] = $realtime;
    if (axi_araddr[4:0] != 5'd0) mismatch($sformatf("AXI read address %010h is not 32-byte aligned", axi_araddr));
    if (axi_arlen == 8'd15) begin
      longint unsigned region;
      int offset;
      if ((address & 2047) + 512 > 2048) mismatch($sformatf("AXI read burst at %010h crosses 2 KiB", axi_araddr));
      region = address >> 14;
      offset = int'(address & 16383);
      if (!next_read_offset.exists(region)) next_read_offset[region] = 0;
      if (offset != next_read_offset[region])
        mismatch($sformatf("tile load read at %010h out of order: expected offset %0h in the tile, got %0h",
                           axi_araddr, next_read_offset[region], offset));
      next_read_offset[region] = (offset + 512) % 16384;
      if (!fabric.load_bursts.exists(region)) fabric.load_bursts[region] = 0;
      if (offset == 0) fabric.load_start_cycles[region].push_back(core_cycle);
      fabric.load_bursts[region]++;
      fabric.load_bursts_since_reset++;
    end else if (axi_arlen == 8'd0) begin
      longint unsigned first;
      first = longint'(fabric.table_base) & ~64'd31;
      if (address < first || address >= longint'(fabric.table_base) + 2048)
        mismatch($sformatf("single-beat read at %010h lies outside the page table at %010h", axi_araddr, fabric.table_base));
      fabric.table_reads++;
      fabric.table_reads_since_reset++;
      if (!fabric.table_reads_at.exists(address >> 5)) fabric.table_reads_at[address >> 5] = 0;
      fabric.table_reads_at[address >> 5]++;
    end else begin
      mismatch($sformatf("AXI read with arlen %0d at %010h", axi_arlen, axi_araddr));
    end
    for (int b = 0; b < burst.beats; b++) begin
      longint unsigned key;
      key = (address >> 5) + longint'(b);
      burst.data[b] = fabric_memory.read(key);
      burst.error[b] = 0;
      if (burst.table_walk && fabric.table_error.exists(key)) begin
        burst.error[b] = 1;
        burst.data[b] = '1;
      end else if (!burst.table_walk && fabric.read_error.exists(key)) begin
        burst.error[b] = 1;
        burst.data[b] = burst.data[b] ^ ERROR_PATTERN;
      end
    end
    reads.push_back(burst);
    if (reads.size() > 6) mismatch($sformatf("%0d read bursts outstanding, more than six", reads.size()));
  endfunction

  function automatic void write_beat(write_burst burst, logic [255:0] data, logic [31:0] strobe, logic last);
    longint unsigned key;
    key = (burst.address >> 5) + longint'(burst.beats);
    if (strobe != '1 && !(strobe == '0 && fabric.zero_strobe_allowed))
      mismatch($sformatf("write beat %0d at %010h has strobe %08h", burst.beats, burst.address, strobe));
    fabric_memory.write(key, data, strobe);
    burst.beats++;
    if (!fabric.write_beats.exists(burst.address >> 11)) fabric.write_beats[burst.address >> 11] = 0;
    fabric.write_beats[burst.address >> 11]++;
    if (last != (burst.beats == 16))
      mismatch($sformatf("wlast %0d on beat %0d of the burst at %010h", last, burst.beats, burst.address));
    if (burst.beats == 16) begin
      burst.due = cycle + fabric.response_latency + (fabric.bvalid_extra > 0 ? fabric_random.below(fabric.bvalid_extra) : 0);
      void'(writes.pop_front());
      responses.push_back(burst);
    end
  endfunction

  function automatic void accept_address();
    write_burst burst;
    longint unsigned address;
    longint unsigned region;
    int offset;
    address = longint'(axi_awaddr);
    fabric.aw_handshakes++;
    fabric.last_access_time[address >> 16] = $realtime;
    if (axi_awaddr[4:0] != 5'd0) mismatch($sformatf("AXI write address %010h is not 32-byte aligned", axi_awaddr));
    if ((address & 2047) + 512 > 2048) mismatch($sformatf("AXI write burst at %010h crosses 2 KiB", axi_awaddr));
    region = address >> 11;
    offset = int'(address & 2047);
    if (!next_write_offset.exists(region)) next_write_offset[region] = 0;
    if (offset == 0 && may_restart.exists(region)) begin
      may_restart.delete(region);
      next_write_offset[region] = 0;
    end
    if (offset != next_write_offset[region])
      mismatch($sformatf("flush write at %010h out of order: expected offset %0h in the slice part, got %0h",
                         axi_awaddr, next_write_offset[region], offset));
    next_write_offset[region] = (offset + 512) % 2048;
    if (!fabric.write_bursts.exists(region)) fabric.write_bursts[region] = 0;
    fabric.write_bursts[region]++;
    fabric.write_bursts_since_reset++;
    fabric.write_start_cycles[region].push_back(core_cycle);
    burst = new();
    burst.address = address;
    burst.beats = 0;
    burst.error = fabric.write_error.exists(address >> 5);
    writes.push_back(burst);
    while (early_data.size() > 0 && writes.size() > 0) begin
      write_burst head;
      head = writes[0];
      write_beat(head, early_data.pop_front(), early_strobe.pop_front(), early_last.pop_front());
    end
  endfunction

  function automatic void abandon();
    reads.delete();
    writes.delete();
    responses.delete();
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    next_read_offset.delete();
    next_write_offset.delete();
    may_restart.delete();
    addresses_taken = 0;
    data_bursts_started = 0;
    data_beat = 0;
  endfunction

  // After a gclk reset, bursts already started may still finish, and any
  // transfer may then start again from its first burst.
  function automatic void forget_order();
    next_read_offset.delete();
    foreach (next_write_offset[region]) if (next_write_offset[region] != 0) may_restart[region] = 1;
  endfunction

  always @(posedge fclk) begin
    bit exempt;
    bit r_held;
    bit b_held;
    cycle++;
    exempt = !reset_n || unit_in_reset || previous_unit_in_reset || !checked;

    // tied write length
    if (!unit_in_reset && axi_awlen !== 8'd15) mismatch($sformatf("axi_awlen is %0d, not 15", axi_awlen));

    // a burst's first wvalid never comes before its awvalid
    if (!exempt && axi_wvalid && data_beat == 0 && addresses_taken + (axi_awvalid ? 1 : 0) <= data_bursts_started)
      mismatch("axi_wvalid raised for a burst whose axi_awvalid has not been raised");

    // master holds valid and payload until ready
    if (!exempt) begin
      if (previous_arvalid && !previous_arready
          && (!axi_arvalid || axi_araddr !== previous_araddr || axi_arlen !== previous_arlen))
        mismatch("AXI AR request changed or withdrawn before arready");
      if (previous_awvalid && !previous_awready && (!axi_awvalid || axi_awaddr !== previous_awaddr))
        mismatch("AXI AW request changed or withdrawn before awready");
      if (previous_wvalid && !previous_wready
          && (!axi_wvalid || axi_wdata !== previous_wdata || axi_wstrb !== previous_wstrb || axi_wlast !== previous_wlast))
        mismatch("AXI W beat changed or withdrawn before wready");
    end

    if (!reset_n) begin
      abandon();
      axi_arready <= 1'b1;
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      // read data
      r_held = axi_rvalid && !axi_rready;
      if (axi_rvalid && axi_rready && reads.size() > 0) begin
        read_burst head;
        head = reads[0];
        fabric.last_read_beat_time = $realtime;
        if (head.error[head.served]) begin
          if (head.table_walk) begin
            model.status_table_error = 1;
            fabric.table_error_seen = 1;
          end else begin
            model.status_read_error = 1;
            fabric.read_error_seen = 1;
          end
        end
        head.served++;
        if (head.served == head.beats) begin
          if (!head.table_walk && (head.address & 16383) == 16384 - 512) begin
            fabric.load_end_cycle[head.address >> 14] = core_cycle;
            if (!fabric.loads_done.exists(head.address >> 14)) fabric.loads_done[head.address >> 14] = 0;
            fabric.loads_done[head.address >> 14]++;
          end
          void'(reads.pop_front());
        end
      end

      // write response
      b_held = axi_bvalid && !axi_bready;
      if (axi_bvalid && axi_bready && responses.size() > 0) begin
        write_burst done;
        longint unsigned region;
        done = responses.pop_front();
        region = done.address >> 11;
        if (!fabric.write_responses.exists(region)) fabric.write_responses[region] = 0;
        fabric.write_responses[region]++;
        fabric.last_response_cycle[region] = core_cycle;
        fabric.response_cycles[region].push_back(core_cycle);
        if (done.error) begin
          model.status_write_error = 1;
          fabric.write_error_seen = 1;
        end
      end

      // requests
      if (axi_arvalid && axi_arready) accept_read();
      if (axi_awvalid && axi_awready) begin
        accept_address();
        addresses_taken++;
      end
      if (axi_wvalid && axi_wready) begin
        if (data_beat == 0) data_bursts_started++;
        data_beat = axi_wlast ? 0 : data_beat + 1;
        if (writes.size() > 0) begin
          write_burst head;
          head = writes[0];
          write_beat(head, axi_wdata, axi_wstrb, axi_wlast);
        end else begin
          early_data.push_back(axi_wdata);
          early_strobe.push_back(axi_wstrb);
          early_last.push_back(axi_wlast);
          if (early_data.size() > 16) mismatch("write data runs more than one burst ahead of its address");
        end
      end

      // next outputs
      axi_arready <= fabric_random.chance(fabric.arready_percent);
      axi_awready <= fabric_random.chance(fabric.awready_percent);
      axi_wready <= fabric_random.chance(fabric.wready_percent);

      if (!r_held) begin
        bit send;
        send = 0;
        if (reads.size() > 0) begin
          read_burst head;
          head = reads[0];
          send = (cycle + 1 >= head.due) && !(head.table_walk && fabric.hold_table_reads)
                 && !(!head.table_walk && fabric.hold_load_reads)
                 && fabric_random.chance(fabric.rvalid_percent);
          if (send) begin
            axi_rdata <= head.data[head.served];
            axi_rresp <= head.error[head.served] ? 2'b10 : 2'b00;
            axi_rlast <= (head.served == head.beats - 1);
          end
        end
        axi_rvalid <= send;
      end

      if (!b_held) begin
        bit send;
        send = 0;
        if (responses.size() > 0) begin
          send = (cycle + 1 >= responses[0].due) && fabric_random.chance(fabric.bvalid_percent);
          if (send) axi_bresp <= responses[0].error ? 2'b10 : 2'b00;
        end
        axi_bvalid <= send;
      end
    end

    // bookkeeping for the bench
    fabric.read_queue = reads.size();
    fabric.write_queue = writes.size() + responses.size() + early_data.size();
    fabric.table_read_held = 0;
    foreach (reads[i]) if (reads[i].table_walk && fabric.hold_table_reads) fabric.table_read_held++;
    fabric.load_read_held = 0;
    foreach (reads[i]) if (!reads[i].table_walk && fabric.hold_load_reads) fabric.load_read_held++;
    fabric.table_reads_outstanding = 0;
    foreach (reads[i]) if (reads[i].table_walk) fabric.table_reads_outstanding++;

    checked = 1;
    previous_unit_in_reset = unit_in_reset;
    previous_arvalid = axi_arvalid;
    previous_arready = axi_arready;
    previous_araddr = axi_araddr;
    previous_arlen = axi_arlen;
    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
    previous_awaddr = axi_awaddr;
    previous_wvalid = axi_wvalid;
    previous_wready = axi_wready;
    previous_wdata = axi_wdata;
    previous_wstrb = axi_wstrb;
    previous_wlast = axi_wlast;
  end

endmodule
