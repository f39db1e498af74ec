// Reset synchronizer

module aau_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset_n
);

  logic stage1_reg;
  logic stage2_reg;
  logic stage3_reg;

  // Sample the raw reset like data. An asynchronous clear here would reach the
  // synchronous-reset registers behind it at an untimed moment, so assertion
  // waits for clock edges as release does.
  always_ff @(posedge clk) begin
    stage1_reg <= raw_reset_n;
    stage2_reg <= stage1_reg;
    stage3_reg <= stage2_reg;
  end

  assign reset_n = stage3_reg;

endmodule
