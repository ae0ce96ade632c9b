// ============================================================================
// fakeram7_256x32.v
// 256x32 SRAM model with a selectable fault
// ============================================================================

module fakeram7_256x32 #(
  parameter REFERENCE = 0
) (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [31:0]  wd_in,
  output [31:0]  rd_out
);

  bist_fault_array #(.KIND(2), .WORDS(256), .ADDR_BITS(8), .WIDTH(32), .REFERENCE(REFERENCE)) u_array (
    .clk        (clk),
    .read       (ce_in & ~we_in),
    .read_addr  (addr_in),
    .read_data  (rd_out),
    .write      (ce_in & we_in),
    .write_addr (addr_in),
    .write_data (wd_in),
    .write_mask ({32{1'b1}})
  );

endmodule
