// ============================================================================
// xcheck_tb.sv   Every output known after reset, from X
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam real    CORE_PERIOD_NS   = 8.333;
    localparam real    FABRIC_PERIOD_NS = 10.0;
    localparam integer RESET_CYCLES     = 16;
    localparam integer IDLE_CYCLES      = 200;

    // ========================================================================
    // Clocks
    // ========================================================================

    reg core_clk   = 1'b0;
    reg fabric_clk = 1'b0;

    always begin
        #(CORE_PERIOD_NS / 2.0);
        core_clk = ~core_clk;
    end

    // The fabric clock starts off the core clock's edges
    initial begin
        #2.9;
        forever begin
            #(FABRIC_PERIOD_NS / 2.0);
            fabric_clk = ~fabric_clk;
        end
    end

    // ========================================================================
    // Design under test, function mode with idle inputs
    // ========================================================================

    reg         core_rst_n   = 1'b0;
    reg         fabric_rst_n = 1'b0;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [7:0]  scan_out;

    batten_sqm dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_valid     (1'b0),
        .smp_i0        (8'd0),
        .smp_q0        (8'd0),
        .smp_i1        (8'd0),
        .smp_q1        (8'd0),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    wire [42:0] outputs = {m_axis_tdata, scan_out, m_axis_tlast, m_axis_tvalid, s_axis_tready};

    // ========================================================================
    // Checks
    // ========================================================================

    reg     checking = 1'b0;
    integer failures = 0;

    function automatic string unknown_names(input [42:0] value);
        string names;
        integer bit_index;
        names = "";
        if ($isunknown(value[0])) names = {names, " s_axis_tready"};
        if ($isunknown(value[1])) names = {names, " m_axis_tvalid"};
        if ($isunknown(value[2])) names = {names, " m_axis_tlast"};
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            if ($isunknown(value[3 + bit_index]))
                names = {names, $sformatf(" scan_out[%0d]", bit_index)};
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            if ($isunknown(value[11 + bit_index]))
                names = {names, $sformatf(" m_axis_tdata[%0d]", bit_index)};
        return names;
    endfunction

    task automatic check(input string when);
        if (checking && $isunknown(outputs)) begin
            failures = failures + 1;
            if (failures <= 20)
                $display("XCHECK FAIL at %0t (%s), unknown:%s", $time, when, unknown_names(outputs));
        end
    endtask

    always @(outputs)
        check("output change");

    always @(posedge core_clk)
        check("core_clk edge");

    always @(posedge fabric_clk)
        check("fabric_clk edge");

    // ========================================================================
    // Reset, release and idle
    // ========================================================================

    initial begin
        fork
            repeat (RESET_CYCLES) @(posedge core_clk);
            repeat (RESET_CYCLES) @(posedge fabric_clk);
        join
        @(negedge fabric_clk);
        if ($isunknown(outputs))
            $display("unknown while both resets are asserted:%s", unknown_names(outputs));
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
        checking     = 1'b1;
        $display("resets released at %0t", $time);
        check("release");

        fork
            repeat (IDLE_CYCLES) @(posedge core_clk);
            repeat (IDLE_CYCLES) @(posedge fabric_clk);
        join
        #1;
        check("end");

        if (failures != 0) begin
            $display("XCHECK FAIL %0d unknown samples after reset", failures);
            $error("outputs unknown after reset");
        end else begin
            $display("XCHECK PASS tready %b, tvalid %b, tlast %b, tdata %h, scan_out %b after %0d cycles",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, scan_out, IDLE_CYCLES);
        end
        $finish;
    end

endmodule
