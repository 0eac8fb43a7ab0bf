// Model replay: the cases of tests/stall_reset, played after a run and judged against the model's events

  localparam int REPLAY_EVENTS = 1024;
  localparam int QUIET_LIMIT = 3000;
  localparam logic [3:0] OP_READY = 4'h9;
  localparam logic [3:0] OP_RESET = 4'hA;
  localparam logic [3:0] OP_SCAN = 4'hB;
  localparam logic [3:0] OP_APB = 4'hC;
  localparam logic [3:0] OP_CHOICE = 4'hD;
  localparam logic [3:0] OP_READ_ANY = 4'hE;
  localparam int APB_BACKGROUND = 0;
  localparam int APB_REFUSED_WRITE = 1;
  localparam int APB_REFUSED_READ = 2;
  localparam int APB_THEN_CORE = 3;
  localparam int APB_THEN_APB = 4;
  localparam int APB_THEN_BOTH = 5;
  localparam int OUTCOMES = 8;

  // A LINK_MASK write cuts at a cycle T from 25 to 17 cycles before the clk edge that sees pready. One cycle more
  // on each side covers the step between the pins' cycle and the pclk edge that the bench sees.
  localparam int MASK_EARLY = 26;
  localparam int MASK_LATE = -16;
  localparam logic [63:0] SCAN_SEED = 64'h9E37_79B9_7F4A_7C15;

  // Run and case, a pair a line, played in this order after the run's own part
  string replay_table [$] = '{
    "dr01", "close_fifo",
    "dr01", "merge_boundary",
    "dr01", "merge_edges",
    "dr01", "stale_entry_36",
    "dr03", "long_fragments",
    "dr03", "d1r1_streamed",
    "dr03", "lane_late",
    "dr06", "stale_entry",
    "dr06", "flag_wrap",
    "dr06", "room_fill",
    "dr06", "room_mix64",
    "dr07", "unit_16",
    "dr07", "silent_300",
    "dr07", "last_timeout",
    "dr08_burst", "skip_25",
    "dr08_burst", "skip_63",
    "dr08_burst", "owed_trailers",
    "link_errors", "bad_type",
    "link_errors", "timeout_bit_5",
    "link_errors", "header_distance",
    "link_errors", "wrap_first_hit",
    "link_errors", "stale_headers",
    "apb_reset", "drop_1024",
    "core_reset", "reset_in_window",
    "core_reset", "scan_reset",
    "core_reset", "stream_late",
    "both_resets", "reset_in_search",
    "both_resets", "room_reset",
    "registers", "chip_order_far",
    "registers", "room_first_drop",
    "registers", "chip_order_near",
    "registers", "chip_order_all",
    "up_ready", "pending_from_60",
    "up_ready", "room_line6",
    "up_ready", "room_far",
    "dr01", "mask_links",
    "dr01", "mask_pending",
    "dr01", "mask_race_timeout",
    "dr03", "mask_race_trigger",
    "dr03", "mask_race_header",
    "dr08_burst", "mask_race_skip",
    "dr08_burst", "mask_race_drop",
    "apb_reset", "mask_registers",
    "core_reset", "mask_resets",
    "core_reset", "mask_hold",
    "both_resets", "mask_stale",
    "core_reset", "mask_cut_flag",
    "up_ready", "mask_cut_overflow",
    "both_resets", "mask_mixed",
    "link_errors", "mask_race_cut"
  };

  // expected events, and the first event of each segment
  string replay_name;
  logic [31:0] replay_header [REPLAY_EVENTS];
  logic [31:0] replay_trailer [OUTCOMES][REPLAY_EVENTS];
  int unsigned replay_events;
  int unsigned replay_first [REPLAY_EVENTS];
  int unsigned replay_event [QUEUE_ROWS][$];
  logic [31:0] replay_slot [QUEUE_ROWS][$];

  // Clusters that depend on the outcome of a mask write, each with the outcomes that list it, and the clusters
  // that the link has sent for such an event so far
  int unsigned replay_choice_event [QUEUE_ROWS][$];
  logic [31:0] replay_choice_slot [QUEUE_ROWS][$];
  logic [OUTCOMES-1:0] replay_choice_outcomes [QUEUE_ROWS][$];
  logic [31:0] replay_got [QUEUE_ROWS][$];

  // a function, because the simulator mishandles queue pushes inside tasks
  function automatic void replay_load(input string name);
    string path = {source_root(), "tests/stall_reset/", name, ".mem"};
    bit ended = 1'b0;
    int unsigned segment = 0;
    logic [31:0] slot;
    int l;
    replay_name = name;
    foreach (case_memory[i])
      case_memory[i] = '0;
    $readmemh(path, case_memory);
    for (int k = 0; k < LINKS; k++) begin
      replay_event[k].delete();
      replay_slot[k].delete();
      replay_choice_event[k].delete();
      replay_choice_slot[k].delete();
      replay_choice_outcomes[k].delete();
      replay_got[k].delete();
    end
    replay_events = 0;
    replay_first[0] = 0;
    for (int i = 0; i < CASE_WORDS && !ended; i++) begin
      slot = case_memory[i][31:0];
      if (replay_events >= REPLAY_EVENTS - 1 || segment >= REPLAY_EVENTS - 2) begin
        fail($sformatf("case %s has more events or segments than the bench holds", name));
        break;
      end
      case (case_memory[i][255:252])
        OP_HEADER: begin
          replay_header[replay_events] = slot;
          replay_events++;
        end
        OP_CLUSTER: begin
          l = int'(slot[29:25]);
          if (case_memory[i][63:56] != '0) begin
            replay_choice_event[l].push_back(replay_events - 1);
            replay_choice_slot[l].push_back(slot);
            replay_choice_outcomes[l].push_back(case_memory[i][63:56]);
          end else begin
            replay_event[l].push_back(replay_events - 1);
            replay_slot[l].push_back(slot);
          end
        end
        OP_TRAILER:
          for (int k = 0; k < OUTCOMES; k++)
            if (case_memory[i][63:56] == '0 || case_memory[i][56 + k])
              replay_trailer[k][replay_events - 1] = slot;
        OP_RESET, OP_APB: begin
          if (case_memory[i][255:252] == OP_RESET || int'(case_memory[i][47:44]) inside {APB_THEN_CORE, APB_THEN_BOTH})
          begin
            segment++;
            replay_first[segment] = replay_events;
          end
        end
        OP_END: ended = 1'b1;
        default: ;
      endcase
    end
    replay_first[segment + 1] = replay_events;
    if (!ended || replay_events == 0)
      fail($sformatf("case %s is missing or has no end", path));
    $display("case %s: %0d events in %0d segments", path, replay_events, segment + 1);
  endfunction

  // Case checker. Events of a segment must leave in order, each link's clusters in the model's order. An event
  // that the case does not list is one that a core reset will cut: its words are held and must not reach a trailer.
  bit replay_started;
  bit replay_scan;
  int unsigned replay_segment;
  int unsigned replay_next;
  int unsigned replay_done;
  bit replay_in_event;
  bit replay_listed;
  int unsigned replay_cut_words;
  int unsigned replay_reset_edges;
  int unsigned replay_release_edges;
  bit replay_ready_1;
  bit replay_ready_2;
  longint unsigned replay_last_word;

  // Outcomes of a mask write that meets traffic, those still in line with the uplink and the reads
  logic [OUTCOMES-1:0] replay_alive;
  logic [OUTCOMES-1:0] replay_listed_outcomes;
  int replay_outcome_first [OUTCOMES];
  int replay_outcome_last [OUTCOMES];
  bit replay_chosen;
  bit replay_trace;
  int unsigned replay_driven;
  int unsigned replay_write_from;
  bit replay_write_busy;
  bit replay_pready_1;
  int replay_pready_at;
  int replay_writes;

  function automatic void replay_checker_reset();
    replay_started = 1'b0;
    replay_scan = 1'b0;
    replay_segment = 0;
    replay_next = 0;
    replay_done = 0;
    replay_in_event = 1'b0;
    replay_listed = 1'b0;
    replay_cut_words = 0;
    replay_reset_edges = 0;
    replay_release_edges = 0;
    replay_ready_1 = 1'b0;
    replay_ready_2 = 1'b0;
    replay_last_word = cycle;
    replay_alive = '1;
    replay_listed_outcomes = '0;
    replay_chosen = 1'b0;
    replay_trace = $test$plusargs("replay_trace");
    replay_driven = 0;
    replay_write_busy = 1'b0;
    replay_pready_1 = 1'b0;
    replay_pready_at = -1;
    replay_writes = 0;
  endfunction

  function automatic void replay_outcomes(input logic [OUTCOMES-1:0] keep, input string what);
    if ((replay_alive & keep) == '0)
      fail($sformatf("%s fits none of outcomes %b", what, replay_alive));
    else if ((replay_alive & ~keep) != '0)
      $display("case %s: %s leaves outcomes %b", replay_name, what, replay_alive & keep);
    replay_alive &= keep;
  endfunction

  // The clusters that a link sent for an event whose clusters depend on the outcome keep the outcomes that list
  // exactly these, in this order.
  function automatic void replay_choose_clusters(input int l, input int unsigned e);
    logic [OUTCOMES-1:0] keep = '0;
    for (int k = 0; k < OUTCOMES; k++) begin
      int taken = 0;
      bit same = 1'b1;
      for (int i = 0; i < replay_choice_event[l].size() && replay_choice_event[l][i] == replay_next; i++)
        if (replay_choice_outcomes[l][i][k]) begin
          if (taken >= replay_got[l].size() || replay_got[l][taken] != replay_choice_slot[l][i])
            same = 1'b0;
          taken++;
        end
      keep[k] = same && taken == replay_got[l].size();
    end
    while (replay_choice_event[l].size() > 0 && replay_choice_event[l][0] == replay_next) begin
      void'(replay_choice_event[l].pop_front());
      void'(replay_choice_slot[l].pop_front());
      void'(replay_choice_outcomes[l].pop_front());
    end
    replay_outcomes(keep, $sformatf("link %0d: event %0d with %0d clusters", l, e, replay_got[l].size()));
    replay_got[l].delete();
  endfunction

  // the outcomes left to the last background write once its events and reads are through
  function automatic void replay_report();
    for (int k = 0; k < OUTCOMES; k++)
      if (replay_alive[k])
        $display("case %s: write %0d gave outcome %0d (mask from cycles %0d to %0d)", replay_name, replay_writes, k,
                 replay_outcome_first[k], replay_outcome_last[k]);
  endfunction

  function automatic void replay_take(input logic [31:0] slot);
    int l;
    int unsigned e = replay_next - replay_first[replay_segment];
    if (replay_trace && slot[31:30] != SLOT_EMPTY)
      $display("case %s: cycle %0d slot %08h", replay_name, cycle, slot);
    case (slot[31:30])
      SLOT_EMPTY: begin
        if (slot != '0)
          fail($sformatf("empty slot %08h is not all zero", slot));
      end
      SLOT_HEADER: begin
        if (replay_in_event)
          fail($sformatf("header %08h inside an event", slot));
        replay_in_event = 1'b1;
        replay_listed = replay_next < replay_first[replay_segment + 1];
        if (!replay_listed) begin
          replay_cut_words++;
          return;
        end
        if (slot != replay_header[replay_next])
          fail($sformatf("event %0d header %08h, expected %08h", e, slot, replay_header[replay_next]));
      end
      SLOT_CLUSTER: begin
        if (!replay_in_event) begin
          fail($sformatf("cluster %08h outside an event", slot));
          return;
        end
        if (!replay_listed) begin
          replay_cut_words++;
          return;
        end
        l = int'(slot[29:25]);
        if (l >= LINKS || slot[8:0] != '0) begin
          fail($sformatf("cluster slot %08h is malformed", slot));
          return;
        end
        if (replay_choice_event[l].size() > 0 && replay_choice_event[l][0] == replay_next) begin
          replay_got[l].push_back(slot);
          return;
        end
        if (replay_event[l].size() == 0 || replay_event[l][0] != replay_next) begin
          fail($sformatf("link %0d: event %0d has an extra cluster %08h", l, e, slot));
          return;
        end
        if (replay_slot[l][0] != slot)
          fail($sformatf("link %0d: event %0d cluster %08h, expected %08h", l, e, slot, replay_slot[l][0]));
        void'(replay_event[l].pop_front());
        void'(replay_slot[l].pop_front());
      end
      SLOT_TRAILER: begin
        if (!replay_in_event) begin
          fail($sformatf("trailer %08h outside an event", slot));
          return;
        end
        replay_in_event = 1'b0;
        if (!replay_listed) begin
          fail($sformatf("event %0d of segment %0d is not in the case", e, replay_segment));
          return;
        end
        for (int k = 0; k < LINKS; k++) begin
          int missing = 0;
          while (replay_event[k].size() > 0 && replay_event[k][0] == replay_next) begin
            missing++;
            void'(replay_event[k].pop_front());
            void'(replay_slot[k].pop_front());
          end
          if (missing > 0)
            fail($sformatf("link %0d: event %0d ended without %0d of its clusters", k, e, missing));
          if (replay_choice_event[k].size() > 0 && replay_choice_event[k][0] == replay_next)
            replay_choose_clusters(k, e);
        end
        if (replay_chosen) begin
          logic [OUTCOMES-1:0] keep = '0;
          for (int k = 0; k < OUTCOMES; k++)
            keep[k] = slot == replay_trailer[k][replay_next];
          replay_outcomes(keep, $sformatf("event %0d trailer %08h", e, slot));
        end else if (slot != replay_trailer[0][replay_next]) begin
          fail($sformatf("event %0d trailer %08h, expected %08h", e, slot, replay_trailer[0][replay_next]));
        end
        replay_next++;
        replay_done++;
      end
    endcase
  endfunction

  // A core reset ends the segment. Every listed event must have left, and a cut event's words are dropped.
  function automatic void replay_end_segment();
    if (replay_next != replay_first[replay_segment + 1])
      fail($sformatf("reset: %0d events of segment %0d never left", replay_first[replay_segment + 1] - replay_next,
                     replay_segment));
    if (replay_cut_words > 0)
      $display("reset: %0d slots of the cut event are not checked", replay_cut_words);
    replay_segment++;
    replay_next = replay_first[replay_segment];
    replay_done = 0;
    replay_in_event = 1'b0;
    replay_cut_words = 0;
  endfunction

  // From the first cycle of a scan burst to the core reset after it, the uplink is not judged.
  always @(posedge clk) begin
    if (model_replay && replay_write_busy && apb_pready === 1'b1 && !replay_pready_1)
      replay_pready_at = int'(replay_driven - replay_write_from) - 1;
    replay_pready_1 = apb_pready === 1'b1;
    if (model_replay && replay_started) begin
      if (rst_n === 1'b0) begin
        if (replay_reset_edges == 0 && replay_release_edges > RELEASE_EDGES)
          replay_end_segment();
        replay_reset_edges++;
        replay_release_edges = 0;
      end else begin
        if (replay_release_edges <= RELEASE_EDGES)
          replay_release_edges++;
        replay_reset_edges = 0;
      end

      if (replay_release_edges <= RELEASE_EDGES) begin
        if ((replay_reset_edges >= 2 || replay_release_edges > 0) && (up_valid !== 1'b0 || up_data !== '0))
          fail("uplink is not silent while the core is in reset");
        replay_ready_1 = 1'b0;
        replay_ready_2 = 1'b0;
      end else if (!replay_scan) begin
        if (up_valid === 1'b1 && up_ready !== 1'b1 && !replay_ready_1 && !replay_ready_2)
          fail("up_valid high although up_ready was low for the last three cycles");
        replay_ready_2 = replay_ready_1;
        replay_ready_1 = (up_ready === 1'b1);
        if (up_valid === 1'b1) begin
          replay_last_word = cycle;
          replay_take(up_data[31:0]);
          replay_take(up_data[63:32]);
        end else if (up_valid !== 1'b0) begin
          fail("up_valid is unknown");
        end
      end
    end
  end

  // Scan stimulus has a generator of its own with a fixed seed, restarted by every case.
  logic [63:0] scan_rng_state;

  function automatic logic [31:0] scan_word();
    scan_rng_state ^= scan_rng_state << 13;
    scan_rng_state ^= scan_rng_state >> 7;
    scan_rng_state ^= scan_rng_state << 17;
    return scan_rng_state[63:32];
  endfunction

  // Drivers. Inputs change on the falling edge, and an up_ready record takes effect with the next cycle driven.
  // While the player waits (APB access, drain), links that sent something in the last cycle send commas and the
  // others stay silent, so a packet that the case leaves open stays open.
  logic replay_ready_level;
  logic [LINKS-1:0] hold_mask;

  class ModelReplay;

    static task automatic drive_cycle(input logic [251:0] bits);
      @(negedge clk);
      up_ready = replay_ready_level;
      trig_valid = bits[251];
      trig_l0id = bits[250:244];
      trig_bcid = bits[243:240];
      link_valid = bits[239:216];
      link_k = bits[215:192];
      link_data = bits[191:0];
      hold_mask = bits[239:216];
      replay_driven++;
    endtask

    static task automatic drive_idle(input logic [LINKS-1:0] commas);
      @(negedge clk);
      up_ready = replay_ready_level;
      trig_valid = 1'b0;
      link_valid = commas;
      link_k = commas;
      link_data = {LINKS{COMMA}};
      hold_mask = commas;
      replay_driven++;
    endtask

    static task automatic wait_events(input int unsigned count);
      replay_last_word = cycle;
      while (replay_done < count) begin
        ModelReplay::drive_idle(hold_mask);
        if (cycle > replay_last_word + QUIET_LIMIT) begin
          fail($sformatf("%0d of %0d events left, then no word for %0d cycles", replay_done, count, QUIET_LIMIT));
          break;
        end
      end
    endtask

    // APB master on apb_pclk. The inputs are left at commas, which hold for the length of the access.
    static task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                       output logic [31:0] rdata, input bit refused = 1'b0);
      int waited = 0;
      @(posedge apb_pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(posedge apb_pclk);
      #1;
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited > 100) begin
          fail($sformatf("APB access to %03h gets no pready", address));
          break;
        end
      end
      rdata = apb_prdata;
      if (refused && apb_pslverr !== 1'b1)
        fail($sformatf("APB access to %03h ends without pslverr", address));
      else if (refused && !write && rdata !== '0)
        fail($sformatf("refused read of %03h gives %08h", address, rdata));
      else if (!refused && apb_pslverr !== 1'b0)
        fail($sformatf("APB access to %03h ends with pslverr", address));
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    endtask

    static task automatic core_reset(input int unsigned length, input bit apb_too = 1'b0);
      bit both;
      @(negedge clk);
      both = replay_scan || apb_too;
      rst_n = 1'b0;
      apb_presetn = !both;
      replay_scan = 1'b0;
      up_ready = replay_ready_level;
      trig_valid = 1'b0;
      link_valid = '0;
      hold_mask = '0;
      repeat (length)
        @(negedge clk);

      // After scan both domains are reset, because chain 35 shifts the apb_pclk registers as well. apb_presetn is
      // released just after a pclk edge and rst_n at the next falling clk edge, as at the first reset.
      if (both) begin
        @(posedge apb_pclk);
        #1;
        apb_presetn = 1'b1;
        @(negedge clk);
      end
      rst_n = 1'b1;
      repeat (RELEASE_EDGES)
        @(negedge clk);
    endtask

    // A write that runs while the records go on. The cycle in which pready rises is counted from the record.
    static task automatic background_write(input logic [11:0] address, input logic [31:0] wdata);
      logic [31:0] data;
      logic [OUTCOMES-1:0] fit = '0;
      replay_chosen = 1'b1;
      replay_alive = replay_listed_outcomes;
      replay_writes++;
      replay_write_busy = 1'b1;
      replay_write_from = replay_driven;
      replay_pready_at = -1;
      ModelReplay::apb_transfer(1'b1, address, wdata, data);
      replay_write_busy = 1'b0;
      $display("case %s: pready of the mask write in cycle %0d", replay_name, replay_pready_at);
      for (int k = 0; k < OUTCOMES; k++)
        if (replay_listed_outcomes[k] && replay_outcome_first[k] <= replay_pready_at + MASK_LATE
            && replay_outcome_last[k] >= replay_pready_at - MASK_EARLY) begin
          fit[k] = 1'b1;
          $display("case %s: outcome %0d (mask from cycles %0d to %0d) fits", replay_name, k, replay_outcome_first[k],
                   replay_outcome_last[k]);
        end
      replay_outcomes(fit, $sformatf("pready of the mask write in cycle %0d", replay_pready_at));

      // A case may hold more writes like this one, each after the events of the last have left.
      replay_listed_outcomes = '0;
    endtask

    // APB reset at its minimum length from the next clk cycle, released just after a pclk edge
    static task automatic apb_reset();
      real asserted;
      @(negedge clk);
      apb_presetn = 1'b0;
      asserted = $realtime;
      while ($realtime < asserted + 50.0)
        @(posedge apb_pclk);
      #1;
      apb_presetn = 1'b1;
    endtask

    static task automatic apb_record(input logic [255:0] word);
      logic [31:0] data;
      case (int'(word[47:44]))
        APB_BACKGROUND:
          fork
            ModelReplay::background_write(word[43:32], word[31:0]);
          join_none
        APB_REFUSED_WRITE, APB_REFUSED_READ: begin
          ModelReplay::drive_idle(hold_mask);
          ModelReplay::apb_transfer(word[47:44] == APB_REFUSED_WRITE, word[43:32], word[31:0], data, 1'b1);
        end
        default: begin
          ModelReplay::drive_idle(hold_mask);
          ModelReplay::apb_transfer(1'b1, word[43:32], word[31:0], data);
          if (word[47:44] == APB_THEN_APB)
            ModelReplay::apb_reset();
          else
            ModelReplay::core_reset(8, word[47:44] == APB_THEN_BOTH);
        end
      endcase
    endtask

    // An outcome of the next background write, with the cycles from which the mask gives it. Once pready is seen,
    // an outcome is kept if those cycles meet the window before it.
    static function automatic void choice(input logic [255:0] word);
      int index = int'(word[50:48]);
      if (index == 0 && replay_writes > 0)
        replay_report();
      replay_listed_outcomes[index] = 1'b1;
      replay_outcome_first[index] = int'(word[31:16]);
      replay_outcome_last[index] = int'(word[15:0]);
    endfunction

    // reads of one address in a row, each with the outcomes that give its value
    static task automatic read_any(inout int i);
      logic [11:0] address = case_memory[i][43:32];
      logic [31:0] data;
      logic [OUTCOMES-1:0] keep = '0;
      ModelReplay::drive_idle(hold_mask);
      ModelReplay::apb_transfer(1'b0, address, '0, data);
      while (case_memory[i][255:252] == OP_READ_ANY && case_memory[i][43:32] == address) begin
        if (data === case_memory[i][31:0])
          keep |= case_memory[i][55:48];
        i++;
      end
      i--;
      replay_outcomes(keep, $sformatf("read of %03h (%08h)", address, data));
    endtask

    // Scan mode rises at one falling edge, scan_en is high from the next for the given cycles with every input
    // at random, falls, and scan_mode falls one cycle later with the links silent. up_ready keeps its level.
    static task automatic scan_burst(input int unsigned length);
      logic [31:0] word;
      @(negedge clk);
      scan_mode = 1'b1;
      replay_scan = 1'b1;
      repeat (length) begin
        @(negedge clk);
        scan_en = 1'b1;
        scan_in[31:0] = scan_word();
        word = scan_word();
        scan_in[35:32] = word[3:0];
        word = scan_word();
        link_valid = word[LINKS-1:0];
        word = scan_word();
        link_k = word[LINKS-1:0];
        for (int k = 0; k < LINKS / 4; k++)
          link_data[32*k +: 32] = scan_word();
        word = scan_word();
        trig_valid = word[0];
        trig_l0id = word[7:1];
        trig_bcid = word[11:8];
      end
      @(negedge clk);
      scan_en = 1'b0;
      @(negedge clk);
      scan_mode = 1'b0;
      scan_in = '0;
      link_valid = '0;
      trig_valid = 1'b0;
      hold_mask = '0;
    endtask

    static task automatic play();
      logic [255:0] word;
      logic [31:0] data;
      for (int i = 0; i < CASE_WORDS; i++) begin
        word = case_memory[i];
        case (word[255:252])
          OP_CYCLE: ModelReplay::drive_cycle(word[251:0]);
          OP_GAP:
            repeat (int'(word[31:0]))
              ModelReplay::drive_idle(word[55:32]);
          OP_WRITE: begin
            ModelReplay::drive_idle(hold_mask);
            ModelReplay::apb_transfer(1'b1, word[43:32], word[31:0], data);
          end
          OP_READ: begin
            ModelReplay::drive_idle(hold_mask);
            ModelReplay::apb_transfer(1'b0, word[43:32], '0, data);
            if (data !== word[31:0])
              fail($sformatf("read of %03h gives %08h, model %08h", word[43:32], data, word[31:0]));
          end
          OP_DRAIN: ModelReplay::wait_events(int'(word[31:0]));
          OP_READY: replay_ready_level = word[0];
          OP_RESET: ModelReplay::core_reset(int'(word[31:0]));
          OP_SCAN: ModelReplay::scan_burst(int'(word[31:0]));
          OP_APB: ModelReplay::apb_record(word);
          OP_CHOICE: ModelReplay::choice(word);
          OP_READ_ANY: ModelReplay::read_any(i);
          default: ;
        endcase
        if (word[255:252] == OP_END)
          break;
      end
      if (replay_scan)
        fail("a scan burst is not followed by a core reset");
      ModelReplay::wait_events(replay_first[replay_segment + 1] - replay_first[replay_segment]);
      repeat (200)
        ModelReplay::drive_idle(hold_mask);
      if (replay_in_event || replay_cut_words > 0)
        fail("an event that the case does not list has begun to leave");
      for (int l = 0; l < LINKS; l++)
        if (replay_event[l].size() + replay_choice_event[l].size() > 0)
          fail($sformatf("link %0d: %0d clusters of the case never left", l,
                         replay_event[l].size() + replay_choice_event[l].size()));
      if (replay_chosen) begin
        replay_report();
        $display("case %s: outcome %b", replay_name, replay_alive);
      end
    endtask

    // One case from both resets, as the model assumes. The queue driver, the prediction and the uplink checker
    // of the runs stand aside from here to the end of the run.
    static task automatic run(input string name);
      longint unsigned first;
      @(negedge clk);
      model_replay = 1'b1;
      replay_checker_reset();
      scan_rng_state = SCAN_SEED;
      first = cycle;
      rst_n = 1'b1;
      apb_presetn = 1'b1;
      link_data = '0;
      link_k = '0;
      link_valid = '0;
      trig_valid = 1'b0;
      trig_l0id = '0;
      trig_bcid = '0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
      up_ready = 1'b1;
      replay_ready_level = 1'b1;
      hold_mask = '1;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = '0;
      replay_load(name);

      // Both resets after 12 cycles with the clocks running, as at time 0
      repeat (12)
        @(negedge clk);
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      repeat (10)
        @(negedge clk);
      @(posedge apb_pclk);
      #1;
      apb_presetn = 1'b1;
      @(negedge clk);
      replay_started = 1'b1;
      rst_n = 1'b1;
      repeat (RELEASE_EDGES + 4)
        ModelReplay::drive_idle('1);

      ModelReplay::play();
      $display("case %s: %0d cycles, run at %0d cycles", name, cycle - first, cycle);
    endtask

    // every case of a run from the table, or only the one named
    static task automatic run_cases(input string run_name, input string only = "");
      bit played = 1'b0;
      string runs [12] = '{"workload", "dr01", "dr03", "dr06", "dr07", "dr08_burst", "link_errors", "apb_reset",
                           "core_reset", "both_resets", "registers", "up_ready"};
      for (int i = 0; i < replay_table.size(); i += 2) begin
        bit known = 1'b0;
        foreach (runs[r])
          if (replay_table[i] == runs[r])
            known = 1'b1;
        if (!known || i + 1 >= replay_table.size())
          fail($sformatf("case table: %s is not a run", replay_table[i]));
      end
      for (int i = 0; i + 1 < replay_table.size(); i += 2)
        if (replay_table[i] == run_name && (only == "" || replay_table[i + 1] == only)) begin
          ModelReplay::run(replay_table[i + 1]);
          played = 1'b1;
        end
      if (only != "" && !played)
        fail($sformatf("case %s is not one of run %s", only, run_name));
    endtask

  endclass
