// ============================================================================
// shadows.v   Control shadows for the fold busy and drain mutants
// ============================================================================

// The fold copy gains busy_mutant, its busy as the mutant computes it. A
// second epoch control runs on that busy, and its outputs are compared with
// the design's in every step.
module formal_drain_shadow (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        cmd_start,
    input  wire        cmd_start_at_count,
    input  wire        cmd_start_keep,
    input  wire        cmd_stop,
    input  wire [31:0] start_count,
    input  wire        dump_active,
    input  wire        first_wrap_seen,
    input  wire        accum_ended,
    input  wire        eye_busy,
    input  wire        transform_busy,
    input  wire        frame_added,
    input  wire        eye_saturated,
    input  wire        welch_saturated,
    input  wire        fe_valid,
    input  wire [1:0]  fe_accumulate,
    input  wire [1:0]  fe_first,
    input  wire [9:0]  fe_bin0,
    input  wire [9:0]  fe_bin1,
    input  wire [11:0] fe_i0,
    input  wire [11:0] fe_q0,
    input  wire [11:0] fe_i1,
    input  wire [11:0] fe_q1,
    input  wire        mem_active,
    input  wire [2:0]  mem_select,
    input  wire        mem_request,
    input  wire        mem_write,
    input  wire [11:0] mem_index,
    input  wire [31:0] mem_write_data,
    input  wire [63:0] bank0_read_data,
    input  wire [63:0] bank1_read_data
);

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire [2:0]  state;
    wire [31:0] status;
    wire [31:0] valid_count;
    wire [31:0] epoch_start_index;
    wire [31:0] epoch_frames;
    wire        epoch_start;
    wire        nco_load;
    wire        stop_at_wrap;
    wire        stop_now;
    wire        clear_active;
    wire [8:0]  clear_address;
    wire        unit_en;
    wire        epoch_active;

    wire        fold_busy;
    wire        fold_busy_mutant;
    wire        fold_saturated;

    wire [31:0] mem_read_data;
    wire        bank0_enable;
    wire        bank0_read;
    wire        bank0_write;
    wire [8:0]  bank0_address;
    wire [63:0] bank0_write_data;
    wire [63:0] bank0_write_mask;
    wire        bank1_enable;
    wire        bank1_read;
    wire        bank1_write;
    wire [8:0]  bank1_address;
    wire [63:0] bank1_write_data;
    wire [63:0] bank1_write_mask;

    sqm_control u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .in_valid           (in_valid),
        .cmd_start          (cmd_start),
        .cmd_start_at_count (cmd_start_at_count),
        .cmd_start_keep     (cmd_start_keep),
        .cmd_stop           (cmd_stop),
        .start_count        (start_count),
        .dump_active        (dump_active),
        .first_wrap_seen    (first_wrap_seen),
        .accum_ended        (accum_ended),
        .fold_busy          (fold_busy),
        .eye_busy           (eye_busy),
        .transform_busy     (transform_busy),
        .frame_added        (frame_added),
        .fold_saturated     (fold_saturated),
        .eye_saturated      (eye_saturated),
        .welch_saturated    (welch_saturated),
        .state              (state),
        .status             (status),
        .valid_count        (valid_count),
        .epoch_start_index  (epoch_start_index),
        .epoch_frames       (epoch_frames),
        .epoch_start        (epoch_start),
        .nco_load           (nco_load),
        .stop_at_wrap       (stop_at_wrap),
        .stop_now           (stop_now),
        .clear_active       (clear_active),
        .clear_address      (clear_address),
        .unit_en            (unit_en),
        .epoch_active       (epoch_active)
    );

    sqm_fold u_fold (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .unit_en          (unit_en),
        .epoch_active     (epoch_active),
        .fe_valid         (fe_valid),
        .fe_accumulate    (fe_accumulate),
        .fe_first         (fe_first),
        .fe_bin0          (fe_bin0),
        .fe_bin1          (fe_bin1),
        .fe_i0            (fe_i0),
        .fe_q0            (fe_q0),
        .fe_i1            (fe_i1),
        .fe_q1            (fe_q1),
        .clear_active     (clear_active),
        .clear_address    (clear_address),
        .mem_active       (mem_active),
        .mem_select       (mem_select),
        .mem_request      (mem_request),
        .mem_write        (mem_write),
        .mem_index        (mem_index),
        .mem_write_data   (mem_write_data),
        .mem_read_data    (mem_read_data),
        .saturated        (fold_saturated),
        .busy             (fold_busy),
        .busy_mutant      (fold_busy_mutant),
        .bank0_enable     (bank0_enable),
        .bank0_read       (bank0_read),
        .bank0_write      (bank0_write),
        .bank0_address    (bank0_address),
        .bank0_write_data (bank0_write_data),
        .bank0_write_mask (bank0_write_mask),
        .bank0_read_data  (bank0_read_data),
        .bank1_enable     (bank1_enable),
        .bank1_read       (bank1_read),
        .bank1_write      (bank1_write),
        .bank1_address    (bank1_address),
        .bank1_write_data (bank1_write_data),
        .bank1_write_mask (bank1_write_mask),
        .bank1_read_data  (bank1_read_data)
    );

    // ------------------------------------------------------------------------
    // Shadow control
    // ------------------------------------------------------------------------

    wire [2:0]  shadow_state;
    wire [31:0] shadow_status;
    wire [31:0] shadow_valid_count;
    wire [31:0] shadow_epoch_start_index;
    wire [31:0] shadow_epoch_frames;
    wire        shadow_epoch_start;
    wire        shadow_nco_load;
    wire        shadow_stop_at_wrap;
    wire        shadow_stop_now;
    wire        shadow_clear_active;
    wire [8:0]  shadow_clear_address;
    wire        shadow_unit_en;
    wire        shadow_epoch_active;

    sqm_control u_control_shadow (
        .clk                (clk),
        .rst_n              (rst_n),
        .in_valid           (in_valid),
        .cmd_start          (cmd_start),
        .cmd_start_at_count (cmd_start_at_count),
        .cmd_start_keep     (cmd_start_keep),
        .cmd_stop           (cmd_stop),
        .start_count        (start_count),
        .dump_active        (dump_active),
        .first_wrap_seen    (first_wrap_seen),
        .accum_ended        (accum_ended),
        .fold_busy          (fold_busy_mutant),
        .eye_busy           (eye_busy),
        .transform_busy     (transform_busy),
        .frame_added        (frame_added),
        .fold_saturated     (fold_saturated),
        .eye_saturated      (eye_saturated),
        .welch_saturated    (welch_saturated),
        .state              (shadow_state),
        .status             (shadow_status),
        .valid_count        (shadow_valid_count),
        .epoch_start_index  (shadow_epoch_start_index),
        .epoch_frames       (shadow_epoch_frames),
        .epoch_start        (shadow_epoch_start),
        .nco_load           (shadow_nco_load),
        .stop_at_wrap       (shadow_stop_at_wrap),
        .stop_now           (shadow_stop_now),
        .clear_active       (shadow_clear_active),
        .clear_address      (shadow_clear_address),
        .unit_en            (shadow_unit_en),
        .epoch_active       (shadow_epoch_active)
    );

    formal_shadow_check u_shadow_check (
        .expected ({109'd0, state, status, valid_count, epoch_start_index, epoch_frames, epoch_start,
                    nco_load, stop_at_wrap, stop_now, clear_active, clear_address, unit_en, epoch_active}),
        .actual   ({109'd0, shadow_state, shadow_status, shadow_valid_count, shadow_epoch_start_index,
                    shadow_epoch_frames, shadow_epoch_start, shadow_nco_load, shadow_stop_at_wrap,
                    shadow_stop_now, shadow_clear_active, shadow_clear_address, shadow_unit_en,
                    shadow_epoch_active})
    );

