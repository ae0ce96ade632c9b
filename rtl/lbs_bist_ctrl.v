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
  output reg [29:0]  result_fail,       // static while done is 1
  output reg [239:0] result_fail_addr,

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
  always @(posedge core_clk) begin
    if (result_rst) begin
      bist_done <= 1'b0;
      result_fail <= 30'd0;
      result_fail_addr <= 240'd0;
    end else if (start_request && !bist_mode) begin
      bist_done <= 1'b0;
      result_fail <= 30'd0;
      result_fail_addr <= 240'd0;
    end else if (bist_mode) begin
      result_fail <= {table_fail_flag, tile_fail};
      result_fail_addr <= {table_fail_addr, tile_fail_addr};
      if (finish) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
