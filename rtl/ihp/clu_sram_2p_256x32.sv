// Two-port 256x32 SRAM, IHP SG13G2: write on port A, read on port B
module clu_sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The macro's output arrives late in the cycle (over 5 ns at the slow corner), so this flop has no enable in
  // front and is clocked only in the cycle after a read. The macro holds its output between reads.
  logic rd_pending;
  logic gclk_read;

  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  clu_icg u_icg_read (.clk(clk), .enable(rd_pending), .test_enable(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    rd_data <= macro_dout;
  end

endmodule
