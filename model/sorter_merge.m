-- Enns-CLU sorter and boundary merge of one link, cycle by cycle

const
  WINDOW: 4;             -- SORT_WINDOW, as in the design
  CLOSE_SPARE: 2;        -- close FIFO entries beyond the window
  CLOSE_DEPTH: WINDOW + CLOSE_SPARE;
  KEYS: 2;               -- (row, strip) values
  MAX_TAG: CLOSE_DEPTH + 2;
  DRAIN_CYCLES: WINDOW + 2 * CLOSE_DEPTH + 6;

type
  window_index_t: 0..WINDOW-1;
  depth_index_t: 0..CLOSE_DEPTH-1;
  count_t: 0..WINDOW;
  key_t: 0..KEYS-1;
  tag_t: 0..MAX_TAG;
  owed_t: 0..WINDOW+2;
  closes_owed_t: 0..CLOSE_DEPTH+2;

  -- The tag of an item counts the closes ahead of it that have not yet left the merge. It is bookkeeping only.
  entry_t: record
    valid: boolean;
    open: boolean;
    key: key_t;
    tag: tag_t;
  end;

  close_t: record
    valid: boolean;
    left: count_t;
    tag: tag_t;
  end;

  item_t: record
    valid: boolean;
    close: boolean;
    tag: tag_t;
  end;

  input_t: enum { IDLE, CLUSTER, CLOSE };

  state_t: record
    -- sorter
    entry: array [window_index_t] of entry_t;
    close_fifo: array [depth_index_t] of close_t;
    open_count: count_t;
    close_ready: boolean;
    close_waits: boolean;
    sorted: item_t;

    -- merge
    held: item_t;
    close_valid: boolean;
    close_tag: tag_t;
    merged: item_t;

    -- what the ID check sent last cycle
    last: input_t;

    -- items that have entered and not yet left the merge
    clusters_owed: owed_t;
    closes_owed: closes_owed_t;
  end;

var
  s: state_t;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  e.open := false;
  e.key := 0;
  e.tag := 0;
end;

procedure clear_close(var c: close_t);
begin
  c.valid := false;
  c.left := 0;
  c.tag := 0;
end;

procedure clear_item(var i: item_t);
begin
  i.valid := false;
  i.close := false;
  i.tag := 0;
end;

function closes_in_flight(x: state_t): closes_owed_t;
var n: closes_owed_t;
begin
  n := 0;
  for d: depth_index_t do
    if x.close_fifo[d].valid then
      n := n + 1;
    endif;
  endfor;
  if x.sorted.valid & x.sorted.close then
    n := n + 1;
  endif;
  if x.close_valid then
    n := n + 1;
  endif;
  return n;
end;

function clusters_in_flight(x: state_t): owed_t;
var n: owed_t;
begin
  n := 0;
  for i: window_index_t do
    if x.entry[i].valid then
      n := n + 1;
    endif;
  endfor;
  if x.sorted.valid & !x.sorted.close then
    n := n + 1;
  endif;
  if x.held.valid then
    n := n + 1;
  endif;
  return n;
end;

-- One clock edge of the sorter and the merge. The writer always takes the merge's output, so the merge's output
-- is ready in every cycle. Which clusters merge depends on their strips, so the choice is free here.
procedure clock(var x: state_t; kind: input_t; key: key_t; mergeable_choice: boolean);
var
  -- sorter
  insert_cluster: boolean;
  insert_close: boolean;
  new_tag: tag_t;
  ahead: array [0..WINDOW] of boolean;
  full: boolean;
  can_load: boolean;
  early_pop: boolean;
  send_close: boolean;
  pop: boolean;
  drop: boolean;
  insert: boolean;
  new_entry: entry_t;
  next_entry: array [window_index_t] of entry_t;
  enable: boolean;
  new_close: close_t;
  close_shifted: array [depth_index_t] of close_t;
  close_next: array [depth_index_t] of close_t;
  close_enable: boolean;
  next_sorted: item_t;

  -- merge
  in_ready: boolean;
  take: boolean;
  mergeable: boolean;
  load_out: boolean;
  next_merged: item_t;
  close_left: boolean;
