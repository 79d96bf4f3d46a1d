-- one firing of "clk cycle" is one clk_sw cycle, and pools 1, 2 and 3 stand for 8, 16 and 24
const
  SLOTS: 3;
  BEATS_MAX: 2;
  POOL_MAX: 3;
  POOL_RESET: 2;
  SEQ_MODULUS: SLOTS + 1;
  COUNT_MAX: 7;

  MAX_RESETS: 1;
  SWITCH_RESET_EXTRA: 0;
  RECORD_FROM_HEADER: true;
  CHECK_BALANCE: true;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS_MAX-1;
  length_t: 1..BEATS_MAX;
  count_t: 0..COUNT_MAX;
  seq_t: 0..SEQ_MODULUS-1;
  pool_t: 1..POOL_MAX;
  split_t: 0..3;
  word_t: 0..2;

  beat_kind_t: enum { HEADER, DATA, CONFIG };
  action_t: enum { IDLE, SEND_HEADER, SEND_DATA, SEND_CONFIG };
  slot_state_t: enum { FREE, OPEN, CLOSED };

  east_beat_t: record
    valid: boolean;
    kind: beat_kind_t;
    seq: seq_t;
    index: beat_t;
    length: length_t;
    split: split_t;
    back_to_back: boolean;
  end;

  slot_rec: record
    state: slot_state_t;
    seq: seq_t;
    length: length_t;
    written: 0..BEATS_MAX;
    record_words: word_t;
    bank: array [beat_t] of seq_t;
  end;

var
  -- switch
  switch_credits: count_t;
  switch_seq: seq_t;
  switch_open_seq: seq_t;
  switch_next_index: beat_t;
  switch_beats_left: 0..BEATS_MAX;
  switch_reset_cycles: 0..SWITCH_RESET_EXTRA;
  switch_last_action: action_t;

  -- registers between switch and adapter
  credit_pulse: boolean;
  rx_ready: boolean;
  east: east_beat_t;

  -- sw_rx and port_cfg
  pool: pool_t;
  in_use: count_t;
  write_slot: slot_t;
  open_slot: slot_t;

  -- bank write register and second record word
  bank_write: east_beat_t;
  bank_write_slot: slot_t;
  record_word_pending: boolean;
  record_word_slot: slot_t;

  -- unpack_queue and ib_boundary
  slots: array [slot_t] of slot_rec;

  -- ib_aligner
  read_slot: slot_t;
  read_index: 0..BEATS_MAX;
  record_read: word_t;
  read_data: east_beat_t;

  expected_seq: seq_t;
  expected_index: beat_t;
  resets_left: 0..MAX_RESETS;
  cut_through_after_header: boolean;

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

