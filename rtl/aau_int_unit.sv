// Integer and compare unit

module aau_int_unit (
  input  logic [3:0]  opcode,
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic        half,
  output logic [63:0] new_value
);

  // Opcodes
  localparam logic [3:0] OP_ADD   = 4'h0;
  localparam logic [3:0] OP_AND   = 4'h1;
  localparam logic [3:0] OP_OR    = 4'h2;
  localparam logic [3:0] OP_XOR   = 4'h3;
  localparam logic [3:0] OP_XCHG  = 4'h4;
  localparam logic [3:0] OP_SMIN  = 4'h5;
  localparam logic [3:0] OP_SMAX  = 4'h6;
  localparam logic [3:0] OP_UMIN  = 4'h7;
  localparam logic [3:0] OP_UMAX  = 4'h8;
  localparam logic [3:0] OP_CAS32 = 4'h9;
  localparam logic [3:0] OP_FMIN  = 4'hB;
  localparam logic [3:0] OP_FMAX  = 4'hC;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic [63:0] sum;
  logic        unsigned_less;
  logic        signed_less;

  logic [31:0] operand_low;
  logic [31:0] swap_value;
  logic        low_nan;
  logic        low_less;
  logic        low_equal;
  logic        high_nan;
  logic        high_less;
  logic        high_equal;
  logic        cas_equal;
  logic        old_nan;
  logic        operand_nan;
  logic        float_less;
  logic        float_keep_min;
  logic        float_keep_max;

  logic        compare_op;
  logic        keep_old;
  logic [31:0] half_replacement;
  logic        half_op;
  logic [63:0] half_merged;
  logic [63:0] replacement;
  logic [63:0] direct_result;
  logic [63:0] alternative;

  // Add and compare in parallel
  assign sum = old_value + operand;
  assign unsigned_less = old_value < operand;

  // Flip the unsigned order when the signs differ
  assign signed_less = unsigned_less ^ old_value[63] ^ operand[63];

  assign operand_low = operand[31:0];
  assign swap_value = operand[63:32];

  // Compare both halves, then select the addressed one
  aau_fp_compare u_compare_low (
    .a     (old_value[31:0]),
    .b     (operand_low),
    .a_nan (low_nan),
    .less  (low_less),
    .equal (low_equal)
  );

  aau_fp_compare u_compare_high (
    .a     (old_value[63:32]),
    .b     (operand_low),
    .a_nan (high_nan),
    .less  (high_less),
    .equal (high_equal)
  );

  assign cas_equal = half ? high_equal : low_equal;
  assign old_nan = half ? high_nan : low_nan;
  assign float_less = half ? high_less : low_less;
  assign operand_nan = (&operand_low[30:23]) & (|operand_low[22:0]);

  // Keep a number over a NaN, and replace a NaN pair
  assign float_keep_min = operand_nan ? ~old_nan : ~old_nan & float_less;
  assign float_keep_max = operand_nan ? ~old_nan : ~old_nan & ~float_less;

  // Decide whether a compare keeps the old word
  always_comb begin
    compare_op = 1'b1;
    case (opcode)
      OP_SMIN:  keep_old = signed_less;
      OP_SMAX:  keep_old = ~signed_less;
      OP_UMIN:  keep_old = unsigned_less;
      OP_UMAX:  keep_old = ~unsigned_less;
      OP_CAS32: keep_old = ~cas_equal;
      OP_FMIN:  keep_old = float_keep_min;
      OP_FMAX:  keep_old = float_keep_max;
      default: begin
        compare_op = 1'b0;
        keep_old = 1'b0;
      end
    endcase
  end

  // Build the value a compare writes when it does not keep the old word
  always_comb begin
    if (opcode == OP_CAS32) begin
      half_replacement = swap_value;
    end else if (old_nan & operand_nan) begin
      half_replacement = CANONICAL_NAN;
    end else begin
      half_replacement = operand_low;
    end
  end

  assign half_op = opcode == OP_CAS32 || opcode == OP_FMIN || opcode == OP_FMAX;
  assign half_merged = half ? {half_replacement, old_value[31:0]} : {old_value[63:32], half_replacement};
  assign replacement = half_op ? half_merged : operand;

  // Compute the other operations
  always_comb begin
    case (opcode)
      OP_ADD:  direct_result = sum;
      OP_AND:  direct_result = old_value & operand;
      OP_OR:   direct_result = old_value | operand;
      OP_XOR:  direct_result = old_value ^ operand;
      OP_XCHG: direct_result = operand;
      default: direct_result = old_value;
    endcase
  end

  // Apply the late compare outcome last
  assign alternative = compare_op ? replacement : direct_result;
  assign new_value = keep_old ? old_value : alternative;

endmodule
