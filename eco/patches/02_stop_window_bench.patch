diff -ruN a/tb/sqm_tb.sv b/tb/sqm_tb.sv
--- a/tb/sqm_tb.sv
+++ b/tb/sqm_tb.sv
@@ -46,7 +46,7 @@
     localparam [15:0] REG_EPOCH_PERIODS = 16'h000C;
     localparam [15:0] REG_EPOCH_FRAMES  = 16'h000D;
 
-    localparam [31:0] ID_VALUE = 32'h5351_4D01;
+    localparam [31:0] ID_VALUE = 32'h5351_4D02;
 
     // STATUS fields
     localparam [2:0]  STATE_IDLE         = 3'd0;
@@ -252,8 +252,8 @@
     // Sample source
     // ========================================================================
 
-    // The pair of valid index k is stream word k modulo 8192 ({Q1, I1, Q0,
-    // I0}). Valid cycles are counted from the end of each core reset, with
+    // The pair of valid index k is stream word k - stream_base modulo 8192
+    // ({Q1, I1, Q0, I0}). Valid cycles are counted from the end of each core reset, with
     // smp_valid held low for 12 cycles after the release so that the
     // design's count and the bench's agree.
     reg  [31:0] sent_count     = 32'd0;
@@ -266,6 +266,9 @@
     integer     settle         = 0;
     reg  [31:0] sample_random  = 32'h1234_5678;
     reg  [31:0] sample_word;
+    reg  [31:0] stream_base    = 32'd0;
+    reg  [31:0] stream_index;
+    reg  [31:0] smp_index      = 32'd0;
 
     always @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
@@ -279,9 +282,10 @@
                 smp_valid <= 1'b0;
             end else if (streaming && sent_count != pause_at
                          && sample_random[9:0] >= valid_gap) begin
+                stream_index = sent_count - stream_base;
                 case (stream_select)
-                    STREAM_NOISE: sample_word = stream_noise[sent_count[12:0]];
-                    STREAM_TONE:  sample_word = stream_tone[sent_count[12:0]];
+                    STREAM_NOISE: sample_word = stream_noise[stream_index[12:0]];
+                    STREAM_TONE:  sample_word = stream_tone[stream_index[12:0]];
                     STREAM_PATTERN: sample_word = pattern_words[sent_count % 3];
                     default:      sample_word = stream_value;
                 endcase
@@ -290,6 +294,7 @@
                 smp_q0     <= sample_word[15:8];
                 smp_i1     <= sample_word[23:16];
                 smp_q1     <= sample_word[31:24];
+                smp_index  <= sent_count;
                 sent_count <= sent_count + 32'd1;
             end else begin
                 smp_valid <= 1'b0;
