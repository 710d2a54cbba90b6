diff -ruN a/rtl/hessian_tsa.sv b/rtl/hessian_tsa.sv
--- a/rtl/hessian_tsa.sv
+++ b/rtl/hessian_tsa.sv
@@ -121,6 +121,7 @@
   logic [47:0]         signal_power_y;
   logic [47:0]         error_power_y;
   logic [13:0]         symbols_counted;
+  logic [7:0][47:0]    tributary_power;
 
   // Synchronize each reset into both domains
   // The core logic resets from a third stage, so the ready outputs fall one cycle before the logic behind them.
@@ -194,7 +195,8 @@
     .result_error_x       (result_error_x),
     .result_signal_y      (result_signal_y),
     .result_error_y       (result_error_y),
-    .result_symbols       (result_symbols)
+    .result_symbols       (result_symbols),
+    .result_tributary     (tributary_power)
   );
 
   // Sequence captures and passes
@@ -403,7 +405,8 @@
     .error_power_x   (error_power_x),
     .signal_power_y  (signal_power_y),
     .error_power_y   (error_power_y),
-    .symbols_counted (symbols_counted)
+    .symbols_counted (symbols_counted),
+    .tributary_power (tributary_power)
   );
 
   // Leave the scan outputs low until the chains are stitched
diff -ruN a/rtl/tsa_power.sv b/rtl/tsa_power.sv
--- a/rtl/tsa_power.sv
+++ b/rtl/tsa_power.sv
@@ -18,7 +18,9 @@
   output logic [47:0] error_power_x,
   output logic [47:0] signal_power_y,
   output logic [47:0] error_power_y,
-  output logic [13:0] symbols_counted
+  output logic [13:0] symbols_counted,
+
+  output logic [7:0][47:0] tributary_power
 );
 
   logic [3:0]         pending;
@@ -40,6 +42,10 @@
 
   logic [3:0][47:0]   accumulator;
 
+  logic signed [31:0] tributary_term [2];
+  logic [3:0]         carry_target;
+  logic signed [7:0]  tributary_term_high [2];
+
   // Step through the four figures of a symbol
   // They are, in order, the signal and error of X, then of Y.
   always_ff @(posedge clk) begin
@@ -49,12 +55,14 @@
       partial_target <= '0;
       square_target  <= '0;
       term_target    <= '0;
+      carry_target   <= '0;
     end else begin
       pending        <= {pending[2:0], power_valid && power_enable};
       operand_target <= pending;
       partial_target <= operand_target;
       square_target  <= partial_target;
       term_target    <= square_target;
+      carry_target   <= term_target;
     end
   end
 
@@ -118,6 +126,69 @@
     assign accumulator[figure] = sum;
   end
 
+  // Subtract the noise share of each tributary
+  // NOISE_Q is NOISE_POWER >> 1, and NOISE_I exceeds it by the low bit of NOISE_POWER.
+  always_ff @(posedge clk) begin
+    tributary_term[0] <= real_square - 32'(noise_power[23:1]) - 32'(noise_power[0]);
+    tributary_term[1] <= imag_square - 32'(noise_power[23:1]);
+  end
+
+  // Hold the high part of the terms for the second half
+  always_ff @(posedge clk) begin
+    tributary_term_high[0] <= tributary_term[0][31:24];
+    tributary_term_high[1] <= tributary_term[1][31:24];
+  end
+
+  // Accumulate each tributary in two halves
+  // The low 24 bits add the term and keep their carry, and the high 24 bits add that carry and the term's high
+  // part one cycle later, so that no new adder is as long as the 48-bit adders of the base figures. The two clock
+  // gates of a figure serve both of its tributaries.
+  for (genvar figure = 0; figure < 4; figure++) begin : g_tributary
+    logic low_clk;
+    logic high_clk;
+
+    tsa_clock_gate u_low_gate (
+      .clk         (clk),
+      .enable      (power_clear || term_target[figure]),
+      .test_enable (test_mode),
+      .gated_clk   (low_clk)
+    );
+
+    tsa_clock_gate u_high_gate (
+      .clk         (clk),
+      .enable      (power_clear || carry_target[figure]),
+      .test_enable (test_mode),
+      .gated_clk   (high_clk)
+    );
+
+    // Part 0 is the real part (I tributary), part 1 the imaginary part (Q tributary).
+    for (genvar part = 0; part < 2; part++) begin : g_part
+      logic        carry;
+      logic [23:0] low;
+      logic [23:0] high;
+
+      always_ff @(posedge low_clk) begin
+        if (power_clear) begin
+          carry <= 1'b0;
+          low   <= '0;
+        end else begin
+          {carry, low} <= {1'b0, low} + {1'b0, tributary_term[part][23:0]};
+        end
+      end
+
+      always_ff @(posedge high_clk) begin
+        if (power_clear) begin
+          high <= '0;
+        end else begin
+          high <= high + 24'(tributary_term_high[part]) + 24'(carry);
+        end
+      end
+
+      // Place each figure in register order
+      assign tributary_power[4 * (figure / 2) + 2 * part + figure % 2] = {high, low};
+    end
+  end
+
   assign signal_power_x = accumulator[0];
   assign error_power_x  = accumulator[1];
   assign signal_power_y = accumulator[2];
