// ============================================================================
// sqm_control.v   Epoch states, clearing sweep and status
// ============================================================================

module sqm_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,

    input  wire        cmd_start,
    input  wire        cmd_start_at_count,
    input  wire        cmd_start_keep,
    input  wire        cmd_stop,
    input  wire [31:0] start_count,
    input  wire        dump_active,

    input  wire        first_wrap_seen,
    input  wire        accum_ended,
    input  wire        fold_busy,
    input  wire        eye_busy,
    input  wire        transform_busy,
    input  wire        frame_added,
    input  wire        fold_saturated,
    input  wire        eye_saturated,
    input  wire        welch_saturated,

    output wire [2:0]  state,
    output wire [31:0] status,
    output reg  [31:0] valid_count,
    output reg  [31:0] epoch_start_index,
    output reg  [31:0] epoch_frames,

    output reg         epoch_start,
    output wire        nco_load,
    output reg         stop_at_wrap,
    output reg         stop_now,
    output reg         clear_active,
    output reg  [8:0]  clear_address,
    output reg         unit_en,
    output reg         epoch_active
);

    localparam [2:0] STATE_IDLE         = 3'd0;
    localparam [2:0] STATE_CLEARING     = 3'd1;
    localparam [2:0] STATE_ARMED        = 3'd2;
    localparam [2:0] STATE_ALIGNING     = 3'd3;
    localparam [2:0] STATE_ACCUMULATING = 3'd4;
    localparam [2:0] STATE_DRAINING     = 3'd5;
    localparam [2:0] STATE_DUMPING      = 3'd6;

    // Draining waits this long after accumulation ends, then for every unit
    // to go idle, then a few cycles more for the last Welch write.
    localparam [4:0] DRAIN_CYCLES  = 5'd16;
    localparam [2:0] SETTLE_CYCLES = 3'd7;

    reg [2:0] epoch_state;
    reg [2:0] state_next;
    reg       at_count;
    reg       stop_after_clear;
    reg       fold_flag;
    reg       eye_flag;
    reg       welch_flag;
    reg       incomplete;
    reg       stop_pending;
    reg [4:0] drain_count;
    reg [2:0] settle_count;

    // ------------------------------------------------------------------------
    // Start condition
    // ------------------------------------------------------------------------

    // The compare is made a cycle ahead on the next count, which is safe
    // because START_COUNT cannot change between START and the armed state.
    reg count_reached;

    wire [31:0] valid_count_next = valid_count + {31'd0, in_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count_reached <= 1'b0;
        else
            count_reached <= (valid_count_next == start_count);
    end

    assign nco_load = (epoch_state == STATE_ARMED) & ~epoch_start & ~cmd_stop & in_valid
                    & (~at_count | count_reached);

    // ------------------------------------------------------------------------
    // Epoch states
    // ------------------------------------------------------------------------

    wire start_accepted = cmd_start & (epoch_state == STATE_IDLE);
    wire sweep_last     = clear_active & (clear_address == 9'd511);
    wire units_busy     = fold_busy | eye_busy | transform_busy;
    wire drain_done     = (drain_count == 5'd0) & ~units_busy & (settle_count == SETTLE_CYCLES);

    wire stop_in_accumulation = (epoch_state == STATE_ACCUMULATING) & cmd_stop & ~accum_ended;
    wire stop_at_once         = ((epoch_state == STATE_ARMED) | (epoch_state == STATE_ALIGNING)) & cmd_stop;

    always @(*) begin
        state_next = epoch_state;
        case (epoch_state)
            STATE_IDLE:
                if (cmd_start)
                    state_next = cmd_start_keep ? STATE_ARMED : STATE_CLEARING;
            STATE_CLEARING:
                if (sweep_last)
                    state_next = (stop_after_clear | cmd_stop) ? STATE_DRAINING : STATE_ARMED;
            STATE_ARMED:
                if (cmd_stop)
                    state_next = STATE_DRAINING;
                else if (nco_load)
                    state_next = STATE_ALIGNING;
            STATE_ALIGNING:
                if (cmd_stop || accum_ended)
                    state_next = STATE_DRAINING;
                else if (first_wrap_seen)
                    state_next = STATE_ACCUMULATING;
            STATE_ACCUMULATING:
                if (accum_ended)
                    state_next = STATE_DRAINING;
            STATE_DRAINING:
                if (drain_done)
                    state_next = STATE_IDLE;
            default:
                state_next = STATE_IDLE;
        endcase
    end

    wire enter_draining = (state_next == STATE_DRAINING) & (epoch_state != STATE_DRAINING);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_state  <= STATE_IDLE;
            epoch_active <= 1'b0;
            unit_en      <= 1'b0;
            epoch_start  <= 1'b0;
            stop_now     <= 1'b0;
        end else begin
            epoch_state  <= state_next;
            epoch_active <= (state_next != STATE_IDLE);
            unit_en      <= (state_next != STATE_IDLE) | epoch_active;
            epoch_start  <= start_accepted;
            stop_now     <= stop_at_once | (stop_in_accumulation & stop_pending);
        end
    end

    assign state = ((epoch_state == STATE_IDLE) && dump_active) ? STATE_DUMPING : epoch_state;

    // ------------------------------------------------------------------------
    // Clearing sweep
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active     <= 1'b0;
            clear_address    <= 9'd0;
            stop_after_clear <= 1'b0;
            at_count         <= 1'b0;
        end else begin
            if (epoch_start && epoch_state == STATE_CLEARING) begin
                clear_active  <= 1'b1;
                clear_address <= 9'd0;
            end else if (clear_active) begin
                clear_active  <= ~sweep_last;
                clear_address <= clear_address + 9'd1;
            end

            if (start_accepted)
                stop_after_clear <= 1'b0;
            else if (epoch_state == STATE_CLEARING && cmd_stop)
                stop_after_clear <= 1'b1;

            if (start_accepted)
                at_count <= cmd_start_at_count;
        end
    end

    // ------------------------------------------------------------------------
    // Draining
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count  <= 5'd0;
            settle_count <= 3'd0;
        end else begin
            if (enter_draining || (epoch_state == STATE_DRAINING && accum_ended))
                drain_count <= DRAIN_CYCLES;
            else if (drain_count != 5'd0)
                drain_count <= drain_count - 5'd1;

            if (epoch_state != STATE_DRAINING || drain_count != 5'd0 || units_busy || drain_done)
                settle_count <= 3'd0;
            else
                settle_count <= settle_count + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Stop requests
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_at_wrap <= 1'b0;
            stop_pending <= 1'b0;
            incomplete   <= 1'b0;
        end else if (start_accepted) begin
            stop_at_wrap <= 1'b0;
            stop_pending <= 1'b0;
            incomplete   <= 1'b0;
        end else begin
            if (epoch_state != STATE_ACCUMULATING || accum_ended)
                stop_at_wrap <= 1'b0;
            else if (cmd_stop)
                stop_at_wrap <= 1'b1;

            if (stop_in_accumulation)
                stop_pending <= 1'b1;

            if (stop_at_once || (stop_in_accumulation && stop_pending))
                incomplete <= 1'b1;
            else if (epoch_state == STATE_CLEARING && cmd_stop)
                incomplete <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Saturation flags
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_flag  <= 1'b0;
            eye_flag   <= 1'b0;
            welch_flag <= 1'b0;
        end else if (start_accepted) begin
            fold_flag  <= 1'b0;
            eye_flag   <= 1'b0;
            welch_flag <= 1'b0;
        end else begin
            fold_flag  <= fold_flag | fold_saturated;
            eye_flag   <= eye_flag | eye_saturated;
            welch_flag <= welch_flag | welch_saturated;
        end
    end

    assign status = {19'd0, stop_pending, incomplete, welch_flag, eye_flag, fold_flag, 5'd0, state};

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_count       <= 32'd0;
            epoch_start_index <= 32'd0;
            epoch_frames      <= 32'd0;
        end else begin
            valid_count <= valid_count_next;

            if (nco_load)
                epoch_start_index <= valid_count;

            if (start_accepted)
                epoch_frames <= 32'd0;
            else if (frame_added)
                epoch_frames <= epoch_frames + 32'd1;
        end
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

    always @(posedge clk)
        if (reset_seen && rst_n && cmd_start)
            assert (epoch_state == STATE_IDLE && !dump_active) else $error("START outside idle");

    always @(posedge clk)
        if (reset_seen && rst_n && dump_active)
            assert (epoch_state == STATE_IDLE) else $error("dump during an epoch");
`endif

endmodule
