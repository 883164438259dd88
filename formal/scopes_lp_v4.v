// ============================================================================
// scopes_lp_v4.v   Command groups of the low-power respin, version 4
// ============================================================================

// ----------------------------------------------------------------------------
// Command decoder alone
// ----------------------------------------------------------------------------

// In sqm_packet the decoder's gate_clk comes from the packet unit gate,
// which is open whenever word_load is, so here it is the core clock
module formal_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        fabric_in_reset,
    input  wire        command_empty,
    input  wire [32:0] command_data,
    input  wire        response_full,
    input  wire [2:0]  state,
    input  wire [31:0] register_read_data,
    input  wire        memory_active,
    input  wire        memory_word_valid,
    input  wire [31:0] memory_word,
    input  wire        memory_transfer_done,
    output wire        word_load,
    output wire        command_read,
    output wire        response_write,
    output wire [32:0] response_data,
    output wire        cmd_start,
    output wire        cmd_start_at_count,
    output wire        cmd_start_keep,
    output wire        cmd_stop,
    output wire        register_write,
    output wire [3:0]  register_address,
    output wire [31:0] register_write_data,
    output wire        memory_start,
    output wire        memory_load,
    output wire [2:0]  memory_number,
    output wire [11:0] memory_first_index,
    output wire [12:0] memory_word_count,
    output wire [31:0] memory_load_data
);

    sqm_command_decoder u_decoder (
        .clk                  (clk),
        .rst_n                (rst_n),
        .gate_clk             (clk),
        .scan_en              (scan_en),
        .word_load            (word_load),
        .fabric_in_reset      (fabric_in_reset),
        .command_empty        (command_empty),
        .command_data         (command_data),
        .command_read         (command_read),
        .response_full        (response_full),
        .response_write       (response_write),
        .response_data        (response_data),
        .state                (state),
        .cmd_start            (cmd_start),
        .cmd_start_at_count   (cmd_start_at_count),
        .cmd_start_keep       (cmd_start_keep),
        .cmd_stop             (cmd_stop),
        .register_write       (register_write),
        .register_address     (register_address),
        .register_write_data  (register_write_data),
        .register_read_data   (register_read_data),
        .memory_start         (memory_start),
        .memory_load          (memory_load),
        .memory_number        (memory_number),
        .memory_first_index   (memory_first_index),
        .memory_word_count    (memory_word_count),
        .memory_load_data     (memory_load_data),
        .memory_active        (memory_active),
        .memory_word_valid    (memory_word_valid),
        .memory_word          (memory_word),
        .memory_transfer_done (memory_transfer_done)
    );

endmodule

// ----------------------------------------------------------------------------
// Core side of the packet unit
// ----------------------------------------------------------------------------

