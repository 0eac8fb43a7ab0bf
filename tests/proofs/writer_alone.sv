// One fragment writer with free inputs and a reset in the first cycle, for assertions inside the writer's copy
module writer_alone (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [16:0] in_item,
  input  logic        sorter_dropped,
  input  logic        lane_rd_en,
  input  logic [7:0]  lane_rd_addr,
  input  logic [15:0] sram_rd_data,
  input  logic [8:0]  buf_release,
  input  logic [7:0]  buf_released,
  input  logic        len_pop
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
  end

  `WRITER u_writer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .in_item(in_item), .in_ready(),
    .sorter_dropped(sorter_dropped), .sram_wr_en(), .sram_wr_addr(), .sram_wr_data(), .lane_rd_en(lane_rd_en),
    .lane_rd_addr(lane_rd_addr), .sram_rd_en(), .sram_rd_addr(), .sram_rd_data(sram_rd_data),
    .buf_release(buf_release), .buf_released(buf_released), .report_valid(), .report_first(), .report_end(),
    .report_error(), .close_valid(), .len_valid(), .len_data(), .len_pop(len_pop), .count_dropped()
  );

endmodule
