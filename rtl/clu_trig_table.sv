// Trigger table of a partition: L0ID and BCID of each broadcast trigger in entry seq[5:0], and the trigger count.
// The expiry pointer is computed at the top and only passes a port register here.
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
  input  logic [7:0]      trig_expired,
  output logic [64*7-1:0] table_l0id,
  output logic [64*4-1:0] table_bcid,
  output logic [7:0]      table_count,
  output logic [7:0]      table_expired
);

  localparam int ENTRIES = 64;

  // port registers
  logic       write;
  logic [6:0] write_l0id;
  logic [3:0] write_bcid;
  logic [7:0] write_seq;
  logic       gclk_port;

  clu_icg u_icg_port (.clk(clk), .enable(trig_valid), .test_enable(scan_en), .gclk(gclk_port));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= trig_valid;
    end
  end

  // The expiry pointer's port register stays on the free clock. A gate opened by a compare with the port would time
  // the port against the gate's latch, which the partition's timing views do not model.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_expired <= '0;
    end else begin
      table_expired <= trig_expired;
    end
  end

  always_ff @(posedge gclk_port or negedge rst_n) begin
    if (!rst_n) begin
      write_l0id <= '0;
      write_bcid <= '0;
      write_seq  <= '0;
    end else begin
      write_l0id <= trig_l0id;
      write_bcid <= trig_bcid;
      write_seq  <= trig_seq;
    end
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       gclk_entry;
    logic [6:0] l0id;
    logic [3:0] bcid;

    clu_icg u_icg_entry (.clk(clk), .enable(write & (write_seq[5:0] == 6'(i))), .test_enable(scan_en),
                         .gclk(gclk_entry));

    always_ff @(posedge gclk_entry or negedge rst_n) begin
      if (!rst_n) begin
        l0id <= '0;
        bcid <= '0;
      end else begin
        l0id <= write_l0id;
        bcid <= write_bcid;
      end
    end

    assign table_l0id[7*i +: 7] = l0id;
    assign table_bcid[4*i +: 4] = bcid;
  end

  // trigger count
  logic gclk_count;

  clu_icg u_icg_count (.clk(clk), .enable(write), .test_enable(scan_en), .gclk(gclk_count));

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      table_count <= '0;
    end else begin
      table_count <= write_seq + 1'b1;
    end
  end

endmodule
