// ============================================================================
// fakeram7_256x32.v
// Faulty 256x32 SRAM model for BIST tests
// ============================================================================

module fakeram7_256x32 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [31:0]  wd_in,
  output [31:0]  rd_out
);

  bist_fault_memory #(.WORDS(256), .ADDR_BITS(8), .WIDTH(32), .NAME("ram32")) u_array (
    .clk        (clk),
    .read       (ce_in & ~we_in),
    .read_addr  (addr_in),
    .read_data  (rd_out),
    .write      (ce_in & we_in),
    .write_addr (addr_in),
    .write_data (wd_in)
  );

endmodule
