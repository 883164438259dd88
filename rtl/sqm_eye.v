// ============================================================================
// sqm_eye.v   Eye statistics of both lanes
// ============================================================================

module sqm_eye (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        unit_en,
    input  wire        epoch_active,

    input  wire        fe_valid,
    input  wire [1:0]  fe_accumulate,
    input  wire [11:0] fe_i0,
    input  wire [11:0] fe_i1,
    input  wire [3:0]  fe_phase0,
    input  wire [3:0]  fe_phase1,

    input  wire        clear_active,
    input  wire [8:0]  clear_address,

    input  wire        mem_active,
    input  wire [2:0]  mem_select,
    input  wire        mem_request,
    input  wire        mem_write,
    input  wire [11:0] mem_index,
    input  wire [31:0] mem_write_data,
    output reg  [31:0] mem_read_data,

    output wire        saturated,
    output wire        busy,

    output wire        lane0_enable,
    output wire        lane0_read,
    output wire [8:0]  lane0_read_address,
    input  wire [31:0] lane0_read_data,
    output wire        lane0_write,
    output wire [8:0]  lane0_write_address,
    output wire [31:0] lane0_write_data,
    output wire        lane1_enable,
    output wire        lane1_read,
    output wire [8:0]  lane1_read_address,
    input  wire [31:0] lane1_read_data,
    output wire        lane1_write,
    output wire [8:0]  lane1_write_address,
    output wire [31:0] lane1_write_data
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire lane0_mem = mem_active & (mem_select == 3'd1);
    wire lane1_mem = mem_active & (mem_select == 3'd2);

    wire gated_clk;

    sqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (unit_en | lane0_mem | lane1_mem),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    assign lane0_enable = unit_en | lane0_mem;
    assign lane1_enable = unit_en | lane1_mem;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire lane0_saturated;
    wire lane1_saturated;
    wire lane0_busy;
    wire lane1_busy;

    sqm_eye_lane u_lane0 (
        .clk               (gated_clk),
        .rst_n             (rst_n),
        .epoch_active      (epoch_active),
        .sample_valid      (fe_valid & fe_accumulate[0]),
        .in_phase          (fe_i0),
        .chip_phase        (fe_phase0),
        .clear_active      (clear_active),
        .clear_address     (clear_address),
        .mem_selected      (lane0_mem),
        .mem_request       (mem_request),
        .mem_write         (mem_write),
        .mem_address       (mem_index[8:0]),
        .mem_write_data    (mem_write_data),
        .saturated         (lane0_saturated),
        .busy              (lane0_busy),
        .ram_read          (lane0_read),
        .ram_read_address  (lane0_read_address),
        .ram_read_data     (lane0_read_data),
        .ram_write         (lane0_write),
        .ram_write_address (lane0_write_address),
        .ram_write_data    (lane0_write_data)
    );

    sqm_eye_lane u_lane1 (
        .clk               (gated_clk),
        .rst_n             (rst_n),
        .epoch_active      (epoch_active),
        .sample_valid      (fe_valid & fe_accumulate[1]),
        .in_phase          (fe_i1),
        .chip_phase        (fe_phase1),
        .clear_active      (clear_active),
        .clear_address     (clear_address),
        .mem_selected      (lane1_mem),
        .mem_request       (mem_request),
        .mem_write         (mem_write),
        .mem_address       (mem_index[8:0]),
        .mem_write_data    (mem_write_data),
        .saturated         (lane1_saturated),
        .busy              (lane1_busy),
        .ram_read          (lane1_read),
        .ram_read_address  (lane1_read_address),
        .ram_read_data     (lane1_read_data),
        .ram_write         (lane1_write),
        .ram_write_address (lane1_write_address),
        .ram_write_data    (lane1_write_data)
    );

    assign saturated = lane0_saturated | lane1_saturated;
    assign busy      = lane0_busy | lane1_busy;

    // ------------------------------------------------------------------------
    // Dump data
    // ------------------------------------------------------------------------

    // Wrapper data of a request in cycle t is valid in t+3 and held here for t+4
    always @(posedge gated_clk)
        mem_read_data <= mem_select[1] ? lane1_read_data : lane0_read_data;

endmodule
