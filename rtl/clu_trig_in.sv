// Trigger input: port flops, sequence numbers, the pending count, status-table init and the broadcast.
// A trigger seen at the port flops is accepted when fewer than 64 events are pending. It then takes the next
// sequence number, asks the status table to initialise that entry in the next cycle, and goes to the four partitions
// one cycle later, so the init always reaches the table ahead of any done message for the event.
module clu_trig_in
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trig_valid,
  input  logic [6:0]  trig_l0id,
  input  logic [3:0]  trig_bcid,
  input  logic        event_end,
  input  logic        clear_dropped,
  input  logic        clear_sent,
  output logic        init_valid,
  output logic [7:0]  init_seq,
  output logic [6:0]  init_l0id,
  output logic [3:0]  init_bcid,
  output logic        bcast_valid,
  output logic [6:0]  bcast_l0id,
  output logic [3:0]  bcast_bcid,
  output logic [7:0]  bcast_seq,
  output logic [6:0]  pending,
  output logic [15:0] trig_dropped,
  output logic [15:0] events_sent
);

  // port flops
  logic       port_valid;
  logic [6:0] port_l0id;
  logic [3:0] port_bcid;
  logic       gclk_port;

  clu_icg u_icg_port (.clk(clk), .enable(trig_valid), .test_enable(scan_en), .gclk(gclk_port));

  always_ff @(posedge gclk_port) begin
    port_l0id <= trig_l0id;
    port_bcid <= trig_bcid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= trig_valid;
    end
  end

  // acceptance and pending count
  logic       accept;
  logic       drop;
  logic [7:0] next_seq;

  assign accept = port_valid && pending != 7'(MAX_PENDING);
  assign drop = port_valid && !accept;

  logic gclk_pending;
  logic gclk_seq;

  clu_icg u_icg_pending (.clk(clk), .enable(accept | event_end), .test_enable(scan_en), .gclk(gclk_pending));
  clu_icg u_icg_seq (.clk(clk), .enable(accept), .test_enable(scan_en), .gclk(gclk_seq));

  always_ff @(posedge gclk_pending or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 7'(accept) - 7'(event_end);
    end
  end

  always_ff @(posedge gclk_seq or negedge rst_n) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else begin
      next_seq <= next_seq + 8'd1;
    end
  end

  // init request
  logic gclk_init;

  clu_icg u_icg_init (.clk(clk), .enable(accept), .test_enable(scan_en), .gclk(gclk_init));

  always_ff @(posedge gclk_init) begin
    init_seq  <= next_seq;
    init_l0id <= port_l0id;
    init_bcid <= port_bcid;
  end

  // broadcast, one cycle behind the init
  logic gclk_bcast;

  clu_icg u_icg_bcast (.clk(clk), .enable(init_valid), .test_enable(scan_en), .gclk(gclk_bcast));

  always_ff @(posedge gclk_bcast) begin
    bcast_seq  <= init_seq;
    bcast_l0id <= init_l0id;
    bcast_bcid <= init_bcid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_valid  <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      init_valid  <= accept;
      bcast_valid <= init_valid;
    end
  end

  // TRIG_DROPPED saturates, EVENTS_SENT wraps. A clear in the cycle of a count leaves 1.
  // The gates also open during reset, because a simulation that starts with the reset already low sees no reset edge,
  // and a counter behind a closed gate would keep its start value.
  logic gclk_dropped;
  logic gclk_sent;

  clu_icg u_icg_dropped (
    .clk         (clk),
    .enable      (drop || clear_dropped || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_dropped)
  );

  clu_icg u_icg_sent (
    .clk         (clk),
    .enable      (event_end || clear_sent || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_sent)
  );

  always_ff @(posedge gclk_dropped or negedge rst_n) begin
    if (!rst_n) begin
      trig_dropped <= '0;
    end else if (clear_dropped) begin
      trig_dropped <= 16'(drop);
    end else if (trig_dropped != '1) begin
      trig_dropped <= trig_dropped + 16'd1;
    end
  end

  always_ff @(posedge gclk_sent or negedge rst_n) begin
    if (!rst_n) begin
      events_sent <= '0;
    end else if (clear_sent) begin
      events_sent <= 16'(event_end);
    end else begin
      events_sent <= events_sent + 16'd1;
    end
  end

endmodule
