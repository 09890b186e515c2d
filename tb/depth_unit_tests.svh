// Runs of the depth_unit testbench, included into depth_unit_tb

  // Sustained workload with the figures
  task automatic test_workload();
    int tiles[8] = '{12'h043, 12'h0A6, 12'h119, 12'h1FC, 12'h262, 12'h2D5, 12'h347, 12'h3B8};
    logic [39:0] base;
    int first_index;
    int last_index;
    int first_tile;
    longint cycles;
    int worst;
    int warm_walks;
    base = 40'h7F_0012_3404;
    clear_table(base);
    foreach (tiles[i]) set_entry(base, tiles[i] >> 2, 24'h3A_0000 + 24'(i * 19 + 5), 1'b1);
    power_up();
    configure(24'h80_0000, 8'h00, base);

    // lone quad into an idle unit
    tile_start(tiles[7], 1'b1);
    wait_taken();
    wait_load(tile_address(24'h3A_0000 + 24'(7 * 19 + 5), tiles[7]));
    wait_gclk(100);
    model.lone_tag = quad(3, 5, 16'hFFFF, flat(100));
    wait_results();
    tile_end();
    wait_quiet();
    $display("FIGURE quad_latency_cycles %0d", model.lone_latency);
    if (model.lone_latency < 0 || model.lone_latency > 10)
      mismatch($sformatf("lone quad result offered %0d cycles after it was taken, more than 10", model.lone_latency));

    // warm the translations
    for (int i = 0; i < 7; i++) begin
      tile_start(tiles[i], 1'b1, i < 6 ? tiles[i + 1] : -1);
      for (int q = 0; q < 4; q++) void'(quad(q * 5, q * 3, 16'hFFFF, flat(24'hF0_0000 - q)));
      tile_end();
    end
    wait_quiet();

    // measured pass: tiles 1 to 5, each named as the next tile and loaded from memory
    warm_walks = fabric.table_reads;
    first_tile = model.tile_log.size();
    set_state(LESS, 1'b1);
    first_index = 0;
    for (int i = 0; i < 7; i++) begin
      int orders[4];
      if (i == 1) first_index = commands_pushed;
      if (i % 2 == 0) orders = '{0, 1, 2, 3};
      else orders = '{1, 0, 3, 2};
      tile_start(tiles[i], 1'b1, i < 6 ? tiles[i + 1] : -1);
      for (int l = 0; l < 4; l++)
        layer(orders[l], 24'hD0_0000 - l * 24'h20_0000 - i * 24'h1000, 384 - 64 * l, -256 + 32 * i, l == 3 ? 64 : 256);
      tile_end();
      if (i == 5) last_index = commands_pushed - 1;
    end
    wait_quiet();

    // every page of the pass was walked while warming, with no invalidate since
    if (fabric.table_reads != warm_walks)
      mismatch($sformatf("%0d page-table reads during the measured pass, whose translations were all cached",
                         fabric.table_reads - warm_walks));

    cycles = taken_cycles[last_index] - taken_cycles[first_index] + 1;
    $display("FIGURE quads_per_cycle %0.4f", real'(last_index - first_index + 1) / real'(cycles));
    for (int i = first_index + 1; i <= last_index; i++) begin
      string names[4] = '{"QUAD", "TILE_START", "TILE_END", "STATE"};
      if (taken_cycles[i] - taken_cycles[i - 1] > 1)
        $display("input stalled %0d cycles before a %s at cycle %0d (after a %s)", taken_cycles[i] - taken_cycles[i - 1] - 1,
                 names[taken_commands[i]], taken_cycles[i], names[taken_commands[i - 1]]);
    end
    worst = 0;
    for (int t = first_tile + 1; t <= first_tile + 5; t++) begin
      longint flush_end;
      longint load_end;
      longint unsigned next_region;
      int spill;
      flush_end = -1;
      for (int k = 0; k < 8; k++) begin
        longint unsigned region;
        region = (model.tile_region[t] >> 11) + longint'(k);
        if (model.tile_flushed_slices[t][k] && fabric.last_response_cycle.exists(region)
            && fabric.last_response_cycle[region] > flush_end)
          flush_end = fabric.last_response_cycle[region];
      end
      next_region = model.tile_region[t + 1] >> 14;
      load_end = fabric.load_end_cycle.exists(next_region) ? fabric.load_end_cycle[next_region] : -1;
      if (flush_end < 0) mismatch($sformatf("measured tile %03h was not flushed", model.tile_log[t]));
      spill = int'((flush_end > load_end ? flush_end : load_end) - model.tile_last_quad_cycle[t]);
      $display("tile %03h: last quad at cycle %0d, flush done %0d, next load done %0d, spill %0d cycles",
               model.tile_log[t], model.tile_last_quad_cycle[t], flush_end, load_end, spill);
      if (spill > worst) worst = spill;
    end
    $display("FIGURE spill_cycles %0d", worst);
    note($sformatf("longest quad-to-result latency in the workload: %0d cycles", model.latency_maximum));

    // a surface of 264 tiles over 66 pages that are not present: every fourth
    // tile misses in the mapping cache
    set_state(EQUAL, 1'b1);
    for (int t = 0; t < 264; t++) begin
      int tile;
      tile = 12'h400 + t;
      tile_start(tile, 1'b1, t < 263 ? tile + 1 : -1, 1'b1);
      void'(quad(t % 16, (t / 16) % 16, 16'hFFFF, flat(24'h80_0000)));
      void'(quad((t + 5) % 16, (t / 16 + 3) % 16, 16'h0FF0, flat(24'h80_0000), 1, 1));
      tile_end();
    end
    final_checks(0, 1'b1, 1'b1);
    if (fabric.table_reads_since_reset < 66) mismatch($sformatf("%0d page walks for a surface over 66 pages", fabric.table_reads_since_reset));
    register_expect(ADDRESS_MISS_COUNT, model.walks_expected, '1, "MISS_COUNT against the misses of the mapping cache");
    note($sformatf("%0d page walks expected by the mapping cache model, %0d page-table reads seen", model.walks_expected,
                   fabric.table_reads_since_reset));
  endtask

  // Arithmetic, functions, operations, forwarding and grammar
  task automatic test_directed();
    logic [39:0] base;
    int tile_a;
    int tile_b;
    int tile_c;
    int tile_d;
    int tile_e;
    int tile_f;
    longint extremes[12][3];
    logic [31:0] value;
    base = 40'h12_8000_0044;
    tile_a = 12'h021;
    tile_b = 12'h0C2;
    tile_c = 12'h013;
    tile_d = 12'h150;
    tile_e = 12'h1A7;
    tile_f = 12'h022;
    clear_table(base);
    set_entry(base, tile_a >> 2, 24'h00_0101, 1'b1);
    set_entry(base, tile_b >> 2, 24'h80_0202, 1'b1);
    set_entry(base, tile_c >> 2, 24'hFF_0303, 1'b1);
    set_entry(base, tile_d >> 2, 24'h01_0404, 1'b1);
    set_entry(base, tile_e >> 2, 24'h02_0505, 1'b1);
    power_up();
    configure(24'h40_0000, 8'h80, base);

    // stray TILE_END, dropped and not counted
    tile_end();
    wait_quiet();
    register_expect(ADDRESS_TILE_COUNT, 32'd0, '1, "TILE_COUNT after a TILE_END outside a tile");
    check_status(model.status_expected());
    register_write(ADDRESS_STATUS, 32'h10);

    // one tile, counted once
    tile_start(12'h3F0, 1'b0);
    void'(quad(4, 4, 16'hFFFF, flat(24'h20_0000)));
    void'(quad(5, 4, 16'hF0F0, flat(24'h50_0000)));
    tile_end();
    wait_quiet();
    register_expect(ADDRESS_TILE_COUNT, 32'd1, '1, "TILE_COUNT after one tile");

    // interpolation at the extremes and the clamp
    extremes = '{
      '{64'sh3_FFFF_FFFF, 64'sh7FFF_FFFF, 64'sh7FFF_FFFF},
      '{-64'sh4_0000_0000, -64'sh8000_0000, -64'sh8000_0000},
      '{64'sh3_FFFF_FFFF, -64'sh8000_0000, 64'sh7FFF_FFFF},
      '{0, 64'sh7FFF_FFFF, -64'sh8000_0000},
      '{64'sh0_FFFF_FF00, 1, -1},
      '{64'h80, 0, 0},
      '{64'h7F, 0, 0},
      '{-129, 0, 0},
      '{64'h1234_5680, 8, -8},
      '{64'sh1_0000_0000 - 100, 24, 40},
      '{-768000, 512000, 512000},
      '{64'sh0_7FFF_FF80, -64'sh0000_0F00, 64'sh0000_0E80}};
    tile_start(tile_a, 1'b0, tile_b, 1'b1);
    set_state(ALWAYS, 1'b1);
    for (int i = 0; i < 12; i++) void'(quad(i, i == 10 ? 7 : 2, 16'hFFFF, extremes[i][0], extremes[i][1], extremes[i][2]));
    set_state(EQUAL, 1'b0);
    for (int i = 0; i < 12; i++) void'(quad(i, i == 10 ? 7 : 2, 16'hFFFF, extremes[i][0], extremes[i][1], extremes[i][2]));
    set_state(LESS, 1'b0);
    for (int i = 0; i < 12; i++) void'(quad(i, i == 10 ? 7 : 2, 16'hFFFF, extremes[i][0] - 256, extremes[i][1], extremes[i][2]));
    set_state(GREATER, 1'b1);
    for (int i = 0; i < 12; i++) void'(quad(i, i == 10 ? 7 : 2, 16'hA5C3, extremes[i][0] + 300, extremes[i][1], extremes[i][2]));

    // random planes and state
    for (int n = 0; n < 240; n++) begin
      if (n % 8 == 0) random_state();
      random_quad(stimulus.below(16), stimulus.below(16));
    end
    tile_end();

    // stencil operations at saturation and wrap, in every slot, with masks
    tile_start(tile_b, 1'b1, tile_c, 1'b0);
    begin
      logic [7:0] starts[4] = '{8'h00, 8'hFF, 8'h7F, 8'h80};
      int position;
      position = 0;
      for (int slot = 0; slot < 3; slot++) begin
        for (int op = 0; op < 8; op++) begin
          for (int s = 0; s < 4; s++) begin
            logic [7:0] write_mask;
            int x;
            int y;
            x = position % 16;
            y = position / 16;
            position++;
            write_mask = (s == 3) ? 8'h0F : 8'hFF;
            set_state(ALWAYS, 1'b0, 1'b1, ALWAYS, KEEP, KEEP, REPLACE);
            void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, starts[s]));
            case (slot)
              0: set_state(ALWAYS, 1'b0, 1'b1, ALWAYS, KEEP, KEEP, op[2:0], 8'hFF, write_mask);
              1: set_state(ALWAYS, 1'b0, 1'b1, NEVER, op[2:0], KEEP, KEEP, 8'hFF, write_mask);
              default: set_state(NEVER, 1'b1, 1'b1, ALWAYS, KEEP, op[2:0], KEEP, 8'hFF, write_mask);
            endcase
            void'(quad(x, y, (s == 2) ? 16'h0F0F : 16'hFFFF, flat(0), 0, 0, 8'h5A));
            set_state(ALWAYS, 1'b0, 1'b1, EQUAL, KEEP, KEEP, KEEP, 8'hFF, 8'h00);
            void'(quad(x, y, 16'hFFFF, flat(0), 0, 0,
                       (stencil_operation(op[2:0], starts[s], 8'h5A) & write_mask) | (starts[s] & ~write_mask)));
          end
        end
      end

      // single-bit write masks, each bit alone
      for (int b = 0; b < 8; b++) begin
        int x;
        int y;
        x = position % 16;
        y = position / 16;
        position++;
        set_state(ALWAYS, 1'b0, 1'b1, ALWAYS, KEEP, KEEP, REPLACE);
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'hFF));
        set_state(ALWAYS, 1'b0, 1'b1, ALWAYS, KEEP, KEEP, REPLACE, 8'hFF, 8'h01 << b);
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'h00));
        set_state(ALWAYS, 1'b0, 1'b1, EQUAL, KEEP, KEEP, KEEP, 8'hFF, 8'h00);
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'hFF & ~(8'h01 << b)));
      end

      // every stencil function against lower, equal and higher references, and a read mask
      for (int f = 0; f < 8; f++) begin
        int x;
        int y;
        x = position % 16;
        y = position / 16;
        position++;
        set_state(ALWAYS, 1'b0, 1'b1, ALWAYS, KEEP, KEEP, REPLACE);
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'h4C));
        set_state(ALWAYS, 1'b0, 1'b1, f[2:0], KEEP, KEEP, KEEP);
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'h4B));
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'h4C));
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'h4D));
        set_state(ALWAYS, 1'b0, 1'b1, f[2:0], KEEP, KEEP, KEEP, 8'hF0);
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'h43));
        void'(quad(x, y, 16'hFFFF, flat(0), 0, 0, 8'h3F));
      end

      // every depth function against lower, equal and higher depths
      for (int f = 0; f < 8; f++) begin
        int x;
        int y;
        x = position % 16;
        y = position / 16;
        position++;
        set_state(ALWAYS, 1'b1);
        void'(quad(x, y, 16'hFFFF, flat(24'h12_3456), 0, 0));
        set_state(f[2:0], 1'b0, 1'b1, ALWAYS, KEEP, INCR_WRAP, INVERT);
        void'(quad(x, y, 16'hFFFF, flat(24'h12_3455), 0, 0));
        void'(quad(x, y, 16'hFFFF, flat(24'h12_3456), 0, 0));
        void'(quad(x, y, 16'hFFFF, flat(24'h12_3457), 0, 0));
        void'(quad(x, y, 16'h3C3C, flat(24'h12_3456), 1, -1));
      end
    end
    tile_end();

    // same pixels in consecutive quads, and partial quads back to back on one word
    tile_start(tile_c, 1'b0, tile_d, 1'b1);
    set_state(LESS, 1'b1, 1'b1, ALWAYS, KEEP, KEEP, INCR_WRAP);
    for (int k = 0; k < 12; k++) void'(quad(2, 9, 16'hFFFF, flat(24'h30_0000 - k), 0, 0));
    for (int k = 0; k < 8; k++) void'(quad(6, 1, 16'h00FF, flat(24'h30_0000 - k), 5, 5));
    for (int k = 0; k < 8; k++) void'(quad(6, 1, 16'hFF00, flat(24'h30_0000 - k), 5, 5));
    for (int k = 0; k < 8; k++) void'(quad(6, 1, k % 2 ? 16'hFF00 : 16'h00FF, flat(24'h2F_0000 - k), -5, 5));
    for (int k = 0; k < 16; k++) void'(quad((k % 2) * 8 + 3, 12, 16'h00F0 >> (k % 2), flat(24'h30_0000 - k), 0, 0));
    set_state(GEQUAL, 1'b1, 1'b1, ALWAYS, KEEP, DECR_SAT, INCR_SAT);
    for (int k = 0; k < 12; k++) void'(quad(2, 9, k % 3 == 0 ? 16'h000F : 16'hFFFF, flat(24'h30_0000 + k * 3 - 5), 0, 0));
    for (int k = 0; k < 24; k++) begin
      int x;
      x = stimulus.chance(50) ? 7 : 15;
      void'(quad(x, 4, stimulus.chance(50) ? 16'h00FF : (stimulus.chance(50) ? 16'hFF00 : 16'hFFFF),
                 flat(24'h30_0000 + stimulus.between(-20, 20)), stimulus.between(-300, 300), 0, 0));
    end
    set_state(LESS, 1'b1);

    // lone quad into an idle unit
    wait_results();
    wait_fabric_idle();
    wait_gclk(100);
    model.lone_tag = quad(9, 9, 16'hFFFF, flat(24'h00_0010));
    wait_results();
    if (model.lone_latency < 0 || model.lone_latency > 10)
      mismatch($sformatf("lone quad result offered %0d cycles after it was taken, more than 10", model.lone_latency));
    tile_end();

    // grammar: a quad outside a tile, a stray TILE_END, a TILE_START inside a tile
    void'(quad(1, 1, 16'hFFFF, flat(5)));
    tile_end();
    tile_start(tile_d, 1'b1, tile_e, 1'b1);
    set_state(LEQUAL, 1'b1);
    for (int n = 0; n < 40; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_start(tile_a, 1'b0, tile_b, 1'b0);
    for (int n = 0; n < 40; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();

    // depth writes off and stencil operations that keep: nothing to write back
    tile_start(tile_e, 1'b1);
    set_state(LESS, 1'b0, 1'b1, GEQUAL, KEEP, KEEP, KEEP, 8'h3C, 8'hFF);
    for (int n = 0; n < 120; n++) random_quad(stimulus.below(16), stimulus.below(16));
    set_state(ALWAYS, 1'b0, 1'b1, ALWAYS, KEEP, KEEP, REPLACE, 8'hFF, 8'h00);
    for (int n = 0; n < 40; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    wait_quiet();
    if (fabric.write_bursts.exists(tile_address(24'h02_0505, tile_e) >> 11))
      mismatch("a tile with depth writes off was written back");
    check_status(model.status_expected());
    if (!model.status_sequence_error) mismatch("bench expected STATUS.SEQUENCE_ERROR here");
    register_write(ADDRESS_STATUS, 32'h1E);
    check_status(5'b00000);

    // register map
    register_expect(ADDRESS_IDENTITY, IDENTITY_VALUE, '1, "IDENTITY");
    register_expect(16'h0001, IDENTITY_VALUE, '1, "IDENTITY at byte 1");
    register_expect(ADDRESS_CONTROL, 32'h0, '1, "CONTROL");
    register_expect(16'h000C, 32'h0, '1, "unlisted 0x0C");
    register_expect(16'h0034, 32'h0, '1, "unlisted 0x34");
    register_expect(16'hFFFC, 32'h0, '1, "unlisted 0xFFFC");
    register_write(16'h0040, 32'hFFFF_FFFF);
    register_expect(16'h0040, 32'h0, '1, "unlisted 0x40 after a write");
    register_expect(16'h0013, 32'h0040_0000, 32'h00FF_FFFF, "CLEAR_DEPTH at byte 3");
    register_expect(ADDRESS_CLEAR_STENCIL, 32'h80, 32'hFF, "CLEAR_STENCIL");
    register_expect(ADDRESS_TABLE_BASE_LOW, base[31:0], 32'hFFFF_FFFC, "TABLE_BASE_LOW");
    register_expect(ADDRESS_TABLE_BASE_HIGH, {24'h0, base[39:32]}, 32'hFF, "TABLE_BASE_HIGH");

    // results held back for 300 cycles while one slice receives 30 quads, so
    // that its four collector entries fill and it has to wait for credits
    tile_start(tile_f, 1'b0);
    set_state(LESS, 1'b1);
    for (int k = 0; k < 8; k++) begin
      int positions[$];
      int taken_earlier;
      int taken;
      positions.delete();
      for (int a = 0; a < 256; a++) if (slice_of(a % 16, a / 16) == k) positions.push_back(a);
      wait_results();
      taken_earlier = model.quads_taken;
      result_stall_until = core_cycle + 300;
      for (int n = 0; n < 30; n++)
        void'(quad(positions[n] % 16, positions[n] / 16, stimulus.word(),
                   flat(24'h40_0000 + stimulus.between(-3000, 3000)), stimulus.between(-300000, 300000),
                   stimulus.between(-300000, 300000)));
      wait_gclk(295);
      taken = model.quads_taken - taken_earlier;
      note($sformatf("%0d of 30 quads to slice %0d taken while results were held", taken, k));
      if (taken <= 5)
        mismatch($sformatf("only %0d quads to slice %0d taken while results were held, too few to fill its collector entries", taken, k));
      if (taken >= 30)
        mismatch($sformatf("all 30 quads to slice %0d taken while results were held for 300 cycles", k));
    end
    wait_results();
    tile_end();
    final_checks(0, 1'b1, 1'b0);
    register_expect(ADDRESS_QUAD_COUNT, model.quad_count, '1, "QUAD_COUNT");
    register_expect(ADDRESS_TILE_COUNT, model.tile_count, '1, "TILE_COUNT");
    register_expect(ADDRESS_MISS_COUNT, fabric.table_reads_since_reset, '1, "MISS_COUNT");
    register_expect(ADDRESS_FLUSH_COUNT, fabric.write_bursts_since_reset / 4, '1, "FLUSH_COUNT");
    register_expect(ADDRESS_LOAD_COUNT, fabric.load_bursts_since_reset / 32, '1, "LOAD_COUNT");
  endtask

  // Tiles that meet: A,A, A,B,A, a pass boundary on one tile, a partly touched clear tile
  task automatic test_tiles();
    logic [39:0] base;
    int tile_9;
    int tile_a;
    int tile_b;
    int tile_x;
    int tiles[10];
    base = 40'h00_4000_0000;
    tile_9 = 9;
    tile_a = 12'h101;
    tile_b = 12'h102;
    tile_x = 12'h1F3;
    tiles = '{12'h020, 12'h031, 12'h042, 12'h053, 12'h064, 12'h075, 12'h086, 12'h097, 12'h0A8, 12'h0B9};
    clear_table(base);
    set_entry(base, tile_9 >> 2, 24'h11_0009, 1'b1);
    set_entry(base, tile_a >> 2, 24'h11_0040, 1'b1);
    set_entry(base, tile_x >> 2, 24'h11_007C, 1'b1);
    foreach (tiles[i]) set_entry(base, tiles[i] >> 2, 24'h12_0000 + 24'(tiles[i] >> 2), 1'b1);
    power_up();
    configure(24'h65_4321, 8'h3C, base);

    // pass 1: tile 9 in full, A twice, B, A again, then 9 cleared and touched in slices 0 to 3
    set_state(ALWAYS, 1'b1);
    tile_start(tile_9, 1'b1, tile_a, 1'b1);
    layer(0, 24'h20_0000, 100, -60);
    tile_end();
    set_state(LESS, 1'b1, 1'b1, ALWAYS, KEEP, KEEP, INCR_WRAP);
    tile_start(tile_a, 1'b1, tile_a, 1'b1);
    slice_quads(8'h0F, 64, 24'h10_0000);
    tile_end();
    tile_start(tile_a, 1'b1, tile_b, 1'b1);
    slice_quads(8'hF0, 64, 24'h10_0000);
    slice_quads(8'h03, 16, 24'h0F_0000);
    tile_end();
    tile_start(tile_b, 1'b1, tile_a, 1'b1);
    for (int n = 0; n < 100; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    set_state(LEQUAL, 1'b0, 1'b1, EQUAL, KEEP, KEEP, KEEP);
    tile_start(tile_a, 1'b1, tile_9, 1'b0);
    slice_quads(8'hFF, 64, 24'h10_0000);
    set_state(ALWAYS, 1'b1);
    tile_end();
    tile_start(tile_9, 1'b0);
    slice_quads(8'h0F, 64, 24'h05_0000);
    tile_end();
    wait_quiet();

    // pass 2: 9 loaded again shows the clear value in slices 4 to 7; X in full ends the pass
    tile_start(tile_9, 1'b1, tile_x, 1'b1);
    set_state(EQUAL, 1'b0);
    slice_quads(8'hFF, 256, 24'h65_4321);
    tile_end();
    set_state(ALWAYS, 1'b1);
    tile_start(tile_x, 1'b1);
    layer(1, 24'h33_0000, -70, 90);
    tile_end();

    // pass 3 starts on X while its flush runs
    tile_start(tile_x, 1'b1, tiles[0], 1'b1);
    set_state(EQUAL, 1'b1);
    layer(0, 24'h33_0000, -70, 90, 128);
    set_state(ALWAYS, 1'b1);
    tile_end();

    // a tile that ends with quads queued in slice 0
    tile_start(tiles[0], 1'b1, tiles[1], 1'b1);
    slice_quads(8'h01, 64, 24'h22_0000);
    tile_end();

    // results stalled for 200 cycles while slice 0 still renders the old tile
    tile_start(tiles[1], 1'b1, tiles[2], 1'b1);
    slice_quads(8'h01, 40, 24'h21_0000);
    tile_end();
    tile_start(tiles[2], 1'b1, tiles[3], 1'b1);
    slice_quads(8'hFE, 120, 24'h20_0000);
    slice_quads(8'hFF, 60, 24'h1F_0000);
    tile_end();
    while (!(model.in_tile && model.tile == tiles[1])) @(posedge gclk);
    result_stall_until = core_cycle + 200;

    // depth writes off: nothing to flush
    tile_start(tiles[3], 1'b1, tiles[4], 1'b1);
    set_state(LESS, 1'b0, 1'b1, GREATER, KEEP, KEEP, KEEP);
    for (int n = 0; n < 150; n++) random_quad(stimulus.below(16), stimulus.below(16));
    set_state(ALWAYS, 1'b1);
    tile_end();

    // writes at a tile boundary on the same word
    tile_start(tiles[4], 1'b1, tiles[5], 1'b1);
    set_state(ALWAYS, 1'b1, 1'b1, ALWAYS, KEEP, KEEP, INCR_WRAP);
    for (int k = 0; k < 6; k++) void'(quad(3, 3, k % 2 ? 16'hFF00 : 16'h00FF, flat(24'h44_0000 + k)));
    tile_end();
    tile_start(tiles[5], 1'b1, tiles[9], 1'b1);
    for (int k = 0; k < 6; k++) void'(quad(3, 3, k % 2 ? 16'h00FF : 16'hFF00, flat(24'h45_0000 + k)));
    set_state(LESS, 1'b1);
    tile_end();

    // A, B, A and A, A with tiles of two quads on one word
    tile_start(tiles[9], 1'b1, tiles[8], 1'b1);
    set_state(ALWAYS, 1'b1, 1'b1, ALWAYS, KEEP, KEEP, INCR_WRAP);
    void'(quad(6, 6, 16'h00FF, flat(24'h51_0000)));
    void'(quad(6, 6, 16'h00FF, flat(24'h51_0001)));
    tile_end();
    tile_start(tiles[8], 1'b1, tiles[9], 1'b1);
    void'(quad(6, 6, 16'h00FF, flat(24'h52_0000)));
    void'(quad(6, 6, 16'hFF00, flat(24'h52_0001)));
    tile_end();
    tile_start(tiles[9], 1'b1, tiles[9], 1'b1);
    void'(quad(6, 6, 16'h00FF, flat(24'h53_0000)));
    void'(quad(6, 6, 16'h00FF, flat(24'h53_0001)));
    tile_end();
    tile_start(tiles[9], 1'b1, tiles[6], 1'b1);
    void'(quad(6, 6, 16'h00FF, flat(24'h54_0000)));
    void'(quad(6, 6, 16'hFFFF, flat(24'h54_0001)));
    tile_end();

    // a TILE_START that does not carry the named tile
    tile_start(tiles[6], 1'b1, tiles[7], 1'b1);
    for (int n = 0; n < 60; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    tile_start(tiles[8], 1'b1);
    for (int n = 0; n < 60; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    wait_quiet();
    if (!model.status_sequence_error) mismatch("bench expected STATUS.SEQUENCE_ERROR here");
    check_status(model.status_expected());
    register_write(ADDRESS_STATUS, 32'h10);
    final_checks(0, 1'b1, 1'b1);
    start_sweep();
  endtask

  // Two passes with different clear values and page tables, and a held write during tiles
  task automatic test_passes();
    logic [39:0] first_base;
    logic [39:0] second_base;
    int tiles[6];
    logic [31:0] status;
    bit written;
    first_base = 40'h05_1234_5678;
    second_base = 40'hA0_0000_0100;
    tiles = '{12'h044, 12'h089, 12'h0CE, 12'h113, 12'h158, 12'h19D};
    clear_table(first_base);
    clear_table(second_base);
    foreach (tiles[i]) begin
      set_entry(first_base, tiles[i] >> 2, 24'h20_0000 + 24'(i), i != 5);
      set_entry(second_base, tiles[i] >> 2, 24'h30_0000 + 24'(i * 3), i != 3);
    end
    power_up();
    configure(24'h00_ABCD, 8'h11, first_base);

    // pass 1, with a held write of the clear depth issued during its second tile
    written = 0;
    set_state(LEQUAL, 1'b1, 1'b1, ALWAYS, KEEP, DECR_WRAP, INCR_SAT);
    tile_start(tiles[0], 1'b0, tiles[1], 1'b1);
    for (int n = 0; n < 150; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    tile_start(tiles[1], 1'b1, tiles[2], 1'b0);
    for (int n = 0; n < 150; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    while (!(model.in_tile && model.tile == tiles[1])) @(posedge gclk);
    register_read(ADDRESS_STATUS, status);
    if (!status[STATUS_BUSY]) mismatch("STATUS.BUSY low while a tile renders");
    fork
      begin
        register_write(ADDRESS_CLEAR_DEPTH, 32'h00C0_FFEE);
        written = 1;
      end
    join_none
    tile_start(tiles[2], 1'b0, tiles[3], 1'b1);
    for (int n = 0; n < 150; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    tile_start(tiles[3], 1'b1, tiles[4], 1'b1);
    for (int n = 0; n < 150; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    tile_start(tiles[4], 1'b1);
    for (int n = 0; n < 150; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    wait_taken();
    if (written) mismatch("held CLEAR_DEPTH write acknowledged before the pass ended");
    while (!written) @(posedge rclk);
    wait_quiet();

    // second configuration
    register_write(ADDRESS_CLEAR_STENCIL, 32'hE7);
    register_write(ADDRESS_TABLE_BASE_LOW, second_base[31:0]);
    register_write(ADDRESS_TABLE_BASE_HIGH, {24'h0, second_base[39:32]});
    register_write(ADDRESS_CONTROL, 32'h1);
    register_expect(ADDRESS_CLEAR_DEPTH, 32'h00C0_FFEE, 32'h00FF_FFFF, "CLEAR_DEPTH");
    register_expect(ADDRESS_CLEAR_STENCIL, 32'hE7, 32'hFF, "CLEAR_STENCIL");
    register_expect(ADDRESS_TABLE_BASE_LOW, second_base[31:0], 32'hFFFF_FFFC, "TABLE_BASE_LOW");
    register_expect(ADDRESS_TABLE_BASE_HIGH, {24'h0, second_base[39:32]}, 32'hFF, "TABLE_BASE_HIGH");

    // pass 2 on the second table: tile 3 is unmapped there and tile 5 mapped
    set_state(GEQUAL, 1'b1, 1'b1, NOTEQUAL, INVERT, KEEP, REPLACE, 8'h0F, 8'hF3);
    for (int i = 0; i < 6; i++) begin
      tile_start(tiles[i], i != 1, i < 5 ? tiles[i + 1] : -1, i + 1 != 1);
      for (int n = 0; n < 100; n++) random_quad(stimulus.below(16), stimulus.below(16));
      if (i == 5) begin
        set_state(ALWAYS, 1'b1);
        layer(0, 24'h2A_0000, 9, -9);
      end
      tile_end();
    end

    // the next pass starts on tile 5 while its flush crawls, so a read of
    // it from L2 would return the old image ahead of the writes
    fabric.wready_percent = 15;
    set_state(EQUAL, 1'b0);
    tile_start(tiles[5], 1'b1);
    layer(1, 24'h2A_0000, 9, -9, 64);
    tile_end();
    wait_quiet();
    fabric.wready_percent = 100;

    // back to the first table: pass 1's tiles come back from memory
    register_write(ADDRESS_TABLE_BASE_LOW, first_base[31:0]);
    register_write(ADDRESS_TABLE_BASE_HIGH, {24'h0, first_base[39:32]});
    register_write(ADDRESS_CONTROL, 32'h1);
    set_state(EQUAL, 1'b0);
    tile_start(tiles[0], 1'b1, tiles[3], 1'b1);
    for (int n = 0; n < 100; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    tile_start(tiles[3], 1'b1);
    for (int n = 0; n < 100; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    final_checks(0, 1'b1, 1'b1);
  endtask

  // Misses, unmapped pages, an invalidate racing a walk, error responses
  task automatic test_translation();
    logic [39:0] base;
    int conflict[6];
    int unmapped;
    int mapped;
    int raced;
    int faulty;
    int corrupt;
    int refused;
    longint unsigned key;
    bit acknowledged;
    longint unsigned old_place;
    longint unsigned new_place;
    int old_writes;
    int new_loads;
    base = 40'h00_0300_0000;
    conflict = '{12'h014, 12'h115, 12'h216, 12'h017, 12'h316, 12'h114};
    unmapped = 12'h2A1;
    mapped = 12'h2B2;
    raced = 12'h0E3;
    faulty = 12'h1C9;
    corrupt = 12'h25A;
    refused = 12'h36F;
    clear_table(base);
    foreach (conflict[i]) set_entry(base, conflict[i] >> 2, 24'h40_0000 + 24'(conflict[i] >> 2), 1'b1);
    set_entry(base, mapped >> 2, 24'h41_1111, 1'b1);
    set_entry(base, raced >> 2, 24'h42_0001, 1'b1);
    set_entry(base, faulty >> 2, 24'h43_0000, 1'b1);
    set_entry(base, corrupt >> 2, 24'h44_0000, 1'b1);
    set_entry(base, refused >> 2, 24'h45_0000, 1'b1);
    power_up();
    configure(24'h7A_BCDE, 8'h21, base);

    // pages that share a cache index
    set_state(LESS, 1'b1, 1'b1, ALWAYS, KEEP, KEEP, INCR_WRAP);
    foreach (conflict[i]) begin
      tile_start(conflict[i], 1'b1, i < 5 ? conflict[i + 1] : -1);
      for (int n = 0; n < 40; n++) random_quad(stimulus.below(16), stimulus.below(16));
      tile_end();
    end
    wait_quiet();
    if (fabric.table_reads < 6) mismatch($sformatf("only %0d page walks for six conflicting pages", fabric.table_reads));

    // unmapped pages: loads give the clear value, flushes are dropped
    set_state(EQUAL, 1'b1);
    tile_start(unmapped, 1'b1, mapped, 1'b1);
    slice_quads(8'hFF, 64, 24'h7A_BCDE);
    tile_end();
    tile_start(mapped, 1'b1, unmapped + 1, 1'b1);
    for (int n = 0; n < 60; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    set_state(ALWAYS, 1'b1);
    tile_start(unmapped + 1, 1'b1);
    layer(0, 24'h12_0000, 7, 7);
    tile_end();
    wait_quiet();

    // An invalidate while the fabric holds the walk of the tile's flush. The
    // page is walked once before, so a stale walk that marked the cache entry
    // valid again would hand the old translation to the next tile.
    set_state(ALWAYS, 1'b1);
    tile_start(raced, 1'b1);
    layer(2, 24'h0C_0000, -5, 3, 96);
    tile_end();
    wait_quiet();
    register_write(ADDRESS_CONTROL, 32'h1);
    fabric.hold_table_reads = 1;
    tile_start(raced, 1'b0);
    begin
      int n;
      n = 0;
      while (fabric.table_read_held == 0) begin
        @(posedge gclk);
        n++;
        if (n > 5000) fatal("no page walk seen for the flush of a tile from the clear value");
      end
    end
    set_entry(base, raced >> 2, 24'h42_0777, 1'b1);
    acknowledged = 0;
    fork
      begin
        register_write(ADDRESS_CONTROL, 32'h1);
        acknowledged = 1;
      end
    join_none
    repeat (30) @(posedge rclk);
    if (acknowledged) mismatch("invalidate acknowledged while a walk it must wait for is held");
    fabric.hold_table_reads = 0;
    set_state(ALWAYS, 1'b1, 1'b1, ALWAYS, KEEP, KEEP, REPLACE);
    layer(1, 24'h0A_0000, 11, 13, 128);
    tile_end();
    while (!acknowledged) @(posedge rclk);
    wait_quiet();

    // the next tile on the page loads from and flushes to the new physical page
    old_place = tile_address(24'h42_0001, raced);
    new_place = tile_address(24'h42_0777, raced);
    old_writes = tile_write_bursts(old_place);
    new_loads = fabric.load_bursts.exists(new_place >> 14) ? fabric.load_bursts[new_place >> 14] : 0;
    tile_start(raced, 1'b1);
    set_state(EQUAL, 1'b0);
    wait_taken();
    if (!fabric.load_bursts.exists(new_place >> 14) || fabric.load_bursts[new_place >> 14] != new_loads + 32)
      mismatch($sformatf("tile %03h was not loaded from its new physical page %010h after the invalidate", raced, new_place));
    layer(1, 24'h0A_0000, 11, 13, 128);
    set_state(ALWAYS, 1'b1);
    layer(3, 24'h0B_0000, -7, 5, 64);
    tile_end();
    wait_results();
    for (int n = 0; n < 4000 && model.flushes_pending(); n++) @(posedge gclk);
    if (tile_write_bursts(old_place) != old_writes)
      mismatch($sformatf("tile %03h wrote to its old physical page %010h after the invalidate", raced, old_place));
    if (tile_write_bursts(new_place) == 0)
      mismatch($sformatf("tile %03h was not flushed to its new physical page %010h after the invalidate", raced, new_place));
    wait_quiet();

    // a page-table read with an error response: not present, TABLE_ERROR
    register_write(ADDRESS_CONTROL, 32'h1);
    key = (longint'(base) + 4 * longint'(faulty >> 2)) >> 5;
    fabric.table_error[key] = 1;
    set_state(EQUAL, 1'b1);
    tile_start(faulty, 1'b1);
    slice_quads(8'hFF, 80, 24'h7A_BCDE);
    tile_end();
    wait_quiet();
    check_status(model.status_expected());
    if (!fabric.table_error_seen) mismatch("the page-table read with the error response was never taken");
    fabric.table_error.delete();
    register_write(ADDRESS_CONTROL, 32'h1);
    register_write(ADDRESS_STATUS, 32'h2);

    // a load beat with an error response is stored as received
    key = (tile_address(24'h44_0000, corrupt) >> 5) + 64 * 2 + 5;
    fabric.read_error[key] = 1;
    set_state(LESS, 1'b1);
    tile_start(corrupt, 1'b1);
    slice_quads(8'h04, 64, 24'hFF_FFF0);
    for (int n = 0; n < 40; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    wait_quiet();
    check_status(model.status_expected());
    if (!fabric.read_error_seen) mismatch("the load beat with the error response was never taken");
    fabric.read_error.delete();
    register_write(ADDRESS_STATUS, 32'h4);

    // a write burst with an error response: WRITE_ERROR, the flush still completes
    key = (tile_address(24'h45_0000, refused) + 2048 * 3 + 512) >> 5;
    fabric.write_error[key] = 1;
    set_state(ALWAYS, 1'b1);
    tile_start(refused, 1'b1);
    layer(0, 24'h50_0000, -3, 9);
    tile_end();
    wait_quiet();
    check_status(model.status_expected());
    if (!fabric.write_error_seen) mismatch("the write burst with the error response was never answered");
    fabric.write_error.delete();
    register_write(ADDRESS_STATUS, 32'h8);
    final_checks(0, 1'b1, 1'b1);
  endtask

  // gclk reset in mid-traffic, with a held register write pending across it
  task automatic test_reset_gclk();
    int tiles[5];
    int after[3];
    bit written;
    longint unsigned flushed;
    int n;
    int first;
    tiles = '{12'h104, 12'h189, 12'h20E, 12'h293, 12'h318};
    after = '{12'h055, 12'h0DA, 12'h15F};
    clear_table(40'h0);
    foreach (tiles[i]) set_entry(40'h0, tiles[i] >> 2, 24'h50_0000 + 24'(i), 1'b1);
    foreach (after[i]) set_entry(40'h0, after[i] >> 2, 24'h51_0000 + 24'(i), 1'b1);
    power_up();
    configure(24'h12_3456, 8'h99, 40'h0);

    written = 0;
    set_state(LESS, 1'b1, 1'b1, ALWAYS, KEEP, KEEP, INCR_WRAP);
    foreach (tiles[i]) begin
      tile_start(tiles[i], 1'b1, i < 4 ? tiles[i + 1] : -1);
      layer(i % 4, 24'hA0_0000 - i * 24'h10_0000, 40, -30, 300);
      tile_end();
    end
    while (!(model.in_tile && model.tile == tiles[1])) @(posedge gclk);
    fork
      begin
        register_write(ADDRESS_CLEAR_STENCIL, 32'h5C);
        written = 1;
      end
    join_none

    // reset once tile 1's flush is half written
    flushed = tile_address(24'h50_0001, tiles[1]) >> 11;
    n = 0;
    while (!(fabric.write_beats.exists(flushed + 3) && fabric.write_beats[flushed + 3] >= 32)) begin
      @(posedge gclk);
      n++;
      if (n > 20000) fatal("tile 1 was never flushed");
    end
    fabric.zero_strobe_allowed = 1;
    quad_probe = 1;
    @(posedge gclk);
    #0.05;
    command_queue.delete();
    first = taken_cycles.size();
    tile_start(after[0], 1'b1, after[1], 1'b1);
    layer(1, 24'h60_0000, 5, 5, 200);
    tile_end();
    tile_start(after[1], 1'b1);
    layer(2, 24'h60_0000, 5, 5, 200);
    tile_end();
    gclk_reset_pulse(15);
    while (gclk_window.active) @(posedge gclk);
    n = 0;
    while (taken_cycles.size() <= first) begin
      @(posedge gclk);
      n++;
      if (n > 5000) fatal("first command after the gclk reset not taken");
    end
    wait_quiet();
    while (!written) @(posedge rclk);
    fabric.zero_strobe_allowed = 0;

    // the held write completed on the reset configuration
    register_expect(ADDRESS_CLEAR_STENCIL, 32'h5C, 32'hFF, "CLEAR_STENCIL written across the reset");
    register_expect(ADDRESS_CLEAR_DEPTH, 32'h00FF_FFFF, 32'h00FF_FFFF, "CLEAR_DEPTH after the reset");
    register_expect(ADDRESS_TABLE_BASE_LOW, 32'h0, '1, "TABLE_BASE_LOW after the reset");
    set_state(ALWAYS, 1'b1, 1'b1, EQUAL, KEEP, KEEP, KEEP);
    tile_start(after[2], 1'b0);
    for (int k = 0; k < 32; k++) void'(quad(k % 16, k / 2, 16'hFFFF, flat(24'h10_0000 + k), 0, 0, 8'h5C));
    tile_end();
    final_checks(1, 1'b0, 1'b0);
    register_expect(ADDRESS_QUAD_COUNT, model.quad_count, '1, "QUAD_COUNT since the reset");
    register_expect(ADDRESS_TILE_COUNT, model.tile_count, '1, "TILE_COUNT since the reset");
    register_reset_sweep();
  endtask

  // All three resets together, as at power-up
  task automatic unit_reset();
    @(posedge rclk);
    #(0.45 * RCLK_PERIOD);
    gclk_reset_n = 1'b0;
    gclk_window.fall($realtime);
    fclk_reset_n = 1'b0;
    fclk_window.fall($realtime);
    rclk_reset_n = 1'b0;
    rclk_window.fall($realtime);
    @(posedge rclk);
    power_up();
  endtask

  function automatic int queue_access(bit write, logic [15:0] address, logic [31:0] data);
    int id;
    id = next_access_id++;
    register_queue.push_back('{write: write, address: address, data: data, id: id});
    return id;
  endfunction

  task automatic wait_access(int id, string what);
    int n;
    n = 0;
    while (!register_done.exists(id)) begin
      @(posedge rclk);
      n++;
      if (n > 200) fatal($sformatf("%s not acknowledged within 200 rclk cycles", what));
    end
  endtask

  // A write with a read held on behind it, and a gclk reset of 8 cycles that
  // starts at each gclk cycle from 10 to 40 after the write's request rose.
  // A write that the gclk side served before its domain entered reset is
  // undone by the reset, and one still pending then completes after it. The
  // ports show which only at the ends: acknowledged before the reset means
  // served, and a reset that began before the request could pass the two
  // synchronizer flops means pending. In between either value is legal.
  task automatic register_reset_sweep();
    int undone;
    int kept;
    real request_time;
    bit either;
    undone = 0;
    kept = 0;
    for (int start = 10; start <= 40; start++) begin
      int first_acknowledge;
      int load_id;
      int write_id;
      int identity_id;
      int readback_id;
      logic [31:0] expected;
      string trial;
      trial = $sformatf("gclk reset %0d cycles after the write's request", start);
      unit_reset();
      first_acknowledge = acknowledges_seen;

      // read data at 0 before the pair
      load_id = queue_access(1'b0, ADDRESS_LOAD_COUNT, 32'h0);
      wait_access(load_id, {trial, ": LOAD_COUNT read"});
      if (register_result[load_id] !== 32'h0)
        mismatch($sformatf("%s: LOAD_COUNT reads %08h on an idle unit", trial, register_result[load_id]));

      // the pair, with reg_request kept high from the write into the read
      write_id = queue_access(1'b1, ADDRESS_TABLE_BASE_HIGH, 32'h5);
      identity_id = queue_access(1'b0, ADDRESS_IDENTITY, 32'h0);
      wait (reg_request === 1'b1 && reg_write === 1'b1 && reg_address === ADDRESS_TABLE_BASE_HIGH);
      request_time = $realtime;
      repeat (start - 1) @(posedge gclk);
      gclk_reset_pulse(8);
      wait_access(write_id, {trial, ": TABLE_BASE_HIGH write"});
      wait_access(identity_id, {trial, ": IDENTITY read"});
      if (register_result[identity_id] !== IDENTITY_VALUE)
        mismatch($sformatf("%s: IDENTITY reads %08h, expected %08h", trial, register_result[identity_id], IDENTITY_VALUE));

      // idle port, then the write read back
      repeat (6) @(posedge rclk);
      either = 1'b1;
      expected = 32'h0;
      if (register_done_time[write_id] < gclk_window.start_time) begin
        either = 1'b0;
      end else if (gclk_window.start_time < request_time + 2.0 * gclk_period) begin
        either = 1'b0;
        expected = 32'h5;
      end
      readback_id = queue_access(1'b0, ADDRESS_TABLE_BASE_HIGH, 32'h0);
      wait_access(readback_id, {trial, ": TABLE_BASE_HIGH read"});
      if (register_result[readback_id] === 32'h0) undone++;
      if (register_result[readback_id] === 32'h5) kept++;
      if (either ? register_result[readback_id] !== 32'h0 && register_result[readback_id] !== 32'h5
                 : register_result[readback_id] !== expected)
        mismatch($sformatf("%s: TABLE_BASE_HIGH reads %08h, expected %08h%s (write acknowledged at %0.3f ns, gclk reset from %0.3f ns)",
                           trial, register_result[readback_id], expected, either ? " or 00000005" : "",
                           register_done_time[write_id],
                           gclk_window.start_time));
      if (acknowledges_seen - first_acknowledge != 4)
        mismatch($sformatf("%s: %0d acknowledges for 4 accesses", trial, acknowledges_seen - first_acknowledge));
    end
    note($sformatf("register pair across a gclk reset at 31 starts: %0d writes undone by the reset, %0d kept", undone, kept));
  endtask

  // fclk resets: the last responses of an A,B,A flush, a load, a page walk
  task automatic test_reset_fclk();
    logic [39:0] base;
    int tile_a;
    int tile_b;
    int tile_c;
    int tile_d;
    int tile_e;
    longint unsigned region;
    int n;
    int walks;
    base = 40'h01_0000_0000;
    tile_a = 12'h061;
    tile_b = 12'h0E2;
    tile_c = 12'h163;
    tile_d = 12'h1E4;
    tile_e = 12'h265;
    clear_table(base);
    set_entry(base, tile_a >> 2, 24'h61_0001, 1'b1);
    set_entry(base, tile_b >> 2, 24'h61_0002, 1'b1);
    set_entry(base, tile_c >> 2, 24'h61_0003, 1'b1);
    set_entry(base, tile_d >> 2, 24'h61_0004, 1'b1);
    set_entry(base, tile_e >> 2, 24'h61_0005, 1'b1);
    power_up();
    configure(24'h01_0203, 8'h04, base);

    set_state(ALWAYS, 1'b1);
    tile_start(tile_a, 1'b1, tile_b, 1'b1);
    layer(0, 24'h70_0000, 3, 3);
    tile_end();
    tile_start(tile_b, 1'b1, tile_a, 1'b1);
    set_state(LESS, 1'b1);
    layer(1, 24'h60_0000, 1, 1);
    layer(0, 24'h5F_0000, 1, 1);
    layer(3, 24'h5E_0000, 1, 1);
    layer(2, 24'h5D_0000, 1, 1);
    layer(1, 24'h5C_0000, 1, 1, 200);
    tile_end();
    tile_start(tile_a, 1'b1, tile_c, 1'b1);
    set_state(EQUAL, 1'b0);
    layer(0, 24'h70_0000, 3, 3);
    layer(0, 24'h70_0000, 3, 3);
    set_state(ALWAYS, 1'b1);
    layer(2, 24'h50_0000, 2, 2, 300);
    tile_end();
    tile_start(tile_c, 1'b1, tile_d, 1'b1);
    layer(1, 24'h40_0000, 2, 2);
    layer(3, 24'h3F_0000, 2, 2);
    layer(0, 24'h3E_0000, 2, 2);
    tile_end();
    tile_start(tile_d, 1'b1, tile_e, 1'b0);
    layer(2, 24'h30_0000, 2, 2);
    tile_end();
    tile_start(tile_e, 1'b0);
    layer(0, 24'h20_0000, 2, 2, 100);
    tile_end();

    // all of A's write data taken and its last responses pending
    region = tile_address(24'h61_0001, tile_a) >> 11;
    n = 0;
    forever begin
      int beats;
      int responses;
      beats = 0;
      responses = 0;
      for (int k = 0; k < 8; k++) begin
        if (fabric.write_beats.exists(region + k)) beats += fabric.write_beats[region + k];
        if (fabric.write_responses.exists(region + k)) responses += fabric.write_responses[region + k];
      end
      if (beats >= 512 && responses < 32) break;
      if (responses >= 32) fatal("A's flush answered before the reset could be placed");
      @(posedge fclk);
      n++;
      if (n > 40000) fatal("A's flush never completed its data");
    end
    fclk_reset_and_check("the last responses of A's flush", 1'b1);

    // during C's load
    region = tile_address(24'h61_0003, tile_c) >> 14;
    n = 0;
    while (!(fabric.load_bursts.exists(region) && fabric.load_bursts[region] >= 6)) begin
      @(posedge fclk);
      n++;
      if (n > 40000) fatal("C was never loaded");
    end
    if (fabric.load_end_cycle.exists(region)) fatal("C's load finished before the reset could be placed");
    fclk_reset_and_check("C's load", 1'b0);

    // during the page walk for D's load, which misses after an invalidate
    walks = fabric.table_reads;
    fork
      register_write(ADDRESS_CONTROL, 32'h1);
    join_none
    n = 0;
    while (fabric.table_reads == walks) begin
      @(posedge fclk);
      n++;
      if (n > 80000) fatal("no page walk after the invalidate");
    end
    fclk_reset_and_check("a page walk", 1'b1);

    // a second reset while the crossings reopen after the first
    begin
      int tile_f;
      tile_f = 12'h2E6;
      set_entry(base, tile_f >> 2, 24'h61_0006, 1'b1);
      tile_start(tile_f, 1'b1);
      layer(1, 24'h10_0000, 1, 1, 200);
      tile_end();
      while (!(model.in_tile && model.tile == tile_f)) @(posedge gclk);
      fclk_reset_pulse(5);
      while (fclk_window.active) @(posedge fclk);
      @(posedge fclk);
      fclk_reset_and_check("the reopening after a reset", 1'b1);
    end
    final_checks(2, 1'b0, 1'b0);
    register_expect(ADDRESS_QUAD_COUNT, model.quad_count, '1, "QUAD_COUNT");
    register_expect(ADDRESS_TILE_COUNT, model.tile_count, '1, "TILE_COUNT");
  endtask

  // Quads keep flowing through an fclk reset unless the tile waits for its load
  task automatic fclk_reset_and_check(string what, bit rendering);
    int taken_before;
    int handshakes;
    int n;
    taken_before = taken_cycles.size();
    if (model.load_needed()) rendering = 0;
    $display("fclk reset during %s at %0.3f ns", what, $realtime);
    fclk_reset_pulse(10);
    while (fclk_window.active) @(posedge fclk);
    if (rendering && command_queue.size() > 0 && taken_cycles.size() == taken_before)
      mismatch($sformatf("no command taken during the fclk reset (%s)", what));
    n = 0;
    handshakes = fabric.ar_handshakes + fabric.aw_handshakes;
    while (fabric.ar_handshakes + fabric.aw_handshakes == handshakes) begin
      @(posedge fclk);
      n++;
      if (n > 2000) begin
        mismatch($sformatf("no AXI request within 2000 fclk cycles after the fclk reset (%s)", what));
        break;
      end
    end
  endtask

  // rclk resets: a held write in progress, then an access right after the reset
  task automatic test_reset_rclk();
    logic [39:0] base;
    int tiles[4];
    logic [31:0] value;
    bit abandoned;
    bit done;
    base = 40'h00_0077_7700;
    tiles = '{12'h071, 12'h0F2, 12'h173, 12'h1F4};
    clear_table(base);
    foreach (tiles[i]) set_entry(base, tiles[i] >> 2, 24'h70_0000 + 24'(i), 1'b1);
    power_up();
    configure(24'h0F_0F0F, 8'h0F, base);

    set_state(LESS, 1'b1);
    foreach (tiles[i]) begin
      tile_start(tiles[i], i % 2, i < 3 ? tiles[i + 1] : -1, (i + 1) % 2);
      layer(i, 24'h80_0000 - i * 24'h8_0000, -9, 4, 300);
      tile_end();
    end
    while (!(model.in_tile && model.tile == tiles[1])) @(posedge gclk);
    done = 0;
    fork
      begin
        register_access(1'b1, ADDRESS_CLEAR_DEPTH, 32'h0034_5678, value, abandoned);
        done = 1;
      end
    join_none
    repeat (20) @(posedge rclk);
    if (done) mismatch("held write acknowledged while tiles are in flight");
    register_probe = 1;
    rclk_reset_pulse(6);
    while (rclk_window.active) @(posedge rclk);
    while (!done) @(posedge rclk);
    if (!abandoned) note("the held write was acknowledged across the rclk reset");
    repeat (8) @(posedge rclk);
    if (probes_served == 0) mismatch("IDENTITY read offered through the rclk reset was not served");

    // the write repeated, as software would
    register_write(ADDRESS_CLEAR_DEPTH, 32'h0034_5678);
    wait_quiet();
    register_expect(ADDRESS_CLEAR_DEPTH, 32'h0034_5678, 32'h00FF_FFFF, "CLEAR_DEPTH");
    register_expect(ADDRESS_TABLE_BASE_LOW, base[31:0], 32'hFFFF_FFFC, "TABLE_BASE_LOW kept");
    register_expect(ADDRESS_CLEAR_STENCIL, 32'h0F, 32'hFF, "CLEAR_STENCIL kept");

    // a quiet rclk reset, with a read offered in the first cycle after it
    fork
      rclk_reset_pulse(4);
    join_none
    while (!rclk_window.active) @(posedge rclk);
    register_expect(ADDRESS_TABLE_BASE_HIGH, {24'h0, base[39:32]}, 32'hFF, "TABLE_BASE_HIGH right after the rclk reset");

    set_state(EQUAL, 1'b1);
    tile_start(tiles[2], 1'b0, tiles[0], 1'b1);
    slice_quads(8'hFF, 64, 24'h34_5678);
    tile_end();
    tile_start(tiles[0], 1'b1);
    for (int n = 0; n < 60; n++) random_quad(stimulus.below(16), stimulus.below(16));
    tile_end();
    final_checks(0, 1'b1, 1'b1);
  endtask

  // Random command stream with stalls on results and the fabric
  task automatic test_random();
    logic [39:0] base;
    int tiles[8];
    int passes;
    base = 40'h33_0000_1000;
    tiles = '{12'h040, 12'h041, 12'h042, 12'h0C5, 12'h106, 12'h107, 12'h2F0, 12'h3FF};
    clear_table(base);
    foreach (tiles[i]) set_entry(base, tiles[i] >> 2, 24'h90_0000 + 24'(tiles[i] >> 2), tiles[i] != 12'h3FF);
    power_up();
    configure(24'h55_5555, 8'hAA, base);

    fabric.arready_percent = 70;
    fabric.awready_percent = 60;
    fabric.wready_percent = 75;
    fabric.rvalid_percent = 80;
    fabric.bvalid_percent = 70;
    fabric.bvalid_extra = 30;
    result_ready_percent = 75;
    quad_gap_percent = 15;
    fork
      forever begin
        wait_gclk(traffic.between(300, 1500));
        result_stall_until = core_cycle + traffic.between(20, 150);
      end
    join_none

    passes = 4;
    for (int p = 0; p < passes; p++) begin
      int count;
      int order[$];
      bit sources[$];
      bit invalidating;
      count = stimulus.between(5, 9);
      for (int i = 0; i < count; i++) begin
        order.push_back(tiles[stimulus.below(8)]);
        sources.push_back(stimulus.chance(80));
      end
      invalidating = 0;
      for (int i = 0; i < count; i++) begin
        int quads;
        tile_start(order[i], sources[i], i + 1 < count ? order[i + 1] : -1, i + 1 < count ? sources[i + 1] : 1'b1);
        quads = stimulus.between(10, 160);
        for (int q = 0; q < quads; q++) begin
          int x;
          int y;
          if (stimulus.chance(6)) random_state();
          case (stimulus.below(5))
            0: begin x = 5; y = 6; end
            1: begin x = stimulus.below(4) * 4; y = stimulus.below(4) * 4 + 1; end
            default: begin x = stimulus.below(16); y = stimulus.below(16); end
          endcase
          random_quad(x, y);
        end
        tile_end();
        if (stimulus.chance(4)) void'(quad(stimulus.below(16), stimulus.below(16), 16'hFFFF, flat(3)));
        if (i == 1 && stimulus.chance(50)) begin
          invalidating = 1;
          fork
            register_write(ADDRESS_CONTROL, 32'h1);
          join_none
        end
      end
      wait_taken();
      if (invalidating) wait_quiet();

      // between passes: new clear values, sometimes a new mapping
      if (stimulus.chance(60)) begin
        register_write(ADDRESS_CLEAR_DEPTH, stimulus.word());
        register_write(ADDRESS_CLEAR_STENCIL, stimulus.word());
      end
      if (stimulus.chance(50)) begin
        wait_quiet();
        set_entry(base, tiles[stimulus.below(8)] >> 2, 24'h98_0000 + 24'(stimulus.below(4096)), stimulus.chance(80));
        register_write(ADDRESS_CONTROL, 32'h1);
      end
    end
    result_ready_percent = 100;
    result_stall_until = 0;
    final_checks(0, 1'b1, 1'b1);
  endtask

  // Cases that the protocol models found
  function automatic void position_quads(int slice, int first, int count, longint depth, ref int tags[$]);
    int n;
    n = 0;
    for (int a = first; a < 256 && n < count; a++) begin
      if (slice_of(a % 16, a / 16) != slice) continue;
      tags.push_back(quad(a % 16, a / 16, 16'hFFFF, flat(depth) - 16 * n, 5, -3));
      n++;
    end
    if (n < count) mismatch($sformatf("bench: only %0d of %0d positions of slice %0d from %0d", n, count, slice, first));
  endfunction

  function automatic void every_slice_quads(int count, longint depth, ref int tags[$]);
    for (int k = 0; k < 8; k++) position_quads(k, 0, count, depth - 64 * k, tags);
  endfunction

  function automatic void clear_quads(logic [23:0] clear_depth, ref int tags[$]);
    for (int k = 0; k < 8; k++)
      for (int a = 64; a < 256; a += 37) tags.push_back(quad(a % 16, (a / 16 + k) % 16, 16'hFFFF, flat(clear_depth)));
  endfunction

  task automatic expect_full_masks(ref int tags[$], input string what);
    int bad;
    bad = 0;
    if (tags.size() == 0) mismatch($sformatf("bench: %s has no quads", what));
    foreach (tags[i]) begin
      if (!model.returned_masks.exists(tags[i])) begin
        mismatch($sformatf("%s: no result for tag %0d", what, tags[i]));
        bad++;
      end else if (model.returned_masks[tags[i]] !== 16'hFFFF) begin
        mismatch($sformatf("%s: tag %0d returned mask %04h, every sample should pass", what, tags[i],
                           model.returned_masks[tags[i]]));
        bad++;
      end
      if (bad >= 4) break;
    end
  endtask

  function automatic int tile_loads(longint unsigned address);
    return fabric.load_bursts.exists(address >> 14) ? fabric.load_bursts[address >> 14] : 0;
  endfunction

  // Holds results so that slice 5 takes five quads (four collector entries
  // and the result register), keeps three more in its queue and fills it
  // with the TILE_END pushed behind them. The TILE_START after that then
  // waits for a credit from slice 5 while the spill engine grants it and
  // prepares the next tile.
  function automatic void stall_slice_five(int first, longint depth, ref int tags[$]);
    result_stall_until = core_cycle + 1000000;
    position_quads(5, first, 8, depth, tags);
  endfunction

  // The TILE_START pushed as command start_index must still wait, with at
  // most the command behind it taken into the unit.
  task automatic release_results(int cycles, int start_index);
    wait_gclk(cycles);
    if (taken_cycles.size() <= start_index || taken_cycles.size() > start_index + 2)
      mismatch($sformatf("bench: %0d commands taken while the TILE_START at command %0d should wait on slice 5",
                         taken_cycles.size(), start_index));
    result_stall_until = 0;
  endtask

  task automatic test_counterexamples();
    int four;
    int nine;
    int last;
    int chain[9];
    int lone_x[8] = '{4, 11, 5, 10, 2, 13, 3, 12};
    int lone_y[8] = '{1, 4, 7, 10, 13, 0, 3, 6};
    logic [23:0] four_ppn;
    logic [23:0] nine_ppn;
    int first_tags[$];
    int replay_tags[$];
    int clear_tags[$];
    int loads_before;
    longint unsigned old_place;
    bit acknowledged;
    real acknowledge_time;
    real release_time;
    int held_at_acknowledge;
    int start_index;
    int n;
    four = 12'h004;
    nine = 12'h009;
    last = 12'h0F0;
    four_ppn = 24'h61_0001;
    nine_ppn = 24'h61_0002;
    foreach (chain[i]) chain[i] = 12'h100 + 5 * i;
    clear_table(40'h0);
    set_entry(40'h0, four >> 2, four_ppn, 1'b1);
    set_entry(40'h0, nine >> 2, nine_ppn, 1'b1);
    set_entry(40'h0, last >> 2, 24'h61_003C, 1'b1);
    foreach (chain[i]) set_entry(40'h0, chain[i] >> 2, 24'h62_0000 + 24'(chain[i] >> 2), 1'b1);
    power_up();
    configure(24'hC0_FFEE, 8'h5A, 40'h0);

    // C4: a lone quad on one row of slice i in tile i, with TILE_END right
    // behind it, so that every tile_done comes at once and the flush starts
    // at once
    set_state(ALWAYS, 1'b1);
    for (int i = 0; i < 8; i++) begin
      tile_start(chain[i], 1'b1, chain[i + 1], 1'b1);
      void'(quad(lone_x[i], lone_y[i], i % 2 ? 16'h00FF : 16'hFF00, flat(24'h12_3400 + 24'(i * 16'h0101)), 7, -5));
      tile_end();
    end
    tile_start(chain[8], 1'b1);
    void'(quad(0, 0, 16'hFFFF, flat(24'h00_0100)));
    tile_end();
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      int x;
      int y;
      int py;
      longint unsigned address;
      logic [255:0] beat;
      x = lone_x[i];
      y = lone_y[i];
      py = i % 2 ? 0 : 1;
      if (slice_of(x, y) != i) mismatch($sformatf("bench: the lone quad of tile %0d lies in slice %0d", i, slice_of(x, y)));
      address = tile_address(24'h62_0000 + 24'(chain[i] >> 2), chain[i]) + 2048 * slice_of(x, y) + 32 * word_of(x, y, py);
      beat = fabric_memory.read(address >> 5);
      for (int px = 0; px < 2; px++)
        for (int s = 0; s < 4; s++) begin
          logic [23:0] expected;
          expected = sample_depth(flat(24'h12_3400 + 24'(i * 16'h0101)), 32'sd7, -32'sd5, px, py, s);
          if (beat[32 * (4 * px + s) +: 24] !== expected)
            mismatch($sformatf("C4: tile %03h flushed depth %06h for pixel (%0d,%0d) sample %0d of its lone quad, expected %06h",
                               chain[i], beat[32 * (4 * px + s) +: 24], px, py, s, expected));
        end
    end

    // C2: 4 from the clear value naming 4 from memory (kept), then 4 from
    // memory naming 4 from the clear value, whose TILE_START waits on slice 5
    // while the third 4's clear fill runs
    loads_before = tile_loads(tile_address(four_ppn, four));
    set_state(ALWAYS, 1'b1);
    tile_start(four, 1'b0, four, 1'b1);
    every_slice_quads(6, 24'h40_0000, first_tags);
    wait_results();
    stall_slice_five(128, 24'h30_0000, first_tags);
    tile_end();
    start_index = commands_pushed;
    tile_start(four, 1'b1, four, 1'b0);
    set_state(EQUAL, 1'b0);
    every_slice_quads(6, 24'h40_0000, replay_tags);
    position_quads(5, 128, 8, 24'h30_0000, replay_tags);
    release_results(800, start_index);
    tile_end();
    tile_start(four, 1'b0);
    clear_quads(24'hC0_FFEE, clear_tags);
    tile_end();
    wait_quiet();
    expect_full_masks(replay_tags, "C2: the second 4 against the first 4's depth");
    expect_full_masks(clear_tags, "C2: the third 4 against the clear depth");
    if (tile_loads(tile_address(four_ppn, four)) != loads_before)
      mismatch("C2: tile 4 was read from L2, though it was kept and then started from the clear value");
    first_tags.delete();
    replay_tags.delete();

    // C3: a pass of one tile ends with slice 5 stalled, and the next pass
    // starts with 9 from the clear value naming 9 from memory
    tile_start(last, 1'b1);
    set_state(ALWAYS, 1'b1);
    every_slice_quads(2, 24'h20_0000, first_tags);
    wait_results();
    stall_slice_five(128, 24'h1F_0000, first_tags);
    tile_end();
    first_tags.delete();
    loads_before = tile_loads(tile_address(nine_ppn, nine));
    start_index = commands_pushed;
    tile_start(nine, 1'b0, nine, 1'b1);
    release_results(800, start_index);
    every_slice_quads(6, 24'h50_0000, first_tags);
    wait_results();
    stall_slice_five(128, 24'h4F_0000, first_tags);
    tile_end();

    // the second 9 waits on slice 5 while the third is compared with it
    start_index = commands_pushed;
    tile_start(nine, 1'b1, nine, 1'b1);
    set_state(EQUAL, 1'b0);
    every_slice_quads(6, 24'h50_0000, replay_tags);
    position_quads(5, 128, 8, 24'h4F_0000, replay_tags);
    release_results(800, start_index);
    set_state(ALWAYS, 1'b1);
    position_quads(2, 160, 4, 24'h48_0000, first_tags);
    wait_results();
    stall_slice_five(192, 24'h47_0000, first_tags);
    tile_end();
    start_index = commands_pushed;
    tile_start(nine, 1'b1);
    set_state(EQUAL, 1'b0);
    every_slice_quads(6, 24'h50_0000, replay_tags);
    position_quads(5, 128, 8, 24'h4F_0000, replay_tags);
    position_quads(2, 160, 4, 24'h48_0000, replay_tags);
    position_quads(5, 192, 8, 24'h47_0000, replay_tags);
    release_results(800, start_index);
    tile_end();
    wait_quiet();
    expect_full_masks(replay_tags, "C3: the second and third 9 against the writes of the earlier 9s");
    if (tile_loads(tile_address(nine_ppn, nine)) != loads_before)
      mismatch("C3: tile 9 was read from L2, though every 9 after the first keeps its slot");
    final_checks(0, 1'b1, 1'b1);
    replay_tags.delete();
    clear_tags.delete();

    // C1: an invalidate waits for a load whose read data the fabric holds,
    // and a gclk reset comes meanwhile. The invalidate, taken again after the
    // reset, may be acknowledged only once the held data has been returned and
    // discarded, and no AXI access to the old page may follow the acknowledge.
    register_write(ADDRESS_CONTROL, 32'h1);
    old_place = tile_address(four_ppn, four);
    loads_before = tile_loads(old_place);
    fabric.hold_load_reads = 1;
    tile_start(four, 1'b1);
    n = 0;
    while (tile_loads(old_place) == loads_before) begin
      @(posedge gclk);
      n++;
      if (n > 5000) fatal("C1: tile 4's load issued no read burst");
    end
    wait_gclk(20);
    set_entry(40'h0, four >> 2, four_ppn, 1'b0);
    acknowledged = 0;
    held_at_acknowledge = -1;
    fork
      begin
        register_write(ADDRESS_CONTROL, 32'h1);
        acknowledged = 1;
        acknowledge_time = $realtime;
        held_at_acknowledge = fabric.read_queue;
      end
    join_none
    repeat (20) @(posedge rclk);
    if (acknowledged) mismatch("C1: invalidate acknowledged while the load that it waits for is held");
    gclk_reset_pulse(4);
    while (gclk_window.active) @(posedge gclk);
    repeat (60) @(posedge rclk);
    if (acknowledged)
      mismatch($sformatf("C1: invalidate acknowledged after the gclk reset while the fabric still held %0d read bursts of the old page",
                         held_at_acknowledge));
    release_time = $realtime;
    fabric.hold_load_reads = 0;
    n = 0;
    while (!acknowledged) begin
      @(posedge rclk);
      n++;
      if (n > 2000) fatal("C1: invalidate not acknowledged after the held reads were returned");
    end
    if (held_at_acknowledge != 0 || fabric.last_read_beat_time > acknowledge_time)
      mismatch($sformatf("C1: invalidate acknowledged at %0.3f ns with %0d read bursts still in the fabric, last read beat at %0.3f ns",
                         acknowledge_time, held_at_acknowledge, fabric.last_read_beat_time));
    note($sformatf("C1: held reads released at %0.3f ns, last read beat at %0.3f ns, invalidate acknowledged at %0.3f ns",
                   release_time, fabric.last_read_beat_time, acknowledge_time));

    // 4 again, now on a page that is not present: the clear value of the
    // reset configuration and no AXI access to the old page
    set_state(EQUAL, 1'b0);
    tile_start(four, 1'b1);
    clear_quads(RESET_CLEAR_DEPTH, clear_tags);
    tile_end();
    wait_quiet();
    expect_full_masks(clear_tags, "C1: 4 after the invalidate against the clear depth");
    if (fabric.last_access_time.exists(old_place >> 16) && fabric.last_access_time[old_place >> 16] > acknowledge_time)
      mismatch($sformatf("C1: AXI access to the old page %06h at %0.3f ns, after the invalidate's acknowledge",
                         old_place >> 16, fabric.last_access_time[old_place >> 16]));
    final_checks(0, 1'b0, 1'b0);
    register_expect(ADDRESS_QUAD_COUNT, model.quad_count, '1, "QUAD_COUNT since the reset");
    register_expect(ADDRESS_TILE_COUNT, model.tile_count, '1, "TILE_COUNT since the reset");
  endtask

  // Fabric idle for a number of consecutive cycles
  task automatic wait_settled(int cycles);
    int idle;
    int n;
    idle = 0;
    n = 0;
    while (idle < cycles) begin
      @(posedge gclk);
      idle = fabric.idle() ? idle + 1 : 0;
      n++;
      if (n > 20000) fatal("the fabric was never idle for long while a tile was prepared");
    end
  endtask

  // Known data in L2 for one tile, in the fabric and the model
  function automatic void fill_l2_tile(logic [23:0] ppn, int tile, logic [23:0] depth);
    longint unsigned first;
    first = tile_address(ppn, tile) >> 5;
    for (int b = 0; b < 512; b++) begin
      logic [255:0] beat;
      for (int j = 0; j < 8; j++) beat[32*j +: 32] = {8'h3C, depth + 24'(b)};
      fabric_memory.write(first + longint'(b), beat, '1);
      model_memory.write(first + longint'(b), beat, '1);
    end
  endfunction

  // Writing quads at random positions in rows 0 to 3, so that row 0 is written
  function automatic void scattered_quads(int count);
    for (int n = 0; n < count; n++)
      void'(quad(stimulus.below(16), stimulus.below(4), 16'hFFFF, flat(stimulus.between(24'h10_0000, 24'hE0_0000)),
                 stimulus.between(-2000, 2000), stimulus.between(-2000, 2000)));
  endfunction

  function automatic void row_quads(logic [23:0] depth, ref int tags[$]);
    for (int x = 0; x < 16; x++) tags.push_back(quad(x, 0, 16'hFFFF, flat(depth)));
  endfunction


  // Physical page of a page whose own contents do not matter
  function automatic logic [23:0] plain_page(int tile);
    return 24'h24_0000 + 24'(tile >> 2);
  endfunction

  task automatic wait_write_burst(longint unsigned place, int previous, string what);
    int n;
    n = 0;
    while (tile_write_bursts(place) == previous) begin
      @(posedge gclk);
      n++;
      if (n > 5000) fatal($sformatf("%s: no flush burst to %010h", what, place));
    end
  endtask

  task automatic wait_tile_load(longint unsigned place, int previous, string what);
    int n;
    n = 0;
    while ((fabric.loads_done.exists(place >> 14) ? fabric.loads_done[place >> 14] : 0) == previous) begin
      @(posedge gclk);
      n++;
      if (n > 5000) fatal($sformatf("%s: no load of the tile at %010h", what, place));
    end
  endtask

  function automatic int tile_loads_done(longint unsigned place);
    return fabric.loads_done.exists(place >> 14) ? fabric.loads_done[place >> 14] : 0;
  endfunction

  // Invalidate while the fabric holds every write response. A flush that had
  // issued a burst before it keeps its acknowledge waiting.
  task automatic invalidate_holding_responses(string what);
    bit acknowledged;
    int n;
    acknowledged = 0;
    fork
      begin
        register_write(ADDRESS_CONTROL, 32'h1);
        acknowledged = 1;
      end
    join_none
    repeat (10) @(posedge rclk);
    if (acknowledged)
      mismatch($sformatf("%s: invalidate acknowledged while a flush that issued bursts before it has no write response", what));
    fabric.bvalid_percent = 100;
    n = 0;
    while (!acknowledged) begin
      @(posedge rclk);
      n++;
      if (n > 2000) fatal($sformatf("%s: invalidate not acknowledged after the write responses were released", what));
    end
  endtask

  // Kept tile (A, A) that has retired when its page changes. The slot is
  // flushed to the new page and reused, or dropped for an absent page.
  task automatic retired_keep(logic [39:0] base, int tile, logic [23:0] new_ppn, bit new_present, string what);
    int tags[$];
    int old_writes;
    int new_writes;
    int new_loads;
    longint unsigned old_place;
    longint unsigned new_place;
    old_place = tile_address(plain_page(tile), tile);
    new_place = tile_address(new_ppn, tile);
    set_entry(base, tile >> 2, plain_page(tile), 1'b1);
    fill_l2_tile(new_ppn, tile, 24'h70_0000);

    // first A from the clear value, every slice touched and row 0 written
    tile_start(tile, 1'b0, tile, 1'b1);
    set_state(ALWAYS, 1'b1);
    every_slice_quads(2, 24'h20_0000, tags);
    tile_end();
    wait_results();
    wait_settled(300);

    // page moved or gone
    set_entry(base, tile >> 2, new_ppn, new_present);
    old_writes = tile_write_bursts(old_place);
    new_writes = tile_write_bursts(new_place);
    new_loads = tile_loads(new_place);
    register_write(ADDRESS_CONTROL, 32'h1);
    if (new_present && model.next_gate_event == null)
      mismatch($sformatf("bench: %s: the model does not hold the second A for the flush to the new page", what));

    // second A
    tags.delete();
    tile_start(tile, 1'b1);
    set_state(LESS, 1'b1);
    row_quads(24'hFF_FFF0, tags);
    tile_end();
    wait_quiet();
    if (tile_write_bursts(old_place) != old_writes)
      mismatch($sformatf("%s: %0d write bursts to the old page at %010h", what, tile_write_bursts(old_place) - old_writes, old_place));
    if (tile_loads(new_place) != new_loads)
      mismatch($sformatf("%s: %0d read bursts from %010h, expected none", what, tile_loads(new_place) - new_loads, new_place));
    if (new_present) begin
      if (tile_write_bursts(new_place) - new_writes < 32)
        mismatch($sformatf("%s: %0d write bursts to the new page at %010h, expected 32 for the first A and more for the second",
                           what, tile_write_bursts(new_place) - new_writes, new_place));
    end else begin
      expect_full_masks(tags, $sformatf("%s: the second A against the clear depth", what));
    end
  endtask

  // A, B, A with A's flush held by its write responses, so the last A's load
  // waits for its reserved slot when A's page changes. The last A's quads
  // pass against the clear value and the new page's data, and fail against
  // the first A's image. They write nothing, so the last A is not flushed.
  task automatic waiting_reuse(logic [39:0] base, int tile, int other, logic [23:0] new_ppn, bit new_present, string what);
    int tags[$];
    int writes_before;
    int loads_before;
    int other_loads;
    longint unsigned place;
    longint unsigned new_place;
    longint unsigned other_place;
    place = tile_address(plain_page(tile), tile);
    new_place = tile_address(new_ppn, tile);
    other_place = tile_address(plain_page(other), other);
    set_entry(base, tile >> 2, plain_page(tile), 1'b1);
    set_entry(base, other >> 2, plain_page(other), 1'b1);
    if (new_place != place) fill_l2_tile(new_ppn, tile, 24'h50_0000);
    other_loads = tile_loads_done(other_place);

    // A from the clear value, flushed with its responses held
    tile_start(tile, 1'b0, other, 1'b1);
    set_state(ALWAYS, 1'b1);
    every_slice_quads(2, 24'h30_0000, tags);
    wait_results();
    fabric.bvalid_percent = 0;
    writes_before = tile_write_bursts(place);
    tile_end();
    tile_start(other, 1'b1, tile, 1'b1);
    wait_write_burst(place, writes_before, what);
    wait_tile_load(other_place, other_loads, what);
    wait_gclk(100);

    // page changed while the load of the last A waits
    set_entry(base, tile >> 2, new_ppn, new_present);
    loads_before = tile_loads(new_place);
    invalidate_holding_responses(what);
    tile_end();

    // last A
    tags.delete();
    tile_start(tile, 1'b1);
    set_state(LESS, 1'b0);
    row_quads(24'h40_0000, tags);
    tile_end();
    wait_quiet();
    if (tile_write_bursts(place) - writes_before < 32)
      mismatch($sformatf("%s: %0d write bursts of the first A to %010h, expected 32", what, tile_write_bursts(place) - writes_before, place));
    if (!new_present) begin
      expect_full_masks(tags, $sformatf("%s: the last A against the clear depth", what));
    end else if (new_place == place) begin
      if (tile_loads(place) != loads_before)
        mismatch($sformatf("%s: the last A read %0d bursts, though its flush was pending", what, tile_loads(place) - loads_before));
    end else if (tile_loads(new_place) != loads_before + 32) begin
      mismatch($sformatf("%s: the last A read %0d bursts from its new page at %010h, expected 32",
                         what, tile_loads(new_place) - loads_before, new_place));
    end
  endtask

  // A, B, A where B's walk evicts A's cache entry, and the last A's load
  // finds A's page absent while A's flush is held, so its reuse is released.
  // The page is mapped again and invalidated before the grant. With two
  // tiles ahead of A, all four slots are busy and the load waits for a free
  // slot instead of filling with the clear value.
  task automatic released_reuse(logic [39:0] base, int tile, int other, int ahead[$], string what);
    int tags[$];
    int writes_before;
    int loads_before;
    int other_loads;
    longint unsigned place;
    longint unsigned first_place;
    longint unsigned other_place;
    place = tile_address(plain_page(tile), tile);
    other_place = tile_address(plain_page(other), other);
    if (((tile ^ other) >> 2) % 64 != 0 || tile >> 2 == other >> 2)
      mismatch($sformatf("bench: %s: tiles %03h and %03h do not share a cache entry", what, tile, other));
    set_entry(base, tile >> 2, plain_page(tile), 1'b1);
    set_entry(base, other >> 2, plain_page(other), 1'b1);
    foreach (ahead[i]) set_entry(base, ahead[i] >> 2, plain_page(ahead[i]), 1'b1);
    first_place = ahead.size() > 0 ? tile_address(plain_page(ahead[0]), ahead[0]) : place;
    other_loads = tile_loads_done(other_place);
    loads_before = tile_loads(place);
    writes_before = tile_write_bursts(first_place);
    fabric.bvalid_percent = 0;

    // tiles ahead, from the clear value, whose flushes keep their slots
    foreach (ahead[i]) begin
      tile_start(ahead[i], 1'b0, i + 1 < ahead.size() ? ahead[i + 1] : tile, 1'b0);
      tile_end();
    end

    // A from the clear value, then its page gone before B's TILE_START
    tile_start(tile, 1'b0, other, 1'b1);
    set_state(ALWAYS, 1'b1);
    every_slice_quads(2, 24'h28_0000, tags);
    tile_end();
    wait_taken();
    wait_gclk(200);
    set_entry(base, tile >> 2, plain_page(tile), 1'b0);
    tile_start(other, 1'b1, tile, 1'b1);
    wait_write_burst(first_place, writes_before, what);
    wait_tile_load(other_place, other_loads, what);
    wait_gclk(300);

    // mapped again before the grant
    set_entry(base, tile >> 2, plain_page(tile), 1'b1);
    invalidate_holding_responses(what);
    tile_end();

    // With every slot busy, the released load wrote no clear fill before it
    // was settled again.
    if (ahead.size() > 0) model.fill_writes -= 512;

    // last A
    tags.delete();
    tile_start(tile, 1'b1);
    set_state(LESS, 1'b1);
    row_quads(24'hFF_FFF0, tags);
    tile_end();
    wait_quiet();
    if (tile_loads(place) != loads_before)
      mismatch($sformatf("%s: the last A read %0d bursts, though its flush was pending", what, tile_loads(place) - loads_before));
  endtask

  // Invalidates that must settle a named tile again: a clear fill, a kept
  // slot and a reused flush, each with its page unmapped or mapped in between,
  // then a kept slot that has retired, a load waiting for its reserved slot
  // and a reuse released for an absent page
  task automatic test_invalidate_decisions();
    logic [39:0] base;
    int ahead[$];
    int tile;
    int named;
    int other;
    int tags[$];
    int loads_before;
    int writes_before;
    longint unsigned place;
    base = 40'h00_2200_0000;
    clear_table(base);
    set_entry(base, 12'h0C4 >> 2, 24'h23_0031, 1'b1);
    set_entry(base, 12'h146 >> 2, 24'h23_0051, 1'b1);
    set_entry(base, 12'h1A3 >> 2, 24'h23_0068, 1'b1);
    set_entry(base, 12'h1B0 >> 2, 24'h23_006C, 1'b1);
    set_entry(base, 12'h2E1 >> 2, 24'h23_00B8, 1'b1);
    power_up();
    configure(24'hFF_FFFF, 8'h00, base);

    // clear fill for a page that is not present, which then becomes present
    tile = 12'h0C4;
    named = 12'h0D5;
    place = tile_address(24'h23_1035, named);
    fill_l2_tile(24'h23_1035, named, 24'h30_0000);
    tile_start(tile, 1'b0, named, 1'b1);
    wait_taken();
    wait_settled(200);
    set_entry(base, named >> 2, 24'h23_1035, 1'b1);
    register_write(ADDRESS_CONTROL, 32'h1);
    loads_before = tile_loads(place);
    writes_before = tile_write_bursts(place);
    tile_end();
    tile_start(named, 1'b1);
    tile_end();
    wait_quiet();
    if (tile_loads(place) != loads_before + 32)
      mismatch($sformatf("clear fill: tile %03h read %0d bursts from its page at %010h after the invalidate, expected 32",
                         named, tile_loads(place) - loads_before, place));
    if (tile_write_bursts(place) != writes_before)
      mismatch($sformatf("clear fill: tile %03h, loaded and untouched, wrote %0d bursts over its page at %010h",
                         named, tile_write_bursts(place) - writes_before, place));

    // kept slot (A, A) whose page goes away while the first A renders
    tile = 12'h146;
    place = tile_address(24'h23_0051, tile);
    tile_start(tile, 1'b1, tile, 1'b1);
    set_state(ALWAYS, 1'b1);
    scattered_quads(40);
    wait_results();
    wait_settled(100);
    set_entry(base, tile >> 2, 24'h23_0051, 1'b0);
    register_write(ADDRESS_CONTROL, 32'h1);
    writes_before = tile_write_bursts(place);
    tile_end();
    tile_start(tile, 1'b1);
    set_state(LESS, 1'b1);
    row_quads(24'hFF_FFF0, tags);
    tile_end();
    wait_quiet();
    expect_full_masks(tags, "kept slot: the second A against the clear depth");
    if (tile_write_bursts(place) != writes_before)
      mismatch($sformatf("kept slot: %0d write bursts to the old page at %010h after the invalidate",
                         tile_write_bursts(place) - writes_before, place));
    tags.delete();

    // reused flush (A, B, A) whose page goes away after A's flush while B renders
    tile = 12'h1A3;
    other = 12'h1B0;
    place = tile_address(24'h23_0068, tile);
    tile_start(tile, 1'b1, other, 1'b1);
    set_state(ALWAYS, 1'b1);
    scattered_quads(40);
    tile_end();
    tile_start(other, 1'b1, tile, 1'b1);
    wait_taken();
    wait_fabric_idle();
    wait_settled(100);
    set_entry(base, tile >> 2, 24'h23_0068, 1'b0);
    register_write(ADDRESS_CONTROL, 32'h1);
    writes_before = tile_write_bursts(place);
    tile_end();
    tile_start(tile, 1'b1);
    set_state(LESS, 1'b1);
    row_quads(24'hFF_FFF0, tags);
    tile_end();
    wait_quiet();
    expect_full_masks(tags, "reused flush: the third A against the clear depth");
    if (tile_write_bursts(place) != writes_before)
      mismatch($sformatf("reused flush: %0d write bursts to the old page at %010h after the invalidate",
                         tile_write_bursts(place) - writes_before, place));
    tags.delete();

    // Kept slot decided while the page was not present, then mapped. The
    // first A now ends on a present page, so the second A sees its image.
    tile = 12'h227;
    place = tile_address(24'h23_1089, tile);
    fill_l2_tile(24'h23_1089, tile, 24'h40_0000);
    tile_start(tile, 1'b1, tile, 1'b1);
    set_state(ALWAYS, 1'b1);
    scattered_quads(40);
    wait_results();
    wait_settled(200);
    set_entry(base, tile >> 2, 24'h23_1089, 1'b1);
    register_write(ADDRESS_CONTROL, 32'h1);
    tile_end();
    tile_start(tile, 1'b1);
    set_state(LESS, 1'b1);
    row_quads(24'hFF_FFF0, tags);
    tile_end();
    wait_quiet();
    if (tile_write_bursts(place) == 0)
      mismatch($sformatf("kept slot, page mapped: nothing flushed to the new page at %010h", place));
    tags.delete();

    // reused flush decided while the page was not present, then mapped with data
    tile = 12'h2C8;
    other = 12'h2E1;
    place = tile_address(24'h23_10B2, tile);
    fill_l2_tile(24'h23_10B2, tile, 24'h50_0000);
    tile_start(tile, 1'b1, other, 1'b1);
    set_state(ALWAYS, 1'b1);
    scattered_quads(40);
    tile_end();
    tile_start(other, 1'b1, tile, 1'b1);
    wait_taken();
    wait_settled(300);
    set_entry(base, tile >> 2, 24'h23_10B2, 1'b1);
    register_write(ADDRESS_CONTROL, 32'h1);
    loads_before = tile_loads(place);
    tile_end();
    tile_start(tile, 1'b1);
    set_state(LESS, 1'b1);
    row_quads(24'hFF_FFF0, tags);
    tile_end();
    wait_quiet();
    if (tile_loads(place) != loads_before + 32)
      mismatch($sformatf("reused flush, page mapped: tile %03h read %0d bursts from its new page at %010h, expected 32",
                         tile, tile_loads(place) - loads_before, place));
    final_checks(0, 1'b1, 1'b1);

    // kept slot whose tile has retired
    retired_keep(base, 12'h30A, 24'h23_20C2, 1'b0, "retired keep, page gone");
    retired_keep(base, 12'h31D, 24'h23_20C7, 1'b1, "retired keep, page moved");

    // load waiting for its reserved slot
    waiting_reuse(base, 12'h352, 12'h369, plain_page(12'h352), 1'b1, "waiting reuse, page kept");
    waiting_reuse(base, 12'h38F, 12'h3A4, plain_page(12'h38F), 1'b0, "waiting reuse, page gone");

    // released reuse, settled again from a clear fill and from a wait for a free slot
    released_reuse(base, 12'h0E6, 12'h1E6, ahead, "released reuse");
    ahead = '{12'h44D, 12'h470};
    released_reuse(base, 12'h0F9, 12'h1F9, ahead, "released reuse, slots busy");

    // load waiting for its reserved slot when its page moves
    waiting_reuse(base, 12'h3C1, 12'h3DA, 24'h23_20F0, 1'b1, "waiting reuse, page moved");
    final_checks(0, 1'b1, 1'b1);
    stale_walks();
    stale_keeps();
  endtask

  // Power-up for the first test of a run, and all three resets for a later one
  task automatic fresh_unit();
    if (gclk_started) unit_reset();
    else power_up();
    fabric.counters_reset();
  endtask

  // A command pushed after this is offered so that the edge given is the
  // first that can take it
  task automatic offer_for(longint first_edge);
    while (core_cycle < first_edge - 2) @(negedge gclk);
  endtask

  // A pass that hangs is given up with a reset of the whole unit, and a probe
  // command offered through it replaces the command that waits.
  task automatic abandon_pass(logic [39:0] base);
    fabric.zero_strobe_allowed = 1;
    fork
      unit_reset();
      begin
        while (!gclk_window.active) @(posedge gclk);
        quad_probe = 1;
        command_queue.delete();
      end
    join
    fabric.counters_reset();
    fabric.zero_strobe_allowed = 0;
    configure(24'hFF_FFFF, 8'h00, base);
  endtask

  // One point of the start sweep. A is flushed from one slice part, and the
  // start that reuses its slot (B naming A, or the next pass's first tile A)
  // is offered d cycles after the edge that took A's TILE_END. The offset is
  // that of the start's edge from the edge before A's last write response.
  task automatic start_point(logic [39:0] base, int tile, int other, bit named, int d,
                             output int offset, output bit hung);
    int tags[$];
    longint unsigned place;
    longint unsigned region;
    int responses_before;
    int start_index;
    longint end_edge;
    longint target;
    int n;
    string what;
    if (named) what = $sformatf("start sweep, named next tile, d %0d", d);
    else what = $sformatf("start sweep, first tile of a pass, d %0d", d);
    place = tile_address(plain_page(tile), tile);
    region = place >> 11;
    fill_l2_tile(plain_page(tile), tile, 24'hE0_0000);
    hung = 0;
    offset = 1 << 30;

    // A from memory, four quads in slice 0
    if (named) tile_start(tile, 1'b1, other, 1'b1);
    else tile_start(tile, 1'b1);
    set_state(ALWAYS, 1'b1);
    position_quads(0, 0, 4, 24'h30_0000, tags);
    wait_results();
    wait_fabric_idle();
    responses_before = fabric.response_cycles.exists(region) ? fabric.response_cycles[region].size() : 0;

    // gclk and fclk edges repeat every 1250 gclk cycles (1178.75 ns), so
    // taking TILE_END at the same point of that pattern gives A's last write
    // response the same cycle after it at every d
    target = core_cycle + 4;
    target += (1250 - target % 1250) % 1250;
    offer_for(target);
    tile_end();
    wait_taken();
    end_edge = taken_cycles[taken_cycles.size() - 1];

    // the start, then the rest of the pass
    offer_for(end_edge + d);
    start_index = taken_cycles.size();
    if (named) begin
      tile_start(other, 1'b1, tile, 1'b1);
      position_quads(1, 0, 4, 24'h28_0000, tags);
      tile_end();
      tile_start(tile, 1'b1);
    end else begin
      tile_start(tile, 1'b1);
    end
    set_state(LESS, 1'b1);
    position_quads(0, 0, 16, 24'h60_0000, tags);
    tile_end();

    // watchdog of the point
    n = 0;
    while (command_queue.size() > 0 || model.pending.size() > 0 || model.flushes_pending() || !fabric.idle()) begin
      @(posedge gclk);
      n++;
      if (n > 6000) begin
        hung = 1;
        break;
      end
    end
    if (taken_cycles.size() > start_index && fabric.response_cycles.exists(region)
        && fabric.response_cycles[region].size() >= responses_before + 4)
      offset = int'(taken_cycles[start_index] - fabric.response_cycles[region][responses_before + 3]);
    if (offset != 1 << 30)
      note($sformatf("%s: start taken %0d cycles after TILE_END, %0d cycles after A's last write response",
                     what, taken_cycles[start_index] - end_edge, offset));
    if (hung) begin
      mismatch($sformatf("%s: the pass hangs. %0d commands not taken and %0d results missing after 6000 cycles, quad_ready %0b%s",
                         what, command_queue.size(), model.pending.size(), quad_ready, model.pending_text()));
      abandon_pass(base);
    end else begin
      // The unit sees the last write response a few cycles after the fabric
      // does, so A's L2 is rewritten for the next point only once no start can
      // reuse A's flushed slot any more.
      wait_gclk(300);
    end
  endtask

  // The start that reuses a slot swept over that slot's flush finish, for a
  // named next tile and for the first tile of a pass. The unit sees A's last
  // write response some cycles after its handshake, so the start meets the
  // finish inside the unit at one of the offsets from 0 to 12 cycles after
  // it, and the sweep must take the start at each of them.
  task automatic start_sweep();
    int window;
    logic [39:0] base;
    int tile;
    int other;
    int offset;
    bit hung;
    window = 12;
    base = 40'h00_5100_0000;
    tile = 12'h125;
    other = 12'h1C6;
    clear_table(base);
    set_entry(base, tile >> 2, plain_page(tile), 1'b1);
    set_entry(base, other >> 2, plain_page(other), 1'b1);
    fresh_unit();
    configure(24'hFF_FFFF, 8'h00, base);
    for (int named = 1; named >= 0; named--) begin
      int points[int];
      int hangs;
      string missing;
      string kind;
      if (named) kind = "named next tile";
      else kind = "first tile of a pass";
      hangs = 0;
      for (int d = 152; d <= 184; d++) begin
        start_point(base, tile, other, named, d, offset, hung);
        if (offset != 1 << 30 && !points.exists(offset)) points[offset] = d;
        if (hung) hangs++;
      end
      missing = "";
      for (int o = 0; o <= window; o++) if (!points.exists(o)) missing = {missing, $sformatf(" %0d", o)};
      if (missing != "")
        mismatch($sformatf("bench: start sweep, %s: no start taken at offsets%s from A's last write response", kind, missing));
      note($sformatf("start sweep, %s: offsets 0 to %0d from A's last write response at d %0d to %0d, %0d points hung",
                     kind, window, points.exists(0) ? points[0] : -1, points.exists(window) ? points[window] : -1, hangs));
    end
    final_checks(0, 1'b1, 1'b1);
  endtask

  // Responses of every slice part of a tile, against counts taken before
  task automatic wait_tile_responses(longint unsigned place, int earlier[8], string what);
    int n;
    bit done;
    n = 0;
    do begin
      done = 1;
      for (int k = 0; k < 8; k++)
        if ((fabric.write_responses.exists((place >> 11) + k) ? fabric.write_responses[(place >> 11) + k] : 0) < earlier[k] + 4)
          done = 0;
      if (!done) begin
        @(posedge gclk);
        n++;
        if (n > 40000) fatal($sformatf("%s: the flush to %010h has not had all its write responses", what, place));
      end
    end while (!done);
  endtask

  function automatic void tile_responses(longint unsigned place, output int counts[8]);
    for (int k = 0; k < 8; k++)
      counts[k] = fabric.write_responses.exists((place >> 11) + k) ? fabric.write_responses[(place >> 11) + k] : 0;
  endfunction

  // A's flush is walked for C's TILE_START, which names A, and the walk is
  // made stale by an invalidate: with A's entry made present at X while the
  // walk is in flight, or with A present at X throughout. Reads take 600 fclk
  // cycles and write responses 2500, so C's flush holds A's flush back while
  // B names A. A's flush may follow either entry. The third A then starts
  // from what X holds, its own flush is written to X, and the invalidate is
  // acknowledged once the stale walk and the flush that it served are done.
  task automatic stale_walk_reuse(logic [39:0] base, int tile_c, int tile_a, int tile_b, logic [23:0] ppn_x,
                                  bit present_before, string what);
    int tags[$];
    longint unsigned entry_beat;
    longint unsigned place_c;
    longint unsigned place_x;
    int walks_before;
    int c_before[8];
    int x_before[8];
    int x_bursts;
    int x_writes;
    int third_writes;
    int expected_writes;
    bit written;
    bit acknowledged;
    real acknowledge_time;
    int n;
    place_c = tile_address(plain_page(tile_c), tile_c);
    place_x = tile_address(ppn_x, tile_a);
    entry_beat = (longint'(base) + 4 * longint'(tile_a >> 2)) >> 5;
    set_entry(base, tile_c >> 2, plain_page(tile_c), 1'b1);
    set_entry(base, tile_b >> 2, plain_page(tile_b), 1'b1);
    set_entry(base, tile_a >> 2, ppn_x, present_before);

    // empty cache
    register_write(ADDRESS_CONTROL, 32'h1);
    fabric.read_latency = 600;
    fabric.response_latency = 2500;

    // C naming A, both from the clear value; A's flush is walked
    walks_before = fabric.table_reads_at.exists(entry_beat) ? fabric.table_reads_at[entry_beat] : 0;
    tile_responses(place_c, c_before);
    tile_start(tile_c, 1'b0, tile_a, 1'b0);
    set_state(ALWAYS, 1'b1);
    every_slice_quads(1, 24'h38_0000, tags);
    tile_end();
    n = 0;
    while ((fabric.table_reads_at.exists(entry_beat) ? fabric.table_reads_at[entry_beat] : 0) == walks_before) begin
      @(posedge gclk);
      n++;
      if (n > 10000) fatal($sformatf("%s: no walk of A's page-table entry", what));
    end

    // entry written and invalidated while the walk is held
    if (!present_before) set_entry(base, tile_a >> 2, ppn_x, 1'b1);
    acknowledged = 0;
    fork
      begin
        register_write(ADDRESS_CONTROL, 32'h1);
        acknowledged = 1;
        acknowledge_time = $realtime;
      end
    join_none
    repeat (10) @(posedge rclk);
    if (fabric.table_reads_outstanding == 0)
      mismatch($sformatf("bench: %s: the walk of A's entry was answered before the invalidate reached the unit", what));

    // A naming B, then B naming A from memory while C's flush waits
    tile_responses(place_x, x_before);
    x_bursts = tile_write_bursts(place_x);
    tile_start(tile_a, 1'b0, tile_b, 1'b0);
    for (int k = 0; k < 48; k++) tags.push_back(quad(k % 16, k / 16, 16'hFFFF, flat(24'hC0_0000 + 24'(k)), 4, -2));
    tile_end();
    tile_start(tile_b, 1'b0, tile_a, 1'b1);
    every_slice_quads(1, 24'h48_0000, tags);
    wait_tile_responses(place_c, c_before, {what, ": C"});

    // A's flush written to X or dropped
    n = 0;
    while (tile_write_bursts(place_x) == x_bursts && n < 3000) begin
      @(posedge gclk);
      n++;
    end
    written = tile_write_bursts(place_x) != x_bursts;
    if (written) wait_tile_responses(place_x, x_before, {what, ": A"});
    else model.flush_dropped(tile_a, place_x);
    if (written) note($sformatf("%s: A's flush written to X", what));
    else note($sformatf("%s: A's flush dropped", what));

    // software waits for the acknowledge before the third A
    n = 0;
    while (!acknowledged && n < 6000) begin
      @(posedge gclk);
      n++;
    end
    if (!acknowledged)
      mismatch($sformatf("%s: invalidate not acknowledged within 6000 cycles after the stale walk and A's flush finished", what));

    // third A from memory
    x_writes = tile_write_bursts(place_x);
    tile_end();
    tags.delete();
    tile_start(tile_a, 1'b1);
    set_state(LESS, 1'b1);
    row_quads(24'h80_0000, tags);
    tile_end();
    wait_taken(20000);
    wait_results(20000);

    // Its flush to X. One that never comes is taken out of the model, so
    // that the next case still runs against the right image.
    expected_writes = 4 * $countones(model.tile_flushed_slices[model.tile_flushed_slices.size() - 1]);
    if (expected_writes == 0) mismatch($sformatf("bench: %s: the third A touches no slice", what));
    n = 0;
    while (model.flushes_pending() && n < 20000) begin
      @(posedge gclk);
      n++;
    end
    third_writes = tile_write_bursts(place_x) - x_writes;
    if (third_writes != expected_writes)
      mismatch($sformatf("%s: the third A's flush wrote %0d bursts to X at %010h, expected %0d", what, third_writes, place_x,
                         expected_writes));
    if (third_writes == 0 && expected_writes > 0) model.flush_dropped(tile_a, place_x);

    // the register port is still held by the invalidate until it is acknowledged
    n = 0;
    while (!acknowledged && n < 20000) begin
      @(posedge gclk);
      n++;
    end
    if (!acknowledged) fatal($sformatf("%s: invalidate never acknowledged", what));
    note($sformatf("%s: invalidate acknowledged at %0.3f ns", what, acknowledge_time));
    wait_quiet();
    fabric.read_latency = 40;
    fabric.response_latency = 40;
  endtask

  // Stale walks against a reuse, on a page made present and on one present throughout
  task automatic stale_walks();
    logic [39:0] base;
    base = 40'h00_2600_0000;
    clear_table(base);
    fresh_unit();
    configure(24'hFF_FFFF, 8'h00, base);
    stale_walk_reuse(base, 12'h051, 12'h0A2, 12'h0F3, 24'h26_10A0, 1'b0, "stale walk, A made present");
    stale_walk_reuse(base, 12'h144, 12'h195, 12'h1E6, 24'h26_1190, 1'b1, "stale walk, A present throughout");
    final_checks(0, 1'b1, 1'b1);
  endtask

  function automatic int entry_reads(longint unsigned entry_beat);
    return fabric.table_reads_at.exists(entry_beat) ? fabric.table_reads_at[entry_beat] : 0;
  endfunction

  task automatic wait_entry_read(longint unsigned entry_beat, int previous, string what);
    int n;
    n = 0;
    while (entry_reads(entry_beat) == previous) begin
      @(posedge gclk);
      n++;
      if (n > 10000) fatal($sformatf("%s: no walk of A's page-table entry", what));
    end
  endtask

  // A kept slot (A, A) whose flush is walked by a walk that an invalidate
  // makes stale. The first A starts from the clear value, so its slot is
  // walked for the flush. The stale answer comes while the first A renders,
  // or, with the first A held on slice 5 after the second A was granted, once
  // the keep has retired. A is present at X throughout, or is made present at
  // X during the walk. Software waits for the acknowledge before the second
  // A's TILE_END, and the second A's flush writes every slice of X.
  task automatic stale_walk_keep(logic [39:0] base, int tile, logic [23:0] ppn_x, bit present_before, bit retired,
                                 string what);
    int tags[$];
    longint unsigned entry_beat;
    longint unsigned place_x;
    int walks_before;
    int x_writes;
    int expected_writes;
    int start_index;
    bit acknowledged;
    int n;
    place_x = tile_address(ppn_x, tile);
    entry_beat = (longint'(base) + 4 * longint'(tile >> 2)) >> 5;
    set_entry(base, tile >> 2, ppn_x, present_before);
    fill_l2_tile(ppn_x, tile, 24'h70_0000);
    x_writes = tile_write_bursts(place_x);

    // empty cache
    register_write(ADDRESS_CONTROL, 32'h1);
    fabric.read_latency = retired ? 40 : 600;

    // first A from the clear value, naming A from memory
    walks_before = entry_reads(entry_beat);
    tile_start(tile, 1'b0, tile, 1'b1);
    set_state(ALWAYS, 1'b1);
    if (present_before) every_slice_quads(2, 24'h58_0000, tags);

    if (retired) begin
      // Second A granted while slice 5 holds the first. The first
      // invalidate starts a fresh walk for the slot, which the second
      // makes stale.
      wait_results();
      stall_slice_five(128, 24'h57_0000, tags);
      tile_end();
      start_index = commands_pushed;
      tile_start(tile, 1'b1);
      set_state(LESS, 1'b1);
      row_quads(24'h80_0000, tags);
      wait_gclk(200);
      fabric.read_latency = 1600;
      walks_before = entry_reads(entry_beat);
      register_write(ADDRESS_CONTROL, 32'h1);
    end
    wait_entry_read(entry_beat, walks_before, what);

    // invalidate while the walk is held
    if (!present_before) set_entry(base, tile >> 2, ppn_x, 1'b1);
    acknowledged = 0;
    fork
      begin
        register_write(ADDRESS_CONTROL, 32'h1);
        acknowledged = 1;
      end
    join_none
    repeat (10) @(posedge rclk);
    if (fabric.table_reads_outstanding == 0)
      mismatch($sformatf("bench: %s: the walk of A's entry was answered before the invalidate reached the unit", what));

    if (retired) begin
      // the keep retires before the stale answer
      release_results(1, start_index);
      wait_results();
      wait_gclk(50);
      if (fabric.table_reads_outstanding == 0)
        mismatch($sformatf("bench: %s: the stale walk was answered before the first A retired", what));
    end else begin
      // stale answer stored while the first A renders
      n = 0;
      while (fabric.table_reads_outstanding != 0) begin
        @(posedge gclk);
        n++;
        if (n > 10000) fatal($sformatf("%s: the walk of A's entry was never answered", what));
      end
      wait_gclk(100);
      tile_end();
      tile_start(tile, 1'b1);
      set_state(LESS, 1'b1);
      row_quads(24'h80_0000, tags);
      wait_results();
    end

    // software waits for the acknowledge before the second A's TILE_END
    n = 0;
    while (!acknowledged && n < 6000) begin
      @(posedge gclk);
      n++;
    end
    if (!acknowledged)
      mismatch($sformatf("%s: invalidate not acknowledged within 6000 cycles, before the second A's TILE_END", what));
    if (tile_write_bursts(place_x) != x_writes)
      mismatch($sformatf("%s: %0d write bursts to X at %010h before the second A's TILE_END, though the first A was kept",
                         what, tile_write_bursts(place_x) - x_writes, place_x));

    // second A's flush to X
    tile_end();
    n = 0;
    while (!acknowledged) begin
      @(posedge gclk);
      n++;
      if (n > 20000) fatal($sformatf("%s: invalidate never acknowledged", what));
    end

    wait_taken(20000);
    wait_results(20000);
    expected_writes = 4 * $countones(model.tile_flushed_slices[model.tile_flushed_slices.size() - 1]);
    if (expected_writes != 32)
      mismatch($sformatf("bench: %s: the model flushes %0d bursts of the second A, expected every slice", what, expected_writes));
    n = 0;
    while (model.flushes_pending() && n < 20000) begin
      @(posedge gclk);
      n++;
    end
    x_writes = tile_write_bursts(place_x) - x_writes;
    if (x_writes != expected_writes)
      mismatch($sformatf("%s: the second A's flush wrote %0d bursts to X at %010h, expected %0d", what, x_writes, place_x,
                         expected_writes));
    if (x_writes == 0) model.flush_dropped(tile, place_x);

    // The named A's stale walk was asked again and found A present, so the
    // unit kept the slot and never ran the clear fill that the model counted
    // for an absent page. The first A has no quads, so its kept image is the
    // clear image that the model starts the second A from.
    if (!present_before) model.fill_writes -= 512;
    wait_quiet();
    fabric.read_latency = 40;
  endtask

  // Stale flush walks of a kept slot, answered before and after the keep retires
  task automatic stale_keeps();
    logic [39:0] base;
    base = 40'h00_2800_0000;
    clear_table(base);
    fresh_unit();
    configure(24'hFF_FFFF, 8'h00, base);
    stale_walk_keep(base, 12'h2B5, 24'h28_12B0, 1'b1, 1'b0, "stale keep walk, answered while the first A renders");
    stale_walk_keep(base, 12'h3C6, 24'h28_13C0, 1'b1, 1'b1, "stale keep walk, answered after the keep retired");
    stale_walk_keep(base, 12'h1D7, 24'h28_11D0, 1'b0, 1'b0, "stale keep walk, A made present while the first A renders");
    final_checks(0, 1'b1, 1'b1);
  endtask
