// ============================================================================
// sqm_wipeoff.v   Carrier NCO and complex wipe-off, two lanes
// ============================================================================

module sqm_wipeoff (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        unit_en,
    input  wire        epoch_active,
    input  wire        in_valid,
    input  wire [31:0] in_sample,
    input  wire        nco_load,
    input  wire        incr_take,
    input  wire [31:0] carr_freq,
    input  wire [31:0] carr_phase,
    output reg  [11:0] fe_i0,
    output reg  [11:0] fe_q0,
    output reg  [11:0] fe_i1,
    output reg  [11:0] fe_q1,
    output reg  [31:0] fe_raw
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire gated_clk;

    sqm_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (unit_en),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Carrier NCO
    // ------------------------------------------------------------------------

    reg  [31:0] phase;
    reg  [31:0] frequency;
    reg         loaded;

    wire        step          = in_valid & (loaded | nco_load);
    wire [31:0] frequency_now = incr_take ? carr_freq : frequency;
    wire [31:0] lane1_phase   = phase + frequency_now;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            loaded <= 1'b0;
        else if (!epoch_active)
            loaded <= 1'b0;
        else if (nco_load)
            loaded <= 1'b1;
    end

    // The start phase is loaded in every cycle before the epoch's first
    // one, which keeps nco_load out of the adders. CARR_PHASE cannot change
    // while an epoch runs.
    always @(posedge gated_clk) begin
        if (step) begin
            phase     <= phase + {frequency_now[30:0], 1'b0};
            frequency <= frequency_now;
        end else if (!loaded) begin
            phase     <= carr_phase;
        end
    end

    reg  [9:0]  phase_index0;
    reg  [9:0]  phase_index1;
    reg  [31:0] phase_sample;

    always @(posedge gated_clk) begin
        phase_index0 <= phase[31:22];
        phase_index1 <= lane1_phase[31:22];
        phase_sample <= in_sample;
    end

    // ------------------------------------------------------------------------
    // Sine tables
    // ------------------------------------------------------------------------

    wire [9:0] cosine0;
    wire [9:0] sine0;
    wire [9:0] cosine1;
    wire [9:0] sine1;

    sqm_sine_table u_table0 (
        .index  (phase_index0),
        .cosine (cosine0),
        .sine   (sine0)
    );

    sqm_sine_table u_table1 (
        .index  (phase_index1),
        .cosine (cosine1),
        .sine   (sine1)
    );

    reg  [9:0]  table_cosine0;
    reg  [9:0]  table_sine0;
    reg  [9:0]  table_cosine1;
    reg  [9:0]  table_sine1;
    reg  [31:0] table_sample;

    always @(posedge gated_clk) begin
        table_cosine0 <= cosine0;
        table_sine0   <= sine0;
        table_cosine1 <= cosine1;
        table_sine1   <= sine1;
        table_sample  <= phase_sample;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    wire signed [7:0] i0 = table_sample[7:0];
    wire signed [7:0] q0 = table_sample[15:8];
    wire signed [7:0] i1 = table_sample[23:16];
    wire signed [7:0] q1 = table_sample[31:24];

    wire signed [9:0] c0 = table_cosine0;
    wire signed [9:0] s0 = table_sine0;
    wire signed [9:0] c1 = table_cosine1;
    wire signed [9:0] s1 = table_sine1;

    reg  signed [17:0] product_ic0;
    reg  signed [17:0] product_qs0;
    reg  signed [17:0] product_qc0;
    reg  signed [17:0] product_is0;
    reg  signed [17:0] product_ic1;
    reg  signed [17:0] product_qs1;
    reg  signed [17:0] product_qc1;
    reg  signed [17:0] product_is1;
    reg         [31:0] product_sample;

    always @(posedge gated_clk) begin
        product_ic0    <= i0 * c0;
        product_qs0    <= q0 * s0;
        product_qc0    <= q0 * c0;
        product_is0    <= i0 * s0;
        product_ic1    <= i1 * c1;
        product_qs1    <= q1 * s1;
        product_qc1    <= q1 * c1;
        product_is1    <= i1 * s1;
        product_sample <= table_sample;
    end

    // ------------------------------------------------------------------------
    // Sums and rounding
    // ------------------------------------------------------------------------

    wire signed [17:0] sum_i0 = product_ic0 + product_qs0 + 18'sd32;
    wire signed [17:0] sum_q0 = product_qc0 - product_is0 + 18'sd32;
    wire signed [17:0] sum_i1 = product_ic1 + product_qs1 + 18'sd32;
    wire signed [17:0] sum_q1 = product_qc1 - product_is1 + 18'sd32;

    // The magnitude bound of 1,445 keeps bits 17:6 exact without saturation
    always @(posedge gated_clk) begin
        fe_i0  <= sum_i0[17:6];
        fe_q0  <= sum_q0[17:6];
        fe_i1  <= sum_i1[17:6];
        fe_q1  <= sum_q1[17:6];
        fe_raw <= product_sample;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // A simulation may start from any state with the internal reset already
    // released, so the checks wait until a reset has acted
    reg reset_seen;

    initial
        reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (reset_seen && rst_n && nco_load)
            assert (phase == carr_phase) else $error("carrier phase not preloaded at nco_load");
    end
`endif

endmodule
