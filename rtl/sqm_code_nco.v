// ============================================================================
// sqm_code_nco.v   Code NCO, code periods and accumulate flags
// ============================================================================

module sqm_code_nco (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        unit_en,
    input  wire        epoch_active,
    input  wire        epoch_start,
    input  wire        in_valid,
    input  wire        nco_load,
    input  wire [35:0] code_rate,
    input  wire [9:0]  code_len,
    input  wire [31:0] code_phase,
    input  wire [11:0] periods,
    input  wire        stop_at_wrap,
    input  wire        stop_now,
    output reg         incr_take,
    output reg         first_wrap_seen,
    output reg         accum_ended,
    output reg  [11:0] period_count,
    output reg         fe_valid,
    output reg  [1:0]  fe_accumulate,
    output reg  [1:0]  fe_first,
    output reg  [9:0]  fe_bin0,
    output reg  [9:0]  fe_bin1,
    output reg  [3:0]  fe_phase0,
    output reg  [3:0]  fe_phase1
);

    localparam MODE_ALIGN      = 2'd0;
    localparam MODE_ACCUMULATE = 2'd1;
    localparam MODE_DONE       = 2'd2;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire gated_clk;

    // epoch_start is added so that the per-epoch state is cleared even if
    // unit_en rises only in the cycle after the pulse.
    sqm_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (unit_en | epoch_start),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Phase step
    // ------------------------------------------------------------------------

    reg  [47:0] phase;
    reg  [35:0] rate;
    reg         loaded;
    reg         wrapped;

    wire        step     = in_valid & (loaded | nco_load) & epoch_active;
    wire [35:0] rate_now = incr_take ? code_rate : rate;

    // The rate is below one chip, so each sum moves the chip index by at
    // most one. The index compares are made beside the fraction adders.
    wire [9:0]  chip           = phase[47:38];
    wire [9:0]  chip_up        = chip + 10'd1;
    wire        chip_at_len    = chip == code_len;
    wire        chip_up_at_len = chip_up == code_len;
    wire        length_one     = code_len == 10'd1;

    wire [38:0] lane1_fraction = {1'b0, phase[37:0]} + {3'd0, rate_now};
    wire [38:0] next_fraction  = {1'b0, phase[37:0]} + {2'd0, rate_now, 1'b0};

    wire        lane1_carry    = lane1_fraction[38];
    wire        next_carry     = next_fraction[38];
    wire        lane1_wrap     = lane1_carry ? chip_up_at_len : chip_at_len;
    wire        next_at_len    = next_carry ? chip_up_at_len : chip_at_len;
    wire [9:0]  next_sum_chip  = next_carry ? chip_up : chip;
    wire [9:0]  lane1_chip     = lane1_wrap ? 10'd0 : (lane1_carry ? chip_up : chip);

    // After a wrap between the lanes the second step counts from chip 0.
    // Only a start phase at chip CODE_LEN can make it reach chip 1, and
    // with a code length of 1 that is a second wrap in one cycle.
    wire        next_wrap      = lane1_wrap ? (~next_at_len & length_one) : next_at_len;
    wire [9:0]  next_chip      = lane1_wrap ? {9'd0, ~next_at_len & ~length_one} :
                                 next_at_len ? 10'd0 : next_sum_chip;

    // The start phase is loaded in every cycle before the epoch's first
    // one, which keeps nco_load out of the adders. CODE_PHASE cannot change
    // while an epoch runs.
    always @(posedge gated_clk) begin
        if (step) begin
            phase <= {next_chip, next_fraction[37:0]};
            rate  <= rate_now;
        end else if (!loaded) begin
            phase <= {code_phase, 16'd0};
        end
    end

    // A new rate is taken in every valid cycle up to the first wrap, and
    // after that only in the valid cycle that follows a cycle with a wrap.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded    <= 1'b0;
            wrapped   <= 1'b0;
            incr_take <= 1'b1;
        end else if (epoch_start || !epoch_active) begin
            loaded    <= 1'b0;
            wrapped   <= 1'b0;
            incr_take <= 1'b1;
        end else if (step) begin
            loaded    <= 1'b1;
            wrapped   <= wrapped | lane1_wrap | next_wrap;
            incr_take <= ~wrapped | lane1_wrap | next_wrap;
        end
    end

    // ------------------------------------------------------------------------
    // Step register
    // ------------------------------------------------------------------------

    reg        nco_valid;
    reg        nco_wrap_between;
    reg        nco_wrap_after;
    reg  [9:0] nco_bin0;
    reg  [9:0] nco_bin1;
    reg  [3:0] nco_phase0;
    reg  [3:0] nco_phase1;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_valid        <= 1'b0;
            nco_wrap_between <= 1'b0;
            nco_wrap_after   <= 1'b0;
        end else begin
            nco_valid        <= step & ~epoch_start;
            nco_wrap_between <= step & lane1_wrap;
            nco_wrap_after   <= step & next_wrap;
        end
    end

    always @(posedge gated_clk) begin
        nco_bin0   <= phase[47:38];
        nco_bin1   <= lane1_chip;
        nco_phase0 <= phase[37:34];
        nco_phase1 <= lane1_fraction[37:34];
    end

    // ------------------------------------------------------------------------
    // Periods and accumulation
    // ------------------------------------------------------------------------

    reg  [1:0]  mode;
    reg  [1:0]  mode_next;
    reg  [11:0] count_next;
    reg         seen_next;
    reg  [1:0]  accumulate_now;
    reg         wrap_pending;
    wire        ended_now = (mode != MODE_DONE) && (mode_next == MODE_DONE);

    // A stop takes effect before lane 0 of the pair at this stage, after a
    // wrap that closed the previous pair, so that wrap still counts.
    always @(*) begin
        mode_next  = mode;
        count_next = period_count;
        seen_next  = first_wrap_seen;

        if (stop_now)
            mode_next = MODE_DONE;
        accumulate_now[0] = nco_valid && (mode_next == MODE_ACCUMULATE);

        // Wrap between the lanes
        if (nco_valid && nco_wrap_between) begin
            seen_next = 1'b1;
            if (mode_next == MODE_ALIGN) begin
                mode_next = stop_at_wrap ? MODE_DONE : MODE_ACCUMULATE;
            end else if (mode_next == MODE_ACCUMULATE) begin
                count_next = count_next + 12'd1;
                if (stop_at_wrap || count_next == periods)
                    mode_next = MODE_DONE;
            end
        end
        accumulate_now[1] = nco_valid && (mode_next == MODE_ACCUMULATE);

        // Wrap after lane 1
        if (nco_valid && nco_wrap_after) begin
            seen_next = 1'b1;
            if (mode_next == MODE_ALIGN) begin
                mode_next = stop_at_wrap ? MODE_DONE : MODE_ACCUMULATE;
            end else if (mode_next == MODE_ACCUMULATE) begin
                count_next = count_next + 12'd1;
                if (stop_at_wrap || count_next == periods)
                    mode_next = MODE_DONE;
            end
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode            <= MODE_ALIGN;
            period_count    <= 12'd0;
            first_wrap_seen <= 1'b0;
            wrap_pending    <= 1'b0;
        end else if (epoch_start) begin
            mode            <= MODE_ALIGN;
            period_count    <= 12'd0;
            first_wrap_seen <= 1'b0;
            wrap_pending    <= 1'b0;
        end else if (epoch_active) begin
            mode            <= mode_next;
            period_count    <= count_next;
            first_wrap_seen <= seen_next;
            if (nco_valid)
                wrap_pending <= nco_wrap_after;
        end
    end

    // ------------------------------------------------------------------------
    // Bundle pipeline
    // ------------------------------------------------------------------------

    reg        period_valid;
    reg  [1:0] period_accumulate;
    reg  [1:0] period_first;
    reg  [9:0] period_bin0;
    reg  [9:0] period_bin1;
    reg  [3:0] period_phase0;
    reg  [3:0] period_phase1;

    reg        delay_valid;
    reg  [1:0] delay_accumulate;
    reg  [1:0] delay_first;
    reg  [9:0] delay_bin0;
    reg  [9:0] delay_bin1;
    reg  [3:0] delay_phase0;
    reg  [3:0] delay_phase1;

    // accum_ended follows the last accumulating bundle by one cycle
    reg  [2:0] ended_delay;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            period_valid      <= 1'b0;
            period_accumulate <= 2'd0;
            period_first      <= 2'd0;
            delay_valid       <= 1'b0;
            delay_accumulate  <= 2'd0;
            delay_first       <= 2'd0;
            fe_valid          <= 1'b0;
            fe_accumulate     <= 2'd0;
            fe_first          <= 2'd0;
            ended_delay       <= 3'd0;
            accum_ended       <= 1'b0;
        end else if (!epoch_active || epoch_start) begin
            period_valid      <= 1'b0;
            period_accumulate <= 2'd0;
            period_first      <= 2'd0;
            delay_valid       <= 1'b0;
            delay_accumulate  <= 2'd0;
            delay_first       <= 2'd0;
            fe_valid          <= 1'b0;
            fe_accumulate     <= 2'd0;
            fe_first          <= 2'd0;
            ended_delay       <= 3'd0;
            accum_ended       <= 1'b0;
        end else begin
            period_valid      <= nco_valid;
            period_accumulate <= accumulate_now;
            period_first      <= {nco_valid & nco_wrap_between, nco_valid & wrap_pending};
            delay_valid       <= period_valid;
            delay_accumulate  <= period_accumulate;
            delay_first       <= period_first;
            fe_valid          <= delay_valid;
            fe_accumulate     <= delay_accumulate;
            fe_first          <= delay_first;
            ended_delay       <= {ended_delay[1:0], ended_now};
            accum_ended       <= ended_delay[2];
        end
    end

    always @(posedge gated_clk) begin
        period_bin0   <= nco_bin0;
        period_bin1   <= nco_bin1;
        period_phase0 <= nco_phase0;
        period_phase1 <= nco_phase1;
        delay_bin0    <= period_bin0;
        delay_bin1    <= period_bin1;
        delay_phase0  <= period_phase0;
        delay_phase1  <= period_phase1;
        fe_bin0       <= delay_bin0;
        fe_bin1       <= delay_bin1;
        fe_phase0     <= delay_phase0;
        fe_phase1     <= delay_phase1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // A simulation may start from any state with the internal reset already
    // released, so the checks wait until a reset has acted
    reg reset_seen;

    initial
        reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (reset_seen && rst_n && nco_load)
            assert (in_valid && epoch_active && !epoch_start) else $error("nco_load outside a valid epoch cycle");
        if (reset_seen && rst_n && nco_load)
            assert (phase == {code_phase, 16'd0}) else $error("code phase not preloaded at nco_load");
    end
`endif

endmodule
