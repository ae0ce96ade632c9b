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
  output       link_rst_west,
  output [3:0] link_rst_middle,
  output [3:0] link_rst_north,
  output [3:0] link_rst_south,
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

  // --------------------------------------------------------------------------
  // Column resets and rotation reference
  // --------------------------------------------------------------------------

  // Every column has its own tree of kept registers, so that no register
  // drives more than one column. The root is a copy of core_rst that serves
  // only this tree, which keeps its long first hop off the heavily loaded
  // core_rst net.
  //
  // The tile chain carries {tile_rst, slot_sync} through three stages, the
  // same depth for all four tiles and equal to the rotation lead.
  //
  // The link resets trail core_rst by two cycles everywhere, so the links
  // leave reset before the tiles do. The middle copy resets the stages on
  // the way to the west region, and one copy per band the stages in the
  // column.
  genvar column;

  generate
    for (column = 0; column < 4; column = column + 1) begin : column_tree
      wire       root;
      wire [1:0] tile_stage_1;
      wire [1:0] tile_stage_2;
      wire [1:0] tile_stage_3;

      lbs_keep_reg #(.WIDTH(1)) u_root (
        .clk (core_clk),
        .rst (1'b0),
        .d   (core_reset_pipe[0]),
        .q   (root)
      );

      // Tile
      lbs_keep_reg #(.WIDTH(2)) u_tile_1 (
        .clk (core_clk),
        .rst (1'b0),
        .d   ({root, rotation_lead == 3'd0}),
        .q   (tile_stage_1)
      );

      lbs_keep_reg #(.WIDTH(2)) u_tile_2 (
        .clk (core_clk),
        .rst (1'b0),
        .d   (tile_stage_1),
        .q   (tile_stage_2)
      );

      lbs_keep_reg #(.WIDTH(2)) u_tile_3 (
        .clk (core_clk),
        .rst (1'b0),
        .d   (tile_stage_2),
        .q   (tile_stage_3)
      );

      assign tile_rst[column]  = tile_stage_3[1];
      assign slot_sync[column] = tile_stage_3[0];

      // Links
      lbs_keep_reg #(.WIDTH(1)) u_middle (
        .clk (core_clk),
        .rst (1'b0),
        .d   (root),
        .q   (link_rst_middle[column])
      );

      lbs_keep_reg #(.WIDTH(1)) u_north (
        .clk (core_clk),
        .rst (1'b0),
        .d   (link_rst_middle[column]),
        .q   (link_rst_north[column])
      );

      lbs_keep_reg #(.WIDTH(1)) u_south (
        .clk (core_clk),
        .rst (1'b0),
        .d   (link_rst_middle[column]),
        .q   (link_rst_south[column])
      );
    end
  endgenerate

  // West region
  wire west_reset_1;

  lbs_keep_reg #(.WIDTH(1)) u_west_1 (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (west_reset_1)
  );

  lbs_keep_reg #(.WIDTH(1)) u_west_2 (
    .clk (core_clk),
    .rst (1'b0),
    .d   (west_reset_1),
    .q   (link_rst_west)
  );

endmodule
