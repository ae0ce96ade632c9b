// ============================================================================
// bist_fault_site.v
// Fault selection and arguments of one macro instance
// ============================================================================

// A run places one fault in one macro. The macro is chosen by its number in
// MBIST_STATUS (+fault_macro=M) or by part of its instance path
// (+fault_path=u_tile2.u_intermediate.u_residue). Backslashes and spaces of
// escaped netlist names are removed before the path is compared, so the same
// text selects the RTL and the netlist instance. A reference instance is not
// part of the chip. It takes the fault whenever the selected macro is of its
// own kind, so that a testbench can run the same faulty model beside the chip.
module bist_fault_site #(
  parameter KIND      = 0,
  parameter WORDS     = 64,
  parameter WIDTH     = 256,
  parameter REFERENCE = 0
) (
  output reg        selected,
  output reg [3:0]  fault_class,
  output reg [31:0] victim_word,
  output reg [31:0] victim_bit,
  output reg [31:0] victim_value,
  output reg [31:0] aggressor_word,
  output reg [31:0] aggressor_bit,
  output reg [31:0] aggressor_value
);

  // --------------------------------------------------------------------------
  // Classes
  // --------------------------------------------------------------------------

  localparam [3:0] NONE                = 4'd0;
  localparam [3:0] STUCK_AT            = 4'd1;
  localparam [3:0] TRANSITION          = 4'd2;
  localparam [3:0] COUPLING_INVERSION  = 4'd3;
  localparam [3:0] COUPLING_IDEMPOTENT = 4'd4;
  localparam [3:0] COUPLING_STATE      = 4'd5;
  localparam [3:0] SHORT               = 4'd6;
  localparam [3:0] NO_ACCESS           = 4'd7;
  localparam [3:0] WRONG_ADDRESS       = 4'd8;
  localparam [3:0] MULTIPLE_ADDRESS    = 4'd9;

  // Arguments that each class needs, in the order victim word, bit, value,
  // aggressor word, bit, value
  function automatic [5:0] needed(input [3:0] code);
    case (code)
      STUCK_AT:            needed = 6'b111000;
      TRANSITION:          needed = 6'b111000;
      COUPLING_INVERSION:  needed = 6'b110111;
      COUPLING_IDEMPOTENT: needed = 6'b111111;
      COUPLING_STATE:      needed = 6'b111111;
      SHORT:               needed = 6'b111010;
      NO_ACCESS:           needed = 6'b100000;
      WRONG_ADDRESS:       needed = 6'b100100;
      MULTIPLE_ADDRESS:    needed = 6'b100100;
      default:             needed = 6'b000000;
    endcase
  endfunction

  function automatic [3:0] class_code(input string name);
    string names [9];
    names = '{"stuck_at", "transition", "coupling_inversion", "coupling_idempotent", "coupling_state", "short",
              "no_access", "wrong_address", "multiple_address"};
    class_code = 4'hF;
    foreach (names[i])
      if (name == names[i]) class_code = i + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Paths and macro numbers
  // --------------------------------------------------------------------------

  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    return result;
  endfunction

  function automatic int find(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  function automatic int digit_after(input string text, input string key);
    int position;
    position = find(text, key) + key.len();
    if (position < key.len() || position >= text.len()) return -1;
    if (text[position] < "0" || text[position] > "9") return -1;
    return text[position] - "0";
  endfunction

  function automatic int macro_number(input string path);
    int tile;
    int bank;
    bank = digit_after(path, "u_group_copy");
    if (bank >= 0) return 28 + bank;
    tile = digit_after(path, "u_tile");
    if (tile < 0) return -1;
    bank = digit_after(path, "u_cell_buffer_");
    if (bank >= 0) return 7 * tile + bank;
    bank = digit_after(path, "u_rob_bank");
    if (bank >= 0) return 7 * tile + 4 + bank;
    if (find(path, "u_residue") >= 0) return 7 * tile + 6;
    return -1;
  endfunction

  function automatic int macro_kind(input int number);
    if (number >= 28) return 2;
    if (number % 7 == 6) return 1;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  initial begin : choose
    string   own_path;
    string   path;
    string   name;
    int      own_number;
    int      target;
    int      value;
    int      values [6];
    bit      given [6];
    string   keys [6];
    int      limits [6];
    bit      by_number;
    bit      by_path;

    selected = 1'b0;
    fault_class = NONE;
    keys = '{"victim_word", "victim_bit", "victim_value", "aggressor_word", "aggressor_bit", "aggressor_value"};
    limits = '{WORDS, WIDTH, 2, WORDS, WIDTH, 2};
    foreach (keys[i]) begin
      given[i] = $value$plusargs({keys[i], "=%d"}, value);
      values[i] = given[i] ? value : 0;
    end
    victim_word = values[0];
    victim_bit = values[1];
    victim_value = values[2];
    aggressor_word = values[3];
    aggressor_bit = values[4];
    aggressor_value = values[5];

    own_path = plain_path($sformatf("%m"));
    own_number = macro_number(own_path);
    by_number = $value$plusargs("fault_macro=%d", target);
    by_path = $value$plusargs("fault_path=%s", path);
    if (by_path) path = plain_path(path);
    if (!by_number && by_path) target = macro_number(path);

    if ($value$plusargs("fault=%s", name) && (by_number || by_path)) begin
      if (REFERENCE) begin
        selected = (target >= 0) && (macro_kind(target) == KIND);
      end else if (by_number) begin
        selected = (own_number == target);
      end else begin
        selected = (find(own_path, path) >= 0);
      end
    end

    if (selected) begin
      fault_class = class_code(name);
      if (fault_class == 4'hF) begin
        $display("ERROR %m: unknown fault class %0s", name);
        fault_class = NONE;
      end
      foreach (keys[i]) begin
        if (needed(fault_class) & (6'b100000 >> i)) begin
          if (!given[i]) $display("ERROR %m: fault %0s needs +%0s", name, keys[i]);
          else if (values[i] < 0 || values[i] >= limits[i])
            $display("ERROR %m: +%0s=%0d lies outside the macro", keys[i], values[i]);
        end
      end
      if ((fault_class == COUPLING_INVERSION || fault_class == COUPLING_IDEMPOTENT || fault_class == COUPLING_STATE) &&
          values[0] == values[3] && values[1] == values[4])
        $display("ERROR %m: aggressor and victim are the same cell");
      if (fault_class == SHORT && values[1] == values[4]) $display("ERROR %m: a short needs two bits");
      if ((fault_class == WRONG_ADDRESS || fault_class == MULTIPLE_ADDRESS) && values[0] == values[3])
        $display("ERROR %m: a decoder fault needs two words");
      $display("FAULT %0s macro %0d (%0s): %0s, victim word %0d bit %0d value %0d, aggressor word %0d bit %0d value %0d",
               REFERENCE ? "reference" : "placed in", REFERENCE ? target : own_number, own_path, name,
               values[0], values[1], values[2], values[3], values[4], values[5]);
    end
  end

endmodule
