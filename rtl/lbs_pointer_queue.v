// ============================================================================
// lbs_pointer_queue.v
// Shift-register queue of cell indices
// ============================================================================

module lbs_pointer_queue #(
  parameter QUEUE_DEPTH = 32,
  parameter ALMOST_FULL = 26
) (
  input            core_clk,
  input            tile_rst,
  input            push,
  input      [6:0] push_index,
  input            pop,
  output     [6:0] head_index,
  output reg       not_empty,
  output reg       almost_full,
  output reg [5:0] count
);

// ----------------------------------------------------------------------------
// Occupancy
// ----------------------------------------------------------------------------

localparam [5:0] FULL_COUNT      = QUEUE_DEPTH[5:0];
localparam [5:0] THRESHOLD_COUNT = ALMOST_FULL[5:0];

wire full   = (count == FULL_COUNT);
wire remove = pop & not_empty;
wire accept = push & (~full | remove);

// Next-state terms come from the count flops in parallel, so the late pop
// only steers the final selection.
wire [5:0] count_up         = count + 6'd1;
wire [5:0] count_down       = count - 6'd1;
wire       count_is_one     = (count == 6'd1);
wire       above_after_up   = (count_up >= THRESHOLD_COUNT);
wire       above_after_down = (count_down >= THRESHOLD_COUNT);
wire       grow             = accept & ~remove;
wire       shrink           = remove & ~accept;

always @(posedge core_clk) begin
  if (tile_rst) begin
    count       <= 6'd0;
    not_empty   <= 1'b0;
    almost_full <= 1'b0;
  end else if (grow) begin
    count       <= count_up;
    not_empty   <= 1'b1;
    almost_full <= above_after_up;
  end else if (shrink) begin
    count       <= count_down;
    not_empty   <= ~count_is_one;
    almost_full <= above_after_down;
  end
end

// ----------------------------------------------------------------------------
// Entries
// ----------------------------------------------------------------------------

// Entry 0 is the head. A pop shifts every entry one place toward the head,
// so the head is always a flop and no read multiplexer is needed.
reg  [7*QUEUE_DEPTH-1:0] entries;
wire [7*QUEUE_DEPTH-1:0] shifted = {7'd0, entries[7*QUEUE_DEPTH-1:7]};

// The pushed index goes to the first free entry, counted after the shift of
// a pop in the same cycle.
wire [QUEUE_DEPTH:0] at_count;

genvar i;
generate
  for (i = 0; i <= QUEUE_DEPTH; i = i + 1) begin : position
    localparam [5:0] POSITION = i;

    assign at_count[i] = (count == POSITION);
  end

  for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : entry
    wire load = accept & (remove ? at_count[i+1] : at_count[i]);

    always @(posedge core_clk) begin
      if (load)
        entries[7*i +: 7] <= push_index;
      else if (remove)
        entries[7*i +: 7] <= shifted[7*i +: 7];
    end
  end
endgenerate

assign head_index = entries[6:0];

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

always @(posedge core_clk) begin
  if (!tile_rst) assert (!(push && full && !remove)) else $error("pointer queue: push into a full queue");
  if (!tile_rst) assert (!(pop && !not_empty)) else $error("pointer queue: pop from an empty queue");
end

endmodule
