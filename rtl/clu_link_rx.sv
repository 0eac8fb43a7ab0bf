// Link receiver: pin registers, idle hunt, byte pairing into words and packet boundaries.
// Every packet gets a 2-bit number, so a discard request that arrives after its packet has ended cannot cut into
// the next one.
module clu_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  link_data,
  input  logic        link_k,
  input  logic        link_valid,
  input  logic        masked,
  input  logic        discard,
  input  logic [1:0]  discard_packet,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        word_first,
  output logic        packet_end,
  output logic        packet_framing,
  output logic        packet_empty,
  output logic [1:0]  packet
);

  // Pin registers, then a plain stage. The pin registers sit at the west edge and the link's logic above its
  // buffer, up to 4 mm east, so the bytes cross in a register stage of their own with no logic on either side.
  // Neither stage has a reset. The link's own reset is released two edges after the partition's, and these two
  // stages carry the bytes of those two cycles, so the first byte after the partition's reset still counts.
  logic [7:0] pin_data;
  logic       pin_k;
  logic       pin_valid;
  logic [7:0] line_data;
  logic       line_k;
  logic       line_valid;

  always_ff @(posedge clk) begin
    pin_data   <= link_data;
    pin_k      <= link_k;
    pin_valid  <= link_valid;
    line_data  <= pin_data;
    line_k     <= pin_k;
    line_valid <= pin_valid;
  end

  // packet state
  logic       hunting;
  logic       in_packet;
  logic       half;
  logic       word_seen;
  logic [7:0] high_byte;
  logic [1:0] number;
  logic       idle;
  logic       data;
  logic       cut;

  assign idle = line_valid & line_k;
  assign data = line_valid & !line_k;
  assign cut  = discard & (discard_packet == number) & in_packet & !idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting        <= 1'b1;
      in_packet      <= 1'b0;
      half           <= 1'b0;
      word_seen      <= 1'b0;
      number         <= '0;
      word_valid     <= 1'b0;
      packet_end     <= 1'b0;
      packet_framing <= 1'b0;
      packet_empty   <= 1'b0;
    end else begin
      word_valid     <= 1'b0;
      packet_end     <= 1'b0;
      packet_framing <= 1'b0;
      packet_empty   <= 1'b0;

      if (cut) begin
        hunting   <= 1'b1;
        in_packet <= 1'b0;
        half      <= 1'b0;
      end else if (hunting) begin
        if (idle) begin
          hunting <= 1'b0;
        end
      end else if (idle) begin
        if (in_packet) begin
          packet_end     <= !half;
          packet_framing <= half;
          packet_empty   <= half & !word_seen;
        end
        in_packet <= 1'b0;
        half      <= 1'b0;
      end else if (data) begin
        if (!in_packet) begin
          in_packet <= 1'b1;
          number    <= number + 1'b1;
          word_seen <= 1'b0;
        end
        if (!half) begin
          half <= 1'b1;
        end else begin
          word_valid <= 1'b1;
          word_seen  <= 1'b1;
          half       <= 1'b0;
        end
      end

      // A masked link hunts, so once the mask clears it takes bytes again from the next idle.
      if (masked) begin
        hunting   <= 1'b1;
        in_packet <= 1'b0;
        half      <= 1'b0;
      end
    end
  end

  // byte and word registers, clocked only when a data byte is paired
  logic take_byte;
  logic gclk_high;
  logic gclk_word;

  assign take_byte = data & !cut & !hunting;

  clu_icg u_icg_high (.clk(clk), .enable(take_byte & !half), .test_enable(scan_en), .gclk(gclk_high));
  clu_icg u_icg_word (.clk(clk), .enable(take_byte & half), .test_enable(scan_en), .gclk(gclk_word));

  always_ff @(posedge gclk_high or negedge rst_n) begin
    if (!rst_n) begin
      high_byte <= '0;
    end else begin
      high_byte <= line_data;
    end
  end

  always_ff @(posedge gclk_word or negedge rst_n) begin
    if (!rst_n) begin
      word       <= '0;
      word_first <= 1'b0;
    end else begin
      word       <= {high_byte, line_data};
      word_first <= !word_seen;
    end
  end

  assign packet = number;

endmodule
