diff -ruN a/rtl/hessian_tsa.sv b/rtl/hessian_tsa.sv
--- a/rtl/hessian_tsa.sv	2026-12-24 05:05:16.475818985 +0000
+++ b/rtl/hessian_tsa.sv	2026-12-24 05:20:13.525429902 +0000
@@ -62,11 +62,16 @@
   logic [6:0]          pattern_blocks;
   logic                capture_done;
   logic                sample_write;
-  logic [11:0]         sample_write_word;
-  logic [127:0]        sample_write_data;
+  logic                sample_merge;
+  logic                sample_fetch;
+  logic [10:0]         sample_write_word;
+  logic [255:0]        sample_write_data;
   logic                label_write;
-  logic [8:0]          label_write_word;
-  logic [127:0]        label_write_data;
+  logic                label_merge;
+  logic                label_fetch;
+  logic [7:0]          label_fetch_word;
+  logic [7:0]          label_write_word;
+  logic [255:0]        label_write_data;
 
   logic                sample_read;
   logic [11:0]         sample_read_word;
@@ -92,15 +97,17 @@
   logic                power_enable;
   logic [23:0]         noise_power;
 
-  logic [15:0]         sample_bank_enable;
-  logic [15:0]         sample_bank_write;
-  logic [127:0]        sample_bank_address;
-  logic [127:0]        sample_bank_write_data;
+  logic [7:0]          sample_bank_enable;
+  logic [7:0]          sample_bank_write;
+  logic [7:0]          sample_bank_merge;
+  logic [63:0]         sample_bank_address;
+  logic [255:0]        sample_bank_write_data;
   logic [2047:0]       sample_bank_read_data;
-  logic [1:0]          label_bank_enable;
-  logic [1:0]          label_bank_write;
-  logic [15:0]         label_bank_address;
-  logic [127:0]        label_bank_write_data;
+  logic                label_bank_enable;
+  logic                label_bank_write;
+  logic                label_bank_merge;
+  logic [7:0]          label_bank_address;
+  logic [255:0]        label_bank_write_data;
   logic [255:0]        label_bank_read_data;
 
   logic [17*LANES-1:0] lane_sample;
@@ -273,9 +280,14 @@
     .lbl_ready         (lbl_ready),
     .lbl_data          (lbl_data),
     .sample_write      (sample_write),
+    .sample_merge      (sample_merge),
+    .sample_fetch      (sample_fetch),
     .sample_write_word (sample_write_word),
     .sample_write_data (sample_write_data),
     .label_write       (label_write),
+    .label_merge       (label_merge),
+    .label_fetch       (label_fetch),
+    .label_fetch_word  (label_fetch_word),
     .label_write_word  (label_write_word),
     .label_write_data  (label_write_data)
   );
@@ -288,9 +300,14 @@
     .reset                  (core_reset),
     .test_mode              (test_mode),
     .sample_write           (sample_write),
+    .sample_merge           (sample_merge),
+    .sample_fetch           (sample_fetch),
     .sample_write_word      (sample_write_word),
     .sample_write_data      (sample_write_data),
     .label_write            (label_write),
+    .label_merge            (label_merge),
+    .label_fetch            (label_fetch),
+    .label_fetch_word       (label_fetch_word),
     .label_write_word       (label_write_word),
     .label_write_data       (label_write_data),
     .sample_read            (sample_read),
@@ -305,11 +322,13 @@
     .issue_index            (issue_index),
     .sample_bank_enable     (sample_bank_enable),
     .sample_bank_write      (sample_bank_write),
+    .sample_bank_merge      (sample_bank_merge),
     .sample_bank_address    (sample_bank_address),
     .sample_bank_write_data (sample_bank_write_data),
     .sample_bank_read_data  (sample_bank_read_data),
     .label_bank_enable      (label_bank_enable),
     .label_bank_write       (label_bank_write),
+    .label_bank_merge       (label_bank_merge),
     .label_bank_address     (label_bank_address),
     .label_bank_write_data  (label_bank_write_data),
     .label_bank_read_data   (label_bank_read_data),
@@ -317,29 +336,37 @@
     .label                  (label)
   );
 
