// ============================================================================
// tb_bist_netlist.sv
// Memory BIST through the TAP at the top ports
// ============================================================================

`timescale 1ns / 1ps

module tb_bist_netlist;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic tck        = 1'b0;
  logic core_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic trst_n     = 1'b0;
  logic tms        = 1'b1;
  logic tdi        = 1'b0;
  wire  tdo;

  always #0.5 core_clk = ~core_clk;

  // TCK at 50 MHz, offset from the core clock edges because it is asynchronous
  initial begin
    #3.3;
    forever #10 tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Chip
  // --------------------------------------------------------------------------

  wire [3:0]  ing_tready;
  wire [3:0]  egr_tvalid;

  lbs_top u_top (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .lite_clk_out   (),
    .ing0_tdata     (128'd0),
    .ing0_tuser     (8'd0),
    .ing0_tlast     (1'b0),
    .ing0_tvalid    (1'b0),
    .ing0_tready    (ing_tready[0]),
    .ing1_tdata     (128'd0),
    .ing1_tuser     (8'd0),
    .ing1_tlast     (1'b0),
    .ing1_tvalid    (1'b0),
    .ing1_tready    (ing_tready[1]),
    .ing2_tdata     (128'd0),
    .ing2_tuser     (8'd0),
    .ing2_tlast     (1'b0),
    .ing2_tvalid    (1'b0),
    .ing2_tready    (ing_tready[2]),
    .ing3_tdata     (128'd0),
    .ing3_tuser     (8'd0),
    .ing3_tlast     (1'b0),
    .ing3_tvalid    (1'b0),
    .ing3_tready    (ing_tready[3]),
    .egr0_tdata     (),
    .egr0_tuser     (),
    .egr0_tlast     (),
    .egr0_tvalid    (egr_tvalid[0]),
    .egr0_tready    (1'b1),
    .egr1_tdata     (),
    .egr1_tuser     (),
    .egr1_tlast     (),
    .egr1_tvalid    (egr_tvalid[1]),
    .egr1_tready    (1'b1),
    .egr2_tdata     (),
    .egr2_tuser     (),
    .egr2_tlast     (),
    .egr2_tvalid    (egr_tvalid[2]),
    .egr2_tready    (1'b1),
    .egr3_tdata     (),
    .egr3_tuser     (),
    .egr3_tlast     (),
    .egr3_tvalid    (egr_tvalid[3]),
    .egr3_tready    (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (48'd0),
    .scan_out       ()
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void error(input string text);
    errors++;
    $display("ERROR %0s", text);
  endfunction

  // No traffic is offered, so no egress beat may ever appear
  always @(posedge core_clk)
    if (core_rst_n && egr_tvalid != 4'd0) error($sformatf("egress valid %b with no traffic offered", egr_tvalid));

  initial begin
    #200us;
    error("time-out after 200 us");
    $display("FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // TAP driver
  // --------------------------------------------------------------------------

  localparam [3:0]  IDCODE         = 4'b0001;
  localparam [3:0]  MBIST_CTRL     = 4'b1000;
  localparam [3:0]  MBIST_STATUS   = 4'b1001;
  localparam [3:0]  MBIST_FAILADDR = 4'b1010;
  localparam [31:0] IDCODE_VALUE   = 32'h1B5A0001;

  // TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // Scans start and end in Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction);
    bit         ignored;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (captured !== 4'b0001) error($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic shift_dr(input int length, input logic [239:0] data_in, output logic [239:0] data_out);
    bit ignored;
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic read_status(output logic [30:0] status);
    logic [239:0] data;
    shift_ir(MBIST_STATUS);
    shift_dr(31, '0, data);
    status = data[30:0];
  endtask

  task automatic read_failaddr(output logic [239:0] addresses);
    shift_ir(MBIST_FAILADDR);
    shift_dr(240, '0, addresses);
  endtask

  // --------------------------------------------------------------------------
  // Run length
  // --------------------------------------------------------------------------

  // A run from an idle switch holds every ing<i>_tready low for its length
  bit run_started = 1'b0;
  int low_cycles  = 0;
  int run_length  = 0;

  always @(posedge core_clk) begin
    if (run_started && run_length == 0) begin
      if (ing_tready != 4'hF) begin
        low_cycles <= low_cycles + 1;
      end else if (low_cycles > 0) begin
        run_length <= low_cycles;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference march
  // --------------------------------------------------------------------------

  // Reference copies of the fault models run the march below, one operation
  // per cycle, beside the chip. Each copy takes the fault of the selected
  // macro when it is of its kind.
  logic         reference_clk = 1'b0;
  logic [2:0]   reference_ce  = 3'd0;
  logic         reference_we  = 1'b0;
  logic [7:0]   reference_addr;
  logic [255:0] reference_wdata;
  wire  [255:0] ram_rdata;
  wire  [63:0]  regfile_rdata;
  wire  [31:0]  table_rdata;

  always #0.5 reference_clk = ~reference_clk;

  fakeram7_64x256 #(.REFERENCE(1)) u_reference_ram (
    .clk     (reference_clk),
    .ce_in   (reference_ce[0]),
    .we_in   (reference_we),
    .addr_in (reference_addr[5:0]),
    .wd_in   (reference_wdata),
    .rd_out  (ram_rdata)
  );

  fakeregfile_128x64 #(.REFERENCE(1)) u_reference_regfile (
    .rclk      (reference_clk),
    .ren_in    (reference_ce[1] & ~reference_we),
    .raddr_in  (reference_addr[6:0]),
    .rdata_out (regfile_rdata),
    .wclk      (reference_clk),
    .wen_in    (reference_ce[1] & reference_we),
    .waddr_in  (reference_addr[6:0]),
    .wdata_in  (reference_wdata[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeram7_256x32 #(.REFERENCE(1)) u_reference_table (
    .clk     (reference_clk),
    .ce_in   (reference_ce[2]),
    .we_in   (reference_we),
    .addr_in (reference_addr),
    .wd_in   (reference_wdata[31:0]),
    .rd_out  (table_rdata)
  );

  // Background: checkerboard (width 0), solid (width 1) or column stripe of
  // the given width, each of them possibly inverted
  typedef struct packed {
    int width;
    bit inverted;
  } background_t;

  typedef struct packed {
    bit          reads;
    background_t read_background;
    bit          writes;
    background_t write_background;
    bit          down;
  } element_t;

  function automatic logic [255:0] background_word(input background_t background, input int address, input int width);
    logic [255:0] word;
    word = '0;
    for (int column = 0; column < width; column++) begin
      if (background.width == 0) word[column] = (address + column) % 2;
      else if (background.width == 1) word[column] = 1'b0;
      else word[column] = (column / background.width) % 2;
      word[column] = word[column] ^ background.inverted;
    end
    return word;
  endfunction

  // Words, width and march elements of each kind
  function automatic void march_of(input int kind, output int words, output int width, output element_t elements[$]);
    background_t checkerboard;
    background_t inverse;
    background_t list[$];
    words = (kind == 0) ? 64 : (kind == 1) ? 128 : 256;
    width = (kind == 0) ? 256 : (kind == 1) ? 64 : 32;
    checkerboard = '{0, 1'b0};
    inverse = '{0, 1'b1};
    list.push_back(checkerboard);
    for (int stripe = 2; stripe <= width / 2; stripe *= 2) begin
      list.push_back('{stripe, 1'b0});
      if (width >= 64) list.push_back('{stripe, 1'b1});
    end
    if (width >= 64) begin
      list.push_back('{1, 1'b0});
      list.push_back('{1, 1'b1});
    end
    elements.delete();
    elements.push_back('{1'b0, checkerboard, 1'b1, checkerboard, 1'b0});
    elements.push_back('{1'b1, checkerboard, 1'b1, inverse, 1'b0});
    elements.push_back('{1'b1, inverse, 1'b1, checkerboard, 1'b0});
    elements.push_back('{1'b1, checkerboard, 1'b1, inverse, 1'b1});
    elements.push_back('{1'b1, inverse, 1'b1, checkerboard, 1'b1});
    for (int i = 0; i + 1 < list.size(); i++) elements.push_back('{1'b1, list[i], 1'b1, list[i + 1], 1'b0});
    elements.push_back('{1'b1, list[list.size() - 1], 1'b0, checkerboard, 1'b0});
  endfunction

  task automatic reference_op(input int kind, input bit write, input int address, input logic [255:0] data,
                              output logic [255:0] read_data);
    @(negedge reference_clk);
    reference_ce = 3'b001 << kind;
    reference_we = write;
    reference_addr = address[7:0];
    reference_wdata = data;
    @(posedge reference_clk);
    #0.1;
    reference_ce = 3'd0;
    read_data = (kind == 0) ? ram_rdata : (kind == 1) ? {192'd0, regfile_rdata} : {224'd0, table_rdata};
  endtask

  // Address of the first read that differs from its background, or -1
  task automatic reference_march(input int kind, output int first_address, output int operations);
    int           words;
    int           width;
    element_t     elements[$];
    logic [255:0] data;
    logic [255:0] expected;
    march_of(kind, words, width, elements);
    first_address = -1;
    operations = 0;
    foreach (elements[e]) begin
      for (int step = 0; step < words; step++) begin
        int address = elements[e].down ? words - 1 - step : step;
        if (elements[e].reads) begin
          reference_op(kind, 1'b0, address, '0, data);
          expected = background_word(elements[e].read_background, address, width);
          if (data !== expected && first_address < 0) first_address = address;
          operations++;
        end
        if (elements[e].writes) begin
          reference_op(kind, 1'b1, address, background_word(elements[e].write_background, address, width), data);
          operations++;
        end
      end
    end
  endtask

  // An escape only counts where the fault acts at all. The probe writes the
  // pair that the march never writes, with the aggressor moving into its
  // value, and reads the victim back.
  task automatic probe_fault(input int kind, input string name);
    int           word;
    int           victim_bit;
    int           victim_value;
    int           aggressor_word;
    int           aggressor_bit;
    int           aggressor_value;
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] data;
    if (!$value$plusargs("victim_word=%d", word) || !$value$plusargs("victim_bit=%d", victim_bit) ||
        !$value$plusargs("victim_value=%d", victim_value) || !$value$plusargs("aggressor_word=%d", aggressor_word) ||
        !$value$plusargs("aggressor_bit=%d", aggressor_bit) || !$value$plusargs("aggressor_value=%d", aggressor_value) ||
        aggressor_word != word) begin
      error("an escape needs a coupling within one word, for the probe");
      return;
    end
    first = '0;
    first[aggressor_bit] = ~aggressor_value[0];
    second = '0;
    second[aggressor_bit] = aggressor_value[0];
    second[victim_bit] = ~victim_value[0];
    reference_op(kind, 1'b1, word, first, data);
    reference_op(kind, 1'b1, word, second, data);
    reference_op(kind, 1'b0, word, '0, data);
    if (data === second) error("the escaped fault does not act on its own sensitizing write");
    else $display("RESULT %0s: word %0d bits %0d and %0d read as %b%b after writing %b%b", name, word, aggressor_bit,
                  victim_bit, data[aggressor_bit], data[victim_bit], second[aggressor_bit], second[victim_bit]);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  function automatic int kind_of(input int macro);
    if (macro >= 28) return 2;
    if (macro % 7 == 6) return 1;
    return 0;
  endfunction

  initial begin : test
    string        name;
    string        expect_text;
    int           expect_macro;
    int           expect_address;
    bit           expect_flag;
    int           fault_macro;
    int           reference_macro;
    int           reference_address;
    int           reference_operations;
    bit           reference_done;
    logic [239:0] data;
    logic [30:0]  status;
    logic [30:0]  status_after_reset;
    logic [239:0] addresses;
    logic [30:0]  expected_status;
    logic [239:0] expected_addresses;
    int           polls;

    if (!$value$plusargs("case=%s", name)) name = "unnamed";
    if (!$value$plusargs("expect=%s", expect_text)) expect_text = "";
    if (!$value$plusargs("fault_macro=%d", fault_macro)) fault_macro = -1;
    if (!$value$plusargs("expect_macro=%d", expect_macro)) expect_macro = -1;
    if (!$value$plusargs("expect_address=%d", expect_address)) expect_address = -1;
    expect_flag = (expect_text == "fail");
    if (expect_text != "pass" && expect_text != "fail" && expect_text != "escape")
      error($sformatf("+expect=%0s is none of pass, fail and escape", expect_text));
    if (expect_flag && (expect_macro < 0 || expect_macro > 29 || expect_address < 0))
      error("+expect=fail needs +expect_macro and +expect_address");
    reference_macro = (fault_macro >= 0) ? fault_macro : expect_macro;
    if (expect_text == "escape" && reference_macro < 0)
      error("+expect=escape needs +expect_macro or +fault_macro, for the reference march");

    // reference beside the chip
    reference_done = 1'b0;
    reference_address = -1;
    reference_operations = 0;
    fork
      begin
        if (reference_macro >= 0) reference_march(kind_of(reference_macro), reference_address, reference_operations);
        if (expect_text == "escape") probe_fault(kind_of(reference_macro), name);
        reference_done = 1'b1;
      end
    join_none

    // power on, with the AXI4-Lite reset held until lite_clk has run for
    // eight cycles
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    lite_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    tap_reset();

    // identification after reset, then no results before a run
    shift_dr(32, '0, data);
    if (data[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE read %08h", data[31:0]));
    read_status(status);
    if (status !== 31'd0) error($sformatf("MBIST_STATUS %08h before any run", status));
    if (ing_tready !== 4'hF) error($sformatf("ing_tready %b on an idle switch", ing_tready));

    // run, polled until done
    shift_ir(MBIST_CTRL);
    shift_dr(2, 240'b01, data);
    run_started = 1'b1;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 20);
    if (status[0] !== 1'b1) error("done not set after 20 status reads");

    // results must survive a core reset between done and the read
    @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    read_status(status_after_reset);
    read_failaddr(addresses);
    if (status_after_reset !== status)
      error($sformatf("MBIST_STATUS %08h after a core reset, %08h before", status_after_reset, status));

    // expected results
    expected_status = 31'd1;
    expected_addresses = '0;
    if (expect_flag) begin
      expected_status[expect_macro + 1] = 1'b1;
      expected_addresses[8 * expect_macro +: 8] = expect_address[7:0];
    end

    for (int m = 0; m < 30; m++) begin
      if (status[m + 1] !== expected_status[m + 1])
        error($sformatf("macro %0d fail flag %b, expected %b", m, status[m + 1], expected_status[m + 1]));
      if (addresses[8 * m +: 8] !== expected_addresses[8 * m +: 8])
        error($sformatf("macro %0d first failing address %0d, expected %0d", m, addresses[8 * m +: 8],
                        expected_addresses[8 * m +: 8]));
    end

    // reference against the case
    wait (reference_done);
    if (expect_flag && reference_address != expect_address)
      error($sformatf("reference march fails first at %0d, the case expects %0d", reference_address, expect_address));
    if (!expect_flag && reference_address >= 0)
      error($sformatf("reference march fails at %0d, the case expects no failure", reference_address));

    // run length
    if (run_length <= 0) error("ing_tready never returned to 1 after the run");
    if (run_length >= 5000) error($sformatf("run length %0d core cycles, not under 5000", run_length));

    $display("RESULT %0s: status %08h, %0d status reads, run length %0d cycles, reference %0d operations",
             name, status, polls, run_length, reference_operations);
    for (int m = 0; m < 30; m++)
      if (status[m + 1]) $display("RESULT %0s: macro %0d failed first at address %0d", name, m, addresses[8 * m +: 8]);
    if (expect_text == "escape")
      $display("RESULT %0s: fault in macro %0d not detected, as expected", name, reference_macro);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
