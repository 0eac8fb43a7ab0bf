// Expiry pointer for the four partitions. We stamp each new event with a unit counter that advances every 16 cycles
// and walk the pointer over the pending events whose stamp is TIMEOUT units old, at most one a cycle. The unit takes
// each trigger from the status-table init, 2 cycles before a partition writes it, and runs its unit counter 2 cycles
// ahead, so the pointer leaves here in step with the broadcast. TIMEOUT itself is held here and read back over APB.
module clu_expiry
  import clu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       init_valid,
  input  logic [5:0] init_entry,
  input  logic       timeout_write,
  input  logic [7:0] timeout_wdata,
  output logic [7:0] timeout,
  output logic [7:0] expired
);

  localparam int ENTRIES = 64;
  localparam int LEAD = 2;

  // TIMEOUT, already raised to TIMEOUT_MIN by the register block
  logic gclk_timeout;

  // The gate also opens during reset, because TIMEOUT resets to a value other than 0 (see the trigger input).
  clu_icg u_icg_timeout (.clk(clk), .enable(timeout_write | !rst_n), .test_enable(scan_en), .gclk(gclk_timeout));

  always_ff @(posedge gclk_timeout or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= 8'(TIMEOUT_RESET);
    end else begin
      timeout <= timeout_wdata;
    end
  end

  // unit counter
  logic [3:0] cycle;
  logic [7:0] unit;
  logic [7:0] unit_next;

  assign unit_next = (cycle == 4'(TIMEOUT_UNIT_CYCLES - 1)) ? unit + 1'b1 : unit;

  logic gclk_unit;

  clu_icg u_icg_unit (.clk(clk), .enable(cycle == 4'(TIMEOUT_UNIT_CYCLES - 1)), .test_enable(scan_en),
                      .gclk(gclk_unit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 4'(LEAD);
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      unit <= '0;
    end else begin
      unit <= unit_next;
    end
  end

  // stamps
  logic [7:0] stamp [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       gclk_entry;
    logic [7:0] time_stamp;

    clu_icg u_icg_entry (.clk(clk), .enable(init_valid & (init_entry == 6'(i))), .test_enable(scan_en),
                         .gclk(gclk_entry));

    always_ff @(posedge gclk_entry or negedge rst_n) begin
      if (!rst_n) begin
        time_stamp <= '0;
      end else begin
        time_stamp <= unit;
      end
    end

    assign stamp[i] = time_stamp;
  end

  // Read-ahead of the ages of the pointer's entry and the next one, against the unit of the cycle in which they are
  // tested. An entry counts only if it was pending when it was read, so a stamp that is being rewritten is never
  // taken.
  logic [7:0] pointer;
  logic [7:0] pointer_next;
  logic [6:0] behind;
  logic [7:0] age_current;
  logic [7:0] age_next;
  logic       pending_current;
  logic       pending_next;
  logic       advanced;
  logic       jumped;

  assign pointer_next = pointer + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_current     <= '0;
      age_next        <= '0;
      pending_current <= 1'b0;
      pending_next    <= 1'b0;
    end else begin
      age_current     <= unit_next - stamp[pointer[5:0]];
      age_next        <= unit_next - stamp[pointer_next[5:0]];
      pending_current <= behind != '0;
      pending_next    <= behind > 7'd1;
    end
  end

  // pointer
  logic [7:0] age;
  logic       pending_test;
  logic       expire;
  logic       jump;
  logic       advance;

  assign age          = advanced ? age_next : age_current;
  assign pending_test = advanced ? pending_next : pending_current;
  assign expire       = !jumped & pending_test & (age >= timeout);

  // A trigger that would leave the pointer more than MAX_PENDING behind the count moves it on by one, whatever its
  // stamp. Every event before that has been closed by every link, because the trigger was accepted. We count the
  // distance instead of subtracting sequence numbers, which keeps the sequence number out of the pointer's path.
  assign jump    = init_valid & (behind == 7'(MAX_PENDING));
  assign advance = jump | expire;

  // Both sums are ready before expire settles, which then only selects.
  logic [6:0] behind_more;
  logic [6:0] behind_less;

  assign behind_more = behind + 1'b1;
  assign behind_less = behind - 1'b1;

  logic gclk_pointer;

  clu_icg u_icg_pointer (.clk(clk), .enable(init_valid | advance), .test_enable(scan_en), .gclk(gclk_pointer));

  always_ff @(posedge gclk_pointer or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      behind  <= '0;
    end else begin
      if (advance) begin
        pointer <= pointer_next;
      end
      if (init_valid & !advance) begin
        behind <= behind_more;
      end else if (!init_valid & advance) begin
        behind <= behind_less;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      jumped   <= 1'b0;
    end else begin
      advanced <= expire & !jump;
      jumped   <= jump;
    end
  end

  // Output flop. A pointer moved for a trigger must never reach the links after that trigger's count, or it would be
  // 65 behind for a cycle and the links' window compare would wrap. So it takes as many flops from the init as the
  // count does: pointer, this flop and the partition's port register, against the broadcast, the table's port
  // register and the table's count. Pointer and count then change in the same cycle in every partition.
  // The pointer moved at the last edge exactly when advanced or jumped is set, so the output flop loads only then.
  logic gclk_expired;

  clu_icg u_icg_expired (.clk(clk), .enable(advanced | jumped), .test_enable(scan_en), .gclk(gclk_expired));

  always_ff @(posedge gclk_expired or negedge rst_n) begin
    if (!rst_n) begin
      expired <= '0;
    end else begin
      expired <= pointer;
    end
  end

endmodule
