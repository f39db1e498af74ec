// AHB-Lite master model

`timescale 1ns / 1ps

module aau_tb_ahb_master
  import aau_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hreset_n,
  output logic        hsel,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [11:0] haddr,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  typedef struct {
    int          id;
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    int          wait_states;
  } completion_t;

  transfer_t   requests [$];
  completion_t done [int];
  int          next_id = 0;

  transfer_t   address_phase;
  bit          address_valid = 0;
  transfer_t   data_phase;
  bit          data_valid = 0;
  int          data_waits = 0;
  bit          error_first = 0;
  longint      cycle = 0;
  int          transfers = 0;
  int          errors = 0;
  int          most_waits = 0;
  int          last_waits = 0;

  initial begin
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
    hwdata = '0;
  end

  function automatic int post(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2,
                              logic [1:0] trans = 2'b10, bit select = 1);
    transfer_t request;
    request.id = next_id++;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.address = address;
    request.wdata = wdata;
    requests.push_back(request);
    return request.id;
  endfunction

  task automatic collect(int id, output logic [31:0] rdata, output bit error, output bit aborted);
    while (!done.exists(id)) begin
      @(posedge hclk);
    end
    rdata = done[id].rdata;
    error = done[id].error;
    aborted = done[id].aborted;
    last_waits = done[id].wait_states;
    done.delete(id);
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                        output bit error, output bit aborted, input logic [2:0] size = 3'd2);
    int id;
    id = post(write, address, wdata, size);
    collect(id, rdata, error, aborted);
  endtask

  function automatic void finish(transfer_t transfer, bit error, bit aborted, logic [31:0] rdata, int waits);
    bit active;
    active = transfer.select && transfer.trans[1];
    if (!active && !aborted && (error || waits != 0)) begin
      bench_error($sformatf("AHB idle transfer at %03h got a wait state or an error", transfer.address));
    end
    // The first cycle of an ERROR response is counted in waits but is no wait state
    if (!aborted && waits - int'(error) > AHB_WAIT_LIMIT) begin
      bench_error($sformatf("AHB transfer to %03h, write %0d, took %0d wait states, more than %0d", transfer.address,
                            transfer.write, waits - int'(error), AHB_WAIT_LIMIT));
    end
    done[transfer.id] = '{error: error, aborted: aborted, rdata: rdata, wait_states: waits};
    if (waits > most_waits) begin
      most_waits = waits;
    end
    transfers++;
    errors += int'(error);
  endfunction

  function automatic void drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    haddr <= '0;
  endfunction

  always @(posedge hclk) begin
    cycle <= cycle + 1;
    if (!hreset_n) begin
      if (data_valid) begin
        finish(data_phase, 0, 1, '0, data_waits);
      end
      if (address_valid) begin
        finish(address_phase, 0, 1, '0, 0);
      end
      data_valid = 0;
      address_valid = 0;
      error_first = 0;
      drive_idle();
    end else begin
      // Check the response of the data phase
      if (!data_valid && (!hready || hresp)) begin
        bench_error($sformatf("AHB slave shows hready %0d hresp %0d with no transfer", hready, hresp));
      end
      if (data_valid && hready && hresp && !error_first) begin
        bench_error("AHB error response without its first cycle");
      end
      if (data_valid && !hready && !hresp && error_first) begin
        bench_error("AHB error response not completed in its second cycle");
      end
      error_first = data_valid && !hready && hresp;
      if (hready) begin
        if (data_valid) begin
          finish(data_phase, hresp, 0, hrdata, data_waits);
        end
        data_valid = 0;
        data_waits = 0;
        if (address_valid) begin
          data_phase = address_phase;
          data_valid = 1;
          hwdata <= address_phase.wdata;
          address_valid = 0;
        end
        if (requests.size() > 0) begin
          address_phase = requests.pop_front();
          address_valid = 1;
          hsel <= address_phase.select;
          htrans <= address_phase.trans;
          hwrite <= address_phase.write;
          hsize <= address_phase.size;
          haddr <= address_phase.address;
        end else begin
          drive_idle();
        end
      end else if (data_valid) begin
        data_waits++;
      end
    end
  end

endmodule
