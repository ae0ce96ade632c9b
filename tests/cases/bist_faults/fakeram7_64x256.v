// ============================================================================
// fakeram7_64x256.v
// 64x256 SRAM model with a selectable fault
// ============================================================================

module fakeram7_64x256 #(
  parameter REFERENCE = 0
) (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  bist_fault_array #(.KIND(0), .WORDS(64), .ADDR_BITS(6), .WIDTH(256), .REFERENCE(REFERENCE)) u_array (
    .clk        (clk),
    .read       (ce_in & ~we_in),
    .read_addr  (addr_in),
    .read_data  (rd_out),
    .write      (ce_in & we_in),
    .write_addr (addr_in),
    .write_data (wd_in),
    .write_mask ({256{1'b1}})
  );

endmodule
