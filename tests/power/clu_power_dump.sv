// SAIF of the locked bench's DUT, bound into the bench so that its files stay as they are
module clu_power_dump;
  initial begin
    string saif;
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, clu_tb.dut);
    end
  end
endmodule

bind clu_tb clu_power_dump power_dump();
