// Append unit

module aau_append
  import aau_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      walk_active,
  input  logic [6:0]                walk_address,
  input  logic                      item_write,
  input  append_lane_t [3:0]        item_lanes,
  input  logic                      item_push,
  output logic                      unit_ready,
  input  logic                      park_write,
  input  logic [3:0]                park_mask,
  input  append_lane_t [3:0]        park_lanes,
  input  logic [3:0]                park_hold_slot,
  input  logic                      park_commit,
  input  logic                      park_end,
  output logic                      park_ready,
  output logic [3:0]                park_free,
  input  logic [HoldSlots-1:0]      group_match,
  output logic                      group_parked,
  input  logic                      release_commit,
  input  logic [HoldSlots-1:0]      freed,
  input  logic [HoldSlots-1:0][3:0] release_position,
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic                      access_limit,
  input  logic [5:0]                access_index,
  input  logic [31:0]               access_wdata,
  output logic                      access_done,
  output logic [31:0]               access_rdata,
  output logic [3:0]                result_push,
  output top_result_t [3:0]         result_data,
  input  logic [3:0]                result_free,
  output logic                      ram_read_enable,
  output logic [5:0]                ram_read_address,
  input  logic [63:0]               ram_read_data,
  output logic                      ram_write_enable,
  output logic [5:0]                ram_write_address,
  output logic [63:0]               ram_write_data
);

  // Item queue
  append_lane_t [3:0]        item [ItemEntries];
  logic [ItemEntries-1:0]    item_load;
  logic [ItemEntries-1:0]    item_clk;
  logic                      item_write_pointer;
  logic                      item_read_pointer;
  logic                      item_pick;
  logic [1:0]                item_count;
  logic                      release_pending;
  logic                      release_late;

  // Issue stage
  append_lane_t [3:0]        item_head;
  append_lane_t [3:0]        item_key;
  logic [3:0]                issued;
  logic                      results_issued;
  logic [3:0]                append_left;
  logic [3:0]                results_left;
  logic [3:0]                first_left;
  logic [5:0]                first_counter;
  logic [3:0]                same_counter [Slots];
  logic [3:0]                counter_match;
  append_lane_t              issue_lane;
  logic [3:0]                group;
  logic                      item_last;
  logic                      held_valid;
  append_lane_t              held_lane;
  logic [1:0]                held_slot;
  logic                      held_take;
  logic                      access_pending;
  logic                      access_pending_write;
  logic                      access_pending_limit;
  logic [5:0]                access_pending_index;
  logic [31:0]               access_pending_wdata;
  logic                      issue_access;
  logic                      access_fire;
  logic                      access_writes;
  logic                      access_refresh;
  logic [63:0]               access_entry;
  logic [63:0]               access_next;
  logic                      issue_item;
  logic                      issue_held;
  logic                      issue;
  append_lane_t [3:0]        issue_lanes;
  logic [5:0]                issue_counter;

  // Read stage
  logic                      read_valid;
  logic [5:0]                read_counter;
  append_lane_t [3:0]        read_lanes;
  logic [63:0]               read_entry;
  logic                      read_first;
  logic [63:0]               read_kept;
  logic [3:0]                read_mask;
  logic [79:0]               read_pair;
  logic [33:0]               read_sum;
  logic [3:0][31:0]          read_prefix;
  logic [31:0]               prefix_two;
  logic [79:0]               read_three;
  logic                      read_several;
  logic                      read_behind;
  logic                      fit_behind;
  logic                      fit_fresh;
  logic                      read_sure;
  logic                      read_ready;
  logic                      read_move;

  // Update stage
  logic                      update_valid;
  logic [5:0]                update_counter;
  append_lane_t [3:0]        update_lanes;
  logic [31:0]               update_value;
  logic [31:0]               update_base;
  logic [31:0]               update_limit_value;
  logic [35:0]               room_all;
  logic [33:0]               room_one;
  logic [31:0]               limit_next;
  logic [33:0]               update_sum;
  logic [3:0][31:0]          update_prefix;
  logic [3:0]                update_remaining;
  logic [3:0]                update_results;
  logic                      update_fast;
  logic                      update_sure;
  logic                      update_stale;
  logic [31:0]               value_in;
  logic [31:0]               limit_in;
  logic [3:0]                read_first_lane;
  logic [3:0]                later_remaining;
  logic [3:0]                later_lane;
  logic [31:0]               read_first_increment;
  logic [31:0]               later_increment;
  logic [3:0]                first_mask;
  logic [31:0]               first_increment;
  logic                      fast_fit;
  logic                      slow_fit;
  logic                      use_fast;
  logic [3:0]                processed;
  logic [3:0]                remaining_next;
  logic [31:0]               value_next;
  logic [31:0]               value_all;
  logic [31:0]               value_one;
  logic [31:0]               value_before;
  logic [63:0]               entry_next;
  logic                      update_finish;
  logic                      update_single;
  logic                      update_one_cycle;
  logic                      update_fire;
  logic                      update_accept;
  logic                      update_writes;
  logic [3:0]                out_valid;
  logic [3:0][1:0]           out_status;
  logic [3:0][31:0]          out_value;
  logic [2:0]                out_count;

  // Gated clocks of the stage registers
  logic                      read_clk;
  logic                      update_clk;
  logic                      last_clk;
  logic                      result_clk;
  logic                      result_load;
  logic                      access_clk;
  logic                      value_clk;
  logic                      value_load;
  logic                      value_fresh;
  logic                      first_clk;
  logic                      rdata_clk;

  // Last two writes, kept to bypass the macro
  logic                      last_valid;
  logic                      last_pending;
  logic [5:0]                last_counter;
  logic [63:0]               last_entry;
  logic                      prior_valid;
  logic [5:0]                prior_counter;
  logic [63:0]               prior_entry;
  logic                      prior_clk;

  // Result stage
  logic                      result_valid;
  logic [3:0]                result_lane_valid;
  logic [3:0][1:0]           result_status;
  logic [3:0][11:0]          result_tag;
  logic [3:0][31:0]          result_value;
  logic [2:0]                result_count;
  logic                      result_send;
  logic                      result_ok;

  // Queue the head's results. The entry is written ahead of the decision and
  // made valid by the push.
  for (genvar index = 0; index < ItemEntries; index++) begin : g_item
    assign item_load[index] = item_write && item_count != 2'(ItemEntries) && item_write_pointer == 1'(index);

    aau_clock_gate u_gate (
      .clk         (clk),
      .enable      (item_load[index]),
      .test_enable (scan_en),
      .gated_clk   (item_clk[index])
    );

    append_lane_t [3:0] lanes_reg;

    always_ff @(posedge item_clk[index]) begin
      lanes_reg <= item_lanes;
    end

    assign item[index] = lanes_reg;
  end

  assign unit_ready = item_count != 2'(ItemEntries) && !release_pending && !release_late;

  // Park early appends until their release
  aau_append_held u_held (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .park_write       (park_write),
    .park_mask        (park_mask),
    .park_lanes       (park_lanes),
    .park_hold_slot   (park_hold_slot),
    .park_commit      (park_commit),
    .park_end         (park_end),
    .park_ready       (park_ready),
    .free_count       (park_free),
    .group_match      (group_match),
    .group_parked     (group_parked),
    .release_commit   (release_commit),
    .freed            (freed),
    .release_position (release_position),
    .release_pending  (release_pending),
    .release_late     (release_late),
    .out_valid        (held_valid),
    .out_lane         (held_lane),
    .out_slot         (held_slot),
    .out_take         (held_take)
  );

  // Split the head item into groups, one counter each, lowest slot first.
  // Results that need no counter go with the first group. The grouping reads
  // the item through its own copy of the read pointer, since the pointer's
  // other loads are the wide lanes and the counter address is needed early.
  assign item_head = item[item_read_pointer];
  assign item_key = item[item_pick];

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_pick <= 1'b0;
    end else if (issue && issue_item && item_last) begin
      item_pick <= !item_pick;
    end
  end

  always_comb begin
    for (int lane = 0; lane < Slots; lane++) begin
      append_left[lane] = item_key[lane].valid && item_key[lane].append && !issued[lane];
      results_left[lane] = item_key[lane].valid && !item_key[lane].append && !results_issued;
      for (int other = 0; other < Slots; other++) begin
        counter_match[other] = item_key[lane].counter == item_key[other].counter;
      end
      same_counter[lane] = counter_match;
    end
    first_left = append_left & ~(append_left - 4'd1);
    first_counter = '0;
    group = '0;
    for (int lane = 0; lane < Slots; lane++) begin
      if (first_left[lane]) begin
        first_counter = first_counter | item_key[lane].counter;
        group = group | (append_left & same_counter[lane]);
      end
    end
    item_last = (append_left & ~group) == 4'd0;
  end

  // Issue one group or released append a cycle. Released appends wait until
  // the queue is empty. A register access reads the macro ahead of both and
  // goes past the stages, so that it never waits behind appends that wait
  // for room in the result queue.
  assign issue_access = access_pending && !walk_active;
  assign issue_item = !issue_access && item_count != 2'd0;
  assign issue_held = !issue_access && item_count == 2'd0 && held_valid;
  assign issue = read_ready && (issue_item || issue_held);
  assign held_take = issue && issue_held;

  // Clear the increments outside the group here, so that the read stage sums
  // registers
  always_comb begin
    issue_lanes = '0;
    issue_lane = '0;
    issue_counter = first_counter;
    if (issue_item) begin
      for (int lane = 0; lane < Slots; lane++) begin
        issue_lane = item_head[lane];
        issue_lane.valid = group[lane] || results_left[lane];
        issue_lane.increment = group[lane] ? item_head[lane].increment : 32'd0;
        issue_lanes[lane] = issue_lane;
      end
    end else begin
      issue_lanes[held_slot] = held_lane;
      issue_counter = held_lane.counter;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_write_pointer <= 1'b0;
      item_read_pointer <= 1'b0;
      item_count <= '0;
      issued <= '0;
      results_issued <= 1'b0;
    end else begin
      item_write_pointer <= item_write_pointer ^ item_push;
      if (issue && issue_item && item_last) begin
        item_read_pointer <= !item_read_pointer;
        issued <= '0;
        results_issued <= 1'b0;
      end else if (issue && issue_item) begin
        issued <= issued | group;
        results_issued <= 1'b1;
      end
      item_count <= item_count + {1'b0, item_push} - {1'b0, issue && issue_item && item_last};
    end
  end

  // Hold a register access until it issues
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
    end else if (access_valid) begin
      access_pending <= 1'b1;
    end else if (issue_access) begin
      access_pending <= 1'b0;
    end
  end

  aau_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_pending_write <= access_write;
    access_pending_limit <= access_limit;
    access_pending_index <= access_index;
    access_pending_wdata <= access_wdata;
  end

  // Read the counter on the issue edge
  assign ram_read_enable = issue_access || issue && (issue_item && |group || issue_held);
  assign ram_read_address = issue_access ? access_pending_index : issue_counter;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (read_ready) begin
      read_valid <= issue;
    end
  end

  // Gate the wide stage registers, whose loads depend on registers alone
  aau_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_counter <= issue_counter;
    read_lanes <= issue_lanes;
  end

  // Take the newest of the two kept writes that was to this counter, since
  // the macro lags the update stage by one write and returns unknown data for
  // the write on the read edge. A group that waits here keeps its entry,
  // because later writes to other counters push its own out of both registers.
  always_comb begin
    if (last_valid && last_counter == read_counter) begin
      read_entry = last_entry;
    end else if (prior_valid && prior_counter == read_counter) begin
      read_entry = prior_entry;
    end else if (read_first) begin
      read_entry = ram_read_data;
    end else begin
      read_entry = read_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_first <= 1'b0;
    end else begin
      read_first <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_kept <= read_entry;
  end

  // Sum the group, and each lane's part of it before the lane. The group's
  // sum stays in carry-save form for the fit checks, so that the counter from
  // the macro meets only carry-save steps and one add.
  always_comb begin
    for (int lane = 0; lane < Slots; lane++) begin
      read_mask[lane] = read_lanes[lane].valid && read_lanes[lane].append;
    end
    read_three = carry_save({8'd0, read_lanes[0].increment}, {8'd0, read_lanes[1].increment},
                            {8'd0, read_lanes[2].increment});
    read_pair = carry_save(read_three[39:0], read_three[79:40], {8'd0, read_lanes[3].increment});
    read_sum = 34'(read_pair[39:0] + read_pair[79:40]);
    prefix_two = read_lanes[0].increment + read_lanes[1].increment;
    read_prefix[0] = '0;
    read_prefix[1] = read_lanes[0].increment;
    read_prefix[2] = prefix_two;
    read_prefix[3] = 32'(read_three[39:0] + read_three[79:40]);
    read_several = (read_mask & (read_mask - 4'd1)) != 4'd0;
  end

  // Predict whether the group fits whole, so that the update stage can take
  // the next group on the same edge. Behind an update of the same counter the
  // bound is that update's value plus its whole group.
  assign read_behind = update_valid && update_counter == read_counter && update_remaining != 4'd0;
  assign fit_behind = fits_limit_three({4'd0, update_base}, {2'd0, update_sum}, read_pair[35:0],
                                                         read_pair[75:40], limit_in);
  assign fit_fresh = fits_limit_two({4'd0, read_entry[31:0]}, read_pair[35:0], read_pair[75:40], read_entry[63:32]);
  assign read_sure = read_several && (read_behind ? fit_behind : fit_fresh);

  // Move a group to the update stage only when that stage finishes its own
  // group in this cycle for certain, which depends on registers alone
  assign read_ready = !read_valid || update_accept;
  assign read_move = read_valid && update_accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else if (read_move) begin
      update_valid <= 1'b1;
    end else if (update_fire && update_finish) begin
      update_valid <= 1'b0;
    end
  end

  aau_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_move),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_counter <= read_counter;
    update_lanes <= read_lanes;
    update_sum <= read_sum;
    update_sure <= read_sure;
    room_all <= 36'({4'd0, limit_next} - {2'd0, read_sum});
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      update_remaining <= read_mask;
      update_fast <= 1'b1;
      for (int lane = 0; lane < Slots; lane++) begin
        update_results[lane] <= read_lanes[lane].valid && !read_lanes[lane].append;
      end
    end else if (update_fire) begin
      update_remaining <= remaining_next;
      update_fast <= 1'b0;
      update_results <= '0;
    end else if (access_refresh && access_pending_limit) begin
      update_fast <= 1'b0;
    end
  end

  // Drop the whole-group prediction of a group whose counter a register
  // write has changed under it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_stale <= 1'b0;
    end else if (read_move) begin
      update_stale <= 1'b0;
    end else if (access_refresh) begin
      update_stale <= 1'b1;
    end
  end

  // Keep the counter of this stage current. A group that follows an update of
  // its own counter takes the new entry as it moves in, and a group that takes
  // several cycles takes each of its own writes, so that the stage always
  // starts from registers. A group moves only when the update stage finishes
  // in the same cycle, so the write behind it is known from registers, and the
  // limit for the room checks does not wait for the result queue's room. A
  // register write to the counter of this stage loads its entry here too.
  assign value_load = read_move || update_writes || access_refresh;
  assign value_fresh = read_move && !read_behind;
  assign limit_next = read_behind ? limit_in : read_entry[63:32];

  aau_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  (* keep *)
  always_ff @(posedge value_clk) begin
    update_value <= value_fresh ? read_entry[31:0] : entry_next[31:0];
    update_limit_value <= value_fresh ? read_entry[63:32] : entry_next[63:32];
  end

  // Keep a copy of the value for the result adders, away from the loop
  (* keep *)
  always_ff @(posedge value_clk) begin
    update_base <= value_fresh ? read_entry[31:0] : entry_next[31:0];
  end

  assign value_in = update_value;
  assign limit_in = update_limit_value;

  // Apply the whole group when it fits, otherwise its first slot alone. The
  // first slot's increment and the room under the limit for the group and
  // for that slot are kept in registers, chosen as the group moves in and
  // again after each slot taken alone. The prefixes are cleared after the
  // first cycle, when every later slot sees the value as it stands.
  always_comb begin
    first_mask = update_remaining & ~(update_remaining - 4'd1);
    read_first_lane = read_mask & ~(read_mask - 4'd1);
    later_remaining = update_remaining & ~first_mask;
    later_lane = later_remaining & ~(later_remaining - 4'd1);
    read_first_increment = '0;
    later_increment = '0;
    for (int lane = 0; lane < Slots; lane++) begin
      read_first_increment = read_first_increment | (read_first_lane[lane] ? read_lanes[lane].increment : 32'd0);
      later_increment = later_increment | (later_lane[lane] ? update_lanes[lane].increment : 32'd0);
    end
  end

  aau_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (read_move || update_fire || access_refresh),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (read_move) begin
      first_increment <= read_first_increment;
      room_one <= 34'({2'd0, limit_next} - {2'd0, read_first_increment});
      update_prefix <= read_prefix;
    end else if (access_refresh) begin
      room_one <= 34'({2'd0, access_next[63:32]} - {2'd0, first_increment});
    end else begin
      first_increment <= later_increment;
      room_one <= 34'({2'd0, limit_in} - {2'd0, later_increment});
      update_prefix <= '0;
    end
  end

  assign fast_fit = $signed(room_all) >= $signed({4'd0, value_in});
  assign slow_fit = $signed(room_one) >= $signed({2'd0, value_in});
  assign use_fast = update_fast && fast_fit;
  assign processed = use_fast ? update_remaining : first_mask;
  assign remaining_next = update_remaining & ~processed;
  assign value_all = value_in + update_sum[31:0];
  assign value_one = value_in + first_increment;
  assign value_next = use_fast ? value_all : slow_fit ? value_one : value_in;

  assign entry_next = access_writes ? access_next : {limit_in, value_next};

  always_comb begin
    out_count = '0;
    for (int lane = 0; lane < Slots; lane++) begin
      out_valid[lane] = processed[lane] || update_results[lane];
      out_count = out_count + {2'b00, out_valid[lane]};
      out_status[lane] = update_results[lane] ? update_lanes[lane].status : use_fast || slow_fit ? StatusOk : StatusLimit;
      value_before = update_base + update_prefix[lane];
      out_value[lane] = update_results[lane] ? 32'd0 : value_before;
    end
  end

  // Finish and hand over. A group that can take more cycles holds the stage
  // before it, so that nothing there waits on the fit compare. Both stages
  // hold while a register access takes the write path.
  assign update_finish = remaining_next == 4'd0;
  assign update_single = (update_remaining & (update_remaining - 4'd1)) == 4'd0;
  assign update_one_cycle = update_single || (update_fast && update_sure && !update_stale);
  assign result_ok = !result_valid || result_send;
  assign update_fire = update_valid && result_ok && !access_fire;
  assign update_accept = !access_fire && (!update_valid || (update_one_cycle && result_ok));
  assign update_writes = update_fire && update_remaining != 4'd0;

  // Serve a register access a cycle after its read, from the same bypass of
  // the last two writes as the read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_fire <= 1'b0;
    end else begin
      access_fire <= issue_access;
    end
  end

  always_comb begin
    if (last_valid && last_counter == access_pending_index) begin
      access_entry = last_entry;
    end else if (prior_valid && prior_counter == access_pending_index) begin
      access_entry = prior_entry;
    end else begin
      access_entry = ram_read_data;
    end
  end

  assign access_next = access_pending_limit ? {access_pending_wdata, access_entry[31:0]}
                                            : {access_entry[63:32], access_pending_wdata};
  assign access_writes = access_fire && access_pending_write;
  assign access_refresh = access_writes && update_valid && update_counter == access_pending_index;

  // Write the counter a cycle after its update, from the last-write register,
  // so that the fit decision does not reach the macro's input setup. Reset the
  // counters during the walk.
  assign ram_write_enable = walk_active ? !walk_address[6] : last_pending;
  assign ram_write_address = walk_active ? walk_address[5:0] : last_counter;
  assign ram_write_data = walk_active ? CounterReset : last_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
      last_pending <= 1'b0;
      prior_valid <= 1'b0;
    end else begin
      last_pending <= update_writes || access_writes;
      if (update_writes || access_writes) begin
        last_valid <= 1'b1;
      end
      if (last_pending) begin
        prior_valid <= 1'b1;
      end
    end
  end

  aau_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (update_writes || access_writes),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_counter <= access_writes ? access_pending_index : update_counter;
    last_entry <= entry_next;
  end

  // Keep the entry that the macro takes on this edge
  aau_clock_gate u_prior_gate (
    .clk         (clk),
    .enable      (last_pending),
    .test_enable (scan_en),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    prior_counter <= last_counter;
    prior_entry <= last_entry;
  end

  // Answer a register access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_fire;
    end
  end

  aau_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_fire),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= access_pending_limit ? access_entry[63:32] : access_entry[31:0];
  end

  // Hold results until the result queue has room for all of them
  assign result_send = result_valid && {1'b0, result_count} <= result_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else if (update_fire && out_valid != 4'd0) begin
      result_valid <= 1'b1;
    end else if (result_send) begin
      result_valid <= 1'b0;
    end
  end

  assign result_load = update_fire;

  aau_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_lane_valid <= out_valid;
    result_count <= out_count;
    for (int lane = 0; lane < Slots; lane++) begin
      result_status[lane] <= out_status[lane];
      result_tag[lane] <= update_lanes[lane].tag;
      result_value[lane] <= out_value[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < Slots; lane++) begin
      result_push[lane] = result_send && result_lane_valid[lane];
      result_data[lane].status = result_status[lane];
      result_data[lane].tag = result_tag[lane];
      result_data[lane].value = result_value[lane];
    end
  end

  // Arm the checks once the reset has been low in four successive cycles.
  // Every register, these too, may start at any value in a gate-level run,
  // and 16-bit codes keep a random start from arming them before the reset
  // has reached the whole unit.
  localparam logic [15:0] CheckPattern = 16'hA53C;

  logic [15:0] reset_history;
  logic [15:0] check_arm;

  always_ff @(posedge clk) begin
    reset_history <= reset_n ? 16'd0 : {reset_history[14:0], 1'b1};
    if (!reset_n && reset_history == 16'h0007) begin
      check_arm <= CheckPattern;
    end
  end

  // Check the queue, the prediction and the hand-over. A register access is
  // served from the held request, so a new access must wait for the last
  // one's answer.
  always @(posedge clk) begin
    if (reset_n && check_arm == CheckPattern) begin
      item_check: assert (!item_push || unit_ready);
      pick_check: assert (item_pick == item_read_pointer);
      sure_check: assert (!(update_valid && update_fast && update_sure && !update_stale) || fast_fit);
      accept_check: assert (!(update_valid && update_accept) || (update_fire && update_finish));
      result_check: assert (!(update_fire && out_valid != 4'd0) || result_ok);
      walk_check: assert (!walk_active || !update_writes && !access_writes && !last_pending);
      behind_check: assert (!read_move || read_behind == (update_writes && update_counter == read_counter));
      access_check: assert (!access_valid || !(access_pending || access_fire));
    end
  end

endmodule
