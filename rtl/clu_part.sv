// Link-group partition: six links with their buffers, the trigger table, registers, done reporting and reader
module clu_part
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] link_data,
  input  logic [5:0]  link_k,
  input  logic [5:0]  link_valid,
  input  logic        trig_valid,
  input  logic [6:0]  trig_l0id,
  input  logic [3:0]  trig_bcid,
  input  logic [7:0]  trig_seq,
  input  logic [7:0]  trig_expired,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata,
  output logic        done_valid,
  output logic [7:0]  done_seq,
  output logic [5:0]  done_err,
  input  logic        done_ready,
  input  logic        evt_go,
  input  logic [7:0]  evt_seq,
  output logic [1:0]  frag_valid,
  output logic [37:0] frag_data,
  output logic        frag_last,
  input  logic [1:0]  frag_credit,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LINKS = 6;

  // chains are stitched in the layout
  assign scan_out = '0;

  // Local reset stage. The top's synchronized reset is retimed here again for the shared
  // logic at the east end, and each link retimes it once more beside its own logic, so
  // the top's reset path ends at a few flops instead of every register of the partition.
  logic part_rst_n;

  clu_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (part_rst_n)
  );

  // trigger table
  logic [64*7-1:0] table_l0id;
  logic [64*4-1:0] table_bcid;
  logic [7:0]      table_count;
  logic [7:0]      table_expired;

  clu_trig_table u_trig_table (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .trig_valid    (trig_valid),
    .trig_l0id     (trig_l0id),
    .trig_bcid     (trig_bcid),
    .trig_seq      (trig_seq),
    .trig_expired  (trig_expired),
    .table_l0id    (table_l0id),
    .table_bcid    (table_bcid),
    .table_count   (table_count),
    .table_expired (table_expired)
  );

  // Links' copy of the expiry pointer, 3 cycles behind the search ports' copies. Each link adds a flop of its own.
  // The line is clocked only while the pointer moves through it.
  logic [7:0] expired_delay [3];
  logic       expired_moving;
  logic       gclk_expired;

  assign expired_moving = (table_expired != expired_delay[0]) || (expired_delay[0] != expired_delay[1])
                       || (expired_delay[1] != expired_delay[2]);

  clu_icg u_icg_expired (.clk(clk), .enable(expired_moving), .test_enable(scan_en), .gclk(gclk_expired));

  always_ff @(posedge gclk_expired or negedge part_rst_n) begin
    if (!part_rst_n) begin
      expired_delay <= '{default: '0};
    end else begin
      expired_delay[0] <= table_expired;
      expired_delay[1] <= expired_delay[0];
      expired_delay[2] <= expired_delay[1];
    end
  end

  // header search, port 0 for links 0 to 2 and port 1 for links 3 to 5
  localparam int PORTS = 2;

  logic [LINKS-1:0]    link_mask;
  logic [LINKS-1:0]    request_valid;
  logic [LINKS*11-1:0] request_id;
  logic [LINKS-1:0]    result_load;
  logic [PORTS-1:0]    result_found;
  logic [PORTS*6-1:0]  result_index;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    clu_search_port u_search_port (
      .clk           (clk),
      .rst_n         (part_rst_n),
      .scan_en       (scan_en),
      .request_valid (request_valid[3*port +: 3]),
      .request_id    (request_id[33*port +: 33]),
      .table_l0id    (table_l0id),
      .table_bcid    (table_bcid),
      .table_count   (table_count),
      .table_expired (table_expired),
      .link_mask     (link_mask[3*port +: 3]),
      .result_load   (result_load[3*port +: 3]),
      .result_found  (result_found[port]),
      .result_index  (result_index[6*port +: 6])
    );
  end

  // registers
  logic [LINKS*16*5-1:0] chip_order;
  logic [LINKS*4-1:0]    count_inc;
  logic [LINKS*7-1:0]    timeout_count;

  clu_part_regs u_regs (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .chip_order    (chip_order),
    .count_inc     (count_inc),
    .timeout_count (timeout_count),
    .link_mask     (link_mask)
  );

  // links
  logic [LINKS-1:0]    report_valid;
  logic [LINKS*6-1:0]  report_first;
  logic [LINKS*6-1:0]  report_end;
  logic [LINKS-1:0]    report_error;
  logic [LINKS-1:0]    close_valid;
  logic [LINKS-1:0]    len_valid;
  logic [LINKS*8-1:0]  len_data;
  logic [LINKS-1:0]    len_pop;
  logic [LINKS-1:0]    buf_rd_en;
  logic [LINKS*8-1:0]  buf_rd_addr;
  logic [LINKS*16-1:0] buf_rd_data;
  logic [LINKS*9-1:0]  buf_release;
  logic [LINKS*8-1:0]  buf_released;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    clu_link u_link (
      .clk             (clk),
      .rst_n           (part_rst_n),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .link_data       (link_data[8*link +: 8]),
      .link_k          (link_k[link]),
      .link_valid      (link_valid[link]),
      .request_valid   (request_valid[link]),
      .request_id      (request_id[11*link +: 11]),
      .result_load     (result_load[link]),
      .result_found    (result_found[link / 3]),
      .result_index    (result_index[6*(link / 3) +: 6]),
      .expired_delayed (expired_delay[2]),
      .link_mask       (link_mask[link]),
      .trig_count      (table_count),
      .chip_order      (chip_order[80*link +: 80]),
      .count_inc       (count_inc[4*link +: 4]),
      .timeout_count   (timeout_count[7*link +: 7]),
      .report_valid    (report_valid[link]),
      .report_first    (report_first[6*link +: 6]),
      .report_end      (report_end[6*link +: 6]),
      .report_error    (report_error[link]),
      .close_valid     (close_valid[link]),
      .len_valid       (len_valid[link]),
      .len_data        (len_data[8*link +: 8]),
      .len_pop         (len_pop[link]),
      .buf_rd_en       (buf_rd_en[link]),
      .buf_rd_addr     (buf_rd_addr[8*link +: 8]),
      .buf_rd_data     (buf_rd_data[16*link +: 16]),
      .buf_release     (buf_release[9*link +: 9]),
      .buf_released    (buf_released[8*link +: 8])
    );
  end

  // done messages
  clu_part_done u_done (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .report_valid  (report_valid),
    .report_first  (report_first),
    .report_end    (report_end),
    .report_error  (report_error),
    .close_valid   (close_valid),
    .done_ready    (done_ready),
    .done_valid    (done_valid),
    .done_seq      (done_seq),
    .done_err      (done_err)
  );

  // fragment reader
  clu_frag_reader u_reader (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .evt_go       (evt_go),
    .evt_seq      (evt_seq),
    .len_valid    (len_valid),
    .len_data     (len_data),
    .len_pop      (len_pop),
    .buf_rd_en    (buf_rd_en),
    .buf_rd_addr  (buf_rd_addr),
    .buf_rd_data  (buf_rd_data),
    .buf_release  (buf_release),
    .buf_released (buf_released),
    .frag_valid   (frag_valid),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .frag_credit  (frag_credit)
  );

endmodule
