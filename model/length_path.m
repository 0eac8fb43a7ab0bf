-- Enns-CLU fragment length path: one link's writer, head cursor and buffer ports cycle by cycle, with the reader
-- and the top as message steps

const
  SEQ_COUNT: 8;          -- sequence numbers, 256 in the design
  MAX_PENDING: 2;        -- 64 in the design
  FLAG_ENTRIES: 2;       -- error flags in the done unit, by seq mod FLAG_ENTRIES, 64 in the design
  BUFFER_WORDS: 6;       -- 256 in the design
  TRAILER_RESERVE: 2;    -- 64 in the design
  MAX_CLUSTERS: 2;       -- clusters offered to a fragment
  QUEUE: 1;              -- reader's length queue a link, 4 in the design
  GO_DEPTH: 2;           -- evt_go commands waiting at the reader, 8 in the design
  RESETS: true;          -- core reset in any state, with the buffer keeping stale words

  -- planted faults, false in the design
  CURSOR_READ_UNREGISTERED: false;

type
  seq_t: 0..SEQ_COUNT-1;
  pointer_t: 0..2*BUFFER_WORDS-1;
  address_t: 0..BUFFER_WORDS-1;
  index_t: 0..MAX_CLUSTERS-1;
  length_t: 0..MAX_CLUSTERS;
  run_t: 0..MAX_PENDING-1;
  group_t: 0..MAX_PENDING;
  pending_t: 0..MAX_PENDING;

  -- W_HEAD is a length word's place, kept from a fragment's first cluster to its close, and W_SLOT a trailer's
  -- place, kept from the close to the trailer's write.
  kind_t: enum { W_FREE, W_STALE, W_HEAD, W_SLOT, W_CLUSTER, W_LENGTH, W_TRAILER };

  word_t: record
    kind: kind_t;
    event: seq_t;
    index: index_t;      -- cluster
    length: length_t;    -- length word
    run: run_t;          -- length word, and a trailer that heads its close
    first: boolean;      -- trailer that heads its close
    read: boolean;
  end;

  write_t: record
    valid: boolean;
    address: address_t;
    word: word_t;
    cursor: boolean;     -- an owed trailer from the cursor
  end;

  stage_t: record
    valid: boolean;
    word: word_t;
  end;

  length_entry_t: record
    valid: boolean;
    event: seq_t;
    length: length_t;
  end;

  lane_read_t: record
    valid: boolean;
    address: address_t;
    event: seq_t;
    index: index_t;
  end;

  item_t: 0..2;          -- nothing, cluster, close

var
  buffer: array [address_t] of word_t;

  -- triggers and the events' exit at the top
  trigger_count: seq_t;
  pending: pending_t;
  oldest: seq_t;

  -- writer
  write_pointer: pointer_t;
  release_seen: pointer_t;
  released_seen: seq_t;
  close_seq: seq_t;
  latest: word_t;        -- first word of the latest close, kept in a register
  latest_first: seq_t;   -- first event of the latest close
  fragment_length: length_t;
  fragment_offered: length_t;
  fragment_dropped: boolean;
  head: address_t;
  port_a: write_t;

  -- cursor
  cursor_seq: seq_t;
  cursor_pointer: pointer_t;
  read_request: boolean;
  read_stage: array [1..2] of stage_t;
  group_active: boolean;
  group_left: group_t;
  trailer_address: pointer_t;
  event_length: length_t;
  trailer_done: boolean;
  trailer_applied: boolean;
  length_done: boolean;
  length_register: length_entry_t;

  -- done unit: error flags written at the close, events reported once the cursor has passed them
  flags: array [0..FLAG_ENTRIES-1] of boolean;
  flag_event: array [0..FLAG_ENTRIES-1] of seq_t;
  written: seq_t;

  -- reader
  queue: array [0..QUEUE-1] of length_entry_t;
  queued: 0..QUEUE;
  go_next: seq_t;
  go_waiting: 0..GO_DEPTH;
  walk_event: seq_t;
  read_pointer: pointer_t;
  lane_active: boolean;
  lane_event: seq_t;
  lane_pointer: pointer_t;
  lane_left: length_t;
  lane_index: length_t;
  release_end: pointer_t;
  release_waiting: boolean;
  lane_read: lane_read_t;

  -- what each event should give
  expected_length: array [seq_t] of length_t;
  expected_error: array [seq_t] of boolean;

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_COUNT;
end;

