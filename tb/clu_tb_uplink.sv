// Uplink checker: slot stream, event order, per-link cluster order and the skid rule

  // The core leaves reset at the fourth clk edge after rst_n rises and takes
  // inputs from the next edge on.
  localparam int RELEASE_EDGES = 4;

  bit reset_seen;
  int unsigned reset_edges;
  int unsigned core_edges;

  bit check_in_event;
  int unsigned check_next;
  int unsigned dut_event [QUEUE_ROWS][$];
  logic [31:0] dut_slot [QUEUE_ROWS][$];
  int unsigned trailer_event [$];
  logic [LINKS-1:0] trailer_flags [$];
  bit ready_1;
  bit ready_2;

  // Where a run lets buffers reach the trailer reserve, a link's clusters may end
  // early in a fragment flagged with the overflow error.
  bit overflow_allowed;
  int unsigned dropped_seen [LINKS];

  // measurements
  longint unsigned clusters_out;
  longint unsigned words_out;
  longint unsigned event_trailer_cycle [MAX_EVENTS];
  longint unsigned event_first_cluster [MAX_EVENTS];
  longint unsigned event_last_cluster [MAX_EVENTS];
  int unsigned event_seen_clusters [MAX_EVENTS];
  int unsigned watch_event;
  int unsigned watch_count [LINKS];

  function automatic void uplink_reset();
    check_in_event = 1'b0;
    check_next = event_count;
    done_count = event_count;
    for (int l = 0; l < LINKS; l++) begin
      dut_event[l].delete();
      dut_slot[l].delete();
    end
    trailer_event.delete();
    trailer_flags.delete();
  endfunction

  function automatic void take_slot(input logic [31:0] slot);
    int unsigned n = check_next;
    int l;
    case (slot[31:30])
      SLOT_EMPTY: begin
        if (slot != '0)
          fail($sformatf("empty slot %08h is not all zero", slot));
      end
      SLOT_HEADER: begin
        if (check_in_event)
          fail($sformatf("header %08h inside event %0d", slot, n - event_base));
        check_in_event = 1'b1;
        if (n >= event_count) begin
          fail($sformatf("header %08h of an event that was never triggered", slot));
          return;
        end
        if (slot != {SLOT_HEADER, 8'(n - event_base), event_l0id[n], event_bcid[n], 11'd0})
          fail($sformatf("header %08h, expected sequence %0d L0ID %0d BCID %0d", slot, 8'(n - event_base),
                         event_l0id[n], event_bcid[n]));
        event_seen_clusters[n] = 0;
      end
      SLOT_CLUSTER: begin
        if (!check_in_event) begin
          fail($sformatf("cluster %08h outside an event", slot));
          return;
        end
        l = int'(slot[29:25]);
        if (l >= LINKS || slot[8:0] != '0) begin
          fail($sformatf("cluster slot %08h is malformed", slot));
          return;
        end
        dut_event[l].push_back(n);
        dut_slot[l].push_back(slot);
        if (n < MAX_EVENTS) begin
          if (event_seen_clusters[n] == 0)
            event_first_cluster[n] = cycle;
          event_last_cluster[n] = cycle;
          event_seen_clusters[n]++;
        end
        if (n == watch_event)
          watch_count[l]++;
        clusters_out++;
      end
      SLOT_TRAILER: begin
        if (!check_in_event) begin
          fail($sformatf("trailer %08h outside an event", slot));
          return;
        end
        if (slot[29:24] != '0)
          fail($sformatf("trailer %08h has bits 29:24 set", slot));
        trailer_event.push_back(n);
        trailer_flags.push_back(slot[23:0]);
        if (n < MAX_EVENTS)
          event_trailer_cycle[n] = cycle;
        check_in_event = 1'b0;
        check_next = n + 1;
      end
    endcase
  endfunction

  function automatic void uplink_compare();
    int unsigned n;
    logic [LINKS-1:0] flags;
    logic [LINKS-1:0] expected;
    logic [31:0] lost;
    int missing;
    for (int l = 0; l < LINKS; l++)
      while (dut_event[l].size() > 0 && expected_event[l].size() > 0) begin
        if (dut_event[l][0] != expected_event[l][0] || dut_slot[l][0] != expected_slot[l][0])
          fail($sformatf("link %0d: event %0d cluster %08h, expected event %0d cluster %08h", l,
                         dut_event[l][0] - event_base, dut_slot[l][0], expected_event[l][0] - event_base,
                         expected_slot[l][0]));
        void'(dut_event[l].pop_front());
        void'(dut_slot[l].pop_front());
        void'(expected_event[l].pop_front());
        void'(expected_slot[l].pop_front());
      end
    while (trailer_event.size() > 0 && trailer_event[0] < event_count && &event_closed[trailer_event[0]]) begin
      n = trailer_event.pop_front();
      flags = trailer_flags.pop_front();
      expected = event_flags[n];
      for (int l = 0; l < LINKS; l++) begin
        missing = 0;
        while (expected_event[l].size() > 0 && expected_event[l][0] == n) begin
          if (missing == 0)
            lost = expected_slot[l][0];
          missing++;
          void'(expected_event[l].pop_front());
          void'(expected_slot[l].pop_front());
        end
        if (missing > 0 && overflow_allowed && flags[l] && !expected[l]) begin
          dropped_seen[l] += missing;
          expected[l] = 1'b1;
        end else if (missing > 0) begin
          fail($sformatf("link %0d: event %0d ended without %0d of its clusters, from %08h on", l, n - event_base,
                         missing, lost));
        end
        if (dut_event[l].size() > 0 && dut_event[l][0] == n)
          fail($sformatf("link %0d: event %0d has an extra cluster %08h", l, n - event_base, dut_slot[l][0]));
        while (dut_event[l].size() > 0 && dut_event[l][0] == n) begin
          void'(dut_event[l].pop_front());
          void'(dut_slot[l].pop_front());
        end
      end
      if (flags != expected)
        fail($sformatf("event %0d trailer flags %06h, expected %06h", n - event_base, flags, expected));
      done_count = n + 1;
    end
  endfunction

  function automatic void uplink_step();
    if (model_replay)
      return;
    if (!reset_seen)
      return;
    if (core_edges <= RELEASE_EDGES) begin
      if (reset_edges >= 2 && (up_valid !== 1'b0 || up_data !== '0))
        fail("uplink is not silent while the core is in reset");
      ready_1 = 1'b0;
      ready_2 = 1'b0;
      return;
    end
    if (up_valid === 1'b1 && up_ready !== 1'b1 && !ready_1 && !ready_2)
      fail("up_valid high although up_ready was low for the last three cycles");
    ready_2 = ready_1;
    ready_1 = (up_ready === 1'b1);
    if (up_valid === 1'b1) begin
      words_out++;
      take_slot(up_data[31:0]);
      take_slot(up_data[63:32]);
    end else if (up_valid !== 1'b0) begin
      fail("up_valid is unknown");
    end
    uplink_compare();
  endfunction

  // every clock edge: prediction first, then the uplink
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (rst_n === 1'b0) begin
        reset_seen = 1'b1;
        reset_edges++;
      end
      core_edges = 0;
      predict_reset();
      uplink_reset();
    end else begin
      if (core_edges <= RELEASE_EDGES)
        core_edges++;
      if (core_edges > RELEASE_EDGES)
        predict_step();
    end
    uplink_step();
    cycle++;
  end
