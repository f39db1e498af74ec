// Feedthrough source and checker

`timescale 1ns / 1ps

module aau_tb_feedthrough
  import aau_tb_pkg::*;
(
  input  logic         clk,
  output logic [511:0] in_data,
  output logic [31:0]  in_ctrl,
  input  logic [511:0] out_data,
  input  logic [31:0]  out_ctrl
);

  typedef struct {
    logic [511:0] data;
    logic [31:0]  ctrl;
  } beat_t;

  // Settings
  bit enable = 0;
  int valid_percent = 70;

  beat_t        launched [$];
  logic [511:0] held_data;
  bit           held_known = 0;
  longint       beats_checked = 0;
  longint       data_checked = 0;
  int           mismatches = 0;

  initial begin
    in_data = '0;
    in_ctrl = '0;
  end

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = $urandom();
    end
    return data;
  endfunction

  // Launch a beat at every edge and compare the beat launched three edges before
  always @(posedge clk) begin
    beat_t beat;
    if (launched.size() == 3) begin
      beat_t due;
      due = launched.pop_front();
      if (due.ctrl[0]) begin
        held_data = due.data;
        held_known = 1;
      end
      beats_checked++;
      if (out_ctrl != due.ctrl) begin
        mismatches++;
        bench_error($sformatf("feedthrough control %08h, expected %08h", out_ctrl, due.ctrl));
      end
      if (held_known) begin
        data_checked++;
        if (out_data != held_data) begin
          mismatches++;
          bench_error($sformatf("feedthrough data differs (valid %0d) at bits [63:0] %016h, expected %016h",
                                due.ctrl[0], out_data[63:0], held_data[63:0]));
        end
      end
    end
    if (enable) begin
      beat.data = random_data();
      beat.ctrl = $urandom();
      beat.ctrl[0] = $urandom_range(99) < valid_percent;
    end else begin
      beat.data = in_data;
      beat.ctrl = '0;
    end
    in_data <= beat.data;
    in_ctrl <= beat.ctrl;
    launched.push_back(beat);
  end

endmodule