endmodule

// ----------------------------------------------------------------------------
// Epoch control and its mutant copy
// ----------------------------------------------------------------------------

// The mutant copy of the epoch control, sqm_control_mutant, sees the
// design's inputs, and its outputs are compared with the design's. Every
// input of the control is free.
module formal_control_shadow (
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
    input  wire        welch_saturated
);

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire [2:0]  state;
    wire [31:0] status;
    wire [31:0] valid_count;
    wire [31:0] epoch_start_index;
    wire [31:0] epoch_frames;
    wire        epoch_start;
    wire        nco_load;
    wire        stop_at_wrap;
    wire        stop_now;
    wire        clear_active;
    wire [8:0]  clear_address;
    wire        unit_en;
    wire        epoch_active;

    sqm_control u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .in_valid           (in_valid),
        .cmd_start          (cmd_start),
        .cmd_start_at_count (cmd_start_at_count),
        .cmd_start_keep     (cmd_start_keep),
        .cmd_stop           (cmd_stop),
        .start_count        (start_count),
        .dump_active        (dump_active),
        .first_wrap_seen    (first_wrap_seen),
        .accum_ended        (accum_ended),
        .fold_busy          (fold_busy),
        .eye_busy           (eye_busy),
        .transform_busy     (transform_busy),
        .frame_added        (frame_added),
        .fold_saturated     (fold_saturated),
        .eye_saturated      (eye_saturated),
        .welch_saturated    (welch_saturated),
        .state              (state),
        .status             (status),
        .valid_count        (valid_count),
        .epoch_start_index  (epoch_start_index),
        .epoch_frames       (epoch_frames),
        .epoch_start        (epoch_start),
        .nco_load           (nco_load),
        .stop_at_wrap       (stop_at_wrap),
        .stop_now           (stop_now),
        .clear_active       (clear_active),
        .clear_address      (clear_address),
        .unit_en            (unit_en),
        .epoch_active       (epoch_active)
    );

    // ------------------------------------------------------------------------
    // Shadow control
    // ------------------------------------------------------------------------

    wire [2:0]  shadow_state;
    wire [31:0] shadow_status;
    wire [31:0] shadow_valid_count;
    wire [31:0] shadow_epoch_start_index;
    wire [31:0] shadow_epoch_frames;
    wire        shadow_epoch_start;
    wire        shadow_nco_load;
    wire        shadow_stop_at_wrap;
    wire        shadow_stop_now;
    wire        shadow_clear_active;
    wire [8:0]  shadow_clear_address;
    wire        shadow_unit_en;
    wire        shadow_epoch_active;

    sqm_control_mutant u_control_shadow (
        .clk                (clk),
        .rst_n              (rst_n),
        .in_valid           (in_valid),
        .cmd_start          (cmd_start),
        .cmd_start_at_count (cmd_start_at_count),
        .cmd_start_keep     (cmd_start_keep),
        .cmd_stop           (cmd_stop),
        .start_count        (start_count),
        .dump_active        (dump_active),
        .first_wrap_seen    (first_wrap_seen),
        .accum_ended        (accum_ended),
        .fold_busy          (fold_busy),
        .eye_busy           (eye_busy),
        .transform_busy     (transform_busy),
        .frame_added        (frame_added),
        .fold_saturated     (fold_saturated),
        .eye_saturated      (eye_saturated),
        .welch_saturated    (welch_saturated),
        .state              (shadow_state),
        .status             (shadow_status),
        .valid_count        (shadow_valid_count),
        .epoch_start_index  (shadow_epoch_start_index),
        .epoch_frames       (shadow_epoch_frames),
        .epoch_start        (shadow_epoch_start),
        .nco_load           (shadow_nco_load),
        .stop_at_wrap       (shadow_stop_at_wrap),
        .stop_now           (shadow_stop_now),
        .clear_active       (shadow_clear_active),
        .clear_address      (shadow_clear_address),
        .unit_en            (shadow_unit_en),
        .epoch_active       (shadow_epoch_active)
    );

    formal_shadow_check u_shadow_check (
        .expected ({109'd0, state, status, valid_count, epoch_start_index, epoch_frames, epoch_start,
                    nco_load, stop_at_wrap, stop_now, clear_active, clear_address, unit_en, epoch_active}),
        .actual   ({109'd0, shadow_state, shadow_status, shadow_valid_count, shadow_epoch_start_index,
                    shadow_epoch_frames, shadow_epoch_start, shadow_nco_load, shadow_stop_at_wrap,
                    shadow_stop_now, shadow_clear_active, shadow_clear_address, shadow_unit_en,
                    shadow_epoch_active})
    );

endmodule
