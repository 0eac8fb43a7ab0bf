// Single-port 256x32 SRAM with byte writes, IHP SG13G2
module clu_sram_1p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_byte_en,
  output logic [31:0] rd_data
);

  logic [31:0] bit_mask;
  logic [31:0] macro_dout;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bit_mask[8*b +: 8] = {8{wr_byte_en[b]}};
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & write),
    .A_REN       (en & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The macro's output arrives late in the cycle (over 5 ns at the slow corner), so this flop has no enable in
  // front and is clocked only in the cycle after a read. The macro holds its output between reads.
  logic rd_pending;
  logic gclk_read;

  always_ff @(posedge clk) begin
    rd_pending <= en & ~write;
  end

  clu_icg u_icg_read (.clk(clk), .enable(rd_pending), .test_enable(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    rd_data <= macro_dout;
  end

endmodule
