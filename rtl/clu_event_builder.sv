// Event builder: completion tracking, evt_go issue, poll results, the partitions' stream FIFOs and the packer.
// Each partition reports its events in order, and the status table tells us when each report has been written, so a
// counter per partition says how far it has finished. An event finished by all four is polled and sent to the
// partitions with evt_go, up to four ahead of the event being streamed. Poll results come back in order from each
// SRAM and are kept by sequence number until the packer has written the event's trailer.
module clu_event_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   update_done,
  output logic         poll,
  input  logic [1:0]   poll_return,
  input  logic [63:0]  poll_data,
  output logic         evt_go,
  output logic [7:0]   evt_seq,
  input  logic [7:0]   frag_valid,
  input  logic [151:0] frag_data,
  input  logic [3:0]   frag_last,
  output logic [7:0]   frag_credit,
  output logic         wr_valid,
  output logic [63:0]  wr_data,
  input  logic         wr_ready,
  output logic         event_end
);

  // completion and issue. Distances are kept as counters, so that no sequence numbers are subtracted on the way to
  // the issue: how far each partition has finished past the next event to issue, how far issue runs ahead of the
  // event being streamed, and how many poll results of each SRAM are in from the streamed event on.
  logic [6:0] finished_ahead [4];
  logic [2:0] issued_ahead;
  logic [2:0] low_ahead;
  logic [2:0] high_ahead;
  logic [7:0] go_seq;
  logic [7:0] event_seq;
  logic       complete;
  logic       issue;
  logic       retire;

  for (genvar p = 0; p < 4; p++) begin : g_done
    logic gclk_done;

    clu_icg u_icg_done (.clk(clk), .enable(update_done[p] | issue), .test_enable(scan_en), .gclk(gclk_done));

    always_ff @(posedge gclk_done or negedge rst_n) begin
      if (!rst_n) begin
        finished_ahead[p] <= '0;
      end else begin
        finished_ahead[p] <= finished_ahead[p] + 7'(update_done[p]) - 7'(issue);
      end
    end
  end

  assign complete = finished_ahead[0] != '0 && finished_ahead[1] != '0
                    && finished_ahead[2] != '0 && finished_ahead[3] != '0;

  // at most four events ahead of the one being streamed, so five outstanding at a partition
  assign issue = complete && issued_ahead <= 3'd4;

  // The same flop polls the status table and sends evt_go.
  logic gclk_issue;
  logic gclk_retire;

  clu_icg u_icg_issue (.clk(clk), .enable(issue), .test_enable(scan_en), .gclk(gclk_issue));
  clu_icg u_icg_retire (.clk(clk), .enable(retire), .test_enable(scan_en), .gclk(gclk_retire));

  always_ff @(posedge gclk_issue or negedge rst_n) begin
    if (!rst_n) begin
      go_seq  <= '0;
      evt_seq <= '0;
    end else begin
      go_seq  <= go_seq + 8'd1;
      evt_seq <= go_seq;
    end
  end

  always_ff @(posedge gclk_retire or negedge rst_n) begin
    if (!rst_n) begin
      event_seq <= '0;
    end else begin
      event_seq <= event_seq + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_ahead <= '0;
      low_ahead    <= '0;
      high_ahead   <= '0;
      evt_go       <= 1'b0;
    end else begin
      issued_ahead <= issued_ahead + 3'(issue) - 3'(retire);
      low_ahead    <= low_ahead + 3'(poll_return[0]) - 3'(retire);
      high_ahead   <= high_ahead + 3'(poll_return[1]) - 3'(retire);
      evt_go       <= issue;
    end
  end

  assign poll = evt_go;

  // Poll results go straight from the SRAM data flops into the entry of their event.
  logic [2:0]  returned [2];
  logic [22:0] low_entry [8];
  logic [11:0] high_entry [8];

  for (genvar b = 0; b < 2; b++) begin : g_return
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        returned[b] <= '0;
      end else begin
        returned[b] <= returned[b] + 3'(poll_return[b]);
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        gclk_low;
    logic        gclk_high;
    logic [22:0] low;
    logic [11:0] high;

    clu_icg u_icg_low (
      .clk         (clk),
      .enable      (poll_return[0] && returned[0] == i),
      .test_enable (scan_en),
      .gclk        (gclk_low)
    );

    clu_icg u_icg_high (
      .clk         (clk),
      .enable      (poll_return[1] && returned[1] == i),
      .test_enable (scan_en),
      .gclk        (gclk_high)
    );

    // BCID, L0ID and the error flags of partitions 1 and 0, then the error flags of partitions 3 and 2
    always_ff @(posedge gclk_low) begin
      low <= {poll_data[27:24], poll_data[22:16], poll_data[13:8], poll_data[5:0]};
    end

    always_ff @(posedge gclk_high) begin
      high <= {poll_data[45:40], poll_data[37:32]};
    end

    assign low_entry[i] = low;
    assign high_entry[i] = high;
  end

  // The done bits and the unused bits of each byte are not needed.
  logic [28:0] unused_poll;
  assign unused_poll = {poll_data[63:46], poll_data[39:38], poll_data[31:28], poll_data[23], poll_data[15:14],
                        poll_data[7:6]};

  // the event being streamed and the one after it
  logic [2:0]  next_index;
  logic        header_ready;
  logic        next_ready;
  logic [10:0] header_id;
  logic [10:0] next_id;
  logic [23:0] event_errors;
  logic [22:0] low_now;
  logic [11:0] high_now;

  assign header_ready = low_ahead != '0 && high_ahead != '0;
  assign next_ready = low_ahead >= 3'd2 && high_ahead >= 3'd2;
  assign next_index = event_seq[2:0] + 3'd1;

  assign low_now = low_entry[event_seq[2:0]];
  assign high_now = high_entry[event_seq[2:0]];

  // L0ID, then BCID
  assign header_id = {low_now[18:12], low_now[22:19]};
  assign next_id = {low_entry[next_index][18:12], low_entry[next_index][22:19]};
  assign event_errors = {high_now, low_now[11:0]};

  // stream FIFOs, one beside each partition
  logic [7:0]   lane_current;
  logic [151:0] lane_head;
  logic [3:0]   part_finished;
  logic [7:0]   lane_pop;

  clu_stream_fifo u_stream0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frag_valid  (frag_valid[1:0]),
    .frag_data   (frag_data[37:0]),
    .frag_last   (frag_last[0]),
    .frag_credit (frag_credit[1:0]),
    .pop         (lane_pop[1:0]),
    .retire      (retire),
    .current     (lane_current[1:0]),
    .head        (lane_head[37:0]),
    .finished    (part_finished[0])
  );

  clu_stream_fifo u_stream1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frag_valid  (frag_valid[3:2]),
    .frag_data   (frag_data[75:38]),
    .frag_last   (frag_last[1]),
    .frag_credit (frag_credit[3:2]),
    .pop         (lane_pop[3:2]),
    .retire      (retire),
    .current     (lane_current[3:2]),
    .head        (lane_head[75:38]),
    .finished    (part_finished[1])
  );

  clu_stream_fifo u_stream2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frag_valid  (frag_valid[5:4]),
    .frag_data   (frag_data[113:76]),
    .frag_last   (frag_last[2]),
    .frag_credit (frag_credit[5:4]),
    .pop         (lane_pop[5:4]),
    .retire      (retire),
    .current     (lane_current[5:4]),
    .head        (lane_head[113:76]),
    .finished    (part_finished[2])
  );

  clu_stream_fifo u_stream3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frag_valid  (frag_valid[7:6]),
    .frag_data   (frag_data[151:114]),
    .frag_last   (frag_last[3]),
    .frag_credit (frag_credit[7:6]),
    .pop         (lane_pop[7:6]),
    .retire      (retire),
    .current     (lane_current[7:6]),
    .head        (lane_head[151:114]),
    .finished    (part_finished[3])
  );

  clu_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lane_current  (lane_current),
    .lane_head     (lane_head),
    .part_finished (part_finished),
    .lane_pop      (lane_pop),
    .event_seq     (event_seq),
    .header_ready  (header_ready),
    .header_id     (header_id),
    .next_ready    (next_ready),
    .next_id       (next_id),
    .event_errors  (event_errors),
    .retire        (retire),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .event_end     (event_end)
  );

endmodule
