diff -ruN a/tb/sqm_tb.sv b/tb/sqm_tb.sv
--- a/tb/sqm_tb.sv
+++ b/tb/sqm_tb.sv
@@ -1128,6 +1128,7 @@
         run_cut_visits();
         run_stop_at_end();
         run_held_stream();
+        run_busy_stream();
     endtask
 
     // Epochs started with KEEP on one constant pair and ended at once by
@@ -2003,6 +2004,292 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Draining with the transform busy at E
+    // ------------------------------------------------------------------------
+
+    // The epoch's only snapshot ends five pairs before E, so the transform
+    // runs its three frames long after E while the stream is held. Edges
+    // are counted from the edge that takes the snapshot's last pair. No
+    // port shows the snapshot's ready pulse: it rises on the fifth edge
+    // after that one, behind the four bundle registers of the NCO, and the
+    // three frames end 10,998 edges after it.
+    localparam integer BUSY_PERIODS    = 69;
+    localparam integer BUSY_READY_EDGE = 5;
+    localparam integer BUSY_FRAMES     = 10998;
+    localparam integer BUSY_IDLE_EDGE  = BUSY_READY_EDGE + BUSY_FRAMES + 9;
+    localparam integer BUSY_HOLD       = 12000;
+
+    reg [31:0] busy_pair     = NEVER;
+    bit        busy_seen     = 1'b0;
+    integer    busy_edge     = 0;
+    realtime   busy_time     = 0;
+    integer    busy_last     = 0;
+    integer    busy_snapshot = 0;
+
+    // core_cycles changes only after the edge, so every process reads one
+    // count at it
+    always @(posedge core_clk)
+        if (!busy_seen && smp_valid && smp_index == busy_pair) begin
+            busy_edge = core_cycles + 1;
+            busy_time = $realtime;
+            busy_seen = 1'b1;
+        end
+
+    // CODE_LEN 3 at 0.2 chip a sample puts period 1 at sample 15, lane 1,
+    // so the snapshot grid starts at pair 8 and PERIODS 69 ends
+    // accumulation in lane 1 of pair 524.
+    task automatic busy_setup(input string name);
+        reg [47:0] phase;
+        integer    sample;
+        integer    period;
+        integer    first;
+        end_name    = name;
+        end_periods = BUSY_PERIODS;
+        end_hold    = -1;
+        reg_write(REG_CARR_FREQ,    32'd0,         ST_OK);
+        reg_write(REG_CARR_PHASE,   32'd0,         ST_OK);
+        reg_write(REG_CODE_RATE_LO, 32'hCCCC_CCCD, ST_OK);
+        reg_write(REG_CODE_RATE_HI, 32'h0000_000C, ST_OK);
+        reg_write(REG_CODE_LEN,     32'd3,         ST_OK);
+        reg_write(REG_CODE_PHASE,   32'd0,         ST_OK);
+        reg_write(REG_PERIODS,      BUSY_PERIODS,  ST_OK);
+
+        phase  = 48'd0;
+        period = 0;
+        first  = -1;
+        for (sample = 0; period <= BUSY_PERIODS; sample = sample + 1) begin
+            if (period >= 1 && first < 0)
+                first = sample;
+            busy_last = sample;
+            phase = phase + 48'hC_CCCC_CCCD;
+            if (phase[47:38] == 10'd3) begin
+                phase[47:38] = 10'd0;
+                period = period + 1;
+            end
+        end
+        end_whole     = BUSY_PERIODS;
+        end_last      = busy_last / 2;
+        end_lane      = busy_last % 2;
+        busy_snapshot = (first + 1) / 2 + 511;
+        if (end_lane != 1 || busy_snapshot + 5 != end_last)
+            fail($sformatf("%s: last sample in pair %0d lane %0d, snapshot to pair %0d", name,
+                           end_last, end_lane, busy_snapshot));
+        $display("%s: snapshot pairs %0d to %0d, last sample in pair %0d lane %0d", name,
+                 busy_snapshot - 511, busy_snapshot, end_last, end_lane);
+    endtask
+
+    // Starts the epoch and lets the stream run to E, and on to after_e
+    // pairs after it. The stream starts the given number of core edges
+    // after a fabric edge, which sets the phase of the two clocks at the
+    // snapshot's last pair.
+    task automatic busy_begin(input integer after_e, input integer shift);
+        end_first   = sent_count;
+        stream_base = sent_count;
+        e_seen      = 1'b0;
+        busy_seen   = 1'b0;
+        watch_pair  = end_first + end_last;
+        busy_pair   = end_first + busy_snapshot;
+        start_command(2'b00, ST_OK);
+        wait_state(STATE_ARMED, 400, {end_name, ", START"});
+        @(posedge fabric_clk);
+        repeat (shift) @(posedge core_clk);
+        #0.001;
+        pause_at = end_first + end_last + 32'd1 + after_e;
+        wait (e_seen && busy_seen);
+        if (e_edge - busy_edge != end_last - busy_snapshot)
+            fail($sformatf("%s: E %0d edges after the snapshot's last pair", end_name,
+                           e_edge - busy_edge));
+    endtask
+
+    // Reference epoch with valid cycles after E. Fold sums and eye counts
+    // are checked against the NCO walk, and every memory is kept.
+    task automatic busy_reference();
+        reg [47:0] phase;
+        reg [31:0] word;
+        reg [31:0] periods;
+        integer    sample;
+        integer    period;
+        integer    index;
+        integer    bin;
+        integer    bin_i  [0:1023];
+        integer    bin_q  [0:1023];
+        integer    counts [0:1023];
+        busy_begin(16, 0);
+        wait_state(STATE_IDLE, 2000, {end_name, ", reference"});
+        end_finish(end_status, periods, end_frames);
+        if (end_status !== 32'd0 || periods !== end_whole || end_frames !== 32'd3)
+            fail($sformatf("%s, reference: STATUS %h, %0d periods, %0d frames", end_name,
+                           end_status, periods, end_frames));
+        dump_check(MEM_FOLD, 3);
+        dump_check(MEM_EYE0, 3);
+        dump_check(MEM_EYE1, 3);
+        dump_check(MEM_WELCH, 3);
+        dump_check(MEM_SNAPSHOT, 3);
+
+        for (index = 0; index < 1024; index = index + 1) begin
+            bin_i[index]  = 0;
+            bin_q[index]  = 0;
+            counts[index] = 0;
+        end
+        phase  = 48'd0;
+        period = 0;
+        for (sample = 0; sample <= busy_last; sample = sample + 1) begin
+            if (period >= 1) begin
+                word = stream_noise[sample / 2];
+                if (sample % 2 == 1)
+                    word = word >> 16;
+                bin        = phase[47:38];
+                bin_i[bin] = bin_i[bin] + wiped(word[7:0]);
+                bin_q[bin] = bin_q[bin] + wiped(word[15:8]);
+                index      = 512 * (sample % 2) + 16 * ((wiped(word[7:0]) + 2048) >>> 7) + phase[37:34];
+                counts[index] = counts[index] + 1;
+            end
+            phase = phase + 48'hC_CCCC_CCCD;
+            if (phase[47:38] == 10'd3) begin
+                phase[47:38] = 10'd0;
+                period = period + 1;
+            end
+        end
+        for (index = 0; index < 1024; index = index + 1)
+            if (prior_words[D_FOLD + 2*index] !== bin_i[index]
+                || prior_words[D_FOLD + 2*index + 1] !== bin_q[index]
+                || prior_words[D_EYE0 + index] !== counts[index]) begin
+                fail($sformatf("%s, reference: word %0d of the fold or eye dumps differs from the walk",
+                               end_name, index));
+                break;
+            end
+        $display("  reference: STATUS %h, %0d periods, %0d frames", end_status, periods, end_frames);
+    endtask
+
+    // The stream stays held after E until every result has been read. A
+    // STOP 40 edges after E meets draining.
+    task automatic busy_epoch();
+        reg [31:0] status;
+        reg [31:0] periods;
+        reg [31:0] frames;
+        busy_begin(0, 0);
+        while (edge_count - e_edge < 40)
+            @(posedge core_clk);
+        stop_command(ST_OK);
+        while (edge_count - e_edge < BUSY_HOLD)
+            @(posedge core_clk);
+
+        reg_expect(REG_VALID_COUNT, end_first + end_last + 32'd1, {end_name, ", VALID_COUNT"});
+        read_status(status);
+        if (status[2:0] != STATE_IDLE) begin
+            fail($sformatf("%s: STATE %0d on edge %0d after E", end_name, status[2:0],
+                           edge_count - e_edge));
+            pause_at = NEVER;
+        end
+        end_finish(status, periods, frames);
+        if (status !== end_status || periods !== end_whole || frames !== end_frames)
+            fail($sformatf("%s: STATUS %h, %0d periods, %0d frames, expected %h, %0d, %0d", end_name,
+                           status, periods, frames, end_status, end_whole, end_frames));
+        dump_results(1, 1'b1);
+        if (sent_count == end_first + end_last + 32'd1)
+            $display("  %s: STATUS %h, %0d periods, %0d frames, all read by edge %0d after E",
+                     end_name, status, periods, frames, edge_count - e_edge);
+        pause_stream_at(sent_count + 32'd1);
+    endtask
+
+    // One STOP in an epoch of its own, with its transfer on the fabric edge
+    // that falls between the target edge after the snapshot's last pair and
+    // the next one. Where no fabric edge falls there, the probe is left out.
+    integer busy_idle_low;
+    integer busy_idle_high;
+    integer busy_misplaced;
+    integer busy_skipped;
+
+    task automatic busy_probe(input integer target, input integer shift);
+        reg [31:0] word;
+        reg [31:0] status;
+        reg [31:0] periods;
+        reg [31:0] frames;
+        bit        last;
+        integer    measured;
+        realtime   transfer_time;
+        measured = -1;
+        busy_begin(0, shift);
+        @(posedge fabric_clk);
+        transfer_time = $realtime + fabric_period_ns
+                        * $ceil((busy_time + target * edge_period - $realtime) / fabric_period_ns);
+        if (transfer_time >= busy_time + (target + 1) * edge_period) begin
+            busy_skipped = busy_skipped + 1;
+        end else begin
+            t_seen       = 1'b0;
+            watch_header = {OP_STOP, 24'd0};
+            watch_beat   = 1'b1;
+            #(transfer_time - 1.5 * fabric_period_ns - $realtime);
+            push_beat({OP_STOP, 24'd0}, 1'b1);
+            get_beat(word, last);
+            wait (t_seen);
+            measured = t_edge - busy_edge;
+
+            // A STOP decoded on edge measured + 8 or 9 answers for that edge
+            if (!last || measured != target)
+                busy_misplaced = busy_misplaced + 1;
+            else if (word == response_header(OP_STOP, ST_OK, 16'h0000) && measured + 9 > busy_idle_low)
+                busy_idle_low = measured + 9;
+            else if (word == response_header(OP_STOP, ST_NOT_RUNNING, 16'h0000)
+                     && measured + 9 < busy_idle_high)
+                busy_idle_high = measured + 9;
+            else if (word != response_header(OP_STOP, ST_OK, 16'h0000)
+                     && word != response_header(OP_STOP, ST_NOT_RUNNING, 16'h0000))
+                busy_misplaced = busy_misplaced + 1;
+        end
+
+        pause_at = NEVER;
+        wait_state(STATE_IDLE, 2000, {end_name, ", STOP probe"});
+        end_finish(status, periods, frames);
+        if (status !== end_status || periods !== end_whole || frames !== end_frames)
+            fail($sformatf("%s: a STOP on edge %0d after the snapshot left STATUS %h, %0d periods, %0d frames",
+                           end_name, measured, status, periods, frames));
+        pause_stream_at(sent_count + 32'd1);
+    endtask
+
+    // STOPs transferred 10 and 9 edges before the bound, each decoded 8 or 9
+    // edges later
+    task automatic busy_sweep();
+        integer target;
+        integer shift;
+        busy_idle_low  = 0;
+        busy_idle_high = 1000000;
+        busy_misplaced = 0;
+        busy_skipped   = 0;
+        for (target = BUSY_IDLE_EDGE - 10; target <= BUSY_IDLE_EDGE - 9; target = target + 1)
+            for (shift = 0; shift < 6; shift = shift + 1)
+                busy_probe(target, shift);
+
+        if (busy_idle_low == busy_idle_high)
+            $display("  %s: idle from edge %0d after the snapshot's last pair, %0d after E",
+                     end_name, busy_idle_high, busy_idle_high - (end_last - busy_snapshot));
+        else
+            $display("  %s: idle from an edge from %0d to %0d after the snapshot's last pair",
+                     end_name, busy_idle_low, busy_idle_high);
+        if (busy_misplaced != 0 || busy_skipped > 4)
+            fail($sformatf("%s: %0d STOPs out of place, %0d left out", end_name, busy_misplaced,
+                           busy_skipped));
+        if (busy_idle_low > busy_idle_high)
+            fail($sformatf("%s: the STOPs disagree on the edge of idle", end_name));
+        if (busy_idle_high > BUSY_IDLE_EDGE)
+            fail($sformatf("%s: not idle by edge %0d after the snapshot's last pair", end_name,
+                           BUSY_IDLE_EDGE));
+    endtask
+
+    task automatic run_busy_stream();
+        tx_gap        = 0;
+        rx_ready_rate = 1024;
+        valid_gap     = 0;
+        stream_select = STREAM_NOISE;
+        pause_stream_at(sent_count + 32'd1);
+
+        busy_setup("transform busy, lane 1");
+        busy_reference();
+        busy_epoch();
+        busy_sweep();
+    endtask
+
+    // ------------------------------------------------------------------------
     // reset_core
     // ------------------------------------------------------------------------
 
@@ -2919,7 +3206,7 @@
             "same_counter":    run_limit_us = 800;
             "idle":            run_limit_us = 600;
             "fold_nco":        run_limit_us = 1000;
-            "stop_cases":      run_limit_us = 3500;
+            "stop_cases":      run_limit_us = 5000;
             "reset_core":      run_limit_us = 1200;
             "reset_fabric":    run_limit_us = 1000;
             "resets_together": run_limit_us = 800;
