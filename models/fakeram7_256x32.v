// ============================================================================
// fakeram7_256x32.v
// Behavioural model of the 256x32 single-port SRAM
// ============================================================================

module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0]  wd_in,
  output reg [31:0]  rd_out
);

  reg [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
