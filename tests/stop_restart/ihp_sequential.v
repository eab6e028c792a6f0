// ============================================================================
// ihp_sequential.v : race-free stand-ins for the kit's sequential primitives
// ============================================================================
// In Verilator the kit's sequential UDP tables update with blocking
// assignments, so a flop can pass its new value to the next flop on the same
// edge. These modules take the primitives' names and port order and update
// in the non-blocking region. The kit primitive file is read with these four
// skipped by their include guards. The notifier and unknown-reset inputs
// have no effect in two-state simulation.
`timescale 1ns/10ps

module ihp_dff_r (q, v, clk, d, r, xcr);
  output reg q;
  input      v, clk, d, r, xcr;

  always @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else   q <= d;
endmodule

// Set wins over reset
module ihp_dff_sr_1 (q, v, clk, d, s, r, xcr);
  output reg q;
  input      v, clk, d, s, r, xcr;

  always @(posedge clk or posedge s or posedge r)
    if (s)      q <= 1'b1;
    else if (r) q <= 1'b0;
    else        q <= d;
endmodule

module ihp_latch (q, v, clk, d);
  output reg q;
  input      v, clk, d;

  always_latch
    if (clk) q = d;
endmodule

module ihp_latch_r (q, v, clk, d, r);
  output reg q;
  input      v, clk, d, r;

  always_latch
    if (r)        q = 1'b0;
    else if (clk) q = d;
endmodule
