// ============================================================================
// fakeregfile_128x64.v
// Behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
`ifdef SYNTHESIS
      rdata_out <= memory[raddr_in];
`else
      rdata_out <= with_faults(memory[raddr_in], raddr_in);
`endif
    end
  end

  // write port, bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------

  // A testbench plants stuck-at bits with +mem_faults=M:A:B:V[,M:A:B:V...],
  // so that bit B of word A of macro M reads as V. Macros are numbered as in
  // MBIST_STATUS, and each instance finds its own number in its path (the
  // residue table of tile u_tile<t>). Without the plusarg the model has no
  // fault. Synthesis readers skip this part, because it needs simulator tasks.
`ifndef SYNTHESIS
  localparam MAX_FAULTS = 8;

  integer   own_number;
  integer   fault_count;
  reg [6:0] fault_address [0:MAX_FAULTS-1];
  reg [5:0] fault_bit     [0:MAX_FAULTS-1];
  reg       fault_value   [0:MAX_FAULTS-1];

  function [63:0] with_faults;
    input [63:0] word;
    input [6:0]  address;
    integer      i;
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
    integer         position;
    integer         field;
    integer         number;
    integer         fields [0:3];

    fault_count = 0;
    $sformat(path, "%m");
    tile = digit_after(path, "u_tile", 6);
    own_number = (tile < 0) ? -1 : 7 * tile + 6;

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
            if (field == 4 && fields[0] == own_number && fields[1] < 128 && fields[2] < 64 && fields[3] < 2 &&
                fault_count < MAX_FAULTS) begin
              fault_address[fault_count] = fields[1][6:0];
              fault_bit[fault_count]     = fields[2][5:0];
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
