// Link and trigger drivers, fed from per-cycle queues

  logic [9:0] tx_queue [QUEUE_ROWS][$];
  logic [10:0] trig_queue [$];
  bit trig_queue_valid [$];
  bit link_quiet [LINKS];
  logic [10:0] recent_ids [$];

  // a link that sends idles only in the events of the stimulus
  int dead_link = -1;

  localparam logic [9:0] ITEM_IDLE = {1'b1, 1'b1, COMMA};
  localparam logic [9:0] ITEM_NONE = '0;

  // inputs change half a cycle before the edge that samples them
  always @(negedge clk) if (!model_replay) begin
    logic [9:0] item;
    for (int l = 0; l < LINKS; l++) begin
      if (tx_queue[l].size() > 0)
        item = tx_queue[l].pop_front();
      else
        item = link_quiet[l] ? ITEM_NONE : ITEM_IDLE;
      link_valid[l] = item[9];
      link_k[l] = item[8];
      link_data[8*l +: 8] = item[7:0];
    end
    if (trig_queue.size() > 0) begin
      trig_valid = trig_queue_valid.pop_front();
      {trig_l0id, trig_bcid} = trig_queue.pop_front();
    end else begin
      trig_valid = 1'b0;
      trig_l0id = '0;
      trig_bcid = '0;
    end
  end

  class Stimulus;

    static function automatic void flush();
      for (int l = 0; l < LINKS; l++)
        tx_queue[l].delete();
      trig_queue.delete();
      trig_queue_valid.delete();
    endfunction

    static function automatic void put(input int l, input logic [9:0] item);
      tx_queue[l].push_back(item);
    endfunction

    static function automatic void nothing(input int l, input int count);
      repeat (count)
        put(l, ITEM_NONE);
    endfunction

    static function automatic void put_word(input int l, input logic [15:0] word);
      put(l, {2'b10, word[15:8]});
      put(l, {2'b10, word[7:0]});
    endfunction

    static function automatic void packet(input int l, input logic [15:0] header, input logic [15:0] words [$]);
      put_word(l, header);
      foreach (words[i])
        put_word(l, words[i]);
      put(l, ITEM_IDLE);
    endfunction

    // pads a link with idles up to a queue position
    static function automatic void pad(input int l, input int position);
      while (tx_queue[l].size() < position)
        put(l, link_quiet[l] ? ITEM_NONE : ITEM_IDLE);
    endfunction

    // a trigger at the next free queue position, returned
    static function automatic int trigger(input logic [6:0] l0id, input logic [3:0] bcid);
      int position = trig_queue.size();
      trig_queue.push_back({l0id, bcid});
      trig_queue_valid.push_back(1'b1);
      return position;
    endfunction

    static function automatic void trigger_gap(input int count);
      repeat (count) begin
        trig_queue.push_back('0);
        trig_queue_valid.push_back(1'b0);
      end
    endfunction

    static function automatic logic [15:0] header(input logic [6:0] l0id, input logic [3:0] bcid);
      return {HEADER_TYPE, l0id, bcid};
    endfunction

    // Clusters away from the chip edges never merge, so their count reaches the uplink unchanged.
    static function automatic logic [15:0] cluster(input bit inner);
      logic [7:0] address;
      address = inner ? 8'(8 + random_below(240)) : 8'(random_word());
      return {1'b0, 4'(random_word()), address, 3'(random_word())};
    endfunction

    static function automatic void clusters(output logic [15:0] words [$], input int count, input bit inner);
      words.delete();
      repeat (count)
        words.push_back(cluster(inner));
    endfunction

    // L0ID and BCID not used by the last hundred events
    static function automatic logic [10:0] new_ids();
      logic [10:0] ids;
      bit used;
      do begin
        ids = 11'(random_word());
        used = 1'b0;
        foreach (recent_ids[i])
          if (recent_ids[i] == ids)
            used = 1'b1;
      end while (used);
      recent_ids.push_back(ids);
      if (recent_ids.size() > 100)
        void'(recent_ids.pop_front());
      return ids;
    endfunction

    // one event: a trigger now and one packet per link after the settle time
    static function automatic void event_sizes(input int sizes [LINKS], input bit inner);
      logic [10:0] ids;
      logic [15:0] words [$];
      int position;
      ids = new_ids();
      position = trigger(ids[10:4], ids[3:0]);
      for (int l = 0; l < LINKS; l++) begin
        if (l == dead_link)
          continue;
        pad(l, position + TRIGGER_SETTLE);
        clusters(words, sizes[l], inner);
        packet(l, header(ids[10:4], ids[3:0]), words);
      end
    endfunction

    // First cycle after a core reset: a trigger and an idle on every link, then the
    // packets after a silent settle time. With junk, the links send two data bytes
    // before the idle instead, which a link that took the idles of the release
    // edges would count as a headerless packet.
    static function automatic void first_cycle_event(input int count, input bit junk = 1'b0);
      logic [10:0] ids;
      logic [15:0] words [$];
      int position;
      ids = new_ids();
      position = trigger(ids[10:4], ids[3:0]);
      for (int l = 0; l < LINKS; l++) begin
        if (junk)
          put_word(l, 16'h5555);
        put(l, ITEM_IDLE);
        nothing(l, TRIGGER_SETTLE);
        clusters(words, count, 1'b0);
        packet(l, header(ids[10:4], ids[3:0]), words);
      end
    endfunction

    static function automatic void uniform_event(input int count, input bit inner);
      int sizes [LINKS];
      foreach (sizes[l])
        sizes[l] = count;
      event_sizes(sizes, inner);
    endfunction

    static function automatic void random_event(input int most);
      int sizes [LINKS];
      foreach (sizes[l])
        sizes[l] = random_below(most + 1);
      event_sizes(sizes, 1'b0);
    endfunction

    static function automatic bit all_sent();
      if (trig_queue.size() > 0)
        return 1'b0;
      for (int l = 0; l < LINKS; l++)
        if (tx_queue[l].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // events and buffer words that may still sit in the block
    static function automatic int pending();
      int queued = 0;
      foreach (trig_queue_valid[i])
        if (trig_queue_valid[i])
          queued++;
      return int'(event_count - done_count) + queued;
    endfunction

    static function automatic int backlog();
      int most = 0;
      for (int l = 0; l < LINKS; l++) begin
        int words = expected_event[l].size() + link_window[l].size() + tx_queue[l].size() / 2;
        if (words > most)
          most = words;
      end
      return most + pending();
    endfunction

  endclass

  class Wait;

    static task automatic cycles(input int count);
      repeat (count)
        @(posedge clk);
    endtask

    static task automatic sent();
      while (!Stimulus::all_sent())
        @(posedge clk);
      Wait::cycles(2);
    endtask

    static task automatic room(input int most_events, input int most_words);
      while (Stimulus::pending() >= most_events || Stimulus::backlog() >= most_words)
        @(posedge clk);
    endtask

    // waits until every event has left, and fails once the uplink has stood still for the limit
    static task automatic drain(input int limit = 3000);
      longint unsigned moved = cycle;
      longint unsigned seen = words_out;
      Wait::sent();
      while (done_count < event_count || check_in_event) begin
        if (words_out != seen) begin
          seen = words_out;
          moved = cycle;
        end
        if (cycle - moved > limit) begin
          fail($sformatf("drain: %0d of %0d events out, and no word for %0d cycles", done_count - event_base,
                         event_count - event_base, limit));
          return;
        end
        @(posedge clk);
      end
      for (int l = 0; l < LINKS; l++)
        if (dut_event[l].size() > 0 || expected_event[l].size() > 0)
          fail($sformatf("drain: link %0d has clusters left over", l));
    endtask

  endclass
