// Feedthrough station

module aau_ft_station (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [31:0]  out_ctrl
);

  localparam int Groups = 8;
  localparam int GroupWidth = 64;

  // Register the control field every cycle
  always_ff @(posedge clk) begin
    out_ctrl <= in_ctrl;
  end

  // Load data only on a valid beat, one gate for each 64-bit group along the band
  for (genvar group = 0; group < Groups; group++) begin : g_group
    logic                  gated_clk;
    logic [GroupWidth-1:0] data_reg;

    aau_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_ctrl[0]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_reg <= in_data[group*GroupWidth +: GroupWidth];
    end

    assign out_data[group*GroupWidth +: GroupWidth] = data_reg;
  end

endmodule
