// ============================================================================
// sqm_reset_sync.v   Reset synchronizer with test-mode hold
// ============================================================================

module sqm_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= 1'b1;
            second <= first;
        end
    end

    // Scan shift must not be disturbed by the functional reset
    assign rst_out_n = second | test_mode;

endmodule
