// AAU top-level testbench

`timescale 1ns / 1ps

module aau_tb;

  import aau_tb_pkg::*;

  // Clocks and resets
  real  core_period = 1.0;
  real  fab_period = 2.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Start the fabric clock off the core edges, since the two are unrelated
  initial begin
    #0.37;
    forever begin
      #(fab_period / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // Die-to-die ports
  logic         d2d_rx_valid;
  logic [511:0] d2d_rx_flit;
  logic         d2d_rx_credit;
  logic         d2d_tx_valid;
  logic [511:0] d2d_tx_flit;
  logic         d2d_tx_credit;
  logic         d2d_link_up;
  logic         l2_link_up;

  // L2 ports
  logic         l2_rd_valid [4];
  logic         l2_rd_ready [4];
  logic [35:0]  l2_rd_addr [4];
  logic [4:0]   l2_rd_id [4];
  logic         l2_fill_valid [4];
  logic [4:0]   l2_fill_id [4];
  logic [127:0] l2_fill_data [4];
  logic         l2_wb_valid [4];
  logic         l2_wb_ready [4];
  logic [35:0]  l2_wb_addr [4];
  logic [127:0] l2_wb_data [4];
  logic         l2_wb_ack [4];

  // Feedthrough, AHB and scan ports
  logic [511:0] ft_in_data;
  logic [31:0]  ft_in_ctrl;
  logic [511:0] ft_out_data;
  logic [31:0]  ft_out_ctrl;
  logic         ahb_hsel;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [11:0]  ahb_haddr;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [49:0]  scan_in;
  logic [49:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;
  assign ahb_hready = ahb_hreadyout;

  aau_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .d2d_rx_valid      (d2d_rx_valid),
    .d2d_rx_flit       (d2d_rx_flit),
    .d2d_rx_credit     (d2d_rx_credit),
    .d2d_tx_valid      (d2d_tx_valid),
    .d2d_tx_flit       (d2d_tx_flit),
    .d2d_tx_credit     (d2d_tx_credit),
    .d2d_link_up       (d2d_link_up),
    .l2_link_up        (l2_link_up),
    .l2_s0_rd_valid    (l2_rd_valid[0]),
    .l2_s0_rd_ready    (l2_rd_ready[0]),
    .l2_s0_rd_addr     (l2_rd_addr[0]),
    .l2_s0_rd_id       (l2_rd_id[0]),
    .l2_s0_fill_valid  (l2_fill_valid[0]),
    .l2_s0_fill_id     (l2_fill_id[0]),
    .l2_s0_fill_data   (l2_fill_data[0]),
    .l2_s0_wb_valid    (l2_wb_valid[0]),
    .l2_s0_wb_ready    (l2_wb_ready[0]),
    .l2_s0_wb_addr     (l2_wb_addr[0]),
    .l2_s0_wb_data     (l2_wb_data[0]),
    .l2_s0_wb_ack      (l2_wb_ack[0]),
    .l2_s1_rd_valid    (l2_rd_valid[1]),
    .l2_s1_rd_ready    (l2_rd_ready[1]),
    .l2_s1_rd_addr     (l2_rd_addr[1]),
    .l2_s1_rd_id       (l2_rd_id[1]),
    .l2_s1_fill_valid  (l2_fill_valid[1]),
    .l2_s1_fill_id     (l2_fill_id[1]),
    .l2_s1_fill_data   (l2_fill_data[1]),
    .l2_s1_wb_valid    (l2_wb_valid[1]),
    .l2_s1_wb_ready    (l2_wb_ready[1]),
    .l2_s1_wb_addr     (l2_wb_addr[1]),
    .l2_s1_wb_data     (l2_wb_data[1]),
    .l2_s1_wb_ack      (l2_wb_ack[1]),
    .l2_s2_rd_valid    (l2_rd_valid[2]),
    .l2_s2_rd_ready    (l2_rd_ready[2]),
    .l2_s2_rd_addr     (l2_rd_addr[2]),
    .l2_s2_rd_id       (l2_rd_id[2]),
    .l2_s2_fill_valid  (l2_fill_valid[2]),
    .l2_s2_fill_id     (l2_fill_id[2]),
    .l2_s2_fill_data   (l2_fill_data[2]),
    .l2_s2_wb_valid    (l2_wb_valid[2]),
    .l2_s2_wb_ready    (l2_wb_ready[2]),
    .l2_s2_wb_addr     (l2_wb_addr[2]),
    .l2_s2_wb_data     (l2_wb_data[2]),
    .l2_s2_wb_ack      (l2_wb_ack[2]),
    .l2_s3_rd_valid    (l2_rd_valid[3]),
    .l2_s3_rd_ready    (l2_rd_ready[3]),
    .l2_s3_rd_addr     (l2_rd_addr[3]),
    .l2_s3_rd_id       (l2_rd_id[3]),
    .l2_s3_fill_valid  (l2_fill_valid[3]),
    .l2_s3_fill_id     (l2_fill_id[3]),
    .l2_s3_fill_data   (l2_fill_data[3]),
    .l2_s3_wb_valid    (l2_wb_valid[3]),
    .l2_s3_wb_ready    (l2_wb_ready[3]),
    .l2_s3_wb_addr     (l2_wb_addr[3]),
    .l2_s3_wb_data     (l2_wb_data[3]),
    .l2_s3_wb_ack      (l2_wb_ack[3]),
    .ft_in_data        (ft_in_data),
    .ft_in_ctrl        (ft_in_ctrl),
    .ft_out_data       (ft_out_data),
    .ft_out_ctrl       (ft_out_ctrl),
    .ahb_hsel          (ahb_hsel),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_haddr         (ahb_haddr),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Models
  aau_tb_adapter u_adapter (
    .clk       (core_clk),
    .link_up   (d2d_link_up),
    .rx_valid  (d2d_rx_valid),
    .rx_flit   (d2d_rx_flit),
    .rx_credit (d2d_rx_credit),
    .tx_valid  (d2d_tx_valid),
    .tx_flit   (d2d_tx_flit),
    .tx_credit (d2d_tx_credit)
  );

  aau_tb_scoreboard u_scoreboard (
    .clk      (core_clk),
    .link_up  (d2d_link_up),
    .rx_valid (d2d_rx_valid),
    .rx_flit  (d2d_rx_flit),
    .tx_valid (d2d_tx_valid),
    .tx_flit  (d2d_tx_flit)
  );

  l2_settings_t l2_settings [4];

  aau_tb_l2 u_l2_0 (
    .clk (core_clk), .link_up (l2_link_up), .slice (2'd0), .settings (l2_settings[0]),
    .rd_valid (l2_rd_valid[0]), .rd_ready (l2_rd_ready[0]), .rd_addr (l2_rd_addr[0]), .rd_id (l2_rd_id[0]),
    .fill_valid (l2_fill_valid[0]), .fill_id (l2_fill_id[0]), .fill_data (l2_fill_data[0]),
    .wb_valid (l2_wb_valid[0]), .wb_ready (l2_wb_ready[0]), .wb_addr (l2_wb_addr[0]),
    .wb_data (l2_wb_data[0]), .wb_ack (l2_wb_ack[0])
  );

  aau_tb_l2 u_l2_1 (
    .clk (core_clk), .link_up (l2_link_up), .slice (2'd1), .settings (l2_settings[1]),
    .rd_valid (l2_rd_valid[1]), .rd_ready (l2_rd_ready[1]), .rd_addr (l2_rd_addr[1]), .rd_id (l2_rd_id[1]),
    .fill_valid (l2_fill_valid[1]), .fill_id (l2_fill_id[1]), .fill_data (l2_fill_data[1]),
    .wb_valid (l2_wb_valid[1]), .wb_ready (l2_wb_ready[1]), .wb_addr (l2_wb_addr[1]),
    .wb_data (l2_wb_data[1]), .wb_ack (l2_wb_ack[1])
  );

  aau_tb_l2 u_l2_2 (
    .clk (core_clk), .link_up (l2_link_up), .slice (2'd2), .settings (l2_settings[2]),
    .rd_valid (l2_rd_valid[2]), .rd_ready (l2_rd_ready[2]), .rd_addr (l2_rd_addr[2]), .rd_id (l2_rd_id[2]),
    .fill_valid (l2_fill_valid[2]), .fill_id (l2_fill_id[2]), .fill_data (l2_fill_data[2]),
    .wb_valid (l2_wb_valid[2]), .wb_ready (l2_wb_ready[2]), .wb_addr (l2_wb_addr[2]),
    .wb_data (l2_wb_data[2]), .wb_ack (l2_wb_ack[2])
  );

  aau_tb_l2 u_l2_3 (
    .clk (core_clk), .link_up (l2_link_up), .slice (2'd3), .settings (l2_settings[3]),
    .rd_valid (l2_rd_valid[3]), .rd_ready (l2_rd_ready[3]), .rd_addr (l2_rd_addr[3]), .rd_id (l2_rd_id[3]),
    .fill_valid (l2_fill_valid[3]), .fill_id (l2_fill_id[3]), .fill_data (l2_fill_data[3]),
    .wb_valid (l2_wb_valid[3]), .wb_ready (l2_wb_ready[3]), .wb_addr (l2_wb_addr[3]),
    .wb_data (l2_wb_data[3]), .wb_ack (l2_wb_ack[3])
  );

  aau_tb_ahb_master u_ahb (
    .hclk     (fab_clk),
    .hreset_n (fab_rst_n),
    .hsel     (ahb_hsel),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .haddr    (ahb_haddr),
    .hwdata   (ahb_hwdata),
    .hready   (ahb_hreadyout),
    .hresp    (ahb_hresp),
    .hrdata   (ahb_hrdata)
  );

  aau_tb_feedthrough u_feedthrough (
    .clk      (core_clk),
    .in_data  (ft_in_data),
    .in_ctrl  (ft_in_ctrl),
    .out_data (ft_out_data),
    .out_ctrl (ft_out_ctrl)
  );

  // Run state
  string       test_name = "workload";
  int          seed = 1;
  longint      core_cycle = 0;
  longint      watchdog_cycles = 60000;
  logic [11:0] next_sequence [256];
  logic [31:0] retry_base = 0;
  logic [31:0] error_base = 0;
  logic [31:0] hit_base = 0;
  logic [31:0] miss_base = 0;
  longint      operations_base = 0;
  longint      reads_base = 0;
  bit          traffic_run = 0;
  bit          traffic_stop = 0;
  int          core_resets = 0;
  int          fab_resets = 0;
  bit          unit_started = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("cycles=%d", watchdog_cycles));
    wait (core_cycle >= watchdog_cycles);
    abort_run($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end

  // Link rules at the pins
  int   reset_low_edges = 0;
  logic link_before = 1'b0;

  always @(posedge core_clk) begin
    if (!armed) begin
      reset_low_edges <= 0;
    end else if (!core_rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      if (reset_low_edges >= 3 && (d2d_link_up || l2_link_up)) begin
        bench_error($sformatf("link still up %0d cycles after core_rst_n fell", reset_low_edges + 1));
      end
    end else begin
      reset_low_edges <= 0;
    end
    if (link_before && !d2d_link_up && core_rst_n && reset_low_edges == 0) begin
      bench_error("d2d_link_up fell without a core reset");
    end
    link_before <= armed && d2d_link_up;
  end

  // Port assertions
  assert property (@(posedge core_clk) disable iff (!armed) !d2d_link_up |-> !d2d_rx_credit && !d2d_tx_valid)
    else $error("credit or egress flit while d2d_link_up is low");
  assert property (@(posedge core_clk) disable iff (!armed) d2d_tx_valid |-> d2d_tx_flit[511:485] == '0)
    else $error("egress header bits [31:5] are not zero");
  assert property (@(posedge core_clk) disable iff (!armed) !d2d_tx_valid |-> d2d_tx_flit == '0)
    else $error("egress flit bus is not zero while d2d_tx_valid is low");
  assert property (@(posedge core_clk) disable iff (!armed) ft_out_ctrl == $past(ft_in_ctrl, 2))
    else $error("feedthrough control is not the input of two cycles before");

  for (genvar s = 0; s < 4; s++) begin : l2_rules
    assert property (@(posedge core_clk) disable iff (!armed)
                     l2_rd_valid[s] && !l2_rd_ready[s] |=> !l2_link_up || (l2_rd_valid[s] && $stable(l2_rd_addr[s])
                                                                            && $stable(l2_rd_id[s])))
      else $error("slice %0d read changed before rd_ready", s);
    assert property (@(posedge core_clk) disable iff (!armed)
                     l2_wb_valid[s] && !l2_wb_ready[s] |=> !l2_link_up || (l2_wb_valid[s] && $stable(l2_wb_addr[s])
                                                                            && $stable(l2_wb_data[s])))
      else $error("slice %0d writeback changed before wb_ready", s);
    assert property (@(posedge core_clk) disable iff (!armed) !l2_link_up |-> !l2_rd_valid[s] && !l2_wb_valid[s])
      else $error("slice %0d drives L2 while l2_link_up is low", s);
  end

  // Check that each L2 read is of a line that an open slice operation addresses
  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (armed && l2_link_up && l2_rd_valid[s] && l2_rd_ready[s]
          && !u_scoreboard.line_wanted(l2_rd_addr[s])) begin
        bench_error($sformatf("slice %0d reads line %09h, which no open operation addresses", s, l2_rd_addr[s]));
      end
    end
  end

  // Ingress credits after each link rise
  always @(posedge d2d_link_up) begin
    repeat (20) @(posedge core_clk);
    if (armed && d2d_link_up && u_adapter.credits_since_up < INGRESS_CREDITS) begin
      bench_error($sformatf("only %0d ingress credits returned in the 20 cycles after the link rose",
                            u_adapter.credits_since_up));
    end
  end

  // Basic tasks
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic finish_run();
    $display("[%0t] summary: %0d flits in, %0d results, %0d held, %0d released, %0d dropped at link events",
             $time, u_scoreboard.flits_seen, u_scoreboard.results_total, u_scoreboard.held_flits,
             u_scoreboard.released_flits, u_scoreboard.dropped_results);
    $display("[%0t] summary: %0d duplicate, %0d stale and %0d beyond-window flits, %0d egress flits (%0d empty)",
             $time, u_scoreboard.duplicate_flits, u_scoreboard.stale_flits, u_scoreboard.beyond_flits,
             u_adapter.egress_flits, u_adapter.egress_empty_flits);
    $display("[%0t] summary: L2 reads %0d %0d %0d %0d, writebacks %0d %0d %0d %0d, feedthrough beats %0d",
             $time, u_l2_0.reads_accepted, u_l2_1.reads_accepted, u_l2_2.reads_accepted, u_l2_3.reads_accepted,
             u_l2_0.writebacks_accepted, u_l2_1.writebacks_accepted, u_l2_2.writebacks_accepted,
             u_l2_3.writebacks_accepted, u_feedthrough.beats_checked);
    $display("[%0t] summary: most L2 reads open %0d %0d %0d %0d, reads within 4 cycles of the line's write acknowledgement %0d",
             $time, u_l2_0.most_reads, u_l2_1.most_reads, u_l2_2.most_reads, u_l2_3.most_reads,
             u_l2_0.reads_after_ack + u_l2_1.reads_after_ack + u_l2_2.reads_after_ack + u_l2_3.reads_after_ack);
    $display("[%0t] summary: L2 stalls on reads %0d, on writebacks %0d, most writebacks open %0d, reads dropped %0d",
             $time, u_l2_0.read_stalls + u_l2_1.read_stalls + u_l2_2.read_stalls + u_l2_3.read_stalls,
             u_l2_0.write_stalls + u_l2_1.write_stalls + u_l2_2.write_stalls + u_l2_3.write_stalls,
             u_l2_0.most_writes > u_l2_1.most_writes ? u_l2_0.most_writes : u_l2_1.most_writes,
             u_l2_0.reads_dropped + u_l2_1.reads_dropped + u_l2_2.reads_dropped + u_l2_3.reads_dropped);
    $display("[%0t] summary: %0d AHB transfers, %0d errors, at most %0d wait states, %0d core cycles", $time,
             u_ahb.transfers, u_ahb.errors, u_ahb.most_waits, core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // Stop the run from one place, with the open tags listed
  bit aborting = 0;

  task automatic abort_run(string reason);
    bench_error(reason);
    aborting = 1;
    wait (0);
  endtask

  initial begin
    wait (aborting);
    $display("[%0t] aborted with %0d flits queued, %0d tags open, %0d held flits", $time, u_adapter.pending(),
             u_scoreboard.open_tags(), u_scoreboard.held_count());
    u_scoreboard.report_open();
    u_l2_0.report();
    u_l2_1.report();
    u_l2_2.report();
    u_l2_3.report();
    finish_run();
  end

  function automatic logic [39:0] address_of(int slice, int index, int tag, int word = 0, int half = 0); /*verilator no_inline_task*/
    return word_address(make_line(2'(slice), 7'(index), 27'(tag)), 1'(word), 1'(half));
  endfunction

  function automatic request_t op(logic [3:0] opcode, logic [39:0] address, logic [63:0] operand = 64'd0); /*verilator no_inline_task*/
    return make_request(opcode, address, operand);
  endfunction

  function automatic request_t no_op(); /*verilator no_inline_task*/
    return '{valid: 1'b0, opcode: 4'h0, address: 40'h0, operand: 64'h0, tag: 12'h0};
  endfunction

  function automatic flit_t flit_of(request_t a, request_t b = no_op(), request_t c = no_op(),
                                    request_t d = no_op()); /*verilator no_inline_task*/
    flit_t flit;
    flit = empty_flit();
    flit.slots[0] = a;
    flit.slots[1] = b;
    flit.slots[2] = c;
    flit.slots[3] = d;
    return flit;
  endfunction

  // Sending
  task automatic claim_tags(inout flit_t flit);
    for (int k = 0; k < 4; k++) begin
      if (flit.slots[k].valid) begin
        int tag;
        tag = u_scoreboard.claim_tag();
        while (tag < 0) begin
          @(negedge core_clk);
          tag = u_scoreboard.claim_tag();
        end
        flit.slots[k].tag = 12'(tag);
      end
    end
  endtask

  // Send through one process, since every call site of the claim and pack would be inlined
  flit_t send_flit;
  bit    send_busy = 0;
  bit    send_go = 0;

  initial begin
    forever begin
      wait (send_go);
      claim_tags(send_flit);
      u_adapter.push(pack_flit(send_flit));
      send_go = 0;
    end
  end

  task automatic send(inout flit_t flit);
    while (send_busy) begin
      @(negedge core_clk);
    end
    send_busy = 1;
    send_flit = flit;
    send_go = 1;
    wait (!send_go);
    flit = send_flit;
    send_busy = 0;
  endtask

  task automatic send_at(inout flit_t flit, input int group, input int sequence_number);
    flit.ordered = 1'b1;
    flit.group = 8'(group);
    flit.sequence_number = 12'(sequence_number);
    send(flit);
  endtask

  task automatic send_in_order(inout flit_t flit, input int group);
    send_at(flit, group, int'(next_sequence[group]));
    next_sequence[group] = next_sequence[group] + 12'd1;
  endtask

  task automatic throttle(int depth);
    while (u_adapter.pending() >= depth) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_flit(flit_t flit, int limit = 4000);
    int waited;
    waited = 0;
    for (int k = 0; k < 4; k++) begin
      if (flit.slots[k].valid) begin
        while (!u_scoreboard.tag_done(int'(flit.slots[k].tag)) || u_adapter.pending() != 0) begin
          @(negedge core_clk);
          waited++;
          if (waited > limit) begin
            abort_run($sformatf("results of group %0d sequence %0d never came", flit.group, flit.sequence_number));
          end
        end
      end
    end
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (u_adapter.pending() != 0 || u_scoreboard.open_tags() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        abort_run("traffic did not drain");
      end
    end
  endtask

  // Wait until every release is surely complete, so that hold decisions are predictable
  task automatic settle();
    drain();
    while (u_scoreboard.freeing_count() != 0) begin
      @(negedge core_clk);
    end
  endtask

  // Register access through one process, for the same reason as sending
  bit          ahb_busy = 0;
  bit          ahb_go = 0;
  bit          ahb_write;
  logic [11:0] ahb_address;
  logic [31:0] ahb_wdata;
  logic [31:0] ahb_rdata;
  logic [2:0]  ahb_size;
  bit          ahb_error;
  bit          ahb_aborted;
  int          ahb_waits;

  initial begin
    forever begin
      wait (ahb_go);
      u_ahb.access(ahb_write, ahb_address, ahb_wdata, ahb_rdata, ahb_error, ahb_aborted, ahb_size);
      ahb_waits = u_ahb.last_waits;
      if (ahb_aborted) begin
        bench_error($sformatf("AHB transfer to %03h was aborted", ahb_address));
      end
      ahb_go = 0;
    end
  end

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, input logic [2:0] size = 3'd2);
    while (ahb_busy) begin
      @(posedge fab_clk);
    end
    ahb_busy = 1;
    ahb_write = write;
    ahb_address = address;
    ahb_wdata = wdata;
    ahb_size = size;
    ahb_go = 1;
    wait (!ahb_go);
    rdata = ahb_rdata;
    error = ahb_error;
    ahb_busy = 0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'd0, data, error);
    if (error) begin
      bench_error($sformatf("AHB read of %03h answered ERROR", address));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1, address, data, unused, error);
    if (error) begin
      bench_error($sformatf("AHB write of %03h answered ERROR", address));
    end
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      bench_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // Tell a transfer that the register map refuses, whatever the core domain does
  function automatic bit refused_by_map(bit write, logic [11:0] address, logic [2:0] size);
    bit low;
    bit table_word;
    low = address < 12'h020;
    table_word = address >= REG_COUNTER && address < REG_LIMIT + 12'h100;
    if (size != 3'd2 || address[1:0] != 2'b00 || !(low || table_word)) begin
      return 1;
    end
    return low && (write ? address != REG_CONTROL : address == REG_CONTROL);
  endfunction

  task automatic reg_expect_error(bit write, logic [11:0] address, logic [2:0] size = 3'd2);
    logic [31:0] data;
    bit          error;
    ahb_transfer(write, address, 32'h5A5A5A5A, data, error, size);
    if (!error) begin
      bench_error($sformatf("AHB %s of %03h size %0d was not answered ERROR", write ? "write" : "read",
                            address, size));
    end

    // Only a core-domain access crosses and waits, so a transfer that the map
    // refuses gets the two-cycle ERROR at once. The master counts its first
    // cycle as a wait state.
    if (refused_by_map(write, address, size) && ahb_waits != 1) begin
      bench_error($sformatf("AHB transfer to %03h, write %0d, size %0d took %0d wait states before its ERROR",
                            address, write, size, ahb_waits - 1));
    end
  endtask

  task automatic wait_core_ready(int limit = 4000);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        abort_run("core-ready bit never set");
      end
    end while (!status[0]);
  endtask

  task automatic flush_unit(int limit = 4000);
    logic [31:0] status;
    int          polls;
    reg_write(REG_CONTROL, 32'd1);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        abort_run("flush busy never cleared");
      end
    end while (status[1]);
  endtask

  function automatic longint l2_reads();
    return longint'(u_l2_0.reads_accepted) + longint'(u_l2_1.reads_accepted) + longint'(u_l2_2.reads_accepted)
           + longint'(u_l2_3.reads_accepted);
  endfunction

  // Take the count baselines at rest, after the unit starts and after each core reset
  task automatic take_baseline();
    reg_read(REG_RETRY_COUNT, retry_base);
    reg_read(REG_ERROR_COUNT, error_base);
    reg_read(REG_HIT_COUNT, hit_base);
    reg_read(REG_MISS_COUNT, miss_base);
    operations_base = u_scoreboard.slice_operations;
    reads_base = l2_reads();
  endtask

  task automatic read_hits(output logic [31:0] hits, output logic [31:0] misses);
    reg_read(REG_HIT_COUNT, hits);
    reg_read(REG_MISS_COUNT, misses);
  endtask

  // Tell the model what AHB wrote into the counter table
  task automatic set_counter(int index, logic [31:0] value, logic [31:0] limit);
    reg_write(REG_COUNTER + 12'(4 * index), value);
    reg_write(REG_LIMIT + 12'(4 * index), limit);
    u_scoreboard.counter_value[index] = value;
    u_scoreboard.counter_limit[index] = limit;
  endtask

  task automatic check_counters();
    for (int i = 0; i < 64; i++) begin
      if (u_scoreboard.counter_value[i] != 0 || u_scoreboard.counter_limit[i] != 32'hFFFFFFFF || i % 21 == 0) begin
        reg_check(REG_COUNTER + 12'(4 * i), u_scoreboard.counter_value[i], $sformatf("counter %0d", i));
        reg_check(REG_LIMIT + 12'(4 * i), u_scoreboard.counter_limit[i], $sformatf("limit %0d", i));
      end
    end
  endtask

  task automatic check_event_counts();
    logic [31:0] retries;
    logic [31:0] errors;
    reg_read(REG_RETRY_COUNT, retries);
    reg_read(REG_ERROR_COUNT, errors);
    if (retries - retry_base != 32'(u_scoreboard.retry_flits)) begin
      bench_error($sformatf("RETRY_COUNT rose by %0d, expected %0d", retries - retry_base,
                            u_scoreboard.retry_flits));
    end
    if (errors - error_base != 32'(u_scoreboard.error_slots)) begin
      bench_error($sformatf("ERROR_COUNT rose by %0d, expected %0d", errors - error_base,
                            u_scoreboard.error_slots));
    end
  endtask

  // Every slice operation ends in exactly one execution on a cached line, and every miss that takes a
  // miss entry sends exactly one L2 read, so at rest both counts follow from the traffic
  task automatic check_hit_counts();
    logic [31:0] hits;
    logic [31:0] misses;
    read_hits(hits, misses);
    if (hits - hit_base != 32'(u_scoreboard.slice_operations - operations_base)) begin
      bench_error($sformatf("HIT_COUNT rose by %0d over %0d slice operations", hits - hit_base,
                            u_scoreboard.slice_operations - operations_base));
    end
    if (misses - miss_base != 32'(l2_reads() - reads_base)) begin
      bench_error($sformatf("MISS_COUNT rose by %0d over %0d L2 reads", misses - miss_base,
                            l2_reads() - reads_base));
    end
  endtask

  // Drain, flush and compare memory, counters and event counts
  task automatic final_check();
    $display("[%0t] final check: drain, flush, compare", $time);
    drain();
    flush_unit();
    void'(u_scoreboard.check_memory());
    check_counters();
    check_event_counts();
    check_hit_counts();
  endtask

  // Resets
  task automatic wait_link_up(int limit = 6000);
    int waited;
    waited = 0;
    while (!(d2d_link_up && l2_link_up)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        abort_run("link never came up");
      end
    end
  endtask

  task automatic reset_senders();
    for (int g = 0; g < 256; g++) begin
      next_sequence[g] = 12'd0;
    end
  endtask

  task automatic start_unit();
    reset_senders();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    armed = 1;
    repeat (6) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    #(0.1 * core_period);
    core_rst_n = 1'b1;
    wait_link_up();
    wait_core_ready();
    take_baseline();
    $display("[%0t] unit up at cycle %0d", $time, core_cycle);
  endtask

  // Pull core_rst_n low in mid-cycle for the given cycles, then wait for the link
  task automatic core_reset(int low_cycles, bit wait_up = 1);
    @(negedge core_clk);
    #(0.1 * core_period);
    core_rst_n = 1'b0;
    core_resets++;
    $display("[%0t] core reset %0d asserted at cycle %0d", $time, core_resets, core_cycle);
    repeat (low_cycles) @(negedge core_clk);
    reset_senders();
    #(0.2 * core_period);
    core_rst_n = 1'b1;
    if (wait_up) begin
      wait_link_up();
      $display("[%0t] link up again at cycle %0d", $time, core_cycle);
    end
  endtask

  task automatic fab_reset(int low_cycles);
    @(negedge fab_clk);
    #(0.3);
    fab_rst_n = 1'b0;
    fab_resets++;
    $display("[%0t] fabric reset %0d asserted", $time, fab_resets);
    repeat (low_cycles) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  // L2 model settings
  task automatic l2_default();
    for (int s = 0; s < 4; s++) begin
      l2_settings[s] = '{read_ready_percent: 100, writeback_ready_percent: 100, fill_delay_min: 6,
                         fill_delay_max: 14, ack_delay_min: 2, ack_delay_max: 8, slow_enable: 1'b0, slow_line: '0, slow_delay: 0};
    end
  endtask

  task automatic l2_random(int s);
    int low;
    low = int'($urandom_range(2, 12));
    l2_settings[s].read_ready_percent = int'($urandom_range(25, 100));
    l2_settings[s].writeback_ready_percent = int'($urandom_range(15, 100));
    l2_settings[s].fill_delay_min = low;
    l2_settings[s].fill_delay_max = low + int'($urandom_range(0, 110));
    l2_settings[s].ack_delay_min = int'($urandom_range(1, 6));
    l2_settings[s].ack_delay_max = int'($urandom_range(6, 70));
  endtask

  // Random operands and requests
  logic [31:0] float_specials [] = '{
    32'h00000000, 32'h80000000, 32'h00000001, 32'h80000001, 32'h007FFFFF, 32'h807FFFFF, 32'h00800000,
    32'h80800000, 32'h00C00000, 32'h80C00000, 32'h3F800000, 32'hBF800000, 32'h3FC00000, 32'h40000000,
    32'h33800000, 32'h34400000, 32'h3F800001, 32'h7F7FFFFF, 32'hFF7FFFFF, 32'h7F000000, 32'h7F800000,
    32'hFF800000, 32'h7FC00000, 32'h7FA00000, 32'hFFC00001, 32'h4B800000, 32'h3F7FFFFF, 32'hB3800000,
    32'h00800001, 32'h80FFFFFF
  };

  function automatic logic [31:0] random_float();
    int pick;
    pick = int'($urandom_range(99));
    if (pick < 30) begin
      return float_specials[$urandom_range(float_specials.size() - 1)];
    end
    if (pick < 85) begin
      return {1'($urandom_range(1)), 8'($urandom_range(110, 145)), 23'($urandom())};
    end
    return $urandom();
  endfunction

  function automatic logic [63:0] random_wide();
    int pick;
    pick = int'($urandom_range(9));
    if (pick < 3) begin
      return 64'($urandom_range(100));
    end
    if (pick < 5) begin
      return -64'($urandom_range(100));
    end
    return {$urandom(), $urandom()};
  endfunction

  logic [35:0] line_pool [$];

  task automatic build_pool(int indices, int tags, int spread);
    line_pool.delete();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < indices; i++) begin
        int index;
        index = (i * 37 + s * 11 + seed) % 128;
        for (int t = 0; t < tags; t++) begin
          line_pool.push_back(make_line(2'(s), 7'(index), 27'(t * 5 + 1)));
        end
      end
    end
    for (int i = 0; i < spread; i++) begin
      line_pool.push_back(36'({$urandom(), $urandom()}));
    end
  endtask

  function automatic logic [39:0] random_address(logic [3:0] opcode);
    logic [35:0] line;
    line = line_pool[$urandom_range(line_pool.size() - 1)];
    if (opcode == OP_APPEND) begin
      return 40'(4 * $urandom_range(15));
    end
    return word_address(line, 1'($urandom_range(1)), is_word32(opcode) ? 1'($urandom_range(1)) : 1'b0);
  endfunction

  function automatic logic [3:0] random_opcode(bit appends);
    int pick;
    pick = int'($urandom_range(99));
    if (pick < 14) return OP_ADD;
    if (pick < 19) return OP_AND;
    if (pick < 24) return OP_OR;
    if (pick < 29) return OP_XOR;
    if (pick < 34) return OP_XCHG;
    if (pick < 38) return OP_SMIN;
    if (pick < 42) return OP_SMAX;
    if (pick < 46) return OP_UMIN;
    if (pick < 50) return OP_UMAX;
    if (pick < 60) return OP_CAS32;
    if (pick < 74) return OP_FADD;
    if (pick < 80) return OP_FMIN;
    if (pick < 86) return OP_FMAX;
    if (appends) return OP_APPEND;
    return OP_ADD;
  endfunction

  function automatic request_t random_request(bit appends, bit malformed);
    request_t    request;
    logic [3:0]  opcode;
    logic [39:0] address;
    logic [63:0] operand;
    opcode = random_opcode(appends);
    address = random_address(opcode);
    case (opcode)
      OP_CAS32: begin
        logic [63:0] word;
        logic [31:0] half;
        word = u_scoreboard.reference_word(address[39:3]);
        half = address[2] ? word[63:32] : word[31:0];
        operand = {$urandom(), ($urandom_range(1) == 1) ? half : $urandom()};
      end
      OP_FADD, OP_FMIN, OP_FMAX: operand = {$urandom(), random_float()};
      OP_APPEND: begin
        operand = {$urandom(), 32'($urandom_range(0, 9))};
        if ($urandom_range(30) == 0) begin
          operand[31:0] = 32'hFFFFFFF0 + 32'($urandom_range(15));
        end
      end
      default: operand = random_wide();
    endcase
    request = op(opcode, address, operand);
    if (malformed) begin
      case ($urandom_range(3))
        0: request.opcode = 4'hE + 4'($urandom_range(1));
        1: request.address[2:0] = 3'($urandom_range(1, 7)) & (is_word32(opcode) ? 3'b011 : 3'b111);
        2: begin
          request.opcode = OP_APPEND;
          request.address = {34'($urandom_range(1, 255)), 6'($urandom())};
        end
        default: request.address[0] = 1'b1;
      endcase
      if (!is_malformed(request)) begin
        request.opcode = 4'hF;
      end
    end
    return request;
  endfunction

  function automatic flit_t random_flit(int slots, bit appends, int malformed_percent);
    flit_t flit;
    int    placed;
    flit = empty_flit();
    placed = 0;
    while (placed < slots) begin
      int k;
      k = int'($urandom_range(3));
      if (!flit.slots[k].valid) begin
        flit.slots[k] = random_request(appends, $urandom_range(99) < malformed_percent);
        placed++;
      end
    end
    flit.group = 8'($urandom());
    flit.sequence_number = 12'($urandom());
    return flit;
  endfunction

  // Unordered and in-order traffic that stays predictable across resets
  task automatic plain_traffic(int flits, int ordered_percent, int depth = 12);
    for (int n = 0; n < flits && !traffic_stop; n++) begin
      flit_t flit;
      throttle(depth);
      if (traffic_stop) begin
        break;
      end
      flit = random_flit(int'($urandom_range(1, 4)), 1, 0);
      if ($urandom_range(99) < ordered_percent) begin
        send_in_order(flit, int'($urandom_range(3)) + 40);
      end else begin
        flit.ordered = 1'b0;
        send(flit);
      end
    end
  endtask

  task automatic background_traffic(int ordered_percent, int depth);
    traffic_stop = 0;
    traffic_run = 1;
    fork
      begin
        while (!traffic_stop) begin
          plain_traffic(50, ordered_percent, depth);
        end
        traffic_run = 0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_run) begin
      @(negedge core_clk);
    end
  endtask

  //--------------------------------------------------------------------------------------------------
  // Workload: balanced hits at one flit a cycle
  //--------------------------------------------------------------------------------------------------
  task automatic test_workload();
    longint      window_start;
    longint      results_start;
    longint      results_end;
    longint      ops_per_kcycle;
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    longint      slice_ops_before;
    int          flits;
    int          window;
    bit          measuring;

    // Warm every line of the working set
    $display("[%0t] workload: warm-up of 512 lines", $time);
    for (int i = 0; i < 128; i++) begin
      flit_t flit;
      flit = flit_of(op(OP_OR, address_of(0, i, 5)), op(OP_OR, address_of(1, i, 5)),
                     op(OP_OR, address_of(2, i, 5)), op(OP_OR, address_of(3, i, 5)));
      throttle(12);
      send(flit);
    end
    drain();
    read_hits(hits_before, misses_before);
    slice_ops_before = u_scoreboard.slice_operations;

    // Stream balanced flits, half of them ordered and in order
    $display("[%0t] workload: steady stream", $time);
    flits = 3400;
    window = 2500;
    measuring = 0;
    window_start = 0;
    results_start = 0;
    results_end = -1;
    fork
      begin
        longint base;
        base = u_scoreboard.results_total;
        while (u_scoreboard.results_total < base + 1600) begin
          @(posedge core_clk);
        end
        window_start = core_cycle;
        results_start = u_scoreboard.results_total;
        repeat (window) @(posedge core_clk);
        results_end = u_scoreboard.results_total;
        if (u_adapter.pending() == 0) begin
          bench_error("workload stream ended inside the measuring window");
        end
      end
    join_none
    for (int j = 0; j < flits; j++) begin
      flit_t flit;
      flit = empty_flit();
      for (int k = 0; k < 4; k++) begin
        int          slice;
        int          index;
        int          word;
        logic [3:0]  opcode;
        logic [63:0] operand;
        slice = (k + j) % 4;
        index = (j + 32 * k) % 128;
        word = (j / 128) % 2;
        case ((j * 3 + k) % 10)
          0, 1:    begin opcode = OP_ADD;   operand = 64'(j + 1); end
          2:       begin opcode = OP_XOR;   operand = {$urandom(), $urandom()}; end
          3:       begin opcode = OP_FADD;  operand = 64'h3FC00000; end
          4:       begin opcode = OP_SMAX;  operand = random_wide(); end
          5:       begin opcode = OP_UMIN;  operand = random_wide(); end
          6:       begin opcode = OP_CAS32; operand = {$urandom(), $urandom()}; end
          7:       begin opcode = OP_FMIN;  operand = {32'd0, random_float()}; end
          8:       begin opcode = OP_FMAX;  operand = {32'd0, random_float()}; end
          default: begin opcode = OP_XCHG;  operand = 64'(j); end
        endcase
        flit.slots[k] = op(opcode, address_of(slice, index, 5, word, int'(is_word32(opcode)) & k & 1), operand);
      end
      throttle(10);
      if (j % 2 == 1) begin
        send_in_order(flit, (j / 2) % 4);
      end else begin
        send(flit);
      end
    end
    drain();
    if (results_end < 0) begin
      bench_error("workload window never completed");
    end
    ops_per_kcycle = (results_end - results_start) * 1000 / window;
    $display("[%0t] workload: %0d cycles with a flit waiting and no ingress credit, credit seen %0d cycles on average (%0d to %0d) after its flit was sampled",
             $time, u_adapter.starved_cycles, u_adapter.credit_delay_total / (u_adapter.credit_delay_count + 1),
             u_adapter.credit_delay_min, u_adapter.credit_delay_max);
    $display("[%0t] workload: %0d results in %0d cycles from cycle %0d", $time, results_end - results_start,
             window, window_start);
    $display("FIGURE ops_per_kcycle %0d", ops_per_kcycle);

    // Isolated probes for the hit latency
    for (int p = 0; p < 24; p++) begin
      flit_t flit;
      if (p < 16) begin
        flit = flit_of(op(OP_ADD, address_of(p % 4, (p * 7) % 128, 5, p % 2), 64'(p)));
      end else begin
        flit = flit_of(op(OP_ADD, address_of(0, p, 5)), op(OP_ADD, address_of(1, p, 5)),
                       op(OP_FADD, address_of(2, p, 5)), op(OP_XOR, address_of(3, p, 5)));
      end
      claim_tags(flit);
      for (int k = 0; k < 4; k++) begin
        if (flit.slots[k].valid) begin
          u_scoreboard.set_probe(int'(flit.slots[k].tag));
        end
      end
      if (p % 2 == 1) begin
        flit.ordered = 1'b1;
        flit.group = 8'(p % 4);
        flit.sequence_number = next_sequence[p % 4];
        next_sequence[p % 4] = next_sequence[p % 4] + 12'd1;
      end
      u_adapter.push(pack_flit(flit));
      drain();
      cycles(6);
    end
    $display("[%0t] workload: %0d probe results, largest latency %0d, largest of the run %0d", $time,
             u_scoreboard.probe_count, u_scoreboard.probe_latency_max, u_scoreboard.latency_max);
    $display("FIGURE hit_latency_cycles %0d", u_scoreboard.probe_latency_max);

    // Every operation after the warm-up hit
    read_hits(hits_after, misses_after);
    if (hits_after - hits_before != 32'(u_scoreboard.slice_operations - slice_ops_before)) begin
      bench_error($sformatf("HIT_COUNT rose by %0d over %0d hits", hits_after - hits_before,
                            u_scoreboard.slice_operations - slice_ops_before));
    end
    if (misses_after != misses_before) begin
      bench_error($sformatf("MISS_COUNT rose by %0d on a cached working set", misses_after - misses_before));
    end
    final_check();
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  //--------------------------------------------------------------------------------------------------
  // Random traffic with misses, conflicts, backpressure and ordering cases
  //--------------------------------------------------------------------------------------------------
  int          batch [256][$];
  bit          pushed [256][4096];
  logic [11:0] lowest_unpushed [256];
  int          active_groups [$];

  function automatic void mark_pushed(int group, logic [11:0] sequence_number);
    pushed[group][sequence_number] = 1;
    while (pushed[group][lowest_unpushed[group]]) begin
      pushed[group][lowest_unpushed[group]] = 0;
      lowest_unpushed[group] = lowest_unpushed[group] + 12'd1;
    end
  endfunction

  function automatic bit surely_fits(flit_t flit);
    int hold;
    int slice_need [4];
    int appends;
    u_scoreboard.usage_bound(hold, slice_need, appends);
    if (hold + 1 > HOLD_SLOTS) begin
      return 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (goes_to_slice(flit.slots[k])) begin
        slice_need[slice_of_address(flit.slots[k].address)]++;
      end
      if (flit.slots[k].valid && flit.slots[k].opcode == OP_APPEND) begin
        appends++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (slice_need[s] > HELD_PER_SLICE) begin
        return 0;
      end
    end
    return appends <= HELD_APPENDS;
  endfunction

  task automatic push_batch_flit(int group);
    flit_t       flit;
    int          sequence_number;
    bit          early;
    sequence_number = batch[group].pop_front();
    flit = random_flit(int'($urandom_range(1, 4)), 1, 0);
    if (12'(sequence_number) != lowest_unpushed[group]) begin
      // An early flit goes only where its hold is certain
      while (u_adapter.pending() != 0) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
      if (!surely_fits(flit)) begin
        batch[group].push_front(sequence_number);
        foreach (batch[group][i]) begin
          if (12'(batch[group][i]) == lowest_unpushed[group]) begin
            sequence_number = batch[group][i];
            batch[group].delete(i);
            break;
          end
        end
        if (12'(sequence_number) != lowest_unpushed[group]) begin
          bench_error("batch lost its lowest sequence");
        end
      end
    end
    early = 12'(sequence_number) != lowest_unpushed[group];
    send_at(flit, group, sequence_number);
    mark_pushed(group, 12'(sequence_number));
    if (early && $urandom_range(99) < 15) begin
      flit_t copy;
      copy = random_flit(int'($urandom_range(1, 3)), 1, 0);
      send_at(copy, group, sequence_number);
    end
  endtask

  task automatic random_phase_settings();
    for (int s = 0; s < 4; s++) begin
      l2_random(s);
    end
    u_adapter.egress_cap = int'($urandom_range(1, EGRESS_CREDITS));
    u_adapter.egress_percent = int'($urandom_range(30, 100));
    u_adapter.turnaround = int'($urandom_range(1, 2));
    if ($urandom_range(2) == 0) begin
      u_adapter.egress_cap = EGRESS_CREDITS;
      u_adapter.egress_percent = 100;
    end
    if ($urandom_range(3) == 0) begin
      fork
        begin
          u_adapter.egress_starve = 1;
          repeat ($urandom_range(60, 400)) @(negedge core_clk);
          u_adapter.egress_starve = 0;
        end
      join_none
    end
  endtask

  task automatic test_random();
    int flits;
    build_pool(6, 3, 10);
    for (int g = 0; g < 256; g++) begin
      lowest_unpushed[g] = 12'd0;
    end
    set_counter(8, 0, 60);
    set_counter(12, 32'hFFFFFF00, 32'hFFFFFFFF);
    set_counter(16, 5, 5000);
    flits = 2600;
    for (int n = 0; n < flits; n++) begin
      int    pick;
      flit_t flit;
      if (n % 300 == 0) begin
        random_phase_settings();
      end
      throttle(10);
      pick = int'($urandom_range(99));
      if (pick < 42) begin
        flit = random_flit(int'($urandom_range(1, 4)), 1, 4);
        flit.ordered = 1'b0;
        send(flit);
      end else if (pick < 80) begin
        int group;
        if (active_groups.size() < 3 && $urandom_range(3) == 0) begin
          int size;
          int first;
          group = 100 + int'($urandom_range(7));
          if (batch[group].size() == 0) begin
            size = int'($urandom_range(1, 7));
            first = int'(lowest_unpushed[group]);
            for (int i = 0; i < size; i++) begin
              batch[group].push_back((first + i) % 4096);
            end
            batch[group].shuffle();
            active_groups.push_back(group);
          end
        end
        if (active_groups.size() > 0) begin
          int slot;
          slot = int'($urandom_range(active_groups.size() - 1));
          group = active_groups[slot];
          push_batch_flit(group);
          if (batch[group].size() == 0) begin
            active_groups.delete(slot);
          end
        end
      end else if (pick < 84) begin
        int group;
        group = 100 + int'($urandom_range(7));
        flit = random_flit(int'($urandom_range(1, 2)), 1, 0);
        send_at(flit, group, int'(lowest_unpushed[group] - 12'd1 - 12'($urandom_range(999))));
      end else if (pick < 88) begin
        int group;
        group = 100 + int'($urandom_range(7));
        flit = random_flit(int'($urandom_range(1, 3)), 1, 0);
        send_at(flit, group, int'(lowest_unpushed[group] + 12'd33 + 12'($urandom_range(999))));
      end else if (pick < 90) begin
        flit = empty_flit();
        flit.ordered = 1'($urandom_range(1));
        if (flit.ordered) begin
          int group;
          group = 120 + int'($urandom_range(3));
          send_at(flit, group, int'(lowest_unpushed[group]));
          mark_pushed(group, lowest_unpushed[group]);
        end else begin
          send(flit);
        end
      end else begin
        logic [39:0] address;
        address = random_address(OP_ADD);
        flit = flit_of(op(OP_ADD, address, random_wide()), op(random_opcode(0), address, random_wide()),
                       op(OP_XCHG, address, random_wide()), op(OP_UMAX, address, random_wide()));
        if (flit.slots[1].opcode inside {OP_CAS32, OP_FADD, OP_FMIN, OP_FMAX}) begin
          flit.slots[1].address[2] = 1'($urandom_range(1));
        end
        send(flit);
      end
    end

    // Complete every open batch
    while (active_groups.size() > 0) begin
      int group;
      group = active_groups[0];
      while (batch[group].size() > 0) begin
        push_batch_flit(group);
      end
      active_groups.delete(0);
    end
    u_adapter.egress_starve = 0;
    l2_default();

    // Fill each reservation table once the traffic has scattered its free entries, so that an entry
    // lost from the free set, or handed out twice, shows
    $display("[%0t] random: held operations and a long batch in each reservation table", $time);
    for (int s = 0; s < 4; s++) begin
      fill_reservations(s, 70 + s, 40);
    end
    final_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Ordering: early, held, duplicate, stale and beyond-window flits
  //--------------------------------------------------------------------------------------------------
  task automatic test_ordering();
    logic [39:0] word_a;
    logic [39:0] word_b;
    logic [39:0] word_c;
    logic [39:0] slice0_words [4];
    flit_t       flit;
    flit_t       retried;

    word_a = address_of(1, 10, 3);
    word_b = address_of(2, 11, 3, 1);
    word_c = address_of(3, 12, 3);
    for (int i = 0; i < 4; i++) begin
      slice0_words[i] = address_of(0, 20 + i, 3, i % 2);
    end

    // Hold two flits and free them with the in-order one, with an unordered flit between
    $display("[%0t] ordering: hold and release", $time);
    flit = flit_of(op(OP_ADD, word_a, 5));
    send_at(flit, 1, 2);
    flit = flit_of(op(OP_XCHG, word_a, 100), op(OP_ADD, word_b, 1));
    send_at(flit, 1, 1);
    flit = flit_of(op(OP_ADD, word_a, 1000));
    send(flit);
    flit = flit_of(op(OP_ADD, word_a, 7), op(OP_FADD, word_b, 64'h3F800000));
    send_at(flit, 1, 0);
    drain();

    // Release one at a time through gaps
    $display("[%0t] ordering: release through gaps", $time);
    for (int s = 1; s <= 5; s += 2) begin
      flit = flit_of(op(OP_XOR, word_b, 64'(s * 17)), op(OP_ADD, word_c, 64'(s)));
      send_at(flit, 2, s);
    end
    for (int s = 0; s <= 4; s += 2) begin
      flit = flit_of(op(OP_XCHG, word_b, 64'(s + 1000)));
      send_at(flit, 2, s);
      wait_flit(flit);
    end
    drain();

    // Duplicates and stale flits
    $display("[%0t] ordering: duplicate and stale", $time);
    flit = flit_of(op(OP_ADD, word_c, 3));
    send_at(flit, 3, 2);
    flit = flit_of(op(OP_ADD, word_c, 300), no_op(), op(OP_ADD, word_a, 1));
    send_at(flit, 3, 2);
    flit = flit_of(op(OP_SMAX, word_c, 64'd12));
    send_at(flit, 3, 0);
    flit = flit_of(op(OP_UMIN, word_c, 64'd7));
    send_at(flit, 3, 1);
    flit = flit_of(op(OP_ADD, word_c, 64'd9));
    send_at(flit, 3, 1);
    flit = flit_of(no_op(), op(OP_ADD, word_c, 64'd9));
    send_at(flit, 3, 0);
    drain();

    // Edges of the window
    $display("[%0t] ordering: window edges", $time);
    flit = flit_of(op(OP_ADD, word_a, 32));
    send_at(flit, 4, 32);
    retried = flit_of(op(OP_ADD, word_a, 33), op(OP_XOR, word_b, 33));
    send_at(retried, 4, 33);
    flit = flit_of(op(OP_ADD, word_a, 2047));
    send_at(flit, 4, 2047);
    flit = flit_of(op(OP_ADD, word_a, 2048), op(OP_ADD, word_c, 1));
    send_at(flit, 4, 2048);
    flit = flit_of(no_op(), no_op(), no_op(), op(OP_ADD, word_a, 4095));
    send_at(flit, 4, 4095);
    for (int s = 0; s < 32; s++) begin
      if (s % 4 == 0) begin
        flit = flit_of(op(OP_ADD, word_b, 64'(s)));
      end else begin
        flit = empty_flit();
      end
      send_at(flit, 4, s);
    end
    wait_flit(retried);
    retried = flit_of(op(OP_ADD, word_a, 33), op(OP_XOR, word_b, 33));
    send_at(retried, 4, 33);
    drain();

    // Sixteen held flits on one slice, freed by one in-order flit
    $display("[%0t] ordering: sixteen held flits freed at once", $time);
    settle();
    for (int s = 1; s <= 15; s++) begin
      flit = flit_of(op(OP_ADD, slice0_words[s % 4], 64'(s)), op(OP_XOR, slice0_words[(s + 1) % 4], 64'(s << 8)));
      send_at(flit, 5, s);
    end
    retried = flit_of(op(OP_ADD, slice0_words[0], 1), op(OP_ADD, slice0_words[1], 1),
                      op(OP_ADD, slice0_words[2], 1));
    send_at(retried, 5, 16);
    wait_flit(retried);
    flit = flit_of(op(OP_XCHG, slice0_words[0], 64'd16), no_op(), op(OP_ADD, slice0_words[3], 64'd16));
    send_at(flit, 5, 16);
    retried = flit_of(op(OP_ADD, word_b, 17));
    send_at(retried, 5, 17);
    wait_flit(retried);
    flit = flit_of(op(OP_ADD, word_c, 1));
    send_at(flit, 6, 1);
    wait_flit(flit);
    if (u_scoreboard.held_count() != 16) begin
      bench_error($sformatf("model holds %0d flits, expected 16", u_scoreboard.held_count()));
    end
    flit = flit_of(op(OP_ADD, slice0_words[0], 1000), op(OP_SMIN, slice0_words[1], 64'd5),
                   op(OP_XCHG, slice0_words[2], 64'd77), op(OP_ADD, slice0_words[3], 64'd3));
    send_at(flit, 5, 0);
    settle();
    retried = flit_of(op(OP_ADD, word_b, 17));
    send_at(retried, 5, 17);
    flit = flit_of(op(OP_ADD, word_c, 1));
    send_at(flit, 6, 1);
    flit = flit_of(op(OP_XCHG, word_c, 64'd55));
    send_at(flit, 6, 0);
    drain();

    // Held appends fill their buffer
    $display("[%0t] ordering: held appends", $time);
    settle();
    flit = flit_of(op(OP_APPEND, 40'd4, 1), op(OP_APPEND, 40'd4, 2), op(OP_APPEND, 40'd4, 3), op(OP_APPEND, 40'd8, 4));
    send_at(flit, 7, 1);
    flit = flit_of(op(OP_APPEND, 40'd8, 5), op(OP_APPEND, 40'd4, 6), op(OP_APPEND, 40'd12, 7), op(OP_APPEND, 40'd4, 8));
    send_at(flit, 7, 2);
    retried = flit_of(op(OP_APPEND, 40'd4, 9));
    send_at(retried, 7, 3);
    wait_flit(retried);
    flit = flit_of(op(OP_APPEND, 40'd4, 10), op(OP_ADD, word_a, 1));
    send_at(flit, 7, 0);
    settle();
    send_at(retried, 7, 3);
    drain();

    // Malformed slots in held and in-order flits
    $display("[%0t] ordering: malformed slots", $time);
    flit = flit_of(op(OP_ADD, word_a, 1), op(4'hE, word_a, 1), op(OP_ADD, word_a + 40'd4, 1), op(OP_FADD, word_b + 40'd2, 1));
    send_at(flit, 8, 1);
    flit = flit_of(op(OP_APPEND, 40'h40, 1), op(OP_XCHG, word_a, 64'd9));
    send_at(flit, 8, 0);
    drain();

    // Two groups on one word
    $display("[%0t] ordering: two groups on one word", $time);
    flit = flit_of(op(OP_ADD, word_c, 1));
    send_at(flit, 9, 1);
    flit = flit_of(op(OP_XCHG, word_c, 50));
    send_at(flit, 10, 1);
    flit = flit_of(op(OP_ADD, word_c, 3));
    send(flit);
    flit = flit_of(op(OP_ADD, word_c, 100));
    send_at(flit, 10, 0);
    flit = flit_of(op(OP_XOR, word_c, 64'hFF));
    send_at(flit, 9, 0);
    drain();

    // Eight groups with two held flits each use every hold slot
    $display("[%0t] ordering: every hold slot", $time);
    settle();
    for (int g = 20; g < 28; g++) begin
      for (int s = 2; s >= 1; s--) begin
        flit = flit_of(op(OP_ADD, address_of(g % 4, g, 3), 64'(s)));
        if (s == 2 && g < 24) begin
          flit.slots[1] = op(OP_APPEND, 40'(4 * (g % 4)), 1);
        end
        send_at(flit, g, s);
      end
    end
    for (int g = 20; g < 28; g++) begin
      flit = flit_of(op(OP_XCHG, address_of(g % 4, g, 3), 64'(g)));
      send_at(flit, g, 0);
    end
    drain();

    // Pairs swapped at full rate
    $display("[%0t] ordering: swapped pairs at full rate", $time);
    settle();
    for (int s = 0; s < 16; s += 2) begin
      flit = flit_of(op(OP_ADD, word_a, 64'(s + 1)), op(OP_ADD, slice0_words[0], 1));
      send_at(flit, 30, s + 1);
      flit = flit_of(op(OP_XOR, word_a, 64'(s)), op(OP_ADD, slice0_words[1], 1));
      send_at(flit, 30, s);
    end
    drain();

    // Wrap of the sequence number
    $display("[%0t] ordering: sequence wrap", $time);
    for (int s = 0; s < 4094; s++) begin
      flit = empty_flit();
      throttle(16);
      send_at(flit, 31, s);
    end
    drain();
    settle();
    flit = flit_of(op(OP_ADD, word_b, 1));
    send_at(flit, 31, 0);
    flit = flit_of(op(OP_XCHG, word_b, 2));
    send_at(flit, 31, 4095);
    flit = flit_of(op(OP_ADD, word_b, 3));
    send_at(flit, 31, 4094);
    flit = flit_of(op(OP_ADD, word_b, 4));
    send_at(flit, 31, 1);
    flit = flit_of(op(OP_ADD, word_b, 5));
    send_at(flit, 31, 4000);
    drain();
    final_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Resets: each alone in mid-traffic, then an access in the first cycle after it
  //--------------------------------------------------------------------------------------------------
  task automatic test_resets();
    flit_t       flit;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          id;

    build_pool(8, 2, 4);
    for (int s = 0; s < 4; s++) begin
      l2_settings[s].fill_delay_max = 40;
      l2_settings[s].ack_delay_max = 30;
      l2_settings[s].writeback_ready_percent = 60;
    end

    // Core reset while egress flits leave every cycle
    $display("[%0t] resets: core reset with an egress flit on the bus", $time);
    flit = flit_of(op(OP_OR, address_of(0, 6, 8)), op(OP_OR, address_of(1, 6, 8)), op(OP_OR, address_of(2, 6, 8)),
                   op(OP_OR, address_of(3, 6, 8)));
    send(flit);
    drain();
    for (int n = 0; n < 48; n++) begin
      flit = flit_of(op(OP_ADD, address_of(0, 6, 8), 64'(n + 1)), op(OP_ADD, address_of(1, 6, 8), 64'(n + 1)),
                     op(OP_ADD, address_of(2, 6, 8, 1), 64'(n + 1)), op(OP_ADD, address_of(3, 6, 8, 1), 64'(n + 1)));
      send(flit);
    end
    begin
      int streak;
      int waited;
      streak = 0;
      waited = 0;
      while (streak < 8 && waited < 200) begin
        @(negedge core_clk);
        streak = d2d_tx_valid ? streak + 1 : 0;
        waited++;
      end
    end
    #(0.1 * core_period);
    if (!d2d_tx_valid) begin
      bench_error("no egress flit on the bus when the core reset was asserted");
    end
    core_rst_n = 1'b0;
    core_resets++;
    $display("[%0t] core reset %0d asserted at cycle %0d", $time, core_resets, core_cycle);
    repeat (6) @(negedge core_clk);
    reset_senders();
    #(0.2 * core_period);
    core_rst_n = 1'b1;
    wait_link_up();
    wait_core_ready();
    take_baseline();

    set_counter(4, 10, 1000);
    set_counter(20, 0, 1234);

    // Core reset in mid-traffic
    $display("[%0t] resets: core reset under traffic", $time);
    background_traffic(40, 14);
    cycles(700);
    stop_traffic();
    u_adapter.turnaround = 1;
    core_reset(6, 0);

    // Queue a flit before the link rises, so it goes with the first credit
    flit = flit_of(op(OP_ADD, address_of(0, (0 * 37 + 0 * 11 + seed) % 128, 1), 1),
                   op(OP_APPEND, 40'd4, 2), op(OP_XCHG, address_of(2, 3, 9), 64'd4),
                   op(OP_FADD, word_address(line_pool[3], 1'b1, 1'b1), 64'h40000000));
    cycles(2);
    send_in_order(flit, 40);
    wait_link_up();
    for (int n = 0; n < 40 && u_adapter.first_flit_cycle < 0; n++) begin
      cycles(1);
    end
    if (u_adapter.first_flit_cycle < 0 || u_adapter.first_flit_cycle != u_adapter.first_credit_cycle) begin
      bench_error($sformatf("first flit after the link rose went at cycle %0d, first credit at %0d",
                            u_adapter.first_flit_cycle, u_adapter.first_credit_cycle));
    end
    wait_flit(flit);
    cycles(20);
    if (u_adapter.credits_since_up < INGRESS_CREDITS + 1) begin
      bench_error($sformatf("%0d ingress credits after the link rose and one flit", u_adapter.credits_since_up));
    end

    // First AHB accesses after core ready, polled back to back
    $display("[%0t] resets: AHB in the first cycles after core ready", $time);
    begin
      bit ready;
      ready = 0;
      while (!ready) begin
        int status_id;
        int limit_id;
        logic [31:0] status;
        bit          status_error;
        bit          limit_error;
        status_id = u_ahb.post(0, REG_STATUS, 0);
        limit_id = u_ahb.post(0, REG_LIMIT + 12'd80, 0);
        u_ahb.collect(status_id, status, status_error, aborted);
        u_ahb.collect(limit_id, data, limit_error, aborted);
        ready = status[0];
        if (ready && limit_error) begin
          bench_error("core register answered ERROR right after core ready was read as set");
        end
        if (ready && !limit_error && data != 32'hFFFFFFFF) begin
          bench_error($sformatf("limit 20 reads %08h after the walk, expected FFFFFFFF", data));
        end
      end
    end
    take_baseline();
    set_counter(20, 0, 1234);

    // Traffic again, checked against the state rebuilt from L2
    background_traffic(40, 14);
    cycles(500);

    // Fabric reset alone, with a core register access in flight and traffic running
    $display("[%0t] resets: fabric reset under traffic", $time);
    id = u_ahb.post(0, REG_HIT_COUNT, 0);
    repeat (3) @(posedge fab_clk);
    fab_reset(5);
    u_ahb.collect(id, data, error, aborted);
    if (!aborted && !error) begin
      $display("[%0t] resets: access in flight completed before the fabric reset", $time);
    end

    // First cycle after the fabric reset ends
    repeat (2) @(posedge fab_clk);
    #0.1;
    id = u_ahb.post(0, REG_ID, 0);
    u_ahb.collect(id, data, error, aborted);
    if (error || data != ID_VALUE) begin
      bench_error($sformatf("ID read in the first cycle after the fabric reset gave %08h error %0d", data, error));
    end
    wait_core_ready();
    reg_check(REG_LIMIT + 12'd80, 32'd1234, "limit kept across the fabric reset");
    reg_check(REG_ID, ID_VALUE, "ID");
    cycles(300);
    stop_traffic();
    drain();
    take_baseline();

    // Core reset ends an AHB access in flight with ERROR
    $display("[%0t] resets: core reset during an AHB access", $time);
    id = u_ahb.post(0, REG_COUNTER + 12'd16, 0);
    while (!(u_ahb.data_valid && u_ahb.data_phase.id == id)) begin
      @(posedge fab_clk);
    end
    #0.2;
    core_rst_n = 1'b0;
    core_resets++;
    u_ahb.collect(id, data, error, aborted);
    if (!error) begin
      bench_error("AHB access in flight at a core reset was not answered ERROR");
    end
    reg_expect_error(0, REG_HIT_COUNT);
    reg_expect_error(1, REG_CONTROL);
    reg_check(REG_ID, ID_VALUE, "ID during core reset");
    repeat (6) @(negedge core_clk);
    reset_senders();
    core_rst_n = 1'b1;
    wait_link_up();
    wait_core_ready();
    take_baseline();

    // Post limit writes from 11 cycles before a short core reset to 4 cycles after it, while the fabric
    // side still sees the core ready. Whether a write lands before the reset or is refused, the walk
    // leaves the limit at its reset value.
    $display("[%0t] resets: limit writes across short core resets", $time);
    for (int offset = -4; offset < 12; offset++) begin
      logic [31:0] limit;
      @(posedge fab_clk);
      fork
        begin
          cycles(offset < 0 ? 0 : offset);
          core_reset(4);
        end
        begin
          cycles(offset < 0 ? -offset : 0);
          id = u_ahb.post(1, REG_LIMIT + 12'd84, 32'h5A5A0000 + 32'(offset + 4));
          u_ahb.collect(id, data, error, aborted);
        end
      join
      wait_core_ready();
      reg_read(REG_LIMIT + 12'd84, limit);
      if (limit != 32'hFFFFFFFF) begin
        bench_error($sformatf("limit 21 reads %08h after a write posted %0d cycles before a core reset", limit,
                              offset));
      end
    end
    take_baseline();

    // A final core reset while fills and writebacks are outstanding
    $display("[%0t] resets: core reset with L2 traffic outstanding", $time);
    for (int s = 0; s < 4; s++) begin
      l2_settings[s].fill_delay_min = 30;
      l2_settings[s].fill_delay_max = 90;
      l2_settings[s].ack_delay_min = 20;
      l2_settings[s].ack_delay_max = 60;
    end
    background_traffic(30, 14);
    cycles(400);
    stop_traffic();
    core_reset(4);
    wait_core_ready();
    take_baseline();
    l2_default();
    background_traffic(30, 14);
    cycles(300);
    stop_traffic();
    final_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Counter and limit accesses while the egress is stalled
  //--------------------------------------------------------------------------------------------------
  // Stall cycles after the register access is posted, well past its wait-state bound
  localparam int STALL_CYCLES = 400;

  // Stop the egress credits and queue flits of appends to counter 3 and adds to cached lines, so that
  // results back up into the append path
  task automatic stall_egress();
    flit_t flit;
    u_adapter.egress_starve = 1;
    for (int n = 0; n < 40; n++) begin
      flit = flit_of(op(OP_APPEND, 40'd3, 64'd1), op(OP_ADD, address_of(n % 4, 112 + n % 4, 3), 64'(n + 1)),
                     op(OP_APPEND, 40'd3, {32'hFFFF0000, 32'd2}), op(OP_ADD, address_of((n + 1) % 4, 116, 3, 1), 64'd1));
      send(flit);
    end
    cycles(300);
    if (u_adapter.pending() == 0) begin
      bench_error("ingress flits did not back up behind the stalled egress");
    end
  endtask

  task automatic release_egress();
    longint flits;
    flits = u_adapter.egress_flits;
    cycles(STALL_CYCLES);
    if (u_adapter.egress_flits != flits) begin
      bench_error("egress flits left while the egress credits were stopped");
    end
    u_adapter.egress_starve = 0;
  endtask

  // One register access, which must end within the wait-state bound while the egress stays stalled
  task automatic stalled_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int    id;
    bit    error;
    bit    aborted;
    string kind;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    id = u_ahb.post(write, address, wdata);
    u_ahb.collect(id, rdata, error, aborted);
    $display("[%0t] ahb: %s of %03h with the egress stalled took %0d wait states", $time, kind, address,
             u_ahb.last_waits);
    if (error || aborted) begin
      bench_error($sformatf("AHB %s of %03h with the egress stalled got error %0d aborted %0d", kind, address, error,
                            aborted));
    end
    if (!u_adapter.egress_starve) begin
      bench_error($sformatf("AHB %s of %03h ended only after the egress credits returned", kind, address));
    end
  endtask

  task automatic stalled_check(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] expected);
    logic [31:0] data;
    stall_egress();
    fork
      release_egress();
      stalled_access(write, address, wdata, data);
    join
    if (!write && data != expected) begin
      bench_error($sformatf("register %03h read %08h with the egress stalled, expected %08h", address, data,
                            expected));
    end
    drain();
  endtask

  // Read and write counter 3 while its own appends wait behind the stall. Every append result and the final
  // value must follow from one serial order of the appends, the read and then the write.
  task automatic stalled_counter_check();
    logic [31:0] start;
    logic [31:0] written;
    logic [31:0] seen;
    logic [31:0] unused;
    logic [31:0] running;
    logic [31:0] value;
    int          count;
    int          split;
    bit          read_found;

    start = u_scoreboard.counter_value[3];
    written = 32'h00500000;
    u_scoreboard.traced_tags.delete();
    u_scoreboard.traced_increments.delete();
    u_scoreboard.traced_counter = 3;
    stall_egress();
    fork
      release_egress();
      begin
        stalled_access(0, REG_COUNTER + 12'd12, 32'd0, seen);
        stalled_access(1, REG_COUNTER + 12'd12, written, unused);
      end
    join
    drain();
    u_scoreboard.traced_counter = -1;

    // Check that every append fits under the largest limit
    count = u_scoreboard.traced_tags.size();
    for (int i = 0; i < count; i++) begin
      if (u_scoreboard.received[u_scoreboard.traced_tags[i]].status != ST_OK) begin
        bench_error($sformatf("append %0d of %0d to counter 3 got status %0d under limit ffffffff", i, count,
                              u_scoreboard.received[u_scoreboard.traced_tags[i]].status));
      end
    end

    // Find the write: the first append that does not go on from the start value
    split = count;
    running = start;
    for (int i = 0; i < count; i++) begin
      value = u_scoreboard.received[u_scoreboard.traced_tags[i]].value[31:0];
      if (value != running) begin
        split = i;
        break;
      end
      running = running + u_scoreboard.traced_increments[i];
    end

    // The read comes before the write
    read_found = 0;
    running = start;
    for (int i = 0; i <= split; i++) begin
      read_found |= seen == running;
      if (i < split) begin
        running = running + u_scoreboard.traced_increments[i];
      end
    end
    if (!read_found) begin
      bench_error($sformatf("counter 3 read %08h, which no serial order of %0d appends from %08h gives", seen,
                            split, start));
    end

    // Appends after the write go on from the written value
    running = written;
    for (int i = split; i < count; i++) begin
      value = u_scoreboard.received[u_scoreboard.traced_tags[i]].value[31:0];
      if (value != running) begin
        bench_error($sformatf("append %0d of %0d to counter 3 returned %08h, expected %08h after the write at %0d",
                              i, count, value, running, split));
        break;
      end
      running = running + u_scoreboard.traced_increments[i];
    end
    $display("[%0t] ahb: counter 3 written after %0d of %0d appends, read %08h", $time, split, count, seen);
    u_scoreboard.counter_value[3] = running;
    reg_check(REG_COUNTER + 12'd12, running, "counter 3 after the appends and the write");
  endtask

  // Cap counter 3 at its own value while its appends wait behind the stall, with a read of the counter on
  // either side of the limit write. Every append result, both reads and the final value must follow from
  // one serial order in which the write sits at one point among the appends.
  task automatic stalled_limit_check();
    logic [31:0] start;
    logic [31:0] old_limit;
    logic [31:0] new_limit;
    logic [31:0] earlier_read;
    logic [31:0] later_read;
    logic [31:0] limit_seen;
    logic [31:0] unused;
    logic [31:0] final_value;
    logic [31:0] value;
    logic [31:0] limit;
    logic [31:0] increment;
    logic [1:0]  status;
    logic [1:0]  closest_status;
    logic [31:0] closest_value;
    result_t     result;
    int          count;
    int          split;
    int          reach;
    int          closest;
    int          closest_reach;
    int          refused;
    bit          fits;
    bit          earlier_found;
    bit          later_found;

    start = 32'd2000;
    old_limit = 32'd2100;
    set_counter(3, start, old_limit);
    u_scoreboard.traced_tags.delete();
    u_scoreboard.traced_increments.delete();
    u_scoreboard.traced_counter = 3;
    stall_egress();
    fork
      release_egress();
      begin
        stalled_access(0, REG_COUNTER + 12'd12, 32'd0, earlier_read);
        new_limit = earlier_read;
        stalled_access(1, REG_LIMIT + 12'd12, new_limit, unused);
        stalled_access(0, REG_COUNTER + 12'd12, 32'd0, later_read);
        stalled_access(0, REG_LIMIT + 12'd12, 32'd0, limit_seen);
      end
    join
    drain();
    u_scoreboard.traced_counter = -1;
    if (limit_seen != new_limit) begin
      bench_error($sformatf("limit 3 read %08h with the egress stalled, after a write of %08h", limit_seen,
                            new_limit));
    end

    // Try the write after each number of appends in turn
    count = u_scoreboard.traced_tags.size();
    split = -1;
    closest = 0;
    closest_reach = -1;
    closest_status = ST_OK;
    closest_value = '0;
    final_value = start;
    for (int position = 0; position <= count && split < 0; position++) begin
      value = start;
      limit = old_limit;
      earlier_found = 0;
      later_found = 0;
      reach = count;
      for (int i = 0; i <= count; i++) begin
        if (i == position) begin
          limit = new_limit;
        end
        earlier_found |= i <= position && value == earlier_read;
        later_found |= i >= position && value == later_read;
        if (i == count) begin
          break;
        end
        increment = u_scoreboard.traced_increments[i];
        result = u_scoreboard.received[u_scoreboard.traced_tags[i]];
        fits = {1'b0, value} + {1'b0, increment} <= {1'b0, limit};
        status = fits ? ST_OK : ST_LIMIT;
        if (result.status != status || result.value != {32'd0, value}) begin
          reach = i;
          if (reach > closest_reach) begin
            closest = position;
            closest_reach = reach;
            closest_status = status;
            closest_value = value;
          end
          break;
        end
        if (fits) begin
          value = value + increment;
        end
      end
      if (reach == count && earlier_found && later_found) begin
        split = position;
        final_value = value;
      end else if (reach == count && closest_reach < count) begin
        closest = position;
        closest_reach = count;
      end
    end

    // Report the order that came closest when none fits
    if (split < 0 && closest_reach < count) begin
      result = u_scoreboard.received[u_scoreboard.traced_tags[closest_reach]];
      bench_error({$sformatf("append %0d of %0d to counter 3 got status %0d value %08h, ", closest_reach, count,
                             result.status, result.value[31:0]),
                   $sformatf("but the closest order, with the limit write after %0d appends, ", closest),
                   $sformatf("gives status %0d value %08h", closest_status, closest_value)});
    end else if (split < 0) begin
      bench_error({$sformatf("counter 3 read %08h before and %08h after its limit write, ", earlier_read, later_read),
                   $sformatf("but the results first fit a write after %0d of %0d appends", closest, count)});
    end

    // Check that the write fell among the appends, or the case has tested nothing
    if (split >= 0) begin
      refused = 0;
      for (int i = 0; i < count; i++) begin
        refused += int'(u_scoreboard.received[u_scoreboard.traced_tags[i]].status == ST_LIMIT);
      end
      $display("[%0t] ahb: limit 3 lowered from %0d to %0d after %0d of %0d appends, %0d answered LIMIT", $time,
               old_limit, new_limit, split, count, refused);
      if (split == 0 || split == count) begin
        bench_error($sformatf("limit 3 write fell after %0d of %0d appends, not among them", split, count));
      end
    end

    // Read back the final value and limit
    if (split >= 0) begin
      u_scoreboard.counter_value[3] = final_value;
      reg_check(REG_COUNTER + 12'd12, final_value, "counter 3 after the appends and the limit write");
    end
    u_scoreboard.counter_limit[3] = new_limit;
    reg_check(REG_LIMIT + 12'd12, new_limit, "limit 3 after the appends");
  endtask

  // Write counter 3 to one below its limit while its groups of +1 and +2 wait behind the stall. The group
  // after the write was judged to fit whole from the old value, and now only its +1 fits. Every result and
  // the final value must follow from one serial order with the write between two flits.
  task automatic stalled_counter_limit_check();
    logic [31:0] start;
    logic [31:0] limit;
    logic [31:0] written;
    logic [31:0] unused;
    logic [31:0] running;
    logic [31:0] increment;
    logic [1:0]  status;
    result_t     result;
    int          count;
    int          split;
    int          refused;
    bit          fits;

    start = 32'd3000;
    limit = 32'd3600;
    written = limit - 32'd1;
    set_counter(3, start, limit);
    u_scoreboard.traced_tags.delete();
    u_scoreboard.traced_increments.delete();
    u_scoreboard.traced_counter = 3;
    stall_egress();
    fork
      release_egress();
      stalled_access(1, REG_COUNTER + 12'd12, written, unused);
    join
    drain();
    u_scoreboard.traced_counter = -1;

    // Find the first append that does not go on from the start value
    count = u_scoreboard.traced_tags.size();
    split = count;
    running = start;
    for (int i = 0; i < count; i++) begin
      increment = u_scoreboard.traced_increments[i];
      result = u_scoreboard.received[u_scoreboard.traced_tags[i]];
      fits = {1'b0, running} + {1'b0, increment} <= {1'b0, limit};
      status = fits ? ST_OK : ST_LIMIT;
      if (result.status != status || result.value != {32'd0, running}) begin
        split = i;
        break;
      end
      if (fits) begin
        running = running + increment;
      end
    end
    if (split == 0 || split == count) begin
      bench_error($sformatf("counter 3 write fell after %0d of %0d appends, not among them", split, count));
    end

    // Check that a whole flit follows the write
    if (split + 1 < count) begin
      if (u_scoreboard.traced_increments[split] != 32'd1
          || u_scoreboard.traced_increments[split + 1] != 32'd2) begin
        bench_error($sformatf("counter 3 write fell inside a flit's group, before append %0d of %0d", split, count));
      end
    end

    // Follow the written value under the same limit
    running = written;
    refused = 0;
    for (int i = split; i < count; i++) begin
      increment = u_scoreboard.traced_increments[i];
      result = u_scoreboard.received[u_scoreboard.traced_tags[i]];
      fits = {1'b0, running} + {1'b0, increment} <= {1'b0, limit};
      status = fits ? ST_OK : ST_LIMIT;
      if (result.status != status || result.value != {32'd0, running}) begin
        bench_error({$sformatf("append %0d of %0d to counter 3 got status %0d value %08h, ", i, count, result.status,
                               result.value[31:0]),
                     $sformatf("expected status %0d value %08h after the write at %0d", status, running, split)});
        break;
      end
      refused += int'(!fits);
      if (fits) begin
        running = running + increment;
      end
    end
    $display("[%0t] ahb: counter 3 set to %0d under limit %0d after %0d of %0d appends, %0d answered LIMIT", $time,
             written, limit, split, count, refused);

    // Read back the final value
    u_scoreboard.counter_value[3] = running;
    reg_check(REG_COUNTER + 12'd12, running, "counter 3 after its write near the limit");
  endtask

  task automatic test_egress_stall();
    flit_t flit;
    $display("[%0t] ahb: counter and limit accesses with the egress stalled", $time);

    // Warm the lines that the adds use
    for (int i = 0; i < 4; i++) begin
      flit = flit_of(op(OP_OR, address_of(0, 112 + i, 3)), op(OP_OR, address_of(1, 112 + i, 3)),
                     op(OP_OR, address_of(2, 112 + i, 3)), op(OP_OR, address_of(3, 112 + i, 3)));
      send(flit);
      flit = flit_of(op(OP_OR, address_of(i, 116, 3, 1)));
      send(flit);
    end
    drain();
    set_counter(3, 32'd1000, 32'hFFFFFFFF);
    set_counter(40, 32'h12340040, 32'h50000000);
    set_counter(41, 32'd7, 32'h00410041);
    set_counter(42, 32'd0, 32'hFFFFFFFF);

    // Time each access in a stall of its own
    stalled_check(0, REG_COUNTER + 12'd160, 32'd0, 32'h12340040);
    stalled_check(0, REG_LIMIT + 12'd164, 32'd0, 32'h00410041);
    stalled_check(1, REG_COUNTER + 12'd168, 32'd9, 32'd0);
    u_scoreboard.counter_value[42] = 32'd9;
    reg_check(REG_COUNTER + 12'd168, 32'd9, "counter 42 written with the egress stalled");
    stalled_counter_check();
    stalled_limit_check();
    stalled_counter_limit_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // AHB registers, counters and flush
  //--------------------------------------------------------------------------------------------------
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    int          writebacks;
    int          ids [$];
    flit_t       flit;
    bit          error;
    bit          aborted;

    // Identity, status and refused transfers
    $display("[%0t] ahb: identity and refused transfers", $time);
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_STATUS, 32'd1, "STATUS at rest");
    reg_expect_error(0, REG_ID, 3'd0);
    reg_expect_error(0, REG_ID, 3'd1);
    reg_expect_error(1, REG_LIMIT, 3'd1);
    reg_expect_error(0, 12'h002);
    reg_expect_error(0, 12'h101);
    reg_expect_error(0, 12'h020);
    reg_expect_error(0, 12'h0FC);
    reg_expect_error(1, 12'h300);
    reg_expect_error(0, 12'hFFC);
    reg_check(REG_COUNTER + 12'h0FC, 32'd0, "counter 63");
    reg_check(REG_LIMIT + 12'h0FC, 32'hFFFFFFFF, "limit 63");

    // Idle and unselected transfers get no wait and no error
    ids.delete();
    ids.push_back(u_ahb.post(0, REG_ID, 0, 3'd2, 2'b00, 1));
    ids.push_back(u_ahb.post(1, REG_LIMIT, 32'h1, 3'd2, 2'b10, 0));
    foreach (ids[i]) begin
      u_ahb.collect(ids[i], data, error, aborted);
    end
    reg_check(REG_LIMIT, 32'hFFFFFFFF, "limit 0 after an unselected write");

    // Counter and limit table, written and read back to back
    $display("[%0t] ahb: counter table", $time);
    for (int i = 0; i < 64; i++) begin
      void'(u_ahb.post(1, REG_COUNTER + 12'(4 * i), 32'(i * 3)));
      void'(u_ahb.post(1, REG_LIMIT + 12'(4 * i), 32'(1000 + i * 7)));
      u_scoreboard.counter_value[i] = 32'(i * 3);
      u_scoreboard.counter_limit[i] = 32'(1000 + i * 7);
    end
    ids.delete();
    for (int i = 0; i < 64; i++) begin
      ids.push_back(u_ahb.post(0, REG_COUNTER + 12'(4 * i), 0));
      ids.push_back(u_ahb.post(0, REG_LIMIT + 12'(4 * i), 0));
    end
    for (int i = 0; i < 64; i++) begin
      u_ahb.collect(ids[2 * i], data, error, aborted);
      if (error || data != 32'(i * 3)) begin
        bench_error($sformatf("counter %0d reads %08h error %0d", i, data, error));
      end
      u_ahb.collect(ids[2 * i + 1], data, error, aborted);
      if (error || data != 32'(1000 + i * 7)) begin
        bench_error($sformatf("limit %0d reads %08h error %0d", i, data, error));
      end
    end

    // Appends up to the limit and past it
    set_counter(4, 990, 1000);
    for (int n = 0; n < 6; n++) begin
      flit = flit_of(op(OP_APPEND, 40'd4, 3), op(OP_APPEND, 40'd4, 1));
      send(flit);
    end
    drain();
    check_counters();

    // Error capture
    $display("[%0t] ahb: error capture", $time);
    // Only the valid bit is defined after a clear
    reg_write(REG_CONTROL, 32'd2);
    reg_read(REG_ERROR_INFO, data);
    if (data[0] || data[31:25] != 0) begin
      bench_error($sformatf("ERROR_INFO reads %08h after a clear", data));
    end
    u_scoreboard.clear_error_capture();
    flit = flit_of(op(OP_ADD, address_of(1, 1, 1), 1), no_op(), op(OP_ADD, address_of(1, 1, 1) + 40'd4, 1));
    flit.group = 8'h5A;
    flit.sequence_number = 12'h123;
    send(flit);
    drain();
    reg_check(REG_ERROR_INFO, {7'd0, u_scoreboard.first_error_info}, "ERROR_INFO of a malformed slot");
    reg_check(REG_STATUS, 32'd5, "STATUS with an error captured");
    flit = flit_of(op(4'hF, address_of(1, 1, 1), 1));
    send(flit);
    drain();
    reg_check(REG_ERROR_INFO, {7'd0, u_scoreboard.first_error_info}, "ERROR_INFO keeps the first error");
    reg_write(REG_CONTROL, 32'd2);
    u_scoreboard.clear_error_capture();
    reg_check(REG_STATUS, 32'd1, "STATUS after clear");
    flit = flit_of(no_op(), op(OP_ADD, address_of(1, 1, 1), 1));
    send_at(flit, 9, 4000);
    drain();
    reg_check(REG_ERROR_INFO, {7'd0, u_scoreboard.first_error_info}, "ERROR_INFO of a stale flit");
    reg_write(REG_CONTROL, 32'd2);
    u_scoreboard.clear_error_capture();
    flit = flit_of(op(OP_ADD, address_of(1, 1, 1), 1));
    send_at(flit, 10, 3);
    flit = flit_of(no_op(), no_op(), no_op(), op(OP_ADD, address_of(1, 1, 1), 2));
    send_at(flit, 10, 3);
    cycles(40);
    reg_check(REG_ERROR_INFO, {7'd0, u_scoreboard.first_error_info}, "ERROR_INFO of a duplicate");
    for (int s = 0; s < 3; s++) begin
      flit = flit_of(op(OP_ADD, address_of(1, 1, 1), 1));
      send_at(flit, 10, s);
    end
    drain();

    // Idle flush, then the lines stay valid and clean
    $display("[%0t] ahb: idle flush", $time);
    for (int i = 0; i < 64; i++) begin
      flit = flit_of(op(OP_ADD, address_of(i % 4, i, 2), 64'(i)), op(OP_XOR, address_of(i % 4, i, 2, 1), 64'(i)));
      throttle(10);
      send(flit);
    end
    drain();
    flush_unit();
    void'(u_scoreboard.check_memory());
    writebacks = u_l2_0.writebacks_accepted + u_l2_1.writebacks_accepted + u_l2_2.writebacks_accepted
                 + u_l2_3.writebacks_accepted;
    flush_unit();
    if (u_l2_0.writebacks_accepted + u_l2_1.writebacks_accepted + u_l2_2.writebacks_accepted
        + u_l2_3.writebacks_accepted != writebacks) begin
      bench_error("a flush of clean lines wrote back");
    end
    read_hits(hits_before, misses_before);
    for (int i = 0; i < 64; i++) begin
      flit = flit_of(op(OP_OR, address_of(i % 4, i, 2), 64'd0));
      throttle(10);
      send(flit);
    end
    drain();
    read_hits(hits_after, misses_after);
    if (hits_after - hits_before != 64 || misses_after != misses_before) begin
      bench_error($sformatf("after a flush 64 reads gave %0d hits and %0d misses", hits_after - hits_before,
                            misses_after - misses_before));
    end

    // Flush under traffic: every result that left before the command is in L2 after it
    $display("[%0t] ahb: flush under traffic", $time);
    build_pool(10, 3, 0);
    for (int s = 0; s < 4; s++) begin
      l2_settings[s].ack_delay_max = 40;
      l2_settings[s].writeback_ready_percent = 50;
    end
    u_scoreboard.history_enable = 1;
    background_traffic(30, 12);
    cycles(400);
    u_scoreboard.flush_accepted();
    reg_write(REG_CONTROL, 32'd1);
    void'(u_ahb.post(1, REG_CONTROL, 32'd1));
    begin
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[1] && polls < 3000);
    end
    void'(u_scoreboard.check_flushed_under_traffic());
    cycles(100);
    stop_traffic();
    u_scoreboard.history_enable = 0;
    drain();
    l2_default();

    // Move the last update of a line at index 0 across the start of a flush walk, one cycle a step, then
    // evict the line, so that a write that the walk overtakes would be lost from L2. Post the command
    // right after a fabric edge, because the master starts it on the next one, so that the step does not
    // depend on where the last drain ended.
    $display("[%0t] ahb: flush walks meeting the last update of a line", $time);
    for (int offset = 0; offset < 32; offset++) begin
      logic [31:0] status;
      int          flush_id;
      int          line_tag;
      line_tag = 4 + offset % 2;
      flit = flit_of(op(OP_ADD, address_of(0, 0, line_tag), 1), op(OP_ADD, address_of(1, 0, line_tag), 1),
                     op(OP_ADD, address_of(2, 0, line_tag), 1), op(OP_ADD, address_of(3, 0, line_tag), 1));
      send(flit);
      drain();
      @(posedge fab_clk);
      flush_id = u_ahb.post(1, REG_CONTROL, 32'd1);
      cycles(offset);
      flit = flit_of(op(OP_ADD, address_of(0, 0, line_tag, 1), 64'(offset)),
                     op(OP_XOR, address_of(1, 0, line_tag), 64'(offset)),
                     op(OP_ADD, address_of(2, 0, line_tag, 1), 64'(offset)),
                     op(OP_XOR, address_of(3, 0, line_tag), 64'(offset)));
      send(flit);
      u_ahb.collect(flush_id, data, error, aborted);
      if (error) begin
        bench_error("flush command answered ERROR");
      end
      do begin
        reg_read(REG_STATUS, status);
      end while (status[1]);
      drain();
    end

    test_egress_stall();

    // Core registers refuse access until the walks end after a core reset
    $display("[%0t] ahb: accesses during and right after the walks", $time);
    core_reset(5, 0);
    begin
      bit          ready;
      bit          seen_refusal;
      logic [31:0] status;
      int          polls;

      // Wait until the fabric side has seen the reset
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[0] && polls < 100);
      if (status[0]) begin
        bench_error("core-ready bit still set long after a core reset");
      end
      ready = 0;
      seen_refusal = 0;
      while (!ready) begin
        int          status_id;
        int          limit_id;
        int          flush_id;
        bit          status_error;
        bit          limit_error;
        bit          flush_error;
        status_id = u_ahb.post(0, REG_STATUS, 0);
        limit_id = u_ahb.post(1, REG_LIMIT + 12'd12, 32'd777);
        u_ahb.collect(status_id, status, status_error, aborted);
        u_ahb.collect(limit_id, data, limit_error, aborted);
        ready = status[0];
        seen_refusal |= limit_error;
        if (!ready && !limit_error) begin
          $display("[%0t] ahb: limit write went through while core ready read as clear", $time);
        end
        if (ready && limit_error) begin
          bench_error("limit write answered ERROR right after core ready was read as set");
        end
        if (ready) begin
          flush_id = u_ahb.post(1, REG_CONTROL, 32'd1);
          u_ahb.collect(flush_id, data, flush_error, aborted);
          if (flush_error) begin
            bench_error("flush right after core ready answered ERROR");
          end
        end
      end
      if (!seen_refusal) begin
        bench_error("no core register access was refused during the walks");
      end
    end
    wait_link_up();
    wait_core_ready();
    take_baseline();
    u_scoreboard.counter_limit[3] = 32'd777;
    reg_check(REG_LIMIT + 12'd12, 32'd777, "limit written in the first cycle after core ready");
    final_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Forwarding between dependent operations at every distance
  //--------------------------------------------------------------------------------------------------
  task automatic test_forwarding();
    logic [3:0]  firsts [] = '{OP_ADD, OP_FADD, OP_XCHG, OP_CAS32, OP_FMIN, OP_SMAX, OP_FADD, OP_UMAX};
    logic [3:0]  seconds [] = '{OP_ADD, OP_FADD, OP_XOR, OP_CAS32, OP_FMAX, OP_FADD, OP_UMIN, OP_SMIN};
    logic [39:0] word;
    logic [39:0] targets [4];
    flit_t       flit;

    // Warm the lines
    for (int s = 0; s < 4; s++) begin
      flit = flit_of(op(OP_OR, address_of(s, 3, 1)), op(OP_OR, address_of(s, 4, 1)));
      send(flit);
    end
    drain();

    // Back to back on one word every cycle, one op a flit and four a flit
    $display("[%0t] forwarding: back to back", $time);
    word = address_of(0, 3, 1);
    for (int n = 0; n < 24; n++) begin
      flit = flit_of(op(OP_ADD, word, 64'(n + 1)));
      send(flit);
    end
    for (int n = 0; n < 8; n++) begin
      flit = flit_of(op(OP_ADD, word, 1), op(OP_XOR, word, 64'hF0), op(OP_SMIN, word, 64'(n * 1000)),
                     op(OP_UMAX, word, 64'(n)));
      send(flit);
    end
    for (int n = 0; n < 12; n++) begin
      flit = flit_of(op(OP_FADD, word, 64'h3F800000));
      send(flit);
    end
    for (int n = 0; n < 4; n++) begin
      flit = flit_of(op(OP_FADD, word, 64'h3F800000), op(OP_FADD, word + 40'd4, 64'h40000000),
                     op(OP_FADD, word, 64'h3F000000), op(OP_ADD, word, 64'd1));
      send(flit);
    end
    drain();

    // Pairs at distances 0 to 7 on the same word, the other half, the other word and another line
    $display("[%0t] forwarding: pairs at every distance", $time);
    for (int s = 0; s < 4; s++) begin
      word = address_of(s, 3, 1);
      targets[0] = word;
      targets[1] = word + 40'd4;
      targets[2] = address_of(s, 3, 1, 1);
      targets[3] = address_of(s, 4, 1);
      for (int p = 0; p < firsts.size(); p++) begin
        for (int gap = 0; gap < 8; gap++) begin
          logic [39:0] second_address;
          logic [63:0] first_operand;
          logic [63:0] second_operand;
          second_address = targets[(p + gap + s) % 4];
          if (!is_word32(seconds[p]) && second_address[2]) begin
            second_address[2] = 1'b0;
          end
          first_operand = is_word32(firsts[p]) ? {random_float(), random_float()} : random_wide();
          second_operand = is_word32(seconds[p]) ? {random_float(), random_float()} : random_wide();
          if (firsts[p] == OP_CAS32) begin
            logic [63:0] current;
            current = u_scoreboard.reference_word(word[39:3]);
            first_operand = {$urandom(), current[31:0]};
          end
          if (gap == 0) begin
            flit = flit_of(op(firsts[p], word, first_operand), op(seconds[p], second_address, second_operand));
            send(flit);
          end else begin
            flit = flit_of(op(firsts[p], word, first_operand));
            send(flit);
            u_adapter.push_idle(gap - 1);
            flit = flit_of(op(seconds[p], second_address, second_operand));
            send(flit);
          end
          u_adapter.push_idle(3);
          throttle(4);
        end
        drain();
      end
    end

    // Dependent chains on two slices at once
    $display("[%0t] forwarding: chains", $time);
    for (int n = 0; n < 40; n++) begin
      flit = flit_of(op(n % 3 == 0 ? OP_FADD : OP_ADD, address_of(1, 3, 1), n % 3 == 0 ? 64'h3FC00000 : 64'd3),
                     op(OP_FADD, address_of(2, 3, 1, 0, 1), 64'h3F800000),
                     op(n % 2 == 0 ? OP_CAS32 : OP_FMAX, address_of(1, 3, 1, 0, 1), {32'h40400000, 32'h3F800000}));
      send(flit);
      if (n % 5 == 4) begin
        u_adapter.push_idle(n % 7);
      end
    end
    drain();
    final_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Feedthrough across core resets
  //--------------------------------------------------------------------------------------------------
  task automatic test_feedthrough();
    u_feedthrough.enable = 1;
    build_pool(6, 2, 2);
    background_traffic(30, 10);
    cycles(400);
    u_feedthrough.valid_percent = 100;
    cycles(100);
    u_feedthrough.valid_percent = 0;
    cycles(100);
    u_feedthrough.valid_percent = 50;
    stop_traffic();
    core_reset(4);
    wait_core_ready();
    take_baseline();
    background_traffic(30, 10);
    cycles(300);
    stop_traffic();
    core_reset(9);
    cycles(50);
    fab_reset(4);
    wait_core_ready();
    take_baseline();
    u_feedthrough.valid_percent = 90;
    background_traffic(30, 10);
    cycles(300);
    stop_traffic();
    core_reset(5, 0);
    wait_link_up();
    wait_core_ready();
    take_baseline();
    cycles(200);
    final_check();
    if (u_feedthrough.data_checked < 1000) begin
      bench_error($sformatf("only %0d feedthrough beats checked", u_feedthrough.data_checked));
    end
  endtask

  //--------------------------------------------------------------------------------------------------
  // FP32 special values, compare-swap and appends
  //--------------------------------------------------------------------------------------------------
  task automatic test_fp_cas();
    flit_t flit;
    int    count;
    int    size;

    $display("[%0t] fp_cas: FADD, FMIN and FMAX over special values", $time);
    size = float_specials.size();
    count = 0;
    for (int a = 0; a < size; a++) begin
      for (int b = 0; b < size; b++) begin
        logic [31:0] x;
        logic [31:0] y;
        logic [39:0] word;
        logic [39:0] other;
        x = float_specials[a];
        y = float_specials[b];
        word = address_of(count % 4, 40 + (count / 4) % 8, 2);
        other = address_of(count % 4, 40 + (count / 4) % 8, 2, 1);
        flit = flit_of(op(OP_XCHG, word, {x, x}), op(OP_FADD, word, {32'd0, y}),
                       op(OP_FMIN, word + 40'd4, {32'hFFFFFFFF, y}), op(OP_OR, word, 64'd0));
        throttle(10);
        send(flit);
        flit = flit_of(op(OP_XCHG, other, {x, x}), op(OP_FMAX, other, {32'd0, y}),
                       op(OP_FADD, other + 40'd4, {32'd0, y}), op(OP_AND, other, 64'hFFFFFFFFFFFFFFFF));
        send(flit);
        count++;
      end
    end
    drain();

    // Rounding ties and carries
    $display("[%0t] fp_cas: rounding", $time);
    for (int n = 0; n < 200; n++) begin
      logic [31:0] x;
      logic [31:0] y;
      x = {1'($urandom_range(1)), 8'($urandom_range(120, 140)), 23'($urandom())};
      y = {1'($urandom_range(1)), 8'(x[30:23] - 8'($urandom_range(0, 26))), 23'($urandom())};
      if (n % 4 == 0) begin
        y[22:0] = x[22:0];
      end
      flit = flit_of(op(OP_XCHG, address_of(n % 4, 50, 2), {y, x}), op(OP_FADD, address_of(n % 4, 50, 2), {32'd0, y}),
                     op(OP_FADD, address_of(n % 4, 50, 2) + 40'd4, {32'd0, x}), op(OP_OR, address_of(n % 4, 50, 2), 64'd0));
      throttle(10);
      send(flit);
    end
    drain();

    // Compare-swap success and failure on both halves
    $display("[%0t] fp_cas: compare-swap", $time);
    for (int n = 0; n < 64; n++) begin
      logic [39:0] word;
      logic [31:0] low;
      logic [31:0] high;
      word = address_of(n % 4, 60 + n % 3, 2);
      low = $urandom();
      high = (n % 5 == 0) ? low : $urandom();
      flit = flit_of(op(OP_XCHG, word, {high, low}),
                     op(OP_CAS32, word, {$urandom(), (n % 2 == 0) ? low : ~low}),
                     op(OP_CAS32, word + 40'd4, {$urandom(), (n % 3 == 0) ? high : high + 32'd1}),
                     op(OP_CAS32, word + 40'd4, {32'h7FC00000, (n % 4 == 0) ? 32'h7FC00000 : high}));
      throttle(10);
      send(flit);
    end
    drain();

    // Appends at full rate, to one counter and to several
    $display("[%0t] fp_cas: appends", $time);
    set_counter(4, 0, 300);
    set_counter(8, 32'hFFFFFFE0, 32'hFFFFFFFF);
    set_counter(12, 0, 32'hFFFFFFFF);
    set_counter(60, 100, 100);
    for (int n = 0; n < 160; n++) begin
      logic [39:0] counter;
      counter = (n < 40) ? 40'd4 : 40'd12;
      flit = flit_of(op(OP_APPEND, counter, {$urandom(), 32'(n % 7)}), op(OP_APPEND, counter, 64'd1),
                     op(OP_APPEND, counter, 64'd2), op(OP_APPEND, counter, {32'hFFFFFFFF, 32'd3}));
      send(flit);
      throttle(12);
    end
    for (int n = 0; n < 40; n++) begin
      flit = flit_of(op(OP_APPEND, 40'd8, 64'(n % 9)), op(OP_APPEND, 40'd12, 64'd1),
                     op(OP_APPEND, 40'd60, 64'(n % 2)), op(OP_APPEND, 40'd8, 64'h10));
      send(flit);
    end
    // Append and error results pile up in the top while egress is starved
    u_adapter.egress_starve = 1;
    for (int n = 0; n < 48; n++) begin
      flit = flit_of(op(OP_APPEND, 40'd20, 64'd1), op(OP_APPEND, 40'd24, 64'd1),
                     op(4'hE, address_of(n % 4, 62, 2), 64'd0), op(OP_APPEND, 40'd20, 64'd2));
      send(flit);
    end
    cycles(300);

    // Give one egress credit at a time while results wait
    u_adapter.egress_cap = 1;
    u_adapter.measure_turnaround = 1;
    u_adapter.egress_starve = 0;
    while (u_adapter.turnaround_count < 12) begin
      @(negedge core_clk);
    end
    u_adapter.measure_turnaround = 0;
    u_adapter.egress_cap = EGRESS_CREDITS;
    $display("[%0t] fp_cas: egress credit turned into a flit within %0d cycles", $time, u_adapter.turnaround_max);
    if (u_adapter.turnaround_max > 3) begin
      bench_error($sformatf("an egress credit launched in cycle t gave a flit sampled %0d cycles later, not 3",
                            u_adapter.turnaround_max));
    end
    drain();
    flit = flit_of(op(OP_APPEND, 40'h40, 64'd1), op(OP_APPEND, 40'h1000000004, 64'd1),
                   op(OP_APPEND, 40'd4, 64'hFFFFFFFF), op(OP_APPEND, 40'd4, 64'd0));
    send(flit);
    for (int n = 0; n < 24; n++) begin
      flit = flit_of(op(OP_APPEND, 40'(4 * (n % 16)), 64'd1), op(OP_APPEND, 40'(4 * ((n + 5) % 16)), 64'd2),
                     op(OP_ADD, address_of(n % 4, 61, 2), 64'd1), op(OP_APPEND, 40'(4 * (n % 16)), 64'd3));
      send(flit);
    end
    drain();
    final_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Conflicts: shared indices, full miss entries and writeback order
  //--------------------------------------------------------------------------------------------------
  // Fill the reservation table of one slice with 32 held operations and a batch parked behind a slow fill
  task automatic fill_reservations(int s, int group, int index);
    flit_t       flit;
    logic [39:0] line_a;
    logic [11:0] first;
    settle();
    line_a = address_of(s, index, 5);
    first = next_sequence[group];
    l2_settings[s].slow_enable = 1;
    l2_settings[s].slow_line = line_a[39:4];
    l2_settings[s].slow_delay = 400;
    for (int q = 1; q <= HOLD_SLOTS; q++) begin
      flit = flit_of(op(OP_ADD, address_of(s, index + 1 + q % 4, 5), 64'(q)),
                     op(OP_XOR, address_of(s, index + 5, 5 + q % 2, 1), 64'(q)));
      send_at(flit, group, int'(first + 12'(q)));
    end
    for (int n = 0; n < 18; n++) begin
      flit = flit_of(op(OP_ADD, line_a, 64'(n)), op(OP_ADD, line_a + 40'd8, 64'(n)),
                     op(OP_XOR, line_a, 64'(n << 4)), op(OP_FADD, line_a + 40'd12, 64'h3F800000));
      send(flit);
    end
    flit = flit_of(op(OP_XCHG, address_of(s, index + 5, 5, 1), 64'd77));
    send_at(flit, group, int'(first));
    next_sequence[group] = first + 12'd17;
    drain(4000);
    l2_settings[s].slow_enable = 0;
    cycles(2);
  endtask

  // Wait until slice 1 has nothing open at its L2 port, so that a count starts from zero
  task automatic quiet_writebacks();
    int waited;
    waited = 0;
    cycles(40);
    while (u_l2_1.writes.size() != 0 || l2_wb_valid[1]) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        abort_run("slice 1 writebacks never settled");
      end
    end
  endtask

  // Withhold the write acknowledgements of slice 1 until it has presented all it may, and check that it
  // keeps exactly WRITEBACKS_OPEN unacknowledged
  task automatic count_open_writebacks(string cause);
    int waited;
    waited = 0;
    while (u_l2_1.writes.size() < WRITEBACKS_OPEN && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    cycles(100);
    $display("[%0t] conflicts: slice 1 kept %0d writebacks unacknowledged on %s", $time, u_l2_1.most_writes, cause);
    if (u_l2_1.most_writes != WRITEBACKS_OPEN || u_l2_1.writes.size() != WRITEBACKS_OPEN) begin
      bench_error($sformatf("slice 1 kept at most %0d writebacks unacknowledged on %s (%0d after the wait), expected %0d",
                            u_l2_1.most_writes, cause, u_l2_1.writes.size(), WRITEBACKS_OPEN));
    end
    u_l2_1.ack_hold = 0;
  endtask

  // Twelve dirty lines of slice 1, at indexes 1, 4, ..., 34, are evicted and then flushed
  task automatic writeback_limit();
    flit_t flit;
    settle();
    for (int i = 0; i < 12; i += 4) begin
      flit = flit_of(op(OP_ADD, address_of(1, 1 + 3 * i, 40), 64'(i + 1)),
                     op(OP_ADD, address_of(1, 4 + 3 * i, 40, 1), 64'(i + 2)),
                     op(OP_ADD, address_of(1, 7 + 3 * i, 40), 64'(i + 3)),
                     op(OP_ADD, address_of(1, 10 + 3 * i, 40, 1), 64'(i + 4)));
      send(flit);
    end
    drain();
    quiet_writebacks();

    // Evict each with a missing line of its index
    u_l2_1.ack_hold = 1;
    u_l2_1.most_writes = 0;
    l2_settings[1].writeback_ready_percent = 50;
    for (int i = 0; i < 12; i += 4) begin
      flit = flit_of(op(OP_XOR, address_of(1, 1 + 3 * i, 41), 64'(i + 5)),
                     op(OP_XOR, address_of(1, 4 + 3 * i, 41, 1), 64'(i + 6)),
                     op(OP_XOR, address_of(1, 7 + 3 * i, 41), 64'(i + 7)),
                     op(OP_XOR, address_of(1, 10 + 3 * i, 41, 1), 64'(i + 8)));
      send(flit);
    end
    count_open_writebacks("evictions");
    drain();
    quiet_writebacks();

    // Flush the twelve lines that replaced them
    u_l2_1.ack_hold = 1;
    u_l2_1.most_writes = 0;
    reg_write(REG_CONTROL, 32'd1);
    count_open_writebacks("the flush walk");
    begin
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
        if (polls > 2000) begin
          abort_run("flush busy never cleared");
        end
      end while (status[1]);
    end
    void'(u_scoreboard.check_memory());
    l2_default();
  endtask

  task automatic test_conflicts();
    flit_t       flit;
    logic [39:0] line_a;
    logic [39:0] line_b;

    // (a) Victim captured while an add to it is in flight
    $display("[%0t] conflicts: victim with an add in flight", $time);
    for (int gap = 0; gap < 6; gap++) begin
      for (int dirty = 0; dirty < 2; dirty++) begin
        line_a = address_of(1, 9 + gap, 1);
        line_b = address_of(1, 9 + gap, 2 + dirty);
        flit = flit_of(op(OP_OR, line_a));
        send(flit);
        drain();
        if (dirty == 0) begin
          flush_unit();
        end else begin
          flit = flit_of(op(OP_XOR, line_a + 40'd8, 64'h55));
          send(flit);
        end
        drain();
        flit = flit_of(op(gap % 2 == 0 ? OP_FADD : OP_ADD, line_a, gap % 2 == 0 ? 64'h3FC00000 : 64'd99));
        send(flit);
        u_adapter.push_idle(gap);
        flit = flit_of(op(OP_ADD, line_b, 64'd1));
        send(flit);
        flit = flit_of(op(OP_OR, line_a), op(OP_OR, line_a + 40'd8));
        send(flit);
        drain();
      end
    end

    // (b) A stream of missing lines against the miss entries, with one batch of four lines of one index
    // whose fill comes last
    $display("[%0t] conflicts: a stream of misses and a late fill", $time);
    line_a = address_of(2, 20, 1);
    l2_settings[2].slow_enable = 1;
    l2_settings[2].slow_line = line_a[39:4];
    l2_settings[2].slow_delay = 300;
    l2_settings[2].fill_delay_min = 60;
    l2_settings[2].fill_delay_max = 90;
    flit = flit_of(op(OP_ADD, line_a, 64'd1), op(OP_ADD, address_of(2, 20, 2), 64'd2),
                   op(OP_ADD, address_of(2, 20, 3), 64'd3), op(OP_FADD, address_of(2, 20, 4), 64'h3F800000));
    send(flit);
    for (int i = 0; i < 20; i++) begin
      flit = flit_of(op(OP_ADD, address_of(2, 70 + i, 1), 64'(i)), op(OP_ADD, address_of(0, 70 + i, 1), 64'(i)));
      if (i % 5 == 4) begin
        flit.slots[2] = op(OP_XOR, address_of(2, 20, 1 + i % 4), 64'(i));
      end
      send(flit);
    end
    for (int i = 0; i < 8; i++) begin
      flit = flit_of(op(OP_XCHG, address_of(2, 100 + i, 1), 64'(i)), op(OP_ADD, address_of(2, 70 + i, 1), 64'd5));
      send(flit);
    end
    drain(6000);

    // Check the admission rule. One entry stays free for misses found in a replay, so a stream of new
    // missing lines keeps MISS_ENTRIES - 3 to MISS_ENTRIES - 1 reads open. The L2 model flags more than
    // MISS_ENTRIES at any time.
    $display("[%0t] conflicts: slice 2 had at most %0d of %0d reads open", $time, u_l2_2.most_reads, MISS_ENTRIES);
    if (u_l2_2.most_reads < MISS_ENTRIES - 3) begin
      bench_error($sformatf("slice 2 had at most %0d reads open under a stream of missing lines, expected %0d or more",
                            u_l2_2.most_reads, MISS_ENTRIES - 3));
    end
    l2_settings[2].slow_enable = 0;
    l2_default();

    // (b2) A batch of four lines of one index whose fill comes first, so that its replay misses again
    // while a stream of missing lines keeps the other miss entries waiting for slow fills
    $display("[%0t] conflicts: a replay miss with the other miss entries waiting", $time);
    line_a = address_of(2, 24, 1);
    l2_settings[2].slow_enable = 1;
    l2_settings[2].slow_line = line_a[39:4];
    l2_settings[2].slow_delay = 40;
    l2_settings[2].fill_delay_min = 250;
    l2_settings[2].fill_delay_max = 300;
    u_l2_2.most_reads = 0;
    flit = flit_of(op(OP_ADD, line_a, 64'd1), op(OP_ADD, address_of(2, 24, 2), 64'd2),
                   op(OP_XOR, address_of(2, 24, 3), 64'd3), op(OP_ADD, address_of(2, 24, 4), 64'd4));
    send(flit);
    for (int i = 0; i < 24; i++) begin
      flit = flit_of(op(OP_ADD, address_of(2, 30 + i, 1 + i % 3), 64'(i)));
      send(flit);
    end
    drain(6000);
    $display("[%0t] conflicts: slice 2 had at most %0d of %0d reads open", $time, u_l2_2.most_reads, MISS_ENTRIES);
    l2_settings[2].slow_enable = 0;
    l2_default();

    // (b3) A batch whose replay misses again, in each miss entry in turn. The slow misses sent ahead of it
    // take the lower entries, so the replay miss is allocated while the batch's own entry is walked, and
    // must never take that entry.
    $display("[%0t] conflicts: a replay miss from each miss entry in turn", $time);
    for (int ahead = 0; ahead < MISS_ENTRIES - 2; ahead++) begin
      settle();
      for (int s = 0; s < 4; s++) begin
        line_a = address_of(s, 60, 20 + 2 * ahead);
        l2_settings[s].slow_enable = 1;
        l2_settings[s].slow_line = line_a[39:4];
        l2_settings[s].slow_delay = 12;
        l2_settings[s].fill_delay_min = 80;
        l2_settings[s].fill_delay_max = 100;
      end
      for (int i = 0; i < ahead; i++) begin
        flit = flit_of(op(OP_ADD, address_of(0, 64 + i, 20 + ahead), 64'(i)),
                       op(OP_XOR, address_of(1, 64 + i, 20 + ahead, 1), 64'(i)),
                       op(OP_ADD, address_of(2, 64 + i, 20 + ahead, 1), 64'(i)),
                       op(OP_XOR, address_of(3, 64 + i, 20 + ahead), 64'(i)));
        send(flit);
      end
      for (int n = 0; n < 3; n++) begin
        flit = flit_of(op(OP_ADD, address_of(0, 60, 20 + 2 * ahead, n % 2), 64'(n + 1)),
                       op(OP_ADD, address_of(1, 60, 20 + 2 * ahead, n % 2), 64'(n + 1)),
                       op(OP_ADD, address_of(2, 60, 20 + 2 * ahead, n % 2), 64'(n + 1)),
                       op(OP_ADD, address_of(3, 60, 20 + 2 * ahead, n % 2), 64'(n + 1)));
        send(flit);
      end
      flit = flit_of(op(OP_XOR, address_of(0, 60, 21 + 2 * ahead), 64'd3),
                     op(OP_XOR, address_of(1, 60, 21 + 2 * ahead), 64'd3),
                     op(OP_XOR, address_of(2, 60, 21 + 2 * ahead), 64'd3),
                     op(OP_XOR, address_of(3, 60, 21 + 2 * ahead), 64'd3));
      send(flit);
      drain(2000);
      for (int s = 0; s < 4; s++) begin
        l2_settings[s].slow_enable = 0;
      end
      cycles(2);
    end
    l2_default();

    // (c) No read of a line whose writeback is not acknowledged
    $display("[%0t] conflicts: read after an unacknowledged writeback", $time);
    l2_settings[3].ack_delay_min = 150;
    l2_settings[3].ack_delay_max = 150;
    for (int n = 0; n < 4; n++) begin
      line_a = address_of(3, 30 + n, 1);
      line_b = address_of(3, 30 + n, 2);
      flit = flit_of(op(OP_ADD, line_a, 64'd7));
      send(flit);
      drain();
      flit = flit_of(op(OP_ADD, line_b, 64'd1));
      send(flit);
      u_adapter.push_idle(n * 3);
      flit = flit_of(op(OP_ADD, line_a, 64'd1), op(OP_ADD, line_a + 40'd8, 64'd1));
      send(flit);
    end
    drain(4000);
    l2_default();

    // (d) Back-to-back misses to one word
    $display("[%0t] conflicts: back-to-back misses to one word", $time);
    for (int n = 0; n < 8; n++) begin
      line_a = address_of(n % 4, 50 + n, 7);
      for (int i = 0; i < 3; i++) begin
        flit = flit_of(op(i == 1 ? OP_FADD : OP_ADD, line_a, i == 1 ? 64'h3F800000 : 64'(i + 1)));
        send(flit);
        if (n >= 4) begin
          u_adapter.push_idle(n - 4);
        end
      end
      flit = flit_of(op(OP_ADD, address_of(n % 4, 58 + n, 7), 1), op(OP_XOR, address_of(n % 4, 58 + n, 7), 2),
                     op(OP_ADD, address_of(n % 4, 58 + n, 8), 3), op(OP_CAS32, address_of(n % 4, 58 + n, 7), 4));
      send(flit);
    end
    drain();

    // (e) Alternating conflict misses under writeback backpressure
    $display("[%0t] conflicts: alternating conflict misses", $time);
    for (int s = 0; s < 4; s++) begin
      l2_settings[s].writeback_ready_percent = 10;
      l2_settings[s].ack_delay_min = 5;
      l2_settings[s].ack_delay_max = 40;
    end
    for (int n = 0; n < 60; n++) begin
      flit = flit_of(op(OP_ADD, address_of(0, 90, 1 + n % 2), 64'd1), op(OP_XOR, address_of(1, 90, 1 + (n / 2) % 3), 64'(n)),
                     op(OP_ADD, address_of(0, 90, 1 + n % 2, 1), 64'd2), op(OP_ADD, address_of(3, 91, 1 + n % 4), 64'd1));
      send(flit);
      if (n % 10 == 9) begin
        u_adapter.push_idle(5);
      end
    end
    drain(6000);
    l2_default();

    // Four lines of one index inside one flit, with misses on each
    for (int n = 0; n < 10; n++) begin
      flit = flit_of(op(OP_ADD, address_of(n % 4, 95, 1), 1), op(OP_ADD, address_of(n % 4, 95, 2), 1),
                     op(OP_ADD, address_of(n % 4, 95, 3), 1), op(OP_ADD, address_of(n % 4, 95, 1 + n % 3), 1));
      send(flit);
    end
    drain();

    // (f) Bursts of 1 to 16 misses with dirty victims on every slice, so that each miss entry in turn takes
    // the last victim capture of a burst
    $display("[%0t] conflicts: bursts of misses with dirty victims", $time);
    for (int n = 0; n < 16; n += 4) begin
      for (int s = 0; s < 4; s++) begin
        flit = flit_of(op(OP_ADD, address_of(s, 100 + n, 1), 64'(n + 1)),
                       op(OP_ADD, address_of(s, 101 + n, 1), 64'(n + 2)),
                       op(OP_ADD, address_of(s, 102 + n, 1), 64'(n + 3)),
                       op(OP_ADD, address_of(s, 103 + n, 1, 1), 64'(n + 4)));
        send(flit);
      end
    end
    drain();
    for (int s = 0; s < 4; s++) begin
      l2_settings[s].fill_delay_min = 40;
      l2_settings[s].fill_delay_max = 60;
    end
    for (int burst = 1; burst <= MISS_ENTRIES; burst++) begin
      for (int i = 0; i < burst; i++) begin
        flit = flit_of(op(OP_XOR, address_of(0, 100 + i, 2 + burst % 2), 64'(burst)),
                       op(OP_ADD, address_of(1, 100 + i, 2 + burst % 2, 1), 64'(burst)),
                       op(OP_XOR, address_of(2, 100 + i, 2 + burst % 2, 1), 64'(burst)),
                       op(OP_ADD, address_of(3, 100 + i, 2 + burst % 2), 64'(burst)));
        send(flit);
      end
      drain(2000);
    end
    l2_default();
    for (int n = 0; n < 16; n += 4) begin
      for (int s = 0; s < 4; s++) begin
        flit = flit_of(op(OP_OR, address_of(s, 100 + n, 1), 0), op(OP_OR, address_of(s, 101 + n, 1), 0),
                       op(OP_OR, address_of(s, 102 + n, 1), 0), op(OP_OR, address_of(s, 103 + n, 1, 1), 0));
        send(flit);
      end
    end
    drain();

    // (g) Reservation table of each slice filled with 32 held operations and a batch parked behind a slow fill
    $display("[%0t] conflicts: held operations and a long batch in one reservation table", $time);
    for (int s = 0; s < 4; s++) begin
      fill_reservations(s, 70 + s, 40);
    end

    // (h) Random traffic on three lines an index, with fills spread widely, so that replays miss again
    // while most miss entries are in use and the reservation table frees out of order
    $display("[%0t] conflicts: random conflict misses with spread fills", $time);
    build_pool(24, 3, 0);
    for (int s = 0; s < 4; s++) begin
      l2_settings[s].fill_delay_min = 10;
      l2_settings[s].fill_delay_max = 250;
      l2_settings[s].writeback_ready_percent = 70;
    end
    plain_traffic(400, 0, 14);
    drain(8000);
    l2_default();

    // (i) Writebacks awaiting acknowledgement, on evictions and on a flush
    $display("[%0t] conflicts: writebacks held unacknowledged", $time);
    writeback_limit();
    final_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Hand-computed cases from tests/cases
  //--------------------------------------------------------------------------------------------------
  logic [175:0] case_records [0:255];

  // A record holds opcode, address, operand, status and old value. Status 8 to B checks the status alone.
  task automatic test_cases();
    int count;
    for (int i = 0; i < 256; i++) begin
      case_records[i] = '1;
    end
    $readmemh("tests/cases/operations.hex", case_records);
    count = 0;
    while (count < 256 && case_records[count] != '1) begin
      count++;
    end
    $display("[%0t] cases: %0d hand-computed operations", $time, count);
    if (count == 0) begin
      bench_error("no cases read from tests/cases/operations.hex");
    end
    for (int i = 0; i < count; i++) begin
      flit_t        flit;
      logic [175:0] record;
      result_t      result;
      int           tag;
      record = case_records[i];
      flit = flit_of(op(record[175:172], record[171:132], record[131:68]));
      send(flit);
      tag = int'(flit.slots[0].tag);
      wait_flit(flit);
      result = u_scoreboard.received[tag];
      if (result.status != record[65:64] || (!record[67] && result.value != record[63:0])) begin
        bench_error($sformatf("case %0d: got status %0d value %016h, hand-computed status %0d value %016h", i + 1,
                              result.status, result.value, record[65:64], record[63:0]));
      end
    end
    final_check();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Run selection
  //--------------------------------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    l2_default();
    $display("[%0t] test %s, seed %0d, core period %0.3f ns", $time, test_name, seed, core_period);
    start_unit();
    unit_started = 1;
    if (!(test_name inside {"workload", "random", "ordering", "resets", "ahb", "forwarding", "feedthrough", "fp_cas",
                            "conflicts", "cases"})) begin
      abort_run($sformatf("unknown test %s", test_name));
    end
  end

  // One process a test keeps each compiled routine small
  initial begin
    wait (unit_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "forwarding") begin
      test_forwarding();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "feedthrough") begin
      test_feedthrough();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "fp_cas") begin
      test_fp_cas();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "conflicts") begin
      test_conflicts();
      finish_run();
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "cases") begin
      test_cases();
      finish_run();
    end
  end

endmodule
