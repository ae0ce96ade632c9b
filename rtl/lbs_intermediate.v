// ============================================================================
// lbs_intermediate.v
// Intermediate port: cell buffer, residue table, pointer queues
// ============================================================================

module lbs_intermediate #(
  parameter QUEUE_DEPTH = 32
) (
  input              core_clk,
  input              tile_rst,
  input      [1:0]   tile_id,
  input      [2:0]   rot,
  input              flush,

  // crossbar A link, registered here
  input      [255:0] xa_in_data,
  input              xa_in_valid,
  input              xa_in_last,
  input      [33:0]  xa_in_side,

  // crossbar B output register
  output reg [255:0] xb_out_data,
  output reg         xb_out_valid,
  output reg         xb_out_last,
  output reg [11:0]  xb_out_side,

  // almost-full flags {buffer, queue[3:0]}
  output     [4:0]   mid_full_out,

  // memory BIST, cell buffer banks 0 to 3
  input              bist_mode,
  input      [3:0]   bist_ce_buf,
  input      [3:0]   bist_we_buf,
  input      [5:0]   bist_addr_buf,
  input      [4:0]   bist_code_buf,
  input      [3:0]   bist_check_buf,
  output     [3:0]   bist_fail_buf,

  // memory BIST, residue table
  input              bist_ce_res,
  input              bist_we_res,
  input      [6:0]   bist_addr_res,
  input      [4:0]   bist_code_res,
  input              bist_check_res,
  output             bist_fail_res
);

// ----------------------------------------------------------------------------
// Residue entry layout
// ----------------------------------------------------------------------------

// [15:0] channel mask per tile, [31:16] sequence per tile, [35:32] remaining
// tiles, [38:36] copies left, [41:40] source, other bits zero
localparam BITMAP_LSB = 32;
localparam COUNT_LSB  = 36;
localparam SOURCE_LSB = 40;

// A flush drops every cell held here, as the reset does. It starts one cycle
// after bist_mode, so the accesses of that cycle, which the collars no longer
// pass to the macros, are discarded with the rest.
wire clear = tile_rst | flush;

// ----------------------------------------------------------------------------
// Crossbar A input register
// ----------------------------------------------------------------------------

reg [255:0] xa_in_data_q;
reg         xa_in_valid_q;
reg         xa_in_last_q;
reg [33:0]  xa_in_side_q;

always @(posedge core_clk) begin
  if (clear) begin
    xa_in_valid_q <= 1'b0;
    xa_in_last_q  <= 1'b0;
    xa_in_side_q  <= 34'd0;
  end else begin
    xa_in_valid_q <= xa_in_valid;
    xa_in_last_q  <= xa_in_last;
    xa_in_side_q  <= xa_in_side;
  end
end

always @(posedge core_clk) begin
  if (xa_in_valid)
    xa_in_data_q <= xa_in_data;
end

// ----------------------------------------------------------------------------
// Free list
// ----------------------------------------------------------------------------

wire       free_almost_full;
wire [6:0] alloc_index;
wire [7:0] allocated;
wire       release_cell;
wire [6:0] release_index;
wire       arrive;

lbs_free_list u_free_list (
  .core_clk    (core_clk),
  .tile_rst    (clear),
  .alloc       (arrive),
  .alloc_index (alloc_index),
  .free        (release_cell),
  .free_index  (release_index),
  .allocated   (allocated),
  .almost_full (free_almost_full)
);

// ----------------------------------------------------------------------------
// New cell pipeline
// ----------------------------------------------------------------------------

// Beat 0 sits in the input register in cycle 0 of the arrival slot. Beat 0
// is written in cycle 1 and beat 1 in cycle 0 of the next slot, so each
// write goes to the bank parity that no read uses in that cycle.
wire beat0_in = xa_in_valid_q & ~xa_in_last_q;

assign arrive = beat0_in & ~rot[0] & ~flush;

