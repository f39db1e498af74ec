// Feedthrough

module aau_feedthrough (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [511:0] ft_in_data,
  input  logic [31:0]  ft_in_ctrl,
  output logic [511:0] ft_out_data,
  output logic [31:0]  ft_out_ctrl
);

  logic [511:0] middle_data;
  logic [31:0]  middle_ctrl;

  // Register behind the south pins
  aau_ft_station u_ft_south (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .in_data  (ft_in_data),
    .in_ctrl  (ft_in_ctrl),
    .out_data (middle_data),
    .out_ctrl (middle_ctrl)
  );

  // Register ahead of the north pins
  aau_ft_station u_ft_north (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .in_data  (middle_data),
    .in_ctrl  (middle_ctrl),
    .out_data (ft_out_data),
    .out_ctrl (ft_out_ctrl)
  );

endmodule
