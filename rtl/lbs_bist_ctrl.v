// ============================================================================
// lbs_bist_ctrl.v
// Memory BIST controller, group-table march and results
// ============================================================================

module lbs_bist_ctrl (
  input              core_clk,
  input              core_rst,          // synchronized core reset
  input              tck,
  input              trst_n,            // TAP reset pin, asynchronous
  input              test_mode,

  // TAP side
  input              start_toggle,      // tck domain, one toggle per start
  output             done_tck,
  output     [29:0]  result_fail,       // static while done is 1
  output     [239:0] result_fail_addr,

  // Run status, core domain
  output reg         bist_mode,
  output reg         bist_done,

  // Tiles
  output reg         bist_start,
  input      [3:0]   tile_done,
  input      [27:0]  tile_fail,
  input      [223:0] tile_fail_addr,

  // Group-table collars, copy c on bit c
  output     [1:0]   table_bist_ce,
  output     [1:0]   table_bist_we,
  output     [7:0]   table_bist_addr,
  output     [4:0]   table_bist_code,
  output     [1:0]   table_bist_check,
  input      [1:0]   table_bist_fail
);

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  // The results keep their own reset from trst_n, because the usual step after
  // a run is a core reset and it must not erase them.
  wire trst_core_n;

  lbs_reset_sync u_trst_sync (
    .clk       (core_clk),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (trst_core_n)
  );

  wire result_rst = ~trst_core_n;

  wire start_level;

  lbs_sync #(.STAGES(2)) u_start_sync (
    .clk (core_clk),
    .d   (start_toggle),
    .q   (start_level)
  );

  lbs_sync #(.STAGES(2)) u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_tck)
  );

  // Start edge detect runs without reset, so that no reset can turn a stale
  // toggle level into a start.
  reg start_level_q;
  reg start_request;

  always @(posedge core_clk) begin
    start_level_q <= start_level;
    start_request <= start_level ^ start_level_q;
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  // A TAP reset returns the start toggle to 0. With trst_n held for its
  // minimum time, that edge arrives while result_rst is still asserted and is
  // ignored.
  wire start_accept = start_request & ~bist_mode & ~core_rst & ~result_rst;

  wire        table_done;
  wire [1:0]  table_fail_flag;
  wire [15:0] table_fail_addr;

  wire finish = bist_mode & table_done & (&tile_done);

  always @(posedge core_clk) begin
    if (core_rst) begin
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_accept;
      if (start_accept) begin
        bist_mode <= 1'b1;
      end else if (finish) begin
        bist_mode <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group-table march
  // --------------------------------------------------------------------------

  // Starts in the same cycle as bist_mode, so that its done is low for the
  // whole run and covers the stale done of the tiles from an earlier run.
  lbs_march_engine #(
    .WORDS     (256),
    .ADDR_BITS (8),
    .WIDTH     (32),
    .MACROS    (2)
  ) u_table_engine (
    .clk       (core_clk),
    .rst       (core_rst),
    .start     (start_accept),
    .done      (table_done),
    .ce        (table_bist_ce),
    .we        (table_bist_we),
    .addr      (table_bist_addr),
    .code      (table_bist_code),
    .check     (table_bist_check),
    .fail      (table_bist_fail),
    .fail_flag (table_fail_flag),
    .fail_addr (table_fail_addr)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // The results follow the engines during a run and freeze with done. A start
  // that arrives during a core reset clears them without starting a run.
  //
  // The registers of each tile and of the group table form a group that may
  // stand anywhere between its tile and the TAP. Each group takes its clear
  // and load from a kept stage of its own, so that no control net spans the
  // strip. The groups therefore act one cycle after the controller, and the
  // done flag is delayed by one cycle as well: the results are final at the
  // edge at which done rises, and are cleared no later than done.
  wire result_clear = result_rst | (start_request & ~bist_mode);
  reg  run_done;

  always @(posedge core_clk) begin
    if (result_clear) begin
      run_done <= 1'b0;
    end else if (finish) begin
      run_done <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (result_rst) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= run_done;
    end
  end

  wire [4:0] group_clear;
  wire [4:0] group_load;

  genvar group;

  generate
    for (group = 0; group < 5; group = group + 1) begin : result_group
      lbs_keep_reg #(.WIDTH(2)) u_control (
        .clk (core_clk),
        .rst (1'b0),
        .d   ({result_clear, bist_mode}),
        .q   ({group_clear[group], group_load[group]})
      );
    end

    for (group = 0; group < 4; group = group + 1) begin : tile_result
      reg [6:0]  fail_q;
      reg [55:0] fail_addr_q;

      always @(posedge core_clk) begin
        if (group_clear[group]) begin
          fail_q <= 7'd0;
          fail_addr_q <= 56'd0;
        end else if (group_load[group]) begin
          fail_q <= tile_fail[7*group +: 7];
          fail_addr_q <= tile_fail_addr[56*group +: 56];
        end
      end

      assign result_fail[7*group +: 7] = fail_q;
      assign result_fail_addr[56*group +: 56] = fail_addr_q;
    end
  endgenerate

  reg [1:0]  table_fail_q;
  reg [15:0] table_fail_addr_q;

  always @(posedge core_clk) begin
    if (group_clear[4]) begin
      table_fail_q <= 2'd0;
      table_fail_addr_q <= 16'd0;
    end else if (group_load[4]) begin
      table_fail_q <= table_fail_flag;
      table_fail_addr_q <= table_fail_addr;
    end
  end

  assign result_fail[29:28] = table_fail_q;
  assign result_fail_addr[239:224] = table_fail_addr_q;

endmodule
