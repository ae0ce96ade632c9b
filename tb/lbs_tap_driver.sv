// ============================================================================
// lbs_tap_driver.sv
// IEEE 1149.1 driver for the test access port
// ============================================================================

`timescale 1ns/1ps

module lbs_tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import lbs_tb_pkg::*;

  localparam logic [3:0] IDCODE         = 4'b0001;
  localparam logic [3:0] MBIST_CTRL     = 4'b1000;
  localparam logic [3:0] MBIST_STATUS   = 4'b1001;
  localparam logic [3:0] MBIST_FAILADDR = 4'b1010;
  localparam logic [3:0] BYPASS         = 4'b1111;

  // Set when trst_n cut the last scan short
  bit aborted = 0;

  initial begin
    tms = 1;
    tdi = 0;
  end

  // TMS and TDI change on the falling edge; TDO is taken on the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (!trst_n) aborted = 1;
    #(2.0);
    if (trst_n && !aborted && tdo !== tdo_value) fail("tdo changed on the rising TCK edge");
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_to_idle();
    logic ignored;
    aborted = 0;
    repeat (5) step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  // From Run-Test/Idle through Shift-IR back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;
    aborted = 0;
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], captured[i]);
      if (aborted) return;
    end
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  // From Run-Test/Idle through Shift-DR back to Run-Test/Idle, LSB first
  task automatic shift_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    logic ignored;
    aborted  = 0;
    data_out = 0;
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
      if (aborted) return;
    end
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  // Scans that stop in Pause at bit pause_at, or pass Capture without shifting
  task automatic shift_ir_paused(input logic [3:0] instruction, input int pause_at, output logic [3:0] captured);
    logic ignored;
    aborted = 0;
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int i = 0; i < 4; i++) begin
      step(i == 3 || i == pause_at, instruction[i], captured[i]);
      if (i == pause_at && i != 3) begin
        step(0, 0, ignored);
        step(0, 0, ignored);
        step(1, 0, ignored);
        step(0, 0, ignored);
      end
    end
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic shift_dr_paused(input int length, input logic [255:0] data_in, input int pause_at,
                                 output logic [255:0] data_out);
    logic ignored;
    aborted  = 0;
    data_out = 0;
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at, data_in[i], data_out[i]);
      if (i == pause_at && i != length - 1) begin
        step(0, 0, ignored);
        step(0, 0, ignored);
        step(0, 0, ignored);
        step(1, 0, ignored);
        step(0, 0, ignored);
      end
    end
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic capture_update_ir();
    logic ignored;
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic capture_update_dr();
    logic ignored;
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic idle(input int cycles);
    logic ignored;
    repeat (cycles) step(0, 0, ignored);
  endtask

  // Instruction load with the capture value checked
  task automatic load(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    if (!aborted && captured !== 4'b0001)
      fail($sformatf("TAP instruction register captured %b, expected 0001", captured));
  endtask

  task automatic read_idcode();
    logic [255:0] value;
    load(IDCODE);
    shift_dr(32, 0, value);
    if (!aborted && value[31:0] !== 32'h1B5A_0001)
      fail($sformatf("IDCODE read %08h, expected 1B5A0001", value[31:0]));
  endtask

  task automatic start_bist();
    logic [255:0] value;
    load(MBIST_CTRL);
    shift_dr(2, 256'b01, value);
    if (!aborted && value[1] !== 1'b0)
      fail("MBIST_CTRL bit 1 read 1");
  endtask

  // Start shifted in and held in Pause-DR, so that its Update-DR edge can be
  // placed against another event
  task automatic hold_start();
    logic [1:0] captured;
    logic       ignored;
    load(MBIST_CTRL);
    aborted = 0;
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    step(0, 1, captured[0]);
    step(1, 0, captured[1]);
    step(0, 0, ignored);
    if (!aborted && captured[1] !== 1'b0)
      fail("MBIST_CTRL bit 1 read 1");
  endtask

  // Pause-DR to Run-Test/Idle. The run starts at the third rising TCK edge.
  task automatic release_start();
    logic ignored;
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic read_status(output logic [30:0] status);
    logic [255:0] value;
    load(MBIST_STATUS);
    shift_dr(31, 0, value);
    status = value[30:0];
  endtask

  task automatic read_failaddr(output logic [239:0] addresses);
    logic [255:0] value;
    load(MBIST_FAILADDR);
    shift_dr(240, 0, value);
    addresses = value[239:0];
  endtask

endmodule
