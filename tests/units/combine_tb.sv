`timescale 1ns / 1ps

module combine_tb;

  parameter int MULTIPLIERS = 4;

  localparam int LATENCY = MULTIPLIERS + 2;
  localparam bit [31:0] POLY = 32'h82F63B78;
  localparam int BIG_DSL = (1 << 24) - 1;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        part_valid = 1'b0;
  logic [31:0] part_crc = '0;
  logic [24:0] part_exponent = '0;
  logic [15:0] part_length = '0;
  logic [24:0] part_total = '0;
  logic [11:0] part_pdu = '0;
  logic [31:0] part_itt = '0;
  logic [7:0]  part_conn = '0;
  logic [23:0] part_dsl = '0;
  logic        ready;
  logic        digest_valid;
  logic        digest_good;
  logic [11:0] digest_pdu;
  logic [31:0] digest_itt;
  logic [7:0]  digest_conn;
  logic [23:0] digest_dsl;

  always #0.4715 clk = ~clk;

  combine_unit #(.MULTIPLIERS(MULTIPLIERS)) dut (.*);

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

  // zlib-style multiply and power, deliberately unlike the RTL tables
  function automatic bit [31:0] gf_mul(bit [31:0] a, bit [31:0] b);
    bit [31:0] m;
    bit [31:0] p;
    m = 32'h80000000;
    p = 0;
    for (int i = 0; i < 32; i++) begin
      if ((a & m) != 0) p ^= b;
      m >>= 1;
      b = b[0] ? ((b >> 1) ^ POLY) : (b >> 1);
    end
    return p;
  endfunction

  bit [31:0] x2n [32];

  function automatic void build_x2n();
    x2n[0] = 32'h40000000;
    for (int k = 1; k < 32; k++) x2n[k] = gf_mul(x2n[k-1], x2n[k-1]);
  endfunction

  function automatic bit [31:0] x8n(longint unsigned n);
    bit [31:0] p;
    int k;
    p = 32'h80000000;
    k = 3;
    while (n != 0) begin
      if (n[0]) p = gf_mul(x2n[k & 31], p);
      n >>= 1;
      k++;
    end
    return p;
  endfunction

  // PDU STORE
  typedef byte unsigned bytes_t [];

  function automatic int total_of(int dsl);
    return ((dsl + 3) / 4) * 4 + 4;
  endfunction

  // The PDU being cut into parts: data, zero pad, then the CRC32C digest least
  // significant byte first
  bytes_t b;

  function automatic void make_pdu(int dsl, bit zero_data);
    bit [31:0] crc;
    int t;
    t = total_of(dsl);
    b = new[t];
    for (int i = 0; i < t; i++) b[i] = 0;
    if (!zero_data) begin
      for (int i = 0; i < dsl; i += 4) begin
        bit [31:0] w;
        w = $urandom();
        for (int j = 0; j < 4 && i + j < dsl; j++) b[i+j] = w[8*j +: 8];
      end
    end
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < t - 4; i++) crc = raw_byte(crc, b[i]);
    crc = ~crc;
    for (int j = 0; j < 4; j++) b[t-4+j] = crc[8*j +: 8];
  endfunction

  // R(B'[o..o+L-1] || zero fill of the last beat)
  function automatic bit [31:0] partial_of(int o, int l);
    bit [31:0] r;
    int beats;
    r = 0;
    beats = (l + 31) / 32;
    for (int i = o; i < o + l; i++) begin
      byte unsigned x;
      x = (i < b.size()) ? b[i] : 8'h00;
      r = raw_byte(r, (i < 4) ? ~x : x);
    end
    for (int i = l; i < 32 * beats; i++) r = raw_byte(r, 8'h00);
    return r;
  endfunction

  // PARTS AND MODEL
  typedef struct {
    bit [31:0] crc;
    int        exponent;
    int        length;
    int        total;
    bit [11:0] pdu;
    bit [31:0] itt;
    bit [7:0]  conn;
    int        dsl;
    int        truth; // -1 none, 0 bad, 1 good, checked when the model finishes this part
  } part_t;

  typedef struct {
    longint    due;
    bit        good;
    bit [11:0] pdu;
    bit [31:0] itt;
    bit [7:0]  conn;
    int        dsl;
  } verdict_t;

  typedef struct {
    longint    due;
    bit [31:0] value;
  } contribution_t;

  typedef struct {
    bit        open;
    bit [3:0]  generation;
    longint    landed;
    bit [31:0] crc;
  } entry_t;

  entry_t          model [256];
  verdict_t        expected [$];
  contribution_t   contributions [$];
  longint          cycle = 0;
  int              errors = 0;
  int              verdicts_seen = 0;
  int              goods_seen = 0;
  bit [31:0]       check_sw;
  bit              corrupt_byte;

  function automatic part_t make_part(int dsl, int o, int l, bit [11:0] pdu, int truth);
    part_t p;
    int t;
    t = total_of(dsl);
    p.crc = partial_of(o, l);
    p.exponent = t - o - l + (l - 32 * ((l + 31) / 32 - 1));
    p.length = l;
    p.total = t;
    p.pdu = pdu;
    p.itt = $urandom();
    p.conn = 8'($urandom());
    p.dsl = dsl;
    p.truth = truth;
    return p;
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < 256; s++) begin
      model[s].open = 0;
      model[s].generation = 0;
      model[s].landed = 0;
      model[s].crc = 0;
    end
  endfunction

  // Sequential reference of the accumulator file, applied in send order
  function automatic void model_apply(part_t p, longint sent);
    entry_t e;
    bit [31:0] c;
    bit [7:0] s;
    s = p.pdu[7:0];
    e = model[s];
    if (!e.open || e.generation != p.pdu[11:8]) begin
      e.landed = 0;
      e.crc = 0;
    end
    c = gf_mul(p.crc, x8n(longint'(p.exponent)));
    contributions.push_back('{sent + MULTIPLIERS + 1, c});
    e.landed += p.length;
    e.crc ^= c;
    e.generation = p.pdu[11:8];
    if (e.landed >= p.total) begin
      verdict_t v;
      v.due = sent + LATENCY;
      v.good = (e.landed == p.total) && (e.crc == check_sw);
      v.pdu = p.pdu;
      v.itt = p.itt;
      v.conn = p.conn;
      v.dsl = p.dsl;
      expected.push_back(v);
      e.open = 0;
      if (p.truth >= 0 && int'(v.good) != p.truth) begin
        $display("ERROR: model verdict %0d for pdu %03h differs from the plain CRC32C truth %0d", v.good, p.pdu, p.truth);
        errors++;
      end
    end else begin
      e.open = 1;
      if (p.truth >= 0) begin
        $display("ERROR: pdu %03h did not finish on its last segment", p.pdu);
        errors++;
      end
    end
    model[s] = e;
  endfunction

  // DRIVE
  task automatic idle(int n);
    repeat (n) begin
      @(negedge clk);
      part_valid = 0;
    end
  endtask

  task automatic send(part_t p);
    @(negedge clk);
    part_valid = 1;
    part_crc = p.crc;
    part_exponent = 25'(p.exponent);
    part_length = 16'(p.length);
    part_total = 25'(p.total);
    part_pdu = p.pdu;
    part_itt = p.itt;
    part_conn = p.conn;
    part_dsl = 24'(p.dsl);
    model_apply(p, cycle + 1);
  endtask

  task automatic drain();
    idle(LATENCY + 4);
    if (expected.size() != 0) begin
      $display("ERROR: %0d verdicts missing", expected.size());
      errors++;
      expected.delete();
    end
    if (contributions.size() != 0) begin
      $display("ERROR: %0d contributions not seen", contributions.size());
      errors++;
      contributions.delete();
    end
  endtask

  // MONITOR
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (!reset && dut.valid_q[MULTIPLIERS]) begin
      if (contributions.size() == 0) begin
        $display("ERROR: unexpected update at cycle %0d", cycle + 1);
        errors++;
      end else begin
        contribution_t c;
        c = contributions.pop_front();
        if (c.due != cycle + 1 || c.value != dut.product_q[MULTIPLIERS]) begin
          $display("ERROR: contribution %08h at cycle %0d, expected %08h at %0d", dut.product_q[MULTIPLIERS], cycle + 1, c.value, c.due);
          errors++;
        end
      end
    end
    if (!reset && digest_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected verdict for pdu %03h at cycle %0d", digest_pdu, cycle + 1);
        errors++;
      end else begin
        verdict_t v;
        v = expected.pop_front();
        verdicts_seen++;
        if (digest_good) goods_seen++;
        if (v.due != cycle + 1 || v.good != digest_good || v.pdu != digest_pdu || v.itt != digest_itt || v.conn != digest_conn || v.dsl != int'(digest_dsl)) begin
          $display("ERROR: verdict pdu %03h good %0d at %0d, expected pdu %03h good %0d at %0d", digest_pdu, digest_good, cycle + 1, v.pdu, v.good, v.due);
          errors++;
        end
      end
    end
    if (expected.size() != 0 && expected[0].due < cycle + 1) begin
      $display("ERROR: verdict for pdu %03h due at %0d not seen", expected[0].pdu, expected[0].due);
      errors++;
      void'(expected.pop_front());
    end
  end

  // SCENARIOS
  task automatic do_reset();
    int waited;
    @(negedge clk);
    reset = 1;
    part_valid = 0;
    repeat (4) @(negedge clk);
    reset = 0;
    model_reset();
    waited = 0;
    while (!ready) begin
      @(negedge clk);
      waited++;
    end
    if (waited < 128) begin
      $display("ERROR: ready after %0d cycles, the walk needs 128", waited);
      errors++;
    end
  endtask

  // Random cut of the current PDU, into cut_start and cut_length
  int cut_start [$];
  int cut_length [$];

  task automatic cut(int dsl, int max_segment);
    int t;
    int o;
    t = total_of(dsl);
    cut_start.delete();
    cut_length.delete();
    o = 0;
    while (o < t) begin
      int l;
      l = 1 + int'($urandom_range(max_segment - 1));
      if (o + l > t) l = t - o;
      cut_start.push_back(o);
      cut_length.push_back(l);
      o += l;
    end
  endtask

  // Random permutation of 0 to n-1, into order
  int order [$];

  task automatic shuffle_order(int n);
    order.delete();
    for (int i = 0; i < n; i++) order.push_back(i);
    for (int i = n - 1; i > 0; i--) begin
      int j;
      int x;
      j = int'($urandom_range(i));
      x = order[i];
      order[i] = order[j];
      order[j] = x;
    end
  endtask

  task automatic check_constants();
    bit [31:0] r;
    bit [31:0] residue_sw;
    bit [31:0] crc;
    byte unsigned text [9];
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc = 32'hFFFFFFFF;
    foreach (text[i]) crc = raw_byte(crc, text[i]);
    if (~crc != 32'hE3069283) begin
      $display("ERROR: software CRC32C of 123456789 is %08h", ~crc);
      errors++;
    end
    make_pdu(1000, 0);
    r = 0;
    for (int i = 0; i < b.size(); i++) r = raw_byte(r, (i < 4) ? ~b[i] : b[i]);
    residue_sw = r;
    check_sw = gf_mul(residue_sw, x8n(32));
    $display("K = %08h  CHECK = %08h  (RTL K = %08h, CHECK = %08h)", residue_sw, check_sw, dut.RESIDUE, dut.CHECK);
    if (residue_sw != 32'hB798B438 || dut.RESIDUE != residue_sw || dut.CHECK != check_sw) begin
      $display("ERROR: constants differ");
      errors++;
    end
  endtask

  // Back-to-back segments of one PDU 1, 2, 3 and 4 cycles apart, then two PDUs interleaved
  task automatic directed_spacing();
    for (int gap = 0; gap < 4; gap++) begin
      part_t parts [$];
      int dsl;
      dsl = 100 + int'($urandom_range(300));
      make_pdu(dsl, 0);
      cut(dsl, 64);
      foreach (cut_start[i]) begin
        parts.push_back(make_part(dsl, cut_start[i], cut_length[i], {4'(gap + 1), 8'(16 + gap)}, (i == cut_start.size() - 1) ? 1 : -1));
      end
      foreach (parts[i]) begin
        send(parts[i]);
        idle(gap);
      end
      drain();
    end
    for (int gap = 0; gap < 3; gap++) begin
      part_t first [$];
      part_t second [$];
      int n;
      make_pdu(300, 0);
      cut(300, 40);
      foreach (cut_start[i]) first.push_back(make_part(300, cut_start[i], cut_length[i], 12'h120 + 12'(gap), (i == cut_start.size() - 1) ? 1 : -1));
      make_pdu(300, 0);
      cut(300, 40);
      foreach (cut_start[i]) second.push_back(make_part(300, cut_start[i], cut_length[i], 12'h221 + 12'(gap), (i == cut_start.size() - 1) ? 1 : -1));
      n = (first.size() > second.size()) ? first.size() : second.size();
      for (int i = 0; i < n; i++) begin
        if (i < first.size()) send(first[i]);
        if (i < second.size()) send(second[i]);
        idle(gap);
      end
      drain();
    end
  endtask

  // A slot taken over by a newer generation between two segments of the old one. The
  // old PDU is finished afterwards by sending its first segment again.
  task automatic directed_generation();
    for (int gap = 0; gap < 4; gap++) begin
      part_t old_head;
      part_t old_tail;
      part_t newer;
      make_pdu(200, 0);
      old_head = make_part(200, 0, 100, 12'h140, -1);
      old_tail = make_part(200, 100, 104, 12'h140, -1);
      make_pdu(200, 0);
      newer = make_part(200, 0, 204, 12'h240, 1);
      send(old_head);
      idle(gap);
      send(newer);
      idle(gap);
      send(old_tail);
      idle(gap);
      old_head.truth = 1;
      send(old_head);
      drain();
    end
  endtask

  // Overlap, a repeated whole PDU and segments longer than the PDU
  task automatic directed_errors();
    part_t whole;
    make_pdu(64, 0);
    send(make_part(64, 0, 40, 12'h155, -1));
    send(make_part(64, 32, 36, 12'h155, 0));
    idle(2);
    whole = make_part(64, 0, 68, 12'h156, 1);
    send(whole);
    send(whole);
    make_pdu(8, 0);
    send(make_part(8, 0, 12, 12'h157, 1));
    send(make_part(8, 0, 20, 12'h158, 0));
    drain();
  endtask

  // Many PDUs, random segments in random order, random spacing, some corrupted
  task automatic random_traffic(int pdus);
    for (int batch = 0; batch < pdus / 8; batch++) begin
      part_t parts [$];
      int owner [$];
      int good [8];
      int last [8];
      for (int k = 0; k < 8; k++) begin
        int dsl;
        bit [11:0] handle;
        dsl = 1 + int'($urandom_range(2999));
        make_pdu(dsl, 0);
        good[k] = 1;
        if ($urandom_range(3) == 0) begin
          int at;
          at = int'($urandom_range(total_of(dsl) - 1));
          b[at] ^= 8'(1 << $urandom_range(7));
          good[k] = 0;
        end
        if (corrupt_byte && k == 0) begin
          b[0] ^= 8'h01;
          corrupt_byte = 0;
        end
        handle = {4'($urandom()), 8'(8 * $urandom_range(31) + k)};
        cut(dsl, 1 + int'($urandom_range(700)));
        foreach (cut_start[i]) begin
          parts.push_back(make_part(dsl, cut_start[i], cut_length[i], handle, -1));
          owner.push_back(k);
        end
      end
      shuffle_order(parts.size());
      foreach (order[i]) last[owner[order[i]]] = i;
      foreach (order[i]) begin
        part_t p;
        p = parts[order[i]];
        if (last[owner[order[i]]] == i) p.truth = good[owner[order[i]]];
        send(p);
        idle(($urandom_range(3) == 0) ? int'($urandom_range(3)) : 0);
      end
    end
    drain();
  endtask

  // DSL 2^24 - 1 with a first segment of one byte (n = 2^24 + 3) or four bytes (n = 2^24).
  // The first segment goes last, so the largest exponent also finishes the PDU.
  task automatic largest_pdu(int first_length, bit corrupt);
    int t;
    int o;
    part_t first;
    t = total_of(BIG_DSL);
    make_pdu(BIG_DSL, 0);
    if (corrupt) b[0] ^= 8'h80;
    first = make_part(BIG_DSL, 0, first_length, 12'h3A7, corrupt ? 0 : 1);
    $display("largest PDU: first segment of %0d bytes, n = %0d, e = %0d", first_length, t - first_length, first.exponent);
    o = first_length;
    while (o < t) begin
      int l;
      l = (t - o > 65504) ? 65504 : t - o;
      send(make_part(BIG_DSL, o, l, 12'h3A7, -1));
      o += l;
    end
    send(first);
    drain();
  endtask

  // Open entries must not survive a reset
  task automatic reset_clears();
    part_t head;
    part_t tail;
    make_pdu(100, 0);
    send(make_part(100, 0, 50, 12'h011, -1));
    drain();
    do_reset();
    head = make_part(100, 0, 60, 12'h011, -1);
    tail = make_part(100, 60, 44, 12'h011, 1);
    send(head);
    send(tail);
    drain();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    corrupt_byte = $test$plusargs("corrupt_byte");
    build_table();
    build_x2n();
    model_reset();
    do_reset();
    check_constants();

    directed_spacing();
    directed_generation();
    directed_errors();
    random_traffic(200);
    reset_clears();
    random_traffic(64);

    largest_pdu(1, 1'b0);
    largest_pdu(4, 1'b0);
    largest_pdu(1, 1'b1);

    $display("combine_tb MULTIPLIERS=%0d: %0d verdicts (%0d good), %0d errors", MULTIPLIERS, verdicts_seen, goods_seen, errors);
    if (errors == 0 && verdicts_seen > 100) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
