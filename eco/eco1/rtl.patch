diff --git a/rtl/kse_regs.sv b/rtl/kse_regs.sv
index ec0ebe0..6b8dd32 100644
--- a/rtl/kse_regs.sv
+++ b/rtl/kse_regs.sv
@@ -41,6 +41,8 @@ module kse_regs #(
   localparam logic [6:0] ADDR_OUT_STALLS  = 7'h09;
   localparam logic [6:0] ADDR_IN_STALLS   = 7'h0A;
   localparam logic [6:0] ADDR_SOLVES      = 7'h0B;
+  localparam logic [6:0] ADDR_EVENT       = 7'h0C;
+  localparam logic [6:0] ADDR_EVENT_MASK  = 7'h0D;
 
   localparam logic [7:0] STATUS_DONE = 8'h00;
   localparam logic [7:0] STATUS_NO_REGISTER = 8'h02;
@@ -53,6 +55,12 @@ module kse_regs #(
   logic [31:0] in_stalls;
   logic [15:0] solves_done;
   logic [15:0] solves_aborted;
+  logic [1:0]  event_bits;
+  logic [1:0]  event_mask;
+  logic [1:0]  event_set;
+  logic [1:0]  event_cleared;
+  logic        frame_set_seen;
+  logic        no_set_seen;
 
   logic        write_now;
   logic [31:0] read_value;
@@ -78,6 +86,8 @@ module kse_regs #(
       ADDR_OUT_STALLS:  read_value = out_stalls;
       ADDR_IN_STALLS:   read_value = in_stalls;
       ADDR_SOLVES:      read_value = {solves_aborted, solves_done};
+      ADDR_EVENT:       read_value = {30'd0, event_bits};
+      ADDR_EVENT_MASK:  read_value = {30'd0, event_mask};
       default:          mapped = 1'b0;
     endcase
   end
@@ -101,6 +111,7 @@ module kse_regs #(
       tikhonov <= 32'h3A83126F;
       pivot_floor <= 32'h3F800000;
       irq_mask <= '0;
+      event_mask <= 2'b11;
     end else begin
       clear <= write_now && (acc_addr == ADDR_CTRL) && acc_wdata[1];
       if (write_now && (acc_addr == ADDR_CTRL)) begin
@@ -115,6 +126,9 @@ module kse_regs #(
       if (write_now && (acc_addr == ADDR_IRQ_MASK)) begin
         irq_mask <= acc_wdata[4:0];
       end
+      if (write_now && (acc_addr == ADDR_EVENT_MASK)) begin
+        event_mask <= acc_wdata[1:0];
+      end
     end
   end
 
@@ -127,7 +141,25 @@ module kse_regs #(
       irq <= 1'b0;
     end else begin
       error <= error_cleared | err_set;
-      irq <= |(error & ~irq_mask);
+      irq <= |(error & ~irq_mask) || |(event_bits & ~event_mask);
+    end
+  end
+
+  // Sticky events. A set is taken when the current frame's set changes or the first set becomes
+  // valid, which kse_seq shows only in its status; a bit set in the cycle of a clearing write stays set.
+  assign event_set[0] = solves_done_inc;
+  assign event_set[1] = (status[5] != frame_set_seen) || (no_set_seen && !status[7]);
+  assign event_cleared = (write_now && (acc_addr == ADDR_EVENT)) ? (event_bits & ~acc_wdata[1:0]) : event_bits;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_bits <= '0;
+      frame_set_seen <= 1'b0;
+      no_set_seen <= 1'b1;
+    end else begin
+      event_bits <= event_cleared | event_set;
+      frame_set_seen <= status[5];
+      no_set_seen <= status[7];
     end
   end
 
