// ============================================================================
// lbs_top.v
// Barranca-LBS top level with four tiles
// ============================================================================

module lbs_top (
  input          core_clk,
  input          core_rst_n,
  input          lite_rst_n,
  output         lite_clk_out,
  input  [127:0] ing0_tdata,
  input  [7:0]   ing0_tuser,
  input          ing0_tlast,
  input          ing0_tvalid,
  output         ing0_tready,
  input  [127:0] ing1_tdata,
  input  [7:0]   ing1_tuser,
  input          ing1_tlast,
  input          ing1_tvalid,
  output         ing1_tready,
  input  [127:0] ing2_tdata,
  input  [7:0]   ing2_tuser,
  input          ing2_tlast,
  input          ing2_tvalid,
  output         ing2_tready,
  input  [127:0] ing3_tdata,
  input  [7:0]   ing3_tuser,
  input          ing3_tlast,
  input          ing3_tvalid,
  output         ing3_tready,
  output [255:0] egr0_tdata,
  output [3:0]   egr0_tuser,
  output         egr0_tlast,
  output         egr0_tvalid,
  input          egr0_tready,
  output [255:0] egr1_tdata,
  output [3:0]   egr1_tuser,
  output         egr1_tlast,
  output         egr1_tvalid,
  input          egr1_tready,
  output [255:0] egr2_tdata,
  output [3:0]   egr2_tuser,
  output         egr2_tlast,
  output         egr2_tvalid,
  input          egr2_tready,
  output [255:0] egr3_tdata,
  output [3:0]   egr3_tuser,
  output         egr3_tlast,
  output         egr3_tvalid,
  input          egr3_tready,
  input  [11:0]  s_axil_awaddr,
  input          s_axil_awvalid,
  output         s_axil_awready,
  input  [31:0]  s_axil_wdata,
  input  [3:0]   s_axil_wstrb,
  input          s_axil_wvalid,
  output         s_axil_wready,
  output [1:0]   s_axil_bresp,
  output         s_axil_bvalid,
  input          s_axil_bready,
  input  [11:0]  s_axil_araddr,
  input          s_axil_arvalid,
  output         s_axil_arready,
  output [31:0]  s_axil_rdata,
  output [1:0]   s_axil_rresp,
  output         s_axil_rvalid,
  input          s_axil_rready,
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,
  input          test_mode,
  input          scan_en,
  input  [47:0]  scan_in,
  output [47:0]  scan_out
);

  // Link word layout, control bits at the bottom so that only they are reset
  localparam LINK_VALID = 0;
  localparam LINK_LAST  = 1;
  localparam LINK_DATA  = 2;
  localparam LINK_SIDE  = 258;
  localparam XA_WIDTH   = 292;
  localparam XB_WIDTH   = 270;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  wire       lite_clk;
  wire       core_rst;
  wire       link_rst_west;
  wire [3:0] link_rst_middle;
  wire [3:0] link_rst_north;
  wire [3:0] link_rst_south;
  wire       lite_rst;
  wire [3:0] tile_rst;
  wire [3:0] slot_sync;
  wire [1:0] slot_lead;

  lbs_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lite_rst_n      (lite_rst_n),
    .test_mode       (test_mode),
    .lite_clk        (lite_clk),
    .lite_clk_out    (lite_clk_out),
    .core_rst        (core_rst),
    .link_rst_west   (link_rst_west),
    .link_rst_middle (link_rst_middle),
    .link_rst_north  (link_rst_north),
    .link_rst_south  (link_rst_south),
    .lite_rst        (lite_rst),
    .tile_rst        (tile_rst),
    .slot_sync       (slot_sync),
    .slot_lead       (slot_lead)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  wire [4*XA_WIDTH-1:0] xa_source;
  wire [4*XA_WIDTH-1:0] xa_destination;
  wire [4*XB_WIDTH-1:0] xb_source;
  wire [4*XB_WIDTH-1:0] xb_destination;
  wire [19:0]           mid_full;
  wire [79:0]           flag_source;
  wire [79:0]           flag_destination;
  wire [15:0]           credit_source;
  wire [15:0]           credit_destination;
  wire [3:0]            lookup_req_valid;
  wire [31:0]           lookup_req_group;
  wire [3:0]            lookup_rsp_valid;
  wire [63:0]           lookup_rsp_fanout;
  wire [3:0]            tile_bist_mode;
  wire [3:0]            tile_bist_start;
  wire [3:0]            tile_bist_done;
  wire [27:0]           tile_bist_fail;
  wire [223:0]          tile_bist_fail_addr;
  wire [3:0]            tile_ing_cells;
  wire [3:0]            tile_ing_framing;
  reg  [3:0]            tile_bist_done_stage_1;
  reg  [27:0]           tile_bist_fail_stage_1;
  reg  [223:0]          tile_bist_fail_addr_stage_1;
  reg  [3:0]            tile_bist_done_stage_2;
  reg  [27:0]           tile_bist_fail_stage_2;
  reg  [223:0]          tile_bist_fail_addr_stage_2;

  lbs_tile u_tile0 (
    .core_clk          (core_clk),
    .tile_rst          (tile_rst[0]),
    .tile_id           (2'd0),
    .slot_sync         (slot_sync[0]),
    .ing_tdata         (ing0_tdata),
    .ing_tuser         (ing0_tuser),
    .ing_tlast         (ing0_tlast),
    .ing_tvalid        (ing0_tvalid),
    .ing_tready        (ing0_tready),
    .egr_tdata         (egr0_tdata),
    .egr_tuser         (egr0_tuser),
    .egr_tlast         (egr0_tlast),
    .egr_tvalid        (egr0_tvalid),
    .egr_tready        (egr0_tready),
    .xa_out_data       (xa_source[XA_WIDTH*0+LINK_DATA +: 256]),
    .xa_out_valid      (xa_source[XA_WIDTH*0+LINK_VALID]),
    .xa_out_last       (xa_source[XA_WIDTH*0+LINK_LAST]),
    .xa_out_side       (xa_source[XA_WIDTH*0+LINK_SIDE +: 34]),
    .xa_in_data        (xa_destination[XA_WIDTH*0+LINK_DATA +: 256]),
    .xa_in_valid       (xa_destination[XA_WIDTH*0+LINK_VALID]),
    .xa_in_last        (xa_destination[XA_WIDTH*0+LINK_LAST]),
    .xa_in_side        (xa_destination[XA_WIDTH*0+LINK_SIDE +: 34]),
    .xb_out_data       (xb_source[XB_WIDTH*0+LINK_DATA +: 256]),
    .xb_out_valid      (xb_source[XB_WIDTH*0+LINK_VALID]),
    .xb_out_last       (xb_source[XB_WIDTH*0+LINK_LAST]),
    .xb_out_side       (xb_source[XB_WIDTH*0+LINK_SIDE +: 12]),
    .xb_in_data        (xb_destination[XB_WIDTH*0+LINK_DATA +: 256]),
    .xb_in_valid       (xb_destination[XB_WIDTH*0+LINK_VALID]),
    .xb_in_last        (xb_destination[XB_WIDTH*0+LINK_LAST]),
    .xb_in_side        (xb_destination[XB_WIDTH*0+LINK_SIDE +: 12]),
    .lookup_req_valid  (lookup_req_valid[0]),
    .lookup_req_group  (lookup_req_group[8*0 +: 8]),
    .lookup_rsp_valid  (lookup_rsp_valid[0]),
    .lookup_rsp_fanout (lookup_rsp_fanout[16*0 +: 16]),
    .mid_full_out      (mid_full[5*0 +: 5]),
    .peer_full_in      (flag_destination[20*0 +: 20]),
    .credit_out        (credit_source[4*0 +: 4]),
    .credit_in         (credit_destination[4*0 +: 4]),
    .bist_mode         (tile_bist_mode[0]),
    .bist_start        (tile_bist_start[0]),
    .bist_done         (tile_bist_done[0]),
    .bist_fail         (tile_bist_fail[7*0 +: 7]),
    .bist_fail_addr    (tile_bist_fail_addr[56*0 +: 56]),
    .ing_cells         (tile_ing_cells[0]),
    .ing_framing       (tile_ing_framing[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12*0 +: 12]),
    .scan_out          (scan_out[12*0 +: 12])
  );

  lbs_tile u_tile1 (
    .core_clk          (core_clk),
    .tile_rst          (tile_rst[1]),
    .tile_id           (2'd1),
    .slot_sync         (slot_sync[1]),
    .ing_tdata         (ing1_tdata),
    .ing_tuser         (ing1_tuser),
    .ing_tlast         (ing1_tlast),
    .ing_tvalid        (ing1_tvalid),
    .ing_tready        (ing1_tready),
    .egr_tdata         (egr1_tdata),
    .egr_tuser         (egr1_tuser),
    .egr_tlast         (egr1_tlast),
    .egr_tvalid        (egr1_tvalid),
    .egr_tready        (egr1_tready),
    .xa_out_data       (xa_source[XA_WIDTH*1+LINK_DATA +: 256]),
    .xa_out_valid      (xa_source[XA_WIDTH*1+LINK_VALID]),
    .xa_out_last       (xa_source[XA_WIDTH*1+LINK_LAST]),
    .xa_out_side       (xa_source[XA_WIDTH*1+LINK_SIDE +: 34]),
    .xa_in_data        (xa_destination[XA_WIDTH*1+LINK_DATA +: 256]),
    .xa_in_valid       (xa_destination[XA_WIDTH*1+LINK_VALID]),
    .xa_in_last        (xa_destination[XA_WIDTH*1+LINK_LAST]),
    .xa_in_side        (xa_destination[XA_WIDTH*1+LINK_SIDE +: 34]),
    .xb_out_data       (xb_source[XB_WIDTH*1+LINK_DATA +: 256]),
    .xb_out_valid      (xb_source[XB_WIDTH*1+LINK_VALID]),
    .xb_out_last       (xb_source[XB_WIDTH*1+LINK_LAST]),
    .xb_out_side       (xb_source[XB_WIDTH*1+LINK_SIDE +: 12]),
    .xb_in_data        (xb_destination[XB_WIDTH*1+LINK_DATA +: 256]),
    .xb_in_valid       (xb_destination[XB_WIDTH*1+LINK_VALID]),
    .xb_in_last        (xb_destination[XB_WIDTH*1+LINK_LAST]),
    .xb_in_side        (xb_destination[XB_WIDTH*1+LINK_SIDE +: 12]),
    .lookup_req_valid  (lookup_req_valid[1]),
    .lookup_req_group  (lookup_req_group[8*1 +: 8]),
    .lookup_rsp_valid  (lookup_rsp_valid[1]),
    .lookup_rsp_fanout (lookup_rsp_fanout[16*1 +: 16]),
    .mid_full_out      (mid_full[5*1 +: 5]),
    .peer_full_in      (flag_destination[20*1 +: 20]),
    .credit_out        (credit_source[4*1 +: 4]),
    .credit_in         (credit_destination[4*1 +: 4]),
    .bist_mode         (tile_bist_mode[1]),
    .bist_start        (tile_bist_start[1]),
    .bist_done         (tile_bist_done[1]),
    .bist_fail         (tile_bist_fail[7*1 +: 7]),
    .bist_fail_addr    (tile_bist_fail_addr[56*1 +: 56]),
    .ing_cells         (tile_ing_cells[1]),
    .ing_framing       (tile_ing_framing[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12*1 +: 12]),
    .scan_out          (scan_out[12*1 +: 12])
  );

  lbs_tile u_tile2 (
    .core_clk          (core_clk),
    .tile_rst          (tile_rst[2]),
    .tile_id           (2'd2),
    .slot_sync         (slot_sync[2]),
    .ing_tdata         (ing2_tdata),
    .ing_tuser         (ing2_tuser),
    .ing_tlast         (ing2_tlast),
    .ing_tvalid        (ing2_tvalid),
    .ing_tready        (ing2_tready),
    .egr_tdata         (egr2_tdata),
    .egr_tuser         (egr2_tuser),
    .egr_tlast         (egr2_tlast),
    .egr_tvalid        (egr2_tvalid),
    .egr_tready        (egr2_tready),
    .xa_out_data       (xa_source[XA_WIDTH*2+LINK_DATA +: 256]),
    .xa_out_valid      (xa_source[XA_WIDTH*2+LINK_VALID]),
    .xa_out_last       (xa_source[XA_WIDTH*2+LINK_LAST]),
    .xa_out_side       (xa_source[XA_WIDTH*2+LINK_SIDE +: 34]),
    .xa_in_data        (xa_destination[XA_WIDTH*2+LINK_DATA +: 256]),
    .xa_in_valid       (xa_destination[XA_WIDTH*2+LINK_VALID]),
    .xa_in_last        (xa_destination[XA_WIDTH*2+LINK_LAST]),
    .xa_in_side        (xa_destination[XA_WIDTH*2+LINK_SIDE +: 34]),
    .xb_out_data       (xb_source[XB_WIDTH*2+LINK_DATA +: 256]),
    .xb_out_valid      (xb_source[XB_WIDTH*2+LINK_VALID]),
    .xb_out_last       (xb_source[XB_WIDTH*2+LINK_LAST]),
    .xb_out_side       (xb_source[XB_WIDTH*2+LINK_SIDE +: 12]),
    .xb_in_data        (xb_destination[XB_WIDTH*2+LINK_DATA +: 256]),
    .xb_in_valid       (xb_destination[XB_WIDTH*2+LINK_VALID]),
    .xb_in_last        (xb_destination[XB_WIDTH*2+LINK_LAST]),
    .xb_in_side        (xb_destination[XB_WIDTH*2+LINK_SIDE +: 12]),
    .lookup_req_valid  (lookup_req_valid[2]),
    .lookup_req_group  (lookup_req_group[8*2 +: 8]),
    .lookup_rsp_valid  (lookup_rsp_valid[2]),
    .lookup_rsp_fanout (lookup_rsp_fanout[16*2 +: 16]),
    .mid_full_out      (mid_full[5*2 +: 5]),
    .peer_full_in      (flag_destination[20*2 +: 20]),
    .credit_out        (credit_source[4*2 +: 4]),
    .credit_in         (credit_destination[4*2 +: 4]),
    .bist_mode         (tile_bist_mode[2]),
    .bist_start        (tile_bist_start[2]),
    .bist_done         (tile_bist_done[2]),
    .bist_fail         (tile_bist_fail[7*2 +: 7]),
    .bist_fail_addr    (tile_bist_fail_addr[56*2 +: 56]),
    .ing_cells         (tile_ing_cells[2]),
    .ing_framing       (tile_ing_framing[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12*2 +: 12]),
    .scan_out          (scan_out[12*2 +: 12])
  );

  lbs_tile u_tile3 (
    .core_clk          (core_clk),
    .tile_rst          (tile_rst[3]),
    .tile_id           (2'd3),
    .slot_sync         (slot_sync[3]),
    .ing_tdata         (ing3_tdata),
    .ing_tuser         (ing3_tuser),
    .ing_tlast         (ing3_tlast),
    .ing_tvalid        (ing3_tvalid),
    .ing_tready        (ing3_tready),
    .egr_tdata         (egr3_tdata),
    .egr_tuser         (egr3_tuser),
    .egr_tlast         (egr3_tlast),
    .egr_tvalid        (egr3_tvalid),
    .egr_tready        (egr3_tready),
    .xa_out_data       (xa_source[XA_WIDTH*3+LINK_DATA +: 256]),
    .xa_out_valid      (xa_source[XA_WIDTH*3+LINK_VALID]),
    .xa_out_last       (xa_source[XA_WIDTH*3+LINK_LAST]),
    .xa_out_side       (xa_source[XA_WIDTH*3+LINK_SIDE +: 34]),
    .xa_in_data        (xa_destination[XA_WIDTH*3+LINK_DATA +: 256]),
    .xa_in_valid       (xa_destination[XA_WIDTH*3+LINK_VALID]),
    .xa_in_last        (xa_destination[XA_WIDTH*3+LINK_LAST]),
    .xa_in_side        (xa_destination[XA_WIDTH*3+LINK_SIDE +: 34]),
    .xb_out_data       (xb_source[XB_WIDTH*3+LINK_DATA +: 256]),
    .xb_out_valid      (xb_source[XB_WIDTH*3+LINK_VALID]),
    .xb_out_last       (xb_source[XB_WIDTH*3+LINK_LAST]),
    .xb_out_side       (xb_source[XB_WIDTH*3+LINK_SIDE +: 12]),
    .xb_in_data        (xb_destination[XB_WIDTH*3+LINK_DATA +: 256]),
    .xb_in_valid       (xb_destination[XB_WIDTH*3+LINK_VALID]),
    .xb_in_last        (xb_destination[XB_WIDTH*3+LINK_LAST]),
    .xb_in_side        (xb_destination[XB_WIDTH*3+LINK_SIDE +: 12]),
    .lookup_req_valid  (lookup_req_valid[3]),
    .lookup_req_group  (lookup_req_group[8*3 +: 8]),
    .lookup_rsp_valid  (lookup_rsp_valid[3]),
    .lookup_rsp_fanout (lookup_rsp_fanout[16*3 +: 16]),
    .mid_full_out      (mid_full[5*3 +: 5]),
    .peer_full_in      (flag_destination[20*3 +: 20]),
    .credit_out        (credit_source[4*3 +: 4]),
    .credit_in         (credit_destination[4*3 +: 4]),
    .bist_mode         (tile_bist_mode[3]),
    .bist_start        (tile_bist_start[3]),
    .bist_done         (tile_bist_done[3]),
    .bist_fail         (tile_bist_fail[7*3 +: 7]),
    .bist_fail_addr    (tile_bist_fail_addr[56*3 +: 56]),
    .ing_cells         (tile_ing_cells[3]),
    .ing_framing       (tile_ing_framing[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12*3 +: 12]),
    .scan_out          (scan_out[12*3 +: 12])
  );

  // --------------------------------------------------------------------------
  // Crossbars
  // --------------------------------------------------------------------------

  lbs_crossbar #(
    .WIDTH      (XA_WIDTH),
    .RESET_BITS (2),
    .ROTATE     (1)
  ) u_xbar_a (
    .clk       (core_clk),
    .rst       (link_rst_north),
    .slot_lead (slot_lead),
    .src_data  (xa_source),
    .dst_data  (xa_destination)
  );

  lbs_crossbar #(
    .WIDTH      (XB_WIDTH),
    .RESET_BITS (2),
    .ROTATE     (1)
  ) u_xbar_b (
    .clk       (core_clk),
    .rst       (link_rst_south),
    .slot_lead (slot_lead),
    .src_data  (xb_source),
    .dst_data  (xb_destination)
  );

  // --------------------------------------------------------------------------
  // Status flags and credits
  // --------------------------------------------------------------------------

  // Each source offers its five flags once per destination, and the fixed
  // transpose hands slice d of every source to destination d. The crossbar
  // keeps the equal copies apart, one source and one destination stage per
  // column.
  assign flag_source = {{4{mid_full[19:15]}},
                        {4{mid_full[14:10]}},
                        {4{mid_full[9:5]}},
                        {4{mid_full[4:0]}}};

  lbs_crossbar #(
    .WIDTH      (20),
    .RESET_BITS (20),
    .ROTATE     (0)
  ) u_flag_broadcast (
    .clk       (core_clk),
    .rst       (link_rst_north),
    .slot_lead (slot_lead),
    .src_data  (flag_source),
    .dst_data  (flag_destination)
  );

  // Bit s of egress d goes to bit d of ingress s
  lbs_crossbar #(
    .WIDTH      (4),
    .RESET_BITS (4),
    .ROTATE     (0)
  ) u_credit_return (
    .clk       (core_clk),
    .rst       (link_rst_south),
    .slot_lead (slot_lead),
    .src_data  (credit_source),
    .dst_data  (credit_destination)
  );

  // --------------------------------------------------------------------------
  // Group table
  // --------------------------------------------------------------------------

  wire        access_req;
  wire        access_write;
  wire [7:0]  access_index;
  wire [31:0] access_wdata;
  wire        access_busy;
  wire        access_ack;
  wire        access_error;
  wire [31:0] access_rdata;
  wire [3:0]  lookup_drop;
  wire        bist_mode;
  wire        bist_done;
  wire        bist_start;
  wire [1:0]  table_bist_ce;
  wire [1:0]  table_bist_we;
  wire [7:0]  table_bist_addr;
  wire [4:0]  table_bist_code;
  wire [1:0]  table_bist_check;
  wire [1:0]  table_bist_fail;

  lbs_group_table u_group_table (
    .clk               (core_clk),
    .rst_west          (link_rst_west),
    .rst_middle        (link_rst_middle),
    .rst_column        (link_rst_north),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_group  (lookup_req_group),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_fanout (lookup_rsp_fanout),
    .lookup_drop       (lookup_drop),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_wdata      (access_wdata),
    .access_busy       (access_busy),
    .access_ack        (access_ack),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .bist_mode         (bist_mode),
    .bist_ce           (table_bist_ce),
    .bist_we           (table_bist_we),
    .bist_addr         (table_bist_addr),
    .bist_code         (table_bist_code),
    .bist_check        (table_bist_check),
    .bist_fail         (table_bist_fail)
  );

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------

  // Three stages carry the pulses from the tile columns to the west region:
  // one in the column, one in the middle of the way and one in the west
  // region, each on the reset of its region. The counts are statistics, so
  // the extra cycle costs nothing.
  reg [3:0] ing_cells_stage_1;
  reg [3:0] ing_cells_stage_2;
  reg [3:0] ing_cells_stage_3;
  reg [3:0] ing_framing_stage_1;
  reg [3:0] ing_framing_stage_2;
  reg [3:0] ing_framing_stage_3;
  reg [3:0] egr_cells_stage_1;
  reg [3:0] egr_cells_stage_2;
  reg [3:0] egr_cells_stage_3;
  integer   column;

  wire [3:0] egr_cell_handshake = {egr3_tvalid & egr3_tready & egr3_tlast,
                                   egr2_tvalid & egr2_tready & egr2_tlast,
                                   egr1_tvalid & egr1_tready & egr1_tlast,
                                   egr0_tvalid & egr0_tready & egr0_tlast};

  always @(posedge core_clk) begin
    for (column = 0; column < 4; column = column + 1) begin
      if (link_rst_north[column]) begin
        ing_cells_stage_1[column]   <= 1'b0;
        ing_framing_stage_1[column] <= 1'b0;
      end else begin
        ing_cells_stage_1[column]   <= tile_ing_cells[column];
        ing_framing_stage_1[column] <= tile_ing_framing[column];
      end
      if (link_rst_south[column]) begin
        egr_cells_stage_1[column] <= 1'b0;
      end else begin
        egr_cells_stage_1[column] <= egr_cell_handshake[column];
      end
      if (link_rst_middle[column]) begin
        ing_cells_stage_2[column]   <= 1'b0;
        ing_framing_stage_2[column] <= 1'b0;
        egr_cells_stage_2[column]   <= 1'b0;
      end else begin
        ing_cells_stage_2[column]   <= ing_cells_stage_1[column];
        ing_framing_stage_2[column] <= ing_framing_stage_1[column];
        egr_cells_stage_2[column]   <= egr_cells_stage_1[column];
      end
    end
    if (link_rst_west) begin
      ing_cells_stage_3   <= 4'd0;
      ing_framing_stage_3 <= 4'd0;
      egr_cells_stage_3   <= 4'd0;
    end else begin
      ing_cells_stage_3   <= ing_cells_stage_2;
      ing_framing_stage_3 <= ing_framing_stage_2;
      egr_cells_stage_3   <= egr_cells_stage_2;
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite registers
  // --------------------------------------------------------------------------

  lbs_axil_regs u_axil_regs (
    .lite_clk          (lite_clk),
    .lite_rst          (lite_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_wdata      (access_wdata),
    .access_busy       (access_busy),
    .access_ack        (access_ack),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .bist_running      (bist_mode),
    .bist_done         (bist_done),
    .ing_cells_event   (ing_cells_stage_3),
    .ing_drops_event   (lookup_drop),
    .ing_framing_event (ing_framing_stage_3),
    .egr_cells_event   (egr_cells_stage_3)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  wire         start_toggle;
  wire         done_tck;
  wire [29:0]  result_fail;
  wire [239:0] result_fail_addr;

  lbs_bist_ctrl u_bist_ctrl (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .tck              (tck),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .start_toggle     (start_toggle),
    .done_tck         (done_tck),
    .result_fail      (result_fail),
    .result_fail_addr (result_fail_addr),
    .bist_mode        (bist_mode),
    .bist_done        (bist_done),
    .bist_start       (bist_start),
    .tile_done        (tile_bist_done_stage_2),
    .tile_fail        (tile_bist_fail_stage_2),
    .tile_fail_addr   (tile_bist_fail_addr_stage_2),
    .table_bist_ce    (table_bist_ce),
    .table_bist_we    (table_bist_we),
    .table_bist_addr  (table_bist_addr),
    .table_bist_code  (table_bist_code),
    .table_bist_check (table_bist_check),
    .table_bist_fail  (table_bist_fail)
  );

  // The results return through two stages from the tile columns, so that
  // the result registers can stay beside the controller whose run flag and
  // reset they share. They are static before done rises, and done takes the
  // same stages, so the qualified crossing to tck is kept.
  always @(posedge core_clk) begin
    tile_bist_done_stage_1      <= tile_bist_done;
    tile_bist_fail_stage_1      <= tile_bist_fail;
    tile_bist_fail_addr_stage_1 <= tile_bist_fail_addr;
    tile_bist_done_stage_2      <= tile_bist_done_stage_1;
    tile_bist_fail_stage_2      <= tile_bist_fail_stage_1;
    tile_bist_fail_addr_stage_2 <= tile_bist_fail_addr_stage_1;
  end

  // The run flag and the start pulse reach each tile through two kept
  // stages, one on the way and one in the column, so that no register
  // drives more than one tile and no hop spans the strip. Every tile starts
  // and ends its run two cycles after the controller. The group-table run
  // starts with the controller and is the longest of all, so its done stays
  // low until every tile has cleared the done of an earlier run.
  genvar bist_column_index;

  generate
    for (bist_column_index = 0; bist_column_index < 4; bist_column_index = bist_column_index + 1) begin : bist_column
      wire [1:0] run_stage_1;
      wire [1:0] run_stage_2;

      lbs_keep_reg #(.WIDTH(2)) u_middle (
        .clk (core_clk),
        .rst (1'b0),
        .d   ({bist_mode, bist_start}),
        .q   (run_stage_1)
      );

      lbs_keep_reg #(.WIDTH(2)) u_column (
        .clk (core_clk),
        .rst (1'b0),
        .d   (run_stage_1),
        .q   (run_stage_2)
      );

      assign tile_bist_mode[bist_column_index]  = run_stage_2[1];
      assign tile_bist_start[bist_column_index] = run_stage_2[0];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Test access port
  // --------------------------------------------------------------------------

  lbs_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .start_toggle     (start_toggle),
    .done_tck         (done_tck),
    .result_fail      (result_fail),
    .result_fail_addr (result_fail_addr)
  );

endmodule
