// ============================================================================
// tb_lbs_egress.sv
// Unit testbench of the egress port
// ============================================================================

`timescale 1ns/1ps

module tb_lbs_egress;

localparam [1:0] TILE   = 2'd2;
localparam       CYCLES = 4000;

// ----------------------------------------------------------------------------
// Clock, reset and rotation
// ----------------------------------------------------------------------------

reg       clk = 1'b0;
reg       rst = 1'b1;
reg [2:0] rot = 3'd0;
integer   cycle = 0;

always #0.5 clk = ~clk;

always @(posedge clk) begin
  cycle <= cycle + 1;
  if (cycle == 20)
    rst <= 1'b0;
  rot <= rst ? 3'd0 : rot + 3'd1;
end

// ----------------------------------------------------------------------------
// Device
// ----------------------------------------------------------------------------

reg  [255:0] xb_in_data  = 256'd0;
reg          xb_in_valid = 1'b0;
reg          xb_in_last  = 1'b0;
reg  [11:0]  xb_in_side  = 12'd0;
reg          egr_tready  = 1'b0;
reg          bist_mode   = 1'b0;
reg          flush       = 1'b0;
reg          flush_q     = 1'b0;

wire [255:0] egr_tdata;
wire [3:0]   egr_tuser;
wire         egr_tlast;
wire         egr_tvalid;
wire [3:0]   credit_out;
wire [1:0]   bist_fail_rob;

lbs_egress dut (
  .core_clk       (clk),
  .tile_rst       (rst),
  .tile_id        (TILE),
  .slot_cycle     (rot[0]),
  .scan_en        (1'b0),
  .bist_mode      (bist_mode),
  .flush          (flush),
  .xb_in_data     (xb_in_data),
  .xb_in_valid    (xb_in_valid),
  .xb_in_last     (xb_in_last),
  .xb_in_side     (xb_in_side),
  .egr_tdata      (egr_tdata),
  .egr_tuser      (egr_tuser),
  .egr_tlast      (egr_tlast),
  .egr_tvalid     (egr_tvalid),
  .egr_tready     (egr_tready),
  .credit_out     (credit_out),
  .bist_ce_rob    (2'b00),
  .bist_we_rob    (2'b00),
  .bist_addr_rob  (6'd0),
  .bist_code_rob  (5'd0),
  .bist_check_rob (2'b00),
  .bist_fail_rob  (bist_fail_rob)
);

// ----------------------------------------------------------------------------
// Copy source
// ----------------------------------------------------------------------------

// Every source owns 16 credits. New copies take a credit and wait in a pool,
// from which one random copy is delivered per slot, so copies of one source
// arrive out of sequence.
integer credits     [0:3];
integer next_seq    [0:3];
integer pool_source [0:63];
integer pool_seq    [0:63];
integer pool_size   = 0;
integer generated   = 0;
integer delivered   = 0;
integer uid_of      [0:3][0:15];
reg [3:0] mask_of   [0:3][0:15];
integer order_uid   [0:3][0:1023];
integer order_head  [0:3];
integer order_tail  [0:3];
integer uid_count   = 0;
integer pick;
integer src;
integer s;
integer slot_source;
integer slot_seq;
reg     slot_busy   = 1'b0;
reg     heavy;

function automatic [255:0] cell_beat(input integer uid, input integer source, input integer beat);
  cell_beat = {128'(uid) * 128'h9e3779b97f4a7c15, 32'(source), 32'(beat), 32'(uid), 32'h5eed0000 + 32'(beat)};
endfunction

initial begin
  for (s = 0; s < 4; s = s + 1) begin
    credits[s]    = 16;
    next_seq[s]   = 0;
    order_head[s] = 0;
    order_tail[s] = 0;
  end
end

always @(posedge clk) begin
  for (s = 0; s < 4; s = s + 1)
    if (credit_out[s])
      credits[s] = credits[s] + 1;

  // a flush takes every copy not yet delivered and starts the credits and
  // sequence numbers again
  if (flush && !flush_q) begin
    pool_size = 0;
    for (s = 0; s < 4; s = s + 1) begin
      credits[s]  = 16;
      next_seq[s] = 0;
    end
  end

  // phases: random load, full load with tready high, random load again
  heavy = (cycle >= 1500 && cycle < 2500);

  if (!rst && rot[0] == 1'b1 && cycle < CYCLES - 600) begin
    // new copies
    src = $urandom % 4;
    if (credits[src] > 0 && (heavy || $urandom % 3 != 0) && pool_size < 64) begin
      credits[src]          = credits[src] - 1;
      uid_of[src][next_seq[src] % 16]  = uid_count;
      mask_of[src][next_seq[src] % 16] = 4'(1 + $urandom % 15);
      order_uid[src][order_tail[src] % 1024] = uid_count;
      order_tail[src]       = order_tail[src] + 1;
      pool_source[pool_size] = src;
      pool_seq[pool_size]    = next_seq[src] % 16;
      pool_size             = pool_size + 1;
      next_seq[src]         = next_seq[src] + 1;
      uid_count             = uid_count + 1;
      generated             = generated + 1;
    end
  end

  // beat 0 in an even cycle, beat 1 in the next
  xb_in_valid <= 1'b0;
  xb_in_last  <= 1'b0;
  // no copies arrive while the collars own the banks
  if (!rst && rot[0] == 1'b1 && pool_size > 0 && (heavy || $urandom % 4 != 0) && !(cycle >= 2950 && cycle < 3110)) begin
    pick        = $urandom % pool_size;
    slot_source = pool_source[pick];
    slot_seq    = pool_seq[pick];
    pool_source[pick] = pool_source[pool_size - 1];
    pool_seq[pick]    = pool_seq[pool_size - 1];
    pool_size   = pool_size - 1;
    xb_in_valid <= 1'b1;
    xb_in_data  <= cell_beat(uid_of[slot_source][slot_seq], slot_source, 0);
    xb_in_side  <= {TILE, 2'(slot_source), 4'(slot_seq), mask_of[slot_source][slot_seq]};
    if ($test$plusargs("wrong_dest") && delivered == 50)
      xb_in_side[11:10] <= TILE + 2'd1;
    slot_busy   = 1'b1;
    delivered   = delivered + 1;
  end else if (slot_busy) begin
    xb_in_valid <= 1'b1;
    xb_in_last  <= 1'b1;
    xb_in_data  <= cell_beat(uid_of[slot_source][slot_seq], slot_source, 1);
    slot_busy   = 1'b0;
    if ($test$plusargs("double_write") && delivered == 60) begin
      pool_source[pool_size] = slot_source;
      pool_seq[pool_size]    = slot_seq;
      pool_size = pool_size + 1;
    end
  end
end

// ----------------------------------------------------------------------------
// Egress stream sink
// ----------------------------------------------------------------------------

integer      received     = 0;
integer      errors       = 0;
integer      beat_index   = 0;
integer      heavy_cells  = 0;
integer      out_source;
integer      out_uid;
reg  [255:0] held_data;
reg          held_valid   = 1'b0;
reg  [3:0]   cell_mask;
reg          bist_seen    = 1'b0;
integer      lost         = 0;
integer      kept         = 0;
integer      kept_source  = -1;
reg          stalled      = 1'b0;

always @(posedge clk) begin
  // At the first flush cycle only a cell whose beat 0 is offered survives.
  if (flush && !flush_q) begin
    kept_source = -1;
    if (egr_tvalid && !egr_tlast) begin
      kept_source = egr_tdata[127:96];
      kept        = kept + 1;
    end
    for (s = 0; s < 4; s = s + 1) begin
      if (s == kept_source && order_head[s] != order_tail[s]) begin
        lost          = lost + order_tail[s] - order_head[s] - 1;
        order_tail[s] = order_head[s] + 1;
      end else begin
        lost          = lost + order_tail[s] - order_head[s];
        order_tail[s] = order_head[s];
      end
    end
  end

  // AXI4-Stream: a beat that was not taken stays unchanged
  if (held_valid && (!egr_tvalid || egr_tdata !== held_data)) begin
    $error("egress beat changed before it was accepted");
    errors = errors + 1;
  end
  held_valid <= egr_tvalid && !egr_tready;
  held_data  <= egr_tdata;

  if (egr_tvalid && egr_tready) begin
    if (beat_index == 0) begin
      out_source = egr_tdata[127:96];
      out_uid    = egr_tdata[63:32];
      cell_mask  = egr_tuser;
      if (out_source > 3 || order_head[out_source] == order_tail[out_source] || order_uid[out_source][order_head[out_source] % 1024] != out_uid) begin
        $error("cell uid %0d from source %0d out of order", out_uid, out_source);
        errors = errors + 1;
      end else begin
        order_head[out_source] = order_head[out_source] + 1;
      end
      if (egr_tdata !== cell_beat(out_uid, out_source, 0) || egr_tlast !== 1'b0) begin
        $error("cell uid %0d: beat 0 wrong", out_uid);
        errors = errors + 1;
      end
      beat_index = 1;
    end else begin
      if (egr_tdata !== cell_beat(out_uid, out_source, 1) || egr_tlast !== 1'b1 || egr_tuser !== cell_mask) begin
        $error("cell uid %0d: beat 1 wrong", out_uid);
        errors = errors + 1;
      end
      beat_index = 0;
      received   = received + 1;
      if (cycle >= 1700 && cycle < 2500)
        heavy_cells = heavy_cells + 1;
    end
  end

  // A stalled stream fills the FIFO before the BIST window, so ready cells wait
  // in the reorder buffer with no read in flight when bist_mode rises. The
  // stall starts on an offered beat 0, which the flush must keep with its
  // beat 1. The stream restarts inside the window, where no release may start.
  if (cycle >= 2900 && !stalled && egr_tvalid && !egr_tlast && !egr_tready)
    stalled = 1'b1;
  if (cycle >= 1500 && cycle < 2500)
    egr_tready <= 1'b1;
  else if (stalled && cycle < 3050)
    egr_tready <= 1'b0;
  else
    egr_tready <= ($urandom % 3 != 0);

  bist_mode <= (cycle >= 3000 && cycle < 3100);
  flush     <= rst ? 1'b0 : bist_mode;
  flush_q   <= flush;
  if (bist_mode)
    bist_seen <= 1'b1;
  if (bist_mode && bist_seen && credit_out != 4'd0) begin
    $error("release during bist_mode");
    errors = errors + 1;
  end
end

// ----------------------------------------------------------------------------
// End of test
// ----------------------------------------------------------------------------

initial begin
  wait (cycle == CYCLES);
  for (s = 0; s < 4; s = s + 1)
    if (order_head[s] != order_tail[s] || credits[s] != 16)
      errors = errors + 1;
  if (received + lost != generated || kept != 1 || lost == 0)
    errors = errors + 1;
  $display("egress: %0d copies generated, %0d delivered, %0d received, %0d lost in the flush, %0d kept, %0d cells in 800 cycles at full load, %0d errors", generated, delivered, received, lost, kept, heavy_cells, errors);
  if (errors == 0)
    $display("PASS");
  else
    $display("FAIL");
  $finish;
end

endmodule
