// ============================================================================
// sqm_fold.v   Chip-domain fold with read-modify-write banks
// ============================================================================

module sqm_fold (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        unit_en,
    input  wire        epoch_active,

    input  wire        fe_valid,
    input  wire [1:0]  fe_accumulate,
    input  wire [1:0]  fe_first,
    input  wire [9:0]  fe_bin0,
    input  wire [9:0]  fe_bin1,
    input  wire [11:0] fe_i0,
    input  wire [11:0] fe_q0,
    input  wire [11:0] fe_i1,
    input  wire [11:0] fe_q1,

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
    output wire        busy,

    output wire        bank0_enable,
    output wire        bank0_read,
    output wire        bank0_write,
    output wire [8:0]  bank0_address,
    output wire [63:0] bank0_write_data,
    output wire [63:0] bank0_write_mask,
    input  wire [63:0] bank0_read_data,
    output wire        bank1_enable,
    output wire        bank1_read,
    output wire        bank1_write,
    output wire [8:0]  bank1_address,
    output wire [63:0] bank1_write_data,
    output wire [63:0] bank1_write_mask,
    input  wire [63:0] bank1_read_data
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire mem_selected = mem_active & (mem_select == 3'd0);

    wire gated_clk;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (unit_en | mem_selected),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    assign bank0_enable = unit_en | mem_selected;
    assign bank1_enable = unit_en | mem_selected;

    // ------------------------------------------------------------------------
    // Visit decode
    // ------------------------------------------------------------------------

    // A visit runs over accumulating samples of one chip and one period, and
    // invalid cycles inside it change nothing.
    wire lane0_on = fe_valid & fe_accumulate[0] & epoch_active;
    wire lane1_on = fe_valid & fe_accumulate[1] & epoch_active;

    reg       track_open;
    reg [9:0] track_bin;

    wire continue0 = lane0_on & track_open & (fe_bin0 == track_bin) & ~fe_first[0];
    wire continue1 = lane1_on & lane0_on & (fe_bin1 == fe_bin0) & ~fe_first[1];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            track_open <= 1'b0;
        else if (!epoch_active)
            track_open <= 1'b0;
        else if (fe_valid)
            track_open <= lane1_on;
    end

    always @(posedge gated_clk) begin
        if (fe_valid)
            track_bin <= fe_bin1;
    end

    // Lane sums are exact in 13 bits
    wire [12:0] pair_i = {fe_i0[11], fe_i0} + {fe_i1[11], fe_i1};
    wire [12:0] pair_q = {fe_q0[11], fe_q0} + {fe_q1[11], fe_q1};

    reg        decode_valid;
    reg        decode_busy;
    reg        decode_lane0;
    reg        decode_open;
    reg        decode_continue0;
    reg        decode_continue1;
    reg [9:0]  decode_open_bin;
    reg [9:0]  decode_bin0;
    reg [12:0] decode_add_i;
    reg [12:0] decode_add_q;
    reg [12:0] decode_start_i;
    reg [12:0] decode_start_q;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_valid <= 1'b0;
            decode_busy  <= 1'b0;
        end else begin
            decode_valid <= fe_valid & epoch_active;
            decode_busy  <= fe_valid & epoch_active & (lane0_on | lane1_on | track_open);
        end
    end

    // The add term extends the open visit and the start term opens the next
    always @(posedge gated_clk) begin
        decode_lane0     <= lane0_on;
        decode_open      <= track_open;
        decode_continue0 <= continue0;
        decode_continue1 <= continue1;
        decode_open_bin  <= track_bin;
        decode_bin0      <= fe_bin0;
        decode_add_i     <= continue1 ? pair_i : {fe_i0[11], fe_i0};
        decode_add_q     <= continue1 ? pair_q : {fe_q0[11], fe_q0};
        decode_start_i   <= continue1 ? pair_i : {fe_i1[11], fe_i1};
        decode_start_q   <= continue1 ? pair_q : {fe_q1[11], fe_q1};
    end

    // ------------------------------------------------------------------------
    // Pre-sums
    // ------------------------------------------------------------------------

    reg  [31:0] presum_i;
    reg  [31:0] presum_q;

    wire [32:0] extend_i_wide = {presum_i[31], presum_i} + {{20{decode_add_i[12]}}, decode_add_i};
    wire [32:0] extend_q_wide = {presum_q[31], presum_q} + {{20{decode_add_q[12]}}, decode_add_q};

    wire        extend_over_i = extend_i_wide[32] ^ extend_i_wide[31];
    wire        extend_over_q = extend_q_wide[32] ^ extend_q_wide[31];

    wire [31:0] extend_i = extend_over_i ? {extend_i_wide[32], {31{~extend_i_wide[32]}}} : extend_i_wide[31:0];
    wire [31:0] extend_q = extend_over_q ? {extend_q_wide[32], {31{~extend_q_wide[32]}}} : extend_q_wide[31:0];

    wire stay_open = decode_continue0 & decode_continue1;

    always @(posedge gated_clk) begin
        if (decode_valid) begin
            presum_i <= stay_open ? extend_i : {{19{decode_start_i[12]}}, decode_start_i};
            presum_q <= stay_open ? extend_q : {{19{decode_start_q[12]}}, decode_start_q};
        end
    end

    // Up to two visits end in one cycle: the open one, and a lane 0 visit of
    // a single sample that only the end of accumulation can cut.
    wire end1 = decode_valid & decode_open & ~stay_open;
    wire end2 = decode_valid & decode_lane0 & ~decode_continue0 & ~decode_continue1;

    wire [9:0]  end1_bin = decode_open_bin;
    wire [31:0] end1_i   = decode_continue0 ? extend_i : presum_i;
    wire [31:0] end1_q   = decode_continue0 ? extend_q : presum_q;
    wire [9:0]  end2_bin = decode_bin0;
    wire [31:0] end2_i   = {{19{decode_add_i[12]}}, decode_add_i};
    wire [31:0] end2_q   = {{19{decode_add_q[12]}}, decode_add_q};

    wire presum_saturated = decode_valid & decode_continue0 & (extend_over_i | extend_over_q);

    // ------------------------------------------------------------------------
    // Update holding
    // ------------------------------------------------------------------------

    // Visits last four samples or more, so ended visits come two cycles apart
    // and one holding register waits out the parity. The second one takes the
    // last visit when accumulation ends just behind another.
    reg        read_slot;
    reg        hold1_valid;
    reg [9:0]  hold1_bin;
    reg [31:0] hold1_i;
    reg [31:0] hold1_q;
    reg        hold2_valid;
    reg [9:0]  hold2_bin;
    reg [31:0] hold2_i;
    reg [31:0] hold2_q;

    wire issue       = read_slot & (hold1_valid | hold2_valid);
    wire hold2_issue = read_slot & ~hold1_valid;
    wire hold1_free  = ~hold1_valid | read_slot;
    wire late        = (end1 | end2) & ~hold1_free;
    wire end1_late   = end1 & ~hold1_free;
    wire take1       = (end1 | end2) & hold1_free;
    wire take2       = late | (end1 & end2);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot   <= 1'b0;
            hold1_valid <= 1'b0;
            hold2_valid <= 1'b0;
        end else begin
            read_slot <= ~read_slot;
            if (!epoch_active) begin
                hold1_valid <= 1'b0;
                hold2_valid <= 1'b0;
            end else begin
                hold1_valid <= take1 | (hold1_valid & ~read_slot);
                hold2_valid <= take2 | (hold2_valid & ~hold2_issue);
            end
        end
    end

    always @(posedge gated_clk) begin
        if (take1) begin
            hold1_bin <= end1 ? end1_bin : end2_bin;
            hold1_i   <= end1 ? end1_i : end2_i;
            hold1_q   <= end1 ? end1_q : end2_q;
        end
        if (take2) begin
            hold2_bin <= end1_late ? end1_bin : end2_bin;
            hold2_i   <= end1_late ? end1_i : end2_i;
            hold2_q   <= end1_late ? end1_q : end2_q;
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write pipeline
    // ------------------------------------------------------------------------

    // One update a read slot, for either bank; the older holding goes first
    wire [9:0]  issue_bin = hold1_valid ? hold1_bin : hold2_bin;
    wire [31:0] issue_i   = hold1_valid ? hold1_i : hold2_i;
    wire [31:0] issue_q   = hold1_valid ? hold1_q : hold2_q;

    reg        stage1_valid;
    reg        stage2_valid;
    reg        stage3_valid;
    reg        stage4_valid;
    reg [9:0]  stage1_bin;
    reg [9:0]  stage2_bin;
    reg [9:0]  stage3_bin;
    reg [31:0] stage1_i;
    reg [31:0] stage2_i;
    reg [31:0] stage3_i;
    reg [31:0] stage1_q;
    reg [31:0] stage2_q;
    reg [31:0] stage3_q;
    reg [2:0]  stage1_select;
    reg [2:0]  stage2_select;
    reg [2:0]  stage3_select;

    // The update issued two cycles earlier writes only after this read, so a
    // hit on its word takes its result instead of the bank.
    wire       bypass = stage2_valid & (issue_bin == stage2_bin);
    wire [2:0] select = {bypass, ~bypass & issue_bin[0], ~bypass & ~issue_bin[0]};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= issue & epoch_active;
            stage2_valid <= stage1_valid & epoch_active;
            stage3_valid <= stage2_valid & epoch_active;
            stage4_valid <= stage3_valid & epoch_active;
        end
    end

    always @(posedge gated_clk) begin
        stage1_bin    <= issue_bin;
        stage2_bin    <= stage1_bin;
        stage3_bin    <= stage2_bin;
        stage1_i      <= issue_i;
        stage2_i      <= stage1_i;
        stage3_i      <= stage2_i;
        stage1_q      <= issue_q;
        stage2_q      <= stage1_q;
        stage3_q      <= stage2_q;
        stage1_select <= select;
        stage2_select <= stage1_select;
        stage3_select <= stage2_select;
    end

    // ------------------------------------------------------------------------
    // Modify
    // ------------------------------------------------------------------------

    reg  [63:0] last_result;

    wire [63:0] sum_old = ({64{stage3_select[0]}} & bank0_read_data)
                        | ({64{stage3_select[1]}} & bank1_read_data)
                        | ({64{stage3_select[2]}} & last_result);

    wire [32:0] sum_i_wide = {sum_old[31], sum_old[31:0]} + {stage3_i[31], stage3_i};
    wire [32:0] sum_q_wide = {sum_old[63], sum_old[63:32]} + {stage3_q[31], stage3_q};

    wire        sum_over_i = sum_i_wide[32] ^ sum_i_wide[31];
    wire        sum_over_q = sum_q_wide[32] ^ sum_q_wide[31];

    wire [31:0] sum_i = sum_over_i ? {sum_i_wide[32], {31{~sum_i_wide[32]}}} : sum_i_wide[31:0];
    wire [31:0] sum_q = sum_over_q ? {sum_q_wide[32], {31{~sum_q_wide[32]}}} : sum_q_wide[31:0];

    always @(posedge gated_clk) begin
        if (stage3_valid)
            last_result <= {sum_q, sum_i};
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            saturated <= 1'b0;
        else
            saturated <= epoch_active & (presum_saturated | (stage3_valid & (sum_over_i | sum_over_q)));
    end

    // An accumulating sample on the bundle counts as pending at once
    assign busy = lane0_on | lane1_on | track_open | decode_busy | hold1_valid | hold2_valid
                | stage1_valid | stage2_valid | stage3_valid | stage4_valid;

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    // Dump word w is bin w >> 1, half w & 1, bank bin & 1, address bin >> 1
    wire       mem_bank          = mem_index[1];
    wire       mem_high          = mem_index[0];
    wire [8:0] mem_address       = mem_index[10:2];
    wire       mem_read_request  = mem_selected & mem_request & ~mem_write;
    wire       mem_write_request = mem_selected & mem_request & mem_write;

    wire [8:0] update_address = read_slot ? issue_bin[9:1] : stage3_bin[9:1];
    wire [8:0] bank_address   = mem_selected ? mem_address
                              : clear_active ? clear_address
                              : update_address;

    wire [63:0] bank_write_data = mem_selected ? {mem_write_data, mem_write_data}
                                : clear_active ? 64'd0
                                : {sum_q, sum_i};

    // A load writes one half of the word, the I sum low and the Q sum high
    wire [63:0] bank_write_mask = !mem_selected ? {64{1'b1}}
                                : mem_high ? {{32{1'b1}}, 32'd0}
                                : {32'd0, {32{1'b1}}};

    assign bank0_read       = (issue & ~issue_bin[0]) | (mem_read_request & ~mem_bank);
    assign bank0_write      = (stage3_valid & ~stage3_bin[0]) | clear_active | (mem_write_request & ~mem_bank);
    assign bank0_address    = bank_address;
    assign bank0_write_data = bank_write_data;
    assign bank0_write_mask = bank_write_mask;

    assign bank1_read       = (issue & issue_bin[0]) | (mem_read_request & mem_bank);
    assign bank1_write      = (stage3_valid & stage3_bin[0]) | clear_active | (mem_write_request & mem_bank);
    assign bank1_address    = bank_address;
    assign bank1_write_data = bank_write_data;
    assign bank1_write_mask = bank_write_mask;

    // ------------------------------------------------------------------------
    // Dump data
    // ------------------------------------------------------------------------

    reg [1:0] mem_part1;
    reg [1:0] mem_part2;
    reg [1:0] mem_part3;

    always @(posedge gated_clk) begin
        mem_part1 <= {mem_bank, mem_high};
        mem_part2 <= mem_part1;
        mem_part3 <= mem_part2;
        case (mem_part3)
            2'd0:    mem_read_data <= bank0_read_data[31:0];
            2'd1:    mem_read_data <= bank0_read_data[63:32];
            2'd2:    mem_read_data <= bank1_read_data[31:0];
            default: mem_read_data <= bank1_read_data[63:32];
        endcase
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
        if (reset_seen && rst_n && epoch_active)
            assert (!((take1 || take2) && hold2_valid && !hold2_issue) && !(late && end1 && end2))
                else $error("fold update arrived while both holding registers were taken");
        if (reset_seen && rst_n)
            assert (!(bank0_read && bank0_write) && !(bank1_read && bank1_write))
                else $error("fold bank read and write requested in one cycle");
    end
`endif

endmodule
