// ============================================================================
// sqm_packet_transmit.v   Response stream transmitter on the fabric clock
// ============================================================================

module sqm_packet_transmit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_in_reset,

    input  wire        fifo_empty,
    input  wire [32:0] fifo_data,
    output wire        fifo_read,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready
);

    localparam [31:0] ABORT_TRAILER = 32'hFF07_0000;

    reg [31:0] out_data;
    reg        out_last;
    reg        out_valid;
    reg        packet_open;
    reg        abort_pending;

    // ------------------------------------------------------------------------
    // Output slot
    // ------------------------------------------------------------------------

    wire slot_free    = ~out_valid | m_axis_tready;
    wire abort        = abort_pending | core_in_reset;
    wire send_trailer = slot_free & abort & packet_open;

    assign fifo_read = slot_free & ~abort & ~fifo_empty;

    wire load      = send_trailer | fifo_read;
    wire load_last = send_trailer | fifo_data[32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data  <= 32'd0;
            out_last  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= load | ~slot_free;
            if (load) begin
                out_data <= send_trailer ? ABORT_TRAILER : fifo_data[31:0];
                out_last <= load_last;
            end
        end
    end

    assign m_axis_tdata  = out_data;
    assign m_axis_tvalid = out_valid;
    assign m_axis_tlast  = out_last;

    // ------------------------------------------------------------------------
    // Abort after a core reset
    // ------------------------------------------------------------------------

    // The beat on offer is never withdrawn. Once it has gone, a packet that
    // is still open is closed with the aborted trailer before any new word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open   <= 1'b0;
            abort_pending <= 1'b0;
        end else begin
            if (load)
                packet_open <= ~load_last;
            abort_pending <= core_in_reset | (abort_pending & ~slot_free);
        end
    end

endmodule
