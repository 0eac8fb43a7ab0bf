// ID check of one link. Every receiver event is held for exactly 5 cycles, the longest round trip to the partition's
// search port, and then acted on in receiver order: opening, skipping, closing and discarding. A header asks the port
// for a search while it is in the hold's first three cycles, and its result is in the result register when the header
// reaches the end. Timed-out events are closed as one run in any cycle that the link's own events leave free.
module clu_id_check
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_word_valid,
  input  logic [15:0] rx_word,
  input  logic        rx_word_first,
  input  logic        rx_packet_end,
  input  logic        rx_packet_framing,
  input  logic        rx_packet_empty,
  input  logic [1:0]  rx_packet,
  output logic        discard,
  output logic [1:0]  discard_packet,
  output logic        request_valid,
  output logic [10:0] request_id,
  input  logic        result_load,
  input  logic        result_found,
  input  logic [5:0]  result_index,
  input  logic [7:0]  expired_delayed,
  output logic        item_valid,
  output item_t       item,
  output logic        count_protocol,
  output logic        count_skipped,
  output logic [6:0]  count_timeout
);

  localparam int HOLD_CYCLES = 5;
  localparam int WORD_ENTRIES = 3;

  typedef struct packed {
    logic        word_valid;
    logic        first;
    logic        header;
    logic        packet_end;
    logic        framing;
    logic        empty;
    logic [1:0]  packet;
  } event_t;

  event_t rx_event;
  logic   rx_header;

  assign rx_header = rx_word_valid & rx_word_first & (rx_word[15:11] == HEADER_TYPE);

  assign rx_event = '{word_valid: rx_word_valid, first: rx_word_first & rx_word_valid, header: rx_header,
                      packet_end: rx_packet_end, framing: rx_packet_framing, empty: rx_packet_empty,
                      packet: rx_packet};

  // The links' copy of the expiry pointer comes through the partition's delay line and takes one more flop here, so
  // its long wire feeds one flop.
  logic [7:0] expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired <= '0;
    end else begin
      expired <= expired_delayed;
    end
  end

  // hold: the event codes of the last 5 cycles
  event_t line [1:HOLD_CYCLES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '{default: '0};
    end else begin
      line[1] <= rx_event;
      for (int stage = 2; stage <= HOLD_CYCLES; stage++) begin
        line[stage] <= line[stage-1];
      end
    end
  end

  // Words of the hold. The receiver gives at most one word every 2 cycles, so 5 cycles hold at most 3 words.
  logic [15:0] words [WORD_ENTRIES];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  last_index;
  logic        gclk_words;

  clu_icg u_icg_words (.clk(clk), .enable(rx_word_valid), .test_enable(scan_en), .gclk(gclk_words));

  always_ff @(posedge gclk_words or negedge rst_n) begin
    if (!rst_n) begin
      words <= '{default: '0};
    end else begin
      for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
        if (write_index == 2'(entry)) begin
          words[entry] <= rx_word;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (rx_word_valid) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (line[HOLD_CYCLES].word_valid) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  // Search request. In the two cycles after the header word no other word can have entered the hold, so the header
  // is the word written last.
  assign last_index = (write_index == 2'd0) ? 2'd2 : write_index - 2'd1;

  logic [15:0] last_word;
  logic [15:0] word;

  always_comb begin
    last_word = words[0];
    word      = words[0];
    for (int entry = 1; entry < WORD_ENTRIES; entry++) begin
      if (last_index == 2'(entry)) begin
        last_word = words[entry];
      end
      if (read_index == 2'(entry)) begin
        word = words[entry];
      end
    end
  end

  assign request_valid = rx_event.header | line[1].header | line[2].header;
  assign request_id    = rx_event.header ? rx_word[10:0] : last_word[10:0];

  // search result
  logic       found;
  logic [5:0] index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      index <= '0;
    end else if (result_load) begin
      found <= result_found;
      index <= result_index;
    end
  end

  // action stage
  event_t     action;
  logic [7:0] head;

  assign action = line[HOLD_CYCLES];

  // header target: the number of events skipped and the matched event
  logic [5:0] skipped;
  logic [7:0] matched;

  assign skipped = index - head[5:0];
  assign matched = head + 8'(skipped);

  // timeout run: every event from the head up to the link's pointer
  logic [7:0] owed;
  logic       timed_out;
  logic       link_free;

  assign owed      = expired - head;
  assign timed_out = (owed != 8'd0) & (owed <= 8'd64);
  assign link_free = !(action.word_valid | action.packet_end | action.framing);

  // event processing
  logic       open;
  logic [1:0] open_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head           <= '0;
      open           <= 1'b0;
      open_packet    <= '0;
      item_valid     <= 1'b0;
      item           <= '0;
      discard        <= 1'b0;
      discard_packet <= '0;
      count_protocol <= 1'b0;
      count_skipped  <= 1'b0;
      count_timeout  <= '0;
    end else begin
      item_valid     <= 1'b0;
      discard        <= 1'b0;
      count_protocol <= 1'b0;
      count_skipped  <= 1'b0;
      count_timeout  <= '0;

      if (action.word_valid & action.first) begin
        if (action.header & found) begin
          head        <= matched;
          open        <= 1'b1;
          open_packet <= action.packet;
          if (skipped != '0) begin
            item_valid    <= 1'b1;
            item          <= '{close: 1'b1, word: close_word(4'(1 << FLAG_MISSING), 7'(skipped))};
            count_skipped <= 1'b1;
          end
        end else begin
          discard        <= 1'b1;
          discard_packet <= action.packet;
          count_protocol <= 1'b1;
        end
      end else if (action.word_valid) begin
        if (open) begin
          item_valid <= 1'b1;
          if (word[15]) begin
            item           <= '{close: 1'b1, word: close_word(4'(1 << FLAG_FRAMING), 7'd1)};
            head           <= head + 1'b1;
            open           <= 1'b0;
            discard        <= 1'b1;
            discard_packet <= action.packet;
            count_protocol <= 1'b1;
          end else begin
            item <= '{close: 1'b0, word: {1'b0, word[14:0]}};
          end
        end
      end else if (action.packet_end | action.framing) begin
        if (open) begin
          item_valid <= 1'b1;
          item       <= '{close: 1'b1, word: close_word(action.framing ? 4'(1 << FLAG_FRAMING) : 4'd0, 7'd1)};
          head       <= head + 1'b1;
          open       <= 1'b0;
        end
        count_protocol <= action.framing & (open | action.empty);
      end else if (link_free & timed_out) begin
        item_valid    <= 1'b1;
        item          <= '{close: 1'b1, word: close_word(4'(1 << FLAG_TIMEOUT), owed[6:0])};
        head          <= expired;
        open          <= 1'b0;
        count_timeout <= owed[6:0];
        if (open) begin
          discard        <= 1'b1;
          discard_packet <= open_packet;
        end
      end
    end
  end

endmodule
