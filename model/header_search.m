-- Enns-CLU header search, one port and its slots, cycle by cycle

const
  SEQ_COUNT: 8;          -- sequence numbers, 256 in the design
  MAX_PENDING: 2;        -- 64 in the design
  TABLE_SIZE: 2;         -- trigger table entries, indexed by seq mod TABLE_SIZE
  L0ID_COUNT: 2;         -- L0ID and BCID folded, 2048 in the design
  SLOTS: 3;              -- slots of the port, one for each of its links
  LINKS: 1;              -- the link in the first slot, the other two slots idle
  MAX_CLUSTERS: 2;       -- clusters a packet may carry

  HOLD_CYCLES: 5;        -- receiver word to action in the ID check
  WORD_ENTRIES: 3;       -- words the hold keeps
  POINTER_LAG: 3;        -- cycles by which the links' expiry pointer follows the port's
  TIMEOUT_WAIT: 2;       -- cycles an expired event may wait for its close

  -- design choices under test
  BASE_COUNTS_OWN_HEADER: true;
  TIMEOUT_CLOSES_RUN: true;
  TIMEOUT_WAITS_FOR_SEARCH: false;

type
  seq_t: 0..SEQ_COUNT-1;
  slot_t: 0..TABLE_SIZE-1;
  l0id_t: 0..L0ID_COUNT-1;
  link_t: 0..LINKS-1;
  pending_t: 0..MAX_PENDING;
  cluster_count_t: 0..MAX_CLUSTERS;
  stage_t: 1..HOLD_CYCLES;
  word_count_t: 0..WORD_ENTRIES;
  lag_t: 1..POINTER_LAG;

  -- receiver input of one cycle: nothing, a cluster, a packet end, or a header with its L0ID
  input_t: 0..L0ID_COUNT+2;

  code_t: enum { CODE_NONE, CODE_WORD, CODE_END };
  word_kind_t: enum { WORD_HEADER, WORD_CLUSTER };

  word_t: word_kind_t;

  table_entry_t: record
    valid: boolean;
    l0id: l0id_t;
    seq: seq_t;             -- bookkeeping only
  end;

  request_t: record
    valid: boolean;
    age: 0..2;
    l0id: l0id_t;
  end;

  result_t: record
    valid: boolean;
    found: boolean;
    index: slot_t;
    l0id: l0id_t;           -- bookkeeping for the reference check
    count: seq_t;           -- bookkeeping: the trigger count the search used
  end;

  link_state_t: record
    -- receiver
    in_packet: boolean;
    since_word: 0..1;
    since_end: 0..1;
    clusters: cluster_count_t;
    request: request_t;

    -- hold: the event codes of the last HOLD_CYCLES cycles and the words among them
    line: array [stage_t] of code_t;
    words: array [0..WORD_ENTRIES-1] of word_t;
    word_count: word_count_t;

    -- action stage
    head: seq_t;
    open: boolean;
    result: result_t;
    since_cluster: 0..2;

    -- cycles each event has waited since the link's pointer passed it
    waited: array [slot_t] of 0..TIMEOUT_WAIT;
  end;

  header_stage_t: record
    valid: boolean;
    link: link_t;
    l0id: l0id_t;
  end;

  hit_stage_t: record
    valid: boolean;
    link: link_t;
    l0id: l0id_t;
    hits: array [slot_t] of boolean;
    start: seq_t;
    pending: pending_t;
    count: seq_t;
  end;

  base_stage_t: record
    valid: boolean;
    link: link_t;
    found: boolean;
    index: slot_t;
    start: seq_t;
  end;

var
  -- trigger table and expiry pointer, then their copies
  table: array [slot_t] of table_entry_t;
  count: seq_t;
  oldest: seq_t;           -- oldest event not yet left at the top
  expired: seq_t;
  port_count: seq_t;
  port_expired: seq_t;
  lag: array [lag_t] of seq_t;

  -- search port
  phase: 0..SLOTS-1;
  header_stage: header_stage_t;
  hit_stage: hit_stage_t;
  base_stage: base_stage_t;
  base: array [link_t] of seq_t;

  link: array [link_t] of link_state_t;

