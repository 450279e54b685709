-- Lanai port replay pipeline, one core cycle per step, transmit side feeding a receive side

const
  SEQ_MOD: 8;
  TAG_MOD: 16;
  WINDOW: 2;
  ADDRESSES: WINDOW / 2;
  SLOTS: 2 * WINDOW;
  FLIT_MOD: 2 * SLOTS;
  TABLE: 3;
  MAX_LENGTH: 2;

  -- Design decisions. Each one switched off gives a counterexample, and
  -- WINDOW_IN_PAIRS does so together with HEAD_RESERVE.
  ROLLBACK: true;
  KILL_LATER_LANE: true;
  WINDOW_IN_PAIRS: true;
  REPLAY_FROM_HEAD: true;
  ODD_FLIT_ALONE: true;
  PACKER_KEEPS_ODD: true;
  FINISH_PACKET: true;
  HEAD_RESERVE: true;
  RE_ACK_CHECKED: true;

  -- The adapter can hold flits and close the gaps between them.
  PHY_SQUEEZE: false;

  -- The progress check is too slow beyond the smallest window.
  CHECK_PROGRESS: true;

type
  seq_t: 0..SEQ_MOD-1;
  tag_t: 0..TAG_MOD-1;
  flit_t: 0..FLIT_MOD-1;
  pair_t: 0..FLIT_MOD/2-1;
  lane_t: 0..1;
  count_t: 0..TABLE;
  left_t: 0..MAX_LENGTH-1;
  length_t: 1..MAX_LENGTH;
  mode_t: enum { SENDING, DRAINING, REPLAYING };

  -- tag identifies a flit's packet for checking only; the ports never read them
  flit_record: record
    valid: boolean;
    head: boolean;
    tail: boolean;
    seq: seq_t;
    tag: tag_t;
    corrupt: boolean;
    accepted: boolean;
  end;

  ack_record: record
    valid: boolean;
    nack: boolean;
    seq: seq_t;
  end;

  write_record: record
    valid: boolean;
    pair: pair_t;
    alone: boolean;
  end;

var
  -- clocks
  half_edge: boolean;

  -- transmit unit and sequence table
  tx_mode: mode_t;
  tx_next_tag: tag_t;
  tx_oldest: tag_t;
  tx_count: count_t;
  tx_heads: array [0..TABLE-1] of flit_t;
  tx_next_flit: flit_t;
  tx_left: left_t;
  tx_replay_flit: flit_t;
  tx_held_release: count_t;
  tx_odd_written: boolean;
  tx_odd_lost: boolean;

  -- replay buffer, bank b address a holding slots 4a+2b and 4a+2b+1
  writes: array [0..1] of write_record;
  sram: array [0..SLOTS-1] of flit_t;

  -- link, ingress stages
  phy: array [lane_t] of flit_record;
  c0: array [lane_t] of flit_record;
  c1: array [lane_t] of flit_record;
  ack: ack_record;

  -- receive check
  rx_expected: seq_t;
  rx_acked: seq_t;
  rx_discarding: boolean;
  rx_in_packet: boolean;
  rx_accepting: boolean;
  c2_in_packet: boolean;
  c2_seq: seq_t;
  c2_tag: tag_t;
  c2_bad: boolean;

  -- next packet the fabric must see, for checking only
  delivered: tag_t;

function seq_of(tag: tag_t): seq_t;
begin
  return tag % SEQ_MOD;
end;

function tag_distance(a: tag_t; b: tag_t): tag_t;
begin
  return (a + TAG_MOD - b) % TAG_MOD;
end;

function seq_distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function flit_distance(a: flit_t; b: flit_t): flit_t;
begin
  return (a + FLIT_MOD - b) % FLIT_MOD;
end;

function pair_distance(a: flit_t; b: flit_t): pair_t;
begin
  return (a / 2 + FLIT_MOD / 2 - b / 2) % (FLIT_MOD / 2);
end;

function slot_of(number: flit_t): 0..SLOTS-1;
begin
  -- bank (number / 2) % 2, address (number / 4) % ADDRESSES, half number % 2
  return ((number / 4) % ADDRESSES) * 4 + ((number / 2) % 2) * 2 + number % 2;
end;

function oldest_flit(): flit_t;
begin
  if tx_count > 0 then
    return tx_heads[0];
  else
    return tx_next_flit;
  end;
