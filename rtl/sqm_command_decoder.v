// ============================================================================
// sqm_command_decoder.v   Command decode, execution and response framing
// ============================================================================

module sqm_command_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fabric_in_reset,

    input  wire        command_empty,
    input  wire [32:0] command_data,
    output wire        command_read,

    input  wire        response_full,
    output wire        response_write,
    output reg  [32:0] response_data,

    input  wire [2:0]  state,
    output reg         cmd_start,
    output reg         cmd_start_at_count,
    output reg         cmd_start_keep,
    output reg         cmd_stop,

    output wire        register_write,
    output wire [3:0]  register_address,
    output wire [31:0] register_write_data,
    input  wire [31:0] register_read_data,

    output wire        memory_start,
    output wire        memory_load,
    output wire [2:0]  memory_number,
    output wire [11:0] memory_first_index,
    output wire [11:0] memory_word_count,
    output wire [31:0] memory_load_data,
    input  wire        memory_active,
    input  wire        memory_word_valid,
    input  wire [31:0] memory_word,
    input  wire        memory_transfer_done
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    localparam [7:0] OPCODE_REG_WRITE = 8'h01;
    localparam [7:0] OPCODE_REG_READ  = 8'h02;
    localparam [7:0] OPCODE_START     = 8'h03;
    localparam [7:0] OPCODE_STOP      = 8'h04;
    localparam [7:0] OPCODE_DUMP      = 8'h05;
    localparam [7:0] OPCODE_LOAD      = 8'h06;

    localparam [7:0] STATUS_OK          = 8'd0;
    localparam [7:0] STATUS_BAD_OPCODE  = 8'd1;
    localparam [7:0] STATUS_BUSY        = 8'd2;
    localparam [7:0] STATUS_MALFORMED   = 8'd3;
    localparam [7:0] STATUS_BAD_ADDRESS = 8'd4;
    localparam [7:0] STATUS_BAD_VALUE   = 8'd5;
    localparam [7:0] STATUS_NOT_RUNNING = 8'd6;

    localparam [31:0] TRAILER = 32'hFF00_0000;

    localparam [3:0] PHASE_HEADER     = 4'd0;
    localparam [3:0] PHASE_DATA       = 4'd1;
    localparam [3:0] PHASE_DISCARD    = 4'd2;
    localparam [3:0] PHASE_EXECUTE    = 4'd3;
    localparam [3:0] PHASE_STOP_CHECK = 4'd4;
    localparam [3:0] PHASE_LOAD_WAIT  = 4'd5;
    localparam [3:0] PHASE_RESPOND    = 4'd6;
    localparam [3:0] PHASE_PAYLOAD    = 4'd7;
    localparam [3:0] PHASE_DUMP       = 4'd8;
    localparam [3:0] PHASE_TRAILER    = 4'd9;

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_DUMPING = 3'd6;

    reg [3:0]  phase;
    reg        beat_valid;
    reg [31:0] beat_data;
    reg        beat_last;
    reg [7:0]  opcode;
    reg [15:0] field;
    reg [31:0] data;
    reg [7:0]  status;
    reg        value_ok;
    reg [31:0] read_value;

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    wire receiving = (phase == PHASE_HEADER) | (phase == PHASE_DATA) | (phase == PHASE_DISCARD);
    wire consume   = beat_valid & receiving;

    assign command_read = ~fabric_in_reset & ~command_empty & (~beat_valid | consume);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else if (fabric_in_reset)
            beat_valid <= 1'b0;
        else
            beat_valid <= command_read | (beat_valid & ~consume);
    end

    always @(posedge clk) begin
        if (command_read) begin
            beat_data <= command_data[31:0];
            beat_last <= command_data[32];
        end
    end

    // ------------------------------------------------------------------------
    // Header checks
    // ------------------------------------------------------------------------

    wire [7:0] beat_opcode = beat_data[31:24];

    reg beat_known;
    reg beat_has_data;

    always @(*) begin
        case (beat_opcode)
            OPCODE_REG_WRITE: beat_known = (beat_data[23:16] == 8'd0);
            OPCODE_REG_READ:  beat_known = (beat_data[23:16] == 8'd0);
            OPCODE_START:     beat_known = (beat_data[23:2] == 22'd0);
            OPCODE_STOP:      beat_known = (beat_data[23:0] == 24'd0);
            OPCODE_DUMP:      beat_known = (beat_data[23:4] == 20'd0);
            OPCODE_LOAD:      beat_known = (beat_data[23:16] == 8'd0);
            default:          beat_known = 1'b0;
        endcase
    end

    always @(*) begin
        case (beat_opcode)
            OPCODE_REG_WRITE: beat_has_data = 1'b1;
            OPCODE_LOAD:      beat_has_data = 1'b1;
            default:          beat_has_data = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Value checks
    // ------------------------------------------------------------------------

    localparam [3:0] ADDRESS_CODE_RATE_HI = 4'h5;
    localparam [3:0] ADDRESS_CODE_LEN     = 4'h6;
    localparam [3:0] ADDRESS_PERIODS      = 4'h8;

    wire code_len_ok  = (beat_data[31:10] == 22'd0) & (beat_data[9:0] != 10'd0);
    wire periods_ok   = (beat_data != 32'd0) & (beat_data <= 32'd2048);
    wire rate_high_ok = (beat_data[31:4] == 28'd0);

    reg beat_value_ok;

    always @(*) begin
        case (field[3:0])
            ADDRESS_CODE_RATE_HI: beat_value_ok = rate_high_ok;
            ADDRESS_CODE_LEN:     beat_value_ok = code_len_ok;
            ADDRESS_PERIODS:      beat_value_ok = periods_ok;
            default:              beat_value_ok = 1'b1;
        endcase
    end

    // ------------------------------------------------------------------------
    // Command classification
    // ------------------------------------------------------------------------

    wire [3:0] address = field[3:0];

    wire address_valid = (field[15:4] == 12'd0) & (address <= 4'hD);

    reg address_read_only;
    reg address_epoch_locked;

    always @(*) begin
        case (address)
            4'h0, 4'h1, 4'hA, 4'hB, 4'hC, 4'hD: address_read_only = 1'b1;
            default:                            address_read_only = 1'b0;
        endcase
    end

    always @(*) begin
        case (address)
            4'h3, 4'h6, 4'h7, 4'h8, 4'h9: address_epoch_locked = 1'b1;
            default:                      address_epoch_locked = 1'b0;
        endcase
    end

    wire [3:0]  memory_field  = field[3:0];
    wire [11:0] load_word     = field[15:4];
    wire        memory_exists = (memory_field <= 4'd4);

    reg [11:0] memory_words;

    always @(*) begin
        case (memory_field)
            4'd0:    memory_words = 12'd2048;
            4'd4:    memory_words = 12'd1024;
            default: memory_words = 12'd512;
        endcase
    end

    wire running = (state != STATE_IDLE) & (state != STATE_DUMPING);

    reg [7:0] execute_status;

    always @(*) begin
        case (opcode)
            OPCODE_REG_WRITE:
                if (!address_valid || address_read_only)
                    execute_status = STATUS_BAD_ADDRESS;
                else if (address_epoch_locked && running)
                    execute_status = STATUS_BUSY;
                else if (!value_ok)
                    execute_status = STATUS_BAD_VALUE;
                else
                    execute_status = STATUS_OK;
            OPCODE_REG_READ:
                if (!address_valid)
                    execute_status = STATUS_BAD_ADDRESS;
                else
                    execute_status = STATUS_OK;
            OPCODE_START:
                if (running)
                    execute_status = STATUS_BUSY;
                else
                    execute_status = STATUS_OK;
            OPCODE_DUMP:
                if (!memory_exists)
                    execute_status = STATUS_BAD_ADDRESS;
                else if (running)
                    execute_status = STATUS_BUSY;
                else
                    execute_status = STATUS_OK;
            OPCODE_LOAD:
                if (!memory_exists || load_word >= memory_words)
                    execute_status = STATUS_BAD_ADDRESS;
                else if (running)
                    execute_status = STATUS_BUSY;
                else
                    execute_status = STATUS_OK;
            default:
                execute_status = STATUS_OK;
        endcase
    end

    // Memory users are never served side by side, so every command waits
    // until the memory port of the previous one has closed.
    wire execute    = (phase == PHASE_EXECUTE) & ~memory_active & ~fabric_in_reset;
    wire execute_ok = execute & (execute_status == STATUS_OK);

    // ------------------------------------------------------------------------
    // Response words
    // ------------------------------------------------------------------------

    wire status_ok        = (status == STATUS_OK);
    wire addressed        = (opcode == OPCODE_REG_WRITE) | (opcode == OPCODE_REG_READ);
    wire dump_accepted    = (opcode == OPCODE_DUMP) & status_ok;
    wire payload_follows  = ((opcode == OPCODE_REG_READ) & status_ok) | dump_accepted;

    reg [15:0] header_field;

    always @(*) begin
        if (addressed)
            header_field = field[15:0];
        else if (dump_accepted)
            header_field = {4'd0, memory_words};
        else
            header_field = 16'd0;
    end

    wire header_write  = (phase == PHASE_RESPOND) & ~response_full & ~fabric_in_reset;
    wire payload_write = (phase == PHASE_PAYLOAD) & ~response_full & ~fabric_in_reset;
    wire trailer_write = (phase == PHASE_TRAILER) & ~response_full & ~fabric_in_reset;
    wire dump_write    = (phase == PHASE_DUMP) & memory_word_valid & ~fabric_in_reset;

    assign response_write = header_write | payload_write | trailer_write | dump_write;

    always @(*) begin
        case (phase)
            PHASE_RESPOND: response_data = {~payload_follows, 1'b1, opcode[6:0], status, header_field};
            PHASE_PAYLOAD: response_data = {1'b0, read_value};
            PHASE_DUMP:    response_data = {1'b0, memory_word};
            default:       response_data = {1'b1, TRAILER};
        endcase
    end

    // ------------------------------------------------------------------------
    // Phase sequence
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_HEADER;
        end else if (fabric_in_reset) begin
            phase <= PHASE_HEADER;
        end else begin
            case (phase)
                PHASE_HEADER:
                    if (consume) begin
                        if (!beat_known)
                            phase <= beat_last ? PHASE_RESPOND : PHASE_DISCARD;
                        else if (beat_has_data)
                            phase <= beat_last ? PHASE_RESPOND : PHASE_DATA;
                        else
                            phase <= beat_last ? PHASE_EXECUTE : PHASE_DISCARD;
                    end
                PHASE_DATA:
                    if (consume)
                        phase <= beat_last ? PHASE_EXECUTE : PHASE_DISCARD;
                PHASE_DISCARD:
                    if (consume && beat_last)
                        phase <= PHASE_RESPOND;
                PHASE_EXECUTE:
                    if (execute) begin
                        if (opcode == OPCODE_STOP)
                            phase <= PHASE_STOP_CHECK;
                        else if (opcode == OPCODE_LOAD && execute_status == STATUS_OK)
                            phase <= PHASE_LOAD_WAIT;
                        else
                            phase <= PHASE_RESPOND;
                    end
                PHASE_STOP_CHECK:
                    phase <= PHASE_RESPOND;
                PHASE_LOAD_WAIT:
                    if (!memory_active)
                        phase <= PHASE_RESPOND;
                PHASE_RESPOND:
                    if (header_write) begin
                        if (!payload_follows)
                            phase <= PHASE_HEADER;
                        else if (dump_accepted)
                            phase <= PHASE_DUMP;
                        else
                            phase <= PHASE_PAYLOAD;
                    end
                PHASE_PAYLOAD:
                    if (payload_write)
                        phase <= PHASE_TRAILER;
                PHASE_DUMP:
                    if (memory_transfer_done)
                        phase <= PHASE_TRAILER;
                PHASE_TRAILER:
                    if (trailer_write)
                        phase <= PHASE_HEADER;
                default:
                    phase <= PHASE_HEADER;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Command fields and status
    // ------------------------------------------------------------------------

    wire header_taken = consume & (phase == PHASE_HEADER);
    wire data_taken   = consume & (phase == PHASE_DATA);

    always @(posedge clk) begin
        if (header_taken) begin
            opcode <= beat_opcode;
            field  <= beat_data[15:0];
        end
        if (data_taken) begin
            data     <= beat_data;
            value_ok <= beat_value_ok;
        end
        if (execute)
            read_value <= register_read_data;
    end

    // A STOP is answered from the state that the epoch control sees in the
    // same cycle as cmd_stop, so the answer and the outcome always agree.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= STATUS_OK;
        end else if (header_taken) begin
            if (!beat_known)
                status <= STATUS_BAD_OPCODE;
            else if (beat_has_data == beat_last)
                status <= STATUS_MALFORMED;
            else
                status <= STATUS_OK;
        end else if (data_taken) begin
            if (!beat_last)
                status <= STATUS_MALFORMED;
        end else if (execute) begin
            status <= execute_status;
        end else if (phase == PHASE_STOP_CHECK) begin
            status <= (state == STATE_IDLE) ? STATUS_NOT_RUNNING : STATUS_OK;
        end
    end

    // ------------------------------------------------------------------------
    // Actions
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_start          <= 1'b0;
            cmd_start_at_count <= 1'b0;
            cmd_start_keep     <= 1'b0;
            cmd_stop           <= 1'b0;
        end else begin
            cmd_start <= execute_ok & (opcode == OPCODE_START);
            cmd_stop  <= execute & (opcode == OPCODE_STOP);
            if (execute) begin
                cmd_start_at_count <= field[0];
                cmd_start_keep     <= field[1];
            end
        end
    end

    assign register_write      = execute_ok & (opcode == OPCODE_REG_WRITE);
    assign register_address    = address;
    assign register_write_data = data;

    assign memory_start       = (execute_ok & (opcode == OPCODE_LOAD)) | (header_write & dump_accepted);
    assign memory_load        = (opcode == OPCODE_LOAD);
    assign memory_number      = memory_field[2:0];
    assign memory_first_index = memory_load ? load_word : 12'd0;
    assign memory_word_count  = memory_load ? 12'd1 : memory_words;
    assign memory_load_data   = data;

endmodule
