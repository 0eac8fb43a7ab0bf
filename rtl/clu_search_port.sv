// Header search port of three links. Each link owns one cycle in three, and in that cycle the port takes the link's
// header request, compares it with all 64 trigger table entries in the next cycle, and finds the first hit from the
// link's search start in the one after, straight into the link's result register. The start is the link's base (the
// event after its last match), or the expiry pointer where the pointer has passed the base.
module clu_search_port
  import clu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [2:0]      request_valid,
  input  logic [3*11-1:0] request_id,
  input  logic [64*7-1:0] table_l0id,
  input  logic [64*4-1:0] table_bcid,
  input  logic [7:0]      table_count,
  input  logic [7:0]      table_expired,
  input  logic [2:0]      link_mask,
  output logic [2:0]      result_load,
  output logic            result_found,
  output logic [5:0]      result_index
);

  localparam int LINKS = 3;
  localparam int GROUPS = 4;

  // Copies of the trigger count and the expiry pointer. They must stay the same age, so that the pending count
  // below never exceeds 64.
  logic [7:0] count;
  logic [7:0] expired;
  logic [7:0] pending_all;
  logic       gclk_copies;

  // Both copies are clocked together whenever either differs from the table, so they stay the same age.
  clu_icg u_icg_copies (.clk(clk), .enable((table_count != count) || (table_expired != expired)),
                        .test_enable(scan_en), .gclk(gclk_copies));

  always_ff @(posedge gclk_copies or negedge rst_n) begin
    if (!rst_n) begin
      count   <= '0;
      expired <= '0;
    end else begin
      count   <= table_count;
      expired <= table_expired;
    end
  end

  assign pending_all = count - expired;

  // slots
  logic [1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  end

  // header stage, with a copy of the header for each group of 16 entries
  logic        take;
  logic [10:0] take_id;
  logic        header_valid;
  logic [1:0]  header_link;
  logic [10:0] header_copy [GROUPS];
  logic        gclk_header;

  always_comb begin
    take    = 1'b0;
    take_id = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (slot == 2'(link)) begin
        take    = request_valid[link];
        take_id = request_id[11*link +: 11];
      end
    end
  end

  clu_icg u_icg_header (.clk(clk), .enable(take), .test_enable(scan_en), .gclk(gclk_header));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_link  <= '0;
    end else begin
      header_valid <= take;
      header_link  <= slot;
    end
  end

  always_ff @(posedge gclk_header or negedge rst_n) begin
    if (!rst_n) begin
      header_copy <= '{default: '0};
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        header_copy[group] <= take_id;
      end
    end
  end

  // Search start of the header's link, and the bases' test of lying between the pointer and the count
  logic [7:0] base [LINKS];
  logic       base_in_range [LINKS];
  logic [7:0] start;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      base_in_range[link] = 8'(base[link] - expired) <= pending_all;
    end
  end

  always_comb begin
    start = expired;
    for (int link = 0; link < LINKS; link++) begin
      if (header_link == 2'(link) && base_in_range[link]) begin
        start = base[link];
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

  // hit stage
  logic        hit_valid;
  logic [1:0]  hit_link;
  logic [63:0] hit1;
  logic [7:0]  start1;
  logic [6:0]  end1;
  logic        gclk_hit;

  clu_icg u_icg_hit (.clk(clk), .enable(header_valid), .test_enable(scan_en), .gclk(gclk_hit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= header_valid;
    end
  end

  always_ff @(posedge gclk_hit or negedge rst_n) begin
    if (!rst_n) begin
      hit_link <= '0;
      hit1     <= '0;
      start1   <= '0;
      end1     <= '0;
    end else begin
      hit_link <= header_link;
      hit1     <= hit;
      start1   <= start;
      end1     <= count[6:0];
    end
  end

  // First hit from the start, within the pending events. The pending entries run from the start up to the count,
  // wrapping at 64. The count is never more than 64 ahead of the start, so all 64 are pending exactly when the two
  // differ in bit 6 alone. The first hit at or after the start wins, else the first from entry 0. Each is found by a
  // tree of pairs, lower half first.
  logic        full;
  logic [63:0] from_start;
  logic [63:0] before_end;
  logic [63:0] pending_mask;
  logic [63:0] candidate;
  logic [63:0] candidate_late;
  logic        found_late;
  logic [5:0]  index_late;
  logic        found_any;
  logic [5:0]  index_any;
  logic        found;
  logic [5:0]  index;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      from_start[i] = 6'(i) >= start1[5:0];
      before_end[i] = 6'(i) < end1[5:0];
    end
  end

  assign full = (start1[6:0] ^ end1) == 7'b1000000;

  always_comb begin
    if (full) begin
      pending_mask = '1;
    end else if (start1[5:0] <= end1[5:0]) begin
      pending_mask = from_start & before_end;
    end else begin
      pending_mask = from_start | before_end;
    end
  end

  assign candidate      = hit1 & pending_mask;
  assign candidate_late = candidate & from_start;

  function automatic logic [6:0] first_set(input logic [63:0] bits);
    logic       node_valid [7][64];
    logic [5:0] node_index [7][64];
    for (int i = 0; i < 64; i++) begin
      node_valid[0][i] = bits[i];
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
    return {node_valid[6][0], node_index[6][0]};
  endfunction

  assign {found_late, index_late} = first_set(candidate_late);
  assign {found_any, index_any}   = first_set(candidate);

  assign found = found_any;
  assign index = found_late ? index_late : index_any;

  // result to the link
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      result_load[link] = hit_valid & (hit_link == 2'(link));
    end
  end

  assign result_found = found;
  assign result_index = index;

  // base stage
  logic       base_valid;
  logic [1:0] base_link;
  logic       base_found;
  logic [5:0] base_index;
  logic [7:0] base_start;
  logic [7:0] base_next;
  logic       gclk_base;

  clu_icg u_icg_base (.clk(clk), .enable(hit_valid), .test_enable(scan_en), .gclk(gclk_base));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= hit_valid;
    end
  end

  always_ff @(posedge gclk_base or negedge rst_n) begin
    if (!rst_n) begin
      base_link     <= '0;
      base_found    <= 1'b0;
      base_index    <= '0;
      base_start    <= '0;
    end else begin
      base_link     <= hit_link;
      base_found    <= found;
      base_index    <= index;
      base_start    <= start1;
    end
  end

  // A match moves the base past the matched event, because its fragment is closed before the link's next header is
  // acted on. A search without a match leaves the base at its start.
  assign base_next = base_found ? base_start + 8'(6'(base_index - base_start[5:0])) + 8'd1 : base_start;

  // A masked link closes every event up to its copy of the trigger count, so its base follows the count from the
  // table, one flop behind as the link's copy is. Once unmasked, a header for an event that the mask closed then
  // finds no pending event.
  logic [2:0] masked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      masked <= '0;
    end else begin
      masked <= link_mask;
    end
  end

  // Bases. Every base follows the pointer in every cycle, so that the base of a link that stays silent for many
  // triggers can't wrap back into the pending range.
  for (genvar link = 0; link < LINKS; link++) begin : g_base
    logic gclk_base;

    clu_icg u_icg_base (
      .clk         (clk),
      .enable      (masked[link] | (base_valid && base_link == 2'(link)) | !base_in_range[link]),
      .test_enable (scan_en),
      .gclk        (gclk_base)
    );

    always_ff @(posedge gclk_base or negedge rst_n) begin
      if (!rst_n) begin
        base[link] <= '0;
      end else if (masked[link]) begin
        base[link] <= table_count;
      end else if (base_valid && base_link == 2'(link)) begin
        base[link] <= base_next;
      end else begin
        base[link] <= expired;
      end
    end
  end

endmodule
