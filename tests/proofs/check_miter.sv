// The receiver and ID check of one link, twice, the second with a mutant ID check, on the same link bytes, search
// results and expiry pointer. Their items, counter pulses and search requests must agree in every cycle after the
// reset. The expiry pointer advances by at most one a cycle, as clu_expiry moves it, and no packet has one byte.
module check_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  link_data,
  input  logic        link_k,
  input  logic        link_valid,
  input  logic        result_load,
  input  logic        result_found,
  input  logic [5:0]  result_index,
  input  logic [7:0]  expired_delayed
);

  // Reset in the first three cycles. The receiver's pin and line registers have no reset and start apart in the
  // two copies, so the reset lasts until both hold the same link bytes, as the link's own reset of 10 edges does.
  logic [1:0] reset_cycles = 2'd0;
  logic       started;
  logic [7:0] expired_last;

  assign started = reset_cycles == 2'd3;

  always_ff @(posedge clk) begin
    if (!started) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    expired_last <= expired_delayed;
  end

  // data bytes since the last idle, up to 2: a packet of one byte has no outcome in the interface
  logic [1:0] packet_bytes = 2'd0;

  always_ff @(posedge clk) begin
    if (link_valid && link_k) begin
      packet_bytes <= 2'd0;
    end else if (link_valid && packet_bytes != 2'd2) begin
      packet_bytes <= packet_bytes + 2'd1;
    end
  end

  always_comb begin
    if (link_valid && link_k) begin
      assume (packet_bytes != 2'd1);
    end
    if (!started) begin
      assume (!rst_n);
      assume (expired_delayed == '0);
    end else begin
      assume (rst_n);
      assume (expired_delayed == expired_last || expired_delayed == expired_last + 8'd1);
    end
  end

  // original
  logic        word_valid;
  logic [15:0] word;
  logic        word_first;
  logic        packet_end;
  logic        packet_framing;
  logic        packet_empty;
  logic [1:0]  packet;
  logic        discard;
  logic [1:0]  discard_packet;
  logic        request_valid;
  logic [10:0] request_id;
  logic        item_valid;
  logic [16:0] item;
  logic        count_protocol;
  logic        count_skipped;
  logic [6:0]  count_timeout;

  clu_link_rx u_link_rx (
    .clk(clk), .rst_n(rst_n), .link_data(link_data), .link_k(link_k), .link_valid(link_valid),
    .discard(discard), .discard_packet(discard_packet), .word_valid(word_valid), .word(word),
    .word_first(word_first), .packet_end(packet_end), .packet_framing(packet_framing),
    .packet_empty(packet_empty), .packet(packet)
  );

  clu_id_check u_id_check (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .rx_word_valid(word_valid), .rx_word(word),
    .rx_word_first(word_first), .rx_packet_end(packet_end), .rx_packet_framing(packet_framing),
    .rx_packet_empty(packet_empty), .rx_packet(packet), .discard(discard), .discard_packet(discard_packet),
    .request_valid(request_valid), .request_id(request_id), .result_load(result_load),
    .result_found(result_found), .result_index(result_index), .expired_delayed(expired_delayed),
    .item_valid(item_valid), .item(item), .count_protocol(count_protocol), .count_skipped(count_skipped),
    .count_timeout(count_timeout)
  );

  // mutant
  logic        mutant_word_valid;
  logic [15:0] mutant_word;
  logic        mutant_word_first;
  logic        mutant_packet_end;
  logic        mutant_packet_framing;
  logic        mutant_packet_empty;
  logic [1:0]  mutant_packet;
  logic        mutant_discard;
  logic [1:0]  mutant_discard_packet;
  logic        mutant_request_valid;
  logic [10:0] mutant_request_id;
  logic        mutant_item_valid;
  logic [16:0] mutant_item;
  logic        mutant_count_protocol;
  logic        mutant_count_skipped;
  logic [6:0]  mutant_count_timeout;

  clu_link_rx u_mutant_rx (
    .clk(clk), .rst_n(rst_n), .link_data(link_data), .link_k(link_k), .link_valid(link_valid),
    .discard(mutant_discard), .discard_packet(mutant_discard_packet), .word_valid(mutant_word_valid),
    .word(mutant_word), .word_first(mutant_word_first), .packet_end(mutant_packet_end),
    .packet_framing(mutant_packet_framing), .packet_empty(mutant_packet_empty), .packet(mutant_packet)
  );

  `MUTANT_CHECK u_mutant_check (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .rx_word_valid(mutant_word_valid), .rx_word(mutant_word),
    .rx_word_first(mutant_word_first), .rx_packet_end(mutant_packet_end),
    .rx_packet_framing(mutant_packet_framing), .rx_packet_empty(mutant_packet_empty), .rx_packet(mutant_packet),
    .discard(mutant_discard), .discard_packet(mutant_discard_packet), .request_valid(mutant_request_valid),
    .request_id(mutant_request_id), .result_load(result_load), .result_found(result_found),
    .result_index(result_index), .expired_delayed(expired_delayed), .item_valid(mutant_item_valid),
    .item(mutant_item), .count_protocol(mutant_count_protocol), .count_skipped(mutant_count_skipped),
    .count_timeout(mutant_count_timeout)
  );

  always_comb begin
    if (started) begin
      assert (mutant_item_valid == item_valid);
      assert (!item_valid || mutant_item == item);
      assert (mutant_count_protocol == count_protocol);
      assert (mutant_count_skipped == count_skipped);
      assert (mutant_count_timeout == count_timeout);
      assert (mutant_request_valid == request_valid);
      assert (!request_valid || mutant_request_id == request_id);
    end
  end

endmodule
