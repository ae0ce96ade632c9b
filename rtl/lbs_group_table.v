// ============================================================================
// lbs_group_table.v
// Two group-table copies with lookup pipelines
// ============================================================================

module lbs_group_table (
  input         clk,
  input         rst_west,
  input  [3:0]  rst_middle,
  input  [3:0]  rst_column,

  input  [3:0]  lookup_req_valid,
  input  [31:0] lookup_req_group,
  output [3:0]  lookup_rsp_valid,
  output [63:0] lookup_rsp_fanout,
  output [3:0]  lookup_drop,

  input         access_req,
  input         access_write,
  input  [7:0]  access_index,
  input  [31:0] access_wdata,
  output        access_busy,
  output        access_ack,
  output        access_error,
  output [31:0] access_rdata,

  input         bist_mode,
  input  [1:0]  bist_ce,
  input  [1:0]  bist_we,
  input  [7:0]  bist_addr,
  input  [4:0]  bist_code,
  input  [1:0]  bist_check,
  output [1:0]  bist_fail
);

  integer tile;
  integer copy;

  // --------------------------------------------------------------------------
  // Request pipeline
  // --------------------------------------------------------------------------

  // Three stages for every tile carry the request to the west region. The
  // valid of each stage takes the reset of the region it sits in: the
  // tile's column, the middle of the way, the west region.
  reg [3:0]  request_valid_1;
  reg [3:0]  request_valid_2;
  reg [3:0]  request_valid_3;
  reg [31:0] request_group_1;
  reg [31:0] request_group_2;
  reg [31:0] request_group_3;

  always @(posedge clk) begin
    for (tile = 0; tile < 4; tile = tile + 1) begin
      if (rst_column[tile]) begin
        request_valid_1[tile] <= 1'b0;
      end else begin
        request_valid_1[tile] <= lookup_req_valid[tile];
      end
      if (rst_middle[tile]) begin
        request_valid_2[tile] <= 1'b0;
      end else begin
        request_valid_2[tile] <= request_valid_1[tile];
      end
    end
    if (rst_west) begin
      request_valid_3 <= 4'd0;
    end else begin
      request_valid_3 <= request_valid_2;
    end
    request_group_1 <= lookup_req_group;
    request_group_2 <= request_group_1;
    request_group_3 <= request_group_2;
  end

  // --------------------------------------------------------------------------
  // Arbitration per copy
  // --------------------------------------------------------------------------

  // Copy k serves tiles 2k (lower) and 2k+1 (upper). A tile requests at most
  // once in four cycles, so the upper tile waits at most one cycle in the
  // hold register and the hold never meets a second request.
  reg  [1:0]  hold_valid;
  reg  [15:0] hold_group;
  wire [1:0]  lower_valid;
  wire [1:0]  upper_valid;
  wire [1:0]  lookup_now;
  wire [1:0]  lookup_upper;
  wire [15:0] lookup_group;
  wire [1:0]  access_now;
  reg  [1:0]  access_need;
  reg         access_write_q;
  wire        access_split;

  genvar k;

  generate
    for (k = 0; k < 2; k = k + 1) begin : arbiter
      assign lower_valid[k]          = request_valid_3[2*k];
      assign upper_valid[k]          = request_valid_3[2*k+1];
      assign lookup_now[k]           = lower_valid[k] | hold_valid[k] | upper_valid[k];
      assign lookup_upper[k]         = ~lower_valid[k];
      assign lookup_group[8*k +: 8]  = lower_valid[k] ? request_group_3[16*k +: 8]
                                     : hold_valid[k]  ? hold_group[8*k +: 8]
                                     :                  request_group_3[16*k+8 +: 8];
      assign access_now[k]           = access_need[k] & ~lookup_now[k];
    end
  endgenerate

  // A write with one copy done and the other still owed
  assign access_split = access_write_q & (access_need[0] ^ access_need[1]);

  always @(posedge clk) begin
    if (rst_west) begin
      hold_valid <= 2'b00;
    end else begin
      hold_valid <= lower_valid & upper_valid;
    end
    for (copy = 0; copy < 2; copy = copy + 1) begin
      hold_group[8*copy +: 8] <= request_group_3[16*copy+8 +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Memory access stage
  // --------------------------------------------------------------------------

  reg  [7:0]  access_index_q;
  reg  [31:0] access_wdata_q;

  reg  [1:0]  memory_ce;
  reg  [1:0]  memory_we;
  reg  [15:0] memory_addr;
  reg  [31:0] memory_wdata;
  reg  [1:0]  memory_lookup;
  reg  [1:0]  memory_upper;
  reg  [1:0]  memory_access;
  reg         memory_access_read;

  always @(posedge clk) begin
    if (rst_west) begin
      memory_ce          <= access_now & {2{access_split}};
      memory_we          <= access_now & {2{access_split}};
      memory_lookup      <= 2'b00;
      memory_access      <= 2'b00;
      memory_access_read <= 1'b0;
    end else begin
      memory_ce          <= lookup_now | access_now;
      memory_we          <= access_now & {2{access_write_q}};
      memory_lookup      <= lookup_now;
      memory_access      <= access_now;
      memory_access_read <= access_now[0] & ~access_write_q;
    end
    for (copy = 0; copy < 2; copy = copy + 1) begin
      memory_addr[8*copy +: 8] <= lookup_now[copy] ? lookup_group[8*copy +: 8] : access_index_q;
    end
    memory_wdata <= access_wdata_q;
    memory_upper <= lookup_upper;
  end

  wire [31:0] copy0_rdata;
  wire [31:0] copy1_rdata;
  wire        unused_copy1_upper;

  assign unused_copy1_upper = ^copy1_rdata[31:16];

  lbs_sram_256x32 u_group_copy0 (
    .clk        (clk),
    .ce         (memory_ce[0]),
    .we         (memory_we[0]),
    .addr       (memory_addr[7:0]),
    .wdata      (memory_wdata),
    .rdata      (copy0_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr),
    .bist_code  (bist_code),
    .bist_check (bist_check[0]),
    .bist_fail  (bist_fail[0])
  );

  lbs_sram_256x32 u_group_copy1 (
    .clk        (clk),
    .ce         (memory_ce[1]),
    .we         (memory_we[1]),
    .addr       (memory_addr[15:8]),
    .wdata      (memory_wdata),
    .rdata      (copy1_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr),
    .bist_code  (bist_code),
    .bist_check (bist_check[1]),
    .bist_fail  (bist_fail[1])
  );

  // --------------------------------------------------------------------------
  // Read data stage
  // --------------------------------------------------------------------------

  reg [1:0] data_lookup;
  reg [1:0] data_upper;
  reg       data_access_read;

  always @(posedge clk) begin
    if (rst_west) begin
      data_lookup      <= 2'b00;
      data_access_read <= 1'b0;
    end else begin
      data_lookup      <= memory_lookup;
      data_access_read <= memory_access_read;
    end
    data_upper <= memory_upper;
  end

  // --------------------------------------------------------------------------
  // Response pipeline
  // --------------------------------------------------------------------------

  // Three stages for every tile, the first one beside the macros, the
  // second in the middle of the way and the third in the tile's column.
  // Both tiles of a copy read the same data, so the later fanout stages are
  // kept registers, one per tile.
  reg  [3:0]  response_valid_1;
  reg  [3:0]  response_valid_2;
  reg  [3:0]  response_valid_3;
  reg  [63:0] response_fanout_1;
  wire [63:0] response_fanout_2;
  wire [63:0] response_fanout_3;
  reg  [3:0]  drop;

  always @(posedge clk) begin
    if (rst_west) begin
      response_valid_1 <= 4'd0;
      drop             <= 4'd0;
    end else begin
      response_valid_1 <= {data_lookup[1] &  data_upper[1],
                           data_lookup[1] & ~data_upper[1],
                           data_lookup[0] &  data_upper[0],
                           data_lookup[0] & ~data_upper[0]};
      for (tile = 0; tile < 4; tile = tile + 1) begin
        drop[tile] <= response_valid_1[tile] & ~|response_fanout_1[16*tile +: 16];
      end
    end
    for (tile = 0; tile < 4; tile = tile + 1) begin
      if (rst_middle[tile]) begin
        response_valid_2[tile] <= 1'b0;
      end else begin
        response_valid_2[tile] <= response_valid_1[tile];
      end
      if (rst_column[tile]) begin
        response_valid_3[tile] <= 1'b0;
      end else begin
        response_valid_3[tile] <= response_valid_2[tile];
      end
    end
    response_fanout_1 <= {copy1_rdata[15:0], copy1_rdata[15:0], copy0_rdata[15:0], copy0_rdata[15:0]};
  end

  genvar t;

  generate
    for (t = 0; t < 4; t = t + 1) begin : response
      lbs_keep_reg #(.WIDTH(16)) u_fanout_2 (
        .clk (clk),
        .rst (1'b0),
        .d   (response_fanout_1[16*t +: 16]),
        .q   (response_fanout_2[16*t +: 16])
      );

      lbs_keep_reg #(.WIDTH(16)) u_fanout_3 (
        .clk (clk),
        .rst (1'b0),
        .d   (response_fanout_2[16*t +: 16]),
        .q   (response_fanout_3[16*t +: 16])
      );
    end
  endgenerate

  assign lookup_rsp_valid  = response_valid_3;
  assign lookup_rsp_fanout = response_fanout_3;
  assign lookup_drop       = drop;

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // access_req is a level from lite_clk registers and stays high, with its
  // operands stable, until access_ack is seen. A core reset clears the state
  // here but not the request, so an accepted write is done again after the
  // reset and then answered.
  //
  // A write that has updated one copy finishes the other in the first
  // cycles of a core reset, once the lookups have stopped, because an
  // AXI4-Lite reset can withdraw the request before the core reset ends.
  // The owed bit is kept as need & lookup_now, the same as need &
  // ~access_now, so that an unknown state at power-up clears too.
  reg        access_req_q;
  reg        busy;
  reg        ack;
  reg        error;
  reg [31:0] read_data;

  wire access_start = access_req_q & ~busy & ~ack;
  wire access_flight = |access_need | |memory_access | memory_access_read | data_access_read;

  always @(posedge clk) begin
    if (rst_west) begin
      access_req_q <= 1'b0;
      busy         <= 1'b0;
      ack          <= 1'b0;
      error        <= 1'b0;
      access_need  <= access_need & lookup_now & {2{access_split}};
    end else begin
      access_req_q <= access_req;
      if (access_start) begin
        busy        <= 1'b1;
        error       <= bist_mode;
        access_need <= bist_mode ? 2'b00 : {access_write, 1'b1};
      end else if (busy) begin
        error       <= error | bist_mode;
        access_need <= access_need & ~access_now;
        if (~access_flight) begin
          busy <= 1'b0;
          ack  <= 1'b1;
        end
      end else if (ack & ~access_req_q) begin
        ack <= 1'b0;
      end
    end
    if (access_start) begin
      access_write_q <= access_write;
      access_index_q <= access_index;
      access_wdata_q <= access_wdata;
    end
    if (data_access_read) begin
      read_data <= copy0_rdata;
    end
  end

  assign access_busy  = busy;
  assign access_ack   = ack;
  assign access_error = error;
  assign access_rdata = read_data;

endmodule
