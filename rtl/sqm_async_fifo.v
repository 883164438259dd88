// ============================================================================
// sqm_async_fifo.v   Sixteen-word asynchronous FIFO with Gray pointers
// ============================================================================

module sqm_async_fifo (
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        scan_en,
    input  wire        write_hold,
    input  wire        write_enable,
    input  wire [32:0] write_data,
    output wire [4:0]  write_level,

    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        read_hold,
    input  wire        read_enable,
    output wire        read_empty,
    output wire [32:0] read_data
);

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [4:0]  write_binary;
    reg  [4:0]  write_gray;
    reg  [4:0]  read_binary;
    reg  [4:0]  read_gray;
    wire [32:0] storage [0:15];

    wire [4:0]  read_gray_synced;
    wire [4:0]  read_binary_synced;
    reg  [4:0]  read_binary_seen;

    sqm_sync #(.STAGES(4), .WIDTH(5)) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    assign read_binary_synced[4] = read_gray_synced[4];
    assign read_binary_synced[3] = read_binary_synced[4] ^ read_gray_synced[3];
    assign read_binary_synced[2] = read_binary_synced[3] ^ read_gray_synced[2];
    assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
    assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];

    // The converted pointer is registered to keep the Gray decode out of
    // the write enables. The level is then one cycle staler and still safe.
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n)
            read_binary_seen <= 5'd0;
        else
            read_binary_seen <= read_binary_synced;
    end

    assign write_level = write_binary - read_binary_seen;

    wire write_full = write_level[4];

    wire       write_accept     = write_enable & ~write_full & ~write_hold;
    wire [4:0] write_binary_inc = write_binary + 5'd1;

    // A side that sees the other domain in reset clears its own pointer
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else if (write_hold) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else if (write_accept) begin
            write_binary <= write_binary_inc;
            write_gray   <= write_binary_inc ^ (write_binary_inc >> 1);
        end
    end

    // Each word has its own gate, because the storage would otherwise be
    // clocked every idle cycle, which costs most of the block's idle power.
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            wire       word_clk;
            reg [32:0] word_data;

            sqm_clock_gate u_gate (
                .clk       (write_clk),
                .enable    (write_accept & (write_binary[3:0] == word)),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk)
                word_data <= write_data;

            assign storage[word] = word_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    wire [4:0] write_gray_synced;

    sqm_sync #(.STAGES(4), .WIDTH(5)) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign read_empty = read_hold | (read_gray == write_gray_synced);
    assign read_data  = storage[read_binary[3:0]];

    wire       read_accept     = read_enable & ~read_empty;
    wire [4:0] read_binary_inc = read_binary + 5'd1;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
        end else if (read_hold) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
        end else if (read_accept) begin
            read_binary <= read_binary_inc;
            read_gray   <= read_binary_inc ^ (read_binary_inc >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // A simulation may start from any state with the resets already
    // released, so the checks wait until a reset has acted on their side
    reg write_reset_seen;
    reg read_reset_seen;

    initial begin
        write_reset_seen = 1'b0;
        read_reset_seen  = 1'b0;
    end

    always @(posedge write_clk or negedge write_rst_n)
        if (!write_rst_n)
            write_reset_seen <= 1'b1;

    always @(posedge read_clk or negedge read_rst_n)
        if (!read_rst_n)
            read_reset_seen <= 1'b1;

    always @(posedge write_clk)
        if (write_reset_seen && write_rst_n && !write_hold && write_enable)
            assert (!write_full) else $error("write into a full packet FIFO");

    always @(posedge read_clk)
        if (read_reset_seen && read_rst_n && !read_hold && read_enable)
            assert (!read_empty) else $error("read from an empty packet FIFO");
`endif

endmodule
