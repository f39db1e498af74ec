// Egress flit packer

module aau_egress_packer
  import aau_top_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              link_up,
  input  logic              pin_reset_n,
  input  logic [3:0]        slice_valid,
  input  logic [3:0][77:0]  slice_data,
  output logic [3:0]        slice_pop,
  output logic [3:0]        slice_read,
  input  logic [2:0]        top_count,
  input  logic [3:0]        top_bank,
  input  top_result_t [3:0] top_data,
  output logic [2:0]        top_pop_count,
  input  logic              tx_credit,
  output logic              tx_valid,
  output logic [511:0]      tx_flit
);

  localparam int ResultSlots = 5;
  localparam int TopSlot = 4;
  localparam int ResultWidth = 78;
  localparam int SlotWidth = 96;

  logic [3:0]             credit_count;
  logic                   credit_pulse;
  logic                   credit_available;
  logic                   send;
  logic [2:0]             top_rank [ResultSlots];
  logic [3:0]             top_select [ResultSlots];
  logic [ResultSlots-1:0] top_take;
  logic [2:0]             empty_count;
  logic [ResultSlots-1:0] slice_here;
  logic [ResultSlots-1:0] slot_valid;
  logic [ResultWidth-1:0] top_slot_data [ResultSlots];
  logic [ResultWidth-1:0] slot_data [ResultSlots];
  logic [ResultSlots-1:0] slot_valid_reg;
  logic [ResultWidth-1:0] slot_data_reg [ResultSlots];

  // Send whenever a result and a credit are held. The pin reset stops the
  // send on the edge that asserts the reset, a cycle before the link falls,
  // so that no result is popped and no credit spent for a flit not sent.
  assign credit_available = credit_count != 4'd0 || credit_pulse;
  assign send = link_up && pin_reset_n && credit_available && (slice_valid != 4'd0 || top_count != 3'd0);

  // Give slice k result slot k. The top's oldest result takes slot 4 and the
  // next ones take the slots of slices without a result, lowest slot first.
  always_comb begin
    empty_count = '0;
    for (int slot = 0; slot < Slices; slot++) begin
      top_rank[slot] = empty_count + 3'd1;
      empty_count = empty_count + {2'b00, !slice_valid[slot]};
      top_take[slot] = !slice_valid[slot] && top_rank[slot] < top_count;
    end
    top_rank[TopSlot] = '0;
    top_take[TopSlot] = top_count != 3'd0;
    for (int slot = 0; slot < ResultSlots; slot++) begin
      top_select[slot] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int rank = 0; rank < 4; rank++) begin
          if (top_bank[bank] && top_rank[slot][1:0] == 2'(rank)) begin
            top_select[slot][(bank + rank) % 4] = 1'b1;
          end
        end
      end
      top_slot_data[slot] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (send && top_take[slot] && top_select[slot][bank]) begin
          top_slot_data[slot] = top_slot_data[slot] |
                                {top_data[bank].status, top_data[bank].tag, 32'd0, top_data[bank].value};
        end
      end
    end
  end

  assign slice_pop = send ? slice_valid : '0;
  assign slice_read = slice_pop;
  assign top_pop_count = !send || top_count == 3'd0 ? 3'd0 :
                         top_count < empty_count + 3'd1 ? top_count : empty_count + 3'd1;

  assign slice_here = {1'b0, slice_valid};

  // Merge the slice's head, read only when taken, with the top's result,
  // which takes only a slot that its slice leaves empty
  always_comb begin
    for (int slot = 0; slot < ResultSlots; slot++) begin
      slot_valid[slot] = send && (slice_here[slot] || top_take[slot]);
      slot_data[slot] = top_slot_data[slot];
      if (slot < Slices) begin
        slot_data[slot] = slot_data[slot] | slice_data[slot % Slices];
      end
    end
  end

  // Register the flit at the west pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  // Load every cycle, so an idle flit reads as zero
  always_ff @(posedge clk) begin
    slot_valid_reg <= slot_valid;
    for (int slot = 0; slot < ResultSlots; slot++) begin
      slot_data_reg[slot] <= slot_data[slot];
    end
  end

  always_comb begin
    tx_flit = '0;
    for (int slot = 0; slot < ResultSlots; slot++) begin
      tx_flit[slot*SlotWidth +: ResultWidth] = slot_data_reg[slot];
    end
    tx_flit[ResultSlots*SlotWidth +: ResultSlots] = slot_valid_reg;
  end

  // Count egress credits, registering the pulse at the pin
  always_ff @(posedge clk) begin
    if (!reset_n || !link_up) begin
      credit_pulse <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_pulse <= tx_credit;
      credit_count <= credit_count + {3'b000, credit_pulse} - {3'b000, send};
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

  // Check credits and the top's share
  always @(posedge clk) begin
    if (reset_n && check_arm == CheckPattern) begin
      credit_check: assert (!send || credit_count != 4'd0 || credit_pulse);
      credit_limit_check: assert (!(credit_count == 4'd15 && credit_pulse && !send));
      link_check: assert (!send || link_up);
      top_check: assert ($countones(top_take & {ResultSlots{send}}) == 32'(top_pop_count));
    end
  end

endmodule
