// ============================================================================
// cells.v   Cell models and checks for the formal runs
// ============================================================================

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

// Outputs of a unit and of its shadow, zero-extended to 256 bits
module formal_shadow_check (
    input wire [255:0] expected,
    input wire [255:0] actual
);

    always @*
        assert (actual == expected);

endmodule

// ----------------------------------------------------------------------------
// SRAM macro cut
// ----------------------------------------------------------------------------

// The contents are not modelled. Read data is a free value that the proof
// ties between the design and the mutant, which is sound only while both
// copies make the same accesses, so every enabled access is recorded for the
// proof to compare. As in the kit's model, an edge with A_MEN low changes
// nothing, and data and mask count only for a write.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    (* keep *) wire [63:0] read_value = $anyseq;

    reg [63:0] read_data;

    always @(posedge A_CLK)
        if (A_MEN && A_REN)
            read_data <= read_value;

    assign A_DOUT = read_data;

    // Access record
    (* keep *) reg         access_toggle;
    (* keep *) reg [138:0] access;

    always @(posedge A_CLK)
        if (A_MEN) begin
            access_toggle <= !access_toggle;
            access        <= {A_WEN, A_REN, A_ADDR, A_WEN ? A_DIN : 64'd0, A_WEN ? A_BM : 64'd0};
        end

endmodule
