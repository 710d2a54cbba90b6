// Stopped capture then analysis
`timescale 1ns/1ps

module abort_tb #(
  parameter int LANES = 6
);

  localparam realtime CORE_PERIOD   = 0.91428;
  localparam realtime FABRIC_PERIOD = 2.5;
  localparam realtime FABRIC_OFFSET = 0.3;
  localparam realtime RESET_LENGTH  = 25.0;

  // Inputs change this long after a rising edge, so that no edge sees them change.
  localparam realtime DRIVE_DELAY = 0.1;

  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_CAPS           = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL           = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] ADDRESS_PATTERN_BLOCKS = 12'h014;
  localparam logic [11:0] ADDRESS_LABEL_OFFSET   = 12'h018;
  localparam logic [11:0] ADDRESS_PILOT_OFFSET   = 12'h01C;
  localparam logic [11:0] ADDRESS_PASS_COUNT     = 12'h020;
  localparam logic [11:0] ADDRESS_PASS_LENGTH    = 12'h024;
  localparam logic [11:0] ADDRESS_STEP_SHIFT     = 12'h028;
  localparam logic [11:0] ADDRESS_REF_AMPLITUDE  = 12'h02C;
  localparam logic [11:0] ADDRESS_NOISE_POWER    = 12'h030;
  localparam logic [11:0] ADDRESS_TAP_INIT       = 12'h034;
  localparam logic [11:0] ADDRESS_LAST_RESULT    = 12'h0BC;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         cap_valid;
  logic         cap_ready;
  logic [127:0] cap_data;
  logic         lbl_valid;
  logic         lbl_ready;
  logic [15:0]  lbl_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq_done;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bit           data_phase;

  // Scenario settings
  int           blocks;
  int           label_offset;
  int           pilot_offset;
  int           pass_count;
  int           pass_length;
  int           noise_power;
  int           seed_a;
  int           seed_b;
  int           seed_c;
  int           sample_beats;
  int           label_beats;
  int           sample_gaps;
  int           label_gaps;
  int           hold_cycles;
  int           reset_phase_ps;
  int           live_cycles;
  string        reset_kind;
  bit           restart;
  int           restart_blocks;
  int           restart_samples;
  int           restart_labels;
  int           restart_live;
  string        restart_reset;
  string        trace_path;

  int           trace;
  bit           stop_streams;
  int           samples_taken;
  int           labels_taken;
  logic [31:0]  sampled [8];
  logic [31:0]  last_sampled [8];
  bit           sampled_once;

  // Generate the clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_OFFSET);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  hessian_tsa #(
    .LANES (LANES)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .cap_data     (cap_data),
    .lbl_valid    (lbl_valid),
    .lbl_ready    (lbl_ready),
    .lbl_data     (lbl_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq_done     (irq_done),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // One slave on the bus, so the bus is ready whenever no data phase is open.
  assign hready = data_phase ? hreadyout : 1'b1;

  // Mix a word into a pseudo-random word
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int pattern_length();
    return 128 * blocks;
  endfunction

  // Give the first position of a beat
  function automatic int beat_position(input int beat);
    return 128 * (beat % blocks) + 2 * (beat / blocks);
  endfunction

  // Give the labels of a label position, X in bits 3:0 and Y in bits 7:4
  function automatic logic [7:0] labels_at(input int seed, input int position);
    logic [31:0] word;
    word = mix(32'(seed) * 32'h9e37_79b9 ^ 32'(position) ^ 32'h1000_0000);
    return word[7:0];
  endfunction

  // Give one T/2 sample of four parts, each a label level at 32 plus a little noise
  function automatic logic [31:0] sample_at(input int seed, input int sample);
    int          position;
    logic [7:0]  labels;
    logic [31:0] noise;
    logic [3:0]  label;
    logic [31:0] slot;
    int          level;
    int          value;
    position = sample / 2;
    labels = labels_at(seed, (position + label_offset) % pattern_length());
    noise = mix(32'(seed) * 32'h85eb_ca6b ^ 32'(sample) ^ 32'h2000_0000);
    for (int part = 0; part < 4; part++) begin
      label = part < 2 ? labels[3:0] : labels[7:4];
      level = part % 2 == 0 ? 2 * int'(label[1:0]) - 3 : 2 * int'(label[3:2]) - 3;
      value = level * 32 + int'(noise[8*part+:3]) - 4;
      slot[8*part+:8] = 8'(value);
    end
    return slot;
  endfunction

  function automatic logic [127:0] sample_beat(input int seed, input int beat);
    logic [127:0] data;
    for (int s = 0; s < 4; s++) begin
      data[32*s+:32] = sample_at(seed, 2 * beat_position(beat) + s);
    end
    return data;
  endfunction

  function automatic logic [15:0] label_beat(input int seed, input int beat);
    return {labels_at(seed, beat_position(beat) + 1), labels_at(seed, beat_position(beat))};
  endfunction

  // Give the idle cycles ahead of a beat
  // Mode 1 stalls at random, mode 2 between the two beats of a pair, mode 3 between pairs only.
  function automatic int gap_before(input int mode, input int seed, input int beat);
    logic [31:0] word;
    word = mix(32'(seed) * 32'hc2b2_ae35 ^ 32'(beat) ^ 32'h3000_0000);
    case (mode)
      1: return word[1] ? int'(word[3:2]) : 0;
      2: return beat % 2 == 1 ? 2 : 0;
      3: return beat % 2 == 0 && beat > 0 ? 2 : 0;
      default: return 0;
    endcase
  endfunction

  // Give the time in picoseconds
  // The time goes through a real variable, because the simulator scales $realtime wrongly inside a longer expression.
  function automatic longint now_ps();
    real nanoseconds;
    nanoseconds = $realtime;
    return longint'($rtoi(nanoseconds * 1000.0 + 0.5));
  endfunction

  // Record the outputs after every clock edge
  // Every output comes from a register, so a change shows just after the edge that makes it.
  always @(posedge core_clk or posedge fabric_clk) begin
    #0.02;
    sampled[0] = 32'(cap_ready);
    sampled[1] = 32'(lbl_ready);
    sampled[2] = hrdata;
    sampled[3] = 32'(hreadyout);
    sampled[4] = 32'(hresp);
    sampled[5] = 32'(irq_done);
    sampled[6] = 32'(scan_out);
    sampled[7] = 32'({core_rst_n, fabric_rst_n});
    if (trace != 0 && (!sampled_once || sampled != last_sampled)) begin
      $fdisplay(trace, "%0d ports cap_ready=%0d lbl_ready=%0d hrdata=%08h hreadyout=%0d hresp=%0d irq_done=%0d scan_out=%02h resets=%02b",
                now_ps(), sampled[0], sampled[1], sampled[2], sampled[3], sampled[4], sampled[5], sampled[6],
                sampled[7][1:0]);
      last_sampled = sampled;
      sampled_once = 1'b1;
    end
  end

  // Count the beats taken at the ports
  always @(posedge core_clk) begin
    if (cap_valid && cap_ready) begin
      samples_taken++;
    end
    if (lbl_valid && lbl_ready) begin
      labels_taken++;
    end
  end

  function automatic void note(input string text);
    $display("abort_tb: %s", text);
    if (trace != 0) begin
      $fdisplay(trace, "%0d note %s", now_ps(), text);
    end
  endfunction

  // Run one AHB-Lite transfer
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waits;

    // Drive the address phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;

    // Wait out the data phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h000;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    data_phase = 1'b1;
    waits = 0;
    while (!hreadyout) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      waits++;
      if (waits > 1000) begin
        $fatal(1, "abort_tb: FAIL, transfer to %03h never completes", address);
      end
    end
    read_data = hrdata;
    error = hresp;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    data_phase = 1'b0;
    hwdata = 32'h0;
    if (trace != 0 && write) begin
      $fdisplay(trace, "%0d write %03h data=%08h resp=%0d waits=%0d", now_ps(), address, data, error, waits);
    end
    if (trace != 0 && !write) begin
      $fdisplay(trace, "%0d read %03h data=%08h resp=%0d waits=%0d", now_ps(), address, read_data, error, waits);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error) begin
      $fatal(1, "abort_tb: FAIL, read of %03h gives ERROR", address);
    end
  endtask

  task automatic configure();
    bit error;
    bit any_error;
    any_error = 1'b0;
    write_register(ADDRESS_PATTERN_BLOCKS, 32'(blocks), error);
    any_error |= error;
    write_register(ADDRESS_LABEL_OFFSET, 32'(label_offset), error);
    any_error |= error;
    write_register(ADDRESS_PILOT_OFFSET, 32'(pilot_offset), error);
    any_error |= error;
    write_register(ADDRESS_PASS_COUNT, 32'(pass_count), error);
    any_error |= error;
    write_register(ADDRESS_PASS_LENGTH, 32'(pass_length), error);
    any_error |= error;
    write_register(ADDRESS_STEP_SHIFT, 32'd12, error);
    any_error |= error;
    write_register(ADDRESS_REF_AMPLITUDE, 32'd512, error);
    any_error |= error;
    write_register(ADDRESS_NOISE_POWER, 32'(noise_power), error);
    any_error |= error;
    write_register(ADDRESS_TAP_INIT, 32'h4000, error);
    any_error |= error;
    write_register(ADDRESS_IRQ_ENABLE, 32'h3, error);
    any_error |= error;
    if (any_error) begin
      $fatal(1, "abort_tb: FAIL, a configuration write gives ERROR");
    end
  endtask

  // Read STATUS until BUSY and CORE_RESET clear, or until the limit in fabric cycles
  task automatic wait_idle(input int limit, output logic [31:0] status);
    int waited;
    waited = 0;
    read_register(ADDRESS_STATUS, status);
    while ((status[0] || status[3]) && waited < limit) begin
      repeat (16) @(posedge fabric_clk);
      waited += 18;
      read_register(ADDRESS_STATUS, status);
    end
  endtask

  // Send beats on the sample stream
  task automatic send_samples(input int seed, input int count, input int gaps);
    @(posedge core_clk);
    for (int beat = 0; beat < count && !stop_streams; beat++) begin
      repeat (gap_before(gaps, seed, beat)) @(posedge core_clk);
      #(DRIVE_DELAY);
      cap_valid = 1'b1;
      cap_data = sample_beat(seed, beat);
      while (!cap_ready && !stop_streams) begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
      cap_valid = 1'b0;
      cap_data = '0;
    end
  endtask

  task automatic send_labels(input int seed, input int count, input int gaps);
    @(posedge core_clk);
    for (int beat = 0; beat < count && !stop_streams; beat++) begin
      repeat (gap_before(gaps, seed + 7919, beat)) @(posedge core_clk);
      #(DRIVE_DELAY);
      lbl_valid = 1'b1;
      lbl_data = label_beat(seed, beat);
      while (!lbl_ready && !stop_streams) begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
      lbl_valid = 1'b0;
      lbl_data = '0;
    end
  endtask

  // Read every register
  task automatic read_all();
    logic [31:0] data;
    for (int address = 0; address <= int'(ADDRESS_LAST_RESULT); address += 4) begin
      read_register(12'(address), data);
    end
  endtask

  // Assert the resets of a kind
  task automatic assert_reset(input string kind);
    if (kind == "core" || kind == "both") core_rst_n = 1'b0;
    if (kind == "fabric" || kind == "both") fabric_rst_n = 1'b0;
  endtask

  // Start a capture, repeating the start while the block refuses it
  // A start is refused with ERROR until CORE_RESET clears, and a refused start has no effect.
  task automatic start_capture(input string pattern, output int refused);
    bit error;
    refused = 0;
    write_register(ADDRESS_CTRL, 32'h1, error);
    while (error) begin
      refused++;
      if (refused > 100) begin
        $fatal(1, "abort_tb: FAIL, the capture of pattern %s is refused %0d times", pattern, refused);
      end
      write_register(ADDRESS_CTRL, 32'h1, error);
    end
  endtask

  // Start pattern C, with PATTERN_BLOCKS first where a fabric reset has cleared it or C is shorter
  task automatic start_restart(input bit write_blocks);
    bit error;
    int refused;
    if (write_blocks) begin
      write_register(ADDRESS_PATTERN_BLOCKS, 32'(restart_blocks), error);
      if (error) begin
        $fatal(1, "abort_tb: FAIL, PATTERN_BLOCKS for pattern C is refused");
      end
    end
    start_capture("C", refused);
    note($sformatf("pattern C started after %0d refused starts", refused));
  endtask

  // Stop the test at a time limit
  initial begin
    #(2_000_000.0);
    $fatal(1, "abort_tb: FAIL, time limit reached");
  end

  initial begin
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    int          beats;
    int          limit;
    bit          core_involved;
    bit          fabric_involved;
    int          restart_value;
    int          restart_beats;
    bit          restart_stopped;

    // Read the scenario
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 2;
    if (!$value$plusargs("label_offset=%d", label_offset)) label_offset = 0;
    if (!$value$plusargs("pilot_offset=%d", pilot_offset)) pilot_offset = 4;
    if (!$value$plusargs("pass_count=%d", pass_count)) pass_count = 1;
    if (!$value$plusargs("pass_length=%d", pass_length)) pass_length = 1024;
    if (!$value$plusargs("noise_power=%d", noise_power)) noise_power = 0;
    if (!$value$plusargs("seed_a=%d", seed_a)) seed_a = 1;
    if (!$value$plusargs("seed_b=%d", seed_b)) seed_b = 2;
    if (!$value$plusargs("seed_c=%d", seed_c)) seed_c = 3;
    if (!$value$plusargs("samples=%d", sample_beats)) sample_beats = 0;
    if (!$value$plusargs("labels=%d", label_beats)) label_beats = 0;
    if (!$value$plusargs("sample_gaps=%d", sample_gaps)) sample_gaps = 0;
    if (!$value$plusargs("label_gaps=%d", label_gaps)) label_gaps = 0;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 2;
    if (!$value$plusargs("phase_ps=%d", reset_phase_ps)) reset_phase_ps = 300;
    if (!$value$plusargs("live=%d", live_cycles)) live_cycles = 0;
    if (!$value$plusargs("reset=%s", reset_kind)) reset_kind = "core";
    if (!$value$plusargs("restart=%d", restart_value)) restart_value = 0;
    restart = restart_value != 0;
    if (!$value$plusargs("restart_blocks=%d", restart_blocks)) restart_blocks = blocks;
    if (!$value$plusargs("restart_samples=%d", restart_samples)) restart_samples = 64 * restart_blocks;
    if (!$value$plusargs("restart_labels=%d", restart_labels)) restart_labels = 64 * restart_blocks;
    if (!$value$plusargs("restart_live=%d", restart_live)) restart_live = 0;
    if (!$value$plusargs("restart_reset=%s", restart_reset)) restart_reset = reset_kind;
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "abort_trace.txt";
    core_involved = reset_kind == "core" || reset_kind == "both";
    fabric_involved = reset_kind == "fabric" || reset_kind == "both";
    if (!core_involved && !fabric_involved) begin
      $fatal(1, "abort_tb: FAIL, unknown reset %s", reset_kind);
    end
    if (restart_reset != "core" && restart_reset != "fabric" && restart_reset != "both") begin
      $fatal(1, "abort_tb: FAIL, unknown reset %s", restart_reset);
    end
    beats = 64 * blocks;
    if (sample_beats > beats || label_beats > beats) begin
      $fatal(1, "abort_tb: FAIL, more beats asked for than the pattern holds");
    end
    restart_beats = 64 * restart_blocks;
    if (restart_blocks < 1 || restart_blocks > blocks || restart_samples > restart_beats
        || restart_labels > restart_beats) begin
      $fatal(1, "abort_tb: FAIL, pattern C does not fit the pattern");
    end
    restart_stopped = restart_live > 0 || restart_samples < restart_beats || restart_labels < restart_beats;
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "abort_tb: FAIL, cannot open %s", trace_path);
    end

    // Hold both domains in reset
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    cap_valid = 1'b0;
    cap_data = '0;
    lbl_valid = 1'b0;
    lbl_data = '0;
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    data_phase = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    note($sformatf("scenario lanes=%0d seeds=%0d,%0d,%0d reset=%s blocks=%0d samples=%0d labels=%0d sample_gaps=%0d label_gaps=%0d hold=%0d phase_ps=%0d live=%0d",
                   LANES, seed_a, seed_b, seed_c, reset_kind, blocks, sample_beats, label_beats, sample_gaps,
                   label_gaps, hold_cycles, reset_phase_ps, live_cycles));
    if (restart) begin
      note($sformatf("then pattern C blocks=%0d samples=%0d labels=%0d live=%0d reset=%s", restart_blocks,
                     restart_samples, restart_labels, restart_live, restart_stopped ? restart_reset : "none"));
    end

    // Configure and capture pattern A in full
    wait_idle(200, status);
    read_register(ADDRESS_ID, data);
    read_register(ADDRESS_CAPS, data);
    if (data[3:0] != 4'(LANES)) begin
      $fatal(1, "abort_tb: FAIL, CAPS gives %0d lanes, the bench asked for %0d", data[3:0], LANES);
    end
    configure();
    write_register(ADDRESS_CTRL, 32'h1, error);
    if (error) begin
      $fatal(1, "abort_tb: FAIL, the capture of pattern A is refused");
    end
    fork
      send_samples(seed_a, beats, 1);
      send_labels(seed_a, beats, 1);
    join
    wait_idle(beats * 4 + 200, status);
    if (status != 32'h2) begin
      $fatal(1, "abort_tb: FAIL, the capture of pattern A ends with STATUS %08h", status);
    end
    write_register(ADDRESS_STATUS, 32'h6, error);
    note($sformatf("pattern A captured, %0d sample and %0d label beats", samples_taken, labels_taken));

    // Start pattern B and stop it part way
    write_register(ADDRESS_CTRL, 32'h1, error);
    if (error) begin
      $fatal(1, "abort_tb: FAIL, the capture of pattern B is refused");
    end
    samples_taken = 0;
    labels_taken = 0;
    stop_streams = 1'b0;
    if (live_cycles > 0) begin
      fork
        send_samples(seed_b, beats, sample_gaps);
        send_labels(seed_b, beats, label_gaps);
        begin
          repeat (live_cycles) @(posedge core_clk);
          #(real'(reset_phase_ps) / 1000.0);
          assert_reset(reset_kind);
          repeat (8) @(posedge core_clk);
          stop_streams = 1'b1;
        end
      join
    end else begin
      fork
        send_samples(seed_b, sample_beats, sample_gaps);
        send_labels(seed_b, label_beats, label_gaps);
      join
      repeat (hold_cycles) @(posedge core_clk);
      #(real'(reset_phase_ps) / 1000.0);
      assert_reset(reset_kind);
    end
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    note($sformatf("pattern B stopped by %s reset after %0d sample and %0d label beats", reset_kind, samples_taken,
                   labels_taken));
    if (live_cycles == 0 && (samples_taken != sample_beats || labels_taken != label_beats)) begin
      $fatal(1, "abort_tb: FAIL, %0d sample and %0d label beats taken, not %0d and %0d", samples_taken,
             labels_taken, sample_beats, label_beats);
    end

    // Start pattern C at once, with its first beats already offered
    // The first write goes out in the first fabric cycle after the reset. After a fabric reset PATTERN_BLOCKS is
    // back at 64, so that write sets it. Pattern C is then stopped by a second reset, or runs to its end.
    if (restart) begin
      samples_taken = 0;
      labels_taken = 0;
      stop_streams = 1'b0;
      fork
        start_restart(fabric_involved || restart_blocks != blocks);
        send_samples(seed_c, restart_live > 0 ? restart_beats : restart_samples, sample_gaps);
        send_labels(seed_c, restart_live > 0 ? restart_beats : restart_labels, label_gaps);
        if (restart_live > 0) begin
          wait (cap_ready || lbl_ready);
          repeat (restart_live) @(posedge core_clk);
          #(real'(reset_phase_ps) / 1000.0);
          assert_reset(restart_reset);
          repeat (8) @(posedge core_clk);
          stop_streams = 1'b1;
        end
      join
      if (restart_stopped && restart_live == 0) begin
        wait (cap_ready || lbl_ready);
        repeat (hold_cycles) @(posedge core_clk);
        #(real'(reset_phase_ps) / 1000.0);
        assert_reset(restart_reset);
      end
      if (restart_stopped) begin
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        note($sformatf("pattern C stopped by %s reset after %0d sample and %0d label beats", restart_reset,
                       samples_taken, labels_taken));
        if (restart_live == 0 && (samples_taken != restart_samples || labels_taken != restart_labels)) begin
          $fatal(1, "abort_tb: FAIL, %0d sample and %0d label beats of pattern C taken, not %0d and %0d",
                 samples_taken, labels_taken, restart_samples, restart_labels);
        end
      end else begin
        wait_idle(restart_beats * 4 + 200, status);
        if (status[0] || status[3] || !status[1]) begin
          $fatal(1, "abort_tb: FAIL, the capture of pattern C ends with STATUS %08h", status);
        end
        note($sformatf("pattern C captured, %0d sample and %0d label beats", samples_taken, labels_taken));
        if (samples_taken != restart_beats || labels_taken != restart_beats) begin
          $fatal(1, "abort_tb: FAIL, pattern C took %0d sample and %0d label beats, not %0d", samples_taken,
                 labels_taken, restart_beats);
        end
      end
    end

    // Analyze what the stores hold
    wait_idle(200, status);
    if (status[0] || status[3]) begin
      $fatal(1, "abort_tb: FAIL, the block stays busy or in core reset, STATUS %08h", status);
    end
    if (fabric_involved || restart) begin
      configure();
    end
    write_register(ADDRESS_STATUS, 32'h6, error);
    read_register(ADDRESS_STATUS, status);
    write_register(ADDRESS_CTRL, 32'h2, error);
    if (error) begin
      note("analysis refused");
      $fatal(1, "abort_tb: FAIL, the analysis is refused");
    end
    limit = (pass_count * (pass_length * (120 / LANES) + 64) + 400) * 2 / 5 + 200;
    wait_idle(limit, status);
    if (status[0]) begin
      note("analysis never completed");
      $fatal(1, "abort_tb: FAIL, the analysis is still busy after %0d fabric cycles", limit);
    end
    if (!status[1]) begin
      note($sformatf("analysis ended without DONE, STATUS %08h", status));
      $fatal(1, "abort_tb: FAIL, the analysis ends without DONE");
    end
    note("analysis complete");
    read_all();
    repeat (4) @(posedge fabric_clk);
    $fclose(trace);
    trace = 0;
    $display("abort_tb: PASS, analysis complete");
    $finish;
  end

endmodule
