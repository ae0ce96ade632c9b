// ============================================================================
// tb_intermediate.sv
// Unit testbench of the intermediate port
// ============================================================================

module tb_intermediate;

parameter QUEUE_DEPTH = 32;

localparam MAX_CELLS = 2048;

// ----------------------------------------------------------------------------
// Clock, reset and rotation
// ----------------------------------------------------------------------------

reg        core_clk = 1'b0;
reg        tile_rst = 1'b1;
reg  [2:0] rot      = 3'd0;
integer    tile     = 1;

always #0.5 core_clk = ~core_clk;

// ----------------------------------------------------------------------------
// Device under test
// ----------------------------------------------------------------------------

reg  [255:0] xa_in_data  = 256'd0;
reg          xa_in_valid = 1'b0;
reg          xa_in_last  = 1'b0;
reg  [33:0]  xa_in_side  = 34'd0;
wire [255:0] xb_out_data;
wire         xb_out_valid;
wire         xb_out_last;
wire [11:0]  xb_out_side;
wire [4:0]   mid_full_out;
wire [3:0]   bist_fail_buf;
wire         bist_fail_res;

// BIST run, with every residue entry and cell buffer word written to ones in
// place of the march
reg          bist_mode  = 1'b0;
reg          flush      = 1'b0;
reg          flush_q    = 1'b0;
reg  [7:0]   bist_left  = 8'd0;
reg          bist_write = 1'b0;
reg  [6:0]   bist_addr  = 7'd0;

