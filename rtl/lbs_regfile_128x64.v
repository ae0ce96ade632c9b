// ============================================================================
// lbs_regfile_128x64.v
// 128x64 register file wrapper with BIST collar
// ============================================================================

module lbs_regfile_128x64 (
  input         clk,
  input         rd_en,
  input  [6:0]  rd_addr,
  output [63:0] rd_data,
  input         wr_en,
  input  [6:0]  wr_addr,
  input  [63:0] wr_data,
  input         bist_mode,
  input         bist_ce,
  input         bist_we,
  input  [6:0]  bist_addr,
  input  [4:0]  bist_code,
  input         bist_check,
  output reg    bist_fail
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

  wire [63:0] macro_rdata;
  wire [63:0] pattern;
  wire [63:0] expected;
  reg         check_q;
  reg  [4:0]  code_q;
  reg         parity_q;

  // --------------------------------------------------------------------------
  // Background expansion
  // --------------------------------------------------------------------------

  genvar column;
  generate
    for (column = 0; column < 64; column = column + 1) begin : g_column
      localparam [7:0] INDEX = column;
      assign pattern[column] = pattern_bit(bist_code, bist_addr[0], INDEX);
      assign expected[column] = pattern_bit(code_q, parity_q, INDEX);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Input collar and macro
  // --------------------------------------------------------------------------

  // The march drives one operation per cycle, so a BIST read and a BIST write
  // never share a cycle.
  wire        macro_ren = bist_mode ? (bist_ce & ~bist_we) : rd_en;
  wire [6:0]  macro_raddr = bist_mode ? bist_addr : rd_addr;
  wire        macro_wen = bist_mode ? (bist_ce & bist_we) : wr_en;
  wire [6:0]  macro_waddr = bist_mode ? bist_addr : wr_addr;
  wire [63:0] macro_wdata = bist_mode ? pattern : wr_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  assign rd_data = macro_rdata;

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
