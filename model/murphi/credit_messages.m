-- pools 1, 2 and 3 stand for the pools of 8, 16 and 24 credits
const
  SLOTS: 3;
  POOL_MAX: 3;
  POOL_RESET: 2;
  SEQ_MODULUS: SLOTS + 1;
  CHANNEL_DEPTH: 5;
  COUNT_MAX: 7;

  MAX_RESETS: 1;
  RESET_CLEARS_ADAPTER: true;
  RESET_CLEARS_SWITCH: true;
  RESET_DROPS_PAYLOADS: true;
  RESET_DROPS_PULSES: true;
  CHECK_BALANCE: true;

type
  slot_t: 0..SLOTS-1;
  count_t: 0..COUNT_MAX;
  seq_t: 0..SEQ_MODULUS-1;
  pool_t: 1..POOL_MAX;
  split_t: 0..3;
  message_kind_t: enum { PAYLOAD, CONFIG };
  message_t: record
    kind: message_kind_t;
    seq: seq_t;
    split: split_t;
  end;

var
  switch_credits: count_t;
  switch_seq: seq_t;

  to_adapter: array [0..CHANNEL_DEPTH-1] of message_t;
  to_adapter_count: 0..CHANNEL_DEPTH;
  pulses_in_flight: count_t;

  pool: pool_t;
  in_use: count_t;
  slot_full: array [slot_t] of boolean;
  slot_seq: array [slot_t] of seq_t;
  write_slot: slot_t;
  read_slot: slot_t;

  expected_seq: seq_t;
  resets_left: 0..MAX_RESETS;

function next_slot(s: slot_t): slot_t;
begin
  if s = SLOTS-1 then
    return 0;
  end;
  return s + 1;
end;

function next_seq(s: seq_t): seq_t;
begin
  if s = SEQ_MODULUS-1 then
    return 0;
  end;
  return s + 1;
end;

function pool_of_split(split: split_t; old: pool_t): pool_t;
begin
  switch split
    case 0: return 2;
    case 1: return 3;
    case 2: return 1;
  else
    return old;
  end;
end;

function full_slots(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slot_full[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function payloads_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < to_adapter_count & to_adapter[i].kind = PAYLOAD then
      n := n + 1;
    end;
  end;
  return n;
end;

function configs_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < to_adapter_count & to_adapter[i].kind = CONFIG then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure pop_to_adapter();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < to_adapter_count then
      to_adapter[i] := to_adapter[i+1];
    end;
  end;
  to_adapter_count := to_adapter_count - 1;
  undefine to_adapter[to_adapter_count];
end;

procedure clear_adapter();
begin
  in_use := 0;
  for s: slot_t do
    slot_full[s] := false;
    undefine slot_seq[s];
  end;
  write_slot := 0;
  read_slot := 0;
end;

startstate
begin
  switch_credits := 0;
  switch_seq := 0;
  undefine to_adapter;
  to_adapter_count := 0;
  pulses_in_flight := 0;
  pool := POOL_RESET;
  clear_adapter();
  expected_seq := 0;
  resets_left := MAX_RESETS;
end;

-- switch
rule "switch sends payload"
  switch_credits > 0 & to_adapter_count < CHANNEL_DEPTH
==>
begin
  switch_credits := switch_credits - 1;
  to_adapter[to_adapter_count].kind := PAYLOAD;
  to_adapter[to_adapter_count].seq := switch_seq;
  to_adapter_count := to_adapter_count + 1;
  switch_seq := next_seq(switch_seq);
end;

rule "switch counts credit pulse"
  pulses_in_flight > 0
==>
begin
  pulses_in_flight := pulses_in_flight - 1;
  if switch_credits = SLOTS then
    error "switch holds more credits than the adapter has slots";
  end;
  switch_credits := switch_credits + 1;
end;

-- control adapter
ruleset split: split_t do
  rule "configuration packet sent"
    configs_in_flight() = 0 & to_adapter_count < CHANNEL_DEPTH
  ==>
  begin
    to_adapter[to_adapter_count].kind := CONFIG;
    to_adapter[to_adapter_count].split := split;
    to_adapter_count := to_adapter_count + 1;
  end;
end;

-- adapter receive side
rule "adapter takes payload"
  to_adapter_count > 0 & to_adapter[0].kind = PAYLOAD
==>
begin
  if full_slots() >= in_use then
    error "payload arrived with no credit outstanding";
  end;
  if slot_full[write_slot] then
    error "payload finds its ring slot still full";
  end;
  slot_full[write_slot] := true;
  slot_seq[write_slot] := to_adapter[0].seq;
  write_slot := next_slot(write_slot);
  pop_to_adapter();
end;

rule "adapter applies configuration packet"
  to_adapter_count > 0 & to_adapter[0].kind = CONFIG
==>
begin
  pool := pool_of_split(to_adapter[0].split, pool);
  pop_to_adapter();
end;

rule "adapter grants credit"
  in_use < pool
==>
begin
  in_use := in_use + 1;
  pulses_in_flight := pulses_in_flight + 1;
end;

-- link side
rule "link side reads payload and slot retires"
  slot_full[read_slot]
==>
begin
  if slot_seq[read_slot] != expected_seq then
    error "payload lost, duplicated or out of order";
  end;
  if in_use = 0 then
    error "slot retires with no credit outstanding";
  end;
  in_use := in_use - 1;
  slot_full[read_slot] := false;
  undefine slot_seq[read_slot];
  read_slot := next_slot(read_slot);
  expected_seq := next_seq(expected_seq);
end;

-- rst_sw_n
rule "rst_sw_n pulse"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  if RESET_CLEARS_ADAPTER then
    clear_adapter();
  end;

  if RESET_CLEARS_SWITCH then
    switch_credits := 0;
  end;

  if RESET_DROPS_PULSES then
    pulses_in_flight := 0;
  end;

  -- sequence numbers are only tags, so those of dropped payloads are reused
  if RESET_DROPS_PAYLOADS then
    for i := CHANNEL_DEPTH-1 to 0 by -1 do
      if i < to_adapter_count & to_adapter[i].kind = PAYLOAD then
        switch_seq := to_adapter[i].seq;
      end;
    end;
    undefine to_adapter;
    to_adapter_count := 0;
  end;

  if RESET_CLEARS_ADAPTER then
    expected_seq := switch_seq;
  end;
end;

invariant "credits outstanding within slots"
  in_use <= SLOTS;

invariant "granted credits balance"
  !CHECK_BALANCE |
  in_use = pulses_in_flight + switch_credits + payloads_in_flight() + full_slots();

liveness "every credit returns to the switch"
  to_adapter_count = 0 & pulses_in_flight = 0 & full_slots() = 0 &
  in_use = pool & switch_credits = pool;

cover "pool shrunk to 1 with the largest pool in full slots"
  pool = 1 & full_slots() = POOL_MAX;

cover "shrink waiting for retirements"
  in_use > pool;

cover "pool grown back while the slots drain"
  pool = POOL_MAX & in_use < pool & full_slots() > 0;

cover "full pool held by the switch after the reset"
  resets_left = 0 & switch_credits = pool & in_use = pool;
