-- one firing of "clk cycle" is one clk_sw cycle, and BEATS_MAX beats stand for a full payload of 8
const
  SLOTS: 5;
  MERGE_ENTRIES: 2;
  BEATS_MAX: 2;
  CREDIT_MAX: 1;
  -- a timeout may fire at any idle count from IDLE_MIN on, which covers every timer value
  IDLE_MIN: 1;
  TAG_MODULUS: 2 * SLOTS;

  HELD_RULE: true;
  HELD_LIMIT: SLOTS - MERGE_ENTRIES - 2;

type
  slot_t: 0..SLOTS-1;
  held_t: 0..SLOTS;
  tag_t: 0..TAG_MODULUS-1;
  beat_t: 0..BEATS_MAX-1;
  written_t: 0..BEATS_MAX;
  merge_index_t: 0..MERGE_ENTRIES-1;
  merge_count_t: 0..MERGE_ENTRIES;
  credit_t: 0..CREDIT_MAX;

  -- PART leaves the open beat part-filled, FILL completes it exactly, SPILL
  -- completes it and starts the next one, END_* does the same with the fourth end
  chunk_t: enum { NO_CHUNK, PART, FILL, SPILL, END_PART, END_FILL, END_SPILL };
  tx_kind_t: enum { HEADER, DATA };

  merge_entry_t: record
    last: boolean;
    close_only: boolean;
  end;

  record_entry_t: record
    live: boolean;
    tag_word0: tag_t;
    last_beat: beat_t;
    tag_word1: tag_t;
  end;

  record_word_t: record
    word: 0..1;
    tag: tag_t;
    last_beat: beat_t;
  end;

  bank_slot_t: record
    tag: tag_t;
    written: written_t;
  end;

  data_beat_t: record
    tag: tag_t;
    index: beat_t;
    last: boolean;
  end;

var
  -- ob_aligner accept
  ready: boolean;
  open_beats: beat_t;
  open_partial: boolean;
  open_chunks: 0..3;
  idle: 0..IDLE_MIN;
  close_tag: tag_t;
  record_valid: boolean;
  record_tag: tag_t;
  record_last_beat: beat_t;

  -- ob_aligner rotate and merge
  rotated_chunk: boolean;
  rotated_write: boolean;
  rotated_last: boolean;
  rotated_two: boolean;
  rotated_timeout: boolean;
  rotated_close_only: boolean;
  flush: boolean;
  merge_count: merge_count_t;
  merge: array [merge_index_t] of merge_entry_t;

  -- pack_queue
  staged: boolean;
  staged_last: boolean;
  staged_close_only: boolean;
  write_tag: tag_t;
  write_beat: beat_t;
  held: held_t;
  payload_done: boolean;
  free_slot: slot_t;
  bank: array [slot_t] of bank_slot_t;
  read_valid: boolean;
  read_data: data_beat_t;

  -- ob_boundary
  second_word: boolean;
  store: array [slot_t] of record_entry_t;
  record_data_valid: boolean;
  record_data: record_word_t;

  -- sw_tx record fetch
  waiting: held_t;
  next_valid: boolean;
  next_tag_word0: tag_t;
  next_last_beat: beat_t;
  next_tag_word1: tag_t;
  fetch_slot: slot_t;
  fetch_word: 0..1;
  fetch_flight: boolean;
  record_request: boolean;
  record_address_slot: slot_t;
  record_address_word: 0..1;

  -- sw_tx reads
  read_request: boolean;
  read_address_slot: slot_t;
  read_address_beat: beat_t;
  read_on: boolean;
  read_slot: slot_t;
  read_beat: written_t;
  read_last_beat: beat_t;
  next_started: boolean;
  spare_count: 0..2;
  spare: array [0..1] of data_beat_t;

  -- sw_tx transmit
  credit_pulse: boolean;
  credits: credit_t;
  sending: boolean;
  send_last_beat: beat_t;
  load_beat: beat_t;
  tx_valid: boolean;
  tx_last: boolean;
  tx_kind: tx_kind_t;
  tx_tag_word0: tag_t;
  tx_tag_word1: tag_t;
  tx_beat: data_beat_t;
  slot_free: boolean;

  -- switch side
  sent_tag: tag_t;
  sent_index: beat_t;
  sent_open: boolean;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAG_MODULUS;
end;

function slot_of(t: tag_t): slot_t;
begin
  return t % SLOTS;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function fill_open(): boolean;
begin
  return open_beats > 0 | open_partial;
