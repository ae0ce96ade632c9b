// ============================================================================
// bist_fault_transition.v
// Memory array with one transition fault
// ============================================================================

module bist_fault_transition #(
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

  // The victim cell cannot change to victim_value from its complement, so 1
  // gives a rising (up) and 0 a falling (down) transition fault.
  always @(posedge clk) begin
    if (enable && read) begin
      read_data <= memory[read_addr];
    end
    if (enable && write) begin
      word = (memory[write_addr] & ~write_mask) | (write_data & write_mask);
      if (write_addr == victim_word && word[victim_bit] == victim_value[0] &&
          memory[write_addr][victim_bit] != victim_value[0])
        word[victim_bit] = ~victim_value[0];
      memory[write_addr] = word;
    end
  end

endmodule
