-- One rule firing is one core clock. A partial enters at stage R, where the accumulator read is
-- issued. At R+1 the read data returns, the forward select and XOR are done and the result is
-- registered. The registered result is written at R+2 (WRITE_CYCLE 2), so a read issued in
-- that cycle still returns the old row and the update is readable from R+3. The update of the
-- segment one cycle ahead is in the write register, that of the segment two cycles ahead in
-- the register behind it, and these are the two forward sources. The multipliers are left out
-- because they do not touch the accumulator. Two slots stand for two rows, the CRC is a 3-bit
-- XOR group and a PDU is three byte units long. The partial of the segment that starts at unit
-- u contributes bit u, so an accumulator shows exactly which segments it holds. A closed entry
-- is written with zero CRC and count, since nothing reads them.

const
  SLOTS: 2;
  GENERATIONS: 2;
  TOTAL: 3;                         -- T in byte units
  CRC_VALUES: 8;
  -- With WRITE_CYCLE 1 (xor result written at R+1 without a register) the update is readable
  -- from R+2 and the second forward is never used. Both timings pass.
  WRITE_CYCLE: 2;                   -- cycle after R in which wen_in is asserted
  STEP_GENERATION: false;           -- TOE gives each new PDU of a slot the next generation

  -- PLAN OR FIX
  -- The planned forward compares the whole handle, so it skips a newer update of the same row
  -- with another generation. Set false, the checker finds this on one slot in three
  -- consecutive cycles: PDU A (generation 0) takes one unit, B (generation 1) abandons A, C
  -- (generation 0) abandons B. C passes over B in the first forward register and starts from
  -- A's partial in the second. The plan holds only while a generation never recurs within
  -- four consecutive PDUs of a slot (checked with four generations stepped per PDU). The fix
  -- compares the slot, takes the newest update of the row and then applies the generation
  -- check, so a new PDU only has to differ from an abandoned predecessor.
  FORWARD_BY_SLOT: true;

  -- PLANTED FAULTS
  FAULT_NO_SECOND_FORWARD: false;
  FAULT_OLDER_FORWARD_FIRST: false;

type
  slot_t: 0..SLOTS-1;
  gen_t: 0..GENERATIONS-1;
  crc_t: 0..CRC_VALUES-1;
  landed_t: 0..2*TOTAL;
  length_t: 1..TOTAL;
  record_t: 0..1;
  start_t: enum { CONTINUE, NEXT, ABANDON };
  pdu_state_t: enum { FREE, SENDING, SENT, ABANDONED };

  entry_t: record                   -- accumulator row
    crc: crc_t;
    landed: landed_t;
    gen: gen_t;
    open: boolean;
  end;

  stage_t: record                   -- partial whose read data is back
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    length: length_t;
    offset: 0..TOTAL-1;             -- first unit of the segment
    pdu: record_t;
    data: entry_t;
  end;

  update_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    data: entry_t;
  end;

  pdu_t: record                     -- checker view of one PDU
    state: pdu_state_t;
    gen: gen_t;
    sent: 0..TOTAL;
    landed: landed_t;
    crc: crc_t;
  end;

var
  rows: array [slot_t] of entry_t;
  stage: stage_t;
  update1: update_t;                -- written this cycle
  update2: update_t;                -- written last cycle
  pdus: array [slot_t] of array [record_t] of pdu_t;
  current: array [slot_t] of record_t;
  last_gen: array [slot_t] of gen_t;

-- HELPERS

function matches(update: update_t; slot: slot_t; gen: gen_t): boolean;
begin
  return update.valid & update.slot = slot & (FORWARD_BY_SLOT | update.gen = gen);
end;

procedure clear_pdu(var pdu: pdu_t);
begin
  pdu.state := FREE;
  undefine pdu.gen;
  undefine pdu.sent;
  undefine pdu.landed;
  undefine pdu.crc;
end;

procedure clear_update(var update: update_t);
begin
  update.valid := false;
  undefine update.slot;
  undefine update.gen;
  undefine update.data;
end;

-- CLOCK

procedure tick(input: stage_t);
var
  base: entry_t;
  result: update_t;
  read_data: entry_t;
