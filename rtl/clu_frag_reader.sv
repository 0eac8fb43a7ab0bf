// Fragment reader. For each evt_go we walk the six links in order, take each fragment's length and pass every
// non-empty fragment through a two-entry ready queue to one of two lanes, which read one buffer word a cycle while
// they have credits and start their next fragment without a gap. The next event's reads start only after the
// current event's last read, which carries frag_last down the pipeline (an event without reads gets a marker alone).
// The links lie up to 5 mm west of us, so lengths and read data come east through register stages and every
// decision is taken at one end: a mover beside each link pops its lengths into a small queue here under credits.
module clu_frag_reader
  import clu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            evt_go,
  input  logic [7:0]      evt_seq,
  input  logic [5:0]      len_valid,
  input  logic [6*8-1:0]  len_data,
  output logic [5:0]      len_pop,
  output logic [5:0]      buf_rd_en,
  output logic [6*8-1:0]  buf_rd_addr,
  input  logic [6*16-1:0] buf_rd_data,
  output logic [6*9-1:0]  buf_release,
  output logic [6*8-1:0]  buf_released,
  output logic [1:0]      frag_valid,
  output logic [37:0]     frag_data,
  output logic            frag_last,
  input  logic [1:0]      frag_credit
);

  localparam int LINKS = 6;
  localparam int LANES = 2;

  // port inputs
  logic             go;
  logic [7:0]       go_seq;
  logic [LANES-1:0] credit_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go          <= 1'b0;
      go_seq      <= '0;
      credit_back <= '0;
    end else begin
      go          <= evt_go;
      go_seq      <= evt_seq;
      credit_back <= frag_credit;
    end
  end

  // Lengths. The mover takes a length whenever it holds a credit, at most every other cycle because the link's
  // head changes a cycle after the pop, and the length is in this end's queue four cycles after the take. The
  // walker's take is a credit at the mover two cycles later. The link's length register and four queue entries
  // hold five events, one more than the builder's evt_go lookahead, so a link stopped by a full queue has still
  // reported every event that the walker can be sent.
  localparam int QUEUE = 4;

  logic             length_valid [LINKS];
  logic [7:0]       length       [LINKS];
  logic [LINKS-1:0] length_taken;

  for (genvar link = 0; link < LINKS; link++) begin : g_length
    logic       take;
    logic [2:0] credits;
    logic       sent;
    logic [7:0] sent_length;
    logic [1:0] line_valid;
    logic [7:0] line_length [2];
    logic       freed;
    logic       freed_line;
    logic       queue_valid  [QUEUE];
    logic [7:0] queue_length [QUEUE];
    logic       shift;

    // mover, beside the link
    assign take = len_valid[link] && !len_pop[link] && (credits != 3'd0);

    logic gclk_credits;

    // This gate and the lanes' credit gates also open during reset, because the credits reset to a value other
    // than 0 (see the trigger input).
    clu_icg u_icg_credits (.clk(clk), .enable(take | freed_line | !rst_n), .test_enable(scan_en),
                           .gclk(gclk_credits));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        len_pop[link] <= 1'b0;
        sent          <= 1'b0;
      end else begin
        len_pop[link] <= take;
        sent          <= take;
      end
    end

    always_ff @(posedge gclk_credits or negedge rst_n) begin
      if (!rst_n) begin
        credits <= 3'(QUEUE);
      end else begin
        credits <= credits - 3'(take) + 3'(freed_line);
      end
    end

    // east through two stages, credits west through one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid <= '0;
        freed      <= 1'b0;
        freed_line <= 1'b0;
      end else begin
        line_valid <= {line_valid[0], sent};
        freed      <= length_taken[link];
        freed_line <= freed;
      end
    end

    // The length stages are clocked only while a length passes them, and each is read only with its valid bit.
    logic gclk_sent;
    logic gclk_line;

    clu_icg u_icg_sent (.clk(clk), .enable(take), .test_enable(scan_en), .gclk(gclk_sent));
    clu_icg u_icg_line (.clk(clk), .enable(sent | line_valid[0]), .test_enable(scan_en), .gclk(gclk_line));

    always_ff @(posedge gclk_sent) begin
      sent_length <= len_data[8*link +: 8];
    end

    always_ff @(posedge gclk_line) begin
      line_length[0] <= sent_length;
      line_length[1] <= line_length[0];
    end

    // queue, head in entry 0: shift out the taken head, then append behind the last valid entry
    assign shift = length_taken[link];

    logic gclk_queue;

    clu_icg u_icg_queue (.clk(clk), .enable(shift | line_valid[1]), .test_enable(scan_en), .gclk(gclk_queue));

    always_ff @(posedge gclk_queue or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid  <= '{default: 1'b0};
        queue_length <= '{default: '0};
      end else begin
        logic       kept_valid  [QUEUE];
        logic [7:0] kept_length [QUEUE];
        logic       placed;

        for (int entry = 0; entry < QUEUE; entry++) begin
          if (shift) begin
            kept_valid[entry]  = (entry < QUEUE - 1) ? queue_valid[(entry + 1) % QUEUE] : 1'b0;
            kept_length[entry] = (entry < QUEUE - 1) ? queue_length[(entry + 1) % QUEUE] : queue_length[entry];
          end else begin
            kept_valid[entry]  = queue_valid[entry];
            kept_length[entry] = queue_length[entry];
          end
        end
        placed = 1'b0;
        for (int entry = 0; entry < QUEUE; entry++) begin
          if (line_valid[1] && !placed && !kept_valid[entry]) begin
            kept_valid[entry]  = 1'b1;
            kept_length[entry] = line_length[1];
            placed             = 1'b1;
          end
        end
        queue_valid  <= kept_valid;
        queue_length <= kept_length;
      end
    end

    assign length_valid[link] = queue_valid[0];
    assign length[link]       = queue_length[0];
  end

  // command queue: the commands carry nothing but their order, so a count serves
  logic [3:0] queued;
  logic       walk_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + {3'd0, go} - {3'd0, walk_start};
    end
  end

