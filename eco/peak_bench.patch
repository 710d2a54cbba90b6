--- a/tb/hessian_tsa_tb.sv
+++ b/tb/hessian_tsa_tb.sv
@@ -12,10 +12,13 @@
   localparam logic [11:0] ADDRESS_CONFIG = 12'h014;
   localparam logic [11:0] ADDRESS_RESULTS = 12'h040;
   localparam logic [11:0] ADDRESS_SYMBOLS_COUNTED = 12'h060;
+  localparam logic [11:0] ADDRESS_PEAKS = 12'h064;
+  localparam logic [11:0] ADDRESS_PEAKS_END = 12'h070;
   localparam logic [11:0] ADDRESS_TRIBUTARIES = 12'h080;
   localparam logic [11:0] ADDRESS_TRIBUTARIES_END = 12'h0BC;
   localparam logic [31:0] ID_VALUE = 32'h5453_4131;
   localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] CAPS_VALUE = 32'h116;
   localparam logic [31:0] IRQ_ENABLE_FIELDS = 32'h3;
 
   localparam logic [31:0] CTRL_CAPTURE = 32'h1;
@@ -37,10 +40,12 @@
   localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{32'h7F, 32'h1FFF, 32'h3F, 32'h1F, 32'h3FFF, 32'h1F,
                                                           32'h3FFF, 32'hFF_FFFF, 32'hFFFF};
 
-  // results in register order: four power figures, SYMBOLS_COUNTED, then eight tributary figures
-  localparam int RESULT_COUNT = 13;
+  // results: four power figures, SYMBOLS_COUNTED, eight tributary figures, then the four peak registers
+  localparam int RESULT_COUNT = 17;
   localparam int RESULT_SYMBOLS = 4;
   localparam int RESULT_TRIBUTARIES = 5;
+  localparam int RESULT_PEAKS = 13;
+  localparam int PEAK_COUNT = 4;
 
   localparam int RESET_CORE = 1;
   localparam int RESET_FABRIC = 2;
@@ -130,6 +135,7 @@
   logic [31:0] case_config [CONFIG_COUNT];
   logic [47:0] case_expected [RESULT_COUNT];
   logic [47:0] case_tributaries [8];
+  logic [31:0] case_peaks [PEAK_COUNT];
   int          case_blocks;
   int          case_beats;
   int          case_length;
@@ -139,6 +145,10 @@
   logic [47:0] results [RESULT_COUNT];
   logic [47:0] reference [RESULT_COUNT];
 
+  // peak register timing
+  realtime     irq_rise_time;
+  int          peak_read_lag;
+
   // fabric ports just before an edge
   logic        before_hsel;
   logic [11:0] before_haddr;
@@ -347,10 +357,20 @@
       10: return "ERROR_YI";
       11: return "SIGNAL_YQ";
       12: return "ERROR_YQ";
+      13: return "PEAK_ERROR_X";
+      14: return "PEAK_SYMBOL_X";
+      15: return "PEAK_ERROR_Y";
+      16: return "PEAK_SYMBOL_Y";
       default: return "?";
     endcase
   endfunction
 
+  // tell a result of one register word from one of two
+  function automatic bit single_word(input int index);
+    /*verilator no_inline_task*/
+    return index == RESULT_SYMBOLS || index >= RESULT_PEAKS;
+  endfunction
+
   // locate a result's low word
   function automatic logic [11:0] result_address(input int index);
     /*verilator no_inline_task*/
@@ -360,6 +380,9 @@
     if (index == RESULT_SYMBOLS) begin
       return ADDRESS_SYMBOLS_COUNTED;
     end
+    if (index >= RESULT_PEAKS) begin
+      return ADDRESS_PEAKS + 12'(4 * (index - RESULT_PEAKS));
+    end
     return ADDRESS_TRIBUTARIES + 12'(8 * (index - RESULT_TRIBUTARIES));
   endfunction
 
@@ -367,10 +390,10 @@
   function automatic string register_name(input logic [11:0] address);
     /*verilator no_inline_task*/
     for (int index = 0; index < RESULT_COUNT; index++) begin
-      if (index != RESULT_SYMBOLS && address == result_address(index)) begin
-        return {result_name(index), "_LO"};
+      if (address == result_address(index)) begin
+        return single_word(index) ? result_name(index) : {result_name(index), "_LO"};
       end
-      if (index != RESULT_SYMBOLS && address == result_address(index) + 12'h004) begin
+      if (!single_word(index) && address == result_address(index) + 12'h004) begin
         return {result_name(index), "_HI"};
       end
     end
@@ -639,9 +662,16 @@
 
   // load a case
   task automatic load_case(input string name);
+    load_case_from("tests/cases/", name);
+  endtask
+
+  // load a case from a folder of cases, with its peaks from tests/peak
+  task automatic load_case_from(input string cases, input string name);
     string folder;
+    string peak_file;
     int handle;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases, name, "/"};
+    peak_file = {"tests/peak/", name, "/expected_peak.hex"};
     foreach (case_config[index]) begin
       case_config[index] = 32'hFFFF_FFFF;
     end
@@ -651,18 +681,33 @@
     foreach (case_tributaries[index]) begin
       case_tributaries[index] = 48'hFFFF_FFFF_FFFF;
     end
+    foreach (case_peaks[index]) begin
+      case_peaks[index] = 32'hFFFF_FFFF;
+    end
     handle = $fopen({folder, "config.hex"}, "r");
     if (handle == 0) begin
       fail({"cannot open ", folder, "config.hex"});
       return;
     end
     $fclose(handle);
+    handle = $fopen(peak_file, "r");
+    if (handle == 0) begin
+      fail({"cannot open ", peak_file});
+      return;
+    end
+    $fclose(handle);
     $readmemh({folder, "config.hex"}, case_config);
     $readmemh({folder, "expected.hex"}, case_expected, 0, RESULT_SYMBOLS);
     $readmemh({folder, "expected_tributary.hex"}, case_tributaries);
     foreach (case_tributaries[index]) begin
       case_expected[RESULT_TRIBUTARIES + index] = case_tributaries[index];
     end
+
+    // No peak reaches 0xFFFF_FFFF, since an error power is at most 2^31
+    $readmemh(peak_file, case_peaks);
+    foreach (case_peaks[index]) begin
+      case_expected[RESULT_PEAKS + index] = 48'(case_peaks[index]);
+    end
     sample_source.load({folder, "samples.hex"});
     label_source.load({folder, "labels.hex"});
     case_name = name;
@@ -674,6 +719,7 @@
     check(case_config[CONFIG_TAP_INIT] !== 32'hFFFF_FFFF, {folder, "config.hex is incomplete"});
     check(case_expected[4] !== 48'hFFFF_FFFF_FFFF, {folder, "expected.hex is incomplete"});
     check(case_tributaries[7] !== 48'hFFFF_FFFF_FFFF, {folder, "expected_tributary.hex is incomplete"});
+    check(case_peaks[PEAK_COUNT - 1] !== 32'hFFFF_FFFF, {peak_file, " is incomplete"});
     report(tributary_sum_message(case_expected, {folder, "expected_tributary.hex"}));
     check(sample_source.beats[case_beats - 1] !== '0 || sample_source.beats[case_beats - 2] !== '0,
           {folder, "samples.hex is incomplete"});
@@ -694,7 +740,7 @@
     lanes = caps[3:0];
     check(lanes >= 3 && lanes <= 6, $sformatf("CAPS gives %0d lanes, outside 3 to 6", lanes));
     check(caps[7:4] == REVISION, $sformatf("CAPS is 0x%08h, revision %0d expected", caps, REVISION));
-    check(caps[31:8] == 0, $sformatf("CAPS is 0x%08h, with bits set above the revision", caps));
+    check(caps[31:8] == 24'h1, $sformatf("CAPS is 0x%08h, PEAK alone expected above the revision", caps));
   endtask
 
   // bound an analysis's length
@@ -754,9 +800,11 @@
     logic [31:0] low;
     logic [31:0] high;
     for (int index = 0; index < RESULT_COUNT; index++) begin
-      if (index == RESULT_SYMBOLS) begin
-        read_register(ADDRESS_SYMBOLS_COUNTED, low);
-        check_value(low[31:14], 0, "SYMBOLS_COUNTED above bit 13");
+      if (single_word(index)) begin
+        read_register(result_address(index), low);
+        if (index == RESULT_SYMBOLS) begin
+          check_value(low[31:14], 0, "SYMBOLS_COUNTED above bit 13");
+        end
         results[index] = 48'(low);
         continue;
       end
@@ -821,7 +869,7 @@
     for (int index = 0; index < CONFIG_COUNT; index++) begin
       read_expect(ADDRESS_CONFIG + 12'(4 * index), CONFIG_DEFAULT[index]);
     end
-    for (int address = ADDRESS_RESULTS; address <= ADDRESS_SYMBOLS_COUNTED; address += 4) begin
+    for (int address = ADDRESS_RESULTS; address <= ADDRESS_PEAKS_END; address += 4) begin
       read_expect(12'(address), 32'h0);
     end
     for (int address = ADDRESS_TRIBUTARIES; address <= ADDRESS_TRIBUTARIES_END; address += 4) begin
@@ -946,7 +994,8 @@
 
   // shift a result from one NOISE_POWER to another
   // NOISE_POWER takes no part in the equalizer, so every active symbol only subtracts a different amount. The
-  // quadrature tributaries subtract NOISE_POWER >> 1 and the in-phase ones the rest.
+  // quadrature tributaries subtract NOISE_POWER >> 1 and the in-phase ones the rest. The peaks are taken
+  // before NOISE_POWER is subtracted and do not move.
   function automatic logic [47:0] noise_shifted(input int index, input logic [47:0] value, input logic [47:0] count,
                                                 input logic [31:0] old_noise, input logic [31:0] new_noise);
     /*verilator no_inline_task*/
@@ -954,7 +1003,7 @@
     longint new_part;
     old_part = longint'(old_noise);
     new_part = longint'(new_noise);
-    if (index == RESULT_SYMBOLS) begin
+    if (single_word(index)) begin
       return value;
     end
     if (index >= RESULT_TRIBUTARIES) begin
@@ -984,7 +1033,7 @@
                                                   input bit new_seen);
     /*verilator no_inline_task*/
     string name;
-    name = index == RESULT_SYMBOLS ? result_name(index) : {result_name(index), high ? "_HI" : "_LO"};
+    name = single_word(index) ? result_name(index) : {result_name(index), high ? "_HI" : "_LO"};
     if (value !== old_word && value !== new_word) begin
       return $sformatf("%s read 0x%08h while an analysis ended, neither the old 0x%08h nor the new 0x%08h", name,
                        value, old_word, new_word);
@@ -1019,7 +1068,7 @@
     while (!last_sweep) begin
       last_sweep = !status[0];
       for (int index = 0; index < RESULT_COUNT; index++) begin
-        for (int half = 0; half < (index == RESULT_SYMBOLS ? 1 : 2); half++) begin
+        for (int half = 0; half < (single_word(index) ? 1 : 2); half++) begin
           old_word = result_word(old_results[index], half[0]);
           new_word = result_word(new_results[index], half[0]);
           read_register(result_address(index) + 12'(4 * half), value);
@@ -1177,6 +1226,7 @@
     load_case("short");
     note("reset values");
     check_register_defaults();
+    read_expect(ADDRESS_CAPS, CAPS_VALUE);
     addresses = '{12'h038, 12'h03C, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074, 12'h078, 12'h07C, 12'h0C0,
                   12'h100, 12'h400, 12'h800, 12'hFFC};
     foreach (addresses[index]) begin
@@ -1230,6 +1280,7 @@
     read_expect(ADDRESS_ID, ID_VALUE);
     write_register(ADDRESS_CAPS, 32'hFFFF_FFFF);
     read_lanes();
+    read_expect(ADDRESS_CAPS, CAPS_VALUE);
     write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
     read_expect(ADDRESS_STATUS, 32'h0);
     for (int address = ADDRESS_RESULTS; address <= ADDRESS_TRIBUTARIES_END; address += 4) begin
@@ -1437,7 +1488,7 @@
     // read the gaps between the result registers and their aliases higher up
     note("unmapped addresses around the loaded result registers");
     for (int address = 12'h038; address <= 12'h0FC; address += 4) begin
-      if (address < ADDRESS_RESULTS || (address > ADDRESS_SYMBOLS_COUNTED && address < ADDRESS_TRIBUTARIES)
+      if (address < ADDRESS_RESULTS || (address > ADDRESS_PEAKS_END && address < ADDRESS_TRIBUTARIES)
           || address > ADDRESS_TRIBUTARIES_END) begin
         read_expect(12'(address), 32'h0);
       end
@@ -1450,7 +1501,7 @@
     for (int index = 0; index < RESULT_COUNT; index++) begin
       read_register(result_address(index), value);
       write_register(result_address(index), ~value);
-      if (index != RESULT_SYMBOLS) begin
+      if (!single_word(index)) begin
         read_register(result_address(index) + 12'h004, value);
         write_register(result_address(index) + 12'h004, ~value);
       end
@@ -2653,6 +2704,250 @@
                    edges_checked, reads_checked));
   endtask
 
+  // Peak error registers
+
+  // note when irq_done rises
+  always @(posedge irq_done) begin
+    irq_rise_time = $realtime;
+  end
+
+  // count fabric_clk edges from irq_done's rise to a transfer's address phase
+  function automatic int edges_after(input realtime rise, input realtime taken);
+    /*verilator no_inline_task*/
+    return int'((taken - rise) / FABRIC_PERIOD);
+  endfunction
+
+  // find which edge's registers a read shows
+  // STATUS is read in every cycle while a capture ends. irq_done rises at the edge that sets DONE, and the
+  // first read that shows DONE gives the lag from that edge to the address phase that sees it.
+  task automatic measure_read_lag();
+    int tickets [$];
+    int control;
+    int ticket;
+    logic [31:0] status;
+    logic [31:0] unused;
+    realtime deadline;
+    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
+    restart_sources(case_beats, 0, 1);
+    irq_rise_time = -1.0;
+    peak_read_lag = -1;
+    deadline = $realtime + case_beats * 2 * core_period + 200.0;
+    control = queue_transfer(ADDRESS_CTRL, 1'b1, CTRL_CAPTURE);
+    tickets.push_back(queue_transfer(ADDRESS_STATUS, 1'b0, 32'h0));
+    finish_transfer(control, 1'b0, unused);
+    while (peak_read_lag < 0 && $realtime < deadline) begin
+      while (tickets.size() < 3) begin
+        tickets.push_back(queue_transfer(ADDRESS_STATUS, 1'b0, 32'h0));
+      end
+      ticket = tickets.pop_front();
+      finish_transfer(ticket, 1'b0, status);
+      if (status[1]) begin
+        check(irq_rise_time >= 0.0, "STATUS shows DONE, but irq_done has not risen");
+        peak_read_lag = edges_after(irq_rise_time, bus.ticket_taken[ticket]);
+      end
+    end
+    while (tickets.size() > 0) begin
+      finish_transfer(tickets.pop_front(), 1'b0, status);
+    end
+    check(peak_read_lag == 0 || peak_read_lag == 1,
+          $sformatf("the first read of STATUS with DONE was taken %0d fabric edges after irq_done rose",
+                    peak_read_lag));
+    note($sformatf("a read taken %0d fabric edge(s) after irq_done rises is the first to show DONE",
+                   peak_read_lag));
+    write_register(ADDRESS_STATUS, STATUS_DONE);
+    check_value(sample_source.transferred, case_beats, "sample beats taken");
+    check_value(label_source.transferred, case_beats, "label beats taken");
+  endtask
+
+  // check one read of a peak register taken while an analysis runs or ends
+  function automatic string peak_read_message(input logic [11:0] address, input logic [31:0] value,
+                                              input int edges, input bit loaded, input logic [31:0] old_word,
+                                              input logic [31:0] new_word);
+    /*verilator no_inline_task*/
+    string place;
+    if (value === (loaded ? new_word : old_word)) begin
+      return "";
+    end
+    place = $sformatf("%0d fabric edges from the first read that shows DONE", edges);
+    if (edges <= -1000) begin
+      place = "before irq_done rose";
+    end
+    return $sformatf("%s read 0x%08h %s, expected the %s value 0x%08h", register_name(address), value, place,
+                     loaded ? "new" : "old", loaded ? new_word : old_word);
+  endfunction
+
+  // start an analysis and read the peak registers from the next cycle on until after DONE
+  // The reads run in every cycle just after the start and around the expected end, and every 16 cycles in
+  // between. Each must show the old values up to the edge that sets DONE and the new values from that edge on.
+  task automatic watch_peaks(input logic [47:0] old_results [RESULT_COUNT]);
+    int tickets [$];
+    int control;
+    int ticket;
+    int next;
+    int edges;
+    int index;
+    int boundary [2];
+    int reads;
+    logic [31:0] value;
+    realtime start;
+    realtime dense_until;
+    realtime dense_from;
+    realtime deadline;
+    bit dense;
+    bit finished;
+    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
+    read_expect(ADDRESS_STATUS, 32'h0);
+    irq_rise_time = -1.0;
+    start = $realtime;
+    dense_until = start + 64 * FABRIC_PERIOD;
+    dense_from = start + case_passes * case_length * (120 / lanes) * core_period - 200.0;
+    deadline = start + analysis_time(case_passes, case_length);
+    boundary = '{0, 0};
+    reads = 0;
+    next = 0;
+    finished = 1'b0;
+    control = queue_transfer(ADDRESS_CTRL, 1'b1, CTRL_ANALYZE);
+    tickets.push_back(queue_transfer(ADDRESS_PEAKS, 1'b0, 32'h0));
+    finish_transfer(control, 1'b0, value);
+    while (!finished || tickets.size() > 0) begin
+      dense = $realtime < dense_until || $realtime > dense_from;
+      while (!finished && tickets.size() < (dense ? 3 : 1)) begin
+        next = (next + 1) % PEAK_COUNT;
+        tickets.push_back(queue_transfer(ADDRESS_PEAKS + 12'(4 * next), 1'b0, 32'h0));
+      end
+      ticket = tickets.pop_front();
+      finish_transfer(ticket, 1'b0, value);
+      index = RESULT_PEAKS + (bus.ticket_address[ticket] - ADDRESS_PEAKS) / 4;
+      edges = -1000;
+      if (irq_rise_time >= 0.0) begin
+        edges = edges_after(irq_rise_time, bus.ticket_taken[ticket]) - peak_read_lag;
+      end
+      report(peak_read_message(bus.ticket_address[ticket], value, edges, edges >= 0, old_results[index][31:0],
+                               case_expected[index][31:0]));
+      if (edges == -1 || edges == 0) begin
+        boundary[edges + 1] = boundary[edges + 1] + 1;
+      end
+      reads = reads + 1;
+      if (!dense) begin
+        wait_fabric(16);
+      end
+      if (edges > 8) begin
+        finished = 1'b1;
+      end
+      if (!finished && $realtime > deadline) begin
+        fail($sformatf("irq_done did not rise within %0.1f ns of the start", deadline - start));
+        finished = 1'b1;
+      end
+    end
+    check(boundary[0] > 0 && boundary[1] > 0,
+          "no peak register was read in the cycles just before and at the edge that set DONE");
+    note($sformatf("%0d reads of the peak registers from the start through DONE, %0.1f ns", reads,
+                   irq_rise_time - start));
+    read_expect(ADDRESS_STATUS, STATUS_DONE);
+    write_register(ADDRESS_STATUS, STATUS_DONE);
+  endtask
+
+  // compare results with values kept from an earlier analysis
+  task automatic check_kept(input string label, input logic [47:0] kept [RESULT_COUNT]);
+    for (int index = 0; index < RESULT_COUNT; index++) begin
+      check_value(results[index], kept[index], {label, " ", result_name(index)});
+    end
+  endtask
+
+  // print the peaks as read
+  task automatic note_peaks(input string label);
+    note($sformatf("%s: PEAK_ERROR_X 0x%08h at %0d, PEAK_ERROR_Y 0x%08h at %0d, model 0x%08h at %0d, 0x%08h at %0d",
+                   label, results[RESULT_PEAKS][31:0], results[RESULT_PEAKS + 1], results[RESULT_PEAKS + 2][31:0],
+                   results[RESULT_PEAKS + 3], case_expected[RESULT_PEAKS][31:0], case_expected[RESULT_PEAKS + 1],
+                   case_expected[RESULT_PEAKS + 2][31:0], case_expected[RESULT_PEAKS + 3]));
+  endtask
+
+  // capture a peak case and check that the capture leaves the results
+  task automatic capture_peak_case(input string name, input logic [47:0] kept [RESULT_COUNT]);
+    load_case_from("tests/peak/", name);
+    configure_case();
+    capture_case(0, 1);
+    read_results();
+    check_kept({"after the capture of ", name, ":"}, kept);
+  endtask
+
+  // run the peak cases in turn, with an abort and the resets between them
+  task automatic run_peak();
+    logic [47:0] kept [RESULT_COUNT];
+
+    note("peak registers from a fabric reset");
+    pulse_reset(RESET_FABRIC, 1'b0);
+    load_case_from("tests/peak/", "tie");
+    check_register_defaults();
+    read_expect(ADDRESS_CAPS, CAPS_VALUE);
+    foreach (kept[index]) begin
+      kept[index] = '0;
+    end
+
+    note("tie: equal peaks in every segment, the first kept");
+    configure_case();
+    measure_read_lag();
+    analyze(case_passes, case_length);
+    note_peaks("tie");
+    check_results("tie");
+    kept = case_expected;
+
+    note("zero: no error at any active symbol, the peaks at the first one");
+    capture_peak_case("zero", kept);
+    analyze(case_passes, case_length);
+    note_peaks("zero");
+    check_results("zero");
+    kept = case_expected;
+
+    note("last: the peak at the last active symbol, watched from the start through DONE");
+    capture_peak_case("last", kept);
+    watch_peaks(kept);
+    read_results();
+    note_peaks("last");
+    check_results("last");
+    kept = case_expected;
+
+    note("first: core reset in the middle of the last pass, after the peak");
+    capture_peak_case("first", kept);
+    write_register(ADDRESS_CTRL, CTRL_ANALYZE);
+    #((case_passes - 0.5) * case_length * (120 / lanes) * core_period);
+    read_expect(ADDRESS_STATUS, STATUS_BUSY);
+    pulse_reset(RESET_CORE, 1'b1);
+    read_expect(ADDRESS_STATUS, STATUS_ABORTED);
+    write_register(ADDRESS_STATUS, STATUS_ABORTED);
+    read_results();
+    check_kept("last kept over the aborted analysis of first:", kept);
+
+    note("first: the peak at the first active symbol of the last pass, watched from the start through DONE");
+    watch_peaks(kept);
+    read_results();
+    note_peaks("first");
+    check_results("first");
+
+    note("a core reset while idle keeps the peaks");
+    pulse_reset(RESET_CORE, 1'b0);
+    read_expect(ADDRESS_STATUS, 32'h0);
+    read_results();
+    check_results("first kept over an idle core reset:");
+
+    note("a fabric reset clears the peaks");
+    pulse_reset(RESET_FABRIC, 1'b0);
+    check_register_defaults();
+
+    note("saturated: error power 2^31 at many symbols, the first kept");
+    foreach (kept[index]) begin
+      kept[index] = '0;
+    end
+    capture_peak_case("saturated", kept);
+    analyze(case_passes, case_length);
+    note_peaks("saturated");
+    check_results("saturated");
+
+    note("both resets clear the peaks");
+    pulse_reset(RESET_BOTH, 1'b0);
+    check_register_defaults();
+  endtask
+
   // Main
 
   // run each test in its own process
@@ -2741,6 +3036,12 @@
     test_finished = 1'b1;
   end
 
+  initial begin
+    wait (test_number == 15);
+    run_peak();
+    test_finished = 1'b1;
+  end
+
   // stop a hung run
   // The limits are about three times a run's length at three lanes.
   initial begin
@@ -2785,6 +3086,8 @@
     case_beats = 64;
     case_length = 1024;
     case_passes = 1;
+    irq_rise_time = -1.0;
+    peak_read_lag = 1;
     foreach (results[index]) begin
       results[index] = '0;
       reference[index] = '0;
@@ -2842,6 +3145,7 @@
           "sweep": test_number = 12;
           "large": test_number = 13;
           "abort_interrupt": test_number = 14;
+          "peak": test_number = 15;
           default: test_number = 0;
         endcase
         if (test_number == 0) begin
