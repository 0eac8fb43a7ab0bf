// Done reporting. Every link closes its fragments in sequence order, so we keep one close counter a link, and the
// counter's low six bits say where that link's error flag goes in a 64 x 6 store. The next event is reported once
// every counter has passed it, with its six stored flags. Messages are sent only while the registered done_ready is
// high, so at most two follow its fall.
module clu_part_done
  import clu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [5:0]      close_valid,
  input  logic [5:0]      close_error,
  input  logic            done_ready,
  output logic            done_valid,
  output logic [7:0]      done_seq,
  output logic [5:0]      done_err
);

  localparam int LINKS = 6;

  // close pulses, registered as they arrive from the links
  logic [LINKS-1:0] close_seen;
  logic [LINKS-1:0] close_flag;
  logic             ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_seen <= '0;
      close_flag <= '0;
      ready      <= 1'b0;
    end else begin
      close_seen <= close_valid;
      close_flag <= close_error;
      ready      <= done_ready;
    end
  end

  // close counters and error store, one column a link
  logic [7:0] closed [LINKS];
  logic [63:0] error_column [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic [7:0]  count;
    logic [63:0] flags;
    logic        gclk_link;

    clu_icg u_icg_link (.clk(clk), .enable(close_seen[link]), .test_enable(scan_en), .gclk(gclk_link));

    always_ff @(posedge gclk_link or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        flags <= '0;
      end else if (close_seen[link]) begin
        count <= count + 8'd1;
        flags[count[5:0]] <= close_flag[link];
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else if (send) begin
      next_seq <= next_seq + 8'd1;
    end
  end

  // message flops at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_seq   <= '0;
      done_err   <= '0;
    end else begin
      done_valid <= send;
      if (send) begin
        done_seq <= next_seq;
        done_err <= next_errors;
      end
    end
  end

endmodule
