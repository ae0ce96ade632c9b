// ============================================================================
// lbs_sram_256x32.v
// 256x32 SRAM wrapper with BIST collar
// ============================================================================

module lbs_sram_256x32 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [31:0]  wdata,
  output [31:0]  rdata,
  input          bist_mode,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input  [4:0]   bist_code,
  input          bist_check,
  output reg     bist_fail
);

  // Background code: bit 4 inverts, bit 3 selects a solid word, bits 2:0
  // select column stripe k (bit k of the column index), where k = 0 is the
  // checkerboard (column bit 0 xor address bit 0).
  function pattern_bit;
    input [4:0] code;
    input       address_parity;
    input [7:0] column;
    reg         stripe;
    begin
      stripe = (code[2:0] == 3'd0) ? (column[0] ^ address_parity) : column[code[2:0]];
      pattern_bit = code[4] ^ (~code[3] & stripe);
    end
  endfunction

  wire [31:0]  macro_rdata;
  wire [31:0]  pattern;
  wire [31:0]  expected;
  reg          check_q;
  reg  [4:0]   code_q;
  reg          parity_q;

  // --------------------------------------------------------------------------
  // Background expansion
  // --------------------------------------------------------------------------

  genvar column;
  generate
    for (column = 0; column < 32; column = column + 1) begin : g_column
      localparam [7:0] INDEX = column;
      assign pattern[column] = pattern_bit(bist_code, bist_addr[0], INDEX);
      assign expected[column] = pattern_bit(code_q, parity_q, INDEX);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Input collar and macro
  // --------------------------------------------------------------------------

  wire         macro_ce = bist_mode ? bist_ce : ce;
  wire         macro_we = bist_mode ? bist_we : we;
  wire [7:0]   macro_addr = bist_mode ? bist_addr : addr;
  wire [31:0]  macro_wdata = bist_mode ? pattern : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

  // --------------------------------------------------------------------------
  // Output compare
  // --------------------------------------------------------------------------

  // Free-running stages without reset: bist_check is 0 outside a run, so the
  // fail flag is defined two cycles after the clock starts.
  always @(posedge clk) begin
    check_q <= bist_check;
    code_q <= bist_code;
    parity_q <= bist_addr[0];
    bist_fail <= check_q & (|(macro_rdata ^ expected));
  end

endmodule
