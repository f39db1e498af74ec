// Slice result buffer

module aau_return_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [77:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [77:0] head_data,
  output logic        credit
);

  localparam int Depth = 4;

  logic [Depth-1:0][77:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;

  // Capture results straight from the slice pins
  always_ff @(posedge clk) begin
    for (int index = 0; index < Depth; index++) begin
      if (push && write_pointer == 2'(index)) begin
        entry[index] <= push_data;
      end
    end
  end

  // Track pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
      credit <= pop;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[read_pointer];

  // Check the credit protocol
  always @(posedge clk) begin
    if (reset_n) begin
      overflow_check: assert (!(push && count == 3'(Depth)));
      underflow_check: assert (!(pop && count == 3'd0));
    end
  end

endmodule
