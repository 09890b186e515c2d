// Reference model, L2 memory and fabric bookkeeping of the depth_unit testbench
package depth_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Commands and registers
  localparam logic [1:0] COMMAND_QUAD       = 2'd0;
  localparam logic [1:0] COMMAND_TILE_START = 2'd1;
  localparam logic [1:0] COMMAND_TILE_END   = 2'd2;
  localparam logic [1:0] COMMAND_STATE      = 2'd3;

  localparam logic [15:0] ADDRESS_IDENTITY        = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL         = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0008;
  localparam logic [15:0] ADDRESS_CLEAR_DEPTH     = 16'h0010;
  localparam logic [15:0] ADDRESS_CLEAR_STENCIL   = 16'h0014;
  localparam logic [15:0] ADDRESS_TABLE_BASE_LOW  = 16'h0018;
  localparam logic [15:0] ADDRESS_TABLE_BASE_HIGH = 16'h001C;
  localparam logic [15:0] ADDRESS_QUAD_COUNT      = 16'h0020;
  localparam logic [15:0] ADDRESS_TILE_COUNT      = 16'h0024;
  localparam logic [15:0] ADDRESS_MISS_COUNT      = 16'h0028;
  localparam logic [15:0] ADDRESS_FLUSH_COUNT     = 16'h002C;
  localparam logic [15:0] ADDRESS_LOAD_COUNT      = 16'h0030;

  localparam logic [31:0] IDENTITY_VALUE = 32'h5A7D_0100;

  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_TABLE_ERROR    = 1;
  localparam int STATUS_READ_ERROR     = 2;
  localparam int STATUS_WRITE_ERROR    = 3;
  localparam int STATUS_SEQUENCE_ERROR = 4;

  localparam logic [2:0] NEVER    = 3'd0;
  localparam logic [2:0] LESS     = 3'd1;
  localparam logic [2:0] EQUAL    = 3'd2;
  localparam logic [2:0] LEQUAL   = 3'd3;
  localparam logic [2:0] GREATER  = 3'd4;
  localparam logic [2:0] NOTEQUAL = 3'd5;
  localparam logic [2:0] GEQUAL   = 3'd6;
  localparam logic [2:0] ALWAYS   = 3'd7;

  localparam logic [2:0] KEEP      = 3'd0;
  localparam logic [2:0] ZERO      = 3'd1;
  localparam logic [2:0] REPLACE   = 3'd2;
  localparam logic [2:0] INCR_SAT  = 3'd3;
  localparam logic [2:0] DECR_SAT  = 3'd4;
  localparam logic [2:0] INVERT    = 3'd5;
  localparam logic [2:0] INCR_WRAP = 3'd6;
  localparam logic [2:0] DECR_WRAP = 3'd7;

  localparam logic [23:0] RESET_CLEAR_DEPTH = 24'hFFFFFF;

  // Data pattern that the fabric returns with a read error response
  localparam logic [255:0] ERROR_PATTERN = {8{32'h0F0F_5A5A}};

  typedef struct {
    logic [1:0]  command;
    logic [3:0]  x;
    logic [3:0]  y;
    logic [15:0] coverage;
    logic [34:0] depth;
    logic [31:0] depth_dx;
    logic [31:0] depth_dy;
    logic [7:0]  reference;
    logic [15:0] tag;
  } quad_command_t;

  // Reporting
  int errors = 0;
  int reported = 0;
  longint core_cycle = 0;

  function automatic void mismatch(string text);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("MISMATCH at %0.3f ns (gclk cycle %0d): %s", $realtime, core_cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE at %0.3f ns (gclk cycle %0d): %s", $realtime, core_cycle, text);
  endfunction

  // Deterministic generator, independent of the simulator's own seeding
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      if (n <= 0) return 0;
      return int'(next() % longint'(n));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[31:0];
    endfunction
  endclass

  function automatic logic [31:0] mix32(longint unsigned value);
    longint unsigned x;
    x = value * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  // Tile geometry
  function automatic int slice_of(int x, int y);
    logic [3:0] qx;
    logic [3:0] qy;
    logic [2:0] k;
    qx = x[3:0];
    qy = y[3:0];
    k = {qy[0] ^ qx[2], qx[1:0] ^ qy[2:1]};
    return int'(k);
  endfunction

  function automatic int word_of(int x, int y, int py);
    logic [3:0] qx;
    logic [3:0] qy;
    logic [5:0] w;
    qx = x[3:0];
    qy = y[3:0];
    w = {qy[3:1], qx[3:2], py[0]};
    return int'(w);
  endfunction

  // Index of a sample in a tile image, which is its byte offset over four
  function automatic int sample_index(int x, int y, int px, int py, int s);
    return 512 * slice_of(x, y) + 8 * word_of(x, y, py) + 4 * px + s;
  endfunction

  function automatic int x_offset(int s);
    case (s)
      0: return -2;
      1: return 6;
      2: return -6;
      default: return 2;
    endcase
  endfunction

  function automatic int y_offset(int s);
    case (s)
      0: return -6;
      1: return -2;
      2: return 2;
      default: return 6;
    endcase
  endfunction

  function automatic logic [23:0] sample_depth(logic [34:0] z0, logic [31:0] dx, logic [31:0] dy,
                                               int px, int py, int s);
    longint a;
    longint z;
    a = 16 * longint'($signed(z0))
      + longint'($signed(dx)) * longint'(16 * px + x_offset(s))
      + longint'($signed(dy)) * longint'(16 * py + y_offset(s));
    z = (a + 2048) >>> 12;
    if (z < 0) z = 0;
    if (z > 64'sd16777215) z = 16777215;
    return z[23:0];
  endfunction

  function automatic bit compare(logic [2:0] code, int unsigned value, int unsigned stored);
    case (code)
      NEVER:    return 1'b0;
      LESS:     return value < stored;
      EQUAL:    return value == stored;
      LEQUAL:   return value <= stored;
      GREATER:  return value > stored;
      NOTEQUAL: return value != stored;
      GEQUAL:   return value >= stored;
      default:  return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_operation(logic [2:0] code, logic [7:0] stored, logic [7:0] reference);
    case (code)
      KEEP:      return stored;
      ZERO:      return 8'd0;
      REPLACE:   return reference;
      INCR_SAT:  return (stored == 8'hFF) ? 8'hFF : stored + 8'd1;
      DECR_SAT:  return (stored == 8'h00) ? 8'h00 : stored - 8'd1;
      INVERT:    return ~stored;
      INCR_WRAP: return stored + 8'd1;
      default:   return stored - 8'd1;
    endcase
  endfunction

  function automatic string function_name(logic [2:0] code);
    case (code)
      NEVER: return "NEVER";
      LESS: return "LESS";
      EQUAL: return "EQUAL";
      LEQUAL: return "LEQUAL";
      GREATER: return "GREATER";
      NOTEQUAL: return "NOTEQUAL";
      GEQUAL: return "GEQUAL";
      default: return "ALWAYS";
    endcase
  endfunction

  // Known answers for the model's own arithmetic, worked by hand
  function automatic void model_self_check();
    int expected_corner[4] = '{0, 1500, 500, 2000};
    for (int s = 0; s < 4; s++) begin
      if (sample_depth(-35'sd768000, 32'sd512000, 32'sd512000, 1, 1, s) != 24'(expected_corner[s]))
        mismatch($sformatf("model: lower-right pixel sample %0d of the plane through depth 1000", s));
      if (sample_depth(-35'sd768000, 32'sd512000, 32'sd512000, 0, 0, s) != 0)
        mismatch($sformatf("model: top-left pixel sample %0d not clamped to 0", s));
    end
    if (sample_depth(35'd128, 0, 0, 0, 0, 0) != 1) mismatch("model: half rounds up");
    if (sample_depth(35'd127, 0, 0, 0, 0, 0) != 0) mismatch("model: below half rounds down");
    if (sample_depth(-35'sd129, 0, 0, 0, 0, 0) != 0) mismatch("model: negative depth clamps to 0");
    if (sample_depth(35'h3_FFFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 1, 1, 3) != 24'hFF_FFFF) mismatch("model: clamp at the top");
    if (sample_depth(35'h1234_5680, 32'd8, -32'sd8, 1, 0, 1) != 24'h12_3457) mismatch("model: fractional gradients");
    for (int y = 0; y < 16; y++) begin
      for (int x0 = 0; x0 < 9; x0++) begin
        bit [7:0] row;
        bit [7:0] column;
        row = '0;
        column = '0;
        for (int i = 0; i < 8; i++) begin
          row[slice_of(x0 + i, y)] = 1'b1;
          column[slice_of(y, x0 + i)] = 1'b1;
        end
        if (row != 8'hFF || column != 8'hFF) mismatch("model: eight quads of a row or column miss a slice");
      end
    end
    if (sample_index(15, 15, 1, 1, 3) != (2048 * slice_of(15, 15) + 32 * 63 + 16 + 12) / 4) mismatch("model: sample address");
    if (stencil_operation(INCR_SAT, 8'hFF, 0) != 8'hFF || stencil_operation(INCR_WRAP, 8'hFF, 0) != 8'h00
        || stencil_operation(DECR_SAT, 8'h00, 0) != 8'h00 || stencil_operation(DECR_WRAP, 8'h00, 0) != 8'hFF
        || stencil_operation(INVERT, 8'h5A, 0) != 8'hA5 || stencil_operation(REPLACE, 8'h12, 8'h34) != 8'h34)
      mismatch("model: stencil operations");
    if (!compare(LEQUAL, 5, 5) || compare(LESS, 5, 5) || !compare(NOTEQUAL, 4, 5) || compare(NEVER, 1, 2)
        || !compare(GEQUAL, 5, 5) || compare(GREATER, 5, 5))
      mismatch("model: compare functions");
  endfunction

  // L2 as 32-byte beats, with a pseudo-random content where nothing was written
  class l2_memory;
    logic [255:0] beats[longint unsigned];

    function logic [255:0] initial_beat(longint unsigned key);
      logic [255:0] value;
      for (int j = 0; j < 8; j++) value[32*j +: 32] = mix32(key * 8 + longint'(j));
      return value;
    endfunction

    function logic [255:0] read(longint unsigned key);
      if (beats.exists(key)) return beats[key];
      return initial_beat(key);
    endfunction

    function void write(longint unsigned key, logic [255:0] data, logic [31:0] strobe);
      logic [255:0] value;
      value = read(key);
      for (int b = 0; b < 32; b++) if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
      beats[key] = value;
    endfunction

    function logic [31:0] read_word(longint unsigned address);
      logic [255:0] value;
      logic [2:0] lane;
      value = read(address >> 5);
      lane = address[4:2];
      return value[32*lane +: 32];
    endfunction

    function void write_word(longint unsigned address, logic [31:0] word);
      logic [255:0] value;
      logic [2:0] lane;
      value = read(address >> 5);
      lane = address[4:2];
      value[32*lane +: 32] = word;
      beats[address >> 5] = value;
    endfunction
  endclass

  // Fabric knobs and what the fabric saw
  class fabric_state;
    int arready_percent = 100;
    int awready_percent = 100;
    int wready_percent = 100;
    int rvalid_percent = 100;
    int bvalid_percent = 100;
    int bvalid_extra = 0;
    int read_latency = 40;
    int response_latency = 40;
    bit hold_table_reads = 0;
    bit hold_load_reads = 0;
    bit zero_strobe_allowed = 0;
    bit read_error[longint unsigned];
    bit write_error[longint unsigned];
    bit table_error[longint unsigned];
    logic [39:0] table_base = '0;

    int write_bursts[longint unsigned];
    int write_responses[longint unsigned];
    longint last_response_cycle[longint unsigned];
    longint response_cycles[longint unsigned][$];
    int load_bursts[longint unsigned];
    longint load_start_cycles[longint unsigned][$];
    longint write_start_cycles[longint unsigned][$];
    longint load_end_cycle[longint unsigned];
    int loads_done[longint unsigned];
    int table_reads = 0;
    int table_reads_since_reset = 0;
    int table_reads_at[longint unsigned];
    int table_reads_outstanding = 0;
    int write_bursts_since_reset = 0;
    int load_bursts_since_reset = 0;
    int table_read_held = 0;
    int load_read_held = 0;
    real last_read_beat_time = 0.0;
    real last_access_time[longint unsigned];
    int read_queue = 0;
    int write_queue = 0;
    int write_beats[longint unsigned];
    int ar_handshakes = 0;
    int aw_handshakes = 0;
    bit table_error_seen = 0;
    bit read_error_seen = 0;
    bit write_error_seen = 0;

    function bit idle();
      return read_queue == 0 && write_queue == 0;
    endfunction

    function void counters_reset();
      table_reads_since_reset = 0;
      write_bursts_since_reset = 0;
      load_bursts_since_reset = 0;
    endfunction
  endclass

  // One expected result
  class expected_quad;
    int tag;
    int slice;
    bit ordered;
    logic [15:0] mask;
    longint accept_cycle;
    longint offer_cycle = -1;
    quad_command_t command;
    string state_text;
    logic [31:0] stored_before[16];
    logic [31:0] stored_after[16];
    logic [23:0] depth[16];
  endclass

  // A flush that the unit must do, with the data it replaces
  class flush_event;
    int tile;
    longint unsigned base;
    bit [7:0] slices;
    int target[8];
    longint tile_end_cycle;
    longint tile_start_cycle;
    logic [255:0] old_beats[512];
    logic [255:0] new_beats[512];
  endclass

  typedef struct {
    bit present;
    logic [23:0] ppn;
  } translation_t;

  // Sequential model of the unit: each tile loaded at its TILE_START and written back at its TILE_END
  class depth_model;
    l2_memory memory;
    fabric_state fabric;

    // configuration held by the unit
    logic [23:0] clear_depth;
    logic [7:0]  clear_stencil;
    logic [39:0] table_base;

    // render state
    logic [2:0] depth_function;
    bit         depth_write;
    bit         stencil_enable;
    logic [2:0] stencil_function;
    logic [2:0] stencil_fail_operation;
    logic [2:0] depth_fail_operation;
    logic [2:0] pass_operation;
    logic [7:0] read_mask;
    logic [7:0] write_mask;

    // tile sequence
    bit in_tile;
    int tile;
    translation_t flush_translation;
    longint tile_start_cycle;
    longint load_requests[longint unsigned][$];
    bit next_valid;
    int next_tile;
    bit next_from_memory;
    translation_t next_translation;
    int next_reads;
    bit carry;

    // the load that must finish before the unit takes a command after a TILE_START
    bit gate_pending;
    longint unsigned gate_region;
    int gate_count;
    flush_event gate_event;
    bit next_gate_valid;
    longint unsigned next_gate_region;
    int next_gate_count;
    flush_event next_gate_event;
    bit load_gate_valid;
    longint unsigned load_gate_region;
    int load_gate_count;
    flush_event load_gate_event;
    bit [7:0] carried_touched;
    logic [31:0] carried_image[4096];
    logic [31:0] image[4096];
    bit [7:0] touched;
    int last_quad_tile = -1;
    longint last_quad_cycle = -1;

    // expectations
    expected_quad pending[int];
    int order[8][$];
    int expected_writes[longint unsigned];
    int load_minimum[longint unsigned];
    int load_maximum[longint unsigned];
    flush_event events[$];
    logic [255:0] alternatives[longint unsigned][$];
    bit status_table_error;
    bit status_read_error;
    bit status_write_error;
    bit status_sequence_error;
    int quad_count;
    int tile_count;
    int results_received = 0;
    int quads_taken = 0;
    longint latency_maximum = 0;
    longint invalidate_issue_cycle = -1;
    int lone_tag = -1;
    longint lone_latency = -1;
    logic [15:0] returned_masks[int];

    // macro accesses that the traffic implies, since the last gclk reset
    bit write_possible;
    longint render_reads;
    longint render_writes;
    longint flush_reads;
    longint fill_writes;

    // mapping cache as specified: 64 entries, index page[5:0], tag page[8:6]
    bit cache_valid[64];
    logic [2:0] cache_tag[64];
    int walks_expected;

    // tiles as they ended, for the figures
    int tile_log[$];
    longint tile_last_quad_cycle[$];
    longint unsigned tile_region[$];
    bit [7:0] tile_flushed_slices[$];

    function new(l2_memory memory, fabric_state fabric);
      this.memory = memory;
      this.fabric = fabric;
      reset_all();
    endfunction

    function void reset_all();
      clear_depth = RESET_CLEAR_DEPTH;
      clear_stencil = 8'h00;
      table_base = '0;
      fabric.table_base = '0;
      depth_function = LESS;
      depth_write = 1;
      stencil_enable = 0;
      stencil_function = ALWAYS;
      stencil_fail_operation = KEEP;
      depth_fail_operation = KEEP;
      pass_operation = KEEP;
      read_mask = 8'hFF;
      write_mask = 8'hFF;
      in_tile = 0;
      next_valid = 0;
      carry = 0;
      gate_pending = 0;
      status_table_error = 0;
      status_read_error = 0;
      status_write_error = 0;
      status_sequence_error = 0;
      quad_count = 0;
      tile_count = 0;
      write_possible = state_can_change();
      render_reads = 0;
      render_writes = 0;
      flush_reads = 0;
      fill_writes = 0;
      invalidate_cache();
      walks_expected = 0;
      pending.delete();
      for (int k = 0; k < 8; k++) order[k].delete();
    endfunction

    function longint unsigned tile_base(logic [23:0] ppn, int t);
      return (longint'(ppn) << 16) + (longint'(t & 3) << 14);
    endfunction

    function translation_t translate(int t);
      translation_t result;
      longint unsigned address;
      logic [31:0] entry;
      address = longint'(table_base) + 4 * longint'((t >> 2) & 511);
      address = address & 64'hFF_FFFF_FFFF;
      if (fabric.table_error.exists(address >> 5)) begin
        result.present = 0;
        result.ppn = '0;
        return result;
      end
      entry = memory.read_word(address);
      result.present = entry[0];
      result.ppn = entry[31:8];
      return result;
    endfunction

    function void invalidate_cache();
      foreach (cache_valid[i]) cache_valid[i] = 0;
    endfunction

    // A translation request for the tile's page, which walks on a miss
    function void lookup(int t);
      int page;
      page = (t >> 2) & 511;
      if (cache_valid[page % 64] && cache_tag[page % 64] == 3'(page / 64)) return;
      cache_valid[page % 64] = 1;
      cache_tag[page % 64] = 3'(page / 64);
      walks_expected++;
    endfunction

    // 0 certainly pending, 1 unknown, 2 certainly complete
    function int event_state(flush_event e);
      longint last;
      if (e.slices == 0) return (core_cycle - e.tile_end_cycle > 3000) ? 2 : 1;
      last = -1;
      for (int k = 0; k < 8; k++) begin
        longint unsigned region;
        if (!e.slices[k]) continue;
        region = (e.base >> 11) + longint'(k);
        if (!fabric.write_responses.exists(region) || fabric.write_responses[region] < e.target[k]) return 0;
        if (fabric.last_response_cycle[region] > last) last = fabric.last_response_cycle[region];
      end
      return (core_cycle - last > 200) ? 2 : 1;
    endfunction

    function bit burst_before(flush_event e, longint cycle);
      for (int k = 0; k < 8; k++) begin
        longint unsigned region;
        if (!e.slices[k]) continue;
        region = (e.base >> 11) + longint'(k);
        if (!fabric.write_start_cycles.exists(region)) continue;
        foreach (fabric.write_start_cycles[region][j])
          if (fabric.write_start_cycles[region][j] >= e.tile_end_cycle && fabric.write_start_cycles[region][j] < cycle) return 1;
      end
      return 0;
    endfunction

    function bit event_complete(flush_event e);
      if (e.slices == 0) return 1;
      for (int k = 0; k < 8; k++) begin
        longint unsigned region;
        if (!e.slices[k]) continue;
        region = (e.base >> 11) + longint'(k);
        if (!fabric.write_responses.exists(region) || fabric.write_responses[region] < e.target[k]) return 0;
      end
      return 1;
    endfunction

    function void prune_events();
      flush_event kept[$];
      foreach (events[i]) if (event_state(events[i]) != 2) kept.push_back(events[i]);
      events = kept;
    endfunction

    // Reads of a load: 0 none, 1 maybe, 2 certainly (one full tile)
    function int load_reads(int t, translation_t tr);
      longint unsigned base;
      int result;
      base = tile_base(tr.ppn, t);
      result = 2;
      load_gate_valid = 0;
      load_gate_event = null;
      foreach (events[i]) begin
        if (events[i].tile == t && events[i].base == base) begin
          case (event_state(events[i]))
            0: begin
              result = 0;
              load_gate_valid = 1;
              load_gate_event = events[i];
            end
            1: if (result == 2) result = 1;
            default: ;
          endcase
        end
      end
      if (result == 2) begin
        load_gate_valid = 1;
        load_gate_region = base >> 14;
        load_gate_count = (fabric.loads_done.exists(base >> 14) ? fabric.loads_done[base >> 14] : 0) + 1;
      end else if (result == 1) begin
        load_gate_valid = 0;
      end
      if (!load_minimum.exists(base >> 14)) begin
        load_minimum[base >> 14] = 0;
        load_maximum[base >> 14] = 0;
      end
      if (result == 2) load_minimum[base >> 14]++;
      if (result >= 1) load_maximum[base >> 14]++;
      load_requests[base >> 14].push_back(core_cycle * 4 + result);
      return result;
    endfunction

    function void load_image(int t, translation_t tr, int reads);
      longint unsigned base;
      base = tile_base(tr.ppn, t);
      for (int b = 0; b < 512; b++) begin
        logic [255:0] beat;
        beat = memory.read((base >> 5) + longint'(b));
        if (fabric.read_error.exists((base >> 5) + longint'(b))) begin
          if (reads == 2) beat = beat ^ ERROR_PATTERN;
          else if (reads == 1) note($sformatf("read error injected on a load that may be served without a read (tile %0d)", t));
        end
        for (int j = 0; j < 8; j++) image[8*b + j] = beat[32*j +: 32];
      end
    endfunction

    // The current tile still waits for its load
    function bit load_needed();
      if (!gate_pending) return 0;
      if (gate_event != null) return !event_complete(gate_event);
      return !fabric.loads_done.exists(gate_region) || fabric.loads_done[gate_region] < gate_count;
    endfunction

    function void command(quad_command_t c, longint cycle);
      if (gate_pending) begin
        gate_pending = 0;
        if (gate_event != null) begin
          if (!event_complete(gate_event))
            mismatch($sformatf("command taken after TILE_START of tile %0d before the flush it reuses had its last write response", tile));
        end else if (!fabric.loads_done.exists(gate_region) || fabric.loads_done[gate_region] < gate_count) begin
          mismatch($sformatf("command taken after TILE_START of tile %0d before the last read beat of its load", tile));
        end
      end
      case (c.command)
        COMMAND_QUAD: quad(c, cycle);
        COMMAND_TILE_START: tile_start(c, cycle);
        COMMAND_TILE_END: tile_end(cycle);
        default: set_state(c);
      endcase
    endfunction

    function void set_state(quad_command_t c);
      depth_function = c.depth_dx[2:0];
      depth_write = c.depth_dx[3];
      stencil_enable = c.depth_dx[4];
      stencil_function = c.depth_dx[7:5];
      stencil_fail_operation = c.depth_dx[10:8];
      depth_fail_operation = c.depth_dx[13:11];
      pass_operation = c.depth_dx[16:14];
      read_mask = c.depth_dy[7:0];
      write_mask = c.depth_dy[15:8];
      write_possible = state_can_change();
    endfunction

    // Whether the state lets a covered sample change at all, judged from the
    // functions and operations and not from the masks' values. The slice
    // writes back every covered word under such a state and no word otherwise.
    function bit state_can_change();
      bit stencil_passes;
      bit stencil_fails;
      bit depth_passes;
      bit depth_fails;
      bit depth_changes;
      bit stencil_changes;
      stencil_passes = !stencil_enable || stencil_function != NEVER;
      stencil_fails = stencil_enable && stencil_function != ALWAYS;
      depth_passes = depth_function != NEVER;
      depth_fails = depth_function != ALWAYS;
      depth_changes = depth_write && stencil_passes && depth_passes && depth_function != EQUAL;
      stencil_changes = stencil_enable && write_mask != 8'd0
                        && ((stencil_fails && stencil_fail_operation != KEEP)
                            || (stencil_passes && depth_fails && depth_fail_operation != KEEP)
                            || (stencil_passes && depth_passes && pass_operation != KEEP));
      return depth_changes || stencil_changes;
    endfunction

    function string state_text();
      return $sformatf("depth %s write %0d, stencil %0d %s read mask %02h write mask %02h ops %0d/%0d/%0d",
                       function_name(depth_function), depth_write, stencil_enable,
                       function_name(stencil_function), read_mask, write_mask,
                       stencil_fail_operation, depth_fail_operation, pass_operation);
    endfunction

    function void tile_start(quad_command_t c, longint cycle);
      int t;
      bit from_memory;
      translation_t load_translation;
      int reads;
      if (in_tile) begin
        status_sequence_error = 1;
        return;
      end
      t = int'(c.depth_dx[10:0]);
      from_memory = c.depth_dx[11];
      prune_events();

      // named tile or first of a pass
      gate_pending = 0;
      if (next_valid) begin
        if (t != next_tile || from_memory != next_from_memory) status_sequence_error = 1;
        t = next_tile;
        from_memory = next_from_memory;
        load_translation = next_translation;
        reads = next_reads;
        if (next_gate_valid) begin
          gate_pending = 1;
          gate_region = next_gate_region;
          gate_count = next_gate_count;
          gate_event = next_gate_event;
        end
      end else begin
        load_translation = translate(t);
        if (from_memory) lookup(t);
        reads = 0;
        if (!(from_memory && load_translation.present)) fill_writes += 512;
        if (from_memory && load_translation.present) begin
          reads = load_reads(t, load_translation);
          if (load_gate_valid) begin
            gate_pending = 1;
            gate_region = load_gate_region;
            gate_count = load_gate_count;
            gate_event = load_gate_event;
          end
        end
      end
      flush_translation = translate(t);
      lookup(t);

      // the tile's image at its start
      if (from_memory && load_translation.present) begin
        if (carry) begin
          image = carried_image;
          touched = carried_touched;
        end else begin
          load_image(t, load_translation, reads);
          touched = 8'h00;
        end
      end else begin
        for (int i = 0; i < 4096; i++) image[i] = {clear_stencil, clear_depth};
        touched = 8'hFF;
      end
      carry = 0;
      in_tile = 1;
      tile = t;
      tile_start_cycle = cycle;

      // next tile and its load
      next_valid = !c.depth_dy[15];
      if (next_valid) begin
        next_tile = int'(c.depth_dy[10:0]);
        next_from_memory = c.depth_dy[11];
        next_translation = translate(next_tile);
        if (next_from_memory) lookup(next_tile);
        prepare_next(t);
      end
    endfunction

    // Load, reuse, keep or clear fill of the named tile, against the rendering tile t
    function void prepare_next(int t);
      next_reads = 0;
      next_gate_valid = 0;
      if (next_from_memory && next_translation.present && next_tile != t) begin
        next_reads = load_reads(next_tile, next_translation);
        next_gate_valid = load_gate_valid;
        next_gate_region = load_gate_region;
        next_gate_count = load_gate_count;
        next_gate_event = load_gate_event;
      end else if (next_from_memory && next_translation.present) begin
        load_requests[tile_base(next_translation.ppn, next_tile) >> 14].push_back(core_cycle * 4 + 3);
      end else begin
        fill_writes += 512;
      end
    endfunction

    function bit same_translation(translation_t a, translation_t b);
      return a.present == b.present && (!a.present || a.ppn == b.ppn);
    endfunction

    // An invalidate drops the translations that no AXI burst has used, and
    // they are walked again. The model applies it at the acknowledge, so a
    // test that changes an entry holds its commands until then. It changes
    // the rendering tile's flush and a named tile that needed no read (a clear
    // fill, a kept slot or a reused flush). A walk in flight at the invalidate
    // serves the old entry, but the acknowledge then waits for that tile's
    // flush, so the tile has ended by now. A kept tile that has already ended
    // is flushed by the new entry.
    function void retranslate();
      translation_t fresh;
      if (in_tile) begin
        lookup(tile);
        fresh = translate(tile);
        flush_translation = fresh;
      end
      if (!next_valid || !next_from_memory) return;
      lookup(next_tile);
      fresh = translate(next_tile);
      if (same_translation(fresh, next_translation)) return;
      if (in_tile && next_reads == 0) begin
        next_translation = fresh;
        prepare_next(tile);
      end else if (!in_tile && carry && next_tile == tile) begin
        // A kept tile that has ended is flushed to its new page and then
        // reused untouched, or dropped, so the named tile starts clear.
        next_translation = fresh;
        carry = fresh.present;
        if (fresh.present) begin
          image = carried_image;
          touched = carried_touched;
          add_flush(tile, tile_base(fresh.ppn, tile), core_cycle);
          carried_touched = 8'h00;
        end
        prepare_next(-1);
      end else begin
        note($sformatf("bench: page of tile %0d changed under a load that may have read; the model keeps the old translation",
                       next_tile));
      end
    endfunction

    // A flush served by a page walk that was in flight at an invalidate may
    // follow the old entry. When the bench sees that the unit dropped it, L2
    // keeps its old contents, and a named tile that was to reuse the flushed
    // slot is read from L2 instead. The old beats are put back, so no later
    // flush of the same tile may have been modelled yet.
    function void flush_dropped(int t, longint unsigned base);
      flush_event kept[$];
      bit found;
      found = 0;
      foreach (events[i]) begin
        if (found || events[i].tile != t || events[i].base != base) begin
          kept.push_back(events[i]);
          continue;
        end
        found = 1;
        for (int k = 0; k < 8; k++) begin
          if (!events[i].slices[k]) continue;
          expected_writes[(base >> 11) + longint'(k)] -= 4;
          for (int w = 0; w < 64; w++) memory.write((base >> 5) + longint'(64 * k + w), events[i].old_beats[64*k + w], '1);
        end
        flush_reads -= 64 * $countones(events[i].slices);
      end
      if (!found) begin
        mismatch($sformatf("bench: no flush of tile %0d to %010h in the model to drop", t, base));
        return;
      end
      events = kept;
      if (next_valid && next_from_memory && next_tile == t && next_translation.present
          && tile_base(next_translation.ppn, t) == base && next_reads == 0)
        prepare_next(in_tile ? tile : -1);
    endfunction

    function void tile_end(longint cycle);
      bit same_next;
      if (!in_tile) begin
        status_sequence_error = 1;
        return;
      end
      in_tile = 0;
      tile_count++;
      tile_log.push_back(tile);
      tile_last_quad_cycle.push_back(last_quad_tile == tile ? last_quad_cycle : cycle);
      tile_region.push_back(tile_base(flush_translation.ppn, tile));
      same_next = next_valid && next_tile == tile && next_from_memory && next_translation.present;
      if (!flush_translation.present) begin
        tile_flushed_slices.push_back(8'h00);
        return;
      end
      if (same_next) begin
        carry = 1;
        carried_touched = touched;
        carried_image = image;
        tile_flushed_slices.push_back(8'h00);
        return;
      end
      add_flush(tile, tile_base(flush_translation.ppn, tile), cycle);
      tile_flushed_slices.push_back(touched);
    endfunction

    // Write-back of the image's touched slices to one tile of L2
    function void add_flush(int t, longint unsigned base, longint cycle);
      flush_event e;
      e = new();
      e.tile = t;
      e.base = base;
      e.slices = touched;
      e.tile_end_cycle = cycle;
      e.tile_start_cycle = tile_start_cycle;
      for (int k = 0; k < 8; k++) begin
        longint unsigned region;
        region = (e.base >> 11) + longint'(k);
        if (!touched[k]) continue;
        if (!expected_writes.exists(region)) expected_writes[region] = 0;
        expected_writes[region] += 4;
        e.target[k] = expected_writes[region];
        for (int w = 0; w < 64; w++) begin
          logic [255:0] beat;
          longint unsigned key;
          key = (e.base >> 5) + longint'(64 * k + w);
          if (alternatives.exists(key)) alternatives.delete(key);
          for (int j = 0; j < 8; j++) beat[32*j +: 32] = image[512*k + 8*w + j];
          e.old_beats[64*k + w] = memory.read(key);
          e.new_beats[64*k + w] = beat;
          memory.write(key, beat, '1);
        end
      end
      flush_reads += 64 * $countones(touched);
      events.push_back(e);
    endfunction

    function void quad(quad_command_t c, longint cycle);
      expected_quad e;
      int x;
      int y;
      e = new();
      e.tag = int'(c.tag);
      e.command = c;
      e.accept_cycle = cycle;
      e.mask = '0;
      x = int'(c.x);
      y = int'(c.y);
      e.slice = slice_of(x, y);
      e.ordered = in_tile;
      e.state_text = state_text();
      if (!in_tile) status_sequence_error = 1;
      quad_count++;
      quads_taken++;
      if (pending.exists(e.tag)) mismatch($sformatf("bench reused tag %0d while outstanding", e.tag));
      if (in_tile) begin
        bit [1:0] changed;
        changed = '0;
        last_quad_tile = tile;
        last_quad_cycle = cycle;
        for (int i = 0; i < 16; i++) begin
          int p;
          int s;
          int px;
          int py;
          int index;
          logic [23:0] stored_depth;
          logic [7:0] stored_stencil;
          logic [7:0] new_stencil;
          logic [23:0] z;
          bit stencil_pass;
          p = i / 4;
          s = i % 4;
          px = p % 2;
          py = p / 2;
          index = sample_index(x, y, px, py, s);
          e.stored_before[i] = image[index];
          z = sample_depth(c.depth, c.depth_dx, c.depth_dy, px, py, s);
          e.depth[i] = z;
          e.stored_after[i] = image[index];
          if (!c.coverage[i]) continue;
          stored_depth = image[index][23:0];
          stored_stencil = image[index][31:24];
          new_stencil = stored_stencil;
          stencil_pass = !stencil_enable
                       || compare(stencil_function, int'(c.reference & read_mask), int'(stored_stencil & read_mask));
          if (!stencil_pass) begin
            new_stencil = stencil_operation(stencil_fail_operation, stored_stencil, c.reference);
          end else if (!compare(depth_function, int'(z), int'(stored_depth))) begin
            new_stencil = stencil_operation(depth_fail_operation, stored_stencil, c.reference);
          end else begin
            e.mask[i] = 1'b1;
            new_stencil = stencil_operation(pass_operation, stored_stencil, c.reference);
            if (depth_write) stored_depth = z;
          end
          if (stencil_enable) stored_stencil = (stored_stencil & ~write_mask) | (new_stencil & write_mask);
          if ({stored_stencil, stored_depth} != image[index]) changed[py] = 1'b1;
          image[index] = {stored_stencil, stored_depth};
          e.stored_after[i] = image[index];
        end
        if (changed != 0) touched[e.slice] = 1'b1;
        for (int py = 0; py < 2; py++) begin
          if (c.coverage[8*py +: 8] == 8'h00) continue;
          render_reads++;
          if (write_possible) render_writes++;
          else if (changed[py]) mismatch($sformatf("bench: tag %0d changed a word under a state that cannot change one", e.tag));
        end
        order[e.slice].push_back(e.tag);
      end
      pending[e.tag] = e;
    endfunction

    function string describe(expected_quad e, logic [15:0] got);
      string text;
      text = $sformatf("tag %0d quad (%0d,%0d) slice %0d coverage %04h z0 %0h dx %08h dy %08h ref %02h [%s] accepted at cycle %0d: expected mask %04h, got %04h",
                       e.tag, e.command.x, e.command.y, e.slice, e.command.coverage, e.command.depth,
                       e.command.depth_dx, e.command.depth_dy, e.command.reference, e.state_text,
                       e.accept_cycle, e.mask, got);
      for (int i = 0; i < 16; i++) begin
        if (e.mask[i] != got[i])
          text = {text, $sformatf("\n    sample %0d: stored %08h, interpolated depth %06h, expected result %08h",
                                  i, e.stored_before[i], e.depth[i], e.stored_after[i])};
      end
      return text;
    endfunction

    function void result(logic [15:0] tag, logic [15:0] mask, longint cycle);
      expected_quad e;
      int key;
      key = int'(tag);
      results_received++;
      if (!pending.exists(key)) begin
        mismatch($sformatf("result with tag %0d (mask %04h) matches no outstanding quad", tag, mask));
        return;
      end
      e = pending[key];
      if (e.ordered) begin
        if (order[e.slice].size() == 0 || order[e.slice][0] != key) begin
          mismatch($sformatf("result tag %0d of slice %0d returned before tag %0d of the same slice",
                             key, e.slice, order[e.slice].size() ? order[e.slice][0] : -1));
          foreach (order[e.slice][i]) if (order[e.slice][i] == key) begin
            order[e.slice].delete(i);
            break;
          end
        end else begin
          void'(order[e.slice].pop_front());
        end
      end
      if (mask !== e.mask) mismatch(describe(e, mask));
      returned_masks[key] = mask;
      if (e.offer_cycle >= 0 && e.offer_cycle - e.accept_cycle > latency_maximum)
        latency_maximum = e.offer_cycle - e.accept_cycle;
      if (key == lone_tag) lone_latency = e.offer_cycle - e.accept_cycle;
      pending.delete(key);
    endfunction

    // The gclk domain entered reset
    function void gclk_reset();
      foreach (events[i]) begin
        if (event_complete(events[i])) continue;
        for (int k = 0; k < 8; k++) begin
          if (!events[i].slices[k]) continue;
          for (int w = 0; w < 64; w++) begin
            longint unsigned key;
            key = (events[i].base >> 5) + longint'(64 * k + w);
            alternatives[key].push_back(events[i].old_beats[64*k + w]);
            alternatives[key].push_back(events[i].new_beats[64*k + w]);
          end
        end
      end
      events.delete();
      reset_all();
    endfunction

    function string pending_text();
      string text;
      text = "";
      foreach (events[i]) begin
        if (event_complete(events[i])) continue;
        text = {text, $sformatf("\n    flush of tile %0d at %010h ended at cycle %0d:", events[i].tile, events[i].base, events[i].tile_end_cycle)};
        for (int k = 0; k < 8; k++) begin
          longint unsigned region;
          if (!events[i].slices[k]) continue;
          region = (events[i].base >> 11) + longint'(k);
          text = {text, $sformatf(" slice %0d %0d/%0d bursts %0d responses;", k,
                                  fabric.write_bursts.exists(region) ? fabric.write_bursts[region] : 0, events[i].target[k],
                                  fabric.write_responses.exists(region) ? fabric.write_responses[region] : 0)};
        end
      end
      return text;
    endfunction

    // Tiles whose flush can still be running
    function bit flushes_pending();
      foreach (events[i]) if (!event_complete(events[i])) return 1;
      return 0;
    endfunction

    function bit tile_in_flight();
      return in_tile || next_valid || carry || flushes_pending();
    endfunction

    function void register_write(logic [15:0] address, logic [31:0] data, longint issue_cycle);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (a == ADDRESS_CLEAR_DEPTH || a == ADDRESS_CLEAR_STENCIL
          || a == ADDRESS_TABLE_BASE_LOW || a == ADDRESS_TABLE_BASE_HIGH) begin
        if (in_tile || next_valid || carry)
          mismatch($sformatf("held register %02h acknowledged while tile %0d is in flight", a, tile));
        foreach (events[i]) if (!event_complete(events[i]))
          mismatch($sformatf("held register %02h acknowledged before the flush of tile %0d completed", a, events[i].tile));
      end
      case (a)
        ADDRESS_CLEAR_DEPTH: clear_depth = data[23:0];
        ADDRESS_CLEAR_STENCIL: clear_stencil = data[7:0];
        ADDRESS_TABLE_BASE_LOW: table_base[31:2] = data[31:2];
        ADDRESS_TABLE_BASE_HIGH: table_base[39:32] = data[7:0];
        ADDRESS_STATUS: begin
          if (data[STATUS_TABLE_ERROR]) status_table_error = 0;
          if (data[STATUS_READ_ERROR]) status_read_error = 0;
          if (data[STATUS_WRITE_ERROR]) status_write_error = 0;
          if (data[STATUS_SEQUENCE_ERROR]) status_sequence_error = 0;
        end
        ADDRESS_CONTROL: begin
          // A flush that had issued a write burst before the invalidate must
          // have finished by its acknowledge. Translations not yet used by a
          // burst are dropped and walked again, so later flushes may remain.
          if (data[0]) begin
            invalidate_cache();
            retranslate();
            foreach (events[i])
              if (!event_complete(events[i]) && burst_before(events[i], issue_cycle))
                mismatch($sformatf("invalidate requested at cycle %0d acknowledged before the flush of tile %0d (bursts from before it) completed",
                                   issue_cycle, events[i].tile));
          end
        end
        default: ;
      endcase
      table_base[1:0] = 2'b00;
      fabric.table_base = table_base;
    endfunction

    function logic [4:0] status_expected();
      return {status_sequence_error, status_write_error, status_read_error, status_table_error, 1'b0};
    endfunction
  endclass

  // Edges on which a domain is certainly in reset. With N register stages from
  // the pin to the logic, the window runs from edge N + 1 after the pin falls
  // through edge N after it rises, and edge N + 1 after the rise ends the first
  // cycle out of reset. An edge closer than the guard to a fall is not
  // counted, which can only shorten the window.
  class reset_window;
    real guard;
    int stages;
    real fall_time = 0.0;
    bit pin_low = 1;
    int fall_edges = 0;
    int rise_edges = 0;
    bit active = 0;
    bit started_now = 0;
    bit last_edge = 0;
    bit first_edge_after = 0;
    real start_time = 0.0;
    real end_time = 0.0;
    int windows = 0;

    // stages: register stages from the pin to the domain's logic
    function new(real period, int stages);
      guard = 0.1 * period;
      this.stages = stages;
    endfunction

    function void fall(real now);
      pin_low = 1;
      fall_time = now;
    endfunction

    function void rise(real now);
      pin_low = 0;
    endfunction

    function void clock_edge(real now);
      started_now = 0;
      last_edge = 0;
      first_edge_after = 0;
      if (pin_low) begin
        rise_edges = 0;
        if (now - fall_time >= guard) fall_edges++;
        if (fall_edges > stages && !active) begin
          active = 1;
          started_now = 1;
          start_time = now;
          windows++;
        end
      end else if (active) begin
        rise_edges++;
        if (rise_edges == stages) last_edge = 1;
        if (rise_edges > stages) begin
          active = 0;
          first_edge_after = 1;
          fall_edges = 0;
          end_time = now;
        end
      end else begin
        fall_edges = 0;
      end
    endfunction
  endclass

  // Bursts held by the fabric
  class read_burst;
    longint unsigned address;
    int beats;
    int served;
    longint due;
    bit table_walk;
    logic [255:0] data[16];
    bit error[16];
  endclass

  class write_burst;
    longint unsigned address;
    int beats;
    longint due;
    bit error;
  endclass

  // Shared objects
  bench_random fabric_random;
  l2_memory fabric_memory;
  l2_memory model_memory;
  fabric_state fabric;
  depth_model model;

endpackage