-- sequence arithmetic

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_COUNT;
end;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_COUNT - first) % SEQ_COUNT;
end;

function add_seq(s: seq_t; n: seq_t): seq_t;
begin
  return (s + n) % SEQ_COUNT;
end;

-- b lies between the port's expiry pointer and its trigger count
function in_range(b: seq_t): boolean;
begin
  return distance(port_expired, b) <= distance(port_expired, port_count);
end;

function top_pending(s: seq_t): boolean;
begin
  return distance(oldest, s) < distance(oldest, count);
end;

-- events before the top's pointer have reached their timeout
function aged(s: seq_t): boolean;
begin
  return distance(s, expired) >= 1 & distance(s, expired) <= distance(s, count);
end;

function owed(l: link_t): seq_t;
var d: seq_t;
begin
  d := distance(link[l].head, lag[POINTER_LAG]);
  if d <= MAX_PENDING then
    return d;
  else
    return 0;
  endif;
end;

function search_outstanding(l: link_t): boolean;
begin
  return link[l].request.valid | link[l].result.valid |
         (header_stage.valid & header_stage.link = l) |
         (hit_stage.valid & hit_stage.link = l);
end;

-- close the link's head; every close is in sequence order by construction
procedure close_head(l: link_t);
var s: seq_t;
begin
  s := link[l].head;
  assert top_pending(s) "link closed an event that is not pending";
  undefine link[l].waited[s % TABLE_SIZE];
  link[l].head := next_seq(s);
end;

-- The rule-2 reference, with the slack the interface allows: an event that has reached its timeout may be passed
-- over by a header with its L0ID.
procedure act_on_header(l: link_t);
var r: result_t;
    m: seq_t;
    skip: seq_t;
    s: seq_t;
begin
  r := link[l].result;
  assert r.valid "header due at the action stage before its search result";
  assert !link[l].open "header while a fragment is open";
  if r.found then
    skip := (r.index + TABLE_SIZE - link[l].head % TABLE_SIZE) % TABLE_SIZE;
    m := add_seq(link[l].head, skip);
    assert top_pending(m) & distance(link[l].head, m) < distance(link[l].head, count)
      "header matched an event that is no longer pending";
    assert table[m % TABLE_SIZE].valid & table[m % TABLE_SIZE].seq = m & table[m % TABLE_SIZE].l0id = r.l0id
      "header matched an event with another L0ID (stale search result)";
    for d: 0..MAX_PENDING-1 do
      if d < skip then
        s := add_seq(link[l].head, d);
        assert table[s % TABLE_SIZE].l0id != r.l0id | aged(s) "header skipped a live event with its own L0ID";
      endif;
    endfor;
    while link[l].head != m do
      close_head(l);
    endwhile;
    link[l].open := true;
  else
    for d: 0..MAX_PENDING-1 do
      if d < distance(link[l].head, r.count) & distance(link[l].head, r.count) <= MAX_PENDING then
        s := add_seq(link[l].head, d);
        assert table[s % TABLE_SIZE].l0id != r.l0id | aged(s) "header discarded although a live event matches";
      endif;
    endfor;
  endif;
  undefine link[l].result;
  link[l].result.valid := false;
end;

-- The design works on distances and on entry numbers only, so a state and its copy turned by whole tables are the
-- same. Every state is kept with the oldest pending event in the first table.
function turn(s: seq_t; amount: seq_t): seq_t;
begin
  return (s + SEQ_COUNT - amount) % SEQ_COUNT;
end;

