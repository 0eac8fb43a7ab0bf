diff --git a/rtl/clu_apb_regs.sv b/rtl/clu_apb_regs.sv
index 2494824..f825f8e 100644
--- a/rtl/clu_apb_regs.sv
+++ b/rtl/clu_apb_regs.sv
@@ -38,6 +38,7 @@ module clu_apb_regs
 );
 
   localparam logic [6:0] LOCAL_COUNTER_BASE = 7'h60;
+  localparam logic [6:0] LOCAL_MASK_BASE = 7'h78;
 
   // signals that cross between the clocks
   logic        req;
@@ -154,6 +155,7 @@ module clu_apb_regs
   logic       is_top;
   logic       is_chip_order;
   logic       is_counter;
+  logic       is_mask;
   logic [4:0] link;
   logic [1:0] part;
   logic [2:0] local_link;
@@ -161,8 +163,9 @@ module clu_apb_regs
   assign is_top        = cmd_addr < 10'h005;
   assign is_chip_order = cmd_addr >= 10'h100 && cmd_addr < 10'h280;
   assign is_counter    = cmd_addr >= 10'h280 && cmd_addr < 10'h2E0;
+  assign is_mask       = cmd_addr >= 10'h300 && cmd_addr < 10'h360 && cmd_addr[1:0] == 2'd0;
 
-  // link number from the word address, 0x100 + 16 L + c or 0x280 + 4 L + k
+  // link number from the word address, 0x100 + 16 L + c, 0x280 + 4 L + k or 0x300 + 4 L
   assign link = is_chip_order ? cmd_addr[8:4] - 5'h10 : cmd_addr[6:2];
 
   always_comb begin
@@ -249,11 +252,16 @@ module clu_apb_regs
     end else if (state == DECODE) begin
       cmd_chip_order <= is_chip_order;
       cmd_part       <= part;
-      if (is_chip_order || is_counter) begin
+      if (is_chip_order || is_counter || is_mask) begin
         cfg_valid <= 4'(1) << part;
         cfg_write <= cmd_write;
