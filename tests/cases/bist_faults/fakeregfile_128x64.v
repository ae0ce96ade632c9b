// ============================================================================
// fakeregfile_128x64.v
// 128x64 register file model with a selectable fault
// ============================================================================

// Both ports are taken on rclk. The wrapper ties wclk to the same clock, and
// a single clock keeps a read and a write of one cycle in a fixed order: the
// read returns the word as it was before the write.
module fakeregfile_128x64 #(
  parameter REFERENCE = 0
) (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  wire unused = wclk;

  bist_fault_array #(.KIND(1), .WORDS(128), .ADDR_BITS(7), .WIDTH(64), .REFERENCE(REFERENCE)) u_array (
    .clk        (rclk),
    .read       (ren_in),
    .read_addr  (raddr_in),
    .read_data  (rdata_out),
    .write      (wen_in),
    .write_addr (waddr_in),
    .write_data (wdata_in),
    .write_mask (wmask_in)
  );

endmodule
