`timescale 1ns / 1ps

module crc_tb;

  localparam bit [31:0] POLY = 32'h82F63B78;
  localparam bit [5:0]  DATA_IN = 6'h25;

  // CLOCK AND DUT
  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         beat_valid = 1'b0;
  logic [255:0] beat_data = '0;
  logic [31:0]  beat_keep = '0;
  logic         beat_last = 1'b0;
  logic [1:0]   beat_kind = '0;
  logic [24:0]  beat_offset = '0;
  logic [15:0]  beat_length = '0;
  logic         hdr_valid = 1'b0;
  logic [5:0]   hdr_opcode = '0;
  logic [23:0]  hdr_dsl = '0;
  logic [31:0]  hdr_itt = '0;
  logic [7:0]   hdr_conn = '0;
  logic [11:0]  hdr_pdu = '0;
  logic [24:0]  hdr_offset = '0;
  logic [15:0]  hdr_length = '0;
  logic         part_valid;
  logic [31:0]  part_crc;
  logic [24:0]  part_exponent;
  logic [15:0]  part_length;
  logic [24:0]  part_total;
  logic [11:0]  part_pdu;
  logic [31:0]  part_itt;
  logic [7:0]   part_conn;
  logic [23:0]  part_dsl;
  logic         ready;
  logic         digest_valid;
  logic         digest_good;
  logic [11:0]  digest_pdu;
  logic [31:0]  digest_itt;
  logic [7:0]   digest_conn;
  logic [23:0]  digest_dsl;

  always #0.4715 clk = ~clk;

  crc_unit dut (.*);

  combine_unit #(.MULTIPLIERS(4)) u_combine (.*);

  // SOFTWARE CRC32C
  bit [31:0] crc_table [256];

  function automatic void build_table();
    for (int b = 0; b < 256; b++) begin
      bit [31:0] r;
      r = b;
      for (int i = 0; i < 8; i++) begin
        r = r[0] ? ((r >> 1) ^ POLY) : (r >> 1);
      end
      crc_table[b] = r;
    end
  endfunction

  function automatic bit [31:0] raw_byte(bit [31:0] r, byte unsigned b);
    return (r >> 8) ^ crc_table[(r[7:0] ^ b)];
  endfunction

  typedef byte unsigned bytes_t [];

  function automatic int total_of(int dsl);
    return ((dsl + 3) / 4) * 4 + 4;
  endfunction

  bytes_t b;

  function automatic void make_pdu(int dsl);
    bit [31:0] crc;
    int t;
    t = total_of(dsl);
    b = new[t];
    for (int i = 0; i < t; i++) b[i] = (i < dsl) ? 8'($urandom()) : 8'h00;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < t - 4; i++) crc = raw_byte(crc, b[i]);
    crc = ~crc;
    for (int j = 0; j < 4; j++) b[t-4+j] = crc[8*j +: 8];
  endfunction

  // SEGMENTS
  typedef struct {
    bytes_t    data;    // the segment's bytes, as placed in the PDU byte space
    int        offset;
    int        dsl;
    bit [5:0]  opcode;
    bit [11:0] pdu;
    bit [31:0] itt;
    bit [7:0]  conn;
    int        truth;   // verdict expected when this segment finishes its PDU, -1 none
  } segment_t;

  typedef struct {
    longint    due;
    bit [31:0] crc;
    int        exponent;
    int        length;
    int        total;
    bit [11:0] pdu;
    bit [31:0] itt;
    bit [7:0]  conn;
    int        dsl;
  } partial_t;

  typedef struct {
    bit        good;
    bit [11:0] pdu;
  } verdict_t;

  partial_t expected [$];
  verdict_t verdicts [$];
  longint   cycle = 0;
  int       errors = 0;
  int       partials_seen = 0;
  int       verdicts_seen = 0;
  int       bubble_percent = 0;

  function automatic segment_t make_segment(int dsl, int o, int l, bit [11:0] pdu, int truth);
    segment_t s;
    s.data = new[l];
    for (int i = 0; i < l; i++) s.data[i] = b[o + i];
    s.offset = o;
    s.dsl = dsl;
    s.opcode = DATA_IN;
    s.pdu = pdu;
    s.itt = $urandom();
    s.conn = 8'($urandom());
    s.truth = truth;
    return s;
  endfunction

  function automatic partial_t expect_of(segment_t s);
    partial_t p;
    bit [31:0] r;
    int l;
    int beats;
    l = s.data.size();
    beats = (l + 31) / 32;
    r = 0;
    for (int i = 0; i < l; i++) r = raw_byte(r, (s.offset + i < 4) ? ~s.data[i] : s.data[i]);
    for (int i = l; i < 32 * beats; i++) r = raw_byte(r, 8'h00);
    p.crc = r;
    p.total = total_of(s.dsl);
    p.exponent = p.total - s.offset - l + (l - 32 * (beats - 1));
    p.length = l;
    p.pdu = s.pdu;
    p.itt = s.itt;
    p.conn = s.conn;
    p.dsl = s.dsl;
    return p;
  endfunction

  // DRIVE
  // One beat per call, after a random number of idle cycles. The header strobe follows
  // BHS beat 1 by exactly one cycle whatever the spacing of the beats.
  logic header_next = 1'b0;
  segment_t header_segment;

  task automatic cycle_edge();
    @(negedge clk);
    beat_valid = 0;
    hdr_valid = header_next;
    if (header_next) begin
      hdr_opcode = header_segment.opcode;
      hdr_dsl = 24'(header_segment.dsl);
      hdr_itt = header_segment.itt;
      hdr_conn = header_segment.conn;
      hdr_pdu = header_segment.pdu;
      hdr_offset = 25'(header_segment.offset);
      hdr_length = 16'(header_segment.data.size());
    end else begin
      hdr_opcode = 6'($urandom());
      hdr_dsl = 24'($urandom());
      hdr_offset = 25'($urandom());
      hdr_length = 16'($urandom());
    end
    header_next = 0;
  endtask

  task automatic beat(bit [1:0] kind, logic [255:0] data, logic [31:0] keep, bit last);
    while ($urandom_range(99) < bubble_percent) begin
      cycle_edge();
      beat_data = {8{$urandom()}};
      beat_kind = 2'($urandom());
    end
    cycle_edge();
    beat_valid = 1;
    beat_kind = kind;
    beat_data = data;
    beat_keep = keep;
    beat_last = last;
  endtask

  task automatic send(segment_t s);
    logic [255:0] garbage;
    int l;
    int beats;
    l = s.data.size();
    beats = (l + 31) / 32;
    for (int i = 0; i < 8; i++) garbage[32*i +: 32] = $urandom();
    beat(2'd0, garbage, 32'hFFFFFFFF, 0);
    beat_offset = 25'(s.offset);
    beat_length = 16'(l);
    beat(2'd1, garbage, 32'h0000FFFF, 0);
    header_next = 1;
    header_segment = s;
    for (int j = 0; j < beats; j++) begin
      logic [255:0] d;
      logic [31:0] k;
      for (int i = 0; i < 8; i++) d[32*i +: 32] = $urandom();
      k = 0;
      for (int lane = 0; lane < 32 && 32 * j + lane < l; lane++) begin
        d[8*lane +: 8] = s.data[32 * j + lane];
        k[lane] = 1;
      end
      beat(2'd2, d, k, j == beats - 1);
      if (j == beats - 1 && s.opcode == DATA_IN) begin
        partial_t p;
        p = expect_of(s);
        p.due = cycle + 1 + 2;
        expected.push_back(p);
        if (s.truth >= 0) verdicts.push_back('{s.truth != 0, s.pdu});
      end
    end
  endtask

  task automatic drain();
    repeat (20) cycle_edge();
    if (expected.size() != 0 || verdicts.size() != 0) begin
      $display("ERROR: %0d partials and %0d verdicts missing", expected.size(), verdicts.size());
      errors++;
      expected.delete();
      verdicts.delete();
    end
  endtask

  // The accumulators are cleared by a reset and its walk
  task automatic restart();
    drain();
    reset = 1;
    repeat (4) cycle_edge();
    reset = 0;
    while (!ready) cycle_edge();
  endtask

  // MONITOR
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (!reset && part_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected partial at cycle %0d", cycle + 1);
        errors++;
      end else begin
        partial_t p;
        p = expected.pop_front();
        partials_seen++;
        if (p.due != cycle + 1 || p.crc != part_crc || p.exponent != int'(part_exponent) || p.length != int'(part_length)
            || p.total != int'(part_total) || p.pdu != part_pdu || p.itt != part_itt || p.conn != part_conn || p.dsl != int'(part_dsl)) begin
          $display("ERROR: partial %08h e %0d L %0d T %0d at %0d, expected %08h e %0d L %0d T %0d at %0d",
                   part_crc, part_exponent, part_length, part_total, cycle + 1, p.crc, p.exponent, p.length, p.total, p.due);
          errors++;
        end
      end
    end
    if (!reset && digest_valid) begin
      if (verdicts.size() == 0) begin
        $display("ERROR: unexpected verdict for pdu %03h", digest_pdu);
        errors++;
      end else begin
        verdict_t v;
        v = verdicts.pop_front();
        verdicts_seen++;
        if (v.good != digest_good || v.pdu != digest_pdu) begin
          $display("ERROR: verdict pdu %03h good %0d, expected pdu %03h good %0d", digest_pdu, digest_good, v.pdu, v.good);
          errors++;
        end
      end
    end
  end

  // SCENARIOS
  segment_t list [$];

  task automatic shuffle();
    for (int i = list.size() - 1; i > 0; i--) begin
      int j;
      segment_t x;
      j = int'($urandom_range(i));
      x = list[i];
      list[i] = list[j];
      list[j] = x;
    end
  endtask

  // Whole PDUs cut at random, interleaved in random order, with some corrupted and some
  // segments of other opcodes mixed in. The first bytes are often cut finely so that
  // segments start at offsets 1 to 3.
  task automatic traffic(int batches, int max_segment);
    for (int batch = 0; batch < batches; batch++) begin
      int pdu_of [$];
      int good [4];
      bit [11:0] handle [4];
      int last [4];
      list.delete();
      for (int k = 0; k < 4; k++) begin
        int dsl;
        int o;
        int t;
        dsl = 1 + int'($urandom_range(($urandom_range(3) == 0) ? 40 : 2500));
        make_pdu(dsl);
        t = total_of(dsl);
        good[k] = 1;
        if ($urandom_range(3) == 0) begin
          int at;
          at = int'($urandom_range(t - 1));
          b[at] ^= 8'(1 << $urandom_range(7));
          good[k] = 0;
        end
        handle[k] = {4'($urandom()), 8'(4 * $urandom_range(63) + k)};
        o = 0;
        while (o < t) begin
          int l;
          l = 1 + int'($urandom_range((o < 4 && $urandom_range(1) == 0) ? 3 : max_segment - 1));
          if (o + l > t) l = t - o;
          list.push_back(make_segment(dsl, o, l, handle[k], -1));
          pdu_of.push_back(k);
          o += l;
        end
      end
      for (int i = 0; i < list.size(); i++) list[i].truth = i;
      shuffle();
      foreach (list[i]) last[pdu_of[list[i].truth]] = i;
      foreach (list[i]) begin
        int k;
        k = pdu_of[list[i].truth];
        list[i].truth = (last[k] == i) ? good[k] : -1;
        if ($urandom_range(5) == 0) begin
          segment_t other;
          other = list[i];
          other.opcode = 6'($urandom_range(1) ? 6'h05 : 6'h24);
          other.truth = -1;
          send(other);
        end
        send(list[i]);
      end
    end
    drain();
  endtask

  // Every last-beat fill at each small offset. These segments leave open accumulators
  // behind, so a reset follows.
  task automatic lengths_and_offsets();
    for (int o = 0; o < 5; o++) begin
      for (int l = 1; l <= 70; l++) begin
        segment_t s;
        make_pdu(200);
        s = make_segment((1 << 24) - 1, o, l, 12'h0AA, -1);
        s.opcode = DATA_IN;
        send(s);
      end
    end
    restart();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    build_table();
    repeat (4) @(negedge clk);
    reset = 0;
    while (!ready) @(negedge clk);

    bubble_percent = 0;
    lengths_and_offsets();
    traffic(30, 300);
    bubble_percent = 30;
    lengths_and_offsets();
    traffic(30, 100);
    bubble_percent = 5;
    traffic(20, 1500);

    $display("crc_tb: %0d partials, %0d verdicts, %0d errors", partials_seen, verdicts_seen, errors);
    if (errors == 0 && partials_seen > 500 && verdicts_seen > 100) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
