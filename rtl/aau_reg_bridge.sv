// Register crossing, core side

module aau_reg_bridge (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        req_toggle_sync,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic request_seen;
  logic busy;
  logic accept;

  assign accept = !busy && ack_toggle == request_seen && req_toggle_sync != request_seen;

  // Answer every toggle change in turn. In reset, follow the request toggle
  // without running it, so that no request from before the reset runs
  // afterwards, and answer it with an error once the reset ends. The ack resets
  // to a constant to give both sides a known start.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_seen <= req_toggle_sync;
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      reg_valid <= 1'b0;
      rsp_error <= 1'b1;
    end else begin
      reg_valid <= 1'b0;
      if (busy) begin
        if (reg_done) begin
          busy <= 1'b0;
          ack_toggle <= request_seen;
          rsp_error <= reg_error;
        end
      end else if (ack_toggle != request_seen) begin
        ack_toggle <= request_seen;
      end else if (accept) begin
        request_seen <= req_toggle_sync;
        busy <= 1'b1;
        reg_valid <= 1'b1;
      end
    end
  end

  // Capture the request fields, stable since the toggle changed
  always_ff @(posedge core_clk) begin
    if (reset_n && accept) begin
      reg_write <= req_write;
      reg_addr <= req_addr;
      reg_wdata <= req_wdata;
    end
  end

  // Hold the read data from the ack until the next request
  always_ff @(posedge core_clk) begin
    if (reset_n && busy && reg_done) begin
      rsp_rdata <= reg_rdata;
    end
  end

  // Check the register handshake
  always @(posedge core_clk) begin
    if (reset_n) begin
      done_check: assert (!reg_done || busy);
    end
  end

endmodule