end;

function quiet(): boolean;
begin
  return !fill_open() & !record_valid & !second_word &
         !rotated_chunk & !rotated_timeout & !flush & merge_count = 0 &
         !staged & held = 0 & !payload_done & waiting = 0 &
         !next_valid & !fetch_flight & !record_request & !record_data_valid &
         !read_request & !read_valid & !read_on & spare_count = 0 &
         !sending & !tx_valid & !slot_free;
end;

startstate
begin
  ready := false;
  open_beats := 0;
  open_partial := false;
  open_chunks := 0;
  idle := 0;
  close_tag := 0;
  record_valid := false;
  undefine record_tag;
  undefine record_last_beat;

  rotated_chunk := false;
  rotated_write := false;
  rotated_last := false;
  rotated_two := false;
  rotated_timeout := false;
  rotated_close_only := false;
  flush := false;
  merge_count := 0;
  undefine merge;

  staged := false;
  undefine staged_last;
  undefine staged_close_only;
  write_tag := 0;
  write_beat := 0;
  held := 0;
  payload_done := false;
  free_slot := 0;
  undefine bank;
  read_valid := false;
  undefine read_data;

  second_word := false;
  undefine store;
  for s: slot_t do
    store[s].live := false;
  end;
  record_data_valid := false;
  undefine record_data;

  waiting := 0;
  next_valid := false;
  undefine next_tag_word0;
  undefine next_last_beat;
  undefine next_tag_word1;
  fetch_slot := 0;
  fetch_word := 0;
  fetch_flight := false;
  record_request := false;
  undefine record_address_slot;
  undefine record_address_word;

  read_request := false;
  undefine read_address_slot;
  undefine read_address_beat;
  read_on := false;
  read_slot := 0;
  undefine read_beat;
  undefine read_last_beat;
  next_started := false;
  spare_count := 0;
  undefine spare;

  credit_pulse := false;
  credits := 0;
  sending := false;
  undefine send_last_beat;
  undefine load_beat;
  tx_valid := false;
  tx_last := false;
  undefine tx_kind;
  undefine tx_tag_word0;
  undefine tx_tag_word1;
  undefine tx_beat;
  slot_free := false;

  sent_tag := 0;
  undefine sent_index;
  sent_open := false;
end;

