// ============================================================================
// sqm_register_file.v   Host registers and their read multiplexer
// ============================================================================

module sqm_register_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write,
    input  wire [3:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data,

    input  wire [31:0] status,
    input  wire [31:0] valid_count,
    input  wire [31:0] epoch_start_index,
    input  wire [11:0] epoch_periods,
    input  wire [31:0] epoch_frames,

    output reg  [31:0] carr_freq,
    output reg  [31:0] carr_phase,
    output wire [35:0] code_rate,
    output reg  [9:0]  code_len,
    output reg  [31:0] code_phase,
    output reg  [11:0] periods,
    output reg  [31:0] start_count
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam [3:0] ADDRESS_ID            = 4'h0;
    localparam [3:0] ADDRESS_STATUS        = 4'h1;
    localparam [3:0] ADDRESS_CARR_FREQ     = 4'h2;
    localparam [3:0] ADDRESS_CARR_PHASE    = 4'h3;
    localparam [3:0] ADDRESS_CODE_RATE_LO  = 4'h4;
    localparam [3:0] ADDRESS_CODE_RATE_HI  = 4'h5;
    localparam [3:0] ADDRESS_CODE_LEN      = 4'h6;
    localparam [3:0] ADDRESS_CODE_PHASE    = 4'h7;
    localparam [3:0] ADDRESS_PERIODS       = 4'h8;
    localparam [3:0] ADDRESS_START_COUNT   = 4'h9;
    localparam [3:0] ADDRESS_VALID_COUNT   = 4'hA;
    localparam [3:0] ADDRESS_EPOCH_START   = 4'hB;
    localparam [3:0] ADDRESS_EPOCH_PERIODS = 4'hC;
    localparam [3:0] ADDRESS_EPOCH_FRAMES  = 4'hD;

    localparam [31:0] BLOCK_ID = 32'h5351_4D01;

    // ------------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------------

    reg [31:0] code_rate_low;
    reg [3:0]  code_rate_high;

    // The registers change only on host writes. The gate also opens in
    // reset, so that a simulator that sees no reset edge at time zero still
    // loads the reset values.
    wire write_clk;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (write | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            carr_freq      <= 32'd0;
            carr_phase     <= 32'd0;
            code_rate_low  <= 32'd0;
            code_rate_high <= 4'd0;
            code_len       <= 10'd1023;
            code_phase     <= 32'd0;
            periods        <= 12'd2048;
            start_count    <= 32'd0;
        end else if (write) begin
            case (address)
                ADDRESS_CARR_FREQ:    carr_freq      <= write_data;
                ADDRESS_CARR_PHASE:   carr_phase     <= write_data;
                ADDRESS_CODE_RATE_LO: code_rate_low  <= write_data;
                ADDRESS_CODE_RATE_HI: code_rate_high <= write_data[3:0];
                ADDRESS_CODE_LEN:     code_len       <= write_data[9:0];
                ADDRESS_CODE_PHASE:   code_phase     <= write_data;
                ADDRESS_PERIODS:      periods        <= write_data[11:0];
                ADDRESS_START_COUNT:  start_count    <= write_data;
                default:              ;
            endcase
        end
    end

    assign code_rate = {code_rate_high, code_rate_low};

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always @(*) begin
        case (address)
            ADDRESS_ID:            read_data = BLOCK_ID;
            ADDRESS_STATUS:        read_data = status;
            ADDRESS_CARR_FREQ:     read_data = carr_freq;
            ADDRESS_CARR_PHASE:    read_data = carr_phase;
            ADDRESS_CODE_RATE_LO:  read_data = code_rate_low;
            ADDRESS_CODE_RATE_HI:  read_data = {28'd0, code_rate_high};
            ADDRESS_CODE_LEN:      read_data = {22'd0, code_len};
            ADDRESS_CODE_PHASE:    read_data = code_phase;
            ADDRESS_PERIODS:       read_data = {20'd0, periods};
            ADDRESS_START_COUNT:   read_data = start_count;
            ADDRESS_VALID_COUNT:   read_data = valid_count;
            ADDRESS_EPOCH_START:   read_data = epoch_start_index;
            ADDRESS_EPOCH_PERIODS: read_data = {20'd0, epoch_periods};
            ADDRESS_EPOCH_FRAMES:  read_data = epoch_frames;
            default:               read_data = 32'd0;
        endcase
    end

endmodule
