// Fragment writer and head cursor of one link. Clusters are written as they arrive while the free words cover the
// trailers still owed to pending events, a fragment's first cluster one word on, behind the place of its length word.
// A close of n events takes one cycle: it writes its first word (the length word, or the first trailer of an empty
// close), moves the write pointer past n trailer places and reports its events and error flag. The cursor then takes
// each close in order, from the latest close's word kept here or from the buffer when it is further behind, writes
// the owed trailers in cycles without an item and hands one length and one close pulse an event to the reader and the
// done unit.
module clu_frag_writer
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  item_t       in_item,
  output logic        in_ready,
  input  logic        sorter_dropped,
  output logic        sram_wr_en,
  output logic [7:0]  sram_wr_addr,
  output logic [15:0] sram_wr_data,
  input  logic        lane_rd_en,
  input  logic [7:0]  lane_rd_addr,
  output logic        sram_rd_en,
  output logic [7:0]  sram_rd_addr,
  input  logic [15:0] sram_rd_data,
  input  logic [8:0]  buf_release,
  input  logic [7:0]  buf_released,
  output logic        report_valid,
  output logic [5:0]  report_first,
  output logic [5:0]  report_end,
  output logic        report_error,
  output logic        close_valid,
  output logic        len_valid,
  output logic [7:0]  len_data,
  input  logic        len_pop,
  output logic        count_dropped
);

  // The writer takes an item every cycle, so the merge is never held.
  assign in_ready = 1'b1;

  close_fields_t in_close;

  assign in_close = in_item.word[10:0];

  // item from the merge
  logic take_cluster;
  logic write_cluster;
  logic drop_cluster;
  logic take_close;
  logic space;

  assign take_cluster  = in_valid & !in_item.close;
  assign write_cluster = take_cluster & space;
  assign drop_cluster  = take_cluster & !space;
  assign take_close    = in_valid & in_item.close;

  // Buffer space. Every pending event of the link that is not closed may still need a trailer word, and there are
  // at most 64 pending events, so 64 words less the link's closed events still in the buffer are kept free. A
  // cluster is written only if that many stay free after it, and a fragment's first cluster takes two words. The
  // room left is kept in a register for the next cycle, less the words this cycle's cluster takes, so the write
  // decision is one compare. A close adds as many words as closed events and leaves the room as it is. The release
  // pointer and count come from the far end of the partition, so they are copied into local registers first and a
  // release is seen up to three cycles late, which only keeps more words free.
  logic [7:0] fragment_length;
  logic       first_cluster;
  logic [8:0] write_pointer;
  logic [8:0] release_pointer;
  logic [7:0] released;
  logic [7:0] close_seq;
  logic [8:0] used;
  logic [7:0] closed_held;
  logic [9:0] room_base;
  logic [9:0] room;

  assign used          = write_pointer - release_pointer;
  assign closed_held   = close_seq - released;
  assign room_base     = 10'(BUFFER_WORDS - TRAILER_RESERVE) + 10'(closed_held) - 10'(used);
  assign space         = !room[9] && (room >= (first_cluster ? 10'd2 : 10'd1));

  // Every release counts one more event, so the copies load only when the count differs. The room is clocked
  // with a cluster and in the cycle after any of its terms moved (room_stale), and would otherwise load its own value.
  logic release_moved;
  logic room_stale;
  logic gclk_release;
  logic gclk_room;

  assign release_moved = buf_released != released;

  clu_icg u_icg_release (.clk(clk), .enable(release_moved), .test_enable(scan_en), .gclk(gclk_release));
  clu_icg u_icg_room (.clk(clk), .enable(write_cluster | room_stale | !rst_n), .test_enable(scan_en),
                      .gclk(gclk_room));

  always_ff @(posedge gclk_release or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer <= '0;
      released        <= '0;
    end else begin
      release_pointer <= buf_release;
      released        <= buf_released;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_stale <= 1'b0;
    end else begin
      room_stale <= in_valid | release_moved;
    end
  end

  always_ff @(posedge gclk_room or negedge rst_n) begin
    if (!rst_n) begin
      room <= 10'(BUFFER_WORDS - TRAILER_RESERVE);
    end else begin
      if (write_cluster) begin
        room <= room_base - (first_cluster ? 10'd2 : 10'd1);
      end else begin
        room <= room_base;
      end
    end
  end

  // Open fragment. Its first cluster keeps the word before it for the length word, and a close of n events keeps n
  // trailer places behind the last cluster.
  logic       fragment_overflow;
  logic [7:0] length_place;
  logic [3:0] close_flags;
  logic [5:0] further_events;
  logic [7:0] cluster_addr;
  logic [7:0] first_addr;
  logic [15:0] first_word;

  always_comb begin
    close_flags = in_close.flags;
    if (fragment_overflow) begin
      close_flags[FLAG_OVERFLOW] = 1'b1;
    end
  end

  assign further_events = 6'(in_close.count - 7'd1);
  assign cluster_addr   = first_cluster ? write_pointer[7:0] + 8'd1 : write_pointer[7:0];
  assign first_addr     = first_cluster ? write_pointer[7:0] : length_place;
  assign first_word     = first_cluster ? {close_seq, further_events, 2'b00}
                                        : {fragment_length, further_events, 2'b10};

  // Fragment registers, clocked with an item, and the close's registers with a close. The gates of the room and of
  // first_cluster also open during reset, as in the trigger input, because these reset to a value other than 0 and a
  // simulation that starts with the reset already low must still load them.
  logic gclk_item;
  logic gclk_place;
  logic gclk_close;

  clu_icg u_icg_item (.clk(clk), .enable(in_valid | !rst_n), .test_enable(scan_en), .gclk(gclk_item));
  clu_icg u_icg_place (.clk(clk), .enable(write_cluster & first_cluster), .test_enable(scan_en), .gclk(gclk_place));
  clu_icg u_icg_close (.clk(clk), .enable(take_close), .test_enable(scan_en), .gclk(gclk_close));

  always_ff @(posedge gclk_item or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer     <= '0;
      fragment_length   <= '0;
      first_cluster     <= 1'b1;
      fragment_overflow <= 1'b0;
    end else begin
      if (write_cluster) begin
        write_pointer   <= write_pointer + (first_cluster ? 9'd2 : 9'd1);
        fragment_length <= fragment_length + 8'd1;
        first_cluster   <= 1'b0;
      end
      if (drop_cluster) begin
        fragment_overflow <= 1'b1;
      end
      if (take_close) begin
        write_pointer     <= write_pointer + 9'(in_close.count);
        fragment_length   <= '0;
        first_cluster     <= 1'b1;
        fragment_overflow <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk_place or negedge rst_n) begin
    if (!rst_n) begin
      length_place <= '0;
    end else begin
      length_place <= write_pointer[7:0];
    end
  end

  always_ff @(posedge gclk_close or negedge rst_n) begin
    if (!rst_n) begin
      close_seq <= '0;
    end else begin
      close_seq <= close_seq + 8'(in_close.count);
    end
  end

  // Report of each close to the done unit, which places the flag on all n events at once. It carries the first
  // event and the one after the last, modulo 64, so a close of 64 has both equal.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= take_close;
    end
  end

  always_ff @(posedge gclk_close or negedge rst_n) begin
    if (!rst_n) begin
      report_first <= '0;
      report_end   <= '0;
      report_error <= 1'b0;
    end else begin
      report_first <= close_seq[5:0];
      report_end   <= close_seq[5:0] + in_close.count[5:0];
      report_error <= close_flags != 4'd0;
    end
  end

  // Latest close's first word, so a cursor one close behind needs no buffer read
  logic [15:0] latest_word;

  always_ff @(posedge gclk_close or negedge rst_n) begin
    if (!rst_n) begin
      latest_word <= '0;
    end else begin
      latest_word <= first_word;
    end
  end

  // Head cursor. A close is taken up from the latest word when it is the only one waiting, and read from the buffer
  // otherwise. That read waits for a cycle without a lane request, and by then the word was written at least two
  // edges before.
  logic [6:0] closes_waiting;
  logic [7:0] cursor_next;
  logic       fetch_wait;
  logic [2:0] fetch_stage;
  logic       fetch_grant;
  logic       fetch_busy;
  logic       group_active;
  logic       decode_latest;
  logic       decode_fetched;
  logic       decode;
  logic [15:0] decode_word;
  logic [7:0] decode_length;
  logic [6:0] decode_events;
  logic       decode_has_length;
  logic [7:0] decode_end;

  assign fetch_busy     = fetch_wait | (fetch_stage != 3'd0);
  assign fetch_grant    = fetch_wait & !lane_rd_en;
  assign decode_fetched = fetch_stage[2];
  assign decode_latest  = !group_active & !fetch_busy & (closes_waiting == 7'd1);
  assign decode         = decode_fetched | decode_latest;

  assign decode_word       = decode_fetched ? sram_rd_data : latest_word;
  assign decode_has_length = decode_word[1:0] == 2'b10;
  assign decode_length     = decode_has_length ? decode_word[15:8] : 8'd0;
  assign decode_events     = 7'(decode_word[7:2]) + 7'd1;
  assign decode_end        = cursor_next + decode_length + (decode_has_length ? 8'd1 : 8'd0);

  // events of the close being handed out
  logic [6:0] events_left;
  logic [7:0] trailer_addr;
  logic [7:0] event_length;
  logic [7:0] event_seq;
  logic       trailer_owed;
  logic       length_owed;
  logic       write_trailer;
  logic       load_length;
  logic       event_done;

  // A trailer waits for a cycle without an item, so the write decision does not wait for the space test.
  assign write_trailer = group_active & trailer_owed & !in_valid;
  assign load_length   = group_active & length_owed & (!len_valid | len_pop);
  assign event_done    = group_active & (!trailer_owed | write_trailer) & (!length_owed | load_length);

  // cursor registers, clocked when a close is decoded or one of its events moves on
  logic cursor_step;
  logic gclk_waiting;
  logic gclk_cursor;

  assign cursor_step = decode | event_done | write_trailer | load_length;

  clu_icg u_icg_waiting (.clk(clk), .enable(take_close | decode), .test_enable(scan_en), .gclk(gclk_waiting));
  clu_icg u_icg_cursor (.clk(clk), .enable(cursor_step), .test_enable(scan_en), .gclk(gclk_cursor));

  always_ff @(posedge gclk_waiting or negedge rst_n) begin
    if (!rst_n) begin
      closes_waiting <= '0;
    end else begin
      closes_waiting <= closes_waiting + 7'(take_close) - 7'(decode);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait  <= 1'b0;
      fetch_stage <= '0;
    end else begin
      fetch_stage <= {fetch_stage[1:0], fetch_grant};
      if (fetch_grant) begin
        fetch_wait <= 1'b0;
      end else if (!group_active && !fetch_busy && closes_waiting[6:1] != 6'd0) begin
        fetch_wait <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk_cursor or negedge rst_n) begin
    if (!rst_n) begin
      cursor_next  <= '0;
      group_active <= 1'b0;
      events_left  <= '0;
      trailer_addr <= '0;
      event_length <= '0;
      event_seq    <= '0;
      trailer_owed <= 1'b0;
      length_owed  <= 1'b0;
    end else begin
      if (decode) begin
        cursor_next  <= decode_end + 8'(decode_events);
        group_active <= 1'b1;
        events_left  <= decode_events;
        trailer_addr <= decode_end;
        event_length <= decode_length;
        trailer_owed <= decode_has_length;
        length_owed  <= 1'b1;
      end else if (event_done) begin
        event_seq <= event_seq + 8'd1;
        if (events_left == 7'd1) begin
          group_active <= 1'b0;
          trailer_owed <= 1'b0;
          length_owed  <= 1'b0;
        end else begin
          events_left  <= events_left - 7'd1;
          trailer_addr <= trailer_addr + 8'd1;
          event_length <= '0;
          trailer_owed <= 1'b1;
          length_owed  <= 1'b1;
        end
      end else begin
        if (write_trailer) begin
          trailer_owed <= 1'b0;
        end
        if (load_length) begin
          length_owed <= 1'b0;
        end
      end
    end
  end

  // Read port. The lane's request has the port, and the cursor's request is loaded into the same flops in a cycle
  // without one, so the macro's address pins are driven straight from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_rd_en <= 1'b0;
    end else begin
      sram_rd_en <= lane_rd_en | fetch_grant;
    end
  end

  // The address is read by the macro only with the read enable, so it loads with one.
  logic gclk_read;

  clu_icg u_icg_read (.clk(clk), .enable(lane_rd_en | fetch_grant), .test_enable(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    sram_rd_addr <= lane_rd_en ? lane_rd_addr : cursor_next;
  end

  // Write port: a cluster, else the close's first word, else the cursor's trailer
  logic gclk_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wr_en <= 1'b0;
    end else begin
      sram_wr_en <= write_cluster | take_close | write_trailer;
    end
  end

  clu_icg u_icg_write (.clk(clk), .enable(write_cluster | take_close | write_trailer), .test_enable(scan_en),
                       .gclk(gclk_write));

  always_ff @(posedge gclk_write or negedge rst_n) begin
    if (!rst_n) begin
      sram_wr_addr <= '0;
      sram_wr_data <= '0;
    end else if (write_cluster) begin
      sram_wr_addr <= cluster_addr;
      sram_wr_data <= in_item.word;
    end else if (take_close) begin
      sram_wr_addr <= first_addr;
      sram_wr_data <= first_word;
    end else begin
      sram_wr_addr <= trailer_addr;
      sram_wr_data <= {event_seq, 8'd0};
    end
  end

  // Length register and close pulse. The pulse follows the event's trailer write and length load, so the done unit
  // never reports an event whose length has not reached this register.
  logic gclk_length;

  clu_icg u_icg_length (.clk(clk), .enable(load_length), .test_enable(scan_en), .gclk(gclk_length));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      len_valid   <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      close_valid <= event_done;
      if (load_length) begin
        len_valid <= 1'b1;
      end else if (len_pop) begin
        len_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk_length or negedge rst_n) begin
    if (!rst_n) begin
      len_data <= '0;
    end else begin
      len_data <= event_length;
    end
  end

  // A cluster dropped here and one dropped in the sorter can meet in one cycle, so one pulse is kept back.
  logic [1:0] dropped_waiting;
  logic [1:0] dropped_total;

  assign dropped_total = dropped_waiting + 2'(drop_cluster) + 2'(sorter_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_waiting <= '0;
      count_dropped   <= 1'b0;
    end else begin
      count_dropped   <= dropped_total != 2'd0;
      dropped_waiting <= (dropped_total != 2'd0) ? dropped_total - 2'd1 : 2'd0;
    end
  end

endmodule