-  // Store samples in sixteen banks
-  for (genvar b = 0; b < 16; b++) begin : g_sample_bank
-    tsa_sram u_bank (
+  // Store samples in eight banks
+  // A merging write keeps the odd beat's quarters 2 and 3, stored at bits 4i + 2 and 4i + 3.
+  for (genvar b = 0; b < 8; b++) begin : g_sample_bank
+    tsa_sram #(
+      .KEPT ({64{4'b1100}})
+    ) u_bank (
       .clk        (core_clk),
       .test_mode  (test_mode),
       .enable     (sample_bank_enable[b]),
       .write      (sample_bank_write[b]),
+      .merge      (sample_bank_merge[b]),
       .address    (sample_bank_address[8*b+7:8*b]),
       .write_data (sample_bank_write_data),
-      .read_data  (sample_bank_read_data[128*b+127:128*b])
+      .read_data  (sample_bank_read_data[256*b+255:256*b])
     );
   end
 
-  // Store labels in two banks
-  for (genvar b = 0; b < 2; b++) begin : g_label_bank
-    tsa_sram u_bank (
+  // Store labels in one bank
+  // A merging write keeps slots 8 to 15, stored at bits 16b + 8 to 16b + 15.
+  for (genvar b = 0; b < 1; b++) begin : g_label_bank
+    tsa_sram #(
+      .KEPT ({16{16'hff00}})
+    ) u_bank (
       .clk        (core_clk),
       .test_mode  (test_mode),
-      .enable     (label_bank_enable[b]),
-      .write      (label_bank_write[b]),
-      .address    (label_bank_address[8*b+7:8*b]),
+      .enable     (label_bank_enable),
+      .write      (label_bank_write),
+      .merge      (label_bank_merge),
+      .address    (label_bank_address),
       .write_data (label_bank_write_data),
-      .read_data  (label_bank_read_data[128*b+127:128*b])
+      .read_data  (label_bank_read_data)
     );
   end
 
diff -ruN a/rtl/tsa_capture.sv b/rtl/tsa_capture.sv
--- a/rtl/tsa_capture.sv	2026-12-24 05:05:16.475077324 +0000
+++ b/rtl/tsa_capture.sv	2026-12-24 05:19:51.173541656 +0000
@@ -18,11 +18,16 @@
   input  logic [15:0]  lbl_data,
 
   output logic         sample_write,
-  output logic [11:0]  sample_write_word,
-  output logic [127:0] sample_write_data,
+  output logic         sample_merge,
+  output logic         sample_fetch,
+  output logic [10:0]  sample_write_word,
+  output logic [255:0] sample_write_data,
   output logic         label_write,
-  output logic [8:0]   label_write_word,
-  output logic [127:0] label_write_data
+  output logic         label_merge,
+  output logic         label_fetch,
+  output logic [7:0]   label_fetch_word,
+  output logic [7:0]   label_write_word,
+  output logic [255:0] label_write_data
 );
 
   logic         capturing;
@@ -36,6 +41,11 @@
   logic         sample_beat_last;
   logic [127:0] sample_beat_data;
   logic [11:0]  sample_beat_index;
+  logic [127:0] sample_held;
+  logic [10:0]  sample_held_word;
+  logic         sample_pending;
+  logic         sample_pending_next;
+  logic         sample_flush;
   logic         sample_finished;
 
   logic         label_transfer;
@@ -45,7 +55,7 @@
   logic         label_beat_last;
   logic [15:0]  label_beat_data;
   logic [11:0]  label_beat_index;
-  logic [127:0] label_packed;
+  logic [255:0] label_packed;
   logic         label_write_last;
   logic         label_finished;
 
@@ -120,28 +130,71 @@
     end
   end
 
-  // Write one sample word per beat
-  assign sample_write      = sample_beat_valid;
-  assign sample_write_word = sample_beat_index;
-  assign sample_write_data = sample_beat_data;
+  // Hold the even beat of each sample word
+  // A word holds two beats. The pattern is a multiple of 64 beats, so a capture that runs to its end ends on an
+  // odd beat. A stall between the two beats leaves the even one held.
+  always_ff @(posedge clk) begin
+    if (sample_beat_valid && !sample_beat_index[0]) begin
+      sample_held      <= sample_beat_data;
+      sample_held_word <= sample_beat_index[11:1];
+    end
+  end
+
+  // Flush an even beat that a stopped capture leaves without its odd partner
+  // Each beat taken must be stored, as when a word held one beat. The even beat's cycle reads its word, so that
+  // the bank's read data holds the old odd half, and the flush writes the held beat with that half merged in at
+  // the macro's pins. A capture stops by dropping cap_ready, and a core reset drops it a cycle ahead of the rest,
+  // so the flush goes out as the reset begins. The write path takes no reset, so the flush reaches its bank.
+  assign sample_pending_next = sample_beat_valid ? !sample_beat_index[0] : sample_pending;
+
+  always_ff @(posedge clk) begin
+    sample_flush   <= !cap_ready && sample_pending_next;
+    sample_pending <= cap_ready && sample_pending_next;
+  end
 
-  // Pack eight label beats per word
-  for (genvar slot = 0; slot < 8; slot++) begin : g_label_slot
+  // Write one sample word at its odd beat, and read it at its even beat
+  // The even beat fills quarters 0 and 1 of the word and the odd beat quarters 2 and 3. Quarter q of bit i is
+  // stored at bit 4i + q, so that the four bits that a read selects from stand side by side at the macro.
+  assign sample_write      = sample_beat_valid && sample_beat_index[0] || sample_flush;
+  assign sample_merge      = sample_flush;
+  assign sample_fetch      = sample_beat_valid && !sample_beat_index[0];
+  assign sample_write_word = sample_flush ? sample_held_word : sample_beat_index[11:1];
+
+  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_sample_bit
+    assign sample_write_data[4*bit_index]   = sample_held[bit_index];
+    assign sample_write_data[4*bit_index+1] = sample_held[64+bit_index];
+    assign sample_write_data[4*bit_index+2] = sample_beat_data[bit_index];
+    assign sample_write_data[4*bit_index+3] = sample_beat_data[64+bit_index];
+  end
+
+  // Pack sixteen label beats per word
+  for (genvar slot = 0; slot < 16; slot++) begin : g_label_slot
     always_ff @(posedge clk) begin
-      if (label_beat_valid && label_beat_index[2:0] == 3'(slot)) begin
+      if (label_beat_valid && label_beat_index[3:0] == 4'(slot)) begin
         label_packed[16*slot+:16] <= label_beat_data;
       end
     end
   end
 
-  // Write a label word at its eighth beat
-  // The word write takes no reset, so that a word completed by the last beat before a core reset is stored.
+  // Write the label word at its eighth and its sixteenth beat
+  // Each group of eight beats is stored once complete, as when a word held eight beats. The eighth beat's cycle
+  // reads the word, and the write a cycle later merges the old upper eight slots in at the macro's pins. The
+  // word writes take no reset, so that a group completed by the last beat before a core reset is stored.
+  assign label_fetch      = label_beat_valid && label_beat_index[3:0] == 4'd7;
+  assign label_fetch_word = label_beat_index[11:4];
+
   always_ff @(posedge clk) begin
     label_write      <= label_beat_valid && &label_beat_index[2:0];
-    label_write_word <= label_beat_index[11:3];
+    label_merge      <= !label_beat_index[3];
+    label_write_word <= label_beat_index[11:4];
   end
 
-  assign label_write_data = label_packed;
+  // Store bit b of slot s at bit 16b + s, so that a read selects from sixteen neighbouring bits
+  for (genvar slot = 0; slot < 16; slot++) begin : g_label_word_slot
+    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
+      assign label_write_data[16*bit_index+slot] = label_packed[16*slot+bit_index];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (core_reset || capture_abort) begin
diff -ruN a/rtl/tsa_sram.sv b/rtl/tsa_sram.sv
--- a/rtl/tsa_sram.sv	2026-12-24 05:05:16.475348252 +0000
+++ b/rtl/tsa_sram.sv	2026-12-24 05:20:05.711676051 +0000
@@ -1,16 +1,20 @@
-// Single-port bank of 256 x 128 bits
+// Single-port bank of 256 x 256 bits
 
-module tsa_sram (
+module tsa_sram #(
+  parameter logic [255:0] KEPT = '0
+) (
   input  logic         clk,
   input  logic         test_mode,
   input  logic         enable,
   input  logic         write,
+  input  logic         merge,
   input  logic [7:0]   address,
-  input  logic [127:0] write_data,
-  output logic [127:0] read_data
+  input  logic [255:0] write_data,
+  output logic [255:0] read_data
 );
 
-  logic macro_clk;
+  logic         macro_clk;
+  logic [255:0] macro_write_data;
 
   // Clock the macro only in the cycles that access it
   // The macro draws the same energy at each clock edge whether its enable is high or not, so the gate passes
@@ -25,14 +29,19 @@
     .gated_clk   (macro_clk)
   );
 
+  // Keep the stored bits of KEPT in a merging write
+  // The macro has no write mask. A merging write follows a read of the same word, and the read data holds
+  // until the next access, so the kept bits go back from the data outputs.
+  assign macro_write_data = merge ? write_data & ~KEPT | read_data & KEPT : write_data;
+
   // Connect the kit macro
   // Its read data is valid only in the cycle after a cycle with enable high, and holds until the next such
   // cycle, since the macro sees no edge in between.
-  fakeram_256x128 u_macro (
+  fakeram7_256x256 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
-    .wd_in   (write_data),
+    .wd_in   (macro_write_data),
     .clk     (macro_clk),
     .ce_in   (enable)
   );
diff -ruN a/rtl/tsa_window.sv b/rtl/tsa_window.sv
--- a/rtl/tsa_window.sv	2026-12-24 05:05:16.475690885 +0000
+++ b/rtl/tsa_window.sv	2026-12-24 05:20:05.710999432 +0000
@@ -8,11 +8,16 @@
   input  logic                 test_mode,
 
   input  logic                 sample_write,
-  input  logic [11:0]          sample_write_word,
-  input  logic [127:0]         sample_write_data,
+  input  logic                 sample_merge,
+  input  logic                 sample_fetch,
+  input  logic [10:0]          sample_write_word,
+  input  logic [255:0]         sample_write_data,
   input  logic                 label_write,
-  input  logic [8:0]           label_write_word,
-  input  logic [127:0]         label_write_data,
+  input  logic                 label_merge,
+  input  logic                 label_fetch,
+  input  logic [7:0]           label_fetch_word,
+  input  logic [7:0]           label_write_word,
+  input  logic [255:0]         label_write_data,
 
   input  logic                 sample_read,
   input  logic [11:0]          sample_read_word,
@@ -26,15 +31,17 @@
   input  logic                 issue_update,
   input  logic [4:0]           issue_index,
 
-  output logic [15:0]          sample_bank_enable,
-  output logic [15:0]          sample_bank_write,
-  output logic [127:0]         sample_bank_address,
-  output logic [127:0]         sample_bank_write_data,
+  output logic [7:0]           sample_bank_enable,
+  output logic [7:0]           sample_bank_write,
+  output logic [7:0]           sample_bank_merge,
+  output logic [63:0]          sample_bank_address,
+  output logic [255:0]         sample_bank_write_data,
   input  logic [2047:0]        sample_bank_read_data,
-  output logic [1:0]           label_bank_enable,
-  output logic [1:0]           label_bank_write,
-  output logic [15:0]          label_bank_address,
-  output logic [127:0]         label_bank_write_data,
+  output logic                 label_bank_enable,
+  output logic                 label_bank_write,
+  output logic                 label_bank_merge,
+  output logic [7:0]           label_bank_address,
+  output logic [255:0]         label_bank_write_data,
   input  logic [255:0]         label_bank_read_data,
 
   output logic [17*LANES-1:0]  lane_sample,
@@ -43,17 +50,17 @@
 
   localparam int SLICE = 60 / LANES;
 
-  logic [11:0]      sample_word;
+  logic [10:0]      sample_word;
   logic             bank_read;
-  logic [3:0]       bank_read_bank;
-  logic             bank_read_half;
+  logic [2:0]       bank_read_bank;
+  logic [1:0]       bank_read_quarter;
   logic             macro_read;
-  logic [3:0]       macro_read_bank;
-  logic             macro_read_half;
+  logic [2:0]       macro_read_bank;
+  logic [1:0]       macro_read_quarter;
 
-  logic [7:0][63:0] pair_data;
-  logic             pair_valid;
-  logic [2:0]       pair_index;
+  logic [7:0][63:0] bank_data;
+  logic             bank_valid;
+  logic [2:0]       bank_index;
   logic             mux_clk;
   logic [63:0]      mux_data;
   logic             mux_valid;
@@ -65,32 +72,32 @@
   logic             select_update;
   logic             operand_clk;
 
-  logic [8:0]       label_word;
+  logic [7:0]       label_word;
   logic             label_bank_read;
-  logic             label_bank_read_bank;
-  logic [2:0]       label_bank_read_slot;
+  logic [3:0]       label_bank_read_slot;
   logic             label_bank_read_half;
   logic             label_macro_read;
-  logic             label_macro_read_bank;
-  logic [2:0]       label_macro_read_slot;
+  logic [3:0]       label_macro_read_slot;
   logic             label_macro_read_half;
-  logic [127:0]     label_macro_data;
   logic [15:0]      label_beat;
 
   // Drive the sample banks
   // This is cycle 0 of the read. Capture and analysis never run together, so their requests share the registers.
   // The enables take no reset, so that a write already on its way when the core reset asserts still reaches
   // its bank. Their requests come from reset registers, so they clear one cycle later.
-  assign sample_word = sample_write ? sample_write_word : sample_read_word;
+  // Capture reads a word at its even beat, so that a flush can merge the old odd half. An analysis read names a
+  // beat, so its word is the beat index over two.
+  assign sample_word = sample_write || sample_fetch ? sample_write_word : sample_read_word[11:1];
 
-  for (genvar bank = 0; bank < 16; bank++) begin : g_sample_bank
+  for (genvar bank = 0; bank < 8; bank++) begin : g_sample_bank
     logic selected;
 
-    assign selected = (sample_write || sample_read) && sample_word[11:8] == 4'(bank);
+    assign selected = (sample_write || sample_fetch || sample_read) && sample_word[10:8] == 3'(bank);
 
     always_ff @(posedge clk) begin
       sample_bank_enable[bank] <= selected;
       sample_bank_write[bank]  <= selected && sample_write;
+      sample_bank_merge[bank]  <= selected && sample_merge;
     end
 
     always_ff @(posedge clk) begin
@@ -116,69 +123,67 @@
   end
 
   always_ff @(posedge clk) begin
-    bank_read_bank  <= sample_read_word[11:8];
-    bank_read_half  <= sample_read_half;
-    macro_read_bank <= bank_read_bank;
-    macro_read_half <= bank_read_half;
-  end
-
-  // Take the symbol half of a bank pair
-  // This is cycle 2, one register per pair of banks in its channel. The macro data is valid only now.
-  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
-    logic         pair_clk;
-    logic [127:0] even_data;
-    logic [127:0] odd_data;
-    logic [127:0] bank_data;
-    logic [63:0]  half_data;
-
-    assign even_data = sample_bank_read_data[256*pair+:128];
-    assign odd_data  = sample_bank_read_data[256*pair+128+:128];
-    assign bank_data = macro_read_bank[0] ? odd_data : even_data;
+    bank_read_bank     <= sample_read_word[11:9];
+    bank_read_quarter  <= {sample_read_word[0], sample_read_half};
+    macro_read_bank    <= bank_read_bank;
+    macro_read_quarter <= bank_read_quarter;
+  end
+
+  // Take the symbol's quarter of the bank's word
+  // This is cycle 2, one register per bank in its channel. The macro data is valid only now.
+  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
+    logic         bank_clk;
+    logic [255:0] word_data;
+    logic [63:0]  quarter_data;
+
+    assign word_data = sample_bank_read_data[256*bank+:256];
 
     tsa_clock_gate u_gate (
       .clk         (clk),
-      .enable      (macro_read && macro_read_bank[3:1] == 3'(pair)),
+      .enable      (macro_read && macro_read_bank == 3'(bank)),
       .test_enable (test_mode),
-      .gated_clk   (pair_clk)
+      .gated_clk   (bank_clk)
     );
 
-    always_ff @(posedge pair_clk) begin
-      half_data <= macro_read_half ? bank_data[127:64] : bank_data[63:0];
+    always_ff @(posedge bank_clk) begin
+      for (int bit_index = 0; bit_index < 64; bit_index++) begin
+        quarter_data[bit_index] <= word_data[4*bit_index+macro_read_quarter];
+      end
     end
 
-    assign pair_data[pair] = half_data;
+    assign bank_data[bank] = quarter_data;
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      pair_valid <= 1'b0;
+      bank_valid <= 1'b0;
     end else begin
-      pair_valid <= macro_read;
+      bank_valid <= macro_read;
     end
   end
 
   always_ff @(posedge clk) begin
-    pair_index <= macro_read_bank[3:1];
+    bank_index <= macro_read_bank;
   end
 
-  // Select the pair
+  // Select the bank
   // This is cycle 3, at the east end of the band.
   tsa_clock_gate u_mux_gate (
     .clk         (clk),
-    .enable      (pair_valid),
+    .enable      (bank_valid),
     .test_enable (test_mode),
     .gated_clk   (mux_clk)
   );
 
   always_ff @(posedge mux_clk) begin
-    mux_data <= pair_data[pair_index];
+    mux_data <= bank_data[bank_index];
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       mux_valid <= 1'b0;
     end else begin
-      mux_valid <= pair_valid;
+      mux_valid <= bank_valid;
     end
   end
 
@@ -261,24 +266,27 @@
     end
   end
 
-  // Drive the label banks
-  // As for the samples, the enables take no reset.
-  assign label_word = label_write ? label_write_word : label_read_word;
-
-  for (genvar bank = 0; bank < 2; bank++) begin : g_label_bank
-    logic selected;
-
-    assign selected = (label_write || label_read) && label_word[8] == 1'(bank);
-
-    always_ff @(posedge clk) begin
-      label_bank_enable[bank] <= selected;
-      label_bank_write[bank]  <= selected && label_write;
+  // Drive the label bank
+  // As for the samples, the enable takes no reset. An analysis read names a group of eight beats, so its word is
+  // the group's index over two.
+  always_comb begin
+    label_word = label_read_word[8:1];
+    if (label_write) begin
+      label_word = label_write_word;
+    end else if (label_fetch) begin
+      label_word = label_fetch_word;
     end
+  end
 
-    always_ff @(posedge clk) begin
-      if (selected) begin
-        label_bank_address[8*bank+:8] <= label_word[7:0];
-      end
+  always_ff @(posedge clk) begin
+    label_bank_enable <= label_write || label_fetch || label_read;
+    label_bank_write  <= label_write;
+    label_bank_merge  <= label_write && label_merge;
+  end
+
+  always_ff @(posedge clk) begin
+    if (label_write || label_fetch || label_read) begin
+      label_bank_address <= label_word;
     end
   end
 
@@ -298,18 +306,17 @@
   end
 
   always_ff @(posedge clk) begin
-    label_bank_read_bank  <= label_read_word[8];
-    label_bank_read_slot  <= label_read_slot;
+    label_bank_read_slot  <= {label_read_word[0], label_read_slot};
     label_bank_read_half  <= label_read_half;
-    label_macro_read_bank <= label_bank_read_bank;
     label_macro_read_slot <= label_bank_read_slot;
     label_macro_read_half <= label_bank_read_half;
   end
 
   // Take the symbol's labels
-  // The label banks sit beside the east region, so one register after the macro is enough.
-  assign label_macro_data = label_macro_read_bank ? label_bank_read_data[255:128] : label_bank_read_data[127:0];
-  assign label_beat       = label_macro_data[{label_macro_read_slot, 4'b0000}+:16];
+  // The label bank sits beside the east region, so one register after the macro is enough.
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_label_bit
+    assign label_beat[bit_index] = label_bank_read_data[16*bit_index+label_macro_read_slot];
+  end
 
   always_ff @(posedge clk) begin
     if (label_macro_read) begin
