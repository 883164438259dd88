// ============================================================================
// stop_window_probe.sv   STOP decode edges against the transfer time
// ============================================================================

`timescale 1ns/1ps
module stop_window_probe;

    sqm_tb bench ();

    // The simulator resolves the command FIFO's synchronizer at its first
    // edge, so a STOP is decoded on the 8th core edge after its transfer, and
    // on the 9th when the transfer falls less than the difference of the two
    // clock periods before a core edge
    real window_ns;

    initial
        window_ns = 10.0 - bench.core_period_ns;

    bit      watching       = 1'b0;
    bit      gap_known      = 1'b0;
    bit      behind_dump    = 1'b0;
    realtime transfer       = 0;
    real     gap_ns         = 0.0;
    integer  edges          = 0;
    integer  decode         = -1;
    integer  taken          = -1;
    integer  placements     = 0;
    integer  checked        = 0;
    integer  in_window      = 0;
    integer  violations     = 0;
    integer  window_e9      = 0;

    // A DUMP beat ahead of the STOP can delay the decode, so such
    // placements are listed but not checked
    always @(posedge bench.place_armed)
        behind_dump = 1'b0;

    always @(posedge bench.fabric_clk)
        if (bench.place_armed && bench.s_axis_tvalid && bench.s_axis_tready
            && bench.s_axis_tdata[31:24] == 8'h05)
            behind_dump = 1'b1;

    // The bench also places other beats and runs without a command
    always @(posedge bench.place_counting) begin
        watching  = bench.place_header[31:24] == 8'h04;
        gap_known = 1'b0;
        transfer  = bench.place_time;
        edges     = 0;
        decode    = -1;
        taken     = -1;
    end

    always @(negedge bench.place_counting)
        if (watching)
            taken = bench.place_taken;

    // Edges counted as the bench counts them. The decode edge is the one at
    // which the decoder raises cmd_stop, one before the control samples it.
    always @(posedge bench.core_clk) begin
        if (watching && $realtime > transfer) begin
            edges = edges + 1;
            if (!gap_known) begin
                gap_ns    = $realtime - transfer;
                gap_known = 1'b1;
            end
            if (bench.dut.cmd_stop && decode < 0)
                decode = edges - 1;
            if (decode >= 0 && taken >= 0)
                report_placement();
            else if (edges > 60) begin
                watching   = 1'b0;
                violations = violations + 1;
                $error("no STOP decode or no E within 60 edges of the transfer");
            end
        end
    end

    task automatic report_placement();
        watching   = 1'b0;
        placements = placements + 1;
        $display("PLACEMENT %0d: E on edge %0d, next core edge %.3f ns after the transfer, decode on edge %0d%s",
                 placements, taken, gap_ns, decode, behind_dump ? ", behind a DUMP" : "");
        if (!behind_dump)
            check_placement();
    endtask

    task automatic check_placement();
        bit window;
        window = gap_ns < window_ns;
        checked = checked + 1;
        if (window)
            in_window = in_window + 1;
        if (window && taken == 9)
            window_e9 = window_e9 + 1;
        if (decode != (window ? 9 : 8)) begin
            violations = violations + 1;
            $error("STOP decoded on edge %0d with the next core edge %.3f ns after the transfer",
                   decode, gap_ns);
        end
    endtask

    final
        $display("PROBE placements %0d, checked %0d, in the window %0d, with E on edge 9 in the window %0d, violations %0d",
                 placements, checked, in_window, window_e9, violations);

endmodule
