// ============================================================================
// tb_march.v
// March engines against the macro models, one per type
// ============================================================================

`timescale 1ns / 1ps

module tb_march;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg start = 1'b0;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // 64x256 cell-buffer type
  // --------------------------------------------------------------------------

  wire         ram256_done;
  wire         ram256_ce;
  wire         ram256_we;
  wire [5:0]   ram256_addr;
  wire [4:0]   ram256_code;
  wire         ram256_check;
  wire         ram256_fail;
  wire         ram256_flag;
  wire [5:0]   ram256_fail_addr;
  wire [255:0] ram256_rdata;

  lbs_march_engine #(.WORDS(64), .ADDR_BITS(6), .WIDTH(256), .MACROS(1)) u_ram256_engine (
    .clk(clk), .rst(rst), .start(start), .done(ram256_done),
    .ce(ram256_ce), .we(ram256_we), .addr(ram256_addr), .code(ram256_code),
    .check(ram256_check), .fail(ram256_fail),
    .fail_flag(ram256_flag), .fail_addr(ram256_fail_addr)
  );

  lbs_sram_64x256 u_ram256 (
    .clk(clk), .ce(1'b0), .we(1'b0), .addr(6'd0), .wdata(256'd0), .rdata(ram256_rdata),
    .bist_mode(1'b1), .bist_ce(ram256_ce), .bist_we(ram256_we), .bist_addr(ram256_addr),
    .bist_code(ram256_code), .bist_check(ram256_check), .bist_fail(ram256_fail)
  );

  // --------------------------------------------------------------------------
  // 128x64 residue type
  // --------------------------------------------------------------------------

  wire        regfile_done;
  wire        regfile_ce;
  wire        regfile_we;
  wire [6:0]  regfile_addr;
  wire [4:0]  regfile_code;
  wire        regfile_check;
  wire        regfile_fail;
  wire        regfile_flag;
  wire [6:0]  regfile_fail_addr;
  wire [63:0] regfile_rdata;

  lbs_march_engine #(.WORDS(128), .ADDR_BITS(7), .WIDTH(64), .MACROS(1)) u_regfile_engine (
    .clk(clk), .rst(rst), .start(start), .done(regfile_done),
    .ce(regfile_ce), .we(regfile_we), .addr(regfile_addr), .code(regfile_code),
    .check(regfile_check), .fail(regfile_fail),
    .fail_flag(regfile_flag), .fail_addr(regfile_fail_addr)
  );

  lbs_regfile_128x64 u_regfile (
    .clk(clk), .rd_en(1'b0), .rd_addr(7'd0), .rd_data(regfile_rdata),
    .wr_en(1'b0), .wr_addr(7'd0), .wr_data(64'd0),
    .bist_mode(1'b1), .bist_ce(regfile_ce), .bist_we(regfile_we), .bist_addr(regfile_addr),
    .bist_code(regfile_code), .bist_check(regfile_check), .bist_fail(regfile_fail)
  );

  // --------------------------------------------------------------------------
  // 256x32 group-table type
  // --------------------------------------------------------------------------

  wire        ram32_done;
  wire        ram32_ce;
  wire        ram32_we;
  wire [7:0]  ram32_addr;
  wire [4:0]  ram32_code;
  wire        ram32_check;
  wire        ram32_fail;
  wire        ram32_flag;
  wire [7:0]  ram32_fail_addr;
  wire [31:0] ram32_rdata;

  lbs_march_engine #(.WORDS(256), .ADDR_BITS(8), .WIDTH(32), .MACROS(1)) u_ram32_engine (
    .clk(clk), .rst(rst), .start(start), .done(ram32_done),
    .ce(ram32_ce), .we(ram32_we), .addr(ram32_addr), .code(ram32_code),
    .check(ram32_check), .fail(ram32_fail),
    .fail_flag(ram32_flag), .fail_addr(ram32_fail_addr)
  );

  lbs_sram_256x32 u_ram32 (
    .clk(clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0), .rdata(ram32_rdata),
    .bist_mode(1'b1), .bist_ce(ram32_ce), .bist_we(ram32_we), .bist_addr(ram32_addr),
    .bist_code(ram32_code), .bist_check(ram32_check), .bist_fail(ram32_fail)
  );

  // --------------------------------------------------------------------------
  // Operation and cycle counts
  // --------------------------------------------------------------------------

  integer cycle = 0;
  integer ram256_ops = 0;
  integer regfile_ops = 0;
  integer ram32_ops = 0;
  integer ram256_cycles = -1;
  integer regfile_cycles = -1;
  integer ram32_cycles = -1;
  integer start_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ram256_ce) ram256_ops <= ram256_ops + 1;
    if (regfile_ce) regfile_ops <= regfile_ops + 1;
    if (ram32_ce) ram32_ops <= ram32_ops + 1;
    if (ram256_done && ram256_cycles < 0) ram256_cycles <= cycle - start_cycle;
    if (regfile_done && regfile_cycles < 0) regfile_cycles <= cycle - start_cycle;
    if (ram32_done && ram32_cycles < 0) ram32_cycles <= cycle - start_cycle;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  reg [8*16-1:0] target;
  integer expect_fail;
  integer expect_addr;
  integer errors = 0;

  task check_macro;
    input [8*16-1:0] name;
    input integer    ops;
    input integer    expected_ops;
    input            flag;
    input integer    address;
    reg              want_fail;
    begin
      want_fail = (name == target) && (expect_fail != 0);
      $display("%0s: ops %0d, fail %0d, first failing address %0d", name, ops, flag, address);
      if (ops != expected_ops) begin
        $display("ERROR %0s: %0d operations, expected %0d", name, ops, expected_ops);
        errors = errors + 1;
      end
      if (flag !== want_fail) begin
        $display("ERROR %0s: fail flag %b, expected %b", name, flag, want_fail);
        errors = errors + 1;
      end else if (want_fail && address != expect_addr) begin
        $display("ERROR %0s: first failing address %0d, expected %0d", name, address, expect_addr);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("target=%s", target)) target = "none";
    if (!$value$plusargs("expect_fail=%d", expect_fail)) expect_fail = 0;
    if (!$value$plusargs("expect_addr=%d", expect_addr)) expect_addr = 0;

    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;

    while (!(ram256_done && regfile_done && ram32_done) && cycle < 6000) begin
      @(posedge clk);
    end
    if (!(ram256_done && regfile_done && ram32_done)) begin
      $display("ERROR: engines not done after 6000 cycles");
      errors = errors + 1;
    end
    repeat (3) @(posedge clk);

    $display("cycles from start to done: ram256 %0d, regfile %0d, ram32 %0d", ram256_cycles, regfile_cycles, ram32_cycles);
    check_macro("ram256", ram256_ops, 2688, ram256_flag, ram256_fail_addr);
    check_macro("regfile", regfile_ops, 4352, regfile_flag, regfile_fail_addr);
    check_macro("ram32", ram32_ops, 4608, ram32_flag, ram32_fail_addr);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