function add_seq(s: seq_t; n: group_t): seq_t;
begin
  return (s + n) % SEQ_COUNT;
end;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_COUNT - first) % SEQ_COUNT;
end;

function add_pointer(p: pointer_t; n: 0..BUFFER_WORDS): pointer_t;
begin
  return (p + n) % (2 * BUFFER_WORDS);
end;

function at(p: pointer_t): address_t;
begin
  return p % BUFFER_WORDS;
end;

function used_words(): 0..2*BUFFER_WORDS-1;
begin
  return (write_pointer + 2 * BUFFER_WORDS - release_seen) % (2 * BUFFER_WORDS);
end;

function word_free(a: address_t): boolean;
begin
  return buffer[a].kind = W_FREE | buffer[a].kind = W_STALE;
end;

procedure clear_word(a: address_t; k: kind_t);
begin
  undefine buffer[a];
  buffer[a].kind := k;
end;

procedure clear_length_entry(var e: length_entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- The done unit's range write: one error flag for each event of the close, in the close's cycle.
procedure record_flags(first: seq_t; n: group_t; flagged: boolean);
var s: seq_t;
    entry: 0..FLAG_ENTRIES-1;
begin
  for i: 0..MAX_PENDING-1 do
    if i < n then
      s := add_seq(first, i);
      entry := s % FLAG_ENTRIES;
      if flag_event[entry] != s then
        assert distance(flag_event[entry], go_next) >= 1 & distance(flag_event[entry], go_next) <= FLAG_ENTRIES
          "error flag overwritten before its event was reported";
      endif;
      flags[entry] := flagged;
      flag_event[entry] := s;
    endif;
  endfor;
end;

procedure reset_state();
begin
  for a: address_t do
    clear_word(a, W_STALE);
  endfor;
  undefine expected_length;
  undefine expected_error;
  trigger_count := 0;
  pending := 0;
  oldest := 0;

  write_pointer := 0;
  release_seen := 0;
  released_seen := 0;
  close_seq := 0;
  undefine latest;
  latest_first := 0;
  fragment_length := 0;
  fragment_offered := 0;
  fragment_dropped := false;
  undefine head;
  undefine port_a;
  port_a.valid := false;

  cursor_seq := 0;
  cursor_pointer := 0;
  read_request := false;
  clear_stage(read_stage[1]);
  clear_stage(read_stage[2]);
  group_active := false;
  group_left := 0;
  undefine trailer_address;
  undefine event_length;
  trailer_done := false;
  trailer_applied := false;
  length_done := false;
  clear_length_entry(length_register);

  for i: 0..FLAG_ENTRIES-1 do
    flags[i] := false;
    flag_event[i] := (i + SEQ_COUNT - FLAG_ENTRIES) % SEQ_COUNT;
  endfor;
  written := 0;

  for i: 0..QUEUE-1 do
    clear_length_entry(queue[i]);
  endfor;
  queued := 0;
  go_next := 0;
  go_waiting := 0;
  walk_event := 0;
  read_pointer := 0;
  lane_active := false;
  undefine lane_event;
  undefine lane_pointer;
  lane_left := 0;
  lane_index := 0;
  undefine release_end;
  release_waiting := false;
  undefine lane_read;
  lane_read.valid := false;
end;

-- one clock edge of the link: the two ports act on what their registers hold, then every register takes its next
-- value from the state before the edge

-- The design takes a close one behind from its register, and reads the buffer only for an older one. The model
-- may also read the buffer for a close one behind (from_register false), so that the buffer read is checked at these
-- sizes too, where the cursor never falls two closes behind.
ruleset item: item_t; n: 1..MAX_PENDING; flagged: boolean; from_register: boolean do
  rule "clock"
    (item != 2 -> (n = 1 & !flagged)) &
    (item = 1 -> (distance(close_seq, trigger_count) >= 1 & fragment_offered < MAX_CLUSTERS)) &
    (item = 2 -> distance(close_seq, trigger_count) >= n)
  ==>
  var a: address_t;
      cursor_read: boolean;
      cursor_read_now: boolean;
      port_a_free: boolean;
      next_write: write_t;
      next_request: boolean;
      next_stage: stage_t;
      applied: boolean;
      w: word_t;
      first_cluster: boolean;
      room: boolean;
      closed_before: seq_t;
      latest_before: seq_t;
      latest_word: word_t;
  begin
    closed_before := close_seq;
    latest_before := latest_first;
    latest_word := latest;

    -- read port B: a lane's request has the port, the cursor's waits
    cursor_read := false;
    cursor_read_now := false;
    clear_stage(next_stage);
    if !lane_read.valid & !read_request & CURSOR_READ_UNREGISTERED & !group_active & !read_stage[1].valid &
       !read_stage[2].valid & cursor_seq != closed_before then
      cursor_read_now := true;
    endif;
    if lane_read.valid then
      a := lane_read.address;
      if port_a.valid then
        assert port_a.address != a "lane reads the word being written at the same edge";
      endif;
      assert buffer[a].kind = W_CLUSTER & buffer[a].event = lane_read.event & buffer[a].index = lane_read.index
        "lane finds another word than the cluster its length says";
      assert !buffer[a].read "cluster read twice";
      buffer[a].read := true;
      undefine lane_read;
      lane_read.valid := false;
    elsif read_request | cursor_read_now then
      a := at(cursor_pointer);
      if port_a.valid then
        assert port_a.address != a "cursor reads the word being written at the same edge";
      endif;
      assert buffer[a].kind = W_LENGTH | (buffer[a].kind = W_TRAILER & buffer[a].first)
        "cursor finds no close at the head of the next group";
      assert buffer[a].event = cursor_seq "cursor finds another event's head word";
      assert !buffer[a].read "head word read twice";
      buffer[a].read := true;
      next_stage.valid := true;
      next_stage.word := buffer[a];
      cursor_read := true;
    endif;

    -- write port A, from the write register loaded at the last edge
    applied := false;
    if port_a.valid then
      a := port_a.address;
      w := port_a.word;
      switch w.kind
      case W_CLUSTER:
        assert word_free(a) "cluster written over a word still owned";
      case W_LENGTH:
        assert buffer[a].kind = W_HEAD & buffer[a].event = w.event "length word written outside its place";
      case W_TRAILER:
        assert buffer[a].kind = W_SLOT & buffer[a].event = w.event "trailer written outside its place";
      else
        error "unknown word written";
      endswitch;
      buffer[a] := w;
      applied := port_a.cursor;
    endif;

    -- writer: the merge's item for this cycle
    undefine next_write;
    next_write.valid := false;
    port_a_free := true;
    if item = 1 then
      -- A cluster is written only if the words left free after it cover the reserve less the events closed and
      -- not yet released, as the writer last saw the release. A fragment's first cluster also takes the length
      -- word's place.
      first_cluster := fragment_length = 0;
      if first_cluster then
        room := used_words() + 2 + TRAILER_RESERVE <= BUFFER_WORDS + distance(released_seen, close_seq);
      else
        room := used_words() + 1 + TRAILER_RESERVE <= BUFFER_WORDS + distance(released_seen, close_seq);
      endif;
      if room then
        if first_cluster then
          a := at(write_pointer);
          assert word_free(a) "length word's place taken from a word still owned";
          clear_word(a, W_HEAD);
          buffer[a].event := close_seq;
          head := a;
          write_pointer := add_pointer(write_pointer, 1);
        endif;
        next_write.valid := true;
        next_write.address := at(write_pointer);
        next_write.cursor := false;
        undefine next_write.word;
        next_write.word.kind := W_CLUSTER;
        next_write.word.event := close_seq;
        next_write.word.index := fragment_length;
        next_write.word.read := false;
        write_pointer := add_pointer(write_pointer, 1);
        fragment_length := fragment_length + 1;
        port_a_free := false;
      else
        fragment_dropped := true;
      endif;
      fragment_offered := fragment_offered + 1;
    elsif item = 2 then
      -- a close writes its first word in its own cycle and keeps a place for each of its n trailers
      for i: 0..MAX_PENDING-1 do
        if i < n then
          a := at(add_pointer(write_pointer, i));
          assert word_free(a) "trailer place taken from a word still owned";
          clear_word(a, W_SLOT);
          buffer[a].event := add_seq(close_seq, i);
          expected_length[add_seq(close_seq, i)] := 0;
          expected_error[add_seq(close_seq, i)] := n > 1 | flagged | fragment_dropped;
        endif;
      endfor;
      expected_length[close_seq] := fragment_length;
      record_flags(close_seq, n, n > 1 | flagged | fragment_dropped);
      next_write.valid := true;
      next_write.cursor := false;
      undefine next_write.word;
      next_write.word.event := close_seq;
      next_write.word.run := n - 1;
      next_write.word.read := false;
      if fragment_length > 0 then
        next_write.address := head;
        next_write.word.kind := W_LENGTH;
        next_write.word.length := fragment_length;
      else
        next_write.address := at(write_pointer);
        next_write.word.kind := W_TRAILER;
        next_write.word.first := true;
      endif;
      latest := next_write.word;
      latest_first := close_seq;
      write_pointer := add_pointer(write_pointer, n);
      close_seq := add_seq(close_seq, n);
      fragment_length := 0;
      fragment_offered := 0;
      fragment_dropped := false;
      undefine head;
      port_a_free := false;
    endif;

    -- cursor: owed trailers in cycles the writer leaves free, lengths into the register, then the done pulse
    next_request := read_request & !cursor_read;
    if group_active then
      if !trailer_done & port_a_free then
        next_write.valid := true;
        next_write.address := at(trailer_address);
        next_write.cursor := true;
        undefine next_write.word;
        next_write.word.kind := W_TRAILER;
        next_write.word.event := cursor_seq;
        next_write.word.first := false;
        next_write.word.read := false;
        trailer_done := true;
      elsif applied then
        trailer_applied := true;
      endif;
      if !length_done & !length_register.valid then
        length_register.valid := true;
        length_register.event := cursor_seq;
        length_register.length := event_length;
        length_done := true;
      endif;
      if trailer_done & trailer_applied & length_done then
        assert written = cursor_seq "done pulses out of order";
        written := next_seq(written);
        cursor_seq := next_seq(cursor_seq);
        group_left := group_left - 1;
        if group_left = 0 then
          group_active := false;
          undefine trailer_address;
          undefine event_length;
          trailer_done := false;
          trailer_applied := false;
          length_done := false;
        else
          trailer_address := add_pointer(trailer_address, 1);
          event_length := 0;
          trailer_done := false;
          trailer_applied := false;
          length_done := false;
        endif;
      endif;
    elsif read_stage[2].valid | (from_register & !CURSOR_READ_UNREGISTERED & !read_request & !read_stage[1].valid &
                                  cursor_seq != closed_before & cursor_seq = latest_before) then
      -- A close one behind is taken up from the register, and the word it stands for counts as read. The planted
      -- unregistered read stands for a cursor without the register.
      if read_stage[2].valid then
        w := read_stage[2].word;
      else
        w := latest_word;
        a := at(cursor_pointer);
        assert buffer[a].kind = w.kind & buffer[a].event = cursor_seq "latest close's word differs from the buffer's";
        assert !buffer[a].read "head word read twice";
        buffer[a].read := true;
      endif;
      group_active := true;
      group_left := w.run + 1;
      if w.kind = W_LENGTH then
        event_length := w.length;
        trailer_address := add_pointer(cursor_pointer, w.length + 1);
        trailer_done := false;
        trailer_applied := false;
        cursor_pointer := add_pointer(cursor_pointer, w.length + 1 + w.run + 1);
      else
        event_length := 0;
        trailer_address := cursor_pointer;
        trailer_done := true;
        trailer_applied := true;
        cursor_pointer := add_pointer(cursor_pointer, w.run + 1);
      endif;
      length_done := false;
    elsif !read_request & !cursor_read_now & !read_stage[1].valid & cursor_seq != closed_before then
      next_request := true;
    endif;

    -- the edge
    port_a := next_write;
    read_request := next_request;
    read_stage[2] := read_stage[1];
    read_stage[1] := next_stage;
  end;
endruleset;

-- triggers and the top

rule "trigger"
  pending < MAX_PENDING
==>
begin
  trigger_count := next_seq(trigger_count);
  pending := pending + 1;
end;

-- The top sends evt_go once the partition has reported the event. The report waits for the cursor, so the
-- event's length must already be in the link's register or on its way in the reader's queue.
rule "evt_go"
  distance(go_next, written) >= 1 & go_waiting < GO_DEPTH
==>
var found: boolean;
begin
  found := length_register.valid & length_register.event = go_next;
  for i: 0..QUEUE-1 do
    if i < queued & queue[i].event = go_next then
      found := true;
    endif;
  endfor;
  assert found "evt_go reaches the reader before the event's length";
  assert flags[go_next % FLAG_ENTRIES] = expected_error[go_next] & flag_event[go_next % FLAG_ENTRIES] = go_next
    "done message carries another event's error flag";
  go_next := next_seq(go_next);
  go_waiting := go_waiting + 1;
end;

-- the mover beside the link and its line to the reader's queue
rule "length moves east"
  length_register.valid & queued < QUEUE
==>
begin
  queue[queued] := length_register;
  queued := queued + 1;
  clear_length_entry(length_register);
end;

-- reader

rule "walker takes the next fragment"
  go_waiting > 0 & queued > 0 & !lane_active & !release_waiting
==>
var e: seq_t;
    l: length_t;
    a: address_t;
begin
  e := walk_event;
  assert queue[0].event = e "length queue out of event order";
  l := queue[0].length;
  assert l = expected_length[e] "length differs from the clusters written";
  for i: 0..QUEUE-1 do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    else
      clear_length_entry(queue[i]);
    endif;
  endfor;
  queued := queued - 1;
  go_waiting := go_waiting - 1;
  walk_event := next_seq(e);

  a := at(read_pointer);
  if l = 0 then
    assert buffer[a].kind = W_TRAILER & buffer[a].event = e "empty fragment's trailer not at its place";
    release_end := add_pointer(read_pointer, 1);
    release_waiting := true;
  else
    assert buffer[a].kind = W_LENGTH & buffer[a].event = e & buffer[a].length = l "length word not at its place";
    a := at(add_pointer(read_pointer, l + 1));
    assert buffer[a].kind = W_TRAILER & buffer[a].event = e "trailer not where the length says";
    lane_active := true;
    lane_event := e;
    lane_pointer := add_pointer(read_pointer, 1);
    lane_left := l;
    lane_index := 0;
    release_end := add_pointer(read_pointer, l + 2);
  endif;
end;

rule "lane requests a read"
  lane_active & lane_left > 0 & !lane_read.valid
==>
begin
  lane_read.valid := true;
  lane_read.address := at(lane_pointer);
  lane_read.event := lane_event;
  lane_read.index := lane_index;
  lane_pointer := add_pointer(lane_pointer, 1);
  lane_left := lane_left - 1;
  lane_index := lane_index + 1;
end;

-- The release takes the same stages as the reads, so it leaves after the fragment's last read.
rule "lane ends its fragment"
  lane_active & lane_left = 0 & !lane_read.valid
==>
begin
  lane_active := false;
  undefine lane_event;
  undefine lane_pointer;
  lane_index := 0;
  release_waiting := true;
end;

-- The writer's copy of the release lags by a few cycles in the design, while here a message step may wait any time.
-- A release therefore waits until the writer has seen the last one, so the counts never drift a wrap apart.
rule "release and event leaves"
  release_waiting & release_seen = read_pointer
==>
var a: address_t;
    p: pointer_t;
begin
  p := read_pointer;
  while p != release_end do
    a := at(p);
    assert buffer[a].kind = W_CLUSTER | buffer[a].kind = W_LENGTH | buffer[a].kind = W_TRAILER
      "release of a word that was never written";
    assert buffer[a].event = oldest "release of another event's word";
    assert buffer[a].kind != W_CLUSTER | buffer[a].read "cluster released unread";
    assert buffer[a].kind != W_LENGTH | buffer[a].read "length word released unread";
    clear_word(a, W_FREE);
    p := add_pointer(p, 1);
  endwhile;
  read_pointer := release_end;
  undefine release_end;
  release_waiting := false;

  -- the builder writes the event's trailer slot
  undefine expected_length[oldest];
  undefine expected_error[oldest];
  oldest := next_seq(oldest);
  pending := pending - 1;
end;

-- The release pointer crosses the strip and is copied into the writer's own register some cycles later.
rule "release reaches the writer"
  release_seen != read_pointer
==>
begin
  release_seen := read_pointer;
  released_seen := oldest;
end;

-- A core reset, and scan mode left with the reset that must follow it, clear every register. The buffer keeps
-- its words, which are stale from then on.
rule "core reset"
  RESETS
==>
begin
  reset_state();
end;

startstate
begin
  reset_state();
end;

invariant "pending events within the limit"
  pending <= MAX_PENDING;

-- The writer sees the release late, so the words it counts as used may be more than the reader still holds.
invariant "trailer places for every pending event not yet closed"
  (write_pointer + 2 * BUFFER_WORDS - read_pointer) % (2 * BUFFER_WORDS) + distance(close_seq, trigger_count)
    <= BUFFER_WORDS;

invariant "cursor behind the closes, reports behind the cursor"
  distance(cursor_seq, close_seq) <= distance(oldest, trigger_count) &
  distance(written, close_seq) <= distance(oldest, trigger_count) &
  distance(go_next, written) <= distance(oldest, trigger_count);

liveness "every pending event can leave"
  pending = 0 & close_seq = trigger_count;

-- cases the search must reach

cover "trigger burst: every pending event triggered, none closed"
  pending = MAX_PENDING & close_seq = oldest;

cover "reader stopped: every pending event closed and reported, sequence numbers wrapped"
  pending = MAX_PENDING & close_seq = trigger_count & written = trigger_count & go_waiting = 0 &
  trigger_count < oldest;

cover "skip of every pending event, taken up by the cursor"
  group_active & group_left = MAX_PENDING & event_length = 0 & trailer_done & !length_done;

cover "close of several events whose first has clusters"
  group_active & group_left = MAX_PENDING & event_length = MAX_CLUSTERS;

cover "owed trailer waits while a cluster takes the write port"
  group_active & !trailer_done & port_a.valid & !port_a.cursor & port_a.word.kind = W_CLUSTER;

cover "cursor's read waits while a lane holds the read port"
  read_request & lane_read.valid;

cover "close read from the buffer while a later close waits in the register"
  read_stage[2].valid & latest_first != cursor_seq;

cover "report of a full fragment while its length is still at the link"
  length_register.valid & length_register.length = MAX_CLUSTERS & distance(length_register.event, written) >= 1;

cover "report waits: the cursor holds the next length while the link's register is still full"
  group_active & !length_done & length_register.valid;

cover "full buffer: a cluster dropped"
  fragment_dropped & fragment_length > 0;

cover "traffic after a core reset over stale words"
  exists a: address_t do buffer[a].kind = W_STALE endexists &
  exists a: address_t do buffer[a].kind = W_CLUSTER endexists;