begin
  insert_cluster := kind = CLUSTER;
  insert_close := kind = CLOSE;
  new_tag := closes_in_flight(x);

  -- compare with every entry, closed ones always ahead
  for i: window_index_t do
    ahead[i] := x.entry[i].valid & (!x.entry[i].open | x.entry[i].key <= key);
  endfor;
  ahead[WINDOW] := false;

  -- output choice
  in_ready := !x.close_valid;
  full := x.entry[WINDOW-1].valid;
  can_load := !x.sorted.valid | in_ready;
  early_pop := !x.close_fifo[0].valid & insert_cluster & full;
  send_close := can_load & x.close_ready;
  pop := can_load & (x.close_waits | early_pop);
  drop := insert_cluster & full & !pop;
  insert := insert_cluster & !drop;

  assert !drop "cluster dropped by the full window";
  assert !(send_close & pop) "close and entry sent together";
  assert !pop | x.entry[0].valid "pop of an empty entry";

  -- entries
  new_entry.valid := true;
  new_entry.open := true;
  new_entry.key := key;
  new_entry.tag := new_tag;

  for i: window_index_t do
    next_entry[i] := x.entry[i];
    if insert & pop then
      if ahead[i + 1] then
        next_entry[i] := x.entry[i + 1];
      elsif i = 0 | ahead[i] then
        next_entry[i] := new_entry;
      endif;
    elsif insert then
      if !ahead[i] then
        if i = 0 then
          next_entry[i] := new_entry;
        elsif ahead[i - 1] then
          next_entry[i] := new_entry;
        else
          next_entry[i] := x.entry[i - 1];
        endif;
      endif;
    elsif pop then
      if i + 1 < WINDOW then
        next_entry[i] := x.entry[i + 1];
      else
        clear_entry(next_entry[i]);
      endif;
    endif;
    if insert_close then
      next_entry[i].open := false;
    endif;
  endfor;

  -- close FIFO, head in slot 0
  new_close.valid := true;
  new_close.left := x.open_count;
  new_close.tag := new_tag;

  for i: depth_index_t do
    close_shifted[i] := x.close_fifo[i];
    if send_close then
      if i + 1 < CLOSE_DEPTH then
        close_shifted[i] := x.close_fifo[i + 1];
      else
        clear_close(close_shifted[i]);
      endif;
    endif;
  endfor;
  if pop & x.close_waits then
    close_shifted[0].left := x.close_fifo[0].left - 1;
  endif;

  close_next := close_shifted;
  if insert_close then
    for i: depth_index_t do
      if !close_shifted[i].valid then
        if i = 0 then
          close_next[i] := new_close;
        elsif close_shifted[i - 1].valid then
          close_next[i] := new_close;
        endif;
      endif;
    endfor;
    -- the design joins a close into the newest one when the FIFO is full
    assert !(x.close_fifo[CLOSE_DEPTH-1].valid & !send_close) "close FIFO overflow";
  endif;
  close_enable := insert_close | send_close | (pop & x.close_waits);

  -- open entries of the current fragment
  if insert_close then
    x.open_count := 0;
  elsif insert & !(pop & x.entry[0].open) then
    x.open_count := x.open_count + 1;
  endif;

  -- sorter output register
  undefine next_sorted;
  next_sorted := x.sorted;
  if can_load then
    next_sorted.valid := send_close | pop;
  endif;
  if send_close then
    next_sorted.close := true;
    next_sorted.tag := x.close_fifo[0].tag;
  elsif pop then
    next_sorted.close := false;
    next_sorted.tag := x.entry[0].tag;
  endif;

  -- merge, from the sorter's output register as it was before this edge
  take := x.sorted.valid & in_ready;
  mergeable := x.held.valid & !x.sorted.close & mergeable_choice;
  load_out := x.close_valid | (take & (x.sorted.close | (x.held.valid & !mergeable)));

  clear_item(next_merged);
  close_left := false;
  if load_out then
    next_merged.valid := true;
    if x.close_valid then
      next_merged.close := true;
      next_merged.tag := x.close_tag;
    elsif x.sorted.close & !x.held.valid then
      next_merged.close := true;
      next_merged.tag := x.sorted.tag;
    else
      next_merged.close := false;
      next_merged.tag := x.held.tag;
    endif;

    -- order at the writer: a fragment's clusters, then its close
    assert next_merged.tag = 0 "item reaches the writer ahead of an older fragment's close";
    if next_merged.close then
      close_left := true;
      x.closes_owed := x.closes_owed - 1;
    else
      x.clusters_owed := x.clusters_owed - 1;
    endif;
  endif;

  if take & !x.sorted.close & x.held.valid then
    assert x.held.tag = x.sorted.tag "merge holds clusters of two fragments";
  endif;
  if take & mergeable then
    x.clusters_owed := x.clusters_owed - 1;
  endif;

  if x.close_valid then
    x.close_valid := false;
  elsif take then
    if x.sorted.close then
      x.close_valid := x.held.valid;
      x.close_tag := x.sorted.tag;
      x.held.valid := false;
      x.held.tag := 0;
    elsif !mergeable then
      x.held.valid := true;
      x.held.tag := x.sorted.tag;
    endif;
  endif;
  if !x.close_valid then
    x.close_tag := 0;
  endif;
  x.merged := next_merged;

  -- sorter registers, with the clock gates' enables
  for i: window_index_t do
    enable := pop | insert_close | (insert & !ahead[i]);
    if enable then
      x.entry[i] := next_entry[i];
    endif;
    if !x.entry[i].valid then
      clear_entry(x.entry[i]);
    endif;
  endfor;
  if close_enable then
    x.close_fifo := close_next;
  endif;
  x.close_ready := close_next[0].valid & close_next[0].left = 0;
  x.close_waits := close_next[0].valid & close_next[0].left != 0;
  x.sorted := next_sorted;
  if !x.sorted.valid then
    clear_item(x.sorted);
  endif;

  -- new items
  if insert_cluster then
    x.clusters_owed := x.clusters_owed + 1;
  endif;
  if insert_close then
    x.closes_owed := x.closes_owed + 1;
  endif;
  x.last := kind;

  -- a close has left the merge, so every item behind it moves up one fragment
  if close_left then
    for i: window_index_t do
      if x.entry[i].valid then
        x.entry[i].tag := x.entry[i].tag - 1;
      endif;
    endfor;
    for i: depth_index_t do
      if x.close_fifo[i].valid then
        x.close_fifo[i].tag := x.close_fifo[i].tag - 1;
      endif;
    endfor;
    if x.sorted.valid then
      x.sorted.tag := x.sorted.tag - 1;
    endif;
    if x.held.valid then
      x.held.tag := x.held.tag - 1;
    endif;
    if x.close_valid then
      x.close_tag := x.close_tag - 1;
    endif;
  endif;