procedure normalize();
var amount: seq_t;
begin
  amount := oldest - oldest % TABLE_SIZE;
  if amount != 0 then
    count := turn(count, amount);
    oldest := turn(oldest, amount);
    expired := turn(expired, amount);
    port_count := turn(port_count, amount);
    port_expired := turn(port_expired, amount);
    for i: lag_t do
      lag[i] := turn(lag[i], amount);
    endfor;
    for s: slot_t do
      if table[s].valid then
        table[s].seq := turn(table[s].seq, amount);
      endif;
    endfor;
    if hit_stage.valid then
      hit_stage.start := turn(hit_stage.start, amount);
      hit_stage.count := turn(hit_stage.count, amount);
    endif;
    if base_stage.valid then
      base_stage.start := turn(base_stage.start, amount);
    endif;
    for l: link_t do
      base[l] := turn(base[l], amount);
      link[l].head := turn(link[l].head, amount);
      if link[l].result.valid then
        link[l].result.count := turn(link[l].result.count, amount);
      endif;
    endfor;
  endif;
end;

-- The receiver's event of this cycle from the rule's choice: nothing, or the first or second event the receiver
-- may deliver now (a cluster or the packet end inside a packet, a header of either L0ID between packets).
function receiver_event(l: link_t; choice: 0..2): input_t;
begin
  if choice = 0 then
    return 0;
  elsif link[l].in_packet then
    if choice = 1 then
      if link[l].since_word = 1 & link[l].clusters < MAX_CLUSTERS then
        return 1;
      else
        return 0;
      endif;
    else
      return 2;
    endif;
  elsif link[l].since_end = 1 & link[l].since_word = 1 then
    return choice + 2;
  else
    return 0;
  endif;
end;

-- one clock cycle

