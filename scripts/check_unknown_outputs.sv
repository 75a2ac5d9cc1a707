`timescale 1ns/1ps

module check_unknown_outputs;

    localparam real PERIOD = 1.111;
    localparam real RX_PERIOD = 1.28;
    localparam real RX_PHASE = 0.3371;
    localparam int  TRAFFIC_VCS = 6;        // legal for every NUM_VCS
    localparam int  PACKETS_PER_PHASE = 24;
    localparam int  PHASE_CYCLES = 900;

    // CLOCKS
    logic clk = 1'b0;
    logic rx_clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    initial begin
        #(RX_PHASE);
        forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
    end

    // DESIGN
    // Resets start unknown, as at power-up, and fall before the first edge.
    logic         rst_n = 1'bx;
    logic         rx_rst_n = 1'bx;
    logic         link_valid = 1'b0;
    logic [255:0] link_data = '0;
    logic [3:0]   link_count = '0;
    logic         link_tail = 1'b0;
    logic [2:0]   link_vc = '0;
    logic [1:0]   cbus_valid = '0;
    logic [11:0]  cbus_port = '0;
    logic [31:0]  cbus_level = '0;
    logic         alloc_grant_valid = 1'b0;
    logic [2:0]   alloc_grant_vc = '0;
    wire  [7:0]   scan_out;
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
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (8'b0),
        .scan_out          (scan_out),
        .link_valid        (link_valid),
        .link_data         (link_data),
        .link_count        (link_count),
        .link_tail         (link_tail),
        .link_vc           (link_vc),
        .credit_ready      (credit_ready),
        .credit_valid      (credit_valid),
        .credit_vc         (credit_vc),
        .cbus_valid        (cbus_valid),
        .cbus_port         (cbus_port),
        .cbus_level        (cbus_level),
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

    // CONTROL OUTPUTS
    // scan_out is left out: in functional mode it shows the last flop of its
    // chain, which may hold no reset value, and it carries no meaning there.
    localparam int OUTPUT_COUNT = 6;
    string names [OUTPUT_COUNT] = '{"credit_ready", "credit_valid", "alloc_req_valid", "alloc_end_valid",
                                    "alloc_in_reset", "xbar_valid"};
    wire [OUTPUT_COUNT-1:0] controls = {xbar_valid, alloc_in_reset, alloc_end_valid, alloc_req_valid,
                                        credit_valid, credit_ready};

    // UPSTREAM LINK
    // Credits are counted on the core clock and spent on the link clock. The
    // upstream holds none while credit_ready is low and drops its open packet.
    int returned [TRAFFIC_VCS];
    int spent [TRAFFIC_VCS];
    int packets_left = 0;
    int words_left_in_packet = 0;
    int packet_vc = 0;
    int next_vc = 0;
    int words_sent = 0;
    logic [15:0] random = 16'h5a3c;

    always @(posedge clk) begin
        if (credit_ready !== 1'b1) begin
            foreach (returned[vc])
                returned[vc] <= 0;
        end else if (credit_valid === 1'b1 && credit_vc < TRAFFIC_VCS) begin
            returned[credit_vc] <= returned[credit_vc] + 1;
        end
    end

    function automatic logic [255:0] header_word(int vc, logic [15:0] seed);
        logic [31:0] flit;
        flit = {6'(seed), 2'd0, 4'(seed >> 3), 3'd0, 5'(seed % 19), 4'(seed >> 5), 4'(seed >> 9), 4'(seed >> 1)};
        return {{7{16'(seed * 3), 16'(seed + vc)}}, flit};
    endfunction

    always @(negedge rx_clk) begin
        link_valid <= 1'b0;
        link_data <= '0;
        link_count <= '0;
        link_tail <= 1'b0;
        link_vc <= '0;
        random <= {random[0] ^ random[2] ^ random[3] ^ random[5], random[15:1]};
        if (credit_ready !== 1'b1) begin
            foreach (spent[vc])
                spent[vc] <= 0;
            words_left_in_packet <= 0;
        end else if (words_left_in_packet == 0 && packets_left > 0) begin
            packet_vc <= next_vc;
            next_vc <= (next_vc + 1) % TRAFFIC_VCS;
            words_left_in_packet <= 1 + random % 4;
            packets_left <= packets_left - 1;
        end else if (words_left_in_packet > 0 && returned[packet_vc] > spent[packet_vc] && random[1]) begin
            link_valid <= 1'b1;
            link_data <= header_word(packet_vc, random);
            link_count <= 4'd8;
            link_tail <= words_left_in_packet == 1;
            link_vc <= 3'(packet_vc);
            spent[packet_vc] <= spent[packet_vc] + 1;
            words_left_in_packet <= words_left_in_packet - 1;
            words_sent <= words_sent + 1;
        end
    end

    // CREDIT BUS AND ALLOCATOR
    // One grant is held at a time, for the oldest request, and its tail frees it.
    int requests [$];
    bit granted = 1'b0;
    int words_out = 0;

    always @(negedge clk) begin
        cbus_valid <= 2'(random >> 4);
        cbus_port <= 12'(random * 37);
        cbus_level <= {2{16'(random * 11)}};
        alloc_grant_valid <= 1'b0;
        alloc_grant_vc <= '0;
        if (alloc_in_reset !== 1'b0) begin
            requests.delete();
            granted <= 1'b0;
        end else begin
            if (alloc_req_valid === 1'b1)
                requests.push_back(alloc_req_vc);
            if (xbar_valid === 1'b1) begin
                words_out <= words_out + 1;
                if (xbar_tail === 1'b1)
                    granted <= 1'b0;
            end
            if (!granted && requests.size() > 0) begin
                alloc_grant_valid <= 1'b1;
                alloc_grant_vc <= 3'(requests.pop_front());
                granted <= 1'b1;
            end
        end
    end

    // WATCH
    // Outputs are judged at every falling edge of the core clock once the
    // power-up reset has seen one rising edge.
    bit watching = 1'b0;
    int cycles = 0;
    int unknown [OUTPUT_COUNT];
    real first_unknown [OUTPUT_COUNT];

    always @(negedge clk) begin
        if (watching) begin
            cycles++;
            for (int index = 0; index < OUTPUT_COUNT; index++) begin
                if ($isunknown(controls[index])) begin
                    if (unknown[index] == 0)
                        first_unknown[index] = $realtime;
                    unknown[index]++;
                end
            end
        end
    end

    // SEQUENCE
    // Both resets at power-up, then traffic with each reset alone a quarter
    // of the way into a burst. Resets last eight cycles of the slower clock.
    task automatic traffic_phase(int packets);
        packets_left = packets;
        repeat (PHASE_CYCLES) @(posedge clk);
    endtask

    task automatic reset_in_traffic(ref logic reset, input real offset);
        packets_left = PACKETS_PER_PHASE;
        repeat (PHASE_CYCLES / 4) @(posedge clk);
        #(offset);
        reset = 1'b0;
        #(8 * RX_PERIOD);
        reset = 1'b1;
    endtask

    int words_before_last_phase;
    int failed;

    initial begin
        #(0.2);
        rst_n = 1'b0;
        rx_rst_n = 1'b0;
        @(posedge clk);
        watching = 1'b1;
        #(8 * RX_PERIOD);
        rx_rst_n = 1'b1;
        #(0.53);
        rst_n = 1'b1;
        traffic_phase(PACKETS_PER_PHASE);

        reset_in_traffic(rx_rst_n, 0.23);
        traffic_phase(PACKETS_PER_PHASE);

        reset_in_traffic(rst_n, 0.41);
        words_before_last_phase = words_out;
        traffic_phase(PACKETS_PER_PHASE);

        // VERDICT
        failed = 0;
        for (int index = 0; index < OUTPUT_COUNT; index++) begin
            if (unknown[index] == 0) begin
                $display("PASS %s: known in all %0d cycles", names[index], cycles);
            end else begin
                $display("FAIL %s: unknown in %0d of %0d cycles, first at %.3f ns", names[index], unknown[index],
                         cycles, first_unknown[index]);
                failed++;
            end
        end
        if (words_out > words_before_last_phase) begin
            $display("PASS word traffic: %0d words sent, %0d left on the crossbar, %0d after the core reset",
                     words_sent, words_out, words_out - words_before_last_phase);
        end else begin
            $display("FAIL word traffic: %0d words sent, %0d left on the crossbar, none after the core reset",
                     words_sent, words_out);
            failed++;
        end
        if (failed)
            $error("%0d of %0d items failed", failed, OUTPUT_COUNT + 1);
        $finish;
    end

endmodule
