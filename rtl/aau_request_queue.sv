// Slice request queue

module aau_request_queue
  import aau_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic                 token_valid,
  input  slice_request_t [3:0] slot_request,
  input  logic [3:0]           slot_here,
  input  logic [3:0][1:0]      slot_position,
  input  logic [2:0]           slot_count,
  input  slice_request_t       token_request,
  input  logic                 push,
  input  logic [2:0]           push_amount,
  output logic [2:0]           free_count,
  input  logic                 credit_return,
  output logic                 req_valid,
  output slice_request_t       req
);

  slice_request_t            entry [QueueEntries];
  slice_request_t            entry_data [QueueEntries];
  logic [QueueEntries-1:0]   entry_write;
  logic [QueueEntries-1:0]   entry_clk;
  logic [2:0]                head;
  logic [2:0]                tail;
  logic [3:0]                tail_sum;
  logic [2:0]                tail_pushed;
  logic [2:0]                count_kept;
  logic [2:0]                count_pushed;
  logic                      send_kept;
  logic                      send_pushed;
  logic [2:0]                credits_kept;
  logic [2:0]                credits_sent;
  logic [2:0]                count;
  logic [2:0]                credits;
  logic                      credit_reg;
  logic                      send_next;
  logic [QueueEntries-1:0][2:0] place;

  // Free entries, counting the head that leaves on this edge
  assign free_count = 3'(QueueEntries) - count + {2'b00, req_valid};

  // Write the head flit's slots for this slice, then the token of an ordered
  // head, into the free entries from the tail on. The writes go ahead of the
  // decision, since a free entry holds nothing, and only the push makes them
  // valid.
  always_comb begin
    for (int index = 0; index < QueueEntries; index++) begin
      place[index] = index >= 32'(tail) ? 3'(index - 32'(tail)) : 3'(index + QueueEntries - 32'(tail));
      entry_write[index] = write_valid && place[index] < free_count &&
                           (place[index] < slot_count || place[index] == slot_count && token_valid);
      entry_data[index] = place[index] == slot_count ? token_request : '0;
      for (int slot = 0; slot < Slots; slot++) begin
        if (slot_here[slot] && {1'b0, slot_position[slot]} == place[index]) begin
          entry_data[index] = entry_data[index] | slot_request[slot];
        end
      end
    end
  end

  for (genvar index = 0; index < QueueEntries; index++) begin : g_entry
    aau_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    slice_request_t request_reg;

    always_ff @(posedge entry_clk[index]) begin
      request_reg <= entry_data[index];
    end

    assign entry[index] = request_reg;
  end

  // Send the head whenever a request credit is held. The valid is a register
  // and the head entry drives the slice's pins until the next edge. Every
  // next state is formed for both outcomes of the late push, which only
  // selects.
  assign count_kept = count - {2'b00, req_valid};
  assign count_pushed = count_kept + push_amount;
  assign tail_sum = {1'b0, tail} + {1'b0, push_amount};
  assign tail_pushed = tail_sum >= 4'(QueueEntries) ? 3'(tail_sum - 4'(QueueEntries)) : tail_sum[2:0];
  assign send_kept = count_kept != 3'd0 && credits != 3'd0;
  assign send_pushed = count_pushed != 3'd0 && credits != 3'd0;
  assign send_next = push ? send_pushed : send_kept;
  assign credits_kept = credits + {2'b00, credit_reg};
  assign credits_sent = credits_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credits <= 3'(RequestCredits);
      credit_reg <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      head <= req_valid ? (head == 3'(QueueEntries - 1) ? 3'd0 : head + 3'd1) : head;
      tail <= push ? tail_pushed : tail;
      count <= push ? count_pushed : count_kept;
      credit_reg <= credit_return;
      credits <= send_next ? credits_sent : credits_kept;
      req_valid <= send_next;
    end
  end

  assign req = entry[head];

  // Check queue and credit bounds
  always @(posedge clk) begin
    if (reset_n) begin
      push_check: assert (!push || push_amount <= free_count);
      count_check: assert (count <= 3'(QueueEntries));
      credit_check: assert (credits + {2'b00, credit_reg} <= 3'(RequestCredits));
      send_check: assert (!req_valid || count != 3'd0);
    end
  end

endmodule
