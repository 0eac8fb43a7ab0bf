// Output FIFO: two 256x32 two-port SRAMs side by side hold 256 words, read ahead into a 4-word head of flops.
// Every word passes through the SRAMs. Reads are issued while the head and the reads in flight leave room, and read
// data land straight in a head entry. The registered up_ready alone decides the head's pop, so the stop loop is
// port flop, pop, port flop, and 2 words at most follow a fall of up_ready.
module clu_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic        up_valid,
  output logic [63:0] up_data,
  input  logic        up_ready
);

  // write register
  logic        write;
  logic [63:0] write_data;
  logic [8:0]  write_ptr;
  logic        gclk_write;

  clu_icg u_icg_write (.clk(clk), .enable(wr_valid), .test_enable(scan_en), .gclk(gclk_write));

  always_ff @(posedge gclk_write) begin
    write_data <= wr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write     <= 1'b0;
      write_ptr <= '0;
    end else begin
      write     <= wr_valid;
      write_ptr <= write_ptr + 9'(write);
    end
  end

  // SRAM pair
  logic        read;
  logic [8:0]  read_ptr;
  logic [63:0] read_data;

  clu_sram_2p_256x32 u_sram_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write),
    .wr_addr (write_ptr[7:0]),
    .wr_data (write_data[31:0]),
    .rd_en   (read),
    .rd_addr (read_ptr[7:0]),
    .rd_data (read_data[31:0])
  );

  clu_sram_2p_256x32 u_sram_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write),
    .wr_addr (write_ptr[7:0]),
    .wr_data (write_data[63:32]),
    .rd_en   (read),
    .rd_addr (read_ptr[7:0]),
    .rd_data (read_data[63:32])
  );

  // Space is counted two words ahead: the one in the write register and one that may be written while wr_ready is
  // being registered.
  logic [8:0] stored;

  assign stored = write_ptr - read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= stored + 9'(write) < 9'd255;
    end
  end

  // read ahead
  logic [1:0] read_pipe;
  logic [2:0] head_count;
  logic [2:0] head_claimed;
  logic       land;

  assign head_claimed = head_count + 3'(read_pipe[0]) + 3'(read_pipe[1]);
  assign read = stored != '0 && head_claimed < 3'd4;
  assign land = read_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      read_pipe <= '0;
    end else begin
      read_ptr  <= read_ptr + 9'(read);
      read_pipe <= {read_pipe[0], read};
    end
  end

  // head entries, loaded straight from the SRAM data flops
  logic [63:0] head [4];
  logic [1:0]  land_index;
  logic [1:0]  pop_index;

  for (genvar i = 0; i < 4; i++) begin : g_head
    logic        gclk_head;
    logic [63:0] entry;

    clu_icg u_icg_head (
      .clk         (clk),
      .enable      (land && land_index == i),
      .test_enable (scan_en),
      .gclk        (gclk_head)
    );

    always_ff @(posedge gclk_head) begin
      entry <= read_data;
    end

    assign head[i] = entry;
  end

  // uplink port
  logic ready;
  logic pop;

  assign pop = ready && head_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      up_valid   <= 1'b0;
      up_data    <= '0;
      head_count <= '0;
      land_index <= '0;
      pop_index  <= '0;
    end else begin
      ready      <= up_ready;
      up_valid   <= pop;
      head_count <= head_count + 3'(land) - 3'(pop);
      land_index <= land_index + 2'(land);
      pop_index  <= pop_index + 2'(pop);
      if (pop) begin
        up_data <= head[pop_index];
      end
    end
  end

endmodule
