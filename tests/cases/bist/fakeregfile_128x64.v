// ============================================================================
// fakeregfile_128x64.v
// Faulty 128x64 register file model for BIST tests
// ============================================================================

// Both ports are taken on rclk, which the wrapper ties to wclk.
module fakeregfile_128x64 (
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

  wire unused = wclk | (|wmask_in);

  bist_fault_memory #(.WORDS(128), .ADDR_BITS(7), .WIDTH(64), .NAME("regfile")) u_array (
    .clk        (rclk),
    .read       (ren_in),
    .read_addr  (raddr_in),
    .read_data  (rdata_out),
    .write      (wen_in),
    .write_addr (waddr_in),
    .write_data (wdata_in)
  );

endmodule
