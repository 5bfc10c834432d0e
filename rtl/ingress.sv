// TOE stream input with registered tready, a two-entry skid store and beat classification.
module ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [255:0] toe_tdata,
  input  logic [31:0]  toe_tkeep,
  input  logic         toe_tlast,
  input  logic         toe_tvalid,
  input  logic [7:0]   toe_tuser_conn,
  input  logic [11:0]  toe_tuser_pdu,
  input  logic [24:0]  toe_tuser_offset,
  input  logic [15:0]  toe_tuser_length,
  output logic         toe_tready,
  input  logic         hold,
  input  logic [1:0]   beats_done,     // data beats that the W side has finished
  input  logic [2:0]   added_owed,     // added W beats that the next pieces will issue
  output logic         lookup_valid,   // BHS beat 0 enters the output register at the next edge
  output logic [31:0]  lookup_itt,     // its bytes 16 to 19
  output logic [7:0]   lookup_conn,    // its toe_tuser_conn
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  output logic         beat_last,
  output logic [1:0]   beat_kind,
  output logic [7:0]   beat_conn,
  output logic [11:0]  beat_pdu,
  output logic [24:0]  beat_offset,
  output logic [15:0]  beat_length
);

  localparam int BeatWidth = 350;                // data, keep, last and tuser
  localparam logic [1:0] KindHeader0 = 2'd0;
  localparam logic [1:0] KindHeader1 = 2'd1;
  localparam logic [1:0] KindData    = 2'd2;

  // INPUT REGISTER
  // Every TOE input is captured on every edge without any logic in front, because the
  // interface leaves only about a third of the period inside the block.
  logic [255:0] input_data;
  logic [31:0]  input_keep;
  logic         input_last;
  logic [7:0]   input_conn;
  logic [11:0]  input_pdu;
  logic [24:0]  input_offset;
  logic [15:0]  input_length;
  logic         input_valid;
  logic         tready_q;

  always_ff @(posedge clk) begin
    input_data   <= toe_tdata;
    input_keep   <= toe_tkeep;
    input_last   <= toe_tlast;
    input_conn   <= toe_tuser_conn;
    input_pdu    <= toe_tuser_pdu;
    input_offset <= toe_tuser_offset;
    input_length <= toe_tuser_length;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= toe_tvalid & tready_q;
    end
  end

  logic [BeatWidth-1:0] input_beat;

  assign input_beat = {input_data, input_keep, input_last, input_conn, input_pdu, input_offset, input_length};

  // HOLD STAGE
  logic hold_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_q <= 1'b1;
    end else begin
      hold_q <= hold;
    end
  end

  // SKID STORE
  logic [1:0]           skid_count;
  logic                 skid_write_pointer;
  logic                 skid_read_pointer;
  logic                 skid_push;
  logic                 skid_pop;
  logic [1:0]           skid_count_next;

  assign skid_push = input_valid & (hold_q | (skid_count != 2'd0));
  assign skid_pop  = ~hold_q & (skid_count != 2'd0);

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                 entry_clk;
    logic                 entry_write;
    logic [BeatWidth-1:0] entry_beat;

    assign entry_write = skid_push & (skid_write_pointer == entry[0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= input_beat;
    end
  end

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count         <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
  end

  // TOE SEGMENT POSITION
  // Kind of the beat in the input register, followed from the registered beats so that no logic
  // sits between the pins and the input register.
  logic [1:0] input_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_kind <= KindHeader0;
    end else if (input_valid) begin
      if (input_last) begin
        input_kind <= KindHeader0;
      end else if (input_kind == KindHeader0) begin
        input_kind <= KindHeader1;
      end else begin
        input_kind <= KindData;
      end
    end
  end

  // W BACKLOG
  // W beats that the block still owes for the data beats it has taken: the data beats whose W beats
  // have not all been issued, and the added W beats of the pieces about to start. A beat taken now
  // leaves on W about this many cycles later, plus the fixed pipeline, so the stream is held at the
  // backlog that gives 13 cycles.
  localparam logic [5:0] BacklogLimit = 6'd11;

  logic [4:0] data_owed;
  logic [4:0] data_owed_next;
  logic [5:0] backlog_next;

  assign data_owed_next = data_owed + {4'd0, input_valid & (input_kind == KindData)} - {3'd0, beats_done};
  assign backlog_next   = {1'b0, data_owed_next} + {3'd0, added_owed};

  always_ff @(posedge clk) begin
    if (reset) begin
      data_owed <= 5'd0;
    end else begin
      data_owed <= data_owed_next;
    end
  end

  // TREADY
  // Two beats can still arrive after tready falls (the one in the input register and the one
  // taken in the same cycle), so tready is only granted while the store can take both.
  always_ff @(posedge clk) begin
    if (reset) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= ~hold_q & ((skid_count_next + {1'b0, tready_q}) <= 2'd1) & (backlog_next < BacklogLimit);
    end
  end

  assign toe_tready = tready_q;

  // OUTPUT REGISTER
  logic [BeatWidth-1:0] skid_head;
  logic [BeatWidth-1:0] next_beat;
  logic                 output_load;
  logic [255:0]         next_data;
  logic [31:0]          next_keep;
  logic                 next_last;
  logic [60:0]          next_user;

  assign skid_head   = skid_read_pointer ? g_skid[1].entry_beat : g_skid[0].entry_beat;
  assign next_beat   = (skid_count != 2'd0) ? skid_head : input_beat;
  assign output_load = ~hold_q & ((skid_count != 2'd0) | input_valid);

  assign next_data = next_beat[349:94];
  assign next_keep = next_beat[93:62];
  assign next_last = next_beat[61];
  assign next_user = next_beat[60:0];

  always_ff @(posedge clk) begin
    beat_data <= next_data;
    beat_keep <= next_keep;
    beat_last <= next_last;
  end

  // CLASSIFICATION
  logic [1:0] next_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_kind  <= KindHeader0;
      next_kind  <= KindHeader0;
    end else begin
      beat_valid <= output_load;
      if (output_load) begin
        beat_kind <= next_kind;
        if (next_last) begin
          next_kind <= KindHeader0;
        end else if (next_kind == KindHeader0) begin
          next_kind <= KindHeader1;
        end else begin
          next_kind <= KindData;
        end
      end
    end
  end

  // TASK LOOKUP
  // The task lookup is issued as BHS beat 0 enters the output register, one cycle before it is on
  // the beat bus, so that the task entry meets the header in the segment planner (specification,
  // Pipeline). The ITT is big-endian in bytes 16 to 19.
  assign lookup_valid = output_load & (next_kind == KindHeader0);
  assign lookup_itt   = {next_data[135:128], next_data[143:136], next_data[151:144], next_data[159:152]};
  assign lookup_conn  = next_user[60:53];

  // SEGMENT SIDEBAND
  // tuser is taken from beat 0 and held until the next segment's beat 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_conn   <= 8'd0;
      beat_pdu    <= 12'd0;
      beat_offset <= 25'd0;
      beat_length <= 16'd0;
    end else if (output_load & (next_kind == KindHeader0)) begin
      {beat_conn, beat_pdu, beat_offset, beat_length} <= next_user;
    end
  end

endmodule
