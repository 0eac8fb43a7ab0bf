// Done reporting. Each link reports a close of n events with its error flag, which we place on all n entries of
// the link's column in a 64 x 6 store at once (entries first to end - 1, wrapping past 63), and later sends one close pulse an event, always behind the report.
// The next event is reported once every link's pulse count has passed it, with its six stored flags. Messages are
// sent only while the registered done_ready is high, so at most two follow its fall.
module clu_part_done
  import clu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [5:0]      report_valid,
  input  logic [6*6-1:0]  report_first,
  input  logic [6*6-1:0]  report_end,
  input  logic [5:0]      report_error,
  input  logic [5:0]      close_valid,
  input  logic            done_ready,
  output logic            done_valid,
  output logic [7:0]      done_seq,
  output logic [5:0]      done_err
);

  localparam int LINKS = 6;

  // reports and close pulses, registered as they arrive from the links
  logic [LINKS-1:0] report_seen;
  logic [5:0]       report_start [LINKS];
  logic [5:0]       report_stop  [LINKS];
  logic [LINKS-1:0] report_flag;
  logic [LINKS-1:0] close_seen;
  logic             ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_seen <= '0;
      close_seen  <= '0;
      ready       <= 1'b0;
    end else begin
      report_seen <= report_valid;
      close_seen  <= close_valid;
      ready       <= done_ready;
    end
  end

  // A report's fields are clocked in with its valid bit and read only with it.
  for (genvar link = 0; link < LINKS; link++) begin : g_report
    logic gclk_report;

    clu_icg u_icg_report (.clk(clk), .enable(report_valid[link]), .test_enable(scan_en), .gclk(gclk_report));

    always_ff @(posedge gclk_report or negedge rst_n) begin
      if (!rst_n) begin
        report_start[link] <= '0;
        report_stop[link]  <= '0;
        report_flag[link]  <= 1'b0;
      end else begin
        report_start[link] <= report_first[6*link +: 6];
        report_stop[link]  <= report_end[6*link +: 6];
        report_flag[link]  <= report_error[link];
      end
    end
  end

  // Error store and close counters, one column a link. A report writes entries start to stop - 1, wrapping past
  // entry 63, from two thermometer codes. The stop equals the start only for a close of 64, which writes all 64
  // entries.
  logic [7:0]  closed [LINKS];
  logic [63:0] error_column [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic [7:0]  count;
    logic [5:0]  start;
    logic [5:0]  stop;
    logic [63:0] from_start;
    logic [63:0] before_stop;
    logic [63:0] range;
    logic [63:0] flags;
    logic        gclk_flags;
    logic        gclk_count;

    assign start = report_start[link];
    assign stop  = report_stop[link];

    always_comb begin
      for (int entry = 0; entry < 64; entry++) begin
        from_start[entry]  = 6'(entry) >= start;
        before_stop[entry] = 6'(entry) < stop;
      end
      if (start < stop) begin
        range = from_start & before_stop;
      end else begin
        range = from_start | before_stop;
      end
    end

    clu_icg u_icg_link (.clk(clk), .enable(report_seen[link]), .test_enable(scan_en), .gclk(gclk_flags));

    always_ff @(posedge gclk_flags or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else if (report_seen[link]) begin
        for (int entry = 0; entry < 64; entry++) begin
          if (range[entry]) begin
            flags[entry] <= report_flag[link];
          end
        end
      end
    end

    clu_icg u_icg_count (.clk(clk), .enable(close_seen[link]), .test_enable(scan_en), .gclk(gclk_count));

    always_ff @(posedge gclk_count or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 8'd1;
      end
    end

    assign closed[link] = count;
    assign error_column[link] = flags;
  end

  // next event to report
  logic [7:0]       next_seq;
  logic [LINKS-1:0] link_past;
  logic             event_closed;
  logic             send;
  logic [5:0]       next_errors;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_past[link]   = closed[link] != next_seq;
      next_errors[link] = error_column[link][next_seq[5:0]];
    end
  end

  assign event_closed = &link_past;
  assign send = event_closed & ready;

  logic gclk_send;

  clu_icg u_icg_send (.clk(clk), .enable(send), .test_enable(scan_en), .gclk(gclk_send));

  always_ff @(posedge gclk_send or negedge rst_n) begin
    if (!rst_n) begin
      next_seq <= '0;
      done_seq <= '0;
      done_err <= '0;
    end else begin
      next_seq <= next_seq + 8'd1;
      done_seq <= next_seq;
      done_err <= next_errors;
    end
  end

  // message flop at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= send;
    end
  end

endmodule
