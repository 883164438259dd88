// ============================================================================
// scan_shift_tb.sv   Shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS    = 8;
    localparam integer MAX_BITS  = 16384;
    localparam real    PERIOD_NS = 40.0;

    // ========================================================================
    // Tester clock, both clocks in phase
    // ========================================================================

    reg tester_clk = 1'b0;

    always begin
        #(PERIOD_NS / 2.0);
        tester_clk = ~tester_clk;
    end

    // ========================================================================
    // Design under test in shift mode
    // ========================================================================

    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;

    batten_sqm dut (
        .core_clk      (tester_clk),
        .core_rst_n    (1'b1),
        .smp_valid     (1'b0),
        .smp_i0        (8'd0),
        .smp_q0        (8'd0),
        .smp_i1        (8'd0),
        .smp_q1        (8'd0),
        .fabric_clk    (tester_clk),
        .fabric_rst_n  (1'b1),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b0),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Chain lengths and patterns
    // ========================================================================

    integer length [0:CHAINS-1];
    integer longest;
    integer pattern_bits;
    integer failures;
    integer matched [0:CHAINS-1];
    bit     pattern [0:CHAINS-1][0:MAX_BITS-1];

    function automatic [31:0] xorshift(input [31:0] value);
        reg [31:0] x;
        x = value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    task automatic read_lengths();
        integer chain;
        integer value;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("SCAN FAIL no length given for chain %0d", chain);
                $fatal(1, "missing +length%0d", chain);
            end
            length[chain] = value;
            if (value > longest)
                longest = value;
        end
        // Pattern twice the longest chain
        pattern_bits = 2 * longest;
        if (pattern_bits + longest > MAX_BITS)
            $fatal(1, "chains of %0d flip-flops exceed the pattern store", longest);
    endtask

    // A separate pseudo-random sequence for each chain, so that crossed or
    // shortened chains cannot pass
    task automatic make_patterns();
        integer chain;
        integer index;
        reg [31:0] state;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
            for (index = 0; index < MAX_BITS; index = index + 1) begin
                state = xorshift(state);
                pattern[chain][index] = state[7];
            end
        end
    endtask

    // ========================================================================
    // Shift
    // ========================================================================

    // Bit k is driven before edge k and reaches scan_out after edge
    // k + length - 1, so it is read before edge k + length.
    initial begin
        integer cycle;
        integer chain;
        reg     expected;

        failures = 0;
        read_lengths();
        make_patterns();
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            matched[chain] = 0;
            $display("chain %0d: %0d flip-flops, %0d pattern bits", chain, length[chain], pattern_bits);
        end

        for (cycle = 0; cycle < pattern_bits + longest; cycle = cycle + 1) begin
            if (cycle > 0)
                @(negedge tester_clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + pattern_bits) begin
                    expected = pattern[chain][cycle - length[chain]];
                    if (scan_out[chain] !== expected) begin
                        failures = failures + 1;
                        if (failures <= 20)
                            $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b at %0t",
                                     chain, cycle - length[chain], scan_out[chain], expected, $time);
                    end else begin
                        matched[chain] = matched[chain] + 1;
                    end
                end
                scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("chain %0d: %0d of %0d bits after %0d cycles", chain, matched[chain],
                     pattern_bits, length[chain]);
        if (failures != 0) begin
            $display("SCAN FAIL %0d bits differ", failures);
            $error("scan shift failed");
        end else begin
            $display("SCAN PASS %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
