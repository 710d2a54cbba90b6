--- a/rtl/tsa_regs.sv
+++ b/rtl/tsa_regs.sv
@@ -108,8 +108,11 @@
   logic        done;
   logic        done_next;
   logic        aborted;
+  logic        aborted_next;
   logic        irq_enable;
   logic        irq_enable_next;
+  logic        irq_abort_enable;
+  logic        irq_abort_enable_next;
 
   logic        result_load;
   logic        result_clk;
@@ -182,7 +185,7 @@
         WORD_ID:             read_value = 32'h5453_4131;
         WORD_CAPS:           read_value = {24'd0, REVISION, 4'(LANES)};
         WORD_STATUS:         read_value = {28'd0, core_reset_in_fabric, aborted, done, busy};
-        WORD_IRQ_ENABLE:     read_value = {31'd0, irq_enable};
+        WORD_IRQ_ENABLE:     read_value = {30'd0, irq_abort_enable, irq_enable};
         WORD_PATTERN_BLOCKS: read_value = {25'd0, cfg_pattern_blocks};
         WORD_LABEL_OFFSET:   read_value = {19'd0, cfg_label_offset};
         WORD_PILOT_OFFSET:   read_value = {26'd0, cfg_pilot_offset};
@@ -322,12 +325,24 @@
   end
 
   always_comb begin
-    irq_enable_next = irq_enable;
+    aborted_next = aborted;
+    if (core_reset_in_fabric && busy) begin
+      aborted_next = 1'b1;
+    end else if (write_ok && in_block && write_word == WORD_STATUS && hwdata[2]) begin
+      aborted_next = 1'b0;
+    end
+  end
+
+  always_comb begin
+    irq_enable_next       = irq_enable;
+    irq_abort_enable_next = irq_abort_enable;
     if (write_ok && in_block && write_word == WORD_IRQ_ENABLE) begin
-      irq_enable_next = hwdata[0];
+      irq_enable_next       = hwdata[0];
+      irq_abort_enable_next = hwdata[1];
     end
   end
 
+  // Raise the interrupt from the flags and enables as they will be after this edge
   always_ff @(posedge clk) begin
     if (fabric_reset) begin
       done       <= 1'b0;
@@ -336,7 +351,15 @@
     end else begin
       done       <= done_next;
       irq_enable <= irq_enable_next;
-      irq_done   <= done_next && irq_enable_next;
+      irq_done   <= (done_next && irq_enable_next) || (aborted_next && irq_abort_enable_next);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fabric_reset) begin
+      irq_abort_enable <= 1'b0;
+    end else begin
+      irq_abort_enable <= irq_abort_enable_next;
     end
   end
 
