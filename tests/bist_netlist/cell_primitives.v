// ============================================================================
// cell_primitives.v
// Clocked models of the kit's sequential primitives
// ============================================================================

// The kit's sequential table primitives are evaluated like combinational
// logic in Verilator, so a flop can take the value that an earlier flop took
// at the same clock edge. These modules replace the tables with nonblocking
// assignments. The port order is that of the tables, and the kit's cell
// wrappers are kept as they are. Unknown values and timing checks are not
// modelled (the testbench is two-state), and the error primitives, which only
// flag an unknown clock, drive 0.

// ----------------------------------------------------------------------------
// Flops
// ----------------------------------------------------------------------------

module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_r (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else q <= d;
endmodule

module altos_dff_s (output reg q, input v, input clk, input d, input s, input xcr);
  always @(posedge clk or posedge s)
    if (s) q <= 1'b1;
    else q <= d;
endmodule

// Reset wins in sr_0 and set wins in sr_1. Both react to either edge of set
// and reset, so that releasing one of them leaves the other in control at
// once, and a clock edge loads D only when neither of them has just changed.
module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  reg s_seen = 1'b0;
  reg r_seen = 1'b0;
  always @(posedge clk or posedge s or negedge s or posedge r or negedge r) begin
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else if (s == s_seen && r == r_seen) q <= d;
    s_seen = s;
    r_seen = r;
  end
endmodule

module altos_dff_sr_1 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  reg s_seen = 1'b0;
  reg r_seen = 1'b0;
  always @(posedge clk or posedge s or negedge s or posedge r or negedge r) begin
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else if (s == s_seen && r == r_seen) q <= d;
    s_seen = s;
    r_seen = r;
  end
endmodule

// ----------------------------------------------------------------------------
// Latches, transparent while clk is 1
// ----------------------------------------------------------------------------

module altos_latch (output reg q, input v, input clk, input d);
  always @(clk or d)
    if (clk) q <= d;
endmodule

module altos_latch_r (output reg q, input v, input clk, input d, input r);
  always @(clk or d or r)
    if (r) q <= 1'b0;
    else if (clk) q <= d;
endmodule

module altos_latch_s (output reg q, input v, input clk, input d, input s);
  always @(clk or d or s)
    if (s) q <= 1'b1;
    else if (clk) q <= d;
endmodule

module altos_latch_sr_0 (output reg q, input v, input clk, input d, input s, input r);
  always @(clk or d or s or r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else if (clk) q <= d;
endmodule

module altos_latch_sr_1 (output reg q, input v, input clk, input d, input s, input r);
  always @(clk or d or s or r)
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else if (clk) q <= d;
endmodule

// ----------------------------------------------------------------------------
// Error flags
// ----------------------------------------------------------------------------

module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_dff_r_err (output q, input clk, input d, input r);
  assign q = 1'b0;
endmodule

module altos_dff_s_err (output q, input clk, input d, input s);
  assign q = 1'b0;
endmodule

module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
