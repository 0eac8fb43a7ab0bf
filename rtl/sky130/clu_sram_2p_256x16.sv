// 256x16 fragment buffer on the low half of a sky130 1rw1r 32x256 macro
module clu_sram_2p_256x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data
);

  logic [15:0] macro_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_dout;
  logic [15:0] unused_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rd_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
`ifdef USE_POWER_PINS
    .vccd1  (1'b1),
    .vssd1  (1'b0),
`endif
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'b0011),
    .addr0  (wr_addr),
    .din0   ({16'd0, wr_data}),
    .dout0  (unused_dout),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  ({unused_high, macro_dout})
  );

  // The macro drives its output after the falling edge and blanks it after every rising edge,
  // so the data are taken at the next rising edge only when a read was issued.
  logic gclk_read;

  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  clu_icg u_icg_read (.clk(clk), .enable(rd_pending), .test_enable(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    rd_data <= macro_dout;
  end

endmodule
