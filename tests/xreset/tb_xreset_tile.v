// ============================================================================
// tb_xreset_tile.v
// Unknown control outputs of lbs_tile after reset
// ============================================================================

`timescale 1ns/1ps

module tb_xreset_tile;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CORE_HALF   = 0.5;
  localparam      TILE_RESET  = 16;
  localparam      IDLE_CYCLES = 400;
  localparam      CHECKED     = 141;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  reg          core_clk = 1'b0;
  reg          tile_rst = 1'b1;
  reg          slot_sync = 1'b1;
  wire         ing_tready;
  wire [255:0] egr_tdata;
  wire [3:0]   egr_tuser;
  wire         egr_tlast;
  wire         egr_tvalid;
  wire [255:0] xa_out_data;
  wire         xa_out_valid;
  wire         xa_out_last;
  wire [33:0]  xa_out_side;
  wire [255:0] xb_out_data;
  wire         xb_out_valid;
  wire         xb_out_last;
  wire [11:0]  xb_out_side;
  wire         lookup_req_valid;
  wire [7:0]   lookup_req_group;
  wire [4:0]   mid_full_out;
  wire [3:0]   credit_out;
  wire         bist_done;
  wire [6:0]   bist_fail;
  wire [55:0]  bist_fail_addr;
  wire         ing_cells;
  wire         ing_framing;
  wire [11:0]  scan_out;

  lbs_tile dut (
    .core_clk          (core_clk),
    .tile_rst          (tile_rst),
    .tile_id           (2'd1),
    .slot_sync         (slot_sync),
    .ing_tdata         (128'd0),
    .ing_tuser         (8'd0),
    .ing_tlast         (1'b0),
    .ing_tvalid        (1'b0),
    .ing_tready        (ing_tready),
    .egr_tdata         (egr_tdata),
    .egr_tuser         (egr_tuser),
    .egr_tlast         (egr_tlast),
    .egr_tvalid        (egr_tvalid),
    .egr_tready        (1'b0),
    .xa_out_data       (xa_out_data),
    .xa_out_valid      (xa_out_valid),
    .xa_out_last       (xa_out_last),
    .xa_out_side       (xa_out_side),
    .xa_in_data        (256'd0),
    .xa_in_valid       (1'b0),
    .xa_in_last        (1'b0),
    .xa_in_side        (34'd0),
    .xb_out_data       (xb_out_data),
    .xb_out_valid      (xb_out_valid),
    .xb_out_last       (xb_out_last),
    .xb_out_side       (xb_out_side),
    .xb_in_data        (256'd0),
    .xb_in_valid       (1'b0),
    .xb_in_last        (1'b0),
    .xb_in_side        (12'd0),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_group  (lookup_req_group),
    .lookup_rsp_valid  (1'b0),
    .lookup_rsp_fanout (16'd0),
    .mid_full_out      (mid_full_out),
    .peer_full_in      (20'd0),
    .credit_out        (credit_out),
    .credit_in         (4'd0),
    .bist_mode         (1'b0),
    .bist_start        (1'b0),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr),
    .ing_cells         (ing_cells),
    .ing_framing       (ing_framing),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------

  wire [CHECKED-1:0] outputs = {ing_framing, ing_cells, bist_fail_addr, bist_fail, bist_done,
                                credit_out, mid_full_out, lookup_req_group, lookup_req_valid,
                                xb_out_side, xb_out_last, xb_out_valid,
                                xa_out_side, xa_out_last, xa_out_valid,
                                egr_tvalid, egr_tlast, egr_tuser, ing_tready};

  function [8*24-1:0] output_name(input integer index);
    reg [8*24-1:0] name;
    begin
      if (index == 0)
        name = "ing_tready";
      else if (index < 5)
        $sformat(name, "egr_tuser[%0d]", index - 1);
      else if (index == 5)
        name = "egr_tlast";
      else if (index == 6)
        name = "egr_tvalid";
      else if (index == 7)
        name = "xa_out_valid";
      else if (index == 8)
        name = "xa_out_last";
      else if (index < 43)
        $sformat(name, "xa_out_side[%0d]", index - 9);
      else if (index == 43)
        name = "xb_out_valid";
      else if (index == 44)
        name = "xb_out_last";
      else if (index < 57)
        $sformat(name, "xb_out_side[%0d]", index - 45);
      else if (index == 57)
        name = "lookup_req_valid";
      else if (index < 66)
        $sformat(name, "lookup_req_group[%0d]", index - 58);
      else if (index < 71)
        $sformat(name, "mid_full_out[%0d]", index - 66);
      else if (index < 75)
        $sformat(name, "credit_out[%0d]", index - 71);
      else if (index == 75)
        name = "bist_done";
      else if (index < 83)
        $sformat(name, "bist_fail[%0d]", index - 76);
      else if (index < 139)
        $sformat(name, "bist_fail_addr[%0d]", index - 83);
      else if (index == 139)
        name = "ing_cells";
      else
        name = "ing_framing";
      output_name = name;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  always #(CORE_HALF) core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Rotation reference
  // --------------------------------------------------------------------------

  // As the top drives it: 1 in every reset cycle, in the first cycle after
  // the reset and then every eighth cycle
  integer rotation = 0;

  always @(negedge core_clk) begin
    if (tile_rst) begin
      rotation = 0;
    end else begin
      rotation = (rotation + 1) % 8;
    end
    slot_sync = tile_rst || rotation == 0;
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  reg               check = 1'b0;
  reg [CHECKED-1:0] reported = {CHECKED{1'b0}};
  integer           failures = 0;
  integer           samples = 0;
  integer           index;

  always @(negedge core_clk) begin
    if (check) begin
      samples = samples + 1;
      for (index = 0; index < CHECKED; index = index + 1) begin
        if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1 && !reported[index]) begin
          reported[index] = 1'b1;
          failures = failures + 1;
          $display("FAIL %0.3f ns: %0s is %b after its reset", $realtime, output_name(index), outputs[index]);
        end
      end
    end
  end

  real ready_time = -1.0;

  always @(posedge ing_tready) begin
    if (ready_time < 0.0 && ing_tready === 1'b1)
      ready_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task expect_low(input [8*24-1:0] name, input value);
    begin
      if (value !== 1'b0) begin
        failures = failures + 1;
        $display("FAIL %0.3f ns: %0s is %b in reset, 0 expected", $realtime, name, value);
      end
    end
  endtask

  initial begin
    repeat (TILE_RESET) @(posedge core_clk);
    #(CORE_HALF * 0.8);
    expect_low("ing_tready", ing_tready);
    expect_low("egr_tvalid", egr_tvalid);
    @(negedge core_clk);
    #(CORE_HALF * 0.2);
    tile_rst = 1'b0;
    check = 1'b1;
    $display("INFO %0.3f ns: tile_rst released after %0d cycles", $realtime, TILE_RESET);
    repeat (IDLE_CYCLES + 1) @(posedge core_clk);

    // Summary
    $display("INFO %0.3f ns: ing_tready first 1 at %0.3f ns, outputs %h", $realtime, ready_time, outputs);
    $display("INFO samples: %0d core", samples);
    if (samples < IDLE_CYCLES) begin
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
