// Slice constants and types

package aau_slice_pkg;

  // Miss entries, set within 8 to 24 from synthesis results
  localparam int MISS_ENTRIES = 16;

  // Credits and buffers
  localparam int REQUEST_CREDITS = 6;
  localparam int RESULT_CREDITS = 4;
  localparam int RESULT_QUEUE_ENTRIES = 4;
  localparam int HELD_ENTRIES = 32;
  localparam int WRITEBACK_ENTRIES = 4;
  localparam int HOLD_SLOTS = 16;

  // Memories
  localparam int LINES = 128;
  localparam int RESERVATION_ENTRIES = 128;

  // Each list owns one empty tail entry, so lists never need a pointer rewrite
  localparam int LIST_COUNT = HOLD_SLOTS + MISS_ENTRIES;
  localparam int RESERVATION_POOL = RESERVATION_ENTRIES - LIST_COUNT;

  // Address bits for a table of count entries
  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int MISS_ID_BITS = index_bits(MISS_ENTRIES);
  localparam int LIST_ID_BITS = index_bits(LIST_COUNT);
  localparam int AUX_BITS = (MISS_ID_BITS > 4) ? MISS_ID_BITS : 4;

  // Opcodes the slice treats apart
  localparam logic [3:0] OPCODE_CAS32 = 4'h9;
  localparam logic [3:0] OPCODE_FADD = 4'hA;
  localparam logic [3:0] OPCODE_FMIN = 4'hB;
  localparam logic [3:0] OPCODE_FMAX = 4'hC;

  typedef logic [MISS_ID_BITS-1:0] miss_id_t;
  typedef logic [LIST_ID_BITS-1:0] list_id_t;
  typedef logic [AUX_BITS-1:0] aux_t;
  typedef logic [6:0] entry_t;
  typedef logic [6:0] line_index_t;
  typedef logic [26:0] line_tag_t;

  typedef struct packed {
    logic [3:0]  opcode;
    line_tag_t   tag;
    line_index_t index;
    logic        word;
    logic        half;
    logic [63:0] operand;
    logic [11:0] result_tag;
  } operation_t;

  typedef struct packed {
    logic       token;
    logic       held;
    logic [3:0] hold_slot;
    operation_t operation;
  } request_t;

  typedef struct packed {
    logic      valid;
    logic      dirty;
    line_tag_t tag;
  } tag_entry_t;

  typedef enum logic [1:0] {
    KIND_OPERATION,
    KIND_HELD,
    KIND_CAPTURE,
    KIND_FLUSH
  } kind_t;

  typedef enum logic [2:0] {
    MISS_FREE,
    MISS_CAPTURE,
    MISS_CAPTURING,
    MISS_READ,
    MISS_FILL,
    MISS_REPLAY,
    MISS_WALK
  } miss_state_t;

  // Rebuild line address bits [1:0] from the slice number
  function automatic logic [35:0] line_address(
    input line_tag_t   tag,
    input line_index_t index,
    input logic [1:0]  slice_id
  );
    logic [33:0] upper;
    logic [1:0]  fold;
    upper = {tag, index};
    fold = slice_id;
    for (int pair = 0; pair < 17; pair++) begin
      fold = fold ^ upper[2*pair +: 2];
    end
    return {upper, fold};
  endfunction

  // Tell the 32-bit opcodes
  function automatic logic is_half_opcode(input logic [3:0] opcode);
    return (opcode == OPCODE_CAS32) || (opcode == OPCODE_FADD) ||
           (opcode == OPCODE_FMIN) || (opcode == OPCODE_FMAX);
  endfunction

  // List number of a miss entry
  function automatic list_id_t miss_list(input miss_id_t id);
    return list_id_t'(HOLD_SLOTS) + list_id_t'(id);
  endfunction

endpackage
