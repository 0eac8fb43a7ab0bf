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

  always_ff @(posedge clk or negedge rst_n) begin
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
  logic [6:0] pending;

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

  assign pending = 7'(count - start);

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
  logic [6:0]  pending1;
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
      pending1 <= '0;
    end else begin
      hit_link <= header_link;
      hit1     <= hit;
      start1   <= start;
      pending1 <= pending;
    end
  end

  // First hit from the start, within the pending events, found by a tree of pairs, lower half first
  logic [63:0] hit_rotated;
  logic [63:0] candidate;
  logic        node_valid [7][64];
  logic [5:0]  node_index [7][64];
  logic        found;
  logic [5:0]  distance;

  assign hit_rotated = 64'({hit1, hit1} >> start1[5:0]);

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      candidate[d] = hit_rotated[d] & (7'(d) < pending1);
    end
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

  // result to the link
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      result_load[link] = hit_valid & (hit_link == 2'(link));
    end
  end

  assign result_found = found;
  assign result_index = start1[5:0] + distance;

  // base stage
  logic       base_valid;
  logic [1:0] base_link;
  logic       base_found;
  logic [5:0] base_distance;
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
      base_distance <= '0;
      base_start    <= '0;
    end else begin
      base_link     <= hit_link;
      base_found    <= found;
      base_distance <= distance;
      base_start    <= start1;
    end
  end

  // A match moves the base past the matched event, because its fragment is closed before the link's next header is
  // acted on. A search without a match leaves the base at its start.
  assign base_next = base_found ? base_start + 8'(base_distance) + 8'd1 : base_start;

  // Bases. Every base follows the pointer in every cycle, so that the base of a link that stays silent for many
  // triggers can't wrap back into the pending range.
  for (genvar link = 0; link < LINKS; link++) begin : g_base
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base[link] <= '0;
      end else if (base_valid && base_link == 2'(link)) begin
        base[link] <= base_next;
      end else if (!base_in_range[link]) begin
        base[link] <= expired;
      end
    end
  end

endmodule
