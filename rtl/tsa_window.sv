// Bank read mux and sample window

module tsa_window #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  input  logic                 sample_write,
  input  logic [11:0]          sample_write_word,
  input  logic [127:0]         sample_write_data,
  input  logic                 label_write,
  input  logic [8:0]           label_write_word,
  input  logic [127:0]         label_write_data,

  input  logic                 sample_read,
  input  logic [11:0]          sample_read_word,
  input  logic                 sample_read_half,
  input  logic                 label_read,
  input  logic [8:0]           label_read_word,
  input  logic [2:0]           label_read_slot,
  input  logic                 label_read_half,

  input  logic                 issue_valid,
  input  logic                 issue_update,
  input  logic [4:0]           issue_index,

  output logic [15:0]          sample_bank_enable,
  output logic [15:0]          sample_bank_write,
  output logic [127:0]         sample_bank_address,
  output logic [127:0]         sample_bank_write_data,
  input  logic [2047:0]        sample_bank_read_data,
  output logic [1:0]           label_bank_enable,
  output logic [1:0]           label_bank_write,
  output logic [15:0]          label_bank_address,
  output logic [127:0]         label_bank_write_data,
  input  logic [255:0]         label_bank_read_data,

  output logic [17*LANES-1:0]  lane_sample,
  output logic [7:0]           label
);

  localparam int SLICE = 60 / LANES;

  logic [11:0]      sample_word;
  logic             bank_read;
  logic [3:0]       bank_read_bank;
  logic             bank_read_half;
  logic             macro_read;
  logic [3:0]       macro_read_bank;
  logic             macro_read_half;

  logic [7:0][63:0] pair_data;
  logic             pair_valid;
  logic [2:0]       pair_index;
  logic             mux_clk;
  logic [63:0]      mux_data;
  logic             mux_valid;

  logic             window_clk;
  logic [31:0]      window [17];

  logic             select_valid;
  logic             select_update;
  logic             operand_clk;

  logic [8:0]       label_word;
  logic             label_bank_read;
  logic             label_bank_read_bank;
  logic [2:0]       label_bank_read_slot;
  logic             label_bank_read_half;
  logic             label_macro_read;
  logic             label_macro_read_bank;
  logic [2:0]       label_macro_read_slot;
  logic             label_macro_read_half;
  logic [127:0]     label_macro_data;
  logic [15:0]      label_beat;

  // Drive the sample banks
  // This is cycle 0 of the read. Capture and analysis never run together, so their requests share the registers.
  // The enables take no reset, so that a write already on its way when the core reset asserts still reaches
  // its bank. Their requests come from reset registers, so they clear one cycle later.
  assign sample_word = sample_write ? sample_write_word : sample_read_word;

  for (genvar bank = 0; bank < 16; bank++) begin : g_sample_bank
    logic selected;

    assign selected = (sample_write || sample_read) && sample_word[11:8] == 4'(bank);

    always_ff @(posedge clk) begin
      sample_bank_enable[bank] <= selected;
      sample_bank_write[bank]  <= selected && sample_write;
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        sample_bank_address[8*bank+:8] <= sample_word[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_bank_write_data <= sample_write_data;
  end

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read  <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      bank_read  <= sample_read && !sample_write;
      macro_read <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_bank  <= sample_read_word[11:8];
    bank_read_half  <= sample_read_half;
    macro_read_bank <= bank_read_bank;
    macro_read_half <= bank_read_half;
  end

  // Take the symbol half of a bank pair
  // This is cycle 2, one register per pair of banks in its channel. The macro data is valid only now.
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic         pair_clk;
    logic [127:0] even_data;
    logic [127:0] odd_data;
    logic [127:0] bank_data;
    logic [63:0]  half_data;

    assign even_data = sample_bank_read_data[256*pair+:128];
    assign odd_data  = sample_bank_read_data[256*pair+128+:128];
    assign bank_data = macro_read_bank[0] ? odd_data : even_data;

    tsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (macro_read && macro_read_bank[3:1] == 3'(pair)),
      .test_enable (test_mode),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      half_data <= macro_read_half ? bank_data[127:64] : bank_data[63:0];
    end

    assign pair_data[pair] = half_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    pair_index <= macro_read_bank[3:1];
  end

  // Select the pair
  // This is cycle 3, at the east end of the band.
  tsa_clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (test_mode),
    .gated_clk   (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    mux_data <= pair_data[pair_index];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mux_valid <= 1'b0;
    end else begin
      mux_valid <= pair_valid;
    end
  end

  // Shift the window by one symbol
  // This is cycle 4. Entry 0 holds T/2 sample 2p - 9 and entry 16 sample 2p + 7 of the current symbol p.
  tsa_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (mux_valid),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int entry = 0; entry < 15; entry++) begin
      window[entry] <= window[entry+2];
    end
    window[15] <= mux_data[31:0];
    window[16] <= mux_data[63:32];
  end

  // Check the read latency
  // A word read at cycle 0 enters the window at cycle 4 and reaches the lane operands at cycle 5. The check
  // also stays off while the reset is still unknown at power-up.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) mux_valid == $past(bank_read, 3));

  // Register the lane operands
  // This is cycle 5. An update takes the conjugate sample, so the imaginary part widens to 9 bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_update <= issue_update;
  end

  tsa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0]  coefficient;
    logic [3:0]  tap;
    logic [4:0]  position;
    logic        source;
    logic [31:0] entry;
    logic [15:0] chosen;

    // Locate the sample of the next coefficient
    // Coefficient c = 15 * f + t multiplies sample 2p + 7 - t of input polarization f mod 2. An update works on
    // the previous symbol, whose samples sit two entries lower.
    assign coefficient = 6'(SLICE * lane) + 6'(issue_index);
    assign tap         = 4'(coefficient % 6'd15);

    always_ff @(posedge clk) begin
      position <= (issue_update ? 5'd14 : 5'd16) - 5'(tap);
      source   <= coefficient >= 6'd15 && coefficient < 6'd30 || coefficient >= 6'd45;
    end

    always_comb begin
      entry = '0;
      for (int index = 0; index < 17; index++) begin
        if (position == 5'(index)) begin
          entry = window[index];
        end
      end
    end

    assign chosen = source ? entry[31:16] : entry[15:0];

    always_ff @(posedge operand_clk) begin
      lane_sample[17*lane+:8]   <= chosen[7:0];
      lane_sample[17*lane+8+:9] <= select_update ? -9'($signed(chosen[15:8])) : 9'($signed(chosen[15:8]));
    end
  end

  // Drive the label banks
  // As for the samples, the enables take no reset.
  assign label_word = label_write ? label_write_word : label_read_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_label_bank
    logic selected;

    assign selected = (label_write || label_read) && label_word[8] == 1'(bank);

    always_ff @(posedge clk) begin
      label_bank_enable[bank] <= selected;
      label_bank_write[bank]  <= selected && label_write;
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        label_bank_address[8*bank+:8] <= label_word[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    label_bank_write_data <= label_write_data;
  end

  // Follow the label read through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      label_bank_read  <= 1'b0;
      label_macro_read <= 1'b0;
    end else begin
      label_bank_read  <= label_read && !label_write;
      label_macro_read <= label_bank_read;
    end
  end

  always_ff @(posedge clk) begin
    label_bank_read_bank  <= label_read_word[8];
    label_bank_read_slot  <= label_read_slot;
    label_bank_read_half  <= label_read_half;
    label_macro_read_bank <= label_bank_read_bank;
    label_macro_read_slot <= label_bank_read_slot;
    label_macro_read_half <= label_bank_read_half;
  end

  // Take the symbol's labels
  // The label banks sit beside the east region, so one register after the macro is enough.
  assign label_macro_data = label_macro_read_bank ? label_bank_read_data[255:128] : label_bank_read_data[127:0];
  assign label_beat       = label_macro_data[{label_macro_read_slot, 4'b0000}+:16];

  always_ff @(posedge clk) begin
    if (label_macro_read) begin
      label <= label_macro_read_half ? label_beat[15:8] : label_beat[7:0];
    end
  end

endmodule
