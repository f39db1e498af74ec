// AAU testbench package

`timescale 1ns / 1ps

package aau_tb_pkg;

  // Opcodes
  localparam logic [3:0] OP_ADD    = 4'h0;
  localparam logic [3:0] OP_AND    = 4'h1;
  localparam logic [3:0] OP_OR     = 4'h2;
  localparam logic [3:0] OP_XOR    = 4'h3;
  localparam logic [3:0] OP_XCHG   = 4'h4;
  localparam logic [3:0] OP_SMIN   = 4'h5;
  localparam logic [3:0] OP_SMAX   = 4'h6;
  localparam logic [3:0] OP_UMIN   = 4'h7;
  localparam logic [3:0] OP_UMAX   = 4'h8;
  localparam logic [3:0] OP_CAS32  = 4'h9;
  localparam logic [3:0] OP_FADD   = 4'hA;
  localparam logic [3:0] OP_FMIN   = 4'hB;
  localparam logic [3:0] OP_FMAX   = 4'hC;
  localparam logic [3:0] OP_APPEND = 4'hD;

  // Result status
  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_RETRY = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;
  localparam logic [1:0] ST_LIMIT = 2'd3;

  // Sizes of the unit
  localparam int INGRESS_CREDITS  = 8;
  localparam int EGRESS_CREDITS   = 15;
  localparam int HOLD_SLOTS       = 16;
  localparam int HELD_PER_SLICE   = 32;
  localparam int HELD_APPENDS     = 8;
  localparam int MISS_ENTRIES     = 16;
  localparam int WRITEBACKS_OPEN  = 4;
  localparam int WINDOW           = 32;

  // Wait states that AMBA AHB recommends a slave never exceeds
  localparam int AHB_WAIT_LIMIT   = 16;

  localparam logic [63:0] FILL_PATTERN = 64'h9E3779B97F4A7C15;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // Register offsets
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_CONTROL     = 12'h008;
  localparam logic [11:0] REG_ERROR_INFO  = 12'h00C;
  localparam logic [11:0] REG_HIT_COUNT   = 12'h010;
  localparam logic [11:0] REG_MISS_COUNT  = 12'h014;
  localparam logic [11:0] REG_RETRY_COUNT = 12'h018;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h01C;
  localparam logic [11:0] REG_COUNTER     = 12'h100;
  localparam logic [11:0] REG_LIMIT       = 12'h200;
  localparam logic [31:0] ID_VALUE        = 32'h41415501;

  typedef struct {
    logic        valid;
    logic [3:0]  opcode;
    logic [39:0] address;
    logic [63:0] operand;
    logic [11:0] tag;
  } request_t;

  typedef struct {
    request_t    slots [4];
    logic        ordered;
    logic [7:0]  group;
    logic [11:0] sequence_number;
  } flit_t;

  typedef struct packed {
    int          read_ready_percent;
    int          writeback_ready_percent;
    int          fill_delay_min;
    int          fill_delay_max;
    int          ack_delay_min;
    int          ack_delay_max;
    logic        slow_enable;
    logic [35:0] slow_line;
    int          slow_delay;
  } l2_settings_t;

  typedef struct {
    logic [63:0] value;
    logic [11:0] tag;
    logic [1:0]  status;
  } result_t;

  // Shared L2 contents, written only at write acknowledgement
  logic [127:0] l2_lines [logic [35:0]];

  // Count of bench errors over all models
  int error_count = 0;

  // Set once the first resets have acted, since outputs before that are not judged
  bit armed = 0;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0t] BENCH ERROR %s", $time, text);
    end else if (error_count == 41) begin
      $display("[%0t] BENCH ERROR further errors are counted only", $time);
    end
  endfunction

  // Address hashing
  function automatic logic [1:0] slice_of_line(logic [35:0] line); /*verilator no_inline_task*/
    logic [1:0] folded;
    folded = 2'b00;
    for (int i = 0; i < 18; i++) begin
      folded = folded ^ line[2*i +: 2];
    end
    return folded;
  endfunction

  function automatic logic [1:0] slice_of_address(logic [39:0] address);
    return slice_of_line(address[39:4]);
  endfunction

  function automatic logic [6:0] index_of_line(logic [35:0] line);
    return line[8:2];
  endfunction

  function automatic logic [35:0] make_line(logic [1:0] slice, logic [6:0] index, logic [26:0] tag); /*verilator no_inline_task*/
    logic [35:0] line;
    line = {tag, index, 2'b00};
    line[1:0] = slice ^ slice_of_line(line);
    return line;
  endfunction

  function automatic logic [39:0] word_address(logic [35:0] line, logic word, logic half = 1'b0); /*verilator no_inline_task*/
    return {line, word, half, 2'b00};
  endfunction

  // Initial memory contents
  function automatic logic [63:0] initial_word(logic [39:0] address); /*verilator no_inline_task*/
    logic [63:0] byte_address;
    byte_address = {24'd0, address[39:3], 3'b000};
    return byte_address * FILL_PATTERN;
  endfunction

  function automatic logic [127:0] l2_line(logic [35:0] line);
    if (l2_lines.exists(line)) begin
      return l2_lines[line];
    end
    return {initial_word({line, 4'h8}), initial_word({line, 4'h0})};
  endfunction

  function automatic logic [63:0] l2_word(logic [36:0] word);
    logic [127:0] data;
    data = l2_line(word[36:1]);
    return word[0] ? data[127:64] : data[63:0];
  endfunction

  // Flit packing
  function automatic logic [20:0] flit_header(flit_t flit); /*verilator no_inline_task*/
    return {flit.ordered, flit.group, flit.sequence_number};
  endfunction

  function automatic logic [511:0] pack_flit(flit_t flit); /*verilator no_inline_task*/
    logic [511:0] bits;
    logic [20:0]  header;
    header = flit_header(flit);
    bits = '0;
    for (int k = 0; k < 4; k++) begin
      bits[128*k +: 64]       = flit.slots[k].operand;
      bits[128*k + 64 +: 40]  = flit.slots[k].address;
      bits[128*k + 104 +: 12] = flit.slots[k].tag;
      bits[128*k + 116 +: 4]  = flit.slots[k].opcode;
      bits[128*k + 120]       = flit.slots[k].valid;
    end
    bits[121 +: 7] = header[6:0];
    bits[249 +: 7] = header[13:7];
    bits[377 +: 7] = header[20:14];
    return bits;
  endfunction

  function automatic flit_t unpack_flit(logic [511:0] bits); /*verilator no_inline_task*/
    flit_t       flit;
    logic [20:0] header;
    for (int k = 0; k < 4; k++) begin
      flit.slots[k].operand = bits[128*k +: 64];
      flit.slots[k].address = bits[128*k + 64 +: 40];
      flit.slots[k].tag     = bits[128*k + 104 +: 12];
      flit.slots[k].opcode  = bits[128*k + 116 +: 4];
      flit.slots[k].valid   = bits[128*k + 120];
    end
    header = {bits[377 +: 7], bits[249 +: 7], bits[121 +: 7]};
    flit.sequence_number = header[11:0];
    flit.group    = header[19:12];
    flit.ordered  = header[20];
    return flit;
  endfunction

  function automatic flit_t empty_flit(); /*verilator no_inline_task*/
    flit_t flit;
    for (int k = 0; k < 4; k++) begin
      flit.slots[k] = '{valid: 1'b0, opcode: 4'h0, address: 40'h0, operand: 64'h0, tag: 12'h0};
    end
    flit.ordered  = 1'b0;
    flit.group    = 8'h0;
    flit.sequence_number = 12'h0;
    return flit;
  endfunction

  function automatic request_t make_request(logic [3:0] opcode, logic [39:0] address, logic [63:0] operand); /*verilator no_inline_task*/
    return '{valid: 1'b1, opcode: opcode, address: address, operand: operand, tag: 12'h0};
  endfunction

  // Operation classes
  function automatic bit is_word32(logic [3:0] opcode); /*verilator no_inline_task*/
    return opcode inside {OP_CAS32, OP_FADD, OP_FMIN, OP_FMAX, OP_APPEND};
  endfunction

  function automatic bit is_malformed(request_t request); /*verilator no_inline_task*/
    if (request.opcode > OP_APPEND) begin
      return 1;
    end
    if (request.opcode == OP_APPEND) begin
      return request.address[39:6] != '0;
    end
    if (is_word32(request.opcode)) begin
      return request.address[1:0] != 2'b00;
    end
    return request.address[2:0] != 3'b000;
  endfunction

  function automatic bit goes_to_slice(request_t request); /*verilator no_inline_task*/
    return request.valid && !is_malformed(request) && request.opcode != OP_APPEND;
  endfunction

  // FP32 functions
  function automatic bit fp_is_nan(logic [31:0] value); /*verilator no_inline_task*/
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic real fp_to_real(logic [31:0] value); /*verilator no_inline_task*/
    logic [63:0] bits;
    if (value[30:23] == 8'h00) begin
      bits = {value[31], 63'd0};
    end else if (value[30:23] == 8'hFF) begin
      bits = {value[31], 11'h7FF, value[22:0], 29'd0};
    end else begin
      bits = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0};
    end
    return $bitstoreal(bits);
  endfunction

  // Round a double to FP32, nearest even, with subnormal results flushed
  function automatic logic [31:0] real_to_fp(real number); /*verilator no_inline_task*/
    logic [63:0] bits;
    logic        sign;
    int          exponent;
    logic [51:0] fraction;
    logic [23:0] rounded;
    logic        round_bit;
    logic        sticky;
    bits = $realtobits(number);
    sign = bits[63];
    fraction = bits[51:0];
    if (bits[62:52] == 11'h7FF) begin
      if (fraction != 0) begin
        return CANONICAL_NAN;
      end
      return {sign, 8'hFF, 23'd0};
    end
    if (bits[62:52] == 11'h000) begin
      return {sign, 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023;
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    rounded = {1'b0, fraction[51:29]};
    round_bit = fraction[28];
    sticky = fraction[27:0] != 0;
    if (round_bit && (sticky || rounded[0])) begin
      rounded = rounded + 1;
    end
    if (rounded[23]) begin
      exponent = exponent + 1;
      rounded = 24'd0;
    end
    if (exponent > 127) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, 8'(exponent + 127), rounded[22:0]};
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] b); /*verilator no_inline_task*/
    real sum;
    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return CANONICAL_NAN;
    end
    sum = fp_to_real(a) + fp_to_real(b);
    return real_to_fp(sum);
  endfunction

  // Order key in which -0 sorts below +0
  function automatic logic [31:0] fp_order_key(logic [31:0] value); /*verilator no_inline_task*/
    return value[31] ? ~value : (value | 32'h80000000);
  endfunction

  function automatic logic [31:0] fp_min(logic [31:0] a, logic [31:0] b); /*verilator no_inline_task*/
    if (fp_is_nan(a) && fp_is_nan(b)) return CANONICAL_NAN;
    if (fp_is_nan(a)) return b;
    if (fp_is_nan(b)) return a;
    return fp_order_key(b) < fp_order_key(a) ? b : a;
  endfunction

  function automatic logic [31:0] fp_max(logic [31:0] a, logic [31:0] b); /*verilator no_inline_task*/
    if (fp_is_nan(a) && fp_is_nan(b)) return CANONICAL_NAN;
    if (fp_is_nan(a)) return b;
    if (fp_is_nan(b)) return a;
    return fp_order_key(b) > fp_order_key(a) ? b : a;
  endfunction

  // Apply one memory operation to a word, giving the new word and the old value
  function automatic void apply_operation(logic [3:0] opcode, logic [39:0] address, logic [63:0] operand,
                                          logic [63:0] old_word, output logic [63:0] new_word,
                                          output logic [63:0] old_value); /*verilator no_inline_task*/
    logic [31:0] old_half;
    logic [31:0] new_half;
    new_word = old_word;
    old_value = old_word;
    if (is_word32(opcode)) begin
      old_half = address[2] ? old_word[63:32] : old_word[31:0];
      old_value = {32'd0, old_half};
      case (opcode)
        OP_CAS32: new_half = (old_half == operand[31:0]) ? operand[63:32] : old_half;
        OP_FADD:  new_half = fp_add(old_half, operand[31:0]);
        OP_FMIN:  new_half = fp_min(old_half, operand[31:0]);
        default:  new_half = fp_max(old_half, operand[31:0]);
      endcase
      if (address[2]) begin
        new_word[63:32] = new_half;
      end else begin
        new_word[31:0] = new_half;
      end
      return;
    end
    case (opcode)
      OP_ADD:  new_word = old_word + operand;
      OP_AND:  new_word = old_word & operand;
      OP_OR:   new_word = old_word | operand;
      OP_XOR:  new_word = old_word ^ operand;
      OP_XCHG: new_word = operand;
      OP_SMIN: new_word = ($signed(operand) < $signed(old_word)) ? operand : old_word;
      OP_SMAX: new_word = ($signed(operand) > $signed(old_word)) ? operand : old_word;
      OP_UMIN: new_word = (operand < old_word) ? operand : old_word;
      default: new_word = (operand > old_word) ? operand : old_word;
    endcase
  endfunction

endpackage
