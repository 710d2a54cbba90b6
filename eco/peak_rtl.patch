diff -ruN a/rtl/hessian_tsa.sv b/rtl/hessian_tsa.sv
--- a/rtl/hessian_tsa.sv
+++ b/rtl/hessian_tsa.sv
@@ -119,6 +119,7 @@
   logic [31:0]         update_error_y;
   logic                update_enable;
   logic                power_valid;
+  logic                power_symbol;
   logic [31:0]         rotated_x;
   logic [31:0]         rotated_y;
   logic [31:0]         error_x;
@@ -129,6 +130,10 @@
   logic [47:0]         error_power_y;
   logic [13:0]         symbols_counted;
   logic [7:0][47:0]    tributary_power;
+  logic [31:0]         peak_error_x;
+  logic [12:0]         peak_symbol_x;
+  logic [31:0]         peak_error_y;
+  logic [12:0]         peak_symbol_y;
 
   // Synchronize each reset into both domains
   // The core logic resets from a third stage, so the ready outputs fall one cycle before the logic behind them.
@@ -203,7 +208,11 @@
     .result_signal_y      (result_signal_y),
     .result_error_y       (result_error_y),
     .result_symbols       (result_symbols),
-    .result_tributary     (tributary_power)
+    .result_tributary     (tributary_power),
+    .result_peak_error_x  (peak_error_x),
+    .result_peak_symbol_x (peak_symbol_x),
+    .result_peak_error_y  (peak_error_y),
+    .result_peak_symbol_y (peak_symbol_y)
   );
 
   // Sequence captures and passes
@@ -411,6 +420,7 @@
     .update_error_y       (update_error_y),
     .update_enable        (update_enable),
     .power_valid          (power_valid),
+    .power_symbol         (power_symbol),
     .rotated_x            (rotated_x),
     .rotated_y            (rotated_y),
     .error_x              (error_x),
@@ -425,6 +435,7 @@
     .power_clear     (power_clear),
     .power_enable    (power_enable),
     .power_valid     (power_valid),
+    .power_symbol    (power_symbol),
     .rotated_x       (rotated_x),
     .rotated_y       (rotated_y),
     .error_x         (error_x),
@@ -435,7 +446,11 @@
     .signal_power_y  (signal_power_y),
     .error_power_y   (error_power_y),
     .symbols_counted (symbols_counted),
-    .tributary_power (tributary_power)
+    .tributary_power (tributary_power),
+    .peak_error_x    (peak_error_x),
+    .peak_symbol_x   (peak_symbol_x),
+    .peak_error_y    (peak_error_y),
+    .peak_symbol_y   (peak_symbol_y)
   );
 
   // Leave the scan outputs low until the chains are stitched
diff -ruN a/rtl/tsa_phase.sv b/rtl/tsa_phase.sv
--- a/rtl/tsa_phase.sv
+++ b/rtl/tsa_phase.sv
@@ -20,6 +20,7 @@
   output logic [31:0] update_error_y,
   output logic        update_enable,
   output logic        power_valid,
+  output logic        power_symbol,
   output logic [31:0] rotated_x,
   output logic [31:0] rotated_y,
   output logic [31:0] error_x,
@@ -496,6 +497,15 @@
     end
   end
 
+  // Mark every symbol of the last pass for the power unit's symbol count
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      power_symbol <= 1'b0;
+    end else begin
+      power_symbol <= step[6] && last_pass;
+    end
+  end
+
   // Hold the errors for the next tap update
   always_ff @(posedge clk) begin
     if (error_load) begin
diff -ruN a/rtl/tsa_power.sv b/rtl/tsa_power.sv
--- a/rtl/tsa_power.sv
+++ b/rtl/tsa_power.sv
@@ -8,6 +8,7 @@
   input  logic        power_clear,
   input  logic        power_enable,
   input  logic        power_valid,
+  input  logic        power_symbol,
   input  logic [31:0] rotated_x,
   input  logic [31:0] rotated_y,
   input  logic [31:0] error_x,
