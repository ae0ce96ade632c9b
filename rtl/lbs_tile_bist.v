// ============================================================================
// lbs_tile_bist.v
// Tile march engines for the seven tile macros
// ============================================================================

module lbs_tile_bist (
  input             core_clk,
  input             tile_rst,
  input             bist_start,
  output reg        bist_done,
  output reg [6:0]  bist_fail,
  output reg [55:0] bist_fail_addr,

  // Cell buffer banks 0 to 3, reorder banks 4 and 5
  output     [5:0]  ce,
  output     [5:0]  we,
  output     [5:0]  addr,
  output     [4:0]  code,
  output     [5:0]  check,
  input      [5:0]  fail,

  // Residue table
  output            ce_res,
  output            we_res,
  output     [6:0]  addr_res,
  output     [4:0]  code_res,
  output            check_res,
  input             fail_res
);

  wire        ram_done;
  wire [5:0]  ram_fail_flag;
  wire [35:0] ram_fail_addr;
  wire        res_done;
  wire        res_fail_flag;
  wire [6:0]  res_fail_addr;

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  lbs_march_engine #(
    .WORDS     (64),
    .ADDR_BITS (6),
    .WIDTH     (256),
    .MACROS    (6)
  ) u_ram_engine (
    .clk       (core_clk),
    .rst       (tile_rst),
    .start     (bist_start),
    .done      (ram_done),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .code      (code),
    .check     (check),
    .fail      (fail),
    .fail_flag (ram_fail_flag),
    .fail_addr (ram_fail_addr)
  );

  lbs_march_engine #(
    .WORDS     (128),
    .ADDR_BITS (7),
    .WIDTH     (64),
    .MACROS    (1)
  ) u_residue_engine (
    .clk       (core_clk),
    .rst       (tile_rst),
    .start     (bist_start),
    .done      (res_done),
    .ce        (ce_res),
    .we        (we_res),
    .addr      (addr_res),
    .code      (code_res),
    .check     (check_res),
    .fail      (fail_res),
    .fail_flag (res_fail_flag),
    .fail_addr (res_fail_addr)
  );

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------

  integer macro;

  always @(posedge core_clk) begin
    if (tile_rst) begin
      bist_done <= 1'b0;
      bist_fail <= 7'd0;
      bist_fail_addr <= 56'd0;
    end else begin
      bist_done <= ram_done & res_done;
      bist_fail <= {res_fail_flag, ram_fail_flag};
      for (macro = 0; macro < 6; macro = macro + 1) begin
        bist_fail_addr[8*macro +: 8] <= {2'b00, ram_fail_addr[6*macro +: 6]};
      end
      bist_fail_addr[55:48] <= {1'b0, res_fail_addr};
    end
  end

endmodule