end;

function unacked(number: flit_t): boolean;
begin
  return flit_distance(number, oldest_flit()) < flit_distance(tx_next_flit, oldest_flit());
end;

-- replay buffer writes

procedure write_slot(number: flit_t; own: boolean);
var
  slot: 0..SLOTS-1;
begin
  slot := slot_of(number);
  if !isundefined(sram[slot]) then
    assert sram[slot] = number | !unacked(sram[slot]) "write overwrites an unacknowledged flit";
  end;
  if own then
    sram[slot] := number;
  else
    undefine sram[slot];
  end;
end;

procedure write_pair(pair: pair_t; alone: boolean);
begin
  if alone then
    write_slot(2 * pair, true);
    write_slot(2 * pair + 1, false);
  elsif !tx_odd_lost then
    write_slot(2 * pair, true);
    write_slot(2 * pair + 1, true);
  else
    write_slot(2 * pair, false);
    write_slot(2 * pair + 1, true);
    tx_odd_lost := false;
  end;
end;

procedure queue_write(pair: pair_t; alone: boolean);
var
  bank: 0..1;
begin
  bank := pair % 2;
  assert !writes[bank].valid "two writes to one bank in a half cycle";
  writes[bank].valid := true;
  writes[bank].pair := pair;
  writes[bank].alone := alone;
end;

-- sequence table

procedure release(n: count_t);
begin
  for i := 0 to TABLE - 1 do
    if i + n < tx_count then
      tx_heads[i] := tx_heads[i + n];
    elsif i < tx_count then
      undefine tx_heads[i];
    end;
  end;
  tx_oldest := (tx_oldest + n) % TAG_MOD;
  tx_count := tx_count - n;
end;

procedure start_replay();
begin
  tx_mode := DRAINING;
  if REPLAY_FROM_HEAD then
    tx_replay_flit := tx_heads[0];
  else
    tx_replay_flit := tx_heads[0] - tx_heads[0] % 2;
  end;
end;

procedure take_ack(lose: boolean);
var
  offset: seq_t;
begin
  if ack.valid & !lose then
    offset := seq_distance(ack.seq, seq_of(tx_oldest));
    if offset < tx_count then
      if !ack.nack then
        assert tag_distance(delivered, (tx_oldest + offset) % TAG_MOD) >= 1
             & tag_distance(delivered, (tx_oldest + offset) % TAG_MOD) <= TABLE
          "ack for a packet the fabric has not seen";
        if tx_mode = SENDING then
          release(offset + 1);
        elsif offset + 1 > tx_held_release then
          tx_held_release := offset + 1;
        end;
      elsif tx_mode = SENDING then
        assert offset = 0
             | tag_distance(delivered, (tx_oldest + offset - 1) % TAG_MOD) >= 1
          "nack for a packet the fabric has not seen";
        release(offset);
        start_replay();
      end;
    end;
  end;
  undefine ack;
  ack.valid := false;
end;

-- flags of a flit rebuilt from the sequence table

function table_index(number: flit_t): count_t;
var
  index: count_t;
begin
  index := 0;
  for i := 0 to TABLE - 1 do
    if i < tx_count then
      if flit_distance(number, tx_heads[0]) >= flit_distance(tx_heads[i], tx_heads[0]) then
        index := i;
      end;
    end;
  end;
  return index;
end;

function is_tail(number: flit_t; index: count_t): boolean;
begin
  if index + 1 < tx_count then
    return (number + 1) % FLIT_MOD = tx_heads[index + 1];
  else
    return tx_left = 0 & (number + 1) % FLIT_MOD = tx_next_flit;
  end;
end;

-- transmit one cycle

procedure transmit(sends: 0..2; first_length: length_t; second_length: length_t; corrupt: 0..2;
                   var lanes: array [lane_t] of flit_record);
var
  index: count_t;
  length: length_t;
  allowed: boolean;
  number: flit_t;
