// Ingress buffer

module aau_ingress
  import aau_top_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            link_up,
  input  logic            pin_reset_n,
  input  logic            rx_valid,
  input  logic [511:0]    rx_flit,
  output logic            rx_credit,
  input  logic            pop,
  input  logic [1:0]      claimed,
  output logic            head_valid,
  output logic [511:0]    head_flit,
  output logic            next_valid,
  output logic [511:0]    next_flit,
  output logic [3:0][2:0] next_side
);

  // The pin register holds the last of the eight flits while the entries are
  // full, so the buffer has one entry fewer than the credit count
  localparam int Entries = IngressEntries - 1;
  localparam int PinGroups = 8;
  localparam int GroupWidth = 64;

  logic               link_up_last;
  logic               pin_load;
  logic               pin_valid;
  logic [511:0]       pin_flit;
  logic               move;
  logic [511:0]       entry [Entries];
  logic [3:0][2:0]    entry_side [Entries];
  logic [3:0][2:0]    pin_side;
  logic [Entries-1:0] entry_write;
  logic [Entries-1:0] entry_clk;
  logic [Entries-1:0] write_select;
  logic [Entries-1:0] read_select;
  logic [Slots-1:0][Entries-1:0] slot_select;
  logic [Entries-1:0] next_select;
  logic [Entries-1:0] after_select;
  logic [Entries-1:0] fresh_select;
  logic               fresh_from_pin;
  logic [2:0]         count;
  logic [2:0]         count_kept;
  logic [2:0]         count_popped;
  logic [3:0]         debt_kept;
  logic [3:0]         debt_popped;
  logic [3:0]         credit_debt;
  logic               credit_due;

  // Register the flit at the pins, dropping it while the link is down. The
  // register loads only with a flit, since it may hold one that waits for an
  // entry.
  assign pin_load = rx_valid && link_up;

  for (genvar group = 0; group < PinGroups; group++) begin : g_pin
    logic                  gated_clk;
    logic [GroupWidth-1:0] data_reg;

    aau_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_reg <= rx_flit[group*GroupWidth +: GroupWidth];
    end

    assign pin_flit[group*GroupWidth +: GroupWidth] = data_reg;
  end

  // Move the pin register's flit into an entry whenever one is free
  assign move = pin_valid && count != 3'(Entries);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_load || (pin_valid && !move);
    end
  end

  // Check and hash the slots once, as the flit leaves the pin register, and
  // keep the result with the flit for decode
  always_comb begin
    for (int slot = 0; slot < Slots; slot++) begin
      pin_side[slot] = slot_side(pin_flit[128 * slot + 116 +: 4], pin_flit[128 * slot + 64 +: 40]);
    end
  end

  // Load an entry from the pin register. Each entry has its own clock gate,
  // since an entry is written once and read for several cycles.
  for (genvar index = 0; index < Entries; index++) begin : g_entry
    assign entry_write[index] = move && write_select[index];

    aau_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [511:0]    flit_reg;
    logic [3:0][2:0] side_reg;

    always_ff @(posedge entry_clk[index]) begin
      flit_reg <= pin_flit;
      side_reg <= pin_side;
    end

    assign entry[index] = flit_reg;
    assign entry_side[index] = side_reg;
  end

  // Track pointers and occupancy. The pointers are one-hot, so that each read
  // port is a plain AND-OR of the entries.
  assign count_kept = count + {2'b00, move};
  assign count_popped = count_kept - 3'd1;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= Entries'(1);
      read_select <= Entries'(1);
      count <= '0;
    end else begin
      if (move) begin
        write_select <= {write_select[Entries-2:0], write_select[Entries-1]};
      end
      if (pop) begin
        read_select <= next_select;
      end
      count <= pop ? count_popped : count_kept;
    end
  end

  // Keep a copy of the read pointer for each slot of the head, since the head
  // port reaches every entry register and drives about a thousand loads.
  // Synthesis keeps equal registers apart only when all of them are marked.
  for (genvar slot = 0; slot < Slots; slot++) begin : g_slot_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_select[slot] <= Entries'(1);
      end else if (pop) begin
        slot_select[slot] <= {slot_select[slot][Entries-2:0], slot_select[slot][Entries-1]};
      end
    end
  end

  // Offer the head, and the oldest flit that no dispatch stage holds yet,
  // which is still in the pin register when the entries hold only claimed
  // flits. The claimed count comes from registers, so the select is early.
  assign next_select = {read_select[Entries-2:0], read_select[Entries-1]};
  assign after_select = {next_select[Entries-2:0], next_select[Entries-1]};
  assign fresh_from_pin = count == {1'b0, claimed};
  assign head_valid = count != 3'd0;
  assign next_valid = !fresh_from_pin || pin_valid;

  always_comb begin
    case (claimed)
      2'd0: fresh_select = read_select;
      2'd1: fresh_select = next_select;
      default: fresh_select = after_select;
    endcase
  end

  always_comb begin
    head_flit = '0;
    next_flit = fresh_from_pin ? pin_flit : '0;
    next_side = fresh_from_pin ? pin_side : '0;
    for (int index = 0; index < Entries; index++) begin
      for (int slot = 0; slot < Slots; slot++) begin
        head_flit[128 * slot +: 128] = head_flit[128 * slot +: 128] |
                                       (slot_select[slot][index] ? entry[index][128 * slot +: 128] : '0);
      end
      next_flit = next_flit | (!fresh_from_pin && fresh_select[index] ? entry[index] : '0);
      next_side = next_side | (!fresh_from_pin && fresh_select[index] ? entry_side[index] : '0);
    end
  end

  // Return the full credit count when the link comes up, then one credit for
  // every freed entry, at most one a cycle. No credit is due from the edge
  // that asserts the reset, so that the pin register clears on that edge.
  assign credit_due = credit_debt != 4'd0 && pin_reset_n;
  assign debt_kept = credit_debt + (link_up && !link_up_last ? 4'(IngressEntries) : 4'd0) - {3'b000, credit_due};
  assign debt_popped = debt_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up_last <= 1'b0;
      credit_debt <= '0;
      rx_credit <= 1'b0;
    end else begin
      link_up_last <= link_up;
      credit_debt <= pop ? debt_popped : debt_kept;
      rx_credit <= credit_due;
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

  // Check buffer bounds. A flit never arrives while the pin register holds
  // one, since the eight flits then use every credit.
  always @(posedge clk) begin
    if (reset_n && check_arm == CheckPattern) begin
      hold_check: assert (!(pin_load && pin_valid && !move));
      underflow_check: assert (!pop || head_valid);
      select_check: assert ($countones(read_select) == 1 && $countones(write_select) == 1);
      copy_check: assert (slot_select == {Slots{read_select}});
      claim_check: assert ({1'b0, claimed} <= count);
      debt_check: assert (credit_debt + {3'b000, pop} <= 4'(IngressEntries));
    end
  end

endmodule
