// ============================================================================
// vcat_clock_gen.sv : clock with settable period, stop and restart
// ============================================================================
module vcat_clock_gen
  import vcat_tb_pkg::*;
#(
  parameter int SLOT = 0
)(
  output logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  // Edges are placed on an ideal time line, so a period finer than the
  // simulator's resolution still holds on average.
  initial begin
    realtime next;
    clk = 1'b0;
    #0.01;
    next = clk_start_ns[SLOT];
    forever begin
      next = next + clk_period_ns[SLOT] / 2.0;
      #(next - $realtime);
      clk = 1'b1;
      next = next + clk_period_ns[SLOT] / 2.0;
      #(next - $realtime);
      clk = 1'b0;
      if (!clk_run[SLOT]) begin
        while (!clk_run[SLOT]) #5;
        next = $realtime;
      end
    end
  end

endmodule
