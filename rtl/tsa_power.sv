// Power statistics

module tsa_power (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        power_clear,
  input  logic        power_enable,
  input  logic        power_valid,
  input  logic [31:0] rotated_x,
  input  logic [31:0] rotated_y,
  input  logic [31:0] error_x,
  input  logic [31:0] error_y,
  input  logic [23:0] noise_power,

  output logic [47:0] signal_power_x,
  output logic [47:0] error_power_x,
  output logic [47:0] signal_power_y,
  output logic [47:0] error_power_y,
  output logic [13:0] symbols_counted
);

  logic [3:0]         pending;
  logic [3:0]         operand_target;
  logic [31:0]        operand;
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;

  logic [3:0]         partial_target;
  logic signed [19:0] real_partial [4];
  logic signed [19:0] imag_partial [4];

  logic [3:0]         square_target;
  logic signed [31:0] real_square;
  logic signed [31:0] imag_square;

  logic [3:0]         term_target;
  logic signed [32:0] term;

  logic [3:0][47:0]   accumulator;

  // Step through the four figures of a symbol
  // They are, in order, the signal and error of X, then of Y.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending        <= '0;
      operand_target <= '0;
      partial_target <= '0;
      square_target  <= '0;
      term_target    <= '0;
    end else begin
      pending        <= {pending[2:0], power_valid && power_enable};
      operand_target <= pending;
      partial_target <= operand_target;
      square_target  <= partial_target;
      term_target    <= square_target;
    end
  end

  always_ff @(posedge clk) begin
    case (1'b1)
      pending[0]: operand <= rotated_x;
      pending[1]: operand <= error_x;
      pending[2]: operand <= rotated_y;
      default:    operand <= error_y;
    endcase
  end

  assign operand_real = operand[15:0];
  assign operand_imag = operand[31:16];

  // Form the partial products of both squares
  // The second factor splits into three unsigned nibbles and a signed top nibble.
  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 3; nibble++) begin
      real_partial[nibble] <= 20'(operand_real) * 20'($signed({1'b0, operand_real[4*nibble+:4]}));
      imag_partial[nibble] <= 20'(operand_imag) * 20'($signed({1'b0, operand_imag[4*nibble+:4]}));
    end
    real_partial[3] <= 20'(operand_real) * 20'($signed(operand_real[15:12]));
    imag_partial[3] <= 20'(operand_imag) * 20'($signed(operand_imag[15:12]));
  end

  // Sum the squares
  always_ff @(posedge clk) begin
    real_square <= (32'(real_partial[3]) <<< 12) + (32'(real_partial[2]) <<< 8)
                 + (32'(real_partial[1]) <<< 4) + 32'(real_partial[0]);
    imag_square <= (32'(imag_partial[3]) <<< 12) + (32'(imag_partial[2]) <<< 8)
                 + (32'(imag_partial[1]) <<< 4) + 32'(imag_partial[0]);
  end

  // Subtract the noise power
  always_ff @(posedge clk) begin
    term <= 33'(real_square) + 33'(imag_square) - 33'($signed({1'b0, noise_power}));
  end

  // Accumulate each figure
  // The sums wrap at 48 bits. Each accumulator has its own clock gate.
  for (genvar figure = 0; figure < 4; figure++) begin : g_figure
    logic        figure_clk;
    logic [47:0] sum;

    tsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (power_clear || term_target[figure]),
      .test_enable (test_mode),
      .gated_clk   (figure_clk)
    );

    always_ff @(posedge figure_clk) begin
      if (power_clear) begin
        sum <= '0;
      end else begin
        sum <= sum + 48'(term);
      end
    end

    assign accumulator[figure] = sum;
  end

  assign signal_power_x = accumulator[0];
  assign error_power_x  = accumulator[1];
  assign signal_power_y = accumulator[2];
  assign error_power_y  = accumulator[3];

  // Count the active symbols
  always_ff @(posedge clk) begin
    if (power_clear) begin
      symbols_counted <= '0;
    end else if (power_valid && power_enable) begin
      symbols_counted <= symbols_counted + 14'd1;
    end
  end

endmodule
