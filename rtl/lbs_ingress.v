// ============================================================================
// lbs_ingress.v
// Ingress port: cell buffer, lookups, crossbar A launch
// ============================================================================

module lbs_ingress (
  input              core_clk,
  input              tile_rst,
  input      [1:0]   tile_id,
  input      [2:0]   rot,
  input              scan_en,
  input              bist_mode,
  input              flush,

  // ingress stream, from the tile input register
  input      [127:0] ing_tdata,
  input      [7:0]   ing_tuser,
  input              ing_tlast,
  input              ing_tvalid,
  output reg         ing_tready,

  // group lookup
  output reg         lookup_req_valid,
  output reg [7:0]   lookup_req_group,
  input              lookup_rsp_valid,
  input      [15:0]  lookup_rsp_fanout,

  // flow control, from the tile input register
  input      [19:0]  peer_full,
  input      [3:0]   credit_in,

  // crossbar A output register
  output reg [255:0] xa_out_data,
  output reg         xa_out_valid,
  output reg         xa_out_last,
  output reg [33:0]  xa_out_side,

  // statistics pulses
  output reg         ing_cells,
  output reg         ing_framing
);

// A flush drops every cell held here, as the reset does. The beat counter
// and the stream registers keep running, so a cell that was partly accepted
// is still taken to its fourth beat and then discarded.
wire clear = tile_rst | flush;

// ----------------------------------------------------------------------------
// Beat acceptance
// ----------------------------------------------------------------------------

// ing_tready leaves a register and the beat comes back through the tile input
// register, so a beat counts as accepted when the delayed ready was high.
reg        ready_sampled;
reg [1:0]  beat_count;
reg [1:0]  write_entry;
reg [2:0]  entry_count;
reg        discard;

