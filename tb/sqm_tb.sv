// ============================================================================
// sqm_tb.sv   Self-checking top-level testbench of Batten-SQM
// ============================================================================

`timescale 1ns/1ps

module sqm_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    // Opcodes
    localparam [7:0] OP_REG_WRITE = 8'h01;
    localparam [7:0] OP_REG_READ  = 8'h02;
    localparam [7:0] OP_START     = 8'h03;
    localparam [7:0] OP_STOP      = 8'h04;
    localparam [7:0] OP_DUMP      = 8'h05;
    localparam [7:0] OP_LOAD      = 8'h06;

    // Status codes
    localparam [7:0] ST_OK          = 8'd0;
    localparam [7:0] ST_BAD_OPCODE  = 8'd1;
    localparam [7:0] ST_BUSY        = 8'd2;
    localparam [7:0] ST_MALFORMED   = 8'd3;
    localparam [7:0] ST_BAD_ADDRESS = 8'd4;
    localparam [7:0] ST_BAD_VALUE   = 8'd5;
    localparam [7:0] ST_NOT_RUNNING = 8'd6;

    localparam [31:0] TRAILER_OK      = 32'hFF00_0000;
    localparam [31:0] TRAILER_ABORTED = 32'hFF07_0000;

    // Registers
    localparam [15:0] REG_ID            = 16'h0000;
    localparam [15:0] REG_STATUS        = 16'h0001;
    localparam [15:0] REG_CARR_FREQ     = 16'h0002;
    localparam [15:0] REG_CARR_PHASE    = 16'h0003;
    localparam [15:0] REG_CODE_RATE_LO  = 16'h0004;
    localparam [15:0] REG_CODE_RATE_HI  = 16'h0005;
    localparam [15:0] REG_CODE_LEN      = 16'h0006;
    localparam [15:0] REG_CODE_PHASE    = 16'h0007;
    localparam [15:0] REG_PERIODS       = 16'h0008;
    localparam [15:0] REG_START_COUNT   = 16'h0009;
    localparam [15:0] REG_VALID_COUNT   = 16'h000A;
    localparam [15:0] REG_EPOCH_START   = 16'h000B;
    localparam [15:0] REG_EPOCH_PERIODS = 16'h000C;
    localparam [15:0] REG_EPOCH_FRAMES  = 16'h000D;

    localparam [31:0] ID_VALUE = 32'h5351_4D01;

    // STATUS fields
    localparam [2:0]  STATE_IDLE         = 3'd0;
    localparam [2:0]  STATE_CLEARING     = 3'd1;
    localparam [2:0]  STATE_ARMED        = 3'd2;
    localparam [2:0]  STATE_ALIGNING     = 3'd3;
    localparam [2:0]  STATE_ACCUMULATING = 3'd4;
    localparam [2:0]  STATE_DRAINING     = 3'd5;
    localparam [2:0]  STATE_DUMPING      = 3'd6;
    localparam [31:0] FLAG_FOLD_SAT      = 32'h0000_0100;
    localparam [31:0] FLAG_EYE_SAT       = 32'h0000_0200;
    localparam [31:0] FLAG_WELCH_SAT     = 32'h0000_0400;
    localparam [31:0] FLAG_INCOMPLETE    = 32'h0000_0800;
    localparam [31:0] FLAG_STOP_PENDING  = 32'h0000_1000;

    // Memories
    localparam [3:0] MEM_FOLD     = 4'd0;
    localparam [3:0] MEM_EYE0     = 4'd1;
    localparam [3:0] MEM_EYE1     = 4'd2;
    localparam [3:0] MEM_SNAPSHOT = 4'd3;
    localparam [3:0] MEM_WELCH    = 4'd4;

    // Case file layout, kept in step with tests/gen_cases.py
    localparam integer CASE_WORDS        = 8192;
    localparam [31:0]  CASE_MAGIC        = 32'h5351_4D43;
    localparam integer P_MAGIC           = 0;
    localparam integer P_CARR_FREQ       = 1;
    localparam integer P_CARR_PHASE      = 2;
    localparam integer P_CODE_RATE_LO    = 3;
    localparam integer P_CODE_RATE_HI    = 4;
    localparam integer P_CODE_LEN        = 5;
    localparam integer P_CODE_PHASE      = 6;
    localparam integer P_PERIODS         = 7;
    localparam integer P_START_COUNT     = 8;
    localparam integer P_START_FLAGS     = 9;
    localparam integer P_STREAM          = 10;
    localparam integer P_CONSTANT        = 11;
    localparam integer P_GAP             = 12;
    localparam integer P_EXP_STATUS      = 13;
    localparam integer P_EXP_START       = 14;
    localparam integer P_EXP_PERIODS     = 15;
    localparam integer P_EXP_FRAMES      = 16;
    localparam integer P_SNAPSHOT_WORDS  = 17;
    localparam integer P_ACCUM_START     = 18;
    localparam integer P_ACCUM_END       = 19;
    localparam integer P_CHANGE_RATE_LO  = 20;
    localparam integer P_CHANGE_RATE_HI  = 21;
    localparam integer P_CHANGE_FREQ     = 22;
    localparam integer P_EVENT_COUNT     = 23;
    localparam integer P_EVENTS          = 24;
    localparam integer P_PRESET_COUNT    = 40;
    localparam integer P_PATTERN         = 41;
    localparam integer D_FOLD            = 64;
    localparam integer D_EYE0            = 2112;
    localparam integer D_EYE1            = 2624;
    localparam integer D_WELCH           = 3136;
    localparam integer D_SNAPSHOT        = 4160;
    localparam integer D_PRESETS         = 4672;

    localparam integer EVENT_RATE        = 1;
    localparam integer EVENT_STOP_WAIT   = 2;
    localparam integer EVENT_STOP_NOW    = 3;

    localparam integer STREAM_NOISE      = 0;
    localparam integer STREAM_TONE       = 1;
    localparam integer STREAM_CONSTANT   = 2;
    localparam integer STREAM_PATTERN    = 3;
    localparam integer STREAM_CYCLES     = 8192;

    localparam [31:0] NEVER = 32'hFFFF_FFFF;

    // Minimum reset: 16 cycles of the slower clock, with a margin for the
    // edge that falls on the release.
    localparam real RESET_NS = 160.5;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real core_period_ns   = 8.333;
    real fabric_period_ns = 10.0;

    reg core_clk     = 1'b0;
    reg fabric_clk   = 1'b0;
    reg core_rst_n   = 1'b0;
    reg fabric_rst_n = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 8.333;
    end

    always begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
    end

    // The fabric clock starts 3.71 ns late so that its edges drift across
    // the core clock's.
    initial begin
        #3.71;
        forever begin
            #(fabric_period_ns / 2.0);
            fabric_clk = ~fabric_clk;
        end
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    reg         smp_valid = 1'b0;
    reg  [7:0]  smp_i0    = 8'd0;
    reg  [7:0]  smp_q0    = 8'd0;
    reg  [7:0]  smp_i1    = 8'd0;
    reg  [7:0]  smp_q1    = 8'd0;

    reg  [31:0] s_axis_tdata  = 32'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tlast  = 1'b0;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    reg         m_axis_tready = 1'b0;

    wire [7:0]  scan_out;

    batten_sqm dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_valid     (smp_valid),
        .smp_i0        (smp_i0),
        .smp_q0        (smp_q0),
        .smp_i1        (smp_i1),
        .smp_q1        (smp_q1),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    wire [31:0] protocol_failures;

    sqm_axis_check u_check (
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .core_rst_n    (core_rst_n),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .failures      (protocol_failures)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    string  test_name;
    integer seed;
    integer failures = 0;
    integer run_limit_us;

    reg [31:0] case_words  [0:CASE_WORDS-1];
    reg [31:0] prior_words [0:CASE_WORDS-1];
    reg [31:0] stream_noise [0:STREAM_CYCLES-1];
    reg [31:0] stream_tone  [0:STREAM_CYCLES-1];

    function automatic [31:0] xorshift(input [31:0] value);
        reg [31:0] x;
        x = value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    task automatic fail(input string message);
        failures = failures + 1;
        $display("BENCH FAIL %s (at %0d ns)", message, $time);
        $error("%s", message);
    endtask

    // Core cycles since time 0, for throughput figures
    reg [63:0] core_cycles = 64'd0;

    always @(posedge core_clk)
        core_cycles <= core_cycles + 64'd1;

    // ========================================================================
    // Sample source
    // ========================================================================

    // The pair of valid index k is stream word k modulo 8192 ({Q1, I1, Q0,
    // I0}). Valid cycles are counted from the end of each core reset, with
    // smp_valid held low for 12 cycles after the release so that the
    // design's count and the bench's agree.
    reg  [31:0] sent_count     = 32'd0;
    reg  [31:0] pause_at       = NEVER;
    reg         streaming      = 1'b0;
    integer     stream_select  = STREAM_NOISE;
    reg  [31:0] stream_value   = 32'd0;
    reg  [31:0] pattern_words [0:2];
    integer     valid_gap      = 0;
    integer     settle         = 0;
    reg  [31:0] sample_random  = 32'h1234_5678;
    reg  [31:0] sample_word;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            smp_valid  <= 1'b0;
            sent_count <= 32'd0;
            settle      = 0;
        end else begin
            sample_random = xorshift(sample_random);
            if (settle < 12) begin
                settle     = settle + 1;
                smp_valid <= 1'b0;
            end else if (streaming && sent_count != pause_at
                         && sample_random[9:0] >= valid_gap) begin
                case (stream_select)
                    STREAM_NOISE: sample_word = stream_noise[sent_count[12:0]];
                    STREAM_TONE:  sample_word = stream_tone[sent_count[12:0]];
                    STREAM_PATTERN: sample_word = pattern_words[sent_count % 3];
                    default:      sample_word = stream_value;
                endcase
                smp_valid  <= 1'b1;
                smp_i0     <= sample_word[7:0];
                smp_q0     <= sample_word[15:8];
                smp_i1     <= sample_word[23:16];
                smp_q1     <= sample_word[31:24];
                sent_count <= sent_count + 32'd1;
            end else begin
                smp_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Command sender
    // ========================================================================

    bit [32:0] tx_queue [$];
    integer    tx_pushed    = 0;
    integer    tx_presented = 0;
    integer    tx_taken     = 0;
    integer    tx_gap       = 0;
    bit        tx_no_gap    = 1'b0;
    reg [31:0] tx_random    = 32'h0BAD_F00D;
    time       taken_time [0:4095];
    bit [32:0] tx_beat;

    // A fabric reset clears the host's side of the link as well: the beat
    // on offer and every queued beat are dropped.
    always @(posedge fabric_clk) begin
        tx_random = xorshift(tx_random);
        if (!fabric_rst_n) begin
            s_axis_tvalid <= 1'b0;
            tx_queue.delete();
            tx_pushed    = tx_taken;
            tx_presented = tx_taken;
        end else begin
            if (s_axis_tvalid && s_axis_tready) begin
                taken_time[tx_taken % 4096] = $time;
                tx_taken = tx_taken + 1;
            end
            if (!s_axis_tvalid || s_axis_tready) begin
                if (tx_queue.size() > 0 && (tx_no_gap || tx_random[9:0] >= tx_gap)) begin
                    tx_beat        = tx_queue.pop_front();
                    s_axis_tvalid <= 1'b1;
                    s_axis_tdata  <= tx_beat[31:0];
                    s_axis_tlast  <= tx_beat[32];
                    tx_presented   = tx_presented + 1;
                    tx_no_gap      = 1'b0;
                end else begin
                    s_axis_tvalid <= 1'b0;
                end
            end
        end
    end

    task automatic push_beat(input [31:0] data, input bit last);
        tx_queue.push_back({last, data});
        tx_pushed = tx_pushed + 1;
    endtask

    // ========================================================================
    // Response receiver
    // ========================================================================

    bit [32:0] rx_queue [$];
    integer    rx_count      = 0;
    integer    rx_ready_rate = 1024;
    bit        rx_hold       = 1'b0;
    reg [31:0] rx_random     = 32'hC0FF_EE11;
    integer    rx_wait_limit = 20000;

    always @(posedge fabric_clk) begin
        rx_random = xorshift(rx_random);
        if (fabric_rst_n && m_axis_tvalid && m_axis_tready) begin
            rx_queue.push_back({m_axis_tlast, m_axis_tdata});
            rx_count = rx_count + 1;
        end
        m_axis_tready <= !rx_hold && rx_random[9:0] < rx_ready_rate;
    end

    function automatic [31:0] response_header(input [7:0] opcode, input [7:0] status,
                                              input [15:0] info);
        return {opcode | 8'h80, status, info};
    endfunction

    function automatic integer memory_words(input [3:0] memory);
        case (memory)
            MEM_FOLD:  return 2048;
            MEM_WELCH: return 1024;
            default:   return 512;
        endcase
    endfunction

    function automatic integer memory_offset(input [3:0] memory);
        case (memory)
            MEM_FOLD:     return D_FOLD;
            MEM_EYE0:     return D_EYE0;
            MEM_EYE1:     return D_EYE1;
            MEM_WELCH:    return D_WELCH;
            default:      return D_SNAPSHOT;
        endcase
    endfunction

    function automatic string memory_name(input [3:0] memory);
        case (memory)
            MEM_FOLD:     return "fold";
            MEM_EYE0:     return "eye0";
            MEM_EYE1:     return "eye1";
            MEM_WELCH:    return "welch";
            default:      return "snapshot";
        endcase
    endfunction

    // ========================================================================
    // Host operations
    // ========================================================================

    // Every packet operation runs in the one server process below, and the
    // tasks that the runs call only post a request to it. Verilator inlines
    // every task at every call, so this keeps the compiled bench small. Each
    // request takes 1 ps, because requests served at one time step would
    // count against Verilator's limit on scheduling iterations.
    localparam integer H_GET          = 1;
    localparam integer H_EXPECT       = 2;
    localparam integer H_QUIET        = 3;
    localparam integer H_WRITE        = 4;
    localparam integer H_READ         = 5;
    localparam integer H_REG_EXPECT   = 6;
    localparam integer H_COMMAND      = 7;
    localparam integer H_LOAD         = 9;
    localparam integer H_DUMP         = 10;
    localparam integer H_WAIT_STATE   = 11;

    integer    host_operation = 0;
    reg [31:0] host_a         = 32'd0;
    reg [31:0] host_b         = 32'd0;
    reg [31:0] host_c         = 32'd0;
    string     host_text      = "";
    reg [31:0] host_result    = 32'd0;
    bit        host_last      = 1'b0;
    integer    host_posted    = 0;
    integer    host_served    = 0;

    task automatic serve_get(output [31:0] data, output bit last);
        integer    waited;
        bit [32:0] beat;
        waited = 0;
        while (rx_queue.size() == 0) begin
            @(posedge fabric_clk);
            waited = waited + 1;
            if (waited > rx_wait_limit) begin
                fail("no response beat within the wait limit");
                $finish;
            end
        end
        beat = rx_queue.pop_front();
        data = beat[31:0];
        last = beat[32];
    endtask

    task automatic serve_expect(input [31:0] data, input bit last, input string what);
        reg [31:0] got;
        bit        got_last;
        serve_get(got, got_last);
        if (got !== data || got_last !== last)
            fail($sformatf("%s: got %h tlast %0b, expected %h tlast %0b",
                           what, got, got_last, data, last));
    endtask

    task automatic serve_read(input [15:0] address, output [31:0] value);
        bit last;
        push_beat({OP_REG_READ, 8'h00, address}, 1'b1);
        serve_expect(response_header(OP_REG_READ, ST_OK, address), 1'b0, "REG_READ header");
        serve_get(value, last);
        if (last)
            fail($sformatf("REG_READ %h: tlast on the payload", address));
        serve_expect(TRAILER_OK, 1'b1, "REG_READ trailer");
    endtask

    // Source 0 compares with the case file, 1 with the saved image and 2
    // with zeros. Source 3 only stores the words in the saved image. A
    // snapshot that an epoch cut short is compared only over the words that
    // the epoch wrote, because the rest keep what the memory held.
    task automatic serve_dump(input [3:0] memory, input integer source);
        integer    count;
        integer    offset;
        integer    index;
        integer    mismatches;
        integer    first_index;
        reg [31:0] first_got;
        reg [31:0] first_expected;
        reg [31:0] word;
        reg [31:0] expected;
        bit        last;
        count          = memory_words(memory);
        offset         = memory_offset(memory);
        mismatches     = 0;
        first_index    = 0;
        first_got      = 32'd0;
        first_expected = 32'd0;
        push_beat({OP_DUMP, 20'd0, memory}, 1'b1);
        serve_expect(response_header(OP_DUMP, ST_OK, count[15:0]), 1'b0, "DUMP header");
        for (index = 0; index < count; index = index + 1) begin
            serve_get(word, last);
            if (last) begin
                fail($sformatf("DUMP %s: tlast on payload word %0d", memory_name(memory), index));
                return;
            end
            case (source)
                0:       expected = case_words[offset + index];
                1:       expected = prior_words[offset + index];
                3: begin
                    prior_words[offset + index] = word;
                    expected = word;
                end
                default: expected = 32'd0;
            endcase
            if (source == 0 && memory == MEM_SNAPSHOT && index >= case_words[P_SNAPSHOT_WORDS])
                expected = word;
            if (word !== expected) begin
                if (mismatches == 0) begin
                    first_index    = index;
                    first_got      = word;
                    first_expected = expected;
                end
                mismatches = mismatches + 1;
            end
        end
        serve_expect(TRAILER_OK, 1'b1, "DUMP trailer");
        if (mismatches != 0)
            fail($sformatf("DUMP %s: %0d of %0d words differ, first word %0d reads %h, expected %h",
                           memory_name(memory), mismatches, count, first_index,
                           first_got, first_expected));
        else if (source != 3)
            $display("  %s: %0d words match", memory_name(memory), count);
    endtask

    task automatic serve_wait_state(input [2:0] state, input integer limit, input string what);
        reg [31:0] status;
        integer    polls;
        polls = 0;
        serve_read(REG_STATUS, status);
        while (status[2:0] != state) begin
            polls = polls + 1;
            if (polls > limit) begin
                fail($sformatf("%s: STATE stays %0d, expected %0d", what, status[2:0], state));
                return;
            end
            repeat (8) @(posedge fabric_clk);
            serve_read(REG_STATUS, status);
        end
    endtask


    initial begin : server
        reg [31:0] word;
        forever begin
            wait (host_served != host_posted);
            #0.001;
            case (host_operation)
                H_GET:
                    serve_get(host_result, host_last);
                H_EXPECT:
                    serve_expect(host_a, host_b[0], host_text);
                H_QUIET: begin
                    repeat (host_a) @(posedge fabric_clk);
                    if (rx_queue.size() != 0)
                        fail($sformatf("%s: %0d unexpected response beats, first %h",
                                       host_text, rx_queue.size(), rx_queue[0][31:0]));
                end
                H_WRITE: begin
                    push_beat({OP_REG_WRITE, 8'h00, host_a[15:0]}, 1'b0);
                    push_beat(host_b, 1'b1);
                    serve_expect(response_header(OP_REG_WRITE, host_c[7:0], host_a[15:0]), 1'b1,
                                 $sformatf("REG_WRITE %h = %h", host_a[15:0], host_b));
                end
                H_READ:
                    serve_read(host_a[15:0], host_result);
                H_REG_EXPECT: begin
                    serve_read(host_a[15:0], word);
                    if (word !== host_b)
                        fail($sformatf("%s: register %h reads %h, expected %h",
                                       host_text, host_a[15:0], word, host_b));
                end
                H_COMMAND: begin
                    push_beat(host_a, 1'b1);
                    serve_expect(response_header(host_a[31:24], host_b[7:0], 16'h0000), 1'b1,
                                 host_text);
                end
                H_LOAD: begin
                    push_beat({OP_LOAD, 8'h00, host_a[15:0]}, 1'b0);
                    push_beat(host_b, 1'b1);
                    serve_expect(response_header(OP_LOAD, host_c[7:0], 16'h0000), 1'b1,
                                 $sformatf("LOAD %s[%0d]", memory_name(host_a[3:0]), host_a[15:4]));
                end
                H_DUMP:
                    serve_dump(host_a[3:0], host_b);
                H_WAIT_STATE:
                    serve_wait_state(host_a[2:0], host_b, host_text);
                default:
                    fail("unknown host operation");
            endcase
            host_served = host_served + 1;
        end
    end

    task automatic host(input integer operation, input [31:0] a, input [31:0] b,
                        input [31:0] c, input string text);
        host_operation = operation;
        host_a         = a;
        host_b         = b;
        host_c         = c;
        host_text      = text;
        host_posted    = host_posted + 1;
        wait (host_served == host_posted);
    endtask

    // ========================================================================
    // Commands
    // ========================================================================

    task automatic get_beat(output [31:0] data, output bit last);
        host(H_GET, 32'd0, 32'd0, 32'd0, "");
        data = host_result;
        last = host_last;
    endtask

    task automatic expect_beat(input [31:0] data, input bit last, input string what);
        host(H_EXPECT, data, {31'd0, last}, 32'd0, what);
    endtask

    task automatic expect_quiet(input integer cycles, input string what);
        host(H_QUIET, cycles, 32'd0, 32'd0, what);
    endtask

    task automatic reg_write(input [15:0] address, input [31:0] value, input [7:0] status);
        host(H_WRITE, {16'd0, address}, value, {24'd0, status}, "");
    endtask

    task automatic reg_read(input [15:0] address, output [31:0] value);
        host(H_READ, {16'd0, address}, 32'd0, 32'd0, "");
        value = host_result;
    endtask

    task automatic reg_expect(input [15:0] address, input [31:0] expected, input string what);
        host(H_REG_EXPECT, {16'd0, address}, expected, 32'd0, what);
    endtask

    task automatic read_status(output [31:0] value);
        reg_read(REG_STATUS, value);
    endtask

    task automatic command(input [31:0] header_word, input [7:0] status, input string what);
        host(H_COMMAND, header_word, {24'd0, status}, 32'd0, what);
    endtask

    task automatic start_command(input [1:0] flags, input [7:0] status);
        command({OP_START, 22'd0, flags}, status, "START");
    endtask

    task automatic stop_command(input [7:0] status);
        command({OP_STOP, 24'd0}, status, "STOP");
    endtask

    task automatic dump_refused(input [31:0] header_word, input [7:0] status, input string what);
        expect_beat(response_header(OP_DUMP, status, 16'h0000), 1'b1, what);
    endtask

    task automatic load_word(input [3:0] memory, input [11:0] index, input [31:0] value,
                             input [7:0] status);
        host(H_LOAD, {16'd0, index, memory}, value, {24'd0, status}, "");
    endtask

    task automatic dump_check(input [3:0] memory, input integer source);
        host(H_DUMP, {28'd0, memory}, source, 32'd0, "");
    endtask

    task automatic wait_state(input [2:0] state, input integer limit, input string what);
        host(H_WAIT_STATE, {29'd0, state}, limit, 32'd0, what);
    endtask

    task automatic dump_results(input integer source, input bit with_snapshot);
        dump_check(MEM_FOLD, source);
        dump_check(MEM_EYE0, source);
        dump_check(MEM_EYE1, source);
        dump_check(MEM_WELCH, source);
        if (with_snapshot)
            dump_check(MEM_SNAPSHOT, source);
    endtask

    // ========================================================================
    // Stream and state control
    // ========================================================================

    task automatic wait_core(input integer cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_fabric(input integer cycles);
        repeat (cycles) @(posedge fabric_clk);
    endtask

    // Stops the stream before valid index, then lets the pipeline settle.
    task automatic pause_stream_at(input [31:0] index);
        integer waited;
        if (sent_count > index) begin
            fail($sformatf("stream already at %0d, past the pause at %0d", sent_count, index));
            return;
        end
        pause_at = index;
        waited   = 0;
        while (sent_count != index) begin
            @(posedge core_clk);
            waited = waited + 1;
            if (waited > 4000000) begin
                fail("stream never reached its pause");
                $finish;
            end
        end
        wait_core(32);
    endtask

    task automatic pulse_core_reset();
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_fabric_reset();
        fabric_rst_n = 1'b0;
        #(RESET_NS);
        fabric_rst_n = 1'b1;
    endtask

    task automatic pulse_both_resets();
        core_rst_n   = 1'b0;
        fabric_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
    endtask

    task automatic power_on();
        core_rst_n   = 1'b0;
        fabric_rst_n = 1'b0;
        #(2.0 * RESET_NS);
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
        wait_fabric(20);
    endtask

    task automatic load_case(input string name, input integer target);
        integer index;
        string  path;
        path = {"tests/cases/", name, ".hex"};
        for (index = 0; index < CASE_WORDS; index = index + 1) begin
            if (target == 0)
                case_words[index] = 32'hDEAD_BEEF;
            else
                prior_words[index] = 32'hDEAD_BEEF;
        end
        if (target == 0) begin
            $readmemh(path, case_words);
            if (case_words[P_MAGIC] !== CASE_MAGIC) begin
                fail({"case file missing or damaged: ", path});
                $finish;
            end
        end else begin
            $readmemh(path, prior_words);
            if (prior_words[P_MAGIC] !== CASE_MAGIC) begin
                fail({"case file missing or damaged: ", path});
                $finish;
            end
        end
    endtask

    task automatic load_streams();
        stream_noise[STREAM_CYCLES-1] = 32'hDEAD_BEEF;
        stream_tone[STREAM_CYCLES-1]  = 32'hDEAD_BEEF;
        stream_noise[0] = 32'hDEAD_BEEF;
        stream_tone[0]  = 32'hDEAD_BEEF;
        $readmemh("tests/cases/stream_noise.hex", stream_noise);
        $readmemh("tests/cases/stream_tone.hex", stream_tone);
        if (stream_noise[0] === 32'hDEAD_BEEF || stream_noise[STREAM_CYCLES-1] === 32'hDEAD_BEEF
            || $isunknown(stream_noise[STREAM_CYCLES-1])
            || stream_tone[0] === 32'hDEAD_BEEF || stream_tone[STREAM_CYCLES-1] === 32'hDEAD_BEEF
            || $isunknown(stream_tone[STREAM_CYCLES-1])) begin
            fail("sample stream files missing or short");
            $finish;
        end
    endtask

    // Clears fold, eye and Welch memories with a START that a STOP ends
    // during its sweep.
    task automatic clear_memories();
        reg [31:0] status;
        start_command(2'b00, ST_OK);
        stop_command(ST_OK);
        wait_state(STATE_IDLE, 200, "clearing epoch");
        read_status(status);
        if ((status & FLAG_INCOMPLETE) == 0)
            fail($sformatf("STOP during the sweep left INCOMPLETE clear (STATUS %h)", status));
    endtask

    // ========================================================================
    // Epoch from a case file
    // ========================================================================

    reg [31:0] final_pause      = NEVER;
    bit        measure_frames   = 1'b0;
    bit        stop_in_draining = 1'b0;

    task automatic configure_epoch();
        reg_write(REG_CARR_FREQ,    case_words[P_CARR_FREQ],    ST_OK);
        reg_write(REG_CARR_PHASE,   case_words[P_CARR_PHASE],   ST_OK);
        reg_write(REG_CODE_RATE_LO, case_words[P_CODE_RATE_LO], ST_OK);
        reg_write(REG_CODE_RATE_HI, case_words[P_CODE_RATE_HI], ST_OK);
        reg_write(REG_CODE_LEN,     case_words[P_CODE_LEN],     ST_OK);
        reg_write(REG_CODE_PHASE,   case_words[P_CODE_PHASE],   ST_OK);
        reg_write(REG_PERIODS,      case_words[P_PERIODS],      ST_OK);
        reg_write(REG_START_COUNT,  case_words[P_START_COUNT],  ST_OK);
        stream_select = case_words[P_STREAM];
        stream_value  = case_words[P_CONSTANT];
        pattern_words[0] = case_words[P_PATTERN];
        pattern_words[1] = case_words[P_PATTERN + 1];
        pattern_words[2] = case_words[P_PATTERN + 2];
        valid_gap     = case_words[P_GAP];
    endtask

    task automatic load_presets();
        integer index;
        integer count;
        count = case_words[P_PRESET_COUNT];
        for (index = 0; index < count; index = index + 1) begin
            push_beat({OP_LOAD, 8'h00, case_words[D_PRESETS + 3*index + 1][11:0],
                       case_words[D_PRESETS + 3*index][3:0]}, 1'b0);
            push_beat(case_words[D_PRESETS + 3*index + 2], 1'b1);
            if (index >= 8)
                expect_beat(response_header(OP_LOAD, ST_OK, 16'h0000), 1'b1, "preset LOAD");
        end
        for (index = 0; index < count && index < 8; index = index + 1)
            expect_beat(response_header(OP_LOAD, ST_OK, 16'h0000), 1'b1, "preset LOAD");
        $display("  %0d presets loaded", count);
    endtask

    // Starts the epoch with the stream held at START_COUNT, so that the
    // epoch's first cycle is the case's whatever the command latency.
    task automatic start_epoch();
        reg [31:0] start_count;
        start_count = case_words[P_START_COUNT];
        if (sent_count > start_count) begin
            fail($sformatf("stream at %0d is past START_COUNT %0d", sent_count, start_count));
            $finish;
        end
        pause_at = start_count;
        start_command(case_words[P_START_FLAGS][1:0], ST_OK);
        wait_state(STATE_ARMED, 400, "START");
    endtask

    task automatic run_events();
        integer    event_index;
        reg [31:0] index;
        reg [31:0] kind;
        reg [31:0] status;
        for (event_index = 0; event_index < case_words[P_EVENT_COUNT]; event_index = event_index + 1) begin
            index = case_words[P_EVENTS + 2*event_index];
            kind  = case_words[P_EVENTS + 2*event_index + 1];
            pause_stream_at(index);
            if (kind[15:8] != 0) begin
                read_status(status);
                if (status[2:0] != kind[10:8])
                    fail($sformatf("STATE %0d at valid index %0d, expected %0d",
                                   status[2:0], index, kind[10:8]));
            end
            case (kind[7:0])
                EVENT_RATE: begin
                    reg_write(REG_CODE_RATE_LO, case_words[P_CHANGE_RATE_LO], ST_OK);
                    reg_write(REG_CODE_RATE_HI, case_words[P_CHANGE_RATE_HI], ST_OK);
                    reg_write(REG_CARR_FREQ,    case_words[P_CHANGE_FREQ],    ST_OK);
                    reg_expect(REG_CODE_RATE_LO, case_words[P_CHANGE_RATE_LO], "rate written mid-epoch");
                    $display("  rates written before valid index %0d", index);
                end
                EVENT_STOP_WAIT: begin
                    stop_command(ST_OK);
                    read_status(status);
                    if (status[2:0] != STATE_ACCUMULATING || (status & FLAG_STOP_PENDING) == 0)
                        fail($sformatf("STOP during accumulation: STATUS %h, expected STOP_PENDING", status));
                    $display("  STOP pending from valid index %0d", index);
                end
                EVENT_STOP_NOW: begin
                    stop_command(ST_OK);
                    read_status(status);
                    if ((status & FLAG_INCOMPLETE) == 0
                        || status[2:0] == STATE_ACCUMULATING || status[2:0] == STATE_ALIGNING
                        || status[2:0] == STATE_ARMED)
                        fail($sformatf("STOP that ends at once: STATUS %h", status));
                    $display("  STOP ends the epoch at valid index %0d", index);
                end
                default:
                    fail($sformatf("unknown event kind %h in the case file", kind));
            endcase
        end
        pause_at = final_pause;
    endtask

    // Waits for idle. With measure_frames it times six frames from the first
    // completed one by polling EPOCH_FRAMES.
    task automatic wait_epoch_end(input integer limit_polls);
        reg [31:0] status;
        reg [31:0] frames;
        reg [31:0] first_frames;
        reg [63:0] first_cycle;
        reg [63:0] last_cycle;
        time       first_time;
        time       last_time;
        integer    polls;
        bit        measured;
        bit        stopped;
        polls        = 0;
        measured     = 1'b0;
        stopped      = 1'b0;
        first_frames = 32'd0;
        first_cycle  = 64'd0;
        first_time   = 0;
        read_status(status);
        while (status[2:0] != STATE_IDLE) begin
            polls = polls + 1;
            if (polls > limit_polls) begin
                fail($sformatf("epoch did not end, STATUS %h", status));
                return;
            end
            if (measure_frames && !measured) begin
                reg_read(REG_EPOCH_FRAMES, frames);
                if (first_frames == 0 && frames != 0) begin
                    first_frames = frames;
                    first_cycle  = core_cycles;
                    first_time   = $time;
                end else if (first_frames != 0 && frames >= first_frames + 6) begin
                    last_cycle = core_cycles;
                    last_time  = $time;
                    measured   = 1'b1;
                    $display("FIGURE frame_cycles %0d",
                             (last_cycle - first_cycle + (frames - first_frames) / 2)
                             / (frames - first_frames));
                    $display("FIGURE power_from_ns %0d", first_time);
                    $display("FIGURE power_to_ns %0d", last_time);
                    $display("  %0d frames in %0d core cycles", frames - first_frames,
                             last_cycle - first_cycle);
                end
            end else begin
                wait_fabric(16);
            end
            read_status(status);
            if (stop_in_draining && !stopped && status[2:0] == STATE_DRAINING) begin
                stop_command(ST_OK);
                stopped = 1'b1;
                $display("  STOP while draining");
            end
        end
        if (measure_frames && !measured)
            fail("fewer than seven frames were seen during the epoch");
        if (stop_in_draining && !stopped)
            fail("the epoch was never seen draining");
    endtask

    task automatic check_epoch_registers();
        reg [31:0] status;
        read_status(status);
        if (status !== case_words[P_EXP_STATUS])
            fail($sformatf("STATUS after the epoch reads %h, expected %h",
                           status, case_words[P_EXP_STATUS]));
        reg_expect(REG_EPOCH_START,   case_words[P_EXP_START],   "EPOCH_START");
        reg_expect(REG_EPOCH_PERIODS, case_words[P_EXP_PERIODS], "EPOCH_PERIODS");
        reg_expect(REG_EPOCH_FRAMES,  case_words[P_EXP_FRAMES],  "EPOCH_FRAMES");
        $display("  STATUS %h, %0d periods, %0d frames", status,
                 case_words[P_EXP_PERIODS], case_words[P_EXP_FRAMES]);
    endtask

    // A cut capture leaves the rest of the snapshot memory as it was, which
    // is unknown until some epoch has written every word, so its dump is
    // checked only after that.
    bit snapshot_written = 1'b0;

    function automatic bit snapshot_checked();
        if (case_words[P_SNAPSHOT_WORDS] == 512)
            snapshot_written = 1'b1;
        return case_words[P_SNAPSHOT_WORDS] != 0 && snapshot_written;
    endfunction

    task automatic run_case(input string name, input integer limit_polls);
        load_case(name, 0);
        $display("epoch %s: start %0d, %0d periods, %0d frames expected", name,
                 case_words[P_START_COUNT], case_words[P_EXP_PERIODS], case_words[P_EXP_FRAMES]);
        configure_epoch();
        if (case_words[P_PRESET_COUNT] != 0)
            load_presets();
        start_epoch();
        run_events();
        wait_epoch_end(limit_polls);
        check_epoch_registers();
        dump_results(0, snapshot_checked());
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ------------------------------------------------------------------------
    // workload
    // ------------------------------------------------------------------------

    task automatic run_workload();
        load_case("workload", 0);
        pause_at  = case_words[P_START_COUNT];
        streaming = 1'b1;
        tx_gap        = 100;
        rx_ready_rate = 800;
        measure_frames   = 1'b1;
        stop_in_draining = 1'b1;
        run_case("workload", 20000);
    endtask

    // ------------------------------------------------------------------------
    // same_counter
    // ------------------------------------------------------------------------

    task automatic run_same_counter();
        load_case("same_counter", 0);
        pause_at  = case_words[P_START_COUNT];
        streaming = 1'b1;
        rx_ready_rate = 900;
        next_start("eye_pattern", final_pause);
        run_case("same_counter", 20000);

        final_pause = NEVER;
        run_case("eye_pattern", 20000);
    endtask

    // ------------------------------------------------------------------------
    // idle
    // ------------------------------------------------------------------------

    task automatic run_idle();
        reg [31:0] status;
        reg [31:0] count;
        reg [31:0] previous;
        integer    round;
        streaming     = 1'b1;
        rx_ready_rate = 900;
        reg_expect(REG_ID, ID_VALUE, "ID");
        wait_core(400);
        previous = 32'd0;
        $display("FIGURE power_from_ns %0d", $time);
        for (round = 0; round < 100; round = round + 1) begin
            wait_fabric(150);
            read_status(status);
            if (status !== 32'd0)
                fail($sformatf("STATUS %h in idle", status));
            reg_read(REG_VALID_COUNT, count);
            if (count <= previous || count > sent_count || count + 200 < sent_count)
                fail($sformatf("VALID_COUNT %0d against %0d samples sent", count, sent_count));
            previous = count;
        end
        $display("FIGURE power_to_ns %0d", $time);
        pause_stream_at(sent_count + 1000);
        reg_expect(REG_VALID_COUNT, sent_count, "VALID_COUNT with the stream held");
        $display("  VALID_COUNT %0d", sent_count);
    endtask

    // ------------------------------------------------------------------------
    // fold_nco
    // ------------------------------------------------------------------------

    task automatic run_fold_nco();
        load_case("fold_nco", 0);
        pause_at  = case_words[P_START_COUNT];
        streaming = 1'b1;
        tx_gap        = 200;
        rx_ready_rate = 700;
        run_case("fold_nco", 20000);
    endtask

    // ------------------------------------------------------------------------
    // stop_cases
    // ------------------------------------------------------------------------

    // The stream is held at the next case's START_COUNT while one case is
    // checked.
    task automatic next_start(input string name, output [31:0] start_count);
        load_case(name, 1);
        start_count = prior_words[P_START_COUNT];
    endtask

    task automatic run_stop_cases();
        reg [31:0] status;
        reg [31:0] start_count;
        load_case("stop_pending", 0);
        pause_at  = case_words[P_START_COUNT];
        streaming = 1'b1;
        tx_gap        = 150;
        rx_ready_rate = 800;

        $display("STOP in idle");
        stop_command(ST_NOT_RUNNING);

        next_start("stop_twice", final_pause);
        run_case("stop_pending", 5000);

        next_start("stop_aligning", final_pause);
        run_case("stop_twice", 5000);

        $display("STOP during the clearing sweep");
        clear_memories();
        reg_expect(REG_EPOCH_PERIODS, 32'd0, "EPOCH_PERIODS after STOP in the sweep");
        dump_results(2, 1'b0);

        next_start("stop_rate_zero", final_pause);
        run_case("stop_aligning", 5000);

        final_pause = NEVER;
        run_case("stop_rate_zero", 5000);

        $display("STOP while armed");
        start_count = sent_count + 32'd100000;
        reg_write(REG_START_COUNT, start_count, ST_OK);
        pause_at = NEVER;
        start_command(2'b01, ST_OK);
        wait_state(STATE_ARMED, 400, "START for a late count");
        stop_command(ST_OK);
        wait_state(STATE_IDLE, 200, "STOP while armed");
        read_status(status);
        if (status !== FLAG_INCOMPLETE)
            fail($sformatf("STOP while armed: STATUS %h", status));
        reg_expect(REG_EPOCH_PERIODS, 32'd0, "EPOCH_PERIODS after STOP while armed");

        run_cut_visits();
    endtask

    // Epochs started with KEEP on one constant pair and ended at once by
    // two STOPs while the samples stream. Wherever each cut falls, every
    // fold bin holds the wiped-off sample times its sample count, and the
    // eye counts give the total count. Each epoch fills the bins from bin 0
    // up to its cut, so bins of equal visit length never count more than
    // the bin before them.
    localparam integer CUT_EPOCHS = 24;

    task automatic run_cut_visits();
        integer           epoch;
        integer           index;
        integer           bad_bins;
        integer           level_word;
        reg signed [31:0] wiped_i;
        reg signed [31:0] wiped_q;
        reg signed [31:0] bin_i;
        reg signed [31:0] bin_q;
        reg signed [63:0] sum_i;
        reg signed [63:0] sum_q;
        reg        [63:0] samples;
        reg        [31:0] status;
        reg        [47:0] phase;
        integer           visit [0:1023];
        integer           count [0:1023];
        integer           sample;
        bit               accumulating;

        $display("fold visits cut by STOP while streaming");
        pause_at      = NEVER;
        valid_gap     = 0;
        stream_select = STREAM_CONSTANT;
        stream_value  = 32'hE232_E232;
        wiped_i = (32'sd50 * 32'sd511 + 32'sd32) >>> 6;
        wiped_q = (-32'sd30 * 32'sd511 + 32'sd32) >>> 6;
        level_word = ((wiped_i + 2048) >>> 7) * 16;

        reg_write(REG_CARR_FREQ,    32'd0,         ST_OK);
        reg_write(REG_CARR_PHASE,   32'd0,         ST_OK);
        reg_write(REG_CODE_RATE_LO, 32'hFFF0_0000, ST_OK);
        reg_write(REG_CODE_RATE_HI, 32'h0000_000F, ST_OK);
        reg_write(REG_CODE_LEN,     32'd1023,      ST_OK);
        reg_write(REG_CODE_PHASE,   {10'd1022, 22'h3F_FFFF}, ST_OK);
        reg_write(REG_PERIODS,      32'd2048,      ST_OK);
        clear_memories();

        for (epoch = 0; epoch < CUT_EPOCHS; epoch = epoch + 1) begin
            start_command(2'b10, ST_OK);
            wait_state(STATE_ACCUMULATING, 400, "epoch to be cut");
            wait_core(epoch);
            stop_command(ST_OK);
            stop_command(ST_OK);
            wait_state(STATE_IDLE, 400, "epoch cut by STOP");
            read_status(status);
            if (status !== (FLAG_INCOMPLETE | FLAG_STOP_PENDING))
                fail($sformatf("cut epoch %0d: STATUS %h", epoch, status));
        end

        dump_check(MEM_FOLD, 3);
        dump_check(MEM_EYE0, 3);
        dump_check(MEM_EYE1, 3);

        samples = 64'd0;
        for (index = 0; index < 512; index = index + 1) begin
            samples = samples + prior_words[D_EYE0 + index] + prior_words[D_EYE1 + index];
            if (index / 16 != level_word / 16
                && (prior_words[D_EYE0 + index] != 0 || prior_words[D_EYE1 + index] != 0))
                fail($sformatf("cut epochs: eye word %0d counts a level never sent", index));
        end
        // Samples of each bin in one period, from the code NCO
        for (index = 0; index < 1024; index = index + 1)
            visit[index] = 0;
        phase        = {10'd1022, 22'h3F_FFFF, 16'd0};
        accumulating = 1'b0;
        for (sample = 0; sample < 5000; sample = sample + 1) begin
            if (accumulating)
                visit[phase[47:38]] = visit[phase[47:38]] + 1;
            phase = phase + 48'h0F_FFF0_0000;
            if (phase[47:38] == 10'd1023) begin
                phase[47:38] = 10'd0;
                if (accumulating)
                    break;
                accumulating = 1'b1;
            end
        end

        sum_i    = 64'sd0;
        sum_q    = 64'sd0;
        bad_bins = 0;
        for (index = 0; index < 1024; index = index + 1) begin
            bin_i = prior_words[D_FOLD + 2*index];
            bin_q = prior_words[D_FOLD + 2*index + 1];
            sum_i = sum_i + bin_i;
            sum_q = sum_q + bin_q;
            if (bin_i % wiped_i != 0 || bin_i / wiped_i != bin_q / wiped_q
                || bin_q % wiped_q != 0) begin
                if (bad_bins == 0)
                    fail($sformatf("cut epochs: fold bin %0d holds %0d, %0d, not a whole count of %0d, %0d",
                                   index, bin_i, bin_q, wiped_i, wiped_q));
                bad_bins = bad_bins + 1;
            end
            count[index] = bin_i / wiped_i;
        end
        for (index = 0; index < 1024; index = index + 1) begin
            if (count[index] < 0 || count[index] > visit[index] * CUT_EPOCHS
                || (index > 0 && visit[index] == visit[index - 1] && count[index] > count[index - 1])) begin
                if (bad_bins == 0)
                    fail($sformatf("cut epochs: fold bin %0d counts %0d samples after bin %0d with %0d",
                                   index, count[index], index - 1,
                                   index > 0 ? count[index - 1] : 0));
                bad_bins = bad_bins + 1;
            end
        end
        if (samples == 0)
            fail("cut epochs accumulated nothing");
        if (sum_i != wiped_i * $signed(samples) || sum_q != wiped_q * $signed(samples))
            fail($sformatf("cut epochs: fold sums %0d, %0d for %0d samples of %0d, %0d",
                           sum_i, sum_q, samples, wiped_i, wiped_q));
        $display("  %0d epochs, %0d samples, fold sums %0d and %0d", CUT_EPOCHS, samples,
                 sum_i, sum_q);
    endtask

    // ------------------------------------------------------------------------
    // reset_core
    // ------------------------------------------------------------------------

    time ready_fall_time = 0;
    bit  ready_fall_armed = 1'b0;

    always @(negedge core_rst_n) begin
        ready_fall_armed = 1'b1;
        ready_fall_time  = 0;
    end

    always @(posedge fabric_clk) begin
        if (ready_fall_armed && s_axis_tready === 1'b0) begin
            ready_fall_time  = $time;
            ready_fall_armed = 1'b0;
        end
    end

    integer outcome_after = 0;
    integer outcome_whole = 0;
    integer outcome_open  = 0;

    // Accepts the optional response to the interrupted command, then the
    // response to the read issued at the end of the reset.
    task automatic reset_write_outcome(input [15:0] address, input [31:0] value,
                                       input integer header_beat, input [31:0] reset_value,
                                       output [31:0] register);
        reg [31:0] word;
        reg [31:0] read_value;
        bit        last;
        bit        header_early;
        bit        data_early;
        header_early = tx_taken > header_beat && taken_time[header_beat % 4096] < ready_fall_time;
        data_early   = tx_taken > header_beat + 1
                       && taken_time[(header_beat + 1) % 4096] < ready_fall_time;
        get_beat(word, last);
        if (word == response_header(OP_REG_WRITE, ST_OK, address) && last) begin
            if (header_early && !data_early)
                fail("a write whose data beat came after the reset was answered");
            get_beat(word, last);
        end else if (!header_early) begin
            fail($sformatf("a write sent after the reset got no response (got %h)", word));
        end
        if (word !== response_header(OP_REG_READ, ST_OK, address) || last)
            fail($sformatf("read after core reset: header %h tlast %0b", word, last));
        get_beat(read_value, last);
        expect_beat(TRAILER_OK, 1'b1, "read after core reset trailer");
        if (!header_early && read_value !== value)
            fail($sformatf("write sent after the reset: register reads %h, expected %h",
                           read_value, value));
        if (header_early && read_value !== reset_value)
            fail($sformatf("write before the reset: register reads %h, expected reset value %h",
                           read_value, reset_value));
        register = read_value;
        if (!header_early)
            outcome_after = outcome_after + 1;
        else if (data_early)
            outcome_whole = outcome_whole + 1;
        else
            outcome_open = outcome_open + 1;
    endtask

    task automatic dump_reset_outcome(input [3:0] memory, output integer payload,
                                      output bit aborted);
        reg [31:0] word;
        bit        last;
        integer    count;
        count   = memory_words(memory);
        payload = -1;
        aborted = 1'b0;
        get_beat(word, last);
        if (word == response_header(OP_DUMP, ST_OK, count[15:0]) && !last) begin
            payload = 0;
            get_beat(word, last);
            while (!last) begin
                payload = payload + 1;
                if (payload > count) begin
                    fail("dump cut by a reset ran past its length");
                    return;
                end
                get_beat(word, last);
            end
            if (word == TRAILER_ABORTED)
                aborted = 1'b1;
            else if (word != TRAILER_OK || payload != count)
                fail($sformatf("dump cut by a reset ended with %h after %0d words", word, payload));
            get_beat(word, last);
        end
        if (word !== response_header(OP_REG_READ, ST_OK, REG_ID) || last)
            fail($sformatf("read after core reset during a dump: header %h tlast %0b", word, last));
        expect_beat(ID_VALUE, 1'b0, "ID after core reset");
        expect_beat(TRAILER_OK, 1'b1, "ID trailer after core reset");
    endtask

    task automatic run_reset_core();
        integer    delay;
        integer    offset;
        realtime   reset_time;
        integer    header_beat;
        integer    position;
        integer    payload;
        integer    target;
        integer    positions [0:11];
        bit        aborted;
        reg [31:0] value;
        reg [31:0] register;
        streaming     = 1'b1;
        tx_gap        = 300;
        rx_ready_rate = 600;
        clear_memories();

        // The host sends the data beat five cycles after the header, and the
        // reset falls from eight cycles before the header to nineteen after.
        $display("core reset across a REG_WRITE");
        for (delay = 0; delay < 28; delay = delay + 1) begin
            offset      = delay - 8;
            value       = 32'hC0DE_0000 + delay;
            header_beat = tx_pushed;
            if (offset < 0) begin
                #(1.3 + 0.77 * (delay % 8));
                reset_time = $realtime;
                core_rst_n = 1'b0;
                wait_fabric(-offset);
                push_beat({OP_REG_WRITE, 8'h00, REG_CARR_PHASE}, 1'b0);
                push_beat(value, 1'b1);
                #(RESET_NS - ($realtime - reset_time));
                core_rst_n = 1'b1;
            end else begin
                push_beat({OP_REG_WRITE, 8'h00, REG_CARR_PHASE}, 1'b0);
                wait (tx_presented > header_beat);
                if (offset < 5) begin
                    wait_fabric(offset);
                    #(1.3 + 0.77 * (delay % 8));
                    reset_time = $realtime;
                    core_rst_n = 1'b0;
                    wait_fabric(5 - offset);
                    push_beat(value, 1'b1);
                    #(RESET_NS - ($realtime - reset_time));
                    core_rst_n = 1'b1;
                end else begin
                    wait_fabric(5);
                    push_beat(value, 1'b1);
                    wait_fabric(offset - 5);
                    #(1.3 + 0.77 * (delay % 8));
                    pulse_core_reset();
                end
            end
            tx_no_gap = 1'b1;
            push_beat({OP_REG_READ, 8'h00, REG_CARR_PHASE}, 1'b1);
            reset_write_outcome(REG_CARR_PHASE, value, header_beat, 32'd0, register);
        end
        $display("  %0d writes sent after the reset, %0d taken whole before it, %0d left open",
                 outcome_after, outcome_whole, outcome_open);
        if (outcome_after == 0 || outcome_whole == 0 || outcome_open == 0)
            fail("the sweep missed one of the three outcomes of a reset across a write");

        $display("core reset across a DUMP response");
        positions[0]  = 0;
        positions[1]  = 1;
        positions[2]  = 2;
        positions[3]  = 3;
        positions[4]  = 4;
        positions[5]  = 100;
        positions[6]  = 509;
        positions[7]  = 510;
        positions[8]  = 511;
        positions[9]  = 512;
        positions[10] = 513;
        positions[11] = -1;
        for (position = 0; position < 12; position = position + 1) begin
            target = rx_count + positions[position];
            push_beat({OP_DUMP, 20'd0, MEM_EYE0}, 1'b1);
            if (positions[position] < 0)
                wait (tx_taken == tx_pushed);
            else
                wait (rx_count >= target && m_axis_tvalid);
            #(0.9 + 1.1 * position);
            pulse_core_reset();
            tx_no_gap = 1'b1;
            push_beat({OP_REG_READ, 8'h00, REG_ID}, 1'b1);
            dump_reset_outcome(MEM_EYE0, payload, aborted);
            if (payload < 0)
                $display("  reset at beat %0d: no response", positions[position]);
            else if (aborted)
                $display("  reset at beat %0d: aborted after %0d payload words",
                         positions[position], payload);
            else
                $display("  reset at beat %0d: complete", positions[position]);
        end

        // The host stops taking beats, so the dump stalls with a beat on
        // offer and a full response FIFO when the reset comes.
        $display("core reset across a stalled DUMP");
        for (position = 0; position < 3; position = position + 1) begin
            target = rx_count + 1 + 7 * position;
            push_beat({OP_DUMP, 20'd0, MEM_EYE1}, 1'b1);
            wait (rx_count >= target && m_axis_tvalid);
            rx_hold = 1'b1;
            wait_fabric(200);
            #(2.3 + 1.7 * position);
            if (position == 2) begin
                core_rst_n = 1'b0;
                wait_fabric(6);
                rx_hold = 1'b0;
                #(RESET_NS - 60.0);
                core_rst_n = 1'b1;
            end else begin
                pulse_core_reset();
                wait_fabric(40 * position);
                rx_hold = 1'b0;
            end
            tx_no_gap = 1'b1;
            push_beat({OP_REG_READ, 8'h00, REG_ID}, 1'b1);
            dump_reset_outcome(MEM_EYE1, payload, aborted);
            if (payload < 0 || !aborted)
                fail("a dump stalled across a core reset was not aborted");
            else
                $display("  stalled dump aborted after %0d payload words", payload);
        end
        $display("memory port after the resets");
        clear_memories();
        for (position = 0; position < CASE_WORDS; position = position + 1)
            prior_words[position] = 32'd0;
        prior_words[D_EYE1 + 3] = 32'h0000_0303;
        load_word(MEM_EYE1, 12'd3, 32'h0000_0303, ST_OK);
        dump_check(MEM_EYE1, 1);

        $display("next packet after the resets");
        reg_expect(REG_ID, ID_VALUE, "ID");
        reg_write(REG_PERIODS, 32'd77, ST_OK);
        reg_expect(REG_PERIODS, 32'd77, "PERIODS");
        reg_expect(REG_CODE_LEN, 32'd1023, "CODE_LEN reset value");
    endtask

    // ------------------------------------------------------------------------
    // reset_fabric
    // ------------------------------------------------------------------------

    // After a fabric reset the host discards what it had received and sends
    // a read in the first cycle.
    task automatic fabric_reset_then_read(input [15:0] address, input [31:0] expected,
                                          input string what);
        reg [31:0] value;
        bit        last;
        integer    closed;
        pulse_fabric_reset();

        // The fabric's own synchronizer releases on the second edge, and the
        // port then stays closed for two cycles while the core's reset state
        // crosses its two stages again, so s_axis_tready rises on the fifth
        // edge. A third closed cycle needs a synchronizer that resolves late,
        // which the simulator never has.
        closed = 0;
        do begin
            @(posedge fabric_clk);
            #0.5;
            closed = closed + 1;
        end while (s_axis_tready !== 1'b1 && closed < 40);
        if (closed != 5)
            fail($sformatf("%s: s_axis_tready rose at edge %0d after the fabric reset, expected 5",
                           what, closed));
        rx_queue.delete();
        tx_no_gap = 1'b1;
        push_beat({OP_REG_READ, 8'h00, address}, 1'b1);
        expect_beat(response_header(OP_REG_READ, ST_OK, address), 1'b0, {what, ", header"});
        get_beat(value, last);
        expect_beat(TRAILER_OK, 1'b1, {what, ", trailer"});
        if (value !== expected || last)
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
        expect_quiet(40, what);
    endtask

    task automatic run_reset_fabric();
        integer    position;
        integer    delay;
        integer    header_beat;
        integer    positions [0:5];
        integer    target;
        reg [31:0] status;
        reg [15:0] address;
        load_case("reset_fabric", 0);
        pause_at  = case_words[P_START_COUNT];
        streaming = 1'b1;
        tx_gap        = 200;
        rx_ready_rate = 700;

        $display("fabric reset during a DUMP");
        positions[0] = 0;
        positions[1] = 1;
        positions[2] = 3;
        positions[3] = 200;
        positions[4] = 511;
        positions[5] = 513;
        clear_memories();
        for (position = 0; position < 6; position = position + 1) begin
            target = rx_count + positions[position];
            push_beat({OP_DUMP, 20'd0, MEM_EYE0}, 1'b1);
            wait (rx_count >= target && m_axis_tvalid);
            #(2.1 + 0.9 * position);
            fabric_reset_then_read(REG_STATUS, FLAG_INCOMPLETE, "STATUS after fabric reset in a dump");
        end

        $display("fabric reset during an epoch");
        configure_epoch();
        start_epoch();
        pause_at = final_pause;
        wait_state(STATE_ACCUMULATING, 400, "epoch under fabric resets");
        for (delay = 0; delay < 12; delay = delay + 1) begin
            address     = delay % 2 ? REG_CARR_FREQ : REG_CODE_RATE_LO;
            header_beat = tx_pushed;
            push_beat({OP_REG_WRITE, 8'h00, address}, 1'b0);
            wait (tx_taken > header_beat);
            wait_fabric(delay);
            #(0.6 + 0.83 * delay);
            fabric_reset_then_read(address,
                                   address == REG_CARR_FREQ ? case_words[P_CARR_FREQ]
                                                            : case_words[P_CODE_RATE_LO],
                                   "register after a partial REG_WRITE and a fabric reset");
        end
        read_status(status);
        if (status[2:0] == STATE_IDLE)
            fail("the epoch ended during the fabric resets, so they were not tested in it");

        $display("fabric reset during a read response");
        for (delay = 0; delay < 3; delay = delay + 1) begin
            push_beat({OP_REG_READ, 8'h00, REG_PERIODS}, 1'b1);
            wait (m_axis_tvalid);
            wait_fabric(delay);
            #1.7;
            fabric_reset_then_read(REG_PERIODS, case_words[P_PERIODS], "PERIODS after fabric reset");
        end

        wait_epoch_end(20000);
        check_epoch_registers();
        reg_expect(REG_CARR_FREQ,    case_words[P_CARR_FREQ],    "CARR_FREQ");
        reg_expect(REG_CARR_PHASE,   case_words[P_CARR_PHASE],   "CARR_PHASE");
        reg_expect(REG_CODE_RATE_LO, case_words[P_CODE_RATE_LO], "CODE_RATE_LO");
        reg_expect(REG_CODE_RATE_HI, case_words[P_CODE_RATE_HI], "CODE_RATE_HI");
        reg_expect(REG_CODE_LEN,     case_words[P_CODE_LEN],     "CODE_LEN");
        reg_expect(REG_CODE_PHASE,   case_words[P_CODE_PHASE],   "CODE_PHASE");
        reg_expect(REG_PERIODS,      case_words[P_PERIODS],      "PERIODS");
        reg_expect(REG_START_COUNT,  case_words[P_START_COUNT],  "START_COUNT");
        dump_results(0, snapshot_checked());
    endtask

    // ------------------------------------------------------------------------
    // resets_together
    // ------------------------------------------------------------------------

    task automatic run_resets_together();
        integer    kind;
        integer    delay;
        integer    header_beat;
        reg [31:0] value;
        reg [31:0] register;
        reg [31:0] word;
        reg [31:0] read_value;
        bit        last;
        bit        answered;
        string     names [0:2];
        names[0] = "core";
        names[1] = "fabric";
        names[2] = "both";
        streaming     = 1'b1;
        tx_gap        = 250;
        rx_ready_rate = 700;
        register      = 32'd0;

        for (kind = 0; kind < 3; kind = kind + 1) begin
            $display("%s reset swept across a REG_WRITE crossing", names[kind]);
            for (delay = 0; delay < 18; delay = delay + 1) begin
                value       = {8'hA0 + kind[7:0], 16'h5A00, delay[7:0]};
                header_beat = tx_pushed;
                push_beat({OP_REG_WRITE, 8'h00, REG_CARR_PHASE}, 1'b0);
                push_beat(value, 1'b1);
                wait (tx_taken > header_beat);
                wait_fabric(delay);
                #(0.4 + 0.61 * delay);
                case (kind)
                    0:       pulse_core_reset();
                    1:       pulse_fabric_reset();
                    default: pulse_both_resets();
                endcase
                if (kind == 0) begin
                    tx_no_gap = 1'b1;
                    push_beat({OP_REG_READ, 8'h00, REG_CARR_PHASE}, 1'b1);
                    reset_write_outcome(REG_CARR_PHASE, value, header_beat, 32'd0, register);
                end else begin
                    answered = 1'b0;
                    while (rx_queue.size() != 0) begin
                        word = rx_queue.pop_front();
                        if (word == response_header(OP_REG_WRITE, ST_OK, REG_CARR_PHASE))
                            answered = 1'b1;
                    end
                    tx_no_gap = 1'b1;
                    push_beat({OP_REG_READ, 8'h00, REG_CARR_PHASE}, 1'b1);
                    expect_beat(response_header(OP_REG_READ, ST_OK, REG_CARR_PHASE), 1'b0,
                                "read after the reset");
                    get_beat(read_value, last);
                    expect_beat(TRAILER_OK, 1'b1, "read after the reset trailer");
                    if (kind == 2 && read_value !== 32'd0)
                        fail($sformatf("CARR_PHASE %h after both resets", read_value));
                    if (kind == 1 && read_value !== register && read_value !== value)
                        fail($sformatf("CARR_PHASE %h after a fabric reset, expected %h or %h",
                                       read_value, register, value));
                    if (kind == 1 && answered && read_value !== value)
                        fail("an answered write was lost in a fabric reset");
                    register = read_value;
                    if (answered)
                        $display("  step %0d: write answered, register %h", delay, read_value);
                    else
                        $display("  step %0d: write not answered, register %h", delay, read_value);
                end
                expect_quiet(30, "after the reset sweep step");
            end
        end
        // Overlapping resets that fall and rise at different times, each held
        // for the minimum length
        $display("overlapping resets released apart");
        for (kind = 0; kind < 12; kind = kind + 1) begin
            value = {16'hB0B0, kind[15:0]};
            reg_write(REG_CARR_PHASE, value, ST_OK);
            header_beat = tx_pushed;
            push_beat({OP_REG_READ, 8'h00, REG_CARR_PHASE}, 1'b1);
            wait (tx_taken > header_beat);
            wait_fabric(kind % 6);
            #(0.7 + 0.53 * kind);
            if (kind % 2 == 0)
                core_rst_n = 1'b0;
            else
                fabric_rst_n = 1'b0;
            wait_fabric(1 + kind / 2);
            #1.9;
            if (kind % 2 == 0)
                fabric_rst_n = 1'b0;
            else
                core_rst_n = 1'b0;
            #(RESET_NS);
            if (kind % 4 < 2) begin
                core_rst_n = 1'b1;
                wait_fabric(1 + kind / 3);
                #2.9;
                fabric_rst_n = 1'b1;
            end else begin
                fabric_rst_n = 1'b1;
                wait_fabric(1 + kind / 3);
                #2.9;
                core_rst_n = 1'b1;
            end
            rx_queue.delete();
            tx_no_gap = 1'b1;
            push_beat({OP_REG_READ, 8'h00, REG_CARR_PHASE}, 1'b1);
            expect_beat(response_header(OP_REG_READ, ST_OK, REG_CARR_PHASE), 1'b0,
                        "read after overlapping resets");
            get_beat(read_value, last);
            expect_beat(TRAILER_OK, 1'b1, "read after overlapping resets, trailer");
            if (read_value !== 32'd0)
                fail($sformatf("CARR_PHASE %h after overlapping resets", read_value));
            expect_quiet(30, "after overlapping resets");
        end
        reg_expect(REG_ID, ID_VALUE, "ID after the sweeps");
        write_and_read(REG_CARR_PHASE, 32'h7E57_0001);
    endtask

    // ------------------------------------------------------------------------
    // dump_start
    // ------------------------------------------------------------------------

    task automatic run_dump_start();
        reg [31:0] status;
        load_case("dump_start_first", 0);
        pause_at  = case_words[P_START_COUNT];
        streaming = 1'b1;
        tx_gap        = 100;
        rx_ready_rate = 800;
        load_case("dump_start_second", 1);
        final_pause = prior_words[P_START_COUNT];
        run_case("dump_start_first", 5000);
        final_pause = NEVER;

        $display("DUMP then START with m_axis_tready low");
        load_case("dump_start_first", 1);
        load_case("dump_start_second", 0);
        configure_epoch();
        pause_at = case_words[P_START_COUNT];
        rx_hold  = 1'b1;
        push_beat({OP_DUMP, 20'd0, MEM_FOLD}, 1'b1);
        push_beat({OP_START, 22'd0, case_words[P_START_FLAGS][1:0]}, 1'b1);
        wait_fabric(5000);
        rx_hold = 1'b0;
        expect_beat(response_header(OP_DUMP, ST_OK, 16'd2048), 1'b0, "held DUMP header");
        begin : held_dump
            integer    index;
            integer    mismatches;
            reg [31:0] word;
            bit        last;
            mismatches = 0;
            for (index = 0; index < 2048; index = index + 1) begin
                get_beat(word, last);
                if (word !== prior_words[D_FOLD + index] || last) begin
                    if (mismatches == 0)
                        fail($sformatf("held DUMP word %0d reads %h, expected %h before START",
                                       index, word, prior_words[D_FOLD + index]));
                    mismatches = mismatches + 1;
                end
            end
            expect_beat(TRAILER_OK, 1'b1, "held DUMP trailer");
            if (mismatches == 0)
                $display("  fold: 2048 words match the contents before START");
        end
        expect_beat(response_header(OP_START, ST_OK, 16'h0000), 1'b1, "START behind DUMP");
        wait_state(STATE_ARMED, 400, "START behind DUMP");

        $display("DUMP, START and LOAD during the epoch");
        push_beat({OP_DUMP, 20'd0, MEM_EYE1}, 1'b1);
        push_beat({OP_START, 24'd0}, 1'b1);
        push_beat({OP_LOAD, 8'h00, 12'd5, MEM_FOLD}, 1'b0);
        push_beat(32'h1234_5678, 1'b1);
        push_beat({OP_REG_WRITE, 8'h00, REG_CARR_FREQ}, 1'b0);
        push_beat(case_words[P_CARR_FREQ], 1'b1);
        push_beat({OP_REG_WRITE, 8'h00, REG_CODE_LEN}, 1'b0);
        push_beat(32'd5, 1'b1);
        dump_refused({OP_DUMP, 20'd0, MEM_EYE1}, ST_BUSY, "DUMP during an epoch");
        expect_beat(response_header(OP_START, ST_BUSY, 16'h0000), 1'b1, "START during an epoch");
        expect_beat(response_header(OP_LOAD, ST_BUSY, 16'h0000), 1'b1, "LOAD during an epoch");
        expect_beat(response_header(OP_REG_WRITE, ST_OK, REG_CARR_FREQ), 1'b1,
                    "CARR_FREQ write during an epoch");
        expect_beat(response_header(OP_REG_WRITE, ST_BUSY, REG_CODE_LEN), 1'b1,
                    "CODE_LEN write during an epoch");
        read_status(status);
        if (status[2:0] != STATE_ARMED)
            fail($sformatf("refusals were not at once: STATE %0d", status[2:0]));

        pause_at = NEVER;
        run_events();
        wait_epoch_end(5000);
        check_epoch_registers();
        dump_results(0, snapshot_checked());
    endtask

    // ------------------------------------------------------------------------
    // saturation
    // ------------------------------------------------------------------------

    task automatic run_saturation();
        load_case("saturation", 0);
        pause_at  = case_words[P_START_COUNT];
        streaming = 1'b1;
        tx_gap        = 100;
        rx_ready_rate = 800;
        $display("clearing before the presets");
        clear_memories();
        run_case("saturation", 20000);
    endtask

    // ------------------------------------------------------------------------
    // packets
    // ------------------------------------------------------------------------

    task automatic write_and_read(input [15:0] address, input [31:0] value);
        reg_write(address, value, ST_OK);
        reg_expect(address, value, "register read back");
    endtask

    // Keeps up to eight LOADs in flight and records each word in the image.
    integer loads_pending = 0;

    task automatic load_image(input [3:0] memory, input integer index, input [31:0] value);
        reg [31:0] stored;
        stored = value;
        if (memory == MEM_WELCH && index % 2 == 1)
            stored = value & 32'h0000_00FF;
        prior_words[memory_offset(memory) + index] = stored;
        push_beat({OP_LOAD, 8'h00, index[11:0], memory}, 1'b0);
        push_beat(value, 1'b1);
        loads_pending = loads_pending + 1;
        if (loads_pending > 8) begin
            expect_beat(response_header(OP_LOAD, ST_OK, 16'h0000), 1'b1, "LOAD");
            loads_pending = loads_pending - 1;
        end
    endtask

    task automatic finish_loads();
        while (loads_pending > 0) begin
            expect_beat(response_header(OP_LOAD, ST_OK, 16'h0000), 1'b1, "LOAD");
            loads_pending = loads_pending - 1;
        end
    endtask

    task automatic run_packets();
        reg [31:0] status;
        reg [31:0] value;
        integer    index;
        integer    bit_index;
        integer    memory;
        reg [31:0] paused;
        streaming     = 1'b1;
        tx_gap        = 200;
        rx_ready_rate = 700;

        $display("reset values");
        reg_expect(REG_ID,            ID_VALUE, "ID");
        reg_expect(REG_STATUS,        32'd0,    "STATUS");
        reg_expect(REG_CARR_FREQ,     32'd0,    "CARR_FREQ");
        reg_expect(REG_CARR_PHASE,    32'd0,    "CARR_PHASE");
        reg_expect(REG_CODE_RATE_LO,  32'd0,    "CODE_RATE_LO");
        reg_expect(REG_CODE_RATE_HI,  32'd0,    "CODE_RATE_HI");
        reg_expect(REG_CODE_LEN,      32'd1023, "CODE_LEN");
        reg_expect(REG_CODE_PHASE,    32'd0,    "CODE_PHASE");
        reg_expect(REG_PERIODS,       32'd2048, "PERIODS");
        reg_expect(REG_START_COUNT,   32'd0,    "START_COUNT");
        reg_expect(REG_EPOCH_START,   32'd0,    "EPOCH_START");
        reg_expect(REG_EPOCH_PERIODS, 32'd0,    "EPOCH_PERIODS");
        reg_expect(REG_EPOCH_FRAMES,  32'd0,    "EPOCH_FRAMES");

        $display("every register written and read back");
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 4) begin
            write_and_read(REG_CARR_FREQ,    32'h1111_1111 << (bit_index / 4));
            write_and_read(REG_CARR_PHASE,   ~(32'h1 << bit_index));
            write_and_read(REG_CODE_RATE_LO, 32'h8421_8421 >> (bit_index / 4));
            write_and_read(REG_CODE_PHASE,   32'h5A5A_5A5A ^ (32'hF << bit_index));
            write_and_read(REG_START_COUNT,  32'h0F0F_0F0F << (bit_index / 4));
        end
        write_and_read(REG_CARR_FREQ,    32'hFFFF_FFFF);
        write_and_read(REG_CARR_PHASE,   32'hFFFF_FFFF);
        write_and_read(REG_CODE_RATE_LO, 32'hFFFF_FFFF);
        write_and_read(REG_CODE_PHASE,   32'hFFFF_FFFF);
        write_and_read(REG_START_COUNT,  32'hFFFF_FFFF);
        for (index = 0; index < 16; index = index + 1)
            write_and_read(REG_CODE_RATE_HI, index);
        write_and_read(REG_CODE_LEN, 32'd1);
        write_and_read(REG_CODE_LEN, 32'd1023);
        write_and_read(REG_CODE_LEN, 32'd682);
        write_and_read(REG_CODE_LEN, 32'd341);
        write_and_read(REG_PERIODS,  32'd1);
        write_and_read(REG_PERIODS,  32'd2048);
        write_and_read(REG_PERIODS,  32'd1365);
        write_and_read(REG_PERIODS,  32'd682);

        $display("out-of-range values");
        reg_write(REG_CODE_LEN,     32'd0,          ST_BAD_VALUE);
        reg_write(REG_CODE_LEN,     32'd1024,       ST_BAD_VALUE);
        reg_write(REG_CODE_LEN,     32'hFFFF_FFFF,  ST_BAD_VALUE);
        reg_write(REG_CODE_LEN,     32'h0001_0005,  ST_BAD_VALUE);
        reg_write(REG_PERIODS,      32'd0,          ST_BAD_VALUE);
        reg_write(REG_PERIODS,      32'd2049,       ST_BAD_VALUE);
        reg_write(REG_PERIODS,      32'h8000_0001,  ST_BAD_VALUE);
        reg_write(REG_CODE_RATE_HI, 32'd16,         ST_BAD_VALUE);
        reg_write(REG_CODE_RATE_HI, 32'h8000_0003,  ST_BAD_VALUE);
        reg_expect(REG_CODE_LEN,     32'd341, "CODE_LEN after refused writes");
        reg_expect(REG_PERIODS,      32'd682, "PERIODS after refused writes");
        reg_expect(REG_CODE_RATE_HI, 32'd15,  "CODE_RATE_HI after refused writes");

        $display("read-only and unlisted addresses");
        reg_write(REG_ID,            32'd1, ST_BAD_ADDRESS);
        reg_write(REG_STATUS,        32'd1, ST_BAD_ADDRESS);
        reg_write(REG_VALID_COUNT,   32'd1, ST_BAD_ADDRESS);
        reg_write(REG_EPOCH_START,   32'd1, ST_BAD_ADDRESS);
        reg_write(REG_EPOCH_PERIODS, 32'd1, ST_BAD_ADDRESS);
        reg_write(REG_EPOCH_FRAMES,  32'd1, ST_BAD_ADDRESS);
        reg_expect(REG_ID, ID_VALUE, "ID after a refused write");
        reg_expect(REG_EPOCH_PERIODS, 32'd0, "EPOCH_PERIODS after a refused write");
        for (index = 0; index < 5; index = index + 1) begin
            case (index)
                0: value = 32'h0000_000E;
                1: value = 32'h0000_000F;
                2: value = 32'h0000_0010;
                3: value = 32'h0000_8002;
                default: value = 32'h0000_FFFF;
            endcase
            reg_write(value[15:0], 32'h0, ST_BAD_ADDRESS);
            push_beat({OP_REG_READ, 8'h00, value[15:0]}, 1'b1);
            expect_beat(response_header(OP_REG_READ, ST_BAD_ADDRESS, value[15:0]), 1'b1,
                        "REG_READ of an unlisted address");
        end
        reg_expect(REG_CARR_FREQ, 32'hFFFF_FFFF, "CARR_FREQ after writes to unlisted addresses");

        $display("every register read back after the refused writes");
        reg_expect(REG_ID,           ID_VALUE,     "ID");
        reg_expect(REG_CARR_FREQ,    32'hFFFF_FFFF, "CARR_FREQ");
        reg_expect(REG_CARR_PHASE,   32'hFFFF_FFFF, "CARR_PHASE");
        reg_expect(REG_CODE_RATE_LO, 32'hFFFF_FFFF, "CODE_RATE_LO");
        reg_expect(REG_CODE_RATE_HI, 32'd15,       "CODE_RATE_HI");
        reg_expect(REG_CODE_LEN,     32'd341,      "CODE_LEN");
        reg_expect(REG_CODE_PHASE,   32'hFFFF_FFFF, "CODE_PHASE");
        reg_expect(REG_PERIODS,      32'd682,      "PERIODS");
        reg_expect(REG_START_COUNT,  32'hFFFF_FFFF, "START_COUNT");
        write_and_read(REG_CODE_PHASE, 32'h0000_0000);
        write_and_read(REG_CARR_PHASE, 32'h0000_0000);
        reg_expect(REG_CODE_PHASE,   32'h0000_0000, "CODE_PHASE after a write to CARR_PHASE");
        reg_expect(REG_START_COUNT,  32'hFFFF_FFFF, "START_COUNT after writes to others");
        reg_expect(REG_CARR_FREQ,    32'hFFFF_FFFF, "CARR_FREQ after writes to others");

        $display("nonzero reserved header bits");
        push_beat({OP_REG_WRITE, 8'h01, REG_ID}, 1'b0);
        push_beat(32'd1, 1'b1);
        expect_beat(response_header(OP_REG_WRITE, ST_BAD_OPCODE, REG_ID), 1'b1, "REG_WRITE bit 16");
        push_beat({OP_REG_WRITE, 8'h80, REG_ID}, 1'b0);
        push_beat(32'd1, 1'b1);
        expect_beat(response_header(OP_REG_WRITE, ST_BAD_OPCODE, REG_ID), 1'b1, "REG_WRITE bit 23");
        push_beat({OP_REG_READ, 8'h40, REG_ID}, 1'b1);
        expect_beat(response_header(OP_REG_READ, ST_BAD_OPCODE, REG_ID), 1'b1, "REG_READ bit 22");
        command({OP_START, 24'h00_0004}, ST_BAD_OPCODE, "START bit 2");
        command({OP_START, 24'h80_0001}, ST_BAD_OPCODE, "START bit 23");
        command({OP_STOP, 24'h00_0001}, ST_BAD_OPCODE, "STOP bit 0");
        command({OP_STOP, 24'h10_0000}, ST_BAD_OPCODE, "STOP bit 20");
        push_beat({OP_DUMP, 24'h00_0010}, 1'b1);
        dump_refused({OP_DUMP, 24'h00_0010}, ST_BAD_OPCODE, "DUMP bit 4");
        push_beat({OP_DUMP, 24'h80_0000}, 1'b1);
        dump_refused({OP_DUMP, 24'h80_0000}, ST_BAD_OPCODE, "DUMP bit 23");
        push_beat({OP_LOAD, 8'h01, 16'h0000}, 1'b0);
        push_beat(32'd1, 1'b1);
        expect_beat(response_header(OP_LOAD, ST_BAD_OPCODE, 16'h0000), 1'b1, "LOAD bit 16");
        read_status(status);
        if (status !== 32'd0)
            fail($sformatf("refused packets changed STATUS to %h", status));

        $display("unknown opcodes");
        command(32'h0000_0000, ST_BAD_OPCODE, "opcode 00");
        command(32'h0700_0000, ST_BAD_OPCODE, "opcode 07");
        command(32'h8100_0000, ST_BAD_OPCODE, "opcode 81");
        push_beat(32'h7F00_0000, 1'b0);
        push_beat({OP_REG_WRITE, 8'h00, REG_CARR_FREQ}, 1'b0);
        push_beat(32'd0, 1'b1);
        expect_beat(response_header(8'h7F, ST_BAD_OPCODE, 16'h0000), 1'b1, "opcode 7F in three beats");
        reg_expect(REG_CARR_FREQ, 32'hFFFF_FFFF, "CARR_FREQ after an unknown opcode");

        $display("malformed packets");
        push_beat({OP_REG_WRITE, 8'h00, REG_CARR_FREQ}, 1'b1);
        expect_beat(response_header(OP_REG_WRITE, ST_MALFORMED, REG_CARR_FREQ), 1'b1,
                    "REG_WRITE with tlast on the header");
        push_beat({OP_REG_WRITE, 8'h00, REG_CARR_FREQ}, 1'b0);
        push_beat(32'h0000_0001, 1'b0);
        push_beat(32'h0000_0002, 1'b1);
        expect_beat(response_header(OP_REG_WRITE, ST_MALFORMED, REG_CARR_FREQ), 1'b1,
                    "REG_WRITE without tlast on its data");
        push_beat({OP_REG_WRITE, 8'h00, REG_CARR_FREQ}, 1'b0);
        push_beat(32'h0000_0003, 1'b0);
        push_beat({OP_REG_READ, 8'h00, REG_ID}, 1'b1);
        expect_beat(response_header(OP_REG_WRITE, ST_MALFORMED, REG_CARR_FREQ), 1'b1,
                    "REG_WRITE followed by a header without a tlast between");
        reg_expect(REG_CARR_FREQ, 32'hFFFF_FFFF, "CARR_FREQ after malformed writes");
        push_beat({OP_REG_READ, 8'h00, REG_ID}, 1'b0);
        push_beat(32'h0000_0000, 1'b1);
        expect_beat(response_header(OP_REG_READ, ST_MALFORMED, REG_ID), 1'b1,
                    "REG_READ without tlast");
        push_beat({OP_START, 24'd0}, 1'b0);
        push_beat(32'd0, 1'b1);
        expect_beat(response_header(OP_START, ST_MALFORMED, 16'h0000), 1'b1, "START without tlast");
        push_beat({OP_STOP, 24'd0}, 1'b0);
        push_beat(32'd0, 1'b0);
        push_beat(32'd0, 1'b1);
        expect_beat(response_header(OP_STOP, ST_MALFORMED, 16'h0000), 1'b1, "STOP without tlast");
        push_beat({OP_DUMP, 20'd0, MEM_EYE0}, 1'b0);
        push_beat(32'd0, 1'b1);
        dump_refused({OP_DUMP, 20'd0, MEM_EYE0}, ST_MALFORMED, "DUMP without tlast");
        push_beat({OP_LOAD, 8'h00, 12'd7, MEM_EYE0}, 1'b1);
        expect_beat(response_header(OP_LOAD, ST_MALFORMED, 16'h0000), 1'b1,
                    "LOAD with tlast on the header");
        push_beat({OP_LOAD, 8'h00, 12'd9, MEM_EYE0}, 1'b0);
        push_beat(32'hBAD0_0009, 1'b0);
        push_beat(32'hBAD1_0009, 1'b1);
        expect_beat(response_header(OP_LOAD, ST_MALFORMED, 16'h0000), 1'b1, "LOAD without tlast");
        read_status(status);
        if (status !== 32'd0)
            fail($sformatf("malformed packets changed STATUS to %h", status));
        stop_command(ST_NOT_RUNNING);

        $display("refused commands during an epoch");
        wait_core(20);
        pause_stream_at(sent_count + 32'd5);
        paused = sent_count;
        reg_write(REG_CODE_LEN, 32'd31, ST_OK);
        reg_write(REG_CODE_PHASE, 32'd0, ST_OK);
        reg_write(REG_CODE_RATE_HI, 32'd0, ST_OK);
        reg_write(REG_CODE_RATE_LO, 32'd1, ST_OK);
        start_command(2'b00, ST_OK);
        wait_state(STATE_ARMED, 400, "START on the first valid cycle");
        reg_write(REG_CODE_LEN,    32'd5,   ST_BUSY);
        reg_write(REG_CODE_PHASE,  32'd5,   ST_BUSY);
        reg_write(REG_CARR_PHASE,  32'd5,   ST_BUSY);
        reg_write(REG_PERIODS,     32'd5,   ST_BUSY);
        reg_write(REG_START_COUNT, 32'd5,   ST_BUSY);
        write_and_read(REG_CARR_FREQ,    32'h0000_0100);
        write_and_read(REG_CODE_RATE_LO, 32'h0000_0002);
        write_and_read(REG_CODE_RATE_HI, 32'h0000_0000);
        load_word(MEM_FOLD, 12'd0, 32'd1, ST_BUSY);
        push_beat({OP_DUMP, 20'd0, MEM_FOLD}, 1'b1);
        dump_refused({OP_DUMP, 20'd0, MEM_FOLD}, ST_BUSY, "DUMP during an epoch");

        $display("order of refusals");
        reg_write(REG_CODE_LEN,  32'd0,    ST_BUSY);
        reg_write(REG_PERIODS,   32'd4000, ST_BUSY);
        reg_write(REG_STATUS,    32'd0,    ST_BAD_ADDRESS);
        reg_write(16'h0020,      32'd0,    ST_BAD_ADDRESS);
        reg_write(REG_CODE_RATE_HI, 32'd16, ST_BAD_VALUE);
        load_word(MEM_EYE0, 12'd512, 32'd1, ST_BAD_ADDRESS);
        load_word(4'd9,     12'd0,   32'd1, ST_BAD_ADDRESS);
        push_beat({OP_DUMP, 20'd0, 4'd7}, 1'b1);
        dump_refused({OP_DUMP, 20'd0, 4'd7}, ST_BAD_ADDRESS, "DUMP of memory 7 during an epoch");
        push_beat({OP_REG_WRITE, 8'h02, REG_CODE_LEN}, 1'b1);
        expect_beat(response_header(OP_REG_WRITE, ST_BAD_OPCODE, REG_CODE_LEN), 1'b1,
                    "reserved bits and an early tlast");
        push_beat(32'h0900_0000, 1'b0);
        push_beat(32'h0000_0000, 1'b0);
        push_beat(32'h0000_0000, 1'b1);
        expect_beat(response_header(8'h09, ST_BAD_OPCODE, 16'h0000), 1'b1,
                    "unknown opcode in three beats during an epoch");
        start_command(2'b00, ST_BUSY);
        reg_expect(REG_CODE_LEN, 32'd31, "CODE_LEN after a refused write");
        pause_at = NEVER;
        wait_state(STATE_ALIGNING, 400, "epoch at a slow code rate");
        reg_expect(REG_EPOCH_START, paused, "EPOCH_START of an epoch on the first valid cycle");
        stop_command(ST_OK);
        wait_state(STATE_IDLE, 200, "STOP while aligning");
        reg_expect(REG_STATUS, FLAG_INCOMPLETE, "STATUS after STOP while aligning");

        $display("LOAD and DUMP of every memory");
        clear_memories();
        for (index = 0; index < CASE_WORDS; index = index + 1)
            prior_words[index] = 32'd0;
        for (index = 0; index < 512; index = index + 1)
            load_image(MEM_SNAPSHOT, index, xorshift(32'h5EED_0000 + index));
        for (memory = 0; memory < 5; memory = memory + 1) begin
            if (memory != MEM_SNAPSHOT) begin
                load_image(memory, 0, 32'hA000_0000 | memory);
                load_image(memory, memory_words(memory) - 1, 32'hFFFF_FFFF);
                load_image(memory, memory_words(memory) - 2, 32'h8000_0001);
                for (bit_index = 0; (1 << bit_index) < memory_words(memory) - 2; bit_index = bit_index + 1)
                    load_image(memory, 1 << bit_index,
                               xorshift({memory[3:0], bit_index[11:0], 16'h1357}));
                for (index = 0; index < 8; index = index + 1)
                    load_image(memory, (index * 37 + 11) % memory_words(memory),
                               xorshift({memory[3:0], index[11:0], 16'h2468}));
            end
        end
        finish_loads();
        load_word(MEM_FOLD,     12'd2048, 32'd1, ST_BAD_ADDRESS);
        load_word(MEM_FOLD,     12'd4095, 32'd1, ST_BAD_ADDRESS);
        load_word(MEM_EYE0,     12'd512,  32'd1, ST_BAD_ADDRESS);
        load_word(MEM_EYE1,     12'd1000, 32'd1, ST_BAD_ADDRESS);
        load_word(MEM_SNAPSHOT, 12'd512,  32'd1, ST_BAD_ADDRESS);
        load_word(MEM_WELCH,    12'd1024, 32'd1, ST_BAD_ADDRESS);
        load_word(4'd5,         12'd0,    32'd1, ST_BAD_ADDRESS);
        load_word(4'd15,        12'd0,    32'd1, ST_BAD_ADDRESS);
        push_beat({OP_DUMP, 20'd0, 4'd5}, 1'b1);
        dump_refused({OP_DUMP, 20'd0, 4'd5}, ST_BAD_ADDRESS, "DUMP of memory 5");
        push_beat({OP_DUMP, 20'd0, 4'd15}, 1'b1);
        dump_refused({OP_DUMP, 20'd0, 4'd15}, ST_BAD_ADDRESS, "DUMP of memory 15");
        dump_check(MEM_FOLD, 1);
        dump_check(MEM_EYE0, 1);
        dump_check(MEM_EYE1, 1);
        dump_check(MEM_SNAPSHOT, 1);
        dump_check(MEM_WELCH, 1);

        $display("writes queued behind a DUMP");
        tx_gap        = 0;
        rx_ready_rate = 1024;
        push_beat({OP_DUMP, 20'd0, MEM_EYE1}, 1'b1);
        push_beat({OP_REG_WRITE, 8'h00, REG_CARR_FREQ}, 1'b0);
        push_beat(32'h0123_4567, 1'b1);
        push_beat({OP_REG_WRITE, 8'h00, REG_CODE_LEN}, 1'b0);
        push_beat(32'd100, 1'b1);
        push_beat({OP_LOAD, 8'h00, 12'd2, MEM_EYE1}, 1'b0);
        push_beat(32'h0BAD_CAFE, 1'b1);
        push_beat({OP_REG_WRITE, 8'h00, REG_PERIODS}, 1'b0);
        push_beat(32'd9, 1'b1);
        push_beat({OP_REG_READ, 8'h00, REG_CARR_FREQ}, 1'b1);
        expect_beat(response_header(OP_DUMP, ST_OK, 16'd512), 1'b0, "queued DUMP header");
        for (index = 0; index < 512; index = index + 1)
            expect_beat(prior_words[D_EYE1 + index], 1'b0, "queued DUMP word");
        expect_beat(TRAILER_OK, 1'b1, "queued DUMP trailer");
        expect_beat(response_header(OP_REG_WRITE, ST_OK, REG_CARR_FREQ), 1'b1, "write behind DUMP");
        expect_beat(response_header(OP_REG_WRITE, ST_OK, REG_CODE_LEN), 1'b1, "second write behind DUMP");
        expect_beat(response_header(OP_LOAD, ST_OK, 16'h0000), 1'b1, "LOAD behind DUMP");
        expect_beat(response_header(OP_REG_WRITE, ST_OK, REG_PERIODS), 1'b1, "write behind LOAD");
        expect_beat(response_header(OP_REG_READ, ST_OK, REG_CARR_FREQ), 1'b0, "read behind writes");
        expect_beat(32'h0123_4567, 1'b0, "CARR_FREQ written behind DUMP");
        expect_beat(TRAILER_OK, 1'b1, "read behind writes, trailer");
        reg_expect(REG_CODE_LEN, 32'd100, "CODE_LEN written behind DUMP");
        reg_expect(REG_PERIODS,  32'd9,   "PERIODS written behind LOAD");
        prior_words[D_EYE1 + 2] = 32'h0BAD_CAFE;
        dump_check(MEM_EYE1, 1);
    endtask

    // ------------------------------------------------------------------------
    // clipped
    // ------------------------------------------------------------------------

    task automatic run_clipped();
        load_case("clipped", 0);
        pause_at  = case_words[P_START_COUNT];
        streaming = 1'b1;
        tx_gap        = 100;
        rx_ready_rate = 800;
        run_case("clipped", 20000);
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        sample_random = xorshift(32'h1234_5678 ^ seed);
        tx_random     = xorshift(32'h0BAD_F00D ^ (seed << 8));
        rx_random     = xorshift(32'hC0FF_EE11 ^ (seed << 16));

        case (test_name)
            "workload":        run_limit_us = 1500;
            "same_counter":    run_limit_us = 800;
            "idle":            run_limit_us = 600;
            "fold_nco":        run_limit_us = 1000;
            "stop_cases":      run_limit_us = 1200;
            "reset_core":      run_limit_us = 1200;
            "reset_fabric":    run_limit_us = 1000;
            "resets_together": run_limit_us = 800;
            "dump_start":      run_limit_us = 1200;
            "saturation":      run_limit_us = 800;
            "packets":         run_limit_us = 1500;
            "clipped":         run_limit_us = 800;
            default: begin
                fail({"unknown run ", test_name});
                $finish;
            end
        endcase

        $display("run %s, core clock %0.3f ns, fabric clock %0.3f ns, seed %0d",
                 test_name, core_period_ns, fabric_period_ns, seed);
        load_streams();
        power_on();

        case (test_name)
            "workload":        run_workload();
            "same_counter":    run_same_counter();
            "idle":            run_idle();
            "fold_nco":        run_fold_nco();
            "stop_cases":      run_stop_cases();
            "reset_core":      run_reset_core();
            "reset_fabric":    run_reset_fabric();
            "resets_together": run_resets_together();
            "dump_start":      run_dump_start();
            "saturation":      run_saturation();
            "packets":         run_packets();
            "clipped":         run_clipped();
            default:           ;
        endcase

        expect_quiet(50, "end of run");
        if (tx_queue.size() != 0)
            fail($sformatf("%0d command beats never sent", tx_queue.size()));
        if (failures != 0 || protocol_failures != 0) begin
            $display("BENCH FAIL %0d mismatches, %0d protocol failures", failures, protocol_failures);
            $finish;
        end
        $display("run %s ends at %0d ns", test_name, $time);
        $display("BENCH PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #1;
        #(run_limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, run_limit_us));
        $finish;
    end

endmodule
