diff -ruN a/tb/sqm_tb.sv b/tb/sqm_tb.sv
--- a/tb/sqm_tb.sv
+++ b/tb/sqm_tb.sv
@@ -46,7 +46,7 @@
     localparam [15:0] REG_EPOCH_PERIODS = 16'h000C;
     localparam [15:0] REG_EPOCH_FRAMES  = 16'h000D;
 
-    localparam [31:0] ID_VALUE = 32'h5351_4D02;
+    localparam [31:0] ID_VALUE = 32'h5351_4D03;
 
     // STATUS fields
     localparam [2:0]  STATE_IDLE         = 3'd0;
@@ -1127,6 +1127,7 @@
 
         run_cut_visits();
         run_stop_at_end();
+        run_held_stream();
     endtask
 
     // Epochs started with KEEP on one constant pair and ended at once by
@@ -1310,8 +1311,9 @@
     end
 
     // Code NCO walk from the epoch's first sample
-    integer walk_period [0:255];
-    integer walk_bin    [0:255];
+    integer walk_period     [0:255];
+    integer walk_bin        [0:255];
+    integer walk_chip_phase [0:255];
 
     task automatic walk_code(input [9:0] code_len, input [35:0] rate, input [31:0] code_phase);
         reg [47:0] phase;
@@ -1320,8 +1322,9 @@
         phase  = {code_phase, 16'd0};
         period = 0;
         for (sample = 0; sample < 256; sample = sample + 1) begin
-            walk_period[sample] = period;
-            walk_bin[sample]    = phase[47:38];
+            walk_period[sample]     = period;
+            walk_bin[sample]        = phase[47:38];
+            walk_chip_phase[sample] = phase[37:34];
             phase = phase + {12'd0, rate};
             if (phase[47:38] == code_len) begin
                 phase[47:38] = 10'd0;
@@ -1385,8 +1388,8 @@
         end_last  = last_sample / 2;
         end_lane  = last_sample % 2;
         end_run   = run < 0 ? end_last : run;
-        // An epoch whose last sample is in lane 1 stays in draining until
-        // the next valid cycle, so the stream runs on after E there.
+        // With the last sample in lane 1 the stream runs on after E, which
+        // is the outcome that the held runs are compared with.
         end_after = end_lane == 1 ? 16 : 0;
         if (last_sample < 0 || last_sample > 250 || end_lane != lane)
             fail($sformatf("%s: last accumulated sample %0d is not in lane %0d",
@@ -1706,6 +1709,300 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Draining with the stream held after E
+    // ------------------------------------------------------------------------
+
+    // Edges after E from which a STOP decoded there meets draining and
+    // idle. A REG_READ decoded on an edge returns STATUS as it stood before
+    // that edge. Lane 0, in which versions 2 and 3 do not differ, gives the
+    // same two edges.
+    localparam integer HELD_DRAINING_EDGE = 6;
+    localparam integer HELD_IDLE_EDGE     = 30;
+    localparam integer HELD_CYCLES        = 4000;
+
+    // Core edges are counted from time 0. The watched beat's count is read
+    // 1 ps after its transfer, so a core edge at the same time is in it.
+    integer    edge_count   = 0;
+    realtime   edge_time    = 0;
+    realtime   edge_period  = 0;
+    reg [31:0] watch_pair   = NEVER;
+    reg [31:0] watch_header = 32'd0;
+    bit        watch_beat   = 1'b0;
+    bit        e_seen       = 1'b0;
+    bit        t_seen       = 1'b0;
+    integer    e_edge       = 0;
+    integer    t_edge       = 0;
+
+    always @(posedge core_clk) begin
+        edge_count  = edge_count + 1;
+        edge_period = $realtime - edge_time;
+        edge_time   = $realtime;
+        if (!e_seen && smp_valid && smp_index == watch_pair) begin
+            e_edge = edge_count;
+            e_seen = 1'b1;
+        end
+    end
+
+    always @(posedge fabric_clk) begin
+        if (watch_beat && s_axis_tvalid && s_axis_tready && s_axis_tlast
+            && s_axis_tdata == watch_header) begin
+            watch_beat = 1'b0;
+            #0.001;
+            t_edge = edge_count;
+            t_seen = 1'b1;
+        end
+    end
+
+    // One command beat against E, with the stream held before pair
+    // end_last. The transfer goes on a fabric edge that the next core edge
+    // follows within the given fifth of the core period, which fixes which
+    // of its two decode edges the command FIFO gives. A negative offset
+    // places E that many core edges after the transfer, as the STOP runs
+    // do. A positive one, 2 or more, releases E that many edges before it.
+    task automatic held_probe(input [31:0] header, input integer offset, input integer fifth,
+                              output integer measured, output [31:0] answer);
+        reg [31:0] word;
+        bit        last;
+        realtime   transfer_time;
+        realtime   gap;
+        realtime   lead;
+        e_seen       = 1'b0;
+        t_seen       = 1'b0;
+        watch_pair   = end_first + end_last;
+        watch_header = header;
+        watch_beat   = 1'b1;
+
+        // Transfer edge
+        @(posedge fabric_clk);
+        #0.001;
+        lead          = (offset > 0 ? offset + 4 : 4) * edge_period + 2.0 * fabric_period_ns;
+        transfer_time = $realtime - 0.001;
+        do begin
+            transfer_time = transfer_time + fabric_period_ns;
+            gap = edge_time - transfer_time
+                  + edge_period * $ceil((transfer_time + 0.001 - edge_time) / edge_period);
+        end while (transfer_time - $realtime < lead
+                   || ($floor(5.0 * gap / edge_period) != fifth
+                       && transfer_time - $realtime < lead + 100.0 * fabric_period_ns));
+
+        // E and the beat
+        if (offset < 0) begin
+            place_header = header;
+            place_last   = end_first + end_last;
+            place_after  = 0;
+            place_first  = -offset;
+            place_taken  = -1;
+            place_armed  = 1'b1;
+        end else begin
+            #(transfer_time + gap - (offset + 2.5) * edge_period - $realtime);
+            pause_at = end_first + end_last + 32'd1;
+        end
+        #(transfer_time - 1.5 * fabric_period_ns - $realtime);
+        push_beat(header, 1'b1);
+
+        // Answer
+        get_beat(word, last);
+        answer = word;
+        if (header[31:24] == OP_REG_READ) begin
+            if (word !== response_header(OP_REG_READ, ST_OK, REG_STATUS) || last)
+                fail($sformatf("%s: STATUS probe answered %h", end_name, word));
+            get_beat(answer, last);
+            expect_beat(TRAILER_OK, 1'b1, {end_name, ", STATUS probe trailer"});
+        end else if (!last) begin
+            fail($sformatf("%s: STOP probe answered %h without tlast", end_name, word));
+        end
+        wait (e_seen && t_seen);
+        measured = t_edge - e_edge;
+    endtask
+
+    // Reference epoch and its eye counts from the NCO walk
+    task automatic held_reference();
+        integer    sample;
+        integer    index;
+        integer    level;
+        integer    address;
+        integer    counts [0:1023];
+        integer    total;
+        reg [31:0] word;
+        end_reference();
+        for (index = 0; index < 1024; index = index + 1)
+            counts[index] = 0;
+        for (sample = 0; sample <= 2 * end_last + end_lane; sample = sample + 1) begin
+            if (walk_period[sample] >= 1) begin
+                word = stream_noise[sample / 2];
+                if (sample % 2 == 1)
+                    word = word >> 16;
+                level   = (wiped(word[7:0]) + 2048) >>> 7;
+                address = 512 * (sample % 2) + 16 * level + walk_chip_phase[sample];
+                counts[address] = counts[address] + 1;
+            end
+        end
+
+        dump_check(MEM_EYE0, 3);
+        dump_check(MEM_EYE1, 3);
+        total = 0;
+        for (index = 0; index < 1024; index = index + 1) begin
+            total = total + prior_words[D_EYE0 + index];
+            if (prior_words[D_EYE0 + index] !== counts[index]) begin
+                fail($sformatf("%s, reference: eye%0d word %0d counts %0d, expected %0d",
+                               end_name, index / 512, index % 512,
+                               prior_words[D_EYE0 + index], counts[index]));
+                break;
+            end
+        end
+        $display("  reference: %0d eye counts", total);
+    endtask
+
+    // Every result is read and dumped before the stream runs again
+    task automatic held_epoch();
+        integer    measured;
+        reg [31:0] answer;
+        reg [31:0] status;
+        reg [31:0] periods;
+        reg [31:0] frames;
+        end_begin();
+        held_probe({OP_STOP, 24'd0}, 40, 0, measured, answer);
+        if (answer !== response_header(OP_STOP, ST_NOT_RUNNING, 16'h0000))
+            fail($sformatf("%s: STOP with its transfer on edge %0d after E answered %h",
+                           end_name, measured, answer));
+        while (edge_count - e_edge < HELD_CYCLES)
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
+        if (status !== end_status)
+            fail($sformatf("%s: STATUS %h, expected %h", end_name, status, end_status));
+        if (periods !== end_whole)
+            fail($sformatf("%s: EPOCH_PERIODS %0d, expected %0d", end_name, periods, end_whole));
+        if (frames !== end_frames)
+            fail($sformatf("%s: EPOCH_FRAMES %0d, expected %0d", end_name, frames, end_frames));
+        dump_check(MEM_FOLD, 1);
+        dump_check(MEM_EYE0, 1);
+        dump_check(MEM_EYE1, 1);
+        if (sent_count == end_first + end_last + 32'd1)
+            $display("  %s: STATUS %h, %0d periods, %0d frames, all read by edge %0d after E",
+                     end_name, status, periods, frames, edge_count - e_edge);
+        pause_stream_at(sent_count + 32'd1);
+    endtask
+
+    // Each probe has an epoch of its own. REG_READs of STATUS placed before
+    // E bound the edge that draining begins on, STOPs sent after E the edge
+    // of idle. An offset that gives both answers has its two decode edges
+    // on either side of the change, which fixes the edge.
+    integer held_draining_low;
+    integer held_draining_high;
+    integer held_idle_low;
+    integer held_idle_high;
+    integer held_misplaced;
+
+    task automatic held_sweep_probe(input [31:0] header, input integer offset, input integer fifth);
+        integer    measured;
+        integer    edge_after;
+        reg [31:0] answer;
+        reg [31:0] status;
+        reg [31:0] periods;
+        reg [31:0] frames;
+        end_begin();
+        held_probe(header, offset, fifth, measured, answer);
+
+        // Bounds from the answer
+        edge_after = measured + 8;
+        if (measured != offset) begin
+            held_misplaced = held_misplaced + 1;
+        end else if (header[31:24] == OP_REG_READ) begin
+            if (answer[31:3] != end_status[31:3])
+                held_misplaced = held_misplaced + 1;
+            else if (answer[2:0] == STATE_ACCUMULATING && edge_after > held_draining_low)
+                held_draining_low = edge_after;
+            else if (answer[2:0] == STATE_DRAINING && edge_after < held_draining_high)
+                held_draining_high = edge_after;
+            else if (answer[2:0] != STATE_ACCUMULATING && answer[2:0] != STATE_DRAINING)
+                held_misplaced = held_misplaced + 1;
+        end else if (answer == response_header(OP_STOP, ST_OK, 16'h0000)) begin
+            if (edge_after + 1 > held_idle_low)
+                held_idle_low = edge_after + 1;
+        end else if (answer == response_header(OP_STOP, ST_NOT_RUNNING, 16'h0000)) begin
+            if (edge_after + 1 < held_idle_high)
+                held_idle_high = edge_after + 1;
+        end else begin
+            held_misplaced = held_misplaced + 1;
+        end
+
+        pause_at = NEVER;
+        end_finish(status, periods, frames);
+        if (status !== end_status || periods !== end_whole || frames !== end_frames)
+            fail($sformatf("%s: a probe on edge %0d after E left STATUS %h, %0d periods, %0d frames",
+                           end_name, measured, status, periods, frames));
+        pause_stream_at(sent_count + 32'd1);
+    endtask
+
+    task automatic held_sweep();
+        integer offset;
+        integer fifth;
+        held_draining_low  = -1000;
+        held_draining_high = 1000;
+        held_idle_low      = -1000;
+        held_idle_high     = 1000;
+        held_misplaced     = 0;
+        for (offset = -3; offset <= -2; offset = offset + 1)
+            for (fifth = 0; fifth < 5; fifth = fifth + 1)
+                held_sweep_probe({OP_REG_READ, 8'h00, REG_STATUS}, offset, fifth);
+        for (offset = 20; offset <= 22; offset = offset + 1)
+            for (fifth = 0; fifth < 5; fifth = fifth + 1)
+                held_sweep_probe({OP_STOP, 24'd0}, offset, fifth);
+
+        // Edges of STATE
+        if (held_draining_low == held_draining_high)
+            $display("  %s: draining from edge %0d after E", end_name, held_draining_low);
+        else
+            $display("  %s: draining from an edge from %0d to %0d after E", end_name,
+                     held_draining_low, held_draining_high);
+        if (held_idle_low == held_idle_high)
+            $display("  %s: idle from edge %0d after E", end_name, held_idle_low);
+        else if (held_idle_high < 1000)
+            $display("  %s: idle from an edge from %0d to %0d after E", end_name,
+                     held_idle_low, held_idle_high);
+        else
+            $display("  %s: still running on edge %0d after E", end_name, held_idle_low - 1);
+
+        if (held_misplaced != 0)
+            fail($sformatf("%s: %0d probes out of place or answered with another state", end_name,
+                           held_misplaced));
+        if (held_draining_low > held_draining_high || held_idle_low > held_idle_high)
+            fail($sformatf("%s: the probes disagree on the edges of STATE", end_name));
+        if (held_draining_low != HELD_DRAINING_EDGE || held_draining_high != HELD_DRAINING_EDGE)
+            fail($sformatf("%s: draining not from edge %0d after E", end_name, HELD_DRAINING_EDGE));
+        if (held_idle_high > HELD_IDLE_EDGE)
+            fail($sformatf("%s: not idle by edge %0d after E", end_name, HELD_IDLE_EDGE));
+        if (held_idle_high < held_draining_low + 24)
+            fail($sformatf("%s: draining for fewer than 24 cycles", end_name));
+    endtask
+
+    task automatic run_held_stream();
+        tx_gap        = 0;
+        rx_ready_rate = 1024;
+        valid_gap     = 0;
+        stream_select = STREAM_NOISE;
+        pause_stream_at(sent_count + 32'd1);
+
+        end_setup("held stream, lane 0", 10'd3, 36'hC_CCCC_CCCD, 2, -1, -1, 0);
+        held_reference();
+        held_epoch();
+        held_sweep();
+
+        end_setup("held stream, lane 1", 10'd3, 36'hC_CCCC_CCCD, 3, -1, -1, 1);
+        held_reference();
+        held_epoch();
+        held_sweep();
+    endtask
+
+    // ------------------------------------------------------------------------
     // reset_core
     // ------------------------------------------------------------------------
 
@@ -2622,7 +2919,7 @@
             "same_counter":    run_limit_us = 800;
             "idle":            run_limit_us = 600;
             "fold_nco":        run_limit_us = 1000;
-            "stop_cases":      run_limit_us = 2500;
+            "stop_cases":      run_limit_us = 3500;
             "reset_core":      run_limit_us = 1200;
             "reset_fabric":    run_limit_us = 1000;
             "resets_together": run_limit_us = 800;
