// ============================================================================
// tb_free_list.sv
// Unit testbench of the cell index allocator
// ============================================================================

module tb_free_list;

reg        core_clk = 1'b0;
reg        tile_rst = 1'b1;
reg        alloc    = 1'b0;
reg        free     = 1'b0;
reg  [6:0] free_index = 7'd0;
wire [6:0] alloc_index;
wire [7:0] allocated;
wire       almost_full;

always #0.5 core_clk = ~core_clk;

lbs_free_list dut (
  .core_clk    (core_clk),
  .tile_rst    (tile_rst),
  .alloc       (alloc),
  .alloc_index (alloc_index),
  .free        (free),
  .free_index  (free_index),
  .allocated   (allocated),
  .almost_full (almost_full)
);

// ----------------------------------------------------------------------------
// Reference
// ----------------------------------------------------------------------------

// Free indices in hand-out order, and the indices held by the testbench
integer available [$];
integer held      [$];
integer freed_at  [0:127];
integer cycle   = 0;
integer errors  = 0;
integer allocs  = 0;
integer frees   = 0;
integer waits   = 0;
integer bypasses = 0;
integer low     = 128;

task automatic fail(input string message);
  begin
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    errors = errors + 1;
    if (errors > 10)
      $fatal(1, "too many errors");
  end
endtask

// Allocations in even cycles and frees in odd cycles, as in the
// intermediate. Phases alternate between filling and draining, down to an
// empty list, so the FIFO runs dry and the bypass to the head is used. The
// inputs are set at the falling edge, where not_empty of the cycle is known.
always @(negedge core_clk) begin : stimulus
  integer k;
  integer pick;
  integer fill;

  alloc = 1'b0;
  free  = 1'b0;
  fill  = ((cycle / 600) % 2 == 0) ? 90 : 30;
  if (!tile_rst) begin
    if (cycle % 2 == 0) begin
      if (available.size() > 0 && $urandom_range(0, 99) < fill) begin
        if (dut.not_empty)
          alloc = 1'b1;
        else begin
          for (k = 0; k < available.size(); k = k + 1)
            if (cycle - freed_at[available[k]] > 3)
              fail($sformatf("index %0d free since cycle %0d not offered", available[k], freed_at[available[k]]));
          waits = waits + 1;
        end
      end
    end else if (held.size() > 0 && $urandom_range(0, 99) < 100 - fill) begin
      pick = $urandom_range(0, held.size() - 1);
      free_index = 7'(held[pick]);
      free = 1'b1;
      held.delete(pick);
    end
  end
end

always @(posedge core_clk) begin : model
  if (!tile_rst) begin
    if (allocated !== 8'(128 - available.size()))
      fail($sformatf("allocated count %0d, expected %0d", allocated, 128 - available.size()));
    if (almost_full !== (128 - available.size() >= 122))
      fail($sformatf("almost_full %b with %0d allocated", almost_full, 128 - available.size()));
    if (alloc) begin
      if (alloc_index !== 7'(available[0]))
        fail($sformatf("allocated %0d, expected %0d", alloc_index, available[0]));
      held.push_back(available.pop_front());
      allocs = allocs + 1;
    end
    if (free) begin
      available.push_back(int'(free_index));
      freed_at[free_index] = cycle;
      frees = frees + 1;
    end
    if (dut.bypass)
      bypasses = bypasses + 1;
    if (available.size() < low)
      low = available.size();
  end
  cycle = cycle + 1;
end

// A wrong head at one allocation must be reported.
string      fault = "none";
reg   [6:0] forced_head;

initial begin
  if ($value$plusargs("fault=%s", fault))
    $display("fault injection: %s", fault);
  if (fault == "order") begin
    wait (cycle == 2000);
    @(negedge core_clk);
    while (!(alloc && dut.fresh[7]))
      @(negedge core_clk);
    forced_head = dut.head_index ^ 7'd1;
    force dut.head_index = forced_head;
    @(negedge core_clk);
    release dut.head_index;
  end
end

initial begin : sequencer
  integer k;
  for (k = 0; k < 128; k = k + 1) begin
    available.push_back(k);
    freed_at[k] = -100;
  end
  repeat (4) @(negedge core_clk);
  tile_rst = 1'b0;
  repeat (12000) @(negedge core_clk);
  $display("%0d allocations, %0d frees, %0d waits for a fetch, %0d bypasses, fewest free %0d", allocs, frees, waits, bypasses, low);
  if (bypasses == 0 || low != 0)
    fail("the list never ran empty");
  if (errors != 0)
    $fatal(1, "FAIL: %0d errors", errors);
  $display("PASS");
  $finish;
end

endmodule
