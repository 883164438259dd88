// ============================================================================
// sqm_dump_sequencer.v   Memory dump and load requests with FIFO credits
// ============================================================================

module sqm_dump_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        abort,

    input  wire        start,
    input  wire        load,
    input  wire [2:0]  memory,
    input  wire [11:0] first_index,
    input  wire [11:0] word_count,
    input  wire [31:0] load_data,

    input  wire [4:0]  response_level,
    input  wire        response_write,
    output wire        word_valid,
    output wire [31:0] word_data,
    output wire        transfer_done,
    output reg         dump_active,

    output reg         mem_active,
    output reg  [2:0]  mem_select,
    output reg         mem_request,
    output reg         mem_write,
    output reg  [11:0] mem_index,
    output reg  [31:0] mem_write_data,
    input  wire [31:0] fold_mem_data,
    input  wire [31:0] eye_mem_data,
    input  wire [31:0] snapshot_mem_data,
    input  wire [31:0] welch_mem_data
);

    localparam [2:0] MEMORY_FOLD     = 3'd0;
    localparam [2:0] MEMORY_EYE0     = 3'd1;
    localparam [2:0] MEMORY_EYE1     = 3'd2;
    localparam [2:0] MEMORY_SNAPSHOT = 3'd3;

    // The memory port stays open this many cycles after the last request
    localparam [2:0] HOLD_CYCLES = 3'd7;

    // ------------------------------------------------------------------------
    // Read return pipeline
    // ------------------------------------------------------------------------

    // Read data is valid four cycles after its request and is registered
    // once more here before it goes into the response FIFO.
    reg [3:0]  return_pipe;
    reg        returned_valid;
    reg [31:0] returned_data;

    reg [31:0] selected_data;

    always @(*) begin
        case (mem_select)
            MEMORY_FOLD:     selected_data = fold_mem_data;
            MEMORY_EYE0:     selected_data = eye_mem_data;
            MEMORY_EYE1:     selected_data = eye_mem_data;
            MEMORY_SNAPSHOT: selected_data = snapshot_mem_data;
            default:         selected_data = welch_mem_data;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_pipe    <= 4'd0;
            returned_valid <= 1'b0;
        end else if (abort) begin
            return_pipe    <= 4'd0;
            returned_valid <= 1'b0;
        end else begin
            return_pipe    <= {return_pipe[2:0], mem_request & ~mem_write};
            returned_valid <= return_pipe[3];
        end
    end

    always @(posedge clk)
        if (return_pipe[3])
            returned_data <= selected_data;

    assign word_valid = returned_valid;
    assign word_data  = returned_data;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // Every read in flight owns a response FIFO word, so a dump never
    // pushes into a full FIFO however slowly the host takes it. The level
    // is registered, and the word written in that cycle is added back.
    reg [4:0] level_seen;
    reg       written_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_seen   <= 5'd0;
            written_seen <= 1'b0;
        end else begin
            level_seen   <= response_level;
            written_seen <= response_write;
        end
    end

    wire [2:0] in_flight = {2'd0, mem_request & ~mem_write}
                         + {2'd0, return_pipe[0]}
                         + {2'd0, return_pipe[1]}
                         + {2'd0, return_pipe[2]}
                         + {2'd0, return_pipe[3]}
                         + {2'd0, returned_valid};

    wire [5:0] committed = {1'b0, level_seen} + {5'd0, written_seen} + {3'd0, in_flight};

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    reg [11:0] words_left;
    reg [11:0] next_index;
    reg [2:0]  hold_count;

    wire issue = mem_active & ~abort & (words_left != 12'd0) & (mem_write | (committed <= 6'd15));

    wire [11:0] words_left_next = abort ? 12'd0 : (start ? word_count : words_left - {11'd0, issue});
    wire [2:0]  hold_next       = issue ? HOLD_CYCLES : (hold_count - {2'd0, hold_count != 3'd0});
    wire        active_next     = start | (words_left_next != 12'd0) | (hold_next != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_active  <= 1'b0;
            mem_request <= 1'b0;
            dump_active <= 1'b0;
            words_left  <= 12'd0;
            hold_count  <= 3'd0;
        end else begin
            mem_active  <= active_next;
            mem_request <= issue;
            dump_active <= (start & ~load) | (dump_active & active_next);
            words_left  <= words_left_next;
            hold_count  <= hold_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_select     <= 3'd0;
            mem_write      <= 1'b0;
            mem_write_data <= 32'd0;
        end else if (start) begin
            mem_select     <= memory;
            mem_write      <= load;
            mem_write_data <= load_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= 12'd0;
            mem_index  <= 12'd0;
        end else begin
            if (start)
                next_index <= first_index;
            else if (issue)
                next_index <= next_index + 12'd1;
            if (issue)
                mem_index <= next_index;
        end
    end

    assign transfer_done = mem_active & (words_left == 12'd0) & (in_flight == 3'd0);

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

    always @(posedge clk)
        if (reset_seen && rst_n && start)
            assert (!mem_active) else $error("memory operation started while the port is busy");

    always @(posedge clk)
        if (reset_seen && rst_n && !abort && word_valid)
            assert (response_level != 5'd16) else $error("dump word pushed into a full response FIFO");
`endif

endmodule
