// ============================================================================
// lbs_egress.v
// Egress port: reorder buffer, release and output FIFO
// ============================================================================

module lbs_egress (
  input              core_clk,
  input              tile_rst,
  input      [1:0]   tile_id,
  input              slot_cycle,
  input              scan_en,
  input              bist_mode,
  input              flush,

  // crossbar B, from the tile input register
  input      [255:0] xb_in_data,
  input              xb_in_valid,
  input              xb_in_last,
  input      [11:0]  xb_in_side,

  // egress stream
  output reg [255:0] egr_tdata,
  output reg [3:0]   egr_tuser,
  output reg         egr_tlast,
  output reg         egr_tvalid,
  input              egr_tready,

  // credit return
  output reg [3:0]   credit_out,

  // memory BIST, reorder banks 0 and 1
  input      [1:0]   bist_ce_rob,
  input      [1:0]   bist_we_rob,
  input      [5:0]   bist_addr_rob,
  input      [4:0]   bist_code_rob,
  input      [1:0]   bist_check_rob,
  output     [1:0]   bist_fail_rob
);

// A flush drops every cell held here, as the reset does, except that the
// stream register is never cleared and a cell whose beat 0 is offered keeps
// its beat 1 in the output FIFO.
wire clear = tile_rst | flush;

// ----------------------------------------------------------------------------
// Reorder buffer writes
// ----------------------------------------------------------------------------

// Beat 0 is written to bank 0 in even cycles and beat 1 to bank 1 in odd
// cycles. Reads use the opposite parity, so no bank sees both in one cycle.
wire [1:0] side_dest     = xb_in_side[11:10];
wire [5:0] write_address = xb_in_side[9:4];
wire [3:0] side_mask     = xb_in_side[3:0];
wire       copy_valid    = xb_in_valid & (side_dest == tile_id) & ~flush;
wire       write_beat0   = copy_valid & ~xb_in_last & ~slot_cycle;
wire       write_beat1   = copy_valid & xb_in_last & slot_cycle;

reg [63:0]  entry_valid;
reg [255:0] entry_mask;
reg [5:0]   read_address;
reg         read0_pending;
reg         read1_pending;

