// Fragment writer of one link. Clusters are written into the fragment buffer as they arrive while more than
// TRAILER_RESERVE words are free, and dropped otherwise. A close of n events takes one cycle: it reserves the n
// trailer words and records the events in a store indexed by sequence number. The trailers are then written one a
// cycle, in event order, whenever no cluster needs the write port, and each trailer gives its close pulse and lets
// the reader have that event's length.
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
  input  logic [8:0]  buf_release,
  output logic        close_valid,
  output logic        close_error,
  output logic        len_valid,
  output logic [7:0]  len_data,
  input  logic        len_pop,
  output logic        count_dropped
);

  localparam int EVENTS = MAX_PENDING;

  // The writer takes an item every cycle, so the merge is never held.
  assign in_ready = 1'b1;

  close_fields_t in_close;

  assign in_close = in_item.word[10:0];

  // Buffer space for the next cycle, for each step the write pointer can take in this one. The release pointer
  // comes from the far end of the partition, so it is copied into a local register first and a release is seen
  // two cycles late.
  logic [8:0] write_pointer;
  logic [8:0] pointer_after_close;
  logic [8:0] release_pointer;
  logic [8:0] used;
  logic [8:0] used_after_close;
  logic       space_if_written;
  logic       space_if_closed;
  logic       space_if_idle;
  logic       stepped_cluster;
  logic       stepped_close;
  logic       space;

  assign pointer_after_close = write_pointer + 9'(in_close.count);
  assign used                = write_pointer - release_pointer;
  assign used_after_close    = pointer_after_close - release_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer  <= '0;
      space_if_written <= 1'b1;
      space_if_closed  <= 1'b1;
      space_if_idle    <= 1'b1;
    end else begin
      release_pointer  <= buf_release;
      space_if_written <= used < 9'(BUFFER_WORDS - TRAILER_RESERVE - 1);
      space_if_closed  <= used_after_close < 9'(BUFFER_WORDS - TRAILER_RESERVE);
      space_if_idle    <= used < 9'(BUFFER_WORDS - TRAILER_RESERVE);
    end
  end

  always_comb begin
    space = space_if_idle;
    if (stepped_cluster) begin
      space = space_if_written;
    end else if (stepped_close) begin
      space = space_if_closed;
    end
  end

  // item from the merge
  logic take_cluster;
  logic write_cluster;
  logic drop_cluster;
  logic take_close;

  assign take_cluster  = in_valid & !in_item.close;
  assign write_cluster = take_cluster & space;
  assign drop_cluster  = take_cluster & !space;
  assign take_close    = in_valid & in_item.close;

  // Open fragment. A close of n events reserves n words: the first event's trailer right behind its clusters, and
  // one trailer word for each other event behind that.
  logic [7:0] fragment_length;
  logic       fragment_overflow;
  logic [3:0] close_flags;
  logic [7:0] close_seq;

  always_comb begin
    close_flags = in_close.flags;
    if (fragment_overflow) begin
      close_flags[FLAG_OVERFLOW] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer     <= '0;
      fragment_length   <= '0;
      fragment_overflow <= 1'b0;
      close_seq         <= '0;
      stepped_cluster   <= 1'b0;
      stepped_close     <= 1'b0;
    end else begin
      stepped_cluster <= write_cluster;
      stepped_close   <= take_close;
      if (write_cluster) begin
        write_pointer   <= write_pointer + 9'd1;
        fragment_length <= fragment_length + 8'd1;
      end
      if (drop_cluster) begin
        fragment_overflow <= 1'b1;
      end
      if (take_close) begin
        write_pointer     <= pointer_after_close;
        fragment_length   <= '0;
        fragment_overflow <= 1'b0;
        close_seq         <= close_seq + 8'(in_close.count);
      end
    end
  end

  // Event store, one entry a pending event, indexed by sequence number. A close of n events writes the entry of its
  // first event, with the fragment's length and the trailer flags. The other events of the close keep unwritten
  // entries, and their trailers repeat those flags with length 0. A close of several events is a skip, whose first
  // event has no clusters, or a join in the sorter, which marks every event of it as an overflow, so the first
  // event's flags are right for the others too. An entry's written bit is cleared as the reader's length register
  // takes the event.
  typedef struct packed {
    logic [7:0] length;
    logic [3:0] flags;
  } entry_t;

  entry_t            entries [EVENTS];
  entry_t            new_entry;
  logic [EVENTS-1:0] written;
  logic [7:0]        trailer_seq;
  logic [7:0]        length_seq;
  logic              load_length;
  logic              length_waiting;
  logic              take_length;

  assign new_entry      = '{length: fragment_length, flags: close_flags};
  assign load_length    = !len_valid | len_pop;
  assign length_waiting = length_seq != trailer_seq;
  assign take_length    = load_length & length_waiting;

  for (genvar i = 0; i < EVENTS; i++) begin : g_entry
    logic   record;
    logic   free;
    entry_t stored;
    logic   gclk_entry;

    assign record = take_close & (close_seq[5:0] == 6'(i));
    assign free   = take_length & (length_seq[5:0] == 6'(i));

    clu_icg u_icg_entry (.clk(clk), .enable(record), .test_enable(scan_en), .gclk(gclk_entry));

    always_ff @(posedge gclk_entry or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= new_entry;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written[i] <= 1'b0;
      end else if (record) begin
        written[i] <= 1'b1;
      end else if (free) begin
        written[i] <= 1'b0;
      end
    end

    assign entries[i] = stored;
  end

  // Trailers, oldest event first, in any cycle without a cluster write. With nothing owed, an arriving close
  // writes its first trailer at once, which keeps an ordinary close as fast as a cluster.
  logic        trailers_owed;
  logic        trailer_at_close;
  logic        trailer_written;
  logic        write_trailer;
  entry_t      trailer_entry;
  logic [7:0]  trailer_length;
  logic [3:0]  trailer_flags;
  logic [3:0]  run_flags;
  logic [7:0]  trailer_start;
  logic [7:0]  trailer_addr;

  assign trailers_owed     = trailer_seq != close_seq;
  assign trailer_at_close  = take_close & !trailers_owed;
  assign write_trailer     = !write_cluster & (trailers_owed | take_close);
  assign trailer_entry     = entries[trailer_seq[5:0]];
  assign trailer_written   = written[trailer_seq[5:0]];

  always_comb begin
    if (trailer_at_close) begin
      trailer_length = fragment_length;
      trailer_flags  = close_flags;
    end else if (trailer_written) begin
      trailer_length = trailer_entry.length;
      trailer_flags  = trailer_entry.flags;
    end else begin
      trailer_length = '0;
      trailer_flags  = run_flags;
    end
  end

  assign trailer_addr = trailer_start + trailer_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_seq   <= '0;
      trailer_start <= '0;
      run_flags     <= '0;
      sram_wr_en    <= 1'b0;
      close_valid   <= 1'b0;
      close_error   <= 1'b0;
    end else begin
      sram_wr_en  <= write_cluster | write_trailer;
      close_valid <= write_trailer;
      close_error <= write_trailer & (trailer_flags != 4'd0);
      if (write_trailer) begin
        trailer_seq   <= trailer_seq + 8'd1;
        trailer_start <= trailer_addr + 8'd1;
        run_flags     <= trailer_flags;
      end
    end
  end

  logic gclk_write;

  clu_icg u_icg_write (.clk(clk), .enable(write_cluster | write_trailer), .test_enable(scan_en),
                       .gclk(gclk_write));

  always_ff @(posedge gclk_write or negedge rst_n) begin
    if (!rst_n) begin
      sram_wr_addr <= '0;
      sram_wr_data <= '0;
    end else if (write_cluster) begin
      sram_wr_addr <= write_pointer[7:0];
      sram_wr_data <= in_item.word;
    end else begin
      sram_wr_addr <= trailer_addr;
      sram_wr_data <= {trailer_seq, trailer_flags, 4'd0};
    end
  end

  // Length register for the reader. It takes an event in the cycle of the event's trailer write at the buffer, so
  // the reader never sees a fragment before its last word is in the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_seq <= '0;
      len_valid  <= 1'b0;
      len_data   <= '0;
    end else begin
      if (load_length) begin
        len_valid <= length_waiting;
      end
      if (take_length) begin
        length_seq <= length_seq + 8'd1;
        len_data   <= written[length_seq[5:0]] ? entries[length_seq[5:0]].length : 8'd0;
      end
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
