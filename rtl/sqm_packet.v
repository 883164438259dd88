// ============================================================================
// sqm_packet.v   Packet port, registers and memory access
// ============================================================================

module sqm_packet (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire        scan_en,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

    input  wire [2:0]  state,
    input  wire [31:0] status,
    input  wire [31:0] valid_count,
    input  wire [31:0] epoch_start_index,
    input  wire [11:0] epoch_periods,
    input  wire [31:0] epoch_frames,
    output wire        cmd_start,
    output wire        cmd_start_at_count,
    output wire        cmd_start_keep,
    output wire        cmd_stop,
    output wire        dump_active,

    output wire [31:0] carr_freq,
    output wire [31:0] carr_phase,
    output wire [35:0] code_rate,
    output wire [9:0]  code_len,
    output wire [31:0] code_phase,
    output wire [11:0] periods,
    output wire [31:0] start_count,

    output wire        mem_active,
    output wire [2:0]  mem_select,
    output wire        mem_request,
    output wire        mem_write,
    output wire [11:0] mem_index,
    output wire [31:0] mem_write_data,
    input  wire [31:0] fold_mem_data,
    input  wire [31:0] eye_mem_data,
    input  wire [31:0] snapshot_mem_data,
    input  wire [31:0] welch_mem_data
);

    // ------------------------------------------------------------------------
    // Reset state of the other domain
    // ------------------------------------------------------------------------

    // Each side samples the other side's internal reset as data and never
    // uses it as a reset of its own flops.
    wire core_running_fabric;
    wire fabric_running_core;

    sqm_sync #(.STAGES(2), .WIDTH(1)) u_core_reset_state_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (core_rst_n),
        .q     (core_running_fabric)
    );

    sqm_sync #(.STAGES(2), .WIDTH(1)) u_fabric_reset_state_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fabric_rst_n),
        .q     (fabric_running_core)
    );

    wire core_in_reset   = ~core_running_fabric;
    wire fabric_in_reset = ~fabric_running_core;

    // ------------------------------------------------------------------------
    // Command path, fabric to core
    // ------------------------------------------------------------------------

    wire        command_write;
    wire [32:0] command_write_data;
    wire [4:0]  command_level;
    wire        command_read;
    wire        command_empty;
    wire [32:0] command_read_data;

    sqm_packet_receive u_receive (
        .clk           (fabric_clk),
        .rst_n         (fabric_rst_n),
        .core_in_reset (core_in_reset),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .fifo_level    (command_level),
        .fifo_write    (command_write),
        .fifo_data     (command_write_data)
    );

    sqm_async_fifo u_command_fifo (
        .write_clk    (fabric_clk),
        .write_rst_n  (fabric_rst_n),
        .scan_en      (scan_en),
        .write_hold   (core_in_reset),
        .write_enable (command_write),
        .write_data   (command_write_data),
        .write_level  (command_level),
        .read_clk     (core_clk),
        .read_rst_n   (core_rst_n),
        .read_hold    (fabric_in_reset),
        .read_enable  (command_read),
        .read_empty   (command_empty),
        .read_data    (command_read_data)
    );

    // ------------------------------------------------------------------------
    // Response path, core to fabric
    // ------------------------------------------------------------------------

    wire        response_write;
    wire [32:0] response_write_data;
    wire [4:0]  response_level;
    wire        response_full;
    wire        response_read;
    wire        response_empty;
    wire [32:0] response_read_data;

    sqm_async_fifo u_response_fifo (
        .write_clk    (core_clk),
        .write_rst_n  (core_rst_n),
        .scan_en      (scan_en),
        .write_hold   (fabric_in_reset),
        .write_enable (response_write),
        .write_data   (response_write_data),
        .write_level  (response_level),
        .read_clk     (fabric_clk),
        .read_rst_n   (fabric_rst_n),
        .read_hold    (core_in_reset),
        .read_enable  (response_read),
        .read_empty   (response_empty),
        .read_data    (response_read_data)
    );

    assign response_full = response_level[4];

    sqm_packet_transmit u_transmit (
        .clk           (fabric_clk),
        .rst_n         (fabric_rst_n),
        .core_in_reset (core_in_reset),
        .fifo_empty    (response_empty),
        .fifo_data     (response_read_data),
        .fifo_read     (response_read),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
    );

    // ------------------------------------------------------------------------
    // Decoder and registers
    // ------------------------------------------------------------------------

    wire        register_write;
    wire [3:0]  register_address;
    wire [31:0] register_write_data;
    wire [31:0] register_read_data;

    wire        memory_start;
    wire        memory_load;
    wire [2:0]  memory_number;
    wire [11:0] memory_first_index;
    wire [11:0] memory_word_count;
    wire [31:0] memory_load_data;
    wire        memory_word_valid;
    wire [31:0] memory_word;
    wire        memory_transfer_done;

    sqm_command_decoder u_decoder (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .fabric_in_reset      (fabric_in_reset),
        .command_empty        (command_empty),
        .command_data         (command_read_data),
        .command_read         (command_read),
        .response_full        (response_full),
        .response_write       (response_write),
        .response_data        (response_write_data),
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
        .clk               (core_clk),
        .rst_n             (core_rst_n),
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
        .periods           (periods),
        .start_count       (start_count)
    );

    // ------------------------------------------------------------------------
    // Memory dump and load
    // ------------------------------------------------------------------------

    sqm_dump_sequencer u_dump (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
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
