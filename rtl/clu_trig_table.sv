// Trigger table of a partition. Each broadcast trigger is stored in entry seq[5:0] with the unit counter as its
// stamp, and the expiry pointer walks behind the trigger count over the entries whose stamp is TIMEOUT units old.
// The pointer's test is split over two cycles, so the stamps of the pointer's entry and the next one are read a
// cycle ahead and the pointer can still pass one entry every cycle. It never falls more than MAX_PENDING behind
// the count, so a link's window compare against it cannot wrap.
module clu_trig_table
  import clu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            trig_valid,
  input  logic [6:0]      trig_l0id,
  input  logic [3:0]      trig_bcid,
  input  logic [7:0]      trig_seq,
  input  logic [3:0]      trig_tag,
  input  logic            timeout_write,
  input  logic [7:0]      timeout_data,
  output logic [7:0]      timeout,
  output logic [64*7-1:0] table_l0id,
  output logic [64*4-1:0] table_bcid,
  output logic [64*4-1:0] table_tag,
  output logic [7:0]      table_count,
  output logic [7:0]      table_expired
);

  localparam int ENTRIES = 64;

  // port registers
  logic       write;
  logic [6:0] write_l0id;
  logic [3:0] write_bcid;
  logic [7:0] write_seq;
  logic [3:0] write_tag;
  logic       gclk_port;

  clu_icg u_icg_port (.clk(clk), .enable(trig_valid), .test_enable(scan_en), .gclk(gclk_port));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= trig_valid;
    end
  end

  always_ff @(posedge gclk_port or negedge rst_n) begin
    if (!rst_n) begin
      write_l0id <= '0;
      write_bcid <= '0;
      write_seq  <= '0;
      write_tag  <= '0;
    end else begin
      write_l0id <= trig_l0id;
      write_bcid <= trig_bcid;
      write_seq  <= trig_seq;
      write_tag  <= trig_tag;
    end
  end

  // TIMEOUT register, written from the register block
  logic [7:0] timeout_units;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_units <= 8'(TIMEOUT_RESET);
    end else if (timeout_write) begin
      timeout_units <= timeout_data;
    end
  end

  assign timeout = timeout_units;

  // unit counter
  logic [3:0] cycle;
  logic [7:0] unit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      unit  <= '0;
    end else begin
      cycle <= cycle + 1'b1;
      if (cycle == 4'(TIMEOUT_UNIT_CYCLES - 1)) begin
        unit <= unit + 1'b1;
      end
    end
  end

  // entries
  logic [7:0] stamp [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       gclk_entry;
    logic [6:0] l0id;
    logic [3:0] bcid;
    logic [3:0] tag;
    logic [7:0] time_stamp;

    clu_icg u_icg_entry (.clk(clk), .enable(write & (write_seq[5:0] == 6'(i))), .test_enable(scan_en),
                         .gclk(gclk_entry));

    always_ff @(posedge gclk_entry or negedge rst_n) begin
      if (!rst_n) begin
        l0id       <= '0;
        bcid       <= '0;
        tag        <= '0;
        time_stamp <= '0;
      end else begin
        l0id       <= write_l0id;
        bcid       <= write_bcid;
        tag        <= write_tag;
        time_stamp <= unit;
      end
    end

    assign table_l0id[7*i +: 7] = l0id;
    assign table_bcid[4*i +: 4] = bcid;
    assign table_tag[4*i +: 4]  = tag;
    assign stamp[i]             = time_stamp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_count <= '0;
    end else if (write) begin
      table_count <= write_seq + 1'b1;
    end
  end

  // Read-ahead for the expiry pointer: the pointer's entry and the next one. An entry counts only if it was
  // pending when it was read, so a stamp that is being rewritten is never taken.
  logic [7:0] pointer_next;
  logic [7:0] stamp_current;
  logic [7:0] stamp_next;
  logic       pending_current;
  logic       pending_next;
  logic       advanced;
  logic       jumped;

  assign pointer_next = table_expired + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_current   <= '0;
      stamp_next      <= '0;
      pending_current <= 1'b0;
      pending_next    <= 1'b0;
    end else begin
      stamp_current   <= stamp[table_expired[5:0]];
      stamp_next      <= stamp[pointer_next[5:0]];
      pending_current <= table_expired != table_count;
      pending_next    <= (table_expired != table_count) & (pointer_next != table_count);
    end
  end

  // expiry pointer
  logic [7:0] stamp_test;
  logic       pending_test;
  logic [7:0] age;
  logic       expire;
  logic [7:0] count_written;
  logic [7:0] behind;
  logic       jump;

  assign stamp_test   = advanced ? stamp_next : stamp_current;
  assign pending_test = advanced ? pending_next : pending_current;
  assign age          = unit - stamp_test;
  assign expire       = !jumped & pending_test & (age >= timeout_units);

  // A trigger that takes the count more than MAX_PENDING past the pointer moves the pointer up to MAX_PENDING
  // behind it. Every event before that has been closed by every link, because the top accepted the trigger.
  assign count_written = write_seq + 1'b1;
  assign behind        = count_written - table_expired;
  assign jump          = write & (behind > 8'(MAX_PENDING));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_expired <= '0;
      advanced      <= 1'b0;
      jumped        <= 1'b0;
    end else begin
      advanced <= expire & !jump;
      jumped   <= jump;
      if (jump) begin
        table_expired <= count_written - 8'(MAX_PENDING);
      end else if (expire) begin
        table_expired <= pointer_next;
      end
    end
  end

endmodule
