// Boundary merge of one link. One cluster is held and the next one is merged into it when they touch across a chip
// boundary and fit in 4 strips. A close first flushes the held cluster and leaves in the following cycle, so the
// input is not ready in that cycle.
module clu_merge
  import clu_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,
  input  logic  in_valid,
  input  item_t in_item,
  output logic  in_ready,
  output logic  out_valid,
  output item_t out_item,
  input  logic  out_ready
);

  logic        held_valid;
  logic        held_row;
  logic [10:0] held_strip;
  logic [3:0]  held_mask;
  logic        close_valid;
  logic [3:0]  close_flags;
  logic [6:0]  close_count;
  logic        take;

  assign in_ready = out_ready & !close_valid;
  assign take     = in_valid & in_ready;

  // merge test against the held cluster
  logic        row;
  logic [10:0] strip;
  logic [3:0]  mask;
  logic [11:0] offset;
  logic [1:0]  held_high;
  logic [1:0]  high;
  logic        mergeable;
  logic [3:0]  merged_mask;

  assign row   = in_item.word[15];
  assign strip = in_item.word[14:4];
  assign mask  = in_item.word[3:0];

  assign offset = {1'b0, strip} - {1'b0, held_strip};

  always_comb begin
    casez (held_mask)
      4'b1???: held_high = 2'd3;
      4'b01??: held_high = 2'd2;
      4'b001?: held_high = 2'd1;
      default: held_high = 2'd0;
    endcase
    casez (mask)
      4'b1???: high = 2'd3;
      4'b01??: high = 2'd2;
      4'b001?: high = 2'd1;
      default: high = 2'd0;
    endcase
  end

  assign mergeable = held_valid & (row == held_row) & (strip[10:8] != held_strip[10:8]) &
                     (offset <= 12'd3) & (offset <= 12'(held_high) + 12'd1) &
                     (offset + 12'(high) <= 12'd3);

  assign merged_mask = held_mask | 4'(mask << offset[1:0]);

  // held cluster and pending close
  close_fields_t in_close;

  assign in_close = in_item.word[10:0];

  logic gclk_held;
  logic gclk_out;
  logic load_out;

  assign load_out = close_valid | (take & (in_item.close | (held_valid & !mergeable)));

  clu_icg u_icg_held (.clk(clk), .enable(take), .test_enable(scan_en), .gclk(gclk_held));
  clu_icg u_icg_out (.clk(clk), .enable(load_out), .test_enable(scan_en), .gclk(gclk_out));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      close_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      out_valid <= load_out;
      if (close_valid) begin
        close_valid <= 1'b0;
      end else if (take) begin
        if (in_item.close) begin
          held_valid  <= 1'b0;
          close_valid <= held_valid;
        end else begin
          held_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk_held or negedge rst_n) begin
    if (!rst_n) begin
      held_row    <= 1'b0;
      held_strip  <= '0;
      held_mask   <= '0;
      close_flags <= '0;
      close_count <= '0;
    end else if (in_item.close) begin
      close_flags <= in_close.flags;
      close_count <= in_close.count;
    end else if (mergeable) begin
      held_mask <= merged_mask;
    end else begin
      held_row   <= row;
      held_strip <= strip;
      held_mask  <= mask;
    end
  end

  always_ff @(posedge gclk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_item <= '0;
    end else if (close_valid) begin
      out_item <= '{close: 1'b1, word: close_word(close_flags, close_count)};
    end else if (in_item.close & !held_valid) begin
      out_item <= in_item;
    end else begin
      out_item <= '{close: 1'b0, word: {held_row, held_strip, held_mask}};
    end
  end

endmodule
