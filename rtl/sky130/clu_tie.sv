// Tie cell, sky130
module clu_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic other;
  /* verilator lint_on UNUSEDSIGNAL */

  if (VALUE) begin : g_high
    sky130_fd_sc_hd__conb_1 u_cell (.HI(value), .LO(other));
  end else begin : g_low
    sky130_fd_sc_hd__conb_1 u_cell (.HI(other), .LO(value));
  end

endmodule
