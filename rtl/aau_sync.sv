// Bit synchronizer

module aau_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1_reg;
  logic stage2_reg;

  // Sample and settle, with no reset so that both stages stay out of the scan chains
  always_ff @(posedge clk) begin
    stage1_reg <= data_in;
    stage2_reg <= stage1_reg;
  end

  assign data_out = stage2_reg;

endmodule
