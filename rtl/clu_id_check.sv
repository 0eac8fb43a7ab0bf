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
  input  logic        masked,
  input  logic [7:0]  trig_count,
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
  // its long wire feeds one flop. A masked link takes the trigger count instead, so that the timeout run closes
  // every event up to the newest at once. Such a run is not counted.
  logic [7:0] expired;
  logic       expired_by_mask;

  logic       gclk_expired;

  clu_icg u_icg_expired (.clk(clk), .enable(masked | (expired != expired_delayed)), .test_enable(scan_en),
                         .gclk(gclk_expired));

  always_ff @(posedge gclk_expired or negedge rst_n) begin
    if (!rst_n) begin
      expired <= '0;
    end else begin
      expired <= masked ? trig_count : expired_delayed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired_by_mask <= 1'b0;
    end else begin
      expired_by_mask <= masked;
    end
  end

  // hold: the event codes of the last 5 cycles
  // A masked link empties its hold in the cycle in which its pointer takes the trigger count. A header still in the
  // hold would otherwise be acted on from a search made before the run, and skip past the count.
  // The line is clocked only while it or the receiver holds an event. An empty slot differs from the one that a
  // free clock would shift in only in its packet number, which is read with a word alone.
  event_t line [1:HOLD_CYCLES];
  logic   line_busy;
  logic   gclk_line;

  function automatic logic present(input event_t code);
    return code.word_valid | code.packet_end | code.framing;
  endfunction

  always_comb begin
    line_busy = masked | present(rx_event);
    for (int stage = 1; stage <= HOLD_CYCLES; stage++) begin
      line_busy = line_busy | present(line[stage]);
    end
  end

  clu_icg u_icg_line (.clk(clk), .enable(line_busy), .test_enable(scan_en), .gclk(gclk_line));

  always_ff @(posedge gclk_line or negedge rst_n) begin
    if (!rst_n) begin
      line <= '{default: '0};
    end else if (masked) begin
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
    end else if (masked) begin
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

  logic [10:0] last_id;
  logic [15:0] word;

  always_comb begin
    last_id = words[0][10:0];
    word    = words[0];
    for (int entry = 1; entry < WORD_ENTRIES; entry++) begin
      if (last_index == 2'(entry)) begin
        last_id = words[entry][10:0];
      end
      if (read_index == 2'(entry)) begin
        word = words[entry];
      end
    end
  end

  assign request_valid = rx_event.header | line[1].header | line[2].header;
  assign request_id    = rx_event.header ? rx_word[10:0] : last_id;

  // search result
  logic       found;
  logic [5:0] index;

  logic       gclk_result;

  clu_icg u_icg_result (.clk(clk), .enable(result_load), .test_enable(scan_en), .gclk(gclk_result));

  always_ff @(posedge gclk_result or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      index <= '0;
    end else begin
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
  logic       header_match;
  logic       take_timeout;
  logic       item_load;
  logic       act;
  logic [7:0] head_next;
  logic       open_next;
  logic [1:0] open_packet_next;
  item_t      item_next;
  logic       discard_next;
  logic [1:0] discard_packet_next;
  logic       protocol_next;
  logic       skipped_next;

  assign header_match = action.word_valid & action.first & action.header & found;
  assign take_timeout = link_free & timed_out;

  always_comb begin
    head_next           = head;
    open_next           = open;
    open_packet_next    = open_packet;
    item_load           = 1'b0;
    item_next           = item;
    discard_next        = 1'b0;
    discard_packet_next = discard_packet;
    protocol_next       = 1'b0;
    skipped_next        = 1'b0;

    if (action.word_valid & action.first) begin
      if (action.header & found) begin
        head_next        = matched;
        open_next        = 1'b1;
        open_packet_next = action.packet;
        if (skipped != '0) begin
          item_load    = 1'b1;
          item_next    = '{close: 1'b1, word: close_word(4'(1 << FLAG_MISSING), 7'(skipped))};
          skipped_next = 1'b1;
        end
      end else begin
        discard_next        = 1'b1;
        discard_packet_next = action.packet;
        protocol_next       = 1'b1;
      end
    end else if (action.word_valid) begin
      if (open) begin
        item_load = 1'b1;
        if (word[15]) begin
          item_next           = '{close: 1'b1, word: close_word(4'(1 << FLAG_FRAMING), 7'd1)};
          head_next           = head + 1'b1;
          open_next           = 1'b0;
          discard_next        = 1'b1;
          discard_packet_next = action.packet;
          protocol_next       = 1'b1;
        end else begin
          item_next = '{close: 1'b0, word: {1'b0, word[14:0]}};
        end
      end
    end else if (action.packet_end | action.framing) begin
      if (open) begin
        item_load = 1'b1;
        item_next = '{close: 1'b1, word: close_word(action.framing ? 4'(1 << FLAG_FRAMING) : 4'd0, 7'd1)};
        head_next = head + 1'b1;
        open_next = 1'b0;
      end
      protocol_next = action.framing & (open | action.empty);
    end else if (take_timeout) begin
      item_load = 1'b1;
      item_next = '{close: 1'b1, word: close_word(4'(1 << FLAG_TIMEOUT), owed[6:0])};
      head_next = expired;
      open_next = 1'b0;
      if (open) begin
        discard_next        = 1'b1;
        discard_packet_next = open_packet;
      end
    end

    // A close that the mask makes carries no flag, unless it cuts an open fragment: that run closes the cut
    // fragment with the events behind it, all flagged as before. While the link's pointer is the mask's, the hold
    // is empty and only the timeout run writes an item, so the item's timeout flag is held clear in every such
    // cycle without an open fragment.
    if (expired_by_mask && !open) begin
      item_next.word[7+FLAG_TIMEOUT] = 1'b0;
    end
  end

  // head, open fragment and item, clocked when an event is acted on
  logic gclk_action;

  assign act = header_match | item_load | (expired_by_mask & !open);

  clu_icg u_icg_action (.clk(clk), .enable(act), .test_enable(scan_en), .gclk(gclk_action));

  always_ff @(posedge gclk_action or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      open        <= 1'b0;
      open_packet <= '0;
      item        <= '0;
    end else begin
      head        <= head_next;
      open        <= open_next;
      open_packet <= open_packet_next;
      item        <= item_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid     <= 1'b0;
      discard        <= 1'b0;
      discard_packet <= '0;
      count_protocol <= 1'b0;
      count_skipped  <= 1'b0;
    end else begin
      item_valid     <= item_load;
      discard        <= discard_next;
      discard_packet <= discard_packet_next;
      count_protocol <= protocol_next;
      count_skipped  <= skipped_next;
    end
  end

  // TIMEOUT increment, clocked while it is set or a run is taken
  logic gclk_timeout;

  clu_icg u_icg_timeout (.clk(clk), .enable(take_timeout | (count_timeout != '0)), .test_enable(scan_en),
                         .gclk(gclk_timeout));

  always_ff @(posedge gclk_timeout or negedge rst_n) begin
    if (!rst_n) begin
      count_timeout <= '0;
    end else begin
      count_timeout <= (take_timeout & !expired_by_mask) ? owed[6:0] : 7'd0;
    end
  end

endmodule