begin
  for lane := 0 to 1 do
    undefine lanes[lane];
    lanes[lane].valid := false;
  end;

  for lane := 0 to 1 do
    if lane < sends & (lane = 0 | lanes[0].valid) then

      -- replayed flit
      if tx_mode = REPLAYING then
        number := tx_replay_flit;
        if number != tx_next_flit then
          index := table_index(number);
          assert !isundefined(sram[slot_of(number)]) & sram[slot_of(number)] = number
            "replayed flit differs from the flit first sent";
          lanes[lane].valid := true;
          lanes[lane].head := number = tx_heads[index];
          lanes[lane].tail := is_tail(number, index);
          lanes[lane].tag := (tx_oldest + index) % TAG_MOD;
          lanes[lane].seq := seq_of(lanes[lane].tag);
          tx_replay_flit := (number + 1) % FLIT_MOD;
        end;
        if tx_replay_flit = tx_next_flit then
          tx_mode := SENDING;
          undefine tx_replay_flit;
          release(tx_held_release);
          tx_held_release := 0;
        end;

      -- new flit, or the rest of the packet in progress during the drain
      elsif tx_mode = SENDING | (tx_mode = DRAINING & tx_left > 0 & FINISH_PACKET) then
        number := tx_next_flit;
        if WINDOW_IN_PAIRS then
          allowed := pair_distance(number, oldest_flit()) < WINDOW;
        else
          allowed := flit_distance(number, oldest_flit()) < 2 * WINDOW;
        end;
        if tx_left = 0 & tx_count = TABLE then
          allowed := false;
        end;
        if tx_left = 0 & HEAD_RESERVE & pair_distance(number, oldest_flit()) + MAX_LENGTH / 2 >= WINDOW then
          allowed := false;
        end;
        if allowed then
          lanes[lane].valid := true;
          if tx_left = 0 then
            length := lane = 0 ? first_length : second_length;
            tx_heads[tx_count] := number;
            tx_count := tx_count + 1;
            lanes[lane].head := true;
            lanes[lane].tag := tx_next_tag;
            tx_next_tag := (tx_next_tag + 1) % TAG_MOD;
            tx_left := length - 1;
          else
            lanes[lane].head := false;
            lanes[lane].tag := (tx_next_tag + TAG_MOD - 1) % TAG_MOD;
            tx_left := tx_left - 1;
          end;
          lanes[lane].tail := tx_left = 0;
          lanes[lane].seq := seq_of(lanes[lane].tag);
          tx_next_flit := (number + 1) % FLIT_MOD;

          -- packer: a pair is queued once its second flit has gone
          if number % 2 = 1 then
            queue_write(number / 2, false);
            tx_odd_written := false;
          end;
        end;
      end;
    end;
  end;

  for lane := 0 to 1 do
    if lanes[lane].valid then
      lanes[lane].corrupt := corrupt = lane + 1;
      lanes[lane].accepted := false;
      if !lanes[lane].head then
        undefine lanes[lane].seq;
      end;
    end;
  end;
end;

-- replay buffer at the half edge

procedure half_cycle();
var
  odd_bank: 0..1;
begin
  odd_bank := (tx_next_flit / 2) % 2;
  for bank := 0 to 1 do
    if writes[bank].valid then
      write_pair(writes[bank].pair, writes[bank].alone);
      undefine writes[bank];
      writes[bank].valid := false;
    elsif tx_mode = DRAINING & bank = odd_bank & tx_next_flit % 2 = 1 & !tx_odd_written & ODD_FLIT_ALONE
          & (tx_left = 0 | !FINISH_PACKET) then
      write_pair(tx_next_flit / 2, true);
      tx_odd_written := true;
      if !PACKER_KEEPS_ODD then
        tx_odd_lost := true;
      end;
    end;
  end;

  -- the replay reads once the drain has written everything
  if tx_mode = DRAINING & !writes[0].valid & !writes[1].valid & (tx_left = 0 | !FINISH_PACKET)
     & (tx_next_flit % 2 = 0 | tx_odd_written | !ODD_FLIT_ALONE) then
    tx_mode := REPLAYING;
  end;
end;

-- receive one cycle: C2 on the stage-one register, C1 on the input register

procedure outcome(var message: ack_record; nack: boolean; seq: seq_t);
begin
  -- an ack may be replaced by a later one, a nack never
  if !(message.valid & message.nack) then
    message.valid := true;
    message.nack := nack;
    message.seq := seq;
  end;
end;

procedure receive(var message: ack_record);
var
  next_c1: array [lane_t] of flit_record;
  rollback: boolean;
  rollback_seq: seq_t;
  killed: boolean;
  ahead: seq_t;
