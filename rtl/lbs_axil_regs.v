// ============================================================================
// lbs_axil_regs.v
// AXI4-Lite register slave and traffic counters
// ============================================================================

module lbs_axil_regs (
  input         lite_clk,
  input         lite_rst,
  input         core_clk,
  input         core_rst,

  input  [11:0] s_axil_awaddr,
  input         s_axil_awvalid,
  output        s_axil_awready,
  input  [31:0] s_axil_wdata,
  input  [3:0]  s_axil_wstrb,
  input         s_axil_wvalid,
  output        s_axil_wready,
  output [1:0]  s_axil_bresp,
  output        s_axil_bvalid,
  input         s_axil_bready,
  input  [11:0] s_axil_araddr,
  input         s_axil_arvalid,
  output        s_axil_arready,
  output [31:0] s_axil_rdata,
  output [1:0]  s_axil_rresp,
  output        s_axil_rvalid,
  input         s_axil_rready,

  output        access_req,
  output        access_write,
  output [7:0]  access_index,
  output [31:0] access_wdata,
  input         access_busy,
  input         access_ack,
  input         access_error,
  input  [31:0] access_rdata,

  input         bist_running,
  input         bist_done,
  input  [3:0]  ing_cells_event,
  input  [3:0]  ing_drops_event,
  input  [3:0]  ing_framing_event,
  input  [3:0]  egr_cells_event
);

  localparam [31:0] IDENTIFICATION = 32'h4C42_5301;
  localparam [1:0]  RESP_OKAY      = 2'b00;
  localparam [1:0]  RESP_SLVERR    = 2'b10;

  // --------------------------------------------------------------------------
  // Counters (core_clk)
  // --------------------------------------------------------------------------

  // Counter 4*kind + port, kinds in address order: ING_CELLS, ING_DROPS,
  // ING_FRAMING, EGR_CELLS
  reg [15:0]  event_q;
  reg [511:0] counter;
  integer     index;

  always @(posedge core_clk) begin
    if (core_rst) begin
      event_q <= 16'd0;
      counter <= 512'd0;
    end else begin
      event_q <= {egr_cells_event, ing_framing_event, ing_drops_event, ing_cells_event};
      for (index = 0; index < 16; index = index + 1) begin
        counter[32*index +: 32] <= counter[32*index +: 32] + {31'd0, event_q[index]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address and data channels (lite_clk)
  // --------------------------------------------------------------------------

  reg        aw_full;
  reg        w_full;
  reg        ar_full;
  reg [11:0] aw_addr;
  reg [31:0] w_data;
  reg [3:0]  w_strb;
  reg [11:0] ar_addr;
  reg        write_first;

  reg        bvalid;
  reg [1:0]  bresp;
  reg        rvalid;
  reg [1:0]  rresp;
  reg [31:0] rdata;

  reg        engine_busy;
  reg        engine_write;
  reg        request;
  reg        request_write;
  reg [7:0]  request_index;
  reg [31:0] request_wdata;

  wire aw_handshake = s_axil_awvalid & s_axil_awready;
  wire w_handshake  = s_axil_wvalid & s_axil_wready;
  wire ar_handshake = s_axil_arvalid & s_axil_arready;
  wire b_handshake  = s_axil_bvalid & s_axil_bready;
  wire r_handshake  = s_axil_rvalid & s_axil_rready;

  // Queued means accepted and not yet started
  wire write_queued = aw_full & ~bvalid & ~(engine_busy & engine_write);
  wire read_queued  = ar_full & ~rvalid & ~(engine_busy & ~engine_write);

  // A new access waits until the group table has finished the last one
  wire can_start   = ~engine_busy & ~access_busy & ~access_ack;
  wire start_write = can_start & write_queued & w_full & (~read_queued | write_first);
  wire start_read  = can_start & read_queued & (~write_queued | ~write_first);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  wire write_group = (aw_addr[11:10] == 2'b01) & (aw_addr[1:0] == 2'b00);
  wire read_group  = (ar_addr[11:10] == 2'b01) & (ar_addr[1:0] == 2'b00);

  wire [9:0] read_word    = ar_addr[11:2];
  wire       read_aligned = (ar_addr[1:0] == 2'b00);
  wire       read_counter = read_aligned & (read_word >= 10'd4) & (read_word <= 10'd19);
  wire [3:0] counter_index = read_word[3:0] - 4'd4;

  reg [31:0] register_value;
  reg        register_listed;

  always @* begin
    register_value  = 32'd0;
    register_listed = 1'b0;
    if (read_aligned & (read_word == 10'd0)) begin
      register_value  = IDENTIFICATION;
      register_listed = 1'b1;
    end else if (read_aligned & (read_word == 10'd1)) begin
      register_value  = {30'd0, bist_done, bist_running};
      register_listed = 1'b1;
    end else if (read_counter) begin
      register_value  = counter[32*counter_index +: 32];
      register_listed = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Access engine
  // --------------------------------------------------------------------------

  always @(posedge lite_clk) begin
    if (lite_rst) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      ar_full       <= 1'b0;
      write_first   <= 1'b0;
      bvalid        <= 1'b0;
      bresp         <= RESP_OKAY;
      rvalid        <= 1'b0;
      rresp         <= RESP_OKAY;
      engine_busy   <= 1'b0;
      request       <= 1'b0;
    end else begin

      // Acceptance order
      if (aw_handshake) begin
        aw_full <= 1'b1;
      end
      if (w_handshake) begin
        w_full <= 1'b1;
      end
      if (ar_handshake) begin
        ar_full <= 1'b1;
      end
      if (aw_handshake & ~ar_handshake) begin
        write_first <= ~read_queued;
      end else if (ar_handshake) begin
        write_first <= 1'b1;
      end

      // Start
      if (start_write) begin
        if (write_group & (w_strb == 4'hF)) begin
          engine_busy   <= 1'b1;
          engine_write  <= 1'b1;
          request       <= 1'b1;
          request_write <= 1'b1;
        end else begin
          bvalid <= 1'b1;
          bresp  <= RESP_SLVERR;
        end
      end else if (start_read) begin
        if (read_group) begin
          engine_busy   <= 1'b1;
          engine_write  <= 1'b0;
          request       <= 1'b1;
          request_write <= 1'b0;
        end else begin
          rvalid <= 1'b1;
          rresp  <= register_listed ? RESP_OKAY : RESP_SLVERR;
          rdata  <= register_value;
        end
      end

      // Group table answer
      if (engine_busy & access_ack) begin
        engine_busy <= 1'b0;
        request     <= 1'b0;
        if (engine_write) begin
          bvalid <= 1'b1;
          bresp  <= access_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          rvalid <= 1'b1;
          rresp  <= access_error ? RESP_SLVERR : RESP_OKAY;
          rdata  <= access_error ? 32'd0 : access_rdata;
        end
      end

      // Responses
      if (b_handshake) begin
        bvalid  <= 1'b0;
        aw_full <= 1'b0;
        w_full  <= 1'b0;
      end
      if (r_handshake) begin
        rvalid  <= 1'b0;
        ar_full <= 1'b0;
      end
    end

    if (aw_handshake) begin
      aw_addr <= s_axil_awaddr;
    end
    if (w_handshake) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (ar_handshake) begin
      ar_addr <= s_axil_araddr;
    end
    if (start_write) begin
      request_index <= aw_addr[9:2];
      request_wdata <= w_data;
    end else if (start_read) begin
      request_index <= ar_addr[9:2];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign s_axil_awready = ~aw_full & ~lite_rst;
  assign s_axil_wready  = ~w_full & ~lite_rst;
  assign s_axil_arready = ~ar_full & ~lite_rst;
  assign s_axil_bvalid  = bvalid & ~lite_rst;
  assign s_axil_bresp   = bresp;
  assign s_axil_rvalid  = rvalid & ~lite_rst;
  assign s_axil_rresp   = rresp;
  assign s_axil_rdata   = rdata;

  assign access_req   = request;
  assign access_write = request_write;
  assign access_index = request_index;
  assign access_wdata = request_wdata;

endmodule