`ifndef SYNTHESIS
  logic [7:0] expected_seq;
  logic       armed;
  logic [1:0] reset_edges;

  // The checks start at the first real reset, because a random power-up state may issue any command before it.
  // A random start of the reset synchronizer holds rst_n low for at most two edges, and a real reset for four.
  // Scan shift fills the builder's registers at random, so the checks stop at scan_en until the core reset that
  // must follow scan.
  initial armed = 1'b0;
  initial reset_edges = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_seq <= '0;
      if (reset_edges == 2'd3) begin
        armed <= 1'b1;
      end
    end else if (scan_en) begin
      armed <= 1'b0;
    end else if (go && armed) begin
      expected_seq <= expected_seq + 8'd1;
      assert (go_seq == expected_seq)
        else $error("evt_go for event %0d, expected %0d", go_seq, expected_seq);
      assert (queued < 4'd8)
        else $error("evt_go queue overflow");
    end
  end

`endif

  // event bookkeeping
  // open_events counts events started by the walker and not yet closed by their last marker, at most two:
  // the event being issued and the one being walked ahead of it.
  logic [1:0] open_events;
  logic       walk_busy;
  logic [2:0] walk_link;
  logic       walk_parity;
  logic       issue_parity;
  logic       issue_walked;
  logic       close_event;

  assign walk_start   = !walk_busy && (queued != 4'd0) && (open_events != 2'd2);
  assign issue_walked = (open_events == 2'd2) || (open_events == 2'd1 && !walk_busy);

  // ready queue of walked fragments, entry 0 the oldest
  logic       ready_valid  [2];
  logic [2:0] ready_link   [2];
  logic [7:0] ready_base   [2];
  logic [7:0] ready_length [2];
  logic [8:0] ready_end    [2];
  logic       ready_parity [2];
  logic       ready_current;
  logic       ready_allowed [2];

  // The walker runs at most one event ahead, so when the oldest entry belongs to the next event, so does the other.
  assign ready_current = ready_valid[0] && (ready_parity[0] == issue_parity);

  // lanes
  logic       lane_active    [LANES];
  logic [2:0] lane_link      [LANES];
  logic [7:0] lane_addr      [LANES];
  logic [7:0] lane_remaining [LANES];
  logic [8:0] lane_end       [LANES];
  logic [4:0] lane_credits   [LANES];
  logic       lane_issue     [LANES];
  logic       lane_final     [LANES];
  logic       lane_free      [LANES];
  logic       lane_load      [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_issue[lane] = lane_active[lane] && (lane_credits[lane] != 5'd0);
      lane_final[lane] = lane_issue[lane] && (lane_remaining[lane] == 8'd1);
      lane_free[lane]  = !lane_active[lane] || lane_final[lane];
    end
  end

  // The current event closes when everything of it has been walked, nothing of it waits in the ready queue,
  // and no lane has a read of it left after this cycle.
  assign close_event = (open_events != 2'd0) && issue_walked && !ready_current
                    && lane_free[0] && lane_free[1];

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      ready_allowed[entry] = ready_valid[entry] && ((ready_parity[entry] == issue_parity) || close_event);
    end
  end

  // lane 0 takes the oldest entry, lane 1 the oldest one left
  logic       lane1_entry;
  logic [1:0] ready_taken;

  assign lane_load[0] = lane_free[0] && ready_allowed[0];
  assign lane1_entry  = lane_load[0];
  assign lane_load[1] = lane_free[1] && (lane_load[0] ? ready_allowed[1] : ready_allowed[0]);
  assign ready_taken  = {1'b0, lane_load[0]} + {1'b0, lane_load[1]};

  // walker
  logic       link_has_length;
  logic [7:0] link_length;
  logic       link_busy;
  logic       ready_room;
  logic       walk_take;
  logic       walk_empty;
  logic [8:0] read_pointer [LINKS];
  logic [8:0] walk_pointer;

  always_comb begin
    link_has_length = 1'b0;
    link_length     = '0;
    walk_pointer    = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (walk_link == 3'(link)) begin
        link_has_length = length_valid[link];
        link_length     = length[link];
        walk_pointer    = read_pointer[link];
      end
    end
  end
  assign ready_room      = !ready_valid[1];

  // An empty fragment releases its trailer at once, which must not pass words of the same link that are still
  // waiting to be read, so it waits while a lane or the ready queue holds that link.
  assign link_busy = (lane_active[0] && lane_link[0] == walk_link)
                  || (lane_active[1] && lane_link[1] == walk_link)
                  || (ready_valid[0] && ready_link[0] == walk_link)
                  || (ready_valid[1] && ready_link[1] == walk_link);

  assign walk_empty = walk_busy && link_has_length && (link_length == 8'd0) && !link_busy;
  assign walk_take  = walk_busy && link_has_length && (link_length != 8'd0) && ready_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy    <= 1'b0;
      walk_link    <= '0;
      walk_parity  <= 1'b1;
      issue_parity <= 1'b0;
      open_events  <= '0;
    end else begin
      if (walk_start) begin
        walk_busy   <= 1'b1;
        walk_link   <= '0;
        walk_parity <= ~walk_parity;
      end else if (walk_empty || walk_take) begin
        walk_busy <= walk_link != 3'd5;
        walk_link <= walk_link + 3'd1;
      end
      if (close_event) begin
        issue_parity <= ~issue_parity;
      end
      open_events <= open_events + {1'b0, walk_start} - {1'b0, close_event};
    end
  end

`ifndef SYNTHESIS
  // A reported event's lengths are on their way here before its evt_go, so the walker must find every length it
  // asks for, and a wait would cost the stream its rate.
  always_ff @(posedge clk) begin
    if (rst_n && armed && walk_busy && !link_has_length) begin
      $error("walker waits for the length of link %0d inside an event", walk_link);
    end
  end
`endif

  // ready queue: shift out what the lanes took, then append what the walker took
  logic [7:0] walk_base;
  logic [8:0] walk_end;

  // A fragment with clusters starts with its length word, which the lanes skip, and ends in its trailer.
  assign walk_base  = walk_pointer[7:0] + 8'd1;
  assign walk_end   = walk_pointer + {1'b0, link_length} + 9'd2;

  logic gclk_ready;

  clu_icg u_icg_ready (.clk(clk), .enable(lane_load[0] | lane_load[1] | walk_take), .test_enable(scan_en),
                       .gclk(gclk_ready));

  always_ff @(posedge gclk_ready or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 2; entry++) begin
        ready_valid[entry]  <= 1'b0;
        ready_link[entry]   <= '0;
        ready_base[entry]   <= '0;
        ready_length[entry] <= '0;
        ready_end[entry]    <= '0;
        ready_parity[entry] <= 1'b0;
      end
    end else begin
      logic       left_valid  [2];
      logic [2:0] left_link   [2];
      logic [7:0] left_base   [2];
      logic [7:0] left_length [2];
      logic [8:0] left_end    [2];
      logic       left_parity [2];

      for (int entry = 0; entry < 2; entry++) begin
        left_valid[entry]  = 1'b0;
        left_link[entry]   = ready_link[entry];
        left_base[entry]   = ready_base[entry];
        left_length[entry] = ready_length[entry];
        left_end[entry]    = ready_end[entry];
        left_parity[entry] = ready_parity[entry];
      end
      if (ready_taken == 2'd0) begin
        left_valid[0] = ready_valid[0];
        left_valid[1] = ready_valid[1];
      end else if (ready_taken == 2'd1) begin
        left_valid[0]  = ready_valid[1];
        left_link[0]   = ready_link[1];
        left_base[0]   = ready_base[1];
        left_length[0] = ready_length[1];
        left_end[0]    = ready_end[1];
        left_parity[0] = ready_parity[1];
      end

      for (int entry = 0; entry < 2; entry++) begin
        ready_valid[entry]  <= left_valid[entry];
        ready_link[entry]   <= left_link[entry];
        ready_base[entry]   <= left_base[entry];
        ready_length[entry] <= left_length[entry];
        ready_end[entry]    <= left_end[entry];
        ready_parity[entry] <= left_parity[entry];
      end
      if (walk_take) begin
        if (!left_valid[0]) begin
          ready_valid[0]  <= 1'b1;
          ready_link[0]   <= walk_link;
          ready_base[0]   <= walk_base;
          ready_length[0] <= link_length;
          ready_end[0]    <= walk_end;
          ready_parity[0] <= walk_parity;
        end else begin
          ready_valid[1]  <= 1'b1;
          ready_link[1]   <= walk_link;
          ready_base[1]   <= walk_base;
          ready_length[1] <= link_length;
          ready_end[1]    <= walk_end;
          ready_parity[1] <= walk_parity;
        end
      end
    end
  end

  // length takes and read pointers
  for (genvar link = 0; link < LINKS; link++) begin : g_pointer
    logic       step;
    logic [8:0] pointer;

    assign step = (walk_empty || walk_take) && (walk_link == 3'(link));
    assign length_taken[link] = step;

    logic gclk_pointer;

    clu_icg u_icg_pointer (.clk(clk), .enable(step), .test_enable(scan_en), .gclk(gclk_pointer));

    always_ff @(posedge gclk_pointer or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + {1'b0, length[link]} + ((length[link] == 8'd0) ? 9'd1 : 9'd2);
      end
    end

    assign read_pointer[link] = pointer;
  end

  // lane state and credits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic source;

    assign source = (lane == 1) && lane1_entry;

    logic gclk_state;
    logic gclk_credits;

    clu_icg u_icg_state (.clk(clk), .enable(lane_load[lane] | lane_issue[lane]), .test_enable(scan_en),
                         .gclk(gclk_state));
    clu_icg u_icg_credits (.clk(clk), .enable(lane_issue[lane] | credit_back[lane] | !rst_n), .test_enable(scan_en),
                           .gclk(gclk_credits));

    always_ff @(posedge gclk_credits or negedge rst_n) begin
      if (!rst_n) begin
        lane_credits[lane] <= 5'(LANE_CREDITS);
      end else begin
        lane_credits[lane] <= lane_credits[lane] - {4'd0, lane_issue[lane]} + {4'd0, credit_back[lane]};
      end
    end

    always_ff @(posedge gclk_state or negedge rst_n) begin
      if (!rst_n) begin
        lane_active[lane]    <= 1'b0;
        lane_link[lane]      <= '0;
        lane_addr[lane]      <= '0;
        lane_remaining[lane] <= '0;
        lane_end[lane]       <= '0;
      end else begin
        if (lane_load[lane]) begin
          lane_active[lane]    <= 1'b1;
          lane_link[lane]      <= ready_link[source];
          lane_addr[lane]      <= ready_base[source];
          lane_remaining[lane] <= ready_length[source];
          lane_end[lane]       <= ready_end[source];
        end else if (lane_issue[lane]) begin
          lane_active[lane]    <= !lane_final[lane];
          lane_addr[lane]      <= lane_addr[lane] + 8'd1;
          lane_remaining[lane] <= lane_remaining[lane] - 8'd1;
        end
      end
    end
  end

  // Buffer reads and releases. Requests and releases are registered here and once more on their way west, so
  // neither cycle has logic and a long wire together. The second stage of a request is in the link, where the
  // head cursor fills its empty cycles. The release must not overtake the fragment's last read, so both take the
  // same stages. The count of released events goes with the pointer, so the writer knows how many of its closed
  // fragments are still in the buffer.
  for (genvar link = 0; link < LINKS; link++) begin : g_read
    logic       read_lane0;
    logic       read_lane1;
    logic       release_lane0;
    logic       release_lane1;
    logic       release_empty;
    logic [8:0] release_pointer;
    logic [8:0] release_line;
    logic [7:0] released;
    logic [7:0] released_line;
    logic       request;
    logic [7:0] request_addr;
    logic       release_any;
    logic       release_moved;
    logic       gclk_release;
    logic       gclk_release_line;
    logic       gclk_request;

    assign read_lane0    = lane_issue[0] && lane_link[0] == 3'(link);
    assign read_lane1    = lane_issue[1] && lane_link[1] == 3'(link);
    assign release_lane0 = lane_final[0] && lane_link[0] == 3'(link);
    assign release_lane1 = lane_final[1] && lane_link[1] == 3'(link);
    assign release_empty = walk_empty && walk_link == 3'(link);
    assign release_any   = release_lane0 || release_lane1 || release_empty;

    // The release registers are clocked with a release, and their line stage in the cycle after one (release_moved).
    // The read address is used by the buffer only with its request.
    clu_icg u_icg_release (.clk(clk), .enable(release_any), .test_enable(scan_en), .gclk(gclk_release));
    clu_icg u_icg_release_line (.clk(clk), .enable(release_moved), .test_enable(scan_en), .gclk(gclk_release_line));
    clu_icg u_icg_request (.clk(clk), .enable(read_lane0 || read_lane1), .test_enable(scan_en), .gclk(gclk_request));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request       <= 1'b0;
        release_moved <= 1'b0;
      end else begin
        request       <= read_lane0 || read_lane1;
        release_moved <= release_any;
      end
    end

    always_ff @(posedge gclk_release or negedge rst_n) begin
      if (!rst_n) begin
        release_pointer <= '0;
        released        <= '0;
      end else begin
        released <= released + 8'd1;
        if (release_lane0) begin
          release_pointer <= lane_end[0];
        end else if (release_lane1) begin
          release_pointer <= lane_end[1];
        end else begin
          release_pointer <= read_pointer[link] + 9'd1;
        end
      end
    end

    always_ff @(posedge gclk_release_line or negedge rst_n) begin
      if (!rst_n) begin
        release_line  <= '0;
        released_line <= '0;
      end else begin
        release_line  <= release_pointer;
        released_line <= released;
      end
    end

    always_ff @(posedge gclk_request) begin
      request_addr <= read_lane1 ? lane_addr[1] : lane_addr[0];
    end

    assign buf_rd_en[link]          = request;
    assign buf_rd_addr[8*link +: 8] = request_addr;
    assign buf_release[9*link +: 9]  = release_line;
    assign buf_released[8*link +: 8] = released_line;
  end

  // Read data come east through two line stages with no logic. A read issued in cycle c is requested at the
  // buffer in c+2, leaves its output register in c+4 and is on the second line in c+6, which is the last stage of
  // this pipeline.
  localparam int STAGES = 6;

  logic       stage_valid [LANES][1:STAGES];
  logic [2:0] stage_link  [LANES][1:STAGES];
  logic       stage_last  [1:STAGES];

  // Each lane's stages are clocked while the lane issues or any stage holds a read, so an empty pipeline shifts
  // nothing.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    logic busy;
    logic gclk_stage;

    always_comb begin
      busy = lane_issue[lane];
      for (int stage = 1; stage <= STAGES; stage++) begin
        busy = busy | stage_valid[lane][stage];
      end
    end

    clu_icg u_icg_stage (.clk(clk), .enable(busy), .test_enable(scan_en), .gclk(gclk_stage));

    always_ff @(posedge gclk_stage or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 1; stage <= STAGES; stage++) begin
          stage_valid[lane][stage] <= 1'b0;
          stage_link[lane][stage]  <= '0;
        end
      end else begin
        stage_valid[lane][1] <= lane_issue[lane];
        stage_link[lane][1]  <= lane_link[lane];
        for (int stage = 2; stage <= STAGES; stage++) begin
          stage_valid[lane][stage] <= stage_valid[lane][stage-1];
          stage_link[lane][stage]  <= stage_link[lane][stage-1];
        end
      end
    end
  end

  logic last_busy;
  logic gclk_last;

  always_comb begin
    last_busy = close_event;
    for (int stage = 1; stage <= STAGES; stage++) begin
      last_busy = last_busy | stage_last[stage];
    end
  end

  clu_icg u_icg_last (.clk(clk), .enable(last_busy), .test_enable(scan_en), .gclk(gclk_last));

  always_ff @(posedge gclk_last or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_last[stage] <= 1'b0;
      end
    end else begin
      stage_last[1] <= close_event;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_last[stage] <= stage_last[stage-1];
      end
    end
  end

  // The lines are clocked while a lane read of their link passes them, 4 and 5 cycles after its issue, so each
  // stage loads in the cycle in which its read's word arrives. A word of a cursor fetch, which no lane reads, may then
  // be missed or copied.
  logic [15:0] link_word [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : g_line
    logic [15:0] line [2];
    logic        passing;
    logic        gclk_line;

    always_comb begin
      passing = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int stage = 4; stage <= 5; stage++) begin
          passing = passing | (stage_valid[lane][stage] && stage_link[lane][stage] == 3'(link));
        end
      end
    end

    clu_icg u_icg_line (.clk(clk), .enable(passing), .test_enable(scan_en), .gclk(gclk_line));

    always_ff @(posedge gclk_line) begin
      line[0] <= buf_rd_data[16*link +: 16];
      line[1] <= line[0];
    end

    assign link_word[link] = line[1];
  end

  // lane port registers, clocked with a word, which the top reads only with its valid bit
  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    logic [15:0] selected;
    logic [18:0] lane_word;
    logic        gclk_word;

    always_comb begin
      selected = '0;
      for (int link = 0; link < LINKS; link++) begin
        if (stage_link[lane][STAGES] == 3'(link)) begin
          selected = link_word[link];
        end
      end
    end

    clu_icg u_icg_word (.clk(clk), .enable(stage_valid[lane][STAGES]), .test_enable(scan_en), .gclk(gclk_word));

    always_ff @(posedge gclk_word or negedge rst_n) begin
      if (!rst_n) begin
        lane_word <= '0;
      end else begin
        lane_word <= {stage_link[lane][STAGES], selected};
      end
    end

    assign frag_data[19*lane +: 19] = lane_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_valid <= '0;
      frag_last  <= 1'b0;
    end else begin
      frag_valid <= {stage_valid[1][STAGES], stage_valid[0][STAGES]};
      frag_last  <= stage_last[STAGES];
    end
  end

endmodule
