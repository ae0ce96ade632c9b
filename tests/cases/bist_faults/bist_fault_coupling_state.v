// ============================================================================
// bist_fault_coupling_state.v
// Memory array with one state coupling fault
// ============================================================================

module bist_fault_coupling_state #(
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

  // While the aggressor cell holds aggressor_value, the victim cell is forced
  // to victim_value. The condition is applied after every write, which covers
  // the aggressor entering the state and writes to the victim during it.
  always @(posedge clk) begin
    if (enable && read) begin
      read_data <= memory[read_addr];
    end
    if (enable && write) begin
      word = (memory[write_addr] & ~write_mask) | (write_data & write_mask);
      memory[write_addr] = word;
      if (memory[aggressor_word][aggressor_bit] == aggressor_value[0])
        memory[victim_word][victim_bit] = victim_value[0];
    end
  end

endmodule
