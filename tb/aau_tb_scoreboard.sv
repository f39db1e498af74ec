// AAU reference model and scoreboard

`timescale 1ns / 1ps

module aau_tb_scoreboard
  import aau_tb_pkg::*;
(
  input logic         clk,
  input logic         link_up,
  input logic         rx_valid,
  input logic [511:0] rx_flit,
  input logic         tx_valid,
  input logic [511:0] tx_flit
);

  typedef enum int {TAG_FREE, TAG_CLAIMED, TAG_EXPECTED, TAG_HELD} tag_state_t;

  typedef struct {
    flit_t  flit;
    int     slice_need [4];
    int     append_need;
  } held_t;

  typedef struct {
    int     slice_need [4];
    int     append_need;
    int     open_results;
    longint done_cycle;
  } freeing_t;

  // Time after the last result of a released flit by which its hold resources are taken as free
  localparam int FREE_MARGIN = 16;

  longint     cycle = 0;
  tag_state_t tag_state [4096];
  result_t    expected [4096];
  longint     arrival_cycle [4096];
  bit         probe [4096];
  int         freeing_of_tag [4096];
  logic [36:0] word_of_tag [4096];
  bit         slice_tag [4096];
  int         serial_of_tag [4096];
  int         next_claim = 0;
  int         open_count = 0;
  result_t    received [4096];

  // Reference state
  logic [63:0] memory [logic [36:0]];
  logic [31:0] counter_value [64];
  logic [31:0] counter_limit [64];
  logic [11:0] expected_sequence [256];
  logic [31:0] arrivals [256];
  held_t       held [logic [19:0]];
  int          hold_used;
  int          slice_used [4];
  int          append_used;
  freeing_t    freeing [int];
  int          next_freeing = 0;

  // Statistics
  longint results_total = 0;
  longint slice_operations = 0;
  int     retry_flits = 0;
  int     error_slots = 0;
  int     flits_seen = 0;
  int     held_flits = 0;
  int     released_flits = 0;
  int     duplicate_flits = 0;
  int     stale_flits = 0;
  int     beyond_flits = 0;
  int     dropped_results = 0;
  int     probe_latency_max = -1;
  int     probe_count = 0;
  int     latency_max = -1;
  bit     resync_pending = 0;
  bit     link_seen = 0;

  // First error since the last clear
  bit          first_error_valid = 0;
  logic [24:0] first_error_info;

  // Appends to one counter that AHB also writes. The order between the write and the appends is free,
  // so their values and statuses are left to the test, which finds the serial order from the results.
  int          traced_counter = -1;
  bit          traced_tag [4096];
  int          traced_tags [$];
  logic [31:0] traced_increments [$];

  // Word histories for the flush check under traffic
  bit          history_enable = 0;
  logic [63:0] history [logic [36:0]][$];
  int          received_serial [logic [36:0]];
  int          required_serial [logic [36:0]];

  initial begin
    for (int t = 0; t < 4096; t++) begin
      tag_state[t] = TAG_FREE;
      probe[t] = 0;
      freeing_of_tag[t] = -1;
      slice_tag[t] = 0;
      traced_tag[t] = 0;
    end
    reset_state();
  end

  // Clear the state that a link event clears
  function automatic void reset_state();
    for (int g = 0; g < 256; g++) begin
      expected_sequence[g] = 12'd0;
      arrivals[g] = 32'd0;
    end
    for (int i = 0; i < 64; i++) begin
      counter_value[i] = 32'd0;
      counter_limit[i] = 32'hFFFFFFFF;
    end
    held.delete();
    freeing.delete();
    hold_used = 0;
    append_used = 0;
    for (int s = 0; s < 4; s++) begin
      slice_used[s] = 0;
    end
    retry_flits = 0;
    error_slots = 0;
    first_error_valid = 0;
    history.delete();
    received_serial.delete();
    required_serial.delete();
  endfunction

  // Tag handling for the sender
  function automatic int claim_tag();
    for (int n = 0; n < 4096; n++) begin
      int t;
      t = (next_claim + n) % 4096;
      if (tag_state[t] == TAG_FREE) begin
        tag_state[t] = TAG_CLAIMED;
        open_count++;
        probe[t] = 0;
        next_claim = (t + 1) % 4096;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic void set_probe(int t);
    probe[t] = 1;
  endfunction

  function automatic int open_tags();
    return open_count;
  endfunction


  function automatic bit tag_done(int t);
    return tag_state[t] == TAG_FREE;
  endfunction

  // Find an open slice operation on the line
  function automatic bit line_wanted(logic [35:0] line);
    for (int t = 0; t < 4096; t++) begin
      if (tag_state[t] == TAG_EXPECTED && slice_tag[t] && word_of_tag[t][36:1] == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int held_count();
    return held.size();
  endfunction

  function automatic int freeing_count();
    return freeing.size();
  endfunction

  // Hold resources counting every release whose freeing is not yet certain
  function automatic void usage_bound(output int hold, output int slice_need [4], output int appends);
    hold = hold_used + freeing.size();
    appends = append_used;
    for (int s = 0; s < 4; s++) begin
      slice_need[s] = slice_used[s];
    end
    foreach (freeing[id]) begin
      appends += freeing[id].append_need;
      for (int s = 0; s < 4; s++) begin
        slice_need[s] += freeing[id].slice_need[s];
      end
    end
  endfunction


  function automatic logic [63:0] reference_word(logic [36:0] word);
    if (memory.exists(word)) begin
      return memory[word];
    end
    return initial_word({word, 3'b000});
  endfunction

  function automatic void clear_error_capture();
    first_error_valid = 0;
  endfunction

  // Record the expected result of one slot
  function automatic void expect_result(logic [11:0] tag, logic [1:0] status, logic [63:0] value);
    if (tag_state[tag] != TAG_CLAIMED && tag_state[tag] != TAG_HELD) begin
      bench_error($sformatf("tag %03h reused while state %0d", tag, tag_state[tag]));
    end
    tag_state[tag] = TAG_EXPECTED;
    slice_tag[tag] = 0;
    traced_tag[tag] = 0;
    serial_of_tag[tag] = -1;
    expected[tag].status = status;
    expected[tag].value = value;
    expected[tag].tag = tag;
    if (status == ST_ERROR) begin
      error_slots++;
    end
  endfunction

  function automatic void capture_error(logic [1:0] reason, flit_t flit, int slot);
    if (!first_error_valid) begin
      first_error_valid = 1;
      first_error_info = {2'(slot), flit.sequence_number, flit.group, reason, 1'b1};
    end
  endfunction

  // Execute one slot in reference order
  function automatic void execute_slot(flit_t flit, int slot);
    request_t    request;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] old_value;
    logic [36:0] word;
    request = flit.slots[slot];
    if (!request.valid) begin
      return;
    end
    if (is_malformed(request)) begin
      expect_result(request.tag, ST_ERROR, 64'd0);
      capture_error(2'd2, flit, slot);
      return;
    end
    if (request.opcode == OP_APPEND) begin
      int          index;
      logic [32:0] sum;
      index = int'(request.address[5:0]);
      sum = {1'b0, counter_value[index]} + {1'b0, request.operand[31:0]};
      if (sum <= {1'b0, counter_limit[index]}) begin
        expect_result(request.tag, ST_OK, {32'd0, counter_value[index]});
        counter_value[index] = sum[31:0];
      end else begin
        expect_result(request.tag, ST_LIMIT, {32'd0, counter_value[index]});
      end
      if (index == traced_counter) begin
        traced_tag[request.tag] = 1;
        traced_tags.push_back(int'(request.tag));
        traced_increments.push_back(request.operand[31:0]);
      end
      return;
    end
    word = request.address[39:3];
    old_word = reference_word(word);
    apply_operation(request.opcode, request.address, request.operand, old_word, new_word, old_value);
    memory[word] = new_word;
    expect_result(request.tag, ST_OK, old_value);
    slice_operations++;
    slice_tag[request.tag] = 1;
    word_of_tag[request.tag] = word;
    serial_of_tag[request.tag] = -1;
    if (history_enable) begin
      history[word].push_back(new_word);
      serial_of_tag[request.tag] = history[word].size() - 1;
    end
  endfunction

  function automatic void answer_all(flit_t flit, logic [1:0] status, logic [1:0] reason);
    bit capture;
    capture = 1;
    for (int k = 0; k < 4; k++) begin
      if (flit.slots[k].valid) begin
        expect_result(flit.slots[k].tag, status, 64'd0);
        if (status == ST_ERROR && capture) begin
          capture_error(reason, flit, k);
          capture = 0;
        end
      end
    end
  endfunction

  function automatic void dispatch(flit_t flit);
    for (int k = 0; k < 4; k++) begin
      execute_slot(flit, k);
    end
  endfunction

  function automatic void release_held(logic [7:0] group, logic [11:0] sequence_number);
    logic [19:0] key;
    held_t       entry;
    freeing_t    record;
    int          id;
    key = {group, sequence_number};
    if (!held.exists(key)) begin
      bench_error($sformatf("model lost held flit group %0d sequence %0d", group, sequence_number));
      return;
    end
    entry = held[key];
    held.delete(key);
    hold_used--;
    append_used -= entry.append_need;
    record.append_need = entry.append_need;
    record.open_results = 0;
    record.done_cycle = cycle + FREE_MARGIN;
    for (int s = 0; s < 4; s++) begin
      slice_used[s] -= entry.slice_need[s];
      record.slice_need[s] = entry.slice_need[s];
    end
    id = next_freeing++;
    for (int k = 0; k < 4; k++) begin
      request_t request;
      request = entry.flit.slots[k];
      if (request.valid && !is_malformed(request)) begin
        execute_slot(entry.flit, k);
        freeing_of_tag[request.tag] = id;
        record.open_results++;
      end
    end
    freeing[id] = record;
    released_flits++;
  endfunction

  // Decide an ordered flit as the order table does
  function automatic void order_flit(flit_t flit);
    int          g;
    int          distance;
    logic [11:0] next;
    logic [32:0] bits;
    g = int'(flit.group);
    distance = int'(12'(flit.sequence_number - expected_sequence[g]));
    if (distance == 0) begin
      dispatch(flit);
      next = expected_sequence[g] + 12'd1;
      bits = {1'b0, arrivals[g]};
      while (bits[0]) begin
        release_held(flit.group, next);
        next = next + 12'd1;
        bits = bits >> 1;
      end
      expected_sequence[g] = next;
      arrivals[g] = bits[32:1];
      return;
    end
    if (distance <= WINDOW) begin
      int  slice_need [4];
      int  append_need;
      int  bound_hold;
      int  bound_slice [4];
      int  bound_append;
      bit  fits_surely;
      bit  fits_at_best;
      if (arrivals[g][distance-1]) begin
        duplicate_flits++;
        answer_all(flit, ST_ERROR, 2'd1);
        return;
      end
      append_need = 0;
      for (int s = 0; s < 4; s++) begin
        slice_need[s] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        if (goes_to_slice(flit.slots[k])) begin
          slice_need[slice_of_address(flit.slots[k].address)]++;
        end
        if (flit.slots[k].valid && !is_malformed(flit.slots[k]) && flit.slots[k].opcode == OP_APPEND) begin
          append_need++;
        end
      end
      usage_bound(bound_hold, bound_slice, bound_append);
      fits_surely = bound_hold + 1 <= HOLD_SLOTS && bound_append + append_need <= HELD_APPENDS;
      fits_at_best = hold_used + 1 <= HOLD_SLOTS && append_used + append_need <= HELD_APPENDS;
      for (int s = 0; s < 4; s++) begin
        fits_surely = fits_surely && bound_slice[s] + slice_need[s] <= HELD_PER_SLICE;
        fits_at_best = fits_at_best && slice_used[s] + slice_need[s] <= HELD_PER_SLICE;
      end
      if (fits_surely != fits_at_best) begin
        bench_error($sformatf("hold decision of group %0d sequence %0d is not predictable: a release is still freeing",
                              g, flit.sequence_number));
      end
      if (!fits_at_best) begin
        retry_flits++;
        answer_all(flit, ST_RETRY, 2'd0);
        return;
      end
      arrivals[g][distance-1] = 1'b1;
      hold_used++;
      append_used += append_need;
      for (int s = 0; s < 4; s++) begin
        slice_used[s] += slice_need[s];
      end
      held[{flit.group, flit.sequence_number}] = '{flit: flit, slice_need: slice_need, append_need: append_need};
      held_flits++;
      for (int k = 0; k < 4; k++) begin
        if (flit.slots[k].valid) begin
          if (is_malformed(flit.slots[k])) begin
            execute_slot(flit, k);
          end else begin
            tag_state[flit.slots[k].tag] = TAG_HELD;
          end
        end
      end
      return;
    end
    if (distance < 2048) begin
      beyond_flits++;
      retry_flits++;
      answer_all(flit, ST_RETRY, 2'd0);
      return;
    end
    stale_flits++;
    answer_all(flit, ST_ERROR, 2'd0);
  endfunction

  function automatic void accept_flit(logic [511:0] bits);
    flit_t flit;
    flit = unpack_flit(bits);
    flits_seen++;
    for (int k = 0; k < 4; k++) begin
      if (flit.slots[k].valid) begin
        if (tag_state[flit.slots[k].tag] != TAG_CLAIMED) begin
          bench_error($sformatf("flit carries tag %03h that the sender did not claim", flit.slots[k].tag));
        end
        arrival_cycle[flit.slots[k].tag] = cycle;
      end
    end
    if (!flit.ordered) begin
      dispatch(flit);
    end else begin
      order_flit(flit);
    end
  endfunction

  // Check one result against its expectation
  function automatic void check_result(logic [95:0] bits, int slot);
    logic [11:0] tag;
    logic [1:0]  status;
    logic [63:0] value;
    int          latency;
    value = bits[63:0];
    tag = bits[75:64];
    status = bits[77:76];
    if (bits[95:78] != 0) begin
      bench_error($sformatf("result %0d of tag %03h has nonzero bits [95:78]", slot, tag));
    end
    if ((status == ST_RETRY || status == ST_ERROR) && value != 0) begin
      bench_error($sformatf("tag %03h status %0d carries a nonzero value", tag, status));
    end
    results_total++;
    received[tag] = '{value: value, tag: tag, status: status};
    if (tag_state[tag] == TAG_HELD) begin
      bench_error($sformatf("tag %03h answered before its held flit was released", tag));
      return;
    end
    if (tag_state[tag] != TAG_EXPECTED) begin
      bench_error($sformatf("unexpected result for tag %03h (status %0d value %016h)", tag, status, value));
      return;
    end
    if (slice_tag[tag] && slot != slice_of_address({word_of_tag[tag], 3'b000})) begin
      bench_error($sformatf("tag %03h of slice %0d arrived in result slot %0d",
                            tag, slice_of_address({word_of_tag[tag], 3'b000}), slot));
    end
    if (traced_tag[tag] && value[63:32] != 32'd0) begin
      bench_error($sformatf("append tag %03h returned %016h, not a 32-bit value", tag, value));
    end
    if (traced_tag[tag] && status != ST_OK && status != ST_LIMIT) begin
      bench_error($sformatf("append tag %03h got status %0d", tag, status));
    end
    if (!traced_tag[tag] && (status != expected[tag].status || value != expected[tag].value)) begin
      bench_error($sformatf("tag %03h got status %0d value %016h, expected status %0d value %016h",
                            tag, status, value, expected[tag].status, expected[tag].value));
    end
    latency = int'(cycle - 1 - arrival_cycle[tag]);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (probe[tag]) begin
      probe_count++;
      if (latency > probe_latency_max) begin
        probe_latency_max = latency;
      end
    end
    if (freeing_of_tag[tag] >= 0) begin
      int id;
      id = freeing_of_tag[tag];
      freeing_of_tag[tag] = -1;
      if (freeing.exists(id)) begin
        freeing[id].open_results--;
        if (freeing[id].open_results == 0) begin
          freeing[id].done_cycle = cycle + FREE_MARGIN;
        end
      end
    end
    if (history_enable && serial_of_tag[tag] >= 0 && status == ST_OK) begin
      logic [36:0] word;
      word = word_of_tag[tag];
      if (!received_serial.exists(word) || received_serial[word] < serial_of_tag[tag]) begin
        received_serial[word] = serial_of_tag[tag];
      end
    end
    tag_state[tag] = TAG_FREE;
    open_count--;
  endfunction

  function automatic void check_egress(logic [511:0] bits);
    logic [4:0] valid_bits;
    valid_bits = bits[484:480];
    if (bits[511:485] != 0) begin
      bench_error($sformatf("egress header bits [31:5] are %h", bits[511:485]));
    end
    for (int k = 0; k < 5; k++) begin
      if (valid_bits[k]) begin
        check_result(bits[96*k +: 96], k);
      end else if (bits[96*k +: 96] != 0) begin
        bench_error($sformatf("invalid egress result %0d is not zero", k));
      end
    end
  endfunction

  function automatic void report_open();
    int shown;
    shown = 0;
    for (int t = 0; t < 4096 && shown < 12; t++) begin
      if (tag_state[t] != TAG_FREE) begin
        $display("  open tag %03h state %0d expected status %0d value %016h, arrived at cycle %0d", t,
                 tag_state[t], expected[t].status, expected[t].value, arrival_cycle[t]);
        shown++;
      end
    end
  endfunction

  // Drop everything that a link event ends
  function automatic void link_fell();
    int open;
    open = 0;
    for (int t = 0; t < 4096; t++) begin
      if (tag_state[t] != TAG_FREE) begin
        open++;
      end
      tag_state[t] = TAG_FREE;
      freeing_of_tag[t] = -1;
    end
    dropped_results += open;
    open_count = 0;
    $display("[%0t] model: link down, %0d open tags dropped", $time, open);
    reset_state();
    resync_pending = 1;
  endfunction

  // Take memory from L2 after a link event, since dirty lines were lost
  function automatic void resync_memory();
    foreach (memory[word]) begin
      memory[word] = l2_word(word);
    end
    resync_pending = 0;
  endfunction

  // Flush check under traffic
  function automatic void flush_accepted();
    required_serial = received_serial;
  endfunction

  function automatic int check_flushed_under_traffic();
    int failures;
    failures = 0;
    $display("[%0t] model: %0d words had results out before the flush command", $time, required_serial.size());
    foreach (required_serial[word]) begin
      logic [63:0] stored;
      bit          found;
      stored = l2_word(word);
      found = 0;
      for (int i = required_serial[word]; i < history[word].size(); i++) begin
        if (history[word][i] == stored) begin
          found = 1;
        end
      end
      if (!found) begin
        failures++;
        if (failures <= 8) begin
          bench_error($sformatf("after flush L2 word %010h holds %016h, older than result %0d of %0d",
                                {word, 3'b000}, stored, required_serial[word], history[word].size()));
        end
      end
    end
    return failures;
  endfunction

  // Compare every known word with L2
  function automatic int check_memory();
    int failures;
    int words;
    failures = 0;
    words = 0;
    foreach (memory[word]) begin
      words++;
      if (memory[word] != l2_word(word)) begin
        failures++;
        if (failures <= 8) begin
          bench_error($sformatf("L2 word %010h holds %016h, expected %016h", {word, 3'b000}, l2_word(word),
                                memory[word]));
        end
      end
    end
    foreach (l2_lines[line]) begin
      for (int w = 0; w < 2; w++) begin
        logic [36:0] word;
        word = {line, 1'(w)};
        if (!memory.exists(word) && l2_word(word) != initial_word({word, 3'b000})) begin
          failures++;
          bench_error($sformatf("L2 word %010h was written but never operated on", {word, 3'b000}));
        end
      end
    end
    $display("[%0t] model: compared %0d words with L2, %0d differ", $time, words, failures);
    return failures;
  endfunction

  // Free hold resources whose release has surely completed
  function automatic void retire_freeing();
    int done [$];
    foreach (freeing[id]) begin
      if (freeing[id].open_results == 0 && cycle >= freeing[id].done_cycle) begin
        done.push_back(id);
      end
    end
    foreach (done[i]) begin
      freeing.delete(done[i]);
    end
  endfunction

  // Watch the west pins
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed) begin
      retire_freeing();
      if (link_up && !link_seen && resync_pending) begin
        resync_memory();
      end
      if (!link_up && link_seen) begin
        link_fell();
      end
      if (tx_valid) begin
        check_egress(tx_flit);
      end

      // A flit launched in the cycle that the link fell is not taken, and its tags were freed with the rest
      if (rx_valid && link_up) begin
        accept_flit(rx_flit);
      end
    end
    link_seen <= armed && link_up;
  end

endmodule
