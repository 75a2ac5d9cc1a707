`timescale 1ns/1ps

module check_scan_shift;

    `include "chains.svh"

    localparam int CHAIN_COUNT = 8;
    localparam int PATTERN_BITS = 256;
    localparam real PERIOD = 10.0;

    logic clk = 1'b1;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    // SHIFT MODE
    // Both clocks share one waveform, so every chain shifts on the same edge.
    always #(PERIOD / 2) clk = ~clk;

    iport dut (
        .clk               (clk),
        .rx_clk            (clk),
        .rst_n             (1'b1),
        .rx_rst_n          (1'b1),
        .scan_en           (1'b1),
        .test_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .link_valid        (1'b0),
        .link_data         (256'b0),
        .link_count        (4'b0),
        .link_tail         (1'b0),
        .link_vc           (3'b0),
        .credit_ready      (),
        .credit_valid      (),
        .credit_vc         (),
        .cbus_valid        (2'b0),
        .cbus_port         (12'b0),
        .cbus_level        (32'b0),
        .alloc_req_valid   (),
        .alloc_req_vc      (),
        .alloc_req_port    (),
        .alloc_req_class   (),
        .alloc_req_out_vc  (),
        .alloc_req_length  (),
        .alloc_end_valid   (),
        .alloc_end_vc      (),
        .alloc_grant_valid (1'b0),
        .alloc_grant_vc    (3'b0),
        .alloc_in_reset    (),
        .xbar_valid        (),
        .xbar_data         (),
        .xbar_count        (),
        .xbar_tail         (),
        .xbar_vc           ()
    );

    // PATTERNS
    // One 16-bit LFSR sequence a chain, each from its own seed.
    int longest;
    bit pattern [CHAIN_COUNT][];

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            logic [15:0] state;
            state = 16'hace1 ^ (16'h1021 * (chain + 1));
            pattern[chain] = new[PATTERN_BITS];
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
                pattern[chain][bit_index] = state[0];
                state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
            end
            longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
        end
    end

    // SHIFT AND COMPARE
    // Inputs change on the falling edge. After rising edge n the scan output
    // must show the bit driven before edge n - length + 1.
    int edges = 0;
    int wrong [CHAIN_COUNT];
    string first_wrong [CHAIN_COUNT];

    always @(posedge clk)
        edges <= edges + 1;

    always @(negedge clk) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int index;
            logic expected;
            index = edges - CHAIN_LENGTH[chain];
            if (index >= 0 && index < PATTERN_BITS) begin
                expected = pattern[chain][index] ^ CHAIN_INVERTS[chain];
                if (scan_out[chain] !== expected) begin
                    if (wrong[chain] == 0)
                        $sformat(first_wrong[chain], "bit %0d is %b, expected %b", index, scan_out[chain], expected);
                    wrong[chain]++;
                end
            end
            scan_in[chain] <= edges < PATTERN_BITS ? pattern[chain][edges] : 1'b0;
        end
    end

    // VERDICT
    initial begin
        int failed;
        @(negedge clk);
        wait (edges == longest + PATTERN_BITS + 1);
        @(negedge clk);
        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (wrong[chain] == 0 && CHAIN_LENGTH[chain] > 0) begin
                $display("PASS shift chain %0d: %0d of %0d bits after %0d shifts, %s", chain, PATTERN_BITS,
                         PATTERN_BITS, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true");
            end else begin
                $display("FAIL shift chain %0d: %0d of %0d bits wrong after %0d shifts, first %s", chain,
                         wrong[chain], PATTERN_BITS, CHAIN_LENGTH[chain], first_wrong[chain]);
                failed++;
            end
        end
        if (failed)
            $error("%0d of %0d scan chains failed to shift", failed, CHAIN_COUNT);
        $finish;
    end

endmodule
