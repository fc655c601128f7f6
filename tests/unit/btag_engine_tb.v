// Cone engine unit testbench
`timescale 1ns / 1ps

module btag_engine_tb;

    `include "btag_config.vh"

    localparam integer OP_CYCLE = 0;
    localparam integer OP_RING = 1;
    localparam integer OP_RESET = 2;
    localparam integer OP_IDLE = 3;

    reg                    clk;
    reg                    ring_clk;
    reg                    rst_n;
    reg                    ring_rst_n;
    reg                    bc_valid;
    reg  [63:0]            bc_track;
    reg                             load_valid;
    reg  [CONES_PER_ENGINE-1:0]     load_slots;
    reg  [SET_BITS-1:0]             load_set;
    reg  [24*CONES_PER_ENGINE-1:0]  load_cone;
    wire                   res_valid;
    wire [RESULT_BITS-1:0] res_data;
    reg                    ring_in_frame;
    reg  [7:0]             ring_in_data;
    wire                   ring_out_frame;
    wire [7:0]             ring_out_data;
    wire [2:0]             scan_out;

    btag_engine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .bc_valid      (bc_valid),
        .bc_track      (bc_track),
        .load_valid    (load_valid),
        .load_slots    (load_slots),
        .load_set      (load_set),
        .load_cone     (load_cone),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .ring_in_frame (ring_in_frame),
        .ring_in_data  (ring_in_data),
        .ring_out_frame(ring_out_frame),
        .ring_out_data (ring_out_data),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (3'b000),
        .scan_out      (scan_out)
    );

    // Clocks, 80 MHz and 10 MHz with unrelated edges
    initial begin
        clk = 1'b0;
        forever #6.25 clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #3.1;
        forever #50 ring_clk = ~ring_clk;
    end

    integer log_file;
    integer stimulus_file;
    integer edge_count;
    integer line_number;
    integer status;
    integer opcode;
    reg [63:0] field_1;
    reg [63:0] field_2;
    reg [63:0] field_3;
    reg [63:0] field_4;
    reg [63:0] field_5;
    reg [127:0] field_6;
    reg [8*256-1:0] stimulus_path;
    reg [8*256-1:0] log_path;
    reg [RESULT_BITS-1:0] held_data;
    reg [7:0] reply [0:7];
    integer index;

    // Watch the results after every edge
    reg watching;

    initial begin
        edge_count = 0;
        watching = 1'b0;
    end

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        #1;
        if (!watching) begin
            held_data = res_data;
        end else if (res_valid === 1'b1) begin
            $fwrite(log_file, "R %0d %h\n", edge_count, res_data);
        end else if (res_valid !== 1'b0) begin
            $fwrite(log_file, "E %0d res_valid unknown\n", edge_count);
        end else if (res_data !== held_data) begin
            $fwrite(log_file, "C %0d %h\n", edge_count, res_data);
        end
        held_data = res_data;
    end

    // Send one ring frame to this node and collect what leaves it
    task ring_frame;
        input [7:0]  command;
        input [15:0] address;
        input [31:0] data;
        reg   [7:0]  bytes [0:7];
        integer      sent;
        integer      taken;
        integer      waited;
        begin
            bytes[0] = 8'd0;
            bytes[1] = command;
            bytes[2] = address[15:8];
            bytes[3] = address[7:0];
            bytes[4] = data[31:24];
            bytes[5] = data[23:16];
            bytes[6] = data[15:8];
            bytes[7] = data[7:0];
            sent = 0;
            taken = 0;
            waited = 0;
            while (taken < 8 && waited < 64) begin
                @(negedge ring_clk);
                if (ring_out_frame === 1'b1) begin
                    reply[taken] = ring_out_data;
                    taken = taken + 1;
                end else if (ring_out_data !== 8'd0) begin
                    $fwrite(log_file, "E %0d ring_out_data not 0 between frames\n", edge_count);
                end
                if (sent < 8) begin
                    ring_in_frame = 1'b1;
                    ring_in_data = bytes[sent];
                    sent = sent + 1;
                end else begin
                    ring_in_frame = 1'b0;
                    ring_in_data = 8'd0;
                end
                waited = waited + 1;
            end
            $fwrite(log_file, "F %0d %h %h %h %h %h %h %h %h\n", line_number,
                    reply[0], reply[1], reply[2], reply[3], reply[4], reply[5], reply[6], reply[7]);

            // Leave the handshake time to finish
            repeat (24) @(negedge ring_clk);
        end
    endtask

    // Drive idle lines with noise that must be ignored
    task drive_idle;
        begin
            bc_valid = 1'b0;
            bc_track = {$random, $random};
            load_valid = 1'b0;
            load_slots = $random;
            load_set = $random;
            load_cone = {$random, $random, $random, $random};
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
            stimulus_path = "stimulus.txt";
        end
        if (!$value$plusargs("log=%s", log_path)) begin
            log_path = "result.txt";
        end
        stimulus_file = $fopen(stimulus_path, "r");
        log_file = $fopen(log_path, "w");
        held_data = {RESULT_BITS{1'b0}};
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_in_frame = 1'b0;
        ring_in_data = 8'd0;
        drive_idle;

        // Assert both resets after a few edges so that every simulator sees them fall
        repeat (4) @(posedge ring_clk);
        #7;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        @(negedge clk);
        held_data = res_data;
        watching = 1'b1;

        // Hold both resets for 400 ns, then let the ring node settle
        #400;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) @(posedge ring_clk);
        @(posedge clk);
        #2;

        line_number = 0;
        while (!$feof(stimulus_file)) begin
            status = $fscanf(stimulus_file, "%d %h %h %h %h %h %h\n", opcode,
                             field_1, field_2, field_3, field_4, field_5, field_6);
            if (status == 7) begin
                line_number = line_number + 1;
                if (opcode == OP_CYCLE) begin
                    bc_valid = field_1[0];
                    bc_track = field_2;
                    load_valid = field_3[0];
                    load_set = field_4[SET_BITS-1:0];
                    load_slots = field_5[CONES_PER_ENGINE-1:0];
                    load_cone = field_6[24*CONES_PER_ENGINE-1:0];
                    if (bc_valid && bc_track[60]) begin
                        $fwrite(log_file, "L %0d %0d\n", edge_count + 1, line_number);
                    end
                    @(posedge clk);
                    #2;
                end else if (opcode == OP_IDLE) begin
                    drive_idle;
                    repeat (field_1) begin
                        @(posedge clk);
                        #2;
                        drive_idle;
                    end
                end else if (opcode == OP_RING) begin
                    drive_idle;
                    ring_frame(field_1[7:0], field_2[15:0], field_3[31:0]);
                    @(posedge clk);
                    #2;
                end else if (opcode == OP_RESET) begin
                    drive_idle;
                    #3;
                    rst_n = 1'b0;
                    $fwrite(log_file, "X %0d\n", edge_count);
                    repeat (field_1) @(posedge clk);
                    #5;
                    rst_n = 1'b1;
                    $fwrite(log_file, "Y %0d\n", edge_count);
                    @(posedge clk);
                    #2;
                end
            end
        end

        // Let the last results leave
        drive_idle;
        repeat (8) @(posedge clk);
        $fwrite(log_file, "D %0d\n", edge_count);
        $fclose(log_file);
        $finish;
    end

endmodule