-- Each cycle the top either takes a trigger of either L0ID or moves its expiry pointer, or does neither.
ruleset choice: 0..2; top: 0..L0ID_COUNT+1 do
  rule "clock"
    true
  ==>
  var input: input_t;
      code: code_t;
      w: word_t;
      n: word_count_t;
      d: seq_t;
      free: boolean;
      leave: boolean;
      new_base: seq_t;
      base_link: link_t;
      base_write: boolean;
      start: seq_t;
      found: boolean;
      index: slot_t;
      k: seq_t;
  begin
    -- action stage of every link, on the event received HOLD_CYCLES ago
    for l: link_t do
      code := link[l].line[HOLD_CYCLES];
      free := false;
      if code = CODE_WORD then
        n := link[l].word_count;
        assert n > 0 "word lost in the hold";
        w := link[l].words[0];
        for i: 0..WORD_ENTRIES-1 do
          if i + 1 < n then
            link[l].words[i] := link[l].words[i+1];
          else
            undefine link[l].words[i];
          endif;
        endfor;
        link[l].word_count := n - 1;
        if w = WORD_HEADER then
          act_on_header(l);
        elsif link[l].open then
          assert link[l].since_cluster = 2 "clusters leave faster than one every 2 cycles";
          link[l].since_cluster := 0;
        endif;
      elsif code = CODE_END then
        if link[l].open then
          close_head(l);
          link[l].open := false;
        endif;
      else
        free := true;
      endif;

      -- timeout closes in cycles the link's own events leave free
      d := owed(l);
      if free & d > 0 & !(TIMEOUT_WAITS_FOR_SEARCH & search_outstanding(l)) then
        for i: 1..MAX_PENDING do
          if i <= d & (TIMEOUT_CLOSES_RUN | i = 1) then
            assert aged(link[l].head) "event closed by timeout before its time";
            close_head(l);
          endif;
        endfor;
        if link[l].open then
          link[l].open := false;
        endif;
      endif;

      -- every event the link's pointer has passed and the link has not closed waits one more cycle
      d := owed(l);
      for i: 0..MAX_PENDING-1 do
        if i < d then
          k := add_seq(link[l].head, i);
          if isundefined(link[l].waited[k % TABLE_SIZE]) then
            link[l].waited[k % TABLE_SIZE] := 1;
          else
            assert link[l].waited[k % TABLE_SIZE] < TIMEOUT_WAIT "expired event waits too long for its timeout close";
            link[l].waited[k % TABLE_SIZE] := link[l].waited[k % TABLE_SIZE] + 1;
          endif;
        endif;
      endfor;

      if link[l].since_cluster < 2 then
        link[l].since_cluster := link[l].since_cluster + 1;
      endif;
    endfor;

    -- receivers: this cycle's event enters the hold, a header also becomes the link's request
    for l: link_t do
      input := receiver_event(l, choice);
      for i := HOLD_CYCLES to 2 by -1 do
        link[l].line[i] := link[l].line[i-1];
      endfor;
      link[l].line[1] := CODE_NONE;

      if link[l].request.valid then
        assert link[l].request.age < 2 "request left unserved by its slot";
        link[l].request.age := link[l].request.age + 1;
      endif;
      link[l].since_word := 1;
      link[l].since_end := 1;

      if input > 0 then
        if input = 2 then
          link[l].line[1] := CODE_END;
          link[l].in_packet := false;
          link[l].since_end := 0;
          undefine link[l].clusters;
        else
          n := link[l].word_count;
          assert n < WORD_ENTRIES "hold overflow, word lost";
          link[l].line[1] := CODE_WORD;
          link[l].since_word := 0;
          if input = 1 then
            link[l].words[n] := WORD_CLUSTER;
            link[l].clusters := link[l].clusters + 1;
          else
            link[l].words[n] := WORD_HEADER;
            link[l].in_packet := true;
            link[l].clusters := 0;
            assert !link[l].request.valid "two requests of one link at once";
            link[l].request.valid := true;
            link[l].request.age := 0;
            link[l].request.l0id := input - 3;
          endif;
          link[l].word_count := n + 1;
        endif;
      endif;
    endfor;

    -- port, last stage first: the base of the link searched two cycles ago
    base_write := false;
    if base_stage.valid then
      base_write := true;
      base_link := base_stage.link;
      if base_stage.found & BASE_COUNTS_OWN_HEADER then
        k := (base_stage.index + TABLE_SIZE - base_stage.start % TABLE_SIZE) % TABLE_SIZE;
        new_base := next_seq(add_seq(base_stage.start, k));
      else
        new_base := base_stage.start;
      endif;
    endif;
    undefine base_stage;
    base_stage.valid := false;

    -- first hit at or after the start, within the pending events, to the link's result register
    if hit_stage.valid then
      found := false;
      index := 0;
      for i: 0..MAX_PENDING-1 do
        k := add_seq(hit_stage.start, i);
        if !found & i < hit_stage.pending & hit_stage.hits[k % TABLE_SIZE] then
          found := true;
          index := k % TABLE_SIZE;
        endif;
      endfor;
      assert !link[hit_stage.link].result.valid "search result overwrites one not yet used";
      link[hit_stage.link].result.valid := true;
      link[hit_stage.link].result.found := found;
      link[hit_stage.link].result.l0id := hit_stage.l0id;
      link[hit_stage.link].result.count := hit_stage.count;
      if found then
        link[hit_stage.link].result.index := index;
      else
        undefine link[hit_stage.link].result.index;
      endif;
      base_stage.valid := true;
      base_stage.link := hit_stage.link;
      base_stage.found := found;
      base_stage.start := hit_stage.start;
      if found then
        base_stage.index := index;
      endif;
    endif;
    undefine hit_stage;
    hit_stage.valid := false;

    -- compare with the table, from the link's base or the expiry pointer, whichever is later
    if header_stage.valid then
      if in_range(base[header_stage.link]) then
        start := base[header_stage.link];
      else
        start := port_expired;
      endif;
      hit_stage.valid := true;
      hit_stage.link := header_stage.link;
      hit_stage.l0id := header_stage.l0id;
      hit_stage.start := start;
      hit_stage.pending := distance(start, port_count);
      hit_stage.count := port_count;
      for i: 0..MAX_PENDING-1 do
        k := add_seq(start, i);
        if i < hit_stage.pending then
          assert top_pending(k) "search covers an event the link has already closed";
          assert table[k % TABLE_SIZE].valid & table[k % TABLE_SIZE].seq = k "pending entry missing from the trigger table";
          hit_stage.hits[k % TABLE_SIZE] := table[k % TABLE_SIZE].l0id = header_stage.l0id;
        endif;
      endfor;
      for s: slot_t do
        if isundefined(hit_stage.hits[s]) then
          hit_stage.hits[s] := false;
        endif;
      endfor;
    endif;
    undefine header_stage;
    header_stage.valid := false;

    -- the slot of one link a cycle
    for l: link_t do
      if phase = l & link[l].request.valid then
        header_stage.valid := true;
        header_stage.link := l;
        header_stage.l0id := link[l].request.l0id;
        undefine link[l].request;
        link[l].request.valid := false;
      endif;
    endfor;
    phase := (phase + 1) % SLOTS;

    -- bases follow the expiry pointer, so none falls behind by a whole sequence
    for l: link_t do
      if base_write & base_link = l then
        base[l] := new_base;
      elsif !in_range(base[l]) then
        base[l] := port_expired;
      endif;
    endfor;

    -- copies of the pointer and the count
    for i := POINTER_LAG to 2 by -1 do
      lag[i] := lag[i-1];
    endfor;
    lag[1] := port_expired;
    port_expired := expired;
    port_count := count;

    -- top: an event leaves once every link has closed it, a trigger takes the next entry, the pointer moves
    leave := oldest != count;
    for l: link_t do
      if link[l].head = oldest then
        leave := false;
      endif;
    endfor;
    if leave then
      undefine table[oldest % TABLE_SIZE].l0id;
      oldest := next_seq(oldest);
    endif;

    if top = L0ID_COUNT + 1 & expired != count & top_pending(expired) then
      expired := next_seq(expired);
    endif;

    if top > 0 & top <= L0ID_COUNT & distance(oldest, count) < MAX_PENDING then
      assert !table[count % TABLE_SIZE].valid | !top_pending(table[count % TABLE_SIZE].seq)
        "trigger table entry rewritten while pending";
      table[count % TABLE_SIZE].valid := true;
      table[count % TABLE_SIZE].l0id := top - 1;
      table[count % TABLE_SIZE].seq := count;
      count := next_seq(count);
      if distance(expired, count) > MAX_PENDING then
        expired := (count + SEQ_COUNT - MAX_PENDING) % SEQ_COUNT;
      endif;
    endif;

    normalize();
  end;
