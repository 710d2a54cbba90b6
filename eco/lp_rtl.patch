--- a/rtl/tsa_sram.sv
+++ b/rtl/tsa_sram.sv
@@ -2,6 +2,7 @@
 
 module tsa_sram (
   input  logic         clk,
+  input  logic         test_mode,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -9,14 +10,30 @@
   output logic [127:0] read_data
 );
 
+  logic macro_clk;
+
+  // Clock the macro only in the cycles that access it
+  // The macro draws the same energy at each clock edge whether its enable is high or not, so the gate passes
+  // an edge only where the registered enable that the macro samples at that edge is high. The enable is the
+  // macro's own, which takes no reset, so a write already on its way when the core reset asserts still reaches
+  // the bank. Test mode holds the gate open, as it holds the other gates, so scan shift and capture clock the
+  // macro as before.
+  tsa_sram_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_mode),
+    .gated_clk   (macro_clk)
+  );
+
   // Connect the kit macro
-  // Its read data is valid only in the cycle after a cycle with enable high.
+  // Its read data is valid only in the cycle after a cycle with enable high, and holds until the next such
+  // cycle, since the macro sees no edge in between.
   fakeram_256x128 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable)
   );
 
--- /dev/null
+++ b/rtl/tsa_sram_clock_gate.sv
@@ -0,0 +1,19 @@
+// SRAM clock gate
+
+module tsa_sram_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // Latch the enable while the clock is low
+  // The gate drives a macro clock pin of 25 fF alone, which the strongest gate does within the clock slew limit.
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .GCLK (gated_clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .CLK  (clk)
+  );
+
+endmodule
--- a/rtl/hessian_tsa.sv
+++ b/rtl/hessian_tsa.sv
@@ -321,6 +321,7 @@
   for (genvar b = 0; b < 16; b++) begin : g_sample_bank
     tsa_sram u_bank (
       .clk        (core_clk),
+      .test_mode  (test_mode),
       .enable     (sample_bank_enable[b]),
       .write      (sample_bank_write[b]),
       .address    (sample_bank_address[8*b+7:8*b]),
@@ -333,6 +334,7 @@
   for (genvar b = 0; b < 2; b++) begin : g_label_bank
     tsa_sram u_bank (
       .clk        (core_clk),
+      .test_mode  (test_mode),
       .enable     (label_bank_enable[b]),
       .write      (label_bank_write[b]),
       .address    (label_bank_address[8*b+7:8*b]),
