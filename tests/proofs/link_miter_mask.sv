// The sorter miter of link_miter on the front of release 1.3, whose receiver and ID check also take the link's mask
// and the trigger count. Both are free in every cycle, as the other inputs are.
module link_miter_mask (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  link_data,
  input  logic        link_k,
  input  logic        link_valid,
  input  logic        result_load,
  input  logic        result_found,
  input  logic [5:0]  result_index,
  input  logic [7:0]  expired_delayed,
  input  logic        masked,
  input  logic [7:0]  trig_count,
  input  logic [79:0] chip_order
);

  // reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
  end

  // receiver, ID check and expander
  logic        word_valid;
  logic [15:0] word;
  logic        word_first;
  logic        packet_end;
  logic        packet_framing;
  logic        packet_empty;
  logic [1:0]  packet;
  logic        discard;
  logic [1:0]  discard_packet;
  logic        checked_valid;
  logic [16:0] checked_item;
  logic        expanded_valid;
  logic [16:0] expanded_item;

  clu_link_rx u_link_rx (
    .clk(clk), .rst_n(rst_n), .link_data(link_data), .link_k(link_k), .link_valid(link_valid),
    .masked(masked), .discard(discard), .discard_packet(discard_packet), .word_valid(word_valid), .word(word),
    .word_first(word_first), .packet_end(packet_end), .packet_framing(packet_framing),
    .packet_empty(packet_empty), .packet(packet)
  );

  clu_id_check u_id_check (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .rx_word_valid(word_valid), .rx_word(word),
    .rx_word_first(word_first), .rx_packet_end(packet_end), .rx_packet_framing(packet_framing),
    .rx_packet_empty(packet_empty), .rx_packet(packet), .discard(discard), .discard_packet(discard_packet),
    .request_valid(), .request_id(), .result_load(result_load), .result_found(result_found),
    .result_index(result_index), .expired_delayed(expired_delayed), .masked(masked),
    .trig_count(trig_count), .item_valid(checked_valid),
    .item(checked_item), .count_protocol(), .count_skipped(), .count_timeout()
  );

  clu_expander u_expander (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(checked_valid), .in_item(checked_item),
    .chip_order(chip_order), .out_valid(expanded_valid), .out_item(expanded_item)
  );

  // original sorter and merge
  logic        sorted_valid;
  logic [16:0] sorted_item;
  logic        sorted_ready;
  logic        sorted_dropped;

  clu_sorter u_sorter (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(expanded_valid), .in_item(expanded_item),
    .out_valid(sorted_valid), .out_item(sorted_item), .out_ready(sorted_ready), .dropped(sorted_dropped)
  );

  clu_merge u_merge (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(sorted_valid), .in_item(sorted_item),
    .in_ready(sorted_ready), .out_valid(), .out_item(), .out_ready(1'b1)
  );

`ifndef SINGLE
  // mutant sorter and merge
  logic        mutant_valid;
  logic [16:0] mutant_item;
  logic        mutant_ready;
  logic        mutant_dropped;

  `MUTANT_SORTER u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(expanded_valid), .in_item(expanded_item),
    .out_valid(mutant_valid), .out_item(mutant_item), .out_ready(mutant_ready), .dropped(mutant_dropped)
  );

  clu_merge u_mutant_merge (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(mutant_valid), .in_item(mutant_item),
    .in_ready(mutant_ready), .out_valid(), .out_item(), .out_ready(1'b1)
  );

  // The merge and the writer read the item only while it is valid.
  always_comb begin
    if (started) begin
      assert (mutant_valid == sorted_valid);
      assert (!sorted_valid || mutant_item == sorted_item);
      assert (mutant_dropped == sorted_dropped);
    end
  end
`else
  // the sorter alone: it never drops a cluster
  always_comb begin
    if (started) begin
      assert (!sorted_dropped);
    end
  end
`endif

endmodule
