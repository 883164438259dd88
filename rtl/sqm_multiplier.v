// ============================================================================
// sqm_multiplier.v   Signed 16x16 multiplier over two stages
// ============================================================================

module sqm_multiplier (
    input  wire               clk,
    input  wire signed [15:0] multiplicand,
    input  wire signed [15:0] multiplier,
    output reg  signed [31:0] product
);

    // Partial products, low byte unsigned
    wire signed [8:0] low_factor  = {1'b0, multiplier[7:0]};
    wire signed [7:0] high_factor = multiplier[15:8];

    reg signed [23:0] low_partial;
    reg signed [23:0] high_partial;

    always @(posedge clk) begin
        low_partial  <= multiplicand * low_factor;
        high_partial <= multiplicand * high_factor;
    end

    // Sum
    wire signed [31:0] high_shifted = {high_partial, 8'd0};
    wire signed [31:0] low_extended = {{8{low_partial[23]}}, low_partial};

    always @(posedge clk)
        product <= high_shifted + low_extended;

endmodule
