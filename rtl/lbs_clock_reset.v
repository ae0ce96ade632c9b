// ============================================================================
// lbs_clock_reset.v
// Clock divider, reset synchronizers and rotation reference
// ============================================================================

module lbs_clock_reset (
  input        core_clk,
  input        core_rst_n,
  input        lite_rst_n,
  input        test_mode,
  output       lite_clk,
  output       lite_clk_out,
  output       core_rst,
  output       link_rst,
  output       lite_rst,
  output [3:0] tile_rst,
  output [3:0] slot_sync,
  output [1:0] slot_lead
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  wire core_rst_n_sync;

  lbs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // The synchronizer asserts asynchronously. Two plain flops make both edges
  // of core_rst follow core_clk, so the divider it resets cannot cut a runt
  // pulse into lite_clk.
  reg [1:0] core_reset_pipe;

  always @(posedge core_clk) begin
    core_reset_pipe <= {core_reset_pipe[0], ~core_rst_n_sync};
  end

  assign core_rst = core_reset_pipe[1];

  // --------------------------------------------------------------------------
  // AXI4-Lite clock
  // --------------------------------------------------------------------------

  reg lite_divider;

  always @(posedge core_clk) begin
    if (core_rst) begin
      lite_divider <= 1'b0;
    end else begin
      lite_divider <= ~lite_divider;
    end
  end

  // Generated clock lite_clk is defined on this mux output
  lbs_clock_mux u_lite_clock_mux (
    .clk0    (lite_divider),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (lite_clk)
  );

  assign lite_clk_out = lite_clk;

  // --------------------------------------------------------------------------
  // AXI4-Lite reset
  // --------------------------------------------------------------------------

  // Asserts at once even while a core reset holds lite_clk, so the registers
  // behind it are reset on the first edges after lite_clk restarts
  wire lite_rst_n_sync;

  lbs_reset_sync u_lite_reset_sync (
    .clk       (lite_clk),
    .rst_n_in  (lite_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lite_rst_n_sync)
  );

  assign lite_rst = ~lite_rst_n_sync;

  // --------------------------------------------------------------------------
  // Tile and link resets
  // --------------------------------------------------------------------------

  // One three-stage chain per tile, so every tile leaves reset in one cycle
  reg [3:0] tile_reset_1;
  reg [3:0] tile_reset_2;
  reg [3:0] tile_reset_3;
  reg [1:0] link_reset_pipe;

  always @(posedge core_clk) begin
    tile_reset_1    <= {4{core_rst}};
    tile_reset_2    <= tile_reset_1;
    tile_reset_3    <= tile_reset_2;
    link_reset_pipe <= {link_reset_pipe[0], core_rst};
  end

  assign tile_rst = tile_reset_3;
  assign link_rst = link_reset_pipe[1];

  // --------------------------------------------------------------------------
  // Rotation reference
  // --------------------------------------------------------------------------

  // rotation_lead runs three cycles ahead of rot. It is held at 0 in reset,
  // so rot is 0 in the first cycle in which tile_rst is low at the tiles.
  reg [2:0] rotation_lead;

  always @(posedge core_clk) begin
    if (core_rst) begin
      rotation_lead <= 3'd0;
    end else begin
      rotation_lead <= rotation_lead + 3'd1;
    end
  end

  assign slot_lead = rotation_lead[2:1];

  // Three stages per tile, equal to the lead
  reg [3:0] slot_sync_1;
  reg [3:0] slot_sync_2;
  reg [3:0] slot_sync_3;

  always @(posedge core_clk) begin
    slot_sync_1 <= {4{rotation_lead == 3'd0}};
    slot_sync_2 <= slot_sync_1;
    slot_sync_3 <= slot_sync_2;
  end

  assign slot_sync = slot_sync_3;

endmodule
