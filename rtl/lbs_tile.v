// ============================================================================
// lbs_tile.v
// Switch tile: ingress, intermediate, egress and BIST engine
// ============================================================================

module lbs_tile #(
  parameter QUEUE_DEPTH = 16
) (
  input          core_clk,
  input          tile_rst,
  input  [1:0]   tile_id,
  input          slot_sync,

  input  [127:0] ing_tdata,
  input  [7:0]   ing_tuser,
  input          ing_tlast,
  input          ing_tvalid,
  output         ing_tready,

  output [255:0] egr_tdata,
  output [3:0]   egr_tuser,
  output         egr_tlast,
  output         egr_tvalid,
  input          egr_tready,

  output [255:0] xa_out_data,
  output         xa_out_valid,
  output         xa_out_last,
  output [33:0]  xa_out_side,
  input  [255:0] xa_in_data,
  input          xa_in_valid,
  input          xa_in_last,
  input  [33:0]  xa_in_side,

  output [255:0] xb_out_data,
  output         xb_out_valid,
  output         xb_out_last,
  output [11:0]  xb_out_side,
  input  [255:0] xb_in_data,
  input          xb_in_valid,
  input          xb_in_last,
  input  [11:0]  xb_in_side,

  output         lookup_req_valid,
  output [7:0]   lookup_req_group,
  input          lookup_rsp_valid,
  input  [15:0]  lookup_rsp_fanout,

  output [4:0]   mid_full_out,
  input  [19:0]  peer_full_in,
  output [3:0]   credit_out,
  input  [3:0]   credit_in,

  input          bist_mode,
  input          bist_start,
  output         bist_done,
  output [6:0]   bist_fail,
  output [55:0]  bist_fail_addr,

  output         ing_cells,
  output         ing_framing,

  /* verilator lint_off UNUSEDSIGNAL */
  input          test_mode,
  input          scan_en,
  input  [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [11:0]  scan_out
);

// ----------------------------------------------------------------------------
// Input registers
// ----------------------------------------------------------------------------

// xa_in is registered inside the intermediate and egr_tready is used directly
// by the egress stream register. Every other input is registered here.
reg         reset_q;
reg         slot_sync_q;
reg [127:0] ing_tdata_q;
reg [7:0]   ing_tuser_q;
reg         ing_tlast_q;
reg         ing_tvalid_q;
reg [255:0] xb_in_data_q;
reg         xb_in_valid_q;
reg         xb_in_last_q;
reg [11:0]  xb_in_side_q;
reg         lookup_rsp_valid_q;
reg [15:0]  lookup_rsp_fanout_q;
reg [19:0]  peer_full_q;
reg [3:0]   credit_in_q;
reg         bist_mode_q;
reg         bist_start_q;

always @(posedge core_clk) begin
  reset_q      <= tile_rst;
  slot_sync_q  <= slot_sync;
  ing_tdata_q  <= ing_tdata;
  ing_tuser_q  <= ing_tuser;
  ing_tlast_q  <= ing_tlast;
  xb_in_side_q <= xb_in_side;
  lookup_rsp_fanout_q <= lookup_rsp_fanout;
end

always @(posedge core_clk) begin
  xb_in_data_q <= xb_in_data;
end

always @(posedge core_clk) begin
  if (reset_q) begin
    ing_tvalid_q       <= 1'b0;
    xb_in_valid_q      <= 1'b0;
    xb_in_last_q       <= 1'b0;
    lookup_rsp_valid_q <= 1'b0;
    peer_full_q        <= 20'd0;
    credit_in_q        <= 4'd0;
    bist_mode_q        <= 1'b0;
    bist_start_q       <= 1'b0;
  end else begin
    ing_tvalid_q       <= ing_tvalid;
    xb_in_valid_q      <= xb_in_valid;
    xb_in_last_q       <= xb_in_last;
    lookup_rsp_valid_q <= lookup_rsp_valid;
    peer_full_q        <= peer_full_in;
    credit_in_q        <= credit_in;
    bist_mode_q        <= bist_mode;
    bist_start_q       <= bist_start;
  end
end

// ----------------------------------------------------------------------------
// Local rotation count
// ----------------------------------------------------------------------------

// slot_sync_q is 1 when rot is 1, so the count loads 2. The load wins over
// reset, so the count is already aligned when the reset ends.
reg [2:0] rot;

always @(posedge core_clk) begin
  if (slot_sync_q)
    rot <= 3'd2;
  else if (reset_q)
    rot <= 3'd0;
  else
    rot <= rot + 3'd1;
end

// ----------------------------------------------------------------------------
// Datapath flush
// ----------------------------------------------------------------------------

// A BIST run discards every cell in the tile. The flush follows bist_mode_q
// by one cycle and clears the ingress, intermediate and egress like a reset,
// while the BIST engine and the rotation count run on. Every tile gets
// bist_mode in the same cycle, so all of them leave the flush together and
// nothing is in flight between tiles afterwards.
reg flush;

always @(posedge core_clk) begin
  if (reset_q)
    flush <= 1'b0;
  else
    flush <= bist_mode_q;
end

// ----------------------------------------------------------------------------
// Ingress port
// ----------------------------------------------------------------------------

lbs_ingress u_ingress (
  .core_clk          (core_clk),
  .tile_rst          (reset_q),
  .tile_id           (tile_id),
  .rot               (rot),
  .scan_en           (scan_en),
  .bist_mode         (bist_mode_q),
  .flush             (flush),
  .ing_tdata         (ing_tdata_q),
  .ing_tuser         (ing_tuser_q),
  .ing_tlast         (ing_tlast_q),
  .ing_tvalid        (ing_tvalid_q),
  .ing_tready        (ing_tready),
  .lookup_req_valid  (lookup_req_valid),
  .lookup_req_group  (lookup_req_group),
  .lookup_rsp_valid  (lookup_rsp_valid_q),
  .lookup_rsp_fanout (lookup_rsp_fanout_q),
  .peer_full         (peer_full_q),
  .credit_in         (credit_in_q),
  .xa_out_data       (xa_out_data),
  .xa_out_valid      (xa_out_valid),
  .xa_out_last       (xa_out_last),
  .xa_out_side       (xa_out_side),
  .ing_cells         (ing_cells),
  .ing_framing       (ing_framing)
);

// ----------------------------------------------------------------------------
// Memory BIST engine
// ----------------------------------------------------------------------------

// Macros 0 to 3 are the cell buffer banks, 4 and 5 the reorder banks and 6
// the residue table.
wire [5:0]  bist_ce;
wire [5:0]  bist_we;
wire [5:0]  bist_addr;
wire [4:0]  bist_code;
wire [5:0]  bist_check;
wire [5:0]  bist_fail_macro;
wire        bist_ce_res;
wire        bist_we_res;
wire [6:0]  bist_addr_res;
wire [4:0]  bist_code_res;
wire        bist_check_res;
wire        bist_fail_res;

lbs_tile_bist u_bist (
  .core_clk       (core_clk),
  .tile_rst       (reset_q),
  .bist_start     (bist_start_q),
  .bist_done      (bist_done),
  .bist_fail      (bist_fail),
  .bist_fail_addr (bist_fail_addr),
  .ce             (bist_ce),
  .we             (bist_we),
  .addr           (bist_addr),
  .code           (bist_code),
  .check          (bist_check),
  .fail           (bist_fail_macro),
  .ce_res         (bist_ce_res),
  .we_res         (bist_we_res),
  .addr_res       (bist_addr_res),
  .code_res       (bist_code_res),
  .check_res      (bist_check_res),
  .fail_res       (bist_fail_res)
);

// ----------------------------------------------------------------------------
// Intermediate port
// ----------------------------------------------------------------------------

lbs_intermediate #(
  .QUEUE_DEPTH (QUEUE_DEPTH)
) u_intermediate (
  .core_clk       (core_clk),
  .tile_rst       (reset_q),
  .tile_id        (tile_id),
  .rot            (rot),
  .flush          (flush),
  .xa_in_data     (xa_in_data),
  .xa_in_valid    (xa_in_valid),
  .xa_in_last     (xa_in_last),
  .xa_in_side     (xa_in_side),
  .xb_out_data    (xb_out_data),
  .xb_out_valid   (xb_out_valid),
  .xb_out_last    (xb_out_last),
  .xb_out_side    (xb_out_side),
  .mid_full_out   (mid_full_out),
  .bist_mode      (bist_mode_q),
  .bist_ce_buf    (bist_ce[3:0]),
  .bist_we_buf    (bist_we[3:0]),
  .bist_addr_buf  (bist_addr),
  .bist_code_buf  (bist_code),
  .bist_check_buf (bist_check[3:0]),
  .bist_fail_buf  (bist_fail_macro[3:0]),
  .bist_ce_res    (bist_ce_res),
  .bist_we_res    (bist_we_res),
  .bist_addr_res  (bist_addr_res),
  .bist_code_res  (bist_code_res),
  .bist_check_res (bist_check_res),
  .bist_fail_res  (bist_fail_res)
);

