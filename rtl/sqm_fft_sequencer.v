// ============================================================================
// sqm_fft_sequencer.v   Frame, pass and address sequence of the transform
// ============================================================================

module sqm_fft_sequencer #(
    parameter BFLY_MULTS = 4
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,
    input  wire       start,

    output wire       idle,
    output wire       power_phase,
    output wire [8:0] power_bins_read,

    output reg        issue_load,
    output reg        issue_butterfly,
    output reg        issue_power,
    output wire       issue_slot,
    output reg        issue_swap,
    output reg        issue_scale,
    output reg  [7:0] issue_word0,
    output reg  [7:0] issue_word1,
    output reg  [8:0] issue_snapshot_address,
    output reg  [7:0] issue_index
);

    // ------------------------------------------------------------------------
    // Pass lengths
    // ------------------------------------------------------------------------

    // With two multipliers every operation takes two cycles (slots 0 and 1).
    localparam DOUBLE = (BFLY_MULTS >= 4) ? 0 : 1;

    // A pass ends DRAIN cycles after its last operation, so that its last
    // write reaches the bank before the next pass reads anything.
    localparam DRAIN         = 8;
    localparam PASS_ENTRIES  = DOUBLE ? 512 : 256;
    localparam PASS_LAST     = PASS_ENTRIES + DRAIN - 1;
    localparam POWER_LAST    = DOUBLE ? 1023 : 1022;

    localparam PHASE_IDLE  = 2'd0;
    localparam PHASE_LOAD  = 2'd1;
    localparam PHASE_FFT   = 2'd2;
    localparam PHASE_POWER = 2'd3;

    // ------------------------------------------------------------------------
    // Frame and pass state
    // ------------------------------------------------------------------------

    reg [1:0] phase;
    reg [1:0] frame;
    reg [3:0] level;
    reg [9:0] counter;

    wire pass_done  = (counter == PASS_LAST[9:0]);
    wire power_done = (counter == POWER_LAST[9:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase   <= PHASE_IDLE;
            frame   <= 2'd0;
            level   <= 4'd0;
            counter <= 10'd0;
        end else if (clear) begin
            phase   <= PHASE_IDLE;
            frame   <= 2'd0;
            level   <= 4'd0;
            counter <= 10'd0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (start) begin
                        phase <= PHASE_LOAD;
                        frame <= 2'd0;
                    end
                end

                PHASE_LOAD: begin
                    if (pass_done) begin
                        phase   <= PHASE_FFT;
                        level   <= 4'd0;
                        counter <= 10'd0;
                    end else begin
                        counter <= counter + 10'd1;
                    end
                end

                PHASE_FFT: begin
                    if (pass_done) begin
                        counter <= 10'd0;
                        if (level == 4'd8)
                            phase <= PHASE_POWER;
                        else
                            level <= level + 4'd1;
                    end else begin
                        counter <= counter + 10'd1;
                    end
                end

                default: begin
                    if (power_done) begin
                        counter <= 10'd0;
                        if (frame == 2'd2) begin
                            phase <= PHASE_IDLE;
                        end else begin
                            phase <= PHASE_LOAD;
                            frame <= frame + 2'd1;
                        end
                    end else begin
                        counter <= counter + 10'd1;
                    end
                end
            endcase
        end
    end

    assign idle        = (phase == PHASE_IDLE);
    assign power_phase = (phase == PHASE_POWER);

    // Bins whose power read was presented before this cycle
    assign power_bins_read = counter[9:1];

    // ------------------------------------------------------------------------
    // Operation of this cycle
    // ------------------------------------------------------------------------

    wire [7:0] pass_index = DOUBLE ? counter[8:1] : counter[7:0];
    wire [8:0] bin        = counter[9:1];
    wire       in_pass    = DOUBLE ? ~counter[9] : (counter[9:8] == 2'd0);
    wire       power_slot = DOUBLE ? 1'b1 : ~counter[0];

    wire load_entry      = (phase == PHASE_LOAD) & in_pass;
    wire butterfly_entry = (phase == PHASE_FFT) & in_pass;
    wire power_entry     = (phase == PHASE_POWER) & power_slot;

    // Load: samples 2n and 2n+1 go to word bitrev8(n) of both banks
    wire [7:0] load_word = {pass_index[0], pass_index[1], pass_index[2], pass_index[3],
                            pass_index[4], pass_index[5], pass_index[6], pass_index[7]};
    wire       load_swap = ^pass_index;

    // Butterfly: a zero is inserted at bit level of the index
    wire [8:0] low_mask  = (9'd1 << level) - 9'd1;
    wire [7:0] half      = 8'd1 << level;
    wire [8:0] index_ext = {1'b0, pass_index};
    wire [8:0] address_a = ((index_ext & ~low_mask) << 1) | (index_ext & low_mask);
    wire [7:0] address_b = address_a[7:0] | half;
    wire       fft_swap  = ^address_a;
    wire [3:0] shift     = 4'd8 - level;
    wire [7:0] exponent  = pass_index << shift;

    // Power: bin k at address k
    wire power_swap = ^bin;

    // ------------------------------------------------------------------------
    // Issue registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_load      <= 1'b0;
            issue_butterfly <= 1'b0;
            issue_power     <= 1'b0;
        end else begin
            issue_load      <= load_entry & ~clear;
            issue_butterfly <= butterfly_entry & ~clear;
            issue_power     <= power_entry & ~clear;
        end
    end

    always @(posedge clk) begin
        if (phase == PHASE_LOAD) begin
            issue_swap  <= load_swap;
            issue_scale <= 1'b0;
            issue_word0 <= load_word;
            issue_word1 <= load_word;
            issue_index <= pass_index;
        end else if (phase == PHASE_FFT) begin
            issue_swap  <= fft_swap;
            issue_scale <= (level != 4'd0);
            issue_word0 <= fft_swap ? address_b : address_a[7:0];
            issue_word1 <= fft_swap ? address_a[7:0] : address_b;
            issue_index <= exponent;
        end else begin
            issue_swap  <= power_swap;
            issue_scale <= 1'b0;
            issue_word0 <= bin[7:0];
            issue_word1 <= bin[7:0];
        end
    end

    // Frame f starts at snapshot word 128 f
    always @(posedge clk) begin
        if (phase == PHASE_LOAD)
            issue_snapshot_address <= {frame, 7'd0} + {1'b0, pass_index};
    end

    generate
        if (DOUBLE) begin : g_slot
            reg slot;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    slot <= 1'b0;
                else
                    slot <= counter[0];
            end

            assign issue_slot = slot;
        end else begin : g_single
            assign issue_slot = 1'b0;
        end
    endgenerate

endmodule
