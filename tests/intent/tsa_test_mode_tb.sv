// Capture and analysis in test mode

module tsa_test_mode_tb;

  localparam int BLOCKS = 64;
  localparam int SYMBOLS = 128 * BLOCKS;
  localparam int BEATS = SYMBOLS / 2;
  localparam int PASS_LENGTH = 1024;
  localparam int AMPLITUDE = 24;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] PATTERN_BLOCKS = 12'h014;
  localparam logic [11:0] LABEL_OFFSET = 12'h018;
  localparam logic [11:0] PILOT_OFFSET = 12'h01C;
  localparam logic [11:0] PASS_COUNT = 12'h020;
  localparam logic [11:0] PASS_LENGTH_REGISTER = 12'h024;
  localparam logic [11:0] REF_AMPLITUDE = 12'h02C;
  localparam logic [11:0] SYMBOLS_COUNTED = 12'h060;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         cap_valid = 1'b0;
  logic         cap_ready;
  logic [127:0] cap_data = '0;
  logic         lbl_valid = 1'b0;
  logic         lbl_ready;
  logic [15:0]  lbl_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq_done;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  real core_period_ns = 0.91428;
  real fabric_period_ns = 2.5;
  int  errors = 0;

  hessian_tsa dut (.*);

  // Close the bus as a single-slave interconnect does
  assign hready = hreadyout;

  // Run both clocks
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2) core_clk = !core_clk;
  end

  initial begin
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    forever #(fabric_period_ns / 2) fabric_clk = !fabric_clk;
  end

  function automatic void fail(string message);
    $display("FAIL %s", message);
    errors++;
  endfunction

  // Pattern of the run
  // Labels and samples are a hash of the position, and the samples are the labels' points with a little noise,
  // so that the analysis locks and counts symbols.
  function automatic logic [7:0] label_at(int position);
    logic [31:0] hash = 32'(position) * 32'h9E37_79B1;
    return hash[31:24];
  endfunction

  function automatic int level(logic [1:0] bits);
    return 2 * int'(bits) - 3;
  endfunction

  function automatic int noise(int sample, int part);
    logic [31:0] hash = (32'(sample) * 32'h85EB_CA6B) ^ (32'(part) * 32'hC2B2_AE35);
    return int'(hash[18:16]) - 4;
  endfunction

  function automatic logic [7:0] part_at(int sample, int part);
    int position = (sample / 2) % SYMBOLS;
    int next = (position + 1) % SYMBOLS;
    logic [3:0] here = part < 2 ? label_at(position)[3:0] : label_at(position)[7:4];
    logic [3:0] there = part < 2 ? label_at(next)[3:0] : label_at(next)[7:4];
    int value = AMPLITUDE * (part % 2 == 0 ? level(here[1:0]) : level(here[3:2]));
    if (sample % 2 == 1) begin
      value = (value + AMPLITUDE * (part % 2 == 0 ? level(there[1:0]) : level(there[3:2]))) / 2;
    end
    return 8'(value + noise(sample, part));
  endfunction

  function automatic int position_of(int beat);
    return 128 * (beat % BLOCKS) + 2 * (beat / BLOCKS);
  endfunction

  function automatic logic [127:0] sample_beat(int beat);
    logic [127:0] data;
    for (int slot = 0; slot < 4; slot++) begin
      for (int part = 0; part < 4; part++) begin
        data[32*slot+8*part +: 8] = part_at(2 * position_of(beat) + slot, part);
      end
    end
    return data;
  endfunction

  function automatic logic [15:0] label_beat(int beat);
    return {label_at(position_of(beat) + 1), label_at(position_of(beat))};
  endfunction

  // Count the symbols clear of the seam after the first pilot that takes part
  // The offsets are zero and the pass is shorter than the pattern, so one segment covers the pass.
  function automatic int active_symbols();
    int count = 0;
    bit locked = 1'b0;
    for (int position = 0; position < PASS_LENGTH; position++) begin
      bit clear = position >= 4 && position <= SYMBOLS - 4;
      count += int'(clear && locked);
      locked |= clear && position % 64 == 0;
    end
    return count;
  endfunction

  // Bus transfers
  // Each task starts just after a fabric clock edge and drives with nonblocking assignments, so the slave
  // samples the address phase at the next edge.
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    do @(posedge fabric_clk); while (!hreadyout);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    do @(posedge fabric_clk); while (!hreadyout);
    if (hresp) fail($sformatf("write of 0x%08x to 0x%03x got ERROR", data, address));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    do @(posedge fabric_clk); while (!hreadyout);
    hsel <= 1'b0;
    htrans <= 2'b00;
    do @(posedge fabric_clk); while (!hreadyout);
    data = hrdata;
    if (hresp) fail($sformatf("read of 0x%03x got ERROR", address));
  endtask

  // Wait for the done interrupt, then clear DONE
  task automatic wait_done(string operation, int limit_ns);
    fork
      wait (irq_done === 1'b1);
      #(limit_ns * 1ns);
    join_any
    disable fork;
    @(posedge fabric_clk);
    if (irq_done !== 1'b1) begin
      fail($sformatf("%s did not end within %0d ns", operation, limit_ns));
      finish();
    end
    bus_write(STATUS, 32'h2);
  endtask

  // Stream the pattern's beats
  task automatic send_samples();
    for (int beat = 0; beat < BEATS; beat++) begin
      cap_valid <= 1'b1;
      cap_data <= sample_beat(beat);
      do @(posedge core_clk); while (!cap_ready);
    end
    cap_valid <= 1'b0;
  endtask

  task automatic send_labels();
    for (int beat = 0; beat < BEATS; beat++) begin
      lbl_valid <= 1'b1;
      lbl_data <= label_beat(beat);
      do @(posedge core_clk); while (!lbl_ready);
    end
    lbl_valid <= 1'b0;
  endtask

  // Report the counts of the test mode check and the verdict
  task automatic finish();
    tsa_sram_intent_counts::counts_t total = '0;
    string bank;
    if (test_mode) begin
      if (tsa_sram_intent_counts::banks.first(bank)) begin
        do begin
          tsa_sram_intent_counts::counts_t counts = tsa_sram_intent_counts::banks[bank];
          $display("test mode counts: %s checks %0d edges %0d writes %0d reads %0d", bank, counts.checks,
                   counts.edges, counts.writes, counts.reads);
          if (counts.checks == 0 || counts.writes == 0 || counts.reads == 0) begin
            fail($sformatf("%s was not written and read under the test mode check", bank));
          end
          if (counts.edges != counts.checks) begin
            fail($sformatf("%s missed %0d clock edges in test mode", bank, counts.checks - counts.edges));
          end
          total.checks += counts.checks;
          total.edges += counts.edges;
          total.writes += counts.writes;
          total.reads += counts.reads;
        end while (tsa_sram_intent_counts::banks.next(bank));
      end
      $display("test mode counts: %0d banks checks %0d edges %0d writes %0d reads %0d",
               tsa_sram_intent_counts::banks.num(), total.checks, total.edges, total.writes, total.reads);
      if (total.checks == 0) fail("the test mode check never fired");
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  logic [31:0] value;
  logic [31:0] results [9];

  initial begin
    void'($value$plusargs("test_mode=%d", test_mode));
    $display("test mode run: test_mode %0d, core clock %0.5f ns, fabric clock %0.3f ns", test_mode,
             core_period_ns, fabric_period_ns);

    // Hold both resets for 50 ns, then release each between its clock's edges
    #50ns;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (8) @(posedge fabric_clk);

    // Identify the block and configure the run
    bus_read(ID, value);
    if (value !== 32'h5453_4131) fail($sformatf("ID reads 0x%08x", value));
    bus_write(PATTERN_BLOCKS, BLOCKS);
    bus_write(LABEL_OFFSET, 0);
    bus_write(PILOT_OFFSET, 0);
    bus_write(PASS_COUNT, 1);
    bus_write(PASS_LENGTH_REGISTER, PASS_LENGTH);
    bus_write(REF_AMPLITUDE, 16 * AMPLITUDE);
    bus_write(IRQ_ENABLE, 1);

    // Capture the whole pattern, which writes every bank
    $display("capture of %0d beats", BEATS);
    bus_write(CTRL, 32'h1);
    fork
      send_samples();
      send_labels();
      wait_done("the capture", 20 * BEATS);
    join

    // Analyze one pass, whose window reads every bank
    $display("analysis of %0d symbols", PASS_LENGTH);
    bus_write(CTRL, 32'h2);
    wait_done("the analysis", 40 * PASS_LENGTH);

    // Read the results
    for (int index = 0; index < 8; index++) begin
      bus_read(12'h040 + 12'(4 * index), results[index]);
    end
    bus_read(SYMBOLS_COUNTED, results[8]);
    $display("results: SIGNAL_X %08x_%08x ERROR_X %08x_%08x SIGNAL_Y %08x_%08x ERROR_Y %08x_%08x SYMBOLS %0d",
             results[1], results[0], results[3], results[2], results[5], results[4], results[7], results[6],
             results[8]);

    // Count the active symbols in functional mode, where the figures are specified
    // Open clock gates let the power accumulators add in every cycle, so test mode figures are only printed.
    if (!test_mode && results[8] != active_symbols()) begin
      fail($sformatf("SYMBOLS_COUNTED reads %0d, not %0d", results[8], active_symbols()));
    end
    finish();
  end

endmodule
