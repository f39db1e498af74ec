// AAU slice

module aau_slice
  import aau_slice_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  input  logic         req_token,
  input  logic [3:0]   req_opcode,
  input  logic [35:0]  req_addr,
  input  logic [63:0]  req_operand,
  input  logic [11:0]  req_tag,
  input  logic         req_held,
  input  logic [3:0]   req_hold_slot,
  output logic         req_credit,
  output logic         req_hold_credit,
  output logic         rsp_valid,
  output logic [63:0]  rsp_value,
  output logic [11:0]  rsp_tag,
  output logic [1:0]   rsp_status,
  input  logic         rsp_credit,
  output logic         l2_rd_valid,
  input  logic         l2_rd_ready,
  output logic [35:0]  l2_rd_addr,
  output logic [4:0]   l2_rd_id,
  input  logic         l2_fill_valid,
  input  logic [4:0]   l2_fill_id,
  input  logic [127:0] l2_fill_data,
  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [35:0]  l2_wb_addr,
  output logic [127:0] l2_wb_data,
  input  logic         l2_wb_ack,
  input  logic [1:0]   cfg_slice_id,
  input  logic         cfg_flush,
  output logic         sts_ready,
  output logic         sts_flush_busy,
  output logic         sts_hit,
  output logic         sts_miss,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WALK,
    FLUSH_CAPTURE,
    FLUSH_ACK
  } flush_state_t;

  // Pin registers

  logic         reset_n;
  logic         request_valid_q;
  request_t     request_q;
  logic         rsp_credit_q;
  logic         fill_valid_q;
  logic [4:0]   fill_id_q;
  logic [127:0] fill_data_q;
  logic         wb_ack_q;
  logic [1:0]   slice_id_q;
  logic         flush_request_q;

  logic         req_credit_q;
  logic         req_hold_credit_q;
  logic         rsp_valid_q;
  logic [63:0]  rsp_value_q;
  logic [11:0]  rsp_tag_q;
  logic         l2_rd_valid_q;
  logic [35:0]  l2_rd_addr_q;
  logic [4:0]   l2_rd_id_q;
  logic         l2_wb_valid_q;
  logic [35:0]  l2_wb_addr_q;
  logic [127:0] l2_wb_data_q;
  logic         sts_ready_q;
  logic         sts_flush_busy_q;
  logic         sts_hit_q;
  logic         sts_miss_q;

  // Register the reset next to its pin and fan it out from there
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Register the inputs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
      wb_ack_q <= 1'b0;
      flush_request_q <= 1'b0;
    end else begin
      request_valid_q <= req_valid;
      rsp_credit_q <= rsp_credit;
      fill_valid_q <= l2_fill_valid;
      wb_ack_q <= l2_wb_ack;
      flush_request_q <= cfg_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    request_q.token <= req_token;
    request_q.held <= req_held;
    request_q.hold_slot <= req_hold_slot;
    request_q.operation.opcode <= req_opcode;
    request_q.operation.tag <= req_addr[35:9];
    request_q.operation.index <= req_addr[8:2];
    request_q.operation.word <= req_addr[1];
    request_q.operation.half <= req_addr[0];
    request_q.operation.operand <= req_operand;
    request_q.operation.result_tag <= req_tag;
    fill_id_q <= l2_fill_id;
    fill_data_q <= l2_fill_data;
    slice_id_q <= cfg_slice_id;
  end

  // Drive the outputs from their registers
  assign req_credit = req_credit_q;
  assign req_hold_credit = req_hold_credit_q;
  assign rsp_valid = rsp_valid_q;
  assign rsp_value = rsp_value_q;
  assign rsp_tag = rsp_tag_q;
  assign rsp_status = 2'b00;
  assign l2_rd_valid = l2_rd_valid_q;
  assign l2_rd_addr = l2_rd_addr_q;
  assign l2_rd_id = l2_rd_id_q;
  assign l2_wb_valid = l2_wb_valid_q;
  assign l2_wb_addr = l2_wb_addr_q;
  assign l2_wb_data = l2_wb_data_q;
  assign sts_ready = sts_ready_q;
  assign sts_flush_busy = sts_flush_busy_q;
  assign sts_hit = sts_hit_q;
  assign sts_miss = sts_miss_q;

  // Chains are stitched after synthesis
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = 8'd0;

  // Declarations

  logic        ready;
  line_index_t init_index;

  logic        head_valid;
  request_t    head_request;
  logic        input_pop;
  logic        token_take;

  logic        s2_valid;
  kind_t       s2_kind;
  operation_t  s2_op;
  aux_t        s2_aux;
  logic        s2_join;
  miss_id_t    s2_join_id;
  logic        s2_same_prev;
  logic        s2_from_s3;
  logic        s2_from_s4;
  logic        s2_from_s5;
  logic        s2_from_w;
  logic        s2_from_late;
  logic        s2_from_memory;
  logic [1:0]  s2_wait;
  logic        s2_tag_late;
  logic [63:0] s2_late_value;
  tag_entry_t  s2_late_tag;

  logic        s3_exec;
  logic        s3_batch_park;
  logic        s3_hold_park;
  logic        s3_alloc;
  logic        s3_flush_clean;
  list_id_t    s3_list;
  operation_t  s3_op;
  logic [63:0] s3_old;
  logic [63:0] s3_new;
  logic        s3_fadd;

  logic        s4_exec;
  logic        s4_flush_clean;
  logic        s4_fadd;
  logic        s4_half;
  logic        s4_word;
  line_index_t s4_index;
  line_tag_t   s4_tag;
  logic [63:0] s4_value;

  logic        s5_exec;
  logic        s5_flush_clean;
  logic        s5_fadd;
  logic        s5_half;
  logic        s5_word;
  line_index_t s5_index;
  line_tag_t   s5_tag;
  logic [63:0] s5_value;
  logic [63:0] s5_result;
  logic [31:0] fp_sum;

  logic        w_exec;
  logic        w_flush_clean;
  logic        w_word;
  line_index_t w_index;
  line_tag_t   w_tag;
  logic [63:0] w_value;

  logic        tag_read_enable;
  logic [63:0] tag_read_data;
  logic        tag_write_enable;
  line_index_t tag_write_address;
  logic [63:0] tag_write_data;
  logic        line_read_enable;
  line_index_t line_read_address;
  logic [63:0] line0_read_data;
  logic [63:0] line1_read_data;
  logic        line0_write_enable;
  logic        line1_write_enable;
  line_index_t line_write_address;
  logic [63:0] line0_write_data;
  logic [63:0] line1_write_data;
  logic        reservation_write_enable;
  logic [63:0] reservation0_write_data;
  logic [63:0] reservation1_write_data;
  logic [63:0] reservation0_read_data;
  logic [63:0] reservation1_read_data;

  logic        lookup_match;
  miss_id_t    lookup_id;
  logic        flush_miss;
  logic        alloc_available;
  miss_id_t    alloc_id;
  logic [4:0]  miss_free_count;
  logic        capture_valid;
  miss_id_t    capture_id;
  line_index_t capture_index;
  logic [MISS_ENTRIES-1:0] capture_busy;
  logic        read_valid;
  miss_id_t    read_id;
  line_tag_t   read_tag;
  line_index_t read_index;
  logic        read_send;
  line_tag_t   fill_tag;
  line_index_t fill_index;
  logic        replay_pending;
  miss_id_t    replay_id;
  line_index_t replay_index;
  logic        replay_start;
  logic        release_valid;
  miss_id_t    release_id;

  logic        append_valid;
  logic        append_available;
  entry_t      append_entry;
  entry_t      append_next;
  logic [7:0]  reservation_free_count;
  list_id_t    walk_list;
  line_index_t walk_index;
  entry_t      walk_head;
  entry_t      walk_tail;
  logic        walk_read_enable;
  entry_t      walk_read_address;
  entry_t      walk_next;
  logic        walk_data_valid;
  logic        walk_fill;
  miss_id_t    walk_id;
  logic        walk_consume;
  logic        walk_hold_credit;
  logic        walk_busy;
  logic        token_active;
  operation_t  walk_operation;
  logic        walk_index_clear;
  logic        walk_held_clear;
  logic [5:0]  held_count;

  logic        wb_write;
  logic        wb_push;
  logic        wb_send_valid;
  line_tag_t   wb_send_tag;
  line_index_t wb_send_index;
  logic [127:0] wb_send_data;
  logic        wb_load;
  logic        read_conflict;
  logic [2:0]  wb_count;

  logic        result_push;
  logic [63:0] result_value;
  logic        result_send;
  logic [63:0] result_send_value;
  logic [11:0] result_send_tag;
  logic [2:0]  result_stored;

  flush_state_t flush_state;
  line_index_t flush_index;
  logic        flush_issued;
  logic        flush_walking;
  logic [MISS_ENTRIES-1:0] flush_capture_mask;
  logic [2:0]  flush_owed;

  // Tag array initialization walk

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      init_index <= '0;
    end else if (!ready) begin
      init_index <= init_index + 7'd1;
      ready <= (init_index == 7'(LINES - 1));
    end
  end

  // Input buffer

  aau_slice_input_buffer u_input_buffer (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push_valid   (request_valid_q),
    .push_request (request_q),
    .head_valid   (head_valid),
    .head_request (head_request),
    .pop          (input_pop)
  );

  // Stalls
  //
  // A fill holds every stage for one cycle and writes the line store and tag
  // array in the W slot. No macro is read in that cycle, so a fill never meets
  // a read of its own address.

  logic fill_stall;
  logic s2_waiting;
  logic join_batch;
  logic back_advance;
  logic front_advance;

  assign fill_stall = fill_valid_q;

  // An operation that joins a batch parks at once, so only one that will execute waits for an FP32 add
  assign s2_waiting = s2_valid && (s2_wait != 2'd0) && !join_batch;
  assign back_advance = !fill_stall;
  assign front_advance = !fill_stall && !s2_waiting;

  // Clock the stage data only when the stage moves
  logic front_clk;
  logic back_clk;

  aau_clock_gate u_front_gate (
    .clk         (core_clk),
    .enable      (front_advance),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  aau_clock_gate u_back_gate (
    .clk         (core_clk),
    .enable      (back_advance),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // S1: choose the next operation

  logic s2_operation;
  logic s2_line_read;
  logic s2_writes;
  logic s3_writes;
  logic s4_writes;
  logic s5_writes;
  logic w_writes;
  logic capture_blocked;
  logic flush_blocked;
  logic result_room;
  logic miss_room;
  logic reservation_room;
  logic writeback_room;
  logic capture_ok;
  logic walk_ok;
  logic flush_ok;
  logic input_open;
  logic input_ok;
  logic take_capture;
  logic take_walk;
  logic take_flush;
  logic take_input;

  assign s2_operation = s2_valid && (s2_kind == KIND_OPERATION);
  assign s2_line_read = s2_valid && ((s2_kind == KIND_CAPTURE) || (s2_kind == KIND_FLUSH));
  assign s3_writes = s3_exec || s3_flush_clean;
  assign s4_writes = s4_exec || s4_flush_clean;
  assign s5_writes = s5_exec || s5_flush_clean;
  assign w_writes = w_exec || w_flush_clean;

  // Hold a line read until no older write to its index is left in S2 to W
  assign s2_writes = (s2_operation && !join_batch) || (s2_valid && s2_kind == KIND_FLUSH);

  assign capture_blocked =
    (s2_writes && s2_op.index == capture_index) ||
    (s3_writes && s3_op.index == capture_index) ||
    (s4_writes && s4_index == capture_index) ||
    (s5_writes && s5_index == capture_index) ||
    (w_writes && w_index == capture_index);

  assign flush_blocked =
    (s2_writes && s2_op.index == flush_index) ||
    (s3_writes && s3_op.index == flush_index) ||
    (s4_writes && s4_index == flush_index) ||
    (s5_writes && s5_index == flush_index) ||
    (w_writes && w_index == flush_index);

  // Reserve room for what the operations in flight may still need. Each flag
  // is computed a cycle ahead from registers, so it also counts the operation
  // that may enter S2 in this cycle, and keeps the counter arithmetic off the
  // issue path.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      result_room <= 1'b0;
      miss_room <= 1'b0;
      reservation_room <= 1'b0;
      writeback_room <= 1'b0;
    end else begin
      result_room <= ({1'b0, result_stored} + 4'(s2_operation) + 4'(s3_exec) + 4'd1) <
                     4'(RESULT_QUEUE_ENTRIES);
      miss_room <= {1'b0, miss_free_count} >= (6'd3 + 6'(s2_operation));
      reservation_room <= (9'(reservation_free_count) + 9'(held_count)) >=
                          (9'(HELD_ENTRIES + 2) + 9'(s2_operation) + 9'(s3_batch_park));
      writeback_room <= ({1'b0, wb_count} + 4'(s2_line_read) + 4'd1) < 4'(WRITEBACK_ENTRIES);
    end
  end

  // Rank the sources: captures, the walker, the flush walk, then new transfers
  assign capture_ok = capture_valid && !capture_blocked && writeback_room;
  assign walk_ok = walk_data_valid && result_room && (walk_fill || (miss_room && reservation_room));
  assign flush_ok = flush_walking && !flush_blocked && writeback_room;
  assign input_open = ready && !walk_busy && !replay_pending && !token_active && !flush_walking;
  assign input_ok = input_open && head_valid && !head_request.token &&
                    (head_request.held || (result_room && miss_room && reservation_room));
  assign token_take = input_open && head_valid && head_request.token;

  assign take_capture = front_advance && capture_ok;
  assign take_walk = front_advance && !capture_ok && walk_ok;
  assign take_flush = front_advance && !capture_ok && !walk_ok && flush_ok;
  assign take_input = front_advance && !capture_ok && !walk_ok && !flush_ok && input_ok;
  assign input_pop = take_input || token_take;

  logic        candidate_valid;
  kind_t       candidate_kind;
  operation_t  candidate_op;
  operation_t  source_op;
  line_index_t candidate_index;
  aux_t        candidate_aux;
  logic        candidate_replay;
  logic        candidate_join;

  assign candidate_valid = take_capture || take_walk || take_flush || take_input;

  always_comb begin
    if (take_capture) begin
      candidate_kind = KIND_CAPTURE;
    end else if (take_flush) begin
      candidate_kind = KIND_FLUSH;
    end else if (take_input && head_request.held) begin
      candidate_kind = KIND_HELD;
    end else begin
      candidate_kind = KIND_OPERATION;
    end
  end

  // Compare the operation's address before the final choice of source. A
  // capture or a flush takes only its own index and lookup from here.
  assign source_op = walk_ok ? walk_operation : head_request.operation;

  always_comb begin
    if (take_capture) begin
      candidate_index = capture_index;
    end else if (take_flush) begin
      candidate_index = flush_index;
    end else begin
      candidate_index = source_op.index;
    end
  end

  always_comb begin
    candidate_op = source_op;
    candidate_op.index = candidate_index;
  end

  assign candidate_aux = take_capture ? aux_t'(capture_id) : aux_t'(head_request.hold_slot);
  assign candidate_replay = walk_ok && walk_fill;
  assign candidate_join = take_flush ? flush_miss : lookup_match;

  // Find the youngest older write of the same word, as it will stand when the candidate is in S2
  logic match_s2;
  logic match_s3;
  logic match_s4;
  logic match_s5;
  logic match_w;
  logic candidate_tag_late;

  assign match_s2 = s2_operation && s2_op.index == source_op.index && s2_op.word == source_op.word;
  assign match_s3 = s3_exec && s3_op.index == source_op.index && s3_op.word == source_op.word;
  assign match_s4 = s4_exec && s4_index == source_op.index && s4_word == source_op.word;
  assign match_s5 = s5_exec && s5_index == source_op.index && s5_word == source_op.word;
  assign match_w = w_exec && w_index == source_op.index && w_word == source_op.word;

  // A tag read in the same edge as the W tag write takes the written entry instead
  assign candidate_tag_late = w_writes && w_index == source_op.index;

  // Read the tag array and line store for the candidate
  assign tag_read_enable = front_advance && candidate_valid && (candidate_kind != KIND_HELD);
  assign line_read_enable = tag_read_enable;
  assign line_read_address = candidate_index;

  // S2 registers

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_wait <= 2'd0;
    end else if (front_advance) begin
      s2_valid <= candidate_valid;
      if (candidate_kind != KIND_OPERATION) begin
        s2_wait <= 2'd0;
      end else if (match_s2 && s2_op.opcode == OPCODE_FADD) begin
        s2_wait <= 2'd2;
      end else if (!match_s2 && match_s3 && s3_fadd) begin
        s2_wait <= 2'd1;
      end else begin
        s2_wait <= 2'd0;
      end
    end else if (s2_waiting && back_advance) begin
      s2_wait <= s2_wait - 2'd1;
    end
  end

  always_ff @(posedge front_clk) begin
    s2_kind <= candidate_kind;
    s2_op <= candidate_op;
    s2_aux <= candidate_aux;
    s2_join <= candidate_join;
    s2_join_id <= lookup_id;
    s2_same_prev <= s2_operation && s2_op.index == source_op.index;
    s2_tag_late <= candidate_tag_late;
    s2_late_value <= w_value;
    s2_late_tag <= {1'b1, w_exec, w_tag};
  end

  always_ff @(posedge core_clk) begin
    if (front_advance) begin
      s2_from_s3 <= match_s2;
      s2_from_s4 <= !match_s2 && match_s3;
      s2_from_s5 <= !match_s2 && !match_s3 && match_s4;
      s2_from_w <= !match_s2 && !match_s3 && !match_s4 && match_s5;
      s2_from_late <= !match_s2 && !match_s3 && !match_s4 && !match_s5 && match_w;
      s2_from_memory <= !match_s2 && !match_s3 && !match_s4 && !match_s5 && !match_w;
    end else if (s2_waiting && back_advance) begin
      // Follow an FP32 add down the pipeline until its sum is ready in S5
      s2_from_s3 <= 1'b0;
      s2_from_s4 <= s2_from_s3;
      s2_from_s5 <= s2_from_s4;
    end
  end

  // S2: tag compare, word select and forwarding

  tag_entry_t  tag_read;
  tag_entry_t  tag_seen;
  logic        hit;
  list_id_t    join_list;
  logic        exec;
  logic        alloc;
  logic        batch_park;
  logic        hold_park;
  logic        victim_push;
  logic [63:0] memory_word;
  logic [63:0] forward_word;
  logic [63:0] old_word;

  logic unused_tag_bits;
  assign unused_tag_bits = (^tag_read_data[63:29]) ^ tag_seen.dirty;
  assign tag_read = tag_entry_t'(tag_read_data[28:0]);
  assign tag_seen = s2_tag_late ? s2_late_tag : tag_read;
  assign hit = tag_seen.valid && (tag_seen.tag == s2_op.tag);

  // Join a pending miss on the index, or the miss just ahead in S3
  assign join_batch = s2_join || (s2_same_prev && s3_batch_park);
  assign join_list = s2_join ? miss_list(s2_join_id) : s3_list;

  assign exec = s2_operation && !join_batch && hit;
  assign alloc = s2_operation && !join_batch && !hit;
  assign batch_park = s2_operation && (join_batch || !hit);
  assign hold_park = s2_valid && (s2_kind == KIND_HELD);

  // Capture a dirty line, unless a miss on the index owns its victim
  assign victim_push = s2_line_read && tag_read.valid && tag_read.dirty &&
                       !((s2_kind == KIND_FLUSH) && s2_join);

  // Select the word, then the youngest forward source, with the late S3 result last
  assign memory_word = s2_op.word ? line1_read_data : line0_read_data;
  assign forward_word = ({64{s2_from_s4}} & s4_value) |
                        ({64{s2_from_s5}} & s5_result) |
                        ({64{s2_from_w}} & w_value) |
                        ({64{s2_from_late}} & s2_late_value) |
                        ({64{s2_from_memory}} & memory_word);
  assign old_word = s2_from_s3 ? s3_new : forward_word;

  // Miss entries

  logic     alloc_fire;
  logic     capture_done;
  miss_id_t s2_miss_id;
  miss_id_t fill_miss_id;

  assign alloc_fire = front_advance && alloc;
  assign capture_done = front_advance && s2_valid && (s2_kind == KIND_CAPTURE);
  assign s2_miss_id = miss_id_t'(s2_aux);
  assign fill_miss_id = miss_id_t'(fill_id_q);

  aau_mshr_table u_mshr_table (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lookup_index     (source_op.index),
    .lookup_ignore    (candidate_replay),
    .lookup_ignore_id (walk_id),
    .lookup_match     (lookup_match),
    .lookup_id        (lookup_id),
    .flush_index      (flush_index),
    .flush_match      (flush_miss),
    .field_write      (s2_operation),
    .field_index      (s2_op.index),
    .field_tag        (s2_op.tag),
    .alloc_fire       (alloc_fire),
    .alloc_capture    (tag_seen.valid),
    .alloc_available  (alloc_available),
    .alloc_id         (alloc_id),
    .free_count       (miss_free_count),
    .capture_valid    (capture_valid),
    .capture_id       (capture_id),
    .capture_index    (capture_index),
    .capture_issue    (take_capture),
    .capture_done     (capture_done),
    .capture_done_id  (s2_miss_id),
    .capture_busy     (capture_busy),
    .read_valid       (read_valid),
    .read_id          (read_id),
    .read_tag         (read_tag),
    .read_index       (read_index),
    .read_taken       (read_send),
    .fill_valid       (fill_valid_q),
    .fill_id          (fill_miss_id),
    .fill_tag         (fill_tag),
    .fill_index       (fill_index),
    .replay_pending   (replay_pending),
    .replay_id        (replay_id),
    .replay_index     (replay_index),
    .replay_start     (replay_start),
    .release_valid    (release_valid),
    .release_id       (release_id)
  );

  // S3 registers

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s3_exec <= 1'b0;
      s3_batch_park <= 1'b0;
      s3_hold_park <= 1'b0;
      s3_alloc <= 1'b0;
      s3_flush_clean <= 1'b0;
    end else if (back_advance) begin
      s3_exec <= front_advance && exec;
      s3_batch_park <= front_advance && batch_park;
      s3_hold_park <= front_advance && hold_park;
      s3_alloc <= front_advance && alloc;
      s3_flush_clean <= front_advance && victim_push && (s2_kind == KIND_FLUSH);
    end
  end

  always_ff @(posedge back_clk) begin
    s3_op <= s2_op;
    if (s2_kind == KIND_FLUSH) begin
      s3_op.tag <= tag_read.tag;
    end
    s3_old <= old_word;
    if (hold_park) begin
      s3_list <= list_id_t'(s2_aux[3:0]);
    end else if (join_batch) begin
      s3_list <= join_list;
    end else begin
      s3_list <= miss_list(alloc_id);
    end
  end

  // S3: execute

  aau_int_unit u_int_unit (
    .opcode    (s3_op.opcode),
    .old_value (s3_old),
    .operand   (s3_op.operand),
    .half      (s3_op.half),
    .new_value (s3_new)
  );

  logic [31:0] s3_old_half;

  assign s3_old_half = s3_op.half ? s3_old[63:32] : s3_old[31:0];

  aau_fp_add u_fp_add (
    .clk    (back_clk),
    .enable (1'b1),
    .a      (s3_old_half),
    .b      (s3_op.operand[31:0]),
    .sum    (fp_sum)
  );

  assign s3_fadd = s3_exec && (s3_op.opcode == OPCODE_FADD);

  // Return the old value, a 32-bit one zero-extended
  assign result_push = back_advance && s3_exec;
  assign result_value = is_half_opcode(s3_op.opcode) ? {32'd0, s3_old_half} : s3_old;

  // Park a miss in its batch or a held operation in its hold list
  assign append_valid = back_advance && (s3_batch_park || s3_hold_park);
  assign reservation_write_enable = append_valid;
  assign reservation0_write_data = s3_op.operand;
  assign reservation1_write_data = {append_next, s3_op.opcode, s3_op.result_tag, s3_op.tag,
                                    s3_op.index, s3_op.word, s3_op.half, 5'd0};

  // S4, S5 and W

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s4_exec <= 1'b0;
      s4_flush_clean <= 1'b0;
      s4_fadd <= 1'b0;
      s5_exec <= 1'b0;
      s5_flush_clean <= 1'b0;
      s5_fadd <= 1'b0;
      w_exec <= 1'b0;
      w_flush_clean <= 1'b0;
    end else if (back_advance) begin
      s4_exec <= s3_exec;
      s4_flush_clean <= s3_flush_clean;
      s4_fadd <= s3_fadd;
      s5_exec <= s4_exec;
      s5_flush_clean <= s4_flush_clean;
      s5_fadd <= s4_fadd;
      w_exec <= s5_exec;
      w_flush_clean <= s5_flush_clean;
    end
  end

  always_ff @(posedge back_clk) begin
    s4_half <= s3_op.half;
    s4_word <= s3_op.word;
    s4_index <= s3_op.index;
    s4_tag <= s3_op.tag;
    s4_value <= s3_fadd ? s3_old : s3_new;
    s5_half <= s4_half;
    s5_word <= s4_word;
    s5_index <= s4_index;
    s5_tag <= s4_tag;
    s5_value <= s4_value;
    w_word <= s5_word;
    w_index <= s5_index;
    w_tag <= s5_tag;
    w_value <= s5_result;
  end

  // Put the FP32 sum back into its half
  always_comb begin
    if (!s5_fadd) begin
      s5_result = s5_value;
    end else if (s5_half) begin
      s5_result = {fp_sum, s5_value[31:0]};
    end else begin
      s5_result = {s5_value[63:32], fp_sum};
    end
  end

  // Tag array and line store

  logic fill_write;
  logic w_line0_write;
  logic w_line1_write;

  assign fill_write = fill_stall;
  assign w_line0_write = back_advance && w_exec && !w_word;
  assign w_line1_write = back_advance && w_exec && w_word;

  // Clear tags after reset, write fills while the pipeline holds, else the W stage
  always_comb begin
    if (!ready) begin
      tag_write_enable = 1'b1;
      tag_write_address = init_index;
      tag_write_data = 64'd0;
    end else if (fill_write) begin
      tag_write_enable = 1'b1;
      tag_write_address = fill_index;
      tag_write_data = {35'd0, 1'b1, 1'b0, fill_tag};
    end else begin
      tag_write_enable = back_advance && w_writes;
      tag_write_address = w_index;
      tag_write_data = {35'd0, 1'b1, w_exec, w_tag};
    end
  end

  assign line0_write_enable = fill_write || w_line0_write;
  assign line1_write_enable = fill_write || w_line1_write;
  assign line_write_address = fill_write ? fill_index : w_index;
  assign line0_write_data = fill_write ? fill_data_q[63:0] : w_value;
  assign line1_write_data = fill_write ? fill_data_q[127:64] : w_value;

  aau_ram_128x64 u_tag_ram (
    .clk           (core_clk),
    .read_enable   (tag_read_enable),
    .read_address  (line_read_address),
    .read_data     (tag_read_data),
    .write_enable  (tag_write_enable),
    .write_address (tag_write_address),
    .write_data    (tag_write_data)
  );

  aau_ram_128x64 u_line_ram0 (
    .clk           (core_clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (line0_read_data),
    .write_enable  (line0_write_enable),
    .write_address (line_write_address),
    .write_data    (line0_write_data)
  );

  aau_ram_128x64 u_line_ram1 (
    .clk           (core_clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (line1_read_data),
    .write_enable  (line1_write_enable),
    .write_address (line_write_address),
    .write_data    (line1_write_data)
  );

  // Reservation table

  aau_reservation_lists u_reservation_lists (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .append_valid     (append_valid),
    .append_list      (s3_list),
    .append_available (append_available),
    .append_entry     (append_entry),
    .append_next      (append_next),
    .walk_list        (walk_list),
    .consume_valid    (walk_consume),
    .consume_next     (walk_next),
    .walk_head        (walk_head),
    .walk_tail        (walk_tail),
    .free_count       (reservation_free_count)
  );

  aau_ram_128x64 u_resv_ram0 (
    .clk           (core_clk),
    .read_enable   (walk_read_enable),
    .read_address  (walk_read_address),
    .read_data     (reservation0_read_data),
    .write_enable  (reservation_write_enable),
    .write_address (append_entry),
    .write_data    (reservation0_write_data)
  );

  aau_ram_128x64 u_resv_ram1 (
    .clk           (core_clk),
    .read_enable   (walk_read_enable),
    .read_address  (walk_read_address),
    .read_data     (reservation1_read_data),
    .write_enable  (reservation_write_enable),
    .write_address (append_entry),
    .write_data    (reservation1_write_data)
  );

  // Unpack the parked operation
  logic unused_reservation_bits;
  assign unused_reservation_bits = ^reservation1_read_data[4:0];
  assign walk_next = reservation1_read_data[63:57];
  assign walk_operation.opcode = reservation1_read_data[56:53];
  assign walk_operation.result_tag = reservation1_read_data[52:41];
  assign walk_operation.tag = reservation1_read_data[40:14];
  assign walk_operation.index = reservation1_read_data[13:7];
  assign walk_operation.word = reservation1_read_data[6];
  assign walk_operation.half = reservation1_read_data[5];
  assign walk_operation.operand = reservation0_read_data;

  // Start a walk once every operation that may still join its list has parked
  assign walk_index_clear = !(s2_operation && s2_op.index == walk_index) &&
                            !(s3_batch_park && s3_op.index == walk_index);
  assign walk_held_clear = !(s2_valid && s2_kind == KIND_HELD) && !s3_hold_park;

  aau_reservation_walker u_reservation_walker (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .replay_pending (replay_pending),
    .replay_id      (replay_id),
    .replay_index   (replay_index),
    .replay_start   (replay_start),
    .release_valid  (release_valid),
    .release_id     (release_id),
    .token_take     (token_take),
    .token_slots    (head_request.operation.operand),
    .token_count    (head_request.operation.result_tag[4:0]),
    .token_active   (token_active),
    .index_clear    (walk_index_clear),
    .held_clear     (walk_held_clear),
    .walk_list      (walk_list),
    .walk_index     (walk_index),
    .walk_head      (walk_head),
    .walk_tail      (walk_tail),
    .read_enable    (walk_read_enable),
    .read_address   (walk_read_address),
    .read_next      (walk_next),
    .data_valid     (walk_data_valid),
    .fill_mode      (walk_fill),
    .walk_id        (walk_id),
    .accept         (take_walk),
    .consume_valid  (walk_consume),
    .hold_credit    (walk_hold_credit),
    .busy           (walk_busy)
  );

  // Count held entries in use
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      held_count <= 6'd0;
    end else begin
      held_count <= held_count + 6'(back_advance && s3_hold_park) - 6'(walk_hold_credit);
    end
  end

  // Writeback buffer and L2 ports

  assign wb_write = front_advance && s2_line_read;
  assign wb_push = front_advance && victim_push;

  aau_writeback_buffer u_writeback_buffer (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write          (wb_write),
    .push           (wb_push),
    .write_tag      (tag_read.tag),
    .write_index    (s2_op.index),
    .write_data     ({line1_read_data, line0_read_data}),
    .send_valid     (wb_send_valid),
    .send_tag       (wb_send_tag),
    .send_index     (wb_send_index),
    .send_data      (wb_send_data),
    .send_taken     (wb_load),
    .ack            (wb_ack_q),
    .check_tag      (read_tag),
    .check_index    (read_index),
    .check_conflict (read_conflict),
    .count          (wb_count)
  );

  // Send a read once no writeback of its line waits for an acknowledgement.
  // Each port drops valid for one cycle after a transfer, so the ready pins
  // reach only the valid registers beside them.
  assign read_send = !l2_rd_valid_q && read_valid && !read_conflict;
  assign wb_load = !l2_wb_valid_q && wb_send_valid;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      l2_rd_valid_q <= 1'b0;
      l2_wb_valid_q <= 1'b0;
    end else begin
      l2_rd_valid_q <= l2_rd_valid_q ? !l2_rd_ready : read_send;
      l2_wb_valid_q <= l2_wb_valid_q ? !l2_wb_ready : wb_load;
    end
  end

  logic rd_clk;
  logic wb_clk;

  aau_clock_gate u_rd_gate (
    .clk         (core_clk),
    .enable      (read_send),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  aau_clock_gate u_wb_gate (
    .clk         (core_clk),
    .enable      (wb_load),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge rd_clk) begin
    l2_rd_addr_q <= line_address(read_tag, read_index, slice_id_q);
    l2_rd_id_q <= 5'(read_id);
  end

  always_ff @(posedge wb_clk) begin
    l2_wb_addr_q <= line_address(wb_send_tag, wb_send_index, slice_id_q);
    l2_wb_data_q <= wb_send_data;
  end

  // Results

  aau_slice_result_queue u_result_queue (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .push_valid    (result_push),
    .push_value    (result_value),
    .push_tag      (s3_op.result_tag),
    .credit_return (rsp_credit_q),
    .send_valid    (result_send),
    .send_value    (result_send_value),
    .send_tag      (result_send_tag),
    .stored        (result_stored)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= result_send;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_value_q <= result_send_value;
    rsp_tag_q <= result_send_tag;
  end

  // Flush
  //
  // The walk sends every index down the pipeline. When it ends, the flush
  // waits for the victim captures still pending, then for the acknowledgement
  // of every writeback buffered by that time.

  assign flush_walking = (flush_state == FLUSH_WALK) && !flush_issued;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      flush_state <= FLUSH_IDLE;
      flush_index <= '0;
      flush_issued <= 1'b0;
      flush_capture_mask <= '0;
      flush_owed <= 3'd0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_request_q && ready) begin
            flush_state <= FLUSH_WALK;
            flush_index <= '0;
            flush_issued <= 1'b0;
          end
        end
        FLUSH_WALK: begin
          if (take_flush) begin
            flush_index <= flush_index + 7'd1;
            flush_issued <= (flush_index == 7'(LINES - 1));
          end
          if (flush_issued && !(s2_valid && s2_kind == KIND_FLUSH)) begin
            flush_state <= FLUSH_CAPTURE;
            flush_capture_mask <= capture_busy;
          end
        end
        FLUSH_CAPTURE: begin
          flush_capture_mask <= flush_capture_mask & capture_busy;
          if (flush_capture_mask == '0) begin
            flush_state <= FLUSH_ACK;
            flush_owed <= wb_count - 3'(wb_ack_q);
          end
        end
        default: begin
          if (flush_owed == 3'd0) begin
            flush_state <= FLUSH_IDLE;
          end else begin
            flush_owed <= flush_owed - 3'(wb_ack_q);
          end
        end
      endcase
    end
  end

  // Status and credit outputs

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      req_credit_q <= 1'b0;
      req_hold_credit_q <= 1'b0;
      sts_ready_q <= 1'b0;
      sts_flush_busy_q <= 1'b0;
      sts_hit_q <= 1'b0;
      sts_miss_q <= 1'b0;
    end else begin
      req_credit_q <= input_pop;
      req_hold_credit_q <= walk_hold_credit;
      sts_ready_q <= ready;
      sts_flush_busy_q <= (flush_state != FLUSH_IDLE);
      sts_hit_q <= back_advance && s3_exec;
      sts_miss_q <= back_advance && s3_alloc;
    end
  end

  // Assertions

  logic tag_collision;
  logic line0_collision;
  logic line1_collision;

  assign tag_collision = tag_read_enable && tag_write_enable && line_read_address == tag_write_address;
  assign line0_collision = line_read_enable && line0_write_enable && line_read_address == line_write_address;
  assign line1_collision = line_read_enable && line1_write_enable && line_read_address == line_write_address;

  // Arm the checks once the reset has been low in four successive cycles.
  // Every register, these too, may start at any value in a gate-level run,
  // and 16-bit codes keep a random start from arming them before the reset
  // has reached the whole unit.
  localparam logic [15:0] CheckPattern = 16'hA53C;

  logic [15:0] reset_history;
  logic [15:0] check_arm;

  always_ff @(posedge core_clk) begin
    reset_history <= reset_n ? 16'd0 : {reset_history[14:0], 1'b1};
    if (!reset_n && reset_history == 16'h0007) begin
      check_arm <= CheckPattern;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_n && check_arm == CheckPattern) begin
      // One write a cycle reaches each line-store macro
      assert (!(fill_write && (w_line0_write || w_line1_write)));
      assert (!(!ready && (fill_valid_q || w_writes || request_valid_q)));
      assert (!fill_valid_q || fill_id_q < 5'(MISS_ENTRIES));

      // A read that meets a write of its address must not use the macro data
      assert (!tag_collision || (candidate_kind == KIND_OPERATION && candidate_tag_late));
      assert (!line0_collision || (candidate_kind == KIND_OPERATION &&
                                   (source_op.word || match_s2 || match_s3 || match_s4 || match_s5 || match_w)));
      assert (!line1_collision || (candidate_kind == KIND_OPERATION &&
                                   (!source_op.word || match_s2 || match_s3 || match_s4 || match_s5 || match_w)));
      assert (!(walk_read_enable && reservation_write_enable && walk_read_address == append_entry));

      // Forwarding selects one source, and only an FP32 add is waited for
      assert (!s2_valid || ((6'(s2_from_s3) + 6'(s2_from_s4) + 6'(s2_from_s5) + 6'(s2_from_w) +
                             6'(s2_from_late) + 6'(s2_from_memory)) == 6'd1));
      assert (!s2_waiting || s2_from_s3 || s2_from_s4);

      // Misses and parks find free entries
      assert (!alloc_fire || alloc_available);
      assert (!append_valid || append_available);

      // Credit and occupancy counters stay in range
      assert (held_count <= 6'(HELD_ENTRIES));
      assert (!(walk_hold_credit && held_count == 6'd0));
      assert (miss_free_count <= 5'(MISS_ENTRIES));
      assert (wb_count <= 3'(WRITEBACK_ENTRIES));
    end
  end

endmodule