wire [15:0] arrive_fanout   = xa_in_side_q[15:0];
wire [15:0] arrive_sequence = xa_in_side_q[31:16];
wire [1:0]  arrive_source   = xa_in_side_q[33:32];
wire [3:0]  arrive_bitmap;

assign arrive_bitmap[0] = |arrive_fanout[3:0];
assign arrive_bitmap[1] = |arrive_fanout[7:4];
assign arrive_bitmap[2] = |arrive_fanout[11:8];
assign arrive_bitmap[3] = |arrive_fanout[15:12];

wire [2:0] arrive_count = {2'd0, arrive_bitmap[0]} + {2'd0, arrive_bitmap[1]} + {2'd0, arrive_bitmap[2]} + {2'd0, arrive_bitmap[3]};

reg         write0_valid;
reg  [6:0]  write0_index;
reg         write1_valid;
reg  [6:0]  write1_index;
reg         enqueue_valid;
reg  [6:0]  enqueue_index;
reg  [3:0]  enqueue_bitmap;
reg  [63:0] new_entry;
reg  [255:0] write_data;

always @(posedge core_clk) begin
  if (clear) begin
    write0_valid  <= 1'b0;
    write1_valid  <= 1'b0;
    enqueue_valid <= 1'b0;
  end else begin
    write0_valid  <= arrive;
    write1_valid  <= write0_valid;
    enqueue_valid <= write1_valid;
  end
end

always @(posedge core_clk) begin
  if (arrive) begin
    write0_index <= alloc_index;
    new_entry    <= {22'd0, arrive_source, 1'b0, arrive_count, arrive_bitmap, arrive_sequence, arrive_fanout};
  end
  if (arrive || write0_valid)
    write_data <= xa_in_data_q;
  write1_index   <= write0_index;
  enqueue_index  <= write1_index;
  enqueue_bitmap <= new_entry[BITMAP_LSB +: 4];
end

// ----------------------------------------------------------------------------
// Pointer queues
// ----------------------------------------------------------------------------

