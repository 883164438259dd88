// ============================================================================
// sqm_transform.v   Hann window, 512-point FFT and bin power
// ============================================================================

module sqm_transform #(
    parameter BFLY_MULTS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        unit_en,
    input  wire        epoch_active,
    input  wire        epoch_start,

    input  wire        snapshot_ready,
    output wire        snapshot_read,
    output wire [8:0]  snapshot_read_address,
    input  wire [31:0] snapshot_read_data,

    output wire        busy,
    output reg         power_valid,
    output reg  [8:0]  power_bin,
    output reg  [23:0] power_value,
    output reg         power_last,

    output wire        bank0_enable,
    output wire        bank0_read,
    output wire [7:0]  bank0_read_address,
    input  wire [31:0] bank0_read_data,
    output wire        bank0_write,
    output wire [7:0]  bank0_write_address,
    output wire [31:0] bank0_write_data,

    output wire        bank1_enable,
    output wire        bank1_read,
    output wire [7:0]  bank1_read_address,
    input  wire [31:0] bank1_read_data,
    output wire        bank1_write,
    output wire [7:0]  bank1_write_address,
    output wire [31:0] bank1_write_data
);

    // With fewer than four multipliers, two are built and every operation
    // takes two slots, so products meet one cycle later.
    localparam DOUBLE = (BFLY_MULTS >= 4) ? 0 : 1;

    // ------------------------------------------------------------------------
    // Clock gate and epoch
    // ------------------------------------------------------------------------

    wire unit_clk;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (unit_en),
        .scan_en   (scan_en),
        .gated_clk (unit_clk)
    );

    wire clear = ~epoch_active | epoch_start;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire       sequencer_idle;
    wire       power_phase;
    wire [8:0] power_bins_read;
    wire       issue_load;
    wire       issue_butterfly;
    wire       issue_power;
    wire       issue_slot;
    wire       issue_swap;
    wire       issue_scale;
    wire [7:0] issue_word0;
    wire [7:0] issue_word1;
    wire [8:0] issue_snapshot_address;
    wire [7:0] issue_index;

    sqm_fft_sequencer #(.BFLY_MULTS(BFLY_MULTS)) u_sequencer (
        .clk                    (unit_clk),
        .rst_n                  (rst_n),
        .clear                  (clear),
        .start                  (snapshot_ready),
        .idle                   (sequencer_idle),
        .power_phase            (power_phase),
        .power_bins_read        (power_bins_read),
        .issue_load             (issue_load),
        .issue_butterfly        (issue_butterfly),
        .issue_power            (issue_power),
        .issue_slot             (issue_slot),
        .issue_swap             (issue_swap),
        .issue_scale            (issue_scale),
        .issue_word0            (issue_word0),
        .issue_word1            (issue_word1),
        .issue_snapshot_address (issue_snapshot_address),
        .issue_index            (issue_index)
    );

    // Slot 0 reads, the last slot finishes the operation
    wire issue_first = ~issue_slot;

    // ------------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------------

    reg busy_q;

    wire finished = power_valid & power_last & sequencer_idle;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            busy_q <= 1'b0;
        else if (clear)
            busy_q <= 1'b0;
        else if (snapshot_ready)
            busy_q <= 1'b1;
        else if (finished)
            busy_q <= 1'b0;
    end

    assign busy = busy_q | snapshot_ready;

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    // No request leaves in the cycle that ends an epoch, because the bank
    // clocks stop behind it and would hold it in the pin registers.
    wire issue_open = issue_first & ~clear;

    assign snapshot_read         = issue_load & issue_open;
    assign snapshot_read_address = issue_snapshot_address;

    assign bank0_enable       = busy_q;
    assign bank0_read         = issue_open & (issue_butterfly | (issue_power & ~issue_swap));
    assign bank0_read_address = issue_word0;

    assign bank1_enable       = busy_q;
    assign bank1_read         = issue_open & (issue_butterfly | (issue_power & issue_swap));
    assign bank1_read_address = issue_word1;

    // ------------------------------------------------------------------------
    // Operation tags, one bit per pipeline offset
    // ------------------------------------------------------------------------

    reg [7:1]  load_tag;
    reg [7:1]  butterfly_tag;
    reg [6:1]  power_tag;
    reg [7:1]  swap_tag;
    reg [7:1]  scale_tag;
    reg [55:0] word0_tag;
    reg [55:0] word1_tag;
    reg [7:0]  index_tag1;
    reg [7:0]  index_tag2;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_tag      <= 7'd0;
            butterfly_tag <= 7'd0;
            power_tag     <= 6'd0;
        end else if (clear) begin
            load_tag      <= 7'd0;
            butterfly_tag <= 7'd0;
            power_tag     <= 6'd0;
        end else begin
            load_tag      <= {load_tag[6:1], issue_load};
            butterfly_tag <= {butterfly_tag[6:1], issue_butterfly};
            power_tag     <= {power_tag[5:1], issue_power};
        end
    end

    always @(posedge unit_clk) begin
        swap_tag   <= {swap_tag[6:1], issue_swap};
        scale_tag  <= {scale_tag[6:1], issue_scale};
        word0_tag  <= {word0_tag[47:0], issue_word0};
        word1_tag  <= {word1_tag[47:0], issue_word1};
        index_tag1 <= issue_index;
        index_tag2 <= index_tag1;
    end

    // Last slot of an operation, built with the multipliers
    wire final_at_operands;
    wire final_at_combine;
    wire final_at_write;

    // ------------------------------------------------------------------------
    // Offset 2: table lookups
    // ------------------------------------------------------------------------

    wire [15:0] twiddle_real_next;
    wire [15:0] twiddle_imag_next;
    reg  [15:0] twiddle_real;
    reg  [15:0] twiddle_imag;

    sqm_twiddle_table u_twiddle_table (
        .index     (index_tag2),
        .real_part (twiddle_real_next),
        .imag_part (twiddle_imag_next)
    );

    always @(posedge unit_clk) begin
        if (butterfly_tag[2]) begin
            twiddle_real <= twiddle_real_next;
            twiddle_imag <= twiddle_imag_next;
        end
    end

    // ------------------------------------------------------------------------
    // Offset 3: read data and multiplier operands
    // ------------------------------------------------------------------------

    wire [31:0] bank_a = swap_tag[3] ? bank1_read_data : bank0_read_data;
    wire [31:0] bank_b = swap_tag[3] ? bank0_read_data : bank1_read_data;

    wire [15:0] sample_i0 = {{8{snapshot_read_data[7]}}, snapshot_read_data[7:0]};
    wire [15:0] sample_q0 = {{8{snapshot_read_data[15]}}, snapshot_read_data[15:8]};

    wire first_at_operands = DOUBLE ? ~final_at_operands : 1'b1;

    wire [31:0] product0;
    wire [31:0] product1;
    wire [31:0] product2;
    wire [31:0] product3;

    generate
        if (DOUBLE) begin : g_two_multipliers
            // Slot tag
            reg [7:1] final_tag;

            always @(posedge unit_clk)
                final_tag <= {final_tag[6:1], issue_slot};

            assign final_at_operands = final_tag[3];
            assign final_at_combine  = final_tag[6];
            assign final_at_write    = final_tag[7];

            // Window
            wire [15:0] hann_next;
            reg  [15:0] hann_weight;

            sqm_hann_table u_hann_table (
                .index  ({index_tag2, final_tag[2]}),
                .weight (hann_next)
            );

            always @(posedge unit_clk) begin
                if (load_tag[2])
                    hann_weight <= hann_next;
            end

            // Operands, the second slot reuses the first slot's registers
            reg [15:0] operand_a0;
            reg [15:0] operand_b0;
            reg [15:0] operand_a1;
            reg [15:0] operand_b1;
            reg [7:0]  hold_i1;
            reg [7:0]  hold_q1;

            always @(posedge unit_clk) begin
                if (first_at_operands) begin
                    if (load_tag[3]) begin
                        operand_a0 <= sample_i0;
                        operand_b0 <= hann_weight;
                        operand_a1 <= sample_q0;
                        operand_b1 <= hann_weight;
                        hold_i1    <= snapshot_read_data[23:16];
                        hold_q1    <= snapshot_read_data[31:24];
                    end else if (butterfly_tag[3]) begin
                        operand_a0 <= bank_b[15:0];
                        operand_b0 <= twiddle_real;
                        operand_a1 <= bank_b[31:16];
                        operand_b1 <= twiddle_imag;
                    end else if (power_tag[3]) begin
                        operand_a0 <= bank_a[15:0];
                        operand_b0 <= bank_a[15:0];
                        operand_a1 <= bank_a[31:16];
                        operand_b1 <= bank_a[31:16];
                    end
                end else begin
                    if (load_tag[3]) begin
                        operand_a0 <= {{8{hold_i1[7]}}, hold_i1};
                        operand_b0 <= hann_weight;
                        operand_a1 <= {{8{hold_q1[7]}}, hold_q1};
                        operand_b1 <= hann_weight;
                    end else if (butterfly_tag[3]) begin
                        operand_b0 <= operand_b1;
                        operand_b1 <= operand_b0;
                    end
                end
            end

            // Multipliers
            wire [31:0] slot_product0;
            wire [31:0] slot_product1;

            sqm_multiplier u_multiplier0 (
                .clk          (unit_clk),
                .multiplicand (operand_a0),
                .multiplier   (operand_b0),
                .product      (slot_product0)
            );

            sqm_multiplier u_multiplier1 (
                .clk          (unit_clk),
                .multiplicand (operand_a1),
                .multiplier   (operand_b1),
                .product      (slot_product1)
            );

            // The first slot's products wait one cycle for the second's
            reg [31:0] early_product0;
            reg [31:0] early_product1;

            always @(posedge unit_clk) begin
                early_product0 <= slot_product0;
                early_product1 <= slot_product1;
            end

            assign product0 = early_product0;
            assign product1 = early_product1;
            assign product2 = slot_product0;
            assign product3 = slot_product1;
        end else begin : g_four_multipliers
            assign final_at_operands = 1'b1;
            assign final_at_combine  = 1'b1;
            assign final_at_write    = 1'b1;

            // Window, samples 2n and 2n+1
            wire [15:0] hann_even_next;
            wire [15:0] hann_odd_next;
            reg  [15:0] hann_even;
            reg  [15:0] hann_odd;

            sqm_hann_table u_hann_even (
                .index  ({index_tag2, 1'b0}),
                .weight (hann_even_next)
            );

            sqm_hann_table u_hann_odd (
                .index  ({index_tag2, 1'b1}),
                .weight (hann_odd_next)
            );

            always @(posedge unit_clk) begin
                if (load_tag[2]) begin
                    hann_even <= hann_even_next;
                    hann_odd  <= hann_odd_next;
                end
            end

            // Operands
            wire [15:0] sample_i1 = {{8{snapshot_read_data[23]}}, snapshot_read_data[23:16]};
            wire [15:0] sample_q1 = {{8{snapshot_read_data[31]}}, snapshot_read_data[31:24]};

            reg [15:0] operand_a0;
            reg [15:0] operand_b0;
            reg [15:0] operand_a1;
            reg [15:0] operand_b1;
            reg [15:0] operand_a2;
            reg [15:0] operand_b2;
            reg [15:0] operand_a3;
            reg [15:0] operand_b3;

            always @(posedge unit_clk) begin
                if (load_tag[3]) begin
                    operand_a0 <= sample_i0;
                    operand_b0 <= hann_even;
                    operand_a1 <= sample_q0;
                    operand_b1 <= hann_even;
                    operand_a2 <= sample_i1;
                    operand_b2 <= hann_odd;
                    operand_a3 <= sample_q1;
                    operand_b3 <= hann_odd;
                end else if (butterfly_tag[3]) begin
                    operand_a0 <= bank_b[15:0];
                    operand_b0 <= twiddle_real;
                    operand_a1 <= bank_b[31:16];
                    operand_b1 <= twiddle_imag;
                    operand_a2 <= bank_b[15:0];
                    operand_b2 <= twiddle_imag;
                    operand_a3 <= bank_b[31:16];
                    operand_b3 <= twiddle_real;
                end else if (power_tag[3]) begin
                    operand_a0 <= bank_a[15:0];
                    operand_b0 <= bank_a[15:0];
                    operand_a1 <= bank_a[31:16];
                    operand_b1 <= bank_a[31:16];
                end
            end

            // Multipliers
            sqm_multiplier u_multiplier0 (
                .clk          (unit_clk),
                .multiplicand (operand_a0),
                .multiplier   (operand_b0),
                .product      (product0)
            );

            sqm_multiplier u_multiplier1 (
                .clk          (unit_clk),
                .multiplicand (operand_a1),
                .multiplier   (operand_b1),
                .product      (product1)
            );

            sqm_multiplier u_multiplier2 (
                .clk          (unit_clk),
                .multiplicand (operand_a2),
                .multiplier   (operand_b2),
                .product      (product2)
            );

            sqm_multiplier u_multiplier3 (
                .clk          (unit_clk),
                .multiplicand (operand_a3),
                .multiplier   (operand_b3),
                .product      (product3)
            );
        end
    endgenerate

    // Butterfly operand A waits for the twiddle product
    localparam A_DEPTH = 2 + DOUBLE;

    reg [31:0]           a_read;
    reg [32*A_DEPTH-1:0] a_delay;

    always @(posedge unit_clk) begin
        if (butterfly_tag[3] & first_at_operands)
            a_read <= bank_a;
        a_delay <= {a_delay[32*A_DEPTH-33:0], a_read};
    end

    wire [31:0] a_operand = a_delay[32*A_DEPTH-1 -: 32];

    // ------------------------------------------------------------------------
    // Offset 6: rotation, window rounding and power
    // ------------------------------------------------------------------------

    function [16:0] window_round;
        input [23:0] product_bits;
        reg   [6:0]  unused_fraction;
        begin
            {window_round, unused_fraction} = product_bits + 24'd64;
        end
    endfunction

    wire [16:0] rotated_real;
    wire [16:0] rotated_imag;
    wire [14:0] unused_real_fraction;
    wire [14:0] unused_imag_fraction;

    assign {rotated_real, unused_real_fraction} = product0 - product1 + 32'd16384;
    assign {rotated_imag, unused_imag_fraction} = product2 + product3 + 32'd16384;

    wire [16:0] a_real_scaled = {a_operand[15], a_operand[15:0]} + {16'd0, scale_tag[6]};
    wire [16:0] a_imag_scaled = {a_operand[31], a_operand[31:16]} + {16'd0, scale_tag[6]};

    reg [16:0] a_real;
    reg [16:0] a_imag;
    reg [16:0] t_real;
    reg [16:0] t_imag;

    always @(posedge unit_clk) begin
        if (final_at_combine) begin
            if (load_tag[6]) begin
                t_real <= window_round(product0[23:0]);
                t_imag <= window_round(product1[23:0]);
                a_real <= window_round(product2[23:0]);
                a_imag <= window_round(product3[23:0]);
            end else if (butterfly_tag[6]) begin
                t_real <= rotated_real;
                t_imag <= rotated_imag;
                a_real <= a_real_scaled;
                a_imag <= a_imag_scaled;
            end
        end
    end

    // Power
    wire        power_here = power_tag[6] & final_at_combine;
    wire [23:0] power_rounded;
    wire [6:0]  unused_power_fraction;
    wire        unused_power_overflow;

    assign {unused_power_overflow, power_rounded, unused_power_fraction} = product0 + product1 + 32'd64;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
            power_last  <= 1'b0;
            power_bin   <= 9'd511;
        end else if (clear) begin
            power_valid <= 1'b0;
            power_last  <= 1'b0;
            power_bin   <= 9'd511;
        end else begin
            power_valid <= power_here;
            power_last  <= power_here & (power_bin == 9'd510);
            if (power_here)
                power_bin <= power_bin + 9'd1;
        end
    end

    always @(posedge unit_clk) begin
        if (power_here)
            power_value <= power_rounded;
    end

    // ------------------------------------------------------------------------
    // Offset 7: butterfly, scaling and saturation
    // ------------------------------------------------------------------------

    function [15:0] saturate;
        input [17:0] value;
        begin
            if (~value[17] & (value[16:15] != 2'b00))
                saturate = 16'h7fff;
            else if (value[17] & (value[16:15] != 2'b11))
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    wire [17:0] sum_real  = {a_real[16], a_real} + {t_real[16], t_real};
    wire [17:0] sum_imag  = {a_imag[16], a_imag} + {t_imag[16], t_imag};
    wire [17:0] diff_real = {a_real[16], a_real} - {t_real[16], t_real};
    wire [17:0] diff_imag = {a_imag[16], a_imag} - {t_imag[16], t_imag};

    reg [17:0] upper_real;
    reg [17:0] upper_imag;
    reg [17:0] lower_real;
    reg [17:0] lower_imag;

    always @(*) begin
        if (load_tag[7]) begin
            upper_real = {t_real[16], t_real};
            upper_imag = {t_imag[16], t_imag};
            lower_real = {a_real[16], a_real};
            lower_imag = {a_imag[16], a_imag};
        end else if (scale_tag[7]) begin
            upper_real = {sum_real[17], sum_real[17:1]};
            upper_imag = {sum_imag[17], sum_imag[17:1]};
            lower_real = {diff_real[17], diff_real[17:1]};
            lower_imag = {diff_imag[17], diff_imag[17:1]};
        end else begin
            upper_real = sum_real;
            upper_imag = sum_imag;
            lower_real = diff_real;
            lower_imag = diff_imag;
        end
    end

    wire [31:0] upper_word = {saturate(upper_imag), saturate(upper_real)};
    wire [31:0] lower_word = {saturate(lower_imag), saturate(lower_real)};

    // ------------------------------------------------------------------------
    // Offset 8: write requests
    // ------------------------------------------------------------------------

    wire write_here = (load_tag[7] | butterfly_tag[7]) & final_at_write;

    reg        write_pending;
    reg [7:0]  write_word0;
    reg [7:0]  write_word1;
    reg [31:0] write_data0;
    reg [31:0] write_data1;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else if (clear)
            write_pending <= 1'b0;
        else
            write_pending <= write_here;
    end

    always @(posedge unit_clk) begin
        if (write_here) begin
            write_word0 <= word0_tag[55:48];
            write_word1 <= word1_tag[55:48];
            write_data0 <= swap_tag[7] ? lower_word : upper_word;
            write_data1 <= swap_tag[7] ? upper_word : lower_word;
        end
    end

    assign bank0_write         = write_pending & ~clear;
    assign bank0_write_address = write_word0;
    assign bank0_write_data    = write_data0;

    assign bank1_write         = write_pending & ~clear;
    assign bank1_write_address = write_word1;
    assign bank1_write_data    = write_data1;

    // ------------------------------------------------------------------------
    // Hazard checks
    // ------------------------------------------------------------------------

    // A load write prepared in the power phase must trail the power reads.
    // Bank b holds address a at word a[7:0] where parity(a) = b.
    wire [7:0] load_word0    = word0_tag[55:48];
    wire [7:0] load_word1    = word1_tag[55:48];
    wire [8:0] load_address0 = {^load_word0, load_word0};
    wire [8:0] load_address1 = {~^load_word1, load_word1};

`ifndef SYNTHESIS
    // A simulation may start from any state with the internal reset already
    // released, so the checks wait until a reset has acted
    reg reset_seen;

    initial
        reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;

    always @(posedge unit_clk) begin
        if (reset_seen && rst_n && bank0_read && bank0_write)
            assert (bank0_read_address != bank0_write_address)
            else $error("FFT bank 0 word %0d read and written on one edge", bank0_write_address);
        if (reset_seen && rst_n && bank1_read && bank1_write)
            assert (bank1_read_address != bank1_write_address)
            else $error("FFT bank 1 word %0d read and written on one edge", bank1_write_address);
        if (reset_seen && rst_n && load_tag[7] && power_phase)
            assert ((load_address0 < power_bins_read) && (load_address1 < power_bins_read))
            else $error("FFT bank load ahead of the power pass");
        if (reset_seen && rst_n && snapshot_ready)
            assert (!busy_q)
            else $error("snapshot ready while the transform is busy");
    end
`endif

endmodule
