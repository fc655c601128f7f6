// Acton-BTAG top-level testbench
`timescale 1ns/1ps

module btag_tb;

    localparam int SCRIPT_WORDS = 16384;
    localparam int STREAM_WORDS = 65536;
    localparam int FRAME_WORDS = 8192;
    localparam int DECISION_WORDS = 8192;
    localparam int SEGMENT_WORDS = 64;
    localparam int RING_NODES = 5;
    localparam longint RING_LATENCY = 9 * RING_NODES - 1;
    localparam longint FRAME_SPACING = 16;
    localparam longint RING_READY = 8;
    localparam longint ACCEPT_EDGE = 20;
    localparam int PROGRESS_STEP = 250;
    localparam real RING_PERIOD_NS = 100.0;
    localparam real RING_PHASE_NS = 3.7;
    localparam real PRELUDE_NS = 2000.0;

    // Script operations
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_WATCHDOG = 8'h01;
    localparam logic [7:0] OP_WAIT_CLK = 8'h02;
    localparam logic [7:0] OP_WAIT_RING = 8'h03;
    localparam logic [7:0] OP_WAIT_NS = 8'h04;
    localparam logic [7:0] OP_CORE_RESET = 8'h05;
    localparam logic [7:0] OP_RING_RESET = 8'h06;
    localparam logic [7:0] OP_SEGMENT = 8'h07;
    localparam logic [7:0] OP_WAIT_CYCLE = 8'h08;
    localparam logic [7:0] OP_WAIT_SEGMENT = 8'h09;
    localparam logic [7:0] OP_FRAME = 8'h0A;
    localparam logic [7:0] OP_WAIT_FRAME = 8'h0B;
    localparam logic [7:0] OP_WAIT_RING_IDLE = 8'h0C;
    localparam logic [7:0] OP_SCAN_MODE = 8'h0D;
    localparam logic [7:0] OP_CORE_PERIOD = 8'h0E;
    localparam logic [7:0] OP_CORE_CLOCK = 8'h0F;
    localparam logic [7:0] OP_SCRAMBLE = 8'h10;

    // Random traffic modes
    localparam int SCRAMBLE_OFF = 0;
    localparam int SCRAMBLE_BOTH = 1;
    localparam int SCRAMBLE_TRACKS = 2;

    // Frame check modes
    localparam int MODE_IGNORE = 0;
    localparam int MODE_EXPECT = 1;
    localparam int MODE_ALT = 2;
    localparam int MODE_CLOSE = 3;

    // Ports
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic trk_valid = 1'b0;
    logic trk_last = 1'b0;
    logic [47:0] trk_data = '0;
    logic cone_valid = 1'b0;
    logic cone_last = 1'b0;
    logic [31:0] cone_data = '0;
    wire dec_valid;
    wire [31:0] dec_data;
    logic ring_in_frame = 1'b0;
    logic [7:0] ring_in_data = '0;
    wire ring_out_frame;
    wire [7:0] ring_out_data;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [8:0] scan_in = '0;
    wire [8:0] scan_out;

    btag_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .trk_valid(trk_valid),
        .trk_last(trk_last),
        .trk_data(trk_data),
        .cone_valid(cone_valid),
        .cone_last(cone_last),
        .cone_data(cone_data),
        .dec_valid(dec_valid),
        .dec_data(dec_data),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_frame(ring_in_frame),
        .ring_in_data(ring_in_data),
        .ring_out_frame(ring_out_frame),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Case files, written by tests/gen_cases.py
    logic [71:0] script [SCRIPT_WORDS];
    logic [67:0] track_words [STREAM_WORDS];
    logic [51:0] cone_words [STREAM_WORDS];
    logic [199:0] frames [FRAME_WORDS];
    logic [99:0] decisions [DECISION_WORDS];
    logic [351:0] segments [SEGMENT_WORDS];

    string test_name = "workload";
    string case_folder = "tests/cases";
    real period_ns = 12.5;
    real base_period_ns = 12.5;
    int errors = 0;
    int error_limit = 20;
    int late_decisions = 0;
    int wrong_decisions = 0;
    int extra_decisions = 0;
    int overflow_decisions = 0;
    bit finished = 1'b0;
    int watchdog_us = 0;

    // Edge counters, settled between edges
    longint core_edge = 0;
    longint ring_edge = 0;
    longint accept_edge = -1;
    longint ring_ready_edge = 0;

    always @(posedge clk) core_edge <= core_edge + 1;
    always @(posedge ring_clk) ring_edge <= ring_edge + 1;

    // Report once and stop. The time step of $finish still completes, so later reports are suppressed.
    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("decisions: %0d late or missing, %0d wrong, %0d unexpected, %0d with an unexpected cone_overflow",
                 late_decisions, wrong_decisions, extra_decisions, overflow_decisions);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        if (finished)
            return;
        errors++;
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, core_edge, message);
        if (errors >= error_limit) begin
            $display("error limit reached");
            finish_run();
        end
    endtask

    // Clocks
    // A held core clock stops low, in place of its next rising edge, and rises half a period after its release.
    bit clock_hold = 1'b0;
    bit clock_parked = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        base_period_ns = period_ns;
        forever begin
            #(period_ns / 2.0);
            if (clock_hold) begin
                clock_parked = 1'b1;
                wait (!clock_hold);
                clock_parked = 1'b0;
                #(period_ns / 2.0);
            end
            clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
    end

    initial begin
        #(RING_PHASE_NS);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    end

    // Segment state
    bit segment_active = 1'b0;
    int segment_index = -1;
    longint segment_base = 0;
    int track_line = 0;
    int track_end = 0;
    int track_repeat = 0;
    int cone_line = 0;
    int cone_end = 0;
    int cone_repeat = 0;
    int decision_next = 0;
    int decision_end = 0;
    int window_first = -1;
    int window_last = -1;
    int window_entries = 0;
    longint window_first_edge = -1;
    longint window_last_edge = -1;
    bit throughput_run = 1'b0;
    real throughput = 0.0;

    // Random traffic, before the first reset and up to a core reset
    int scramble = SCRAMBLE_OFF;
    bit prelude = 1'b0;

    // Decision state
    bit output_checks = 1'b0;
    logic [31:0] held_word = '0;
    int decisions_seen = 0;
    int max_latency = -1;

    // Drive both streams for the next edge
    always @(negedge clk) begin
        longint index;
        logic [67:0] track_word;
        logic [51:0] cone_word;
        trk_valid = 1'b0;
        trk_last = 1'b0;
        trk_data = 48'({$urandom, $urandom});
        cone_valid = 1'b0;
        cone_last = 1'b0;
        cone_data = $urandom;
        index = core_edge + 1 - segment_base;
        if ((prelude || scramble != SCRAMBLE_OFF) && rst_n && (prelude || core_edge + 1 >= accept_edge)) begin
            trk_valid = ($urandom % 8) != 0;
            trk_last = ($urandom % 24) == 0;
            if (scramble != SCRAMBLE_TRACKS) begin
                cone_valid = ($urandom % 2) != 0;
                cone_last = ($urandom % 24) == 0;
            end
        end else if (segment_active && rst_n && index >= 0) begin
            if (track_line < track_end) begin
                track_word = track_words[track_line];
                trk_valid = track_word[49];
                trk_last = track_word[48];
                trk_data = track_word[47:0];
                track_repeat++;
                if (track_repeat > int'(track_word[67:52])) begin
                    track_line++;
                    track_repeat = 0;
                end
            end
            if (cone_line < cone_end) begin
                cone_word = cone_words[cone_line];
                cone_valid = cone_word[33];
                cone_last = cone_word[32];
                cone_data = cone_word[31:0];
                cone_repeat++;
                if (cone_repeat > int'(cone_word[51:36])) begin
                    cone_line++;
                    cone_repeat = 0;
                end
            end
        end
    end

    // Check the decision port after each edge
    always @(negedge clk) begin
        longint cycle;
        logic [99:0] expected;
        if (output_checks && (scramble == SCRAMBLE_OFF || !rst_n)) begin
            cycle = core_edge - segment_base;
            expected = decisions[decision_next];
            if (!rst_n) begin
                if (dec_valid !== 1'b0 || dec_data !== 32'd0)
                    fail($sformatf("decision port not cleared in reset: dec_valid %b dec_data %h", dec_valid, dec_data));
                held_word = '0;
            end else if (segment_active && decision_next < decision_end && longint'(expected[63:32]) == cycle) begin
                if (dec_valid !== 1'b1) begin
                    late_decisions++;
                    fail($sformatf("segment %0d decision %0d missing at cycle %0d, expected %h",
                                   segment_index, decision_next - segments[segment_index][223:192], cycle, expected[31:0]));
                end else begin
                    if (!expected[96] && dec_data !== expected[31:0]) begin
                        wrong_decisions++;
                        if (dec_data[30] && !expected[30])
                            overflow_decisions++;
                        fail($sformatf("segment %0d decision %0d at cycle %0d: expected %h, seen %h",
                                       segment_index, decision_next - segments[segment_index][223:192], cycle,
                                       expected[31:0], dec_data));
                    end
                    if (int'(cycle - longint'(expected[95:64])) > max_latency)
                        max_latency = int'(cycle - longint'(expected[95:64]));
                    decisions_seen++;
                    if (decisions_seen % PROGRESS_STEP == 0)
                        $display("%0d decisions checked, cycle %0d", decisions_seen, core_edge);
                end
                if (decision_next == window_first)
                    window_first_edge = core_edge;
                if (decision_next == window_last)
                    window_last_edge = core_edge;
                held_word = dec_data;
                decision_next++;
            end else if (dec_valid !== 1'b0) begin
                extra_decisions++;
                if (dec_data[30])
                    overflow_decisions++;
                if (segment_active && decision_next < decision_end)
                    fail($sformatf("segment %0d unexpected decision %h at cycle %0d, next expected %h at cycle %0d",
                                   segment_index, dec_data, cycle, expected[31:0], expected[63:32]));
                else
                    fail($sformatf("unexpected decision %h at cycle %0d, none expected", dec_data, cycle));
                held_word = dec_data;
            end else if (dec_data !== held_word) begin
                fail($sformatf("dec_data changed to %h without dec_valid, held %h", dec_data, held_word));
                held_word = dec_data;
            end
        end
    end

    // Ring frame state
    longint frame_start [FRAME_WORDS];
    logic [63:0] frame_seen [FRAME_WORDS];
    int send_queue [$];
    int flight [$];
    int sending = -1;
    int sending_byte = 0;
    int random_bytes = 0;
    longint node_start [RING_NODES];
    bit ring_checks = 1'b0;
    int frames_checked = 0;
    int status_count [4] = '{0, 0, 0, 0};

    initial begin
        for (int i = 0; i < FRAME_WORDS; i++)
            frame_start[i] = -1;
        for (int i = 0; i < RING_NODES; i++)
            node_start[i] = -1000;
    end

    function automatic bit frame_matches(input logic [199:0] frame, input logic [63:0] seen);
        logic [7:0] mode;
        logic [63:0] expect_word;
        logic [63:0] alt_word;
        logic [63:0] status_mask;
        mode = frame[199:192];
        alt_word = frame[191:128];
        expect_word = frame[127:64];
        status_mask = 64'h00C0_0000_0000_0000;
        if (mode[MODE_IGNORE])
            return 1'b1;
        if (mode[MODE_EXPECT] && seen === expect_word)
            return 1'b1;
        if (mode[MODE_ALT] && seen === alt_word)
            return 1'b1;
        if (mode[4 + seen[55:54]] && (seen & ~status_mask) === (alt_word & ~status_mask))
            return 1'b1;
        return 1'b0;
    endfunction

    // Drive the ring input for the next ring edge
    always @(negedge ring_clk) begin
        longint next_edge;
        int index;
        int node;
        logic [63:0] bytes;
        next_edge = ring_edge + 1;
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);

        // Random frames before the first reset. In reset, and up to two edges before a frame may
        // start, random frame bytes must be ignored, so none may leave ring_out.
        if (prelude) begin
            if (random_bytes == 0 && ($urandom % 3) == 0)
                random_bytes = 8;
            if (random_bytes > 0) begin
                ring_in_frame = 1'b1;
                if (random_bytes == 8)
                    ring_in_data = 8'($urandom % 8);
                random_bytes--;
            end
        end else if (!ring_rst_n || next_edge <= ring_ready_edge - 2) begin
            ring_in_frame = 1'($urandom);
        end else begin
            if (sending < 0 && send_queue.size() > 0 && next_edge >= ring_ready_edge) begin
                index = send_queue[0];
                bytes = frames[index][63:0];
                node = int'(bytes[63:56]);
                if (node >= RING_NODES || frames[index][192 + MODE_CLOSE]
                    || next_edge >= node_start[node] + FRAME_SPACING) begin
                    void'(send_queue.pop_front());
                    if (node < RING_NODES)
                        node_start[node] = next_edge;
                    sending = index;
                    sending_byte = 0;
                    frame_start[index] = next_edge;
                    flight.push_back(index);
                    if (next_edge == ring_ready_edge)
                        $display("ring frame %0d starts at ring edge %0d, the first allowed after the ring reset",
                                 index, next_edge);
                end
            end
            if (sending >= 0) begin
                bytes = frames[sending][63:0];
                ring_in_frame = 1'b1;
                ring_in_data = bytes[63 - 8 * sending_byte -: 8];
                sending_byte++;
                if (sending_byte == 8)
                    sending = -1;
            end
        end
    end

    // Check the ring output, as received at the next ring edge
    always @(negedge ring_clk) begin
        longint receive_edge;
        longint arrival;
        int index;
        int position;
        receive_edge = ring_edge + 1;
        if (ring_checks) begin
            arrival = -1;

            // A byte sampled at edge n leaves ring_out at edge n + 44 and is received one edge later
            if (flight.size() > 0) begin
                index = flight[0];
                arrival = frame_start[index] + RING_LATENCY + 1;
            end
            if (ring_rst_n && arrival >= 0 && receive_edge >= arrival) begin
                position = int'(receive_edge - arrival);
                if (ring_out_frame !== 1'b1) begin
                    fail($sformatf("ring frame %0d byte %0d missing at ring edge %0d", index, position, receive_edge));
                    void'(flight.pop_front());
                end else begin
                    frame_seen[index][63 - 8 * position -: 8] = ring_out_data;
                    if (position == 7) begin
                        void'(flight.pop_front());
                        frames_checked++;
                        status_count[frame_seen[index][55:54]]++;
                        if (!frame_matches(frames[index], frame_seen[index]))
                            fail($sformatf("ring frame %0d sent %h: returned %h, expected %h (alternative %h, mode %h)",
                                           index, frames[index][63:0], frame_seen[index], frames[index][127:64],
                                           frames[index][191:128], frames[index][199:192]));
                    end
                end
            end else if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0) begin
                fail($sformatf("ring output %b %h at ring edge %0d with no frame due", ring_out_frame, ring_out_data,
                               receive_edge));
            end
        end
    end

    // Drop every frame on the ring when the ring reset asserts
    task automatic ring_reset_frames();
        foreach (flight[i]) begin
            if (frames[flight[i]][199:192] != 8'h01)
                fail($sformatf("ring frame %0d is checked but still on the ring at a ring reset", flight[i]));
        end
        flight.delete();
        sending = -1;
    endtask

    // Finish a segment at a core reset or at its end
    task automatic close_segment();
        if (segment_active && decision_next < decision_end)
            fail($sformatf("segment %0d ends with %0d decisions missing", segment_index, decision_end - decision_next));
        if (segment_active && throughput_run) begin
            if (window_first_edge < 0 || window_last_edge <= window_first_edge)
                fail("throughput window not observed");
            else
                throughput = real'(window_entries) / real'(window_last_edge - window_first_edge);
        end
        segment_active = 1'b0;
    endtask

    task automatic open_segment(input int index, input int mode);
        logic [351:0] entry;
        entry = segments[index];
        if (mode == 0) begin
            if (accept_edge < 0 || accept_edge <= core_edge + 1) begin
                fail($sformatf("segment %0d cannot start at the acceptance edge %0d", index, accept_edge));
                segment_base = core_edge + 2;
            end else begin
                segment_base = accept_edge;
            end
        end else begin
            segment_base = core_edge + 2;
        end
        segment_index = index;
        track_line = int'(entry[351:320]);
        track_end = track_line + int'(entry[319:288]);
        track_repeat = 0;
        cone_line = int'(entry[287:256]);
        cone_end = cone_line + int'(entry[255:224]);
        cone_repeat = 0;
        decision_next = int'(entry[223:192]);
        decision_end = decision_next + int'(entry[191:160]);
        throughput_run = entry[0];
        window_first = throughput_run ? decision_next + int'(entry[127:96]) : -1;
        window_last = throughput_run ? decision_next + int'(entry[95:64]) : -1;
        window_entries = int'(entry[63:32]);
        window_first_edge = -1;
        window_last_edge = -1;
        segment_active = 1'b1;
        $display("segment %0d starts at cycle %0d with %0d decisions", index, segment_base,
                 decision_end - decision_next);
    endtask

    // Run the case script
    initial begin : main
        logic [71:0] command;
        logic [7:0] op;
        int a;
        int b;
        string path;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("error_limit=%d", error_limit));
        path = {case_folder, "/", test_name, "/"};
        $readmemh({path, "script.hex"}, script);
        $readmemh({path, "tracks.hex"}, track_words);
        $readmemh({path, "cones.hex"}, cone_words);
        $readmemh({path, "frames.hex"}, frames);
        $readmemh({path, "decisions.hex"}, decisions);
        $readmemh({path, "segments.hex"}, segments);
        $display("run %s from %s, clk period %0.3f ns, ring_clk period %0.1f ns", test_name, case_folder, period_ns,
                 RING_PERIOD_NS);

        // Drive random inputs from the simulator's start state, then assert both resets, so no output is judged
        // before they act
        #1;
        $display("random inputs for %0.0f ns before the first reset", PRELUDE_NS);
        prelude = 1'b1;
        #(PRELUDE_NS);
        prelude = 1'b0;
        random_bytes = 0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                @(negedge clk);
                output_checks = 1'b1;
            end
            begin
                @(negedge ring_clk);
                ring_checks = 1'b1;
            end
        join_none

        for (int pc = 0; pc < SCRIPT_WORDS && !finished; pc++) begin
            command = script[pc];
            op = command[71:64];
            a = int'(command[63:32]);
            b = int'(command[31:0]);
            case (op)
                OP_END: begin
                    close_segment();
                    if (send_queue.size() != 0 || flight.size() != 0 || sending >= 0)
                        fail("ring frames still outstanding at the end");
                    $display("%0d decisions and %0d ring frames checked in %0d cycles", decisions_seen,
                             frames_checked, core_edge);
                    $display("ring status: %0d done, %0d core in reset, %0d busy, %0d none", status_count[1],
                             status_count[2], status_count[3], status_count[0]);
                    $display("FIGURE cycles %0d", core_edge);
                    if (max_latency >= 0)
                        $display("FIGURE decision_latency %0d", max_latency);
                    if (throughput > 0.0)
                        $display("FIGURE tracks_per_cycle %0.6f", throughput);
                    finish_run();
                end
                OP_WATCHDOG: begin
                    watchdog_us = a;
                    fork
                        begin
                            #(real'(watchdog_us) * 1000.0);
                            fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
                            finish_run();
                        end
                    join_none
                end
                OP_WAIT_CLK: begin
                    repeat (a) @(posedge clk);
                    #(period_ns * 0.75);
                end
                OP_WAIT_RING: begin
                    repeat (a) @(posedge ring_clk);
                    #(real'(b) / 1000.0);
                end
                OP_WAIT_NS: begin
                    #(real'(a) + real'(b) / 1000.0);
                end
                OP_CORE_RESET: begin
                    if (a == 0) begin
                        close_segment();
                        rst_n = 1'b0;
                        if (scramble != SCRAMBLE_OFF)
                            $display("random traffic ends");
                        scramble = SCRAMBLE_OFF;
                        $display("core reset asserted at cycle %0d", core_edge);
                    end else begin
                        rst_n = 1'b1;
                        accept_edge = core_edge + ACCEPT_EDGE;
                        $display("core reset released at cycle %0d, streams accepted from cycle %0d", core_edge,
                                 accept_edge);
                    end
                end
                OP_RING_RESET: begin
                    if (a == 0) begin
                        ring_rst_n = 1'b0;
                        ring_reset_frames();
                        $display("ring reset asserted at ring edge %0d", ring_edge);
                    end else begin
                        ring_rst_n = 1'b1;
                        ring_ready_edge = ring_edge + RING_READY;
                        $display("ring reset released at ring edge %0d", ring_edge);
                    end
                end
                OP_SEGMENT: begin
                    close_segment();
                    open_segment(a, b);
                end
                OP_WAIT_CYCLE: begin
                    if (segment_base + longint'(a) < core_edge)
                        fail($sformatf("script step %0d: cycle %0d has passed", pc, a));
                    repeat (int'(segment_base + longint'(a) - core_edge)) @(posedge clk);
                    #(period_ns * 0.75);
                end
                OP_WAIT_SEGMENT: begin
                    while (segment_active && decision_next < decision_end)
                        @(posedge clk);
                    repeat (a) @(posedge clk);
                    #(period_ns * 0.75);
                    close_segment();
                    $display("segment %0d done at cycle %0d", segment_index, core_edge);
                end
                OP_FRAME: begin
                    for (int i = a; i <= b; i++)
                        send_queue.push_back(i);
                end
                OP_WAIT_FRAME: begin
                    while (frame_start[a] < 0 || ring_edge < frame_start[a]) begin
                        @(posedge ring_clk);
                        #0.01;
                    end
                    #(real'(b) / 1000.0);
                end
                OP_WAIT_RING_IDLE: begin
                    while (send_queue.size() != 0 || flight.size() != 0 || sending >= 0)
                        @(posedge ring_clk);
                    #(RING_PERIOD_NS * 0.25);
                    $display("ring idle at ring edge %0d, %0d frames checked", ring_edge, frames_checked);
                end
                OP_SCAN_MODE: begin
                    scan_mode = a[0];
                    $display("scan_mode %0d at cycle %0d", a[0], core_edge);
                end
                OP_CORE_PERIOD: begin
                    period_ns = (a == 0) ? base_period_ns : real'(a) / 1000.0;
                    $display("clk period %0.3f ns from cycle %0d", period_ns, core_edge);
                end
                OP_CORE_CLOCK: begin
                    if (a == 0) begin
                        clock_hold = 1'b1;
                        wait (clock_parked);
                        $display("clk held low after cycle %0d", core_edge);
                    end else begin
                        clock_hold = 1'b0;
                        $display("clk running again at %0.3f ns", $realtime);
                    end
                end
                OP_SCRAMBLE: begin
                    close_segment();
                    scramble = a;
                    $display("random traffic from cycle %0d until the next core reset", core_edge);
                end
                default: begin
                    fail($sformatf("unknown script operation %h at %0d", op, pc));
                    finish_run();
                end
            endcase
        end
        if (!finished) begin
            fail("script has no end");
            finish_run();
        end
    end

endmodule
