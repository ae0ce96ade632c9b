// ============================================================================
// bist_fault_coupling_idempotent.v
// Memory array with one idempotent coupling fault
// ============================================================================

module bist_fault_coupling_idempotent #(
  parameter WORDS     = 64,
  parameter ADDR_BITS = 6,
  parameter WIDTH     = 256
) (
  input                      clk,
  input                      enable,
  input      [31:0]          victim_word,
  input      [31:0]          victim_bit,
  input      [31:0]          victim_value,
  input      [31:0]          aggressor_word,
  input      [31:0]          aggressor_bit,
  input      [31:0]          aggressor_value,
  input                      read,
  input      [ADDR_BITS-1:0] read_addr,
  output reg [WIDTH-1:0]     read_data,
  input                      write,
  input      [ADDR_BITS-1:0] write_addr,
  input      [WIDTH-1:0]     write_data,
  input      [WIDTH-1:0]     write_mask
);

  reg [WIDTH-1:0] memory [0:WORDS-1];
  reg [WIDTH-1:0] word;
  reg             previous;

  // A write that moves the aggressor cell to aggressor_value forces the victim
  // cell to victim_value. The effect follows the write, as for an inversion.
  always @(posedge clk) begin
    if (enable && read) begin
      read_data <= memory[read_addr];
    end
    if (enable && write) begin
      previous = memory[aggressor_word][aggressor_bit];
      word = (memory[write_addr] & ~write_mask) | (write_data & write_mask);
      memory[write_addr] = word;
      if (previous != aggressor_value[0] && memory[aggressor_word][aggressor_bit] == aggressor_value[0])
        memory[victim_word][victim_bit] = victim_value[0];
    end
  end

endmodule
