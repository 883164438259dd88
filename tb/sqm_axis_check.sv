// ============================================================================
// sqm_axis_check.sv   Packet port protocol and reset checks
// ============================================================================

`timescale 1ns/1ps

module sqm_axis_check (
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire        core_rst_n,
    input  wire        s_axis_tready,
    input  wire [31:0] m_axis_tdata,
    input  wire        m_axis_tvalid,
    input  wire        m_axis_tlast,
    input  wire        m_axis_tready,
    output integer     failures
);

    // ------------------------------------------------------------------------
    // Shared state
    // ------------------------------------------------------------------------

    integer     core_reset_edges;
    reg         fabric_reset_before;
    reg         offered;
    reg [31:0]  offered_data;
    reg         offered_last;
    reg         started;

    initial begin
        failures            = 0;
        core_reset_edges    = 0;
        fabric_reset_before = 1'b0;
        offered             = 1'b0;
        offered_data        = 32'd0;
        offered_last        = 1'b0;
        started             = 1'b0;
    end

    task automatic report(input string message);
        failures = failures + 1;
        $display("BENCH FAIL %s (at %0d ns)", message, $time);
        $error("%s", message);
    endtask

    // ------------------------------------------------------------------------
    // Response stability
    // ------------------------------------------------------------------------

    // A fabric reset may withdraw the offered beat, so the rule is checked
    // only across two edges at which fabric_rst_n was high.
    always @(posedge fabric_clk) begin
        if (fabric_rst_n && !fabric_reset_before && offered) begin
            if (m_axis_tvalid !== 1'b1)
                report("m_axis_tvalid fell before its beat was taken");
            else if (m_axis_tdata !== offered_data || m_axis_tlast !== offered_last)
                report($sformatf("m_axis beat changed before transfer: %h/%0b became %h/%0b",
                                 offered_data, offered_last, m_axis_tdata, m_axis_tlast));
        end

        offered      <= fabric_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        offered_data <= m_axis_tdata;
        offered_last <= m_axis_tlast;
        fabric_reset_before <= !fabric_rst_n;
    end

    // ------------------------------------------------------------------------
    // Port state during fabric reset
    // ------------------------------------------------------------------------

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n && fabric_reset_before) begin
            if (s_axis_tready !== 1'b0)
                report("s_axis_tready not low during fabric reset");
            if (m_axis_tvalid !== 1'b0)
                report("m_axis_tvalid not low during fabric reset");
        end
    end

    // ------------------------------------------------------------------------
    // Port state during core reset
    // ------------------------------------------------------------------------

    // The ready must be low after the third or fourth fabric edge that
    // follows the fall of core_rst_n, as the synchronizer resolves, so the
    // check starts at the fifth edge.
    always @(posedge fabric_clk) begin
        if (core_rst_n) begin
            core_reset_edges = 0;
        end else begin
            core_reset_edges = core_reset_edges + 1;
            if (core_reset_edges >= 5 && fabric_rst_n && s_axis_tready !== 1'b0)
                report($sformatf("s_axis_tready high %0d fabric edges into core reset",
                                 core_reset_edges));
        end
    end

    // ------------------------------------------------------------------------
    // Unknown values
    // ------------------------------------------------------------------------

    always @(posedge fabric_clk) begin
        if (fabric_rst_n && !fabric_reset_before)
            started <= 1'b1;
        if (started && fabric_rst_n) begin
            if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
                report("unknown value on s_axis_tready or m_axis_tvalid");
            else if (m_axis_tvalid && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast)))
                report("unknown value on an offered m_axis beat");
        end
    end

endmodule
