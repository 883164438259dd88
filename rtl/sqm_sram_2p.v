// ============================================================================
// sqm_sram_2p.v   Two-port 32-bit SRAM wrapper, read A, write B
// ============================================================================

module sqm_sram_2p #(
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clk,
    input  wire                    test_mode,
    input  wire                    scan_en,
    input  wire                    enable,
    input  wire                    read,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output wire [31:0]             read_data,
    input  wire                    write,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [31:0]             write_data
);

    wire gated_clk;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Pin registers
    reg                    read_q;
    reg [ADDRESS_BITS-1:0] read_address_q;
    reg                    write_q;
    reg [ADDRESS_BITS-1:0] write_address_q;
    reg [31:0]             write_data_q;

    always @(posedge gated_clk) begin
        read_q          <= read;
        read_address_q  <= read_address;
        write_q         <= write;
        write_address_q <= write_address;
        write_data_q    <= write_data;
    end

    // Read capture
    wire [31:0] macro_dout;
    reg  [31:0] read_data_q;

    always @(posedge gated_clk)
        read_data_q <= macro_dout;

    assign read_data = read_data_q;

    // The macro has no same-address conflict handling, so its users never
    // read and write one word on the same edge.
    wire read_enable  = read_q & ~test_mode;
    wire write_enable = write_q & ~test_mode;

    wire [31:0] unused_dout;

    generate
        if (ADDRESS_BITS == 9) begin : g_deep
            RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
                .A_CLK       (gated_clk),
                .A_MEN       (read_enable),
                .A_WEN       (1'b0),
                .A_REN       (read_q),
                .A_ADDR      (read_address_q),
                .A_DIN       (32'd0),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (32'd0),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (9'd0),
                .A_BIST_DIN  (32'd0),
                .A_BIST_BM   (32'd0),
                .B_CLK       (gated_clk),
                .B_MEN       (write_enable),
                .B_WEN       (write_q),
                .B_REN       (1'b0),
                .B_ADDR      (write_address_q),
                .B_DIN       (write_data_q),
                .B_DLY       (1'b1),
                .B_DOUT      (unused_dout),
                .B_BM        (32'hFFFF_FFFF),
                .B_BIST_CLK  (1'b0),
                .B_BIST_EN   (1'b0),
                .B_BIST_MEN  (1'b0),
                .B_BIST_WEN  (1'b0),
                .B_BIST_REN  (1'b0),
                .B_BIST_ADDR (9'd0),
                .B_BIST_DIN  (32'd0),
                .B_BIST_BM   (32'd0)
            );
        end else begin : g_shallow
            RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
                .A_CLK       (gated_clk),
                .A_MEN       (read_enable),
                .A_WEN       (1'b0),
                .A_REN       (read_q),
                .A_ADDR      (read_address_q),
                .A_DIN       (32'd0),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (32'd0),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (8'd0),
                .A_BIST_DIN  (32'd0),
                .A_BIST_BM   (32'd0),
                .B_CLK       (gated_clk),
                .B_MEN       (write_enable),
                .B_WEN       (write_q),
                .B_REN       (1'b0),
                .B_ADDR      (write_address_q),
                .B_DIN       (write_data_q),
                .B_DLY       (1'b1),
                .B_DOUT      (unused_dout),
                .B_BM        (32'hFFFF_FFFF),
                .B_BIST_CLK  (1'b0),
                .B_BIST_EN   (1'b0),
                .B_BIST_MEN  (1'b0),
                .B_BIST_WEN  (1'b0),
                .B_BIST_REN  (1'b0),
                .B_BIST_ADDR (8'd0),
                .B_BIST_DIN  (32'd0),
                .B_BIST_BM   (32'd0)
            );
        end
    endgenerate

endmodule
