// L2 port model of one slice

`timescale 1ns / 1ps

module aau_tb_l2
  import aau_tb_pkg::*;
(
  input  logic         clk,
  input  logic         link_up,
  input  logic [1:0]   slice,
  input  l2_settings_t settings,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [35:0]  rd_addr,
  input  logic [4:0]   rd_id,
  output logic         fill_valid,
  output logic [4:0]   fill_id,
  output logic [127:0] fill_data,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [35:0]  wb_addr,
  input  logic [127:0] wb_data,
  output logic         wb_ack
);

  typedef struct {
    logic [35:0]  line;
    longint       due;
    logic [127:0] snapshot;
  } read_t;

  typedef struct {
    logic [35:0]  line;
    logic [127:0] data;
    longint       due;
  } write_t;

  // State
  read_t       reads [int];
  write_t      writes [$];
  longint      cycle = 0;
  logic        read_waiting = 1'b0;
  logic [35:0] read_waiting_addr;
  logic [4:0]  read_waiting_id;
  logic        write_waiting = 1'b0;
  logic [35:0] write_waiting_addr;
  logic [127:0] write_waiting_data;
  logic        ack_last = 1'b0;
  logic [35:0] ack_last_line;
  logic        fill_last = 1'b0;
  logic [4:0]  fill_last_id;

  // Statistics
  int reads_accepted = 0;
  int fills_sent = 0;
  int writebacks_accepted = 0;
  int acks_sent = 0;
  int reads_dropped = 0;
  int most_reads = 0;
  int most_writes = 0;
  int read_stalls = 0;
  bit slow_used = 0;
  int reads_after_ack = 0;
  longint ack_cycle [logic [35:0]];
  int write_stalls = 0;

  // Withhold every write acknowledgement while set
  bit ack_hold = 0;

  initial begin
    rd_ready = 1'b0;
    wb_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    wb_ack = 1'b0;
  end

  function automatic bit line_awaits_ack(logic [35:0] line);
    foreach (writes[i]) begin
      if (writes[i].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction



  function automatic void report();
    $display("  L2 of slice %0d: %0d reads open, %0d writebacks unacknowledged, rd_valid %0d, wb_valid %0d, link %0d",
             slice, reads.size(), writes.size(), rd_valid, wb_valid, link_up);
    foreach (reads[id]) begin
      $display("    read id %0d line %09h due at cycle %0d (now %0d)", id, reads[id].line, reads[id].due, cycle);
    end
  endfunction

  function automatic int random_delay(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!settings.slow_enable) begin
      slow_used = 0;
    end
    fill_valid <= 1'b0;
    wb_ack <= 1'b0;
    if (!armed || !link_up) begin
      if (armed && (rd_valid || wb_valid)) begin
        bench_error($sformatf("slice %0d drives an L2 read or writeback while the L2 link is down", slice));
      end
      reads_dropped += reads.size();
      reads.delete();
      foreach (writes[i]) begin
        l2_lines[writes[i].line] = writes[i].data;
      end
      writes.delete();
      read_waiting = 1'b0;
      write_waiting = 1'b0;
      rd_ready <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      // Check that a waiting read or writeback is held
      if (read_waiting && (!rd_valid || rd_addr != read_waiting_addr || rd_id != read_waiting_id)) begin
        bench_error($sformatf("slice %0d dropped or changed a read before rd_ready", slice));
      end
      if (write_waiting && (!wb_valid || wb_addr != write_waiting_addr || wb_data != write_waiting_data)) begin
        bench_error($sformatf("slice %0d dropped or changed a writeback before wb_ready", slice));
      end

      // Accept a read
      read_waiting = 1'b0;
      if (rd_valid && rd_ready) begin
        read_t entry;
        int    delay;
        if (slice_of_line(rd_addr) != slice) begin
          bench_error($sformatf("slice %0d reads line %09h of slice %0d", slice, rd_addr, slice_of_line(rd_addr)));
        end
        if (int'(rd_id) >= MISS_ENTRIES) begin
          bench_error($sformatf("slice %0d read id %0d is beyond the miss entries", slice, rd_id));
        end
        if (reads.exists(int'(rd_id)) || (fill_last && fill_last_id == rd_id)) begin
          bench_error($sformatf("slice %0d reuses read id %0d before its fill", slice, rd_id));
        end
        if (line_awaits_ack(rd_addr) || (ack_last && ack_last_line == rd_addr)) begin
          bench_error($sformatf("slice %0d reads line %09h whose writeback is not acknowledged", slice, rd_addr));
        end
        delay = random_delay(settings.fill_delay_min, settings.fill_delay_max);
        // Delay only the first read of the slow line
        if (settings.slow_enable && !slow_used && rd_addr == settings.slow_line) begin
          delay = settings.slow_delay;
          slow_used = 1;
        end
        if (ack_cycle.exists(rd_addr) && cycle - ack_cycle[rd_addr] <= 4) begin
          reads_after_ack++;
        end
        entry.line = rd_addr;
        entry.due = cycle + delay;
        entry.snapshot = l2_line(rd_addr);
        reads[int'(rd_id)] = entry;
        reads_accepted++;
        if (reads.size() > most_reads) begin
          most_reads = reads.size();
        end
        if (reads.size() > MISS_ENTRIES) begin
          bench_error($sformatf("slice %0d has %0d reads outstanding", slice, reads.size()));
        end
      end else if (rd_valid) begin
        read_waiting = 1'b1;
        read_waiting_addr = rd_addr;
        read_waiting_id = rd_id;
        read_stalls++;
      end

      // Accept a writeback
      write_waiting = 1'b0;
      if (wb_valid && wb_ready) begin
        write_t entry;
        longint due;
        if (slice_of_line(wb_addr) != slice) begin
          bench_error($sformatf("slice %0d writes line %09h of slice %0d", slice, wb_addr, slice_of_line(wb_addr)));
        end
        if (writes.size() + int'(ack_last) >= WRITEBACKS_OPEN) begin
          bench_error($sformatf("slice %0d has more than %0d writebacks unacknowledged", slice, WRITEBACKS_OPEN));
        end
        due = cycle + random_delay(settings.ack_delay_min, settings.ack_delay_max);
        if (writes.size() > 0 && due <= writes[$].due) begin
          due = writes[$].due + 1;
        end
        entry.line = wb_addr;
        entry.data = wb_data;
        entry.due = due;
        writes.push_back(entry);
        writebacks_accepted++;
        if (writes.size() > most_writes) begin
          most_writes = writes.size();
        end
      end else if (wb_valid) begin
        write_waiting = 1'b1;
        write_waiting_addr = wb_addr;
        write_waiting_data = wb_data;
        write_stalls++;
      end

      // Send one fill, the one due first
      fill_last = 1'b0;
      ack_last = 1'b0;
      begin
        int     chosen;
        longint earliest;
        chosen = -1;
        earliest = 0;
        foreach (reads[id]) begin
          if (reads[id].due <= cycle && (chosen < 0 || reads[id].due < earliest)) begin
            chosen = id;
            earliest = reads[id].due;
          end
        end
        if (chosen >= 0) begin
          logic [127:0] data;
          data = l2_line(reads[chosen].line);
          if (data != reads[chosen].snapshot) begin
            bench_error($sformatf("slice %0d line %09h changed between its read and its fill", slice,
                                  reads[chosen].line));
          end
          fill_valid <= 1'b1;
          fill_id <= 5'(chosen);
          fill_last = 1'b1;
          fill_last_id = 5'(chosen);
          fill_data <= data;
          reads.delete(chosen);
          fills_sent++;
        end
      end

      // Acknowledge the oldest writeback and apply it
      if (!ack_hold && writes.size() > 0 && writes[0].due <= cycle) begin
        l2_lines[writes[0].line] = writes[0].data;
        ack_last = 1'b1;
        ack_last_line = writes[0].line;
        ack_cycle[writes[0].line] = cycle;
        void'(writes.pop_front());
        wb_ack <= 1'b1;
        acks_sent++;
      end

      rd_ready <= $urandom_range(99) < settings.read_ready_percent;
      wb_ready <= $urandom_range(99) < settings.writeback_ready_percent;
    end
  end

endmodule
