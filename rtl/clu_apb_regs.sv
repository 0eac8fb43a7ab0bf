// APB3 slave with a four-phase crossing to the core clock.
// The pclk side holds the address, direction and write data of a new access and raises req. The clk side commits the
// access in the cycle in which its synchronizer first shows req, runs it on the top registers or on one partition's
// cfg_ bus, and raises ack with the answer held. Each side, after its own reset, starts nothing until it has seen
// the other side idle, so either reset may land anywhere in an access.
module clu_apb_regs
  import clu_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n_pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] trig_dropped,
  input  logic [6:0]  pending,
  input  logic [15:0] events_sent,
  output logic        clear_dropped,
  output logic        clear_sent,
  output logic        timeout_write,
  output logic [7:0]  timeout_new,
  input  logic [7:0]  timeout,
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [3:0]  cfg_rvalid,
  input  logic [63:0] cfg_rdata
);

  localparam logic [6:0] LOCAL_COUNTER_BASE = 7'h60;
  localparam logic [6:0] LOCAL_MASK_BASE = 7'h78;

  // REVISION, read-only at byte address 0x014, bits 1:0: the function's revision on the base layers. Each bit comes
  // from a tie cell that synthesis keeps, so that a metal-only fix sets its own value by moving a tie.
  localparam logic [9:0] REVISION_ADDR = 10'h005;
  localparam logic [1:0] REVISION = 2'd1;

  logic [1:0] revision;

  for (genvar b = 0; b < 2; b++) begin : g_revision
    clu_tie #(.VALUE(REVISION[b])) u_tie (.value(revision[b]));
  end

  // signals that cross between the clocks
  logic        req;
  logic        ack;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [15:0] hold_wdata;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // ---------------------------------------------------------------------------------------------------------------
  // pclk side

  logic ack_pclk;
  logic busy;
  logic core_in_reset;
  logic refuse;
  logic start;
  logic gclk_hold;
  logic reply_ready;
  logic reply_error;
  logic [31:0] reply_data;

  // The acknowledge synchronizer resets to busy, so a fresh request waits until the clk side is seen idle.
  clu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_pclk)
  );

  // The core reset's synchronizer asserts at once, so its output can fall anywhere in a pclk cycle. Only refuse and
  // core_in_reset take it as data, each alone, because flops that each took the reset by their own path delay would
  // end an access with pready from one branch and pslverr or data from another. refuse ends the access that the
  // reset meets through the output gates below, so the whole answer turns with one flop, which has the rest of the
  // pclk cycle to settle before the master samples it. The other flops see the reset one edge later.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_in_reset <= 1'b0;
      refuse        <= 1'b0;
    end else begin
      core_in_reset <= !core_rst_n_pclk;
      refuse        <= !core_rst_n_pclk && (busy || apb_psel) && !apb_pready;
    end
  end

  assign start = apb_psel && !busy && !apb_pready && !core_in_reset && !ack_pclk;

  // held access, loaded only when a request is raised
  clu_icg u_icg_hold (.clk(pclk), .enable(start), .test_enable(scan_en), .gclk(gclk_hold));

  always_ff @(posedge gclk_hold) begin
    hold_write <= apb_pwrite;
    hold_addr  <= apb_paddr[11:2];
    hold_wdata <= apb_pwdata[15:0];
  end

  // request and answer
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req         <= 1'b0;
      busy        <= 1'b0;
      reply_ready <= 1'b0;
      reply_error <= 1'b0;
      reply_data  <= '0;
    end else if (apb_pready) begin
      reply_ready <= 1'b0;
      reply_error <= 1'b0;
      if (refuse) begin
        req  <= 1'b0;
        busy <= 1'b0;
      end
    end else if (start) begin
      req  <= 1'b1;
      busy <= 1'b1;
    end else if (busy && ack_pclk) begin
      req         <= 1'b0;
      busy        <= 1'b0;
      reply_ready <= 1'b1;
      reply_error <= answer_error;
      reply_data  <= answer_rdata;
    end
  end

  // A refused access reads 0 with pslverr, whatever the answer flops took in the same edge.
  assign apb_pready  = reply_ready || refuse;
  assign apb_pslverr = reply_error || refuse;
  assign apb_prdata  = refuse ? '0 : reply_data;

  // The access starts at psel and ends with pready, so penable is not needed. No register has bits above 15.
  logic [18:0] unused_apb;
  assign unused_apb = {apb_penable, apb_paddr[1:0], apb_pwdata[31:16]};

  // ---------------------------------------------------------------------------------------------------------------
  // clk side

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    CFG_WAIT,
    ACKED
  } state_t;

  state_t      state;
  logic        req_clk;
  logic        dropped;
  logic        commit;
  logic        finish;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [15:0] cmd_wdata;
  logic        gclk_cmd;

  // The request synchronizer resets to high, so after a core reset the request must be seen low before it counts.
  clu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_clk)
  );

  assign commit = (state == IDLE) && req_clk;

  // command capture at commit
  clu_icg u_icg_cmd (.clk(clk), .enable(commit), .test_enable(scan_en), .gclk(gclk_cmd));

  always_ff @(posedge gclk_cmd) begin
    cmd_write <= hold_write;
    cmd_addr  <= hold_addr;
    cmd_wdata <= hold_wdata;
  end

  // address decode
  logic       is_top;
  logic       is_chip_order;
  logic       is_counter;
  logic       is_mask;
  logic [4:0] link;
  logic [1:0] part;
  logic [2:0] local_link;

  assign is_top        = cmd_addr < 10'h005;
  assign is_chip_order = cmd_addr >= 10'h100 && cmd_addr < 10'h280;
  assign is_counter    = cmd_addr >= 10'h280 && cmd_addr < 10'h2E0;
  assign is_mask       = cmd_addr >= 10'h300 && cmd_addr < 10'h360 && cmd_addr[1:0] == 2'd0;

  // link number from the word address, 0x100 + 16 L + c, 0x280 + 4 L + k or 0x300 + 4 L
  assign link = is_chip_order ? cmd_addr[8:4] - 5'h10 : cmd_addr[6:2];

  always_comb begin
    if (link < 5'd6) begin
      part       = 2'd0;
      local_link = link[2:0];
    end else if (link < 5'd12) begin
      part       = 2'd1;
      local_link = 3'(link - 5'd6);
    end else if (link < 5'd18) begin
      part       = 2'd2;
      local_link = 3'(link - 5'd12);
    end else begin
      part       = 2'd3;
      local_link = 3'(link - 5'd18);
    end
  end

  // top registers, TIMEOUT held in the expiry unit
  logic [31:0] top_rdata;

  assign timeout_new = cmd_wdata[7:0] < 8'(TIMEOUT_MIN) ? 8'(TIMEOUT_MIN) : cmd_wdata[7:0];
  assign timeout_write = state == DECODE && is_top && cmd_write && cmd_addr[2:0] == 3'd1;

  always_comb begin
    case (cmd_addr[2:0])
      3'd0:    top_rdata = BLOCK_ID;
      3'd1:    top_rdata = {24'd0, timeout};
      3'd2:    top_rdata = {16'd0, trig_dropped};
      3'd3:    top_rdata = {25'd0, pending};
      default: top_rdata = {16'd0, events_sent};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_dropped <= 1'b0;
      clear_sent    <= 1'b0;
    end else begin
      clear_dropped <= state == DECODE && is_top && cmd_write && cmd_addr[2:0] == 3'd2;
      clear_sent    <= state == DECODE && is_top && cmd_write && cmd_addr[2:0] == 3'd4;
    end
  end

  // partition answers, registered at the top
  logic [3:0]  rvalid;
  logic [15:0] rdata [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid <= '0;
    end else begin
      rvalid <= cfg_rvalid;
    end
  end

  // Each partition's answer is a register of its own in the generate block, because an array whose words sit behind
  // different clock gates reads as a memory with four write clocks.
  for (genvar p = 0; p < 4; p++) begin : g_answer
    logic        gclk_rdata;
    logic [15:0] word;

    clu_icg u_icg_rdata (.clk(clk), .enable(cfg_rvalid[p]), .test_enable(scan_en), .gclk(gclk_rdata));

    always_ff @(posedge gclk_rdata) begin
      word <= cfg_rdata[16*p+:16];
    end

    assign rdata[p] = word;
  end

  // cfg_ request, one outstanding
  logic [3:0]  waiting;
  logic [3:0]  waiting_left;
  logic        cmd_chip_order;
  logic [1:0]  cmd_part;
  logic [15:0] part_rdata;

  assign waiting_left = waiting & ~rvalid;
  assign part_rdata = rdata[cmd_part];

  logic is_cfg;
  logic gclk_request;

  assign is_cfg = is_chip_order || is_counter || is_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      waiting   <= '0;
    end else if (state == DECODE) begin
      if (is_cfg) begin
        cfg_valid <= 4'(1) << part;
        waiting   <= 4'(1) << part;
      end
    end else begin
      cfg_valid <= '0;
      waiting   <= waiting_left;
    end
  end

  // request fields, clocked in DECODE only
  clu_icg u_icg_request (.clk(clk), .enable(state == DECODE), .test_enable(scan_en), .gclk(gclk_request));

  always_ff @(posedge gclk_request or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write      <= 1'b0;
      cfg_addr       <= '0;
      cfg_wdata      <= '0;
      cmd_chip_order <= 1'b0;
      cmd_part       <= '0;
    end else begin
      cmd_chip_order <= is_chip_order;
      cmd_part       <= part;
      if (is_cfg) begin
        cfg_write <= cmd_write;
        if (is_chip_order) begin
          cfg_addr <= {local_link, cmd_addr[3:0]};
        end else if (is_mask) begin
          cfg_addr <= LOCAL_MASK_BASE + {4'd0, local_link};
        end else begin
          cfg_addr <= LOCAL_COUNTER_BASE + {2'b00, local_link, cmd_addr[1:0]};
        end
        cfg_wdata <= cmd_wdata;
      end
    end
  end

  // sequence
  logic        is_revision;
  logic        decode_done;
  logic        gclk_answer;
  logic [31:0] next_rdata;
  logic        next_error;

  assign is_revision = cmd_addr == REVISION_ADDR;
  assign decode_done = state == DECODE && (is_top || !(is_chip_order || is_counter || is_mask));
  assign finish = decode_done || (state == CFG_WAIT && waiting_left == '0);

  always_comb begin
    next_error = 1'b0;
    next_rdata = '0;
    if (state == DECODE) begin
      if (is_top) begin
        next_rdata = cmd_write ? '0 : top_rdata;
      end else begin
        next_error = 1'b1;
      end
    end else if (!cmd_write) begin
      next_rdata = cmd_chip_order ? {27'd0, part_rdata[4:0]} : {16'd0, part_rdata};
    end
    // REVISION, decoded from the held address alone. No other decode takes the address, so the access finishes in
    // DECODE with read data 0, into which a read ORs the value; a write is ignored, as at ID.
    if (is_revision) begin
      next_error = 1'b0;
      if (!cmd_write) begin
        next_rdata[1:0] = next_rdata[1:0] | revision;
      end
    end
  end

  clu_icg u_icg_answer (.clk(clk), .enable(finish), .test_enable(scan_en), .gclk(gclk_answer));

  always_ff @(posedge gclk_answer) begin
    answer_rdata <= next_rdata;
    answer_error <= next_error;
  end

  // An access whose request falls before it finishes was dropped by an APB reset. It still completes here, but
  // no ack is raised, because the pclk side is no longer waiting and may already hold a new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= WAIT_LOW;
      ack     <= 1'b0;
      dropped <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_clk) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          dropped <= 1'b0;
          if (commit) begin
            state <= DECODE;
          end
        end
        DECODE, CFG_WAIT: begin
          if (finish) begin
            if (dropped || !req_clk) begin
              state <= IDLE;
            end else begin
              state <= ACKED;
              ack   <= 1'b1;
            end
          end else begin
            state   <= CFG_WAIT;
            dropped <= dropped || !req_clk;
          end
        end
        default: begin
          if (!req_clk) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
