// Counter rules of the partition's register block, driven at its ports
module clu_regs_tb;
  import clu_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             cfg_valid = 1'b0;
  logic             cfg_write = 1'b0;
  logic [6:0]       cfg_addr = '0;
  logic [15:0]      cfg_wdata = '0;
  logic             cfg_rvalid;
  logic [15:0]      cfg_rdata;
  logic [6*16*5-1:0] chip_order;
  logic [6*4-1:0]   count_inc = '0;
  logic [6*7-1:0]   timeout_count = '0;

  clu_part_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .chip_order    (chip_order),
    .count_inc     (count_inc),
    .timeout_count (timeout_count)
  );

  always #5 clk = ~clk;

  int failures = 0;

  function automatic logic [6:0] counter_addr(input int link, input int kind);
    return 7'(8'h60 + 4 * link + kind);
  endfunction

  // Inputs change on the falling edge, so the block samples them half a cycle later.
  task automatic cycle();
    @(negedge clk);
    count_inc     = '0;
    timeout_count = '0;
    cfg_valid     = 1'b0;
    cfg_write     = 1'b0;
  endtask

  task automatic count(input int link, input int kind, input int amount);
    count_inc[4*link + kind] = 1'b1;
    if (kind == COUNT_TIMEOUT)
      timeout_count[7*link +: 7] = 7'(amount);
  endtask

  task automatic clear(input int link, input int kind);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = counter_addr(link, kind);
  endtask

  // A write answers too, so earlier answers are let pass first. The answer comes 3 cycles after the request.
  task automatic expect_counter(input int link, input int kind, input logic [15:0] value, input string what);
    repeat (4) cycle();
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = counter_addr(link, kind);
    repeat (3) cycle();
    if (cfg_rvalid !== 1'b1 || cfg_rdata !== value) begin
      $display("REGS FAIL %s: link %0d counter %0d reads %h (valid %b), expected %h", what, link, kind, cfg_rdata,
               cfg_rvalid, value);
      failures++;
    end
    cycle();
  endtask

  initial begin
    repeat (3) cycle();
    rst_n = 1'b1;
    repeat (3) cycle();

    // a timeout run of 5 adds 5, a second of 2 adds 2
    count(2, COUNT_TIMEOUT, 5);
    cycle();
    count(2, COUNT_TIMEOUT, 2);
    cycle();
    expect_counter(2, COUNT_TIMEOUT, 16'd7, "runs of 5 and 2");

    // a clear in the cycle of an increment of 3 leaves 3
    count(2, COUNT_TIMEOUT, 3);
    clear(2, COUNT_TIMEOUT);
    cycle();
    expect_counter(2, COUNT_TIMEOUT, 16'd3, "clear with a run of 3");

    // the same for a counter that counts by one, in the link beside
    count(3, COUNT_PROTOCOL, 1);
    cycle();
    count(3, COUNT_PROTOCOL, 1);
    clear(3, COUNT_PROTOCOL);
    cycle();
    expect_counter(3, COUNT_PROTOCOL, 16'd1, "clear with a pulse");
    expect_counter(3, COUNT_TIMEOUT, 16'd0, "untouched counter");

    // saturation: 1024 runs of 64 pass 0xFFFF, and a run of 63 more leaves it there
    for (int step = 0; step < 1024; step++) begin
      count(5, COUNT_TIMEOUT, 64);
      cycle();
    end
    expect_counter(5, COUNT_TIMEOUT, 16'hFFFF, "1024 runs of 64");
    count(5, COUNT_TIMEOUT, 63);
    cycle();
    expect_counter(5, COUNT_TIMEOUT, 16'hFFFF, "a run at saturation");
    expect_counter(2, COUNT_TIMEOUT, 16'd3, "other link's counter");

    if (failures == 0)
      $display("REGS PASS");
    $finish;
  end

endmodule
