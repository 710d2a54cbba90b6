// Multiply-accumulate lane array

module tsa_lanes #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  input  logic                 issue_valid,
  input  logic                 issue_update,
  input  logic [4:0]           issue_index,
  input  logic [17*LANES-1:0]  lane_sample,

  input  logic                 coefficient_init,
  input  logic [15:0]          tap_init,
  input  logic [4:0]           step_shift,
  input  logic [31:0]          update_error_x,
  input  logic [31:0]          update_error_y,
  input  logic                 update_enable,

  output logic                 sum_valid,
  output logic [57:0]          sum_x,
  output logic [57:0]          sum_y
);

  localparam int SLICE = 60 / LANES;

  logic [LANES-1:0][57:0] partial_x;
  logic [LANES-1:0][57:0] partial_y;
  logic [24:0]            step_rounding;
  logic [4:0]             last_filter;
  logic signed [28:0]     total_x_real;
  logic signed [28:0]     total_x_imag;
  logic signed [28:0]     total_y_real;
  logic signed [28:0]     total_y_imag;

  // Round the update step to the nearest integer
  // The constant is half the step's divisor. A step of 25 or more still gets 2^24, which is enough to make
  // every rounded step 0, because the update products stay within 2^23. STEP_SHIFT holds still during an
  // analysis, so the constant is registered to keep the decoder out of the lanes' paths.
  always_ff @(posedge clk) begin
    if (step_shift == 5'd0) begin
      step_rounding <= '0;
    end else if (step_shift >= 5'd25) begin
      step_rounding <= 25'h1000000;
    end else begin
      step_rounding <= 25'd1 << (step_shift - 5'd1);
    end
  end

  // Instantiate the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tsa_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk              (clk),
      .reset            (reset),
      .test_mode        (test_mode),
      .issue_valid      (issue_valid),
      .issue_update     (issue_update),
      .issue_index      (issue_index),
      .sample           (lane_sample[17*lane+:17]),
      .coefficient_init (coefficient_init),
      .tap_init         (tap_init),
      .step_shift       (step_shift),
      .step_rounding    (step_rounding),
      .error_x          (update_error_x),
      .error_y          (update_error_y),
      .update_enable    (update_enable),
      .partial_x        (partial_x[lane]),
      .partial_y        (partial_y[lane])
    );
  end

  // Follow the last filter step through the lane pipeline
  // The five stages are the lane's select, operand, partial product, product and accumulator registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_filter <= '0;
    end else begin
      last_filter <= {last_filter[3:0], issue_valid && !issue_update && issue_index == 5'(SLICE - 1)};
    end
  end

  // Add the partial sums of each output polarization
  // Only lanes whose slice holds coefficients of an output take part in its sum.
  always_comb begin
    total_x_real = '0;
    total_x_imag = '0;
    total_y_real = '0;
    total_y_imag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane * SLICE < 30) begin
        total_x_real = total_x_real + $signed(partial_x[lane][28:0]);
        total_x_imag = total_x_imag + $signed(partial_x[lane][57:29]);
      end
      if (lane * SLICE + SLICE > 30) begin
        total_y_real = total_y_real + $signed(partial_y[lane][28:0]);
        total_y_imag = total_y_imag + $signed(partial_y[lane][57:29]);
      end
    end
  end

  // Register the filter outputs
  always_ff @(posedge clk) begin
    if (last_filter[4]) begin
      sum_x <= {total_x_imag, total_x_real};
      sum_y <= {total_y_imag, total_y_real};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= last_filter[4];
    end
  end

endmodule
