// Hessian-TSA top

module hessian_tsa #(
  parameter int LANES = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [127:0] cap_data,
  input  logic         lbl_valid,
  output logic         lbl_ready,
  input  logic [15:0]  lbl_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq_done,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                core_reset_early;
  logic                core_reset;
  logic                fabric_reset;
  logic                core_reset_in_fabric;
  logic                fabric_reset_in_core;

  logic                start_request;
  logic                start_analyze;
  logic [6:0]          cfg_pattern_blocks;
  logic [12:0]         cfg_label_offset;
  logic [5:0]          cfg_pilot_offset;
  logic [4:0]          cfg_pass_count;
  logic [13:0]         cfg_pass_length;
  logic [4:0]          cfg_step_shift;
  logic [13:0]         cfg_ref_amplitude;
  logic [23:0]         cfg_noise_power;
  logic [15:0]         cfg_tap_init;
  logic                start_acknowledge;
  logic [47:0]         result_signal_x;
  logic [47:0]         result_error_x;
  logic [47:0]         result_signal_y;
  logic [47:0]         result_error_y;
  logic [13:0]         result_symbols;

  logic                capture_start;
  logic                capture_abort;
  logic [6:0]          pattern_blocks;
  logic                capture_done;
  logic                sample_write;
  logic [11:0]         sample_write_word;
  logic [127:0]        sample_write_data;
  logic                label_write;
  logic [8:0]          label_write_word;
  logic [127:0]        label_write_data;

  logic                sample_read;
  logic [11:0]         sample_read_word;
  logic                sample_read_half;
  logic                label_read;
  logic [8:0]          label_read_word;
  logic [2:0]          label_read_slot;
  logic                label_read_half;
  logic                issue_valid;
  logic                issue_update;
  logic [4:0]          issue_index;
  logic                coefficient_init;
  logic [15:0]         tap_init;
  logic [4:0]          step_shift;
  logic                symbol_pilot;
  logic                symbol_clear;
  logic                symbol_segment_start;
  logic                symbol_last_pass;
  logic [13:0]         ref_amplitude;
  logic                error_load;
  logic                error_previous;
  logic                power_clear;
  logic                power_enable;
  logic [23:0]         noise_power;

  logic [15:0]         sample_bank_enable;
  logic [15:0]         sample_bank_write;
  logic [127:0]        sample_bank_address;
  logic [127:0]        sample_bank_write_data;
  logic [2047:0]       sample_bank_read_data;
  logic [1:0]          label_bank_enable;
  logic [1:0]          label_bank_write;
  logic [15:0]         label_bank_address;
  logic [127:0]        label_bank_write_data;
  logic [255:0]        label_bank_read_data;

  logic [17*LANES-1:0] lane_sample;
  logic [7:0]          label;
  logic                sum_valid;
  logic [57:0]         sum_x;
  logic [57:0]         sum_y;
  logic [31:0]         update_error_x;
  logic [31:0]         update_error_y;
  logic                update_enable;
  logic                power_valid;
  logic [31:0]         rotated_x;
  logic [31:0]         rotated_y;
  logic [31:0]         error_x;
  logic [31:0]         error_y;
  logic [47:0]         signal_power_x;
  logic [47:0]         error_power_x;
  logic [47:0]         signal_power_y;
  logic [47:0]         error_power_y;
  logic [13:0]         symbols_counted;

  // Synchronize each reset into both domains
  // The core logic resets from a third stage, so the ready outputs fall one cycle before the logic behind them.
  tsa_reset_sync #(
    .DELAYED (1'b1)
  ) u_core_reset_sync (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset_early),
    .reset_delayed (core_reset)
  );

  tsa_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .reset     (fabric_reset),
    .reset_delayed ()
  );

  tsa_reset_sync u_core_reset_to_fabric (
    .clk       (fabric_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset_in_fabric),
    .reset_delayed ()
  );

  tsa_reset_sync u_fabric_reset_to_core (
    .clk       (core_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .reset     (fabric_reset_in_core),
    .reset_delayed ()
  );


  // Answer the bus on the fabric clock
  tsa_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                  (fabric_clk),
    .fabric_reset         (fabric_reset),
    .core_reset_in_fabric (core_reset_in_fabric),
    .test_mode            (test_mode),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .irq_done             (irq_done),
    .start_request        (start_request),
    .start_analyze        (start_analyze),
    .cfg_pattern_blocks   (cfg_pattern_blocks),
    .cfg_label_offset     (cfg_label_offset),
    .cfg_pilot_offset     (cfg_pilot_offset),
    .cfg_pass_count       (cfg_pass_count),
    .cfg_pass_length      (cfg_pass_length),
    .cfg_step_shift       (cfg_step_shift),
    .cfg_ref_amplitude    (cfg_ref_amplitude),
    .cfg_noise_power      (cfg_noise_power),
    .cfg_tap_init         (cfg_tap_init),
    .start_acknowledge    (start_acknowledge),
    .result_signal_x      (result_signal_x),
    .result_error_x       (result_error_x),
    .result_signal_y      (result_signal_y),
    .result_error_y       (result_error_y),
    .result_symbols       (result_symbols)
  );

  // Sequence captures and passes
  tsa_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (core_clk),
    .reset                (core_reset),
    .fabric_reset_in_core (fabric_reset_in_core),
    .start_request        (start_request),
    .start_analyze        (start_analyze),
    .cfg_pattern_blocks   (cfg_pattern_blocks),
    .cfg_label_offset     (cfg_label_offset),
    .cfg_pilot_offset     (cfg_pilot_offset),
    .cfg_pass_count       (cfg_pass_count),
    .cfg_pass_length      (cfg_pass_length),
    .cfg_step_shift       (cfg_step_shift),
    .cfg_ref_amplitude    (cfg_ref_amplitude),
    .cfg_noise_power      (cfg_noise_power),
    .cfg_tap_init         (cfg_tap_init),
    .start_acknowledge    (start_acknowledge),
    .result_signal_x      (result_signal_x),
    .result_error_x       (result_error_x),
    .result_signal_y      (result_signal_y),
    .result_error_y       (result_error_y),
    .result_symbols       (result_symbols),
    .capture_start        (capture_start),
    .capture_abort        (capture_abort),
    .pattern_blocks       (pattern_blocks),
    .capture_done         (capture_done),
    .sample_read          (sample_read),
    .sample_read_word     (sample_read_word),
    .sample_read_half     (sample_read_half),
    .label_read           (label_read),
    .label_read_word      (label_read_word),
    .label_read_slot      (label_read_slot),
    .label_read_half      (label_read_half),
    .issue_valid          (issue_valid),
    .issue_update         (issue_update),
    .issue_index          (issue_index),
    .coefficient_init     (coefficient_init),
    .tap_init             (tap_init),
    .step_shift           (step_shift),
    .symbol_pilot         (symbol_pilot),
    .symbol_clear         (symbol_clear),
    .symbol_segment_start (symbol_segment_start),
    .symbol_last_pass     (symbol_last_pass),
    .ref_amplitude        (ref_amplitude),
    .error_load           (error_load),
    .error_previous       (error_previous),
    .power_clear          (power_clear),
    .power_enable         (power_enable),
    .noise_power          (noise_power),
    .signal_power_x       (signal_power_x),
    .error_power_x        (error_power_x),
    .signal_power_y       (signal_power_y),
    .error_power_y        (error_power_y),
    .symbols_counted      (symbols_counted)
  );

  // Write captured beats
  tsa_capture u_capture (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .core_reset_early  (core_reset_early),
    .capture_start     (capture_start),
    .capture_abort     (capture_abort),
    .pattern_blocks    (pattern_blocks),
    .capture_done      (capture_done),
    .cap_valid         (cap_valid),
    .cap_ready         (cap_ready),
    .cap_data          (cap_data),
    .lbl_valid         (lbl_valid),
    .lbl_ready         (lbl_ready),
    .lbl_data          (lbl_data),
    .sample_write      (sample_write),
    .sample_write_word (sample_write_word),
    .sample_write_data (sample_write_data),
    .label_write       (label_write),
    .label_write_word  (label_write_word),
    .label_write_data  (label_write_data)
  );

  // Drive the banks and read the window
  tsa_window #(
    .LANES (LANES)
  ) u_window (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .test_mode              (test_mode),
    .sample_write           (sample_write),
    .sample_write_word      (sample_write_word),
    .sample_write_data      (sample_write_data),
    .label_write            (label_write),
    .label_write_word       (label_write_word),
    .label_write_data       (label_write_data),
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
    .sample_bank_enable     (sample_bank_enable),
    .sample_bank_write      (sample_bank_write),
    .sample_bank_address    (sample_bank_address),
    .sample_bank_write_data (sample_bank_write_data),
    .sample_bank_read_data  (sample_bank_read_data),
    .label_bank_enable      (label_bank_enable),
    .label_bank_write       (label_bank_write),
    .label_bank_address     (label_bank_address),
    .label_bank_write_data  (label_bank_write_data),
    .label_bank_read_data   (label_bank_read_data),
    .lane_sample            (lane_sample),
    .label                  (label)
  );

  // Store samples in sixteen banks
  for (genvar b = 0; b < 16; b++) begin : g_sample_bank
    tsa_sram u_bank (
      .clk        (core_clk),
      .enable     (sample_bank_enable[b]),
      .write      (sample_bank_write[b]),
      .address    (sample_bank_address[8*b+7:8*b]),
      .write_data (sample_bank_write_data),
      .read_data  (sample_bank_read_data[128*b+127:128*b])
    );
  end

  // Store labels in two banks
  for (genvar b = 0; b < 2; b++) begin : g_label_bank
    tsa_sram u_bank (
      .clk        (core_clk),
      .enable     (label_bank_enable[b]),
      .write      (label_bank_write[b]),
      .address    (label_bank_address[8*b+7:8*b]),
      .write_data (label_bank_write_data),
      .read_data  (label_bank_read_data[128*b+127:128*b])
    );
  end

  // Multiply and accumulate
  tsa_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .issue_valid      (issue_valid),
    .issue_update     (issue_update),
    .issue_index      (issue_index),
    .lane_sample      (lane_sample),
    .coefficient_init (coefficient_init),
    .tap_init         (tap_init),
    .step_shift       (step_shift),
    .update_error_x   (update_error_x),
    .update_error_y   (update_error_y),
    .update_enable    (update_enable),
    .sum_valid        (sum_valid),
    .sum_x            (sum_x),
    .sum_y            (sum_y)
  );

  // Recover the phase and form the error
  tsa_phase u_phase (
    .clk                  (core_clk),
    .reset                (core_reset),
    .sum_valid            (sum_valid),
    .sum_x                (sum_x),
    .sum_y                (sum_y),
    .label                (label),
    .symbol_pilot         (symbol_pilot),
    .symbol_clear         (symbol_clear),
    .symbol_segment_start (symbol_segment_start),
    .symbol_last_pass     (symbol_last_pass),
    .ref_amplitude        (ref_amplitude),
    .error_load           (error_load),
    .error_previous       (error_previous),
    .update_error_x       (update_error_x),
    .update_error_y       (update_error_y),
    .update_enable        (update_enable),
    .power_valid          (power_valid),
    .rotated_x            (rotated_x),
    .rotated_y            (rotated_y),
    .error_x              (error_x),
    .error_y              (error_y)
  );

  // Accumulate the power figures
  tsa_power u_power (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .power_clear     (power_clear),
    .power_enable    (power_enable),
    .power_valid     (power_valid),
    .rotated_x       (rotated_x),
    .rotated_y       (rotated_y),
    .error_x         (error_x),
    .error_y         (error_y),
    .noise_power     (noise_power),
    .signal_power_x  (signal_power_x),
    .error_power_x   (error_power_x),
    .signal_power_y  (signal_power_y),
    .error_power_y   (error_power_y),
    .symbols_counted (symbols_counted)
  );

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
