// ============================================================================
// tb_lbs_ingress.sv
// Unit testbench of the ingress port
// ============================================================================

`timescale 1ns/1ps

module tb_lbs_ingress;

localparam [1:0] TILE   = 2'd1;
localparam       CYCLES = 3000;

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
// Pins and tile input registers
// ----------------------------------------------------------------------------

reg  [127:0] pin_tdata  = 128'd0;
reg  [7:0]   pin_tuser  = 8'd0;
reg          pin_tlast  = 1'b0;
reg          pin_tvalid = 1'b0;
reg  [127:0] ing_tdata;
reg  [7:0]   ing_tuser;
reg          ing_tlast;
reg          ing_tvalid;
reg          lookup_rsp_valid;
reg  [15:0]  lookup_rsp_fanout;
reg  [19:0]  peer_full;
reg  [3:0]   credit_in;
reg          bist_mode = 1'b0;
reg          flush     = 1'b0;

wire         ing_tready;
wire         lookup_req_valid;
wire [7:0]   lookup_req_group;
wire [255:0] xa_out_data;
wire         xa_out_valid;
wire         xa_out_last;
wire [33:0]  xa_out_side;
wire         ing_cells;
wire         ing_framing;

always @(posedge clk) begin
  ing_tdata  <= pin_tdata;
  ing_tuser  <= pin_tuser;
  ing_tlast  <= pin_tlast;
  ing_tvalid <= rst ? 1'b0 : pin_tvalid;
end

lbs_ingress dut (
  .core_clk          (clk),
  .tile_rst          (rst),
  .tile_id           (TILE),
  .rot               (rot),
  .scan_en           (1'b0),
  .bist_mode         (bist_mode),
  .flush             (flush),
  .ing_tdata         (ing_tdata),
  .ing_tuser         (ing_tuser),
  .ing_tlast         (ing_tlast),
  .ing_tvalid        (ing_tvalid),
  .ing_tready        (ing_tready),
  .lookup_req_valid  (lookup_req_valid),
  .lookup_req_group  (lookup_req_group),
  .lookup_rsp_valid  (lookup_rsp_valid),
  .lookup_rsp_fanout (lookup_rsp_fanout),
  .peer_full         (peer_full),
  .credit_in         (credit_in),
  .xa_out_data       (xa_out_data),
  .xa_out_valid      (xa_out_valid),
  .xa_out_last       (xa_out_last),
  .xa_out_side       (xa_out_side),
  .ing_cells         (ing_cells),
  .ing_framing       (ing_framing)
);

// ----------------------------------------------------------------------------
// Reference data
// ----------------------------------------------------------------------------

function automatic [15:0] group_fanout(input [7:0] group);
  case (group[2:0])
    3'd0:    group_fanout = 16'h0000;
    3'd1:    group_fanout = 16'h0001;
    3'd2:    group_fanout = 16'h0030;
    3'd3:    group_fanout = 16'h0f00;
    3'd4:    group_fanout = 16'h1000;
    3'd5:    group_fanout = 16'h8421;
    3'd6:    group_fanout = 16'h0110;
    default: group_fanout = 16'h2002;
  endcase
endfunction

function automatic [127:0] beat_value(input integer cell_number, input integer beat);
  beat_value = {32'hc0de0000 + cell_number[31:0], 32'(beat), 32'(cell_number * 7 + 3), 32'hfeed0000 + 32'(beat)};
endfunction

// ----------------------------------------------------------------------------
// Stream driver
// ----------------------------------------------------------------------------

integer sent_cells   = 0;
integer sent_beat    = 0;
integer framing_seen = 0;
integer cells_seen   = 0;
integer bist_start   = 0;
localparam BAD_TLAST_CELL = 9;
localparam BIST_CYCLES    = 100;

always @(posedge clk) begin
  if (!rst) begin
    if (pin_tvalid && ing_tready) begin
      sent_beat = sent_beat + 1;
      if (sent_beat == 4) begin
        sent_beat  = 0;
        sent_cells = sent_cells + 1;
      end
    end
    if (!pin_tvalid || ing_tready) begin
      pin_tvalid <= (cycle < CYCLES - 400) && ($urandom % 4 != 0);
      pin_tdata  <= beat_value(sent_cells, sent_beat);
      pin_tuser  <= (sent_beat == 0) ? 8'(sent_cells % 8) : 8'd0;
      pin_tlast  <= (sent_beat == 3) ^ (sent_cells == BAD_TLAST_CELL && sent_beat == 1);
    end
  end
  // The run starts in the middle of a cell, so that the cell is finished
  // after the run and discarded.
  if (bist_start == 0 && cycle >= 1600 && sent_beat == 2)
    bist_start = cycle;
  bist_mode <= (bist_start != 0 && cycle < bist_start + BIST_CYCLES);
  flush     <= rst ? 1'b0 : bist_mode;
  if (bist_start != 0 && cycle >= bist_start + 2 && cycle < bist_start + BIST_CYCLES + 2 && ing_tready)
    $error("ing_tready high during bist_mode");
  if (ing_framing)
    framing_seen = framing_seen + 1;
  if (ing_cells)
    cells_seen = cells_seen + 1;
end

// ----------------------------------------------------------------------------
// Group lookups
// ----------------------------------------------------------------------------

integer lookup_time  [0:15];
reg [7:0] lookup_group [0:15];
integer lookup_head  = 0;
integer lookup_tail  = 0;
integer last_request = -100;

always @(posedge clk) begin
  lookup_rsp_valid  <= 1'b0;
  if (lookup_req_valid) begin
    if (cycle - last_request < 4)
      $error("lookup requests %0d cycles apart", cycle - last_request);
    last_request = cycle;
    lookup_time[lookup_tail % 16]  = cycle + 6 + ($urandom % 11);
    lookup_group[lookup_tail % 16] = lookup_req_group;
    lookup_tail = lookup_tail + 1;
  end
  if (lookup_head != lookup_tail && cycle >= lookup_time[lookup_head % 16]) begin
    lookup_rsp_valid  <= 1'b1;
    lookup_rsp_fanout <= group_fanout(lookup_group[lookup_head % 16]);
    lookup_head = lookup_head + 1;
  end
  if ($test$plusargs("spurious_lookup") && cycle == CYCLES - 50)
    lookup_rsp_valid <= 1'b1;
end

// ----------------------------------------------------------------------------
// Peer flags and credits
// ----------------------------------------------------------------------------

integer outstanding [0:3];
integer returns     [0:3];
integer credit_due  [0:3][0:15];
integer i;

initial begin
  for (i = 0; i < 4; i = i + 1) begin
    outstanding[i] = 0;
    returns[i]     = 0;
  end
end

always @(posedge clk) begin
  if (rst)
    peer_full <= 20'd0;
  else if ($urandom % 16 == 0)
    peer_full <= $urandom & $urandom & $urandom & 20'hfffff;
  credit_in <= 4'd0;
  for (i = 0; i < 4; i = i + 1) begin
    // tile 2 holds its credits for a while, so the counter reaches zero
    if (returns[i] < outstanding[i] && cycle >= credit_due[i][returns[i] % 16] && !(i == 2 && cycle >= 1500 && cycle < 1900)) begin
      credit_in[i] <= 1'b1;
      returns[i] = returns[i] + 1;
    end
  end
  if ($test$plusargs("extra_credit") && cycle == 300)
    credit_in <= 4'b0001;
end

// ----------------------------------------------------------------------------
// Crossbar A monitor
// ----------------------------------------------------------------------------

integer      expect_cell = 0;
integer      launched    = 0;
integer      dropped     = 0;
integer      flushed     = 0;
integer      errors      = 0;
reg  [3:0]   sequence_model [0:3];
reg  [255:0] beat0_data;
reg  [33:0]  beat0_side;
reg          beat0_held  = 1'b0;
reg  [19:0]  flags_prev;
reg  [15:0]  fanout;
integer      mid;
integer      d;

initial begin
  for (d = 0; d < 4; d = d + 1)
    sequence_model[d] = 4'd0;
end

always @(posedge clk) begin
  flags_prev <= peer_full;

  // Halfway through the run every cell not launched is gone, the open one
  // included, and the credits and sequence numbers start again.
  if (bist_start != 0 && cycle == bist_start + BIST_CYCLES / 2) begin
    if (sent_beat == 0) begin
      $error("no cell open during the run");
      errors = errors + 1;
    end
    flushed     = sent_cells + 1 - expect_cell;
    expect_cell = sent_cells + 1;
    for (d = 0; d < 4; d = d + 1) begin
      sequence_model[d] = 4'd0;
      returns[d]        = outstanding[d];
    end
  end

  if (!rst && xa_out_valid && !xa_out_last) begin
    while (group_fanout(8'(expect_cell % 8)) == 16'd0) begin
      expect_cell = expect_cell + 1;
      dropped     = dropped + 1;
    end
    if (rot[0] != 1'b1) begin
      $error("beat 0 in xa_out with rot %0d", rot);
      errors = errors + 1;
    end
    fanout = group_fanout(8'(expect_cell % 8));
    if (xa_out_data !== {beat_value(expect_cell, 1), beat_value(expect_cell, 0)} || xa_out_side[15:0] !== fanout || xa_out_side[33:32] !== TILE) begin
      $error("cell %0d: beat 0 or side wrong", expect_cell);
      errors = errors + 1;
    end
    for (d = 0; d < 4; d = d + 1) begin
      if (fanout[4*d +: 4] != 4'd0) begin
        if (xa_out_side[16 + 4*d +: 4] !== sequence_model[d]) begin
          $error("cell %0d: sequence for tile %0d is %0d, expected %0d", expect_cell, d, xa_out_side[16 + 4*d +: 4], sequence_model[d]);
          errors = errors + 1;
        end
        sequence_model[d] = sequence_model[d] + 4'd1;
        credit_due[d][outstanding[d] % 16] = cycle + 10 + ($urandom % 40);
        outstanding[d] = outstanding[d] + 1;
        if (outstanding[d] - returns[d] > 16) begin
          $error("more than 16 cells outstanding to tile %0d", d);
          errors = errors + 1;
        end
      end
    end
    mid = (TILE + rot[2:1] + 1) % 4;
    if (flags_prev[5*mid + 4] || ((flags_prev[5*mid +: 4] & {|fanout[15:12], |fanout[11:8], |fanout[7:4], |fanout[3:0]}) != 4'd0)) begin
      $error("cell %0d launched to intermediate %0d against its flags", expect_cell, mid);
      errors = errors + 1;
    end
    beat0_held = 1'b1;
    beat0_side = xa_out_side;
  end else if (!rst && xa_out_valid && xa_out_last) begin
    if (!beat0_held || rot[0] != 1'b0 || xa_out_side !== beat0_side || xa_out_data !== {beat_value(expect_cell, 3), beat_value(expect_cell, 2)}) begin
      $error("cell %0d: beat 1 wrong", expect_cell);
      errors = errors + 1;
    end
    beat0_held  = 1'b0;
    expect_cell = expect_cell + 1;
    launched    = launched + 1;
  end else if (beat0_held) begin
    $error("beat 1 missing");
    errors = errors + 1;
    beat0_held = 1'b0;
  end
end

// ----------------------------------------------------------------------------
// End of test
// ----------------------------------------------------------------------------

initial begin
  wait (cycle == CYCLES);
  while (group_fanout(8'(expect_cell % 8)) == 16'd0 && expect_cell < sent_cells) begin
    expect_cell = expect_cell + 1;
    dropped     = dropped + 1;
  end
  if (expect_cell != sent_cells || cells_seen != sent_cells || framing_seen != 1)
    errors = errors + 1;
  $display("ingress: %0d cells sent, %0d launched, %0d dropped, %0d flushed, %0d framing pulses, %0d errors", sent_cells, launched, dropped, flushed, framing_seen, errors);
  if (errors == 0)
    $display("PASS");
  else
    $display("FAIL");
  $finish;
end

endmodule
