// Uplink trace around the top testbench: every cycle whose uplink is valid or not all zero
`timescale 1ns / 1ps

module trace_tb;

  clu_tb bench ();

  // The uplink is defined from the second clk edge of the first core reset on.
  int reset_edges = 0;

  always @(posedge bench.clk)
    if (bench.rst_n === 1'b0 && reset_edges < 2)
      reset_edges++;

  // Sample a quarter cycle after the falling edge. By then the bench has driven its inputs and every
  // flop output has settled, also in cell models with a unit delay, and no sample races a clock edge.
  longint unsigned last_cycle = 0;

  // A scan burst leaves the uplink undefined until the second clk edge of the core reset after it, and the
  // netlists' chains shift there while the RTL only opens its clock gates, so that window is not traced.
  bit scan_window = 1'b0;
  int scan_edges = 0;
  longint unsigned scan_start = 0;

  always @(posedge bench.clk) begin
    if (bench.scan_mode === 1'b1 || bench.scan_en === 1'b1) begin
      if (!scan_window)
        scan_start = bench.cycle;
      scan_window = 1'b1;
      scan_edges = 0;
    end else if (scan_window && bench.rst_n === 1'b0) begin
      scan_edges++;
      if (scan_edges >= 2) begin
        scan_window = 1'b0;
        $display("UPLINK SCAN %0d %0d", scan_start, bench.cycle);
      end
    end
  end

  always @(negedge bench.clk) begin
    #(bench.clk_half / 2.0);
    last_cycle = bench.cycle;
    if (reset_edges >= 2 && !scan_window && (bench.up_valid !== 1'b0 || bench.up_data !== '0))
      $display("UPLINK %0d %b %h", bench.cycle, bench.up_valid, bench.up_data);
  end

  // The end is the last sampled cycle. The bench's count at its $finish depends on the order of
  // processes at that clock edge, which differs between simulators.
  final $display("UPLINK END %0d", last_cycle);

endmodule
