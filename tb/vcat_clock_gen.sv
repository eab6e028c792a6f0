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
    longint  edge_index;
    clk = 1'b0;
    #0.01;
    next = clk_start_ns[SLOT];
    forever begin
      if (SLOT == CLK_CORE) begin
        edge_index = core_edge_after(next);
        #(core_edge_time(edge_index) - $realtime);
        clk = 1'b1;
        next = core_edge_time(edge_index + 1);
        #(next - $realtime);
        clk = 1'b0;
      end else if (clk_snap[SLOT]) begin
        // A snapped clock rises on the first core_clk rising edge at or
        // after its ideal edge and falls with core_clk, so every edge shares
        // a time step with core_clk and costs no evaluation of its own.
        next = next + clk_period_ns[SLOT];
        edge_index = core_edge_after(next);
        #(core_edge_time(edge_index) - $realtime);
        clk = 1'b1;
        #(core_edge_time(edge_index + 1) - $realtime);
        clk = 1'b0;
      end else begin
        next = next + clk_period_ns[SLOT] / 2.0;
        #(next - $realtime);
        clk = 1'b1;
        next = next + clk_period_ns[SLOT] / 2.0;
        #(next - $realtime);
        clk = 1'b0;
      end
      if (!clk_run[SLOT]) begin
        // Stopped line clocks poll on core_clk rising edges
        while (!clk_run[SLOT])
          if (SLOT == CLK_CORE) #5;
          else #(core_edge_time(core_edge_after($realtime + 1.0)) - $realtime);
        next = $realtime;
      end
    end
  end

endmodule
