// ============================================================================
// activity_window.sv
// Steady-state dump window of the IR loads
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Macro accesses
// ----------------------------------------------------------------------------

module activity_macro (
  input clock,
  input access
);

  int accesses = 0;

  always @(posedge clock)
    if (lbs_tb.u_activity_window.open && access) accesses++;

  always @(negedge lbs_tb.u_activity_window.open)
    lbs_tb.u_activity_window.macro_result($sformatf("%m"), accesses);

endmodule

// ----------------------------------------------------------------------------
// Window
// ----------------------------------------------------------------------------

module activity_window;

  import "DPI-C" function void activity_dump(input bit enable);

  // Shares of the window cycles, in percent, below which the load is not in
  // steady state
  localparam int EGRESS_SHARE  = 95;
  localparam int INGRESS_SHARE = 40;
  localparam int MACRO_SHARE   = 95;
  localparam int MACROS        = 30;

  string  load;
  int     settle;
  int     length;
  bit     open      = 1'b0;
  bit     done      = 1'b0;
  int     failures  = 0;

  // Window statistics
  int     cycles    = 0;
  int     egress    [4] = '{0, 0, 0, 0};
  int     ingress   [4] = '{0, 0, 0, 0};
  int     stalled   = 0;
  int     macros    = 0;
  int     macro_low = 0;
  int     macro_min = -1;

  // Arming state
  int     streak    = 0;
  bit     idle_seen = 1'b0;
  longint opened_at = 0;

  initial begin
    if (!$value$plusargs("activity_load=%s", load)) load = "";
    if (!$value$plusargs("activity_settle=%d", settle)) settle = 256;
    if (!$value$plusargs("activity_cycles=%d", length)) length = 256;
    if (load != "broadcast" && load != "bist") fault($sformatf("+activity_load=%0s is neither broadcast nor bist", load));
  end

  function automatic void fault(input string text);
    $display("ACTIVITY FAIL %0s", text);
    failures++;
  endfunction

  function void macro_result(input string path, input int accesses);
    macros++;
    if (macro_min < 0 || accesses < macro_min) macro_min = accesses;
    if (load == "bist" && 100 * accesses < MACRO_SHARE * cycles) begin
      macro_low++;
      $display("ACTIVITY macro %0s accessed in %0d of %0d cycles", path, accesses, cycles);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  // Ports are sampled at the falling edge, as the bench does
  bit [3:0] egress_beat;
  bit [3:0] ingress_beat;
  bit [3:0] ingress_ready;

  always @(negedge lbs_tb.core_clk) begin
    for (int p = 0; p < 4; p++) begin
      egress_beat[p]   = lbs_tb.egr_tvalid[p] === 1'b1 && lbs_tb.egr_tready[p] === 1'b1;
      ingress_beat[p]  = lbs_tb.ing_tvalid[p] === 1'b1 && lbs_tb.ing_tready[p] === 1'b1;
      ingress_ready[p] = lbs_tb.ing_tready[p] === 1'b1;
    end

    if (!open && !done) arm();
    else if (open) count();
  end

  // Broadcast opens once every egress port has moved a beat in each of the
  // last settle cycles, which only the drain with every sink ready does. BIST
  // opens settle cycles after every ingress port dropped tready, having been
  // idle with the core out of reset.
  task automatic arm();
    if (lbs_tb.core_rst_n !== 1'b1) begin
      streak = 0;
      idle_seen = 1'b0;
      return;
    end
    if (load == "broadcast") begin
      streak = (egress_beat == 4'hF) ? streak + 1 : 0;
    end else if (load == "bist") begin
      if (ingress_ready == 4'hF) idle_seen = 1'b1;
      streak = (idle_seen && ingress_ready == 4'h0) ? streak + 1 : 0;
    end
    if (streak >= settle) begin
      open = 1'b1;
      opened_at = lbs_tb_pkg::cycle;
      activity_dump(1'b1);
      $display("ACTIVITY window opened at cycle %0d, %0.3f ns", opened_at, $realtime);
    end
  endtask

  task automatic count();
    cycles++;
    for (int p = 0; p < 4; p++) begin
      egress[p]  += egress_beat[p];
      ingress[p] += ingress_beat[p];
    end
    if (ingress_ready != 4'h0) stalled++;
    if (cycles == length) begin
      activity_dump(1'b0);
      open = 1'b0;
      done = 1'b1;
      $display("ACTIVITY window closed at cycle %0d, %0.3f ns, %0d cycles", lbs_tb_pkg::cycle, $realtime, cycles);
      #(0.1) judge();
    end
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function automatic void judge();
    $display("ACTIVITY egress beats %0d %0d %0d %0d, ingress beats %0d %0d %0d %0d in %0d cycles",
             egress[0], egress[1], egress[2], egress[3], ingress[0], ingress[1], ingress[2], ingress[3], cycles);
    $display("ACTIVITY %0d macros, fewest accesses %0d", macros, macro_min);
    if (macros != MACROS) fault($sformatf("%0d macros reported, expected %0d", macros, MACROS));
    if (load == "broadcast") begin
      for (int p = 0; p < 4; p++) begin
        if (100 * egress[p] < EGRESS_SHARE * cycles)
          fault($sformatf("egress %0d moved %0d beats in %0d cycles, under %0d%%", p, egress[p], cycles, EGRESS_SHARE));
        if (100 * ingress[p] < INGRESS_SHARE * cycles)
          fault($sformatf("ingress %0d took %0d beats in %0d cycles, under %0d%%", p, ingress[p], cycles, INGRESS_SHARE));
      end
    end else begin
      if (stalled > 0) fault($sformatf("an ingress port was ready in %0d window cycles, so BIST was not running", stalled));
      if (macro_low > 0) fault($sformatf("%0d macros accessed in under %0d%% of the window", macro_low, MACRO_SHARE));
    end
    if (failures == 0) $display("ACTIVITY PASS");
  endfunction

  final begin
    if (!done) fault($sformatf("the %0s window never opened or never closed (%0d of %0d cycles)", load, cycles, length));
  end

endmodule

// ----------------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------------

bind lbs_tb             activity_window u_activity_window ();
bind fakeram7_64x256    activity_macro  u_activity_macro  (.clock(clk),  .access(ce_in));
bind fakeram7_256x32    activity_macro  u_activity_macro  (.clock(clk),  .access(ce_in));
bind fakeregfile_128x64 activity_macro  u_activity_macro  (.clock(rclk), .access(ren_in | wen_in));
