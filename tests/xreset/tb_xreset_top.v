// ============================================================================
// tb_xreset_top.v
// Unknown control outputs of lbs_top after reset
// ============================================================================

`timescale 1ns/1ps

module tb_xreset_top;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CORE_HALF   = 0.5;
  localparam real TCK_HALF    = 10.0;
  localparam real TCK_OFFSET  = 3.3;
  localparam real RESET_START = 0.2;
  localparam      CORE_RESET  = 16;
  localparam      LITE_RESET  = 8;
  localparam      TAP_RESET   = 2;
  localparam      IDLE_CYCLES = 400;
  localparam      LITE_WAIT   = 200;
  localparam real TIME_LIMIT  = 20000.0;

  localparam [31:0] IDCODE_VALUE = 32'h1B5A0001;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  reg          core_clk = 1'b0;
  reg          core_rst_n;
  reg          lite_rst_n;
  wire         lite_clk_out;
  reg  [127:0] ing_tdata = 128'd0;
  reg  [7:0]   ing_tuser = 8'd0;
  reg          ing_tlast = 1'b0;
  reg          ing_tvalid = 1'b0;
  wire [3:0]   ing_tready;
  wire [255:0] egr0_tdata;
  wire [255:0] egr1_tdata;
  wire [255:0] egr2_tdata;
  wire [255:0] egr3_tdata;
  wire [3:0]   egr0_tuser;
  wire [3:0]   egr1_tuser;
  wire [3:0]   egr2_tuser;
  wire [3:0]   egr3_tuser;
  wire [3:0]   egr_tlast;
  wire [3:0]   egr_tvalid;
  reg          egr_tready = 1'b0;
  reg  [11:0]  s_axil_awaddr = 12'd0;
  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata = 32'd0;
  reg  [3:0]   s_axil_wstrb = 4'd0;
  reg          s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready = 1'b0;
  reg  [11:0]  s_axil_araddr = 12'd0;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready = 1'b0;
  reg          tck = 1'b0;
  reg          trst_n;
  reg          tms = 1'b0;
  reg          tdi = 1'b0;
  wire         tdo;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [47:0]  scan_in = 48'd0;
  wire [47:0]  scan_out;

  lbs_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .lite_clk_out   (lite_clk_out),
    .ing0_tdata     (ing_tdata),
    .ing0_tuser     (ing_tuser),
    .ing0_tlast     (ing_tlast),
    .ing0_tvalid    (ing_tvalid),
    .ing0_tready    (ing_tready[0]),
    .ing1_tdata     (ing_tdata),
    .ing1_tuser     (ing_tuser),
    .ing1_tlast     (ing_tlast),
    .ing1_tvalid    (ing_tvalid),
    .ing1_tready    (ing_tready[1]),
    .ing2_tdata     (ing_tdata),
    .ing2_tuser     (ing_tuser),
    .ing2_tlast     (ing_tlast),
    .ing2_tvalid    (ing_tvalid),
    .ing2_tready    (ing_tready[2]),
    .ing3_tdata     (ing_tdata),
    .ing3_tuser     (ing_tuser),
    .ing3_tlast     (ing_tlast),
    .ing3_tvalid    (ing_tvalid),
    .ing3_tready    (ing_tready[3]),
    .egr0_tdata     (egr0_tdata),
    .egr0_tuser     (egr0_tuser),
    .egr0_tlast     (egr_tlast[0]),
    .egr0_tvalid    (egr_tvalid[0]),
    .egr0_tready    (egr_tready),
    .egr1_tdata     (egr1_tdata),
    .egr1_tuser     (egr1_tuser),
    .egr1_tlast     (egr_tlast[1]),
    .egr1_tvalid    (egr_tvalid[1]),
    .egr1_tready    (egr_tready),
    .egr2_tdata     (egr2_tdata),
    .egr2_tuser     (egr2_tuser),
    .egr2_tlast     (egr_tlast[2]),
    .egr2_tvalid    (egr_tvalid[2]),
    .egr2_tready    (egr_tready),
    .egr3_tdata     (egr3_tdata),
    .egr3_tuser     (egr3_tuser),
    .egr3_tlast     (egr_tlast[3]),
    .egr3_tvalid    (egr_tvalid[3]),
    .egr3_tready    (egr_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------

  // Core domain: 4 tready, 4 tvalid, 4 tlast, 16 tuser bits
  wire [27:0] core_outputs = {egr3_tuser, egr2_tuser, egr1_tuser, egr0_tuser,
                              egr_tlast, egr_tvalid, ing_tready};

  // AXI4-Lite domain
  wire [8:0] lite_outputs = {s_axil_rresp, s_axil_rvalid, s_axil_arready,
                             s_axil_bresp, s_axil_bvalid, s_axil_wready,
                             s_axil_awready};

  function [8*16-1:0] core_name(input integer index);
    reg [8*16-1:0] name;
    begin
      if (index < 4)
        $sformat(name, "ing%0d_tready", index);
      else if (index < 8)
        $sformat(name, "egr%0d_tvalid", index - 4);
      else if (index < 12)
        $sformat(name, "egr%0d_tlast", index - 8);
      else
        $sformat(name, "egr%0d_tuser[%0d]", (index - 12) / 4, (index - 12) % 4);
      core_name = name;
    end
  endfunction

  function [8*16-1:0] lite_name(input integer index);
    begin
      case (index)
        0:       lite_name = "s_axil_awready";
        1:       lite_name = "s_axil_wready";
        2:       lite_name = "s_axil_bvalid";
        3:       lite_name = "s_axil_bresp[0]";
        4:       lite_name = "s_axil_bresp[1]";
        5:       lite_name = "s_axil_arready";
        6:       lite_name = "s_axil_rvalid";
        7:       lite_name = "s_axil_rresp[0]";
        default: lite_name = "s_axil_rresp[1]";
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(TCK_OFFSET);
    forever begin
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
      #(TCK_HALF);
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  reg         check_core = 1'b0;
  reg         check_lite = 1'b0;
  reg         check_tap  = 1'b0;
  reg [27:0]  core_reported = 28'd0;
  reg [8:0]   lite_reported = 9'd0;
  reg         clock_reported = 1'b0;
  reg         tdo_reported = 1'b0;
  integer     failures = 0;
  integer     core_samples = 0;
  integer     lite_samples = 0;
  integer     tdo_samples = 0;
  integer     index;

  task fail_unknown(input [8*16-1:0] name, input value);
    begin
      failures = failures + 1;
      $display("FAIL %0.3f ns: %0s is %b after its reset", $realtime, name, value);
    end
  endtask

  // Core and AXI4-Lite outputs settle after the rising core_clk edge
  always @(negedge core_clk) begin
    if (check_core) begin
      core_samples = core_samples + 1;
      for (index = 0; index < 28; index = index + 1) begin
        if (core_outputs[index] !== 1'b0 && core_outputs[index] !== 1'b1 && !core_reported[index]) begin
          core_reported[index] = 1'b1;
          fail_unknown(core_name(index), core_outputs[index]);
        end
      end
      if (lite_clk_out !== 1'b0 && lite_clk_out !== 1'b1 && !clock_reported) begin
        clock_reported = 1'b1;
        fail_unknown("lite_clk_out", lite_clk_out);
      end
    end
    if (check_lite) begin
      lite_samples = lite_samples + 1;
      for (index = 0; index < 9; index = index + 1) begin
        if (lite_outputs[index] !== 1'b0 && lite_outputs[index] !== 1'b1 && !lite_reported[index]) begin
          lite_reported[index] = 1'b1;
          fail_unknown(lite_name(index), lite_outputs[index]);
        end
      end
    end
  end

  always @(lite_clk_out) begin
    if (check_core && lite_clk_out !== 1'b0 && lite_clk_out !== 1'b1 && !clock_reported) begin
      clock_reported = 1'b1;
      fail_unknown("lite_clk_out", lite_clk_out);
    end
  end

  // tdo changes on the falling tck edge and is read on the rising one
  always @(posedge tck) begin
    if (check_tap) begin
      tdo_samples = tdo_samples + 1;
      if (tdo !== 1'b0 && tdo !== 1'b1 && !tdo_reported) begin
        tdo_reported = 1'b1;
        fail_unknown("tdo", tdo);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Values documented for the reset
  // --------------------------------------------------------------------------

  task expect_low(input [8*16-1:0] name, input value);
    begin
      if (value !== 1'b0) begin
        failures = failures + 1;
        $display("FAIL %0.3f ns: %0s is %b in reset, 0 expected", $realtime, name, value);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // The resets fall from unknown just after time zero, so that the
  // synchronizers see the asserting edge that a power-up gives them. Each
  // release comes as long after a falling edge as the assertion did.
  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  integer port;
  integer cycle;

  initial begin
    wait (core_rst_n === 1'b0);
    repeat (CORE_RESET) @(posedge core_clk);
    #(CORE_HALF * 0.8);
    for (port = 0; port < 4; port = port + 1) begin
      expect_low(core_name(port), ing_tready[port]);
      expect_low(core_name(port + 4), egr_tvalid[port]);
    end
    @(negedge core_clk);
    #(RESET_START);
    core_rst_n = 1'b1;
    check_core = 1'b1;
    $display("INFO %0.3f ns: core_rst_n released after %0d cycles", $realtime, CORE_RESET);
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite reset
  // --------------------------------------------------------------------------

  // lite_clk is held while the core is in reset, so its reset counts only
  // edges of a running lite_clk_out, seen at the falling core_clk edge.
  integer lite_edges = 0;
  reg     lite_previous = 1'b0;

  initial begin
    wait (core_rst_n === 1'b1);
    cycle = 0;
    while (lite_edges < LITE_RESET && cycle < LITE_WAIT) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      if (lite_previous === 1'b0 && lite_clk_out === 1'b1)
        lite_edges = lite_edges + 1;
      lite_previous = lite_clk_out;
    end
    if (lite_edges < LITE_RESET) begin
      $display("FAIL %0.3f ns: lite_clk_out has %0d rising edges in %0d core cycles after the core reset",
               $realtime, lite_edges, LITE_WAIT);
      $display("XRESET FAIL");
      $finish;
    end
    #(CORE_HALF * 0.8);
    expect_low("s_axil_awready", s_axil_awready);
    expect_low("s_axil_wready", s_axil_wready);
    expect_low("s_axil_arready", s_axil_arready);
    expect_low("s_axil_bvalid", s_axil_bvalid);
    expect_low("s_axil_rvalid", s_axil_rvalid);
    @(negedge core_clk);
    #(RESET_START);
    lite_rst_n = 1'b1;
    check_lite = 1'b1;
    $display("INFO %0.3f ns: lite_rst_n released after %0d lite_clk cycles", $realtime, LITE_RESET);
  end

  // --------------------------------------------------------------------------
  // TAP reset
  // --------------------------------------------------------------------------

  initial begin
    #(RESET_START + 2.0 * TCK_HALF * TAP_RESET);
    trst_n = 1'b1;
    check_tap = 1'b1;
    $display("INFO %0.3f ns: trst_n released after %0d tck cycles", $realtime, TAP_RESET);
  end

  // --------------------------------------------------------------------------
  // TAP scans
  // --------------------------------------------------------------------------

  // One TAP step: tms and tdi change on the falling edge, tdo is read at the
  // next rising edge.
  reg tdo_bit;

  task tap_step(input tms_value, input tdi_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_bit = tdo;
    end
  endtask

  task scan_dr(input integer length, output [31:0] value);
    integer bit_index;
    begin
      value = 32'd0;
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (bit_index = 0; bit_index < length; bit_index = bit_index + 1) begin
        tap_step(bit_index == length - 1, 1'b0);
        value[bit_index] = tdo_bit;
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  task scan_ir(input [3:0] code);
    integer bit_index;
    begin
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
        tap_step(bit_index == 3, code[bit_index]);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #(TIME_LIMIT);
    $display("FAIL %0.3f ns: time limit", $realtime);
    $display("XRESET FAIL");
    $finish;
  end

  reg [31:0] idcode;
  reg [31:0] status;

  initial begin
    wait (trst_n === 1'b1 && lite_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Shift states of the TAP
    scan_dr(32, idcode);
    if (idcode !== IDCODE_VALUE) begin
      failures = failures + 1;
      $display("FAIL %0.3f ns: IDCODE reads %h, %h expected", $realtime, idcode, IDCODE_VALUE);
    end
    scan_ir(4'b1001);
    scan_dr(31, status);
    $display("INFO %0.3f ns: IDCODE %h, MBIST_STATUS %h", $realtime, idcode, status[30:0]);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Summary
    $display("INFO samples: %0d core, %0d AXI4-Lite, %0d tck", core_samples, lite_samples, tdo_samples);
    if (core_samples < IDLE_CYCLES || lite_samples < IDLE_CYCLES || tdo_samples < 64) begin
      failures = failures + 1;
      $display("FAIL too few samples");
    end
    if (failures == 0)
      $display("XRESET PASS");
    else
      $display("XRESET FAIL %0d", failures);
    $finish;
  end

endmodule
