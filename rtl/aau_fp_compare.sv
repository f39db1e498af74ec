// FP32 order compare

module aau_fp_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        a_nan,
  output logic        less,
  output logic        equal
);

  logic a_sign;
  logic b_sign;
  logic magnitude_less;
  logic magnitude_equal;

  // Detect a NaN
  assign a_nan = (&a[30:23]) & (|a[22:0]);

  assign a_sign = a[31];
  assign b_sign = b[31];

  // Compare magnitudes
  assign magnitude_less = a[30:0] < b[30:0];
  assign magnitude_equal = a[30:0] == b[30:0];
  assign equal = magnitude_equal & (a_sign == b_sign);

  // Order by sign, with -0.0 below +0.0
  always_comb begin
    case ({a_sign, b_sign})
      2'b00:   less = magnitude_less;
      2'b01:   less = 1'b0;
      2'b10:   less = 1'b1;
      default: less = ~magnitude_less & ~magnitude_equal;
    endcase
  end

endmodule
