// Replay of the reference model's cases from tests/cases

  localparam int CASE_WORDS = 8192;
  localparam logic [3:0] OP_CYCLE = 4'h1;
  localparam logic [3:0] OP_GAP = 4'h2;
  localparam logic [3:0] OP_WRITE = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;
  localparam logic [3:0] OP_DRAIN = 4'h5;
  localparam logic [3:0] OP_HEADER = 4'h6;
  localparam logic [3:0] OP_CLUSTER = 4'h7;
  localparam logic [3:0] OP_TRAILER = 4'h8;
  localparam logic [3:0] OP_END = 4'hF;

  logic [255:0] case_memory [CASE_WORDS];
  bit case_active;
  int unsigned case_base;
  int unsigned case_done;
  logic [31:0] case_header [$];
  logic [31:0] case_trailer [$];
  int unsigned case_event [QUEUE_ROWS][$];
  logic [31:0] case_slot [QUEUE_ROWS][$];

  // The bench's own prediction must agree with the model's, cluster by cluster.
  function automatic void case_cluster(input int l, input int unsigned n, input logic [31:0] slot);
    if (!case_active || n < case_base)
      return;
    if (case_event[l].size() == 0 || case_event[l][0] != n - case_base || case_slot[l][0] != slot) begin
      fail($sformatf("model and bench differ: link %0d event %0d cluster %08h", l, n - case_base, slot));
      return;
    end
    void'(case_event[l].pop_front());
    void'(case_slot[l].pop_front());
  endfunction

  function automatic void case_event_done(input int unsigned n);
    int unsigned e;
    logic [31:0] header;
    if (!case_active || n < case_base)
      return;
    e = n - case_base;
    if (e >= case_header.size()) begin
      fail($sformatf("model and bench differ: event %0d is not in the case", e));
      return;
    end
    header = {SLOT_HEADER, 8'(n - event_base), event_l0id[n], event_bcid[n], 11'd0};
    if (header != case_header[e])
      fail($sformatf("model and bench differ: event %0d header %08h, model %08h", e, header, case_header[e]));
    if ({SLOT_TRAILER, 6'd0, event_flags[n]} != case_trailer[e])
      fail($sformatf("model and bench differ: event %0d flags %06h, model %08h", e, event_flags[n], case_trailer[e]));
    for (int l = 0; l < LINKS; l++)
      if (case_event[l].size() > 0 && case_event[l][0] == e)
        fail($sformatf("model and bench differ: link %0d event %0d lacks cluster %08h", l, e, case_slot[l][0]));
    case_done++;
  endfunction

  function automatic void push_cycle(input logic [251:0] bits);
    if (bits[251])
      void'(Stimulus::trigger(bits[250:244], bits[243:240]));
    else
      Stimulus::trigger_gap(1);
    for (int l = 0; l < LINKS; l++)
      Stimulus::put(l, {bits[216 + l], bits[192 + l], bits[8*l +: 8]});
  endfunction

  function automatic void push_gap(input logic [23:0] idle_mask, input int count);
    Stimulus::trigger_gap(count);
    for (int l = 0; l < LINKS; l++)
      repeat (count)
        Stimulus::put(l, idle_mask[l] ? ITEM_IDLE : ITEM_NONE);
  endfunction

  class Replay;

    // a function, because the simulator mishandles queue pushes inside tasks
    static function automatic void load(input string name);
      string path = {source_root(), "tests/cases/", name, ".mem"};
      bit ended = 1'b0;
      logic [3:0] op;
      logic [31:0] slot;
      int link;
      foreach (case_memory[i])
        case_memory[i] = '0;
      $readmemh(path, case_memory);
      case_header.delete();
      case_trailer.delete();
      for (int l = 0; l < LINKS; l++) begin
        case_event[l].delete();
        case_slot[l].delete();
      end
      for (int i = 0; i < CASE_WORDS && !ended; i++) begin
        op = case_memory[i][255:252];
        slot = case_memory[i][31:0];
        case (op)
          OP_HEADER: case_header.push_back(slot);
          OP_CLUSTER: begin
            link = int'(slot[29:25]);
            case_event[link].push_back(case_header.size() - 1);
            case_slot[link].push_back(slot);
          end
          OP_TRAILER: case_trailer.push_back(slot);
          OP_END: ended = 1'b1;
          default: ;
        endcase
      end
      if (!ended || case_header.size() == 0)
        fail($sformatf("case %s is missing or has no end", path));
      $display("case %s: %0d events", name, case_header.size());
    endfunction

    // Plays a loaded case from a fresh core reset. The checker compares the uplink
    // with the bench's prediction, and the prediction with the model's events.
    static task automatic play();
      logic [255:0] word;
      logic [31:0] data;
      Wait::sent();
      case_base = event_count;
      case_done = 0;
      case_active = 1'b1;
      for (int i = 0; i < CASE_WORDS; i++) begin
        word = case_memory[i];
        if (word[255:252] == OP_END)
          break;
        case (word[255:252])
          OP_CYCLE: begin
            while (trig_queue.size() > 64)
              @(posedge clk);
            push_cycle(word[251:0]);
          end
          OP_GAP: begin
            while (trig_queue.size() > 64)
              @(posedge clk);
            push_gap(word[55:32], int'(word[31:0]));
          end
          OP_WRITE: begin
            Wait::sent();
            Apb::write(word[43:32], word[31:0]);
          end
          OP_READ: begin
            Wait::sent();
            Apb::read(word[43:32], data);
            if (data !== word[31:0])
              fail($sformatf("case read of %03h gives %08h, model %08h", word[43:32], data, word[31:0]));
            if (word[43:32] >= 12'hA00 && word[43:32] < 12'hB80)
              if ({16'd0, counters[(word[43:32] - 'hA00) / 'h10][word[35:34]]} != word[31:0])
                fail($sformatf("model and bench differ: counter %03h", word[43:32]));
          end
          OP_DRAIN: Wait::drain();
          default: ;
        endcase
      end
      Wait::drain();
      case_active = 1'b0;
      if (case_done != case_header.size())
        fail($sformatf("case: %0d of %0d model events were predicted", case_done, case_header.size()));
      for (int l = 0; l < LINKS; l++)
        if (case_event[l].size() > 0)
          fail($sformatf("case: link %0d has %0d model clusters left", l, case_event[l].size()));
    endtask

  endclass