ruleset chunk: chunk_t; timeout: boolean; credit_in: boolean; tx_ready: boolean do
  rule "clk cycle"
    (chunk = NO_CHUNK | ready) &
    (chunk != SPILL & chunk != END_SPILL | open_partial) &
    (chunk != END_PART & chunk != END_FILL & chunk != END_SPILL | open_chunks = 3) &
    (chunk != END_SPILL | open_beats < BEATS_MAX-1) &
    (!timeout | (ready & chunk = NO_CHUNK & fill_open() & idle = IDLE_MIN)) &
    (!credit_in | credits + (credit_pulse ? 1 : 0) < CREDIT_MAX) &
    (!tx_ready | tx_valid)
  ==>
  var
    tx_load: boolean;
    header_ready: boolean;
    data_here: boolean;
    load_header: boolean;
    load_data: boolean;
    last_data: boolean;
    data_beat: data_beat_t;

    write_go: boolean;
    close_go: boolean;
    payload_closing: boolean;
    beat_pop: boolean;
    head: merge_entry_t;

    write_valid: boolean;
    write_last: boolean;
    write_close_only: boolean;
    take: boolean;
    completes: boolean;
    fourth_end: boolean;
    size_close: boolean;
    close: boolean;
    two_beats: boolean;
    closing_last_beat: beat_t;
    count_after: 0..MERGE_ENTRIES+1;
    pending_after: boolean;
    room_after: boolean;
    slot_room: boolean;

    store_write: boolean;
    fetch_capture: boolean;
    fetch_done: boolean;
    next_valid_after: boolean;

    start: boolean;
    in_use: 0..4;
    request: boolean;
    beat: written_t;
    ending: boolean;
    keep: boolean;
    spare_take: boolean;
    new_read_on: boolean;
    new_read_slot: slot_t;
    new_read_beat: written_t;
    new_read_last_beat: beat_t;
    new_read_valid: boolean;
    new_read_data: data_beat_t;
    new_record_data_valid: boolean;
    new_record_data: record_word_t;
    record_request_after: boolean;
    captured: record_word_t;
    s: slot_t;
  begin
    -- transmit side
    tx_load := !tx_valid | tx_ready;
    header_ready := !sending & next_valid & next_started & credits > 0;
    data_here := sending & (spare_count > 0 | read_valid);
    load_header := tx_load & header_ready;
    load_data := tx_load & data_here;
    last_data := load_data & load_beat = send_last_beat;
    undefine data_beat;
    if data_here then
      if spare_count > 0 then
        data_beat := spare[0];
      else
        data_beat := read_data;
      end;
    end;

    -- switch takes the beat on the pins
    if tx_valid & tx_ready then
      if tx_kind = HEADER then
        if sent_open then
          error "header sent inside a payload";
        end;
        if tx_tag_word0 != sent_tag | tx_tag_word1 != sent_tag then
          error "payload sent with another payload's record";
        end;
        sent_open := true;
        sent_index := 0;
      else
        if !sent_open | tx_beat.tag != sent_tag | tx_beat.index != sent_index then
          error "data beat lost, repeated or from another payload";
        end;
        if tx_last != tx_beat.last then
          error "last beat flag disagrees with the beats written";
        end;
        if tx_last then
          sent_open := false;
          undefine sent_index;
          sent_tag := next_tag(sent_tag);
        else
          sent_index := sent_index + 1;
        end;
      end;
    end;

    -- pack_queue, reads first
    write_go := staged & !staged_close_only & held < SLOTS & !read_request;
    close_go := staged & staged_close_only;
    payload_closing := (write_go | close_go) & staged_last;
    beat_pop := merge_count > 0 & (!staged | write_go | close_go);
    if close_go & held = SLOTS then
      error "payload closed with every slot held";
    end;

    -- merge stage
    write_valid := (rotated_chunk & rotated_write) | rotated_timeout | flush;
    write_last := (rotated_chunk & rotated_last) | rotated_timeout | flush;
    write_close_only := rotated_timeout & rotated_close_only;
    if flush & rotated_chunk then
      error "chunk merged in a flush cycle";
    end;

    -- accept
    take := chunk != NO_CHUNK;
    completes := chunk = FILL | chunk = SPILL | chunk = END_FILL | chunk = END_SPILL;
    fourth_end := chunk = END_PART | chunk = END_FILL | chunk = END_SPILL;
    size_close := completes & open_beats = BEATS_MAX-1;
    close := size_close | fourth_end;
    two_beats := chunk = END_SPILL;

    -- room for the beats an accepted chunk can still write
    count_after := merge_count + (write_valid ? 1 : 0) - (beat_pop ? 1 : 0);
    if count_after > MERGE_ENTRIES then
      error "merge buffer overflow";
    end;
    pending_after := (take & (completes | close)) | timeout | (rotated_chunk & rotated_two);
    room_after := count_after + (pending_after ? 1 : 0) + 2 <= MERGE_ENTRIES;
    slot_room := !HELD_RULE | held < HELD_LIMIT;

    -- record of the payload that closes now
    undefine closing_last_beat;
    if timeout then
      closing_last_beat := open_partial ? open_beats : open_beats - 1;
    elsif take & close then
      if size_close then
        closing_last_beat := BEATS_MAX-1;
      elsif two_beats then
        closing_last_beat := open_beats + 1;
      else
        closing_last_beat := open_beats;
      end;
    end;

    -- ob_boundary, writes first
    store_write := record_valid | second_word;
    if record_valid & second_word then
      error "record closed while the previous one is written";
    end;
    if record_valid then
      s := slot_of(record_tag);
      if store[s].live then
        error "record written over one that sw_tx has not fetched";
      end;
      store[s].live := true;
      store[s].tag_word0 := record_tag;
      store[s].last_beat := record_last_beat;
      undefine store[s].tag_word1;
    end;
    if second_word then
      store[slot_of(record_tag)].tag_word1 := record_tag;
    end;
    new_record_data_valid := record_request & !store_write;
    undefine new_record_data;
    if new_record_data_valid then
      s := record_address_slot;
      if !store[s].live then
        error "record fetched from a slot with no record";
      end;
      new_record_data.word := record_address_word;
      if record_address_word = 0 then
        new_record_data.tag := store[s].tag_word0;
        new_record_data.last_beat := store[s].last_beat;
      else
        if isundefined(store[s].tag_word1) then
          error "record word 1 fetched before it is written";
        end;
        new_record_data.tag := store[s].tag_word1;
        undefine store[s];
        store[s].live := false;
      end;
    end;

    -- record fetch, one word every other cycle
    fetch_capture := fetch_flight & record_data_valid;
    fetch_done := fetch_capture & fetch_word = 1;
    next_valid_after := (next_valid & !load_header) | fetch_done;
    undefine captured;
    if fetch_capture then
      if record_data.word != fetch_word then
        error "record word fetched out of turn";
      end;
      captured := record_data;
    end;

    -- read plan for this cycle's load
    start := !read_on & next_valid & !next_started;
    in_use := spare_count + (read_valid ? 1 : 0) + (read_request ? 1 : 0) - (load_data ? 1 : 0);
    request := in_use < 2 & (read_on | start);
    beat := read_on ? read_beat : 0;
    if read_on then
      ending := read_beat = read_last_beat;
    elsif start then
      ending := next_last_beat = 0;
    else
      ending := false;
    end;
    new_read_on := read_on;
    new_read_slot := read_slot;
    if read_on then
      new_read_beat := read_beat;
      new_read_last_beat := read_last_beat;
    else
      undefine new_read_beat;
      undefine new_read_last_beat;
    end;
    if request then
      new_read_on := !ending;
      if ending then
        new_read_slot := next_slot(read_slot);
      end;
      if !ending then
        new_read_beat := beat + 1;
        if !read_on then
          new_read_last_beat := next_last_beat;
        end;
      else
        undefine new_read_beat;
        undefine new_read_last_beat;
      end;
    end;
    keep := read_valid & !(load_data & spare_count = 0);
    spare_take := load_data & spare_count > 0;

    -- bank read issued last cycle
    new_read_valid := read_request;
    undefine new_read_data;
    if read_request then
      s := read_address_slot;
      if isundefined(bank[s].written) then
        error "bank read of a free slot";
      end;
      if read_address_beat >= bank[s].written then
        error "bank read of a beat never written";
      end;
      new_read_data.tag := bank[s].tag;
      new_read_data.index := read_address_beat;
      new_read_data.last := read_address_beat = bank[s].written - 1;
    end;

    -- bank write
    if write_go then
      s := slot_of(write_tag);
      if write_beat = 0 then
        if !isundefined(bank[s].written) then
          error "beat written into a held slot";
        end;
        bank[s].tag := write_tag;
        bank[s].written := 1;
      else
        if isundefined(bank[s].written) then
          error "beat written into a free slot";
        end;
        if bank[s].tag != write_tag then
          error "beat written into a held slot";
        end;
        bank[s].written := bank[s].written + 1;
      end;
    end;
    if close_go then
      if isundefined(bank[slot_of(write_tag)].written) then
        error "close marker for a payload with no beats";
      end;
    end;

    -- slot freed after its last beat left
    if slot_free then
      if held = 0 then
        error "slot freed with no payload held";
      end;
      undefine bank[free_slot];
      free_slot := next_slot(free_slot);
    end;

    -- spare registers
    if spare_take then
      spare[0] := spare[1];
      undefine spare[1];
      spare_count := spare_count - 1;
    end;
    if keep then
      if spare_count = 2 then
        error "spare register overflow";
      end;
      spare[spare_count] := read_data;
      spare_count := spare_count + 1;
    end;

    -- record fetch registers
    record_request_after := !record_request & !next_valid_after &
                            waiting - (fetch_done ? 1 : 0) != 0;
    waiting := waiting + (payload_done ? 1 : 0) - (fetch_done ? 1 : 0);
    next_valid := next_valid_after;
    if record_request_after then
      record_address_slot := fetch_done ? next_slot(fetch_slot) : fetch_slot;
      record_address_word := fetch_capture ? 1 - fetch_word : fetch_word;
    else
      undefine record_address_slot;
      undefine record_address_word;
    end;
    if fetch_capture then
      fetch_word := 1 - fetch_word;
    end;
    if fetch_done then
      fetch_slot := next_slot(fetch_slot);
    end;
    fetch_flight := record_request;
    record_request := record_request_after;
    record_data_valid := new_record_data_valid;
    record_data := new_record_data;

    -- queue registers
    if payload_closing then
      write_tag := next_tag(write_tag);
      write_beat := 0;
    elsif write_go then
      if write_beat = BEATS_MAX-1 then
        error "payload runs past its slot";
      end;
      write_beat := write_beat + 1;
    end;
    if beat_pop then
      staged := true;
      staged_last := merge[0].last;
      staged_close_only := merge[0].close_only;
    elsif write_go | close_go then
      staged := false;
      undefine staged_last;
      undefine staged_close_only;
    end;
    held := held + (payload_closing ? 1 : 0) - (slot_free ? 1 : 0);
    payload_done := payload_closing;
    read_valid := new_read_valid;
    read_data := new_read_data;

    -- merge buffer, oldest entry first
    if beat_pop then
      for i: merge_index_t do
        if i < MERGE_ENTRIES-1 then
          merge[i] := merge[i+1];
        end;
      end;
      undefine merge[MERGE_ENTRIES-1];
      merge_count := merge_count - 1;
    end;
    if write_valid then
      merge[merge_count].last := write_last;
      merge[merge_count].close_only := write_close_only;
      merge_count := merge_count + 1;
    end;

    -- rotate stage
    flush := rotated_chunk & rotated_two;
    rotated_chunk := take;
    rotated_write := take & (completes | close);
    rotated_last := take & close & !two_beats;
    rotated_two := take & two_beats;
    rotated_timeout := timeout;
    rotated_close_only := timeout & !open_partial;

    -- closed records
    second_word := record_valid;
    if (take & close) | timeout then
      record_valid := true;
      record_tag := close_tag;
      record_last_beat := closing_last_beat;
      close_tag := next_tag(close_tag);
    else
      record_valid := false;
      if !second_word then
        undefine record_tag;
        undefine record_last_beat;
      end;
    end;

    -- open payload and idle timer
    if take then
      idle := 0;
      if close then
        open_beats := 0;
        open_partial := chunk = SPILL;
        open_chunks := chunk = SPILL ? 1 : 0;
      else
        if completes then
          open_beats := open_beats + 1;
        end;
        open_partial := chunk != FILL;
        if open_chunks < 3 then
          open_chunks := open_chunks + 1;
        end;
      end;
    elsif timeout then
      idle := 0;
      open_beats := 0;
      open_partial := false;
      open_chunks := 0;
    elsif fill_open() & idle < IDLE_MIN then
      idle := idle + 1;
    end;

    ready := room_after & !(take & two_beats) & slot_room;

    -- transmit registers
    if tx_load then
      tx_valid := header_ready | data_here;
      tx_last := data_here & last_data;
      if header_ready then
        tx_kind := HEADER;
        tx_tag_word0 := next_tag_word0;
        tx_tag_word1 := next_tag_word1;
        undefine tx_beat;
      elsif data_here then
        tx_kind := DATA;
        undefine tx_tag_word0;
        undefine tx_tag_word1;
        tx_beat := data_beat;
      else
        undefine tx_kind;
        undefine tx_tag_word0;
        undefine tx_tag_word1;
        undefine tx_beat;
      end;
    end;

    -- payload being sent
    if load_header then
      sending := true;
      send_last_beat := next_last_beat;
      load_beat := 0;
    elsif last_data then
      sending := false;
      undefine send_last_beat;
      undefine load_beat;
    elsif load_data then
      load_beat := load_beat + 1;
    end;

    -- record register
    if fetch_capture then
      if captured.word = 1 then
        next_tag_word1 := captured.tag;
      else
        next_tag_word0 := captured.tag;
        next_last_beat := captured.last_beat;
      end;
    end;
    if !next_valid & fetch_word = 0 then
      undefine next_tag_word0;
      undefine next_last_beat;
      undefine next_tag_word1;
    end;

    -- read registers
    read_request := request;
    if request then
      read_address_slot := read_slot;
      read_address_beat := beat;
    else
      undefine read_address_slot;
      undefine read_address_beat;
    end;
    read_on := new_read_on;
    read_slot := new_read_slot;
    if new_read_on then
      read_beat := new_read_beat;
      read_last_beat := new_read_last_beat;
    else
      undefine read_beat;
      undefine read_last_beat;
    end;
    next_started := !load_header & (next_started | (request & start));

    -- credits and slot free
    slot_free := tx_valid & tx_last & tx_ready;
    credits := credits + (credit_pulse ? 1 : 0) - (load_header ? 1 : 0);
    credit_pulse := credit_in;
  end;
end;

liveness "every closed payload reaches the switch"
  quiet();

invariant "closed payloads not freed stay below the slots"
  !HELD_RULE |
  (close_tag + TAG_MODULUS - sent_tag) % TAG_MODULUS + (slot_free ? 1 : 0) < SLOTS;

cover "payloads on their way land past the limit"
  !HELD_RULE | held > HELD_LIMIT;

cover "aligner waits for a slot with a timeout due"
  HELD_RULE & !ready & held >= HELD_LIMIT & fill_open() & idle = IDLE_MIN;
