// Top-level constants and types

package aau_top_pkg;

  // Sizes
  localparam int Slices = 4;
  localparam int Slots = 4;
  localparam int IngressEntries = 8;
  localparam int HoldSlots = 16;
  localparam int HeldEntries = 32;
  localparam int HeldAppendEntries = 8;
  localparam int QueueEntries = 5;
  localparam int RequestCredits = 6;
  localparam int ItemEntries = 2;
  localparam int WalkLength = 128;

  // Opcodes and result status
  localparam logic [3:0] OpAppend = 4'hD;
  localparam logic [1:0] StatusOk = 2'd0;
  localparam logic [1:0] StatusRetry = 2'd1;
  localparam logic [1:0] StatusError = 2'd2;
  localparam logic [1:0] StatusLimit = 2'd3;

  // Error capture reasons
  localparam logic [1:0] ReasonStale = 2'd0;
  localparam logic [1:0] ReasonDuplicate = 2'd1;
  localparam logic [1:0] ReasonMalformed = 2'd2;

  // Counter walk value, limit in the upper half
  localparam logic [63:0] CounterReset = 64'hFFFF_FFFF_0000_0000;

  typedef struct packed {
    logic       valid;
    logic       to_slice;
    logic       to_append;
    logic       malformed;
    logic [1:0] slice;
    logic [1:0] position;
  } slot_decode_t;

  typedef struct packed {
    logic               ordered;
    logic [7:0]         group;
    logic [11:0]        seq;
    slot_decode_t [3:0] slot;
    logic [3:0][2:0]    slice_count;
    logic [2:0]         valid_count;
    logic [2:0]         append_count;
    logic [2:0]         malformed_count;
    logic [1:0]         first_valid;
    logic [1:0]         first_malformed;
  } flit_decode_t;

  typedef struct packed {
    logic        token;
    logic [3:0]  opcode;
    logic [35:0] addr;
    logic [63:0] operand;
    logic [11:0] tag;
    logic        held;
    logic [3:0]  hold_slot;
  } slice_request_t;

  typedef struct packed {
    logic        valid;
    logic        append;
    logic [1:0]  status;
    logic [5:0]  counter;
    logic [31:0] increment;
    logic [11:0] tag;
  } append_lane_t;

  // Slot fields of an ingress flit
  function automatic logic [127:0] flit_slot(logic [511:0] flit, int slot);
    return flit[128 * slot +: 128];
  endfunction

  // Add with a parallel-prefix carry. Counter arithmetic sits in one-cycle
  // loops, and a mapped ripple carry of this width takes more than a cycle.
  function automatic logic [39:0] prefix_add(logic [39:0] a, logic [39:0] b, logic carry_in);
    logic [39:0] propagate_bits;
    logic [39:0] group_generate;
    logic [39:0] group_propagate;
    propagate_bits = a ^ b;
    group_generate = a & b;
    group_propagate = propagate_bits;
    group_generate[0] = group_generate[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 40; distance = distance * 2) begin
      for (int position = 39; position >= distance; position--) begin
        group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position - distance]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    return propagate_bits ^ {group_generate[38:0], carry_in};
  endfunction

  // Check that value + amount, without overflow, is at most limit. The sign
  // of limit - value - amount comes from one carry-save step and one prefix
  // add, the two borrows entering as the free low carry bit and the carry-in.
  function automatic logic fits_limit(logic [35:0] value, logic [35:0] amount, logic [31:0] limit);
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] third;
    logic [39:0] sum_bits;
    logic [39:0] carry_bits;
    first = {8'd0, limit};
    second = ~{4'd0, value};
    third = ~{4'd0, amount};
    sum_bits = first ^ second ^ third;
    carry_bits = {39'((first & second) | (first & third) | (second & third)), 1'b1};
    return !(1'(prefix_add(sum_bits, carry_bits, 1'b1) >> 39));
  endfunction

endpackage
