// Sort window of one link. Clusters are kept in SORT_WINDOW entries in ascending (row, strip) order behind the
// entries of fragments that are already closed, which leave first. A cluster from the expander's output register
// is compared with every entry and inserted behind any equal keys in the same cycle. A close waits in a small FIFO
// with the number of entries its fragment still has in the window and leaves after the last of them.
module clu_sorter
  import clu_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,
  input  logic  in_valid,
  input  item_t in_item,
  output logic  out_valid,
  output item_t out_item,
  input  logic  out_ready,
  output logic  dropped
);

  localparam int WINDOW = SORT_WINDOW;
  localparam int COUNT_BITS = $clog2(WINDOW + 1);
  // A full window whose close is followed by a timeout every cycle keeps WINDOW + 2 closes waiting.
  localparam int CLOSE_DEPTH = WINDOW + 2;

  typedef struct packed {
    logic        valid;
    logic        open;
    logic        row;
    logic [10:0] strip;
    logic [3:0]  mask;
  } entry_t;

  typedef struct packed {
    logic                  valid;
    logic [3:0]            flags;
    logic [6:0]            events;
    logic [COUNT_BITS-1:0] left;
  } close_t;

  entry_t entry [WINDOW];
  close_t close_fifo [CLOSE_DEPTH];

  // compare with every entry, closed ones always ahead
  logic [WINDOW:0] ahead;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      ahead[i] = entry[i].valid &
                 (!entry[i].open | ({entry[i].row, entry[i].strip} <= in_item.word[15:4]));
    end
    ahead[WINDOW] = 1'b0;
  end

  logic          insert_cluster;
  logic          insert_close;
  close_fields_t in_close;

  assign insert_cluster = in_valid & !in_item.close;
  assign insert_close   = in_valid & in_item.close;
  assign in_close       = in_item.word[10:0];

  // output choice
  logic full;
  logic can_load;
  logic close_ready;
  logic close_waits;
  logic early_pop;
  logic send_close;
  logic pop;
  logic insert;
  logic drop;

  assign full        = entry[WINDOW-1].valid;
  assign can_load    = !out_valid | out_ready;
  assign early_pop   = !close_fifo[0].valid & insert_cluster & full;
  assign send_close  = can_load & close_ready;
  assign pop         = can_load & (close_waits | early_pop);
  assign drop        = insert_cluster & full & !pop;
  assign insert      = insert_cluster & !drop;

  // entries
  entry_t new_entry;

  assign new_entry = '{valid: 1'b1, open: 1'b1, row: in_item.word[15], strip: in_item.word[14:4],
                       mask: in_item.word[3:0]};

  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    entry_t above;
    entry_t below;
    entry_t next;
    logic   enable;
    logic   gclk_entry;
    entry_t stored;

    assign above = (i + 1 < WINDOW) ? entry[(i + 1) % WINDOW] : '0;
    assign below = (i > 0) ? entry[(i + WINDOW - 1) % WINDOW] : '0;

    always_comb begin
      next = entry[i];
      if (insert & pop) begin
        if (ahead[i + 1]) begin
          next = above;
        end else if (i == 0 || ahead[i]) begin
          next = new_entry;
        end
      end else if (insert) begin
        if (!ahead[i]) begin
          next = (i == 0 || ahead[(i + WINDOW - 1) % WINDOW]) ? new_entry : below;
        end
      end else if (pop) begin
        next = above;
      end
      if (insert_close) begin
        next.open = 1'b0;
      end
    end

    assign enable = pop | insert_close | (insert & !ahead[i]);

    clu_icg u_icg_entry (.clk(clk), .enable(enable), .test_enable(scan_en), .gclk(gclk_entry));

    always_ff @(posedge gclk_entry or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= next;
      end
    end

    assign entry[i] = stored;
  end

  // open entries of the current fragment
  logic [COUNT_BITS-1:0] open_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= '0;
    end else if (insert_close) begin
      open_count <= '0;
    end else if (insert & !(pop & entry[0].open)) begin
      open_count <= open_count + 1'b1;
    end
  end

  // A dropped cluster marks its own fragment, whose close is still to come.
  logic overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (insert_close) begin
      overflow <= 1'b0;
    end else if (drop) begin
      overflow <= 1'b1;
    end
  end

  // close FIFO, head in slot 0
  close_t new_close;
  logic   close_enable;
  logic   gclk_close;

  assign new_close.valid  = 1'b1;
  assign new_close.flags  = in_close.flags | (overflow ? 4'(1 << FLAG_OVERFLOW) : 4'd0);
  assign new_close.events = in_close.count;
  assign new_close.left   = open_count;

  assign close_enable = insert_close | send_close | (pop & close_waits);

  clu_icg u_icg_close (.clk(clk), .enable(close_enable), .test_enable(scan_en), .gclk(gclk_close));

  close_t close_shifted [CLOSE_DEPTH];
  close_t close_next [CLOSE_DEPTH];
  close_t close_joined;

  assign close_joined.valid  = 1'b1;
  assign close_joined.flags  = close_fifo[CLOSE_DEPTH-1].flags | new_close.flags | 4'(1 << FLAG_OVERFLOW);
  assign close_joined.events = close_fifo[CLOSE_DEPTH-1].events + new_close.events;
  assign close_joined.left   = close_fifo[CLOSE_DEPTH-1].left + new_close.left;

  always_comb begin
    for (int i = 0; i < CLOSE_DEPTH; i++) begin
      close_shifted[i] = close_fifo[i];
      if (send_close) begin
        close_shifted[i] = (i + 1 < CLOSE_DEPTH) ? close_fifo[(i + 1) % CLOSE_DEPTH] : '0;
      end
    end
    if (pop & close_waits) begin
      close_shifted[0].left = close_fifo[0].left - 1'b1;
    end

    close_next = close_shifted;
    if (insert_close) begin
      for (int i = 0; i < CLOSE_DEPTH; i++) begin
        if (!close_shifted[i].valid && (i == 0 || close_shifted[(i + CLOSE_DEPTH - 1) % CLOSE_DEPTH].valid)) begin
          close_next[i] = new_close;
        end
      end
      // With the FIFO full the close joins the newest one. Its events then share one flag set and its
      // clusters count for the first of them, so it is marked as an overflow.
      if (close_fifo[CLOSE_DEPTH-1].valid && !send_close) begin
        close_next[CLOSE_DEPTH-1] = close_joined;
      end
    end
  end

  always_ff @(posedge gclk_close or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CLOSE_DEPTH; i++) begin
        close_fifo[i] <= '0;
      end
    end else begin
      close_fifo <= close_next;
    end
  end

`ifndef SYNTHESIS
  // Traffic that the ID check can send never brings a close to a full FIFO, so a joined close is an error in
  // simulation. The check starts at the first reset, because a random power-up state may hold any closes, and
  // stops at scan_en until the reset that must follow scan.
  logic armed;

  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (scan_en) begin
      armed <= 1'b0;
    end else if (armed && insert_close && close_fifo[CLOSE_DEPTH-1].valid && !send_close) begin
      $error("close joined in the full close FIFO");
    end
  end
`endif

  // The head's state is kept in two flops of its own because it decides the pop, which fans out to every entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_ready <= 1'b0;
      close_waits <= 1'b0;
    end else begin
      close_ready <= close_next[0].valid & (close_next[0].left == '0);
      close_waits <= close_next[0].valid & (close_next[0].left != '0);
    end
  end

  // output register
  logic gclk_out;

  clu_icg u_icg_out (.clk(clk), .enable(send_close | pop), .test_enable(scan_en), .gclk(gclk_out));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      dropped <= drop;
      if (can_load) begin
        out_valid <= send_close | pop;
      end
    end
  end

  always_ff @(posedge gclk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_item <= '0;
    end else begin
      if (send_close) begin
        out_item <= '{close: 1'b1, word: close_word(close_fifo[0].flags, close_fifo[0].events)};
      end else begin
        out_item <= '{close: 1'b0, word: {entry[0].row, entry[0].strip, entry[0].mask}};
      end
    end
  end

endmodule
