// Enns-CLU self-checking top-level testbench
`timescale 1ns / 1ps

module clu_tb;
  import clu_pkg::*;

  localparam int LINKS = 24;
  localparam int CHIPS = 16;
  localparam int MAX_EVENTS = 16384;
  localparam int TRIGGER_SETTLE = 20;
  localparam logic [7:0] COMMA = 8'hBC;

  // Arrays of queues have a power-of-two size, because the simulator loses
  // pushes into an array of queues whose index it has to bound-check.
  localparam int QUEUE_ROWS = 32;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_TRIG_DROPPED = 12'h008;
  localparam logic [11:0] REG_PENDING = 12'h00C;
  localparam logic [11:0] REG_EVENTS_SENT = 12'h010;
  localparam logic [11:0] REG_REVISION = 12'h014;
  localparam logic [31:0] REVISION_VALUE = 32'd1;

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

  // run control
  string test_name;
  int unsigned seed;
  int unsigned failures = 0;
  longint unsigned cycle = 0;
  real clk_half;
  real pclk_half;
  real pclk_shift;

  // Case files are read from the tree that holds this file, so a patched copy of the sources reads its own cases.
  function automatic string source_root();
    string file = `__FILE__;
    string tail = "tb/clu_tb.sv";
    if (file.len() >= tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail)
      return file.substr(0, file.len() - tail.len() - 1);
    return "";
  endfunction

  // Set while a run plays the cases of tests/stall_reset, which drive the pins and judge the uplink themselves
  bit model_replay;

  // A generator of our own keeps the stimulus the same in every simulator.
  logic [63:0] rng_state;

  function automatic logic [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // failures
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: too many failures, run %s stopped", test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    $finish;
  endtask

  // clocks
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 6.25;
    clk_half = period / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  // A sweep stretches one pclk phase by pclk_shift to move pclk against clk.
  initial begin
    pclk_half = 12.5;
    pclk_shift = 0.0;
    apb_pclk = 1'b0;
    forever begin
      #(pclk_half + pclk_shift);
      pclk_shift = 0.0;
      apb_pclk = ~apb_pclk;
    end
  end

  `include "clu_tb_predict.sv"
  `include "clu_tb_uplink.sv"
  `include "clu_tb_stimulus.sv"
  `include "clu_tb_apb.sv"
  `include "clu_tb_cases.sv"
  `include "clu_tb_model_replay.sv"
  `include "clu_tb_runs.sv"

  // watchdog
  initial begin
    longint unsigned limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 30000;
    #1;
    wait (cycle >= limit);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
    finish_run();
  end

  // bench state starts known, also where a netlist run fills it at random
  function automatic void bench_init();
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
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    event_count = 0;
    event_base = 0;
    triggers_dropped = 0;
    done_count = 0;
    drop_next = 1'b0;
    pending_known = 1'b0;
    timeout_race = 1'b0;
    reset_seen = 1'b0;
    reset_edges = 0;
    core_edges = 0;
    check_in_event = 1'b0;
    check_next = 0;
    ready_1 = 1'b0;
    ready_2 = 1'b0;
    clusters_out = 0;
    words_out = 0;
    watch_event = '1;
    case_active = 1'b0;
    model_replay = 1'b0;
    apb_abort = 1'b0;
    apb_last_ended = 1'b0;
    apb_last_error = 1'b0;
    apb_last_data = '0;
    apb_end_time = 0.0;
    core_reset_time = 0.0;
    traffic_on = 1'b0;
    traffic_stop = 1'b0;
    traffic_most = 0;
    traffic_gap = 100;
    stamp_link = -1;
    foreach (link_quiet[l])
      link_quiet[l] = 1'b0;
    foreach (watch_count[l])
      watch_count[l] = 0;
    overflow_allowed = 1'b0;
    foreach (dropped_seen[l])
      dropped_seen[l] = 0;
    Stimulus::flush();
    predict_reset();
    uplink_reset();
  endfunction

  initial begin
    bench_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    $display("run %s seed %0d", test_name, seed);
    run_test(test_name);
    finish_run();
  end

endmodule
