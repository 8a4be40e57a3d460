`timescale 1ns/1ps

module fmc_tb_apb
  import fmc_tb_pkg::*;
(
  input  logic        apb_pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  bit busy = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // One access, setup phase in the cycle after the next rising edge. Signals
  // change 1 ns after an edge because a task called from an initial block
  // cannot use nonblocking assignments, and the completion is sampled at the
  // falling edge before the rising one, because a process resumed by a rising
  // edge may already see the values that edge produced.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output realtime finished);
    int waits;
    logic ready;
    waits = 0;
    while (busy)
      @(posedge apb_pclk);
    busy = 1;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_pclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > 16)
        bench_fail($sformatf("APB access to %h not completed", address));
    end
    finished = $realtime;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    busy = 0;
  endtask

  // Accesses back to back: psel stays high and each setup phase follows the
  // previous access phase with no idle cycle. No wait states are allowed.
  // With write_first the first access writes write_data, the rest read.
  task automatic burst(input logic [11:0] addresses [$], input bit write_first, input logic [31:0] write_data,
                       output logic [31:0] read_data [$], output bit error);
    logic ready;
    while (busy)
      @(posedge apb_pclk);
    busy = 1;
    error = 0;
    read_data.delete();
    @(posedge apb_pclk);
    foreach (addresses[index]) begin
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write_first && index == 0;
      apb_paddr = addresses[index];
      apb_pwdata = apb_pwrite ? write_data : '0;
      @(posedge apb_pclk);
      #1;
      apb_penable = 1'b1;
      @(negedge apb_pclk);
      ready = apb_pready;
      read_data.push_back(apb_prdata);
      error |= apb_pslverr !== 1'b0;
      @(posedge apb_pclk);
      if (ready !== 1'b1)
        bench_fail($sformatf("APB read of %h in a burst was not ready at once", addresses[index]));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    busy = 0;
  endtask

endmodule
