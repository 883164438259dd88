// ============================================================================
// sqm_eye_lane.v   Eye counter update loop for one lane
// ============================================================================

module sqm_eye_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        epoch_active,

    input  wire        sample_valid,
    input  wire [11:0] in_phase,
    input  wire [3:0]  chip_phase,

    input  wire        clear_active,
    input  wire [8:0]  clear_address,

    input  wire        mem_selected,
    input  wire        mem_request,
    input  wire        mem_write,
    input  wire [8:0]  mem_address,
    input  wire [31:0] mem_write_data,

    output reg         saturated,
    output wire        busy,

    output wire        ram_read,
    output wire [8:0]  ram_read_address,
    input  wire [31:0] ram_read_data,
    output wire        ram_write,
    output wire [8:0]  ram_write_address,
    output wire [31:0] ram_write_data
);

    // ------------------------------------------------------------------------
    // Address and bypass compares
    // ------------------------------------------------------------------------

    // Level is (I + 2048) >> 7, which is I[11:7] with the sign inverted
    wire [8:0] new_address = {~in_phase[11], in_phase[10:7], chip_phase};
    wire       new_valid   = sample_valid & epoch_active;

    reg        stage1_valid;
    reg        stage2_valid;
    reg        stage3_valid;
    reg        stage4_valid;
    reg  [8:0] stage1_address;
    reg  [8:0] stage2_address;
    reg  [8:0] stage3_address;
    reg  [8:0] stage4_address;
    reg  [3:0] stage1_select;
    reg  [3:0] stage2_select;
    reg  [3:0] stage3_select;
    reg  [3:0] stage4_select;

    wire match1 = stage1_valid & (new_address == stage1_address);
    wire match2 = stage2_valid & (new_address == stage2_address);
    wire match3 = stage3_valid & (new_address == stage3_address);

    // One-hot select: distance 1, 2, 3 (newest first), else the memory
    wire [3:0] new_select;

    assign new_select[0] = match1;
    assign new_select[1] = match2 & ~match1;
    assign new_select[2] = match3 & ~match2 & ~match1;
    assign new_select[3] = ~match3 & ~match2 & ~match1;

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= new_valid;
            stage2_valid <= stage1_valid & epoch_active;
            stage3_valid <= stage2_valid & epoch_active;
            stage4_valid <= stage3_valid & epoch_active;
        end
    end

    always @(posedge clk) begin
        stage1_address <= new_address;
        stage2_address <= stage1_address;
        stage3_address <= stage2_address;
        stage4_address <= stage3_address;
        stage1_select  <= new_select;
        stage2_select  <= stage1_select;
        stage3_select  <= stage2_select;
        stage4_select  <= stage3_select;
    end

    assign busy = new_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid;

    // ------------------------------------------------------------------------
    // Modify
    // ------------------------------------------------------------------------

    reg  [31:0] result1;
    reg  [31:0] result2;
    reg  [31:0] result3;

    wire [31:0] count_old = ({32{stage4_select[0]}} & result1)
                          | ({32{stage4_select[1]}} & result2)
                          | ({32{stage4_select[2]}} & result3)
                          | ({32{stage4_select[3]}} & ram_read_data);

    wire [32:0] count_sum  = {1'b0, count_old} + 33'd1;
    wire        count_full = count_sum[32];
    wire [31:0] count_new  = count_full ? count_old : count_sum[31:0];

    // Results of the last three cycles feed the bypass
    always @(posedge clk) begin
        result1 <= count_new;
        result2 <= result1;
        result3 <= result2;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            saturated <= 1'b0;
        else
            saturated <= stage4_valid & count_full & epoch_active;
    end

    // ------------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------------

    wire mem_read_request  = mem_selected & mem_request & ~mem_write;
    wire mem_write_request = mem_selected & mem_request & mem_write;

    // A bypassed update does not read, so no edge reads the word being written
    assign ram_read         = (stage1_valid & stage1_select[3]) | mem_read_request;
    assign ram_read_address = mem_selected ? mem_address : stage1_address;

    assign ram_write         = stage4_valid | clear_active | mem_write_request;
    assign ram_write_address = mem_selected ? mem_address
                             : clear_active ? clear_address
                             : stage4_address;
    assign ram_write_data    = mem_selected ? mem_write_data
                             : clear_active ? 32'd0
                             : count_new;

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

    always @(posedge clk) begin
        if (reset_seen && rst_n && ram_read && ram_write)
            assert (ram_read_address != ram_write_address)
                else $error("eye lane reads and writes word %0d on one edge", ram_read_address);
    end
`endif

endmodule
