// ID check of one link. Every receiver event passes three register stages, and a header is matched against all 64
// trigger table entries on the way: the first stage holds copies of the header beside each group of comparators,
// the second the hits, the third the first pending hit from the head. The last stage acts on the events in order,
// opening, skipping, closing and discarding, and closes timed-out events in cycles that the link leaves free.
module clu_id_check
  import clu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            rx_word_valid,
  input  logic [15:0]     rx_word,
  input  logic            rx_word_first,
  input  logic            rx_packet_end,
  input  logic            rx_packet_framing,
  input  logic            rx_packet_empty,
  input  logic [1:0]      rx_packet,
  output logic            discard,
  output logic [1:0]      discard_packet,
  input  logic [64*7-1:0] table_l0id,
  input  logic [64*4-1:0] table_bcid,
  input  logic [7:0]      table_count,
  input  logic [7:0]      table_expired,
  output logic            item_valid,
  output item_t           item,
  output logic            count_protocol,
  output logic            count_skipped,
  output logic            count_timeout
);

  typedef struct packed {
    logic        word_valid;
    logic        first;
    logic        packet_end;
    logic        framing;
    logic        empty;
    logic [1:0]  packet;
  } event_t;

  event_t     rx_event;
  logic [7:0] head;

  assign rx_event = '{word_valid: rx_word_valid, first: rx_word_first & rx_word_valid, packet_end: rx_packet_end,
                      framing: rx_packet_framing, empty: rx_packet_empty, packet: rx_packet};

  // The trigger count and the expiry pointer are copied into the link, so their long wires from the table each
  // feed one flop. A trigger then counts as pending, and an event as timed out, one cycle later.
  logic [7:0] count_local;
  logic [7:0] expired_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_local   <= '0;
      expired_local <= '0;
    end else begin
      count_local   <= table_count;
      expired_local <= table_expired;
    end
  end

  // stage 0: the header word, with a copy for each group of 16 entries so that no wire fans out to all 64
  localparam int GROUPS = 4;

  event_t      stage0;
  logic [15:0] word0;
  logic [10:0] header_copy [GROUPS];
  logic        gclk_stage0;

  clu_icg u_icg_stage0 (.clk(clk), .enable(rx_word_valid), .test_enable(scan_en), .gclk(gclk_stage0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= '0;
    end else begin
      stage0 <= rx_event;
    end
  end

  always_ff @(posedge gclk_stage0 or negedge rst_n) begin
    if (!rst_n) begin
      word0       <= '0;
      header_copy <= '{default: '0};
    end else begin
      word0 <= rx_word;
      for (int group = 0; group < GROUPS; group++) begin
        header_copy[group] <= rx_word[10:0];
      end
    end
  end

  // Compare with every table entry. The entries come from the east end of the strip, so this cycle holds the
  // compare alone.
  logic [63:0] hit;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      hit[i] = header_copy[i / 16] == {table_l0id[7*i +: 7], table_bcid[4*i +: 4]};
    end
  end

  // stage 1, with the head and the pending count of the compare
  logic        header0;
  event_t      stage1;
  logic [15:0] word1;
  logic [63:0] hit1;
  logic [7:0]  head1;
  logic [7:0]  pending1;
  logic        moved1;
  logic        gclk_stage1;
  logic        gclk_candidate;

  assign header0 = stage0.word_valid & stage0.first;

  clu_icg u_icg_stage1 (.clk(clk), .enable(stage0.word_valid), .test_enable(scan_en), .gclk(gclk_stage1));
  clu_icg u_icg_candidate (.clk(clk), .enable(header0), .test_enable(scan_en), .gclk(gclk_candidate));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= stage0;
    end
  end

  always_ff @(posedge gclk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      word1 <= '0;
    end else begin
      word1 <= word0;
    end
  end

  always_ff @(posedge gclk_candidate or negedge rst_n) begin
    if (!rst_n) begin
      hit1     <= '0;
      head1    <= '0;
      pending1 <= '0;
    end else begin
      hit1     <= hit;
      head1    <= head;
      pending1 <= count_local - head;
    end
  end

  // First pending hit, as a distance from the head of the compare: the hits rotated to that head, limited to the
  // pending events. When the head moved on by one in the compare cycle, that entry is closed and drops out; the
  // head update and the skip count then start from head1, so the move costs no shift or subtraction here. The first
  // set bit is found by a tree of pairs, lower half first.
  logic [63:0] hit_rotated;
  logic [63:0] candidate;
  logic        node_valid [7][64];
  logic [5:0]  node_index [7][64];
  logic        found;
  logic [5:0]  distance;

  assign hit_rotated = 64'({hit1, hit1} >> head1[5:0]);

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      candidate[d] = hit_rotated[d] & (8'(d) < pending1);
    end
    candidate[0] = candidate[0] & !moved1;
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      node_valid[0][i] = candidate[i];
      node_index[0][i] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        node_valid[level][i] = 1'b0;
        node_index[level][i] = '0;
        if (i < (64 >> level)) begin
          node_valid[level][i] = node_valid[level-1][2*i] | node_valid[level-1][2*i+1];
          node_index[level][i] = node_valid[level-1][2*i] ? node_index[level-1][2*i] :
                                 (node_index[level-1][2*i+1] | 6'(1 << (level - 1)));
        end
      end
    end
  end

  assign found    = node_valid[6][0];
  assign distance = node_index[6][0];

  // stage 2
  event_t      stage2;
  logic [15:0] word2;
  logic        found2;
  logic [5:0]  distance2;
  logic [7:0]  head2;
  logic        moved2;
  logic        gclk_stage2;

  clu_icg u_icg_stage2 (.clk(clk), .enable(stage1.word_valid), .test_enable(scan_en), .gclk(gclk_stage2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  always_ff @(posedge gclk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      word2     <= '0;
      found2    <= 1'b0;
      distance2 <= '0;
      head2     <= '0;
      moved2    <= 1'b0;
    end else begin
      word2     <= word1;
      found2    <= found;
      distance2 <= distance;
      head2     <= head1;
      moved2    <= moved1;
    end
  end

  // header target: the matched event and the number of events skipped to reach it
  logic [7:0] matched;
  logic [5:0] skipped;

  assign matched = head2 + 8'(distance2);
  assign skipped = distance2 - 6'(moved2);

  // timeout of the head
  logic [7:0] expired_ahead;
  logic       timed_out;
  logic       link_free;

  assign expired_ahead = expired_local - head;
  assign timed_out     = (expired_ahead != 8'd0) & (expired_ahead <= 8'd64) & (head != count_local);
  assign link_free     = !(stage2.word_valid | stage2.packet_end | stage2.framing) & !stage1.first;

  // event processing
  logic       open;
  logic [1:0] open_packet;
  logic       header_ok;

  assign header_ok = (word2[15:11] == HEADER_TYPE) & found2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head           <= '0;
      moved1         <= 1'b0;
      open           <= 1'b0;
      open_packet    <= '0;
      item_valid     <= 1'b0;
      item           <= '0;
      discard        <= 1'b0;
      discard_packet <= '0;
      count_protocol <= 1'b0;
      count_skipped  <= 1'b0;
      count_timeout  <= 1'b0;
    end else begin
      moved1         <= 1'b0;
      item_valid     <= 1'b0;
      discard        <= 1'b0;
      count_protocol <= 1'b0;
      count_skipped  <= 1'b0;
      count_timeout  <= 1'b0;

      if (stage2.word_valid & stage2.first) begin
        if (header_ok) begin
          head        <= matched;
          open        <= 1'b1;
          open_packet <= stage2.packet;
          if (skipped != '0) begin
            item_valid    <= 1'b1;
            item          <= '{close: 1'b1, word: close_word(4'(1 << FLAG_MISSING), 7'(skipped))};
            count_skipped <= 1'b1;
          end
        end else begin
          discard        <= 1'b1;
          discard_packet <= stage2.packet;
          count_protocol <= 1'b1;
        end
      end else if (stage2.word_valid) begin
        if (open) begin
          item_valid <= 1'b1;
          if (word2[15]) begin
            item           <= '{close: 1'b1, word: close_word(4'(1 << FLAG_FRAMING), 7'd1)};
            head           <= head + 1'b1;
            moved1         <= 1'b1;
            open           <= 1'b0;
            discard        <= 1'b1;
            discard_packet <= stage2.packet;
            count_protocol <= 1'b1;
          end else begin
            item <= '{close: 1'b0, word: {1'b0, word2[14:0]}};
          end
        end
      end else if (stage2.packet_end | stage2.framing) begin
        if (open) begin
          item_valid <= 1'b1;
          item       <= '{close: 1'b1, word: close_word(stage2.framing ? 4'(1 << FLAG_FRAMING) : 4'd0, 7'd1)};
          head       <= head + 1'b1;
          moved1     <= 1'b1;
          open       <= 1'b0;
        end
        count_protocol <= stage2.framing & (open | stage2.empty);
      end else if (link_free & timed_out) begin
        item_valid    <= 1'b1;
        item          <= '{close: 1'b1, word: close_word(4'(1 << FLAG_TIMEOUT), 7'd1)};
        head          <= head + 1'b1;
        moved1        <= 1'b1;
        open          <= 1'b0;
        count_timeout <= 1'b1;
        if (open) begin
          discard        <= 1'b1;
          discard_packet <= open_packet;
        end
      end
    end
  end

endmodule
