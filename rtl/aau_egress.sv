// Result return and egress

module aau_egress (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             link_up,
  input  logic [3:0]       slice_rsp_valid,
  input  logic [3:0][63:0] slice_rsp_value,
  input  logic [3:0][11:0] slice_rsp_tag,
  input  logic [3:0][1:0]  slice_rsp_status,
  output logic [3:0]       slice_rsp_credit,
  input  logic [3:0]       top_result_push,
  input  logic [3:0][95:0] top_result_data,
  output logic [3:0]       top_result_free,
  output logic             d2d_tx_valid,
  output logic [511:0]     d2d_tx_flit,
  input  logic             d2d_tx_credit
);

  localparam int Slices = 4;

  logic [3:0]       slice_head_valid;
  logic [3:0][77:0] slice_head_data;
  logic [3:0]       slice_pop;
  logic [3:0][77:0] top_push_data;
  logic [2:0]       top_head_count;
  logic [3:0][77:0] top_head_data;
  logic [2:0]       top_pop_count;

  // Buffer each slice's results
  for (genvar slice = 0; slice < Slices; slice++) begin : g_slice
    aau_return_buffer u_buffer (
      .clk        (core_clk),
      .reset_n    (reset_n),
      .push       (slice_rsp_valid[slice]),
      .push_data  ({slice_rsp_status[slice], slice_rsp_tag[slice], slice_rsp_value[slice]}),
      .pop        (slice_pop[slice]),
      .head_valid (slice_head_valid[slice]),
      .head_data  (slice_head_data[slice]),
      .credit     (slice_rsp_credit[slice])
    );
  end

  // Queue the top's own results, whose bits above the status are zero
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign top_push_data[lane] = top_result_data[lane][77:0];

    always @(posedge core_clk) begin
      if (reset_n) begin
        zero_field_check: assert (!top_result_push[lane] || top_result_data[lane][95:78] == '0);
      end
    end
  end

  aau_result_queue u_top_queue (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .push       (top_result_push),
    .push_data  (top_push_data),
    .pop_count  (top_pop_count),
    .head_count (top_head_count),
    .head_data  (top_head_data),
    .free_count (top_result_free)
  );

  // Pack and send flits
  aau_egress_packer u_packer (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .link_up       (link_up),
    .slice_valid   (slice_head_valid),
    .slice_data    (slice_head_data),
    .slice_pop     (slice_pop),
    .top_count     (top_head_count),
    .top_data      (top_head_data),
    .top_pop_count (top_pop_count),
    .tx_credit     (d2d_tx_credit),
    .tx_valid      (d2d_tx_valid),
    .tx_flit       (d2d_tx_flit)
  );

endmodule
