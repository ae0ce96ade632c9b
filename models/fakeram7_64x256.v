// ============================================================================
// fakeram7_64x256.v
// Behavioural model of the 64x256 single-port SRAM
// ============================================================================

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
`ifdef SYNTHESIS
        rd_out <= memory[addr_in];
`else
        rd_out <= with_faults(memory[addr_in], addr_in);
`endif
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------

  // A testbench plants stuck-at bits with +mem_faults=M:A:B:V[,M:A:B:V...],
  // so that bit B of word A of macro M reads as V. Macros are numbered as in
  // MBIST_STATUS, and each instance finds its own number in its path (tile
  // u_tile<t>, then u_cell_buffer_<k> or u_rob_bank<k>). Without the plusarg
  // the model has no fault. Synthesis readers skip this part, because it needs
  // simulator tasks.
`ifndef SYNTHESIS
  localparam MAX_FAULTS = 8;

  integer   own_number;
  integer   fault_count;
  reg [5:0] fault_address [0:MAX_FAULTS-1];
  reg [7:0] fault_bit     [0:MAX_FAULTS-1];
  reg       fault_value   [0:MAX_FAULTS-1];

  function [255:0] with_faults;
    input [255:0] word;
    input [5:0]   address;
    integer       i;
    begin
      with_faults = word;
      for (i = 0; i < fault_count; i = i + 1)
        if (fault_address[i] == address) with_faults[fault_bit[i]] = fault_value[i];
    end
  endfunction

  // Digit right after the first occurrence of key in text, else -1
  function integer digit_after;
    input [8*256-1:0] text;
    input [8*16-1:0]  key;
    input integer     length;
    integer           start;
    integer           i;
    reg               match;
    reg   [7:0]       next;
    begin
      digit_after = -1;
      for (start = 255; start >= length; start = start - 1) begin
        match = 1'b1;
        for (i = 0; i < length; i = i + 1)
          if (text[8*(start-i) +: 8] != key[8*(length-1-i) +: 8]) match = 1'b0;
        next = text[8*(start-length) +: 8];
        if (match && digit_after < 0 && next >= "0" && next <= "9") digit_after = {24'd0, next - "0"};
      end
    end
  endfunction

  initial begin : faults
    reg [8*256-1:0] path;
    reg [8*256-1:0] text;
    reg [7:0]       character;
    integer         tile;
    integer         buffer;
    integer         bank;
    integer         position;
    integer         field;
    integer         number;
    integer         fields [0:3];

    fault_count = 0;
    $sformat(path, "%m");
    tile   = digit_after(path, "u_tile", 6);
    buffer = digit_after(path, "u_cell_buffer_", 14);
    bank   = digit_after(path, "u_rob_bank", 10);
    own_number = (tile < 0) ? -1 : (buffer >= 0) ? 7 * tile + buffer : (bank >= 0) ? 7 * tile + 4 + bank : -1;

    // the text is right-aligned, so the first character sits highest
    text = 0;
    if (own_number >= 0 && $value$plusargs("mem_faults=%s", text)) begin
      field  = 0;
      number = 0;
      for (position = 256; position >= 0; position = position - 1) begin
        character = (position > 0) ? text[8*(position-1) +: 8] : ",";
        if (character >= "0" && character <= "9") begin
          number = 10 * number + {24'd0, character - "0"};
        end else if (character == ":" || character == ",") begin
          if (field < 4) fields[field] = number;
          field  = field + 1;
          number = 0;
          if (character == ",") begin
            if (field == 4 && fields[0] == own_number && fields[1] < 64 && fields[2] < 256 && fields[3] < 2 &&
                fault_count < MAX_FAULTS) begin
              fault_address[fault_count] = fields[1][5:0];
              fault_bit[fault_count]     = fields[2][7:0];
              fault_value[fault_count]   = fields[3][0];
              fault_count = fault_count + 1;
              $display("%m: bit %0d of word %0d stuck at %0d", fields[2], fields[1], fields[3]);
            end
            field = 0;
          end
        end
      end
    end
  end
`endif

endmodule
