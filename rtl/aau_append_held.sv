// Held-append buffer

module aau_append_held
  import aau_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      park_write,
  input  logic [3:0]                park_mask,
  input  append_lane_t [3:0]        park_lanes,
  input  logic [3:0]                park_hold_slot,
  input  logic                      park_commit,
  output logic [3:0]                free_count,
  input  logic [HoldSlots-1:0]      group_match,
  output logic                      group_parked,
  input  logic                      release_commit,
  input  logic [HoldSlots-1:0]      freed,
  input  logic [HoldSlots-1:0][3:0] release_position,
  output logic                      release_pending,
  output logic                      out_valid,
  output append_lane_t              out_lane,
  output logic [1:0]                out_slot,
  input  logic                      out_take
);

  typedef struct packed {
    logic [1:0]  slot;
    logic [3:0]  hold_slot;
    logic [5:0]  counter;
    logic [31:0] increment;
    logic [11:0] tag;
  } parked_t;

  localparam int Entries = HeldAppendEntries;

  parked_t [Entries-1:0] entry;
  parked_t [Entries-1:0] entry_data;
  parked_t             parked;
  logic [Entries-1:0]  valid;
  logic [Entries-1:0]  released;
  logic [Entries-1:0][3:0] rank;
  logic [Entries-1:0]  entry_write;
  logic [Entries-1:0]  entry_clk;
  logic [Entries-1:0][3:0] free_rank;
  logic [3:0][2:0]     lane_rank;
  logic [2:0]          lane_total;
  logic [Entries-1:0]  release_hit;
  logic [Entries-1:0]  take;
  logic [3:0]          level1_valid;
  logic [3:0][5:0]     level1_key;
  logic [3:0][2:0]     level1_index;
  logic [1:0]          level2_valid;
  logic [1:0][5:0]     level2_key;
  logic [1:0][2:0]     level2_index;
  logic [2:0]          out_index;

  // Rank the free entries and the head's appends, and pair them in order
  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < Slots; lane++) begin
      lane_rank[lane] = lane_total;
      lane_total = lane_total + {2'b00, park_mask[lane]};
    end
    free_count = '0;
    for (int index = 0; index < Entries; index++) begin
      free_rank[index] = free_count;
      free_count = free_count + {3'b000, !valid[index]};
    end
  end

  // Write the appends into free entries ahead of the decision
  always_comb begin
    for (int index = 0; index < Entries; index++) begin
      entry_write[index] = park_write && !valid[index] && free_rank[index] < {1'b0, lane_total};
      parked = '0;
      for (int lane = 0; lane < Slots; lane++) begin
        if (park_mask[lane] && {1'b0, lane_rank[lane]} == free_rank[index]) begin
          parked.slot = lane[1:0];
          parked.counter = park_lanes[lane].counter;
          parked.increment = park_lanes[lane].increment;
          parked.tag = park_lanes[lane].tag;
        end
      end
      parked.hold_slot = park_hold_slot;
      entry_data[index] = parked;
    end
  end

  for (genvar index = 0; index < Entries; index++) begin : g_entry
    aau_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    parked_t parked_reg;

    always_ff @(posedge entry_clk[index]) begin
      parked_reg <= entry_data[index];
    end

    assign entry[index] = parked_reg;
  end

  // Mark the appends of every freed hold slot with the slot's place in the
  // release list, which is their sequence order
  always_comb begin
    group_parked = 1'b0;
    release_pending = 1'b0;
    for (int index = 0; index < Entries; index++) begin
      release_hit[index] = valid[index] && !released[index] && freed[entry[index].hold_slot];
      group_parked = group_parked || (valid[index] && !released[index] && group_match[entry[index].hold_slot]);
      release_pending = release_pending || (valid[index] && released[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < Entries; index++) begin
      if (!released[index]) begin
        rank[index] <= release_position[entry[index].hold_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      released <= '0;
    end else begin
      for (int index = 0; index < Entries; index++) begin
        if (take[index]) begin
          valid[index] <= 1'b0;
          released[index] <= 1'b0;
        end else if (park_commit && entry_write[index]) begin
          valid[index] <= 1'b1;
        end else if (release_commit && release_hit[index]) begin
          released[index] <= 1'b1;
        end
      end
    end
  end

  // Offer the released append first in sequence order, then in slot order
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (released[2 * pair] && valid[2 * pair] &&
          (!(released[2 * pair + 1] && valid[2 * pair + 1]) ||
           {rank[2 * pair], entry[2 * pair].slot} < {rank[2 * pair + 1], entry[2 * pair + 1].slot})) begin
        level1_valid[pair] = 1'b1;
        level1_key[pair] = {rank[2 * pair], entry[2 * pair].slot};
        level1_index[pair] = 3'(2 * pair);
      end else begin
        level1_valid[pair] = released[2 * pair + 1] && valid[2 * pair + 1];
        level1_key[pair] = {rank[2 * pair + 1], entry[2 * pair + 1].slot};
        level1_index[pair] = 3'(2 * pair + 1);
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (level1_valid[2 * pair] && (!level1_valid[2 * pair + 1] || level1_key[2 * pair] < level1_key[2 * pair + 1])) begin
        level2_valid[pair] = 1'b1;
        level2_key[pair] = level1_key[2 * pair];
        level2_index[pair] = level1_index[2 * pair];
      end else begin
        level2_valid[pair] = level1_valid[2 * pair + 1];
        level2_key[pair] = level1_key[2 * pair + 1];
        level2_index[pair] = level1_index[2 * pair + 1];
      end
    end
    if (level2_valid[0] && (!level2_valid[1] || level2_key[0] < level2_key[1])) begin
      out_valid = 1'b1;
      out_index = level2_index[0];
    end else begin
      out_valid = level2_valid[1];
      out_index = level2_index[1];
    end
  end

  always_comb begin
    out_slot = entry[out_index].slot;
    out_lane.valid = 1'b1;
    out_lane.append = 1'b1;
    out_lane.status = StatusOk;
    out_lane.counter = entry[out_index].counter;
    out_lane.increment = entry[out_index].increment;
    out_lane.tag = entry[out_index].tag;
    for (int index = 0; index < Entries; index++) begin
      take[index] = out_take && out_index == 3'(index);
    end
  end

  // Check that appends are parked only with room and taken only when released
  always @(posedge clk) begin
    if (reset_n) begin
      room_check: assert (!park_commit || {1'b0, lane_total} <= free_count);
      take_check: assert (!out_take || out_valid);
    end
  end

endmodule
