// ============================================================================
// unit_gates_lp.sv   Unit gate checks on the whole low-power top
// ============================================================================

// The top in function mode, with scan_en and test_mode held at 0. The
// checks repeat those of batten_sqm.v on the same nets, because the reader
// defines SYNTHESIS and drops the originals. UNIT selects the one check
// that a setup proves.
module formal_unit_gates #(
    parameter UNIT = "fold"
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        smp_valid,
    input  wire [7:0]  smp_i0,
    input  wire [7:0]  smp_q0,
    input  wire [7:0]  smp_i1,
    input  wire [7:0]  smp_q1,
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    input  wire        m_axis_tready,
    input  wire [7:0]  scan_in
);

    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [7:0]  scan_out;

    batten_sqm u_top (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_valid     (smp_valid),
        .smp_i0        (smp_i0),
        .smp_q0        (smp_q0),
        .smp_i1        (smp_i1),
        .smp_q1        (smp_q1),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Unit gates
    // ------------------------------------------------------------------------

    wire running = u_top.core_reset_n && !u_top.scan_en;

    generate
        if (UNIT == "fold") begin : g_fold
            always @(posedge core_clk)
                if (running && !u_top.u_gate_fold.enable)
                    assert (!(u_top.u_fold.u_gate.enable | u_top.u_fold_ram0.u_gate.enable
                              | u_top.u_fold_ram1.u_gate.enable));
        end
        if (UNIT == "eye") begin : g_eye
            always @(posedge core_clk)
                if (running && !u_top.u_gate_eye.enable)
                    assert (!(u_top.u_eye.u_gate.enable | u_top.u_eye_ram0.u_gate.enable
                              | u_top.u_eye_ram1.u_gate.enable));
        end
        if (UNIT == "snapshot") begin : g_snapshot
            always @(posedge core_clk)
                if (running && !u_top.u_gate_snapshot.enable)
                    assert (!(u_top.u_snapshot.u_gate.enable | u_top.u_snapshot_ram.u_gate.enable));
        end
        if (UNIT == "transform") begin : g_transform
            always @(posedge core_clk)
                if (running && !u_top.u_gate_transform.enable)
                    assert (!(u_top.u_transform.u_gate.enable | u_top.u_fft_ram0.u_gate.enable
                              | u_top.u_fft_ram1.u_gate.enable));
        end
        if (UNIT == "welch") begin : g_welch
            always @(posedge core_clk)
                if (running && !u_top.u_gate_welch.enable)
                    assert (!(u_top.u_welch.u_gate.enable | u_top.u_welch_ram.u_gate.enable));
        end
    endgenerate

endmodule
