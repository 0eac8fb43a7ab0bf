// Stream FIFOs of one partition: a 16-word FIFO for each of its two lanes, and the word counts of its events.
// Each lane counts the words of the current event that it holds and the words of the event still arriving. At each
// frag_last the arriving counts are queued, so words of later events that come in before the packer has finished the
// current one stay apart. The counts and the flags for the packer are registered, and their next values are prepared
// for every outcome, so the packer's pop and retire only choose among them late in the cycle.
module clu_stream_fifo
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  frag_valid,
  input  logic [37:0] frag_data,
  input  logic        frag_last,
  output logic [1:0]  frag_credit,
  input  logic [1:0]  pop,
  input  logic        retire,
  output logic [1:0]  current,
  output logic [37:0] head,
  output logic        finished
);

  // The partition can have frag_last out for the current event and the four after it.
  localparam int ENDED_DEPTH = 5;

  // partition port registers
  logic [1:0]  word_valid;
  logic [37:0] word_data;
  logic        last;
  logic        gclk_word;

  clu_icg u_icg_word (.clk(clk), .enable(frag_valid != '0), .test_enable(scan_en), .gclk(gclk_word));

  always_ff @(posedge gclk_word) begin
    word_data <= frag_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= '0;
      last        <= 1'b0;
      frag_credit <= '0;
    end else begin
      word_valid  <= frag_valid;
      last        <= frag_last;
      frag_credit <= pop;
    end
  end

  // Word counts of ended events. The head entry belongs to the current event and is not needed. Every later
  // event has all its words still in the FIFO, so its counts fit in 5 bits.
  logic [4:0] arrived [2];
  logic [4:0] arrived_next [2];
  logic [9:0] ended [ENDED_DEPTH];
  logic [2:0] ended_write;
  logic [2:0] ended_read;
  logic [2:0] ended_after;
  logic [2:0] ended_count;
  logic [9:0] ended_second;

  for (genvar i = 0; i < ENDED_DEPTH; i++) begin : g_ended
    logic       gclk_ended;
    logic [9:0] stored;

    clu_icg u_icg_ended (
      .clk         (clk),
      .enable      (last && ended_write == i),
      .test_enable (scan_en),
      .gclk        (gclk_ended)
    );

    always_ff @(posedge gclk_ended) begin
      stored <= {arrived_next[1], arrived_next[0]};
    end

    assign ended[i] = stored;
  end

  assign ended_after = ended_read == 3'(ENDED_DEPTH - 1) ? '0 : ended_read + 3'd1;

  always_comb begin
    ended_second = '0;
    for (int i = 0; i < ENDED_DEPTH; i++) begin
      if (ended_after == 3'(i)) begin
        ended_second = ended[i];
      end
    end
  end

  logic gclk_ended_count;

  clu_icg u_icg_ended_count (.clk(clk), .enable(last | retire), .test_enable(scan_en), .gclk(gclk_ended_count));

  always_ff @(posedge gclk_ended_count or negedge rst_n) begin
    if (!rst_n) begin
      ended_write <= '0;
      ended_read  <= '0;
      ended_count <= '0;
    end else begin
      if (last) begin
        ended_write <= ended_write == 3'(ENDED_DEPTH - 1) ? '0 : ended_write + 3'd1;
      end
      if (retire) begin
        ended_read <= ended_after;
      end
      ended_count <= ended_count + 3'(last) - 3'(retire);
    end
  end

  // lanes
  logic [1:0] empty_next;

  for (genvar n = 0; n < 2; n++) begin : g_lane
    logic [18:0] entry [LANE_CREDITS];
    logic [4:0]  write_ptr;
    logic [4:0]  read_ptr;
    logic [4:0]  count;
    logic [4:0]  kept;
    logic [4:0]  waiting;
    logic        joins;
    logic [4:0]  count_next;

    for (genvar i = 0; i < LANE_CREDITS; i++) begin : g_entry
      logic        gclk_entry;
      logic [18:0] stored;

      clu_icg u_icg_entry (
        .clk         (clk),
        .enable      (word_valid[n] && write_ptr[3:0] == i),
        .test_enable (scan_en),
        .gclk        (gclk_entry)
      );

      always_ff @(posedge gclk_entry) begin
        stored <= word_data[19*n+:19];
      end

      assign entry[i] = stored;
    end

    assign head[19*n+:19] = entry[read_ptr[3:0]];
    assign arrived_next[n] = arrived[n] + 5'(word_valid[n]);

    // A new word belongs to the current event while no ended event is queued, and to the next one if the only
    // queued event is retired now. On retire the lane holds none of the current event's words.
    assign kept = count + 5'(word_valid[n] && ended_count == '0);
    assign waiting = ended_count >= 3'd2 ? ended_second[5*n+:5] : arrived[n];
    assign joins = word_valid[n] && ended_count == 3'd1;

    always_comb begin
      if (retire) begin
        count_next    = waiting + 5'(joins);
        empty_next[n] = waiting == '0 && !joins;
      end else if (pop[n]) begin
        count_next    = kept - 5'd1;
        empty_next[n] = kept == 5'd1;
      end else begin
        count_next    = kept;
        empty_next[n] = kept == '0;
      end
    end

    // pointers and counts, each clocked only when it can move
    logic gclk_write;
    logic gclk_read;
    logic gclk_arrived;
    logic gclk_count;

    clu_icg u_icg_write (.clk(clk), .enable(word_valid[n]), .test_enable(scan_en), .gclk(gclk_write));
    clu_icg u_icg_read (.clk(clk), .enable(pop[n]), .test_enable(scan_en), .gclk(gclk_read));
    clu_icg u_icg_arrived (.clk(clk), .enable(word_valid[n] | last), .test_enable(scan_en), .gclk(gclk_arrived));
    clu_icg u_icg_count (.clk(clk), .enable(word_valid[n] | pop[n] | retire), .test_enable(scan_en),
                         .gclk(gclk_count));

    always_ff @(posedge gclk_write or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= '0;
      end else begin
        write_ptr <= write_ptr + 5'd1;
      end
    end

    always_ff @(posedge gclk_read or negedge rst_n) begin
      if (!rst_n) begin
        read_ptr <= '0;
      end else begin
        read_ptr <= read_ptr + 5'd1;
      end
    end

    always_ff @(posedge gclk_arrived or negedge rst_n) begin
      if (!rst_n) begin
        arrived[n] <= '0;
      end else begin
        arrived[n] <= last ? '0 : arrived_next[n];
      end
    end

    always_ff @(posedge gclk_count or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current[n] <= 1'b0;
      end else begin
        current[n] <= !empty_next[n];
      end
    end
  end

  // finished: frag_last of the current event seen, and none of its words left
  logic ended_next;

  assign ended_next = retire ? ended_count + 3'(last) >= 3'd2 : ended_count != '0 || last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= ended_next && empty_next == 2'b11;
    end
  end

endmodule