@@ -20,7 +21,12 @@
   output logic [47:0] error_power_y,
   output logic [13:0] symbols_counted,
 
-  output logic [7:0][47:0] tributary_power
+  output logic [7:0][47:0] tributary_power,
+
+  output logic [31:0] peak_error_x,
+  output logic [12:0] peak_symbol_x,
+  output logic [31:0] peak_error_y,
+  output logic [12:0] peak_symbol_y
 );
 
   logic [3:0]         pending;
@@ -46,6 +52,12 @@
   logic [3:0]         carry_target;
   logic signed [7:0]  tributary_term_high [2];
 
+  logic [12:0]        symbol_index;
+  logic [31:0]        error_term;
+  logic               peak_seen;
+  logic               raise_x;
+  logic               raise_y;
+
   // Step through the four figures of a symbol
   // They are, in order, the signal and error of X, then of Y.
   always_ff @(posedge clk) begin
@@ -203,4 +215,67 @@
     end
   end
 
+  // Number the symbols of the last pass
+  // The count starts one below zero and steps as each symbol is offered, so that it holds the symbol's own
+  // number while that symbol's terms pass through, which takes fewer cycles than a symbol.
+  always_ff @(posedge clk) begin
+    if (power_clear) begin
+      symbol_index <= '1;
+    end else if (power_symbol) begin
+      symbol_index <= symbol_index + 13'd1;
+    end
+  end
+
+  // Form the error power of one symbol
+  // Each square is at most 2^30, so the unsigned sum fits. The sum is held for two cycles, through the
+  // comparison and the load.
+  always_ff @(posedge clk) begin
+    if (square_target[1] || square_target[3]) begin
+      error_term <= 32'(unsigned'(real_square)) + 32'(unsigned'(imag_square));
+    end
+  end
+
+  // Compare with the largest so far
+  // The bytes are compared side by side and then joined from the top, which keeps the comparison short enough
+  // for one cycle. The first active symbol always raises, so that a pass whose errors are all zero still names
+  // its symbol.
+  function automatic logic greater(input logic [31:0] value, input logic [31:0] bound);
+    logic [3:0] byte_greater;
+    logic [3:0] byte_equal;
+    for (int index = 0; index < 4; index++) begin
+      byte_greater[index] = value[8*index+:8] > bound[8*index+:8];
+      byte_equal[index]   = value[8*index+:8] == bound[8*index+:8];
+    end
+    return byte_greater[3] || (byte_equal[3] && (byte_greater[2] || (byte_equal[2]
+           && (byte_greater[1] || (byte_equal[1] && byte_greater[0])))));
+  endfunction
+
+  always_ff @(posedge clk) begin
+    raise_x <= term_target[1] && (!peak_seen || greater(error_term, peak_error_x));
+    raise_y <= term_target[3] && (!peak_seen || greater(error_term, peak_error_y));
+  end
+
+  // Keep the largest error power of each polarization
+  always_ff @(posedge clk) begin
+    if (power_clear) begin
+      peak_seen     <= 1'b0;
+      peak_error_x  <= '0;
+      peak_symbol_x <= '0;
+      peak_error_y  <= '0;
+      peak_symbol_y <= '0;
+    end else begin
+      if (raise_x) begin
+        peak_error_x  <= error_term;
+        peak_symbol_x <= symbol_index;
+      end
+      if (raise_y) begin
+        peak_error_y  <= error_term;
+        peak_symbol_y <= symbol_index;
+      end
+      if (term_target[3]) begin
+        peak_seen <= 1'b1;
+      end
+    end
+  end
+
 endmodule
diff -ruN a/rtl/tsa_regs.sv b/rtl/tsa_regs.sv
--- a/rtl/tsa_regs.sv
+++ b/rtl/tsa_regs.sv
@@ -38,7 +38,11 @@
   input  logic [47:0] result_signal_y,
   input  logic [47:0] result_error_y,
   input  logic [13:0] result_symbols,
