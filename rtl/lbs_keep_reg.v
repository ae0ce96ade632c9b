// ============================================================================
// lbs_keep_reg.v
// Register that synthesis keeps as its own module
// ============================================================================

module lbs_keep_reg #(
  parameter WIDTH = 1,
  parameter RESET = 0
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] value;

  generate
    if (RESET != 0) begin : cleared

      always @(posedge clk) begin
        if (rst) begin
          value <= {WIDTH{1'b0}};
        end else begin
          value <= d;
        end
      end

    end else begin : plain

      wire unused_reset;

      assign unused_reset = rst;

      always @(posedge clk) begin
        value <= d;
      end

    end
  endgenerate

  assign q = value;

endmodule
