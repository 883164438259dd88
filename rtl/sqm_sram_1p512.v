// ============================================================================
// sqm_sram_1p512.v   Single-port 512-word SRAM wrapper
// ============================================================================

module sqm_sram_1p512 #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             test_mode,
    input  wire             scan_en,
    input  wire             enable,
    input  wire             read,
    input  wire             write,
    input  wire [8:0]       address,
    input  wire [WIDTH-1:0] write_data,
    input  wire [WIDTH-1:0] write_mask,
    output wire [WIDTH-1:0] read_data
);

    wire gated_clk;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Pin registers
    reg             read_q;
    reg             write_q;
    reg [8:0]       address_q;
    reg [WIDTH-1:0] write_data_q;
    reg [WIDTH-1:0] write_mask_q;

    always @(posedge gated_clk) begin
        read_q       <= read;
        write_q      <= write;
        address_q    <= address;
        write_data_q <= write_data;
        write_mask_q <= write_mask;
    end

    // Read capture
    wire [WIDTH-1:0] macro_dout;
    reg  [WIDTH-1:0] read_data_q;

    always @(posedge gated_clk)
        read_data_q <= macro_dout;

    assign read_data = read_data_q;

    // Scan shift writes nothing
    wire macro_enable = (read_q | write_q) & ~test_mode;

    generate
        if (WIDTH == 64) begin : g_wide
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK       (gated_clk),
                .A_MEN       (macro_enable),
                .A_WEN       (write_q),
                .A_REN       (read_q),
                .A_ADDR      (address_q),
                .A_DIN       (write_data_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (write_mask_q),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (9'd0),
                .A_BIST_DIN  (64'd0),
                .A_BIST_BM   (64'd0)
            );
        end else begin : g_narrow
            RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
                .A_CLK       (gated_clk),
                .A_MEN       (macro_enable),
                .A_WEN       (write_q),
                .A_REN       (read_q),
                .A_ADDR      (address_q),
                .A_DIN       (write_data_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (write_mask_q),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (9'd0),
                .A_BIST_DIN  (32'd0),
                .A_BIST_BM   (32'd0)
            );
        end
    endgenerate

endmodule
