// ============================================================================
// lbs_tb.sv
// Self-checking testbench of lbs_top
// ============================================================================

`timescale 1ns/1ps

module lbs_tb;

  import lbs_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  real          period_ns = 1.0;
  real          drive_at  = 0.2;
  logic         core_clk  = 0;
  logic         tck       = 0;
  logic         core_rst_n;
  logic         lite_rst_n;
  logic         trst_n;
  logic         test_mode;
  logic         scan_en;
  logic [47:0]  scan_in;
  wire  [47:0]  scan_out;
  wire          lite_clk_out;

  logic [127:0] ing_tdata  [4];
  logic [7:0]   ing_tuser  [4];
  logic         ing_tlast  [4];
  logic         ing_tvalid [4];
  wire          ing_tready [4];
  wire  [255:0] egr_tdata  [4];
  wire  [3:0]   egr_tuser  [4];
  wire          egr_tlast  [4];
  wire          egr_tvalid [4];
  logic         egr_tready [4];

  wire  [11:0]  s_axil_awaddr;
  wire          s_axil_awvalid;
  wire          s_axil_awready;
  wire  [31:0]  s_axil_wdata;
  wire  [3:0]   s_axil_wstrb;
  wire          s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_bready;
  wire  [11:0]  s_axil_araddr;
  wire          s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  wire          s_axil_rready;

  wire          tms;
  wire          tdi;
  wire          tdo;

  // ==========================================================================
  // Design and bus drivers
  // ==========================================================================

  lbs_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .lite_clk_out   (lite_clk_out),
    .ing0_tdata     (ing_tdata[0]),
    .ing0_tuser     (ing_tuser[0]),
    .ing0_tlast     (ing_tlast[0]),
    .ing0_tvalid    (ing_tvalid[0]),
    .ing0_tready    (ing_tready[0]),
    .ing1_tdata     (ing_tdata[1]),
    .ing1_tuser     (ing_tuser[1]),
    .ing1_tlast     (ing_tlast[1]),
    .ing1_tvalid    (ing_tvalid[1]),
    .ing1_tready    (ing_tready[1]),
    .ing2_tdata     (ing_tdata[2]),
    .ing2_tuser     (ing_tuser[2]),
    .ing2_tlast     (ing_tlast[2]),
    .ing2_tvalid    (ing_tvalid[2]),
    .ing2_tready    (ing_tready[2]),
    .ing3_tdata     (ing_tdata[3]),
    .ing3_tuser     (ing_tuser[3]),
    .ing3_tlast     (ing_tlast[3]),
    .ing3_tvalid    (ing_tvalid[3]),
    .ing3_tready    (ing_tready[3]),
    .egr0_tdata     (egr_tdata[0]),
    .egr0_tuser     (egr_tuser[0]),
    .egr0_tlast     (egr_tlast[0]),
    .egr0_tvalid    (egr_tvalid[0]),
    .egr0_tready    (egr_tready[0]),
    .egr1_tdata     (egr_tdata[1]),
    .egr1_tuser     (egr_tuser[1]),
    .egr1_tlast     (egr_tlast[1]),
    .egr1_tvalid    (egr_tvalid[1]),
    .egr1_tready    (egr_tready[1]),
    .egr2_tdata     (egr_tdata[2]),
    .egr2_tuser     (egr_tuser[2]),
    .egr2_tlast     (egr_tlast[2]),
    .egr2_tvalid    (egr_tvalid[2]),
    .egr2_tready    (egr_tready[2]),
    .egr3_tdata     (egr_tdata[3]),
    .egr3_tuser     (egr_tuser[3]),
    .egr3_tlast     (egr_tlast[3]),
    .egr3_tvalid    (egr_tvalid[3]),
    .egr3_tready    (egr_tready[3]),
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

  lbs_axil_master u_axil (
    .core_clk   (core_clk),
    .lite_clk   (lite_clk_out),
    .lite_rst_n (lite_rst_n),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  lbs_tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam logic [31:0] LBS_ID      = 32'h4C42_5301;
  localparam logic [31:0] LBS_IDCODE  = 32'h1B5A_0001;
  localparam int          QUIET_AFTER = 8;

  string           test_name;
  int unsigned     seed;
  lbs_random       rng;
  lbs_switch_model model;
  cell_source      source [4];
  cell_sink        sink   [4];
  longint          watchdog_cycles = 0;

  // background traffic
  bit              traffic_on     = 0;
  bit              port_on        [4] = '{0, 0, 0, 0};
  int              port_groups    [4][$];
  int              gap_max        = 0;
  int              flip_percent   = 0;

  // reset windows seen from the core side
  int              core_low_edges           = 0;
  int              core_edges_after_release = 0;
  int              core_stable_edges        = 0;
  bit              core_void                = 0;

  // tready low stretches
  int              tready_low      [4] = '{0, 0, 0, 0};
  int              tready_last_low [4] = '{0, 0, 0, 0};

  // cycles in which a BIST run is known to be active
  longint          bist_from       = 0;
  longint          bist_until      = 0;
  longint          egr_offered     [4] = '{-1, -1, -1, -1};

  // values at the coming edge, taken at the falling edge before it
  logic            s_ing_tready [4];
  logic            s_egr_tvalid [4];
  logic [255:0]    s_egr_tdata  [4];
  logic [3:0]      s_egr_tuser  [4];
  logic            s_egr_tlast  [4];
  logic            s_lite_clk;
  logic            s_lite_clk_before;

  // lite_clk_out rising edges since lite_rst_n last fell, while it is low
  int              lite_low_edges = 0;

  // copies of one group, by ingress and egress, against the bitmap read back
  int              watch_group = -1;
  logic [15:0]     watch_bitmap;
  string           watch_what;
  int              watch_copies [4][4];
  logic [3:0]      watch_mask   [4][4];
  bit              watch_wrong  [4];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // TCK is 50 MHz with a phase that no core edge shares
  initial begin
    #(3.7);
    forever #(10.0) tck = ~tck;
  end

  always @(negedge lite_rst_n) lite_low_edges = 0;
  always @(posedge lite_clk_out) if (lite_rst_n === 1'b0) lite_low_edges++;

  // ==========================================================================
  // Core cycle loop
  // ==========================================================================

  initial begin
    cycle = 0;
    forever begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        s_ing_tready[p] = ing_tready[p];
        s_egr_tvalid[p] = egr_tvalid[p];
        s_egr_tdata[p]  = egr_tdata[p];
        s_egr_tuser[p]  = egr_tuser[p];
        s_egr_tlast[p]  = egr_tlast[p];
      end
      s_lite_clk_before = s_lite_clk;
      s_lite_clk        = lite_clk_out;
      @(posedge core_clk);
      cycle++;
      #(drive_at * period_ns);
      if (model != null) core_step();
      if (error_count >= 25) begin
        $display("too many errors, stopping");
        finish_run();
      end
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
  end

  function automatic void core_step();
    bit quiet;

    // reset window: cells in flight are lost and the ports must stay quiet
    if (!core_rst_n) begin
      if (core_low_edges == 0) begin
        model.flush();
        for (int p = 0; p < 4; p++) begin
          source[p].restart();
          sink[p].discard();
        end
      end
      core_low_edges++;
      core_edges_after_release = 0;
      core_stable_edges        = 0;
    end else if (core_low_edges > 0) begin
      core_edges_after_release++;
      if (core_edges_after_release == 1)
        for (int p = 0; p < 4; p++) source[p].restart();
      if (core_edges_after_release > 2) core_low_edges = 0;
    end else begin
      core_stable_edges++;
    end
    core_void = core_low_edges > 0;
    quiet     = core_low_edges >= QUIET_AFTER;

    if (quiet) begin
      for (int p = 0; p < 4; p++) begin
        if (s_ing_tready[p]) fail($sformatf("ing%0d_tready high while the core is in reset", p));
        if (s_egr_tvalid[p]) fail($sformatf("egr%0d_tvalid high while the core is in reset", p));
      end
      if (s_lite_clk) fail("lite_clk_out high while the core is in reset");
    end

    // lite_clk_out is core_clk divided by two
    if (!core_void && core_stable_edges > 6 && test_mode === 1'b0 && s_lite_clk == s_lite_clk_before)
      fail($sformatf("lite_clk_out held %b for two core cycles", s_lite_clk));

    for (int p = 0; p < 4; p++) begin
      if (!s_ing_tready[p]) begin
        tready_low[p]++;
      end else begin
        if (tready_low[p] > 0) tready_last_low[p] = tready_low[p];
        tready_low[p] = 0;
      end
    end

    // while BIST runs no port starts a cell, though a partial one is completed
    for (int p = 0; p < 4; p++) begin
      if (!s_egr_tvalid[p]) egr_offered[p] = -1;
      else if (egr_offered[p] < 0) egr_offered[p] = cycle;
      if (cycle >= bist_from && cycle < bist_until) begin
        if (s_ing_tready[p] && source[p].beat == 0) fail($sformatf("ing%0d_tready high between cells while BIST runs", p));
        if (s_egr_tvalid[p] && egr_tready[p] && !sink[p].have_first && egr_offered[p] >= bist_from)
          fail($sformatf("egr%0d started a cell while BIST runs", p));
      end
      if (s_egr_tvalid[p] && egr_tready[p]) egr_offered[p] = -1;
    end

    // first beats of the watched group's copies, ahead of the model's check
    if (watch_group >= 0 && !core_void)
      for (int e = 0; e < 4; e++)
        if (s_egr_tvalid[e] && egr_tready[e] && !sink[e].have_first && s_egr_tdata[e][63:48] == CELL_MAGIC &&
            s_egr_tdata[e][47:40] == 8'(watch_group))
          watch_copy(int'(s_egr_tdata[e][33:32]), e, s_egr_tuser[e]);

    for (int p = 0; p < 4; p++) begin
      source[p].step(ing_tvalid[p] && s_ing_tready[p], core_void);
      sink[p].step(s_egr_tvalid[p], s_egr_tdata[p], s_egr_tuser[p], s_egr_tlast[p], core_void);
    end

    if (traffic_on) begin
      for (int p = 0; p < 4; p++) begin
        if (!port_on[p] || port_groups[p].size() == 0) continue;
        while (source[p].jobs.size() < 2) begin
          cell_job job;
          job = source[p].make_job(8'(port_groups[p][rng.below(port_groups[p].size())]), rng.below(gap_max + 1));
          if (rng.chance(flip_percent)) job.tlast_flip = 4'(rng.below(15) + 1);
          source[p].add(job);
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      ing_tvalid[p] = source[p].valid;
      ing_tdata[p]  = source[p].data;
      ing_tuser[p]  = source[p].user;
      ing_tlast[p]  = source[p].last;
      egr_tready[p] = sink[p].ready;
    end
  endfunction

  // Every copy must carry the channel mask of the bitmap read back
  function automatic void watch_copy(input int source, input int egress, input logic [3:0] mask);
    logic [3:0] expected = watch_bitmap[4*egress +: 4];
    watch_copies[source][egress]++;
    watch_mask[source][egress] = mask;
    if (mask != expected && !watch_wrong[source]) begin
      watch_wrong[source] = 1;
      fail($sformatf("%s: GROUP[%0d] reads bitmap %04h, but a cell of ingress %0d left egress %0d with channel mask %h, not %h",
                     watch_what, watch_group, watch_bitmap, source, egress, mask, expected));
    end
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic finish_run();
    longint cells_in = 0;
    for (int p = 0; p < 4; p++) cells_in += source[p].cells_done;
    $display("%0d cells in, %0d cells out, %0d flushes", cells_in, cells_out(), model.flushes);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(drive_at * period_ns + 0.05 * period_ns);
  endtask

  function automatic real random_phase();
    int step = rng.below(12);
    return 0.3 + 0.05 * (step < 4 ? step : step + 1);
  endfunction

  // The design's own assertions wait until reset has reached every
  // register, since a netlist starts from random state
  task automatic power_on();
    $assertoff(0, dut);
    core_rst_n = 0;
    lite_rst_n = 0;
    trst_n     = 0;
    test_mode  = 0;
    scan_en    = 0;
    scan_in    = 0;
    for (int p = 0; p < 4; p++) begin
      ing_tvalid[p] = 0;
      ing_tdata[p]  = 0;
      ing_tuser[p]  = 0;
      ing_tlast[p]  = 0;
      egr_tready[p] = 0;
    end
    repeat (20) @(posedge core_clk);
    repeat (3) @(posedge tck);
    $asserton(0, dut);
    @(posedge core_clk);
    #(0.3 * period_ns);
    trst_n     = 1;
    core_rst_n = 1;
    repeat (10) @(posedge lite_clk_out);
    @(posedge core_clk);
    #(0.3 * period_ns);
    lite_rst_n = 1;
    repeat (4) @(posedge lite_clk_out);
    wait_cycles(12);
    u_tap.reset_to_idle();
  endtask

  // Core reset at its minimum length, asserted and released at one phase
  task automatic core_reset_pulse(input int low_cycles = 16);
    real phase = random_phase();
    @(posedge core_clk);
    #(phase * period_ns);
    core_rst_n = 0;
    repeat (low_cycles) @(posedge core_clk);
    #(phase * period_ns);
    core_rst_n = 1;
  endtask

  // Lite reset for 8 lite_clk cycles with the clock running, and 16 core cycles
  task automatic lite_reset_pulse();
    real phase = random_phase();
    int  core_edges = 0;
    int  lite_edges = 0;
    @(posedge core_clk);
    #(phase * period_ns);
    lite_rst_n = 0;
    fork
      while (core_edges < 16) begin
        @(posedge core_clk);
        core_edges++;
      end
      while (lite_edges < 8) begin
        @(posedge lite_clk_out);
        lite_edges++;
      end
    join
    #(phase * period_ns);
    lite_rst_n = 1;
  endtask

  // TAP reset for two TCK cycles, which covers four core cycles too
  task automatic trst_pulse();
    real phase = random_phase();
    @(posedge core_clk);
    #(phase * period_ns);
    trst_n = 0;
    #(40.0);
    trst_n = 1;
  endtask

  // All three resets asserted together, each released after its own minimum
  task automatic all_reset_pulse();
    real phase = random_phase();
    int  core_edges = 0;
    int  lite_edges = 0;
    @(posedge core_clk);
    #(phase * period_ns);
    core_rst_n = 0;
    lite_rst_n = 0;
    trst_n     = 0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(phase * period_ns);
        core_rst_n = 1;
      end
      begin
        #(40.0);
        trst_n = 1;
      end
      begin
        fork
          while (core_edges < 16) begin
            @(posedge core_clk);
            core_edges++;
          end
          while (lite_edges < 8) begin
            @(posedge lite_clk_out);
            lite_edges++;
          end
        join
        #(phase * period_ns);
        lite_rst_n = 1;
      end
    join
  endtask

  // ==========================================================================
  // Group table access
  // ==========================================================================

  function automatic logic [15:0] random_bitmap(input int tiles);
    logic [15:0] bitmap = 0;
    int          picked = 0;
    while (picked < tiles) begin
      int tile = rng.below(4);
      if (bitmap[4*tile +: 4] == 0) begin
        bitmap[4*tile +: 4] = 4'(rng.below(15) + 1);
        picked++;
      end
    end
    return bitmap;
  endfunction

  // Mostly one to four tiles, sometimes empty
  function automatic logic [15:0] any_bitmap();
    int pick = rng.below(20);
    if (pick == 0) return 0;
    if (pick < 6) return random_bitmap(1);
    if (pick < 12) return random_bitmap(2);
    if (pick < 17) return random_bitmap(3);
    return random_bitmap(4);
  endfunction

  task automatic group_write_timed(input  int          group,
                                   input  logic [31:0] value,
                                   input  int          aw_delay,
                                   input  int          w_delay,
                                   output bit          answered,
                                   output logic [1:0]  response,
                                   output longint      aw_cycle);
    longint b_cycle;
    model.group_write_begin(group, value[15:0], cycle);
    u_axil.write(12'h400 + 12'(4 * group), value, 4'hF, response, answered, aw_cycle, b_cycle,
                 aw_delay, w_delay, rng.below(3));
    model.group_write_end(group, b_cycle, answered && response == 2'b00, answered && response != 2'b00);
  endtask

  task automatic group_write(input  int          group,
                             input  logic [31:0] value,
                             output bit          answered,
                             output logic [1:0]  response,
                             input  int          aw_delay = 0,
                             input  int          w_delay  = 0);
    longint aw_cycle;
    group_write_timed(group, value, aw_delay, w_delay, answered, response, aw_cycle);
  endtask

  task automatic program_group(input int group, input logic [15:0] bitmap);
    bit         answered;
    logic [1:0] response;
    group_write(group, {rng.next() & 32'hFFFF_0000} | bitmap, answered, response);
    if (answered && response != 2'b00)
      fail($sformatf("write of GROUP[%0d] answered %0d", group, response));
  endtask

  task automatic read_group(input int group, output logic [31:0] value, output bit answered);
    logic [1:0] response;
    longint     ar_cycle;
    u_axil.read(12'h400 + 12'(4 * group), value, response, answered, ar_cycle);
    if (answered && response != 2'b00) begin
      fail($sformatf("read of GROUP[%0d] answered %0d", group, response));
      answered = 0;
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic queue_cells(input int port, input int group, input int count, input int gap = 0);
    repeat (count) source[port].add(source[port].make_job(8'(group), gap));
  endtask

  task automatic set_sinks(input int percent, input int hold = 1);
    for (int e = 0; e < 4; e++) begin
      sink[e].force_ready   = -1;
      sink[e].ready_percent = percent;
      sink[e].hold_max      = hold;
    end
  endtask

  function automatic bit sources_idle();
    for (int p = 0; p < 4; p++) if (!source[p].idle()) return 0;
    return 1;
  endfunction

  function automatic longint cells_out();
    longint total = 0;
    for (int e = 0; e < 4; e++) total += sink[e].cells;
    return total;
  endfunction

  // Waits until every expected copy is out, then looks for lost ones
  task automatic drain(input string what);
    longint progress_cycle = cycle;
    longint seen           = cells_out();
    traffic_on = 0;
    forever begin
      wait_cycles(1);
      if (cells_out() != seen) begin
        seen           = cells_out();
        progress_cycle = cycle;
      end
      if (sources_idle() && model.drained()) break;
      if (cycle - progress_cycle > 4000) begin
        fail($sformatf("%s: no cell out for 4000 cycles, %0d copies open, ingress backlog %0d %0d %0d %0d",
                       what, model.open_copies(), source[0].backlog(), source[1].backlog(),
                       source[2].backlog(), source[3].backlog()));
        for (int p = 0; p < 4; p++) source[p].drop_all();
        break;
      end
    end
    wait_cycles(200);
    model.final_check();
  endtask

  task automatic check_counters(input string what);
    for (int i = 0; i < 4; i++) begin
      u_axil.expect_read(12'h010 + 12'(4 * i), 32'(model.accepted[i]), 2'b00, $sformatf(" (ING_CELLS[%0d], %s)", i, what));
      u_axil.expect_read(12'h030 + 12'(4 * i), 32'(model.framing[i]), 2'b00, $sformatf(" (ING_FRAMING[%0d], %s)", i, what));
      u_axil.expect_read(12'h040 + 12'(4 * i), 32'(model.delivered[i]), 2'b00, $sformatf(" (EGR_CELLS[%0d], %s)", i, what));
      if (model.drops_uncertain[i] == 0) begin
        u_axil.expect_read(12'h020 + 12'(4 * i), 32'(model.drops[i]), 2'b00, $sformatf(" (ING_DROPS[%0d], %s)", i, what));
      end else begin
        logic [31:0] value;
        logic [1:0]  response;
        bit          answered;
        longint      ar_cycle;
        u_axil.read(12'h020 + 12'(4 * i), value, response, answered, ar_cycle);
        if (answered && (value < model.drops[i] || value > model.drops[i] + model.drops_uncertain[i]))
          fail($sformatf("ING_DROPS[%0d] reads %0d, expected %0d to %0d (%s)", i, value, model.drops[i],
                         model.drops[i] + model.drops_uncertain[i], what));
      end
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Pair of tiles for each of the 25 cells of a 128-cycle period. The order
  // spreads the copies evenly over intermediate and egress pairs for any
  // lookup latency; each port uses the pairs rotated by its own index.
  localparam int WORKLOAD_PAIRS [25] = '{5, 2, 0, 2, 4, 5, 1, 1, 3, 3, 4, 0, 1, 5, 2, 1, 3, 0, 5, 3, 4, 0, 2, 4, 0};
  localparam int PAIR_LOW       [6]  = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH      [6]  = '{1, 2, 3, 2, 3, 3};

  function automatic logic [15:0] workload_bitmap(input int port, input int pair);
    logic [15:0] bitmap = 0;
    int          group  = 16 + 6 * port + pair;
    int          low    = (PAIR_LOW[pair] + port) % 4;
    int          high   = (PAIR_HIGH[pair] + port) % 4;
    bitmap[4*low +: 4]  = 4'((3 * group + 5 * low) % 15 + 1);
    bitmap[4*high +: 4] = 4'((3 * group + 5 * high) % 15 + 1);
    return bitmap;
  endfunction

  localparam int PERIOD  = 128;
  localparam int WARM    = 8;
  localparam int MEASURE = 24;

  task automatic test_workload();
    longint start;
    longint earlier [4];
    real    worst;
    real    per_cell;

    watchdog_cycles = 20000;
    power_on();
    for (int p = 0; p < 4; p++)
      for (int pair = 0; pair < 6; pair++)
        program_group(16 + 6 * p + pair, workload_bitmap(p, pair));
    set_sinks(100);

    start = cycle + 16;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 25 * (WARM + MEASURE + 1); k++) begin
        cell_job job;
        job = source[p].make_job(8'(16 + 6 * p + WORKLOAD_PAIRS[k % 25]), 0);
        job.not_before = start + 2 * p + PERIOD * (k / 25) + (PERIOD * (k % 25)) / 25;
        source[p].add(job);
      end
    end

    wait_cycles(int'(start - cycle) + WARM * PERIOD);
    for (int e = 0; e < 4; e++) earlier[e] = sink[e].cells;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_cycles(MEASURE * PERIOD);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    worst = 0;
    for (int e = 0; e < 4; e++) begin
      longint delivered = sink[e].cells - earlier[e];
      per_cell = delivered > 0 ? real'(MEASURE * PERIOD) / real'(delivered) : 1.0e9;
      $display("egress %0d: %0d cells in %0d cycles, %0.4f cycles per cell", e, delivered, MEASURE * PERIOD, per_cell);
      if (per_cell > worst) worst = per_cell;
    end
    for (int p = 0; p < 4; p++)
      $display("ingress %0d: %0d cells waiting at the end of the measurement", p, source[p].backlog());
    $display("FIGURE egress_cycles_per_cell %0.4f", worst);
    if (worst > 2.56)
      fail($sformatf("worst egress takes %0.4f cycles per cell, over 2.56", worst));

    drain("workload");
  endtask

  // ==========================================================================
  // Test: broadcast
  // ==========================================================================

  localparam int BROADCAST_GROUP = 8'hB0;

  task automatic test_broadcast();
    int expected;

    watchdog_cycles = 60000;
    power_on();
    program_group(BROADCAST_GROUP, 16'hFFFF);

    // random back-pressure everywhere
    set_sinks(60, 4);
    for (int p = 0; p < 4; p++) queue_cells(p, BROADCAST_GROUP, 100);
    while (!sources_idle()) wait_cycles(1);

    // two egress ports stalled, the others nearly free
    sink[0].force_ready = 0;
    sink[1].force_ready = 0;
    sink[2].ready_percent = 85;
    sink[3].ready_percent = 85;
    for (int p = 0; p < 4; p++) queue_cells(p, BROADCAST_GROUP, 100);
    wait_cycles(1500);
    set_sinks(60, 8);
    while (!sources_idle()) wait_cycles(1);

    // every egress stalled while all ports keep offering
    for (int e = 0; e < 4; e++) sink[e].force_ready = 0;
    for (int p = 0; p < 4; p++) queue_cells(p, BROADCAST_GROUP, 60);
    wait_cycles(800);
    for (int p = 0; p < 4; p++)
      if (tready_low[p] < 200)
        fail($sformatf("ing%0d_tready not held low with every egress stalled", p));
    for (int e = 0; e < 4; e++) sink[e].force_ready = 1;

    drain("broadcast");
    expected = 4 * 260;
    for (int e = 0; e < 4; e++)
      if (sink[e].cells != expected)
        fail($sformatf("egress %0d delivered %0d cells, expected %0d", e, sink[e].cells, expected));
  endtask

  // ==========================================================================
  // Test: axil
  // ==========================================================================

  task automatic test_axil();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] table_values [256];
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          answered;
    bit          read_answered;
    longint      aw_cycle;
    longint      b_cycle;
    longint      ar_cycle;
    logic [11:0] unlisted [7] = '{12'h008, 12'h00C, 12'h050, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    logic [3:0]  strobes  [6] = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hE, 4'h8};

    watchdog_cycles = 60000;
    power_on();

    // identification and reset values
    u_axil.expect_read(12'h000, LBS_ID, 2'b00, " (identification)");
    u_axil.expect_read(12'h004, 0, 2'b00, " (BIST status)");
    for (int i = 0; i < 16; i++) u_axil.expect_read(12'h010 + 12'(4 * i), 0, 2'b00, " (counter after reset)");

    // refused accesses
    u_axil.expect_write(12'h000, 32'hFFFF_FFFF, 4'hF, 2'b10, " (read-only)");
    u_axil.expect_read(12'h000, LBS_ID, 2'b00, " (identification after a refused write)");
    u_axil.expect_write(12'h044, 32'd5, 4'hF, 2'b10, " (read-only counter)");
    u_axil.expect_read(12'h044, 0, 2'b00, " (counter after a refused write)");
    u_axil.expect_write(12'h004, 32'd3, 4'hF, 2'b10, " (read-only status)");
    foreach (unlisted[i]) begin
      u_axil.expect_read(unlisted[i], 0, 2'b10, " (unlisted)");
      u_axil.expect_write(unlisted[i], rng.next(), 4'hF, 2'b10, " (unlisted)");
    end

    // group table write and read back, all 32 bits
    for (int k = 0; k < 24; k++) begin
      int group = (k == 0) ? 0 : (k == 1) ? 255 : rng.below(256);
      table_values[group] = rng.next();
      group_write(group, table_values[group], answered, response, rng.below(4), rng.below(4));
      if (answered && response != 2'b00) fail($sformatf("write of GROUP[%0d] answered %0d", group, response));
      u_axil.read(12'h400 + 12'(4 * group), value, read_response, read_answered, ar_cycle, 0, rng.below(4));
      if (read_answered && (read_response != 2'b00 || value !== table_values[group]))
        fail($sformatf("GROUP[%0d] read back %08h (response %0d), written %08h", group, value, read_response,
                       table_values[group]));
    end

    // strobes other than 0xF are refused and change nothing
    program_group(7, 16'h1234);
    read_group(7, old_value, answered);
    foreach (strobes[i]) begin
      u_axil.expect_write(12'h41C, 32'hA5A5_5A5A, strobes[i], 2'b10, " (partial strobes on GROUP[7])");
    end
    u_axil.expect_read(12'h41C, old_value, 2'b00, " (GROUP[7] after refused writes)");

    // a read and a write of one register are served in address-handshake order
    for (int offset = -3; offset <= 3; offset++) begin
      for (int data_delay = 0; data_delay <= 2; data_delay += 2) begin
        int group = 40 + offset + 3;
        program_group(group, 16'h0F0F);
        read_group(group, old_value, answered);
        new_value = rng.next();
        fork
          group_write_timed(group, new_value, offset < 0 ? -offset : 0, (offset < 0 ? -offset : 0) + data_delay,
                            answered, response, aw_cycle);
          u_axil.read(12'h400 + 12'(4 * group), value, read_response, read_answered, ar_cycle, offset > 0 ? offset : 0);
        join
        if (answered && read_answered) begin
          logic [31:0] expected = (aw_cycle <= ar_cycle) ? new_value : old_value;
          if (value !== expected)
            fail($sformatf("GROUP[%0d] read with address accepted at cycle %0d and write address at %0d gave %08h, expected %08h",
                           group, ar_cycle, aw_cycle, value, expected));
        end
      end
    end

    // group updates while traffic runs, with a core reset in the middle
    for (int group = 0; group < 8; group++) program_group(group, group == 5 ? 16'h0 : any_bitmap());
    for (int p = 0; p < 4; p++) begin
      port_on[p] = 1;
      port_groups[p].delete();
      for (int group = 0; group < 8; group++) port_groups[p].push_back(group);
    end
    gap_max      = 4;
    flip_percent = 0;
    set_sinks(85, 2);
    traffic_on = 1;
    wait_cycles(200);
    for (int k = 0; k < 40; k++) begin
      int group = rng.below(8);
      if (k == 20) begin
        new_value = {16'h5A5A, random_bitmap(3)};
        fork
          group_write(group, new_value, answered, response);
          begin
            wait_cycles(2 + rng.below(6));
            core_reset_pulse();
          end
        join
        if (!answered || response != 2'b00)
          fail($sformatf("GROUP[%0d] write across a core reset: answered %0d, response %0d", group, answered, response));
        u_axil.expect_read(12'h000, LBS_ID, 2'b00, " (after a core reset)");
        u_axil.expect_read(12'h400 + 12'(4 * group), new_value, 2'b00, " (group written across a core reset)");
      end else begin
        group_write(group, {rng.next() & 32'hFFFF_0000} | (rng.chance(10) ? 16'h0 : any_bitmap()), answered, response);
        if (!answered || response != 2'b00) fail($sformatf("GROUP[%0d] write during traffic answered %0d", group, response));
      end
      wait_cycles(rng.below(60));
    end
    drain("group updates during traffic");

    // counters restart at a core reset and count exactly
    core_reset_pulse();
    wait_cycles(40);
    for (int i = 0; i < 16; i++) u_axil.expect_read(12'h010 + 12'(4 * i), 0, 2'b00, " (counter after a core reset)");
    u_axil.expect_read(12'h7FC, table_values[255], 2'b00, " (GROUP[255] kept through core resets)");
    for (int p = 0; p < 4; p++) queue_cells(p, rng.below(8), 10 + 5 * p, 1);
    drain("counted cells");
    check_counters("after the counted cells");
  endtask

  // ==========================================================================
  // Test: bist
  // ==========================================================================

  task automatic bist_wait_core_done(output int length);
    int waited = 0;
    while (!(s_ing_tready[0] && s_ing_tready[1] && s_ing_tready[2] && s_ing_tready[3]) && waited < 12000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 12000) fail("ing*_tready still low 12000 cycles after the BIST start");
    length = 0;
    for (int p = 0; p < 4; p++) if (tready_last_low[p] > length) length = tready_last_low[p];
  endtask

  localparam int HOLD_GROUP = 8'hE0;

  task automatic test_bist();
    logic [255:0] out;
    logic [30:0]  status;
    logic [239:0] addresses;
    int           length_first;
    int           length_second;
    int           polls;
    logic [3:0]   codes [4] = '{4'b1111, 4'b0101, 4'b0000, 4'b1110};

    watchdog_cycles = 80000;
    power_on();
    set_sinks(100);

    // identification, default instruction and bypass
    u_tap.shift_dr(32, 0, out);
    if (out[31:0] !== LBS_IDCODE) fail($sformatf("IDCODE after reset read %08h", out[31:0]));
    u_tap.read_idcode();
    foreach (codes[i]) begin
      logic [255:0] pattern;
      pattern = {rng.wide(), rng.wide()};
      u_tap.load(codes[i]);
      u_tap.shift_dr(24, pattern, out);
      if (out[0] !== 1'b0 || out[23:1] !== pattern[22:0])
        fail($sformatf("instruction %b does not act as BYPASS: sent %06h, got %06h", codes[i], pattern[23:0], out[23:0]));
    end

    // pauses in both scans, and an instruction scan without shifts
    begin
      logic [3:0] captured;
      u_tap.shift_ir_paused(4'b1111, 1, captured);
      if (captured !== 4'b0001) fail($sformatf("TAP instruction register captured %b in a paused scan", captured));
      u_tap.shift_ir_paused(4'b0001, 2, captured);
      u_tap.shift_dr_paused(32, 0, 13, out);
      if (out[31:0] !== LBS_IDCODE) fail($sformatf("IDCODE read %08h in a paused scan", out[31:0]));
      u_tap.load(4'b1111);
      u_tap.capture_update_ir();
      u_tap.capture_update_dr();
      u_tap.shift_dr(32, 0, out);
      if (out[31:0] !== LBS_IDCODE)
        fail($sformatf("scan after an instruction update without shifts read %08h, expected IDCODE", out[31:0]));
    end

    u_tap.read_status(status);
    if (status !== 0) fail($sformatf("MBIST_STATUS %08h before any run", status));
    u_axil.expect_read(12'h004, 0, 2'b00, " (BIST status before any run)");

    // first run, polled through MBIST_STATUS
    for (int p = 0; p < 4; p++) tready_last_low[p] = 0;
    u_tap.start_bist();
    fork
      begin
        polls = 0;
        do begin
          u_tap.read_status(status);
          polls++;
        end while (status[0] !== 1'b1 && polls < 20);
        if (status[0] !== 1'b1) fail("MBIST_STATUS done not set after 20 polls");
      end
      begin
        logic [31:0] value;
        logic [1:0]  response;
        bit          answered;
        longint      ar_cycle;
        wait_cycles(300);
        u_axil.expect_read(12'h004, 32'h1, 2'b00, " (BIST status while running)");
        u_axil.expect_write(12'h420, 32'h0000_1111, 4'hF, 2'b10, " (GROUP write while BIST runs)");
        u_axil.read(12'h420, value, response, answered, ar_cycle);
        if (answered && response != 2'b10) fail($sformatf("GROUP read while BIST runs answered %0d", response));
      end
    join
    bist_wait_core_done(length_first);
    $display("FIGURE bist_cycles %0d", length_first);
    $display("BIST run: %0d cycles, done after %0d status polls", length_first, polls);
    if (length_first >= 5000) fail($sformatf("BIST run takes %0d core cycles, not under 5000", length_first));
    if (length_first < 512) fail($sformatf("BIST run held ing*_tready low for only %0d cycles", length_first));
    if (status[30:1] !== 0) fail($sformatf("BIST reports failing macros %08h with fault-free memories", status[30:1]));
    u_tap.read_failaddr(addresses);
    if (addresses !== 0) fail($sformatf("MBIST_FAILADDR %060h with no failing macro", addresses));
    u_axil.expect_read(12'h004, 32'h2, 2'b00, " (BIST status after the run)");

    // second run with TAP accesses and a second start while it runs
    for (int p = 0; p < 4; p++) tready_last_low[p] = 0;
    u_tap.start_bist();
    u_tap.read_idcode();
    u_tap.read_status(status);
    if (status[0] !== 1'b0) fail("MBIST_STATUS done still set after a new start");
    u_tap.start_bist();
    u_tap.load(4'b1111);
    u_tap.shift_dr(64, 0, out);
    bist_wait_core_done(length_second);
    core_reset_pulse();
    $display("second BIST run: %0d cycles", length_second);
    if (length_second > length_first + 3 || length_second + 3 < length_first)
      fail($sformatf("BIST run with TAP accesses and a second start took %0d cycles, the first %0d",
                     length_second, length_first));

    // results survive a core reset
    wait_cycles(20);
    u_tap.read_status(status);
    if (status[0] !== 1'b1) fail("MBIST_STATUS done cleared by a core reset");
    if (status[30:1] !== 0) fail($sformatf("BIST reports failing macros %08h after a core reset", status[30:1]));
    u_axil.expect_read(12'h004, 32'h2, 2'b00, " (BIST status after a core reset)");

    // trst_n clears them
    trst_pulse();
    u_tap.reset_to_idle();
    u_tap.read_status(status);
    if (status !== 0) fail($sformatf("MBIST_STATUS %08h after trst_n", status));
    u_axil.expect_read(12'h004, 32'h0, 2'b00, " (BIST status after trst_n)");

    // third run with cells in flight, which are discarded
    core_reset_pulse();
    wait_cycles(30);
    for (int group = 0; group < 6; group++) program_group(group, random_bitmap(1 + rng.below(4)));
    start_traffic(6, 0, 40);
    wait_cycles(400);
    traffic_on = 0;
    for (int p = 0; p < 4; p++) source[p].jobs.delete();
    for (int e = 0; e < 4; e++) sink[e].scoring = 0;
    u_tap.start_bist();
    // start_bist returns 2 ns after the TCK edge that leaves Update-DR, and
    // every tready is 0 within nine core edges of it (Interface
    // Specification, section 8.1); three more are allowed here
    bist_from  = cycle + 10;
    bist_until = bist_from + (length_first * 4) / 5;
    wait_cycles(int'(bist_until - cycle));
    polls = 0;
    begin
      logic [31:0] value;
      logic [1:0]  response;
      bit          answered;
      longint      ar_cycle;
      do begin
        wait_cycles(50);
        u_axil.read(12'h004, value, response, answered, ar_cycle);
        polls++;
      end while (value[1] !== 1'b1 && polls < 100);
      if (value[1] !== 1'b1) fail("BIST done not seen in the status register after a run with traffic");
    end

    // traffic resumes once the table is written again; the cells that were
    // offered during the run are taken with the test pattern and not scored
    set_sinks(100);
    for (int group = 0; group < 6; group++) program_group(group, any_bitmap());
    begin
      longint seen  = cells_out();
      longint quiet = cycle;
      while (!sources_idle() || cycle - quiet < 200) begin
        wait_cycles(1);
        if (cells_out() != seen) begin
          seen  = cells_out();
          quiet = cycle;
        end
        if (cycle - bist_until > 20000) begin
          fail("ingress cells still waiting 20000 cycles after the BIST run");
          break;
        end
      end
    end
    model.flush();
    for (int e = 0; e < 4; e++) sink[e].scoring = 1;
    start_traffic(6, 1, 70);
    wait_cycles(500);
    drain("traffic after BIST");

    // a cell whose first beat is offered when a run starts is completed
    begin
      longint cells_before;
      int     waited;
      int     length_held;

      program_group(HOLD_GROUP, 16'h0001);
      sink[0].force_ready = 0;
      queue_cells(1, HOLD_GROUP, 1);
      waited = 0;
      while (!s_egr_tvalid[0] && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (!s_egr_tvalid[0]) fail("egr0 never offered the cell to be held across a BIST start");
      cells_before = sink[0].cells;

      for (int p = 0; p < 4; p++) tready_last_low[p] = 0;
      u_tap.start_bist();
      waited = 0;
      while (s_ing_tready[0] && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (s_ing_tready[0]) fail("ing0_tready still high 200 cycles after a BIST start");
      bist_from  = cycle;
      bist_until = bist_from + (length_first * 4) / 5;
      wait_cycles(100);
      if (!s_egr_tvalid[0] || s_egr_tlast[0])
        fail("egr0 no longer offers the first beat of the held cell while BIST runs");

      sink[0].force_ready = 1;
      wait_cycles(20);
      if (sink[0].cells != cells_before + 1 || sink[0].have_first)
        fail("egr0 did not complete the cell whose first beat it offered when BIST started");
      bist_wait_core_done(length_held);
      drain("cell held across a BIST start");
    end
  endtask

  // ==========================================================================
  // Test: bist_fault
  // ==========================================================================

  // Stuck-at faults that the macro models plant from +mem_faults, and the
  // results that the march of the Design Plan (section 6.2) must give for them.
  // The first failing address depends on the background of each read, so a
  // macro with a fault that the first read of CB passes, below one that it
  // fails, shows which background the collar wrote and compared.
  typedef struct {
    int macro;
    int address;
    int column;
    bit value;
  } stuck_fault_t;

  // Background: checkerboard (stripe 0), solid (stripe 1) or a column stripe
  // of the given width, possibly inverted
  typedef struct {
    int stripe;
    bit inverted;
  } background_t;

  function automatic bit background_bit(background_t background, int address, int column);
    bit value;
    if (background.stripe == 0) value = (address + column) % 2;
    else if (background.stripe == 1) value = 0;
    else value = (column / background.stripe) % 2;
    return value ^ background.inverted;
  endfunction

  // Words, width and chain list of macro m
  function automatic void macro_shape(input int macro, output int words, output int width,
                                      output background_t list[$]);
    bit complements;
    list.delete();
    if (macro >= 28) begin
      words = 256;
      width = 32;
    end else if (macro % 7 == 6) begin
      words = 128;
      width = 64;
    end else begin
      words = 64;
      width = 256;
    end
    complements = width >= 64;
    list.push_back('{0, 0});
    for (int stripe = 2; stripe <= width / 2; stripe *= 2) begin
      list.push_back('{stripe, 0});
      if (complements) list.push_back('{stripe, 1});
    end
    if (complements) begin
      list.push_back('{1, 0});
      list.push_back('{1, 1});
    end
  endfunction

  // Address of the first read that sees one of the faults, or -1. The reads
  // come from up(r CB), up(r ~CB), down(r CB), down(r ~CB) and then up(r L[i])
  // for every entry of the list.
  function automatic int first_failing_read(int macro, stuck_fault_t faults[$]);
    int          words;
    int          width;
    background_t list[$];
    background_t reads[$];
    bit          down[$];

    macro_shape(macro, words, width, list);
    reads = '{'{0, 0}, '{0, 1}, '{0, 0}, '{0, 1}};
    down  = '{0, 0, 1, 1};
    foreach (list[i]) begin
      reads.push_back(list[i]);
      down.push_back(0);
    end
    foreach (reads[element]) begin
      for (int step = 0; step < words; step++) begin
        int address = down[element] ? words - 1 - step : step;
        foreach (faults[k])
          if (faults[k].macro == macro && faults[k].address == address &&
              background_bit(reads[element], address, faults[k].column) != faults[k].value)
            return address;
      end
    end
    return -1;
  endfunction

  // +mem_faults=M:A:B:V[,M:A:B:V...], as the macro models read it
  function automatic void read_mem_faults(output stuck_fault_t faults[$]);
    string text;
    string entry;
    int    start;
    faults.delete();
    if (!$value$plusargs("mem_faults=%s", text)) return;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        stuck_fault_t fault;
        int           words;
        int           width;
        background_t  list[$];
        entry = text.substr(start, i - 1);
        start = i + 1;
        if ($sscanf(entry, "%d:%d:%d:%d", fault.macro, fault.address, fault.column, fault.value) != 4) begin
          fail($sformatf("bench: fault '%s' is not M:A:B:V", entry));
          continue;
        end
        if (fault.macro < 0 || fault.macro > 29) begin
          fail($sformatf("bench: fault '%s' names no macro", entry));
          continue;
        end
        macro_shape(fault.macro, words, width, list);
        if (fault.address < 0 || fault.address >= words || fault.column < 0 || fault.column >= width)
          fail($sformatf("bench: fault '%s' lies outside the macro", entry));
        faults.push_back(fault);
      end
    end
  endfunction

  task automatic expect_results(input logic [30:0] expected_status, input logic [239:0] expected_addresses,
                                input string when);
    logic [30:0]  status;
    logic [239:0] addresses;
    u_tap.read_status(status);
    if (status !== expected_status)
      fail($sformatf("MBIST_STATUS %08h %s, expected %08h", status, when, expected_status));
    u_tap.read_failaddr(addresses);
    if (addresses !== expected_addresses)
      for (int m = 0; m < 30; m++)
        if (addresses[8*m +: 8] !== expected_addresses[8*m +: 8])
          fail($sformatf("MBIST_FAILADDR of macro %0d is %0d %s, expected %0d", m, addresses[8*m +: 8], when,
                         expected_addresses[8*m +: 8]));
  endtask

  task automatic test_bist_fault();
    stuck_fault_t faults[$];
    logic [30:0]  status;
    logic [30:0]  expected_status;
    logic [239:0] expected_addresses;
    int           polls;

    watchdog_cycles = 60000;
    read_mem_faults(faults);
    if (faults.size() == 0) fail("bench: test bist_fault needs +mem_faults");
    expected_status    = 31'd1;
    expected_addresses = 0;
    for (int m = 0; m < 30; m++) begin
      int address = first_failing_read(m, faults);
      if (address >= 0) begin
        expected_status[m + 1]        = 1'b1;
        expected_addresses[8*m +: 8] = 8'(address);
        $display("macro %0d: first failing address %0d", m, address);
      end
    end
    power_on();

    // reset values
    expect_results(0, 0, "before any run");

    // one run, polled
    u_tap.start_bist();
    polls = 0;
    do begin
      u_tap.read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 20);
    if (status[0] !== 1'b1) fail("MBIST_STATUS done not set after 20 polls");
    expect_results(expected_status, expected_addresses, "after a run with faults");
    u_axil.expect_read(12'h004, 32'h2, 2'b00, " (BIST status after a run with faults)");

    // a core reset keeps the results, trst_n clears them
    core_reset_pulse();
    wait_cycles(20);
    expect_results(expected_status, expected_addresses, "after a core reset");
    trst_pulse();
    u_tap.reset_to_idle();
    expect_results(0, 0, "after trst_n");
  endtask

  // ==========================================================================
  // Test: bist_early_start
  // ==========================================================================

  localparam int EARLY_START_LAST    = 20;
  localparam int EARLY_START_MINIMUM = 16;

  // k counts the rising core_clk edges from the release of core_rst_n to the
  // TCK edge that leaves Update-DR. The release comes k core cycles and
  // 0.1 ns before that edge, so at k = 0 both fall in the same core cycle.
  task automatic start_after_core_reset(input int k);
    realtime update_at;
    longint  released_cycle;
    longint  update_cycle;

    u_tap.hold_start();
    @(posedge tck);
    update_at = $realtime + 60.0;
    if (k * period_ns + 0.1 >= 60.0) fail($sformatf("bench: a start %0d core cycles late needs a longer hold", k));
    fork
      u_tap.release_start();
      begin
        #(update_at - $realtime - k * period_ns - 0.1);
        core_rst_n     = 1;
        released_cycle = cycle;
      end
      begin
        repeat (3) @(posedge tck);
        update_cycle = cycle;
      end
    join
    if (update_cycle - released_cycle != k)
      fail($sformatf("bench: start placed %0d core edges after the core reset, meant %0d",
                     update_cycle - released_cycle, k));
  endtask

  task automatic test_bist_early_start();
    int    lost       [$];
    int    hung       [$];
    int    first_ok   = -1;
    string lost_text  = "";
    string hung_text  = "";

    watchdog_cycles = 400000;
    power_on();

    for (int k = 0; k <= EARLY_START_LAST; k++) begin
      logic [30:0] status;
      logic [31:0] value;
      logic [1:0]  response;
      bit          answered;
      longint      ar_cycle;
      int          polls;

      // A TAP reset clears the done of the previous run, which the core reset
      // keeps, so a done read later belongs to this start.
      @(posedge core_clk);
      #(0.3 * period_ns);
      core_rst_n = 0;
      wait_cycles(16);
      trst_pulse();
      u_tap.reset_to_idle();
      start_after_core_reset(k);

      // the documented wait, then four more polls
      u_tap.idle(250);
      u_tap.read_status(status);
      polls = 0;
      while (status[0] !== 1'b1 && polls < 4) begin
        u_tap.idle(50);
        u_tap.read_status(status);
        polls++;
      end
      u_axil.read(12'h004, value, response, answered, ar_cycle);
      if (!answered || response != 2'b00) fail($sformatf("BIST status read after a start at k %0d not answered", k));

      // first_ok ends as the smallest k from which every later start completed
      if (status[0] === 1'b1) begin
        if (status[30:1] !== 0)
          fail($sformatf("BIST started %0d core cycles after the core reset reports failing macros %08h", k, status[30:1]));
        if (value !== 32'h2)
          fail($sformatf("BIST status register %08h after a completed run at k %0d, expected 00000002", value, k));
        if (first_ok < 0) first_ok = k;
        $display("start %0d core cycles after the core reset: run completed, status %08h", k, status);
      end else begin
        if (status !== 0) fail($sformatf("MBIST_STATUS %08h with done at 0 at k %0d", status, k));
        lost.push_back(k);
        if (value[0] === 1'b1) hung.push_back(k);
        first_ok = -1;
        $display("start %0d core cycles after the core reset: no done after %0d status reads, run flag %0d",
                 k, polls + 1, value[0]);
        if (k >= EARLY_START_MINIMUM)
          fail($sformatf("BIST start %0d core cycles after the core reset, at or over the documented %0d, never completed",
                         k, EARLY_START_MINIMUM));
      end
    end

    // figures
    foreach (lost[i]) lost_text = {lost_text, i == 0 ? "" : ",", $sformatf("%0d", lost[i])};
    foreach (hung[i]) hung_text = {hung_text, i == 0 ? "" : ",", $sformatf("%0d", hung[i])};
    $display("starts lost at k: %s", lost.size() == 0 ? "none" : lost_text);
    $display("starts left running at k: %s", hung.size() == 0 ? "none" : hung_text);
    $display("FIGURE bist_early_start_lost %0d", lost.size());
    $display("FIGURE bist_early_start_hung %0d", hung.size());
    if (first_ok < 0) $display("no start completed from some k on");
    else $display("FIGURE bist_early_start_first_ok %0d", first_ok);

    // a hung run ends with the core reset
    core_reset_pulse();
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic start_traffic(input int groups, input int gap, input int sink_percent);
    for (int p = 0; p < 4; p++) begin
      port_on[p] = 1;
      port_groups[p].delete();
      for (int group = 0; group < groups; group++) port_groups[p].push_back(group);
    end
    gap_max      = gap;
    flip_percent = 0;
    set_sinks(sink_percent, 3);
    traffic_on = 1;
  endtask

  // The entry read back in a quiet moment; it must not change by itself
  task automatic settle_group(input int group, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] first;
    logic [31:0] second;
    bit          answered;
    read_group(group, first, answered);
    wait_cycles(60);
    read_group(group, second, answered);
    if (first !== old_value && first !== new_value)
      fail($sformatf("GROUP[%0d] reads %08h after an abandoned write, neither %08h nor %08h",
                     group, first, old_value, new_value));
    if (second !== first)
      fail($sformatf("GROUP[%0d] changed from %08h to %08h without a write", group, first, second));
    model.group_known(group, second[15:0], cycle);
  endtask

  localparam int SWEEP_GROUP = 12;

  // A queued cell's four beats are taken two to five cycles later, so offsets
  // 0 to 3 bring the first reset edge on each of its beats, and the later
  // ones after the cell
  localparam int FRAMING_RESET_OFFSETS = 10;

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] current;
    logic [31:0] new_value;
    logic [1:0]  response;
    bit          answered;
    longint      ar_cycle;
    longint      start;
    int          write_length;
    int          read_length;

    watchdog_cycles = 80000;
    power_on();
    for (int group = 0; group < 12; group++) program_group(group, random_bitmap(1 + rng.below(4)));
    current = 32'h0000_0321;
    program_group(SWEEP_GROUP, current[15:0]);
    start_traffic(13, 5, 85);
    wait_cycles(300);

    // core reset alone, mid-traffic, at random times
    repeat (4) begin
      wait_cycles(50 + rng.below(250));
      core_reset_pulse();
    end
    wait_cycles(200);

    // core reset in each cycle of a group write and of a group read
    start = cycle;
    new_value = {16'h0, random_bitmap(2)};
    group_write(SWEEP_GROUP, new_value, answered, response);
    write_length = int'(cycle - start);
    current = new_value;
    start = cycle;
    read_group(SWEEP_GROUP, value, answered);
    read_length = int'(cycle - start);
    $display("group write takes %0d core cycles, group read %0d", write_length, read_length);
    for (int offset = 0; offset <= write_length + 2; offset++) begin
      new_value = {rng.next() & 32'hFFFF_0000} | random_bitmap(1 + rng.below(4));
      fork
        group_write(SWEEP_GROUP, new_value, answered, response);
        begin
          wait_cycles(offset);
          core_reset_pulse();
        end
      join
      if (!answered || response != 2'b00)
        fail($sformatf("GROUP write with a core reset %0d cycles in: answered %0d, response %0d", offset, answered, response));
      read_group(SWEEP_GROUP, value, answered);
      if (answered && value !== new_value)
        fail($sformatf("GROUP write with a core reset %0d cycles in left %08h, expected %08h", offset, value, new_value));
      current = new_value;
      wait_cycles(rng.below(30));
    end
    for (int offset = 0; offset <= read_length + 2; offset++) begin
      fork
        read_group(SWEEP_GROUP, value, answered);
        begin
          wait_cycles(offset);
          core_reset_pulse();
        end
      join
      if (!answered) fail($sformatf("GROUP read with a core reset %0d cycles in not answered", offset));
      else if (value !== current)
        fail($sformatf("GROUP read with a core reset %0d cycles in gave %08h, expected %08h", offset, value, current));
      wait_cycles(rng.below(30));
    end

    // lite reset alone in each cycle of a group write, a read held from inside the reset
    for (int offset = 0; offset <= write_length + 2; offset++) begin
      logic [31:0] old_value = current;
      new_value = {rng.next() & 32'hFFFF_0000} | random_bitmap(1 + rng.below(4));
      fork
        group_write(SWEEP_GROUP, new_value, answered, response);
        begin
          wait_cycles(offset);
          fork
            lite_reset_pulse();
            begin
              logic [31:0] id_value;
              logic [1:0]  id_response;
              bit          id_answered;
              repeat (3) @(posedge lite_clk_out);
              u_axil.read(12'h000, id_value, id_response, id_answered, ar_cycle);
              if (!id_answered || id_value !== LBS_ID || id_response != 2'b00)
                fail($sformatf("read started in a lite reset: answered %0d, value %08h", id_answered, id_value));
            end
          join
        end
      join
      settle_group(SWEEP_GROUP, old_value, new_value);
      read_group(SWEEP_GROUP, current, answered);
      wait_cycles(rng.below(30));
    end

    // lite reset in each cycle of a group read
    for (int offset = 0; offset <= read_length + 2; offset++) begin
      fork
        read_group(SWEEP_GROUP, value, answered);
        begin
          wait_cycles(offset);
          lite_reset_pulse();
        end
      join
      if (answered && value !== current)
        fail($sformatf("GROUP read with a lite reset %0d cycles in gave %08h, expected %08h", offset, value, current));
      u_axil.expect_read(12'h400 + 12'(4 * SWEEP_GROUP), current, 2'b00, " (after a lite reset)");
      wait_cycles(rng.below(30));
    end

    // TAP reset in the middle of a scan, the next scan from the first TCK cycle
    repeat (3) begin
      logic [255:0] out;
      fork
        begin
          u_tap.load(4'b1111);
          u_tap.shift_dr(200, {rng.wide(), rng.wide()}, out);
        end
        begin
          #(400.0 + 20.0 * rng.below(150));
          trst_pulse();
        end
      join
      if (!u_tap.aborted) fail("bench: trst_n did not cut the scan short");

      // the TAP leaves Test-Logic-Reset at the third rising TCK edge after trst_n
      u_tap.idle(3);
      u_tap.shift_dr(32, 0, out);
      if (out[31:0] !== LBS_IDCODE) fail($sformatf("IDCODE right after trst_n read %08h", out[31:0]));
      wait_cycles(100);
    end

    // all three together, with a write, a scan and traffic in progress
    repeat (3) begin
      logic [255:0] out;
      logic [31:0]  old_value = current;
      new_value = {16'h0, random_bitmap(1 + rng.below(4))};
      wait_cycles(rng.below(100));
      fork
        begin
          u_tap.load(4'b1111);
          u_tap.shift_dr(200, 0, out);
        end
        begin
          wait_cycles(400 + rng.below(200));
          fork
            group_write(SWEEP_GROUP, new_value, answered, response);
            begin
              wait_cycles(rng.below(12));
              all_reset_pulse();
            end
          join
        end
      join
      u_tap.idle(3);
      u_tap.shift_dr(32, 0, out);
      if (out[31:0] !== LBS_IDCODE) fail($sformatf("IDCODE after all resets read %08h", out[31:0]));
      u_axil.expect_read(12'h000, LBS_ID, 2'b00, " (after all resets)");
      settle_group(SWEEP_GROUP, old_value, new_value);
      read_group(SWEEP_GROUP, current, answered);
      wait_cycles(200);
    end

    drain("resets");
    check_counters("after the resets");

    // core reset in each cycle around one cell on every port whose four beats
    // all disagree with tlast. The core reset clears the counters (Interface
    // Specification, section 7), so that afterwards they hold only what the
    // ports took after it: no framing pulse or cell end that was on its way
    // to a counter when the reset came may arrive once it has ended.
    for (int offset = 0; offset < FRAMING_RESET_OFFSETS; offset++) begin
      for (int p = 0; p < 4; p++) begin
        cell_job job = source[p].make_job(8'(p), 0);
        job.tlast_flip = 4'hF;
        source[p].add(job);
      end
      wait_cycles(offset);
      core_reset_pulse();
      drain($sformatf("cells with framing errors, core reset %0d cycles after", offset));
      check_counters($sformatf("after a core reset %0d cycles after cells with framing errors", offset));
    end

    // in test mode lite_clk is core_clk; nothing is judged afterwards
    test_mode = 1;
    wait_cycles(4);
    repeat (16) begin
      @(posedge core_clk);
      #(0.25 * period_ns);
      if (lite_clk_out !== 1'b1) fail("lite_clk_out low in the high phase of core_clk with test_mode set");
      @(negedge core_clk);
      #(0.25 * period_ns);
      if (lite_clk_out !== 1'b0) fail("lite_clk_out high in the low phase of core_clk with test_mode set");
    end
  endtask

  // ==========================================================================
  // Test: group_resets
  // ==========================================================================

  // A GROUP write that both resets abandon may take effect or not, but both
  // copies of the table must keep one value, the one that a read returns
  // (Interface Specification, sections 6 and 7). Each case takes a write
  // while lookups keep both copies busy, asserts the resets 0 to 7 core_clk
  // cycles after the later of its AW and W handshakes, reads the entry back
  // and then sends cells of the group on every ingress port.

  localparam int REPORT_GROUP     = 241;
  localparam int BACKGROUND       = 4;
  localparam int TRAIN_CELLS      = 24;
  localparam int WATCH_CELLS      = 2;
  localparam int ORDER_TOGETHER   = 0;
  localparam int ORDER_LITE_LATER = 1;
  localparam int ORDER_LITE_FIRST = 2;
  localparam int ORDER_LITE_OUT   = 3;

  // Cells back to back on every port, port p one cycle behind port p - 1 and
  // each to one tile of its own, so that the lookups of tiles 0 and 1 keep
  // copy 0 busy in two cycles of every four and those of tiles 2 and 3
  // copy 1 in the other two. A write finds one copy busy and the other free;
  // a train that starts on a lite_clk edge or one core_clk cycle after it
  // gives the write both alignments against the busy cycles.
  task automatic lookup_train(input int parity);
    longint start;
    @(posedge lite_clk_out);
    #(drive_at * period_ns);
    start = cycle + 4 + parity;
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < TRAIN_CELLS; n++) begin
        cell_job job;
        job = source[p].make_job(8'(p), 0);
        job.not_before = start + p + 4 * n;
        source[p].add(job);
      end
  endtask

  function automatic string train_text(input int parity);
    if (parity) return "lookup train off the lite_clk edges";
    return "lookup train on the lite_clk edges";
  endfunction

  // Returns at the lite_clk edge at which both the AW and the W handshake of
  // the pending write have completed
  task automatic wait_write_taken();
    bit aw_done = 0;
    bit w_done  = 0;
    while (!(aw_done && w_done)) begin
      @(posedge lite_clk_out);
      if (s_axil_awvalid && u_axil.snap_awready) aw_done = 1;
      if (s_axil_wvalid && u_axil.snap_wready) w_done = 1;
    end
  endtask

  // Returns at the lite_clk edge of the pending read's AR handshake
  task automatic wait_read_taken();
    bit ar_done = 0;
    while (!ar_done) begin
      @(posedge lite_clk_out);
      if (s_axil_arvalid && u_axil.snap_arready) ar_done = 1;
    end
  endtask

  // Applies the resets at the given core_clk edges, edge 0 being the present
  // one, each at the same phase of its cycle; an edge of -1 leaves that
  // reset alone
  task automatic timed_resets(input int core_fall, input int core_rise, input int lite_fall, input int lite_rise);
    real phase = random_phase();
    int  last  = core_rise > lite_rise ? core_rise : lite_rise;
    if (core_rise - core_fall < 16) fail($sformatf("bench: core reset of %0d cycles", core_rise - core_fall));
    for (int e = 0; e <= last; e++) begin
      if (e > 0) @(posedge core_clk);
      #(phase * period_ns);
      if (e == core_fall) core_rst_n = 0;
      if (e == lite_fall) lite_rst_n = 0;
      if (e == core_rise) core_rst_n = 1;
      if (e == lite_rise) begin
        if (lite_low_edges < 8)
          fail($sformatf("bench: lite reset released after %0d lite_clk cycles", lite_low_edges));
        lite_rst_n = 1;
      end
    end
  endtask

  // Bitmap with a channel mask for every tile, each unlike the old one's
  function automatic logic [15:0] changed_bitmap(input logic [15:0] old_bitmap);
    logic [15:0] bitmap;
    for (int tile = 0; tile < 4; tile++) begin
      do bitmap[4*tile +: 4] = 4'(rng.below(15) + 1);
      while (bitmap[4*tile +: 4] == old_bitmap[4*tile +: 4]);
    end
    return bitmap;
  endfunction

  // Cells of the group from every ingress port must go by the bitmap read
  // back, and the entry must hold still
  task automatic check_group_cells(input int group, input logic [31:0] value, input string what);
    logic [31:0] again;
    bit          answered;
    longint      progress_cycle;
    int          seen;

    watch_what   = what;
    watch_bitmap = value[15:0];
    for (int s = 0; s < 4; s++) begin
      watch_wrong[s] = 0;
      for (int e = 0; e < 4; e++) begin
        watch_copies[s][e] = 0;
        watch_mask[s][e]   = 0;
      end
    end
    watch_group = group;
    for (int p = 0; p < 4; p++) queue_cells(p, group, WATCH_CELLS);
    progress_cycle = cycle;
    seen           = 0;
    forever begin
      int total;
      bit missing;
      wait_cycles(1);
      total   = 0;
      missing = 0;
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < 4; e++) begin
          total += watch_copies[s][e];
          if (watch_bitmap[4*e +: 4] != 0 && watch_copies[s][e] < WATCH_CELLS) missing = 1;
        end
      if (total != seen) begin
        seen           = total;
        progress_cycle = cycle;
      end
      if (!missing && sources_idle()) break;
      if (cycle - progress_cycle > 1000) break;
    end
    wait_cycles(40);
    watch_group = -1;
    begin
      logic [15:0] used [4];
      bit          wrong = 0;
      for (int s = 0; s < 4; s++) begin
        used[s] = 0;
        for (int e = 0; e < 4; e++) begin
          if (watch_copies[s][e] > 0) used[s][4*e +: 4] = watch_mask[s][e];
          if (watch_copies[s][e] != (watch_bitmap[4*e +: 4] != 0 ? WATCH_CELLS : 0)) wrong = 1;
        end
        if (used[s] != watch_bitmap || watch_wrong[s]) wrong = 1;
      end
      if (wrong)
        fail($sformatf("%s: GROUP[%0d] reads %08h (bitmap %04h), but ingress 0 to 3 delivered by bitmaps %04h %04h %04h %04h",
                       what, group, value, watch_bitmap, used[0], used[1], used[2], used[3]));
    end

    // the entry holds still
    read_group(group, again, answered);
    if (answered && again !== value)
      fail($sformatf("%s: GROUP[%0d] changed from %08h to %08h without a write", what, group, value, again));
  endtask

  task automatic group_reset_case(input int          group,
                                  input logic [31:0] old_value,
                                  input logic [31:0] new_value,
                                  input int          offset,
                                  input int          order,
                                  input int          core_low,
                                  input int          lag,
                                  input int          after,
                                  input int          parity,
                                  output bit         took_new);
    logic [31:0] value;
    logic [1:0]  response;
    bit          answered;
    bit          read_answered;
    longint      aw_cycle;
    int          core_fall;
    int          core_rise;
    int          lite_fall;
    int          lite_rise;
    string       what;

    case (order)
      ORDER_TOGETHER: begin
        core_fall = offset;
        lite_fall = offset;
        core_rise = core_fall + core_low;
        lite_rise = core_rise + after;
        what = $sformatf("write taken %0d cycles before both resets, core released after %0d cycles, lite %0d cycles later",
                         offset, core_low, after);
      end
      ORDER_LITE_LATER: begin
        core_fall = offset;
        lite_fall = offset + lag;
        core_rise = core_fall + core_low;
        lite_rise = core_rise + after;
        what = $sformatf("write taken %0d cycles before the core reset, lite reset %0d cycles later, core released after %0d cycles, lite %0d cycles later",
                         offset, lag, core_low, after);
      end
      ORDER_LITE_FIRST: begin
        lite_fall = offset;
        core_fall = offset + lag;
        core_rise = core_fall + core_low;
        lite_rise = core_rise + after;
        what = $sformatf("write taken %0d cycles before the lite reset, core reset %0d cycles later, core released after %0d cycles, lite %0d cycles later",
                         offset, lag, core_low, after);
      end
      default: begin
        // the lite reset has its 8 lite_clk cycles before the core reset stops the clock
        lite_fall = offset;
        core_fall = offset + 16;
        core_rise = core_fall + core_low;
        lite_rise = core_fall + lag;
        what = $sformatf("write taken %0d cycles before the lite reset, core reset 16 cycles later, lite released %0d cycles into it, core after %0d cycles",
                         offset, lag, core_low);
      end
    endcase
    what = $sformatf("GROUP[%0d] = %08h over %08h, %s, %s", group, new_value, old_value, what, train_text(parity));

    // the entry's old value, written while the lookups run
    lookup_train(parity);
    group_write(group, old_value, answered, response);
    if (!answered || response != 2'b00)
      fail($sformatf("write of GROUP[%0d] before the resets: answered %0d, response %0d", group, answered, response));
    wait_cycles(rng.below(8));

    fork
      group_write_timed(group, new_value, rng.below(3), rng.below(3), answered, response, aw_cycle);
      begin
        wait_write_taken();
        timed_resets(core_fall, core_rise, lite_fall, lite_rise);
      end
    join
    wait_cycles(2 + rng.below(4));

    // one value, old or new, and the new one if the write was answered
    took_new = 0;
    read_group(group, value, read_answered);
    if (!read_answered) begin
      fail($sformatf("%s: read of GROUP[%0d] not answered", what, group));
      return;
    end
    if (value !== old_value && value !== new_value)
      fail($sformatf("%s: GROUP[%0d] reads %08h, neither the old %08h nor the new %08h", what, group, value, old_value,
                     new_value));
    else if (answered && response == 2'b00 && value !== new_value)
      fail($sformatf("%s: GROUP[%0d] reads %08h after the write was answered", what, group, value));
    model.group_known(group, value[15:0], cycle);
    took_new = value === new_value;

    check_group_cells(group, value, what);
  endtask

  // A core reset alone keeps the group table (Interface Specification,
  // section 6), also when it comes 0 to 7 cycles after the AR handshake of a
  // GROUP read and the last write went to another entry
  task automatic group_read_case(input int offset, input int parity);
    int          group;
    int          other;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] first;
    logic [1:0]  response;
    bit          answered;
    string       what;

    group       = BACKGROUND + rng.below(256 - BACKGROUND);
    other       = BACKGROUND + (group - BACKGROUND + 1 + rng.below(254 - BACKGROUND)) % (256 - BACKGROUND);
    value       = {rng.next() & 32'hFFFF_0000} | changed_bitmap(16'h0);
    other_value = {rng.next() & 32'hFFFF_0000} | changed_bitmap(value[15:0]);
    what        = $sformatf("GROUP[%0d] = %08h read with a core reset %0d cycles after its AR handshake, last write %08h to GROUP[%0d], %s",
                            group, value, offset, other_value, other, train_text(parity));

    lookup_train(parity);
    group_write(group, value, answered, response);
    if (!answered || response != 2'b00)
      fail($sformatf("write of GROUP[%0d] before a read: answered %0d, response %0d", group, answered, response));
    group_write(other, other_value, answered, response);
    if (!answered || response != 2'b00)
      fail($sformatf("write of GROUP[%0d] before a read: answered %0d, response %0d", other, answered, response));
    wait_cycles(rng.below(8));

    fork
      read_group(group, first, answered);
      begin
        wait_read_taken();
        timed_resets(offset, offset + 16, -1, -1);
      end
    join
    if (answered && first !== value)
      fail($sformatf("%s: the read across the reset gave %08h", what, first));
    wait_cycles(2 + rng.below(4));
    check_group_cells(group, value, what);
  endtask

  task automatic test_group_resets();
    int cases     = 0;
    int cases_new = 0;
    bit took_new;

    watchdog_cycles = 60000;
    power_on();
    for (int group = 0; group < BACKGROUND; group++)
      program_group(group, 16'(rng.below(15) + 1) << (4 * ((group + 1) % 4)));
    set_sinks(100);

    // the reported case
    for (int parity = 0; parity < 2; parity++) begin
      group_reset_case(REPORT_GROUP, 32'h1FEF_E1B7, 32'h59AD_7A55, 2, ORDER_TOGETHER, 18, 0, 21 + rng.below(10), parity,
                       took_new);
      cases++;
      cases_new += took_new;
    end

    for (int offset = 0; offset < 8; offset++) begin
      for (int order = ORDER_TOGETHER; order <= ORDER_LITE_OUT; order++) begin
        for (int k = 0; k < 2; k++) begin
          int          group;
          logic [15:0] old_map;
          logic [31:0] old_value;
          logic [31:0] new_value;
          int          core_low;
          int          lag;
          int          after;
          group     = BACKGROUND + rng.below(256 - BACKGROUND);
          old_map   = changed_bitmap(16'h0);
          old_value = {rng.next() & 32'hFFFF_0000} | old_map;
          new_value = {rng.next() & 32'hFFFF_0000} | changed_bitmap(old_map);
          core_low  = (offset + k) % 2 ? 18 : 16;
          // the lite release sweeps 21 to 30 cycles after the core's, the
          // lag between the falls 1 to 10 cycles, and in the last order the
          // lite release runs up to the core's
          after = order == ORDER_TOGETHER ? 21 + (2 * offset + k) % 10 : 21 + rng.below(10);
          lag   = 1 + (2 * offset + k) % 10;
          if (order == ORDER_LITE_OUT && offset == 7 && k == 1) lag = core_low;
          group_reset_case(group, old_value, new_value, offset, order, core_low, lag, after, k, took_new);
          cases++;
          cases_new += took_new;
          wait_cycles(10 + rng.below(20));
        end
      end
    end
    $display("%0d reset cases: %0d kept the old entry, %0d took the new one", cases, cases - cases_new, cases_new);

    for (int offset = 0; offset < 8; offset++)
      for (int parity = 0; parity < 2; parity++) begin
        group_read_case(offset, parity);
        wait_cycles(10 + rng.below(20));
      end

    drain("group resets");
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic test_random();
    watchdog_cycles = 40000;
    power_on();
    for (int group = 0; group < 32; group++) program_group(group, any_bitmap());
    for (int p = 0; p < 4; p++) begin
      port_on[p] = 1;
      port_groups[p].delete();
      for (int group = 0; group < 32; group++) port_groups[p].push_back(group);
      source[p].bubble_percent = 10;
    end
    gap_max      = 8;
    flip_percent = 6;
    set_sinks(75, 4);
    traffic_on = 1;

    wait_cycles(1200);
    u_axil.expect_read(12'h000, LBS_ID, 2'b00, " (during traffic)");
    sink[rng.below(4)].force_ready = 0;
    wait_cycles(400);
    set_sinks(90, 2);
    for (int p = 0; p < 4; p++) source[p].bubble_percent = 0;
    gap_max = 1;
    wait_cycles(1200);

    drain("random traffic");
    check_counters("after random traffic");
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  localparam int TILE0  = 60;
  localparam int TILE1  = 61;
  localparam int TILE2  = 62;
  localparam int TILE3  = 63;
  localparam int TILE01 = 64;

  task automatic test_backpressure();
    longint earlier [4];
    longint own    [4];
    longint total;

    watchdog_cycles = 40000;
    power_on();
    program_group(TILE0, 16'h0003);
    program_group(TILE1, 16'h00C0);
    program_group(TILE2, 16'h0500);
    program_group(TILE3, 16'hF000);
    program_group(TILE01, 16'h0096);
    set_sinks(100);

    // saturated egress: the sources share it round-robin
    for (int p = 0; p < 4; p++) queue_cells(p, TILE2, 150);
    wait_cycles(300);
    for (int s = 0; s < 4; s++) earlier[s] = model.delivered_from[s][2];
    wait_cycles(600);
    total = 0;
    for (int s = 0; s < 4; s++) total += model.delivered_from[s][2] - earlier[s];
    for (int s = 0; s < 4; s++) begin
      longint share = model.delivered_from[s][2] - earlier[s];
      $display("egress 2: %0d of %0d cells from ingress %0d", share, total, s);
      if (share * 100 < total * 15)
        fail($sformatf("ingress %0d got %0d of %0d cells at a saturated egress", s, share, total));
    end
    drain("saturated egress");

    // a stalled egress blocks only the sources that need it
    for (int p = 0; p < 4; p++) own[p] = model.delivered_from[p][p];
    sink[0].force_ready = 0;
    queue_cells(0, TILE0, 60);
    queue_cells(1, TILE1, 120, 2);
    queue_cells(2, TILE2, 120, 2);
    queue_cells(3, TILE3, 120, 2);
    wait_cycles(1500);
    for (int p = 1; p < 4; p++) begin
      if (!source[p].idle()) fail($sformatf("ingress %0d blocked by a stalled egress it does not use", p));
      if (model.delivered_from[p][p] - own[p] != 120)
        fail($sformatf("egress %0d delivered %0d of 120 cells with egress 0 stalled", p, model.delivered_from[p][p] - own[p]));
    end
    if (source[0].idle() || tready_low[0] < 500)
      fail("ingress 0 kept accepting cells for a stalled egress");

    // a multicast cell that needs the stalled egress blocks its port
    queue_cells(1, TILE01, 40);
    queue_cells(1, TILE1, 20);
    queue_cells(2, TILE2, 40, 1);
    wait_cycles(1500);
    if (source[1].idle() || tready_low[1] < 300)
      fail($sformatf("ingress 1 kept accepting cells behind a multicast cell for a stalled egress (%0d of 60 left, ing1_tready low for %0d cycles)",
                     source[1].backlog(), tready_low[1]));
    if (!source[2].idle() || model.delivered_from[2][2] - own[2] != 160)
      fail("ingress 2 blocked by a stalled egress it does not use");

    sink[0].force_ready = 1;
    drain("backpressure");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    error_count = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng   = new(seed);
    model = new();
    for (int p = 0; p < 4; p++) begin
      source[p] = new(p, rng, model);
      sink[p]   = new(p, rng, model);
    end
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);

    // The sign-off takes at most 12 bench runs, so the resets test runs the
    // group-table cases ahead of its own
    case (test_name)
      "workload":         test_workload();
      "broadcast":        test_broadcast();
      "axil":             test_axil();
      "bist":             test_bist();
      "bist_fault":       test_bist_fault();
      "bist_early_start": test_bist_early_start();
      "group_resets":     test_group_resets();
      "resets": begin
        test_group_resets();
        test_resets();
      end
      "random":           test_random();
      "backpressure":     test_backpressure();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Whatever hangs, the run ends
  initial begin
    #(2_000_000.0);
    fail("watchdog: simulation time limit");
    finish_run();
  end

endmodule
