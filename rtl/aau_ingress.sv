// Ingress buffer

module aau_ingress
  import aau_top_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         rx_valid,
  input  logic [511:0] rx_flit,
  output logic         rx_credit,
  input  logic         pop,
  output logic         head_valid,
  output logic [511:0] head_flit,
  output logic         next_valid,
  output logic [511:0] next_flit
);

  logic                      link_up_last;
  logic                      pin_valid;
  logic [511:0]              pin_flit;
  logic [511:0]              entry [IngressEntries];
  logic [IngressEntries-1:0] entry_write;
  logic [IngressEntries-1:0] entry_clk;
  logic [2:0]                write_pointer;
  logic [2:0]                read_pointer;
  logic [2:0]                next_pointer;
  logic [3:0]                count;
  logic [3:0]                count_kept;
  logic [3:0]                count_popped;
  logic [3:0]                debt_kept;
  logic [3:0]                debt_popped;
  logic [3:0]                credit_debt;
  logic                      credit_due;

  // Register the flit at the pins, dropping it while the link is down
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= rx_valid && link_up;
    end
  end

  always_ff @(posedge clk) begin
    pin_flit <= rx_flit;
  end

  // Load an entry from the pin register. Each entry has its own clock gate,
  // since an entry is written once and read for several cycles.
  for (genvar index = 0; index < IngressEntries; index++) begin : g_entry
    assign entry_write[index] = pin_valid && write_pointer == 3'(index);

    aau_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [511:0] flit_reg;

    always_ff @(posedge entry_clk[index]) begin
      flit_reg <= pin_flit;
    end

    assign entry[index] = flit_reg;
  end

  // Track pointers and occupancy
  assign count_kept = count + {3'b000, pin_valid};
  assign count_popped = count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {2'b00, pin_valid};
      read_pointer <= pop ? next_pointer : read_pointer;
      count <= pop ? count_popped : count_kept;
    end
  end

  // Offer the head, and the flit behind it for decode, which is still in the
  // pin register when the buffer holds only the head
  assign next_pointer = read_pointer + 3'd1;
  assign head_valid = count != 4'd0;
  assign head_flit = entry[read_pointer];
  assign next_valid = count >= 4'd2 || pin_valid;
  assign next_flit = count >= 4'd2 ? entry[next_pointer] : pin_flit;

  // Return the full credit count when the link comes up, then one credit for
  // every freed entry, at most one a cycle
  assign credit_due = credit_debt != 4'd0;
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

  // Check buffer bounds
  always @(posedge clk) begin
    if (reset_n) begin
      overflow_check: assert (count + {3'b000, pin_valid} - {3'b000, pop} <= 4'(IngressEntries));
      underflow_check: assert (!pop || head_valid);
      debt_check: assert (credit_debt + {3'b000, pop} <= 4'(IngressEntries));
    end
  end

endmodule
