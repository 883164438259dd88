// ============================================================================
// sqm_input.v   Sample bus input register
// ============================================================================

module sqm_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        unit_en,
    input  wire        smp_valid,
    input  wire [7:0]  smp_i0,
    input  wire [7:0]  smp_q0,
    input  wire [7:0]  smp_i1,
    input  wire [7:0]  smp_q1,
    output reg         in_valid,
    output reg  [31:0] in_sample
);

    wire gated_clk;

    sqm_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (unit_en),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // The valid count runs in idle, so the valid flop stays on the free clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= smp_valid;
    end

    always @(posedge gated_clk) begin
        in_sample <= {smp_q1, smp_i1, smp_q0, smp_i0};
    end

endmodule
