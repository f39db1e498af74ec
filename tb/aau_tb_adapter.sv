// Die-to-die adapter model

`timescale 1ns / 1ps

module aau_tb_adapter
  import aau_tb_pkg::*;
(
  input  logic         clk,
  input  logic         link_up,
  output logic         rx_valid,
  output logic [511:0] rx_flit,
  input  logic         rx_credit,
  input  logic         tx_valid,
  input  logic [511:0] tx_flit,
  output logic         tx_credit
);

  typedef struct {
    bit           idle;
    logic [511:0] bits;
  } entry_t;

  // Settings
  int turnaround = 2;
  bit egress_starve = 0;
  int egress_cap = EGRESS_CREDITS;
  int egress_percent = 100;

  // Ingress state
  entry_t queue [$];
  int     credits = 0;
  logic   credit_seen = 1'b0;
  int     credit_balance = 0;
  int     credits_since_up = 0;
  longint flits_sent = 0;
  longint first_credit_cycle = -1;
  longint first_flit_cycle = -1;
  int     dropped = 0;
  longint starved_cycles = 0;
  longint sent_cycles [$];
  longint credit_delay_total = 0;
  longint credit_delay_count = 0;
  longint credit_delay_max = 0;
  longint credit_delay_min = 1000000;

  // Egress state
  bit     measure_turnaround = 0;
  int     turnaround_count = 0;
  int     turnaround_max = 0;
  longint credit_cycles [$];
  int     egress_usable = 0;
  bit     egress_launched = 0;
  bit     egress_launched_before = 0;
  longint egress_flits = 0;
  longint egress_empty_flits = 0;

  longint cycle = 0;
  logic   link_seen = 1'b0;

  initial begin
    rx_valid = 1'b0;
    rx_flit = '0;
    tx_credit = 1'b0;
  end

  function automatic void push(logic [511:0] bits);
    queue.push_back('{idle: 1'b0, bits: bits});
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++) begin
      queue.push_back('{idle: 1'b1, bits: '0});
    end
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic int drop_queue();
    int count;
    count = 0;
    foreach (queue[i]) begin
      if (!queue[i].idle) begin
        count++;
      end
    end
    queue.delete();
    return count;
  endfunction

  // Ingress flits and credits
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rx_valid <= 1'b0;
    if (!armed || !link_up) begin
      if (link_seen) begin
        dropped += drop_queue();
      end
      if (armed && rx_credit) begin
        bench_error("ingress credit returned while the link was down");
      end
      credits = 0;
      credit_seen = 1'b0;
      credit_balance = 0;
      credits_since_up = 0;
      sent_cycles.delete();
      first_credit_cycle = -1;
      first_flit_cycle = -1;
    end else begin
      if (rx_credit && credits_since_up >= INGRESS_CREDITS && sent_cycles.size() > 0) begin
        longint delay;
        delay = cycle - sent_cycles.pop_front();
        credit_delay_total += delay;
        credit_delay_count++;
        if (delay > credit_delay_max) begin
          credit_delay_max = delay;
        end
        if (delay < credit_delay_min) begin
          credit_delay_min = delay;
        end
      end
      if (rx_credit) begin
        credit_balance++;
        credits_since_up++;
        if (first_credit_cycle < 0) begin
          first_credit_cycle = cycle;
        end
        if (credit_balance > INGRESS_CREDITS) begin
          bench_error($sformatf("ingress credits exceed the buffer: %0d outstanding", credit_balance));
        end
      end
      if (turnaround == 2) begin
        credits += int'(credit_seen);
        credit_seen = rx_credit;
      end else begin
        credits += int'(rx_credit);
      end
      if (queue.size() > 0) begin
        if (!queue[0].idle && credits == 0) begin
          starved_cycles++;
        end
        if (queue[0].idle) begin
          void'(queue.pop_front());
        end else if (credits > 0) begin
          rx_valid <= 1'b1;
          rx_flit <= queue[0].bits;
          void'(queue.pop_front());
          credits--;
          credit_balance--;
          flits_sent++;
          sent_cycles.push_back(cycle + 1);
          if (first_flit_cycle < 0) begin
            first_flit_cycle = cycle;
          end
        end
      end
    end
    link_seen <= link_up;
  end

  // Egress flits and credits
  // A credit launched at edge m can first be spent by a flit launched at edge m + 1, which the
  // adapter sees at edge m + 2.
  always @(posedge clk) begin
    tx_credit <= 1'b0;
    if (!armed || !link_up) begin
      egress_usable = 0;
      egress_launched = 0;
      egress_launched_before = 0;
      credit_cycles.delete();
      if (armed && tx_valid) begin
        bench_error("egress flit sent while the link was down");
      end
    end else begin
      egress_usable += int'(egress_launched_before);
      egress_launched_before = egress_launched;
      egress_launched = 0;
      if (tx_valid) begin
        egress_flits++;
        if (tx_flit[484:480] == 5'd0) begin
          egress_empty_flits++;
        end
        if (egress_usable == 0) begin
          bench_error("egress flit sent without an egress credit");
        end else begin
          egress_usable--;
        end
        if (credit_cycles.size() > 0) begin
          longint delay;
          delay = cycle - credit_cycles.pop_front();
          if (measure_turnaround) begin
            turnaround_count++;
            if (delay > turnaround_max) begin
              turnaround_max = int'(delay);
            end
          end
        end
      end
      if (!egress_starve && egress_outstanding() < egress_cap && $urandom_range(99) < egress_percent) begin
        tx_credit <= 1'b1;
        egress_launched = 1;
        credit_cycles.push_back(cycle);
      end
    end
  end

  function automatic int egress_outstanding();
    return egress_usable + int'(egress_launched) + int'(egress_launched_before);
  endfunction

endmodule
