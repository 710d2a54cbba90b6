// Pilot phase recovery

module tsa_phase (
  input  logic        clk,
  input  logic        reset,

  input  logic        sum_valid,
  input  logic [57:0] sum_x,
  input  logic [57:0] sum_y,
  input  logic [7:0]  label,
  input  logic        symbol_pilot,
  input  logic        symbol_clear,
  input  logic        symbol_segment_start,
  input  logic        symbol_last_pass,
  input  logic [13:0] ref_amplitude,
  input  logic        error_load,
  input  logic        error_previous,

  output logic [31:0] update_error_x,
  output logic [31:0] update_error_y,
  output logic        update_enable,
  output logic        power_valid,
  output logic [31:0] rotated_x,
  output logic [31:0] rotated_y,
  output logic [31:0] error_x,
  output logic [31:0] error_y
);

  logic [7:1]          step;

  logic [31:0]         filter_x;
  logic [31:0]         filter_y;
  logic [7:0]          labels;
  logic [15:0]         triple_amplitude;
  logic                participating;
  logic                active;
  logic                last_pass;
  logic                locked;

  logic signed [15:0]  sine_x;
  logic signed [15:0]  negated_sine_x;
  logic signed [15:0]  cosine_x;
  logic signed [15:0]  sine_y;
  logic signed [15:0]  negated_sine_y;
  logic signed [15:0]  cosine_y;

  logic                rotator_valid;
  logic [1:0]          rotator_target;
  logic [31:0]         rotator_operand;
  logic signed [15:0]  rotator_real;
  logic signed [15:0]  rotator_imag;
  logic [15:0]         rotator_cosine;
  logic [15:0]         rotator_sine;
  logic                partial_valid;
  logic [1:0]          partial_target;
  logic signed [19:0]  real_cosine [4];
  logic signed [19:0]  imag_sine [4];
  logic signed [19:0]  imag_cosine [4];
  logic signed [19:0]  real_sine [4];
  logic                product_valid;
  logic [1:0]          product_target;
  logic signed [31:0]  real_cosine_product;
  logic signed [31:0]  imag_sine_product;
  logic signed [31:0]  imag_cosine_product;
  logic signed [31:0]  real_sine_product;
  logic signed [31:0]  rotator_sum_real;
  logic signed [31:0]  rotator_sum_imag;
  logic [31:0]         rotator_result;
  logic [31:0]         derotated_x;
  logic [31:0]         derotated_y;

  logic signed [17:0]  scaled_x_real_by_real;
  logic signed [17:0]  scaled_x_imag_by_imag;
  logic signed [17:0]  scaled_x_imag_by_real;
  logic signed [17:0]  scaled_x_real_by_imag;
  logic signed [17:0]  scaled_y_real_by_real;
  logic signed [17:0]  scaled_y_imag_by_imag;
  logic signed [17:0]  scaled_y_imag_by_real;
  logic signed [17:0]  scaled_y_real_by_imag;
  logic signed [18:0]  pilot_x_real;
  logic signed [18:0]  pilot_x_imag;
  logic signed [18:0]  pilot_y_real;
  logic signed [18:0]  pilot_y_imag;
  logic signed [18:0]  average_x_real;
  logic signed [18:0]  average_x_imag;
  logic signed [18:0]  average_y_real;
  logic signed [18:0]  average_y_imag;

  logic [17:0]         magnitude_x_real;
  logic [17:0]         magnitude_x_imag;
  logic [17:0]         magnitude_y_real;
  logic [17:0]         magnitude_y_imag;
  logic                swap_x;
  logic                swap_y;
  logic [17:0]         large_x;
  logic [17:0]         small_x;
  logic                swapped_x;
  logic                real_negative_x;
  logic                imag_negative_x;
  logic [17:0]         large_y;
  logic [17:0]         small_y;
  logic                swapped_y;
  logic                real_negative_y;
  logic                imag_negative_y;

  logic                dividing;
  logic [2:0]          division_step;
  logic [17:0]         divisor_x;
  logic [19:0]         divisor_triple_x;
  logic [17:0]         remainder_x;
  logic [15:0]         quotient_x;
  logic                equal_x;
  logic [17:0]         divisor_y;
  logic [19:0]         divisor_triple_y;
  logic [17:0]         remainder_y;
  logic [15:0]         quotient_y;
  logic                equal_y;

  logic                division_done;
  logic                count_valid;
  logic [5:0]          count_x;
  logic [5:0]          count_y;
  logic                index_valid;
  logic [7:0]          phase_index_x;
  logic [7:0]          phase_index_y;
  logic [7:0]          cosine_index_x;
  logic [7:0]          cosine_index_y;
  logic [6:0]          sine_fold_x;
  logic                sine_sign_x;
  logic [6:0]          cosine_fold_x;
  logic                cosine_sign_x;
  logic [6:0]          sine_fold_y;
  logic                sine_sign_y;
  logic [6:0]          cosine_fold_y;
  logic                cosine_sign_y;
  logic                lookup_second;
  logic                table_valid;
  logic                table_polarization;
  logic [14:0]         sine_magnitude;
  logic                sine_negative;
  logic [14:0]         cosine_magnitude;
  logic                cosine_negative;
  logic signed [15:0]  sine_positive;
  logic signed [15:0]  cosine_positive;
  logic signed [15:0]  sine_value;
  logic signed [15:0]  negated_value;
  logic signed [15:0]  cosine_value;

  // Limit a value to 16 bits
  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7FFF;
    end else if (value < -32'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Look up a quarter wave of the sine, 16384 * sin(2 pi i / 256)
  function automatic logic [14:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0:   return 15'd0;
      7'd1:   return 15'd402;
      7'd2:   return 15'd804;
      7'd3:   return 15'd1205;
      7'd4:   return 15'd1606;
      7'd5:   return 15'd2006;
      7'd6:   return 15'd2404;
      7'd7:   return 15'd2801;
      7'd8:   return 15'd3196;
      7'd9:   return 15'd3590;
      7'd10:  return 15'd3981;
      7'd11:  return 15'd4370;
      7'd12:  return 15'd4756;
      7'd13:  return 15'd5139;
      7'd14:  return 15'd5520;
      7'd15:  return 15'd5897;
      7'd16:  return 15'd6270;
      7'd17:  return 15'd6639;
      7'd18:  return 15'd7005;
      7'd19:  return 15'd7366;
      7'd20:  return 15'd7723;
      7'd21:  return 15'd8076;
      7'd22:  return 15'd8423;
      7'd23:  return 15'd8765;
      7'd24:  return 15'd9102;
      7'd25:  return 15'd9434;
      7'd26:  return 15'd9760;
      7'd27:  return 15'd10080;
      7'd28:  return 15'd10394;
      7'd29:  return 15'd10702;
      7'd30:  return 15'd11003;
      7'd31:  return 15'd11297;
      7'd32:  return 15'd11585;
      7'd33:  return 15'd11866;
      7'd34:  return 15'd12140;
      7'd35:  return 15'd12406;
      7'd36:  return 15'd12665;
      7'd37:  return 15'd12916;
      7'd38:  return 15'd13160;
      7'd39:  return 15'd13395;
      7'd40:  return 15'd13623;
      7'd41:  return 15'd13842;
      7'd42:  return 15'd14053;
      7'd43:  return 15'd14256;
      7'd44:  return 15'd14449;
      7'd45:  return 15'd14635;
      7'd46:  return 15'd14811;
      7'd47:  return 15'd14978;
      7'd48:  return 15'd15137;
      7'd49:  return 15'd15286;
      7'd50:  return 15'd15426;
      7'd51:  return 15'd15557;
      7'd52:  return 15'd15679;
      7'd53:  return 15'd15791;
      7'd54:  return 15'd15893;
      7'd55:  return 15'd15986;
      7'd56:  return 15'd16069;
      7'd57:  return 15'd16143;
      7'd58:  return 15'd16207;
      7'd59:  return 15'd16261;
      7'd60:  return 15'd16305;
      7'd61:  return 15'd16340;
      7'd62:  return 15'd16364;
      7'd63:  return 15'd16379;
      7'd64:  return 15'd16384;
      default: return 15'd0;
    endcase
  endfunction

  // Look up a sector boundary, 32768 * tan((2n + 1) pi / 256)
  function automatic logic [14:0] tangent(input logic [4:0] index);
    case (index)
      5'd0:   return 15'd402;
      5'd1:   return 15'd1207;
      5'd2:   return 15'd2013;
      5'd3:   return 15'd2822;
      5'd4:   return 15'd3634;
      5'd5:   return 15'd4450;
      5'd6:   return 15'd5272;
      5'd7:   return 15'd6101;
      5'd8:   return 15'd6937;
      5'd9:   return 15'd7782;
      5'd10:  return 15'd8637;
      5'd11:  return 15'd9503;
      5'd12:  return 15'd10381;
      5'd13:  return 15'd11273;
      5'd14:  return 15'd12180;
      5'd15:  return 15'd13104;
      5'd16:  return 15'd14046;
      5'd17:  return 15'd15009;
      5'd18:  return 15'd15993;
      5'd19:  return 15'd17001;
      5'd20:  return 15'd18035;
      5'd21:  return 15'd19098;
      5'd22:  return 15'd20191;
      5'd23:  return 15'd21318;
      5'd24:  return 15'd22481;
      5'd25:  return 15'd23685;
      5'd26:  return 15'd24931;
      5'd27:  return 15'd26226;
      5'd28:  return 15'd27572;
      5'd29:  return 15'd28975;
      5'd30:  return 15'd30440;
      5'd31:  return 15'd31973;
    endcase
  endfunction

  // Fold a phase index into the quarter wave
  // An index u above 64 maps to 128 - u, which is -u in 7 bits.
  function automatic logic [6:0] fold(input logic [6:0] index);
    return index <= 7'd64 ? index : 7'd0 - index;
  endfunction

  // Take the magnitude of an average part
  function automatic logic [17:0] magnitude(input logic signed [18:0] value);
    return value < 0 ? 18'(-value) : 18'(value);
  endfunction

  // Scale a value by the magnitude of a label level, which is 3 for levels 0 and 3 and 1 otherwise
  function automatic logic signed [17:0] scale(input logic signed [15:0] value, input logic [1:0] level);
    return level[1] == level[0] ? 18'(value) + (18'(value) <<< 1) : 18'(value);
  endfunction

  // Subtract a rotated part from the reference level of a label, 2 * l - 3 times REF_AMPLITUDE
  // Levels 2 and 3 are positive, which bit 1 of the level tells. The sign goes in by inversion and a carry, so
  // that the whole takes one carry chain.
  function automatic logic [15:0] error_part(input logic [1:0] level, input logic signed [15:0] value);
    logic [15:0]        size;
    logic signed [18:0] term;
    logic signed [18:0] difference;

    size       = level[1] == level[0] ? triple_amplitude : 16'(ref_amplitude);
    term       = $signed({3'b0, size} ^ {19{!level[1]}});
    difference = term + $signed({18'd0, !level[1]}) - 19'(value);
    return saturate(32'(difference));
  endfunction

  // Add two scaled values, each with its own sign
  // The signs go in by inversion and a carry, so that the sum takes one carry chain.
  function automatic logic signed [18:0] correlate(input logic signed [17:0] first, input logic first_negative,
                                                   input logic signed [17:0] second, input logic second_negative);
    return $signed(19'(first) ^ {19{first_negative}}) + $signed(19'(second) ^ {19{second_negative}})
         + $signed({18'd0, first_negative}) + $signed({18'd0, second_negative});
  endfunction

  // Move an average a quarter of the way to a new pilot
  // A + ((w - A) >>> 2) equals (3 * A + w) >>> 2, which needs one carry chain instead of two.
  function automatic logic signed [18:0] blend(input logic signed [18:0] average, input logic signed [18:0] pilot);
    logic signed [20:0] sum;

    sum = 21'(average) + (21'(average) <<< 1) + 21'(pilot);
    return 19'(sum >>> 2);
  endfunction

  // Take one radix-4 step of the division
  // The result holds the new remainder above the quotient digit. The remainder stays below the divisor.
  function automatic logic [19:0] divide(input logic [17:0] remainder, input logic [17:0] divisor,
                                         input logic [19:0] divisor_triple);
    logic [19:0] shifted;
    logic [19:0] double;

    shifted = {remainder, 2'b00};
    double  = {1'b0, divisor, 1'b0};
    if (shifted >= divisor_triple) begin
      return {18'(shifted - divisor_triple), 2'd3};
    end else if (shifted >= double) begin
      return {18'(shifted - double), 2'd2};
    end else if (shifted >= 20'(divisor)) begin
      return {18'(shifted - 20'(divisor)), 2'd1};
    end else begin
      return {18'(shifted), 2'd0};
    end
  endfunction

  // Count the sector boundaries at or below a quotient
  // The compares form a thermometer code. Bit k of its count is set when the code ends in the upper half of
  // one of its blocks of 2^(k + 1) entries.
  function automatic logic [5:0] boundaries(input logic [14:0] quotient);
    logic [31:0] below;
    logic [5:0]  count;

    for (int index = 0; index < 32; index++) begin
      below[index] = quotient >= tangent(5'(index));
    end
    count    = '0;
    count[5] = below[31];
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int block = 0; block < 32 >> (bit_index + 1); block++) begin
        count[bit_index] = count[bit_index] || below[(block << (bit_index + 1)) + (1 << bit_index) - 1]
                                              && !below[((block + 1) << (bit_index + 1)) - 1];
      end
    end
    return count;
  endfunction

  // Place a step of the first octant in its quadrant
  function automatic logic [7:0] quadrant(input logic [6:0] octant_step, input logic real_negative,
                                          input logic imag_negative);
    if (!real_negative && !imag_negative) begin
      return 8'(octant_step);
    end else if (!imag_negative) begin
      return 8'd128 - 8'(octant_step);
    end else if (real_negative) begin
      return 8'd128 + 8'(octant_step);
    end else begin
      return 8'd0 - 8'(octant_step);
    end
  endfunction

  // Count the cycles of a symbol
  // Cycle 0 is the one in which the filter sums arrive.
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[6:1], sum_valid};
    end
  end

  // Take the filter output and the labels
  // The level magnitudes are 1 and 3, so the reference points need REF_AMPLITUDE and three times it.
  always_ff @(posedge clk) begin
    triple_amplitude <= 16'(ref_amplitude) + 16'({ref_amplitude, 1'b0});
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      filter_x         <= {saturate(32'($signed(sum_x[57:29]) >>> 10)), saturate(32'($signed(sum_x[28:0]) >>> 10))};
      filter_y         <= {saturate(32'($signed(sum_y[57:29]) >>> 10)), saturate(32'($signed(sum_y[28:0]) >>> 10))};
      labels           <= label;
      participating    <= symbol_pilot && symbol_clear;
      active           <= symbol_clear && locked && !symbol_segment_start;
      last_pass        <= symbol_last_pass;
    end
  end

  // Choose the rotator operands
  // Cycles 1 and 2 rotate the filter outputs, cycles 6 and 7 turn the errors back with the negated sine.
  always_ff @(posedge clk) begin
    if (reset) begin
      rotator_valid <= 1'b0;
    end else begin
      rotator_valid <= step[1] || step[2] || step[6] || step[7];
    end
  end

  always_ff @(posedge clk) begin
    rotator_target  <= {step[6] || step[7], step[2] || step[7]};
    rotator_operand <= step[1] ? filter_x : step[2] ? filter_y : step[6] ? error_x : error_y;
    rotator_cosine  <= step[1] || step[6] ? cosine_x : cosine_y;
    rotator_sine    <= step[1] ? sine_x : step[2] ? sine_y : step[6] ? negated_sine_x : negated_sine_y;
  end

  assign rotator_real = rotator_operand[15:0];
  assign rotator_imag = rotator_operand[31:16];

  // Form the rotator's partial products
  // Each cosine or sine splits into three unsigned nibbles and a signed top nibble.
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= rotator_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_target <= rotator_target;
    for (int nibble = 0; nibble < 3; nibble++) begin
      real_cosine[nibble] <= 20'(rotator_real) * 20'($signed({1'b0, rotator_cosine[4*nibble+:4]}));
      imag_sine[nibble]   <= 20'(rotator_imag) * 20'($signed({1'b0, rotator_sine[4*nibble+:4]}));
      imag_cosine[nibble] <= 20'(rotator_imag) * 20'($signed({1'b0, rotator_cosine[4*nibble+:4]}));
      real_sine[nibble]   <= 20'(rotator_real) * 20'($signed({1'b0, rotator_sine[4*nibble+:4]}));
    end
    real_cosine[3] <= 20'(rotator_real) * 20'($signed(rotator_cosine[15:12]));
    imag_sine[3]   <= 20'(rotator_imag) * 20'($signed(rotator_sine[15:12]));
    imag_cosine[3] <= 20'(rotator_imag) * 20'($signed(rotator_cosine[15:12]));
    real_sine[3]   <= 20'(rotator_real) * 20'($signed(rotator_sine[15:12]));
  end

  // Sum the four real products
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_target      <= partial_target;
    real_cosine_product <= (32'(real_cosine[3]) <<< 12) + (32'(real_cosine[2]) <<< 8)
                         + (32'(real_cosine[1]) <<< 4) + 32'(real_cosine[0]);
    imag_sine_product   <= (32'(imag_sine[3]) <<< 12) + (32'(imag_sine[2]) <<< 8)
                         + (32'(imag_sine[1]) <<< 4) + 32'(imag_sine[0]);
    imag_cosine_product <= (32'(imag_cosine[3]) <<< 12) + (32'(imag_cosine[2]) <<< 8)
                         + (32'(imag_cosine[1]) <<< 4) + 32'(imag_cosine[0]);
    real_sine_product   <= (32'(real_sine[3]) <<< 12) + (32'(real_sine[2]) <<< 8)
                         + (32'(real_sine[1]) <<< 4) + 32'(real_sine[0]);
  end

  // Combine, scale and limit the rotated value
  assign rotator_sum_real = real_cosine_product + imag_sine_product;
  assign rotator_sum_imag = imag_cosine_product - real_sine_product;
  assign rotator_result   = {saturate(rotator_sum_imag >>> 14), saturate(rotator_sum_real >>> 14)};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_target)
        2'd0: rotated_x <= rotator_result;
        2'd1: rotated_y <= rotator_result;
        2'd2: derotated_x <= rotator_result;
        default: derotated_y <= rotator_result;
      endcase
    end
  end

  // Compare with the reference point
  always_ff @(posedge clk) begin
    if (step[5]) begin
      error_x <= {error_part(labels[3:2], rotated_x[31:16]), error_part(labels[1:0], rotated_x[15:0])};
    end
    if (step[6]) begin
      error_y <= {error_part(labels[7:6], rotated_y[31:16]), error_part(labels[5:4], rotated_y[15:0])};
    end
  end

  // Offer an active symbol of the last pass to the power unit
  always_ff @(posedge clk) begin
    if (reset) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= step[6] && active && last_pass;
    end
  end

  // Hold the errors for the next tap update
  always_ff @(posedge clk) begin
    if (error_load) begin
      update_error_x <= derotated_x;
      update_error_y <= derotated_y;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_enable <= 1'b0;
    end else if (error_load) begin
      update_enable <= error_previous && active;
    end
  end

  // Correlate the pilot with its label
  always_ff @(posedge clk) begin
    if (step[1] && participating) begin
      scaled_x_real_by_real <= scale(filter_x[15:0], labels[1:0]);
      scaled_x_imag_by_imag <= scale(filter_x[31:16], labels[3:2]);
      scaled_x_imag_by_real <= scale(filter_x[31:16], labels[1:0]);
      scaled_x_real_by_imag <= scale(filter_x[15:0], labels[3:2]);
      scaled_y_real_by_real <= scale(filter_y[15:0], labels[5:4]);
      scaled_y_imag_by_imag <= scale(filter_y[31:16], labels[7:6]);
      scaled_y_imag_by_real <= scale(filter_y[31:16], labels[5:4]);
      scaled_y_real_by_imag <= scale(filter_y[15:0], labels[7:6]);
    end
  end

  always_ff @(posedge clk) begin
    if (step[2] && participating) begin
      pilot_x_real <= correlate(scaled_x_real_by_real, !labels[1], scaled_x_imag_by_imag, !labels[3]);
      pilot_x_imag <= correlate(scaled_x_imag_by_real, !labels[1], scaled_x_real_by_imag, labels[3]);
      pilot_y_real <= correlate(scaled_y_real_by_real, !labels[5], scaled_y_imag_by_imag, !labels[7]);
      pilot_y_imag <= correlate(scaled_y_imag_by_real, !labels[5], scaled_y_real_by_imag, labels[7]);
    end
  end

  // Average the pilots of a segment
  // The first pilot that lies clear of the seam sets the average and locks the segment. The average is read
  // only after that, so a segment start needs to clear the lock alone.
  always_ff @(posedge clk) begin
    if (step[3] && participating) begin
      average_x_real <= locked ? blend(average_x_real, pilot_x_real) : pilot_x_real;
      average_x_imag <= locked ? blend(average_x_imag, pilot_x_imag) : pilot_x_imag;
      average_y_real <= locked ? blend(average_y_real, pilot_y_real) : pilot_y_real;
      average_y_imag <= locked ? blend(average_y_imag, pilot_y_imag) : pilot_y_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
    end else if (sum_valid && symbol_segment_start) begin
      locked <= 1'b0;
    end else if (step[3] && participating) begin
      locked <= 1'b1;
    end
  end

  // Fold the average into the first octant
  always_ff @(posedge clk) begin
    if (step[4] && participating) begin
      magnitude_x_real <= magnitude(average_x_real);
      magnitude_x_imag <= magnitude(average_x_imag);
      real_negative_x  <= average_x_real < 0;
      imag_negative_x  <= average_x_imag < 0;
      magnitude_y_real <= magnitude(average_y_real);
      magnitude_y_imag <= magnitude(average_y_imag);
      real_negative_y  <= average_y_real < 0;
      imag_negative_y  <= average_y_imag < 0;
    end
  end

  assign swap_x = magnitude_x_imag > magnitude_x_real;
  assign swap_y = magnitude_y_imag > magnitude_y_real;

  always_ff @(posedge clk) begin
    if (step[5] && participating) begin
      large_x   <= swap_x ? magnitude_x_imag : magnitude_x_real;
      small_x   <= swap_x ? magnitude_x_real : magnitude_x_imag;
      swapped_x <= swap_x;
      large_y   <= swap_y ? magnitude_y_imag : magnitude_y_real;
      small_y   <= swap_y ? magnitude_y_real : magnitude_y_imag;
      swapped_y <= swap_y;
    end
  end

  // Divide the smaller part by the larger
  // A sector boundary T[n] lies below the angle when y * 32768 >= x * T[n], which for an integer T[n] is
  // T[n] <= floor(y * 32768 / x). Eight radix-4 steps form floor(y * 65536 / x), one bit more than needed.
  // Equal parts, zero among them, hold every boundary and are flagged apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      dividing <= 1'b0;
    end else if (step[6] && participating) begin
      dividing <= 1'b1;
    end else if (division_step == 3'd7) begin
      dividing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      division_step <= '0;
    end else if (dividing) begin
      division_step <= division_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step[6] && participating) begin
      divisor_x        <= large_x;
      divisor_triple_x <= 20'(large_x) + 20'({large_x, 1'b0});
      remainder_x      <= small_x;
      equal_x          <= small_x == large_x;
      divisor_y        <= large_y;
      divisor_triple_y <= 20'(large_y) + 20'({large_y, 1'b0});
      remainder_y      <= small_y;
      equal_y          <= small_y == large_y;
    end else if (dividing) begin
      {remainder_x, quotient_x[1:0]} <= divide(remainder_x, divisor_x, divisor_triple_x);
      {remainder_y, quotient_y[1:0]} <= divide(remainder_y, divisor_y, divisor_triple_y);
      quotient_x[15:2]               <= quotient_x[13:0];
      quotient_y[15:2]               <= quotient_y[13:0];
    end
  end

  // Count the boundaries below the angle
  always_ff @(posedge clk) begin
    if (reset) begin
      division_done <= 1'b0;
      count_valid   <= 1'b0;
      index_valid   <= 1'b0;
    end else begin
      division_done <= dividing && division_step == 3'd7;
      count_valid   <= division_done;
      index_valid   <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (division_done) begin
      count_x <= equal_x ? 6'd32 : boundaries(quotient_x[15:1]);
      count_y <= equal_y ? 6'd32 : boundaries(quotient_y[15:1]);
    end
  end

  // Place the angle in its quadrant
  // The cosine is the sine a quarter turn on. Both indices fold into the quarter wave here.
  assign phase_index_x  = quadrant(swapped_x ? 7'd64 - 7'(count_x) : 7'(count_x), real_negative_x, imag_negative_x);
  assign phase_index_y  = quadrant(swapped_y ? 7'd64 - 7'(count_y) : 7'(count_y), real_negative_y, imag_negative_y);
  assign cosine_index_x = phase_index_x + 8'd64;
  assign cosine_index_y = phase_index_y + 8'd64;

  always_ff @(posedge clk) begin
    if (count_valid) begin
      sine_fold_x   <= fold(phase_index_x[6:0]);
      sine_sign_x   <= phase_index_x[7];
      cosine_fold_x <= fold(cosine_index_x[6:0]);
      cosine_sign_x <= cosine_index_x[7];
      sine_fold_y   <= fold(phase_index_y[6:0]);
      sine_sign_y   <= phase_index_y[7];
      cosine_fold_y <= fold(cosine_index_y[6:0]);
      cosine_sign_y <= cosine_index_y[7];
    end
  end

  // Look up the sine and cosine magnitudes, X first, then Y
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_second <= 1'b0;
      table_valid   <= 1'b0;
    end else begin
      lookup_second <= index_valid;
      table_valid   <= index_valid || lookup_second;
    end
  end

  always_ff @(posedge clk) begin
    table_polarization <= lookup_second;
    sine_magnitude     <= quarter_sine(lookup_second ? sine_fold_y : sine_fold_x);
    sine_negative      <= lookup_second ? sine_sign_y : sine_sign_x;
    cosine_magnitude   <= quarter_sine(lookup_second ? cosine_fold_y : cosine_fold_x);
    cosine_negative    <= lookup_second ? cosine_sign_y : cosine_sign_x;
  end

  // Store the new phase
  // It applies from the next symbol on, and a segment start returns it to 0. X is stored at the end of cycle 18
  // and Y at the end of cycle 19, ahead of the next symbol's rotations in its cycles 1 and 2, which are cycles
  // 21 and 22 here at the shortest slot of 20 cycles.
  assign sine_positive   = 16'(sine_magnitude);
  assign cosine_positive = 16'(cosine_magnitude);
  assign sine_value      = sine_negative ? -sine_positive : sine_positive;
  assign negated_value   = sine_negative ? sine_positive : -sine_positive;
  assign cosine_value    = cosine_negative ? -cosine_positive : cosine_positive;

  always_ff @(posedge clk) begin
    if (sum_valid && symbol_segment_start) begin
      sine_x         <= '0;
      negated_sine_x <= '0;
      cosine_x       <= 16'sd16384;
      sine_y         <= '0;
      negated_sine_y <= '0;
      cosine_y       <= 16'sd16384;
    end else if (table_valid && !table_polarization) begin
      sine_x         <= sine_value;
      negated_sine_x <= negated_value;
      cosine_x       <= cosine_value;
    end else if (table_valid) begin
      sine_y         <= sine_value;
      negated_sine_y <= negated_value;
      cosine_y       <= cosine_value;
    end
  end

  // Check that a new phase is stored outside the rotator reads of every symbol
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(table_valid && |step));

endmodule