end;

function empty(x: state_t): boolean;
begin
  return clusters_in_flight(x) = 0 & closes_in_flight(x) = 0;
end;

function entries_in(x: state_t; open: boolean): count_t;
var n: count_t;
begin
  n := 0;
  for i: window_index_t do
    if x.entry[i].valid & x.entry[i].open = open then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function waiting_entries(x: state_t): 0..WINDOW*CLOSE_DEPTH;
var n: 0..WINDOW*CLOSE_DEPTH;
begin
  n := 0;
  for d: depth_index_t do
    if x.close_fifo[d].valid then
      n := n + x.close_fifo[d].left;
    endif;
  endfor;
  return n;
end;

-- Deadlock: after one more close and an idle link, the sorter and the merge must be empty within DRAIN_CYCLES.
function drains(x: state_t): boolean;
var y: state_t;
begin
  y := x;
  clock(y, CLOSE, 0, false);
  for n: 1..DRAIN_CYCLES do
    clock(y, IDLE, 0, false);
  endfor;
  return empty(y);
end;

-- One rule is one clock cycle. Its parameters are what the expander's output register holds in that cycle and
-- whether the merge joins the cluster it takes. Words reach the ID check at most every 2 cycles, and a cluster
-- never follows a close in the next cycle, because a new fragment's clusters come behind its header and a
-- timeout ends the open packet. Closes (packet ends, skips and timeouts) can come in any other cycle.
ruleset kind: input_t; key: key_t; mergeable: boolean do
  rule "cycle"
    (kind = CLUSTER -> s.last = IDLE) &
    (kind != CLUSTER -> key = 0) &
    (mergeable -> s.sorted.valid & !s.sorted.close & !s.close_valid & s.held.valid)
  ==>
  begin
    clock(s, kind, key, mergeable);
  end;
endruleset;

startstate
begin
  for i: window_index_t do
    clear_entry(s.entry[i]);
  endfor;
  for i: depth_index_t do
    clear_close(s.close_fifo[i]);
  endfor;
  s.open_count := 0;
  s.close_ready := false;
  s.close_waits := false;
  clear_item(s.sorted);
  clear_item(s.held);
  s.close_valid := false;
  s.close_tag := 0;
  clear_item(s.merged);
  s.last := IDLE;
  s.clusters_owed := 0;
  s.closes_owed := 0;
end;

invariant "no item lost or repeated"
  s.clusters_owed = clusters_in_flight(s) & s.closes_owed = closes_in_flight(s);

invariant "window in order: valid entries first, closed ahead of open, open keys ascending"
  forall i: window_index_t do
    i = 0 | (
      (s.entry[i].valid -> s.entry[i - 1].valid) &
      (s.entry[i].valid & !s.entry[i].open -> !s.entry[i - 1].open) &
      (s.entry[i].valid & s.entry[i].open & s.entry[i - 1].open -> s.entry[i - 1].key <= s.entry[i].key) &
      (s.entry[i].valid -> s.entry[i - 1].tag <= s.entry[i].tag))
  endforall;

invariant "open count equals the open entries, and the closes' counts the closed ones"
  s.open_count = entries_in(s, true) & waiting_entries(s) = entries_in(s, false);

invariant "every item leaves once its fragment is closed"
  drains(s);

cover "close FIFO full"
  s.close_fifo[CLOSE_DEPTH-1].valid;

cover "full window behind a waiting close"
  s.entry[WINDOW-1].valid & s.close_fifo[0].valid;

cover "full window of one open fragment"
  s.entry[WINDOW-1].valid & s.entry[0].open;

cover "merge flushing before a close"
  s.close_valid;