begin
  undefine message;
  message.valid := false;
  rollback := false;
  killed := false;

  -- C2: CRC merge and verdict
  for lane := 0 to 1 do
    if c1[lane].valid & c1[lane].accepted & !killed then
      if c1[lane].head then
        assert !c2_in_packet "C2 head inside a packet";
        assert c1[lane].tag = delivered "packet reaches the fabric out of order or twice";
        c2_in_packet := true;
        c2_seq := c1[lane].seq;
        c2_tag := c1[lane].tag;
        c2_bad := c1[lane].corrupt;
      else
        assert c2_in_packet & c1[lane].tag = c2_tag "C2 flit outside its packet";
        c2_bad := c2_bad | c1[lane].corrupt;
      end;
      if c1[lane].tail then
        if c2_bad then
          outcome(message, true, c2_seq);
          if ROLLBACK then
            rollback := true;
            rollback_seq := c2_seq;
            killed := KILL_LATER_LANE;
          end;
        else
          outcome(message, false, c2_seq);
          rx_acked := c2_seq;
          delivered := (delivered + 1) % TAG_MOD;
        end;
        c2_in_packet := false;
        undefine c2_seq;
        undefine c2_tag;
        undefine c2_bad;
      end;
    end;
  end;

  -- C1: framing and sequence check
  for lane := 0 to 1 do
    next_c1[lane] := c0[lane];
    if c0[lane].valid then
      if c0[lane].head then
        assert !rx_in_packet "head inside a packet";
        ahead := seq_distance(c0[lane].seq, rx_expected);
        if ahead = 0 then
          rx_accepting := true;
          rx_expected := (rx_expected + 1) % SEQ_MOD;
          rx_discarding := false;
        elsif ahead > SEQ_MOD / 2 then
          rx_accepting := false;
          if RE_ACK_CHECKED then
            outcome(message, false, rx_acked);
          else
            outcome(message, false, (rx_expected + SEQ_MOD - 1) % SEQ_MOD);
          end;
        else
          rx_accepting := false;
          if !rx_discarding then
            rx_discarding := true;
            outcome(message, true, rx_expected);
          end;
        end;
      else
        assert rx_in_packet "flit outside a packet";
      end;
      rx_in_packet := !c0[lane].tail;
      next_c1[lane].accepted := rx_accepting;
      if c0[lane].tail then
        rx_accepting := false;
      end;
    end;
  end;

  -- rollback to the bad packet, discarding everything taken after its tail
  if rollback then
    rx_expected := rollback_seq;
    rx_discarding := true;
    rx_accepting := false;
    for lane := 0 to 1 do
      next_c1[lane].accepted := false;
    end;
  end;

  c1 := next_c1;
end;

-- The cycle ends by rotating every number so that the oldest outstanding
-- packet is tag 0 and its head lies in the first SLOTS flits. The ports only
-- compare numbers, so this keeps one state of each class.

procedure normalize();
var
  shift: tag_t;
  seq_shift: seq_t;
  flit_shift: flit_t;
begin
  shift := tx_oldest;
  seq_shift := shift % SEQ_MOD;
  tx_oldest := 0;
  tx_next_tag := tag_distance(tx_next_tag, shift);
  delivered := tag_distance(delivered, shift);
  rx_expected := seq_distance(rx_expected, seq_shift);
  rx_acked := seq_distance(rx_acked, seq_shift);
  if c2_in_packet then
    c2_tag := tag_distance(c2_tag, shift);
    c2_seq := seq_distance(c2_seq, seq_shift);
  end;
  if ack.valid then
    ack.seq := seq_distance(ack.seq, seq_shift);
  end;
  for lane := 0 to 1 do
    if phy[lane].valid then
      phy[lane].tag := tag_distance(phy[lane].tag, shift);
      if phy[lane].head then
        phy[lane].seq := seq_distance(phy[lane].seq, seq_shift);
      end;
    end;
    if c0[lane].valid then
      c0[lane].tag := tag_distance(c0[lane].tag, shift);
      if c0[lane].head then
        c0[lane].seq := seq_distance(c0[lane].seq, seq_shift);
      end;
    end;
    if c1[lane].valid then
      c1[lane].tag := tag_distance(c1[lane].tag, shift);
      if c1[lane].head then
        c1[lane].seq := seq_distance(c1[lane].seq, seq_shift);
      end;
    end;
  end;

  flit_shift := oldest_flit() - oldest_flit() % SLOTS;
  tx_next_flit := flit_distance(tx_next_flit, flit_shift);
  for i := 0 to TABLE - 1 do
    if i < tx_count then
      tx_heads[i] := flit_distance(tx_heads[i], flit_shift);
    end;
  end;
  if !isundefined(tx_replay_flit) then
    tx_replay_flit := flit_distance(tx_replay_flit, flit_shift);
  end;
  for slot := 0 to SLOTS - 1 do
    if !isundefined(sram[slot]) then
      sram[slot] := flit_distance(sram[slot], flit_shift);
    end;
  end;
  for bank := 0 to 1 do
    if writes[bank].valid then
      writes[bank].pair := (writes[bank].pair + FLIT_MOD / 2 - flit_shift / 2) % (FLIT_MOD / 2);
    end;
  end;
