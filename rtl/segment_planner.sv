// Segment planner: pairs headers with task entries and maps each segment to page pieces.
module segment_planner (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          beat_valid,
  input  logic [1:0]    beat_kind,

  input  logic          hdr_valid,
  input  logic [5:0]    hdr_opcode,
  input  logic [23:0]   hdr_dsl,
  input  logic [17:0]   hdr_itt,
  input  logic [31:0]   hdr_buffer_offset,
  input  logic [7:0]    hdr_conn,
  input  logic [11:0]   hdr_pdu,
  input  logic [24:0]   hdr_offset,
  input  logic [15:0]   hdr_length,

  input  logic          verdict_bad,

  input  logic          entry_valid,
  input  logic          entry_hit,
  input  logic [9:0]    entry_task,
  input  logic [19:0]   entry_list_index,
  input  logic [2:0]    entry_page_code,
  input  logic [15:0]   entry_first_offset,
  input  logic [31:0]   entry_expected,
  input  logic [63:12]  list_base,

  output logic          lookup_request,
  output logic [7:0]    lookup_set,
  input  logic          lookup_grant,
  input  logic [63:0]   tag_row,
  input  logic [127:0]  way0_element,
  input  logic [127:0]  way1_element,

  output logic          miss_valid,
  output logic [9:0]    miss_task,
  output logic [19:0]   miss_index,
  output logic [63:0]   miss_address,
  input  logic          miss_accept,
  input  logic          fills_pending,

  output logic          wdesc_push,
  output logic [47:0]   wdesc_data,     // discard, tentative, first, last, lane, chunk, length, start byte
  input  logic [3:0]    wdesc_free,
  output logic          piece_push,
  output logic [107:0]  piece_data,     // barrier, task, low host address with carry, length, element address
  input  logic [3:0]    piece_free,

  output logic          event_valid,
  output logic [63:0]   event_data,
  input  logic          event_taken,
  output logic          sgl_miss_pulse,
  output logic          hold
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_LOOKUP,
    ENGINE_ERROR,
    ENGINE_MISS_DRAIN,
    ENGINE_MISS_ADDRESS,
    ENGINE_MISS_CHECK,
    ENGINE_MISS_REQUEST,
    ENGINE_MISS_WAIT
  } engine_state_t;

  localparam logic [3:0] CODE_TAG_MISS = 4'd3;
  localparam logic [3:0] CODE_BOUNDS   = 4'd7;
  localparam logic [3:0] CODE_OPCODE   = 4'd8;
  localparam logic [3:0] CODE_SGL      = 4'd9;

  // HEADER PRECOMPUTE
  logic        header_valid_q;
  logic [5:0]  header_opcode;
  logic [7:0]  header_conn;
  logic [11:0] header_pdu;
  logic [17:0] header_itt;
  logic [15:0] header_length;
  logic [23:0] header_dsl;
  logic [25:0] header_segment_end;   // offset + length
  logic [32:0] header_buffer_start;  // buffer offset + offset
  logic [17:0] header_start_upper;   // buffer start bits 32:16 plus one
  logic [32:0] header_buffer_dsl;    // buffer offset + DSL
  logic        header_starts_in_data;
  logic [23:0] header_data_left;     // DSL - offset

  always_ff @(posedge clk) begin
    if (reset)
      header_valid_q <= 1'b0;
    else
      header_valid_q <= hdr_valid;
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      header_opcode         <= hdr_opcode;
      header_conn           <= hdr_conn;
      header_pdu            <= hdr_pdu;
      header_itt            <= hdr_itt;
      header_length         <= hdr_length;
      header_dsl            <= hdr_dsl;
      header_segment_end    <= {1'b0, hdr_offset} + {10'd0, hdr_length};
      header_buffer_start   <= {1'b0, hdr_buffer_offset} + {8'd0, hdr_offset};
      header_buffer_dsl     <= {1'b0, hdr_buffer_offset} + {9'd0, hdr_dsl};
      header_starts_in_data <= {1'b0, hdr_offset} < {2'b0, hdr_dsl};
      header_data_left      <= hdr_dsl - hdr_offset[23:0];
    end
  end

  logic        header_full;
  logic [15:0] header_place_bytes;
  logic [32:0] header_buffer_end;
  logic [15:0] header_place_last;    // place bytes minus one

  assign header_place_last  = header_place_bytes - 16'd1;
  assign header_full        = header_segment_end <= {2'b0, header_dsl};
  assign header_place_bytes = !header_starts_in_data ? 16'd0 : (header_full ? header_length : header_data_left[15:0]);
  assign header_buffer_end  = header_full ? header_buffer_start + {17'd0, header_length} : header_buffer_dsl;
  assign header_start_upper = {1'b0, header_buffer_start[32:16]} + 18'd1;

  // RESEND FENCE
  // A bad verdict arms the fence whatever its ITT, and the next header queued takes the barrier.
  logic fence_armed;

  always_ff @(posedge clk) begin
    if (reset)
      fence_armed <= 1'b0;
    else
      fence_armed <= verdict_bad || (fence_armed && !header_valid_q);
  end

  // Header queue entry: barrier, opcode, connection, PDU, ITT[17:0], buffer start, place bytes, buffer end.
  localparam int HEADER_WIDTH = 1 + 6 + 8 + 12 + 18 + 33 + 18 + 16 + 16 + 33;

  logic [HEADER_WIDTH-1:0] header_head;
  logic                    header_available;
  logic [2:0]              header_count;
  logic                    take;

  gated_fifo #(
    .WIDTH (HEADER_WIDTH),
    .DEPTH (4)
  ) u_header_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (header_valid_q),
    .push_data ({fence_armed, header_opcode, header_conn, header_pdu, header_itt, header_buffer_start,
                 header_start_upper, header_place_bytes, header_place_last, header_buffer_end}),
    .pop       (take),
    .head      (header_head),
    .second    (),
    .not_empty (header_available),
    .count     (header_count)
  );

  // ENTRY QUEUE
  localparam int ENTRY_WIDTH = 1 + 10 + 20 + 3 + 16 + 32;

  logic [ENTRY_WIDTH-1:0] entry_head;
  logic [ENTRY_WIDTH-1:0] entry_port;
  logic [ENTRY_WIDTH-1:0] entry_taken;
  logic                   entry_queued;
  logic [2:0]             entry_count;
  logic                   entry_available;
  logic                   entry_push;

  assign entry_port      = {entry_hit, entry_task, entry_list_index, entry_page_code, entry_first_offset, entry_expected};
  assign entry_available = entry_queued || entry_valid;
  assign entry_taken     = entry_queued ? entry_head : entry_port;
  assign entry_push      = entry_valid && !(take && !entry_queued);

  gated_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (4)
  ) u_entry_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (entry_push),
    .push_data (entry_port),
    .pop       (take && entry_queued),
    .head      (entry_head),
    .second    (),
    .not_empty (entry_queued),
    .count     (entry_count)
  );

  // Segments from BHS beat 0 to take; one more can start after hold rises, so four never overflow.
  // Both counts are formed ahead of take, which comes late in the cycle from the tag compare.
  logic [2:0] segments_waiting;
  logic [2:0] waiting_kept;
  logic [2:0] waiting_taken;

  assign waiting_kept  = segments_waiting + ((beat_valid && beat_kind == 2'd0) ? 3'd1 : 3'd0);
  assign waiting_taken = waiting_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      segments_waiting <= 3'd0;
      hold             <= 1'b1;
    end else begin
      segments_waiting <= take ? waiting_taken : waiting_kept;
      hold             <= take ? waiting_taken >= 3'd3 : waiting_kept >= 3'd3;
    end
  end

  // TAKE STAGE
  logic        take_barrier;
  logic [5:0]  take_opcode;
  logic [7:0]  take_conn;
  logic [11:0] take_pdu;
  logic [17:0] take_itt;
  logic [32:0] take_buffer_start;
  logic [17:0] take_start_upper;
  logic [16:0] take_space_lower;
  logic [33:0] take_page_space;
  logic [19:0] take_index;
  logic [15:0] take_place_bytes;
  logic [15:0] take_place_last;
  logic [32:0] take_buffer_end;
  logic        take_hit;
  logic [9:0]  take_task;
  logic [19:0] take_list_index;
  logic [2:0]  take_page_code;
  logic [15:0] take_first_offset;
  logic [31:0] take_expected;

  assign {take_barrier, take_opcode, take_conn, take_pdu, take_itt, take_buffer_start, take_start_upper,
          take_place_bytes, take_place_last, take_buffer_end} = header_head;
  assign {take_hit, take_task, take_list_index, take_page_code, take_first_offset, take_expected} = entry_taken;
  assign take_space_lower = {1'b0, take_buffer_start[15:0]} + {1'b0, take_first_offset};
  assign take_page_space  = {take_space_lower[16] ? take_start_upper : {1'b0, take_buffer_start[32:16]},
                             take_space_lower[15:0]};
  assign take_index       = 20'(take_page_space >> (5'd12 + {2'd0, take_page_code}));

  logic        segment_valid;
  logic        segment_barrier;
  logic        segment_first_issued;  // lookups already issued from the segment registers
  logic        segment_second_issued;
  logic        segment_settled;       // segment registers loaded at least one cycle ago
  logic        segment_ends_first;    // registered first_last, good once settled
  logic        segment_single;        // registered fits_one_page, good once settled
  logic        engine_accept;
  logic        segment_done;
  logic [5:0]  segment_opcode;
  logic [7:0]  segment_conn;
  logic [11:0] segment_pdu;
  logic [17:0] segment_itt;
  logic [15:0] segment_place_bytes;
  logic [15:0] segment_place_last;
  logic        segment_hit;
  logic [9:0]  segment_task;
  logic [2:0]  segment_page_code;
  logic [33:0] segment_page_space;    // first-page offset + buffer position of the first byte
  logic        segment_in_bounds;
  logic [15:0] segment_first_offset;
  logic [31:0] segment_expected;
  logic [19:0] segment_list_index;

  assign take = header_available && entry_available && (!segment_valid || engine_accept);

  always_ff @(posedge clk) begin
    if (reset)
      segment_valid <= 1'b0;
    else if (take)
      segment_valid <= 1'b1;
    else if (engine_accept)
      segment_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      segment_barrier     <= take_barrier;
      segment_opcode      <= take_opcode;
      segment_conn        <= take_conn;
      segment_pdu         <= take_pdu;
      segment_itt         <= take_itt;
      segment_place_bytes <= take_place_bytes;
      segment_place_last  <= take_place_last;
      segment_hit         <= take_hit;
      segment_task        <= take_task;
      segment_page_code   <= take_page_code;
      segment_page_space  <= take_page_space;
      segment_in_bounds   <= take_buffer_end <= {1'b0, take_expected};
      segment_first_offset <= take_first_offset;
      segment_expected    <= take_expected;
      segment_list_index  <= take_list_index;
    end
  end

  // FIRST PIECE
  logic [4:0]  page_shift;
  logic [16:0] page_size;
  logic [15:0] page_mask;
  logic [19:0] first_index;
  logic [19:0] second_index;
  logic [15:0] first_offset;
  logic [16:0] first_space;
  logic [16:0] first_end;            // in-page offset of the last byte, page bits above it
  logic        first_last;           // the segment ends in its first page
  logic [15:0] second_remaining;
  logic        fits_one_page;

  assign page_shift       = 5'd12 + {2'd0, segment_page_code};
  assign page_size        = 17'd1 << page_shift;
  assign page_mask        = 16'(page_size - 17'd1);
  assign first_index      = 20'(segment_page_space >> page_shift);
  assign second_index     = first_index + 20'd1;
  assign first_offset     = segment_page_space[15:0] & page_mask;
  assign first_space      = page_size - {1'b0, first_offset};
  assign first_end        = {1'b0, first_offset} + {1'b0, segment_place_last};
  assign first_last       = (first_end & ~{1'b0, page_mask}) == 17'd0;
  assign second_remaining = segment_place_bytes + first_offset - page_size[15:0];
  assign fits_one_page    = (segment_place_last >> page_shift) == 16'd0;

  always_ff @(posedge clk) begin
    if (reset)
      segment_settled <= 1'b0;
    else
      segment_settled <= segment_valid && !take;
  end

  always_ff @(posedge clk) begin
    segment_ends_first <= first_last;
    segment_single     <= fits_one_page;
  end

  // ENGINE CONTEXT
  engine_state_t engine_state;
  logic [7:0]    context_conn;
  logic [11:0]   context_pdu;
  logic [17:0]   context_itt;
  logic [9:0]    context_task;
  logic [4:0]    context_shift;
  logic [16:0]   context_page_size;
  logic [15:0]   context_first_page_offset;
  logic [31:0]   context_expected;
  logic [19:0]   context_list_index;
  logic          context_single;       // segment spans at most two pages, the first piece goes out tentatively
  logic [3:0]    error_code;
  logic [19:0]   error_detail;

  logic accept_error;
  logic [3:0] accept_code;

  always_comb begin
    accept_error = 1'b1;
    accept_code  = 4'd0;
    if (segment_opcode != 6'h25)
      accept_code = CODE_OPCODE;
    else if (!segment_hit)
      accept_code = CODE_TAG_MISS;
    else if (segment_place_bytes == 16'd0)
      accept_code = 4'd0;
    else if (!segment_in_bounds)
      accept_code = CODE_BOUNDS;
    else
      accept_error = 1'b0;
  end

  // The next segment is accepted in the cycle in which the last piece of the one before hits, so
  // its lookups, issued ahead from the segment registers, reach the hit stage with its own context.
  assign engine_accept = segment_valid && (engine_state == ENGINE_IDLE || (engine_state == ENGINE_LOOKUP && segment_done));

  // ITERATOR (next piece to look up)
  logic [19:0] iterator_index;
  logic [15:0] iterator_offset;      // in-page offset r
  logic [15:0] iterator_start;       // segment byte of the piece's first byte
  logic [15:0] iterator_remaining;   // bytes from the piece's first byte to the segment's end
  logic [16:0] iterator_space;       // bytes from r to the page end
  logic        iterator_first;
  logic        iterator_stop;

  // LOOKUP PIPELINE
  // A lookup issued in the take cycle has its stage 1 fields computed from the segment registers.
  logic        stage1_valid;
  logic        stage1_early;
  logic        stage1_next;          // lookup of the segment waiting behind the engine's one
  logic [19:0] stage1_index_q;
  logic [15:0] stage1_offset_q;
  logic [15:0] stage1_start_q;
  logic [15:0] stage1_remaining_q;
  logic [16:0] stage1_space_q;
  logic        stage1_first_q;
  logic        stage1_last_q;
  logic [19:0] stage1_index;
  logic [15:0] stage1_offset;
  logic [15:0] stage1_start;
  logic [15:0] stage1_remaining;
  logic [16:0] stage1_space;
  logic        stage1_first;
  logic        stage1_last;
  logic [15:0] stage1_length;

  logic        stage2_valid;
  logic [19:0] stage2_index;
  logic [15:0] stage2_offset;
  logic [15:0] stage2_start;
  logic [15:0] stage2_remaining;
  logic [16:0] stage2_space;
  logic        stage2_first;
  logic        stage2_last;
  logic [15:0] stage2_length;

  always_comb begin
    if (stage1_early) begin
      stage1_index     = first_index;
      stage1_offset    = first_offset;
      stage1_start     = 16'd0;
      stage1_remaining = segment_place_bytes;
      stage1_space     = first_space;
      stage1_first     = 1'b1;
      stage1_last      = first_last;
    end else begin
      stage1_index     = stage1_index_q;
      stage1_offset    = stage1_offset_q;
      stage1_start     = stage1_start_q;
      stage1_remaining = stage1_remaining_q;
      stage1_space     = stage1_space_q;
      stage1_first     = stage1_first_q;
      stage1_last      = stage1_last_q;
    end
  end

  assign stage1_length = stage1_last ? stage1_remaining : stage1_space[15:0];

  // STASH (first piece held for the AW side until the second piece has hit)
  logic        stash0_valid;
  logic [63:0] stash0_address;
  logic [16:0] stash0_low;
  logic [15:0] stash0_length;
  logic        stash1_valid;
  logic [63:0] stash1_address;
  logic [16:0] stash1_low;
  logic [15:0] stash1_length;
  logic [9:0]  stash1_task;         // the next segment can be accepted before this piece leaves

  // Every piece in flight or stashed has a queue place reserved before its lookup starts.
  logic [2:0] pieces_owed;
  logic       space_for_piece;

  assign pieces_owed     = {2'd0, stage1_valid} + {2'd0, stage2_valid} + {2'd0, stash0_valid} + {2'd0, stash1_valid};
  assign space_for_piece = {1'b0, wdesc_free} > {2'd0, pieces_owed} && {1'b0, piece_free} > {2'd0, pieces_owed};

  // The first element is looked up in the take cycle when the engine is free and the entry comes
  // straight from the task unit. Segments that turn out to need no lookup drop the result.
  logic issue_early;
  logic issue_from_segment;
  logic issue_from_iterator;
  logic issue;
  logic iterator_active;
  logic engine_issue_done;
  logic segment_lookup_left;
  logic stash_collision;
  logic [7:0] early_set;
  logic [7:0] segment_set;
  logic [7:0] iterator_set;

  // A take-cycle lookup is in stage 1 only while the engine is idle, so the issue logic can use the
  // registered last flag of stage 1 and keep the first-page sums off the macro path.
  assign iterator_active     = !iterator_stop && !(stage1_valid && stage1_last_q) && !(stage2_valid && stage2_last);
  assign engine_issue_done   = engine_state == ENGINE_IDLE || (engine_state == ENGINE_LOOKUP && !iterator_active);

  // A segment that ends in its first page reads its second element only in the cycle after the take,
  // before its registered end is ready, and the result is dropped.
  assign segment_lookup_left = !segment_first_issued
                            || (!segment_second_issued && fits_one_page && (!segment_settled || !segment_ends_first));

  // A lookup that would reach the hit stage as the stash pushes the second piece of a two-page
  // segment waits one cycle, because the piece queue takes one push a cycle. A tentative first
  // piece pushes no piece and goes ahead.
  assign stash_collision     = stage1_valid && !stage1_early && !stage1_first_q && stage1_last_q
                            && !(segment_settled && !segment_first_issued && segment_single && !segment_ends_first);

  assign issue_early         = header_available && entry_available && !segment_valid && engine_state == ENGINE_IDLE
                            && !entry_queued && !stage1_valid && !stage2_valid && space_for_piece;
  assign issue_from_segment  = segment_valid && !accept_error && segment_lookup_left && engine_issue_done
                            && !stash_collision && space_for_piece;
  assign issue_from_iterator = engine_state == ENGINE_LOOKUP && iterator_active && space_for_piece;
  assign early_set           = take_index[7:0] ^ take_task[7:0];
  assign segment_set         = (segment_first_issued ? second_index[7:0] : first_index[7:0]) ^ segment_task[7:0];
  assign iterator_set        = iterator_index[7:0] ^ context_task[7:0];
  assign lookup_request      = issue_early || issue_from_segment || issue_from_iterator;
  assign lookup_set          = issue_early ? early_set : (engine_issue_done ? segment_set : iterator_set);
  assign issue               = lookup_request && lookup_grant;

  // HIT STAGE
  logic        hit0;
  logic        hit1;
  logic        stage2_miss;
  logic [16:0] way0_low;
  logic [16:0] way1_low;
  logic        element_valid;
  logic [63:0] element_address;
  logic [16:0] piece_low;        // host address bits 15:0 of the piece and the carry above them
  logic        stage2_good;
  logic        stage2_abort;
  logic        stage1_kill;

  assign hit0            = tag_row[31] && tag_row[29:20] == context_task && tag_row[19:0] == stage2_index;
  assign hit1            = tag_row[63] && tag_row[61:52] == context_task && tag_row[51:32] == stage2_index;
  assign stage2_miss     = stage2_valid && !hit0 && !hit1;
  assign way0_low        = {1'b0, way0_element[15:0]} + {1'b0, stage2_offset};
  assign way1_low        = {1'b0, way1_element[15:0]} + {1'b0, stage2_offset};
  assign element_valid   = hit1 ? way1_element[64] : way0_element[64];
  assign element_address = hit1 ? way1_element[63:0] : way0_element[63:0];
  assign piece_low       = hit1 ? way1_low : way0_low;
  assign stage2_good     = stage2_valid && (hit0 || hit1) && element_valid;
  assign stage2_abort    = stage2_valid && !stage2_good;

  // A piece that failed drops every lookup behind it, the next segment's as well, and that segment
  // starts its lookups again. The last piece drops only lookups of its own segment. A take-cycle
  // lookup of a segment in error is dropped.
  assign stage1_kill = stage2_abort || (stage2_good && stage2_last && !stage1_next)
                    || (stage1_early && engine_accept && accept_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_early <= 1'b0;
      stage1_next  <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue && !stage2_abort;
      stage1_early <= issue && issue_early;
      stage1_next  <= (issue_early || issue_from_segment) && !engine_accept;
      stage2_valid <= stage1_valid && !stage1_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_first_issued  <= 1'b0;
      segment_second_issued <= 1'b0;
    end else if (take) begin
      segment_first_issued  <= issue_early && lookup_grant;
      segment_second_issued <= 1'b0;
    end else if (stage2_abort) begin
      segment_first_issued  <= 1'b0;
      segment_second_issued <= 1'b0;
    end else if (issue && issue_from_segment) begin
      segment_first_issued  <= 1'b1;
      segment_second_issued <= segment_first_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_from_segment && segment_first_issued) begin
      stage1_index_q     <= second_index;
      stage1_offset_q    <= 16'd0;
      stage1_start_q     <= first_space[15:0];
      stage1_remaining_q <= second_remaining;
      stage1_space_q     <= page_size;
      stage1_first_q     <= 1'b0;
      stage1_last_q      <= {1'b0, second_remaining} <= page_size;
    end else if (issue && issue_from_segment) begin
      stage1_index_q     <= first_index;
      stage1_offset_q    <= first_offset;
      stage1_start_q     <= 16'd0;
      stage1_remaining_q <= segment_place_bytes;
      stage1_space_q     <= first_space;
      stage1_first_q     <= 1'b1;
      stage1_last_q      <= {1'b0, segment_place_bytes} <= first_space;
    end else if (issue) begin
      stage1_index_q     <= iterator_index;
      stage1_offset_q    <= iterator_offset;
      stage1_start_q     <= iterator_start;
      stage1_remaining_q <= iterator_remaining;
      stage1_space_q     <= iterator_space;
      stage1_first_q     <= iterator_first;
      stage1_last_q      <= {1'b0, iterator_remaining} <= iterator_space;
    end
    if (stage1_valid) begin
      stage2_index     <= stage1_index;
      stage2_offset    <= stage1_offset;
      stage2_start     <= stage1_start;
      stage2_remaining <= stage1_remaining;
      stage2_space     <= stage1_space;
      stage2_first     <= stage1_first;
      stage2_last      <= stage1_last;
      stage2_length    <= stage1_length;
    end
  end

  // RESULT ACTIONS
  // A two-page segment sends its first piece to the W side at once, marked tentative. The W side
  // holds it back until the next W descriptor arrives: the second piece confirms it, a discard
  // cancels it. Its AW piece waits in the stash until the second piece has hit. A longer segment
  // pushes each piece as it hits, so an invalid element leaves the pieces before it placed.
  logic push_w_now;
  logic push_w_tentative;
  logic discard_push;
  logic push_piece_now;
  logic push_stash0;
  logic push_stash1;

  assign push_w_now       = stage2_good;
  assign push_w_tentative = stage2_good && context_single && !stage2_last;
  assign push_stash1      = stash1_valid;
  assign push_stash0      = stage2_good && context_single && stage2_last && stash0_valid;
  assign push_piece_now   = stage2_good && (!context_single || (stage2_last && !stash0_valid));
  assign segment_done     = stage2_good && stage2_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stash0_valid <= 1'b0;
      stash1_valid <= 1'b0;
    end else begin
      stash1_valid <= push_stash0;
      if (push_w_tentative)
        stash0_valid <= 1'b1;
      else if (push_stash0 || discard_push)
        stash0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_w_tentative) begin
      stash0_address <= element_address;
      stash0_low     <= piece_low;
      stash0_length  <= stage2_length;
    end
    if (push_stash0) begin
      stash1_address <= element_address;
      stash1_low     <= piece_low;
      stash1_length  <= stage2_length;
      stash1_task    <= context_task;
    end
  end

  // DESCRIPTOR PUSH
  logic [63:0] push_address;
  logic [16:0] push_low;
  logic [15:0] push_length;

  always_comb begin
    push_address = element_address;
    push_low     = piece_low;
    push_length  = stage2_length;
    if (push_stash1) begin
      push_address = stash1_address;
      push_low     = stash1_low;
      push_length  = stash1_length;
    end else if (push_stash0) begin
      push_address = stash0_address;
      push_low     = stash0_low;
      push_length  = stash0_length;
    end
  end

  // BARRIER HANDOFF
  // The accepted segment's barrier goes to the next piece pushed. A piece of the previous segment
  // can still be pushed in the accept cycle, and it must stay ahead of the barrier. The second
  // piece of a two-page segment leaves the stash in the cycle after its segment is done, when the
  // next segment can already hold the barrier, so a stash push never takes it. A segment that
  // pushes no piece leaves the barrier to the next one that does.
  logic barrier_pending;
  logic barrier_push;

  assign barrier_push = barrier_pending && !push_stash1;

  always_ff @(posedge clk) begin
    if (reset)
      barrier_pending <= 1'b0;
    else
      barrier_pending <= (barrier_pending && !(piece_push && !push_stash1)) || (engine_accept && segment_barrier);
  end

  assign piece_push = push_stash1 || push_stash0 || push_piece_now;
  assign piece_data = {barrier_push, push_stash1 ? stash1_task : context_task, push_low, push_length, push_address};
  assign wdesc_push = push_w_now || discard_push;
  assign wdesc_data = discard_push ? {1'b1, 47'd0}
                                   : {1'b0, push_w_tentative, stage2_first, stage2_last, piece_low[4:0], piece_low[11:5],
                                      stage2_length, stage2_start};

  // ENGINE
  logic        miss_seen_pending;
  logic        miss_prefetch;
  logic        miss_second;
  logic [19:0] miss_request_index;
  logic [21:0] miss_page_lower;    // list base bits 31:12 + list index + element bits 19:8
  logic [31:0] miss_base_upper;    // list base bits 63:32 of the same cycle
  logic [63:0] miss_element;
  logic [32:0] miss_limit;
  logic        error_event;
  logic        error_ready;

  assign error_ready  = (!error_event || !event_valid) && wdesc_free != 4'd0 && !stash1_valid;
  assign discard_push = engine_state == ENGINE_ERROR && error_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state   <= ENGINE_IDLE;
      sgl_miss_pulse <= 1'b0;
    end else begin
      sgl_miss_pulse <= engine_state == ENGINE_LOOKUP && stage2_miss;
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_accept) begin
            if (accept_error)
              engine_state <= ENGINE_ERROR;
            else
              engine_state <= ENGINE_LOOKUP;
          end
        end
        ENGINE_LOOKUP: begin
          if (stage2_miss)
            engine_state <= ENGINE_MISS_DRAIN;
          else if (stage2_abort)
            engine_state <= ENGINE_ERROR;
          else if (segment_done && engine_accept && accept_error)
            engine_state <= ENGINE_ERROR;
          else if (segment_done && !engine_accept)
            engine_state <= ENGINE_IDLE;
        end
        ENGINE_ERROR: begin
          if (error_ready)
            engine_state <= ENGINE_IDLE;
        end
        ENGINE_MISS_DRAIN: begin
          if (!fills_pending) begin
            if (miss_seen_pending)
              engine_state <= ENGINE_LOOKUP;
            else
              engine_state <= ENGINE_MISS_ADDRESS;
          end
        end
        ENGINE_MISS_ADDRESS: engine_state <= ENGINE_MISS_CHECK;
        ENGINE_MISS_CHECK:   engine_state <= ENGINE_MISS_REQUEST;
        ENGINE_MISS_REQUEST: begin
          if (miss_accept) begin
            if (miss_second || !miss_prefetch)
              engine_state <= ENGINE_MISS_WAIT;
            else
              engine_state <= ENGINE_MISS_ADDRESS;
          end
        end
        default: begin
          if (!fills_pending)
            engine_state <= ENGINE_LOOKUP;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_accept) begin
      context_conn         <= segment_conn;
      context_pdu          <= segment_pdu;
      context_itt          <= segment_itt;
      context_task         <= segment_task;
      context_shift        <= page_shift;
      context_page_size    <= page_size;
      context_first_page_offset <= segment_first_offset;
      context_expected     <= segment_expected;
      context_list_index   <= segment_list_index;
      context_single       <= fits_one_page;
      error_event          <= accept_code != 4'd0;
      error_code           <= accept_code;
      error_detail         <= accept_code == CODE_OPCODE ? {14'd0, segment_opcode} : 20'd0;
    end else if (engine_state == ENGINE_LOOKUP && stage2_abort && !stage2_miss) begin
      error_event  <= 1'b1;
      error_code   <= CODE_SGL;
      error_detail <= stage2_index;
    end
  end

  // Iterator: loaded at accept, stepped on each issue, rewound to a missed piece.
  logic first_issued;
  logic second_issued;

  assign first_issued  = segment_first_issued || (issue_from_segment && lookup_grant);
  assign second_issued = segment_second_issued || (segment_first_issued && issue_from_segment && lookup_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      iterator_stop <= 1'b0;
    end else if (engine_accept) begin
      iterator_stop <= second_issued || (first_issued && first_last);
    end else if (engine_state == ENGINE_LOOKUP && stage2_abort) begin
      iterator_stop <= 1'b0;
    end else if (stage1_valid && stage1_last) begin
      iterator_stop <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_accept) begin
      if (first_issued) begin
        iterator_index     <= second_index;
        iterator_offset    <= 16'd0;
        iterator_start     <= first_space[15:0];
        iterator_remaining <= second_remaining;
        iterator_space     <= page_size;
        iterator_first     <= 1'b0;
      end else begin
        iterator_index     <= first_index;
        iterator_offset    <= first_offset;
        iterator_start     <= 16'd0;
        iterator_remaining <= segment_place_bytes;
        iterator_space     <= first_space;
        iterator_first     <= 1'b1;
      end
    end else if (engine_state == ENGINE_LOOKUP && stage2_miss) begin
      iterator_index     <= stage2_index;
      iterator_offset    <= stage2_offset;
      iterator_start     <= stage2_start;
      iterator_remaining <= stage2_remaining;
      iterator_space     <= stage2_space;
      iterator_first     <= stage2_first;
    end else if (issue_from_iterator && lookup_grant) begin
      iterator_index     <= iterator_index + 20'd1;
      iterator_offset    <= 16'd0;
      iterator_start     <= iterator_start + iterator_space[15:0];
      iterator_remaining <= iterator_remaining - iterator_space[15:0];
      iterator_space     <= context_page_size;
      iterator_first     <= 1'b0;
    end
  end

  // MISS REQUESTS
  // The element address is summed in two steps: page-list start and index low part, then the carry.
  // Both halves of LIST_BASE are taken in the first step, because a register reset can clear them
  // at the reg_clk edge between the two steps.
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_LOOKUP && stage2_miss) begin
      miss_seen_pending  <= fills_pending;
      miss_second        <= 1'b0;
      miss_request_index <= stage2_index;
    end
    if (engine_state == ENGINE_MISS_ADDRESS) begin
      miss_page_lower <= {2'b00, list_base[31:12]} + {2'b00, context_list_index} + {10'd0, miss_request_index[19:8]};
      miss_base_upper <= list_base[63:32];
      miss_limit      <= {1'b0, context_expected} + {17'd0, context_first_page_offset};
    end
    if (engine_state == ENGINE_MISS_CHECK) begin
      miss_element  <= {miss_base_upper + {30'd0, miss_page_lower[21:20]}, miss_page_lower[19:0],
                        miss_request_index[7:0], 4'd0};
      miss_prefetch <= ({17'd0, miss_request_index + 20'd1} << context_shift) < {4'd0, miss_limit};
    end
    if (engine_state == ENGINE_MISS_REQUEST && miss_accept) begin
      miss_second        <= 1'b1;
      miss_request_index <= miss_request_index + 20'd1;
    end
  end

  assign miss_valid   = engine_state == ENGINE_MISS_REQUEST;
  assign miss_task    = context_task;
  assign miss_index   = miss_request_index;
  assign miss_address = miss_element;

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else if (discard_push && error_event) begin
      event_valid <= 1'b1;
    end else if (event_taken) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (discard_push && error_event)
      event_data <= {error_code, context_conn, context_pdu, context_itt[9:0], context_itt[17:10], 2'd0, error_detail};
  end

endmodule
