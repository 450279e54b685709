-- Lanai link replay protocol between a sending and a receiving port

const
  SEQ_MOD: 8;
  TAG_MOD: 16;
  WINDOW: 2;
  FLIT_MOD: 8;
  TABLE: 3;
  DATA_SLOTS: 2;
  ACK_SLOTS: 2;

  -- TIMER false stands for a REPLAY_TIMEOUT of zero
  TIMER: true;

  -- channel faults
  LOSSY: true;
  CORRUPT_HEADS: true;
  CORRUPT_ACKS: false;

type
  seq_t: 0..SEQ_MOD-1;
  tag_t: 0..TAG_MOD-1;
  flit_t: 0..FLIT_MOD-1;
  count_t: 0..TABLE;
  length_t: 1..2;

  -- tag is the packet's identity for checking only; the ports never read it
  packet_t: record
    seq: seq_t;
    tag: tag_t;
    crc_ok: boolean;
  end;

  ack_t: record
    nack: boolean;
    seq: seq_t;
    tag: tag_t;
  end;

var
  -- sending port
  tx_next: tag_t;
  tx_oldest: tag_t;
  tx_count: count_t;
  tx_next_flit: flit_t;
  tx_heads: array [0..TABLE-1] of flit_t;
  tx_replaying: boolean;
  tx_replay: tag_t;

  -- receiving port
  rx_expected: tag_t;
  rx_discarding: boolean;

  -- channel, in order, lossy
  data: array [0..DATA_SLOTS-1] of packet_t;
  data_count: 0..DATA_SLOTS;
  acks: array [0..ACK_SLOTS-1] of ack_t;
  ack_count: 0..ACK_SLOTS;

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

function pair_distance(a: flit_t; b: flit_t): 0..FLIT_MOD/2-1;
begin
  return (a / 2 + FLIT_MOD / 2 - b / 2) % (FLIT_MOD / 2);
end;

-- channel queues

procedure push_data(tag: tag_t);
begin
  assert data_count < DATA_SLOTS "data channel overflow";
  data[data_count].seq := seq_of(tag);
  data[data_count].tag := tag;
  data[data_count].crc_ok := true;
  data_count := data_count + 1;
end;

procedure drop_data(slot: 0..DATA_SLOTS-1);
begin
  for i := 0 to DATA_SLOTS - 2 do
    if i >= slot & i + 1 < data_count then
      data[i] := data[i + 1];
    end;
  end;
  undefine data[data_count - 1];
  data_count := data_count - 1;
end;

procedure push_ack(nack: boolean; tag: tag_t);
begin
  assert ack_count < ACK_SLOTS "ack channel overflow";
  acks[ack_count].nack := nack;
  acks[ack_count].seq := seq_of(tag);
  acks[ack_count].tag := tag;
  ack_count := ack_count + 1;
end;

procedure drop_ack(slot: 0..ACK_SLOTS-1);
begin
  for i := 0 to ACK_SLOTS - 2 do
    if i >= slot & i + 1 < ack_count then
      acks[i] := acks[i + 1];
    end;
  end;
  undefine acks[ack_count - 1];
  ack_count := ack_count - 1;
end;

-- sequence table

procedure release(n: count_t);
begin
  for i := 0 to TABLE - 1 do
    assert i >= n
         | tag_distance(rx_expected, (tx_oldest + i) % TAG_MOD) >= 1
         & tag_distance(rx_expected, (tx_oldest + i) % TAG_MOD) <= TABLE
      "packet released before it was delivered";
  end;
  for i := 0 to TABLE - 1 do
    if i + n < tx_count then
      tx_heads[i] := tx_heads[i + n];
    else
      undefine tx_heads[i];
    end;
  end;
  tx_oldest := (tx_oldest + n) % TAG_MOD;
  tx_count := tx_count - n;
  if tx_replaying & tag_distance(tx_replay, tx_oldest) > tx_count then
    tx_replay := tx_oldest;
  end;
  if tx_replaying & tx_count = 0 then
    tx_replaying := false;
    undefine tx_replay;
  end;
end;

procedure start_replay();
begin
  tx_replaying := true;
  tx_replay := tx_oldest;
end;

-- A release rotates every number so that the oldest outstanding packet is tag 0
-- and its head lies in pair 0. The ports only compare numbers, so this keeps
-- one state of each class and cuts the state space by 64.

procedure normalize();
var
  shift: tag_t;
  flit_shift: flit_t;
begin
  shift := tx_oldest;
  tx_next := tag_distance(tx_next, shift);
  tx_oldest := 0;
  if !isundefined(tx_replay) then
    tx_replay := tag_distance(tx_replay, shift);
  end;
  rx_expected := tag_distance(rx_expected, shift);
  for i := 0 to DATA_SLOTS - 1 do
    if i < data_count then
      data[i].tag := tag_distance(data[i].tag, shift);
      data[i].seq := seq_distance(data[i].seq, shift % SEQ_MOD);
    end;
  end;
  for i := 0 to ACK_SLOTS - 1 do
    if i < ack_count then
      acks[i].tag := tag_distance(acks[i].tag, shift);
      acks[i].seq := seq_distance(acks[i].seq, shift % SEQ_MOD);
    end;
  end;

  if tx_count > 0 then
    flit_shift := tx_heads[0] - tx_heads[0] % 2;
  else
    flit_shift := tx_next_flit - tx_next_flit % 2;
  end;
  tx_next_flit := (tx_next_flit + FLIT_MOD - flit_shift) % FLIT_MOD;
  for i := 0 to TABLE - 1 do
    if i < tx_count then
      tx_heads[i] := (tx_heads[i] + FLIT_MOD - flit_shift) % FLIT_MOD;
    end;
  end;
