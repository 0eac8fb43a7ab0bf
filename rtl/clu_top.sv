// Enns-CLU top level: four link-group partitions and the shared event logic.
// Triggers are numbered and broadcast by the trigger input, the partitions report each finished event to the status
// table, and the builder streams complete events from the partitions' lanes into the output FIFO in trigger order. The
// APB block runs on its own clock and reaches the partitions over their cfg_ buses. Every signal between the top and
// a partition leaves a flop on one side and enters a flop on the other.
module clu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] link_data,
  input  logic [23:0]  link_k,
  input  logic [23:0]  link_valid,
  input  logic         trig_valid,
  input  logic [6:0]   trig_l0id,
  input  logic [3:0]   trig_bcid,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         up_valid,
  output logic [63:0]  up_data,
  input  logic         up_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_pclk;

  clu_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  clu_reset_sync u_reset_apb (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // The partitions retime the core reset once more, so the trigger input and the uplink do the same. Every block
  // that samples a port then leaves reset at the fourth clk edge after rst_n rises.
  logic port_rst_n;

  clu_reset_sync u_reset_port (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  // the core's reset as the APB side sees it
  clu_reset_sync u_reset_core_pclk (
    .clk       (apb_pclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_pclk)
  );

  // The top's own chains are stitched in the layout.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[35:32];
  assign scan_out[35:32] = '0;

  // trigger input
  logic        event_end;
  logic        clear_dropped;
  logic        clear_sent;
  logic        init_valid;
  logic [7:0]  init_seq;
  logic [6:0]  init_l0id;
  logic [3:0]  init_bcid;
  logic        bcast_valid;
  logic [6:0]  bcast_l0id;
  logic [3:0]  bcast_bcid;
  logic [7:0]  bcast_seq;
  logic [6:0]  pending;
  logic [15:0] trig_dropped;
  logic [15:0] events_sent;

  clu_trig_in u_trig_in (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .scan_en       (scan_en),
    .trig_valid    (trig_valid),
    .trig_l0id     (trig_l0id),
    .trig_bcid     (trig_bcid),
    .event_end     (event_end),
    .clear_dropped (clear_dropped),
    .clear_sent    (clear_sent),
    .init_valid    (init_valid),
    .init_seq      (init_seq),
    .init_l0id     (init_l0id),
    .init_bcid     (init_bcid),
    .bcast_valid   (bcast_valid),
    .bcast_l0id    (bcast_l0id),
    .bcast_bcid    (bcast_bcid),
    .bcast_seq     (bcast_seq),
    .pending       (pending),
    .trig_dropped  (trig_dropped),
    .events_sent   (events_sent)
  );

  // expiry pointer for the partitions, on the trigger input's reset
  logic       timeout_write;
  logic [7:0] timeout_new;
  logic [7:0] timeout;
  logic [7:0] expired;

  clu_expiry u_expiry (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .scan_en       (scan_en),
    .init_valid    (init_valid),
    .init_entry    (init_seq[5:0]),
    .timeout_write (timeout_write),
    .timeout_wdata (timeout_new),
    .timeout       (timeout),
    .expired       (expired)
  );

  // status table
  logic [3:0]  done_valid;
  logic [31:0] done_seq;
  logic [23:0] done_err;
  logic [3:0]  done_ready;
  logic        poll;
  logic [1:0]  poll_return;
  logic [63:0] poll_data;
  logic [3:0]  update_done;

  clu_status_table u_status (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .init_valid  (init_valid),
    .init_seq    (init_seq),
    .init_l0id   (init_l0id),
    .init_bcid   (init_bcid),
    .done_valid  (done_valid),
    .done_seq    (done_seq),
    .done_err    (done_err),
    .done_ready  (done_ready),
    .poll        (poll),
    .poll_return (poll_return),
    .poll_data   (poll_data),
    .update_done (update_done)
  );

  // event builder
  logic         evt_go;
  logic [7:0]   evt_seq;
  logic [7:0]   frag_valid;
  logic [151:0] frag_data;
  logic [3:0]   frag_last;
  logic [7:0]   frag_credit;
  logic         wr_valid;
  logic [63:0]  wr_data;
  logic         wr_ready;

  clu_event_builder u_builder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .update_done (update_done),
    .poll        (poll),
    .poll_return (poll_return),
    .poll_data   (poll_data),
    .evt_go      (evt_go),
    .evt_seq     (evt_seq),
    .frag_valid  (frag_valid),
    .frag_data   (frag_data),
    .frag_last   (frag_last),
    .frag_credit (frag_credit),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .event_end   (event_end)
  );

  // output FIFO and uplink
  clu_out_fifo u_out_fifo (
    .clk      (clk),
    .rst_n    (port_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .up_valid (up_valid),
    .up_data  (up_data),
    .up_ready (up_ready)
  );

  // APB registers
  logic [3:0]  cfg_valid;
  logic        cfg_write;
  logic [6:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [3:0]  cfg_rvalid;
  logic [63:0] cfg_rdata;

  clu_apb_regs u_apb (
    .pclk            (apb_pclk),
    .presetn         (apb_rst_n),
    .core_rst_n_pclk (core_rst_n_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .trig_dropped    (trig_dropped),
    .pending         (pending),
    .events_sent     (events_sent),
    .clear_dropped   (clear_dropped),
    .clear_sent      (clear_sent),
    .timeout_write   (timeout_write),
    .timeout_new     (timeout_new),
    .timeout         (timeout),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  // partitions, links 6p to 6p+5 in partition p

  clu_part u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_data    (link_data[47:0]),
    .link_k       (link_k[5:0]),
    .link_valid   (link_valid[5:0]),
    .trig_valid   (bcast_valid),
    .trig_l0id    (bcast_l0id),
    .trig_bcid    (bcast_bcid),
    .trig_seq     (bcast_seq),
    .trig_expired (expired),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[15:0]),
    .done_valid   (done_valid[0]),
    .done_seq     (done_seq[7:0]),
    .done_err     (done_err[5:0]),
    .done_ready   (done_ready[0]),
    .evt_go       (evt_go),
    .evt_seq      (evt_seq),
    .frag_valid   (frag_valid[1:0]),
    .frag_data    (frag_data[37:0]),
    .frag_last    (frag_last[0]),
    .frag_credit  (frag_credit[1:0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  clu_part u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_data    (link_data[95:48]),
    .link_k       (link_k[11:6]),
    .link_valid   (link_valid[11:6]),
    .trig_valid   (bcast_valid),
    .trig_l0id    (bcast_l0id),
    .trig_bcid    (bcast_bcid),
    .trig_seq     (bcast_seq),
    .trig_expired (expired),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[31:16]),
    .done_valid   (done_valid[1]),
    .done_seq     (done_seq[15:8]),
    .done_err     (done_err[11:6]),
    .done_ready   (done_ready[1]),
    .evt_go       (evt_go),
    .evt_seq      (evt_seq),
    .frag_valid   (frag_valid[3:2]),
    .frag_data    (frag_data[75:38]),
    .frag_last    (frag_last[1]),
    .frag_credit  (frag_credit[3:2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  clu_part u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_data    (link_data[143:96]),
    .link_k       (link_k[17:12]),
    .link_valid   (link_valid[17:12]),
    .trig_valid   (bcast_valid),
    .trig_l0id    (bcast_l0id),
    .trig_bcid    (bcast_bcid),
    .trig_seq     (bcast_seq),
    .trig_expired (expired),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[47:32]),
    .done_valid   (done_valid[2]),
    .done_seq     (done_seq[23:16]),
    .done_err     (done_err[17:12]),
    .done_ready   (done_ready[2]),
    .evt_go       (evt_go),
    .evt_seq      (evt_seq),
    .frag_valid   (frag_valid[5:4]),
    .frag_data    (frag_data[113:76]),
    .frag_last    (frag_last[2]),
    .frag_credit  (frag_credit[5:4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  clu_part u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_data    (link_data[191:144]),
    .link_k       (link_k[23:18]),
    .link_valid   (link_valid[23:18]),
    .trig_valid   (bcast_valid),
    .trig_l0id    (bcast_l0id),
    .trig_bcid    (bcast_bcid),
    .trig_seq     (bcast_seq),
    .trig_expired (expired),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[63:48]),
    .done_valid   (done_valid[3]),
    .done_seq     (done_seq[31:24]),
    .done_err     (done_err[23:18]),
    .done_ready   (done_ready[3]),
    .evt_go       (evt_go),
    .evt_seq      (evt_seq),
    .frag_valid   (frag_valid[7:6]),
    .frag_data    (frag_data[151:114]),
    .frag_last    (frag_last[3]),
    .frag_credit  (frag_credit[7:6]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

endmodule
