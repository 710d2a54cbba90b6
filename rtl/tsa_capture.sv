// Capture writer

module tsa_capture (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_early,

  input  logic         capture_start,
  input  logic         capture_abort,
  input  logic [6:0]   pattern_blocks,
  output logic         capture_done,

  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [127:0] cap_data,
  input  logic         lbl_valid,
  output logic         lbl_ready,
  input  logic [15:0]  lbl_data,

  output logic         sample_write,
  output logic [11:0]  sample_write_word,
  output logic [127:0] sample_write_data,
  output logic         label_write,
  output logic [8:0]   label_write_word,
  output logic [127:0] label_write_data
);

  logic         capturing;
  logic         finish;
  logic [5:0]   last_block;

  logic         sample_transfer;
  logic         sample_last;
  logic [11:0]  sample_count;
  logic         sample_beat_valid;
  logic         sample_beat_last;
  logic [127:0] sample_beat_data;
  logic [11:0]  sample_beat_index;
  logic         sample_finished;

  logic         label_transfer;
  logic         label_last;
  logic [11:0]  label_count;
  logic         label_beat_valid;
  logic         label_beat_last;
  logic [15:0]  label_beat_data;
  logic [11:0]  label_beat_index;
  logic [127:0] label_packed;
  logic         label_write_last;
  logic         label_finished;

  // Find the last beat of each stream
  // Each stream delivers 64 beats per block, so the last beat has index 64 * PATTERN_BLOCKS - 1.
  assign last_block      = 6'(pattern_blocks - 7'd1);
  assign sample_transfer = cap_valid && cap_ready;
  assign label_transfer  = lbl_valid && lbl_ready;
  assign sample_last     = sample_count[11:6] == last_block && &sample_count[5:0];
  assign label_last      = label_count[11:6] == last_block && &label_count[5:0];

  // Drive the ready outputs
  // They reset one cycle ahead of the rest of the unit, so that they fall before the logic behind them resets.
  always_ff @(posedge clk) begin
    if (core_reset_early || capture_abort) begin
      cap_ready <= 1'b0;
    end else if (capture_start) begin
      cap_ready <= 1'b1;
    end else if (sample_transfer && sample_last) begin
      cap_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset_early || capture_abort) begin
      lbl_ready <= 1'b0;
    end else if (capture_start) begin
      lbl_ready <= 1'b1;
    end else if (label_transfer && label_last) begin
      lbl_ready <= 1'b0;
    end
  end

  // Count the beats taken
  always_ff @(posedge clk) begin
    if (capture_start) begin
      sample_count <= '0;
    end else if (sample_transfer) begin
      sample_count <= sample_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      label_count <= '0;
    end else if (label_transfer) begin
      label_count <= label_count + 12'd1;
    end
  end

  // Register the beats at the pins
  always_ff @(posedge clk) begin
    sample_beat_data  <= cap_data;
    sample_beat_index <= sample_count;
    label_beat_data   <= lbl_data;
    label_beat_index  <= label_count;
  end

  // Keep every beat taken
  // A beat taken at the edge where the ready output falls is still written, also after an abort.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_beat_valid <= 1'b0;
      sample_beat_last  <= 1'b0;
      label_beat_valid  <= 1'b0;
      label_beat_last   <= 1'b0;
    end else begin
      sample_beat_valid <= sample_transfer;
      sample_beat_last  <= sample_transfer && sample_last;
      label_beat_valid  <= label_transfer;
      label_beat_last   <= label_transfer && label_last;
    end
  end

  // Write one sample word per beat
  assign sample_write      = sample_beat_valid;
  assign sample_write_word = sample_beat_index;
  assign sample_write_data = sample_beat_data;

  // Pack eight label beats per word
  for (genvar slot = 0; slot < 8; slot++) begin : g_label_slot
    always_ff @(posedge clk) begin
      if (label_beat_valid && label_beat_index[2:0] == 3'(slot)) begin
        label_packed[16*slot+:16] <= label_beat_data;
      end
    end
  end

  // Write a label word at its eighth beat
  // The word write takes no reset, so that a word completed by the last beat before a core reset is stored.
  always_ff @(posedge clk) begin
    label_write      <= label_beat_valid && &label_beat_index[2:0];
    label_write_word <= label_beat_index[11:3];
  end

  assign label_write_data = label_packed;

  always_ff @(posedge clk) begin
    if (core_reset || capture_abort) begin
      label_write_last <= 1'b0;
    end else begin
      label_write_last <= label_beat_valid && label_beat_last;
    end
  end

  // Finish once both streams have written their last word
  assign finish = capturing && sample_finished && label_finished;

  always_ff @(posedge clk) begin
    if (core_reset || capture_abort) begin
      capturing       <= 1'b0;
      sample_finished <= 1'b0;
      label_finished  <= 1'b0;
      capture_done    <= 1'b0;
    end else if (capture_start) begin
      capturing       <= 1'b1;
      sample_finished <= 1'b0;
      label_finished  <= 1'b0;
      capture_done    <= 1'b0;
    end else begin
      capturing       <= capturing && !finish;
      sample_finished <= sample_finished || (sample_beat_valid && sample_beat_last);
      label_finished  <= label_finished || label_write_last;
      capture_done    <= finish;
    end
  end

endmodule
