// ============================================================================
// lbs_axil_master.sv
// AXI4-Lite master clocked from lite_clk_out
// ============================================================================

`timescale 1ns/1ps

module lbs_axil_master (
  input  logic        core_clk,
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import lbs_tb_pkg::*;

  real         drive_delay = 0.1;
  int          timeout     = 2000;
  longint      lite_cycle  = 0;
  int          reset_epoch = 0;
  bit          checking    = 1;

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Outputs are taken at the core falling edge before each lite edge, which
  // is race free and still right when lite_clk stops during a core reset.
  logic        snap_awready;
  logic        snap_wready;
  logic        snap_arready;
  logic        snap_bvalid;
  logic [1:0]  snap_bresp;
  logic        snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0]  snap_rresp;

  always @(negedge core_clk) begin
    snap_awready = awready;
    snap_wready  = wready;
    snap_arready = arready;
    snap_bvalid  = bvalid;
    snap_bresp   = bresp;
    snap_rvalid  = rvalid;
    snap_rdata   = rdata;
    snap_rresp   = rresp;
  end

  // ==========================================================================
  // Reset and idle state
  // ==========================================================================

  initial begin
    awaddr  = 0;
    awvalid = 0;
    wdata   = 0;
    wstrb   = 0;
    wvalid  = 0;
    bready  = 0;
    araddr  = 0;
    arvalid = 0;
    rready  = 0;
  end

  // A lite reset abandons every access in progress, so the master drops it
  always @(negedge lite_rst_n) begin
    reset_epoch++;
    awvalid = 0;
    wvalid  = 0;
    arvalid = 0;
    bready  = 0;
    rready  = 0;
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  longint writes_open         = 0;
  longint reads_open          = 0;
  int     low_edges           = 0;
  int     edges_after_release = 0;
  bit     b_stalled           = 0;
  bit     r_stalled           = 0;
  logic [1:0]  b_stalled_resp;
  logic [31:0] r_stalled_data;
  logic [1:0]  r_stalled_resp;

  initial begin
    forever begin
      @(posedge lite_clk);
      lite_cycle++;

      if (!lite_rst_n) begin
        low_edges++;
        edges_after_release = 0;
      end else if (low_edges > 0) begin
        edges_after_release++;
        if (edges_after_release > 2) low_edges = 0;
      end

      if (checking && low_edges >= 4) begin
        if (snap_awready || snap_wready || snap_arready)
          fail($sformatf("AXI4-Lite ready high during the lite reset (aw %b w %b ar %b)",
                         snap_awready, snap_wready, snap_arready));
        if (snap_bvalid || snap_rvalid)
          fail($sformatf("AXI4-Lite response valid during the lite reset (b %b r %b)", snap_bvalid, snap_rvalid));
      end

      if (!lite_rst_n) begin
        writes_open = 0;
        reads_open  = 0;
        b_stalled   = 0;
        r_stalled   = 0;
        continue;
      end

      if (checking) begin
        if (b_stalled && (!snap_bvalid || snap_bresp != b_stalled_resp))
          fail("s_axil_bvalid or bresp changed before the response was accepted");
        if (r_stalled && (!snap_rvalid || snap_rdata != r_stalled_data || snap_rresp != r_stalled_resp))
          fail("s_axil_rvalid, rdata or rresp changed before the response was accepted");
      end
      b_stalled      = snap_bvalid && !bready;
      b_stalled_resp = snap_bresp;
      r_stalled      = snap_rvalid && !rready;
      r_stalled_data = snap_rdata;
      r_stalled_resp = snap_rresp;

      if (awvalid && snap_awready) writes_open++;
      if (arvalid && snap_arready) reads_open++;
      if (checking && snap_bvalid && bready) begin
        if (writes_open == 0) fail("s_axil_bvalid without an open write");
        else writes_open--;
      end
      if (checking && snap_rvalid && rready) begin
        if (reads_open == 0) fail("s_axil_rvalid without an open read");
        else reads_open--;
      end
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // Delays count lite cycles: address and data valid after aw_delay and
  // w_delay, bready after ready_delay once both were accepted. Cycle stamps
  // are core cycles of the edge, so they compare with stream events.
  task automatic write(input  logic [11:0] address,
                       input  logic [31:0] value,
                       input  logic [3:0]  strobes,
                       output logic [1:0]  response,
                       output bit          answered,
                       output longint      aw_cycle,
                       output longint      b_cycle,
                       input  int          aw_delay    = 0,
                       input  int          w_delay     = 0,
                       input  int          ready_delay = 0);
    bit aw_done = 0;
    bit w_done  = 0;
    int waited  = 0;
    int epoch;
    int b_wait  = ready_delay;

    answered = 0;
    response = 2'bxx;
    aw_cycle = -1;
    b_cycle  = -1;
    @(posedge lite_clk);
    #(drive_delay);
    epoch = reset_epoch;
    forever begin
      if (!aw_done && aw_delay <= 0) begin
        awvalid = 1;
        awaddr  = address;
      end
      if (!w_done && w_delay <= 0) begin
        wvalid = 1;
        wdata  = value;
        wstrb  = strobes;
      end
      bready = aw_done && w_done && b_wait <= 0;

      @(posedge lite_clk);
      if (reset_epoch != epoch) return;
      if (awvalid && snap_awready) aw_done = 1;
      if (wvalid && snap_wready) w_done = 1;
      if (bready && snap_bvalid) begin
        response = snap_bresp;
        answered = 1;
      end
      #(drive_delay);
      if (reset_epoch != epoch) return;
      if (aw_done && awvalid) begin
        awvalid  = 0;
        aw_cycle = cycle;
      end
      if (w_done) wvalid = 0;
      if (answered) begin
        bready  = 0;
        b_cycle = cycle;
        return;
      end
      aw_delay--;
      w_delay--;
      if (aw_done && w_done) b_wait--;
      if (++waited > timeout) begin
        fail($sformatf("AXI4-Lite write to %03h not answered in %0d lite cycles", address, timeout));
        awvalid = 0;
        wvalid  = 0;
        bready  = 0;
        return;
      end
    end
  endtask

  task automatic read(input  logic [11:0] address,
                      output logic [31:0] value,
                      output logic [1:0]  response,
                      output bit          answered,
                      output longint      ar_cycle,
                      input  int          ar_delay    = 0,
                      input  int          ready_delay = 0);
    bit ar_done = 0;
    int waited  = 0;
    int epoch;
    int r_wait  = ready_delay;

    answered = 0;
    value    = 'x;
    response = 2'bxx;
    ar_cycle = -1;
    @(posedge lite_clk);
    #(drive_delay);
    epoch = reset_epoch;
    forever begin
      if (!ar_done && ar_delay <= 0) begin
        arvalid = 1;
        araddr  = address;
      end
      rready = ar_done && r_wait <= 0;

      @(posedge lite_clk);
      if (reset_epoch != epoch) return;
      if (arvalid && snap_arready) ar_done = 1;
      if (rready && snap_rvalid) begin
        value    = snap_rdata;
        response = snap_rresp;
        answered = 1;
      end
      #(drive_delay);
      if (reset_epoch != epoch) return;
      if (ar_done && arvalid) begin
        arvalid  = 0;
        ar_cycle = cycle;
      end
      if (answered) begin
        rready = 0;
        return;
      end
      ar_delay--;
      if (ar_done) r_wait--;
      if (++waited > timeout) begin
        fail($sformatf("AXI4-Lite read of %03h not answered in %0d lite cycles", address, timeout));
        arvalid = 0;
        rready  = 0;
        return;
      end
    end
  endtask

  // Reads and checks one register
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = 2'b00, input string what = "");
    logic [31:0] value;
    logic [1:0]  response;
    bit          answered;
    longint      ar_cycle;
    read(address, value, response, answered, ar_cycle);
    if (!answered) return;
    if (response !== expected_response)
      fail($sformatf("AXI4-Lite read of %03h%s answered %0d, expected %0d", address, what, response, expected_response));
    else if (expected_response == 2'b00 && value !== expected)
      fail($sformatf("AXI4-Lite read of %03h%s gave %08h, expected %08h", address, what, value, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                              input logic [1:0] expected_response, input string what = "");
    logic [1:0] response;
    bit         answered;
    longint     aw_cycle;
    longint     b_cycle;
    write(address, value, strobes, response, answered, aw_cycle, b_cycle);
    if (answered && response !== expected_response)
      fail($sformatf("AXI4-Lite write of %08h to %03h with strobes %h%s answered %0d, expected %0d",
                     value, address, strobes, what, response, expected_response));
  endtask

endmodule
