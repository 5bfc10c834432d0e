// Beat sequencer: expands piece descriptors into W beats over a two-beat window of data beats.
module beat_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         advance,        // every stage behind the sequencer can move

  input  logic [47:0]  descriptor,
  input  logic [47:0]  successor,
  input  logic         descriptor_valid,
  input  logic         successor_valid,
  output logic         descriptor_pop,

  input  logic [256:0] beat,           // segment-last flag and data
  input  logic         beat_available,
  output logic         beat_pop,

  output logic [255:0] window_low,
  output logic [255:0] window_high,
  output logic         control_valid,
  output logic [31:0]  control_mask,   // lanes taken from the high beat
  output logic [4:0]   control_shift,
  output logic [31:0]  control_strobe,
  output logic         control_last,
  output logic [1:0]   beats_done,     // data beats dropped from the window in the cycle before
  output logic [2:0]   added_owed,     // added W beats of the next pieces to start
  output logic         segment_end,    // the sequencer has finished a segment's descriptors

  input  logic         stalled,        // W output held by dma_wready in the cycle before
  input  logic [3:0]   commit_count,
  output logic         commit_push,
  output logic [12:0]  commit_data     // cut, cut line, first lane of the rest
);

  // DESCRIPTOR FIELDS
  logic        head_discard;
  logic        head_tentative;
  logic        head_last;
  logic [4:0]  head_lane;
  logic [6:0]  head_chunk;
  logic [15:0] head_length;
  logic [15:0] head_start;
  logic        head_first;

  assign {head_discard, head_tentative, head_first, head_last, head_lane, head_chunk, head_length, head_start} = descriptor;

  // TENTATIVE HEAD
  // A tentative descriptor is confirmed by the next descriptor, its second piece, and cancelled
  // when a discard follows it instead. Until then it may issue its first beat, which waits in the
  // control register. A tentative descriptor whose first beat is its last is popped at once, and
  // the next head then decides.
  logic unconfirmed;     // a popped tentative descriptor waits for the next head
  logic head_open;
  logic head_cancel;
  logic late_cancel;
  logic control_loaded;
  logic control_speculative;
  logic control_hold;
  logic step;

  assign head_open    = (descriptor_valid && head_tentative && !successor_valid) || (unconfirmed && !descriptor_valid);
  assign head_cancel  = descriptor_valid && head_tentative && successor_valid && successor[47];
  assign late_cancel  = unconfirmed && descriptor_valid && head_discard;
  assign control_hold = control_loaded && control_speculative && (head_open || head_cancel || late_cancel);
  assign step         = advance && !control_hold;

  // PENDING BEAT STATE
  logic        phase_first;     // pending beat is beat 0 of the head descriptor
  logic [10:0] target;          // data beat of the pending beat's first byte, after beat 0
  logic [11:0] beats_left;      // beats still to issue, after beat 0
  logic [6:0]  chunk;
  logic [4:0]  shift;
  logic [4:0]  end_lane;
  logic        wraps_at_end;

  // BEAT 0 OF THE HEAD DESCRIPTOR
  logic [4:0]  first_shift;
  logic [5:0]  first_room;
  logic        first_single;
  logic [4:0]  first_end;
  logic        first_needs_high;
  logic [16:0] first_beats_minus1;
  logic [15:0] second_start;
  logic [5:0]  first_wrap_sum;

  assign first_shift        = head_start[4:0] - head_lane;
  assign first_room         = 6'd32 - {1'b0, head_lane};
  assign first_single       = head_length[15:6] == 10'd0 && head_length[5:0] <= first_room;
  assign first_end          = head_lane + head_length[4:0] - 5'd1;
  assign first_needs_high   = head_start[4:0] > head_lane && {1'b0, head_length} > 17'd32 - {12'd0, head_start[4:0]};
  assign first_beats_minus1 = ({1'b0, head_length} + {12'd0, head_lane} - 17'd1) >> 5;
  assign second_start       = head_start + 16'd32 - {11'd0, head_lane};
  assign first_wrap_sum     = {1'b0, first_shift} + {1'b0, first_end};

  // PENDING BEAT CONTROLS
  logic        pending;
  logic        pending_final;
  logic        pending_needs_high;
  logic [10:0] pending_target;
  logic [31:0] pending_strobe;
  logic [31:0] pending_mask;
  logic [4:0]  pending_shift;
  logic        pending_wlast;
  logic [6:0]  pending_line;
  logic [31:0] high_lanes;      // host lanes filled from the high beat
  logic [31:0] lanes_from_start;
  logic [31:0] lanes_to_end;
  logic        later_final;

  assign later_final = beats_left == 12'd1;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lanes_from_start[lane] = 5'(lane) >= head_lane;
      lanes_to_end[lane]     = 5'(lane) <= (phase_first ? first_end : end_lane);
      pending_mask[lane]     = 5'(lane) < (phase_first ? head_start[4:0] : shift);
      high_lanes[lane]       = 6'(lane) + {1'b0, pending_shift} >= 6'd32;
    end
  end

  assign pending_line = phase_first ? head_chunk : chunk;

  always_comb begin
    if (phase_first) begin
      pending            = descriptor_valid && !head_discard && !head_cancel;
      pending_final      = first_single;
      pending_needs_high = first_needs_high;
      pending_target     = head_start[15:5];
      pending_strobe     = lanes_from_start & (first_single ? lanes_to_end : 32'hFFFF_FFFF);
      pending_shift      = first_shift;
      pending_wlast      = first_single || head_chunk == 7'd127;
    end else begin
      pending            = !head_open && !head_cancel;
      pending_final      = later_final;
      pending_needs_high = shift != 5'd0 && (!later_final || wraps_at_end);
      pending_target     = target;
      pending_strobe     = later_final ? lanes_to_end : 32'hFFFF_FFFF;
      pending_shift      = shift;
      pending_wlast      = later_final || chunk == 7'd127;
    end
  end

  // WINDOW
  logic         low_valid;
  logic         high_valid;
  logic         low_last;
  logic         high_last;
  logic [10:0]  position;      // data beats of the current segment already dropped
  logic [1:0]   ends_owed;     // segments finished by the sequencer whose beats are still held
  logic         drain;
  logic         pop_low;
  logic         pop_high;
  logic         keep_low;
  logic         move_high;
  logic [1:0]   held_after;
  logic         fetch;
  logic         low_valid_next;
  logic         high_valid_next;
  logic [1:0]   ends_dropped;
  logic [10:0]  position_next;
  logic [1:0]   ends_after;

  assign drain     = ends_owed != 2'd0;
  // The target is never more than one beat ahead of the position, so the low bits decide.
  assign pop_low   = step && low_valid && (drain || (pending && pending_target[0] != position[0]));
  assign pop_high  = step && low_valid && high_valid && drain && (!low_last || ends_owed[1]);
  assign keep_low  = low_valid && !pop_low;
  assign move_high = pop_low && !pop_high && high_valid;

  always_comb begin
    if (pop_high)
      held_after = 2'd0;
    else if (pop_low)
      held_after = {1'b0, high_valid};
    else
      held_after = {1'b0, low_valid} + {1'b0, high_valid};
  end

  assign fetch           = step && beat_available && held_after != 2'd2;
  assign beat_pop        = fetch;
  assign low_valid_next  = held_after != 2'd0 || fetch;
  assign high_valid_next = held_after == 2'd2 || (held_after == 2'd1 && fetch);
  assign ends_dropped    = {1'b0, pop_low && low_last} + {1'b0, pop_high && high_last};
  assign ends_after      = ends_owed - ends_dropped;

  always_comb begin
    if (pop_high && high_last)
      position_next = 11'd0;
    else if (pop_low && low_last)
      position_next = pop_high ? 11'd1 : 11'd0;
    else
      position_next = position + {10'd0, pop_low} + {10'd0, pop_high};
  end

  // ISSUE
  logic issue;
  logic issue_final;
  logic take_discard;
  logic ends_added;
  logic low_ready;
  logic commit_room;

  // Room for the commit of this beat, one in the control register and one forced by a stall.
  assign commit_room  = commit_count < 4'd6;
  assign low_ready    = step && pending && ends_after == 2'd0 && pending_target[0] == position_next[0]
                     && low_valid_next;
  assign issue        = low_ready && (high_valid_next || !pending_needs_high)
                     && (!pending_wlast || commit_room);
  assign issue_final  = issue && pending_final;
  assign take_discard = step && phase_first && descriptor_valid && head_discard && ends_after != 2'd3;
  assign ends_added   = (issue_final && head_last) || take_discard;
  assign segment_end  = ends_added;

  assign descriptor_pop = issue_final || take_discard || head_cancel;

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid   <= 1'b0;
      high_valid  <= 1'b0;
      position    <= 11'd0;
      ends_owed   <= 2'd0;
      phase_first <= 1'b1;
      unconfirmed <= 1'b0;
    end else begin
      low_valid   <= low_valid_next;
      high_valid  <= high_valid_next;
      position    <= position_next;
      ends_owed   <= ends_after + {1'b0, ends_added};
      if (head_cancel)
        phase_first <= 1'b1;
      else if (issue)
        phase_first <= pending_final;
      if (issue_final && head_open)
        unconfirmed <= 1'b1;
      else if (descriptor_valid)
        unconfirmed <= 1'b0;
    end
  end

  // CUT
  // A beat that has waited two cycles for its high data beat alone is cut. The lanes of the low beat
  // leave at once with WLAST, and the same beat issues again with the high lanes as the first beat
  // of a new burst. A tentative head is never cut, nor a burst already committed whole.
  logic       starved;
  logic       starved_before;
  logic       cut;
  logic       resume;            // the pending beat has its low lanes issued
  logic       force_commit;
  logic       open_committed;

  assign starved = low_ready && pending_needs_high && !high_valid_next && !resume;
  assign cut     = starved && starved_before && commit_room
                && !(phase_first && head_tentative) && !open_committed && !force_commit;

  always_ff @(posedge clk) begin
    if (reset) begin
      starved_before <= 1'b0;
      resume         <= 1'b0;
    end else begin
      starved_before <= starved;
      if (cut)
        resume <= 1'b1;
      else if (issue)
        resume <= 1'b0;
    end
  end

  // WINDOW DATA
  logic low_load;
  logic high_load;
  logic low_from_high;
  logic low_clk;
  logic high_clk;

  assign low_from_high = move_high;
  assign low_load      = move_high || (!keep_low && fetch && held_after == 2'd0);
  assign high_load     = fetch && held_after == 2'd1;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    window_low <= low_from_high ? window_high : beat[255:0];
  end

  always_ff @(posedge high_clk) begin
    window_high <= beat[255:0];
  end

  always_ff @(posedge clk) begin
    if (low_load)
      low_last <= low_from_high ? high_last : beat[256];
    if (high_load)
      high_last <= beat[256];
  end

  // BEAT STATE UPDATE
  always_ff @(posedge clk) begin
    if (issue && phase_first) begin
      target       <= second_start[15:5];
      beats_left   <= first_beats_minus1[11:0];
      chunk        <= head_chunk + 7'd1;
      shift        <= first_shift;
      end_lane     <= first_end;
      wraps_at_end <= first_shift != 5'd0 && first_wrap_sum[5];
    end else if (issue) begin
      target     <= target + 11'd1;
      beats_left <= beats_left - 12'd1;
      chunk      <= chunk + 7'd1;
    end
  end

  // ADDED W BEATS
  // A piece of length 32 a + b at lane l that starts at segment byte s needs a + ceil((l + b) / 32)
  // W beats and moves the data position by a + ceil((s mod 32 + b) / 32) - ceil((s mod 32) / 32)
  // beats. A piece whose lane lies above its data offset also takes its first data beat a beat
  // late. These W beats without a new data beat are owed by the head piece until its first beat
  // issues, and by the piece after it once the head has at most AddedLead beats left, which is about
  // the reach of the ingress hold.
  localparam logic [11:0] AddedLead = 12'd12;

  logic [1:0] head_added;
  logic [1:0] successor_added;
  logic [2:0] owed_next;

  function automatic logic [1:0] added_beats(logic [4:0] lane, logic [15:0] length, logic [4:0] start);
    logic [5:0] lane_sum;
    logic [5:0] data_sum;
    logic [1:0] lane_beats;
    logic [1:0] data_beats;
    lane_sum   = {1'b0, lane} + {1'b0, length[4:0]};
    data_sum   = {1'b0, start} + {1'b0, length[4:0]};
    lane_beats = lane_sum > 6'd32 ? 2'd2 : (lane_sum != 6'd0 ? 2'd1 : 2'd0);
    data_beats = (data_sum > 6'd32 ? 2'd2 : (data_sum != 6'd0 ? 2'd1 : 2'd0)) - {1'b0, start != 5'd0};
    added_beats = lane_beats - data_beats + {1'b0, start < lane};
  endfunction

  assign head_added      = added_beats(head_lane, head_length, head_start[4:0]);
  assign successor_added = added_beats(successor[43:39], successor[31:16], successor[4:0]);

  always_comb begin
    owed_next = 3'd0;
    if (descriptor_valid && !head_discard && phase_first)
      owed_next = {1'b0, head_added};
    if (descriptor_valid && successor_valid && !successor[47]
        && (phase_first ? first_beats_minus1[11:0] < AddedLead : beats_left <= AddedLead))
      owed_next = owed_next + {1'b0, successor_added};
  end

  always_ff @(posedge clk) begin
    if (reset)
      added_owed <= 3'd0;
    else
      added_owed <= owed_next;
  end

  // DONE BEATS
  always_ff @(posedge clk) begin
    if (reset)
      beats_done <= 2'd0;
    else
      beats_done <= {1'b0, pop_low} + {1'b0, pop_high};
  end

  // CONTROL REGISTER
  logic control_clk;

  logic       control_cut;
  logic [6:0] control_line;
  logic [4:0] control_lane;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (issue || cut),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    control_mask        <= pending_mask;
    control_shift       <= pending_shift;
    control_strobe      <= cut ? pending_strobe & ~high_lanes
                         : resume ? pending_strobe & high_lanes : pending_strobe;
    control_last        <= pending_wlast || cut;
    control_speculative <= head_open;
    control_cut         <= cut;
    control_line        <= pending_line;
    control_lane        <= 5'd0 - pending_shift;
  end

  always_ff @(posedge clk) begin
    if (reset)
      control_loaded <= 1'b0;
    else if ((head_cancel || late_cancel) && control_speculative)
      control_loaded <= 1'b0;
    else if (step)
      control_loaded <= issue || cut;
  end

  assign control_valid = control_loaded && !control_hold;

  // BURST COMMITS
  // The burst planner hands off a burst only with its commit, in W order. A burst commits when its
  // last beat leaves the control register, whole or cut. A burst whose beats stall on W commits
  // whole at once, because the slave may wait for its AW before it takes them.
  logic pass;
  logic open_started;    // a beat of the burst leaving the control register has gone

  assign pass         = advance && control_valid;
  assign force_commit = stalled && open_started && !open_committed;
  assign commit_push  = (pass && control_last && !open_committed) || force_commit;
  assign commit_data  = control_loaded && control_last ? {control_cut, control_line, control_lane} : 13'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_started   <= 1'b0;
      open_committed <= 1'b0;
    end else if (pass && control_last) begin
      open_started   <= 1'b0;
      open_committed <= 1'b0;
    end else begin
      if (pass)
        open_started <= 1'b1;
      if (force_commit)
        open_committed <= 1'b1;
    end
  end

endmodule
