// Event status table: one 32-bit entry per sequence number in each of two single-port SRAMs, partitions 0 and 1 in
// SRAM 0 and partitions 2 and 3 in SRAM 1. Each SRAM has its own controller, which takes one request a cycle: the
// init of a new entry first, then a done message from one of its two partitions' queues, then a poll. The init
// writes L0ID and BCID into the upper bytes of SRAM 0 and clears every partition's byte, and a done message writes
// only its partition's byte, so no message carries the event's identity. Polls read entries in sequence order, so a
// poll is only a pulse here. The controller tells the builder when each done message has been written and when poll
// data are out.
module clu_status_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_valid,
  input  logic [7:0]  init_seq,
  input  logic [6:0]  init_l0id,
  input  logic [3:0]  init_bcid,
  input  logic [3:0]  done_valid,
  input  logic [31:0] done_seq,
  input  logic [23:0] done_err,
  output logic [3:0]  done_ready,
  input  logic        poll,
  output logic [1:0]  poll_return,
  output logic [63:0] poll_data,
  output logic [3:0]  update_done
);

  localparam int QUEUE_DEPTH = 8;

  // A partition may send 4 messages after done_ready was computed high: the one at its port, two that follow the
  // fall of done_ready, and the one that the high level lets through. So done_ready needs 4 free entries, counting
  // the message in the input register as taken.
  localparam int READY_FREE = 4;

  // init and poll requests, registered beside the SRAMs
  logic       init_request;
  logic [7:0] init_addr;
  logic [6:0] entry_l0id;
  logic [3:0] entry_bcid;
  logic       poll_request;
  logic       gclk_init;

  clu_icg u_icg_init (.clk(clk), .enable(init_valid), .test_enable(scan_en), .gclk(gclk_init));

  always_ff @(posedge gclk_init) begin
    init_addr  <= init_seq;
    entry_l0id <= init_l0id;
    entry_bcid <= init_bcid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_request <= 1'b0;
      poll_request <= 1'b0;
    end else begin
      init_request <= init_valid;
      poll_request <= poll;
    end
  end

  // done queues, one a partition
  logic [3:0] queue_valid;
  logic [7:0] queue_seq [4];
  logic [7:0] queue_byte [4];
  logic [3:0] queue_pop;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic        message;
    logic [13:0] message_data;
    logic [13:0] entry [QUEUE_DEPTH];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  count;
    logic [3:0]  taken;
    logic        gclk_message;

    // partition port register
    clu_icg u_icg_message (.clk(clk), .enable(done_valid[p]), .test_enable(scan_en), .gclk(gclk_message));

    always_ff @(posedge gclk_message) begin
      message_data <= {done_seq[8*p+:8], done_err[6*p+:6]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        message <= 1'b0;
      end else begin
        message <= done_valid[p];
      end
    end

    // storage
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic        gclk_entry;
      logic [13:0] stored;

      clu_icg u_icg_entry (
        .clk         (clk),
        .enable      (message && write_index == i),
        .test_enable (scan_en),
        .gclk        (gclk_entry)
      );

      always_ff @(posedge gclk_entry) begin
        stored <= message_data;
      end

      assign entry[i] = stored;
    end

    assign taken = count + 4'(message);

    logic gclk_index;

    clu_icg u_icg_index (.clk(clk), .enable(message | queue_pop[p]), .test_enable(scan_en), .gclk(gclk_index));

    always_ff @(posedge gclk_index or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index  <= '0;
        count       <= '0;
      end else begin
        write_index <= write_index + 3'(message);
        read_index  <= read_index + 3'(queue_pop[p]);
        count       <= count + 4'(message) - 4'(queue_pop[p]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done_ready[p] <= 1'b0;
      end else begin
        done_ready[p] <= (5'(taken) + 5'(READY_FREE)) <= 5'(QUEUE_DEPTH);
      end
    end

    // head: the partition's byte with its done bit set and the error flags of the message
    logic [13:0] head;

    assign head = entry[read_index];
    assign queue_valid[p] = count != '0;
    assign queue_seq[p] = head[13:6];
    assign queue_byte[p] = {2'b01, head[5:0]};
  end

  // one controller a SRAM
  logic        sram_en [2];
  logic        sram_write [2];
  logic [7:0]  sram_addr [2];
  logic [31:0] sram_wr_data [2];
  logic [3:0]  sram_byte_en [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       prefer_odd;
    logic       serve_update;
    logic       serve_odd;
    logic       serve_poll;
    logic [2:0] polls_waiting;
    logic [7:0] poll_addr;
    logic [1:0] read_pipe;
    logic [1:0] updated;
    logic [1:0] update_request;

    assign update_request = queue_valid[2*b+:2];
    assign serve_update = !init_request && update_request != '0;
    assign serve_odd = update_request[1] && (prefer_odd || !update_request[0]);
    assign serve_poll = !init_request && update_request == '0 && polls_waiting != '0;
    assign updated = serve_update ? (serve_odd ? 2'b10 : 2'b01) : 2'b00;
    assign queue_pop[2*b+:2] = updated;

    always_comb begin
      sram_en[b]      = init_request || serve_update || serve_poll;
      sram_write[b]   = !serve_poll;
      sram_addr[b]    = poll_addr;
      sram_wr_data[b] = (b == 0) ? {4'd0, entry_bcid, 1'b0, entry_l0id, 16'd0} : 32'd0;
      sram_byte_en[b] = 4'b1111;
      if (init_request) begin
        sram_addr[b] = init_addr;
      end else if (serve_update) begin
        sram_addr[b]    = queue_seq[2*b+int'(serve_odd)];
        sram_wr_data[b] = {4{queue_byte[2*b+int'(serve_odd)]}};
        sram_byte_en[b] = serve_odd ? 4'b0010 : 4'b0001;
      end
    end

    logic gclk_poll;

    clu_icg u_icg_poll (.clk(clk), .enable(poll_request | serve_poll), .test_enable(scan_en), .gclk(gclk_poll));

    always_ff @(posedge gclk_poll or negedge rst_n) begin
      if (!rst_n) begin
        polls_waiting <= '0;
        poll_addr     <= '0;
      end else begin
        polls_waiting <= polls_waiting + 3'(poll_request) - 3'(serve_poll);
        poll_addr     <= poll_addr + 8'(serve_poll);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prefer_odd <= 1'b0;
        read_pipe  <= '0;
        update_done[2*b+:2] <= '0;
      end else begin
        if (serve_update) begin
          prefer_odd <= !serve_odd;
        end
        read_pipe <= {read_pipe[0], serve_poll};
        update_done[2*b+:2] <= updated;
      end
    end

    assign poll_return[b] = read_pipe[1];
  end

  // SRAMs
  clu_sram_1p_256x32 u_sram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .en         (sram_en[0]),
    .write      (sram_write[0]),
    .addr       (sram_addr[0]),
    .wr_data    (sram_wr_data[0]),
    .wr_byte_en (sram_byte_en[0]),
    .rd_data    (poll_data[31:0])
  );

  clu_sram_1p_256x32 u_sram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .en         (sram_en[1]),
    .write      (sram_write[1]),
    .addr       (sram_addr[1]),
    .wr_data    (sram_wr_data[1]),
    .wr_byte_en (sram_byte_en[1]),
    .rd_data    (poll_data[63:32])
  );

endmodule
