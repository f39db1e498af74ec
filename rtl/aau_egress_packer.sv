// Egress flit packer

module aau_egress_packer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             link_up,
  input  logic [3:0]       slice_valid,
  input  logic [3:0][77:0] slice_data,
  output logic [3:0]       slice_pop,
  input  logic [2:0]       top_count,
  input  logic [3:0][77:0] top_data,
  output logic [2:0]       top_pop_count,
  input  logic             tx_credit,
  output logic             tx_valid,
  output logic [511:0]     tx_flit
);

  localparam int Slices = 4;
  localparam int Sources = 5;
  localparam int Slots = 5;
  localparam int TopSource = 4;
  localparam int TopHeads = 4;
  localparam int ResultWidth = 78;
  localparam int SlotWidth = 96;

  logic [3:0]             credit_count;
  logic                   credit_pulse;
  logic                   credit_available;
  logic [2:0]             first_source;
  logic [2:0]             offer [Sources];
  logic [3:0]             offer_total;
  logic [3:0]             ahead [Sources];
  logic [3:0]             top_room;
  logic [2:0]             top_take;
  logic [Slices-1:0]      slice_grant;
  logic                   send;
  logic [Slots-1:0]       slot_valid;
  logic [ResultWidth-1:0] slot_data [Slots];
  logic [Slots-1:0]       slot_valid_reg;
  logic [ResultWidth-1:0] slot_data_reg [Slots];

  // Count results offered by each source
  always_comb begin
    for (int source = 0; source < Slices; source++) begin
      offer[source] = {2'b00, slice_valid[source]};
    end
    offer[TopSource] = top_count;
    offer_total = '0;
    for (int source = 0; source < Sources; source++) begin
      offer_total = offer_total + {1'b0, offer[source]};
    end
  end

  // Count results ahead of each source, starting from the first source of this flit
  always_comb begin
    for (int source = 0; source < Sources; source++) begin
      ahead[source] = '0;
      for (int other = 0; other < Sources; other++) begin
        if (source >= 32'(first_source)) begin
          if (other >= 32'(first_source) && other < source) begin
            ahead[source] = ahead[source] + {1'b0, offer[other]};
          end
        end else begin
          if (other >= 32'(first_source) || other < source) begin
            ahead[source] = ahead[source] + {1'b0, offer[other]};
          end
        end
      end
    end
  end

  // Grant slots in that order until the flit is full
  assign credit_available = credit_count != 4'd0 || credit_pulse;
  assign send = link_up && credit_available && offer_total != 4'd0;

  always_comb begin
    for (int source = 0; source < Slices; source++) begin
      slice_grant[source] = slice_valid[source] && ahead[source] < 4'(Slots);
    end
    top_room = ahead[TopSource] < 4'(Slots) ? 4'(Slots) - ahead[TopSource] : 4'd0;
    top_take = top_room < {1'b0, offer[TopSource]} ? top_room[2:0] : offer[TopSource];
  end

  assign slice_pop = send ? slice_grant : '0;
  assign top_pop_count = send ? top_take : 3'd0;

  // Fill slots from slot 0 upwards
  always_comb begin
    for (int slot = 0; slot < Slots; slot++) begin
      slot_valid[slot] = send && offer_total > 4'(slot);
      slot_data[slot] = '0;
      for (int source = 0; source < Slices; source++) begin
        if (send && slice_grant[source] && ahead[source] == 4'(slot)) begin
          slot_data[slot] = slot_data[slot] | slice_data[source];
        end
      end
      for (int head = 0; head < TopHeads; head++) begin
        if (send && 3'(head) < top_take && ahead[TopSource] + 4'(head) == 4'(slot)) begin
          slot_data[slot] = slot_data[slot] | top_data[head];
        end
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
    for (int slot = 0; slot < Slots; slot++) begin
      slot_data_reg[slot] <= slot_data[slot];
    end
  end

  always_comb begin
    tx_flit = '0;
    for (int slot = 0; slot < Slots; slot++) begin
      tx_flit[slot*SlotWidth +: ResultWidth] = slot_data_reg[slot];
    end
    tx_flit[Slots*SlotWidth +: Slots] = slot_valid_reg;
  end

  // Rotate the first source after every flit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_source <= '0;
    end else if (send) begin
      first_source <= first_source == 3'(Sources - 1) ? 3'd0 : first_source + 3'd1;
    end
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

  // Check credits
  always @(posedge clk) begin
    if (reset_n) begin
      credit_check: assert (!send || credit_count != 4'd0 || credit_pulse);
      credit_limit_check: assert (!(credit_count == 4'd15 && credit_pulse && !send));
      link_check: assert (!send || link_up);
    end
  end

endmodule
