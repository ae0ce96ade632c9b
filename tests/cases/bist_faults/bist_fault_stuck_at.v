// ============================================================================
// bist_fault_stuck_at.v
// Memory array with one stuck-at cell
// ============================================================================

module bist_fault_stuck_at #(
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

  // The victim cell holds victim_value whatever is written.
  always @(posedge clk) begin
    if (enable && read) begin
      word = memory[read_addr];
      if (read_addr == victim_word) word[victim_bit] = victim_value[0];
      read_data <= word;
    end
    if (enable && write) begin
      word = (memory[write_addr] & ~write_mask) | (write_data & write_mask);
      if (write_addr == victim_word) word[victim_bit] = victim_value[0];
      memory[write_addr] = word;
    end
  end

endmodule
