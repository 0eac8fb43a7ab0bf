// Occupancy probe for the length-path design: buffer words in use on each link, and the same count with one length
// word for every fragment with clusters, bound into the fragment writer of the present RTL.
module occupancy_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [8:0] write_pointer,
  input logic [8:0] release_pointer,
  input logic       write_cluster,
  input logic [7:0] fragment_length
);
  int max_used = 0;
  int max_with_heads = 0;
  int heads_at_max = 0;
  int over = 0;
  logic [8:0] heads [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      heads.delete();
    end else begin
      logic [8:0] used;
      used = write_pointer - release_pointer;
      while (heads.size() > 0 && 9'(write_pointer - heads[0]) > used)
        void'(heads.pop_front());
      if (write_cluster && int'(used) + heads.size() >= 192)
        over++;
      if (write_cluster && fragment_length == 8'd0)
        heads.push_back(write_pointer);
      if (int'(used) > max_used)
        max_used = int'(used);
      if (int'(used) + heads.size() > max_with_heads) begin
        max_with_heads = int'(used) + heads.size();
        heads_at_max = heads.size();
      end
    end
  end

  final $display("OCCUPANCY %m used %0d with_heads %0d heads %0d over %0d", max_used, max_with_heads, heads_at_max, over);
endmodule

module occupancy_bind;
  bind clu_frag_writer occupancy_probe u_occupancy (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_pointer   (write_pointer),
    .release_pointer (release_pointer),
    .write_cluster   (write_cluster),
    .fragment_length (fragment_length)
  );
endmodule
