// ============================================================================
// sqm_snapshot.v   Raw sample snapshot capture for the transform
// ============================================================================

module sqm_snapshot #(
    parameter BFLY_MULTS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        unit_en,
    input  wire        epoch_active,
    input  wire        epoch_start,

    input  wire        fe_valid,
    input  wire [1:0]  fe_accumulate,
    input  wire [31:0] fe_raw,

    output reg         snapshot_ready,
    input  wire        read,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data,

    input  wire        mem_active,
    input  wire [2:0]  mem_select,
    input  wire        mem_request,
    input  wire        mem_write,
    input  wire [11:0] mem_index,
    input  wire [31:0] mem_write_data,
    output reg  [31:0] mem_read_data,

    output wire        ram_enable,
    output wire        ram_read,
    output wire        ram_write,
    output wire [8:0]  ram_address,
    output wire [31:0] ram_write_data,
    output wire [31:0] ram_write_mask,
    input  wire [31:0] ram_read_data
);

    // Valid cycles from one snapshot start to the next
    localparam [14:0] PERIOD_LAST = (BFLY_MULTS == 4) ? 15'd11263 : 15'd19455;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire mem_selected = mem_active & (mem_select == 3'd3);

    wire gated_clk;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (unit_en | mem_selected),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    assign ram_enable = unit_en | mem_selected;

    // ------------------------------------------------------------------------
    // Snapshot schedule
    // ------------------------------------------------------------------------

    // Accumulation is one run of samples, so the first lane 0 sample out of
    // it stops the capture in progress and every later one.
    reg [14:0] position;

    wire accumulating = fe_valid & fe_accumulate[0] & epoch_active;
    wire capture      = accumulating & (position[14:9] == 6'd0);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            position <= 15'd0;
        else if (epoch_start || !epoch_active)
            position <= 15'd0;
        else if (accumulating)
            position <= (position == PERIOD_LAST) ? 15'd0 : position + 15'd1;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            snapshot_ready <= 1'b0;
        else
            snapshot_ready <= capture & (position[8:0] == 9'd511);
    end

    // ------------------------------------------------------------------------
    // Memory port
    // ------------------------------------------------------------------------

    wire mem_read_request  = mem_selected & mem_request & ~mem_write;
    wire mem_write_request = mem_selected & mem_request & mem_write;

    assign ram_read       = read | mem_read_request;
    assign ram_write      = capture | mem_write_request;
    assign ram_address    = mem_selected ? mem_index[8:0]
                          : capture ? position[8:0]
                          : read_address;
    assign ram_write_data = mem_selected ? mem_write_data : fe_raw;
    assign ram_write_mask = {32{1'b1}};

    assign read_data = ram_read_data;

    always @(posedge gated_clk)
        mem_read_data <= ram_read_data;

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

    always @(posedge gated_clk) begin
        if (reset_seen && rst_n)
            assert (!(capture && read))
                else $error("snapshot capture write meets a transform read");
    end
`endif

endmodule