// ----------------------------------------------------------------------------
// Egress port
// ----------------------------------------------------------------------------

lbs_egress u_egress (
  .core_clk       (core_clk),
  .tile_rst       (reset_q),
  .tile_id        (tile_id),
  .slot_cycle     (rot[0]),
  .scan_en        (scan_en),
  .bist_mode      (bist_mode_q),
  .flush          (flush),
  .xb_in_data     (xb_in_data_q),
  .xb_in_valid    (xb_in_valid_q),
  .xb_in_last     (xb_in_last_q),
  .xb_in_side     (xb_in_side_q),
  .egr_tdata      (egr_tdata),
  .egr_tuser      (egr_tuser),
  .egr_tlast      (egr_tlast),
  .egr_tvalid     (egr_tvalid),
  .egr_tready     (egr_tready),
  .credit_out     (credit_out),
  .bist_ce_rob    (bist_ce[5:4]),
  .bist_we_rob    (bist_we[5:4]),
  .bist_addr_rob  (bist_addr),
  .bist_code_rob  (bist_code),
  .bist_check_rob (bist_check[5:4]),
  .bist_fail_rob  (bist_fail_macro[5:4])
);

// ----------------------------------------------------------------------------
// Scan
// ----------------------------------------------------------------------------

// Chains are stitched after synthesis.
assign scan_out = 12'd0;

endmodule
