// Multiply-accumulate lane

module tsa_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        issue_valid,
  input  logic        issue_update,
  input  logic [4:0]  issue_index,
  input  logic [16:0] sample,

  input  logic        coefficient_init,
  input  logic [15:0] tap_init,
  input  logic [4:0]  step_shift,
  input  logic [24:0] step_rounding,
  input  logic [31:0] error_x,
  input  logic [31:0] error_y,
  input  logic        update_enable,

  output logic [57:0] partial_x,
  output logic [57:0] partial_y
);

  // Place the slice
  // Coefficient c = 15 * f + t belongs to output Y from c = 30 on (f = 0 XX, 1 XY, 2 YX, 3 YY).
  localparam int SLICE = 60 / LANES;
  localparam int FIRST = LANE * SLICE;
  localparam bit HAS_X = FIRST < 30;
  localparam bit HAS_Y = FIRST + SLICE > 30;

  logic [SLICE-1:0][31:0] coefficient;

  logic               select_valid;
  logic               select_update;
  logic [4:0]         select_index;

  logic               operand_valid;
  logic               operand_update;
  logic [4:0]         operand_index;
  logic               operand_output;
  logic [31:0]        operand_coefficient;
  logic [31:0]        operand_factor;

  logic               select_output;
  logic [31:0]        coefficient_read;
  logic signed [15:0] factor_real;
  logic signed [15:0] factor_imag;
  logic signed [7:0]  sample_real;
  logic signed [8:0]  sample_imag;

  logic               partial_valid;
  logic               partial_update;
  logic [4:0]         partial_index;
  logic               partial_output;
  logic [31:0]        partial_coefficient;
  logic signed [19:0] real_real_low;
  logic signed [19:0] real_real_high;
  logic signed [19:0] imag_imag_low;
  logic signed [20:0] imag_imag_high;
  logic signed [19:0] real_imag_low;
  logic signed [20:0] real_imag_high;
  logic signed [19:0] imag_real_low;
  logic signed [19:0] imag_real_high;

  logic               product_valid;
  logic               product_update;
  logic [4:0]         product_index;
  logic               product_output;
  logic [31:0]        product_coefficient;
  logic signed [25:0] product_real;
  logic signed [25:0] product_imag;

  logic [4:0]         shift;
  logic               step_valid;
  logic [4:0]         step_index;
  logic [31:0]        step_coefficient;
  logic signed [25:0] step_real;
  logic signed [25:0] step_imag;
  logic [31:0]        updated;

  logic               write_valid;
  logic [4:0]         write_index;
  logic [31:0]        write_value;

  // Limit a sum to 16 bits
  function automatic logic [15:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 16'h7FFF;
    end else if (value < -27'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Register the issued step
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_update <= issue_update;
    select_index  <= issue_index;
  end

  // Read the coefficient and choose the factor
  // An update multiplies by the error of the coefficient's output instead. The window delivers the
  // conjugate sample for an update, so the lane always forms factor * sample.
  assign select_output = FIRST + int'(select_index) >= 30;

  always_comb begin
    coefficient_read = '0;
    for (int entry = 0; entry < SLICE; entry++) begin
      if (select_index == 5'(entry)) begin
        coefficient_read = coefficient[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_update      <= select_update;
    operand_index       <= select_index;
    operand_output      <= select_output;
    operand_coefficient <= coefficient_read;
    operand_factor      <= select_update ? (select_output ? error_y : error_x) : coefficient_read;
  end

  assign factor_real = operand_factor[15:0];
  assign factor_imag = operand_factor[31:16];
  assign sample_real = sample[7:0];
  assign sample_imag = sample[16:8];

  // Form the partial products
  // Each 8-bit or 9-bit sample part splits into an unsigned low nibble and a signed high part.
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_update      <= operand_update;
    partial_index       <= operand_index;
    partial_output      <= operand_output;
    partial_coefficient <= operand_coefficient;
    real_real_low       <= 20'(factor_real) * 20'($signed({1'b0, sample_real[3:0]}));
    real_real_high      <= 20'(factor_real) * 20'($signed(sample_real[7:4]));
    imag_imag_low       <= 20'(factor_imag) * 20'($signed({1'b0, sample_imag[3:0]}));
    imag_imag_high      <= 21'(factor_imag) * 21'($signed(sample_imag[8:4]));
    real_imag_low       <= 20'(factor_real) * 20'($signed({1'b0, sample_imag[3:0]}));
    real_imag_high      <= 21'(factor_real) * 21'($signed(sample_imag[8:4]));
    imag_real_low       <= 20'(factor_imag) * 20'($signed({1'b0, sample_real[3:0]}));
    imag_real_high      <= 20'(factor_imag) * 20'($signed(sample_real[7:4]));
  end

  // Sum the complex product
  // An update adds the rounding constant of its step here.
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_update      <= partial_update;
    product_index       <= partial_index;
    product_output      <= partial_output;
    product_coefficient <= partial_coefficient;
    product_real        <= (26'(real_real_high) <<< 4) + 26'(real_real_low)
                         - (26'(imag_imag_high) <<< 4) - 26'(imag_imag_low)
                         + (partial_update ? 26'(step_rounding) : 26'd0);
    product_imag        <= (26'(real_imag_high) <<< 4) + 26'(real_imag_low)
                         + (26'(imag_real_high) <<< 4) + 26'(imag_real_low)
                         + (partial_update ? 26'(step_rounding) : 26'd0);
  end

  // Accumulate the filter output of each polarization
  if (HAS_X) begin : g_accumulator_x
    logic signed [28:0] accumulator_real;
    logic signed [28:0] accumulator_imag;

    always_ff @(posedge clk) begin
      if (product_valid && !product_update) begin
        if (product_index == 5'd0) begin
          accumulator_real <= product_output ? '0 : 29'(product_real);
          accumulator_imag <= product_output ? '0 : 29'(product_imag);
        end else if (!product_output) begin
          accumulator_real <= accumulator_real + 29'(product_real);
          accumulator_imag <= accumulator_imag + 29'(product_imag);
        end
      end
    end

    assign partial_x = {accumulator_imag, accumulator_real};
  end else begin : g_no_accumulator_x
    assign partial_x = '0;
  end

  if (HAS_Y) begin : g_accumulator_y
    logic signed [28:0] accumulator_real;
    logic signed [28:0] accumulator_imag;

    always_ff @(posedge clk) begin
      if (product_valid && !product_update) begin
        if (product_index == 5'd0) begin
          accumulator_real <= product_output ? 29'(product_real) : '0;
          accumulator_imag <= product_output ? 29'(product_imag) : '0;
        end else if (product_output) begin
          accumulator_real <= accumulator_real + 29'(product_real);
          accumulator_imag <= accumulator_imag + 29'(product_imag);
        end
      end
    end

    assign partial_y = {accumulator_imag, accumulator_real};
  end else begin : g_no_accumulator_y
    assign partial_y = '0;
  end

  // Scale the update step
  // Each lane keeps its own copy of STEP_SHIFT, which holds still during an analysis, so that one register
  // does not drive the shifters of every lane.
  always_ff @(posedge clk) begin
    shift <= step_shift;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= product_valid && product_update && update_enable;
    end
  end

  always_ff @(posedge clk) begin
    step_index       <= product_index;
    step_coefficient <= product_coefficient;
    step_real        <= product_real >>> shift;
    step_imag        <= product_imag >>> shift;
  end

  // Add the step to the coefficient
  assign updated[15:0]  = saturate(27'($signed(step_coefficient[15:0])) + 27'(step_real));
  assign updated[31:16] = saturate(27'($signed(step_coefficient[31:16])) + 27'(step_imag));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= step_index;
    write_value <= updated;
  end

  // Write the coefficient file
  // Each coefficient has its own clock gate, opened by the analysis start or by its update.
  for (genvar entry = 0; entry < SLICE; entry++) begin : g_entry
    localparam bit CENTRE = FIRST + entry == 7 || FIRST + entry == 52;

    logic        write;
    logic        entry_clk;
    logic [31:0] value;

    assign write = coefficient_init || (write_valid && write_index == 5'(entry));

    tsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (coefficient_init) begin
        value <= CENTRE ? {16'd0, tap_init} : 32'd0;
      end else begin
        value <= write_value;
      end
    end

    assign coefficient[entry] = value;
  end

endmodule
