// ============================================================================
// ready_pulse_probe.sv   Snapshot ready pulse and idle against the sample port
// ============================================================================

`timescale 1ns/1ps
module ready_pulse_probe;

    sqm_tb bench ();

    // doc/interface.rst, section 7.1: the ready pulse rises at the 5th
    // core_clk edge after the edge that takes the snapshot's last pair, the
    // last frame ends at most 10,998 cycles after it, and a STOP meets idle
    // no later than the 9th edge after that
    localparam integer READY_EDGE = 5;
    localparam integer IDLE_BOUND = READY_EDGE + 10998 + 9;
    localparam integer WINDOW     = 40;

    integer    edges      = 0;
    reg [31:0] port_data  [0:63];
    reg        port_valid [0:63];
    integer    k;
    integer    match;
    integer    hits;
    integer    last_pair  = -1;
    integer    snapshots  = 0;
    integer    at_ready   = 0;
    integer    violations = 0;
    integer    idles      = 0;
    integer    idle_min   = 1000000;
    integer    idle_max   = -1;
    reg [2:0]  state_seen = 3'd0;

    // Each rising edge stores the pair at the ports. The capture of the
    // snapshot's last word is read before the edge's updates, and its word
    // is found among the pairs that the last edges took. A word that
    // matches no pair, or more than one, counts as a violation.
    always @(posedge bench.core_clk) begin
        edges = edges + 1;
        port_valid[edges % 64] = bench.smp_valid;
        port_data[edges % 64]  = {bench.smp_q1, bench.smp_i1, bench.smp_q0, bench.smp_i0};
        if (bench.dut.u_snapshot.capture && bench.dut.u_snapshot.position[8:0] == 9'd511) begin
            match   = -1;
            hits = 0;
            for (k = 1; k <= WINDOW; k = k + 1)
                if (port_valid[(edges - k) % 64]
                    && port_data[(edges - k) % 64] == bench.dut.u_snapshot.ram_write_data) begin
                    if (match < 0)
                        match = k;
                    hits = hits + 1;
                end
            if (hits != 1)
                violations = violations + 1;
            last_pair = (hits == 1) ? edges - match : -1;
        end
    end

    // The ready pulse and idle, read after each edge's updates and counted
    // from the edge that took the snapshot's last pair
    reg     ready_seen = 1'b0;
    integer ready_at;

    always @(negedge bench.core_clk) begin
        if (bench.dut.u_snapshot.snapshot_ready && !ready_seen) begin
            snapshots = snapshots + 1;
            ready_at  = (last_pair > 0) ? edges - last_pair : -1;
            if (ready_at == READY_EDGE)
                at_ready = at_ready + 1;
            else
                violations = violations + 1;
            $display("PROBE snapshot %0d: ready pulse set at edge %0d after the edge of its last pair",
                     snapshots, ready_at);
        end
        ready_seen = bench.dut.u_snapshot.snapshot_ready;

        if (state_seen != 3'd0 && bench.dut.u_control.epoch_state == 3'd0 && last_pair > 0) begin
            idles = idles + 1;
            if (edges - last_pair < idle_min)
                idle_min = edges - last_pair;
            if (edges - last_pair > idle_max)
                idle_max = edges - last_pair;
            if (edges - last_pair > IDLE_BOUND)
                violations = violations + 1;
            last_pair = -1;
        end
        state_seen = bench.dut.u_control.epoch_state;
    end

    final
        $display("PROBE snapshots %0d, ready pulse at edge %0d in %0d, idle after a snapshot %0d times at edges %0d to %0d (bound %0d), violations %0d",
                 snapshots, READY_EDGE, at_ready, idles, idle_min, idle_max, IDLE_BOUND,
                 violations + ((snapshots == 0 || idles == 0) ? 1 : 0));

endmodule
