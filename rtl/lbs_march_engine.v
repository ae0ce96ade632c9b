// ============================================================================
// lbs_march_engine.v
// March sequencer with per-macro fail capture
// ============================================================================

module lbs_march_engine #(
  parameter WORDS     = 64,
  parameter ADDR_BITS = 6,
  parameter WIDTH     = 256,
  parameter MACROS    = 1
) (
  input                             clk,
  input                             rst,
  input                             start,
  output reg                        done,

  // Collar drive
  output reg [MACROS-1:0]           ce,
  output reg [MACROS-1:0]           we,
  output reg [ADDR_BITS-1:0]        addr,
  output reg [4:0]                  code,
  output reg [MACROS-1:0]           check,
  input      [MACROS-1:0]           fail,

  // Results
  output reg [MACROS-1:0]           fail_flag,
  output reg [MACROS*ADDR_BITS-1:0] fail_addr
);

  // --------------------------------------------------------------------------
  // Algorithm
  // --------------------------------------------------------------------------

  // Background codes {invert, solid, stripe[2:0]}
  localparam [4:0] CHECKERBOARD         = 5'b00000;
  localparam [4:0] INVERSE_CHECKERBOARD = 5'b10000;
  localparam [4:0] ZEROS                = 5'b01000;
  localparam [4:0] ONES                 = 5'b11000;

  // Stripe k is 2**k columns wide, up to half the word
  localparam STRIPES = (WIDTH >= 256) ? 7 : (WIDTH >= 128) ? 6 : (WIDTH >= 64) ? 5 : 4;

  // Words of 64 bits and more also read every stripe inverted and both solid
  // backgrounds, so that every bit pair is read in all four value combinations.
  localparam COMPLEMENTS = (WIDTH >= 64) ? 1 : 0;
  localparam LIST_LENGTH = COMPLEMENTS ? 2 * STRIPES + 3 : STRIPES + 1;

  // Elements: 0 write, 1 to 4 March C- pairs, then one pair per list step
  // and a final read.
  localparam                 ELEMENTS       = 5 + LIST_LENGTH;
  localparam [4:0]           LAST_ELEMENT   = ELEMENTS - 1;
  localparam [31:0]          WORDS_LESS_ONE = WORDS - 1;
  localparam [ADDR_BITS-1:0] TOP_ADDRESS    = WORDS_LESS_ONE[ADDR_BITS-1:0];

  function [4:0] list_code;
    input [4:0] position;
    reg   [2:0] stripe;
    begin
      if (position == 5'd0) begin
        list_code = CHECKERBOARD;
      end else if (!COMPLEMENTS) begin
        list_code = {2'b00, position[2:0]};
      end else if (position == 2 * STRIPES + 1) begin
        list_code = ZEROS;
      end else if (position == 2 * STRIPES + 2) begin
        list_code = ONES;
      end else begin
        stripe = position[3:1] + {2'b00, position[0]};
        list_code = {~position[0], 1'b0, stripe};
      end
    end
  endfunction

  // Element attributes {reads, writes, down, read code, write code}
  function [12:0] element_info;
    input [4:0] element;
    begin
      case (element)
        5'd0:    element_info = {3'b010, CHECKERBOARD, CHECKERBOARD};
        5'd1:    element_info = {3'b110, CHECKERBOARD, INVERSE_CHECKERBOARD};
        5'd2:    element_info = {3'b110, INVERSE_CHECKERBOARD, CHECKERBOARD};
        5'd3:    element_info = {3'b111, CHECKERBOARD, INVERSE_CHECKERBOARD};
        5'd4:    element_info = {3'b111, INVERSE_CHECKERBOARD, CHECKERBOARD};
        default: element_info = {1'b1, (element != LAST_ELEMENT), 1'b0, list_code(element - 5'd5), list_code(element - 5'd4)};
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  reg                 active;
  reg                 busy;
  reg [4:0]           element;
  reg [ADDR_BITS-1:0] address;
  reg                 phase;
  reg                 element_reads;
  reg                 element_writes;
  reg                 element_down;
  reg [4:0]           read_code;
  reg [4:0]           write_code;

  wire [12:0] next_info = element_info(element + 5'd1);
  wire        op_write = element_writes & (phase | ~element_reads);
  wire        address_done = phase | ~(element_reads & element_writes);
  wire        address_last = element_down ? (address == {ADDR_BITS{1'b0}}) : (address == TOP_ADDRESS);

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      element <= 5'd0;
      address <= {ADDR_BITS{1'b0}};
      phase <= 1'b0;
      element_reads <= 1'b0;
      element_writes <= 1'b0;
      element_down <= 1'b0;
      read_code <= 5'd0;
      write_code <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      element <= 5'd0;
      address <= {ADDR_BITS{1'b0}};
      phase <= 1'b0;
      {element_reads, element_writes, element_down, read_code, write_code} <= element_info(5'd0);
    end else if (active) begin
      phase <= ~address_done;
      if (address_done) begin
        if (!address_last) begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          active <= 1'b0;
        end else begin
          element <= element + 5'd1;
          {element_reads, element_writes, element_down, read_code, write_code} <= next_info;
          address <= next_info[10] ? TOP_ADDRESS : {ADDR_BITS{1'b0}};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Collar drive
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      ce <= {MACROS{1'b0}};
      we <= {MACROS{1'b0}};
      check <= {MACROS{1'b0}};
      addr <= {ADDR_BITS{1'b0}};
      code <= 5'd0;
    end else begin
      ce <= {MACROS{active}};
      we <= {MACROS{active & op_write}};
      check <= {MACROS{active & ~op_write}};
      addr <= address;
      code <= op_write ? write_code : read_code;
    end
  end

  // --------------------------------------------------------------------------
  // Fail capture
  // --------------------------------------------------------------------------

  // The collar flags a read two cycles after the op leaves these registers and
  // the flag is registered once more here, so the address is delayed by three.
  reg [MACROS-1:0]    fail_q;
  reg [2:0]           check_delay;
  reg [ADDR_BITS-1:0] addr_delay1;
  reg [ADDR_BITS-1:0] addr_delay2;
  reg [ADDR_BITS-1:0] addr_delay3;
  reg [2:0]           pending;

  always @(posedge clk) begin
    if (rst) begin
      fail_q <= {MACROS{1'b0}};
      check_delay <= 3'd0;
      addr_delay1 <= {ADDR_BITS{1'b0}};
      addr_delay2 <= {ADDR_BITS{1'b0}};
      addr_delay3 <= {ADDR_BITS{1'b0}};
      pending <= 3'd0;
    end else begin
      fail_q <= fail;
      check_delay <= {check_delay[1:0], check[0]};
      addr_delay1 <= addr;
      addr_delay2 <= addr_delay1;
      addr_delay3 <= addr_delay2;
      pending <= {pending[1:0], ce[0]};
    end
  end

  integer macro;

  always @(posedge clk) begin
    if (rst) begin
      fail_flag <= {MACROS{1'b0}};
      fail_addr <= {MACROS*ADDR_BITS{1'b0}};
    end else if (start) begin
      fail_flag <= {MACROS{1'b0}};
      fail_addr <= {MACROS*ADDR_BITS{1'b0}};
    end else begin
      for (macro = 0; macro < MACROS; macro = macro + 1) begin
        if (check_delay[2] && fail_q[macro] && !fail_flag[macro]) begin
          fail_flag[macro] <= 1'b1;
          fail_addr[macro*ADDR_BITS +: ADDR_BITS] <= addr_delay3;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Done
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && !active && !ce[0] && pending == 3'd0) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
