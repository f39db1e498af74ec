// Top result queue

module aau_result_queue (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       push,
  input  logic [3:0][77:0] push_data,
  input  logic [2:0]       pop_count,
  output logic [2:0]       head_count,
  output logic [3:0][77:0] head_data,
  output logic [3:0]       free_count
);

  localparam int Depth = 8;
  localparam int Lanes = 4;

  logic [Depth-1:0][77:0] entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             lane_rank [Lanes];
  logic [2:0]             push_count;
  logic [77:0]            ordered_data [Lanes];
  logic [2:0]             entry_distance [Depth];
  logic [3:0]             occupancy;
  logic                   entry_write [Depth];
  logic [77:0]            entry_data [Depth];

  // Rank each push among the pushes of lower lanes
  always_comb begin
    push_count = '0;
    for (int lane = 0; lane < Lanes; lane++) begin
      lane_rank[lane] = push_count;
      push_count = push_count + {2'b00, push[lane]};
    end
  end

  // Gather the pushed results in lane order
  always_comb begin
    for (int rank = 0; rank < Lanes; rank++) begin
      ordered_data[rank] = '0;
      for (int lane = 0; lane < Lanes; lane++) begin
        if (push[lane] && lane_rank[lane] == 3'(rank)) begin
          ordered_data[rank] = ordered_data[rank] | push_data[lane];
        end
      end
    end
  end

  // Write each entry from the result that lands at its distance past the write pointer.
  // The distance comes from registers, so only the push bits arrive late.
  always_comb begin
    for (int index = 0; index < Depth; index++) begin
      entry_distance[index] = 3'(index) - write_pointer;
      entry_write[index] = entry_distance[index] < push_count;
      entry_data[index] = ordered_data[entry_distance[index][1:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < Depth; index++) begin
      if (entry_write[index]) begin
        entry[index] <= entry_data[index];
      end
    end
  end

  // Track pointers and free entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= 4'(Depth);
    end else begin
      write_pointer <= write_pointer + push_count;
      read_pointer <= read_pointer + pop_count;
      free_count <= free_count + {1'b0, pop_count} - {1'b0, push_count};
    end
  end

  // Offer the four oldest results
  assign occupancy = 4'(Depth) - free_count;
  assign head_count = occupancy >= 4'd4 ? 3'd4 : occupancy[2:0];

  always_comb begin
    for (int slot = 0; slot < Lanes; slot++) begin
      head_data[slot] = entry[read_pointer + 3'(slot)];
    end
  end

  // Check room and occupancy
  always @(posedge clk) begin
    if (reset_n) begin
      room_check: assert ({1'b0, push_count} <= free_count);
      pop_check: assert (pop_count <= head_count);
    end
  end

endmodule
