// ============================================================================
// bist_fault_array.v
// Macro array with one selectable fault class
// ============================================================================

// Every fault class has its own array, and the site enables at most one of
// them. Without a fault the plain array below serves the macro, with the read
// timing of the behavioural models: data is registered on a read and held
// otherwise.
module bist_fault_array #(
  parameter KIND      = 0,
  parameter WORDS     = 64,
  parameter ADDR_BITS = 6,
  parameter WIDTH     = 256,
  parameter REFERENCE = 0
) (
  input                  clk,
  input                  read,
  input  [ADDR_BITS-1:0] read_addr,
  output [WIDTH-1:0]     read_data,
  input                  write,
  input  [ADDR_BITS-1:0] write_addr,
  input  [WIDTH-1:0]     write_data,
  input  [WIDTH-1:0]     write_mask
);

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  wire        selected;
  wire [3:0]  fault_class;
  wire [31:0] victim_word;
  wire [31:0] victim_bit;
  wire [31:0] victim_value;
  wire [31:0] aggressor_word;
  wire [31:0] aggressor_bit;
  wire [31:0] aggressor_value;

  bist_fault_site #(.KIND(KIND), .WORDS(WORDS), .WIDTH(WIDTH), .REFERENCE(REFERENCE)) u_site (
    .selected        (selected),
    .fault_class     (fault_class),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value)
  );

  // Class codes as in the site, 1 to 9
  wire [9:1] enable;

  genvar code;
  generate
    for (code = 1; code <= 9; code = code + 1) begin : g_enable
      assign enable[code] = selected && (fault_class == code);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Fault-free array
  // --------------------------------------------------------------------------

  reg [WIDTH-1:0] memory [0:WORDS-1];
  reg [WIDTH-1:0] plain_data;

  always @(posedge clk) begin
    if (!(|enable)) begin
      if (read) plain_data <= memory[read_addr];
      if (write) memory[write_addr] <= (memory[write_addr] & ~write_mask) | (write_data & write_mask);
    end
  end

  // --------------------------------------------------------------------------
  // Faulty arrays
  // --------------------------------------------------------------------------

  wire [WIDTH-1:0] stuck_at_data;

  bist_fault_stuck_at #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_stuck_at (
    .clk             (clk),
    .enable          (enable[1]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (stuck_at_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  wire [WIDTH-1:0] transition_data;

  bist_fault_transition #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_transition (
    .clk             (clk),
    .enable          (enable[2]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (transition_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  wire [WIDTH-1:0] coupling_inversion_data;

  bist_fault_coupling_inversion #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_coupling_inversion (
    .clk             (clk),
    .enable          (enable[3]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (coupling_inversion_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  wire [WIDTH-1:0] coupling_idempotent_data;

  bist_fault_coupling_idempotent #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_coupling_idempotent (
    .clk             (clk),
    .enable          (enable[4]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (coupling_idempotent_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  wire [WIDTH-1:0] coupling_state_data;

  bist_fault_coupling_state #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_coupling_state (
    .clk             (clk),
    .enable          (enable[5]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (coupling_state_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  wire [WIDTH-1:0] short_data;

  bist_fault_short #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_short (
    .clk             (clk),
    .enable          (enable[6]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (short_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  wire [WIDTH-1:0] no_access_data;

  bist_fault_no_access #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_no_access (
    .clk             (clk),
    .enable          (enable[7]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (no_access_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  wire [WIDTH-1:0] wrong_address_data;

  bist_fault_wrong_address #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_wrong_address (
    .clk             (clk),
    .enable          (enable[8]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (wrong_address_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  wire [WIDTH-1:0] multiple_address_data;

  bist_fault_multiple_address #(.WORDS(WORDS), .ADDR_BITS(ADDR_BITS), .WIDTH(WIDTH)) u_multiple_address (
    .clk             (clk),
    .enable          (enable[9]),
    .victim_word     (victim_word),
    .victim_bit      (victim_bit),
    .victim_value    (victim_value),
    .aggressor_word  (aggressor_word),
    .aggressor_bit   (aggressor_bit),
    .aggressor_value (aggressor_value),
    .read            (read),
    .read_addr       (read_addr),
    .read_data       (multiple_address_data),
    .write           (write),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  assign read_data =
    enable[1] ? stuck_at_data :
    enable[2] ? transition_data :
    enable[3] ? coupling_inversion_data :
    enable[4] ? coupling_idempotent_data :
    enable[5] ? coupling_state_data :
    enable[6] ? short_data :
    enable[7] ? no_access_data :
    enable[8] ? wrong_address_data :
    enable[9] ? multiple_address_data :
    plain_data;

endmodule