end;

-- sending port

ruleset length: length_t do
  rule "send new packet"
    !tx_replaying
    & tx_count < TABLE
    & data_count < DATA_SLOTS
    & pair_distance((tx_next_flit + length - 1) % FLIT_MOD,
                    tx_count > 0 ? tx_heads[0] : tx_next_flit) < WINDOW
  ==>
  begin
    tx_heads[tx_count] := tx_next_flit;
    tx_count := tx_count + 1;
    tx_next_flit := (tx_next_flit + length) % FLIT_MOD;
    push_data(tx_next);
    tx_next := (tx_next + 1) % TAG_MOD;
  end;
endruleset;

rule "replay one packet"
  tx_replaying & data_count < DATA_SLOTS
==>
begin
  push_data(tx_replay);
  tx_replay := (tx_replay + 1) % TAG_MOD;
  if tx_replay = tx_next then
    tx_replaying := false;
    undefine tx_replay;
  end;
end;

rule "replay timer expires"
  TIMER & tx_count > 0 & !tx_replaying
==>
begin
  start_replay();
end;

rule "take ack or nack"
  ack_count > 0
==>
var
  message: ack_t;
  offset: seq_t;
begin
  message := acks[0];
  drop_ack(0);
  offset := seq_distance(message.seq, seq_of(tx_oldest));

  -- a number that is not outstanding is ignored
  if offset < tx_count then
    assert message.tag = (tx_oldest + offset) % TAG_MOD "ack number aliases another packet";
    if !message.nack then
      release(offset + 1);
    elsif !tx_replaying then
      release(offset);
      start_replay();
    end;
  end;
  normalize();
end;

-- receiving port

rule "receive packet"
  data_count > 0 & ack_count < ACK_SLOTS
==>
var
  packet: packet_t;
  ahead: seq_t;
  truth: tag_t;
begin
  packet := data[0];
  drop_data(0);
  ahead := seq_distance(packet.seq, seq_of(rx_expected));
  truth := tag_distance(packet.tag, rx_expected);

  if ahead = 0 then
    if packet.crc_ok then
      assert truth = 0 "sequence check accepted the wrong packet";
      rx_expected := (rx_expected + 1) % TAG_MOD;
      rx_discarding := false;
      push_ack(false, packet.tag);
    else
      rx_discarding := true;
      push_ack(true, rx_expected);
    end;

  elsif ahead > SEQ_MOD / 2 then
    -- duplicate, acknowledged again
    assert !packet.crc_ok | truth > TAG_MOD - SEQ_MOD / 2 "sequence check took a new packet for a duplicate";
    push_ack(false, (rx_expected + TAG_MOD - 1) % TAG_MOD);

  else
    -- lost packet, nacked once
    assert !packet.crc_ok | truth <= SEQ_MOD / 2 "sequence check took a duplicate for a new packet";
    if !rx_discarding then
      rx_discarding := true;
      push_ack(true, rx_expected);
    end;
  end;
end;

-- channel faults

ruleset slot: 0..DATA_SLOTS-1 do
  rule "lose packet"
    LOSSY & slot < data_count
  ==>
  begin
    drop_data(slot);
  end;

  rule "corrupt packet data"
    slot < data_count & data[slot].crc_ok
  ==>
  begin
    data[slot].crc_ok := false;
  end;

  ruleset seq: seq_t do
    rule "corrupt packet head"
      CORRUPT_HEADS & slot < data_count & data[slot].crc_ok & data[slot].seq != seq
    ==>
    begin
      data[slot].crc_ok := false;
      data[slot].seq := seq;
    end;
  endruleset;
endruleset;

ruleset slot: 0..ACK_SLOTS-1 do
  rule "lose ack"
    LOSSY & slot < ack_count
  ==>
  begin
    drop_ack(slot);
  end;

  ruleset seq: seq_t do
    rule "corrupt ack number"
      CORRUPT_ACKS & slot < ack_count & acks[slot].seq != seq
    ==>
    begin
      acks[slot].seq := seq;
    end;
  endruleset;
endruleset;

startstate
begin
  tx_next := 0;
  tx_oldest := 0;
  tx_count := 0;
  tx_next_flit := 0;
  undefine tx_heads;
  tx_replaying := false;
  undefine tx_replay;
  rx_expected := 0;
  rx_discarding := false;
  undefine data;
  data_count := 0;
  undefine acks;
  ack_count := 0;
end;

invariant "sequence table within its size"
  tx_count <= TABLE;

invariant "window within its pairs"
  tx_count = 0 | pair_distance(tx_next_flit, tx_heads[0]) <= WINDOW;

invariant "receiver never ahead of the sender"
  tag_distance(tx_next, rx_expected) <= TABLE
  & tag_distance(rx_expected, tx_oldest) <= tx_count;

liveness "outstanding packets can always be delivered"
  tx_count = 0;
