// ============================================================================
// bist_fault_multiple_address.v
// Memory array with one address that reaches two words
// ============================================================================

module bist_fault_multiple_address #(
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

  // The victim address reaches its own word and the aggressor word. Writes go
  // to both, and reads return the AND of both, as on precharged bit lines.
  always @(posedge clk) begin
    if (enable && read) begin
      read_data <= (read_addr == victim_word) ? (memory[read_addr] & memory[aggressor_word]) : memory[read_addr];
    end
    if (enable && write) begin
      word = (memory[write_addr] & ~write_mask) | (write_data & write_mask);
      memory[write_addr] = word;
      if (write_addr == victim_word)
        memory[aggressor_word] = (memory[aggressor_word] & ~write_mask) | (write_data & write_mask);
    end
  end

endmodule
