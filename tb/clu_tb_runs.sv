// Runs, selected by +test=NAME

  real core_reset_time;
  bit traffic_on;
  bit traffic_stop;
  int traffic_most;
  int traffic_gap;

  class Reset;

    // Both domains, after a few cycles with the clocks running. The reset
    // synchronizers then hold ones, so the reset trees see a falling edge.
    static task automatic start();
      rst_n = 1'b1;
      apb_presetn = 1'b1;
      Wait::cycles(12);
      #1;
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      Wait::cycles(10);
      Apb::sync();
      apb_presetn = 1'b1;
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      Wait::cycles(8);
    endtask

    // Core reset of a given length from just after a clk edge. With garbage, triggers
    // and bytes come in every cycle of the reset, triggers on the release edges and
    // idles on the last two, all of which the core must ignore. The next item pushed
    // lands in the first cycle after the reset.
    static task automatic core(input int length, input bit garbage);
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      core_reset_time = $realtime;
      Stimulus::flush();
      if (garbage) begin
        for (int i = 0; i < length; i++) begin
          trig_queue.push_back(11'(random_word()));
          trig_queue_valid.push_back(1'b1);
          for (int l = 0; l < LINKS; l++)
            Stimulus::put(l, {1'b1, random_word() % 4 == 0, 8'(random_word())});
        end
      end
      Wait::cycles(length);
      #1;
      rst_n = 1'b1;
      Stimulus::flush();
      for (int i = 0; i < RELEASE_EDGES; i++) begin
        trig_queue.push_back(11'(random_word()));
        trig_queue_valid.push_back(garbage);
      end
      for (int l = 0; l < LINKS; l++) begin
        Stimulus::nothing(l, RELEASE_EDGES - 2);
        Stimulus::put(l, garbage ? ITEM_IDLE : ITEM_NONE);
        Stimulus::put(l, garbage ? ITEM_IDLE : ITEM_NONE);
      end
    endtask

  endclass

  // background traffic, paced so that pending events and buffers stay well inside their limits
  class Traffic;

    static task automatic run();
      forever begin
        wait (traffic_on || traffic_stop);
        if (traffic_stop)
          break;
        Wait::room(40, 150);
        if (traffic_on && !traffic_stop) begin
          Stimulus::random_event(traffic_most);
          Wait::cycles(traffic_gap / 2 + random_below(traffic_gap));
        end
      end
    endtask

    // 8 clusters a link every 94 cycles, for 12,000 cycles
    static task automatic workload(input longint unsigned start, input longint unsigned length = 12000);
      for (int k = 0; ; k++) begin
        wait (cycle >= start + 94 * k);
        if (cycle >= start + length)
          break;
        Stimulus::uniform_event(8, 1'b1);
      end
    endtask

  endclass

  // run 1: sustained workload and line-rate burst
  task automatic run_workload();
    longint unsigned start;
    longint unsigned counted;
    int slowest;
    Reset::start();
    start = cycle;
    fork
      Traffic::workload(start);
    join_none
    wait (cycle >= start + 2000);
    counted = clusters_out;
    wait (cycle >= start + 12000);
    counted = clusters_out - counted;
    $display("FIGURE uplink_clusters_per_cycle %0.4f", real'(counted) / 10000.0);

    // The burst follows the backlog at once, because the buffers have room for both.
    Wait::sent();
    watch_event = event_count;
    foreach (watch_count[l])
      watch_count[l] = 0;
    Stimulus::uniform_event(128, 1'b1);
    Wait::drain();
    slowest = watch_count[0];
    foreach (watch_count[l])
      if (watch_count[l] < slowest)
        slowest = watch_count[l];
    $display("FIGURE link_clusters_per_cycle %0.4f", real'(slowest) / 256.0);
    if (slowest != 128)
      fail($sformatf("burst: the slowest link delivered %0d of 128 clusters", slowest));
    for (int l = 0; l < LINKS; l += 7)
      Apb::check(counter_address(l, COUNT_DROPPED), 0, $sformatf("(DROPPED of link %0d)", l));

    // link 5 dead, first masked, then not
    workload_dead_link("masked", 1'b1);
    workload_dead_link("dead", 1'b0);
  endtask

  // The workload with one link sending idles only, masked or not, measured as above after a shorter warm-up
  localparam int DEAD_LINK = 5;
  localparam int DEAD_WARM = 1500;
  localparam int DEAD_LENGTH = 3000;

  task automatic workload_dead_link(input string name, input bit masked);
    longint unsigned start;
    longint unsigned counted;
    longint unsigned latency = 0;
    int unsigned first;
    int unsigned drops = 0;
    Wait::drain();
    Apb::write(mask_address(DEAD_LINK), masked);
    dead_link = DEAD_LINK;
    overflow_allowed = 1'b1;
    foreach (dropped_seen[l])
      dropped_seen[l] = 0;
    first = event_count;
    start = cycle;
    fork
      Traffic::workload(start, DEAD_LENGTH);
    join_none
    wait (cycle >= start + DEAD_WARM);
    counted = clusters_out;
    wait (cycle >= start + DEAD_LENGTH);
    counted = clusters_out - counted;
    Wait::drain(3000);
    dead_link = -1;
    overflow_allowed = 1'b0;
    for (int unsigned n = first; n < event_count; n++)
      if (event_trailer_cycle[n] - event_cycle[n] > latency)
        latency = event_trailer_cycle[n] - event_cycle[n];
    foreach (dropped_seen[l])
      drops += dropped_seen[l];
    for (int l = 0; l < LINKS; l += 7)
      Apb::check(counter_address(l, COUNT_DROPPED), dropped_seen[l], $sformatf("(DROPPED of link %0d)", l));
    $display("FIGURE %s_uplink_clusters_per_cycle %0.4f", name, real'(counted) / real'(DEAD_LENGTH - DEAD_WARM));
    $display("FIGURE %s_live_link_drops %0d", name, drops);
    $display("FIGURE %s_event_latency_cycles %0d", name, latency);
    if (masked && drops > 0)
      fail($sformatf("%0d clusters dropped on live links with link %0d masked", drops, DEAD_LINK));
  endtask

  // run 2: DR-01 from the model's case
  task automatic run_dr01();
    Reset::start();
    Replay::load("dr01");
    Replay::play();
  endtask

  // run 3: DR-03, every cluster of an event in one partition
  function automatic void check_stream_rate(input int unsigned n, input string what, input bit full_rate);
    longint unsigned span = event_last_cluster[n] - event_first_cluster[n] + 1;
    int unsigned clusters = event_seen_clusters[n];
    $display("%s: %0d clusters in %0d uplink cycles (%0.3f a cycle)", what, clusters, span,
             real'(clusters) / real'(span));
    if (full_rate && span > (clusters + 1) / 2 + 2)
      fail($sformatf("%s: %0d clusters took %0d cycles, not 2 slots a cycle", what, clusters, span));
  endfunction

  task automatic run_dr03();
    int sizes [LINKS];
    int unsigned n;
    Reset::start();
    for (int pattern = 0; pattern < 4; pattern++) begin
      foreach (sizes[l])
        sizes[l] = 0;
      case (pattern)
        0: for (int l = 0; l < 6; l++) sizes[l] = 32;
        1: for (int l = 18; l < 24; l++) sizes[l] = 32;
        2: begin
          sizes[12] = 60;
          sizes[13] = 60;
        end
        default: for (int l = 6; l < 12; l++) sizes[l] = 8 + 8 * (l % 3);
      endcase
      n = event_count;
      Stimulus::event_sizes(sizes, 1'b1);
      Wait::drain();
      check_stream_rate(n, $sformatf("partition event %0d", pattern), pattern < 3);
    end
  endtask

  // run 4: DR-06, 64 pending events with up_ready low, and buffers filled to the trailer reserve
  task automatic run_dr06();
    logic [31:0] pending;
    int sizes [LINKS];
    int dropped;
    Reset::start();
    @(negedge clk);
    up_ready = 1'b0;
    pending_known = 1'b1;
    overflow_allowed = 1'b1;

    // the output FIFO fills and stops
    repeat (5)
      Stimulus::uniform_event(8, 1'b1);
    Wait::sent();
    Wait::cycles(150);

    // partition 0's buffers run into the trailer reserve
    foreach (sizes[l])
      sizes[l] = l < 6 ? 30 : 0;
    repeat (7)
      Stimulus::event_sizes(sizes, 1'b1);
    Wait::sent();
    Wait::cycles(60);
    Apb::read(REG_PENDING, pending);
    for (int round = 0; round < 4 && pending < 64; round++) begin
      repeat (64 - int'(pending)) begin
        Stimulus::uniform_event(0, 1'b1);
        Stimulus::trigger_gap(3);
      end
      Wait::sent();
      Wait::cycles(60);
      Apb::read(REG_PENDING, pending);
    end
    Wait::cycles(100);
    Apb::check(REG_PENDING, 64, "(stuck at the limit)");
    Apb::check(REG_TRIG_DROPPED, 0);

    // the 65th trigger and its packets
    drop_next = 1'b1;
    Stimulus::uniform_event(2, 1'b1);
    Wait::sent();
    if (drop_next)
      fail("the 65th trigger never reached the pins");
    Apb::check(REG_PENDING, 64, "(after the dropped trigger)");
    Apb::check(REG_TRIG_DROPPED, triggers_dropped);

    @(negedge clk);
    up_ready = 1'b1;
    Wait::drain();
    overflow_allowed = 1'b0;
    pending_known = 1'b0;
    dropped = 0;
    for (int l = 0; l < LINKS; l++)
      dropped += dropped_seen[l];
    $display("clusters dropped at the trailer reserve: %0d", dropped);
    if (dropped == 0)
      fail("no buffer reached the trailer reserve");

    // A chip-order write must leave the counters alone. Inside partition 0, entries 3, 7, 11 and 15 of link 0
    // and entries 3 and 7 of link 1 share address bits 4:0 with the six DROPPED counters, so we write those
    // entries with their own values before the counters are read.
    for (int k = 0; k < 6; k++)
      Apb::write(chip_order_address(k / 4, 4 * (k % 4) + 3), chip_order[k / 4][4 * (k % 4) + 3]);
    for (int l = 0; l < 8; l++)
      Apb::check(counter_address(l, COUNT_DROPPED), dropped_seen[l], $sformatf("(DROPPED of link %0d)", l));
    Apb::check(counter_address(0, COUNT_PROTOCOL), 1, "(packet of the dropped trigger)");
    Apb::check(counter_address(23, COUNT_PROTOCOL), 1, "(packet of the dropped trigger)");
    Apb::check(REG_PENDING, 0, "(after the drain)");

    // traffic recovers
    repeat (3) begin
      Stimulus::random_event(6);
      Stimulus::trigger_gap(40);
    end
    Wait::drain();
    Apb::write(REG_TRIG_DROPPED, 0);
    Apb::check(REG_TRIG_DROPPED, 0, "(after clearing)");
  endtask

  // One event in which a link stops after the header and two clusters. The trailer must leave within the
  // timeout window with the two clusters and the flag, and the rest of the packet, sent after it, is discarded.
  task automatic stalled_event(input int stalled);
    logic [10:0] ids;
    logic [15:0] words [$];
    int position;
    int unsigned n;
    longint unsigned earliest;
    longint unsigned latest;
    n = event_count;
    ids = Stimulus::new_ids();
    position = Stimulus::trigger(ids[10:4], ids[3:0]);
    for (int l = 0; l < LINKS; l++) begin
      Stimulus::pad(l, position + TRIGGER_SETTLE);
      Stimulus::clusters(words, l == stalled ? 2 : 3, 1'b0);
      if (l == stalled) begin
        Stimulus::put_word(l, Stimulus::header(ids[10:4], ids[3:0]));
        foreach (words[i])
          Stimulus::put_word(l, words[i]);
        link_quiet[l] = 1'b1;
      end else begin
        Stimulus::packet(l, Stimulus::header(ids[10:4], ids[3:0]), words);
      end
    end
    wait (event_count > n);
    earliest = event_cycle[n] + 16 * (TIMEOUT_MIN - 1);
    latest = event_cycle[n] + 16 * TIMEOUT_MIN + 40 + 64;

    // Nothing after an event that never ends can be judged, so the run stops there.
    wait (done_count > n || cycle > latest + 100);
    if (done_count <= n) begin
      fail($sformatf("stalled event %0d on link %0d never closed", n - event_base, stalled));
      finish_run();
    end
    $display("stalled event %0d closed: trailer %0d cycles after its trigger", n - event_base,
             event_trailer_cycle[n] - event_cycle[n]);
    if (event_trailer_cycle[n] < earliest || event_trailer_cycle[n] > latest)
      fail($sformatf("stalled event left %0d cycles after its trigger, expected %0d to %0d",
                     event_trailer_cycle[n] - event_cycle[n], earliest - event_cycle[n], latest - event_cycle[n]));

    // the rest of the stalled packet
    link_quiet[stalled] = 1'b0;
    Stimulus::clusters(words, 2, 1'b0);
    foreach (words[i])
      Stimulus::put_word(stalled, words[i]);
    Stimulus::put(stalled, ITEM_IDLE);
    Apb::check(counter_address(stalled, COUNT_TIMEOUT), counters[stalled][COUNT_TIMEOUT]);
    Apb::check(counter_address(stalled, COUNT_PROTOCOL), counters[stalled][COUNT_PROTOCOL]);
  endtask

  // run 5: DR-07, a link stops inside a packet; then triggers that land as a partition reports
  task automatic run_dr07();
    logic [15:0] words [$];
    Reset::start();
    Apb::write(REG_TIMEOUT, TIMEOUT_MIN);

    // The expiry pointer passes both earlier events before the stalled one falls due, so it has to wait on the
    // stalled event itself, the newest one pending.
    repeat (2) begin
      Stimulus::random_event(4);
      Wait::drain();
    end
    stalled_event(5);
    if (counters[5][COUNT_TIMEOUT] != 1 || counters[5][COUNT_PROTOCOL] != 0)
      fail("bench: the stalled event should count one TIMEOUT and no PROTOCOL");

    // Every link closes event A in the same cycle, with framing errors in partitions 0 and 1,
    // and event B's trigger follows d cycles after the closing idles.
    for (int d = 0; d < 16; d++) begin
      logic [10:0] first_ids;
      logic [10:0] second_ids;
      int first;
      int second;
      first_ids = Stimulus::new_ids();
      second_ids = Stimulus::new_ids();
      first = Stimulus::trigger(first_ids[10:4], first_ids[3:0]);
      for (int l = 0; l < LINKS; l++) begin
        Stimulus::pad(l, first + TRIGGER_SETTLE);
        Stimulus::clusters(words, 2, 1'b1);
        Stimulus::put_word(l, Stimulus::header(first_ids[10:4], first_ids[3:0]));
        foreach (words[i])
          Stimulus::put_word(l, words[i]);
        if (l == 3 || l == 9)
          Stimulus::put(l, {2'b10, 8'h5A});
        else
          Stimulus::nothing(l, 1);
        Stimulus::put(l, ITEM_IDLE);
      end
      Stimulus::trigger_gap(tx_queue[0].size() + d - trig_queue.size());
      second = Stimulus::trigger(second_ids[10:4], second_ids[3:0]);
      for (int l = 0; l < LINKS; l++) begin
        Stimulus::pad(l, second + TRIGGER_SETTLE);
        Stimulus::clusters(words, 1, 1'b1);
        if (l == 15) begin
          Stimulus::put_word(l, Stimulus::header(second_ids[10:4], second_ids[3:0]));
          Stimulus::put_word(l, words[0]);
          Stimulus::put(l, {2'b10, 8'hA5});
          Stimulus::put(l, ITEM_IDLE);
        end else begin
          Stimulus::packet(l, Stimulus::header(second_ids[10:4], second_ids[3:0]), words);
        end
      end
      Wait::sent();
    end
    Wait::drain();
    Apb::check(counter_address(3, COUNT_PROTOCOL), 16);
    Apb::check(counter_address(15, COUNT_PROTOCOL), 16);

    // No link sends event A, and every link sends the header of the next event, B,
    // 500 or 508 cycles after A's trigger. A's trigger takes each of the 16 phases
    // of the timeout unit in turn, so on some pair every link's header meets A's
    // timeout during its compare.
    timeout_race = 1'b1;
    for (int pair = 0; pair < 16; pair++) begin
      logic [10:0] first_ids;
      logic [10:0] second_ids;
      int first;
      first_ids = Stimulus::new_ids();
      second_ids = Stimulus::new_ids();
      Stimulus::trigger_gap(144 * pair + 2 * (pair % 8) + pair / 8 - trig_queue.size());
      first = Stimulus::trigger(first_ids[10:4], first_ids[3:0]);
      Stimulus::trigger_gap(99);
      void'(Stimulus::trigger(second_ids[10:4], second_ids[3:0]));
      for (int l = 0; l < LINKS; l++) begin
        Stimulus::pad(l, first + (pair < 8 ? 500 : 508));
        Stimulus::clusters(words, 2, 1'b1);
        Stimulus::packet(l, Stimulus::header(second_ids[10:4], second_ids[3:0]), words);
      end
    end
    Wait::drain();
    timeout_race = 1'b0;
    for (int l = 0; l < LINKS; l += 5) begin
      logic [31:0] skipped;
      logic [31:0] timed_out;
      Apb::read(counter_address(l, COUNT_SKIPPED), skipped);
      Apb::read(counter_address(l, COUNT_TIMEOUT), timed_out);
      $display("timeout races on link %0d: SKIPPED %0d, TIMEOUT %0d", l, skipped, timed_out);
      if (skipped + timed_out != counters[l][COUNT_SKIPPED] + counters[l][COUNT_TIMEOUT])
        fail($sformatf("link %0d: SKIPPED %0d and TIMEOUT %0d, expected %0d together", l, skipped, timed_out,
                       counters[l][COUNT_SKIPPED] + counters[l][COUNT_TIMEOUT]));
    end

    // The sequence number is past 64 now, so the expiry pointer needs its bit 6. The races may
    // have traded TIMEOUT counts, so link 0's counter starts again from 0.
    Apb::write(counter_address(0, COUNT_TIMEOUT), 0);
    stalled_event(0);
    if (event_count - event_base < 65)
      fail("bench: the second stalled event should come after sequence number 64");
  endtask

  // run 6: DR-08 and bursts: triggers back to back and 4 to 5 cycles apart
  task automatic run_dr08_burst();
    logic [10:0] ids [$];
    logic [15:0] words [$];
    logic [15:0] none [$];
    int unsigned first;
    Reset::start();

    // 64 triggers back to back, empty packets as fast as the links allow
    first = event_count;
    for (int k = 0; k < 64; k++) begin
      ids.push_back(Stimulus::new_ids());
      void'(Stimulus::trigger(ids[k][10:4], ids[k][3:0]));
    end
    for (int l = 0; l < LINKS; l++) begin
      Stimulus::pad(l, TRIGGER_SETTLE);
      foreach (ids[k])
        Stimulus::packet(l, Stimulus::header(ids[k][10:4], ids[k][3:0]), none);
    end
    Wait::drain();

    // Then 264 events with empty packets, the first 32 four cycles apart, the
    // rest five. The sequence number wraps and the trigger count runs far ahead
    // of any timeout.
    for (int k = 0; k < 264; k++) begin
      Wait::room(48, 200);
      ids[0] = Stimulus::new_ids();
      void'(Stimulus::trigger(ids[0][10:4], ids[0][3:0]));
      Stimulus::trigger_gap(k < 32 ? 3 : 4);
      for (int l = 0; l < LINKS; l++) begin
        Stimulus::pad(l, trig_queue.size() + TRIGGER_SETTLE - (k < 32 ? 4 : 5));
        Stimulus::packet(l, Stimulus::header(ids[0][10:4], ids[0][3:0]), none);
      end
    end
    Wait::drain();
    for (int unsigned n = first; n < event_count; n++)
      if (event_flags[n] != '0 || event_clusters[n] != 0)
        fail($sformatf("empty bursts: event %0d is not clean", n - event_base));

    // 24 triggers 4 cycles apart with 8 clusters a link
    ids.delete();
    first = event_count;
    for (int k = 0; k < 24; k++) begin
      ids.push_back(Stimulus::new_ids());
      void'(Stimulus::trigger(ids[k][10:4], ids[k][3:0]));
      Stimulus::trigger_gap(3);
    end
    for (int l = 0; l < LINKS; l++) begin
      Stimulus::pad(l, TRIGGER_SETTLE);
      foreach (ids[k]) begin
        Stimulus::clusters(words, 8, 1'b1);
        Stimulus::packet(l, Stimulus::header(ids[k][10:4], ids[k][3:0]), words);
      end
    end
    Wait::drain();
    for (int unsigned n = first; n < event_count; n++)
      if (event_flags[n] != '0 || event_clusters[n] != 8 * LINKS)
        fail($sformatf("cluster burst: event %0d has flags %06h and %0d clusters", n - event_base, event_flags[n],
                       event_clusters[n]));
    Apb::check(counter_address(0, COUNT_SKIPPED), 0);
    Apb::check(counter_address(23, COUNT_TIMEOUT), 0);

    // 64 triggers back to back again. Link l loses its first (27 l + 9) mod 64 packets, so each
    // link's first header skips a different number of events, up to 63 with 64 pending. That
    // packet carries 4 clusters, the others none.
    ids.delete();
    first = event_count;
    for (int k = 0; k < 64; k++) begin
      ids.push_back(Stimulus::new_ids());
      void'(Stimulus::trigger(ids[k][10:4], ids[k][3:0]));
    end
    for (int l = 0; l < LINKS; l++) begin
      int lost = (27 * l + 9) % 64;
      Stimulus::pad(l, TRIGGER_SETTLE + 3 * lost);
      for (int k = lost; k < 64; k++) begin
        Stimulus::clusters(words, k == lost ? 4 : 0, 1'b1);
        Stimulus::packet(l, Stimulus::header(ids[k][10:4], ids[k][3:0]), words);
      end
    end
    Wait::drain();
    for (int unsigned n = first; n < event_count; n++)
      for (int l = 0; l < LINKS; l++)
        if (event_flags[n][l] != (int'(n - first) < (27 * l + 9) % 64))
          fail($sformatf("skips: event %0d has flag %0d on link %0d", n - event_base, event_flags[n][l], l));
    for (int l = 0; l < 6; l++)
      Apb::check(counter_address(l, COUNT_SKIPPED), counters[l][COUNT_SKIPPED],
                 $sformatf("(SKIPPED of link %0d)", l));
  endtask

  // run 7: link errors from the model's case
  task automatic run_link_errors();
    Reset::start();
    Replay::load("link_errors");
    Replay::play();
  endtask

  // run 8: DR-09, APB reset in every cycle of a write crossing and of a read crossing
  task automatic run_apb_reset();
    localparam logic [11:0] TARGET = 12'h650;
    localparam logic [11:0] NEIGHBOUR = 12'h654;
    localparam logic [11:0] SPARE = 12'h7A8;
    logic [31:0] current;
    logic [31:0] value;
    logic [31:0] data;
    bit ended_before;
    int first_commit;
    Reset::start();
    current = 8;
    first_commit = -1;

    for (int k = 0; k < 28; k++) begin
      value = (current + 1 + random_below(30)) % 32;
      pclk_shift = real'(random_below(100)) / 100.0 * clk_half;
      Apb::sync();
      fork
        Apb::transfer(1'b1, TARGET, value);
      join_none
      Wait::cycles(k);
      #(clk_half / 2.0);
      ended_before = apb_last_ended;
      Apb::reset_pulse();
      Apb::transfer(1'b0, REG_ID, '0);
      if (!apb_last_ended || apb_last_error || apb_last_data !== BLOCK_ID)
        fail($sformatf("write sweep %0d: first access after the APB reset gives %08h", k, apb_last_data));
      Apb::read(TARGET, data);
      if (data == value) begin
        if (first_commit < 0)
          first_commit = k;
      end else if (data == current) begin
        if (ended_before)
          fail($sformatf("write sweep %0d: a completed write has no effect", k));
        if (first_commit >= 0)
          fail($sformatf("write sweep %0d: dropped although an earlier reset found it committed", k));
      end else begin
        fail($sformatf("write sweep %0d: register holds %02h, neither %02h nor %02h", k, data, current, value));
      end
      current = data;
    end
    $display("write sweep: the write commits from %0d clk cycles after its setup phase", first_commit);
    if (first_commit < 0)
      fail("write sweep: no write ever committed");
    Apb::check(NEIGHBOUR, 10, "(neighbour of the write)");
    Apb::check(TARGET - 4, 6, "(neighbour of the write)");
    Apb::check(REG_TIMEOUT, TIMEOUT_RESET, "(after the write sweep)");

    for (int k = 0; k < 28; k += 3) begin
      pclk_shift = real'(random_below(100)) / 100.0 * clk_half;
      value = random_below(32);
      Apb::sync();
      fork
        Apb::transfer(1'b0, TARGET, '0);
      join_none
      Wait::cycles(k);
      #(clk_half / 2.0);
      ended_before = apb_last_ended;
      if (ended_before && apb_last_data !== current)
        fail($sformatf("read sweep %0d: read gives %08h, expected %08h", k, apb_last_data, current));
      Apb::reset_pulse();
      Apb::transfer(1'b1, SPARE, value);
      if (!apb_last_ended || apb_last_error)
        fail($sformatf("read sweep %0d: first access after the APB reset failed", k));
      Apb::check(SPARE, value, "(written first after the reset)");
    end
    Apb::check(TARGET, current, "(read target)");
    revision_resets();
  endtask

  // run 9: core reset alone in mid-traffic
  task automatic run_core_reset();
    Reset::start();
    traffic_most = 8;
    traffic_gap = 60;
    traffic_on = 1'b1;
    fork
      Traffic::run();
    join_none
    for (int round = 0; round < 3; round++) begin
      Wait::cycles(250 + random_below(250));
      Apb::check(REG_REVISION, REVISION_VALUE, "(in traffic)");

      // the second reset finds fragments waiting in every buffer
      if (round == 1) begin
        @(negedge clk);
        up_ready = 1'b0;
        Wait::cycles(200);
      end

      // the reset cuts packets of 12 clusters on every link, with clusters in every sort window
      traffic_on = 1'b0;
      Wait::sent();
      Stimulus::uniform_event(12, 1'b0);
      Wait::cycles(TRIGGER_SETTLE + 4);

      // an access in flight when the reset asserts
      Apb::sync();
      fork
        Apb::transfer(1'b0, REG_EVENTS_SENT, '0);
      join_none
      Wait::cycles(2 + random_below(8));
      Reset::core(4, 1'b1);

      // first cycle after the reset: trigger, link idle, APB access
      @(negedge clk);
      up_ready = 1'b1;
      Stimulus::first_cycle_event(3, round == 1);
      Wait::cycles(RELEASE_EDGES);
      #1;
      if (!apb_last_ended)
        fail("APB access in flight at the core reset did not end");
      else if (apb_end_time > core_reset_time && !apb_last_error)
        fail("APB access in flight at the core reset ended without pslverr");
      Apb::after_core_reset(REG_ID, BLOCK_ID);
      Wait::drain();
      Apb::check(REG_EVENTS_SENT, 1, "(first event after the core reset)");
      for (int l = round; l < LINKS; l += 8)
        Apb::check(counter_address(l, COUNT_PROTOCOL), 0, "(after the core reset)");
      traffic_on = 1'b1;
    end
    traffic_on = 1'b0;
    traffic_stop = 1'b1;
    Wait::drain();
  endtask

  // run 10: both resets at their minimum lengths, swept over an APB transfer
  task automatic run_both_resets();
    localparam logic [11:0] TARGET = 12'h4DC;
    real asserted;
    Reset::start();
    traffic_most = 10;
    traffic_gap = 50;
    fork
      Traffic::run();
    join_none
    for (int k = 0; k < 9; k++) begin
      traffic_on = 1'b1;
      Wait::cycles(150 + random_below(150));
      pclk_shift = real'(random_below(100)) / 100.0 * clk_half;
      Apb::sync();
      fork
        Apb::transfer(1'b1, TARGET, 32'h15);
      join_none
      Wait::cycles(3 * k);
      @(posedge clk);
      #1;

      traffic_on = 1'b0;
      asserted = $realtime;
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      apb_abort = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      Stimulus::flush();
      fork
        begin
          Wait::cycles(4);
          #1;
          rst_n = 1'b1;
          Stimulus::flush();
          Stimulus::trigger_gap(RELEASE_EDGES);
          for (int l = 0; l < LINKS; l++)
            Stimulus::nothing(l, RELEASE_EDGES);
          Stimulus::first_cycle_event(2);
        end
        begin
          while ($realtime < asserted + 50.0)
            @(posedge apb_pclk);
          #1;
          apb_presetn = 1'b1;
          apb_abort = 1'b0;
          Apb::after_core_reset(TARGET, 14);
        end
      join
      Wait::drain();
    end
    traffic_on = 1'b0;
    traffic_stop = 1'b1;
    Wait::drain();
    Apb::check(REG_TIMEOUT, TIMEOUT_RESET, "(after both resets)");
  endtask

  // run 11: registers
  task automatic run_registers();
    logic [11:0] unmapped [5] = '{12'h018, 12'h100, 12'h3FC, 12'hB80, 12'hFFC};
    logic [31:0] data;
    logic [31:0] previous;
    longint unsigned clear_start;
    longint unsigned clear_end;
    int low;
    int high;
    Reset::start();

    // reset values
    Apb::check(REG_ID, BLOCK_ID);
    Apb::check(REG_TIMEOUT, TIMEOUT_RESET);
    Apb::check(REG_TRIG_DROPPED, 0);
    Apb::check(REG_PENDING, 0);
    Apb::check(REG_EVENTS_SENT, 0);
    for (int c = 1; c < CHIPS; c++)
      Apb::check(chip_order_address(0, c), 2 * c, "(chip-order reset value)");
    for (int l = 1; l < LINKS; l++)
      Apb::check(chip_order_address(l, l % CHIPS), 2 * (l % CHIPS), "(chip-order reset value)");
    for (int k = 0; k < 4; k++)
      Apb::check(counter_address(6 * k + 5, k), 0, "(counter reset value)");

    // access types
    Apb::write(REG_ID, 0);
    Apb::check(REG_ID, BLOCK_ID, "(write ignored)");
    Apb::write(REG_TIMEOUT, 5);
    Apb::check(REG_TIMEOUT, TIMEOUT_MIN, "(below the minimum)");
    Apb::write(REG_TIMEOUT, 32'hFFFF_FF21);
    Apb::check(12'h006, 32'h21, "(unused bits, paddr[1:0] ignored)");
    Apb::write(REG_TIMEOUT, TIMEOUT_RESET);
    Apb::write(REG_PENDING, 32'h7F);
    Apb::check(REG_PENDING, 0, "(write ignored)");
    Apb::write(chip_order_address(23, 15), 32'hFFFF_FFE7);
    Apb::check(chip_order_address(23, 15), 32'h07, "(unused bits)");
    Apb::check(chip_order_address(23, 14), 28, "(neighbour)");
    Apb::write(chip_order_address(23, 15), 30);

    // unmapped addresses
    foreach (unmapped[i]) begin
      Apb::refused(1'b1, unmapped[i]);
      Apb::refused(1'b0, unmapped[i]);
    end
    Apb::check(REG_TIMEOUT, TIMEOUT_RESET, "(after unmapped writes)");

    // chip-order rewrites on the uplink, from the model's case
    Reset::core(4, 1'b0);
    Wait::cycles(RELEASE_EDGES + 1);
    Replay::load("chip_order");
    Replay::play();

    // EVENTS_SENT counts and clears
    Apb::check(REG_EVENTS_SENT, case_header.size());
    Apb::write(REG_EVENTS_SENT, 0);
    Apb::check(REG_EVENTS_SENT, 0, "(after clearing)");
    Stimulus::random_event(3);
    Wait::drain();
    Apb::check(REG_EVENTS_SENT, 1);

    // read and clear a counter while it counts every three cycles
    count_stamps.delete();
    stamp_link = 3;
    clear_start = cycle;
    clear_end = cycle;
    for (int i = 0; i < 200; i++) begin
      logic [15:0] none [$];
      Stimulus::packet(3, Stimulus::cluster(1'b0), none);
    end
    previous = 0;
    for (int round = 0; round < 9; round++) begin
      Wait::cycles(random_below(24));
      Apb::sync();
      Apb::transfer(round % 3 == 2, counter_address(3, COUNT_PROTOCOL), 0);
      if (!apb_last_ended || apb_last_error) begin
        fail("counter access failed while counting");
      end else if (round % 3 == 2) begin
        clear_start = apb_start_cycle;
        clear_end = apb_end_cycle;
        previous = 0;
      end else begin
        data = apb_last_data;
        low = stamps_before(apb_start_cycle - COUNT_LATENCY) - stamps_before(clear_end);
        high = stamps_before(apb_end_cycle) - stamps_before(clear_start - COUNT_LATENCY);
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("counter reads %0d while counting, expected %0d to %0d", data, low, high));
        if (data < previous)
          fail($sformatf("counter went down from %0d to %0d while counting", previous, data));
        previous = data;
      end
    end
    Wait::sent();
    Wait::cycles(COUNT_LATENCY);
    Apb::read(counter_address(3, COUNT_PROTOCOL), data);
    low = stamps_before(cycle) - stamps_before(clear_end);
    high = stamps_before(cycle) - stamps_before(clear_start - COUNT_LATENCY);
    $display("counter after the last clear: %0d, %0d to %0d expected", data, low, high);
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("counter reads %0d after the stream, expected %0d to %0d", data, low, high));
    stamp_link = -1;

    // APB access during a core reset
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    Stimulus::flush();
    Apb::refused(1'b1, REG_TIMEOUT);
    Apb::refused(1'b0, REG_ID);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    Wait::cycles(40);
    Apb::check(REG_TIMEOUT, TIMEOUT_RESET, "(write during the core reset)");
    Apb::check(counter_address(3, COUNT_PROTOCOL), 0, "(after the core reset)");
    revision_registers();
  endtask

  // run 12: up_ready patterns with long traffic
  task automatic run_up_ready();
    int sizes [LINKS];
    Reset::start();

    // Partition 0 alternates empty and full fragments while the builder falls
    // behind the readers, which stream up to four events ahead. Then every link
    // queues fragments of random length while the uplink stands still.
    @(negedge clk);
    up_ready = 1'b0;
    for (int k = 0; k < 8; k++) begin
      foreach (sizes[l])
        sizes[l] = (l < 6) == (k % 2 == 1) ? 3 : 0;
      Stimulus::event_sizes(sizes, 1'b0);
      Stimulus::trigger_gap(8);
    end
    for (int k = 0; k < 24; k++) begin
      Stimulus::random_event(3);
      Stimulus::trigger_gap(4);
    end
    Wait::sent();
    Wait::cycles(100);
    @(negedge clk);
    up_ready = 1'b1;
    Wait::drain();

    traffic_most = 12;
    traffic_gap = 40;
    traffic_on = 1'b1;
    fork
      Traffic::run();
    join_none
    for (int pattern = 0; pattern < 9; pattern++) begin
      longint unsigned pattern_end = cycle + 320;
      while (cycle < pattern_end) begin
        case (pattern)
          0: begin
            @(negedge clk);
            up_ready = random_below(2);
          end
          1: begin
            @(negedge clk);
            up_ready = random_below(5) == 0;
          end
          2: begin
            @(negedge clk);
            up_ready = ~up_ready;
          end
          3, 4: begin
            @(negedge clk);
            up_ready = 1'b1;
            @(negedge clk);
            up_ready = 1'b0;
            repeat (pattern - 2) @(negedge clk);
          end
          5: begin
            @(negedge clk);
            up_ready = 1'b1;
            repeat (2) @(negedge clk);
            up_ready = 1'b0;
            repeat (4) @(negedge clk);
          end
          6: begin
            @(negedge clk);
            up_ready = 1'b1;
            @(negedge clk);
            up_ready = 1'b0;
            repeat (100) @(negedge clk);
          end
          7: begin
            @(negedge clk);
            up_ready = 1'b1;
            repeat (random_below(20)) @(negedge clk);
            up_ready = 1'b0;
            repeat (1 + random_below(40)) @(negedge clk);
          end
          default: begin
            @(negedge clk);
            up_ready = random_below(10) != 0;
          end
        endcase
      end
    end
    @(negedge clk);
    up_ready = 1'b1;
    traffic_on = 1'b0;
    traffic_stop = 1'b1;
    Wait::drain();
    $display("up_ready patterns: %0d events, %0d words", event_count - event_base, words_out);
  endtask

  // REVISION of release 1.3.1. Under a core reset a read ends with pslverr and data 0. Started in the first pclk
  // cycle after the reset it may still do so, or give the value, and started a pclk cycle later it must give the
  // value. An APB reset alone drops the access in flight, and the first access after it gives the value.
  task automatic revision_resets();
    int delays [3] = '{0, RELEASE_EDGES, 3 * RELEASE_EDGES};
    logic [31:0] expected;
    $display("case revision_resets");

    // core reset alone, with the read from rst_n's rise, from the core's release and a pclk cycle after that
    foreach (delays[i]) begin
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      Stimulus::flush();
      Apb::refused(1'b0, REG_REVISION);
      Apb::refused(1'b1, REG_REVISION);
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      Wait::cycles(delays[i]);
      Apb::transfer(1'b0, REG_REVISION, '0);
      expected = apb_last_error ? '0 : REVISION_VALUE;
      $display("REVISION read from %0d cycles after rst_n rises: pslverr %0d, data %08h", delays[i], apb_last_error,
               apb_last_data);
      if (!apb_last_ended)
        fail("REVISION read after the core reset did not end");
      else if (apb_last_data !== expected || (i == 2 && apb_last_error))
        fail($sformatf("REVISION read %0d cycles after the core reset gives %08h with pslverr %0d", delays[i],
                       apb_last_data, apb_last_error));
      Apb::check(REG_REVISION, REVISION_VALUE, "(after the core reset)");
    end

    // APB reset alone, from 0 to 24 clk cycles into the read
    for (int k = 0; k < 28; k += 4) begin
      pclk_shift = real'(random_below(100)) / 100.0 * clk_half;
      Apb::sync();
      fork
        Apb::transfer(1'b0, REG_REVISION, '0);
      join_none
      Wait::cycles(k);
      #(clk_half / 2.0);
      if (apb_last_ended && (apb_last_error || apb_last_data !== REVISION_VALUE))
        fail($sformatf("REVISION read %0d ended before the APB reset with %08h, pslverr %0d", k, apb_last_data,
                       apb_last_error));
      Apb::reset_pulse();
      Apb::transfer(1'b0, REG_REVISION, '0);
      if (!apb_last_ended || apb_last_error || apb_last_data !== REVISION_VALUE)
        fail($sformatf("REVISION read %0d: first read after the APB reset gives %08h, pslverr %0d", k,
                       apb_last_data, apb_last_error));
    end
  endtask

  // Reads of REVISION right after accesses that leave other data, bits 1:0 set, or pslverr in the answer path
  task automatic revision_registers();
    logic [15:0] none [$];
    $display("case revision_registers");
    Apb::check(REG_ID, BLOCK_ID);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after ID)");
    Apb::write(REG_REVISION, ~REVISION_VALUE);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after a write to it)");
    Apb::check(REG_REVISION | 12'h3, REVISION_VALUE, "(paddr[1:0] ignored)");

    Apb::write(REG_TIMEOUT, 32'hFF);
    Apb::check(REG_TIMEOUT, 32'hFF);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after TIMEOUT read as ff)");
    Apb::write(REG_TIMEOUT, TIMEOUT_RESET);

    Apb::write(chip_order_address(7, 3), 32'h1F);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after a chip-order write)");
    Apb::check(chip_order_address(7, 3), 32'h1F);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after a chip-order entry read as 1f)");
    Apb::write(chip_order_address(7, 3), 6);

    Apb::write(counter_address(9, COUNT_PROTOCOL), 0);
    repeat (3)
      Stimulus::packet(9, Stimulus::cluster(1'b0), none);
    Wait::sent();
    Wait::cycles(COUNT_LATENCY);
    Apb::check(counter_address(9, COUNT_PROTOCOL), 3);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after a counter read as 3)");

    Apb::write(mask_address(12), 1);
    Apb::check(mask_address(12), 1);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after LINK_MASK read as 1)");
    Apb::write(mask_address(12), 0);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after a LINK_MASK write)");

    Apb::refused(1'b0, 12'hFFC);
    Apb::check(REG_REVISION, REVISION_VALUE, "(after an access with pslverr)");
  endtask

  // +case=NAME plays one case of the run alone, without the run's own part (a REVISION task after both resets).
  task automatic run_test(input string name);
    string only = "";
    void'($value$plusargs("case=%s", only));
    if (only == "revision_resets" || only == "revision_registers") begin
      Reset::start();
      if (only == "revision_resets")
        revision_resets();
      else
        revision_registers();
      return;
    end
    if (only != "") begin
      ModelReplay::run_cases(name, only);
      return;
    end
    case (name)
      "workload": run_workload();
      "dr01": run_dr01();
      "dr03": run_dr03();
      "dr06": run_dr06();
      "dr07": run_dr07();
      "dr08_burst": run_dr08_burst();
      "link_errors": run_link_errors();
      "apb_reset": run_apb_reset();
      "core_reset": run_core_reset();
      "both_resets": run_both_resets();
      "registers": run_registers();
      "up_ready": run_up_ready();
      default: fail($sformatf("unknown run %s", name));
    endcase
    Wait::drain();
    ModelReplay::run_cases(name);
  endtask