wire       beat_accepted = ing_tvalid & ready_sampled;
wire       first_beat    = beat_accepted & (beat_count == 2'd0);
wire       final_beat    = beat_accepted & (beat_count == 2'd3);
wire [1:0] beats_after   = beat_count + {1'b0, beat_accepted};
wire       inside_cell   = (beats_after == 2'd1) | (beats_after == 2'd2);
wire       discarding    = flush | discard;
wire       first_kept    = first_beat & ~discarding;
wire       final_kept    = final_beat & ~discarding;
wire       beat_kept     = beat_accepted & ~discarding;

// One more beat may already be on its way when ready is computed. Ready stays
// high inside a cell and otherwise needs a free entry for a new cell. A first
// beat seen now always leaves the cell open, so it needs no term of its own.
// Ready comes back with bist_mode, when the flush has one cycle left, so the
// first beat after a run finds the ingress cleared. A cell cut by the run
// gets its remaining beats then.
always @(posedge core_clk) begin
  if (tile_rst) begin
    ing_tready    <= 1'b0;
    ready_sampled <= 1'b0;
  end else begin
    ing_tready    <= ~bist_mode & (inside_cell | ~entry_count[2]);
    ready_sampled <= ing_tready;
  end
end

// Discard the cell open at a flush, or opened by a beat still in flight then
always @(posedge core_clk) begin
  if (tile_rst)
    discard <= 1'b0;
  else
    discard <= discarding & (beats_after != 2'd0);
end

// ----------------------------------------------------------------------------
// Beat counter, framing and lookup request
// ----------------------------------------------------------------------------

always @(posedge core_clk) begin
  if (tile_rst) begin
    beat_count  <= 2'd0;
    ing_cells   <= 1'b0;
    ing_framing <= 1'b0;
  end else begin
    if (beat_accepted)
      beat_count <= beat_count + 2'd1;
    ing_cells   <= final_beat;
    ing_framing <= beat_accepted & (ing_tlast ^ (beat_count == 2'd3));
  end
end

always @(posedge core_clk) begin
  if (clear) begin
    write_entry      <= 2'd0;
    lookup_req_valid <= 1'b0;
    lookup_req_group <= 8'd0;
  end else begin
    if (final_kept)
      write_entry <= write_entry + 2'd1;
    lookup_req_valid <= first_kept;
    if (first_kept)
      lookup_req_group <= ing_tuser;
  end
end

// ----------------------------------------------------------------------------
// Cell buffer
// ----------------------------------------------------------------------------

// Four entries of four 128-bit quarters. Each quarter has its own clock gate,
// so a beat is written without a hold mux on the other quarters.
wire [15:0]   quarter_write = {16{beat_kept}} & (16'd1 << {write_entry, beat_count});
wire [2047:0] quarter_data;

genvar q;
generate
  for (q = 0; q < 16; q = q + 1) begin : quarter
    wire        gated_clk;
    reg [127:0] data;

    lbs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (quarter_write[q]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk)
      data <= ing_tdata;

    assign quarter_data[128*q +: 128] = data;
  end
endgenerate

// ----------------------------------------------------------------------------
// Entry state and lookup responses
// ----------------------------------------------------------------------------

reg [3:0]  entry_complete;
reg [3:0]  entry_looked;
reg [63:0] entry_fanout;
reg [1:0]  lookup_entry;
reg [2:0]  lookups_pending;
reg [1:0]  head_entry;
reg [1:0]  launch_entry;
reg        beat1_pending;

wire       launch;
wire       drop;
wire [1:0] free_index = beat1_pending ? launch_entry : head_entry;
wire       free_valid = beat1_pending | drop;
wire [3:0] free_select   = {4{free_valid}} & (4'b0001 << free_index);
wire [3:0] write_select  = {4{final_kept}} & (4'b0001 << write_entry);
wire [3:0] lookup_select = {4{lookup_rsp_valid}} & (4'b0001 << lookup_entry);

integer e;
always @(posedge core_clk) begin
  if (clear) begin
    entry_complete  <= 4'd0;
    entry_looked    <= 4'd0;
    entry_count     <= 3'd0;
    lookup_entry    <= 2'd0;
    lookups_pending <= 3'd0;
  end else begin
    for (e = 0; e < 4; e = e + 1) begin
      if (free_select[e]) begin
        entry_complete[e] <= 1'b0;
        entry_looked[e]   <= 1'b0;
      end else begin
        if (write_select[e])
          entry_complete[e] <= 1'b1;
        if (lookup_select[e])
          entry_looked[e] <= 1'b1;
      end
    end
    entry_count     <= entry_count + {2'd0, first_kept} - {2'd0, free_valid};
    lookups_pending <= lookups_pending + {2'd0, first_kept} - {2'd0, lookup_rsp_valid};
    if (lookup_rsp_valid)
      lookup_entry <= lookup_entry + 2'd1;
  end
end

// Written through lookup_select, because Yosys reads a part-select at a
// variable offset as a negative shift that Verilator misreads once written out
integer f;
always @(posedge core_clk) begin
  for (f = 0; f < 4; f = f + 1) begin
    if (lookup_select[f])
      entry_fanout[16*f +: 16] <= lookup_rsp_fanout;
  end
end

// ----------------------------------------------------------------------------
// Launch check, cycle 1 of slot S-2
// ----------------------------------------------------------------------------

// The head is stable in odd cycles, because it only moves after a launch or
// drop in an even cycle. Everything but the peer flags is settled here.
reg [19:0] credit;
reg [15:0] sequence_number;
reg        launch_ready;
reg        drop_ready;
reg [3:0]  dest_tiles;
reg [3:0]  mid_select;
reg [15:0] launch_fanout;

wire [15:0] head_fanout = entry_fanout[16*head_entry +: 16];
wire        head_ready  = entry_complete[head_entry] & entry_looked[head_entry];
wire [3:0]  head_tiles;
wire [3:0]  credit_nonzero;
wire        credits_ok  = &(credit_nonzero | ~head_tiles);
wire [1:0]  mid_next    = tile_id + rot[2:1] + 2'd2;

genvar d;
generate
  for (d = 0; d < 4; d = d + 1) begin : tile_check
    assign head_tiles[d]     = |head_fanout[4*d +: 4];
    assign credit_nonzero[d] = |credit[5*d +: 5];
  end
endgenerate

always @(posedge core_clk) begin
  if (clear) begin
    launch_ready <= 1'b0;
    drop_ready   <= 1'b0;
  end else begin
    launch_ready <= rot[0] & head_ready & (|head_tiles) & credits_ok;
    drop_ready   <= rot[0] & head_ready & ~(|head_tiles);
  end
end

always @(posedge core_clk) begin
  dest_tiles    <= head_tiles;
  mid_select    <= 4'b0001 << mid_next;
  launch_fanout <= head_fanout;
end

// ----------------------------------------------------------------------------
// Launch decision, cycle 0 of slot S-1
// ----------------------------------------------------------------------------

wire [4:0] mid_flags = ({5{mid_select[0]}} & peer_full[4:0])
                     | ({5{mid_select[1]}} & peer_full[9:5])
                     | ({5{mid_select[2]}} & peer_full[14:10])
                     | ({5{mid_select[3]}} & peer_full[19:15]);

assign launch = launch_ready & ~bist_mode & ~mid_flags[4] & ~(|(mid_flags[3:0] & dest_tiles));
assign drop   = drop_ready;

always @(posedge core_clk) begin
  if (clear) begin
    head_entry    <= 2'd0;
    launch_entry  <= 2'd0;
    beat1_pending <= 1'b0;
  end else begin
    if (launch | drop)
      head_entry <= head_entry + 2'd1;
    if (launch)
      launch_entry <= head_entry;
    beat1_pending <= launch;
  end
end

// ----------------------------------------------------------------------------
// Credits and sequence numbers
// ----------------------------------------------------------------------------

// Both neighbours of every count are formed ahead of the launch decision, so
// the decision only drives a select.
wire [3:0]  credit_take = {4{launch}} & dest_tiles;
wire [23:0] credit_next;

generate
  for (d = 0; d < 4; d = d + 1) begin : tile_count
    wire [5:0] credit_now  = {1'b0, credit[5*d +: 5]};
    wire [5:0] credit_up   = credit_now + 6'd1;
    wire [5:0] credit_down = credit_now - 6'd1;
    wire [3:0] sequence_up = sequence_number[4*d +: 4] + 4'd1;

    assign credit_next[6*d +: 6] = (credit_in[d] == credit_take[d]) ? credit_now :
                                   credit_in[d] ? credit_up : credit_down;

    always @(posedge core_clk) begin
      if (clear) begin
        credit[5*d +: 5]          <= 5'd16;
        sequence_number[4*d +: 4] <= 4'd0;
      end else begin
        credit[5*d +: 5] <= credit_next[6*d +: 5];
        if (credit_take[d])
          sequence_number[4*d +: 4] <= sequence_up;
      end
    end
  end
endgenerate

// ----------------------------------------------------------------------------
// Crossbar A output register
// ----------------------------------------------------------------------------

// Beat 0 is loaded in the decision cycle (rot even) and beat 1 in the next
// cycle from the entry that was the head then.
wire [2:0] half_index = beat1_pending ? {launch_entry, 1'b1} : {head_entry, 1'b0};
reg  [255:0] half_data;

always @* begin
  case (half_index)
    3'd0:    half_data = quarter_data[255:0];
    3'd1:    half_data = quarter_data[511:256];
    3'd2:    half_data = quarter_data[767:512];
    3'd3:    half_data = quarter_data[1023:768];
    3'd4:    half_data = quarter_data[1279:1024];
    3'd5:    half_data = quarter_data[1535:1280];
    3'd6:    half_data = quarter_data[1791:1536];
    default: half_data = quarter_data[2047:1792];
  endcase
end

always @(posedge core_clk) begin
  if (clear) begin
    xa_out_valid <= 1'b0;
    xa_out_last  <= 1'b0;
    xa_out_side  <= 34'd0;
  end else begin
    xa_out_valid <= launch | beat1_pending;
    xa_out_last  <= beat1_pending;
    if (launch)
      xa_out_side <= {tile_id, sequence_number, launch_fanout};
  end
end

always @(posedge core_clk) begin
  if (launch | beat1_pending)
    xa_out_data <= half_data;
end

// ----------------------------------------------------------------------------
// Assertions
// ----------------------------------------------------------------------------

integer t;
always @(posedge core_clk) begin
  if (!clear) begin
    assert (!(lookup_rsp_valid && (lookups_pending == 3'd0))) else $error("ingress: lookup response with no request pending");
    for (t = 0; t < 4; t = t + 1)
      assert (credit_next[6*t +: 6] <= 6'd16) else $error("ingress: credit for tile %0d out of range", t);
  end
end

endmodule
