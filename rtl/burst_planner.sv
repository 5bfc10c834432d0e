// Burst planner: cuts each page piece into AXI4 bursts at 4 KiB host boundaries.
module burst_planner (
  input  logic         clk,
  input  logic         reset,

  input  logic [107:0] piece,            // barrier, task, low host address with carry, length, element address
  input  logic         piece_valid,
  output logic         piece_pop,

  input  logic         commit_valid,
  input  logic [12:0]  commit,           // cut, cut line, first lane of the rest
  output logic         commit_pop,

  input  logic         id_available,
  input  logic         table_empty,
  input  logic [3:0]   free_id,
  input  logic         burst_ready,
  output logic         burst_valid,
  output logic [3:0]   burst_id,
  output logic [63:0]  burst_address,
  output logic [7:0]   burst_length,
  output logic         allocate,
  output logic [9:0]   allocate_task,
  output logic [12:0]  allocate_bytes,
  output logic         piece_done
);

  // CURRENT PIECE
  logic        busy;
  logic [63:0] address;
  logic [15:0] remaining;
  logic [9:0]  task_index;
  logic        at_boundary;    // address is 4 KiB aligned after the first burst

  logic        load;

  // HELD BURST
  logic        held_valid;
  logic [63:0] held_address;
  logic [7:0]  held_length;
  logic [12:0] held_bytes;
  logic [9:0]  held_task;
  logic        held_final;
  logic        compute;
  logic        handoff;
  logic        split;

  // RESEND FENCE
  logic        piece_barrier;
  logic        held_barrier;
  logic        fence_wait;

  logic        final_burst;

  // A piece is loaded as the last burst of the one before it is computed, one piece per cycle.
  assign load      = piece_valid && (!busy || (compute && final_burst));
  assign piece_pop = load;

  logic [47:0] upper_next;

  // The upper increment is built from four 12-bit blocks, to avoid a 48-bit ripple.
  logic [2:0] block_full;
  logic [3:0] block_carry;

  assign block_carry = {&block_full[2:0], &block_full[1:0], block_full[0], 1'b1};

  for (genvar block = 0; block < 3; block++) begin : g_full
    assign block_full[block] = &piece[16 + 12*block +: 12];
  end

  for (genvar block = 0; block < 4; block++) begin : g_block
    assign upper_next[12*block +: 12] = block_carry[block] ? piece[16 + 12*block +: 12] + 12'd1
                                                           : piece[16 + 12*block +: 12];
  end

  // PIECE LOAD
  // The hit stage adds the low 16 bits; only the carry into the upper part is applied here.
  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (load)
      busy <= 1'b1;
    else if (compute && final_burst)
      busy <= 1'b0;
  end

  // NEXT BURST
  logic [12:0] room;
  logic [12:0] bytes;
  logic [13:0] span;

  assign room  = at_boundary ? 13'd4096 : 13'd4096 - {1'b0, address[11:0]};
  assign bytes = remaining <= {3'd0, room} ? remaining[12:0] : room;
  assign span  = {9'd0, address[4:0]} + {1'b0, bytes} - 14'd1;

  assign final_burst = remaining <= {3'd0, room};
  assign compute     = busy && (!held_valid || (handoff && !split));
  assign fence_wait = held_barrier && !table_empty;
  assign handoff    = held_valid && commit_valid && id_available && burst_ready && !fence_wait;
  assign commit_pop = handoff;

  // CUT COMMIT
  // The W side cut the burst at a line that both parts write. The first part ends there, and the
  // rest stays held from the cut byte on, without the barrier.
  logic [6:0]  cut_line;
  logic [4:0]  cut_lane;
  logic [7:0]  first_length;
  logic [12:0] first_bytes;

  assign {split, cut_line, cut_lane} = commit;
  assign first_length = {1'b0, cut_line - held_address[11:5]};
  assign first_bytes  = {1'b0, cut_line, cut_lane} - {1'b0, held_address[11:0]};

  // The first burst of a piece takes its barrier and is handed off only into an empty table.
  always_ff @(posedge clk) begin
    if (reset) begin
      piece_barrier <= 1'b0;
      held_barrier  <= 1'b0;
    end else begin
      if (load)
        piece_barrier <= piece[107];
      else if (compute)
        piece_barrier <= 1'b0;
      if (compute)
        held_barrier <= piece_barrier;
      else if (handoff)
        held_barrier <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      if (compute)
        held_valid <= 1'b1;
      else if (handoff && !split)
        held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      address     <= {piece[96] ? upper_next : piece[63:16], piece[95:80]};
      remaining   <= piece[79:64];
      task_index  <= piece[106:97];
      at_boundary <= 1'b0;
    end else if (compute) begin
      address     <= {address[63:12] + 52'd1, 12'd0};
      remaining   <= remaining - {3'd0, bytes};
      at_boundary <= 1'b1;
    end
    if (compute) begin
      held_address <= address;
      held_length  <= span[12:5];
      held_bytes   <= bytes;
      held_task    <= task_index;
      held_final   <= final_burst;
    end else if (handoff && split) begin
      held_address <= {held_address[63:12], cut_line, cut_lane};
      held_length  <= held_length - first_length;
      held_bytes   <= held_bytes - first_bytes;
    end
  end

  assign burst_valid    = held_valid && commit_valid && id_available && !fence_wait;
  assign burst_id       = free_id;
  assign burst_address  = held_address;
  assign burst_length   = split ? first_length : held_length;
  assign allocate       = handoff;
  assign allocate_task  = held_task;
  assign allocate_bytes = split ? first_bytes : held_bytes;
  assign piece_done     = handoff && held_final && !split;

endmodule
