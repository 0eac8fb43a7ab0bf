diff -ru a/rtl/clu_apb_regs.sv b/rtl/clu_apb_regs.sv
--- a/rtl/clu_apb_regs.sv
+++ b/rtl/clu_apb_regs.sv
@@ -40,6 +40,11 @@
   localparam logic [6:0] LOCAL_COUNTER_BASE = 7'h60;
   localparam logic [6:0] LOCAL_MASK_BASE = 7'h78;
 
+  // REVISION, read-only at byte address 0x014, bits 1:0: n for release 1.3.n, a metal-only fix on release 1.3's base
+  // layers. The value is wired from tie cells, so that each later metal-only fix sets its own.
+  localparam logic [9:0] REVISION_ADDR = 10'h005;
+  localparam logic [1:0] REVISION = 2'd1;
+
   // signals that cross between the clocks
   logic        req;
   logic        ack;
@@ -272,11 +277,13 @@
   end
 
   // sequence
+  logic        is_revision;
   logic        decode_done;
   logic        gclk_answer;
   logic [31:0] next_rdata;
   logic        next_error;
 
+  assign is_revision = cmd_addr == REVISION_ADDR;
   assign decode_done = state == DECODE && (is_top || !(is_chip_order || is_counter || is_mask));
   assign finish = decode_done || (state == CFG_WAIT && waiting_left == '0);
 
@@ -292,6 +299,14 @@
     end else if (!cmd_write) begin
       next_rdata = cmd_chip_order ? {27'd0, part_rdata[4:0]} : {16'd0, part_rdata};
     end
+    // REVISION, decoded from the held address alone. No other decode takes the address, so the access finishes in
+    // DECODE with read data 0, into which a read ORs the value; a write is ignored, as at ID.
+    if (is_revision) begin
+      next_error = 1'b0;
+      if (!cmd_write) begin
+        next_rdata[1:0] = next_rdata[1:0] | REVISION;
+      end
+    end
   end
 
   clu_icg u_icg_answer (.clk(clk), .enable(finish), .test_enable(scan_en), .gclk(gclk_answer));
diff -ru a/rtl/clu_id_check.sv b/rtl/clu_id_check.sv
--- a/rtl/clu_id_check.sv
+++ b/rtl/clu_id_check.sv
@@ -256,6 +256,14 @@
           discard_packet <= open_packet;
         end
       end
+
+      // A close that the mask makes carries no flag, unless it cuts an open fragment: that run closes the cut
+      // fragment with the events behind it, all flagged as before. While the link's pointer is the mask's, the hold
+      // is empty and only the timeout run writes an item, so the item's timeout flag is held clear in every such
+      // cycle without an open fragment.
+      if (expired_by_mask && !open) begin
+        item.word[7+FLAG_TIMEOUT] <= 1'b0;
+      end
     end
   end
 
