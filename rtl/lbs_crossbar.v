// ============================================================================
// lbs_crossbar.v
// Four-link set with source and destination stages
// ============================================================================

module lbs_crossbar #(
  parameter WIDTH      = 292,
  parameter RESET_BITS = 2,
  parameter ROTATE     = 1
) (
  input                clk,
  input  [3:0]         rst,
  input  [1:0]         slot_lead,
  input  [4*WIDTH-1:0] src_data,
  output [4*WIDTH-1:0] dst_data
);

  // Link word layout, control bits at the bottom so that only they are reset
  localparam DATA_BITS = WIDTH - RESET_BITS;

  wire [4*WIDTH-1:0] source_stage;
  wire [4*WIDTH-1:0] destination_next;
  wire [4*WIDTH-1:0] destination_stage;

  genvar link;
  genvar dest;
  genvar part;

  // --------------------------------------------------------------------------
  // Source and destination stages
  // --------------------------------------------------------------------------

  // The control bits of every stage are a kept register on the reset of its
  // own column, so that equal copies (the flags) are never merged into one
  // register serving several columns.
  generate
    for (link = 0; link < 4; link = link + 1) begin : stage

      lbs_keep_reg #(
        .WIDTH (RESET_BITS),
        .RESET (1)
      ) u_source_control (
        .clk (clk),
        .rst (rst[link]),
        .d   (src_data[WIDTH*link +: RESET_BITS]),
        .q   (source_stage[WIDTH*link +: RESET_BITS])
      );

      lbs_keep_reg #(
        .WIDTH (RESET_BITS),
        .RESET (1)
      ) u_destination_control (
        .clk (clk),
        .rst (rst[link]),
        .d   (destination_next[WIDTH*link +: RESET_BITS]),
        .q   (destination_stage[WIDTH*link +: RESET_BITS])
      );

      if (DATA_BITS > 0) begin : data
        reg [DATA_BITS-1:0] source_data;
        reg [DATA_BITS-1:0] destination_data;

        always @(posedge clk) begin
          source_data      <= src_data[WIDTH*link+RESET_BITS +: DATA_BITS];
          destination_data <= destination_next[WIDTH*link+RESET_BITS +: DATA_BITS];
        end

        assign source_stage[WIDTH*link+RESET_BITS +: DATA_BITS]      = source_data;
        assign destination_stage[WIDTH*link+RESET_BITS +: DATA_BITS] = destination_data;
      end

    end
  endgenerate

  assign dst_data = destination_stage;

  // --------------------------------------------------------------------------
  // Selects
  // --------------------------------------------------------------------------

  generate
    if (ROTATE != 0) begin : rotating

      // slot_lead is the slot of the cycle three ahead. Each destination
      // carries it through its own kept registers, so the one-hot select
      // holds source (dest - slot) mod 4 in exactly the cycle whose slot it
      // serves. The select is held in four copies, one per quarter of the
      // link word, because one register cannot reach a few hundred mux gates
      // spread along the strip within the cycle.
      for (dest = 0; dest < 4; dest = dest + 1) begin : link
        localparam [1:0] DEST = dest;

        wire [1:0]  slot_early;
        wire [1:0]  slot_ahead;
        wire [1:0]  source_ahead;
        wire [15:0] select;

        lbs_keep_reg #(.WIDTH(2)) u_slot_early (
          .clk (clk),
          .rst (1'b0),
          .d   (slot_lead),
          .q   (slot_early)
        );

        lbs_keep_reg #(.WIDTH(2)) u_slot_ahead (
          .clk (clk),
          .rst (1'b0),
          .d   (slot_early),
          .q   (slot_ahead)
        );

        assign source_ahead = DEST - slot_ahead;

        lbs_keep_reg #(.WIDTH(16)) u_select (
          .clk (clk),
          .rst (1'b0),
          .d   ({4{4'b0001 << source_ahead}}),
          .q   (select)
        );

        for (part = 0; part < 4; part = part + 1) begin : quarter
          localparam LOW  = WIDTH * part / 4;
          localparam SIZE = WIDTH * (part + 1) / 4 - LOW;

          wire [3:0] pick = select[4*part +: 4];

          assign destination_next[WIDTH*dest+LOW +: SIZE] = ({SIZE{pick[0]}} & source_stage[0*WIDTH+LOW +: SIZE])
                                                          | ({SIZE{pick[1]}} & source_stage[1*WIDTH+LOW +: SIZE])
                                                          | ({SIZE{pick[2]}} & source_stage[2*WIDTH+LOW +: SIZE])
                                                          | ({SIZE{pick[3]}} & source_stage[3*WIDTH+LOW +: SIZE]);
        end
      end

    end else begin : fixed

      // Fixed transpose: slice dest of source part goes to slice part of dest
      localparam SLICE = WIDTH / 4;

      wire unused_rotation;

      assign unused_rotation = ^slot_lead;

      for (dest = 0; dest < 4; dest = dest + 1) begin : link
        for (part = 0; part < 4; part = part + 1) begin : slice
          assign destination_next[WIDTH*dest + SLICE*part +: SLICE] = source_stage[WIDTH*part + SLICE*dest +: SLICE];
        end
      end

    end
  endgenerate

endmodule
