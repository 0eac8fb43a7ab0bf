// Replay bench for cases that drive up_ready and the core reset
`timescale 1ns / 1ps

module clu_stall_reset_tb;

  localparam int LINKS = 24;
  localparam int CASE_WORDS = 8192;
  localparam int EVENTS = 1024;
  localparam int RELEASE_EDGES = 4;
  localparam int QUIET_LIMIT = 3000;

  // Arrays of queues have a power-of-two size, as in the locked bench, because the simulator loses pushes into an
  // array of queues whose index it has to bound-check.
  localparam int QUEUE_ROWS = 32;

  localparam logic [3:0] OP_CYCLE = 4'h1;
  localparam logic [3:0] OP_GAP = 4'h2;
  localparam logic [3:0] OP_WRITE = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;
  localparam logic [3:0] OP_DRAIN = 4'h5;
  localparam logic [3:0] OP_HEADER = 4'h6;
  localparam logic [3:0] OP_CLUSTER = 4'h7;
  localparam logic [3:0] OP_TRAILER = 4'h8;
  localparam logic [3:0] OP_READY = 4'h9;
  localparam logic [3:0] OP_RESET = 4'hA;
  localparam logic [3:0] OP_SCAN = 4'hB;
  localparam logic [3:0] OP_APB = 4'hC;
  localparam logic [3:0] OP_CHOICE = 4'hD;
  localparam logic [3:0] OP_READ_ANY = 4'hE;
  localparam logic [3:0] OP_END = 4'hF;

  // kinds of an OP_APB record
  localparam int APB_BACKGROUND = 0;
  localparam int APB_REFUSED_WRITE = 1;
  localparam int APB_REFUSED_READ = 2;
  localparam int APB_THEN_CORE = 3;
  localparam int APB_THEN_APB = 4;
  localparam int APB_THEN_BOTH = 5;
  localparam int APB_BACKGROUND_READ = 6;
  localparam int APB_BACKGROUND_PLAIN = 7;
  localparam int OUTCOMES = 8;

  localparam int APB_PCLK_LAG = 8;

  // reads that an OP_RESET record may carry
  localparam int RESET_READ_INSIDE = 1;
  localparam int RESET_READ_IN_FLIGHT = 2;
  localparam int RESET_READ_LEAD = 8;
  localparam int RESET_MEETS = 3;
  localparam int RESET_RELEASE = 4;

  // edges of an access that a core reset meets, counted from the one that first samples psel
  localparam int MEET_START = 0;
  localparam int MEET_ANSWER = 6;
  localparam int MEET_READY = 7;

  // After a core reset, the next read of ID is first sampled at the sixth rising apb_pclk edge after rst_n rises
  // and must see pready within 8 edges of that one.
  localparam int FOLLOW_EDGE = 6;
  localparam int FOLLOW_LIMIT = 8;
  localparam logic [31:0] BLOCK_ID = 32'h434C5531;
  localparam int ACCESS_LIMIT = 100;
  localparam int SWEEP_EDGES = 8;
  localparam int SWEEP_COLUMNS = 16;

  // A LINK_MASK write cuts at a cycle T from 25 to 17 cycles before the clk edge that sees pready. One cycle more
  // on each side covers the step between the pins' cycle and the pclk edge that the bench sees.
  localparam int MASK_EARLY = 26;
  localparam int MASK_LATE = -16;

  localparam logic [1:0] SLOT_EMPTY = 2'b00;
  localparam logic [1:0] SLOT_HEADER = 2'b01;
  localparam logic [1:0] SLOT_CLUSTER = 2'b10;
  localparam logic [1:0] SLOT_TRAILER = 2'b11;

  // ports
  logic clk;
  logic rst_n;
  logic [8*LINKS-1:0] link_data;
  logic [LINKS-1:0] link_k;
  logic [LINKS-1:0] link_valid;
  logic trig_valid;
  logic [6:0] trig_l0id;
  logic [3:0] trig_bcid;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic up_valid;
  logic [63:0] up_data;
  logic up_ready;
  logic scan_en;
  logic scan_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  clu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_data(link_data),
    .link_k(link_k),
    .link_valid(link_valid),
    .trig_valid(trig_valid),
    .trig_l0id(trig_l0id),
    .trig_bcid(trig_bcid),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_ready(up_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string case_name;
  int unsigned failures = 0;
  longint unsigned cycle = 0;
  longint unsigned last_word = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: too many failures, case %s stopped", case_name);
      $finish;
    end
  endfunction

  // Clocks. Each rising edge's time is kept before the edge, and a record may stretch one low phase of apb_pclk to
  // move its edges against clk.
  localparam real PCLK_HALF = 12.5;
  localparam real PCLK_PERIOD = 2.0 * PCLK_HALF;

  real clk_period;
  real clk_rise = 0.0;
  real pclk_rise = 0.0;
  real pclk_stretch = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 6.25;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      if (!clk)
        clk_rise = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    forever begin
      #(PCLK_HALF + pclk_stretch);
      pclk_stretch = 0.0;
      pclk_rise = $realtime;
      apb_pclk = 1'b1;
      #PCLK_HALF;
      apb_pclk = 1'b0;
    end
  end

  // The pclk side reads the core reset as data through u_apb.core_in_reset, so that signal may change only at a
  // rising apb_pclk edge. A change while the pclk side's own reset is low is not judged, because every flop of that
  // side is held then, and the APB reset clears the signal at once.
  always @(dut.u_apb.core_in_reset)
    if (dut.u_apb.presetn !== 1'b0 && $realtime != pclk_rise)
      fail($sformatf("u_apb.core_in_reset changes to %b %0.3f ns after a rising apb_pclk edge",
                     dut.u_apb.core_in_reset, $realtime - pclk_rise));

  // expected events, each with the segment it belongs to
  logic [255:0] case_memory [CASE_WORDS];
  logic [31:0] expected_header [EVENTS];
  logic [31:0] expected_trailer [OUTCOMES][EVENTS];
  int unsigned expected_segment [EVENTS];
  int unsigned expected_events;
  int unsigned segment_first [EVENTS];
  int unsigned expected_event [QUEUE_ROWS][$];
  logic [31:0] expected_slot [QUEUE_ROWS][$];

  // Clusters that depend on the outcome of a mask write, each with the outcomes that list it, and the clusters
  // that the link has sent for such an event so far
  int unsigned choice_event [QUEUE_ROWS][$];
  logic [31:0] choice_slot [QUEUE_ROWS][$];
  logic [OUTCOMES-1:0] choice_outcomes [QUEUE_ROWS][$];
  logic [31:0] got_slot [QUEUE_ROWS][$];

  // a function, because the simulator mishandles queue pushes inside tasks
  function automatic void load(input string path);
    bit ended = 1'b0;
    int unsigned segment = 0;
    logic [31:0] slot;
    int l;
    foreach (case_memory[i])
      case_memory[i] = '0;
    $readmemh(path, case_memory);
    expected_events = 0;
    segment_first[0] = 0;
    for (int i = 0; i < CASE_WORDS && !ended; i++) begin
      slot = case_memory[i][31:0];
      case (case_memory[i][255:252])
        OP_HEADER: begin
          expected_header[expected_events] = slot;
          expected_segment[expected_events] = segment;
          expected_events++;
        end
        OP_CLUSTER: begin
          l = int'(slot[29:25]);
          if (case_memory[i][63:56] != '0) begin
            choice_event[l].push_back(expected_events - 1);
            choice_slot[l].push_back(slot);
            choice_outcomes[l].push_back(case_memory[i][63:56]);
          end else begin
            expected_event[l].push_back(expected_events - 1);
            expected_slot[l].push_back(slot);
          end
        end
        OP_TRAILER:
          for (int k = 0; k < OUTCOMES; k++)
            if (case_memory[i][63:56] == '0 || case_memory[i][56 + k])
              expected_trailer[k][expected_events - 1] = slot;
        OP_RESET, OP_APB: begin
          if (case_memory[i][255:252] == OP_RESET || int'(case_memory[i][47:44]) inside {APB_THEN_CORE, APB_THEN_BOTH})
          begin
            segment++;
            segment_first[segment] = expected_events;
          end
        end
        OP_END: ended = 1'b1;
        default: ;
      endcase
    end
    segment_first[segment + 1] = expected_events;
    if (!ended || expected_events == 0)
      fail($sformatf("case %s is missing or has no end", path));
    $display("case %s: %0d events in %0d segments", path, expected_events, segment + 1);
  endfunction

  // Uplink checker. Events of a segment must leave in order, each link's clusters in the model's order. An event
  // that the case does not list is one that a core reset will cut: its words are held and must not reach a trailer.
  int unsigned segment;
  int unsigned next_event;
  int unsigned events_done;
  bit in_event;
  bit event_listed;
  int unsigned cut_words;
  int unsigned reset_edges;
  int unsigned release_edges;
  bit ready_1;
  bit ready_2;
  bit scanning;

  // Outcomes of a mask write that meets traffic, those still in line with the uplink and the reads
  logic [OUTCOMES-1:0] alive = '1;
  logic [OUTCOMES-1:0] listed_outcomes = '0;
  int outcome_first [OUTCOMES];
  int outcome_last [OUTCOMES];
  bit chosen = 1'b0;
  int unsigned driven = 0;
  int unsigned write_from;
  bit write_busy = 1'b0;
  bit background_busy = 1'b0;
  bit pready_1 = 1'b0;
  int pready_at;
  int writes = 0;

  function automatic void keep_outcomes(input logic [OUTCOMES-1:0] keep, input string what);
    if ((alive & keep) == '0)
      fail($sformatf("%s fits none of outcomes %b", what, alive));
    else if ((alive & ~keep) != '0)
      $display("case %s: %s leaves outcomes %b", case_name, what, alive & keep);
    alive &= keep;
  endfunction

  // The clusters that a link sent for an event whose clusters depend on the outcome keep the outcomes that list
  // exactly these, in this order.
  function automatic void choose_clusters(input int l, input int unsigned e);
    logic [OUTCOMES-1:0] keep = '0;
    for (int k = 0; k < OUTCOMES; k++) begin
      int taken = 0;
      bit same = 1'b1;
      for (int i = 0; i < choice_event[l].size() && choice_event[l][i] == next_event; i++)
        if (choice_outcomes[l][i][k]) begin
          if (taken >= got_slot[l].size() || got_slot[l][taken] != choice_slot[l][i])
            same = 1'b0;
          taken++;
        end
      keep[k] = same && taken == got_slot[l].size();
    end
    while (choice_event[l].size() > 0 && choice_event[l][0] == next_event) begin
      void'(choice_event[l].pop_front());
      void'(choice_slot[l].pop_front());
      void'(choice_outcomes[l].pop_front());
    end
    keep_outcomes(keep, $sformatf("link %0d: event %0d with %0d clusters", l, e, got_slot[l].size()));
    got_slot[l].delete();
  endfunction

  // the outcomes left to the last background write once its events and reads are through
  function automatic void report_outcome();
    for (int k = 0; k < OUTCOMES; k++)
      if (alive[k])
        $display("case %s: write %0d gave outcome %0d (mask from cycles %0d to %0d)", case_name, writes, k,
                 outcome_first[k], outcome_last[k]);
  endfunction

  function automatic void take_slot(input logic [31:0] slot);
    int l;
    case (slot[31:30])
      SLOT_EMPTY: begin
        if (slot != '0)
          fail($sformatf("empty slot %08h is not all zero", slot));
      end
      SLOT_HEADER: begin
        if (in_event)
          fail($sformatf("header %08h inside an event", slot));
        in_event = 1'b1;
        event_listed = next_event < segment_first[segment + 1];
        if (!event_listed) begin
          cut_words++;
          return;
        end
        if (slot != expected_header[next_event])
          fail($sformatf("event %0d header %08h, expected %08h", next_event - segment_first[segment], slot,
                         expected_header[next_event]));
      end
      SLOT_CLUSTER: begin
        if (!in_event) begin
          fail($sformatf("cluster %08h outside an event", slot));
          return;
        end
        if (!event_listed) begin
          cut_words++;
          return;
        end
        l = int'(slot[29:25]);
        if (l >= LINKS || slot[8:0] != '0) begin
          fail($sformatf("cluster slot %08h is malformed", slot));
          return;
        end
        if (choice_event[l].size() > 0 && choice_event[l][0] == next_event) begin
          got_slot[l].push_back(slot);
          return;
        end
        if (expected_event[l].size() == 0 || expected_event[l][0] != next_event) begin
          fail($sformatf("link %0d: event %0d has an extra cluster %08h", l, next_event - segment_first[segment],
                         slot));
          return;
        end
        if (expected_slot[l][0] != slot)
          fail($sformatf("link %0d: event %0d cluster %08h, expected %08h", l, next_event - segment_first[segment],
                         slot, expected_slot[l][0]));
        void'(expected_event[l].pop_front());
        void'(expected_slot[l].pop_front());
      end
      SLOT_TRAILER: begin
        if (!in_event) begin
          fail($sformatf("trailer %08h outside an event", slot));
          return;
        end
        in_event = 1'b0;
        if (!event_listed) begin
          fail($sformatf("event %0d of segment %0d is not in the case", next_event - segment_first[segment],
                         segment));
          return;
        end
        for (int k = 0; k < LINKS; k++) begin
          int missing = 0;
          while (expected_event[k].size() > 0 && expected_event[k][0] == next_event) begin
            missing++;
            void'(expected_event[k].pop_front());
            void'(expected_slot[k].pop_front());
          end
          if (missing > 0)
            fail($sformatf("link %0d: event %0d ended without %0d of its clusters", k,
                           next_event - segment_first[segment], missing));
          if (choice_event[k].size() > 0 && choice_event[k][0] == next_event)
            choose_clusters(k, next_event - segment_first[segment]);
        end
        if (chosen) begin
          logic [OUTCOMES-1:0] keep = '0;
          for (int k = 0; k < OUTCOMES; k++)
            keep[k] = slot == expected_trailer[k][next_event];
          keep_outcomes(keep, $sformatf("event %0d trailer %08h", next_event - segment_first[segment], slot));
        end else if (slot != expected_trailer[0][next_event]) begin
          fail($sformatf("event %0d trailer %08h, expected %08h", next_event - segment_first[segment], slot,
                         expected_trailer[0][next_event]));
        end
        next_event++;
        events_done++;
      end
    endcase
  endfunction

  // A core reset ends the segment. Every listed event must have left, and a cut event's words are dropped.
  function automatic void end_segment();
    if (next_event != segment_first[segment + 1])
      fail($sformatf("reset: %0d events of segment %0d never left", segment_first[segment + 1] - next_event,
                     segment));
    if (cut_words > 0)
      $display("reset: %0d slots of the cut event are not checked", cut_words);
    segment++;
    next_event = segment_first[segment];
    events_done = 0;
    in_event = 1'b0;
    cut_words = 0;
  endfunction

  // From the first cycle of a scan burst to the core reset after it, the uplink is not judged.
  bit started = 1'b0;

  always @(posedge clk) begin
    if (write_busy && apb_pready === 1'b1 && !pready_1)
      pready_at = int'(driven - write_from) - 1;
    pready_1 = apb_pready === 1'b1;
    if (started && rst_n === 1'b0) begin
      if (reset_edges == 0 && release_edges > RELEASE_EDGES)
        end_segment();
      reset_edges++;
      release_edges = 0;
    end else if (started) begin
      if (release_edges <= RELEASE_EDGES)
        release_edges++;
      reset_edges = 0;
    end

    if (started && release_edges <= RELEASE_EDGES) begin
      if ((reset_edges >= 2 || release_edges > 0) && (up_valid !== 1'b0 || up_data !== '0))
        fail("uplink is not silent while the core is in reset");
      ready_1 = 1'b0;
      ready_2 = 1'b0;
    end else if (started && !scanning) begin
      if (up_valid === 1'b1 && up_ready !== 1'b1 && !ready_1 && !ready_2)
        fail("up_valid high although up_ready was low for the last three cycles");
      ready_2 = ready_1;
      ready_1 = (up_ready === 1'b1);
      if (up_valid === 1'b1) begin
        last_word = cycle;
        take_slot(up_data[31:0]);
        take_slot(up_data[63:32]);
      end else if (up_valid !== 1'b0) begin
        fail("up_valid is unknown");
      end
    end
    cycle++;
  end

  // Drivers. Inputs change on the falling edge, and an up_ready record takes effect with the next cycle driven.
  // While the bench waits (APB access, drain), links that sent something in the last cycle send commas and the
  // others stay silent, so a packet that the case leaves open stays open.
  logic ready_level;
  logic [LINKS-1:0] hold_mask;

  task automatic drive_cycle(input logic [251:0] bits);
    @(negedge clk);
    up_ready = ready_level;
    trig_valid = bits[251];
    trig_l0id = bits[250:244];
    trig_bcid = bits[243:240];
    link_valid = bits[239:216];
    link_k = bits[215:192];
    link_data = bits[191:0];
    hold_mask = bits[239:216];
    driven++;
  endtask

  task automatic drive_idle(input logic [LINKS-1:0] commas);
    @(negedge clk);
    up_ready = ready_level;
    trig_valid = 1'b0;
    link_valid = commas;
    link_k = commas;
    link_data = {LINKS{8'hBC}};
    hold_mask = commas;
    driven++;
  endtask

  task automatic wait_events(input int unsigned count);
    last_word = cycle;
    while (events_done < count) begin
      drive_idle(hold_mask);
      if (cycle > last_word + QUIET_LIMIT) begin
        fail($sformatf("%0d of %0d events left, then no word for %0d cycles", events_done, count, QUIET_LIMIT));
        break;
      end
    end
  endtask

  // APB master on apb_pclk. The inputs are left at commas, which hold for the length of the access.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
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

  task automatic core_reset(input int unsigned length, input bit apb_too = 1'b0, input int read_mode = 0,
                            input logic [11:0] read_address = '0);
    bit both;
    bit reading = 1'b0;
    logic [31:0] data;

    // A read in flight when rst_n falls starts a few cycles ahead, with the links held as while the bench waits.
    if (read_mode == RESET_READ_IN_FLIGHT) begin
      reading = 1'b1;
      fork
        begin
          apb_transfer(1'b0, read_address, '0, data, 1'b1);
          reading = 1'b0;
        end
      join_none
      repeat (RESET_READ_LEAD)
        drive_idle(hold_mask);
    end
    @(negedge clk);
    both = scanning || apb_too;
    rst_n = 1'b0;
    apb_presetn = !both;
    scanning = 1'b0;
    up_ready = ready_level;
    trig_valid = 1'b0;
    link_valid = '0;
    hold_mask = '0;
    if (read_mode == RESET_READ_INSIDE)
      apb_transfer(1'b0, read_address, '0, data, 1'b1);
    while (reading)
      @(negedge clk);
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

  // Scan stimulus has a generator of its own with a fixed seed, the same as the main bench's model replay.
  localparam logic [63:0] SCAN_SEED = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] scan_rng_state = SCAN_SEED;

  function automatic logic [31:0] scan_word();
    scan_rng_state ^= scan_rng_state << 13;
    scan_rng_state ^= scan_rng_state >> 7;
    scan_rng_state ^= scan_rng_state << 17;
    return scan_rng_state[63:32];
  endfunction

  // Scan mode rises at one falling edge, scan_en is high from the next for the given cycles with every input
  // at random, falls, and scan_mode falls one cycle later with the links silent. up_ready keeps its level.
  task automatic scan_burst(input int unsigned length);
    logic [31:0] word;
    @(negedge clk);
    scan_mode = 1'b1;
    scanning = 1'b1;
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

  // A write that runs while the records go on. The cycle in which pready rises is counted from the record.
  task automatic background_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] data;
    logic [OUTCOMES-1:0] fit = '0;
    chosen = 1'b1;
    alive = listed_outcomes;
    writes++;
    write_busy = 1'b1;
    background_busy = 1'b1;
    write_from = driven;
    pready_at = -1;
    apb_transfer(1'b1, address, wdata, data);
    write_busy = 1'b0;
    background_busy = 1'b0;
    $display("case %s: pready of the mask write in cycle %0d", case_name, pready_at);
    for (int k = 0; k < OUTCOMES; k++)
      if (listed_outcomes[k] && outcome_first[k] <= pready_at + MASK_LATE && outcome_last[k] >= pready_at - MASK_EARLY)
      begin
        fit[k] = 1'b1;
        $display("case %s: outcome %0d (mask from cycles %0d to %0d) fits", case_name, k, outcome_first[k],
                 outcome_last[k]);
      end
    keep_outcomes(fit, $sformatf("pready of the mask write in cycle %0d", pready_at));

    // A case may hold more writes like this one, each after the events of the last have left.
    listed_outcomes = '0;
  endtask

  // An access that runs while the records go on and that no outcome depends on: a read with its expected data, or
  // a write
  task automatic background_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    background_busy = 1'b1;
    apb_transfer(write, address, data, rdata);
    background_busy = 1'b0;
    if (!write && rdata !== data)
      fail($sformatf("read of %03h in traffic gives %08h, model %08h", address, rdata, data));
  endtask

  // APB reset at its minimum length from the next clk cycle, released just after a pclk edge
  task automatic apb_reset();
    real asserted;
    @(negedge clk);
    apb_presetn = 1'b0;
    asserted = $realtime;
    while ($realtime < asserted + 50.0)
      @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
  endtask

  task automatic apb_record(input logic [255:0] word);
    logic [31:0] data;
    case (int'(word[47:44]))
      APB_BACKGROUND:
        fork
          background_write(word[43:32], word[31:0]);
        join_none
      APB_BACKGROUND_READ, APB_BACKGROUND_PLAIN:
        fork
          background_access(word[47:44] == APB_BACKGROUND_PLAIN, word[43:32], word[31:0]);
        join_none
      APB_PCLK_LAG: set_pclk_lag(real'(word[31:0]) / 1000.0);
      APB_REFUSED_WRITE, APB_REFUSED_READ: begin
        drive_idle(hold_mask);
        apb_transfer(word[47:44] == APB_REFUSED_WRITE, word[43:32], word[31:0], data, 1'b1);
      end
      default: begin
        drive_idle(hold_mask);
        apb_transfer(1'b1, word[43:32], word[31:0], data);
        if (word[47:44] == APB_THEN_APB)
          apb_reset();
        else
          core_reset(8, word[47:44] == APB_THEN_BOTH);
      end
    endcase
  endtask

  // An outcome of the next background write, with the cycles from which the mask gives it. Once pready is seen,
  // an outcome is kept if those cycles meet the window before it.
  function automatic void choice(input logic [255:0] word);
    int index = int'(word[50:48]);
    if (index == 0 && writes > 0)
      report_outcome();
    listed_outcomes[index] = 1'b1;
    outcome_first[index] = int'(word[31:16]);
    outcome_last[index] = int'(word[15:0]);
  endfunction

  // reads of one address in a row, each with the outcomes that give its value
  task automatic read_any(inout int i);
    logic [11:0] address = case_memory[i][43:32];
    logic [31:0] data;
    logic [OUTCOMES-1:0] keep = '0;
    drive_idle(hold_mask);
    apb_transfer(1'b0, address, '0, data);
    while (case_memory[i][255:252] == OP_READ_ANY && case_memory[i][43:32] == address) begin
      if (data === case_memory[i][31:0])
        keep |= case_memory[i][55:48];
      i++;
    end
    i--;
    keep_outcomes(keep, $sformatf("read of %03h (%08h)", address, data));
  endtask

  task automatic play();
    logic [255:0] word;
    logic [31:0] data;
    for (int i = 0; i < CASE_WORDS; i++) begin
      word = case_memory[i];
      if (background_busy && !(word[255:252] inside {OP_CYCLE, OP_GAP, OP_READY, OP_HEADER, OP_CLUSTER, OP_TRAILER}))
        fail($sformatf("record %0d (opcode %0h) comes while a background access runs", i, word[255:252]));
      case (word[255:252])
        OP_CYCLE: drive_cycle(word[251:0]);
        OP_GAP:
          repeat (int'(word[31:0]))
            drive_idle(word[55:32]);
        OP_WRITE: begin
          drive_idle(hold_mask);
          apb_transfer(1'b1, word[43:32], word[31:0], data);
        end
        OP_READ: begin
          drive_idle(hold_mask);
          apb_transfer(1'b0, word[43:32], '0, data);
          if (data !== word[31:0])
            fail($sformatf("read of %03h gives %08h, model %08h", word[43:32], data, word[31:0]));
        end
        OP_DRAIN: wait_events(int'(word[31:0]));
        OP_READY: ready_level = word[0];
        OP_RESET:
          case (int'(word[47:44]))
            RESET_MEETS: reset_meets_access(word);
            RESET_RELEASE: release_access(word);
            default: core_reset(int'(word[31:0]), 1'b0, int'(word[47:44]), word[43:32]);
          endcase
        OP_SCAN: scan_burst(int'(word[31:0]));
        OP_APB: apb_record(word);
        OP_CHOICE: choice(word);
        OP_READ_ANY: read_any(i);
        default: ;
      endcase
      if (word[255:252] == OP_END)
        break;
    end
    if (scanning)
      fail("a scan burst is not followed by a core reset");
    wait_events(segment_first[segment + 1] - segment_first[segment]);
    repeat (200)
      drive_idle(hold_mask);
    if (in_event || cut_words > 0)
      fail("an event that the case does not list has begun to leave");
    for (int l = 0; l < LINKS; l++)
      if (expected_event[l].size() + choice_event[l].size() > 0)
        fail($sformatf("link %0d: %0d clusters of the case never left", l,
                       expected_event[l].size() + choice_event[l].size()));
    if (chosen) begin
      report_outcome();
      $display("case %s: outcome %b", case_name, alive);
    end
    if (sweep_columns > 0)
      print_sweep();
  endtask

  // APB accesses that a core reset meets or follows. In these records apb_pready may be high only at the edge
  // that ends an access, so it is high for exactly one cycle and no answer is left over.
  bit pready_watch = 1'b0;

  always @(posedge apb_pclk)
    if (pready_watch && apb_pready !== 1'b0 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
      fail("apb_pready is high outside the access phase of an access");

  // An access whose setup phase begins just after the rising apb_pclk edge that the caller has waited for. It
  // gives the answer and the number of edges from the one that first samples psel to the one that sees pready,
  // which is above ACCESS_LIMIT if none did.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int edges);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    edges = 0;
    forever begin
      @(posedge apb_pclk);
      edges++;
      if (apb_pready === 1'b1)
        break;
      if (edges > ACCESS_LIMIT) begin
        fail($sformatf("APB access to %03h gets no pready", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // an answer of either kind that the rule allows, a normal one or pslverr with data 0
  function automatic bit answer_fits(input bit write, input logic [31:0] expected, input logic [31:0] rdata,
                                     input logic error);
    if (error === 1'b0)
      return write || rdata === expected;
    return error === 1'b1 && (write || rdata === '0);
  endfunction

  function automatic string answer_text(input bit write, input logic [31:0] rdata, input logic error);
    if (error === 1'b1)
      return write ? "pslverr" : $sformatf("pslverr, data %08h", rdata);
    return write ? "answered" : $sformatf("answered, data %08h", rdata);
  endfunction

  function automatic void quiet_inputs();
    up_ready = ready_level;
    trig_valid = 1'b0;
    link_valid = '0;
    hold_mask = '0;
  endfunction

  // a rising apb_pclk edge at this time, the last one or the next one of an unstretched clock
  function automatic bit at_pclk_edge();
    real since = $realtime - pclk_rise;
    return since < 0.0005 || (since > PCLK_PERIOD - 0.0005 && since < PCLK_PERIOD + 0.0005);
  endfunction

  // rst_n rises at a falling clk edge that no rising apb_pclk edge meets, so the edges after it are counted alike
  // on every simulator
  task automatic release_core();
    @(negedge clk);
    while (at_pclk_edge())
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // After the release, a read of ID whose psel is first sampled at edge FOLLOW_EDGE must be answered in time.
  task automatic follow_read();
    logic [31:0] rdata;
    logic error;
    int edges;
    repeat (FOLLOW_EDGE - 1)
      @(posedge apb_pclk);
    apb_access(1'b0, 12'h000, '0, rdata, error, edges);
    if (edges <= ACCESS_LIMIT && (error !== 1'b0 || rdata !== BLOCK_ID || edges > FOLLOW_LIMIT))
      fail($sformatf("read of ID after the core reset: %s at edge %0d, expected data %08h by edge %0d",
                     answer_text(1'b0, rdata, error), edges, BLOCK_ID, FOLLOW_LIMIT));
    @(posedge apb_pclk);
  endtask

  // The record's access runs once as it is, which gives the edge at which its pready is first seen. Then it runs
  // again with rst_n falling the given offset before one of its edges: the start (psel first sampled), one of
  // the edges while it waits for the core, the edge that takes the core's answer (the one before pready is seen),
  // or the edge that sees pready. The clocks keep their phase, so the second access repeats the first until
  // rst_n falls.
  task automatic reset_meets_access(input logic [255:0] word);
    int unsigned length = int'(word[31:0]);
    logic [11:0] address = word[43:32];
    logic [31:0] data = word[79:48];
    bit write = word[80];
    int meet = int'(word[83:81]);
    real offset = real'(word[99:84]) / 1000.0;
    logic [31:0] rdata;
    logic error;
    int edges;
    int target;
    bit ready_at_fall;
    string access;
    string edge_name;

    if (write)
      access = $sformatf("write of %03h", address);
    else
      access = $sformatf("read of %03h", address);
    drive_idle(hold_mask);
    pready_watch = 1'b1;
    @(posedge apb_pclk);
    apb_access(write, address, data, rdata, error, edges);
    if (edges <= ACCESS_LIMIT && (error !== 1'b0 || (!write && rdata !== data)))
      fail($sformatf("%s before the core reset: %s", access, answer_text(write, rdata, error)));
    @(posedge apb_pclk);

    case (meet)
      MEET_START: begin
        target = 0;
        edge_name = "start";
      end
      MEET_ANSWER: begin
        target = edges - 1;
        edge_name = "answer";
      end
      MEET_READY: begin
        target = edges;
        edge_name = "pready";
      end
      default: begin
        target = meet;
        edge_name = $sformatf("wait %0d", meet);
        if (meet >= edges - 1)
          fail($sformatf("%s: wait edge %0d is not before the answer edge %0d", access, meet, edges - 1));
      end
    endcase

    @(posedge apb_pclk);
    fork
      begin
        repeat (target)
          @(posedge apb_pclk);
        #(PCLK_PERIOD - offset);
        ready_at_fall = apb_pready === 1'b1;
        rst_n = 1'b0;
        quiet_inputs();
      end
    join_none
    apb_access(write, address, data, rdata, error, edges);
    wait (rst_n === 1'b0);
    $display("case %s: core reset %0.3f ns before the %s edge of a %s: %s at edge %0d", case_name, offset,
             edge_name, access, answer_text(write, rdata, error), edges);
    if (edges <= ACCESS_LIMIT && !answer_fits(write, data, rdata, error))
      fail($sformatf("%s met at the %s edge ends with %s", access, edge_name, answer_text(write, rdata, error)));
    if (meet == MEET_READY && !ready_at_fall)
      fail($sformatf("%s: pready is not high when rst_n falls", access));
    if (meet == MEET_READY && error !== 1'b0)
      fail($sformatf("%s: pready was high when rst_n fell, but the access ends with pslverr", access));
    if (meet == MEET_ANSWER && ready_at_fall)
      fail($sformatf("%s: pready is already high when rst_n falls before the answer edge", access));
    @(posedge apb_pclk);

    repeat (length)
      @(negedge clk);
    release_core();
    follow_read();
    pready_watch = 1'b0;
  endtask

  // The release sweep. The core is reset, rst_n rises at the given falling clk edge after a rising apb_pclk edge
  // (edge 0), and a read is first sampled at edge k after it. The record says whether it must end with pslverr.
  string sweep_label [SWEEP_COLUMNS];
  string sweep_cell [SWEEP_COLUMNS][SWEEP_EDGES + 1];
  int sweep_columns = 0;

  task automatic release_access(input logic [255:0] word);
    int unsigned length = int'(word[31:0]);
    logic [11:0] address = word[43:32];
    logic [31:0] data = word[79:48];
    int k = int'(word[103:100]);
    int falls = int'(word[107:104]);
    bit refused = word[108];
    logic [31:0] rdata;
    logic error;
    int edges;
    real edge_0;
    real rise;
    real lag;
    string label;

    pready_watch = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    quiet_inputs();
    repeat (length)
      @(negedge clk);
    @(posedge apb_pclk);
    edge_0 = pclk_rise;
    lag = pclk_rise - clk_rise;
    fork
      begin
        repeat (falls)
          @(negedge clk);
        rise = $realtime;
        rst_n = 1'b1;
      end
    join_none
    repeat (k - 1)
      @(posedge apb_pclk);
    apb_access(1'b0, address, '0, rdata, error, edges);
    wait (rst_n === 1'b1);
    if (rise < edge_0 + 0.0005 || rise > edge_0 + PCLK_PERIOD - 0.0005)
      fail($sformatf("rst_n rises %0.3f ns after edge 0, not between two rising apb_pclk edges", rise - edge_0));

    label = $sformatf("%0.3f/%0.3f", lag, edge_0 + PCLK_PERIOD - rise);
    if (k == 1 && sweep_columns < SWEEP_COLUMNS) begin
      sweep_label[sweep_columns] = label;
      sweep_columns++;
    end
    if (sweep_columns > 0 && k <= SWEEP_EDGES)
      sweep_cell[sweep_columns - 1][k] = error === 1'b1 ? "pslverr" : "answered";
    $display("case %s: apb_pclk %0.3f ns after clk, rst_n rises %0.3f ns before edge 1, read from edge %0d: %s at %0d",
             case_name, lag, edge_0 + PCLK_PERIOD - rise, k, answer_text(1'b0, rdata, error), edges);
    if (edges > ACCESS_LIMIT)
      ;
    else if (refused && (error !== 1'b1 || rdata !== '0))
      fail($sformatf("read first sampled at edge %0d after the release ends with %s, expected pslverr and data 0",
                     k, answer_text(1'b0, rdata, error)));
    else if (!refused && (error !== 1'b0 || rdata !== data))
      fail($sformatf("read first sampled at edge %0d after the release ends with %s, expected data %08h",
                     k, answer_text(1'b0, rdata, error), data));
    @(posedge apb_pclk);
    pready_watch = 1'b0;
  endtask

  // Columns are apb_pclk's delay after clk and the time from rst_n rising to the next apb_pclk edge, both in ns.
  function automatic void print_sweep();
    string line = "release sweep: k";
    for (int c = 0; c < sweep_columns; c++)
      line = {line, $sformatf(" %13s", sweep_label[c])};
    $display("%s", line);
    for (int k = 1; k <= SWEEP_EDGES; k++) begin
      line = $sformatf("release sweep: %0d", k);
      for (int c = 0; c < sweep_columns; c++)
        line = {line, $sformatf(" %13s", sweep_cell[c][k])};
      $display("%s", line);
    end
  endfunction

  // A stretched low phase of apb_pclk moves its rising edges to the given delay after a rising clk edge.
  task automatic set_pclk_lag(input real lag);
    real stretch;
    @(posedge apb_pclk);
    stretch = lag - (pclk_rise - clk_rise);
    while (stretch < 0.0)
      stretch += clk_period;
    pclk_stretch = stretch;
    repeat (2)
      @(posedge apb_pclk);
    if (pclk_rise - clk_rise < lag - 0.0005 || pclk_rise - clk_rise > lag + 0.0005)
      fail($sformatf("apb_pclk rises %0.3f ns after clk, expected %0.3f ns", pclk_rise - clk_rise, lag));
  endtask

  // watchdog
  initial begin
    longint unsigned limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 20000;
    #1;
    wait (cycle >= limit);
    fail($sformatf("watchdog: case %s still going after %0d cycles", case_name, limit));
    $finish;
  end

  initial begin
    string path;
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
    ready_level = 1'b1;
    hold_mask = '1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    segment = 0;
    next_event = 0;
    events_done = 0;
    in_event = 1'b0;
    cut_words = 0;
    reset_edges = 0;
    release_edges = 0;
    ready_1 = 1'b0;
    ready_2 = 1'b0;
    scanning = 1'b0;
    if (!$value$plusargs("case=%s", path))
      path = "pending_from_60.mem";
    case_name = path;
    load(path);

    // Both resets after 12 cycles with the clocks running, so the reset synchronizers hold ones and the reset
    // nets see a falling edge in simulation.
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
    started = 1'b1;
    rst_n = 1'b1;
    repeat (RELEASE_EDGES + 4)
      drive_idle('1);

    play();
    $display("case %s: %0d cycles", case_name, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in case %s", failures, case_name);
    $finish;
  end

endmodule