// The queue of tile d is served in the slot three slots ahead of the pop,
// when crossbar B connects this tile to egress d. The destination and the
// pop itself are decided a cycle early, so pop_now drives the shift of the
// queue straight from a flop. Pushes come only in odd cycles and pops only in
// even cycles, so a queue is non-empty in the pop cycle if it is non-empty
// or pushed in the cycle before.
reg  [1:0]  pop_dest;
reg  [3:0]  pop_now;
wire [1:0]  next_slot = rot[2:1] + {1'b0, rot[0]};
wire [1:0]  next_dest = tile_id + next_slot + 2'd3;
wire [3:0]  queue_push;
wire [3:0]  queue_not_empty;

always @(posedge core_clk) begin
  if (clear) begin
    pop_dest <= 2'd0;
    pop_now  <= 4'd0;
  end else begin
    pop_dest <= next_dest;
    pop_now  <= rot[0] ? ((4'd1 << next_dest) & (queue_not_empty | queue_push)) : 4'd0;
  end
end

wire [3:0]  queue_almost_full;
wire [27:0] queue_head;
wire [23:0] queue_count;
wire        pop;

genvar q;
generate
  for (q = 0; q < 4; q = q + 1) begin : queue
    assign queue_push[q] = enqueue_valid & enqueue_bitmap[q];

    lbs_pointer_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .ALMOST_FULL (QUEUE_DEPTH - 6)
    ) u_queue (
      .core_clk    (core_clk),
      .tile_rst    (clear),
      .push        (queue_push[q]),
      .push_index  (enqueue_index),
      .pop         (pop_now[q]),
      .head_index  (queue_head[7*q +: 7]),
      .not_empty   (queue_not_empty[q]),
      .almost_full (queue_almost_full[q]),
      .count       (queue_count[6*q +: 6])
    );
  end
endgenerate

assign mid_full_out = {free_almost_full, queue_almost_full};

// ----------------------------------------------------------------------------
// Copy pipeline: pop and residue read
// ----------------------------------------------------------------------------

assign pop = |pop_now;

wire [6:0] pop_index = queue_head[7*pop_dest +: 7];

reg       serve_valid;
reg [6:0] serve_index;
reg [1:0] serve_dest;

always @(posedge core_clk) begin
  if (clear)
    serve_valid <= 1'b0;
  else
    serve_valid <= pop;
end

always @(posedge core_clk) begin
  serve_index <= pop_index;
  serve_dest  <= pop_dest;
end

// ----------------------------------------------------------------------------
// Copy pipeline: residue update
// ----------------------------------------------------------------------------

wire [63:0] residue_rd_data;
wire [3:0]  serve_bitmap = residue_rd_data[BITMAP_LSB +: 4];
wire [2:0]  serve_count  = residue_rd_data[COUNT_LSB +: 3];
wire [1:0]  serve_source = residue_rd_data[SOURCE_LSB +: 2];
wire [3:0]  serve_dest_bit = 4'd1 << serve_dest;
wire [3:0]  serve_sequence = residue_rd_data[16 + 4*serve_dest +: 4];
wire [3:0]  serve_mask     = residue_rd_data[4*serve_dest +: 4];
wire        serve_last     = (serve_count == 3'd1);
wire [2:0]  served_count   = serve_count - 3'd1;
wire [3:0]  served_bitmap  = serve_bitmap & ~serve_dest_bit;
wire [63:0] served_entry   = {residue_rd_data[63:39], served_count, served_bitmap, residue_rd_data[31:0]};

// ----------------------------------------------------------------------------
// Copy pipeline: cell reads and launch
// ----------------------------------------------------------------------------

reg        read0_valid;
reg [6:0]  read0_index;
reg        read0_last;
reg [11:0] read0_side;
reg        read1_valid;
reg [6:0]  read1_index;
reg        read1_last;
reg [11:0] read1_side;
reg        send0_valid;
reg [6:0]  send0_index;
reg        send0_last;
reg [11:0] send0_side;
reg        send1_valid;
reg [6:0]  send1_index;
reg        send1_last;

always @(posedge core_clk) begin
  if (clear) begin
    read0_valid <= 1'b0;
    read1_valid <= 1'b0;
    send0_valid <= 1'b0;
    send1_valid <= 1'b0;
  end else begin
    read0_valid <= serve_valid;
    read1_valid <= read0_valid;
    send0_valid <= read1_valid;
    send1_valid <= send0_valid;
  end
end

always @(posedge core_clk) begin
  read0_index <= serve_index;
  read0_last  <= serve_last;
  read0_side  <= {serve_dest, serve_source, serve_sequence, serve_mask};
  read1_index <= read0_index;
  read1_last  <= read0_last;
  read1_side  <= read0_side;
  send0_index <= read1_index;
  send0_last  <= read1_last;
  send0_side  <= read1_side;
  send1_index <= send0_index;
  send1_last  <= send0_last;
end

// The index goes back to the free list once both beats of the last copy
// have been read.
assign release_cell  = send1_valid & send1_last;
assign release_index = send1_index;

// ----------------------------------------------------------------------------
// Cell buffer banks
// ----------------------------------------------------------------------------

// Bank {index[6], beat}. Even cycles write beat 1 and read beat 0, odd
// cycles write beat 0 and read beat 1.
wire [3:0]   bank_write;
wire [3:0]   bank_read;
wire [3:0]   bank_ce;
wire [23:0]  bank_addr;
wire [1023:0] bank_rdata;

assign bank_write[0] = write0_valid & ~write0_index[6];
assign bank_write[1] = write1_valid & ~write1_index[6];
assign bank_write[2] = write0_valid &  write0_index[6];
assign bank_write[3] = write1_valid &  write1_index[6];

assign bank_read[0] = read0_valid & ~read0_index[6];
assign bank_read[1] = read1_valid & ~read1_index[6];
assign bank_read[2] = read0_valid &  read0_index[6];
assign bank_read[3] = read1_valid &  read1_index[6];

assign bank_ce = bank_write | bank_read;

assign bank_addr[5:0]   = bank_write[0] ? write0_index[5:0] : read0_index[5:0];
assign bank_addr[11:6]  = bank_write[1] ? write1_index[5:0] : read1_index[5:0];
assign bank_addr[17:12] = bank_write[2] ? write0_index[5:0] : read0_index[5:0];
assign bank_addr[23:18] = bank_write[3] ? write1_index[5:0] : read1_index[5:0];

lbs_sram_64x256 u_cell_buffer_0 (
  .clk        (core_clk),
  .ce         (bank_ce[0]),
  .we         (bank_write[0]),
  .addr       (bank_addr[5:0]),
  .wdata      (write_data),
  .rdata      (bank_rdata[255:0]),
  .bist_mode  (bist_mode),
  .bist_ce    (bist_ce_buf[0]),
  .bist_we    (bist_we_buf[0]),
  .bist_addr  (bist_addr_buf),
  .bist_code  (bist_code_buf),
  .bist_check (bist_check_buf[0]),
  .bist_fail  (bist_fail_buf[0])
);

lbs_sram_64x256 u_cell_buffer_1 (
  .clk        (core_clk),
  .ce         (bank_ce[1]),
  .we         (bank_write[1]),
  .addr       (bank_addr[11:6]),
  .wdata      (write_data),
  .rdata      (bank_rdata[511:256]),
  .bist_mode  (bist_mode),
  .bist_ce    (bist_ce_buf[1]),
  .bist_we    (bist_we_buf[1]),
  .bist_addr  (bist_addr_buf),
  .bist_code  (bist_code_buf),
  .bist_check (bist_check_buf[1]),
  .bist_fail  (bist_fail_buf[1])
);

lbs_sram_64x256 u_cell_buffer_2 (
  .clk        (core_clk),
  .ce         (bank_ce[2]),
  .we         (bank_write[2]),
  .addr       (bank_addr[17:12]),
  .wdata      (write_data),
  .rdata      (bank_rdata[767:512]),
  .bist_mode  (bist_mode),
  .bist_ce    (bist_ce_buf[2]),
  .bist_we    (bist_we_buf[2]),
  .bist_addr  (bist_addr_buf),
  .bist_code  (bist_code_buf),
  .bist_check (bist_check_buf[2]),
  .bist_fail  (bist_fail_buf[2])
);

lbs_sram_64x256 u_cell_buffer_3 (
  .clk        (core_clk),
  .ce         (bank_ce[3]),
  .we         (bank_write[3]),
  .addr       (bank_addr[23:18]),
  .wdata      (write_data),
  .rdata      (bank_rdata[1023:768]),
  .bist_mode  (bist_mode),
  .bist_ce    (bist_ce_buf[3]),
  .bist_we    (bist_we_buf[3]),
  .bist_addr  (bist_addr_buf),
  .bist_code  (bist_code_buf),
  .bist_check (bist_check_buf[3]),
  .bist_fail  (bist_fail_buf[3])
);

// ----------------------------------------------------------------------------
// Residue table
// ----------------------------------------------------------------------------

// Cycle 0 carries the new cell's write, cycle 1 the write-back of the copy
// read in cycle 0, so the two writers never meet.
wire        residue_wr_en   = write1_valid | serve_valid;
wire [6:0]  residue_wr_addr = serve_valid ? serve_index : write1_index;
wire [63:0] residue_wr_data = serve_valid ? served_entry : new_entry;

lbs_regfile_128x64 u_residue (
  .clk        (core_clk),
  .rd_en      (pop),
  .rd_addr    (pop_index),
  .rd_data    (residue_rd_data),
  .wr_en      (residue_wr_en),
  .wr_addr    (residue_wr_addr),
  .wr_data    (residue_wr_data),
  .bist_mode  (bist_mode),
  .bist_ce    (bist_ce_res),
  .bist_we    (bist_we_res),
  .bist_addr  (bist_addr_res),
  .bist_code  (bist_code_res),
  .bist_check (bist_check_res),
  .bist_fail  (bist_fail_res)
);

// ----------------------------------------------------------------------------
// Read data register
// ----------------------------------------------------------------------------

reg         read_pending;
reg [1:0]   read_bank;
reg [255:0] read_data;

always @(posedge core_clk) begin
  if (clear)
    read_pending <= 1'b0;
  else
    read_pending <= read0_valid | read1_valid;
end

always @(posedge core_clk) begin
  read_bank <= read1_valid ? {read1_index[6], 1'b1} : {read0_index[6], 1'b0};
  if (read_pending)
    read_data <= bank_rdata[256*read_bank +: 256];
end

// ----------------------------------------------------------------------------
// Crossbar B output register
// ----------------------------------------------------------------------------

// Beat 0 leaves in a cycle with rot odd and beat 1 in the next cycle, so both
// pass crossbar B's select in the slot for which pop_dest was computed.
always @(posedge core_clk) begin
  if (clear) begin
    xb_out_valid <= 1'b0;
    xb_out_last  <= 1'b0;
    xb_out_side  <= 12'd0;
  end else begin
    xb_out_valid <= send0_valid | send1_valid;
    xb_out_last  <= send1_valid;
    if (send0_valid)
      xb_out_side <= send0_side;
  end
end

always @(posedge core_clk) begin
  if (send0_valid || send1_valid)
    xb_out_data <= read_data;
end

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

wire [1:0] launch_slot = xb_out_last ? rot[2:1] : next_slot;
wire [1:0] launch_dest = tile_id + launch_slot;

always @(posedge core_clk) begin
  if (!clear) assert (!(beat0_in && rot[0])) else $error("intermediate: crossbar A beat 0 in an odd cycle");
  if (!clear) assert (!(write0_valid && !(xa_in_valid_q && xa_in_last_q))) else $error("intermediate: crossbar A beat 1 missing");
  if (!clear) assert (!(pop && rot[0])) else $error("intermediate: pop in an odd cycle");
  if (!clear) assert ((bank_write & bank_read) == 4'd0) else $error("intermediate: cell buffer bank read and written in one cycle");
  if (!clear) assert (!(pop && write1_valid && pop_index == write1_index)) else $error("intermediate: residue read of the entry being written");
end

// A queue holds distinct indices of allocated cells only.
always @(posedge core_clk) begin
  if (!clear) assert ({2'd0, queue_count[5:0]} <= allocated) else $error("intermediate: queue 0 longer than the allocated count");
  if (!clear) assert ({2'd0, queue_count[11:6]} <= allocated) else $error("intermediate: queue 1 longer than the allocated count");
  if (!clear) assert ({2'd0, queue_count[17:12]} <= allocated) else $error("intermediate: queue 2 longer than the allocated count");
  if (!clear) assert ({2'd0, queue_count[23:18]} <= allocated) else $error("intermediate: queue 3 longer than the allocated count");
end

always @(posedge core_clk) begin
  if (!clear && serve_valid) begin
    assert ({1'b0, serve_count} == {3'd0, serve_bitmap[0]} + {3'd0, serve_bitmap[1]} + {3'd0, serve_bitmap[2]} + {3'd0, serve_bitmap[3]}) else $error("intermediate: residue copy count %0d disagrees with bitmap %b", serve_count, serve_bitmap);
    assert ((serve_bitmap & serve_dest_bit) != 4'd0) else $error("intermediate: residue bitmap %b lacks destination %0d", serve_bitmap, serve_dest);
  end
end

always @(posedge core_clk) begin
  if (!clear && xb_out_valid) begin
    assert (xb_out_last == ~rot[0]) else $error("intermediate: crossbar B beat %0d in the wrong cycle", xb_out_last);
    assert (xb_out_side[11:10] == launch_dest) else $error("intermediate: copy destination %0d, computed %0d", xb_out_side[11:10], launch_dest);
  end
end

endmodule
