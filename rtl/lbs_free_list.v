// ============================================================================
// lbs_free_list.v
// Cell buffer index allocator
// ============================================================================

module lbs_free_list #(
  parameter ALMOST_FULL = 122
) (
  input            core_clk,
  input            tile_rst,
  input            alloc,
  output     [6:0] alloc_index,
  input            free,
  input      [6:0] free_index,
  output reg [7:0] allocated,
  output reg       almost_full
);

// ----------------------------------------------------------------------------
// Allocated count
// ----------------------------------------------------------------------------

localparam [7:0] THRESHOLD_COUNT = ALMOST_FULL[7:0];

reg  [7:0] fresh;
reg        head_valid;
wire       not_empty = ~fresh[7] | head_valid;
wire       take      = alloc & not_empty;
wire       grow      = take & ~free;
wire       shrink    = free & ~take;

// Next-state terms come from the count flops in parallel, as in the pointer
// queue, so the allocation only steers the final selection.
wire [7:0] allocated_up   = allocated + 8'd1;
wire [7:0] allocated_down = allocated - 8'd1;

always @(posedge core_clk) begin
  if (tile_rst) begin
    allocated   <= 8'd0;
    almost_full <= 1'b0;
  end else if (grow) begin
    allocated   <= allocated_up;
    almost_full <= (allocated_up >= THRESHOLD_COUNT);
  end else if (shrink) begin
    allocated   <= allocated_down;
    almost_full <= (allocated_down >= THRESHOLD_COUNT);
  end
end

// ----------------------------------------------------------------------------
// Fresh counter
// ----------------------------------------------------------------------------

// Indices are handed out in order after reset until bit 7 sets. From then on
// every index comes back through the freed FIFO.
always @(posedge core_clk) begin
  if (tile_rst)
    fresh <= 8'd0;
  else if (take && !fresh[7])
    fresh <= fresh + 8'd1;
end

// ----------------------------------------------------------------------------
// Freed FIFO
// ----------------------------------------------------------------------------

// The FIFO head is fetched into head_index in two cycles, a 16:1 select in
// each group of 16 entries and then an 8:1 select, because a 128:1 select
// does not fit one cycle. The first select is an AND-OR on a one-hot copy of
// the low pointer bits, which keeps the fan-out of each select flop at 56.
// A fetch starts when the head is taken, so one allocation every two cycles
// is served. A free that finds the FIFO and the head empty goes straight to
// the head.
reg [6:0]  freed [0:127];
reg [6:0]  read_pointer;
reg [15:0] read_select;
reg [6:0]  write_pointer;
reg        fetch;
reg [2:0]  fetch_group;
reg [55:0] fetch_candidates;
reg [6:0]  head_index;

// The FIFO never holds 128 entries, because the first free after reset
// finds the head empty, so equal pointers mean empty.
wire stored    = (read_pointer != write_pointer);
wire consume   = take & fresh[7];
wire head_free = ~head_valid | consume;
wire start     = stored & ~fetch & head_free;
wire bypass    = free & ~stored & ~fetch & ~head_valid;
wire store     = free & ~bypass;

always @(posedge core_clk) begin
  if (store)
    freed[write_pointer] <= free_index;
end

always @(posedge core_clk) begin
  if (tile_rst) begin
    read_pointer  <= 7'd0;
    read_select   <= 16'd1;
    write_pointer <= 7'd0;
    fetch         <= 1'b0;
  end else begin
    if (start) begin
      read_pointer <= read_pointer + 7'd1;
      read_select  <= {read_select[14:0], read_select[15]};
    end
    if (store)
      write_pointer <= write_pointer + 7'd1;
    fetch <= start;
  end
end

reg [55:0] fetch_next;
integer    group;
integer    position;

always @* begin
  fetch_next = 56'd0;
  for (group = 0; group < 8; group = group + 1)
    for (position = 0; position < 16; position = position + 1)
      if (read_select[position])
        fetch_next[7*group +: 7] = fetch_next[7*group +: 7] | freed[16*group + position];
end

always @(posedge core_clk) begin
  if (start)
    fetch_candidates <= fetch_next;
end

always @(posedge core_clk) begin
  if (start)
    fetch_group <= read_pointer[6:4];
end

always @(posedge core_clk) begin
  if (tile_rst)
    head_valid <= 1'b0;
  else if (fetch || bypass)
    head_valid <= 1'b1;
  else if (consume)
    head_valid <= 1'b0;
end

always @(posedge core_clk) begin
  if (fetch)
    head_index <= fetch_candidates[7*fetch_group +: 7];
  else if (bypass)
    head_index <= free_index;
end

assign alloc_index = fresh[7] ? head_index : fresh[6:0];

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

// Ownership map for the checks below only. Nothing else reads it, so it is
// removed when synthesis drops the assertions.
reg [127:0] in_use;

always @(posedge core_clk) begin
  if (tile_rst)
    in_use <= 128'd0;
  else begin
    if (take)
      in_use[alloc_index] <= 1'b1;
    if (free)
      in_use[free_index] <= 1'b0;
  end
end

always @(posedge core_clk) begin
  if (!tile_rst) assert (!(alloc && !not_empty)) else $error("free list: allocation from an empty free list");
  if (!tile_rst) assert (!(take && in_use[alloc_index])) else $error("free list: index %0d allocated twice", alloc_index);
  if (!tile_rst) assert (!(free && !in_use[free_index])) else $error("free list: double free of index %0d", free_index);
  if (!tile_rst) assert (!(start && read_select != (16'd1 << read_pointer[3:0]))) else $error("free list: one-hot select out of step with the read pointer");
  if (!tile_rst) assert (!(free && take && free_index == alloc_index)) else $error("free list: index %0d freed in the cycle of its allocation", free_index);
end

endmodule