diff -ruN a/rtl/tsa_regs.sv b/rtl/tsa_regs.sv
--- a/rtl/tsa_regs.sv
+++ b/rtl/tsa_regs.sv
@@ -37,7 +37,8 @@
   input  logic [47:0] result_error_x,
   input  logic [47:0] result_signal_y,
   input  logic [47:0] result_error_y,
-  input  logic [13:0] result_symbols
+  input  logic [13:0] result_symbols,
+  input  logic [7:0][47:0] result_tributary
 );
 
   typedef enum logic [2:0] {
@@ -72,6 +73,8 @@
   localparam logic [4:0] WORD_ERROR_Y_HI     = 5'h17;
   localparam logic [4:0] WORD_SYMBOLS        = 5'h18;
 
+  localparam logic [3:0] REVISION = 4'd1;
+
   bus_state_t  bus_state;
   bus_state_t  bus_state_next;
 
@@ -115,6 +118,8 @@
   logic [47:0] signal_y;
   logic [47:0] error_y;
   logic [13:0] symbols_counted;
+  logic [7:0][47:0] tributary;
+  logic [47:0] tributary_read;
 
   // Select the transfer being answered
   // A transfer held during reset comes from the address registers, a new one straight from the bus.
@@ -167,12 +172,15 @@
   end
 
   // Multiplex the read data
+  // The per-tributary figures take two words each from 0x080.
+  assign tributary_read = tributary[current_address[5:3]];
+
   always_comb begin
     read_value = '0;
     if (current_address[11:7] == 5'd0) begin
       case (current_address[6:2])
         WORD_ID:             read_value = 32'h5453_4131;
-        WORD_CAPS:           read_value = {28'd0, 4'(LANES)};
+        WORD_CAPS:           read_value = {24'd0, REVISION, 4'(LANES)};
         WORD_STATUS:         read_value = {28'd0, core_reset_in_fabric, aborted, done, busy};
         WORD_IRQ_ENABLE:     read_value = {31'd0, irq_enable};
         WORD_PATTERN_BLOCKS: read_value = {25'd0, cfg_pattern_blocks};
@@ -195,6 +203,8 @@
         WORD_SYMBOLS:        read_value = {18'd0, symbols_counted};
         default:             read_value = '0;
       endcase
+    end else if (current_address[11:6] == 6'd2) begin
+      read_value = current_address[2] ? {{16{tributary_read[47]}}, tributary_read[47:32]} : tributary_read[31:0];
     end
   end
 
@@ -358,12 +368,14 @@
       signal_y        <= '0;
       error_y         <= '0;
       symbols_counted <= '0;
+      tributary       <= '0;
     end else begin
       signal_x        <= result_signal_x;
       error_x         <= result_error_x;
       signal_y        <= result_signal_y;
       error_y         <= result_error_y;
       symbols_counted <= result_symbols;
+      tributary       <= result_tributary;
     end
   end
 