lbs_intermediate #(
  .QUEUE_DEPTH (QUEUE_DEPTH)
) dut (
  .core_clk       (core_clk),
  .tile_rst       (tile_rst),
  .tile_id        (2'(tile)),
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
  .bist_mode      (bist_mode),
  .bist_ce_buf    ({4{bist_write}}),
  .bist_we_buf    ({4{bist_write}}),
  .bist_addr_buf  (bist_addr[5:0]),
  .bist_code_buf  (5'b11000),
  .bist_check_buf (4'd0),
  .bist_fail_buf  (bist_fail_buf),
  .bist_ce_res    (bist_write),
  .bist_we_res    (bist_write),
  .bist_addr_res  (bist_addr),
  .bist_code_res  (5'b11000),
  .bist_check_res (1'b0),
  .bist_fail_res  (bist_fail_res)
);

// ----------------------------------------------------------------------------
// Cell store and reference queues
// ----------------------------------------------------------------------------

reg [255:0] cell_beat0    [0:MAX_CELLS-1];
reg [255:0] cell_beat1    [0:MAX_CELLS-1];
reg [1:0]   cell_source   [0:MAX_CELLS-1];
reg [15:0]  cell_sequence [0:MAX_CELLS-1];
reg [15:0]  cell_fanout   [0:MAX_CELLS-1];
integer     cell_left     [0:MAX_CELLS-1];
integer     cell_last_out [0:MAX_CELLS-1];
integer     cells = 0;

integer queue_cell  [0:3][0:MAX_CELLS-1];
integer queue_ready [0:3][0:MAX_CELLS-1];
integer queue_head  [0:3];
integer queue_tail  [0:3];

// expected beat 0 on crossbar B, by cycle modulo 16
integer expect_cell [0:15];
integer expect_dest [0:15];
integer beat1_cell = -1;
integer beat1_dest = 0;

// cell in the input register, by cycle modulo 16
integer arrive_cell [0:15];

integer   owner [0:127];
reg [3:0] sequence_counter [0:3][0:3];
reg [4:0] flag_history [0:7];

// ----------------------------------------------------------------------------
// Statistics and errors
// ----------------------------------------------------------------------------

integer cycle           = 0;
integer errors          = 0;
integer copies_out      = 0;
integer copies_in       = 0;
integer adjacent_copies = 0;
integer reuse_count     = 0;
integer reuse_gap_min   = 1000000;
integer max_queue       = 0;
integer max_allocated   = 0;
integer flag_stalls     = 0;
integer buffer_flagged  = 0;
integer flushed_cells   = 0;
integer flush_allocated = 0;

task automatic fail(input string message);
  begin
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    errors = errors + 1;
    if (errors > 10)
      $fatal(1, "too many errors");
  end
endtask

// ----------------------------------------------------------------------------
// Traffic phases
// ----------------------------------------------------------------------------

// 0 directed fanouts with idle gaps, 1 random back to back, 2 broadcast back
// to back, 3 unicast back to back, 4 unicast to three tiles, which fills the
// cell buffer at the largest depth and has a BIST run in its middle, 5 drain
localparam PHASES      = 6;
localparam BIST_SLOT   = 300;
localparam BIST_CYCLES = 140;
integer phase_length [0:PHASES-1] = '{120, 300, 150, 100, 600, 400};
integer phase        = 0;
integer phase_slots  = 0;

localparam [15:0] DIRECTED [0:11] = '{16'h000F, 16'h0020, 16'h0300, 16'h8000, 16'h0011, 16'h0110,
                                      16'h1100, 16'h1001, 16'h1110, 16'hFFFF, 16'h4321, 16'h0F0F};

string fault = "none";

function automatic [15:0] next_fanout();
  reg [15:0] value;
  reg [3:0]  tiles;
  integer    d;
  begin
    value = 16'd0;
    if (phase == 0)
      value = DIRECTED[phase_slots / 10];
    else if (phase == 1) begin
      tiles = 4'($urandom_range(1, 15));
      for (d = 0; d < 4; d = d + 1)
        if (tiles[d])
          value[4*d +: 4] = 4'($urandom_range(1, 15));
    end else if (phase == 2)
      value = 16'hFFFF;
    else if (phase == 3)
      value[4*(phase_slots % 4) +: 4] = 4'($urandom_range(1, 15));
    else
      value[4*(phase_slots % 3) +: 4] = 4'($urandom_range(1, 15));
    next_fanout = value;
  end
endfunction

function automatic want_send();
  begin
    if (phase == 0)
      want_send = (phase_slots % 10 == 0);
    else
      want_send = (phase >= 1 && phase <= 4);
  end
endfunction

// ----------------------------------------------------------------------------
// Cycle model
// ----------------------------------------------------------------------------

// Every step runs at the edge that ends cycle "cycle" and looks at the values
// of that cycle. Pins change for the next cycle.
reg     send_beat1 = 1'b0;
integer send_cell  = 0;
reg     late_pending = 1'b0;

always @(posedge core_clk) begin : model
  integer    d;
  integer    e;
  integer    k;
  integer    index;
  integer    occupancy;
  reg [15:0] fanout;
  reg [3:0]  bitmap;
  reg [11:0] side;
  reg        blocked;
  reg        send_now;
  reg [4:0]  flags;
  reg [1:0]  source;
  reg [15:0] sequence_field;
  reg [255:0] beat0;
  reg [255:0] beat1;
  reg         in_bist;

  if (!tile_rst) begin

    // BIST run: nothing leaves once the flush has passed the copy pipeline,
    // and the port is empty when the flush ends
    in_bist = bist_mode || flush;
    if (flush && !flush_q) begin
      for (k = 0; k < cells; k = k + 1)
        if (cell_left[k] != 0) begin
          flushed_cells = flushed_cells + 1;
          copies_in = copies_in - cell_left[k];
          cell_left[k] = 0;
        end
      for (k = 0; k < 16; k = k + 1) begin
        expect_cell[k] = -1;
        arrive_cell[k] = -1;
      end
      for (k = 0; k < 128; k = k + 1)
        owner[k] = -1;
      for (d = 0; d < 4; d = d + 1)
        queue_head[d] = queue_tail[d];
      beat1_cell = -1;
      flush_allocated = int'(dut.allocated);
    end
    if (flush && flush_q && bist_left < BIST_CYCLES - 6 && xb_out_valid !== 1'b0)
      fail("crossbar B beat during the flush");
    if (!flush && flush_q) begin
      if (dut.allocated != 0)
        fail($sformatf("%0d indices allocated after the flush", dut.allocated));
      for (k = 0; k < 4; k = k + 1)
        if (dut.queue_count[6*k +: 6] != 0)
          fail($sformatf("queue %0d not empty after the flush", k));
    end
    flush_q <= flush;
    flush   <= (fault == "noflush") ? 1'b0 : bist_mode;
    bist_mode  <= (bist_left != 8'd0);
    bist_write <= (bist_left != 8'd0);
    bist_addr  <= bist_left[6:0];
    if (bist_left != 8'd0)
      bist_left <= bist_left - 8'd1;
    else if (phase == 4 && phase_slots == BIST_SLOT && rot[0] && !in_bist)
      bist_left <= 8'(BIST_CYCLES);

    // crossbar B output
    e = in_bist ? -1 : expect_cell[cycle % 16];
    if (in_bist) begin
      expect_cell[cycle % 16] = -1;
    end else if (e >= 0) begin
      d = expect_dest[cycle % 16];
      side = {d[1:0], cell_source[e], cell_sequence[e][4*d +: 4], cell_fanout[e][4*d +: 4]};
      if (xb_out_valid !== 1'b1 || xb_out_last !== 1'b0)
        fail($sformatf("cell %0d copy for tile %0d missing in beat 0", e, d));
      else if (xb_out_side !== side)
        fail($sformatf("cell %0d beat 0 side %h, expected %h", e, xb_out_side, side));
      else if (xb_out_data !== cell_beat0[e])
        fail($sformatf("cell %0d beat 0 data differs", e));
      if (cell_last_out[e] == cycle - 2)
        adjacent_copies = adjacent_copies + 1;
      cell_last_out[e] = cycle;
      cell_left[e] = cell_left[e] - 1;
      copies_out = copies_out + 1;
      expect_cell[cycle % 16] = -1;
      beat1_cell = e;
      beat1_dest = d;
    end else if (beat1_cell >= 0) begin
      e = beat1_cell;
      d = beat1_dest;
      side = {d[1:0], cell_source[e], cell_sequence[e][4*d +: 4], cell_fanout[e][4*d +: 4]};
      if (xb_out_valid !== 1'b1 || xb_out_last !== 1'b1)
        fail($sformatf("cell %0d copy for tile %0d missing in beat 1", e, d));
      else if (xb_out_side !== side)
        fail($sformatf("cell %0d beat 1 side %h, expected %h", e, xb_out_side, side));
      else if (xb_out_data !== cell_beat1[e])
        fail($sformatf("cell %0d beat 1 data differs", e));
      beat1_cell = -1;
    end else if (xb_out_valid !== 1'b0)
      fail("crossbar B beat without a copy in the model");

    // almost-full flags against the occupancy inside
    for (k = 0; k < 4; k = k + 1) begin
      occupancy = int'(dut.queue_count[6*k +: 6]);
      if (mid_full_out[k] !== (occupancy >= QUEUE_DEPTH - 6))
        fail($sformatf("queue %0d flag %b with %0d entries", k, mid_full_out[k], occupancy));
      if (occupancy > max_queue)
        max_queue = occupancy;
    end
    occupancy = int'(dut.allocated);
    if (mid_full_out[4] !== (occupancy >= 122))
      fail($sformatf("buffer flag %b with %0d allocated", mid_full_out[4], occupancy));
    if (occupancy > max_allocated)
      max_allocated = occupancy;
    if (mid_full_out[4])
      buffer_flagged = buffer_flagged + 1;

    // allocation and index reuse
    e = arrive_cell[cycle % 16];
    arrive_cell[cycle % 16] = -1;
    if (!in_bist && dut.arrive && e < 0)
      fail("allocation without a cell");
    else if (!in_bist && !dut.arrive && e >= 0)
      fail($sformatf("cell %0d not taken", e));
    else if (!in_bist && dut.arrive) begin
      index = int'(dut.alloc_index);
      k = owner[index];
      if (k >= 0) begin
        if (cell_left[k] != 0)
          fail($sformatf("index %0d of cell %0d reused with %0d copies left", index, k, cell_left[k]));
        reuse_count = reuse_count + 1;
        if (cycle - cell_last_out[k] < reuse_gap_min)
          reuse_gap_min = cycle - cell_last_out[k];
      end
      owner[index] = e;
    end

    // reference pop, one slot per queue in the rotation
    if (!rot[0] && !in_bist) begin
      d = (tile + int'(rot[2:1]) + 3) % 4;
      if (queue_head[d] != queue_tail[d] && queue_ready[d][queue_head[d]] <= cycle) begin
        expect_cell[(cycle + 5) % 16] = queue_cell[d][queue_head[d]];
        expect_dest[(cycle + 5) % 16] = d;
        queue_head[d] = queue_head[d] + 1;
      end
    end

    // flags as an ingress sees them, five cycles old at its decision
    flags = flag_history[4];
    for (k = 7; k > 0; k = k - 1)
      flag_history[k] = flag_history[k-1];
    flag_history[0] = mid_full_out;

    // crossbar A pins for the next cycle
    send_now = 1'b0;
    xa_in_valid <= 1'b0;
    xa_in_last  <= 1'b0;
    if (send_beat1) begin
      xa_in_valid <= (fault != "beat1" || phase != 1 || phase_slots != 20);
      xa_in_last  <= 1'b1;
      xa_in_data  <= cell_beat1[send_cell];
      send_beat1 = 1'b0;
    end else if (late_pending) begin
      fanout = 16'h0F00;
      send_now = 1'b1;
      late_pending = 1'b0;
    end else if (!rot[0] && want_send() && !in_bist && bist_left == 8'd0) begin
      fanout = next_fanout();
      for (k = 0; k < 4; k = k + 1)
        bitmap[k] = |fanout[4*k +: 4];
      blocked = flags[4];
      for (k = 0; k < 4; k = k + 1)
        if (bitmap[k] && flags[k])
          blocked = 1'b1;
      if (fault == "queue")
        blocked = 1'b0;
      if (fault == "rotation" && phase == 0 && phase_slots == 30)
        late_pending = 1'b1;
      else if (blocked)
        flag_stalls = flag_stalls + 1;
      else
        send_now = 1'b1;
    end

    if (send_now) begin
      for (k = 0; k < 4; k = k + 1)
        bitmap[k] = |fanout[4*k +: 4];
      e = cells;
      cells = cells + 1;
      source = 2'(tile - rot[2:1]);
      sequence_field = 16'd0;
      for (k = 0; k < 4; k = k + 1)
        if (bitmap[k]) begin
          sequence_field[4*k +: 4] = sequence_counter[source][k];
          sequence_counter[source][k] = sequence_counter[source][k] + 4'd1;
        end
      for (k = 0; k < 8; k = k + 1) begin
        beat0[32*k +: 32] = $urandom;
        beat1[32*k +: 32] = $urandom;
      end
      cell_beat0[e] = beat0;
      cell_beat1[e] = beat1;
      cell_source[e] = source;
      cell_sequence[e] = sequence_field;
      cell_fanout[e] = fanout;
      cell_left[e] = 0;
      cell_last_out[e] = -100;
      for (k = 0; k < 4; k = k + 1)
        if (bitmap[k]) begin
          queue_cell[k][queue_tail[k]] = e;
          queue_ready[k][queue_tail[k]] = cycle + 6;
          queue_tail[k] = queue_tail[k] + 1;
          cell_left[e] = cell_left[e] + 1;
          copies_in = copies_in + 1;
        end
      arrive_cell[(cycle + 2) % 16] = e;
      xa_in_valid <= 1'b1;
      xa_in_last  <= 1'b0;
      xa_in_side  <= {source, sequence_field, fanout};
      xa_in_data  <= beat0;
      send_beat1 = 1'b1;
      send_cell  = e;
    end

    // phase bookkeeping at the end of each slot
    if (rot[0]) begin
      phase_slots = phase_slots + 1;
      if (phase_slots == phase_length[phase] || (phase == PHASES - 1 && phase_slots > 8 && copies_out == copies_in)) begin
        phase = phase + 1;
        phase_slots = 0;
      end
    end

    rot <= rot + 3'd1;
  end
  cycle = cycle + 1;
end

// ----------------------------------------------------------------------------
// Faults forced inside the design
// ----------------------------------------------------------------------------

reg [63:0]  forced_entry;
reg [7:0]   forced_fresh;
reg [6:0]   forced_index;
reg [1:0]   forced_dest;
reg [255:0] forced_data;

initial begin
  if ($value$plusargs("tile=%d", tile))
    $display("tile %0d", tile);
  if ($value$plusargs("fault=%s", fault))
    $display("fault injection: %s", fault);
  wait (phase == 1 && phase_slots == 10);
  if (fault == "alloc") begin
    @(negedge core_clk);
    force dut.u_free_list.not_empty = 1'b0;
    repeat (4) @(negedge core_clk);
    release dut.u_free_list.not_empty;
  end else if (fault == "bank") begin
    @(negedge core_clk);
    while (!dut.write0_valid)
      @(negedge core_clk);
    force dut.bank_read = 4'hF;
    @(negedge core_clk);
    release dut.bank_read;
  end else if (fault == "count") begin
    @(negedge core_clk);
    while (!dut.write1_valid)
      @(negedge core_clk);
    forced_entry = dut.new_entry;
    forced_entry[38:36] = forced_entry[38:36] + 3'd1;
    force dut.new_entry = forced_entry;
    @(negedge core_clk);
    release dut.new_entry;
  end else if (fault == "dest") begin
    force dut.next_dest = 2'(tile + 1);
  end else if (fault == "twice") begin
    @(negedge core_clk);
    while (!dut.arrive)
      @(negedge core_clk);
    forced_fresh = dut.u_free_list.fresh - 8'd1;
    force dut.u_free_list.fresh = forced_fresh;
    @(negedge core_clk);
    release dut.u_free_list.fresh;
  end else if (fault == "overlap") begin
    @(negedge core_clk);
    while (!(dut.pop && dut.write1_valid))
      @(negedge core_clk);
    forced_index = dut.pop_index;
    force dut.write1_index = forced_index;
    @(negedge core_clk);
    release dut.write1_index;
  end else if (fault == "launch") begin
    @(negedge core_clk);
    while (!(xb_out_valid && !xb_out_last))
      @(negedge core_clk);
    force dut.xb_out_last = 1'b1;
    @(negedge core_clk);
    release dut.xb_out_last;
  end else if (fault == "data") begin
    @(negedge core_clk);
    while (!dut.send0_valid)
      @(negedge core_clk);
    forced_data = dut.read_data ^ 256'd1;
    force dut.read_data = forced_data;
    @(negedge core_clk);
    release dut.read_data;
  end
end

// A last copy that frees index 127, never allocated this early, stands for
// a second free of one index.
initial begin
  wait (phase == 0 && phase_slots == 30);
  if (fault == "double") begin
    @(negedge core_clk);
    while (!(dut.send1_valid && dut.send1_last))
      @(negedge core_clk);
    force dut.send1_index = 7'd127;
    @(negedge core_clk);
    release dut.send1_index;
  end
end

// Faults in the idle gaps of the directed phase
initial begin
  wait (phase == 0 && phase_slots == 12);
  if (fault == "empty") begin
    @(negedge core_clk);
    force dut.pop_now = 4'hF;
    @(negedge core_clk);
    release dut.pop_now;
  end else if (fault == "bitmap") begin
    @(negedge core_clk);
    while (!dut.serve_valid)
      @(negedge core_clk);
    forced_dest = dut.serve_dest + 2'd1;
    force dut.serve_dest = forced_dest;
    @(negedge core_clk);
    release dut.serve_dest;
  end
end

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

initial begin : sequencer
  integer k;
  integer d;
  for (k = 0; k < 16; k = k + 1) begin
    expect_cell[k] = -1;
    arrive_cell[k] = -1;
  end
  for (k = 0; k < 128; k = k + 1)
    owner[k] = -1;
  for (d = 0; d < 4; d = d + 1) begin
    queue_head[d] = 0;
    queue_tail[d] = 0;
    for (k = 0; k < 4; k = k + 1)
      sequence_counter[d][k] = 4'd0;
  end
  for (k = 0; k < 8; k = k + 1)
    flag_history[k] = 5'd0;

  repeat (8) @(negedge core_clk);
  tile_rst = 1'b0;

  wait (phase == PHASES);
  @(posedge core_clk);

  for (k = 0; k < cells; k = k + 1)
    if (cell_left[k] != 0)
      fail($sformatf("cell %0d has %0d copies left", k, cell_left[k]));
  for (d = 0; d < 4; d = d + 1)
    if (queue_head[d] != queue_tail[d] || dut.queue_count[6*d +: 6] != 0)
      fail($sformatf("queue %0d not empty at the end", d));
  if (dut.allocated != 0)
    fail($sformatf("%0d indices still allocated at the end", dut.allocated));
  if (adjacent_copies == 0)
    fail("no cell had copies in consecutive slots");
  if (reuse_count == 0)
    fail("no index was reused");

  $display("tile %0d, QUEUE_DEPTH %0d: %0d cycles, %0d cells, %0d copies in, %0d out", tile, QUEUE_DEPTH, cycle, cells, copies_in, copies_out);
  $display("copies in consecutive slots %0d, index reuses %0d, shortest reuse gap %0d cycles", adjacent_copies, reuse_count, reuse_gap_min);
  $display("largest queue %0d, most allocated %0d, sends held by flags %0d, buffer flag cycles %0d", max_queue, max_allocated, flag_stalls, buffer_flagged);
  $display("BIST flush dropped %0d cells with %0d indices allocated", flushed_cells, flush_allocated);
  if (flushed_cells == 0)
    fail("the BIST flush dropped no cell");
  if (errors != 0)
    $fatal(1, "FAIL: %0d errors", errors);
  $display("PASS");
  $finish;
end

endmodule