-  input  logic [7:0][47:0] result_tributary
+  input  logic [7:0][47:0] result_tributary,
+  input  logic [31:0] result_peak_error_x,
+  input  logic [12:0] result_peak_symbol_x,
+  input  logic [31:0] result_peak_error_y,
+  input  logic [12:0] result_peak_symbol_y
 );
 
   typedef enum logic [2:0] {
@@ -72,6 +76,10 @@
   localparam logic [4:0] WORD_ERROR_Y_LO     = 5'h16;
   localparam logic [4:0] WORD_ERROR_Y_HI     = 5'h17;
   localparam logic [4:0] WORD_SYMBOLS        = 5'h18;
+  localparam logic [4:0] WORD_PEAK_ERROR_X   = 5'h19;
+  localparam logic [4:0] WORD_PEAK_SYMBOL_X  = 5'h1a;
+  localparam logic [4:0] WORD_PEAK_ERROR_Y   = 5'h1b;
+  localparam logic [4:0] WORD_PEAK_SYMBOL_Y  = 5'h1c;
 
   localparam logic [3:0] REVISION = 4'd1;
 
@@ -123,6 +131,10 @@
   logic [13:0] symbols_counted;
   logic [7:0][47:0] tributary;
   logic [47:0] tributary_read;
+  logic [31:0] peak_error_x;
+  logic [12:0] peak_symbol_x;
+  logic [31:0] peak_error_y;
+  logic [12:0] peak_symbol_y;
 
   // Select the transfer being answered
   // A transfer held during reset comes from the address registers, a new one straight from the bus.
@@ -183,7 +195,7 @@
     if (current_address[11:7] == 5'd0) begin
       case (current_address[6:2])
         WORD_ID:             read_value = 32'h5453_4131;
-        WORD_CAPS:           read_value = {24'd0, REVISION, 4'(LANES)};
+        WORD_CAPS:           read_value = {23'd0, 1'b1, REVISION, 4'(LANES)};
         WORD_STATUS:         read_value = {28'd0, core_reset_in_fabric, aborted, done, busy};
         WORD_IRQ_ENABLE:     read_value = {30'd0, irq_abort_enable, irq_enable};
         WORD_PATTERN_BLOCKS: read_value = {25'd0, cfg_pattern_blocks};
@@ -204,6 +216,10 @@
         WORD_ERROR_Y_LO:     read_value = error_y[31:0];
         WORD_ERROR_Y_HI:     read_value = {{16{error_y[47]}}, error_y[47:32]};
         WORD_SYMBOLS:        read_value = {18'd0, symbols_counted};
+        WORD_PEAK_ERROR_X:   read_value = peak_error_x;
+        WORD_PEAK_SYMBOL_X:  read_value = {19'd0, peak_symbol_x};
+        WORD_PEAK_ERROR_Y:   read_value = peak_error_y;
+        WORD_PEAK_SYMBOL_Y:  read_value = {19'd0, peak_symbol_y};
         default:             read_value = '0;
       endcase
     end else if (current_address[11:6] == 6'd2) begin
@@ -392,6 +408,10 @@
       error_y         <= '0;
       symbols_counted <= '0;
       tributary       <= '0;
+      peak_error_x    <= '0;
+      peak_symbol_x   <= '0;
+      peak_error_y    <= '0;
+      peak_symbol_y   <= '0;
     end else begin
       signal_x        <= result_signal_x;
       error_x         <= result_error_x;
@@ -399,6 +419,10 @@
       error_y         <= result_error_y;
       symbols_counted <= result_symbols;
       tributary       <= result_tributary;
+      peak_error_x    <= result_peak_error_x;
+      peak_symbol_x   <= result_peak_symbol_x;
+      peak_error_y    <= result_peak_error_y;
+      peak_symbol_y   <= result_peak_symbol_y;
     end
   end
 
