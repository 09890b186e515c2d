// Quad distributor. Commands enter a two-entry input buffer, so quad_ready
// never depends on quad_valid, and leave from its head onto the bus to the
// eight slices with a valid per slice: a QUAD to its own slice, the
// tile and state commands to all eight. The bus is registered four times, one
// copy for each column of slices (slice k and slice k+4 read copy k), so each
// copy can sit below its own column. A credit counter per slice tracks the
// free entries of that slice's input queue, and a TILE_START waits for the
// spill engine's grant, which supplies the tile's slot.
module quad_distributor
  import depth_pkg::*;
(
  input  logic         gclk,
  input  logic         gclk_reset_n,

  // quad port
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [1:0]   quad_command,
  input  logic [3:0]   quad_x,
  input  logic [3:0]   quad_y,
  input  logic [15:0]  quad_coverage,
  input  logic [34:0]  quad_depth,
  input  logic [31:0]  quad_depth_dx,
  input  logic [31:0]  quad_depth_dy,
  input  logic [7:0]   quad_stencil_reference,
  input  logic [15:0]  quad_tag,

  // bus to the slices, one copy per column
  output logic [7:0]        slice_valid,
  output logic [3:0][1:0]   slice_command,
  output logic [3:0][4:0]   slice_position,
  output logic [3:0][15:0]  slice_coverage,
  output logic [3:0][34:0]  slice_depth,
  output logic [3:0][31:0]  slice_depth_dx,
  output logic [3:0][31:0]  slice_depth_dy,
  output logic [3:0][7:0]   slice_stencil_reference,
  output logic [3:0][15:0]  slice_tag,
  output logic [3:0][1:0]   slice_slot,
  input  logic [7:0]   slice_credit,

  // tile starts to the spill engine
  output logic         start_request,
  output logic [10:0]  start_tile,
  output logic         start_from_memory,
  output logic         start_next_valid,
  output logic [10:0]  start_next_tile,
  output logic         start_next_from_memory,
  input  logic         start_grant,
  input  logic [1:0]   start_slot,

  // state and events for the register block
  output logic         idle,
  output logic         sequence_error,
  output logic         quad_event,
  output logic         tile_event
);

  typedef struct packed {
    logic [1:0]  command;
    logic [7:0]  owner;
    logic [4:0]  position;
    logic [15:0] coverage;
    logic [34:0] depth;
    logic [31:0] depth_dx;
    logic [31:0] depth_dy;
    logic [7:0]  stencil_reference;
    logic [15:0] tag;
  } command_entry_t;

  // Incoming command
  logic [2:0]     owner_index;
  command_entry_t incoming;
  logic           accept;

  assign owner_index = {quad_y[0] ^ quad_x[2], quad_x[1:0] ^ quad_y[2:1]};

  assign incoming.command = quad_command;
  assign incoming.owner = 8'b1 << owner_index;
  assign incoming.position = {quad_y[3:1], quad_x[3:2]};
  assign incoming.coverage = quad_coverage;
  assign incoming.depth = quad_depth;
  assign incoming.depth_dx = quad_depth_dx;
  assign incoming.depth_dy = quad_depth_dy;
  assign incoming.stencil_reference = quad_stencil_reference;
  assign incoming.tag = quad_tag;

  // Input buffer
  command_entry_t head;
  command_entry_t skid;
  logic           head_valid;
  logic           skid_valid;
  logic           head_leaves;
  logic           head_free;
  logic           start_waiting;

  // The port takes nothing behind a TILE_START until the spill engine grants
  // it, which is when the tile's load has finished.
  assign quad_ready = !skid_valid && !start_waiting && gclk_reset_n;
  assign accept = quad_valid && quad_ready;
  assign head_free = !head_valid || head_leaves;

  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= (skid_valid || accept) && !head_free;
    end
  end

  always_ff @(posedge gclk) begin
    if (head_free && skid_valid) begin
      head <= skid;
    end else if (head_free && accept) begin
      head <= incoming;
    end
    if (accept && !head_free) begin
      skid <= incoming;
    end
  end

  // Head decode
  logic head_quad;
  logic head_tile_start;
  logic head_tile_end;
  logic head_state;

  assign head_quad = head_valid && head.command == COMMAND_QUAD;
  assign head_tile_start = head_valid && head.command == COMMAND_TILE_START;
  assign head_tile_end = head_valid && head.command == COMMAND_TILE_END;
  assign head_state = head_valid && head.command == COMMAND_STATE;

  // Slice credits
  logic [7:0][2:0] credit_count;
  logic [7:0]      credit_return;
  logic [7:0]      credit_available;
  logic [7:0]      credit_home;
  logic            all_credits;
  logic            owner_credit;
  logic [7:0]      sent;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      credit_available[k] = credit_count[k] != 3'd0;
      credit_home[k] = credit_count[k] == 3'd4;
    end
  end

  assign all_credits = &credit_available;
  assign owner_credit = |(head.owner & credit_available);

  // Tile grammar and start handshake
  logic       tile_open;
  logic       start_granted;
  logic [1:0] granted_slot;
  logic       named_next_valid;
  logic [10:0] named_next_tile;
  logic       named_next_from_memory;
  logic       start_ready;
  logic       start_mismatch;

  assign start_request = head_tile_start && !tile_open && !start_granted;
  assign start_ready = start_granted || start_grant;
  assign start_waiting = start_request && !start_grant;

  // A TILE_START that follows a named next tile renders the named one, so the
  // spill engine sees the tile that it has already loaded.
  assign start_tile = named_next_valid ? named_next_tile : head.depth_dx[10:0];
  assign start_from_memory = named_next_valid ? named_next_from_memory : head.depth_dx[11];
  assign start_next_valid = !head.depth_dy[15];
  assign start_next_tile = head.depth_dy[10:0];
  assign start_next_from_memory = head.depth_dy[11];

  assign start_mismatch = named_next_valid && (head.depth_dx[10:0] != named_next_tile || head.depth_dx[11] != named_next_from_memory);

  // Issue from the head
  logic issue_quad;
  logic issue_state;
  logic issue_tile_start;
  logic issue_tile_end;
  logic issue;
  logic drop;
  logic command_error;

  assign issue_quad = head_quad && owner_credit;
  assign issue_state = head_state && all_credits;
  assign issue_tile_start = head_tile_start && !tile_open && start_ready && all_credits;
  assign issue_tile_end = head_tile_end && tile_open && all_credits;
  assign issue = issue_quad || issue_state || issue_tile_start || issue_tile_end;
  assign drop = (head_tile_start && tile_open) || (head_tile_end && !tile_open);
  assign head_leaves = issue || drop;
  assign command_error = drop || (issue_quad && !tile_open) || (issue_tile_start && start_mismatch);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sent[k] = issue && (!head_quad || head.owner[k]);
    end
  end

  // Tile and start state
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      tile_open <= 1'b0;
      start_granted <= 1'b0;
      named_next_valid <= 1'b0;
    end else begin
      if (issue_tile_start) begin
        tile_open <= 1'b1;
      end else if (issue_tile_end) begin
        tile_open <= 1'b0;
      end

      if (issue_tile_start) begin
        start_granted <= 1'b0;
      end else if (start_request && start_grant) begin
        start_granted <= 1'b1;
      end

      if (issue_tile_start) begin
        named_next_valid <= !head.depth_dy[15];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_request && start_grant) begin
      granted_slot <= start_slot;
    end
    if (issue_tile_start) begin
      named_next_tile <= head.depth_dy[10:0];
      named_next_from_memory <= head.depth_dy[11];
    end
  end

  // Credit counters
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      credit_return <= '0;
      for (int k = 0; k < 8; k++) begin
        credit_count[k] <= 3'd4;
      end
    end else begin
      credit_return <= slice_credit;
      for (int k = 0; k < 8; k++) begin
        if (sent[k] && !credit_return[k]) begin
          credit_count[k] <= credit_count[k] - 3'd1;
        end else if (credit_return[k] && !sent[k]) begin
          credit_count[k] <= credit_count[k] + 3'd1;
        end
      end
    end
  end

  // Slice valids
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= sent;
    end
  end

  // A QUAD outside a tile goes out with no coverage, so its slice returns
  // mask 0 and changes nothing. The four column copies are equal, and Yosys
  // would merge them into one register, so every copy's process is kept.
  for (genvar column = 0; column < 4; column++) begin : columns
    (* keep *) always_ff @(posedge gclk) begin
      if (issue) begin
        slice_command[column] <= head.command;
        slice_position[column] <= head.position;
        slice_coverage[column] <= tile_open ? head.coverage : 16'd0;
        slice_depth[column] <= head.depth;
        slice_depth_dx[column] <= head.depth_dx;
        slice_depth_dy[column] <= head.depth_dy;
        slice_stencil_reference[column] <= head.stencil_reference;
        slice_tag[column] <= head.tag;
        slice_slot[column] <= start_granted ? granted_slot : start_slot;
      end
    end
  end

  // Events and idle
  always_ff @(posedge gclk) begin
    if (!gclk_reset_n) begin
      sequence_error <= 1'b0;
      quad_event <= 1'b0;
      tile_event <= 1'b0;
    end else begin
      sequence_error <= command_error;
      quad_event <= accept && quad_command == COMMAND_QUAD;
      tile_event <= issue_tile_end;
    end
  end

  assign idle = !head_valid && !skid_valid && !tile_open && &credit_home;

endmodule
