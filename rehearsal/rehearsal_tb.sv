// Rehearsal case of a metal-only change: bursts of discarded headers count once in ERRORS.
module rehearsal_tb;

    timeunit 1ns;
    timeprecision 100fs;

    import iport_model::make_header;

    // CLOCKS AND RESETS
    localparam real RX_PERIOD = 1.28;
    localparam real RX_PHASE = 0.3371;            // never lands on a core clock edge

    real  period = 1.111;
    logic clk = 1'b0;
    logic rx_clk = 1'b0;
    logic rst_n = 1'b0;
    logic rx_rst_n = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period))
            period = 1.111;
        forever begin
            #(period / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(RX_PHASE);
        forever begin
            #(RX_PERIOD / 2.0);
            rx_clk = ~rx_clk;
        end
    end

    // DESIGN
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;
    logic         link_valid = 1'b0;
    logic [255:0] link_data = '0;
    logic [3:0]   link_count = '0;
    logic         link_tail = 1'b0;
    logic [2:0]   link_vc = '0;
    wire          credit_ready;
    wire          credit_valid;
    wire  [2:0]   credit_vc;
    wire          alloc_req_valid;
    wire  [2:0]   alloc_req_vc;
    wire  [5:0]   alloc_req_port;
    wire  [1:0]   alloc_req_class;
    wire  [2:0]   alloc_req_out_vc;
    wire  [5:0]   alloc_req_length;
    wire          alloc_end_valid;
    wire  [2:0]   alloc_end_vc;
    logic         alloc_grant_valid = 1'b0;
    logic [2:0]   alloc_grant_vc = '0;
    wire          alloc_in_reset;
    wire          xbar_valid;
    wire  [255:0] xbar_data;
    wire  [3:0]   xbar_count;
    wire          xbar_tail;
    wire  [2:0]   xbar_vc;

    iport dut (
        .clk               (clk),
        .rx_clk            (rx_clk),
        .rst_n             (rst_n),
        .rx_rst_n          (rx_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .link_valid        (link_valid),
        .link_data         (link_data),
        .link_count        (link_count),
        .link_tail         (link_tail),
        .link_vc           (link_vc),
        .credit_ready      (credit_ready),
        .credit_valid      (credit_valid),
        .credit_vc         (credit_vc),
        .cbus_valid        (2'b00),
        .cbus_port         (12'd0),
        .cbus_level        (32'd0),
        .alloc_req_valid   (alloc_req_valid),
        .alloc_req_vc      (alloc_req_vc),
        .alloc_req_port    (alloc_req_port),
        .alloc_req_class   (alloc_req_class),
        .alloc_req_out_vc  (alloc_req_out_vc),
        .alloc_req_length  (alloc_req_length),
        .alloc_end_valid   (alloc_end_valid),
        .alloc_end_vc      (alloc_end_vc),
        .alloc_grant_valid (alloc_grant_valid),
        .alloc_grant_vc    (alloc_grant_vc),
        .alloc_in_reset    (alloc_in_reset),
        .xbar_valid        (xbar_valid),
        .xbar_data         (xbar_data),
        .xbar_count        (xbar_count),
        .xbar_tail         (xbar_tail),
        .xbar_vc           (xbar_vc)
    );

    // CASE
    localparam int VCS = 8;
    localparam int ISOLATED_WORDS = 3;
    localparam int BURSTS = 3;
    localparam int SHORTEST_BURST = 4;            // burst b has SHORTEST_BURST + b words
    localparam int QUIET_RX_CYCLES = 40;          // between isolated words and between bursts
    localparam int REPLY_TERMINAL = 3;
    localparam int WAIT_LIMIT = 3000;             // core cycles

    int cycle = 0;
    int rx_cycle = 0;
    int mismatches = 0;

    // WATCHDOG
    initial begin
        #(60us);
        $display("REHEARSAL FAIL: the case did not end within 60 us");
        $display("BENCH FAIL");
        $finish;
    end

    task automatic fail(string message);
        mismatches++;
        $display("MISMATCH: cycle %0d: %s", cycle, message);
    endtask

    task automatic stop(string message);
        fail(message);
        $display("REHEARSAL FAIL: %s", message);
        $display("BENCH FAIL");
        $finish;
    endtask

    // UPSTREAM
    // Words wait in link_queue and go one per link cycle while the VC holds
    // a credit. send_cycle keeps the link cycle of each word that went.
    typedef struct {
        logic [255:0] data;
        logic [2:0]   vc;
        logic [3:0]   count;
    } link_word;

    link_word link_queue [$];
    int       credits [VCS];
    int       stalls = 0;
    int       sent = 0;
    int       send_cycle [$];

    always @(posedge rx_clk) begin
        rx_cycle++;
        link_valid <= 1'b0;
        link_data <= '0;
        link_count <= '0;
        link_tail <= 1'b0;
        link_vc <= '0;
        if (link_queue.size() > 0) begin
            if (credits[link_queue[0].vc] > 0) begin
                link_word word;
                word = link_queue.pop_front();
                credits[word.vc]--;
                link_valid <= 1'b1;
                link_data <= word.data;
                link_count <= word.count;
                link_tail <= 1'b1;
                link_vc <= word.vc;
                send_cycle.push_back(rx_cycle);
                sent++;
            end else begin
                stalls++;
            end
        end
    end

    // CREDITS AND ALLOCATOR
    int last_credit_cycle = 0;

    always @(posedge clk) begin
        cycle++;
        if (credit_valid === 1'b1) begin
            credits[credit_vc]++;
            last_credit_cycle = cycle;
        end
    end

    // Every request is granted in the next cycle.
    always @(posedge clk) begin
        alloc_grant_valid <= 1'b0;
        alloc_grant_vc <= '0;
        if (alloc_req_valid === 1'b1) begin
            alloc_grant_valid <= 1'b1;
            alloc_grant_vc <= alloc_req_vc;
        end
    end

    logic [255:0] reply_word;
    bit           reply_seen = 1'b0;

    always @(posedge clk)
        if (xbar_valid === 1'b1) begin
            reply_word = xbar_data;
            reply_seen = 1'b1;
        end

    // WORDS
    // A single-word data packet with terminal 25 is discarded and counted.
    function automatic link_word invalid_word(int vc);
        link_word word;
        word.data = '0;
        word.data[31:0] = make_header(1, 2, 3, 25, 0, 0, 0, 0);
        word.vc = 3'(vc);
        word.count = 4'd1;
        return word;
    endfunction

    // A register request with an empty list is consumed, and its reply goes
    // to a terminal of this switch, since SELF is 0 after the reset.
    function automatic link_word register_request(bit write, int address, logic [31:0] value);
        link_word word;
        word.data = '0;
        word.data[31:0] = make_header(5, 6, 7, 4, 0, 0, 1, 0);
        word.data[63:32] = {16'd0, 8'(address), 2'b00, 2'd3, 3'd0, write};
        word.data[95:64] = value;
        word.data[127:96] = make_header(0, 0, 0, REPLY_TERMINAL, 0, 0, 0, 0);
        word.vc = 3'd0;
        word.count = 4'd6;
        return word;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_sent();
        int deadline;
        deadline = cycle + WAIT_LIMIT;
        while (link_queue.size() > 0) begin
            @(posedge clk);
            if (cycle > deadline)
                stop("the upstream could not send its words");
        end
    endtask

    // Wait until every discarded word's credit is back.
    task automatic wait_credits(int wanted);
        int deadline;
        deadline = cycle + WAIT_LIMIT;
        forever begin
            int missing;
            missing = 0;
            for (int v = 0; v < VCS; v++)
                if (credits[v] != wanted)
                    missing++;
            if (missing == 0 && cycle - last_credit_cycle > 20)
                break;
            @(posedge clk);
            if (cycle > deadline)
                stop($sformatf("credits did not return to %0d per VC", wanted));
        end
    endtask

    task automatic register_access(bit write, int address, logic [31:0] value, output logic [31:0] result);
        int deadline;
        reply_seen = 1'b0;
        link_queue.push_back(register_request(write, address, value));
        deadline = cycle + WAIT_LIMIT;
        while (!reply_seen) begin
            @(posedge clk);
            if (cycle > deadline)
                stop($sformatf("no reply to the request for register %0d", address));
        end
        if (reply_word[25:24] != 2'd2 || reply_word[16:12] != 5'(REPLY_TERMINAL) || reply_word[127:96] != 32'd0)
            fail($sformatf("reply flits 0 and 3 are %h and %h", reply_word[31:0], reply_word[127:96]));
        result = reply_word[95:64];
    endtask

    // MAIN
    initial begin
        string       test_name;
        logic [31:0] errors;
        int per_vc;
        int burst_words;
        int expected;
        int first;

        if ($value$plusargs("test=%s", test_name) && test_name != "error_bursts")
            stop($sformatf("unknown test %s", test_name));

        // Words of a burst on consecutive link cycles reach the core at most
        // two core edges apart, because a link period is shorter than two core periods.
        if (!(RX_PERIOD > period && RX_PERIOD < 2.0 * period))
            stop($sformatf("a core period of %0.3f ns does not give the arrival pattern that the case needs", period));
        for (int v = 0; v < VCS; v++)
            credits[v] = 0;

        // reset and credits
        #(10 * period + 0.23);
        rx_rst_n = 1'b1;
        #(3.7 * period);
        rst_n = 1'b1;
        wait (credit_ready === 1'b1);
        wait_cycles(1);
        while (last_credit_cycle == 0 || cycle - last_credit_cycle <= 40) begin
            wait_cycles(1);
            if (cycle > WAIT_LIMIT)
                stop("no credits after the reset");
        end
        per_vc = credits[0];
        wait_credits(per_vc);
        if (per_vc < 1)
            stop("no credits after the reset");
        $display("NOTE: credit_ready rose, %0d credits per VC", per_vc);

        // configuration: clear ERRORS and read it back
        register_access(1'b1, 3, 32'd0, errors);
        register_access(1'b0, 3, 32'd0, errors);
        if (errors !== 32'd0)
            fail($sformatf("ERRORS reads %0d after it was cleared", errors));

        // isolated words, each counted as in the release
        for (int index = 0; index < ISOLATED_WORDS; index++) begin
            link_queue.push_back(invalid_word(1 + index % 3));
            wait_sent();
            repeat (QUIET_RX_CYCLES) @(posedge rx_clk);
        end
        wait_credits(per_vc);
        register_access(1'b0, 3, 32'd0, errors);
        $display("NOTE: ERRORS reads %0d after %0d isolated words, expected %0d", errors, ISOLATED_WORDS, ISOLATED_WORDS);
        if (errors !== 32'(ISOLATED_WORDS))
            fail($sformatf("ERRORS reads %0d after %0d isolated words", errors, ISOLATED_WORDS));

        // bursts at the full link rate, over several VCs
        burst_words = 0;
        for (int burst = 0; burst < BURSTS; burst++) begin
            int length;
            length = SHORTEST_BURST + burst;
            first = send_cycle.size();
            for (int index = 0; index < length; index++)
                link_queue.push_back(invalid_word(1 + (burst + index) % 4));
            wait_sent();
            for (int index = first + 1; index < send_cycle.size(); index++)
                if (send_cycle[index] != send_cycle[index - 1] + 1)
                    stop($sformatf("burst %0d was not sent on consecutive link cycles", burst));
            burst_words += length;
            repeat (QUIET_RX_CYCLES) @(posedge rx_clk);
        end
        if (stalls != 0)
            stop($sformatf("the upstream waited %0d link cycles for credits", stalls));
        wait_credits(per_vc);

        // result
        expected = ISOLATED_WORDS + BURSTS;
        register_access(1'b0, 3, 32'd0, errors);
        $display("NOTE: %0d isolated words and %0d bursts of %0d to %0d words, %0d discarded words in all",
                 ISOLATED_WORDS, BURSTS, SHORTEST_BURST, SHORTEST_BURST + BURSTS - 1, ISOLATED_WORDS + burst_words);
        if (errors === 32'(expected) && mismatches == 0) begin
            $display("REHEARSAL PASS: ERRORS reads %0d, one for each isolated word and one for each burst", errors);
            $display("BENCH PASS");
        end else begin
            $display("REHEARSAL FAIL: ERRORS reads %0d, expected %0d (one for each isolated word and one for each burst)",
                     errors, expected);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
