// Scan shift test
`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.vh"

    localparam real PERIOD = 40.0;
    localparam integer PATTERN = 200;
    localparam integer REPORT_LIMIT = 5;

    // Find the longest chain
    function integer longest;
        input integer unused;
        integer chain;
        begin
            longest = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (LENGTHS[32 * chain +: 32] > longest) begin
                    longest = LENGTHS[32 * chain +: 32];
                end
            end
        end
    endfunction

    localparam integer SHIFTS = longest(0) + PATTERN;

    reg               clk = 1'b0;
    reg               ring_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
    btag_top dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .trk_valid     (1'b0),
        .trk_last      (1'b0),
        .trk_data      (48'd0),
        .cone_valid    (1'b0),
        .cone_last     (1'b0),
        .cone_data     (32'd0),
        .dec_valid     (),
        .dec_data      (),
        .ring_clk      (ring_clk),
        .ring_rst_n    (1'b1),
        .ring_in_frame (1'b0),
        .ring_in_data  (8'd0),
        .ring_out_frame(),
        .ring_out_data (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    btag_engine dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .ring_clk      (ring_clk),
        .ring_rst_n    (1'b1),
        .bc_valid      (1'b0),
        .bc_track      (64'd0),
        .load_valid    (1'b0),
        .load_slots    ('0),
        .load_set      (2'd0),
        .load_cone     ('0),
        .res_valid     (),
        .res_data      (),
        .ring_in_frame (1'b0),
        .ring_in_data  (8'd0),
        .ring_out_frame(),
        .ring_out_data (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    // Drive both clocks at the shift period, rising first after one period
    // The high phase comes first, so a lockup latch, open while its clock is
    // low, passes a bit within the cycle and adds no stage to its chain.
    initial begin
        #(PERIOD);
        forever begin
            clk = 1'b1;
            ring_clk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
            ring_clk = 1'b0;
            #(PERIOD / 2.0);
        end
    end

    // Shift a random pattern into every chain and compare what leaves it
    // Every flop starts unknown, so the first known bit must appear after
    // exactly the chain's length in shifts.
    reg [SHIFTS-1:0] sent [0:CHAINS-1];
    integer          first_known [0:CHAINS-1];
    integer          matched [0:CHAINS-1];
    integer          mismatched [0:CHAINS-1];
    integer          shift;
    integer          chain;
    integer          length;
    integer          faults;
    integer          seed;
    reg              expected;

    initial begin
        seed = 7;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            first_known[chain] = -1;
            matched[chain] = 0;
            mismatched[chain] = 0;
            $display("scan shift: chain %0d, %0d flops", chain, LENGTHS[32 * chain +: 32]);
        end
        $display("scan shift: %0d shifts at %0.1f ns", SHIFTS, PERIOD);

        #(PERIOD / 2.0);
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = LENGTHS[32 * chain +: 32];

                // Compare the output after this many shifts
                if (first_known[chain] < 0 && ^scan_out[chain] !== 1'bx) begin
                    first_known[chain] = shift;
                end
                if (shift >= length && shift < length + PATTERN) begin
                    expected = sent[chain][shift - length] ^ INVERTED[chain];
                    if (scan_out[chain] === expected) begin
                        matched[chain] = matched[chain] + 1;
                    end else begin
                        mismatched[chain] = mismatched[chain] + 1;
                        if (mismatched[chain] <= REPORT_LIMIT) begin
                            $display("scan shift: chain %0d, shift %0d, out %b, expected %b",
                                     chain, shift, scan_out[chain], expected);
                        end
                    end
                end

                // Drive the next bit
                sent[chain][shift] = $random(seed);
                scan_in[chain] = sent[chain][shift];
            end
            if (shift % 500 == 499) begin
                $display("scan shift: %0d shifts", shift + 1);
            end
            @(negedge clk);
        end

        // Judge every chain
        faults = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = LENGTHS[32 * chain +: 32];
            $display("scan shift: chain %0d, %0d flops, first known bit after %0d shifts, %0d of %0d bits matched",
                     chain, length, first_known[chain], matched[chain], PATTERN);
            if (first_known[chain] != length || matched[chain] != PATTERN) begin
                faults = faults + 1;
            end
        end
        if (faults == 0) begin
            $display("scan shift: PASS");
        end else begin
            $display("scan shift: %0d chains failed", faults);
            $display("scan shift: FAIL");
        end
        $finish;
    end

endmodule
