// ============================================================================
// sqm_packet_receive.v   Command stream receiver on the fabric clock
// ============================================================================

module sqm_packet_receive (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_in_reset,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,

    input  wire [4:0]  fifo_level,
    output wire        fifo_write,
    output wire [32:0] fifo_data
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg [31:0] beat_data;
    reg        beat_last;
    reg        beat_valid;
    reg        ready;
    reg        ready_seen;

    always @(posedge clk)
        beat_data <= s_axis_tdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_last  <= 1'b0;
            beat_valid <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            beat_last  <= s_axis_tlast;
            beat_valid <= s_axis_tvalid;
            ready_seen <= ready;
        end
    end

    assign s_axis_tready = ready;

    wire taken = beat_valid & ready_seen;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // While the core is in reset, a packet left open is remembered so that
    // its remaining beats are dropped through tlast once the core is back.
    reg packet_open;
    reg discard;

    wire packet_open_next = taken ? ~beat_last : packet_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
            discard     <= 1'b0;
        end else begin
            packet_open <= packet_open_next;
            if (core_in_reset)
                discard <= packet_open_next;
            else if (taken && beat_last)
                discard <= 1'b0;
        end
    end

    assign fifo_write = taken & ~discard & ~core_in_reset;
    assign fifo_data  = {beat_last, beat_data};

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // A beat taken at the next edge is written one edge later, so room is
    // kept for the written, the pending and the next beat.
    wire [5:0] committed = {1'b0, fifo_level} + {5'd0, taken} + {5'd0, ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= ~core_in_reset & (committed <= 6'd15);
    end

endmodule
