// Low-occupancy traffic for power runs: idles on every link, triggers at the workload's rate, few clusters
`timescale 1ns / 1ps

module clu_power_tb;
  import clu_pkg::*;

  localparam int LINKS = 24;
  localparam logic [7:0] COMMA = 8'hBC;
  localparam int TRIGGER_SETTLE = 20;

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
  logic up_valid;
  logic [63:0] up_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_ready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out)
  );

  // run settings
  int unsigned cycles_run;
  int unsigned trigger_gap;
  int unsigned cluster_chance;
  int unsigned seed;
  real clk_half;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 6.25;
    if (!$value$plusargs("cycles=%d", cycles_run))
      cycles_run = 12000;
    if (!$value$plusargs("trigger_gap=%d", trigger_gap))
      trigger_gap = 94;
    if (!$value$plusargs("cluster_percent=%d", cluster_chance))
      cluster_chance = 12;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clk_half = period / 2.0;
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    forever begin
      #12.5;
      apb_pclk = ~apb_pclk;
    end
  end

  logic [63:0] rng_state;

  function automatic logic [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  // link items {valid, k, byte}, one queue a link, sent on the falling edge
  logic [9:0] tx_queue [32][$];
  localparam logic [9:0] ITEM_IDLE = {1'b1, 1'b1, COMMA};

  function automatic void put_word(input int l, input logic [15:0] word);
    tx_queue[l].push_back({2'b10, word[15:8]});
    tx_queue[l].push_back({2'b10, word[7:0]});
  endfunction

  // Inner strip addresses never merge, so every cluster sent reaches the uplink.
  function automatic logic [15:0] cluster();
    return {1'b0, 4'(random_word()), 8'(8 + random_word() % 240), 3'(random_word())};
  endfunction

  longint unsigned cycle = 0;
  longint unsigned events_sent = 0;
  longint unsigned clusters_sent = 0;
  longint unsigned trigger_at = '1;
  logic [10:0] trigger_ids;

  always @(negedge clk) begin
    logic [9:0] item;
    for (int l = 0; l < LINKS; l++) begin
      item = tx_queue[l].size() > 0 ? tx_queue[l].pop_front() : ITEM_IDLE;
      {link_valid[l], link_k[l], link_data[8*l +: 8]} = item;
    end
    trig_valid = cycle == trigger_at;
    {trig_l0id, trig_bcid} = trig_valid ? trigger_ids : 11'h0;
  end

  // one event: a trigger, then a header and a few clusters on every link after the settle time
  task automatic send_event();
    logic [10:0] ids = 11'(events_sent * 37 + 5);
    @(posedge clk);
    trigger_ids = ids;
    trigger_at = cycle + 1;
    events_sent++;
    repeat (TRIGGER_SETTLE)
      @(posedge clk);
    for (int l = 0; l < LINKS; l++) begin
      put_word(l, {HEADER_TYPE, ids});
      while (random_word() % 100 < cluster_chance) begin
        put_word(l, cluster());
        clusters_sent++;
      end
      tx_queue[l].push_back(ITEM_IDLE);
    end
  endtask

  // uplink counts
  longint unsigned headers_out = 0;
  longint unsigned clusters_out = 0;
  longint unsigned trailers_out = 0;
  longint unsigned flagged = 0;

  function automatic void take_slot(input logic [31:0] slot);
    case (slot[31:30])
      SLOT_HEADER: headers_out++;
      SLOT_CLUSTER: clusters_out++;
      SLOT_TRAILER: begin
        trailers_out++;
        if (slot[23:0] != '0)
          flagged++;
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && up_valid) begin
      take_slot(up_data[31:0]);
      take_slot(up_data[63:32]);
    end
  end

  initial begin
    longint unsigned start;
    int failures;
    string saif;
    failures = 0;
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, dut);
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    link_valid = '1;
    link_k = '1;
    link_data = {LINKS{COMMA}};
    trig_valid = 1'b0;
    trig_l0id = '0;
    trig_bcid = '0;

    // The clocks run before the reset, so the reset synchronizers hold ones.
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(posedge clk);
    apb_presetn = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    start = cycle;
    while (cycle + trigger_gap < start + cycles_run) begin
      send_event();
      while (cycle < start + events_sent * trigger_gap)
        @(posedge clk);
    end
    while (cycle < start + cycles_run)
      @(posedge clk);

    $display("FIGURE cycles %0d", cycle - start);
    $display("FIGURE events %0d out %0d", events_sent, trailers_out);
    $display("FIGURE clusters %0d out %0d", clusters_sent, clusters_out);
    $display("FIGURE uplink_clusters_per_cycle %0.4f", real'(clusters_out) / real'(cycle - start));
    if (headers_out != events_sent || trailers_out != events_sent) begin
      $display("BENCH FAIL: %0d events sent, %0d headers and %0d trailers out", events_sent, headers_out,
               trailers_out);
      failures++;
    end
    if (clusters_out != clusters_sent) begin
      $display("BENCH FAIL: %0d clusters sent, %0d out", clusters_sent, clusters_out);
      failures++;
    end
    if (flagged != 0) begin
      $display("BENCH FAIL: %0d trailers with error flags", flagged);
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