begin
  -- forward, xor, verdict
  clear_update(result);
  if stage.valid then
    base := stage.data;
    if FAULT_OLDER_FORWARD_FIRST then
      if matches(update1, stage.slot, stage.gen) then base := update1.data; endif;
      if !FAULT_NO_SECOND_FORWARD & matches(update2, stage.slot, stage.gen) then base := update2.data; endif;
    else
      if !FAULT_NO_SECOND_FORWARD & matches(update2, stage.slot, stage.gen) then base := update2.data; endif;
      if matches(update1, stage.slot, stage.gen) then base := update1.data; endif;
    endif;
    if !base.open | base.gen != stage.gen then
      base.crc := 0;
      base.landed := 0;
    endif;

    alias pdu: pdus[stage.slot][stage.pdu] do
      if pdu.landed = 0 then
        assert base.crc = 0 & base.landed = 0 "new PDU did not start from zero";
      endif;
      assert base.crc = pdu.crc & base.landed = pdu.landed "accumulator lost or gained a contribution";

      result.valid := true;
      result.slot := stage.slot;
      result.gen := stage.gen;
      result.data.crc := base.crc ^ (1 << stage.offset);
      result.data.landed := base.landed + stage.length;
      result.data.gen := stage.gen;
      pdu.crc := result.data.crc;
      pdu.landed := result.data.landed;

      if result.data.landed >= TOTAL then
        assert pdu.state != ABANDONED "verdict for an abandoned PDU";
        assert pdu.state = SENT "verdict before the PDU was sent";
        assert result.data.landed = TOTAL "landed count beyond the PDU";
        result.data.open := false;
        result.data.crc := 0;
        result.data.landed := 0;
        clear_pdu(pdu);
      else
        result.data.open := true;
      endif;
    endalias;
  endif;

  -- macro
  if input.valid then
    read_data := rows[input.slot];
  endif;
  if WRITE_CYCLE = 2 then
    if update1.valid then
      rows[update1.slot] := update1.data;
    endif;
  else
    if result.valid then
      rows[result.slot] := result.data;
    endif;
  endif;

  -- shift
  update2 := update1;
  update1 := result;
  stage := input;
  if input.valid then
    stage.data := read_data;
  endif;

  for s: slot_t do
    for r: record_t do
      if pdus[s][r].state = ABANDONED & !(stage.valid & stage.slot = s & stage.pdu = r) then
        clear_pdu(pdus[s][r]);
      endif;
    endfor;
  endfor;
end;

startstate "after walk"
begin
  for s: slot_t do
    rows[s].crc := 0;
    rows[s].landed := 0;
    rows[s].gen := 0;
    rows[s].open := false;
    for r: record_t do
      clear_pdu(pdus[s][r]);
    endfor;
    current[s] := 0;
    last_gen[s] := GENERATIONS - 1;
  endfor;
  stage.valid := false;
  undefine stage.slot;
  undefine stage.gen;
  undefine stage.length;
  undefine stage.offset;
  undefine stage.pdu;
  undefine stage.data;
  clear_update(update1);
  clear_update(update2);
endstartstate;

-- TOE AND CRC UNIT
-- At most one partial per cycle. A slot takes a new PDU once its PDU is sent, or abandons the
-- PDU it has. A PDU that follows an abandoned one on its slot takes another generation.

rule "idle cycle"
  true
==>
var input: stage_t;
begin
  input.valid := false;
  tick(input);
endrule;

ruleset s: slot_t; start: start_t; gen: gen_t; length: length_t do
  rule "partial"
    (start = CONTINUE
      -> pdus[s][current[s]].state = SENDING & gen = pdus[s][current[s]].gen
         & pdus[s][current[s]].sent + length <= TOTAL)
    & (start = NEXT
      -> pdus[s][current[s]].state != SENDING
         & (STEP_GENERATION -> gen = (last_gen[s] + 1) % GENERATIONS))
    & (start = ABANDON
      -> pdus[s][current[s]].state = SENDING & gen != pdus[s][current[s]].gen
         & (STEP_GENERATION -> gen = (last_gen[s] + 1) % GENERATIONS))
  ==>
  var input: stage_t;
  begin
    if start != CONTINUE then
      if start = ABANDON then
        pdus[s][current[s]].state := ABANDONED;
      endif;
      current[s] := 1 - current[s];
    endif;

    if STEP_GENERATION then
      last_gen[s] := gen;
    endif;

    input.valid := true;
    input.slot := s;
    input.gen := gen;
    input.length := length;
    if start = CONTINUE then
      input.offset := pdus[s][current[s]].sent;
    else
      input.offset := 0;
    endif;
    input.pdu := current[s];
    undefine input.data;
    tick(input);

    alias pdu: pdus[s][current[s]] do
      if start != CONTINUE then
        assert pdu.state != SENT "finished PDU got no verdict";
        assert pdu.state = FREE "checker record still in use";
        pdu.gen := gen;
        pdu.sent := 0;
        pdu.landed := 0;
        pdu.crc := 0;
        pdu.state := SENDING;
      endif;
      pdu.sent := pdu.sent + length;
      if pdu.sent = TOTAL then
        pdu.state := SENT;
      endif;
    endalias;
  endrule;
endruleset;

-- PROPERTIES

invariant "every sent PDU has its verdict one cycle after its last partial"
  forall s: slot_t do forall r: record_t do
    pdus[s][r].state = SENT -> (stage.valid & stage.slot = s & stage.pdu = r)
  endforall endforall;