// sqm_packet without its FIFOs, framing and reset-state synchronizers. Their
// core-side outputs are free inputs here, shared by both copies of a miter.
// The cut parts are alike in both copies and are driven only by outputs of
// this group, so while these agree, both copies of u_packet agree.
module formal_packet_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        fabric_in_reset,
    input  wire        command_empty,
    input  wire [32:0] command_data,
    input  wire [4:0]  response_level,
    input  wire        response_accepted,
    input  wire [2:0]  state,
    input  wire [31:0] status,
    input  wire [31:0] valid_count,
    input  wire [31:0] epoch_start_index,
    input  wire [11:0] epoch_periods,
    input  wire [31:0] epoch_frames,
    input  wire [31:0] fold_mem_data,
    input  wire [31:0] eye_mem_data,
    input  wire [31:0] snapshot_mem_data,
    input  wire [31:0] welch_mem_data,
    output wire        unit_enable,
    output wire        command_read,
    output wire        response_write,
    output wire [32:0] response_data,
    output wire        cmd_start,
    output wire        cmd_start_at_count,
    output wire        cmd_start_keep,
    output wire        cmd_stop,
    output wire        dump_active,
    output wire [31:0] carr_freq,
    output wire [31:0] carr_phase,
    output wire [35:0] code_rate,
    output wire [10:0] code_len,
    output wire [31:0] code_phase,
    output wire        code_phase_high,
    output wire [19:0] sign_pattern,
    output wire [11:0] periods,
    output wire [31:0] start_count,
    output wire        mem_active,
    output wire [2:0]  mem_select,
    output wire        mem_request,
    output wire        mem_write,
    output wire [11:0] mem_index,
    output wire [31:0] mem_write_data
);

    // Unit gate
    wire unit_clk;
    wire decoder_load;
    wire dump_load;
    wire register_write;

    assign unit_enable = decoder_load | dump_load | response_accepted | register_write | ~rst_n;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (unit_enable),
        .scan_en   (scan_en),
        .gated_clk (unit_clk)
    );

    // Decoder and registers
    wire        response_full = response_level[4];
    wire [3:0]  register_address;
    wire [31:0] register_write_data;
    wire [31:0] register_read_data;

    wire        memory_start;
    wire        memory_load;
    wire [2:0]  memory_number;
    wire [11:0] memory_first_index;
    wire [12:0] memory_word_count;
    wire [31:0] memory_load_data;
    wire        memory_word_valid;
    wire [31:0] memory_word;
    wire        memory_transfer_done;

    sqm_command_decoder u_decoder (
        .clk                  (clk),
        .rst_n                (rst_n),
        .gate_clk             (unit_clk),
        .scan_en              (scan_en),
        .word_load            (decoder_load),
        .fabric_in_reset      (fabric_in_reset),
        .command_empty        (command_empty),
        .command_data         (command_data),
        .command_read         (command_read),
        .response_full        (response_full),
        .response_write       (response_write),
        .response_data        (response_data),
        .state                (state),
        .cmd_start            (cmd_start),
        .cmd_start_at_count   (cmd_start_at_count),
        .cmd_start_keep       (cmd_start_keep),
        .cmd_stop             (cmd_stop),
        .register_write       (register_write),
        .register_address     (register_address),
        .register_write_data  (register_write_data),
        .register_read_data   (register_read_data),
        .memory_start         (memory_start),
        .memory_load          (memory_load),
        .memory_number        (memory_number),
        .memory_first_index   (memory_first_index),
        .memory_word_count    (memory_word_count),
        .memory_load_data     (memory_load_data),
        .memory_active        (mem_active),
        .memory_word_valid    (memory_word_valid),
        .memory_word          (memory_word),
        .memory_transfer_done (memory_transfer_done)
    );

    sqm_register_file u_registers (
        .clk               (unit_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .write             (register_write),
        .address           (register_address),
        .write_data        (register_write_data),
        .read_data         (register_read_data),
        .status            (status),
        .valid_count       (valid_count),
        .epoch_start_index (epoch_start_index),
        .epoch_periods     (epoch_periods),
        .epoch_frames      (epoch_frames),
        .carr_freq         (carr_freq),
        .carr_phase        (carr_phase),
        .code_rate         (code_rate),
        .code_len          (code_len),
        .code_phase        (code_phase),
        .code_phase_high   (code_phase_high),
        .sign_pattern      (sign_pattern),
        .periods           (periods),
        .start_count       (start_count)
    );

    // Memory dump and load
    sqm_dump_sequencer u_dump (
        .clk               (clk),
        .rst_n             (rst_n),
        .gate_clk          (unit_clk),
        .scan_en           (scan_en),
        .word_load         (dump_load),
        .abort             (fabric_in_reset),
        .start             (memory_start),
        .load              (memory_load),
        .memory            (memory_number),
        .first_index       (memory_first_index),
        .word_count        (memory_word_count),
        .load_data         (memory_load_data),
        .response_level    (response_level),
        .response_write    (response_write),
        .word_valid        (memory_word_valid),
        .word_data         (memory_word),
        .transfer_done     (memory_transfer_done),
        .dump_active       (dump_active),
        .mem_active        (mem_active),
        .mem_select        (mem_select),
        .mem_request       (mem_request),
        .mem_write         (mem_write),
        .mem_index         (mem_index),
        .mem_write_data    (mem_write_data),
        .fold_mem_data     (fold_mem_data),
        .eye_mem_data      (eye_mem_data),
        .snapshot_mem_data (snapshot_mem_data),
        .welch_mem_data    (welch_mem_data)
    );

endmodule
