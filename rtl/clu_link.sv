// Per-link pipeline: receiver, ID check, expander, sorter, merge, fragment writer with its cursor, and the buffer
module clu_link
  import clu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            scan_mode,
  input  logic [7:0]      link_data,
  input  logic            link_k,
  input  logic            link_valid,
  output logic            request_valid,
  output logic [10:0]     request_id,
  input  logic            result_load,
  input  logic            result_found,
  input  logic [5:0]      result_index,
  input  logic [7:0]      expired_delayed,
  input  logic            link_mask,
  input  logic [7:0]      trig_count,
  input  logic [16*5-1:0] chip_order,
  output logic [3:0]      count_inc,
  output logic [6:0]      timeout_count,
  output logic            report_valid,
  output logic [5:0]      report_first,
  output logic [5:0]      report_end,
  output logic            report_error,
  output logic            close_valid,
  output logic            len_valid,
  output logic [7:0]      len_data,
  input  logic            len_pop,
  input  logic            buf_rd_en,
  input  logic [7:0]      buf_rd_addr,
  output logic [15:0]     buf_rd_data,
  input  logic [8:0]      buf_release,
  input  logic [7:0]      buf_released
);

  // Local reset. The partition's reset crosses the strip and only its assertion is taken as it arrives, so the
  // release of the link's registers starts from flops next to them.
  logic link_rst_n;

  clu_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_rst_n)
  );

  // The mask bit comes from the register block at the partition's east end, so it is retimed here first.
  logic masked;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      masked <= 1'b0;
    end else begin
      masked <= link_mask;
    end
  end

  // receiver
  logic        rx_word_valid;
  logic [15:0] rx_word;
  logic        rx_word_first;
  logic        rx_packet_end;
  logic        rx_packet_framing;
  logic        rx_packet_empty;
  logic [1:0]  rx_packet;
  logic        discard;
  logic [1:0]  discard_packet;

  clu_link_rx u_link_rx (
    .clk            (clk),
    .rst_n          (link_rst_n),
    .scan_en        (scan_en),
    .link_data      (link_data),
    .link_k         (link_k),
    .link_valid     (link_valid),
    .masked         (masked),
    .discard        (discard),
    .discard_packet (discard_packet),
    .word_valid     (rx_word_valid),
    .word           (rx_word),
    .word_first     (rx_word_first),
    .packet_end     (rx_packet_end),
    .packet_framing (rx_packet_framing),
    .packet_empty   (rx_packet_empty),
    .packet         (rx_packet)
  );

  // ID check
  logic  checked_valid;
  item_t checked_item;

  clu_id_check u_id_check (
    .clk               (clk),
    .rst_n             (link_rst_n),
    .scan_en           (scan_en),
    .rx_word_valid     (rx_word_valid),
    .rx_word           (rx_word),
    .rx_word_first     (rx_word_first),
    .rx_packet_end     (rx_packet_end),
    .rx_packet_framing (rx_packet_framing),
    .rx_packet_empty   (rx_packet_empty),
    .rx_packet         (rx_packet),
    .discard           (discard),
    .discard_packet    (discard_packet),
    .request_valid     (request_valid),
    .request_id        (request_id),
    .result_load       (result_load),
    .result_found      (result_found),
    .result_index      (result_index),
    .expired_delayed   (expired_delayed),
    .masked            (masked),
    .trig_count        (trig_count),
    .item_valid        (checked_valid),
    .item              (checked_item),
    .count_protocol    (count_inc[COUNT_PROTOCOL]),
    .count_skipped     (count_inc[COUNT_SKIPPED]),
    .count_timeout     (timeout_count)
  );

  assign count_inc[COUNT_TIMEOUT] = timeout_count != '0;

  // expander
  logic  expanded_valid;
  item_t expanded_item;

  clu_expander u_expander (
    .clk        (clk),
    .rst_n      (link_rst_n),
    .scan_en    (scan_en),
    .in_valid   (checked_valid),
    .in_item    (checked_item),
    .chip_order (chip_order),
    .out_valid  (expanded_valid),
    .out_item   (expanded_item)
  );

  // sorter
  logic  sorted_valid;
  item_t sorted_item;
  logic  sorted_ready;
  logic  sorter_dropped;

  clu_sorter u_sorter (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .scan_en   (scan_en),
    .in_valid  (expanded_valid),
    .in_item   (expanded_item),
    .out_valid (sorted_valid),
    .out_item  (sorted_item),
    .out_ready (sorted_ready),
    .dropped   (sorter_dropped)
  );

  // merge
  logic  merged_valid;
  item_t merged_item;
  logic  writer_ready;

  clu_merge u_merge (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .scan_en   (scan_en),
    .in_valid  (sorted_valid),
    .in_item   (sorted_item),
    .in_ready  (sorted_ready),
    .out_valid (merged_valid),
    .out_item  (merged_item),
    .out_ready (writer_ready)
  );

  // writer and fragment buffer
  logic        sram_wr_en;
  logic [7:0]  sram_wr_addr;
  logic [15:0] sram_wr_data;
  logic        sram_rd_en;
  logic [7:0]  sram_rd_addr;

  clu_frag_writer u_frag_writer (
    .clk            (clk),
    .rst_n          (link_rst_n),
    .scan_en        (scan_en),
    .in_valid       (merged_valid),
    .in_item        (merged_item),
    .in_ready       (writer_ready),
    .sorter_dropped (sorter_dropped),
    .sram_wr_en     (sram_wr_en),
    .sram_wr_addr   (sram_wr_addr),
    .sram_wr_data   (sram_wr_data),
    .lane_rd_en     (buf_rd_en),
    .lane_rd_addr   (buf_rd_addr),
    .sram_rd_en     (sram_rd_en),
    .sram_rd_addr   (sram_rd_addr),
    .sram_rd_data   (buf_rd_data),
    .buf_release    (buf_release),
    .buf_released   (buf_released),
    .report_valid   (report_valid),
    .report_first   (report_first),
    .report_end     (report_end),
    .report_error   (report_error),
    .close_valid    (close_valid),
    .len_valid      (len_valid),
    .len_data       (len_data),
    .len_pop        (len_pop),
    .count_dropped  (count_inc[COUNT_DROPPED])
  );

  clu_sram_2p_256x16 u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data (sram_wr_data),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (buf_rd_data)
  );

endmodule
