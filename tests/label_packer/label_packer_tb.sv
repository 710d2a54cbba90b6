// Label packer coding comparison
`timescale 1ns/1ps

module label_packer_tb;

  localparam realtime HALF_PERIOD = 0.45714;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  int   cycles = 20000;
  int   seed = 1;
  int   cycle_count;
  int   compared;
  int   differences;

  // Capture writer inputs
  logic         core_reset = 1'b1;
  logic         core_reset_early = 1'b1;
  logic         capture_start = 1'b0;
  logic         capture_abort = 1'b0;
  logic [6:0]   pattern_blocks = 7'd1;
  logic         cap_valid = 1'b0;
  logic [127:0] cap_data = '0;
  logic         lbl_valid = 1'b0;
  logic [15:0]  lbl_data = '0;

  // Window inputs, the label read path first
  logic         label_read = 1'b0;
  logic [8:0]   label_read_word = '0;
  logic [2:0]   label_read_slot = '0;
  logic         label_read_half = 1'b0;
  logic [255:0] label_bank_read_data = '0;
  logic         sample_read = 1'b0;
  logic [11:0]  sample_read_word = '0;
  logic         sample_read_half = 1'b0;
  logic         issue_valid = 1'b0;
  logic         issue_update = 1'b0;
  logic [4:0]   issue_index = '0;
  logic [2047:0] sample_bank_read_data = '0;

  // Capture writer outputs of both codings
  typedef struct packed {
    logic         capture_done;
    logic         cap_ready;
    logic         lbl_ready;
    logic         sample_write;
    logic [11:0]  sample_write_word;
    logic [127:0] sample_write_data;
    logic         label_write;
    logic [8:0]   label_write_word;
    logic [127:0] label_write_data;
  } capture_outputs_t;

  capture_outputs_t capture_reference;
  capture_outputs_t capture_candidate;

  // Window outputs of both codings
  typedef struct packed {
    logic [15:0]  sample_bank_enable;
    logic [15:0]  sample_bank_write;
    logic [127:0] sample_bank_address;
    logic [127:0] sample_bank_write_data;
    logic [1:0]   label_bank_enable;
    logic [1:0]   label_bank_write;
    logic [15:0]  label_bank_address;
    logic [127:0] label_bank_write_data;
    logic [67:0]  lane_sample;
    logic [7:0]   label;
  } window_outputs_t;

  window_outputs_t window_reference;
  window_outputs_t window_candidate;

  always #HALF_PERIOD clk = !clk;

  // Instantiate the current coding
  tsa_capture u_capture_reference (
    .clk               (clk),
    .core_reset        (core_reset),
    .core_reset_early  (core_reset_early),
    .capture_start     (capture_start),
    .capture_abort     (capture_abort),
    .pattern_blocks    (pattern_blocks),
    .capture_done      (capture_reference.capture_done),
    .cap_valid         (cap_valid),
    .cap_ready         (capture_reference.cap_ready),
    .cap_data          (cap_data),
    .lbl_valid         (lbl_valid),
    .lbl_ready         (capture_reference.lbl_ready),
    .lbl_data          (lbl_data),
    .sample_write      (capture_reference.sample_write),
    .sample_write_word (capture_reference.sample_write_word),
    .sample_write_data (capture_reference.sample_write_data),
    .label_write       (capture_reference.label_write),
    .label_write_word  (capture_reference.label_write_word),
    .label_write_data  (capture_reference.label_write_data)
  );

  // The window keeps its default of four lanes, since its label path does not depend on the lane count.
  tsa_window u_window_reference (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_mode              (1'b0),
    .sample_write           (capture_reference.sample_write),
    .sample_write_word      (capture_reference.sample_write_word),
    .sample_write_data      (capture_reference.sample_write_data),
    .label_write            (capture_reference.label_write),
    .label_write_word       (capture_reference.label_write_word),
    .label_write_data       (capture_reference.label_write_data),
    .sample_read            (sample_read),
    .sample_read_word       (sample_read_word),
    .sample_read_half       (sample_read_half),
    .label_read             (label_read),
    .label_read_word        (label_read_word),
    .label_read_slot        (label_read_slot),
    .label_read_half        (label_read_half),
    .issue_valid            (issue_valid),
    .issue_update           (issue_update),
    .issue_index            (issue_index),
    .sample_bank_enable     (window_reference.sample_bank_enable),
    .sample_bank_write      (window_reference.sample_bank_write),
    .sample_bank_address    (window_reference.sample_bank_address),
    .sample_bank_write_data (window_reference.sample_bank_write_data),
    .sample_bank_read_data  (sample_bank_read_data),
    .label_bank_enable      (window_reference.label_bank_enable),
    .label_bank_write       (window_reference.label_bank_write),
    .label_bank_address     (window_reference.label_bank_address),
    .label_bank_write_data  (window_reference.label_bank_write_data),
    .label_bank_read_data   (label_bank_read_data),
    .lane_sample            (window_reference.lane_sample),
    .label                  (window_reference.label)
  );

  // Instantiate the coding under comparison
  // The candidate window takes the reference capture's writes, so that a difference points at one unit.
  tsa_capture_candidate u_capture_candidate (
    .clk               (clk),
    .core_reset        (core_reset),
    .core_reset_early  (core_reset_early),
    .capture_start     (capture_start),
    .capture_abort     (capture_abort),
    .pattern_blocks    (pattern_blocks),
    .capture_done      (capture_candidate.capture_done),
    .cap_valid         (cap_valid),
    .cap_ready         (capture_candidate.cap_ready),
    .cap_data          (cap_data),
    .lbl_valid         (lbl_valid),
    .lbl_ready         (capture_candidate.lbl_ready),
    .lbl_data          (lbl_data),
    .sample_write      (capture_candidate.sample_write),
    .sample_write_word (capture_candidate.sample_write_word),
    .sample_write_data (capture_candidate.sample_write_data),
    .label_write       (capture_candidate.label_write),
    .label_write_word  (capture_candidate.label_write_word),
    .label_write_data  (capture_candidate.label_write_data)
  );

  tsa_window_candidate u_window_candidate (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_mode              (1'b0),
    .sample_write           (capture_reference.sample_write),
    .sample_write_word      (capture_reference.sample_write_word),
    .sample_write_data      (capture_reference.sample_write_data),
    .label_write            (capture_reference.label_write),
    .label_write_word       (capture_reference.label_write_word),
    .label_write_data       (capture_reference.label_write_data),
    .sample_read            (sample_read),
    .sample_read_word       (sample_read_word),
    .sample_read_half       (sample_read_half),
    .label_read             (label_read),
    .label_read_word        (label_read_word),
    .label_read_slot        (label_read_slot),
    .label_read_half        (label_read_half),
    .issue_valid            (issue_valid),
    .issue_update           (issue_update),
    .issue_index            (issue_index),
    .sample_bank_enable     (window_candidate.sample_bank_enable),
    .sample_bank_write      (window_candidate.sample_bank_write),
    .sample_bank_address    (window_candidate.sample_bank_address),
    .sample_bank_write_data (window_candidate.sample_bank_write_data),
    .sample_bank_read_data  (sample_bank_read_data),
    .label_bank_enable      (window_candidate.label_bank_enable),
    .label_bank_write       (window_candidate.label_bank_write),
    .label_bank_address     (window_candidate.label_bank_address),
    .label_bank_write_data  (window_candidate.label_bank_write_data),
    .label_bank_read_data   (label_bank_read_data),
    .lane_sample            (window_candidate.lane_sample),
    .label                  (window_candidate.label)
  );

  // Report the first differences
  task automatic compare(input string output_name, input logic [127:0] reference, input logic [127:0] candidate);
    compared++;
    if (reference !== candidate) begin
      differences++;
      if (differences <= 8) begin
        $display("label_packer: cycle %0d, %s is %h in the current coding and %h in the candidate", cycle_count,
                 output_name, reference, candidate);
      end
    end
  endtask

  // Compare every output in the middle of every cycle
  always @(negedge clk) begin
    cycle_count++;
    if (!core_reset) begin
      compare("capture_done", 128'(capture_reference.capture_done), 128'(capture_candidate.capture_done));
      compare("cap_ready", 128'(capture_reference.cap_ready), 128'(capture_candidate.cap_ready));
      compare("lbl_ready", 128'(capture_reference.lbl_ready), 128'(capture_candidate.lbl_ready));
      compare("sample_write", 128'(capture_reference.sample_write), 128'(capture_candidate.sample_write));
      compare("sample_write_word", 128'(capture_reference.sample_write_word),
                                   128'(capture_candidate.sample_write_word));
      compare("sample_write_data", capture_reference.sample_write_data, capture_candidate.sample_write_data);
      compare("label_write", 128'(capture_reference.label_write), 128'(capture_candidate.label_write));
      compare("label_write_word", 128'(capture_reference.label_write_word), 128'(capture_candidate.label_write_word));
      compare("label_write_data", capture_reference.label_write_data, capture_candidate.label_write_data);
      compare("sample_bank_enable", 128'(window_reference.sample_bank_enable),
                                    128'(window_candidate.sample_bank_enable));
      compare("sample_bank_write", 128'(window_reference.sample_bank_write),
                                   128'(window_candidate.sample_bank_write));
      compare("sample_bank_address", window_reference.sample_bank_address, window_candidate.sample_bank_address);
      compare("sample_bank_write_data", window_reference.sample_bank_write_data,
                                        window_candidate.sample_bank_write_data);
      compare("label_bank_enable", 128'(window_reference.label_bank_enable),
                                   128'(window_candidate.label_bank_enable));
      compare("label_bank_write", 128'(window_reference.label_bank_write), 128'(window_candidate.label_bank_write));
      compare("label_bank_address", 128'(window_reference.label_bank_address),
                                    128'(window_candidate.label_bank_address));
      compare("label_bank_write_data", window_reference.label_bank_write_data,
                                       window_candidate.label_bank_write_data);
      compare("lane_sample", 128'(window_reference.lane_sample), 128'(window_candidate.lane_sample));
      compare("label", 128'(window_reference.label), 128'(window_candidate.label));
    end
  end

  // Draw the inputs of one cycle
  // Captures are short and often restarted, so that every slot of a label word is written many times.
  task automatic drive_cycle();
    capture_start = $urandom_range(99) < 2;
    capture_abort = !capture_start && $urandom_range(999) < 3;
    if (capture_start) begin
      pattern_blocks = 7'($urandom_range(4, 1));
    end
    cap_valid = $urandom_range(3) != 0;
    cap_data = {$urandom, $urandom, $urandom, $urandom};
    lbl_valid = $urandom_range(3) != 0;
    lbl_data = 16'($urandom);

    label_read = $urandom_range(1);
    label_read_word = 9'($urandom);
    label_read_slot = 3'($urandom);
    label_read_half = 1'($urandom);
    for (int word = 0; word < 8; word++) begin
      label_bank_read_data[32*word+:32] = $urandom;
    end
    sample_read = $urandom_range(1);
    sample_read_word = 12'($urandom);
    sample_read_half = 1'($urandom);
    issue_valid = $urandom_range(1);
    issue_update = 1'($urandom);
    issue_index = 5'($urandom_range(14));
    for (int word = 0; word < 64; word++) begin
      sample_bank_read_data[32*word+:32] = $urandom;
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("label_packer: %0d random cycles from seed %0d", cycles, seed);

    // Reset both codings
    repeat (RESET_CYCLES) @(posedge clk);
    #DRIVE_DELAY;
    core_reset_early = 1'b0;
    @(posedge clk);
    #DRIVE_DELAY;
    core_reset = 1'b0;

    // Drive random inputs, with a core reset now and then
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #DRIVE_DELAY;
      drive_cycle();
      if ($urandom_range(4999) == 0) begin
        core_reset_early = 1'b1;
        core_reset = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        #DRIVE_DELAY;
        core_reset_early = 1'b0;
        core_reset = 1'b0;
      end
      if (cycle % 5000 == 4999) begin
        $display("label_packer: %0d cycles, %0d differences", cycle + 1, differences);
      end
    end

    if (differences == 0) begin
      $display("label_packer: PASS, %0d output comparisons without a difference", compared);
    end else begin
      $error("label_packer: FAIL, %0d of %0d output comparisons differ", differences, compared);
    end
    $finish;
  end

endmodule