endruleset;

startstate
begin
  undefine table;
  for s: slot_t do
    table[s].valid := false;
  endfor;
  count := 0;
  oldest := 0;
  expired := 0;
  port_count := 0;
  port_expired := 0;
  for i: lag_t do
    lag[i] := 0;
  endfor;
  phase := 0;
  undefine header_stage;
  header_stage.valid := false;
  undefine hit_stage;
  hit_stage.valid := false;
  undefine base_stage;
  base_stage.valid := false;
  undefine link;
  for l: link_t do
    base[l] := 0;
    link[l].in_packet := false;
    link[l].since_word := 1;
    link[l].since_end := 1;
    link[l].request.valid := false;
    for i: stage_t do
      link[l].line[i] := CODE_NONE;
    endfor;
    link[l].word_count := 0;
    link[l].head := 0;
    link[l].open := false;
    link[l].result.valid := false;
    link[l].since_cluster := 2;
  endfor;
end;

invariant "link head within the pending events"
  forall l: link_t do
    distance(oldest, link[l].head) <= distance(oldest, count)
  endforall;

invariant "search base near the trigger count"
  forall l: link_t do
    distance(base[l], count) <= MAX_PENDING + 2
  endforall;

liveness "every pending event can leave"
  oldest = count &
  forall l: link_t do !link[l].open endforall;
