// Pass sequencer

module tsa_sequencer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        fabric_reset_in_core,

  input  logic        start_request,
  input  logic        start_analyze,
  input  logic [6:0]  cfg_pattern_blocks,
  input  logic [12:0] cfg_label_offset,
  input  logic [5:0]  cfg_pilot_offset,
  input  logic [4:0]  cfg_pass_count,
  input  logic [13:0] cfg_pass_length,
  input  logic [4:0]  cfg_step_shift,
  input  logic [13:0] cfg_ref_amplitude,
  input  logic [23:0] cfg_noise_power,
  input  logic [15:0] cfg_tap_init,
  output logic        start_acknowledge,
  output logic [47:0] result_signal_x,
  output logic [47:0] result_error_x,
  output logic [47:0] result_signal_y,
  output logic [47:0] result_error_y,
  output logic [13:0] result_symbols,

  output logic        capture_start,
  output logic        capture_abort,
  output logic [6:0]  pattern_blocks,
  input  logic        capture_done,

  output logic        sample_read,
  output logic [11:0] sample_read_word,
  output logic        sample_read_half,
  output logic        label_read,
  output logic [8:0]  label_read_word,
  output logic [2:0]  label_read_slot,
  output logic        label_read_half,

  output logic        issue_valid,
  output logic        issue_update,
  output logic [4:0]  issue_index,
  output logic        coefficient_init,
  output logic [15:0] tap_init,
  output logic [4:0]  step_shift,

  output logic        symbol_pilot,
  output logic        symbol_clear,
  output logic        symbol_segment_start,
  output logic        symbol_last_pass,
  output logic [13:0] ref_amplitude,
  output logic        error_load,
  output logic        error_previous,

  output logic        power_clear,
  output logic        power_enable,
  output logic [23:0] noise_power,
  input  logic [47:0] signal_power_x,
  input  logic [47:0] error_power_x,
  input  logic [47:0] signal_power_y,
  input  logic [47:0] error_power_y,
  input  logic [13:0] symbols_counted
);

  // Size the symbol slot
  // A slot has SLICE filter steps, then SLICE update steps for the previous symbol.
  localparam int SLICE = 60 / LANES;
  localparam int SLOT  = 2 * SLICE;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    PREFILL,
    RUN,
    DRAIN,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t      state;
  logic        request;
  logic        running;
  logic        start;
  logic        abort;

  logic [5:0]  last_block;
  logic [12:0] label_offset;
  logic [5:0]  pilot_offset;
  logic [13:0] pass_length;
  logic [4:0]  passes_left;
  logic        last_pass;

  logic [3:0]  prefill_count;
  logic        prefill_first;
  logic        prefill_end;
  logic [5:0]  slot_cycle;
  logic        slot_end;
  logic [13:0] symbols_left;
  logic        last_symbol;
  logic        previous_valid;
  logic [12:0] position;

  logic        sample_advance;
  logic        sample_half;
  logic [5:0]  sample_column;
  logic [5:0]  sample_row;
  logic [11:0] sample_base;

  logic        label_advance;
  logic        label_half;
  logic [5:0]  label_column;
  logic [5:0]  label_row;
  logic [11:0] label_base;
  logic [11:0] label_multiplicand;
  logic [5:0]  label_multiplier;
  logic [11:0] label_beat;

  // Receive the start request
  tsa_sync u_request_sync (
    .clk (clk),
    .d   (start_request),
    .q   (request)
  );

  // Decode the events
  // The core aborts when the fabric resets or takes its request back while an operation runs.
  assign running     = state == CAPTURE || state == PREFILL || state == RUN || state == DRAIN;
  assign start       = state == IDLE && request && !fabric_reset_in_core;
  assign abort       = running && (fabric_reset_in_core || !request);
  assign last_pass   = passes_left == 5'd1;
  assign slot_end    = slot_cycle == 6'(SLOT - 1);
  assign last_symbol = symbols_left == 14'd1;

  // Step the operation
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (abort) begin
      state <= RELEASE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= start_analyze ? PREFILL : CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state <= ACKNOWLEDGE;
          end
        end
        PREFILL: begin
          if (prefill_end) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (slot_end && last_symbol) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (slot_end) begin
            state <= last_pass ? ACKNOWLEDGE : PREFILL;
          end
        end
        ACKNOWLEDGE: begin
          if (fabric_reset_in_core) begin
            state <= RELEASE;
          end else if (!request) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request && !fabric_reset_in_core) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge a finished operation
  // The results stay in the power unit's accumulators, which hold still until the next analysis starts.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_acknowledge <= 1'b0;
    end else if (state == ACKNOWLEDGE) begin
      start_acknowledge <= request && !fabric_reset_in_core;
    end else begin
      start_acknowledge <= !abort && (state == CAPTURE && capture_done || state == DRAIN && slot_end && last_pass);
    end
  end

  assign result_signal_x = signal_power_x;
  assign result_error_x  = error_power_x;
  assign result_signal_y = signal_power_y;
  assign result_error_y  = error_power_y;
  assign result_symbols  = symbols_counted;

  // Copy the configuration
  // The fabric holds it still while its request is high.
  always_ff @(posedge clk) begin
    if (start) begin
      pattern_blocks <= cfg_pattern_blocks;
      last_block     <= 6'(cfg_pattern_blocks - 7'd1);
      label_offset   <= cfg_label_offset;
      pilot_offset   <= cfg_pilot_offset;
      pass_length    <= cfg_pass_length;
      step_shift     <= cfg_step_shift;
      ref_amplitude  <= cfg_ref_amplitude;
      noise_power    <= cfg_noise_power;
      tap_init       <= cfg_tap_init;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      passes_left <= cfg_pass_count;
    end else if (state == DRAIN && slot_end) begin
      passes_left <= passes_left - 5'd1;
    end
  end

  // Start the capture or the analysis
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_start    <= 1'b0;
      capture_abort    <= 1'b0;
      coefficient_init <= 1'b0;
      power_clear      <= 1'b0;
    end else begin
      capture_start    <= start && !start_analyze;
      capture_abort    <= abort && state == CAPTURE;
      coefficient_init <= start && start_analyze;
      power_clear      <= start && start_analyze;
    end
  end

  // Count the prefill cycles
  // Cycle 0 sets the pointers, cycles 1 to 9 read the nine symbols N - 5 to 3, and the window is full
  // for the first slot of the pass after cycle 12.
  always_ff @(posedge clk) begin
    if (state == PREFILL) begin
      prefill_count <= prefill_count + 4'd1;
    end else begin
      prefill_count <= '0;
    end
  end

  assign prefill_first = state == PREFILL && prefill_count == 4'd0;
  assign prefill_end   = state == PREFILL && prefill_count == 4'd12;

  // Count the slot cycles
  always_ff @(posedge clk) begin
    if (state != RUN && state != DRAIN || slot_end) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 6'd1;
    end
  end

  // Count the symbols of the pass
  always_ff @(posedge clk) begin
    if (prefill_first) begin
      symbols_left   <= pass_length;
      previous_valid <= 1'b0;
      position       <= '0;
    end else if (state == RUN && slot_end) begin
      symbols_left   <= symbols_left - 14'd1;
      previous_valid <= 1'b1;
      if (position[12:7] == last_block && &position[6:0]) begin
        position <= '0;
      end else begin
        position <= position + 13'd1;
      end
    end
  end

  // Issue the lane steps
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (state == RUN) begin
      issue_valid <= slot_cycle < 6'(SLICE) || previous_valid;
    end else begin
      issue_valid <= state == DRAIN && slot_cycle >= 6'(SLICE);
    end
  end

  always_ff @(posedge clk) begin
    issue_update <= slot_cycle >= 6'(SLICE);
    issue_index  <= 5'(slot_cycle < 6'(SLICE) ? slot_cycle : slot_cycle - 6'(SLICE));
  end

  // Walk the sample pointer
  // Pair q = 64 * row + column of positions 2q and 2q + 1 arrived as beat R * column + row.
  // The read for symbol p + 4 leaves four cycles before the slot of symbol p + 1.
  assign sample_advance = state == PREFILL && prefill_count >= 4'd1 && prefill_count <= 4'd9
                       || state == RUN && slot_cycle == 6'(SLOT - 4);

  always_ff @(posedge clk) begin
    if (prefill_first) begin
      sample_half   <= 1'b1;
      sample_column <= 6'd61;
      sample_row    <= last_block;
      sample_base   <= 12'({pattern_blocks, 6'd0} - 13'({pattern_blocks, 1'b0}) - 13'(pattern_blocks));
    end else if (sample_advance) begin
      sample_half <= !sample_half;
      if (sample_half && &sample_column) begin
        sample_column <= '0;
        sample_base   <= '0;
        sample_row    <= sample_row == last_block ? 6'd0 : sample_row + 6'd1;
      end else if (sample_half) begin
        sample_column <= sample_column + 6'd1;
        sample_base   <= sample_base + 12'(pattern_blocks);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_read <= 1'b0;
    end else begin
      sample_read <= sample_advance;
    end
  end

  always_ff @(posedge clk) begin
    sample_read_word <= sample_base + 12'(sample_row);
    sample_read_half <= sample_half;
  end

  // Walk the label pointer
  // Label position m = (p + LABEL_OFFSET) mod N starts each pass at LABEL_OFFSET. Cycles 1 to 6 of the
  // prefill form R * (LABEL_OFFSET[6:1]) by shift and add.
  assign label_advance = state == RUN && slot_cycle == 6'd0;
  assign label_beat    = label_base + 12'(label_row);

  always_ff @(posedge clk) begin
    if (prefill_first) begin
      label_half         <= label_offset[0];
      label_column       <= label_offset[6:1];
      label_row          <= label_offset[12:7];
      label_base         <= '0;
      label_multiplicand <= 12'(pattern_blocks);
      label_multiplier   <= label_offset[6:1];
    end else if (state == PREFILL && prefill_count <= 4'd6) begin
      if (label_multiplier[0]) begin
        label_base <= label_base + label_multiplicand;
      end
      label_multiplicand <= label_multiplicand << 1;
      label_multiplier   <= label_multiplier >> 1;
    end else if (label_advance) begin
      label_half <= !label_half;
      if (label_half && &label_column) begin
        label_column <= '0;
        label_base   <= '0;
        label_row    <= label_row == last_block ? 6'd0 : label_row + 6'd1;
      end else if (label_half) begin
        label_column <= label_column + 6'd1;
        label_base   <= label_base + 12'(pattern_blocks);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      label_read <= 1'b0;
    end else begin
      label_read <= label_advance;
    end
  end

  always_ff @(posedge clk) begin
    label_read_word <= label_beat[11:3];
    label_read_slot <= label_beat[2:0];
    label_read_half <= label_half;
  end

  // Describe the symbol of the slot
  // Position p is a pilot when m mod 64 equals PILOT_OFFSET, and clear of the seam when 4 <= p <= N - 4.
  always_ff @(posedge clk) begin
    if (label_advance) begin
      symbol_pilot         <= {label_column[4:0], label_half} == pilot_offset;
      symbol_clear         <= position >= 13'd4 && !(position[12:7] == last_block && position[6:0] >= 7'd125);
      symbol_segment_start <= position == '0;
      symbol_last_pass     <= last_pass;
    end
  end

  // Hold the errors for the update half
  always_ff @(posedge clk) begin
    if (reset) begin
      error_load <= 1'b0;
    end else begin
      error_load <= (state == RUN || state == DRAIN) && slot_cycle == 6'(SLICE);
    end
  end

  always_ff @(posedge clk) begin
    error_previous <= previous_valid;
  end

  // Let the power unit count
  always_ff @(posedge clk) begin
    if (reset) begin
      power_enable <= 1'b0;
    end else begin
      power_enable <= (state == RUN || state == DRAIN) && !abort;
    end
  end

endmodule
