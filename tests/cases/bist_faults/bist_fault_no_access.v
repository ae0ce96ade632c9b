// ============================================================================
// bist_fault_no_access.v
// Memory array with one address that reaches no word
// ============================================================================

module bist_fault_no_access #(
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

  // The victim address selects no word line. Its writes are lost and its
  // reads return zeros.
  always @(posedge clk) begin
    if (enable && read) begin
      read_data <= (read_addr == victim_word) ? {WIDTH{1'b0}} : memory[read_addr];
    end
    if (enable && write && write_addr != victim_word) begin
      memory[write_addr] = (memory[write_addr] & ~write_mask) | (write_data & write_mask);
    end
  end

endmodule
