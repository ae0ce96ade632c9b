// ============================================================================
// tb_bist_system.v
// TAP, BIST controller and all 30 macros
// ============================================================================

`timescale 1ns / 1ps

module tb_bist_system;

  reg core_clk = 1'b0;
  reg tck = 1'b0;
  reg core_rst = 1'b1;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  wire tdo;

  always #0.5 core_clk = ~core_clk;
  always #10 tck = ~tck;

  // --------------------------------------------------------------------------
  // TAP and controller
  // --------------------------------------------------------------------------

  wire         start_toggle;
  wire         done_tck;
  wire [29:0]  result_fail;
  wire [239:0] result_fail_addr;
  wire         bist_mode;
  wire         bist_done;
  wire         bist_start;
  wire [1:0]   table_ce;
  wire [1:0]   table_we;
  wire [7:0]   table_addr;
  wire [4:0]   table_code;
  wire [1:0]   table_check;
  wire [1:0]   table_fail;
  reg  [3:0]   tile_done_stage;
  reg  [27:0]  tile_fail_stage;
  reg  [223:0] tile_fail_addr_stage;

  lbs_tap u_tap (
    .tck(tck), .trst_n(trst_n), .test_mode(1'b0), .tms(tms), .tdi(tdi), .tdo(tdo),
    .start_toggle(start_toggle), .done_tck(done_tck),
    .result_fail(result_fail), .result_fail_addr(result_fail_addr)
  );

  lbs_bist_ctrl u_ctrl (
    .core_clk(core_clk), .core_rst(core_rst), .tck(tck), .trst_n(trst_n), .test_mode(1'b0),
    .start_toggle(start_toggle), .done_tck(done_tck),
    .result_fail(result_fail), .result_fail_addr(result_fail_addr),
    .bist_mode(bist_mode), .bist_done(bist_done), .bist_start(bist_start),
    .tile_done(tile_done_stage), .tile_fail(tile_fail_stage), .tile_fail_addr(tile_fail_addr_stage),
    .table_bist_ce(table_ce), .table_bist_we(table_we), .table_bist_addr(table_addr),
    .table_bist_code(table_code), .table_bist_check(table_check), .table_bist_fail(table_fail)
  );

  lbs_sram_256x32 u_table0 (
    .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0), .rdata(),
    .bist_mode(bist_mode), .bist_ce(table_ce[0]), .bist_we(table_we[0]), .bist_addr(table_addr),
    .bist_code(table_code), .bist_check(table_check[0]), .bist_fail(table_fail[0])
  );

  lbs_sram_256x32 u_table1 (
    .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0), .rdata(),
    .bist_mode(bist_mode), .bist_ce(table_ce[1]), .bist_we(table_we[1]), .bist_addr(table_addr),
    .bist_code(table_code), .bist_check(table_check[1]), .bist_fail(table_fail[1])
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  // One stage each way in the top and the input register of the tile, as in
  // the chip.
  reg  [3:0]   mode_stage;
  reg  [3:0]   start_stage;
  reg  [3:0]   tile_mode;
  reg  [3:0]   tile_start;
  wire [3:0]   tile_done;
  wire [27:0]  tile_fail;
  wire [223:0] tile_fail_addr;

  always @(posedge core_clk) begin
    mode_stage <= {4{bist_mode}};
    start_stage <= {4{bist_start}};
    tile_mode <= mode_stage;
    tile_start <= start_stage;
    tile_done_stage <= tile_done;
    tile_fail_stage <= tile_fail;
    tile_fail_addr_stage <= tile_fail_addr;
  end

  genvar tile;
  genvar bank;
  generate
    for (tile = 0; tile < 4; tile = tile + 1) begin : g_tile
      wire [5:0] ce;
      wire [5:0] we;
      wire [5:0] addr;
      wire [4:0] code;
      wire [5:0] check;
      wire [5:0] fail;
      wire       ce_res;
      wire       we_res;
      wire [6:0] addr_res;
      wire [4:0] code_res;
      wire       check_res;
      wire       fail_res;

      lbs_tile_bist u_bist (
        .core_clk(core_clk), .tile_rst(core_rst), .bist_start(tile_start[tile]),
        .bist_done(tile_done[tile]), .bist_fail(tile_fail[7*tile +: 7]),
        .bist_fail_addr(tile_fail_addr[56*tile +: 56]),
        .ce(ce), .we(we), .addr(addr), .code(code), .check(check), .fail(fail),
        .ce_res(ce_res), .we_res(we_res), .addr_res(addr_res), .code_res(code_res),
        .check_res(check_res), .fail_res(fail_res)
      );

      for (bank = 0; bank < 6; bank = bank + 1) begin : g_bank
        lbs_sram_64x256 u_ram (
          .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(6'd0), .wdata(256'd0), .rdata(),
          .bist_mode(tile_mode[tile]), .bist_ce(ce[bank]), .bist_we(we[bank]), .bist_addr(addr),
          .bist_code(code), .bist_check(check[bank]), .bist_fail(fail[bank])
        );
      end

      lbs_regfile_128x64 u_residue (
        .clk(core_clk), .rd_en(1'b0), .rd_addr(7'd0), .rd_data(), .wr_en(1'b0), .wr_addr(7'd0),
        .wr_data(64'd0), .bist_mode(tile_mode[tile]), .bist_ce(ce_res), .bist_we(we_res),
        .bist_addr(addr_res), .bist_code(code_res), .bist_check(check_res), .bist_fail(fail_res)
      );
    end
  endgenerate

  // Faulty instances: macro 11 (tile 1 reorder bank 0), macro 27 (tile 3
  // residue table) and macro 29 (group table copy 1).
  initial begin
    #1;
    g_tile[1].g_bank[4].u_ram.u_macro.u_array.armed = 1'b1;
    g_tile[3].u_residue.u_macro.u_array.armed = 1'b1;
    u_table1.u_macro.u_array.armed = 1'b1;
    $display("faults armed in macros 11, 27 and 29");
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  integer cycle = 0;
  integer start_cycle = 0;
  integer run_cycles = 0;
  integer mode_cycles = 0;
  integer starts = 0;
  reg     start_level_q = 1'b0;
  reg     done_q = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    start_level_q <= u_ctrl.start_level;
    if (u_ctrl.start_level !== start_level_q && !bist_mode) start_cycle <= cycle;
    done_q <= bist_done;
    if (bist_done && !done_q) run_cycles <= cycle - start_cycle;
    if (bist_mode) mode_cycles <= mode_cycles + 1;
    if (bist_start) starts <= starts + 1;
  end

  // --------------------------------------------------------------------------
  // JTAG driver
  // --------------------------------------------------------------------------

  reg [239:0] captured;

  task jtag_cycle;
    input tms_value;
    input tdi_value;
    output tdo_value;
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    end
  endtask

  task shift_ir;
    input  [3:0] instruction;
    output [3:0] ir_captured;
    integer      position;
    reg          bit_out;
    begin
      jtag_cycle(1'b1, 1'b0, bit_out);
      jtag_cycle(1'b1, 1'b0, bit_out);
      jtag_cycle(1'b0, 1'b0, bit_out);
      jtag_cycle(1'b0, 1'b0, bit_out);
      for (position = 0; position < 4; position = position + 1) begin
        jtag_cycle(position == 3, instruction[position], bit_out);
        ir_captured[position] = bit_out;
      end
      jtag_cycle(1'b1, 1'b0, bit_out);
      jtag_cycle(1'b0, 1'b0, bit_out);
    end
  endtask

  task shift_dr;
    input integer length;
    input [239:0] data_in;
    integer       position;
    reg           bit_out;
    begin
      captured = 240'd0;
      jtag_cycle(1'b1, 1'b0, bit_out);
      jtag_cycle(1'b0, 1'b0, bit_out);
      jtag_cycle(1'b0, 1'b0, bit_out);
      for (position = 0; position < length; position = position + 1) begin
        jtag_cycle(position == length - 1, data_in[position], bit_out);
        captured[position] = bit_out;
      end
      jtag_cycle(1'b1, 1'b0, bit_out);
      jtag_cycle(1'b0, 1'b0, bit_out);
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  integer errors = 0;

  task expect_value;
    input [8*40-1:0] what;
    input [239:0]    actual;
    input [239:0]    expected;
    begin
      if (actual !== expected) begin
        $display("ERROR %0s: got %h, expected %h", what, actual, expected);
        errors = errors + 1;
      end else begin
        $display("ok    %0s: %h", what, actual);
      end
    end
  endtask

  reg [239:0] expected_addr;
  reg [30:0]  expected_status;
  reg [3:0]   ir_value;
  integer     polls;

  task read_status;
    begin
      shift_ir(4'b1001, ir_value);
      shift_dr(31, 240'd0);
    end
  endtask

  task wait_done;
    begin
      polls = 0;
      read_status;
      while (captured[0] !== 1'b1 && polls < 40) begin
        polls = polls + 1;
        read_status;
      end
    end
  endtask

  task start_run;
    begin
      shift_ir(4'b1000, ir_value);
      shift_dr(2, 240'd1);
    end
  endtask

  initial begin
    expected_status = 31'd0;
    expected_status[0] = 1'b1;
    expected_status[1 + 11] = 1'b1;
    expected_status[1 + 27] = 1'b1;
    expected_status[1 + 29] = 1'b1;
    expected_addr = 240'd0;
    expected_addr[8*11 +: 8] = 8'd31;
    expected_addr[8*27 +: 8] = 8'd31;
    expected_addr[8*29 +: 8] = 8'd31;

    // Resets
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst = 1'b0;

    // IDCODE after reset, IR capture, bypass
    jtag_cycle(1'b0, 1'b0, ir_value[0]);
    shift_dr(32, 240'd0);
    expect_value("IDCODE after reset", captured[31:0], 32'h1B5A0001);
    shift_ir(4'b1111, ir_value);
    expect_value("IR capture", ir_value, 4'b0001);
    shift_dr(8, 240'hA5);
    expect_value("BYPASS delay", captured[7:0], 8'h4A);
    shift_ir(4'b0110, ir_value);
    shift_dr(8, 240'h3C);
    expect_value("unlisted code as BYPASS", captured[7:0], 8'h78);
    shift_ir(4'b0001, ir_value);
    shift_dr(32, 240'd0);
    expect_value("IDCODE", captured[31:0], 32'h1B5A0001);

    // Status before any run
    read_status;
    expect_value("status before a run", captured[30:0], 31'd0);

    // Run with three faulty macros, and a second start during it that must
    // be ignored
    start_run;
    expect_value("MBIST_CTRL capture", captured[1:0], 2'b00);
    read_status;
    expect_value("status right after start", captured[30:0], 31'd0);
    start_run;
    wait_done;
    expect_value("status after run", captured[30:0], expected_status);
    shift_ir(4'b1010, ir_value);
    shift_dr(240, 240'd0);
    expect_value("fail addresses", captured, expected_addr);
    expect_value("accepted starts", starts, 1);
    $display("run length %0d core cycles from the synchronized start to done, bist_mode high for %0d", run_cycles, mode_cycles);
    if (run_cycles >= 5000 || run_cycles < 4608) begin
      $display("ERROR run length out of range");
      errors = errors + 1;
    end

    // Core reset after done keeps the results
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst = 1'b0;
    read_status;
    expect_value("status after core reset", captured[30:0], expected_status);
    shift_ir(4'b1010, ir_value);
    shift_dr(240, 240'd0);
    expect_value("fail addresses after core reset", captured, expected_addr);

    // A start after a finished run reads not done at once, then a core
    // reset during the run aborts it
    start_run;
    read_status;
    expect_value("status right after a new start", captured[30:0], 31'd0);
    repeat (2000) @(negedge core_clk);
    core_rst = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (6000) @(posedge core_clk);
    read_status;
    expect_value("status after aborted run", captured[30:0], 31'd0);

    // New run after the abort
    start_run;
    wait_done;
    expect_value("status after rerun", captured[30:0], expected_status);
    expect_value("accepted starts", starts, 3);

    // TAP reset clears the results
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    read_status;
    expect_value("status after TAP reset", captured[30:0], 31'd0);
    shift_ir(4'b1010, ir_value);
    shift_dr(240, 240'd0);
    expect_value("fail addresses after TAP reset", captured, 240'd0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