end;

-- adapter between the two ports: up to two flits wait, the rest reach C0 together

procedure squeeze(lanes: array [lane_t] of flit_record; deliver: 0..2);
var
  queue: array [0..3] of flit_record;
  count: 0..4;
  taken: 0..2;
begin
  count := 0;
  for lane := 0 to 1 do
    if phy[lane].valid then
      queue[count] := phy[lane];
      count := count + 1;
    end;
  end;
  for lane := 0 to 1 do
    if lanes[lane].valid then
      queue[count] := lanes[lane];
      count := count + 1;
    end;
  end;

  taken := deliver;
  if taken > count then
    taken := count;
  end;
  if count - taken > 2 then
    taken := count - 2;
  end;

  for lane := 0 to 1 do
    undefine c0[lane];
    c0[lane].valid := false;
    undefine phy[lane];
    phy[lane].valid := false;
    if lane < taken then
      c0[lane] := queue[lane];
    end;
    if lane + taken < count then
      phy[lane] := queue[lane + taken];
    end;
  end;
end;

ruleset sends: 0..2; first_length: length_t; second_length: length_t; corrupt: 0..2;
        lose: boolean; timer: boolean; deliver: 0..2 do
  rule "core cycle"
    (PHY_SQUEEZE | deliver = 2)
    & (first_length = 1 | (sends >= 1 & tx_mode = SENDING & tx_left = 0))
    & (second_length = 1 | (sends = 2 & (tx_mode = REPLAYING
                                          | (tx_mode = SENDING & (tx_left = 1 | first_length = 1)))))
    & corrupt <= sends
    & (!lose | ack.valid)
    & (!timer | (tx_mode = SENDING & tx_count > 0))
  ==>
  var
    lanes: array [lane_t] of flit_record;
    message: ack_record;
  begin
    take_ack(lose);
    if timer & tx_mode = SENDING & tx_count > 0 then
      start_replay();
    end;
    transmit(sends, first_length, second_length, corrupt, lanes);
    if half_edge then
      half_cycle();
    end;
    receive(message);
    squeeze(lanes, deliver);
    ack := message;
    half_edge := !half_edge;
    normalize();
  end;
endruleset;

startstate
begin
  half_edge := false;
  tx_mode := SENDING;
  tx_next_tag := 0;
  tx_oldest := 0;
  tx_count := 0;
  undefine tx_heads;
  tx_next_flit := 0;
  tx_left := 0;
  undefine tx_replay_flit;
  tx_held_release := 0;
  tx_odd_written := false;
  tx_odd_lost := false;
  for bank := 0 to 1 do
    undefine writes[bank];
    writes[bank].valid := false;
  end;
  undefine sram;
  for lane := 0 to 1 do
    undefine c0[lane];
    c0[lane].valid := false;
    undefine phy[lane];
    phy[lane].valid := false;
    undefine c1[lane];
    c1[lane].valid := false;
  end;
  undefine ack;
  ack.valid := false;
  rx_expected := 0;
  rx_acked := SEQ_MOD - 1;
  rx_discarding := false;
  rx_in_packet := false;
  rx_accepting := false;
  c2_in_packet := false;
  undefine c2_seq;
  undefine c2_tag;
  undefine c2_bad;
  delivered := 0;
end;

invariant "window within its pairs"
  pair_distance(tx_next_flit, oldest_flit()) <= WINDOW;

invariant "sequence table within its size"
  tx_count <= TABLE;

liveness "outstanding packets can always be acknowledged"
  !CHECK_PROGRESS | tx_count = 0;