-        cfg_addr  <= is_chip_order ? {local_link, cmd_addr[3:0]}
-                                   : LOCAL_COUNTER_BASE + {2'b00, local_link, cmd_addr[1:0]};
+        if (is_chip_order) begin
+          cfg_addr <= {local_link, cmd_addr[3:0]};
+        end else if (is_mask) begin
+          cfg_addr <= LOCAL_MASK_BASE + {4'd0, local_link};
+        end else begin
+          cfg_addr <= LOCAL_COUNTER_BASE + {2'b00, local_link, cmd_addr[1:0]};
+        end
         cfg_wdata <= cmd_wdata;
         waiting   <= 4'(1) << part;
       end
@@ -269,7 +277,7 @@ module clu_apb_regs
   logic [31:0] next_rdata;
   logic        next_error;
 
-  assign decode_done = state == DECODE && (is_top || !(is_chip_order || is_counter));
+  assign decode_done = state == DECODE && (is_top || !(is_chip_order || is_counter || is_mask));
   assign finish = decode_done || (state == CFG_WAIT && waiting_left == '0);
 
   always_comb begin
diff --git a/rtl/clu_id_check.sv b/rtl/clu_id_check.sv
index 1e9f4d8..6a52b08 100644
--- a/rtl/clu_id_check.sv
+++ b/rtl/clu_id_check.sv
@@ -23,6 +23,8 @@ module clu_id_check
   input  logic        result_found,
   input  logic [5:0]  result_index,
   input  logic [7:0]  expired_delayed,
+  input  logic        masked,
+  input  logic [7:0]  trig_count,
   output logic        item_valid,
   output item_t       item,
   output logic        count_protocol,
@@ -53,23 +55,31 @@ module clu_id_check
                       packet: rx_packet};
 
   // The links' copy of the expiry pointer comes through the partition's delay line and takes one more flop here, so
-  // its long wire feeds one flop.
+  // its long wire feeds one flop. A masked link takes the trigger count instead, so that the timeout run closes
+  // every event up to the newest at once. Such a run is not counted.
   logic [7:0] expired;
+  logic       expired_by_mask;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      expired <= '0;
+      expired         <= '0;
+      expired_by_mask <= 1'b0;
     end else begin
-      expired <= expired_delayed;
+      expired         <= masked ? trig_count : expired_delayed;
+      expired_by_mask <= masked;
     end
   end
 
   // hold: the event codes of the last 5 cycles
+  // A masked link empties its hold in the cycle in which its pointer takes the trigger count. A header still in the
+  // hold would otherwise be acted on from a search made before the run, and skip past the count.
   event_t line [1:HOLD_CYCLES];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       line <= '{default: '0};
+    end else if (masked) begin
+      line <= '{default: '0};
     end else begin
       line[1] <= rx_event;
       for (int stage = 2; stage <= HOLD_CYCLES; stage++) begin
@@ -103,6 +113,9 @@ module clu_id_check
     if (!rst_n) begin
       write_index <= '0;
       read_index  <= '0;
+    end else if (masked) begin
+      write_index <= '0;
+      read_index  <= '0;
     end else begin
       if (rx_word_valid) begin
         write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
@@ -237,7 +250,7 @@ module clu_id_check
         item          <= '{close: 1'b1, word: close_word(4'(1 << FLAG_TIMEOUT), owed[6:0])};
         head          <= expired;
         open          <= 1'b0;
-        count_timeout <= owed[6:0];
+        count_timeout <= expired_by_mask ? 7'd0 : owed[6:0];
         if (open) begin
           discard        <= 1'b1;
           discard_packet <= open_packet;
diff --git a/rtl/clu_link.sv b/rtl/clu_link.sv
index 1ef02d1..e83e775 100644
--- a/rtl/clu_link.sv
+++ b/rtl/clu_link.sv
@@ -15,6 +15,8 @@ module clu_link
   input  logic            result_found,
   input  logic [5:0]      result_index,
   input  logic [7:0]      expired_delayed,
+  input  logic            link_mask,
+  input  logic [7:0]      trig_count,
   input  logic [16*5-1:0] chip_order,
   output logic [3:0]      count_inc,
   output logic [6:0]      timeout_count,
@@ -44,6 +46,17 @@ module clu_link
     .rst_n_out (link_rst_n)
   );
 
+  // The mask bit comes from the register block at the partition's east end, so it is retimed here first.
+  logic masked;
+
+  always_ff @(posedge clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      masked <= 1'b0;
+    end else begin
+      masked <= link_mask;
+    end
+  end
+
   // receiver
   logic        rx_word_valid;
   logic [15:0] rx_word;
@@ -61,6 +74,7 @@ module clu_link
     .link_data      (link_data),
     .link_k         (link_k),
     .link_valid     (link_valid),
+    .masked         (masked),
     .discard        (discard),
     .discard_packet (discard_packet),
     .word_valid     (rx_word_valid),
@@ -95,6 +109,8 @@ module clu_link
     .result_found      (result_found),
     .result_index      (result_index),
     .expired_delayed   (expired_delayed),
+    .masked            (masked),
+    .trig_count        (trig_count),
     .item_valid        (checked_valid),
     .item              (checked_item),
     .count_protocol    (count_inc[COUNT_PROTOCOL]),
diff --git a/rtl/clu_link_rx.sv b/rtl/clu_link_rx.sv
index be5d892..858ea4a 100644
--- a/rtl/clu_link_rx.sv
+++ b/rtl/clu_link_rx.sv
@@ -7,6 +7,7 @@ module clu_link_rx (
   input  logic [7:0]  link_data,
   input  logic        link_k,
   input  logic        link_valid,
+  input  logic        masked,
   input  logic        discard,
   input  logic [1:0]  discard_packet,
   output logic        word_valid,
@@ -106,6 +107,13 @@ module clu_link_rx (
           half       <= 1'b0;
         end
       end
+
+      // A masked link hunts, so once the mask clears it takes bytes again from the next idle.
+      if (masked) begin
+        hunting   <= 1'b1;
+        in_packet <= 1'b0;
+        half      <= 1'b0;
+      end
     end
   end
 
diff --git a/rtl/clu_part.sv b/rtl/clu_part.sv
index e9c7e23..f95e300 100644
--- a/rtl/clu_part.sv
+++ b/rtl/clu_part.sv
@@ -90,6 +90,7 @@ module clu_part
   // header search, port 0 for links 0 to 2 and port 1 for links 3 to 5
   localparam int PORTS = 2;
 
+  logic [LINKS-1:0]    link_mask;
   logic [LINKS-1:0]    request_valid;
   logic [LINKS*11-1:0] request_id;
   logic [LINKS-1:0]    result_load;
@@ -107,6 +108,7 @@ module clu_part
       .table_bcid    (table_bcid),
       .table_count   (table_count),
       .table_expired (table_expired),
+      .link_mask     (link_mask[3*port +: 3]),
       .result_load   (result_load[3*port +: 3]),
       .result_found  (result_found[port]),
       .result_index  (result_index[6*port +: 6])
@@ -130,7 +132,8 @@ module clu_part
     .cfg_rdata     (cfg_rdata),
     .chip_order    (chip_order),
     .count_inc     (count_inc),
-    .timeout_count (timeout_count)
+    .timeout_count (timeout_count),
+    .link_mask     (link_mask)
   );
 
   // links
@@ -163,6 +166,8 @@ module clu_part
       .result_found    (result_found[link / 3]),
       .result_index    (result_index[6*(link / 3) +: 6]),
       .expired_delayed (expired_delay[2]),
+      .link_mask       (link_mask[link]),
+      .trig_count      (table_count),
       .chip_order      (chip_order[80*link +: 80]),
       .count_inc       (count_inc[4*link +: 4]),
       .timeout_count   (timeout_count[7*link +: 7]),
diff --git a/rtl/clu_part_regs.sv b/rtl/clu_part_regs.sv
index 0380b7f..8219193 100644
--- a/rtl/clu_part_regs.sv
+++ b/rtl/clu_part_regs.sv
@@ -1,4 +1,4 @@
-// Partition registers: the six chip-order tables and the 24 error counters on the cfg_ bus. A request is captured at
+// Partition registers: the six chip-order tables, the 24 error counters and the six link mask bits on the cfg_ bus. A request is captured at
 // the port and performed in the next cycle, which also selects the read data into one register, and the answer
 // follows from a second register, so cfg_rvalid pulses 3 cycles after cfg_valid. Counters take registered
 // increments and saturate at 0xFFFF, and a write sets a counter to 0, or to the increment when one lands in the same
@@ -19,7 +19,8 @@ module clu_part_regs
   output logic [15:0]        cfg_rdata,
   output logic [6*16*5-1:0]  chip_order,
   input  logic [6*4-1:0]     count_inc,
-  input  logic [6*7-1:0]     timeout_count
+  input  logic [6*7-1:0]     timeout_count,
+  output logic [5:0]         link_mask
 );
 
   localparam int LINKS = 6;
@@ -27,6 +28,7 @@ module clu_part_regs
   localparam int COUNTERS = LINKS * 4;
   localparam logic [6:0] COUNTER_BASE = 7'h60;
   localparam logic [6:0] COUNTER_END = 7'h78;
+  localparam logic [6:0] MASK_END = 7'h7E;
 
   // request capture at the port
   logic        request_valid;
@@ -60,12 +62,14 @@ module clu_part_regs
   // decode
   logic        is_table;
   logic        is_counter;
+  logic        is_mask;
   logic [2:0]  table_link;
   logic [3:0]  table_entry;
   logic [4:0]  counter_index;
 
   assign is_table       = request_addr < COUNTER_BASE;
   assign is_counter     = (request_addr >= COUNTER_BASE) && (request_addr < COUNTER_END);
+  assign is_mask        = (request_addr >= COUNTER_END) && (request_addr < MASK_END);
   assign table_link     = request_addr[6:4];
   assign table_entry    = request_addr[3:0];
   assign counter_index  = request_addr[4:0];
@@ -162,6 +166,17 @@ module clu_part_regs
     assign counters[index] = value;
   end
 
+  // link mask bits, at local addresses 0x78 to 0x7D
+  for (genvar link = 0; link < LINKS; link++) begin : g_mask
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        link_mask[link] <= 1'b0;
+      end else if (write_strobe && is_mask && request_addr[2:0] == 3'(link)) begin
+        link_mask[link] <= request_wdata[0];
+      end
+    end
+  end
+
   // read, first step: the addressed register
   logic [15:0] read_value;
 
@@ -175,6 +190,12 @@ module clu_part_regs
       end
     end else if (is_counter) begin
       read_value = (counter_index < 5'(COUNTERS)) ? counters[counter_index] : '0;
+    end else if (is_mask) begin
+      for (int link = 0; link < LINKS; link++) begin
+        if (request_addr[2:0] == 3'(link)) begin
+          read_value = {15'd0, link_mask[link]};
+        end
+      end
     end
   end
 
diff --git a/rtl/clu_search_port.sv b/rtl/clu_search_port.sv
index abe4228..d5f7085 100644
--- a/rtl/clu_search_port.sv
+++ b/rtl/clu_search_port.sv
@@ -14,6 +14,7 @@ module clu_search_port
   input  logic [64*4-1:0] table_bcid,
   input  logic [7:0]      table_count,
   input  logic [7:0]      table_expired,
+  input  logic [2:0]      link_mask,
   output logic [2:0]      result_load,
   output logic            result_found,
   output logic [5:0]      result_index
@@ -267,12 +268,27 @@ module clu_search_port
   // acted on. A search without a match leaves the base at its start.
   assign base_next = base_found ? base_start + 8'(6'(base_index - base_start[5:0])) + 8'd1 : base_start;
 
+  // A masked link closes every event up to its copy of the trigger count, so its base follows the count from the
+  // table, one flop behind as the link's copy is. Once unmasked, a header for an event that the mask closed then
+  // finds no pending event.
+  logic [2:0] masked;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      masked <= '0;
+    end else begin
+      masked <= link_mask;
+    end
+  end
+
   // Bases. Every base follows the pointer in every cycle, so that the base of a link that stays silent for many
   // triggers can't wrap back into the pending range.
   for (genvar link = 0; link < LINKS; link++) begin : g_base
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         base[link] <= '0;
+      end else if (masked[link]) begin
+        base[link] <= table_count;
       end else if (base_valid && base_link == 2'(link)) begin
         base[link] <= base_next;
       end else if (!base_in_range[link]) begin