@@ -1121,6 +1126,7 @@
         reg_expect(REG_EPOCH_PERIODS, 32'd0, "EPOCH_PERIODS after STOP while armed");
 
         run_cut_visits();
+        run_stop_at_end();
     endtask
 
     // Epochs started with KEEP on one constant pair and ended at once by
@@ -1245,6 +1251,461 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // STOP against the end of accumulation
+    // ------------------------------------------------------------------------
+
+    // E is the core edge that takes the pair holding the epoch's last
+    // accumulated sample. The stream is held before a run of pairs that ends
+    // with that pair, and the run is released so that E falls on a chosen
+    // core edge after the fabric edge that transfers the watched beat.
+    reg [31:0] place_header   = 32'd0;
+    reg [31:0] place_last     = 32'd0;
+    integer    place_first    = 0;
+    integer    place_edges    = 0;
+    integer    place_taken    = -1;
+    bit        place_armed    = 1'b0;
+    bit        place_counting = 1'b0;
+    bit        place_released = 1'b0;
+    integer    place_after    = 0;
+    realtime   place_time     = 0;
+
+    task automatic place_release();
+        pause_at       = place_last + 32'd1 + place_after;
+        place_released = 1'b1;
+    endtask
+
+    // The source drives a pair on the edge before the one that takes it, so
+    // the run is released between edges, on a falling edge where one comes
+    // before the driving edge. The check 1 ps after the transfer keeps a core
+    // edge that coincides with it out of the count.
+    always @(posedge fabric_clk) begin
+        if (place_armed && s_axis_tvalid && s_axis_tready && s_axis_tlast
+            && s_axis_tdata == place_header) begin
+            place_armed    = 1'b0;
+            place_counting = 1'b1;
+            place_released = 1'b0;
+            place_edges    = 0;
+            place_time     = $realtime;
+            if (place_first <= 2) begin
+                #0.001;
+                if (core_clk == 1'b0 && place_edges == 0)
+                    place_release();
+            end
+        end
+    end
+
+    always @(negedge core_clk) begin
+        if (place_counting && !place_released && place_edges >= place_first - 2)
+            place_release();
+    end
+
+    always @(posedge core_clk) begin
+        if (place_counting && $realtime > place_time) begin
+            place_edges = place_edges + 1;
+            if (smp_valid && smp_index == place_last) begin
+                place_taken    = place_edges;
+                place_counting = 1'b0;
+            end
+        end
+    end
+
+    // Code NCO walk from the epoch's first sample
+    integer walk_period [0:255];
+    integer walk_bin    [0:255];
+
+    task automatic walk_code(input [9:0] code_len, input [35:0] rate, input [31:0] code_phase);
+        reg [47:0] phase;
+        integer    sample;
+        integer    period;
+        phase  = {code_phase, 16'd0};
+        period = 0;
+        for (sample = 0; sample < 256; sample = sample + 1) begin
+            walk_period[sample] = period;
+            walk_bin[sample]    = phase[47:38];
+            phase = phase + {12'd0, rate};
+            if (phase[47:38] == code_len) begin
+                phase[47:38] = 10'd0;
+                period = period + 1;
+            end
+        end
+    endtask
+
+    function automatic integer wiped(input [7:0] value);
+        integer component;
+        component = $signed(value);
+        return (component * 511 + 32) >>> 6;
+    endfunction
+
+    // Epoch under test
+    string     end_name;
+    integer    end_periods;
+    integer    end_hold;
+    integer    end_run;
+    integer    end_last;
+    integer    end_lane;
+    integer    end_whole;
+    integer    end_after;
+    reg [31:0] end_first;
+    reg [31:0] end_status;
+    reg [31:0] end_frames;
+
+    // Fixes E from the registers. A hold of -1 lets the epoch run to
+    // PERIODS, otherwise a STOP taken with the stream held before pair
+    // end_hold ends it at the next code wrap. The run starts at end_run.
+    task automatic end_setup(input string name, input [9:0] code_len, input [35:0] rate,
+                             input integer periods, input integer hold, input integer run,
+                             input integer lane);
+        integer sample;
+        integer last_sample;
+        integer period;
+        end_name    = name;
+        end_periods = periods;
+        end_hold    = hold;
+        reg_write(REG_CARR_FREQ,    32'd0,              ST_OK);
+        reg_write(REG_CARR_PHASE,   32'd0,              ST_OK);
+        reg_write(REG_CODE_RATE_LO, rate[31:0],         ST_OK);
+        reg_write(REG_CODE_RATE_HI, {28'd0, rate[35:32]}, ST_OK);
+        reg_write(REG_CODE_LEN,     {22'd0, code_len},  ST_OK);
+        reg_write(REG_CODE_PHASE,   32'd0,              ST_OK);
+        reg_write(REG_PERIODS,      periods,            ST_OK);
+        walk_code(code_len, rate, 32'd0);
+
+        if (hold < 0) begin
+            period = periods;
+        end else begin
+            period = walk_period[2 * hold];
+            if (period < 1 || walk_period[2 * hold - 1] != period || period >= periods)
+                fail($sformatf("%s: pair %0d is no place to hold a STOP", name, hold));
+        end
+        last_sample = -1;
+        for (sample = 0; sample < 256; sample = sample + 1)
+            if (walk_period[sample] == period)
+                last_sample = sample;
+        end_whole = period;
+        end_last  = last_sample / 2;
+        end_lane  = last_sample % 2;
+        end_run   = run < 0 ? end_last : run;
+        // An epoch whose last sample is in lane 1 stays in draining until
+        // the next valid cycle, so the stream runs on after E there.
+        end_after = end_lane == 1 ? 16 : 0;
+        if (last_sample < 0 || last_sample > 250 || end_lane != lane)
+            fail($sformatf("%s: last accumulated sample %0d is not in lane %0d",
+                           name, last_sample, lane));
+        $display("%s: last sample in pair %0d lane %0d, %0d whole periods", name, end_last,
+                 end_lane, end_whole);
+    endtask
+
+    // Starts the epoch on the held stream and brings it to the run before E.
+    task automatic end_begin();
+        reg [31:0] status;
+        end_first   = sent_count;
+        stream_base = sent_count;
+        start_command(2'b00, ST_OK);
+        wait_state(STATE_ARMED, 400, {end_name, ", START"});
+        if (end_hold >= 0) begin
+            pause_stream_at(end_first + end_hold);
+            stop_command(ST_OK);
+            read_status(status);
+            if (status !== ({29'd0, STATE_ACCUMULATING} | FLAG_STOP_PENDING))
+                fail($sformatf("%s: STATUS %h after the first STOP", end_name, status));
+        end
+        pause_stream_at(end_first + end_run);
+    endtask
+
+    task automatic end_finish(output [31:0] status, output [31:0] periods, output [31:0] frames);
+        wait_state(STATE_IDLE, 400, {end_name, ", end of the epoch"});
+        read_status(status);
+        reg_read(REG_EPOCH_PERIODS, periods);
+        reg_read(REG_EPOCH_FRAMES, frames);
+        reg_expect(REG_EPOCH_START, end_first, {end_name, ", EPOCH_START"});
+    endtask
+
+    // Epoch without the STOP under test. Its fold sums are checked against
+    // the NCO walk and then kept as the reference image.
+    task automatic end_reference();
+        reg [31:0] periods;
+        reg [31:0] expected;
+        integer    sample;
+        integer    index;
+        integer    bin_i [0:1023];
+        integer    bin_q [0:1023];
+        reg [31:0] word;
+        end_begin();
+        pause_at = end_first + end_last + 32'd1 + end_after;
+        end_finish(end_status, periods, end_frames);
+        expected = end_hold < 0 ? 32'd0 : FLAG_STOP_PENDING;
+        if (end_status !== expected)
+            fail($sformatf("%s, reference: STATUS %h, expected %h", end_name, end_status, expected));
+        if (periods !== end_whole)
+            fail($sformatf("%s, reference: EPOCH_PERIODS %0d, expected %0d", end_name, periods,
+                           end_whole));
+        if (end_frames !== 32'd0)
+            fail($sformatf("%s, reference: EPOCH_FRAMES %0d", end_name, end_frames));
+        dump_check(MEM_FOLD, 3);
+
+        for (index = 0; index < 1024; index = index + 1) begin
+            bin_i[index] = 0;
+            bin_q[index] = 0;
+        end
+        for (sample = 0; sample <= 2 * end_last + end_lane; sample = sample + 1) begin
+            if (walk_period[sample] >= 1) begin
+                word = stream_noise[sample / 2];
+                if (sample % 2 == 1)
+                    word = word >> 16;
+                bin_i[walk_bin[sample]] = bin_i[walk_bin[sample]] + wiped(word[7:0]);
+                bin_q[walk_bin[sample]] = bin_q[walk_bin[sample]] + wiped(word[15:8]);
+            end
+        end
+        for (index = 0; index < 1024; index = index + 1)
+            if (prior_words[D_FOLD + 2*index] !== bin_i[index]
+                || prior_words[D_FOLD + 2*index + 1] !== bin_q[index]) begin
+                fail($sformatf("%s, reference: fold bin %0d holds %0d, %0d, expected %0d, %0d",
+                               end_name, index, $signed(prior_words[D_FOLD + 2*index]),
+                               $signed(prior_words[D_FOLD + 2*index + 1]),
+                               bin_i[index], bin_q[index]));
+                break;
+            end
+        $display("  reference: STATUS %h, %0d periods, fold bins 0 to 2 hold %0d, %0d, %0d",
+                 end_status, periods, $signed(prior_words[D_FOLD]),
+                 $signed(prior_words[D_FOLD + 2]), $signed(prior_words[D_FOLD + 4]));
+    endtask
+
+    // Removes the pairs from first_pair to end_last from the reference
+    // image, or puts them back.
+    function automatic void end_adjust_image(input integer first_pair, input integer sign);
+        integer    sample;
+        reg [31:0] word;
+        for (sample = 2 * first_pair; sample <= 2 * end_last + end_lane; sample = sample + 1) begin
+            word = stream_noise[sample / 2];
+            if (sample % 2 == 1)
+                word = word >> 16;
+            prior_words[D_FOLD + 2*walk_bin[sample]] =
+                prior_words[D_FOLD + 2*walk_bin[sample]] + sign * wiped(word[7:0]);
+            prior_words[D_FOLD + 2*walk_bin[sample] + 1] =
+                prior_words[D_FOLD + 2*walk_bin[sample] + 1] + sign * wiped(word[15:8]);
+        end
+    endfunction
+
+    // A STOP decoded at E or earlier acts, one decoded after E has no effect.
+    // The decode falls on the 8th or 9th core edge after the transfer, so
+    // either outcome is accepted only with E on the 8th edge. A DUMP sent
+    // just ahead of the STOP can only delay its decode.
+    task automatic end_stop(input integer edge_after, input bit beside_dump);
+        end_stop_in(edge_after, beside_dump, 1'b0);
+    endtask
+
+    reg [31:0] end_image [0:2047];
+
+    // Fold image of the last dump against the reference less the pairs
+    // from first_pair on
+    function automatic bit end_image_cut(input integer first_pair);
+        integer index;
+        bit     same;
+        end_adjust_image(first_pair, -1);
+        same = 1'b1;
+        for (index = 0; index < 2048; index = index + 1)
+            if (end_image[index] !== prior_words[D_FOLD + index])
+                same = 1'b0;
+        end_adjust_image(first_pair, 1);
+        return same;
+    endfunction
+
+    task automatic end_stop_in(input integer edge_after, input bit beside_dump,
+                               input bit aligning);
+        reg [31:0] status;
+        reg [31:0] periods;
+        reg [31:0] frames;
+        reg [31:0] acted_status;
+        integer    acted_periods;
+        bit        acted;
+        string     what;
+        integer    index;
+        reg [31:0] word;
+        what = $sformatf("%s, E on edge %0d after the STOP", end_name, edge_after);
+        if (beside_dump)
+            what = {what, " behind a DUMP"};
+        end_begin();
+
+        place_header = {OP_STOP, 24'd0};
+        place_last   = end_first + end_last;
+        place_after  = end_after;
+        place_first  = edge_after - (end_last - end_run);
+        place_taken  = -1;
+        place_armed  = 1'b1;
+        if (beside_dump) begin
+            push_beat({OP_DUMP, 20'd0, MEM_FOLD}, 1'b1);
+            push_beat({OP_STOP, 24'd0}, 1'b1);
+            dump_refused({OP_DUMP, 20'd0, MEM_FOLD}, ST_BUSY, {what, ", DUMP"});
+            expect_beat(response_header(OP_STOP, ST_OK, 16'h0000), 1'b1, {what, ", STOP"});
+        end else begin
+            command({OP_STOP, 24'd0}, ST_OK, what);
+        end
+        end_finish(status, periods, frames);
+        if (place_taken != edge_after)
+            fail($sformatf("%s: the last pair was taken on edge %0d", what, place_taken));
+
+        acted_status  = end_hold < 0 ? FLAG_STOP_PENDING : FLAG_STOP_PENDING | FLAG_INCOMPLETE;
+        acted_periods = end_hold < 0 ? end_whole : end_whole - 1;
+        if (edge_after == 8 && !beside_dump)
+            acted = status === acted_status;
+        else
+            acted = edge_after >= 9;
+        if (edge_after == 8 && !beside_dump && acted)
+            $display("  %s: the STOP acted", what);
+        else if (edge_after == 8 && !beside_dump)
+            $display("  %s: the STOP had no effect", what);
+
+        if (aligning && edge_after >= 9) begin
+            if (status !== FLAG_INCOMPLETE) begin
+                fail($sformatf("%s: STATUS %h, expected %h as for a STOP while aligning",
+                               what, status, FLAG_INCOMPLETE));
+                return;
+            end
+            for (index = 0; index < 2048; index = index + 1)
+                end_image[index] = prior_words[D_FOLD + index];
+            dump_check(MEM_FOLD, 3);
+            for (index = 0; index < 2048; index = index + 1) begin
+                word                          = prior_words[D_FOLD + index];
+                prior_words[D_FOLD + index]   = end_image[index];
+                end_image[index]              = word;
+            end
+            $display("  %s: the STOP ended the epoch at once, EPOCH_PERIODS %0d, fold bin 0 %0d",
+                     what, periods, $signed(end_image[0]));
+            if (periods !== 32'd0 || frames !== end_frames
+                || !(end_image_cut(end_last) || end_image_cut(end_last - 1)))
+                fail($sformatf("%s: INCOMPLETE with EPOCH_PERIODS %0d and fold bin 0 %0d",
+                               what, periods, $signed(end_image[0])));
+            return;
+        end
+
+        if (acted && status !== acted_status)
+            fail($sformatf("%s: STATUS %h, expected %h", what, status, acted_status));
+        if (!acted && status !== end_status)
+            fail($sformatf("%s: STATUS %h, expected %h as without the STOP", what, status,
+                           end_status));
+        if (acted && periods !== acted_periods)
+            fail($sformatf("%s: EPOCH_PERIODS %0d, expected %0d", what, periods, acted_periods));
+        if (!acted && periods !== end_whole)
+            fail($sformatf("%s: EPOCH_PERIODS %0d, expected %0d as without the STOP", what,
+                           periods, end_whole));
+        if (frames !== end_frames)
+            fail($sformatf("%s: EPOCH_FRAMES %0d, expected %0d", what, frames, end_frames));
+
+        if (acted && end_hold >= 0) begin
+            end_adjust_image(end_last, -1);
+            dump_check(MEM_FOLD, 1);
+            end_adjust_image(end_last, 1);
+        end else begin
+            dump_check(MEM_FOLD, 1);
+        end
+    endtask
+
+    task automatic end_sweep();
+        integer edge_after;
+        end_reference();
+        for (edge_after = 11; edge_after >= 2; edge_after = edge_after - 1)
+            end_stop(edge_after, 1'b0);
+    endtask
+
+    // With CODE_LEN 1 at the highest rate the only period lasts four
+    // samples, so E comes two cycles after the first code wrap. The first
+    // case reads STATUS where the STOP of the second would be decoded.
+    // STATE still reads aligning at E, so a STOP decoded at E or earlier
+    // ends the epoch at once with INCOMPLETE and without the pairs from its
+    // decode edge on. With E on the 9th edge both decode edges act.
+    task automatic end_one_period();
+        reg [31:0] read_value;
+        reg [31:0] status;
+        reg [31:0] periods;
+        reg [31:0] frames;
+        bit        last;
+        end_setup("one period", 10'd1, 36'hF_FFFF_FFFF, 1, -1, 2, 0);
+        end_reference();
+
+        end_begin();
+        place_header = {OP_REG_READ, 8'h00, REG_STATUS};
+        place_last   = end_first + end_last;
+        place_after  = end_after;
+        place_first  = 9 - (end_last - end_run);
+        place_taken  = -1;
+        place_armed  = 1'b1;
+        push_beat({OP_REG_READ, 8'h00, REG_STATUS}, 1'b1);
+        expect_beat(response_header(OP_REG_READ, ST_OK, REG_STATUS), 1'b0, "one period, read");
+        get_beat(read_value, last);
+        expect_beat(TRAILER_OK, 1'b1, "one period, read trailer");
+        end_finish(status, periods, frames);
+        if (place_taken != 9)
+            fail($sformatf("one period: the last pair was taken on edge %0d", place_taken));
+        if (status !== end_status || periods !== end_whole || frames !== end_frames)
+            fail($sformatf("one period: a REG_READ changed the epoch (STATUS %h, %0d periods)",
+                           status, periods));
+        $display("  STATE %0d with E on edge 9 after a REG_READ of STATUS", read_value[2:0]);
+
+        end_stop_in(9, 1'b0, 1'b1);
+        end_stop_in(7, 1'b0, 1'b1);
+    endtask
+
+    // The port is closed during the reset, so the STOP waits on the port
+    // and is taken on its first open edge.
+    task automatic stop_after_core_reset();
+        reg [31:0] status;
+        realtime   open_time;
+        $display("STOP in the first cycle after a core reset");
+        end_begin();
+        streaming  = 1'b0;
+        core_rst_n = 1'b0;
+        do begin
+            @(posedge fabric_clk);
+        end while (s_axis_tready !== 1'b0);
+        place_header = {OP_STOP, 24'd0};
+        place_last   = NEVER - 32'd1;
+        place_first  = 32'h7FFF_FFFF;
+        place_armed  = 1'b1;
+        tx_no_gap    = 1'b1;
+        push_beat({OP_STOP, 24'd0}, 1'b1);
+        #(RESET_NS);
+        core_rst_n = 1'b1;
+        do begin
+            @(posedge fabric_clk);
+        end while (s_axis_tready !== 1'b1);
+        open_time = $realtime;
+        expect_beat(response_header(OP_STOP, ST_NOT_RUNNING, 16'h0000), 1'b1,
+                    "STOP after a core reset");
+        if (place_armed || place_time != open_time)
+            fail($sformatf("STOP after a core reset taken at %0.3f ns, the port opened at %0.3f ns",
+                           place_time, open_time));
+        place_counting = 1'b0;
+        read_status(status);
+        if (status !== 32'd0)
+            fail($sformatf("STOP after a core reset: STATUS %h", status));
+        reg_expect(REG_EPOCH_PERIODS, 32'd0, "EPOCH_PERIODS after a core reset");
+        pause_at  = 32'd0;
+        streaming = 1'b1;
+    endtask
+
+    task automatic run_stop_at_end();
+        tx_gap        = 0;
+        rx_ready_rate = 1024;
+        valid_gap     = 0;
+        stream_select = STREAM_NOISE;
+        pause_stream_at(sent_count + 32'd1);
+
+        end_setup("PERIODS end, lane 0", 10'd3, 36'hC_CCCC_CCCD, 2, -1, -1, 0);
+        end_sweep();
+        end_setup("PERIODS end, lane 1", 10'd3, 36'hC_CCCC_CCCD, 3, -1, -1, 1);
+        end_sweep();
+        end_setup("pending STOP, lane 1", 10'd3, 36'hC_CCCC_CCCD, 8, 26, -1, 1);
+        end_sweep();
+        end_setup("pending STOP, lane 0", 10'd3, 36'hC_CCCC_CCCD, 8, 18, -1, 0);
+        end_sweep();
+        end_stop(40, 1'b1);
+        end_stop(6, 1'b1);
+        stop_after_core_reset();
+
+        end_one_period();
+    endtask
+
+    // ------------------------------------------------------------------------
     // reset_core
     // ------------------------------------------------------------------------
 
@@ -2161,7 +2622,7 @@
             "same_counter":    run_limit_us = 800;
             "idle":            run_limit_us = 600;
             "fold_nco":        run_limit_us = 1000;
-            "stop_cases":      run_limit_us = 1200;
+            "stop_cases":      run_limit_us = 2500;
             "reset_core":      run_limit_us = 1200;
             "reset_fabric":    run_limit_us = 1000;
             "resets_together": run_limit_us = 800;
