// ============================================================================
// lbs_tap.v
// IEEE 1149.1 test access port with MBIST registers
// ============================================================================

module lbs_tap (
  input          tck,
  input          trst_n,            // TAP reset pin, asynchronous
  input          test_mode,
  input          tms,
  input          tdi,
  output reg     tdo,

  // BIST controller
  output reg     start_toggle,      // toggles once per accepted MBIST_CTRL start
  input          done_tck,          // done, already synchronized to tck
  input  [29:0]  result_fail,       // core domain, static while done is 1
  input  [239:0] result_fail_addr
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  localparam [3:0] IDCODE         = 4'b0001;
  localparam [3:0] MBIST_CTRL     = 4'b1000;
  localparam [3:0] MBIST_STATUS   = 4'b1001;
  localparam [3:0] MBIST_FAILADDR = 4'b1010;

  localparam [31:0] IDCODE_VALUE = 32'h1B5A0001;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  wire trst_tck_n;

  lbs_reset_sync u_trst_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (trst_tck_n)
  );

  wire rst = ~trst_tck_n;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  reg [3:0] state;
  reg [3:0] state_next;

  always @* begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always @(posedge tck) begin
    if (rst) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  reg [3:0]   ir_shift;
  reg [3:0]   ir;
  reg [239:0] dr_shift;

  always @(posedge tck) begin
    if (rst) begin
      ir_shift <= 4'b0001;
      ir <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  wire start_update = (state == UPDATE_DR) && (ir == MBIST_CTRL) && dr_shift[0];

  always @(posedge tck) begin
    if (rst) begin
      start_toggle <= 1'b0;
    end else if (start_update) begin
      start_toggle <= ~start_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // The results are captured only while done_tck is 1, when they are static.
  // A status read after a start needs an instruction scan of ten tck cycles or
  // more, longer than done takes to fall and cross, so it never sees the done
  // of the previous run.
  wire results_valid = done_tck;

  // One shift register serves every data register. The selected length only
  // moves the bit that takes tdi.
  reg [239:0] dr_capture;
  reg [239:0] dr_next;

  always @* begin
    case (ir)
      IDCODE:         dr_capture = {208'd0, IDCODE_VALUE};
      MBIST_STATUS:   dr_capture = {209'd0, results_valid ? result_fail : 30'd0, results_valid};
      MBIST_FAILADDR: dr_capture = results_valid ? result_fail_addr : 240'd0;
      default:        dr_capture = 240'd0;
    endcase
  end

  always @* begin
    dr_next = {tdi, dr_shift[239:1]};
    case (ir)
      IDCODE:         dr_next[31] = tdi;
      MBIST_CTRL:     dr_next[1] = tdi;
      MBIST_STATUS:   dr_next[30] = tdi;
      MBIST_FAILADDR: dr_next[239] = tdi;
      default:        dr_next[0] = tdi;
    endcase
  end

  always @(posedge tck) begin
    if (rst) begin
      dr_shift <= 240'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------

  always @(negedge tck) begin
    if (rst) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end
  end

endmodule
