// ============================================================================
// bist_fault_memory.v
// Memory array with one injectable fault
// ============================================================================

// The fault is chosen at run time with plusargs:
//   +fault_target=<name>  macro type that carries the fault (name of the shell);
//                         a testbench can instead set armed in single instances
//   +fault=<kind>         stuck, transition, coupling, short, intra, none_access,
//                         wrong_access, multiple_access
//   +victim=<address> +aggressor=<address> +bit=<i> +bit2=<j> +value=<v> +forced=<y>
// Kinds:
//   stuck            bit i of word victim reads and stores v
//   transition       bit i of word victim cannot change to v
//   coupling         a rising write of bit i of word aggressor sets bit j of word victim to y
//   short            bits i and j of word victim store the AND (v = 0) or OR (v = 1) of both
//   intra            writing v into bit i of word victim stores y into bit j (one-way)
//   none_access      address victim reaches no word, reads return zero
//   wrong_access     address victim reaches word aggressor instead
//   multiple_access  address victim reaches words victim and aggressor, reads return the AND

module bist_fault_memory #(
  parameter             WORDS     = 64,
  parameter             ADDR_BITS = 6,
  parameter             WIDTH     = 256,
  parameter [8*16-1:0]  NAME      = "ram256"
) (
  input                      clk,
  input                      read,
  input      [ADDR_BITS-1:0] read_addr,
  output reg [WIDTH-1:0]     read_data,
  input                      write,
  input      [ADDR_BITS-1:0] write_addr,
  input      [WIDTH-1:0]     write_data
);

  reg [WIDTH-1:0] memory [0:WORDS-1];

  reg [8*16-1:0] target;
  reg [8*16-1:0] kind;
  integer        victim;
  integer        aggressor;
  integer        bit_i;
  integer        bit_j;
  integer        value;
  integer        forced;
  reg            armed;

  initial begin
    if (!$value$plusargs("fault_target=%s", target)) target = "none";
    if (!$value$plusargs("fault=%s", kind)) kind = "none";
    if (!$value$plusargs("victim=%d", victim)) victim = 0;
    if (!$value$plusargs("aggressor=%d", aggressor)) aggressor = 0;
    if (!$value$plusargs("bit=%d", bit_i)) bit_i = 0;
    if (!$value$plusargs("bit2=%d", bit_j)) bit_j = 0;
    if (!$value$plusargs("value=%d", value)) value = 0;
    if (!$value$plusargs("forced=%d", forced)) forced = 0;
    armed = (target == NAME);
    if (armed) $display("fault in %m: %0s victim %0d aggressor %0d bits %0d %0d value %0d forced %0d",
                        kind, victim, aggressor, bit_i, bit_j, value, forced);
  end

  reg [WIDTH-1:0] word;
  reg [WIDTH-1:0] old;
  reg             both;
  integer         address;

  always @(posedge clk) begin
    if (write) begin
      word = write_data;
      address = write_addr;
      old = memory[address];
      if (armed && write_addr == victim) begin
        if (kind == "stuck") begin
          word[bit_i] = value;
        end else if (kind == "transition") begin
          if (old[bit_i] === !value && word[bit_i] === value) word[bit_i] = old[bit_i];
        end else if (kind == "short") begin
          both = value ? (word[bit_i] | word[bit_j]) : (word[bit_i] & word[bit_j]);
          word[bit_i] = both;
          word[bit_j] = both;
        end else if (kind == "intra") begin
          if (word[bit_i] === value) word[bit_j] = forced;
        end else if (kind == "none_access") begin
          address = -1;
        end else if (kind == "wrong_access") begin
          address = aggressor;
        end else if (kind == "multiple_access") begin
          memory[aggressor] = word;
        end
      end
      if (address >= 0) begin
        old = memory[address];
        memory[address] = word;
      end
      if (armed && kind == "coupling" && address == aggressor && old[bit_i] === 1'b0 && word[bit_i] === 1'b1) begin
        memory[victim][bit_j] = forced;
      end
    end
    if (read) begin
      word = memory[read_addr];
      if (armed && read_addr == victim) begin
        if (kind == "stuck") word[bit_i] = value;
        if (kind == "none_access") word = {WIDTH{1'b0}};
        if (kind == "wrong_access") word = memory[aggressor];
        if (kind == "multiple_access") word = memory[victim] & memory[aggressor];
      end
      read_data <= word;
    end
  end

endmodule
