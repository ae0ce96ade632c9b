// ============================================================================
// bist_fault_wrong_address.v
// Memory array with one address decoded to another word
// ============================================================================

module bist_fault_wrong_address #(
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
  reg [31:0]      address;

  // The victim address reaches the aggressor word instead of its own, so the
  // victim word is never accessed and the aggressor word has two addresses.
  always @(posedge clk) begin
    if (enable && read) begin
      address = (read_addr == victim_word) ? aggressor_word : read_addr;
      read_data <= memory[address];
    end
    if (enable && write) begin
      address = (write_addr == victim_word) ? aggressor_word : write_addr;
      memory[address] = (memory[address] & ~write_mask) | (write_data & write_mask);
    end
  end

endmodule
