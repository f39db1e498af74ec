// FP32 adder

module aau_fp_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Unpack
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_fraction = a[22:0];
  assign b_fraction = b[22:0];

  // Classify special inputs
  assign a_nan = (&a_exponent) & (|a_fraction);
  assign b_nan = (&b_exponent) & (|b_fraction);
  assign a_inf = (&a_exponent) & ~(|a_fraction);
  assign b_inf = (&b_exponent) & ~(|b_fraction);

  // Flush subnormal inputs to zero
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_mantissa = (|a_exponent) ? {1'b1, a_fraction} : 24'd0;
  assign b_mantissa = (|b_exponent) ? {1'b1, b_fraction} : 24'd0;

  // Compare exponents
  logic        exponent_swap;
  logic        exponent_equal;
  logic [7:0]  exponent_difference_ab;
  logic [7:0]  exponent_difference_ba;

  assign exponent_swap = b_exponent > a_exponent;
  assign exponent_equal = a_exponent == b_exponent;
  assign exponent_difference_ab = a_exponent - b_exponent;
  assign exponent_difference_ba = b_exponent - a_exponent;

  // Align each operand as if it were the smaller one, so no shift waits for the compare
  logic [25:0] a_shifted;
  logic [25:0] b_shifted;

  assign a_shifted = (|exponent_difference_ba[7:5]) ? 26'd0 : {a_mantissa, 2'd0} >> exponent_difference_ba[4:0];
  assign b_shifted = (|exponent_difference_ab[7:5]) ? 26'd0 : {b_mantissa, 2'd0} >> exponent_difference_ab[4:0];

  // Collect the bits that alignment shifts below the round bit
  logic [23:0] a_sticky_mask;
  logic [23:0] b_sticky_mask;
  logic        a_sticky;
  logic        b_sticky;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      a_sticky_mask[bit_index] = exponent_difference_ba >= 8'(bit_index + 3);
      b_sticky_mask[bit_index] = exponent_difference_ab >= 8'(bit_index + 3);
    end
  end

  assign a_sticky = |(a_mantissa & a_sticky_mask);
  assign b_sticky = |(b_mantissa & b_sticky_mask);

  // Subtract both ways on the near path, where the exponents differ by at most one
  logic        subtract;
  logic        near;
  logic        fraction_swap;
  logic        near_swap;
  logic        exponent_parity;
  logic [24:0] a_near;
  logic [24:0] b_near;
  logic [24:0] near_difference_ab;
  logic [24:0] near_difference_ba;
  logic [24:0] near_difference;

  assign subtract = a_sign ^ b_sign;
  assign near = subtract & (exponent_equal | exponent_difference_ab == 8'd1 | exponent_difference_ba == 8'd1);
  assign fraction_swap = b_fraction > a_fraction;
  assign near_swap = exponent_equal ? fraction_swap : exponent_swap;

  // Take the hidden bits as set and the exponents as equal or one apart, which the
  // parity of the exponents tells. A flushed operand is handled after the subtraction.
  assign exponent_parity = a_exponent[0] ^ b_exponent[0];
  assign a_near = exponent_parity ? {2'b01, a_fraction} : {1'b1, a_fraction, 1'b0};
  assign b_near = exponent_parity ? {2'b01, b_fraction} : {1'b1, b_fraction, 1'b0};
  assign near_difference_ab = {1'b1, a_fraction, 1'b0} - b_near;
  assign near_difference_ba = {1'b1, b_fraction, 1'b0} - a_near;

  always_comb begin
    if (~(|a_exponent) & ~(|b_exponent)) begin
      near_difference = 25'd0;
    end else if (~(|a_exponent)) begin
      near_difference = {1'b1, b_fraction, 1'b0};
    end else if (~(|b_exponent)) begin
      near_difference = {1'b1, a_fraction, 1'b0};
    end else if (near_swap) begin
      near_difference = near_difference_ba;
    end else begin
      near_difference = near_difference_ab;
    end
  end

  // Select the operand with the larger exponent
  logic        result_sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_mantissa;
  logic [25:0] small_shifted;
  logic        small_sticky;

  assign result_sign = near_swap ? b_sign : a_sign;
  assign large_exponent = exponent_swap ? b_exponent : a_exponent;
  assign large_mantissa = exponent_swap ? b_mantissa : a_mantissa;
  assign small_shifted = exponent_swap ? a_shifted : b_shifted;
  assign small_sticky = exponent_swap ? a_sticky : b_sticky;

  // Capture stage 1
  logic        stage1_subtract;
  logic        stage1_near;
  logic        stage1_sign;
  logic        stage1_zero_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_large;
  logic [26:0] stage1_small;
  logic [24:0] stage1_near_difference;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_subtract <= subtract;
      stage1_near <= near;
      stage1_sign <= result_sign;
      stage1_zero_sign <= a_sign & b_sign;
      stage1_nan <= a_nan | b_nan | (a_inf & b_inf & subtract);
      stage1_inf <= a_inf | b_inf;
      stage1_exponent <= large_exponent;
      stage1_large <= large_mantissa;
      stage1_small <= {small_shifted, small_sticky};
      stage1_near_difference <= near_difference;
    end
  end

  // Add or subtract on the far path
  logic [27:0] far_total;
  logic [26:0] far_normalized;
  logic [9:0]  far_exponent;
  logic        far_zero;
  logic        overflow;

  assign far_total = {1'b0, stage1_large, 3'd0} + ({1'b0, stage1_small} ^ {28{stage1_subtract}}) + {27'd0, stage1_subtract};

  // Normalize the far path by at most two places
  assign far_normalized = far_total[27] ? far_total[26:0] : far_total[26] ? {far_total[25:0], 1'b0} : {far_total[24:0], 2'd0};
  assign far_exponent = {2'd0, stage1_exponent} + (far_total[27] ? 10'd1 : far_total[26] ? 10'd0 : 10'h3FF);

  assign far_zero = ~(|stage1_large);
  assign overflow = ~stage1_near & far_total[27] & (stage1_exponent == 8'd254);

  // Count leading zeros on the near path in a tree
  function automatic logic [5:0] count_leading_zeros(input logic [31:0] value);
    logic [31:0]      zero_level;
    logic [31:0][4:0] count_level;
    logic [31:0]      zero_next;
    logic [31:0][4:0] count_next;
    zero_level = ~value;
    count_level = '0;
    for (int level = 1; level <= 5; level++) begin
      zero_next = '0;
      count_next = '0;
      for (int group = 0; group < 16; group++) begin
        if (group < (32 >> level)) begin
          zero_next[group] = zero_level[2 * group + 1] & zero_level[2 * group];
          if (zero_level[2 * group + 1]) begin
            count_next[group] = count_level[2 * group] | (5'd1 << (level - 1));
          end else begin
            count_next[group] = count_level[2 * group + 1];
          end
        end
      end
      zero_level = zero_next;
      count_level = count_next;
    end
    return {zero_level[0], count_level[0]};
  endfunction

  logic        near_zero;
  logic [4:0]  near_shift;

  assign {near_zero, near_shift} = count_leading_zeros({stage1_near_difference, 7'd0});

  // Normalize the near path
  logic [23:0] near_normalized;
  logic [9:0]  near_exponent;

  assign near_normalized = stage1_near_difference[23:0] << near_shift;
  assign near_exponent = {2'd0, stage1_exponent} - {5'd0, near_shift};

  // Merge the paths
  logic [26:0] normalized;
  logic [9:0]  result_exponent;
  logic        result_zero;
  logic        zero_adjusted_sign;

  assign normalized = stage1_near ? {near_normalized, 3'd0} : far_normalized;
  assign result_exponent = stage1_near ? near_exponent : far_exponent;
  assign result_zero = stage1_near ? near_zero : far_zero;

  // An exact zero is +0 unless both operands were -0.
  assign zero_adjusted_sign = ~stage1_nan & (result_zero & ~stage1_inf ? stage1_zero_sign : stage1_sign);

  // Capture stage 2
  logic        stage2_sign;
  logic        stage2_special;
  logic        stage2_exponent_ones;
  logic        stage2_quiet;
  logic [9:0]  stage2_exponent;
  logic [22:0] stage2_fraction;
  logic        stage2_guard;
  logic [2:0]  stage2_sticky_bits;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage2_sign <= zero_adjusted_sign;
      stage2_special <= stage1_nan | stage1_inf | overflow | result_zero;
      stage2_exponent_ones <= stage1_nan | stage1_inf | overflow;
      stage2_quiet <= stage1_nan;
      stage2_exponent <= result_exponent;
      stage2_fraction <= normalized[26:4];
      stage2_guard <= normalized[3];
      stage2_sticky_bits <= normalized[2:0];
    end
  end

  // Round to nearest even
  logic        round_up;
  logic        fraction_carry;
  logic [22:0] rounded_fraction;
  logic [7:0]  rounded_exponent;

  assign round_up = stage2_guard & ((|stage2_sticky_bits) | stage2_fraction[0]);
  assign fraction_carry = round_up & (&stage2_fraction);
  assign rounded_fraction = stage2_fraction + {22'd0, round_up};
  assign rounded_exponent = stage2_exponent[7:0] + {7'd0, fraction_carry};

  // Flush results below the normal range, which are always exact
  logic underflow;

  assign underflow = stage2_exponent[9] | ~(|stage2_exponent[8:0]);

  // Pack
  always_comb begin
    if (stage2_special | underflow) begin
      sum = {stage2_sign, {8{stage2_exponent_ones}}, stage2_quiet, 22'd0};
    end else begin
      sum = {stage2_sign, rounded_exponent, rounded_fraction};
    end
  end

endmodule
