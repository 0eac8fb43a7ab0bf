// Planted case for the kit-name check: a clock gate, an SRAM and a buffer named straight from the kits
module clu_kit_case (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  addr,
  output logic        gclk,
  output logic [31:0] rd_data,
  output logic        buffered
);

  sg13g2_slgcp_1 u_gate (.GATE(enable), .SCE(1'b0), .CLK(clk), .GCLK(gclk));

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (.A_CLK(clk), .A_ADDR(addr), .A_DOUT(rd_data));

  sky130_fd_sc_hd__buf_2 u_buffer (.A(enable), .X(buffered));

endmodule
