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
  input                rst,
  input  [1:0]         slot_lead,
  input  [4*WIDTH-1:0] src_data,
  output [4*WIDTH-1:0] dst_data
);

  // --------------------------------------------------------------------------
  // Source stages
  // --------------------------------------------------------------------------

  reg [4*WIDTH-1:0] source_stage;
  integer           source;

  // Only the control bits at the bottom of each link word are reset
  always @(posedge clk) begin
    source_stage <= src_data;
    if (rst) begin
      for (source = 0; source < 4; source = source + 1) begin
        source_stage[WIDTH*source +: RESET_BITS] <= {RESET_BITS{1'b0}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Selects
  // --------------------------------------------------------------------------

  wire [4*WIDTH-1:0] destination_next;

  genvar dest;
  genvar part;

  generate
    if (ROTATE != 0) begin : rotating

      // slot_lead is the slot of the cycle three ahead. Each destination
      // carries it through its own two registers, so the one-hot select holds
      // source (dest - slot) mod 4 in exactly the cycle whose slot it serves.
      for (dest = 0; dest < 4; dest = dest + 1) begin : link
        localparam [1:0] DEST = dest;

        reg  [1:0] slot_early;
        reg  [1:0] slot_ahead;
        reg  [3:0] select;
        wire [1:0] source_ahead;

        assign source_ahead = DEST - slot_ahead;

        always @(posedge clk) begin
          slot_early <= slot_lead;
          slot_ahead <= slot_early;
          select     <= 4'b0001 << source_ahead;
        end

        assign destination_next[WIDTH*dest +: WIDTH] = ({WIDTH{select[0]}} & source_stage[0*WIDTH +: WIDTH])
                                                     | ({WIDTH{select[1]}} & source_stage[1*WIDTH +: WIDTH])
                                                     | ({WIDTH{select[2]}} & source_stage[2*WIDTH +: WIDTH])
                                                     | ({WIDTH{select[3]}} & source_stage[3*WIDTH +: WIDTH]);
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

  // --------------------------------------------------------------------------
  // Destination stages
  // --------------------------------------------------------------------------

  reg [4*WIDTH-1:0] destination_stage;
  integer           destination;

  always @(posedge clk) begin
    destination_stage <= destination_next;
    if (rst) begin
      for (destination = 0; destination < 4; destination = destination + 1) begin
        destination_stage[WIDTH*destination +: RESET_BITS] <= {RESET_BITS{1'b0}};
      end
    end
  end

  assign dst_data = destination_stage;

endmodule
