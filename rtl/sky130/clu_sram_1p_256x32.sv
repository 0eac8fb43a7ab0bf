// Single-port 256x32 SRAM with byte writes on the RW port of a sky130 1rw1r 32x256 macro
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

  logic [31:0] macro_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rd_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
`ifdef USE_POWER_PINS
    .vccd1  (1'b1),
    .vssd1  (1'b0),
`endif
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~write),
    .wmask0 (wr_byte_en),
    .addr0  (addr),
    .din0   (wr_data),
    .dout0  (macro_dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_dout)
  );

  // The macro drives its output after the falling edge and blanks it after every rising edge,
  // so the data are taken at the next rising edge only when a read was issued.
  logic gclk_read;

  always_ff @(posedge clk) begin
    rd_pending <= en & ~write;
  end

  clu_icg u_icg_read (.clk(clk), .enable(rd_pending), .test_enable(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    rd_data <= macro_dout;
  end

endmodule
