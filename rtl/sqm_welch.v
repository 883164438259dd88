// ============================================================================
// sqm_welch.v   Welch power sums, 40 bits per bin
// ============================================================================

module sqm_welch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        unit_en,
    input  wire        epoch_active,

    input  wire        power_valid,
    input  wire [8:0]  power_bin,
    input  wire [23:0] power_value,
    input  wire        power_last,

    input  wire        clear_active,
    input  wire [8:0]  clear_address,

    input  wire        mem_active,
    input  wire [2:0]  mem_select,
    input  wire        mem_request,
    input  wire        mem_write,
    input  wire [11:0] mem_index,
    input  wire [31:0] mem_write_data,
    output reg  [31:0] mem_read_data,

    output reg         saturated,
    output reg         frame_added,

    output wire        ram_enable,
    output wire        ram_read,
    output wire        ram_write,
    output wire [8:0]  ram_address,
    output wire [63:0] ram_write_data,
    output wire [63:0] ram_write_mask,
    input  wire [63:0] ram_read_data
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire mem_selected = mem_active & (mem_select == 3'd4);

    wire gated_clk;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (unit_en | mem_selected),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    assign ram_enable = unit_en | mem_selected;

    // ------------------------------------------------------------------------
    // Slot parity
    // ------------------------------------------------------------------------

    // Reads go out in even cycles and writes in odd ones
    reg read_slot;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            read_slot <= 1'b0;
        else
            read_slot <= ~read_slot;
    end

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    reg        hold_valid;
    reg [8:0]  hold_bin;
    reg [23:0] hold_value;
    reg        hold_last;

    wire issue = hold_valid & read_slot;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            hold_valid <= 1'b0;
        else if (!epoch_active)
            hold_valid <= 1'b0;
        else if (power_valid)
            hold_valid <= 1'b1;
        else if (issue)
            hold_valid <= 1'b0;
    end

    always @(posedge gated_clk) begin
        if (power_valid) begin
            hold_bin   <= power_bin;
            hold_value <= power_value;
            hold_last  <= power_last;
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write pipeline
    // ------------------------------------------------------------------------

    reg        stage1_valid;
    reg        stage2_valid;
    reg        stage3_valid;
    reg [8:0]  stage1_bin;
    reg [8:0]  stage2_bin;
    reg [8:0]  stage3_bin;
    reg [23:0] stage1_value;
    reg [23:0] stage2_value;
    reg [23:0] stage3_value;
    reg        stage1_last;
    reg        stage2_last;
    reg        stage3_last;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= issue & epoch_active;
            stage2_valid <= stage1_valid & epoch_active;
            stage3_valid <= stage2_valid & epoch_active;
        end
    end

    always @(posedge gated_clk) begin
        stage1_bin   <= hold_bin;
        stage2_bin   <= stage1_bin;
        stage3_bin   <= stage2_bin;
        stage1_value <= hold_value;
        stage2_value <= stage1_value;
        stage3_value <= stage2_value;
        stage1_last  <= hold_last;
        stage2_last  <= stage1_last;
        stage3_last  <= stage2_last;
    end

    // Bins of one frame differ, so a read never finds its word in flight
    wire [40:0] sum_wide = {1'b0, ram_read_data[39:0]} + {17'd0, stage3_value};
    wire        sum_full = sum_wide[40];
    wire [39:0] sum_new  = sum_full ? {40{1'b1}} : sum_wide[39:0];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated   <= 1'b0;
            frame_added <= 1'b0;
        end else begin
            saturated   <= stage3_valid & sum_full & epoch_active;
            frame_added <= stage3_valid & stage3_last & epoch_active;
        end
    end

    // ------------------------------------------------------------------------
    // Memory port
    // ------------------------------------------------------------------------

    // Dump word 2b is sum bits 31:0 and word 2b+1 is sum bits 39:32
    wire mem_read_request  = mem_selected & mem_request & ~mem_write;
    wire mem_write_request = mem_selected & mem_request & mem_write;
    wire mem_high          = mem_index[0];

    assign ram_read    = issue | mem_read_request;
    assign ram_write   = stage3_valid | clear_active | mem_write_request;
    assign ram_address = mem_selected ? mem_index[9:1]
                       : clear_active ? clear_address
                       : stage3_valid ? stage3_bin
                       : hold_bin;

    assign ram_write_data = mem_selected ? {24'd0, mem_write_data[7:0], mem_write_data}
                          : clear_active ? 64'd0
                          : {24'd0, sum_new};

    assign ram_write_mask = !mem_selected ? {64{1'b1}}
                          : mem_high ? {24'd0, 8'hFF, 32'd0}
                          : {32'd0, 32'hFFFF_FFFF};

    reg mem_high1;
    reg mem_high2;
    reg mem_high3;

    always @(posedge gated_clk) begin
        mem_high1     <= mem_high;
        mem_high2     <= mem_high1;
        mem_high3     <= mem_high2;
        mem_read_data <= mem_high3 ? {24'd0, ram_read_data[39:32]} : ram_read_data[31:0];
    end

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
        if (reset_seen && rst_n && epoch_active && power_valid)
            assert (!hold_valid || issue)
                else $error("power value arrived before the previous one was issued");
        if (reset_seen && rst_n)
            assert (!(ram_read && ram_write))
                else $error("Welch memory read and write requested in one cycle");
    end
`endif

endmodule
