// Prediction of every event from the bytes and triggers at the pins

  localparam int SETTLE_CYCLES = 16;
  localparam int WINDOW_GUARD = 8;
  localparam bit WITH_ERROR = 1'b1;

  // events, numbered from time 0 across core resets
  int unsigned event_count;
  int unsigned event_base;
  int unsigned triggers_dropped;
  longint unsigned event_cycle [MAX_EVENTS];
  logic [6:0] event_l0id [MAX_EVENTS];
  logic [3:0] event_bcid [MAX_EVENTS];
  logic [LINKS-1:0] event_flags [MAX_EVENTS];
  logic [LINKS-1:0] event_closed [MAX_EVENTS];
  int unsigned event_clusters [MAX_EVENTS];

  // register mirrors
  logic [4:0] chip_order [LINKS][CHIPS];
  int unsigned timeout_units;
  logic [15:0] counters [LINKS][4];

  // link state
  bit link_masked [LINKS];
  bit link_cut [LINKS];
  bit link_aligned [LINKS];
  bit link_in_packet [LINKS];
  bit link_discard [LINKS];
  bit link_open [LINKS];
  int unsigned link_bytes [LINKS];
  logic [7:0] link_high_byte [LINKS];
  int unsigned link_head [LINKS];
  logic [15:0] link_window [QUEUE_ROWS][$];
  logic [15:0] link_sorted [QUEUE_ROWS][$];

  // clusters expected on the uplink, per link in order
  int unsigned expected_event [QUEUE_ROWS][$];
  logic [31:0] expected_slot [QUEUE_ROWS][$];

  // run hints
  bit drop_next;
  bit pending_known;

  // A run sets timeout_race where a header for the event after the head meets the
  // head's timeout. Either order closes the head with its flag and gives the packet
  // to the next event, and only SKIPPED and TIMEOUT may trade a count.
  bit timeout_race;
  int unsigned done_count;

  function automatic void predict_reset();
    event_base = event_count;
    timeout_units = TIMEOUT_RESET;
    drop_next = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < CHIPS; c++)
        chip_order[l][c] = 5'(2 * c);
      for (int k = 0; k < 4; k++)
        counters[l][k] = '0;
      link_masked[l] = 1'b0;
      link_cut[l] = 1'b0;
      link_aligned[l] = 1'b0;
      link_in_packet[l] = 1'b0;
      link_discard[l] = 1'b0;
      link_open[l] = 1'b0;
      link_bytes[l] = 0;
      link_high_byte[l] = '0;
      link_head[l] = event_count;
      link_window[l].delete();
      link_sorted[l].delete();
      expected_event[l].delete();
      expected_slot[l].delete();
    end
  endfunction

  // cycles of every PROTOCOL count of one link, for reads while it counts
  localparam int COUNT_LATENCY = 16;
  int stamp_link = -1;
  longint unsigned count_stamps [$];

  function automatic void count_up(input int l, input int kind);
    if (counters[l][kind] != 16'hFFFF)
      counters[l][kind] = counters[l][kind] + 1'b1;
    if (l == stamp_link && kind == COUNT_PROTOCOL)
      count_stamps.push_back(cycle);
  endfunction

  function automatic int stamps_before(input longint unsigned limit);
    int count = 0;
    foreach (count_stamps[i])
      if (count_stamps[i] < limit)
        count++;
    return count;
  endfunction

  // timeout window of an event at the pins
  function automatic longint unsigned window_start(input int unsigned n);
    return event_cycle[n] + 16 * (timeout_units - 1) - WINDOW_GUARD;
  endfunction

  function automatic longint unsigned deadline(input int unsigned n);
    return event_cycle[n] + 16 * timeout_units + 40 + WINDOW_GUARD;
  endfunction

  function automatic void guard(input int l);
    if (timeout_race)
      return;
    for (int unsigned n = link_head[l]; n < event_count; n++)
      if (cycle >= window_start(n) && cycle < deadline(n))
        fail($sformatf("bench: link %0d is active inside the timeout window of event %0d", l, n - event_base));
  endfunction

  // chip-order mapping to {row, strip, mask}
  function automatic logic [15:0] expand(input int l, input logic [14:0] raw_word);
    logic [4:0] entry;
    logic [3:0] raw;
    logic [3:0] mask;
    logic [10:0] strip;
    int high;
    entry = chip_order[l][raw_word[14:11]];
    raw = {raw_word[2:0], 1'b1};
    high = 0;
    for (int b = 0; b < 4; b++)
      if (raw[b])
        high = b;
    if (!entry[0]) begin
      strip = {entry[3:1], raw_word[10:3]};
      mask = raw;
    end else begin
      strip = 11'({entry[3:1], 8'd0} + 255 - raw_word[10:3] - high);
      mask = '0;
      for (int j = 0; j <= high; j++)
        mask[j] = raw[high - j];
    end
    return {entry[4], strip, mask};
  endfunction

  function automatic int highest_bit(input logic [3:0] mask);
    int high = 0;
    for (int b = 0; b < 4; b++)
      if (mask[b])
        high = b;
    return high;
  endfunction

  // sort window
  function automatic logic [15:0] window_pop_lowest(input int l);
    int lowest = 0;
    logic [15:0] out;
    for (int i = 1; i < link_window[l].size(); i++)
      if (link_window[l][i][15:4] < link_window[l][lowest][15:4])
        lowest = i;
    out = link_window[l][lowest];
    link_window[l].delete(lowest);
    return out;
  endfunction

  function automatic void window_push(input int l, input logic [15:0] cluster);
    if (link_window[l].size() == SORT_WINDOW)
      link_sorted[l].push_back(window_pop_lowest(l));
    link_window[l].push_back(cluster);
  endfunction

  // merge across chip slots
  function automatic bit mergeable(input logic [15:0] a, input logic [15:0] b);
    int a_strip = int'(a[14:4]);
    int b_strip = int'(b[14:4]);
    if (a[15] != b[15] || b_strip < a_strip)
      return 1'b0;
    if (a[14:12] == b[14:12])
      return 1'b0;
    if (b_strip > a_strip + highest_bit(a[3:0]) + 1)
      return 1'b0;
    return (b_strip + highest_bit(b[3:0]) - a_strip) <= 3;
  endfunction

  function automatic void emit_cluster(input int l, input int unsigned n, input logic [15:0] cluster);
    logic [31:0] slot;
    slot = {2'b10, 5'(l), cluster, 9'd0};
    expected_event[l].push_back(n);
    expected_slot[l].push_back(slot);
    event_clusters[n]++;
    case_cluster(l, n, slot);
  endfunction

  function automatic void fragment_out(input int l, input int unsigned n);
    logic [15:0] held;
    logic [15:0] next;
    bit holding = 1'b0;
    while (link_window[l].size() > 0)
      link_sorted[l].push_back(window_pop_lowest(l));
    for (int i = 0; i < link_sorted[l].size(); i++) begin
      next = link_sorted[l][i];
      if (holding && mergeable(held, next)) begin
        held[3:0] = held[3:0] | 4'(next[3:0] << (int'(next[14:4]) - int'(held[14:4])));
      end else begin
        if (holding)
          emit_cluster(l, n, held);
        held = next;
        holding = 1'b1;
      end
    end
    if (holding)
      emit_cluster(l, n, held);
    link_sorted[l].delete();
  endfunction

  function automatic void close_head(input int l, input bit error);
    int unsigned n = link_head[l];
    if (link_open[l])
      fragment_out(l, n);
    link_open[l] = 1'b0;
    if (error)
      event_flags[n][l] = 1'b1;
    event_closed[n][l] = 1'b1;
    link_head[l] = n + 1;
    if (&event_closed[n])
      case_event_done(n);
  endfunction

  // link rules
  function automatic void discard(input int l);
    link_discard[l] = 1'b1;
    link_aligned[l] = 1'b0;
    count_up(l, COUNT_PROTOCOL);
  endfunction

  function automatic void take_header(input int l, input logic [15:0] word);
    int match = -1;
    if (word[15:11] != HEADER_TYPE) begin
      discard(l);
      return;
    end
    for (int unsigned n = link_head[l]; n < event_count; n++)
      if (event_l0id[n] == word[10:4] && event_bcid[n] == word[3:0]) begin
        match = int'(n);
        break;
      end
    if (match < 0) begin
      discard(l);
      return;
    end
    if (cycle - event_cycle[match] < SETTLE_CYCLES)
      fail($sformatf("bench: link %0d header %04h follows its trigger too closely", l, word));
    if (match > int'(link_head[l])) begin
      while (int'(link_head[l]) < match)
        close_head(l, WITH_ERROR);
      count_up(l, COUNT_SKIPPED);
    end
    link_open[l] = 1'b1;
  endfunction

  function automatic void take_cluster(input int l, input logic [15:0] word);
    if (word[15]) begin
      count_up(l, COUNT_PROTOCOL);
      close_head(l, WITH_ERROR);
      link_discard[l] = 1'b1;
      link_aligned[l] = 1'b0;
      return;
    end
    window_push(l, expand(l, word[14:0]));
  endfunction

  function automatic void packet_end(input int l);
    if (link_bytes[l] == 1)
      fail($sformatf("bench: link %0d sent a packet of one byte", l));
    if (!link_open[l])
      return;
    if (link_bytes[l] % 2 == 1) begin
      count_up(l, COUNT_PROTOCOL);
      close_head(l, WITH_ERROR);
    end else begin
      close_head(l, 1'b0);
    end
  endfunction

  function automatic void take_byte(input int l, input bit k, input logic [7:0] data);
    logic [15:0] word;
    if (k) begin
      if (link_in_packet[l] && !link_discard[l]) begin
        guard(l);
        packet_end(l);
      end
      link_aligned[l] = 1'b1;
      link_in_packet[l] = 1'b0;
      link_discard[l] = 1'b0;
      link_bytes[l] = 0;
      return;
    end
    if (!link_aligned[l] || link_discard[l])
      return;
    guard(l);
    link_in_packet[l] = 1'b1;
    link_bytes[l]++;
    if (link_bytes[l] % 2 == 1) begin
      link_high_byte[l] = data;
      return;
    end
    word = {link_high_byte[l], data};
    if (link_bytes[l] == 2)
      take_header(l, word);
    else if (link_open[l])
      take_cluster(l, word);
  endfunction

  function automatic void expire(input int l);
    while (link_head[l] < event_count && cycle >= deadline(link_head[l])) begin
      if (link_open[l])
        link_discard[l] = 1'b1;
      close_head(l, WITH_ERROR);
      count_up(l, COUNT_TIMEOUT);
    end
  endfunction

  function automatic void take_trigger(input logic [6:0] l0id, input logic [3:0] bcid);
    if (drop_next) begin
      drop_next = 1'b0;
      triggers_dropped++;
      return;
    end
    if (!pending_known && event_count - done_count >= MAX_PENDING)
      fail("bench: a trigger may meet the 64-event limit");
    if (event_count >= MAX_EVENTS) begin
      fail("bench: event table full");
      return;
    end
    event_cycle[event_count] = cycle;
    event_l0id[event_count] = l0id;
    event_bcid[event_count] = bcid;
    event_flags[event_count] = '0;
    event_closed[event_count] = '0;
    event_clusters[event_count] = 0;
    event_count++;
  endfunction

  // A masked link takes no bytes and closes every event without its flag, except that a packet cut by the mask
  // flags every event pending at that moment. Once cleared the link waits for an idle.
  function automatic void mask_link(input int l, input bit masked);
    link_cut[l] = masked && !link_masked[l] && link_open[l];
    link_masked[l] = masked;
    link_aligned[l] = 1'b0;
    link_in_packet[l] = 1'b0;
    link_discard[l] = 1'b0;
    link_bytes[l] = 0;
  endfunction

  function automatic void close_masked(input int l);
    while (link_head[l] < event_count)
      close_head(l, link_cut[l]);
    link_cut[l] = 1'b0;
  endfunction

  // one clock edge with the core out of reset
  function automatic void predict_step();
    if (model_replay)
      return;
    for (int l = 0; l < LINKS; l++)
      expire(l);
    if (trig_valid)
      take_trigger(trig_l0id, trig_bcid);
    for (int l = 0; l < LINKS; l++)
      if (link_masked[l])
        close_masked(l);
      else if (link_valid[l])
        take_byte(l, link_k[l], link_data[8*l +: 8]);
  endfunction
