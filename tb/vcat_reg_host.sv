// ============================================================================
// vcat_reg_host.sv : four-phase register host
// ============================================================================
module vcat_reg_host
  import vcat_tb_pkg::*;
(
  input  logic        core_clk,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  longint cycle;
  bit     busy;
  bit     slow_ok;
  int     accesses;
  int     latency_max;
  int     latency_min;
  int     latency_limit = 18;
  int     last_latency;

  initial begin
    busy        = 1'b0;
    slow_ok     = 1'b0;
    accesses    = 0;
    latency_max = 0;
    latency_min = 1000;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // One access
  // ==========================================================================
  // The host runs on its own time base, so requests land at every phase of
  // core_clk. Latency is counted in core_clk edges from request to acknowledge.
  task automatic access(input bit write, input bit [15:0] address,
                        input bit [31:0] data, output bit [31:0] read_data);
    longint start;
    while (busy) wait (!busy);
    busy = 1'b1;

    if (reg_ack) wait (!reg_ack);
    #0.7;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    #1.3;
    reg_req = 1'b1;
    start   = cycle;

    wait (reg_ack);
    #2.1;
    read_data    = reg_rdata;
    last_latency = int'(cycle - start);
    accesses++;
    if (!slow_ok) begin
      if (last_latency > latency_max) latency_max = last_latency;
      if (last_latency < latency_min) latency_min = last_latency;
      if (last_latency > latency_limit)
        bench_error($sformatf("register access to %04h took %0d core cycles", address, last_latency));
    end
    if (write && read_data != 0)
      bench_error($sformatf("write to %04h acknowledged with read data %08h", address, read_data));

    #0.9;
    reg_req = 1'b0;
    wait (!reg_ack);
    busy = 1'b0;
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic expect_value(input bit [15:0] address, input bit [31:0] expected,
                              input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      bench_error($sformatf("register %04h reads %08h, expected %08h under mask %08h",
                            address, data, expected, mask));
  endtask

endmodule
