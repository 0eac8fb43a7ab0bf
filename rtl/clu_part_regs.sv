// Partition registers: the six chip-order tables, the 24 error counters and the six link mask bits on the cfg_ bus. A request is captured at
// the port and performed in the next cycle, which also selects the read data into one register, and the answer
// follows from a second register, so cfg_rvalid pulses 3 cycles after cfg_valid. Counters take registered
// increments and saturate at 0xFFFF, and a write sets a counter to 0, or to the increment when one lands in the same
// cycle. TIMEOUT adds the number of events of a timeout run, the others add 1.
module clu_part_regs
  import clu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [6:0]         cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cfg_rvalid,
  output logic [15:0]        cfg_rdata,
  output logic [6*16*5-1:0]  chip_order,
  input  logic [6*4-1:0]     count_inc,
  input  logic [6*7-1:0]     timeout_count,
  output logic [5:0]         link_mask
);

  localparam int LINKS = 6;
  localparam int ENTRIES = 16;
  localparam int COUNTERS = LINKS * 4;
  localparam logic [6:0] COUNTER_BASE = 7'h60;
  localparam logic [6:0] COUNTER_END = 7'h78;
  localparam logic [6:0] MASK_END = 7'h7E;

  // request capture at the port
  logic        request_valid;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [4:0]  request_wdata;
  logic        gclk_request;

  clu_icg u_icg_request (.clk(clk), .enable(cfg_valid), .test_enable(scan_en), .gclk(gclk_request));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge gclk_request or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata[4:0];
    end
  end

  // decode
  logic        is_table;
  logic        is_counter;
  logic        is_mask;
  logic [2:0]  table_link;
  logic [3:0]  table_entry;
  logic [4:0]  counter_index;

  assign is_table       = request_addr < COUNTER_BASE;
  assign is_counter     = (request_addr >= COUNTER_BASE) && (request_addr < COUNTER_END);
  assign is_mask        = (request_addr >= COUNTER_END) && (request_addr < MASK_END);
  assign table_link     = request_addr[6:4];
  assign table_entry    = request_addr[3:0];
  assign counter_index  = request_addr[4:0];

  logic write_strobe;

  assign write_strobe = request_valid & request_write;

  // chip-order tables, one clock gate a link
  logic [4:0] table_entries [LINKS][ENTRIES];

  for (genvar link = 0; link < LINKS; link++) begin : g_table
    logic table_write;
    logic gclk_table;

    assign table_write = write_strobe & is_table & (table_link == 3'(link));

    clu_icg u_icg_table (.clk(clk), .enable(table_write), .test_enable(scan_en), .gclk(gclk_table));

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic [4:0] value;

      always_ff @(posedge gclk_table or negedge rst_n) begin
        if (!rst_n) begin
          value <= 5'(2 * entry);
        end else if (table_write && table_entry == 4'(entry)) begin
          value <= request_wdata;
        end
      end

      assign table_entries[link][entry] = value;
      assign chip_order[80*link + 5*entry +: 5] = value;
    end
  end

  // error counters, one clock gate each
  logic [15:0] counters [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic        gclk_counter;
    logic        increment;
    logic [15:0] addend;

    // registered increment, with the number of events of a timeout run as the addend of TIMEOUT
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        increment <= 1'b0;
      end else begin
        increment <= count_inc[index];
      end
    end

    if (index % 4 == COUNT_TIMEOUT) begin : g_amount
      logic [6:0] amount;

      logic [6:0] amount_next;
      logic       gclk_amount;

      // clocked while a run's count is set or this one is still held
      assign amount_next = timeout_count[7*(index / 4) +: 7];

      clu_icg u_icg_amount (.clk(clk), .enable((amount_next != '0) | (amount != '0)), .test_enable(scan_en),
                            .gclk(gclk_amount));

      always_ff @(posedge gclk_amount or negedge rst_n) begin
        if (!rst_n) begin
          amount <= '0;
        end else begin
          amount <= amount_next;
        end
      end

      assign addend = 16'(amount);
    end else begin : g_unit
      assign addend = 16'd1;
    end

    assign clear = write_strobe & is_counter & (counter_index == 5'(index));

    clu_icg u_icg_counter (
      .clk         (clk),
      .enable      (clear | increment),
      .test_enable (scan_en),
      .gclk        (gclk_counter)
    );

    logic [15:0] value;
    logic [16:0] sum;

    assign sum = {1'b0, value} + {1'b0, addend};

    always_ff @(posedge gclk_counter or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= increment ? addend : 16'd0;
      end else if (increment) begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    assign counters[index] = value;
  end

  // link mask bits, at local addresses 0x78 to 0x7D
  for (genvar link = 0; link < LINKS; link++) begin : g_mask
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_mask[link] <= 1'b0;
      end else if (write_strobe && is_mask && request_addr[2:0] == 3'(link)) begin
        link_mask[link] <= request_wdata[0];
      end
    end
  end

  // read, first step: the addressed register
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_table) begin
      for (int link = 0; link < LINKS; link++) begin
        if (table_link == 3'(link)) begin
          read_value = {11'd0, table_entries[link][table_entry]};
        end
      end
    end else if (is_counter) begin
      read_value = (counter_index < 5'(COUNTERS)) ? counters[counter_index] : '0;
    end else if (is_mask) begin
      for (int link = 0; link < LINKS; link++) begin
        if (request_addr[2:0] == 3'(link)) begin
          read_value = {15'd0, link_mask[link]};
        end
      end
    end
  end

  // Both data registers are 0 except in the cycle after their valid bit was loaded, so they are clocked only for
  // a request and the cycle after it.
  logic        select_valid;
  logic [15:0] select_value;
  logic        gclk_select;
  logic        gclk_answer;

  clu_icg u_icg_select (.clk(clk), .enable(request_valid | select_valid), .test_enable(scan_en), .gclk(gclk_select));
  clu_icg u_icg_answer (.clk(clk), .enable(select_valid | cfg_rvalid), .test_enable(scan_en), .gclk(gclk_answer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= request_valid;
    end
  end

  always_ff @(posedge gclk_select or negedge rst_n) begin
    if (!rst_n) begin
      select_value <= '0;
    end else begin
      select_value <= (request_valid & ~request_write) ? read_value : '0;
    end
  end

  // read, second step: the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= select_valid;
    end
  end

  always_ff @(posedge gclk_answer or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= select_value;
    end
  end

endmodule