wire [63:0] set_select   = {64{write_beat1}} & (64'd1 << write_address);
wire [63:0] clear_select = {64{read0_pending}} & (64'd1 << read_address);
wire [63:0] mask_select  = {64{write_beat0}} & (64'd1 << write_address);

integer i;
always @(posedge core_clk) begin
  if (clear) begin
    entry_valid <= 64'd0;
  end else begin
    for (i = 0; i < 64; i = i + 1) begin
      if (clear_select[i])
        entry_valid[i] <= 1'b0;
      else if (set_select[i])
        entry_valid[i] <= 1'b1;
    end
  end
end

// The mask is written through a decoded select, not a part-select at a
// variable offset. Yosys turns that form into a shift by a negative amount,
// which its Verilog writer emits as a part-select that Verilator misreads.
integer k;
always @(posedge core_clk) begin
  if (clear) begin
    entry_mask <= 256'd0;
  end else begin
    for (k = 0; k < 64; k = k + 1) begin
      if (mask_select[k])
        entry_mask[4*k +: 4] <= side_mask;
    end
  end
end

// ----------------------------------------------------------------------------
// Reorder buffer banks
// ----------------------------------------------------------------------------

wire [255:0] bank0_rdata;
wire [255:0] bank1_rdata;

lbs_sram_64x256 u_rob_bank0 (
  .clk        (core_clk),
  .ce         (write_beat0 | read0_pending),
  .we         (write_beat0),
  .addr       (slot_cycle ? read_address : write_address),
  .wdata      (xb_in_data),
  .rdata      (bank0_rdata),
  .bist_mode  (bist_mode),
  .bist_ce    (bist_ce_rob[0]),
  .bist_we    (bist_we_rob[0]),
  .bist_addr  (bist_addr_rob),
  .bist_code  (bist_code_rob),
  .bist_check (bist_check_rob[0]),
  .bist_fail  (bist_fail_rob[0])
);

lbs_sram_64x256 u_rob_bank1 (
  .clk        (core_clk),
  .ce         (write_beat1 | read1_pending),
  .we         (write_beat1),
  .addr       (slot_cycle ? write_address : read_address),
  .wdata      (xb_in_data),
  .rdata      (bank1_rdata),
  .bist_mode  (bist_mode),
  .bist_ce    (bist_ce_rob[1]),
  .bist_we    (bist_we_rob[1]),
  .bist_addr  (bist_addr_rob),
  .bist_code  (bist_code_rob),
  .bist_check (bist_check_rob[1]),
  .bist_fail  (bist_fail_rob[1])
);

// ----------------------------------------------------------------------------
// Per-source head
// ----------------------------------------------------------------------------

reg [15:0] expected;
reg [3:0]  head_ready;
reg [15:0] head_mask;

genvar s;
generate
  for (s = 0; s < 4; s = s + 1) begin : source
    localparam [1:0] SOURCE = s;

    wire [5:0] head_address = {SOURCE, expected[4*s +: 4]};

    always @(posedge core_clk) begin
      if (clear) begin
        head_ready[s]      <= 1'b0;
        head_mask[4*s +: 4] <= 4'd0;
      end else begin
        head_ready[s]      <= entry_valid[head_address];
        head_mask[4*s +: 4] <= entry_mask[4*head_address +: 4];
      end
    end
  end
endgenerate

// ----------------------------------------------------------------------------
// Release, cycle 0 of a slot
// ----------------------------------------------------------------------------

// head_ready is computed in the odd cycle, after the last release has moved
// its source on, so it is only used in even cycles. The round-robin keeps a
// mask of the sources above the last grant and falls back to all sources
// when none of those is ready.
reg  [3:0] priority_mask;
reg  [1:0] committed;
reg  [3:0] read_mask;
reg        release_slot;

wire [3:0] request        = head_ready & {4{release_slot & ~bist_mode}};
wire [3:0] request_high   = request & priority_mask;
wire [3:0] request_pick   = (|request_high) ? request_high : request;
wire [3:0] grant          = request_pick & ~{request_pick[2:0] | {request_pick[1:0], 1'b0} | {request_pick[0], 2'b00}, 1'b0};
wire       release_go     = |request;
wire [1:0] release_source = {grant[3] | grant[2], grant[3] | grant[1]};
reg  [3:0] release_count;
reg  [3:0] release_mask;

integer r;
always @* begin
  release_count = 4'd0;
  release_mask  = 4'd0;
  for (r = 0; r < 4; r = r + 1) begin
    release_count = release_count | ({4{grant[r]}} & expected[4*r +: 4]);
    release_mask  = release_mask | ({4{grant[r]}} & head_mask[4*r +: 4]);
  end
end

// The FIFO room is taken in the odd cycle. Nothing is released then, so the
// room can only grow before the even cycle uses it.
always @(posedge core_clk) begin
  if (clear)
    release_slot <= 1'b0;
  else
    release_slot <= slot_cycle & (committed != 2'd3);
end

always @(posedge core_clk) begin
  if (clear) begin
    priority_mask <= 4'b1111;
    credit_out    <= 4'd0;
    read0_pending <= 1'b0;
    read1_pending <= 1'b0;
    read_address  <= 6'd0;
    read_mask     <= 4'd0;
  end else begin
    credit_out    <= grant;
    read0_pending <= release_go;
    read1_pending <= read0_pending;
    if (release_go) begin
      priority_mask <= {grant[2] | grant[1] | grant[0], grant[1] | grant[0], grant[0], 1'b0};
      read_address  <= {release_source, release_count};
      read_mask     <= release_mask;
    end
  end
end

generate
  for (s = 0; s < 4; s = s + 1) begin : source_count
    wire [3:0] expected_up = expected[4*s +: 4] + 4'd1;

    always @(posedge core_clk) begin
      if (clear)
        expected[4*s +: 4] <= 4'd0;
      else if (grant[s])
        expected[4*s +: 4] <= expected_up;
    end
  end
endgenerate

// ----------------------------------------------------------------------------
// Output FIFO
// ----------------------------------------------------------------------------

// Three cells of two beats. A release reserves a whole cell in committed, so
// the read pipeline can always write. Entry 2*c+b holds beat b of cell c.
reg  [1:0] fill_cell;
reg        fill0_pending;
reg        fill1_pending;
reg  [5:0] fifo_full;
reg [11:0] fifo_mask;
reg  [1:0] read_cell;
reg        read_beat;

wire [5:0]    fifo_write = {6{~flush}} & (({6{fill0_pending}} & (6'd1 << {fill_cell, 1'b0}))
                                        | ({6{fill1_pending}} & (6'd1 << {fill_cell, 1'b1})));
wire [2:0]    mask_write = {3{fill0_pending}} & (3'd1 << fill_cell);
wire [1535:0] fifo_data;

genvar f;
generate
  for (f = 0; f < 6; f = f + 1) begin : fifo
    wire        gated_clk;
    reg [255:0] data;

    lbs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (fifo_write[f]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (f % 2 == 0) begin : store0
      always @(posedge gated_clk)
        data <= bank0_rdata;
    end else begin : store1
      always @(posedge gated_clk)
        data <= bank1_rdata;
    end

    assign fifo_data[256*f +: 256] = data;
  end
endgenerate

// While bist_mode or the flush is up, only beat 1 of a cell whose beat 0 is
// offered may leave the FIFO.
wire [2:0]   head_index   = {read_cell, read_beat};
wire         keep_beat1   = egr_tvalid & ~egr_tlast;
wire         head_allowed = ~(bist_mode | flush) | keep_beat1;
wire         head_present = fifo_full[head_index] & head_allowed;
wire         out_free     = ~egr_tvalid | egr_tready;
wire         pop          = out_free & head_present;
wire [5:0]   pop_select   = {6{pop}} & (6'd1 << head_index);
wire [5:0]   keep_select  = {6{keep_beat1}} & (6'd1 << head_index);
wire [1:0]   read_next    = (read_cell == 2'd2) ? 2'd0 : read_cell + 2'd1;
reg  [255:0] head_data;

always @* begin
  case (head_index)
    3'd0:    head_data = fifo_data[255:0];
    3'd1:    head_data = fifo_data[511:256];
    3'd2:    head_data = fifo_data[767:512];
    3'd3:    head_data = fifo_data[1023:768];
    3'd4:    head_data = fifo_data[1279:1024];
    default: head_data = fifo_data[1535:1280];
  endcase
end

// The read side keeps its position through a flush, and the fill side
// restarts behind the kept beat 1, if there is one.
integer j;
always @(posedge core_clk) begin
  if (tile_rst) begin
    fill0_pending <= 1'b0;
    fill1_pending <= 1'b0;
    fill_cell     <= 2'd0;
    fifo_full     <= 6'd0;
    fifo_mask     <= 12'd0;
    committed     <= 2'd0;
  end else if (flush) begin
    fill0_pending <= 1'b0;
    fill1_pending <= 1'b0;
    fill_cell     <= keep_beat1 ? read_next : read_cell;
    fifo_full     <= fifo_full & keep_select & ~pop_select;
    committed     <= {1'b0, keep_beat1 & ~pop};
  end else begin
    fill0_pending <= read0_pending;
    fill1_pending <= fill0_pending;
    for (j = 0; j < 3; j = j + 1) begin
      if (mask_write[j])
        fifo_mask[4*j +: 4] <= read_mask;
    end
    if (fill1_pending)
      fill_cell <= (fill_cell == 2'd2) ? 2'd0 : fill_cell + 2'd1;
    for (j = 0; j < 6; j = j + 1) begin
      if (fifo_write[j])
        fifo_full[j] <= 1'b1;
      else if (pop_select[j])
        fifo_full[j] <= 1'b0;
    end
    committed <= committed + {1'b0, release_go} - {1'b0, pop & read_beat};
  end
end

always @(posedge core_clk) begin
  if (tile_rst) begin
    read_cell <= 2'd0;
    read_beat <= 1'b0;
  end else if (pop) begin
    read_beat <= ~read_beat;
    if (read_beat)
      read_cell <= read_next;
  end
end

// ----------------------------------------------------------------------------
// Egress stream register
// ----------------------------------------------------------------------------

// egr_tready is used in the same cycle. A registered ready would leave the
// stream unable to tell an accepted beat from a held one.
always @(posedge core_clk) begin
  if (tile_rst) begin
    egr_tvalid <= 1'b0;
    egr_tlast  <= 1'b0;
    egr_tuser  <= 4'd0;
  end else if (out_free) begin
    egr_tvalid <= head_present;
    egr_tlast  <= read_beat;
    egr_tuser  <= fifo_mask[4*read_cell +: 4];
  end
end

always @(posedge core_clk) begin
  if (pop)
    egr_tdata <= head_data;
end

// ----------------------------------------------------------------------------
// Assertions
// ----------------------------------------------------------------------------

always @(posedge core_clk) begin
  if (!clear) begin
    assert (!xb_in_valid || (side_dest == tile_id)) else $error("egress: copy for tile %0d received by tile %0d", side_dest, tile_id);
    assert (!((write_beat0 || write_beat1) && entry_valid[write_address])) else $error("egress: write into valid reorder entry %0d", write_address);
    assert (!(fill0_pending && fifo_full[{fill_cell, 1'b0}])) else $error("egress: output FIFO overrun");
    assert (!(fill1_pending && fifo_full[{fill_cell, 1'b1}])) else $error("egress: output FIFO overrun");
  end
  if (!tile_rst && flush)
    assert (!(read_beat && !keep_beat1)) else $error("egress: FIFO read position inside a cell that is not offered");
end

endmodule