function held_slots(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function adapter_idle(): boolean;
begin
  return !east.valid & !bank_write.valid & !record_word_pending &
         !read_data.valid & held_slots() = 0;
end;

procedure clear_beat(var b: east_beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure clear_adapter();
begin
  credit_pulse := false;
  rx_ready := false;
  clear_beat(east);
  in_use := 0;
  write_slot := 0;
  undefine open_slot;
  clear_beat(bank_write);
  undefine bank_write_slot;
  record_word_pending := false;
  undefine record_word_slot;
  for s: slot_t do
    free_slot(s);
  end;
  read_slot := 0;
  read_index := 0;
  record_read := 0;
  clear_beat(read_data);
end;

procedure clear_switch();
begin
  switch_credits := 0;
  switch_beats_left := 0;
  undefine switch_open_seq;
  undefine switch_next_index;
  switch_last_action := IDLE;
end;

-- aligner takes one beat and retires the slot after its last beat
procedure take_beat(b: east_beat_t; var retire: boolean);
begin
  if b.seq != expected_seq | b.index != expected_index then
    error "beat lost, duplicated or out of order";
  end;
  if b.index = b.length - 1 then
    expected_seq := next_seq(expected_seq);
    expected_index := 0;
    retire := true;
  else
    expected_index := expected_index + 1;
  end;
end;

startstate
begin
  clear_switch();
  switch_seq := 0;
  switch_reset_cycles := 0;
  pool := POOL_RESET;
  clear_adapter();
  expected_seq := 0;
  expected_index := 0;
  resets_left := MAX_RESETS;
  cut_through_after_header := false;
end;

ruleset action: action_t; length: length_t; split: split_t; ready: boolean do
  rule "clk cycle"
    switch_reset_cycles = 0 &
    (action = IDLE | rx_ready) &
    (action = SEND_HEADER | length = 1) &
    (action = SEND_CONFIG | split = 0) &
    (action = IDLE |
     (action = SEND_HEADER & switch_beats_left = 0 & switch_credits > 0) |
     (action = SEND_DATA & switch_beats_left > 0) |
     (action = SEND_CONFIG & switch_beats_left = 0))
  ==>
  var
    write_now: boolean;
    boundary_busy: boolean;
    word_1_now: boolean;
    next_pool: pool_t;
    retire: boolean;
    taken: boolean;
    new_east: east_beat_t;
    new_read_data: east_beat_t;
    new_bank_write: east_beat_t;
    new_bank_write_slot: slot_t;
    grant: boolean;
    s: slot_t;
  begin
    write_now := bank_write.valid;
    word_1_now := record_word_pending;
    boundary_busy := word_1_now | (east.valid & east.kind = HEADER);
    next_pool := pool;
    retire := false;
    taken := false;
    clear_beat(new_read_data);
    clear_beat(new_bank_write);
    undefine new_bank_write_slot;

    -- read data from the banks arrives
    if read_data.valid then
      take_beat(read_data, retire);
      taken := true;
    end;

    -- cut-through from the bank write register
    if write_now & !taken & ready & record_read = 2 &
       bank_write_slot = read_slot & bank_write.index = read_index then
      take_beat(bank_write, retire);
      taken := true;
      read_index := read_index + 1;
      if bank_write.index = 0 & bank_write.back_to_back then
        cut_through_after_header := true;
      end;
    end;

    -- bank write
    if write_now then
      s := bank_write_slot;
      if slots[s].state = FREE then
        error "bank write into a free slot";
      end;
      slots[s].bank[bank_write.index] := bank_write.seq;
      slots[s].written := slots[s].written + 1;
    end;

    -- bank read only in a cycle with no write
    if !write_now & ready & record_read = 2 &
       slots[read_slot].state != FREE & read_index < slots[read_slot].written then
      if isundefined(slots[read_slot].bank[read_index]) then
        error "bank read of a beat never written";
      end;
      new_read_data.valid := true;
      new_read_data.kind := DATA;
      new_read_data.seq := slots[read_slot].bank[read_index];
      new_read_data.index := read_index;
      new_read_data.length := slots[read_slot].length;
      new_read_data.back_to_back := false;
      read_index := read_index + 1;
    end;

    -- record read only in a cycle with no record write
    if !boundary_busy & record_read < 2 &
       slots[read_slot].state != FREE & slots[read_slot].record_words = 2 then
      record_read := record_read + 1;
    end;

    -- second record word, one cycle after the first
    if word_1_now then
      s := record_word_slot;
      slots[s].record_words := 2;
      record_word_pending := false;
      undefine record_word_slot;
    end;

    -- slot freed after its last beat is read
    if retire then
      if in_use = 0 then
        error "slot retires with no credit outstanding";
      end;
      free_slot(read_slot);
      read_slot := next_slot(read_slot);
      read_index := 0;
      record_read := 0;
      in_use := in_use - 1;
    end;

    -- decode of the east capture register
    if east.valid then
      switch east.kind
      case HEADER:
        if held_slots() >= in_use then
          error "payload header with no credit outstanding";
        end;
        if slots[write_slot].state != FREE then
          error "payload header finds its ring slot still held";
        end;
        if word_1_now then
          error "two record words written in one cycle";
        end;
        slots[write_slot].state := OPEN;
        slots[write_slot].seq := east.seq;
        slots[write_slot].length := east.length;
        slots[write_slot].written := 0;
        slots[write_slot].record_words := 1;
        record_word_pending := true;
        record_word_slot := write_slot;
        if RECORD_FROM_HEADER & write_slot = read_slot & record_read = 0 then
          record_read := 2;
        end;
        open_slot := write_slot;
        write_slot := next_slot(write_slot);
      case DATA:
        if slots[open_slot].state != OPEN | east.seq != slots[open_slot].seq then
          error "data beat without an open payload";
        end;
        new_bank_write := east;
        new_bank_write_slot := open_slot;
        if east.index = east.length - 1 then
          slots[open_slot].state := CLOSED;
          undefine open_slot;
        end;
      case CONFIG:
        next_pool := pool_of_split(east.split, pool);
      end;
    end;

    -- retire then grant
    grant := in_use < pool;
    if grant then
      in_use := in_use + 1;
      if in_use > pool then
        error "grant takes in_use above the pool";
      end;
    end;
    if in_use > SLOTS then
      error "credits outstanding exceed the slots";
    end;

    -- switch counts the pulse on the pin and drives the next beat
    clear_beat(new_east);
    if credit_pulse then
      if switch_credits = SLOTS then
        error "switch holds more credits than the adapter has slots";
      end;
      switch_credits := switch_credits + 1;
    end;
    switch action
    case SEND_HEADER:
      switch_credits := switch_credits - 1;
      new_east.valid := true;
      new_east.kind := HEADER;
      new_east.seq := switch_seq;
      new_east.length := length;
      switch_open_seq := switch_seq;
      switch_next_index := 0;
      switch_beats_left := new_east.length;
      switch_seq := next_seq(switch_seq);
    case SEND_DATA:
      new_east.valid := true;
      new_east.kind := DATA;
      new_east.seq := switch_open_seq;
      new_east.index := switch_next_index;
      new_east.length := switch_next_index + switch_beats_left;
      new_east.back_to_back := switch_last_action = SEND_HEADER;
      switch_beats_left := switch_beats_left - 1;
      if switch_beats_left = 0 then
        undefine switch_open_seq;
        undefine switch_next_index;
      else
        switch_next_index := switch_next_index + 1;
      end;
    case SEND_CONFIG:
      new_east.valid := true;
      new_east.kind := CONFIG;
      new_east.split := split;
    end;
    switch_last_action := action;

    -- register updates
    pool := next_pool;
    east := new_east;
    bank_write := new_bank_write;
    if new_bank_write.valid then
      bank_write_slot := new_bank_write_slot;
    else
      undefine bank_write_slot;
    end;
    read_data := new_read_data;
    credit_pulse := grant;
    rx_ready := true;
  end;
end;

-- switch counter still in reset, so the pulse on the pin is not counted
rule "clk cycle with the switch in reset"
  switch_reset_cycles > 0
==>
var
  grant: boolean;
begin
  switch_reset_cycles := switch_reset_cycles - 1;
  grant := in_use < pool;
  if grant then
    in_use := in_use + 1;
  end;
  credit_pulse := grant;
  rx_ready := true;
end;

rule "rst_sw_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_adapter();
  clear_switch();
  switch_seq := 0;
  expected_seq := 0;
  expected_index := 0;
  switch_reset_cycles := SWITCH_RESET_EXTRA;
end;

invariant "credits outstanding within slots"
  in_use <= SLOTS;

invariant "granted credits balance"
  !CHECK_BALANCE |
  in_use = switch_credits + (credit_pulse ? 1 : 0) +
           ((east.valid & east.kind = HEADER) ? 1 : 0) + held_slots();

liveness "every credit returns to the switch"
  adapter_idle() & !credit_pulse & switch_beats_left = 0 &
  in_use = pool & switch_credits = pool;

cover "shrink to 1 with the largest pool in slots"
  pool = 1 & held_slots() = POOL_MAX;

cover "shrink waiting for retirements"
  in_use > pool;

cover "cut-through of a first beat sent right after its header"
  cut_through_after_header;
