// ============================================================================
// dump_write_probe.sv   Dump data stored only by a dump write
// ============================================================================

`timescale 1ns/1ps
module dump_write_probe;

    sqm_tb bench ();

    wire running = bench.dut.core_reset_n;
    wire dumping = bench.dut.mem_active && !bench.dut.mem_write;
    wire loading = bench.dut.mem_active && bench.dut.mem_write;

    wire [4:0] selected = {bench.dut.u_welch.mem_selected, bench.dut.u_snapshot.mem_selected,
                           bench.dut.u_eye.u_lane1.mem_selected, bench.dut.u_eye.u_lane0.mem_selected,
                           bench.dut.u_fold.mem_selected};
    wire [4:0] writing  = {bench.dut.u_welch.ram_write, bench.dut.u_snapshot.ram_write,
                           bench.dut.u_eye.u_lane1.ram_write, bench.dut.u_eye.u_lane0.ram_write,
                           bench.dut.u_fold.bank0_write | bench.dut.u_fold.bank1_write};

    integer dump_cycles = 0;
    integer load_writes = 0;
    integer violations  = 0;

    // A unit's own write while the dump port selects it for a read
    always @(posedge bench.core_clk) begin
        if (running) begin
            if (dumping && (selected != 0))
                dump_cycles = dump_cycles + 1;
            if (loading && ((selected & writing) != 0))
                load_writes = load_writes + 1;
            if (dumping && ((selected & writing) != 0)) begin
                violations = violations + 1;
                $error("dump data stored without mem_write: selected %b, writing %b", selected, writing);
            end
        end
    end

    final
        $display("PROBE dump cycles %0d, load writes %0d, violations %0d", dump_cycles, load_writes, violations);

endmodule
