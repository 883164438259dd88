// ============================================================================
// batten_sqm.v   Batten-SQM chip-domain and spectral analyzer
// ============================================================================

module batten_sqm #(
    parameter BFLY_MULTS = 4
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
    output wire        s_axis_tready,
    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset_n;
    wire fabric_reset_n;

    sqm_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    sqm_reset_sync u_fabric_reset_sync (
        .clk       (fabric_clk),
        .rst_in_n  (fabric_rst_n),
        .test_mode (test_mode),
        .rst_out_n (fabric_reset_n)
    );

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Control and registers
    // ------------------------------------------------------------------------

    wire        in_valid;
    wire [31:0] in_sample;
    wire        unit_en;
    wire        epoch_active;
    wire        epoch_start;
    wire        nco_load;
    wire        stop_at_wrap;
    wire        stop_now;
    wire        clear_active;
    wire [8:0]  clear_address;
    wire [2:0]  state;
    wire [31:0] status;
    wire [31:0] valid_count;
    wire [31:0] epoch_start_index;
    wire [31:0] epoch_frames;

    wire        cmd_start;
    wire        cmd_start_at_count;
    wire        cmd_start_keep;
    wire        cmd_stop;
    wire        dump_active;

    wire [31:0] carr_freq;
    wire [31:0] carr_phase;
    wire [35:0] code_rate;
    wire [9:0]  code_len;
    wire [31:0] code_phase;
    wire [11:0] periods;
    wire [31:0] start_count;

    wire        mem_active;
    wire [2:0]  mem_select;
    wire        mem_request;
    wire        mem_write;
    wire [11:0] mem_index;
    wire [31:0] mem_write_data;
    wire [31:0] fold_mem_data;
    wire [31:0] eye_mem_data;
    wire [31:0] snapshot_mem_data;
    wire [31:0] welch_mem_data;

    wire        first_wrap_seen;
    wire        accum_ended;
    wire [11:0] period_count;
    wire        fold_saturated;
    wire        eye_saturated;
    wire        welch_saturated;
    wire        fold_busy;
    wire        eye_busy;
    wire        transform_busy;
    wire        frame_added;

    sqm_control u_control (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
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

    sqm_packet u_packet (
        .core_clk           (core_clk),
        .core_rst_n         (core_reset_n),
        .fabric_clk         (fabric_clk),
        .fabric_rst_n       (fabric_reset_n),
        .scan_en            (scan_en),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tready      (s_axis_tready),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_tready      (m_axis_tready),
        .state              (state),
        .status             (status),
        .valid_count        (valid_count),
        .epoch_start_index  (epoch_start_index),
        .epoch_periods      (period_count),
        .epoch_frames       (epoch_frames),
        .cmd_start          (cmd_start),
        .cmd_start_at_count (cmd_start_at_count),
        .cmd_start_keep     (cmd_start_keep),
        .cmd_stop           (cmd_stop),
        .dump_active        (dump_active),
        .carr_freq          (carr_freq),
        .carr_phase         (carr_phase),
        .code_rate          (code_rate),
        .code_len           (code_len),
        .code_phase         (code_phase),
        .periods            (periods),
        .start_count        (start_count),
        .mem_active         (mem_active),
        .mem_select         (mem_select),
        .mem_request        (mem_request),
        .mem_write          (mem_write),
        .mem_index          (mem_index),
        .mem_write_data     (mem_write_data),
        .fold_mem_data      (fold_mem_data),
        .eye_mem_data       (eye_mem_data),
        .snapshot_mem_data  (snapshot_mem_data),
        .welch_mem_data     (welch_mem_data)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    sqm_input u_input (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .unit_en   (unit_en),
        .smp_valid (smp_valid),
        .smp_i0    (smp_i0),
        .smp_q0    (smp_q0),
        .smp_i1    (smp_i1),
        .smp_q1    (smp_q1),
        .in_valid  (in_valid),
        .in_sample (in_sample)
    );

    wire        incr_take;
    wire        fe_valid;
    wire [1:0]  fe_accumulate;
    wire [1:0]  fe_first;
    wire [9:0]  fe_bin0;
    wire [9:0]  fe_bin1;
    wire [3:0]  fe_phase0;
    wire [3:0]  fe_phase1;
    wire [11:0] fe_i0;
    wire [11:0] fe_q0;
    wire [11:0] fe_i1;
    wire [11:0] fe_q1;
    wire [31:0] fe_raw;

    sqm_code_nco u_code_nco (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .unit_en         (unit_en),
        .epoch_active    (epoch_active),
        .epoch_start     (epoch_start),
        .in_valid        (in_valid),
        .nco_load        (nco_load),
        .code_rate       (code_rate),
        .code_len        (code_len),
        .code_phase      (code_phase),
        .periods         (periods),
        .stop_at_wrap    (stop_at_wrap),
        .stop_now        (stop_now),
        .incr_take       (incr_take),
        .first_wrap_seen (first_wrap_seen),
        .accum_ended     (accum_ended),
        .period_count    (period_count),
        .fe_valid        (fe_valid),
        .fe_accumulate   (fe_accumulate),
        .fe_first        (fe_first),
        .fe_bin0         (fe_bin0),
        .fe_bin1         (fe_bin1),
        .fe_phase0       (fe_phase0),
        .fe_phase1       (fe_phase1)
    );

    sqm_wipeoff u_wipeoff (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .unit_en      (unit_en),
        .epoch_active (epoch_active),
        .in_valid     (in_valid),
        .in_sample    (in_sample),
        .nco_load     (nco_load),
        .incr_take    (incr_take),
        .carr_freq    (carr_freq),
        .carr_phase   (carr_phase),
        .fe_i0        (fe_i0),
        .fe_q0        (fe_q0),
        .fe_i1        (fe_i1),
        .fe_q1        (fe_q1),
        .fe_raw       (fe_raw)
    );

    // ------------------------------------------------------------------------
    // Fold
    // ------------------------------------------------------------------------

    wire        fold0_enable;
    wire        fold0_read;
    wire        fold0_write;
    wire [8:0]  fold0_address;
    wire [63:0] fold0_write_data;
    wire [63:0] fold0_write_mask;
    wire [63:0] fold0_read_data;
    wire        fold1_enable;
    wire        fold1_read;
    wire        fold1_write;
    wire [8:0]  fold1_address;
    wire [63:0] fold1_write_data;
    wire [63:0] fold1_write_mask;
    wire [63:0] fold1_read_data;

    sqm_fold u_fold (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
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
        .mem_read_data    (fold_mem_data),
        .saturated        (fold_saturated),
        .busy             (fold_busy),
        .bank0_enable     (fold0_enable),
        .bank0_read       (fold0_read),
        .bank0_write      (fold0_write),
        .bank0_address    (fold0_address),
        .bank0_write_data (fold0_write_data),
        .bank0_write_mask (fold0_write_mask),
        .bank0_read_data  (fold0_read_data),
        .bank1_enable     (fold1_enable),
        .bank1_read       (fold1_read),
        .bank1_write      (fold1_write),
        .bank1_address    (fold1_address),
        .bank1_write_data (fold1_write_data),
        .bank1_write_mask (fold1_write_mask),
        .bank1_read_data  (fold1_read_data)
    );

    sqm_sram_1p512 #(.WIDTH(64)) u_fold_ram0 (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (fold0_enable),
        .read       (fold0_read),
        .write      (fold0_write),
        .address    (fold0_address),
        .write_data (fold0_write_data),
        .write_mask (fold0_write_mask),
        .read_data  (fold0_read_data)
    );

    sqm_sram_1p512 #(.WIDTH(64)) u_fold_ram1 (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (fold1_enable),
        .read       (fold1_read),
        .write      (fold1_write),
        .address    (fold1_address),
        .write_data (fold1_write_data),
        .write_mask (fold1_write_mask),
        .read_data  (fold1_read_data)
    );

    // ------------------------------------------------------------------------
    // Eye statistics
    // ------------------------------------------------------------------------

    wire        eye0_enable;
    wire        eye0_read;
    wire [8:0]  eye0_read_address;
    wire [31:0] eye0_read_data;
    wire        eye0_write;
    wire [8:0]  eye0_write_address;
    wire [31:0] eye0_write_data;
    wire        eye1_enable;
    wire        eye1_read;
    wire [8:0]  eye1_read_address;
    wire [31:0] eye1_read_data;
    wire        eye1_write;
    wire [8:0]  eye1_write_address;
    wire [31:0] eye1_write_data;

    sqm_eye u_eye (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .unit_en            (unit_en),
        .epoch_active       (epoch_active),
        .fe_valid           (fe_valid),
        .fe_accumulate      (fe_accumulate),
        .fe_i0              (fe_i0),
        .fe_i1              (fe_i1),
        .fe_phase0          (fe_phase0),
        .fe_phase1          (fe_phase1),
        .clear_active       (clear_active),
        .clear_address      (clear_address),
        .mem_active         (mem_active),
        .mem_select         (mem_select),
        .mem_request        (mem_request),
        .mem_write          (mem_write),
        .mem_index          (mem_index),
        .mem_write_data     (mem_write_data),
        .mem_read_data      (eye_mem_data),
        .saturated          (eye_saturated),
        .busy               (eye_busy),
        .lane0_enable        (eye0_enable),
        .lane0_read          (eye0_read),
        .lane0_read_address  (eye0_read_address),
        .lane0_read_data     (eye0_read_data),
        .lane0_write         (eye0_write),
        .lane0_write_address (eye0_write_address),
        .lane0_write_data    (eye0_write_data),
        .lane1_enable        (eye1_enable),
        .lane1_read          (eye1_read),
        .lane1_read_address  (eye1_read_address),
        .lane1_read_data     (eye1_read_data),
        .lane1_write         (eye1_write),
        .lane1_write_address (eye1_write_address),
        .lane1_write_data    (eye1_write_data)
    );

    sqm_sram_2p #(.ADDRESS_BITS(9)) u_eye_ram0 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .enable        (eye0_enable),
        .read          (eye0_read),
        .read_address  (eye0_read_address),
        .read_data     (eye0_read_data),
        .write         (eye0_write),
        .write_address (eye0_write_address),
        .write_data    (eye0_write_data)
    );

    sqm_sram_2p #(.ADDRESS_BITS(9)) u_eye_ram1 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .enable        (eye1_enable),
        .read          (eye1_read),
        .read_address  (eye1_read_address),
        .read_data     (eye1_read_data),
        .write         (eye1_write),
        .write_address (eye1_write_address),
        .write_data    (eye1_write_data)
    );

    // ------------------------------------------------------------------------
    // Snapshot
    // ------------------------------------------------------------------------

    wire        snapshot_ready;
    wire        snapshot_read;
    wire [8:0]  snapshot_read_address;
    wire [31:0] snapshot_read_data;
    wire        snapshot_ram_enable;
    wire        snapshot_ram_read;
    wire        snapshot_ram_write;
    wire [8:0]  snapshot_ram_address;
    wire [31:0] snapshot_ram_write_data;
    wire [31:0] snapshot_ram_write_mask;
    wire [31:0] snapshot_ram_read_data;

    sqm_snapshot #(.BFLY_MULTS(BFLY_MULTS)) u_snapshot (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .unit_en            (unit_en),
        .epoch_active       (epoch_active),
        .epoch_start        (epoch_start),
        .fe_valid           (fe_valid),
        .fe_accumulate      (fe_accumulate),
        .fe_raw             (fe_raw),
        .snapshot_ready     (snapshot_ready),
        .read               (snapshot_read),
        .read_address       (snapshot_read_address),
        .read_data          (snapshot_read_data),
        .mem_active         (mem_active),
        .mem_select         (mem_select),
        .mem_request        (mem_request),
        .mem_write          (mem_write),
        .mem_index          (mem_index),
        .mem_write_data     (mem_write_data),
        .mem_read_data      (snapshot_mem_data),
        .ram_enable         (snapshot_ram_enable),
        .ram_read           (snapshot_ram_read),
        .ram_write          (snapshot_ram_write),
        .ram_address        (snapshot_ram_address),
        .ram_write_data     (snapshot_ram_write_data),
        .ram_write_mask     (snapshot_ram_write_mask),
        .ram_read_data      (snapshot_ram_read_data)
    );

    sqm_sram_1p512 #(.WIDTH(32)) u_snapshot_ram (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (snapshot_ram_enable),
        .read       (snapshot_ram_read),
        .write      (snapshot_ram_write),
        .address    (snapshot_ram_address),
        .write_data (snapshot_ram_write_data),
        .write_mask (snapshot_ram_write_mask),
        .read_data  (snapshot_ram_read_data)
    );

    // ------------------------------------------------------------------------
    // Transform
    // ------------------------------------------------------------------------

    wire        power_valid;
    wire [8:0]  power_bin;
    wire [23:0] power_value;
    wire        power_last;

    wire        fft0_enable;
    wire        fft0_read;
    wire [7:0]  fft0_read_address;
    wire [31:0] fft0_read_data;
    wire        fft0_write;
    wire [7:0]  fft0_write_address;
    wire [31:0] fft0_write_data;
    wire        fft1_enable;
    wire        fft1_read;
    wire [7:0]  fft1_read_address;
    wire [31:0] fft1_read_data;
    wire        fft1_write;
    wire [7:0]  fft1_write_address;
    wire [31:0] fft1_write_data;

    sqm_transform #(.BFLY_MULTS(BFLY_MULTS)) u_transform (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .unit_en               (unit_en),
        .epoch_active          (epoch_active),
        .epoch_start           (epoch_start),
        .snapshot_ready        (snapshot_ready),
        .snapshot_read         (snapshot_read),
        .snapshot_read_address (snapshot_read_address),
        .snapshot_read_data    (snapshot_read_data),
        .busy                  (transform_busy),
        .power_valid           (power_valid),
        .power_bin             (power_bin),
        .power_value           (power_value),
        .power_last            (power_last),
        .bank0_enable          (fft0_enable),
        .bank0_read            (fft0_read),
        .bank0_read_address    (fft0_read_address),
        .bank0_read_data       (fft0_read_data),
        .bank0_write           (fft0_write),
        .bank0_write_address   (fft0_write_address),
        .bank0_write_data      (fft0_write_data),
        .bank1_enable          (fft1_enable),
        .bank1_read            (fft1_read),
        .bank1_read_address    (fft1_read_address),
        .bank1_read_data       (fft1_read_data),
        .bank1_write           (fft1_write),
        .bank1_write_address   (fft1_write_address),
        .bank1_write_data      (fft1_write_data)
    );

    sqm_sram_2p #(.ADDRESS_BITS(8)) u_fft_ram0 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .enable        (fft0_enable),
        .read          (fft0_read),
        .read_address  (fft0_read_address),
        .read_data     (fft0_read_data),
        .write         (fft0_write),
        .write_address (fft0_write_address),
        .write_data    (fft0_write_data)
    );

    sqm_sram_2p #(.ADDRESS_BITS(8)) u_fft_ram1 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .enable        (fft1_enable),
        .read          (fft1_read),
        .read_address  (fft1_read_address),
        .read_data     (fft1_read_data),
        .write         (fft1_write),
        .write_address (fft1_write_address),
        .write_data    (fft1_write_data)
    );

    // ------------------------------------------------------------------------
    // Welch accumulation
    // ------------------------------------------------------------------------

    wire        welch_ram_enable;
    wire        welch_ram_read;
    wire        welch_ram_write;
    wire [8:0]  welch_ram_address;
    wire [63:0] welch_ram_write_data;
    wire [63:0] welch_ram_write_mask;
    wire [63:0] welch_ram_read_data;

    sqm_welch u_welch (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .unit_en        (unit_en),
        .epoch_active   (epoch_active),
        .power_valid    (power_valid),
        .power_bin      (power_bin),
        .power_value    (power_value),
        .power_last     (power_last),
        .clear_active   (clear_active),
        .clear_address  (clear_address),
        .mem_active     (mem_active),
        .mem_select     (mem_select),
        .mem_request    (mem_request),
        .mem_write      (mem_write),
        .mem_index      (mem_index),
        .mem_write_data (mem_write_data),
        .mem_read_data  (welch_mem_data),
        .saturated      (welch_saturated),
        .frame_added    (frame_added),
        .ram_enable     (welch_ram_enable),
        .ram_read       (welch_ram_read),
        .ram_write      (welch_ram_write),
        .ram_address    (welch_ram_address),
        .ram_write_data (welch_ram_write_data),
        .ram_write_mask (welch_ram_write_mask),
        .ram_read_data  (welch_ram_read_data)
    );

    sqm_sram_1p512 #(.WIDTH(64)) u_welch_ram (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (welch_ram_enable),
        .read       (welch_ram_read),
        .write      (welch_ram_write),
        .address    (welch_ram_address),
        .write_data (welch_ram_write_data),
        .write_mask (welch_ram_write_mask),
        .read_data  (welch_ram_read_data)
    );

endmodule
