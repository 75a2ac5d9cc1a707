// Self-checking top-level testbench of the input port.
module iport_tb;

    timeunit 1ns;
    timeprecision 100fs;

    import iport_model::*;

    // CLOCKS AND RESETS
    localparam real RX_PERIOD = 1.28;
    localparam real RX_PHASE = 0.3371;            // never lands on a core clock edge
    localparam real LOSS_WINDOW = 16 * RX_PERIOD;  // words taken this soon before a receive reset may be lost in the FIFO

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
    logic [1:0]   cbus_valid = '0;
    logic [11:0]  cbus_port = '0;
    logic [31:0]  cbus_level = '0;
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

    // The sign-off bench builds the delivered NUM_VCS of 8. Other values are
    // given as a define, since the sign-off bench overrides no parameter.
`ifdef BENCH_NUM_VCS
    iport #(.NUM_VCS(`BENCH_NUM_VCS)) dut (
`else
    iport dut (
`endif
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

    // TESTBENCH STATE
    localparam longint HOLD_ADVANCE = 64'd436001312;   // generator values of the hold phases, found by search
    localparam longint HOLD_GAP = 64'd487001465;
    localparam int HOLD_UNTIL = 2600;                  // cycles of their traffic from the start
    localparam int GRANT_HOLD = 0;
    localparam int GRANT_PROMPT = 1;
    localparam int GRANT_RANDOM = 2;
    localparam int GRANT_MANUAL = 3;
    localparam int GRANT_ORDERED = 4;            // VCs from manual_grants, each as a prompt grant would be due, then grant_block
    localparam int BUS_QUIET = 0;
    localparam int BUS_REFRESH = 1;
    localparam int BUS_RANDOM = 2;

    scoreboard    board;
    random_source generator;
    string        test_name = "workload";
    int           seed = 1;
    bit           trace = 1'b0;                  // print every event at the ports
    int           cycle = 0;
    int           rx_cycle = 0;
    event         core_tick;
    event         rx_tick;

    // link driver
    packet_record link_queue [MAX_VCS][$];
    int           link_next [MAX_VCS];
    bit           link_enable = 1'b0;
    bit           whole_packets = 1'b0;          // start a packet only with credits for all of it
    bit           idle_noise = 1'b0;             // random fields while a valid is low
    bit           link_in_order = 1'b0;          // packets go in the order they were made, one at a time
    bit           link_fullest_first = 1'b0;     // the VC with the most packets queued goes, the lowest on a tie
    int           link_gap_percent = 0;
    int           link_stay_percent = 50;
    int           link_last_vc = 0;
    longint       link_sent = 0;
    int           last_send_rx_cycle = 0;
    int           link_script [$];               // VC of each scripted link cycle, -1 for an idle cycle
    bit           script_only = 1'b0;            // no unscripted word goes while this is set
    int           script_stalls = 0;             // scripted cycles held back for lack of a credit
    int           late_after_release = 0;        // old words on the pins with both resets released
    realtime      latest_old_word = 0;           // longest time from a fall of credit_ready to an old word on the pins

    // link round trip
    localparam int READY_FALL = -1;
    localparam int READY_RISE = -2;
    real          round_trip = 16.0;             // ns from a fall of credit_ready to the last old word taken at the pins
    int           link_delay = 0;                // link cycles from the upstream to the link_ pins
    real          return_delay = 0.0;            // ns from the credit_ pins to the upstream
    realtime      return_time [$];
    int           return_event [$];              // VC of a credit, or a change of credit_ready
    packet_record flight_packet [$];             // words on their way to the link_ pins
    int           flight_index [$];
    int           flight_falls [$];
    int           flight_due [$];
    bit           upstream_ready = 1'b0;         // credit_ready as the upstream sees it
    int           upstream_credits [MAX_VCS];
    int           upstream_falls = 0;            // falls of credit_ready that the upstream has seen
    int           block_falls = 0;               // falls of credit_ready at the pins
    realtime      block_fall_time = 0;
    bit           feed_enable = 1'b0;
    bit           feed_mask [MAX_VCS];
    int           feed_shortest = 2;
    int           feed_longest = 8;
    int           feed_long_percent = 0;
    int           feed_invalid_percent = 0;
    int           aligned_percent = 30;
    int           partitions [$];

    // allocator
    localparam int GRANTED_PLACES = 3;
    int           grant_mode = GRANT_PROMPT;
    int           grant_latency = 1;             // prompt grants: cycles after the request or the tail that freed a place
    bit           grant_hold [MAX_VCS];
    int           grant_delay_max = 0;
    int           manual_grants [$];
    bit           stray_grants = 1'b0;
    int           grant_ready_cycle [MAX_VCS][$];
    int           free_places [$];               // cycles in which the free granted places fell free, oldest first
    int           tails_counted = 0;
    int           prompt_grants = 0;
    int           late_prompt_grants = 0;        // prompt grants that a grant of another VC held back
    int           grant_block [$];               // VCs granted in consecutive cycles once every one is due
    int           block_left = 0;

    // credit bus
    int           bus_mode = BUS_QUIET;
    logic [15:0]  port_levels [PORTS];
    int           bus_directed [$];
    logic [15:0]  bus_directed_levels [$];
    int           bus_sweep = 0;
    int           bus_busy_percent = 60;
    int           bus_change_percent = 2;

    // observation
    longint       xbar_total = 0;
    int           last_xbar_cycle = 0;
    int           last_credit_cycle = 0;
    int           ready_rise_cycle = -1;
    int           ready_fall_cycle = -1;
    int           ready_rise_rx_cycle = -1;
    int           first_send_after_rise = -1;
    bit           core_reset_pending = 1'b0;
    bit           rst_previous = 1'b0;          // rst_n at the previous core clock edge
    int           rst_high_edges = 0;
    int           rx_low_edges = 8;
    int           both_high_edges = 0;
    bit           ready_seen = 1'b0;
    bit           in_reset_seen = 1'b1;
    int           in_reset_fall_cycle = -100;
    int           reserved_count [PORTS][CLASSES];

    // request latency without contention
    localparam int LATENCY_LIMIT = 9;
    localparam int READY_LOW_CYCLES = 284;
    localparam int READY_WAIT = 1000;             // cycles from a reset to the rise of credit_ready, with room to spare
    int           unrequested = 0;               // routed headers taken and not yet requested
    bit           unrequested_unsure = 1'b1;     // a reset may have lost some, until the port is idle
    realtime      watch_written [MAX_VCS][$];    // when the header's FIFO entry and write pointer were written
    int           watch_synced [MAX_VCS][$];     // first core edge after that, which loads the pointer synchronizer
    int           latency_worst = 0;
    int           latency_checked = 0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace = $test$plusargs("trace");
        generator = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
        board = new();
        if ($value$plusargs("round_trip_ns=%f", round_trip))
            $display("NOTE: link round trip %0.1f ns", round_trip);
        set_round_trip(round_trip);
        for (int v = 0; v < MAX_VCS; v++) begin
            link_next[v] = 0;
            feed_mask[v] = 1'b1;
            grant_hold[v] = 1'b0;
            upstream_credits[v] = 0;
        end
        for (int place = 0; place < GRANTED_PLACES; place++)
            free_places.push_back(-100);
        for (int p = 0; p < PORTS; p++) begin
            port_levels[p] = '0;
            for (int c = 0; c < CLASSES; c++)
                reserved_count[p][c] = 0;
        end
        partitions.push_back(0);
    end

    // WATCHDOG
    initial begin
        #(150us);
        $display("MISMATCH: watchdog, the run did not end within 150 us of simulated time");
        $display("BENCH FAIL");
        $finish;
    end

    // CORE CLOCK SIDE
    always @(posedge clk) begin
        cycle++;
        board.cycle = cycle;
        observe();
        allocate();
        drive_bus();
        track_resets();
        if (board.errors >= 500) begin
            $display("BENCH FAIL: %0d mismatches, run stopped", board.errors);
            $finish;
        end
        ->core_tick;
    end

    function automatic bit any_set(logic [255:0] value);
        return value !== '0;
    endfunction

    task automatic check_outputs();
        bit in_reset;
        in_reset = !rst_previous || (alloc_in_reset === 1'b1);
        if ($isunknown({xbar_valid, alloc_req_valid, alloc_end_valid, credit_valid, credit_ready, alloc_in_reset}))
            board.fail("a valid, credit_ready or alloc_in_reset output is unknown");
        if (xbar_valid !== 1'b1 && (any_set(xbar_data) || xbar_count !== '0 || xbar_tail !== 1'b0 || xbar_vc !== '0))
            board.fail("xbar_ fields are not zero while xbar_valid is 0");
        if (alloc_req_valid !== 1'b1 && (alloc_req_vc !== '0 || alloc_req_port !== '0 || alloc_req_class !== '0
                                          || alloc_req_out_vc !== '0 || alloc_req_length !== '0))
            board.fail("alloc_req_ fields are not zero while alloc_req_valid is 0");
        if (alloc_end_valid !== 1'b1 && alloc_end_vc !== '0)
            board.fail("alloc_end_vc is not zero while alloc_end_valid is 0");
        if (credit_valid !== 1'b1 && credit_vc !== '0)
            board.fail("credit_vc is not zero while credit_valid is 0");
        if (!rst_previous && alloc_in_reset !== 1'b1)
            board.fail("alloc_in_reset is not 1 in the cycle after a clock edge in core reset");
        if (!rst_previous && credit_ready !== 1'b0)
            board.fail("credit_ready is not 0 during core reset");
        if (in_reset && (xbar_valid !== 1'b0 || alloc_req_valid !== 1'b0 || alloc_end_valid !== 1'b0 || credit_valid !== 1'b0))
            board.fail("a functional output is not 0 while the core logic is in reset");
        if (alloc_in_reset === 1'b1 && rst_high_edges > 4)
            board.fail($sformatf("alloc_in_reset still 1 %0d cycles after the core reset ended", rst_high_edges));
        if (rx_low_edges >= 4 && credit_ready !== 1'b0)
            board.fail("credit_ready is not 0 during a receive reset");
        if (credit_ready === 1'b1 && !ready_seen && both_high_edges < 2)
            board.fail("credit_ready rose while a reset was active");
    endtask

    task automatic observe();
        if (cycle <= 2)
            return;
        check_outputs();
        if (trace)
            trace_outputs();
        if (xbar_valid === 1'b1) begin
            board.xbar(xbar_data, xbar_count, xbar_tail, int'(xbar_vc));
            xbar_total++;
            last_xbar_cycle = cycle;
        end
        if (alloc_req_valid === 1'b1) begin
            board.request(int'(alloc_req_vc), int'(alloc_req_port), int'(alloc_req_class), int'(alloc_req_out_vc),
                          int'(alloc_req_length));
            reserved_count[int'(alloc_req_port)][int'(alloc_req_class)]++;
            check_latency(int'(alloc_req_vc));
            watch_progress(int'(alloc_req_vc));
        end
        for (int v = 0; v < MAX_VCS; v++)
            foreach (watch_synced[v][index])
                if (watch_synced[v][index] < 0 && $realtime > watch_written[v][index])
                    watch_synced[v][index] = cycle;
        if (unrequested_unsure) begin
            if (link_idle() && board.outstanding_words() == 0 && board.outstanding_requests() == 0) begin
                unrequested = 0;
                unrequested_unsure = 1'b0;
            end
        end
        check_progress();
        if (alloc_end_valid === 1'b1)
            board.end_notice(int'(alloc_end_vc));
        if (credit_ready === 1'b1 && !ready_seen) begin
            if (ready_fall_cycle >= 0 && cycle - ready_fall_cycle < READY_LOW_CYCLES)
                board.fail($sformatf("credit_ready rose %0d cycles after it fell, not %0d or more", cycle - ready_fall_cycle,
                                     READY_LOW_CYCLES));
            ready_seen = 1'b1;
            ready_rise_cycle = cycle;
            ready_rise_rx_cycle = rx_cycle;
            first_send_after_rise = -1;
            board.ready_changed(1'b1);
            send_back(READY_RISE);
        end else if (credit_ready !== 1'b1 && ready_seen) begin
            ready_seen = 1'b0;
            ready_fall_cycle = cycle;
            block_fall_time = $realtime - period;
            block_falls++;
            board.ready_changed(1'b0);
            send_back(READY_FALL);
        end
        if (credit_valid === 1'b1) begin
            board.credit(int'(credit_vc));
            last_credit_cycle = cycle;
            send_back(int'(credit_vc));
        end
        if (core_reset_pending) begin
            core_reset_pending = 1'b0;
            board.core_reset(cycle, $realtime);
            clear_reservations();
            forget_latency(1'b0);
        end
        if (alloc_in_reset === 1'b1 && !in_reset_seen) begin
            in_reset_seen = 1'b1;
            if (!board.core_in_reset)
                board.core_reset(cycle, $realtime);
        end else if (alloc_in_reset === 1'b0 && in_reset_seen) begin
            in_reset_seen = 1'b0;
            in_reset_fall_cycle = cycle;
            board.core_reset_done(cycle);
        end
    endtask

    task automatic trace_outputs();
        if (xbar_valid === 1'b1)
            $display("TRACE %0d xbar vc %0d count %0d tail %0d flit0 %h", cycle, xbar_vc, xbar_count, xbar_tail, xbar_data[31:0]);
        if (alloc_req_valid === 1'b1)
            $display("TRACE %0d request vc %0d port %0d out vc %0d length %0d", cycle, alloc_req_vc, alloc_req_port,
                     alloc_req_out_vc, alloc_req_length);
        if (alloc_end_valid === 1'b1)
            $display("TRACE %0d end vc %0d", cycle, alloc_end_vc);
        if (credit_valid === 1'b1)
            $display("TRACE %0d credit vc %0d", cycle, credit_vc);
        if (credit_ready !== ready_seen)
            $display("TRACE %0d credit_ready %b", cycle, credit_ready);
        if (alloc_grant_valid === 1'b1)
            $display("TRACE %0d grant vc %0d", cycle, alloc_grant_vc);
    endtask

    // A header taken while every earlier one was requested meets an empty route queue. With
    // fewer than three requests waiting on its VC it meets no contention. Configuration requests
    // and invalid headers in the 16 link cycles before are kept out, since they hold the
    // route table port or header decode.
    task automatic watch_latency(packet_record packet);
        if (!board.link_blocked && packet.kind == KIND_DATA) begin
            if (!unrequested_unsure && unrequested == 0 && board.waiting(packet.vc) < 3
                && $realtime - board.last_special_time > 16 * RX_PERIOD) begin
                watch_written[packet.vc].push_back($realtime + 2 * RX_PERIOD);
                watch_synced[packet.vc].push_back(-1);
            end
        end
        if (!board.link_blocked && (packet.kind == KIND_DATA || packet.kind == KIND_CONFIG || packet.kind == KIND_LISTED))
            unrequested++;
    endtask

    // The link register takes the header one link cycle after it is driven and the FIFO one
    // cycle later. The two-stage synchronizer then passes the pointer, and the output register
    // holds the word from the edge after (cycle 0). A request loaded at the edge that ends
    // cycle n is seen here one edge later.
    task automatic check_latency(int vc);
        int latency;
        int synced;
        unrequested--;
        if (unrequested < 0)
            forget_latency(1'b1);
        if (watch_synced[vc].size() == 0)
            return;
        void'(watch_written[vc].pop_front());
        synced = watch_synced[vc].pop_front();
        latency = cycle - synced - 3;
        latency_checked++;
        if (latency > latency_worst)
            latency_worst = latency;
        if (synced < 0 || latency > LATENCY_LIMIT)
            board.fail($sformatf("request of VC %0d without contention in cycle %0d after its header left the synchronizer, not %0d or less",
                                 vc, latency, LATENCY_LIMIT));
    endtask

    function automatic void forget_latency(bit unsure);
        unrequested = 0;
        unrequested_unsure = unsure;
        for (int v = 0; v < MAX_VCS; v++) begin
            watch_written[v].delete();
            watch_synced[v].delete();
        end
    endfunction

    // ROUTING PROGRESS
    // While a VC holds headers not yet requested, the wait for its next request is bounded. A
    // header that finds R - 2 ahead of it in the route queue reaches the head after those have
    // started their lookups, and each of the R - 1 waits there behind at most fifteen overflow
    // lookups. With one lookup started every two cycles that is (R - 1) x 16 x 2 cycles to its
    // own lookup, 992 at eight VCs, and the request follows within the nine cycles that the
    // pipeline takes from a header to its request. A header that skipped the queue waits for
    // less, since it is looked up ahead of the queue and in turn with the heads of other VCs.
    function automatic int progress_bound();
        return (board.region - 1) * 16 * 2 + 9;
    endfunction

    localparam int PROGRESS_ARRIVAL = 14;          // link pins to the earliest request: link register, FIFO, synchronizer, pipeline
    bit           progress_watch = 1'b0;
    int           progress_arrival [MAX_VCS][$];
    int           progress_last [MAX_VCS];
    int           progress_worst [MAX_VCS];
    bit           progress_failed [MAX_VCS];

    function automatic void progress_start();
        progress_watch = 1'b1;
        for (int v = 0; v < MAX_VCS; v++) begin
            progress_arrival[v].delete();
            progress_last[v] = cycle;
            progress_worst[v] = 0;
            progress_failed[v] = 1'b0;
        end
    endfunction

    function automatic void watch_arrival(packet_record packet);
        if (progress_watch && !board.link_blocked
            && (packet.kind == KIND_DATA || packet.kind == KIND_CONFIG || packet.kind == KIND_LISTED))
            progress_arrival[packet.vc].push_back(cycle);
    endfunction

    function automatic void watch_progress(int vc);
        if (!progress_watch || progress_arrival[vc].size() == 0)
            return;
        void'(progress_arrival[vc].pop_front());
        progress_last[vc] = cycle;
    endfunction

    function automatic void check_progress();
        for (int v = 0; v < MAX_VCS; v++)
            if (progress_watch && progress_arrival[v].size() > 0) begin
                int since;
                int waited;
                since = progress_last[v];
                if (progress_arrival[v][0] + PROGRESS_ARRIVAL > since)
                    since = progress_arrival[v][0] + PROGRESS_ARRIVAL;
                waited = cycle - since;
                if (waited > progress_worst[v])
                    progress_worst[v] = waited;
                if (waited > progress_bound() && !progress_failed[v]) begin
                    progress_failed[v] = 1'b1;
                    board.fail($sformatf("VC %0d: no request for %0d cycles while %0d of its headers wait, more than %0d",
                                         v, waited, progress_arrival[v].size(), progress_bound()));
                end
            end
    endfunction

    task automatic track_resets();
        rst_previous = (rst_n === 1'b1);
        rst_high_edges = rst_previous ? rst_high_edges + 1 : 0;
        if (rx_rst_n === 1'b0)
            rx_low_edges++;
        else
            rx_low_edges = 0;
        if (rst_n === 1'b1 && rx_rst_n === 1'b1)
            both_high_edges++;
        else
            both_high_edges = 0;
    endtask

    function automatic void clear_reservations();
        for (int p = 0; p < PORTS; p++)
            for (int c = 0; c < CLASSES; c++)
                reserved_count[p][c] = 0;
    endfunction

    // The upstream drops the rest of a packet that credit_ready falling cut off.
    function automatic void abandon_open_packets();
        for (int v = 0; v < MAX_VCS; v++)
            if (link_next[v] > 0) begin
                void'(link_queue[v].pop_front());
                link_next[v] = 0;
            end
    endfunction

    // ALLOCATOR
    // Pin cycle from which a prompt grant of this request is due: grant_latency cycles after the
    // request, and after the tail that freed the place it takes.
    function automatic int grant_due(request_record waiting);
        int since;
        since = waiting.cycle;
        if (free_places.size() > 0 && free_places[0] > since)
            since = free_places[0];
        return since + grant_latency;
    endfunction

    function automatic request_record nth_waiting(int vc, int skipped);
        foreach (board.requests[vc][index])
            if (!board.requests[vc][index].granted) begin
                if (skipped == 0)
                    return board.requests[vc][index];
                skipped--;
            end
        return null;
    endfunction

    // Whether the block can start on the pins in cycle when, with each of its grants due as a
    // prompt grant would be. A granted packet frees its place at its tail. Once the crossbar is
    // busy, the packet leaving and every buffered packet granted in advance behind it leave one
    // word a cycle, so their tails are known ahead.
    function automatic bit block_due(int when);
        int places [$];
        int taken [MAX_VCS];
        int tail;
        bit known;
        places = free_places;
        known = board.in_packet && board.current != null && board.current.packet != null && board.current.length > 0;
        tail = known ? cycle + board.current.length - board.current.packet.words_out : board.last_tail_cycle;
        if (known)
            places.push_back(tail);
        known = known || board.last_tail_cycle == cycle;
        foreach (board.grant_order[index]) begin
            known = known && board.grant_order[index].length > 0 && board.grant_order[index].grant_cycle < tail;
            tail += board.grant_order[index].length;
            if (known)
                places.push_back(tail);
        end
        for (int v = 0; v < MAX_VCS; v++)
            taken[v] = 0;
        foreach (grant_block[index]) begin
            request_record entry;
            entry = nth_waiting(grant_block[index], taken[grant_block[index]]);
            taken[grant_block[index]]++;
            if (entry == null || index >= places.size())
                return 1'b0;
            if (when + index < entry.cycle + grant_latency || when + index < places[index] + grant_latency)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic int pick_grant();
        int chosen;
        int oldest;
        chosen = -1;
        oldest = NEVER;
        if (free_places.size() == 0)
            return -1;
        if (grant_mode == GRANT_MANUAL) begin
            if (manual_grants.size() > 0 && board.oldest_waiting(manual_grants[0]) != null)
                return manual_grants.pop_front();
            return -1;
        end
        if (grant_mode == GRANT_ORDERED) begin
            if (manual_grants.size() == 0 && grant_block.size() > 0 && block_due(cycle + 1)) begin
                manual_grants = grant_block;
                block_left = grant_block.size();
                grant_block.delete();
            end
            if (manual_grants.size() > 0 && board.oldest_waiting(manual_grants[0]) != null
                && (block_left > 0 || grant_due(board.oldest_waiting(manual_grants[0])) <= cycle + 1)) begin
                if (block_left > 0)
                    block_left--;
                return manual_grants.pop_front();
            end
            return -1;
        end
        if (grant_mode == GRANT_HOLD)
            return -1;
        for (int v = 0; v < MAX_VCS; v++) begin
            request_record waiting;
            bit due;
            waiting = board.oldest_waiting(v);
            due = !grant_hold[v] && waiting != null;
            if (due && grant_mode == GRANT_RANDOM) begin
                while (grant_ready_cycle[v].size() < board.waiting(v))
                    grant_ready_cycle[v].push_back(cycle + generator.range(0, grant_delay_max));
                due = grant_ready_cycle[v][0] <= cycle;
            end
            if (due && grant_mode == GRANT_PROMPT)
                due = grant_due(waiting) <= cycle + 1;
            if (due && waiting.cycle < oldest) begin
                oldest = waiting.cycle;
                chosen = v;
            end
        end
        return chosen;
    endfunction

    task automatic allocate();
        int vc;
        request_record waiting;
        while (tails_counted < board.tails_done) begin
            free_places.push_back(cycle);
            tails_counted++;
        end
        alloc_grant_valid <= 1'b0;
        alloc_grant_vc <= '0;
        if (idle_noise)
            alloc_grant_vc <= 3'(generator.next());
        if (rst_n === 1'b0 || alloc_in_reset === 1'b1 || core_reset_pending || cycle <= 2) begin
            for (int v = 0; v < MAX_VCS; v++)
                grant_ready_cycle[v].delete();
            free_places.delete();
            for (int place = 0; place < GRANTED_PLACES; place++)
                free_places.push_back(-100);
            tails_counted = board.tails_done;
            if (stray_grants && rst_n === 1'b0) begin
                if (generator.chance(60)) begin
                    alloc_grant_valid <= 1'b1;
                    alloc_grant_vc <= 3'(generator.next());
                end
            end
            return;
        end
        if (board.granted_open >= GRANTED_PLACES)
            return;
        vc = pick_grant();
        if (vc < 0)
            return;
        waiting = board.oldest_waiting(vc);
        if (grant_mode == GRANT_PROMPT) begin
            prompt_grants++;
            if (cycle + 1 > grant_due(waiting))
                late_prompt_grants++;
        end
        reserved_count[waiting.port][waiting.vc_class]--;
        board.grant(vc, cycle + 1);
        if (free_places.size() > 0)
            void'(free_places.pop_front());
        if (grant_ready_cycle[vc].size() > 0)
            void'(grant_ready_cycle[vc].pop_front());
        alloc_grant_valid <= 1'b1;
        alloc_grant_vc <= 3'(vc);
    endtask

    // CREDIT BUS
    task automatic drive_bus();
        int ports [2];
        logic [15:0] levels [2];
        bit used [2];
        bit maybe;
        for (int slot = 0; slot < 2; slot++) begin
            used[slot] = 1'b0;
            ports[slot] = 0;
            levels[slot] = '0;
            if (bus_directed.size() > 0) begin
                ports[slot] = bus_directed.pop_front();
                levels[slot] = bus_directed_levels.pop_front();
                used[slot] = 1'b1;
            end else if (bus_mode == BUS_REFRESH) begin
                ports[slot] = bus_sweep;
                levels[slot] = port_levels[bus_sweep];
                used[slot] = 1'b1;
                bus_sweep = (bus_sweep + 1) % PORTS;
            end else if (bus_mode == BUS_RANDOM) begin
                if (generator.chance(bus_busy_percent)) begin
                    ports[slot] = generator.range(0, PORTS - 1);
                    if (generator.chance(bus_change_percent))
                        port_levels[ports[slot]] = random_levels();
                    levels[slot] = port_levels[ports[slot]];
                    used[slot] = 1'b1;
                end
            end
        end
        // Both slots on one port: slot 0 carries other levels, which slot 1 must overrule.
        if (bus_mode == BUS_RANDOM && used[0]) begin
            if (generator.chance(4)) begin
                ports[1] = ports[0];
                levels[1] = port_levels[ports[0]];
                levels[0] = random_levels();
                used[1] = 1'b1;
            end
        end
        maybe = (rst_n !== 1'b1) || (alloc_in_reset === 1'b1) || core_reset_pending || (cycle - in_reset_fall_cycle < 3);
        if (used[0] && !(used[1] && ports[1] == ports[0]))
            board.bus_update(cycle + 1, ports[0], levels[0], maybe);
        if (used[1])
            board.bus_update(cycle + 1, ports[1], levels[1], maybe);
        for (int slot = 0; slot < 2; slot++)
            if (!used[slot] && idle_noise) begin
                ports[slot] = generator.range(0, 63);
                levels[slot] = 16'(generator.next());
            end
        cbus_valid <= {used[1], used[0]};
        cbus_port <= {6'(ports[1]), 6'(ports[0])};
        cbus_level <= {levels[1], levels[0]};
    endtask

    function automatic logic [15:0] random_levels();
        logic [15:0] value;
        for (int c = 0; c < CLASSES; c++)
            if (generator.chance(70))
                value[4*c +: 4] = 4'(generator.range(0, 5));
            else
                value[4*c +: 4] = 4'(generator.range(0, 15));
        return value;
    endfunction

    function automatic int level_of(int output_port, int vc_class);
        return int'(port_levels[output_port][4*vc_class +: 4]);
    endfunction

    function automatic void send_levels(int output_port, logic [15:0] levels);
        bus_directed.push_back(output_port);
        bus_directed_levels.push_back(levels);
    endfunction

    // LINK SIDE
    always @(posedge rx_clk) begin
        rx_cycle++;
        track_upstream();
        drive_link();
        ->rx_tick;
    end

    // The round trip is split between the two directions. Words take whole link cycles, and the
    // return path takes the rest, less the core cycle in which the testbench sees a pin change.
    function automatic void set_round_trip(real total);
        round_trip = total;
        link_delay = int'($floor(total / 2.0 / RX_PERIOD)) - 1;
        if (link_delay < 0)
            link_delay = 0;
        return_delay = total - (link_delay + 1) * RX_PERIOD - period;
        if (return_delay < 0.0)
            return_delay = 0.0;
    endfunction

    function automatic void send_back(int what);
        return_time.push_back($realtime + return_delay);
        return_event.push_back(what);
    endfunction

    // The upstream takes credit_ready and credits one return delay after the pins show them.
    // It zeroes its credits and drops its partial packets as soon as it sees the fall.
    task automatic track_upstream();
        while (return_time.size() > 0 && return_time[0] <= $realtime) begin
            int what;
            void'(return_time.pop_front());
            what = return_event.pop_front();
            if (what == READY_FALL) begin
                upstream_ready = 1'b0;
                upstream_falls++;
                for (int v = 0; v < MAX_VCS; v++)
                    upstream_credits[v] = 0;
                abandon_open_packets();
            end else if (what == READY_RISE) begin
                upstream_ready = 1'b1;
            end else if (upstream_ready) begin
                upstream_credits[what]++;
            end
        end
    endtask

    function automatic bit may_start(int vc);
        packet_record packet;
        if (link_queue[vc].size() == 0 || !upstream_ready)
            return 1'b0;
        if (board.valid_vc(vc) && upstream_credits[vc] <= 0)
            return 1'b0;
        packet = link_queue[vc][0];
        if (packet.send_limit >= 0 && link_next[vc] >= packet.send_limit)
            return 1'b0;
        if (whole_packets && link_next[vc] == 0 && board.valid_vc(vc) && upstream_credits[vc] < packet.length)
            return 1'b0;
        return 1'b1;
    endfunction

    task automatic drive_link();
        link_valid <= 1'b0;
        link_data <= '0;
        link_count <= '0;
        link_tail <= 1'b0;
        link_vc <= '0;
        if (idle_noise) begin
            link_data <= generator.word();
            link_count <= 4'(generator.next());
            link_tail <= generator.chance(50);
            link_vc <= 3'(generator.next());
        end
        if (link_enable && board.vcs_known)
            upstream_send();
        if (flight_due.size() > 0 && flight_due[0] <= rx_cycle)
            deliver();
    endtask

    task automatic upstream_send();
        int candidates [$];
        int vc;
        if (feed_enable)
            feed();
        if (link_script.size() > 0) begin
            vc = link_script[0];
            if (vc >= 0 && !may_start(vc)) begin
                script_stalls++;
                return;
            end
            void'(link_script.pop_front());
            if (vc >= 0)
                send_word(vc);
            return;
        end
        if (script_only)
            return;
        for (int v = 0; v < MAX_VCS; v++)
            if (may_start(v))
                candidates.push_back(v);
        if (candidates.size() == 0)
            return;
        if (link_gap_percent > 0) begin
            if (generator.chance(link_gap_percent))
                return;
        end
        vc = candidates[generator.range(0, candidates.size() - 1)];
        foreach (candidates[index_in_list])
            if (candidates[index_in_list] == link_last_vc) begin
                if (generator.chance(link_stay_percent))
                    vc = link_last_vc;
            end
        if (link_in_order) begin
            vc = oldest_queued();
            if (!may_start(vc))
                return;
        end
        if (link_fullest_first) begin
            vc = candidates[0];
            foreach (candidates[index_in_list])
                if (link_queue[candidates[index_in_list]].size() > link_queue[vc].size())
                    vc = candidates[index_in_list];
        end
        send_word(vc);
    endtask

    // The upstream spends a credit and puts the word on its way to the pins.
    task automatic send_word(int vc);
        packet_record packet;
        int index;
        link_last_vc = vc;
        packet = link_queue[vc][0];
        index = link_next[vc];
        if (board.valid_vc(vc))
            upstream_credits[vc]--;
        flight_packet.push_back(packet);
        flight_index.push_back(index);
        flight_falls.push_back(upstream_falls);
        flight_due.push_back(rx_cycle + link_delay);
        last_send_rx_cycle = rx_cycle;
        if (index == packet.length - 1) begin
            void'(link_queue[vc].pop_front());
            link_next[vc] = 0;
        end else begin
            link_next[vc] = index + 1;
        end
    endtask

    // A word reaches the pins. One sent before the upstream saw the last fall of credit_ready is
    // old, and the block must drop it, even when it arrives after the next rise.
    task automatic deliver();
        packet_record packet;
        int index;
        bit old;
        packet = flight_packet.pop_front();
        index = flight_index.pop_front();
        old = (flight_falls.pop_front() != block_falls);
        void'(flight_due.pop_front());
        link_valid <= 1'b1;
        link_data <= packet.data[index];
        link_count <= packet.count[index];
        link_tail <= (index == packet.length - 1);
        link_vc <= 3'(packet.vc);
        if (old) begin
            board.late_word(packet);
            if (rst_n === 1'b1 && rx_rst_n === 1'b1)
                late_after_release++;
            if ($realtime + RX_PERIOD - block_fall_time > latest_old_word)
                latest_old_word = $realtime + RX_PERIOD - block_fall_time;
        end else begin
            board.link_word(packet, index, $realtime + RX_PERIOD);
            if (index == 0) begin
                watch_latency(packet);
                watch_arrival(packet);
            end
            if (first_send_after_rise < 0 && ready_rise_rx_cycle >= 0)
                first_send_after_rise = rx_cycle - ready_rise_rx_cycle;
        end
        if (trace)
            $display("TRACE %0d link vc %0d word %0d of %0d flit0 %h%s", cycle, packet.vc, index, packet.length,
                     packet.data[index][31:0], old ? " old" : "");
        link_sent++;
    endtask

    function automatic int oldest_queued();
        int chosen;
        chosen = -1;
        for (int v = 0; v < MAX_VCS; v++)
            if (link_queue[v].size() > 0 && (chosen < 0 || link_queue[v][0].id < link_queue[chosen][0].id))
                chosen = v;
        return chosen;
    endfunction

    function automatic void feed();
        for (int v = 0; v < board.num_vcs; v++)
            if (feed_mask[v] && link_queue[v].size() < 2)
                link_queue[v].push_back(random_packet(v));
    endfunction

    // PACKETS
    function automatic int random_coordinate(int dimension);
        int own;
        own = int'(board.state.self_coord[4*dimension +: 4]);
        if (generator.chance(aligned_percent))
            return own;
        return generator.range(0, 15);
    endfunction

    // Highest hop count that still leaves a VC for a network hop.
    function automatic int highest_hops();
        return (board.num_vcs < 7) ? board.num_vcs - 1 : 6;
    endfunction

    // Each draw stands in a statement of its own, since simulators order the arguments of one call differently.
    function automatic logic [31:0] random_header();
        int field [9];
        for (int d = 0; d < 3; d++)
            field[d] = random_coordinate(d);
        field[3] = generator.range(0, 18);
        field[4] = 0;
        if (!generator.chance(85))
            field[4] = generator.range(0, 7);
        field[5] = partitions[generator.range(0, partitions.size() - 1)];
        field[6] = 0;
        if (!generator.chance(80))
            field[6] = generator.chance(50) ? 3 : 2;
        field[7] = 0;
        if (generator.chance(50))
            field[7] = generator.range(0, highest_hops());
        field[8] = generator.range(0, 7);
        return make_header(field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8]);
    endfunction

    function automatic logic [31:0] any_header(int terminal, int deroute, int kind, int hops = 0);
        int field [4];
        for (int index = 0; index < 4; index++)
            field[index] = generator.range(0, 15);
        return make_header(field[0], field[1], field[2], terminal, deroute, field[3], kind, hops);
    endfunction

    // A list of random ports, network or terminal, with random carried bits.
    function automatic logic [31:0] random_list(int length);
        logic [31:0] list;
        list = generator.next();
        list[2:0] = 3'(length);
        return list;
    endfunction

    function automatic packet_record data_packet(int vc, logic [31:0] header, int length);
        packet_record packet;
        packet = board.new_packet(vc);
        for (int index = 0; index < length; index++) begin
            logic [255:0] value;
            value = generator.word();
            if (index == 0)
                value[31:0] = header;
            packet.add_word(value, 4'(generator.range(1, 8)));
        end
        return packet;
    endfunction

    function automatic packet_record random_packet(int vc);
        packet_record packet;
        logic [31:0] header;
        int length;
        length = generator.range(feed_shortest, feed_longest);
        if (feed_long_percent > 0) begin
            if (generator.chance(feed_long_percent))
                length = generator.range(feed_longest, 48);
        end
        header = random_header();
        if (generator.chance(feed_invalid_percent))
            header[16:12] = 5'(generator.range(19, 31));
        if (generator.chance(feed_invalid_percent))
            header[28:26] = 3'(generator.range(highest_hops() + 1, 7));
        if (length == 1 && generator.chance(3))
            header[25:24] = 2'd1;
        if (length > 1) begin
            if (generator.chance(5))
                header[25:24] = 2'd1;
        end
        packet = data_packet(vc, header, length);

        // Single words of type 1 or 2 carry a list: type 1 only a full one, since an empty one
        // would make a configuration request.
        if (length == 1 && (header[25:24] == 2'd1 || header[25:24] == 2'd2)) begin
            int list_size;
            list_size = generator.range(1, 4);
            if (header[25:24] == 2'd2 && generator.chance(40))
                list_size = 0;
            if (generator.chance(feed_invalid_percent))
                list_size = generator.range(5, 7);
            packet.data[0][159:128] = random_list(list_size);
        end
        return packet;
    endfunction

    function automatic void queue_packet(packet_record packet);
        link_queue[packet.vc].push_back(packet);
    endfunction

    function automatic logic [31:0] self_header(int terminal);
        logic [11:0] own;
        int kind;
        own = board.state.self_coord;
        kind = generator.range(0, 3);
        return make_header(int'(own[3:0]), int'(own[7:4]), int'(own[11:8]), terminal, 0, partitions[0], kind, 0,
                           generator.range(0, 7));
    endfunction

    // A request that the port consumes: its own list is empty, and reply_list is the reply's.
    function automatic packet_record config_packet(int vc, bit write, int target, int address, logic [31:0] value,
                                                   logic [31:0] reply_header, logic [31:0] reply_list = '0,
                                                   int hops = -1);
        packet_record packet;
        logic [255:0] word;
        logic [31:0] command;
        int terminal;
        word = generator.word();
        command = generator.next();
        command[0] = write;
        command[5:4] = 2'(target);
        command[15:8] = 8'(address);
        terminal = generator.range(0, 18);
        if (hops < 0)
            hops = generator.range(0, 3);
        word[31:0] = any_header(terminal, generator.range(0, 7), 1, hops);
        word[63:32] = command;
        word[95:64] = value;
        word[127:96] = reply_header;
        word[130:128] = 3'd0;
        word[191:160] = reply_list;
        packet = board.new_packet(vc);
        packet.add_word(word, 4'(generator.range(4, 8)));
        return packet;
    endfunction

    function automatic bit link_idle();
        for (int v = 0; v < MAX_VCS; v++)
            if (link_queue[v].size() > 0)
                return 1'b0;
        return flight_due.size() == 0;
    endfunction

    function automatic bit link_starved();
        bit queued;
        queued = 1'b0;
        for (int v = 0; v < MAX_VCS; v++) begin
            if (link_queue[v].size() > 0)
                queued = 1'b1;
            if (may_start(v))
                return 1'b0;
        end
        return queued;
    endfunction

    // Expected route of one header from the levels this test set and the reservations it counts.
    // A decision costs network ports in the class of the header's hop count.
    function automatic int expected_route(logic [31:0] header);
        int cost [PORTS];
        int vc_class;
        vc_class = hops_of(header) % 4;
        for (int p = 0; p < PORTS; p++) begin
            cost[p] = level_of(p, vc_class) + reserved_count[p][vc_class];
            cost[p] = (cost[p] > 31) ? 31 : cost[p];
        end
        return board.choice.decide(board.state.view(header), header, cost);
    endfunction

    real link_figure;
    real xbar_figure;
    real route_figure;
    real one_vc_link_figure;
    real one_vc_xbar_figure;
    real one_vc_route_figure;

    // One order of packets granted in advance. Slot 0 is F's VC, and each higher slot another VC.
    class order_case;
        int number;
        int slot [4];          // F, S, T and G
        int length [4];
        int lead;              // cycles from G's grant on the pins to T's tail
        int held;              // other VCs whose new request the allocator holds
        bit fresh;             // G is itself such a new request
        bit behind;            // T's VC holds one as well, behind its packets of the order
        int gap;               // idle link cycles ahead of T's header

        function int top_slot();
            int top;
            top = 0;
            foreach (slot[role])
                if (slot[role] > top)
                    top = slot[role];
            return top;
        endfunction

        // X's VC, the slots and the held VCs
        function int vcs_needed();
            return top_slot() + 2 + held;
        endfunction
    endclass

    // TEST STEPS
    // Kept in a class, so that each step is compiled once rather than at every call.
    class test_steps;

        task automatic set_level(int output_port, int vc_class, int level);
            port_levels[output_port][4*vc_class +: 4] = 4'(level);
            send_levels(output_port, port_levels[output_port]);
        endtask

        task automatic settle_bus();
            while (bus_directed.size() > 0)
                @(core_tick);
            repeat (4) @(core_tick);
        endtask

        task automatic config_any_vc(bit write, int target, int address, logic [31:0] value, bit wait_reply);
            config_access(generator.range(0, board.num_vcs - 1), write, target, address, value, wait_reply);
        endtask

        task automatic config_access(int vc, bit write, int target, int address, logic [31:0] value, bit wait_reply);
            packet_record packet;
            packet = config_packet(vc, write, target, address, value, self_header(generator.range(0, 18)));
            queue_packet(packet);
            if (wait_reply)
                wait_left(packet);
        endtask

        // Wait until a packet has left, or was sent if the block discards it. Under manual
        // grants the packet's VC gets one grant, so nothing older may wait on that VC.
        task automatic wait_left(packet_record packet);
            int limit;
            bit granted;
            limit = cycle + 3000;
            granted = 1'b0;
            while (packet.tail_cycle < 0 && !discarded_kind(packet.kind) || packet.words_sent < packet.length) begin
                if (grant_mode == GRANT_MANUAL && !granted && board.oldest_waiting(packet.vc) != null) begin
                    manual_grants.push_back(packet.vc);
                    granted = 1'b1;
                end
                @(core_tick);
                if (cycle > limit) begin
                    board.fail($sformatf("packet %0d on VC %0d never left", packet.id, packet.vc));
                    stop_run();
                end
            end
        endtask

        task automatic program_tables(int partition, int mask_percent, int highest_limit);
            for (int d = 0; d < 3; d++)
                for (int coordinate_value = 0; coordinate_value < 16; coordinate_value++) begin
                    logic [31:0] entry;
                    entry = generator.next();
                    for (int bit_index = 0; bit_index < 15; bit_index++)
                        entry[bit_index] = generator.chance(mask_percent);
                    entry[18:15] = 4'(generator.range(0, highest_limit));
                    config_any_vc(1'b1, d, partition * 16 + coordinate_value, entry, 1'b0);
                end
        endtask

        // WAITING
        task automatic stop_run();
            $display("BENCH FAIL: %0d mismatches", board.errors);
            $finish;
        endtask

        task automatic wait_cycles(int count);
            repeat (count) @(core_tick);
        endtask

        task automatic wait_quiet(int limit);
            int deadline;
            deadline = cycle + limit;
            while (!(link_idle() && board.outstanding_words() == 0 && board.outstanding_requests() == 0 && !board.in_packet)) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("traffic did not drain within %0d cycles (%0d words and %0d requests outstanding)", limit,
                                      board.outstanding_words(), board.outstanding_requests()));
                    stop_run();
                end
            end
        endtask

        function automatic int credits_owed();
            int total;
            total = 0;
            if (board.vcs_known && board.ready && !board.credits_uncertain)
                for (int v = 0; v < board.num_vcs; v++)
                    if (board.owed[v] > 0)
                        total += board.owed[v];
            return total;
        endfunction

        task automatic wait_credits_settled(int limit);
            int deadline;
            deadline = cycle + limit;
            // A word that left the crossbar earns its credit a few cycles later, which credits_owed() does not
            // see while a receive reset has left the credits uncertain.
            while (cycle - last_credit_cycle < 40 || cycle - ready_rise_cycle < 40 || cycle - last_xbar_cycle < 40
                   || credits_owed() > 0) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("credits still owed (%0d) or arriving after %0d cycles", credits_owed(), limit));
                    stop_run();
                end
            end
        endtask

        task automatic wait_ready(int limit);
            int deadline;
            deadline = cycle + limit;
            while (!ready_seen) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("credit_ready did not rise within %0d cycles", limit));
                    stop_run();
                end
            end
        endtask

        // Wait until words are queued but none has gone for 40 link cycles.
        task automatic wait_link_stalled(int limit);
            int deadline;
            deadline = cycle + limit;
            while (!link_starved() || rx_cycle - last_send_rx_cycle < 40) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail("the link did not run out of credits");
                    stop_run();
                end
            end
        endtask

        task automatic finish_run();
            feed_enable = 1'b0;
            link_enable = 1'b1;
            grant_mode = GRANT_PROMPT;
            for (int v = 0; v < MAX_VCS; v++) begin
                grant_hold[v] = 1'b0;
                foreach (link_queue[v][index])
                    link_queue[v][index].send_limit = -1;
            end
            wait_quiet(40000);
            wait_credits_settled(2000);
            board.drained_check();
            board.route_check();
            $display("NOTE: %0d link words, %0d discarded (%0d of them late), %0d crossbar words, %0d requests, %0d core cycles",
                     board.link_words, board.discarded_words, board.late_words, xbar_total, board.requests_seen, cycle);
            if (latency_checked > 0)
                $display("NOTE: %0d requests without contention checked, the latest in cycle %0d after its header left the synchronizer",
                         latency_checked, latency_worst);
            if (board.errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL: %0d mismatches", board.errors);
            $finish;
        endtask

        // START
        task automatic start_port();
            int credited;
            int per_vc;
            logic [31:0] value;
            packet_record request;
            scan_en = 1'b0;
            test_mode = 1'b0;
            rst_n = 1'b0;
            rx_rst_n = 1'b0;
            #(10 * period + 0.23);
            rx_rst_n = 1'b1;
            #(3.7 * period);
            rst_n = 1'b1;
            wait_ready(READY_WAIT);
            wait_credits_settled(2000);
            credited = 0;
            per_vc = board.credits[0];
            for (int v = 0; v < MAX_VCS; v++) begin
                if (board.credits[v] > 0)
                    credited = v + 1;
                if (board.credits[v] > 0 && board.credits[v] != per_vc)
                    board.fail($sformatf("VC %0d got %0d credits after the reset, VC 0 got %0d", v, board.credits[v], per_vc));
            end
            if (credited < 6 || per_vc + 1 != 256 / credited)
                board.fail($sformatf("%0d VCs with %0d credits each fit no NUM_VCS of 6 to 8", credited, per_vc));
            if (credited < 1)
                stop_run();
            board.set_vcs(credited, per_vc + 1);
            for (int v = 0; v < MAX_VCS; v++)
                board.owed[v] = 0;
            $display("NOTE: credits after reset give NUM_VCS %0d and R %0d", credited, per_vc + 1);
            link_enable = 1'b1;
            value = generator.next();
            request = config_packet(0, 1'b0, 3, 4, value, self_header(generator.range(0, 18)));
            queue_packet(request);
            wait_left(request);
            $display("NOTE: PORT_INFO must read %h, from the credits", board.state.port_info());
        endtask

        task automatic set_register(int address, logic [31:0] value);
            config_access(0, 1'b1, 3, address, value, 1'b1);
        endtask

        // Adaptive routing stays off until every entry the traffic uses is written.
        task automatic common_setup(bit adaptive);
            logic [11:0] own;
            set_register(2, 32'd0);
            own = 12'(generator.next());
            set_register(0, {20'(generator.next()), own});
            set_register(1, 32'(generator.range(0, 6)));
            for (int index = 0; index < partitions.size(); index++)
                program_tables(partitions[index], 20, 8);
            wait_quiet(5000);
            set_register(2, {31'(generator.next()), adaptive});
            for (int p = 0; p < PORTS; p++)
                port_levels[p] = random_levels();
        endtask

        // THROUGHPUT
        task automatic measure_link(int window, output real rate);
            longint first_count;
            int first_cycle;
            repeat (200) @(rx_tick);
            first_count = link_sent;
            first_cycle = rx_cycle;
            repeat (window) @(rx_tick);
            rate = real'(link_sent - first_count) / real'(rx_cycle - first_cycle);
        endtask

        // Hold grants until every VC is full of whole packets, then drain with prompt grants.
        task automatic measure_xbar(int shortest, int longest, output real rate, output int words);
            longint first_count;
            int first_cycle;
            first_cycle = cycle;
            grant_mode = GRANT_HOLD;
            whole_packets = 1'b1;
            feed_shortest = shortest;
            feed_longest = longest;
            feed_enable = 1'b1;
            wait_link_stalled(4000);
            feed_enable = 1'b0;
            wait_cycles(60);
            for (int v = 0; v < MAX_VCS; v++)
                link_queue[v].delete();
            whole_packets = 1'b0;
            first_count = xbar_total;
            grant_mode = GRANT_PROMPT;
            while (xbar_total == first_count) begin
                @(core_tick);
                if (cycle > first_cycle + 1000) begin
                    board.fail("nothing left the crossbar after the grants were released");
                    stop_run();
                end
            end
            first_cycle = last_xbar_cycle;
            wait_quiet(4000);
            words = int'(xbar_total - first_count);
            rate = real'(words) / real'(last_xbar_cycle - first_cycle + 1);
        endtask

        // Decisions per cycle while single-word packets stand in every VC.
        task automatic measure_route(int window, output real rate);
            int first_requests;
            int first_cycle;
            grant_mode = GRANT_HOLD;
            feed_shortest = 1;
            feed_longest = 1;
            feed_enable = 1'b1;
            wait_link_stalled(4000);
            grant_mode = GRANT_PROMPT;
            wait_cycles(100);
            first_requests = board.requests_seen;
            first_cycle = cycle;
            wait_cycles(window);
            rate = real'(board.requests_seen - first_requests) / real'(cycle - first_cycle);
            feed_enable = 1'b0;
            for (int v = 0; v < MAX_VCS; v++)
                if (link_next[v] == 0)
                    link_queue[v].delete();
        endtask

        // A burst of R - 1 single-word packets on one VC at the full link rate, which fills its
        // region. Every packet is routed by its destination, so each request marks one decision.
        // Grants come one cycle after each request, so the three requests a VC may have waiting
        // and the three granted places never hold a request back and the rate is the router's.
        task automatic measure_one_vc_route(int vc, output real rate);
            packet_record burst [$];
            int count;
            int most_waiting;
            int deadline;
            int span;
            grant_mode = GRANT_PROMPT;
            grant_latency = 1;
            wait_quiet(8000);
            wait_credits_settled(2000);
            count = board.region - 1;
            script_stalls = 0;
            for (int index = 0; index < count; index++) begin
                burst.push_back(data_packet(vc, random_header() & ~32'h1f00_0000, 1));
                queue_packet(burst[index]);
                link_script.push_back(vc);
            end
            script_only = 1'b1;
            most_waiting = 0;
            prompt_grants = 0;
            late_prompt_grants = 0;
            deadline = cycle + 8000;
            while (burst[count - 1].tail_cycle < 0) begin
                @(core_tick);
                if (board.waiting(vc) > most_waiting)
                    most_waiting = board.waiting(vc);
                if (cycle > deadline) begin
                    board.fail($sformatf("one-VC routing burst: the last of %0d packets did not leave within 8000 cycles", count));
                    stop_run();
                end
            end
            script_only = 1'b0;
            if (script_stalls != 0)
                board.fail($sformatf("one-VC routing burst: %0d link cycles held for credits", script_stalls));
            if (most_waiting >= 3 || late_prompt_grants > 0)
                board.fail($sformatf("one-VC routing burst: %0d grants late and up to %0d requests waiting, so the allocator set the rate",
                                     late_prompt_grants, most_waiting));
            span = burst[count - 1].request_cycle - burst[0].request_cycle;
            rate = real'(count - 1) / real'(span);
            $display("NOTE: one-VC routing burst of %0d packets on VC %0d: requests from cycle %0d to %0d, at most %0d waiting",
                     count, vc, burst[0].request_cycle, burst[count - 1].request_cycle, most_waiting);
            grant_latency = 3;
        endtask

        // DIRECTED TESTS FROM THE PROTOCOL MODELS
        task automatic wait_words_out(packet_record packet, int words, string name);
            int deadline;
            deadline = cycle + 3000;
            while (packet.words_out < words) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: packet %0d on VC %0d left %0d words, not %0d", name, packet.id, packet.vc,
                                         packet.words_out, words));
                    stop_run();
                end
            end
        endtask

        task automatic wait_closed(packet_record packet, string name);
            int deadline;
            deadline = cycle + 3000;
            while (!packet.cut) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: no closing word left for packet %0d on VC %0d", name, packet.id, packet.vc));
                    stop_run();
                end
            end
        endtask

        task automatic wait_script_done(int limit, bit whole_packets = 1'b1);
            int deadline;
            deadline = cycle + limit;
            while (link_script.size() > 0 || whole_packets && !link_idle()) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("scripted link words not sent within %0d cycles (%0d left)", limit, link_script.size()));
                    stop_run();
                end
            end
        endtask

        task automatic expect_credits(int vc, int wanted, string name, string when);
            if (board.credits[vc] != wanted)
                board.fail($sformatf("%s: VC %0d holds %0d credits %s, not %0d", name, vc, board.credits[vc], when, wanted));
        endtask

        // A receive reset cuts two open packets: one whose header has left on the crossbar and
        // one whose header waits for a grant. Once each closing word has left, the upstream must
        // hold exactly R - 1 credits on both VCs.
        task automatic closing_credit_case();
            string name;
            int sent_vc;
            int held_vc;
            packet_record sent_packet;
            packet_record held_packet;
            name = "directed test closing word credit";
            sent_vc = 1;
            held_vc = 3;
            $display("NOTE: %s started in cycle %0d", name, cycle);
            grant_mode = GRANT_PROMPT;
            wait_quiet(5000);
            wait_credits_settled(2000);
            for (int v = 0; v < board.num_vcs; v++)
                expect_credits(v, board.region - 1, name, "at the start");
            grant_hold[held_vc] = 1'b1;
            sent_packet = data_packet(sent_vc, random_header(), 2);
            sent_packet.send_limit = 1;
            queue_packet(sent_packet);
            held_packet = data_packet(held_vc, random_header(), 2);
            held_packet.send_limit = 1;
            queue_packet(held_packet);
            wait_words_out(sent_packet, 1, name);
            wait_cycles(20);
            wait_credits_settled(2000);
            expect_credits(sent_vc, board.region - 1, name, "with its header gone and the body not sent");
            expect_credits(held_vc, board.region - 2, name, "with its header buffered");

            pulse_rx_reset(4.1 * RX_PERIOD);
            wait_ready(READY_WAIT);
            wait_credits_settled(2000);
            expect_credits(held_vc, board.region - 3, name, "after the rise, with a header and a closing word buffered");
            wait_closed(sent_packet, name);
            grant_hold[held_vc] = 1'b0;
            wait_closed(held_packet, name);
            wait_quiet(3000);
            wait_cycles(20);
            wait_credits_settled(2000);
            expect_credits(sent_vc, board.region - 1, name, "once its closing word left");
            expect_credits(held_vc, board.region - 1, name, "once its header and closing word left");
            $display("NOTE: %s: VC %0d and VC %0d hold %0d credits each once their closing words left", name, sent_vc, held_vc,
                     board.credits[held_vc]);
        endtask

        // Short packets back to back on one VC and a reset of four cycles of both clocks, shorter
        // than the link round trip, so that the upstream's last words arrive after the reset has
        // ended. None of them may be written, credited or counted as an error.
        task automatic late_words_case(bit core_side);
            string name;
            int vc;
            int first_late;
            int first_after;
            name = core_side ? "directed test late link words, core reset" : "directed test late link words, receive reset";
            vc = generator.range(0, board.num_vcs - 1);
            $display("NOTE: %s started in cycle %0d on VC %0d", name, cycle, vc);
            grant_mode = GRANT_PROMPT;
            for (int v = 0; v < MAX_VCS; v++)
                feed_mask[v] = (v == vc);
            feed_shortest = 1;
            feed_longest = 6;
            feed_invalid_percent = core_side ? 30 : 0;
            feed_enable = 1'b1;
            wait_cycles(300);
            first_late = board.late_words;
            first_after = late_after_release;
            if (core_side)
                pulse_core_reset(4.1 * RX_PERIOD);
            else
                pulse_rx_reset(4.1 * RX_PERIOD);
            wait_ready(READY_WAIT);
            wait_cycles(300);
            feed_enable = 1'b0;
            feed_invalid_percent = 0;
            for (int v = 0; v < MAX_VCS; v++)
                feed_mask[v] = 1'b1;
            wait_quiet(5000);
            wait_credits_settled(2000);
            for (int v = 0; v < board.num_vcs; v++)
                expect_credits(v, board.region - 1, name, "after the drain");
            config_access(vc, 1'b0, 3, 3, 0, 1'b1);
            if (late_after_release == first_after)
                board.fail($sformatf("%s: no late word was sent after the reset ended", name));
            $display("NOTE: %s: %0d late words, %0d of them after the reset ended, none written or credited", name,
                     board.late_words - first_late, late_after_release - first_after);
        endtask

        // Header with at most one unaligned dimension, so that its route needs no costs.
        function automatic logic [31:0] fixed_route_header(int index, output int route_port);
            logic [11:0] own;
            int field [3];
            int dimension;
            int offset;
            int terminal;
            own = board.state.self_coord;
            for (int d = 0; d < 3; d++)
                field[d] = int'(own[4*d +: 4]);
            dimension = index % 4;
            offset = 1 + (index * 7) % 15;
            terminal = (index * 5) % 19;
            route_port = 45 + terminal;
            if (dimension < 3) begin
                field[dimension] = (field[dimension] + offset) % 16;
                route_port = network_port(dimension, offset);
            end
            return make_header(field[0], field[1], field[2], terminal, 0, partitions[0], 0, 0, index % 8);
        endfunction

        // Two-word packets on VC 0 and VC 1 whose headers are routed and granted at once while
        // body words of the other VCs hold the sideband write port. Grants of the other VCs are
        // held, so the crossbar is free for VC 0. Every packet of VC 0 and VC 1 must leave with
        // its own data and route while their regions wrap several times.
        task automatic route_race_case();
            string name;
            int rounds;
            int ports [$];
            packet_record watched [$];
            name = "directed test route with the sideband port held";
            $display("NOTE: %s started in cycle %0d", name, cycle);
            if (board.state.adaptive)
                board.fail($sformatf("%s needs adaptive routing off", name));
            grant_mode = GRANT_PROMPT;
            wait_quiet(5000);
            wait_credits_settled(2000);
            script_stalls = 0;
            script_only = 1'b1;
            for (int v = 2; v < board.num_vcs; v++) begin
                grant_hold[v] = 1'b1;
                queue_packet(data_packet(v, random_header(), 2 * board.region));
                link_script.push_back(v);
            end
            wait_cycles(40);
            rounds = board.region - 2;
            for (int round = 0; round < rounds; round++) begin
                for (int v = 0; v < 2; v++) begin
                    packet_record packet;
                    int route_port;
                    packet = data_packet(v, fixed_route_header(2 * round + v, route_port), 2);
                    queue_packet(packet);
                    watched.push_back(packet);
                    ports.push_back(route_port);
                end
                link_script.push_back(0);
                link_script.push_back(1);
                link_script.push_back(0);
                link_script.push_back(1);
                for (int v = 2; v < board.num_vcs; v++)
                    link_script.push_back(v);
            end
            wait_script_done(8000, 1'b0);
            script_only = 1'b0;
            for (int v = 2; v < board.num_vcs; v++)
                grant_hold[v] = 1'b0;
            wait_quiet(8000);
            foreach (watched[index])
                if (watched[index].port != ports[index])
                    board.fail($sformatf("%s: packet %0d on VC %0d left with port %0d, not %0d", name, watched[index].id,
                                         watched[index].vc, watched[index].port, ports[index]));
            $display("NOTE: %s: %0d packets on VC 0 and VC 1 checked, %0d scripted link cycles held for credits", name,
                     watched.size(), script_stalls);
        endtask

        // A header that skipped the full route queue reaches the head of its VC while another
        // VC streams a long packet from memory, so its refill and its late route compete with
        // the stream for the read ports.
        task automatic overflow_head_case();
            string name;
            int stream_vc;
            int head_vc;
            int others [$];
            packet_record stream_packet;
            name = "directed test overflow header behind a stream";
            stream_vc = 1;
            head_vc = 2;
            for (int v = 0; v < board.num_vcs; v++)
                if (v != stream_vc && v != head_vc)
                    others.push_back(v);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            for (int round = 0; round < 3; round++) begin
                grant_mode = GRANT_PROMPT;
                wait_quiet(8000);
                wait_credits_settled(2000);
                grant_mode = GRANT_MANUAL;
                stream_packet = data_packet(stream_vc, random_header(), 24);
                queue_packet(stream_packet);
                queue_packet(data_packet(head_vc, random_header(), 1));
                for (int index = 0; index < 24; index++)
                    link_script.push_back(stream_vc);
                link_script.push_back(head_vc);
                for (int index = 0; index < 12 + 2 * round; index++) begin
                    queue_packet(data_packet(others[index % others.size()], random_header(), 1));
                    link_script.push_back(others[index % others.size()]);
                end
                queue_packet(data_packet(head_vc, random_header(), 10 + 3 * round));
                for (int index = 0; index < 10 + 3 * round; index++)
                    link_script.push_back(head_vc);
                script_only = 1'b1;
                wait_script_done(3000, 1'b0);
                script_only = 1'b0;
                wait_cycles(40);
                manual_grants.push_back(head_vc);
                manual_grants.push_back(stream_vc);
                wait_words_out(stream_packet, stream_packet.length, name);
                grant_mode = GRANT_PROMPT;
            end
            wait_quiet(8000);
            $display("NOTE: %s: 3 rounds done", name);
        endtask

        // Seven VCs start packets of three to six words on consecutive link cycles, the link
        // idles one cycle and the second and third words follow at the full link rate. Routes
        // then pile up behind the arrivals at the sideband write port, and none may be lost.
        task automatic seven_headers_case();
            string name;
            int heads;
            longint first_words;
            name = "directed test seven headers";
            heads = (board.num_vcs < 7) ? board.num_vcs : 7;
            $display("NOTE: %s started in cycle %0d with %0d VCs", name, cycle, heads);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            first_words = xbar_total;
            script_stalls = 0;
            for (int round = 0; round < 10; round++) begin
                for (int v = 0; v < heads; v++)
                    queue_packet(data_packet(v, random_header(), 3 + (round + v) % 4));
                for (int step = 0; step < 3; step++) begin
                    for (int v = 0; v < heads; v++)
                        link_script.push_back(v);
                    if (step == 0)
                        link_script.push_back(-1);
                end
                wait_script_done(3000);
                if (round % 2 == 0)
                    wait_quiet(3000);
                else
                    wait_cycles(round);
            end
            wait_quiet(5000);
            $display("NOTE: %s: %0d words in 10 rounds left the crossbar, %0d scripted link cycles held for credits", name,
                     xbar_total - first_words, script_stalls);
        endtask

        // OUTPUT VC
        // Send one packet, wait until it has left and compare its port, its output VC on the
        // request and on the crossbar, the request's class and the hop count it left with.
        task automatic leave_case(string name, int vc, logic [31:0] header, int port, int out_vc, int hops,
                                  logic [31:0] list = '0, int length = 2);
            packet_record packet;
            packet = data_packet(vc, header, length);
            if (length == 1)
                packet.data[0][159:128] = list;
            queue_packet(packet);
            wait_left(packet);
            check_leaving(name, packet, port, out_vc, hops);
        endtask

        // A hop count below 0 is not compared.
        task automatic check_leaving(string name, packet_record packet, int port, int out_vc, int hops);
            if (packet.port != port || packet.out_vc != out_vc || packet.request_out_vc != out_vc
                || packet.request_class != out_vc % 4 || hops >= 0 && hops_of(packet.out_header) != hops)
                board.fail($sformatf("case %s: VC %0d left on port %0d, request VC %0d class %0d, xbar_vc %0d, hops %0d; expected port %0d, VC %0d class %0d, hops %0d",
                                     name, packet.vc, packet.port, packet.request_out_vc, packet.request_class, packet.out_vc,
                                     hops_of(packet.out_header), port, out_vc, out_vc % 4, hops));
            else
                $display("NOTE: case %s: VC %0d to port %0d on VC %0d, class %0d, hops %s, correct", name, packet.vc, port,
                         out_vc, out_vc % 4, (hops < 0) ? "not compared" : $sformatf("%0d", hops));
        endtask

        task automatic expect_errors(string name, int wanted);
            if (board.state.errors != wanted)
                board.fail($sformatf("case %s: the model counts %0d errors, the case expects %0d", name, board.state.errors, wanted));
            config_access(0, 1'b0, 3, 3, 0, 1'b1);
        endtask

        task automatic run_output_vc();
            int errors_before;
            grant_mode = GRANT_PROMPT;
            bus_mode = BUS_QUIET;
            set_register(0, 32'h0000_0C73);                      // self 3, 7, 12
            set_register(1, 32'd4);
            set_register(2, 32'd0);
            settle_bus();

            // every hop count to a network port and to a terminal port
            errors_before = board.state.errors;
            for (int hops = 0; hops < 8; hops++) begin
                int vc;
                int dimension;
                int offset;
                int field [3];
                vc = (3 * hops + 1) % board.num_vcs;
                dimension = hops % 3;
                offset = hops + 1;
                field = '{3, 7, 12};
                field[dimension] = (field[dimension] + offset) % 16;
                if (hops <= highest_hops())
                    leave_case($sformatf("hops %0d to a network port", hops), vc,
                               make_header(field[0], field[1], field[2], 4, 0, 0, 0, hops, 5), network_port(dimension, offset),
                               hops, hops + 1);
                else
                    queue_packet(data_packet(vc, make_header(field[0], field[1], field[2], 4, 0, 0, 0, hops, 5), 2));
                leave_case($sformatf("hops %0d to a terminal port", hops), vc, make_header(3, 7, 12, 2 * hops, 0, 0, 3, hops, 2),
                           45 + 2 * hops, vc, hops);
            end
            wait_quiet(2000);
            expect_errors("too many hops for a network port", errors_before + 7 - highest_hops());

            // the class of the output VC picks the cost
            set_level(1, 0, 0);
            set_level(16, 0, 6);
            set_level(1, 1, 6);
            set_level(16, 1, 0);
            settle_bus();
            leave_case("VC 0 with hops 1 costs in class 1", 0, make_header(5, 9, 12, 0, 0, 0, 0, 1), 16, 1, 2);
            leave_case("VC 1 with hops 0 costs in class 0", 1, make_header(5, 9, 12, 0, 0, 0, 0, 0), 1, 0, 1);
            leave_case("VC 5 with hops 4 costs in class 0", 5, make_header(5, 9, 12, 0, 0, 0, 0, 4), 1, 4, 5);
            leave_case("VC 4 with hops 5 costs in class 1", 4, make_header(5, 9, 12, 0, 0, 0, 0, 5), 16, 5, 6);

            // reservation and release in the class of the output VC, not of the VC
            for (int c = 0; c < CLASSES; c++) begin
                set_level(1, c, 1);
                set_level(16, c, 0);
            end
            settle_bus();
            grant_hold[0] = 1'b1;
            grant_hold[2] = 1'b1;
            route_case("held, reserves port 16 in class 1", 0, make_header(5, 9, 12, 0, 0, 0, 0, 1), 16, 1'b1);
            route_case("VC 2 in class 1 sees that reservation", 2, make_header(5, 9, 12, 0, 0, 0, 0, 1), 1, 1'b1);
            route_case("VC 4 in class 0 does not see it", 4, make_header(5, 9, 12, 0, 0, 0, 0, 0), 16, 1'b0);
            grant_hold[0] = 1'b0;
            grant_hold[2] = 1'b0;
            wait_quiet(2000);
            wait_cycles(6);
            route_case("grants release class 1", 4, make_header(5, 9, 12, 0, 0, 0, 0, 1), 16, 1'b0);
            for (int c = 0; c < CLASSES; c++) begin
                set_level(1, c, 0);
                set_level(16, c, 0);
            end
            settle_bus();
            square_case();
        endtask

        // Four switches at the corners of a square, A(0,0), B(1,0), C(1,1) and D(0,1), each send
        // a packet two hops round the square: A to C by B, B to D by C, C to A by D and D to B
        // by A. In one VC these four would hold each other's buffers. The port plays each
        // corner in turn and sees there the packet that starts (hops 0, from a terminal on
        // VC 0), the one that turns (hops 1, on VC 0) and the one that ends (hops 2, on VC 1).
        // Turning packets must leave one VC above starting ones.
        task automatic square_case();
            int corner_x [4];
            int corner_y [4];
            string corner_name [4];
            corner_x = '{0, 1, 1, 0};
            corner_y = '{0, 0, 1, 1};
            corner_name = '{"A", "B", "C", "D"};
            for (int corner = 0; corner < 4; corner++) begin
                int next;
                int after;
                int previous;
                int ahead_port;
                int back_port;
                next = (corner + 1) % 4;
                after = (corner + 2) % 4;
                previous = (corner + 3) % 4;
                set_register(0, {20'd0, 4'd0, 4'(corner_y[corner]), 4'(corner_x[corner])});

                // the port toward the next corner, and the other minimal port of a packet two corners on
                if (corner_x[next] != corner_x[corner]) begin
                    ahead_port = network_port(0, (corner_x[next] - corner_x[corner]) & 15);
                    back_port = network_port(1, (corner_y[after] - corner_y[corner]) & 15);
                end else begin
                    ahead_port = network_port(1, (corner_y[next] - corner_y[corner]) & 15);
                    back_port = network_port(0, (corner_x[after] - corner_x[corner]) & 15);
                end
                set_level(back_port, 0, 1);
                settle_bus();
                leave_case($sformatf("square corner %s, start to %s", corner_name[corner], corner_name[after]), 0,
                           make_header(corner_x[after], corner_y[after], 0, 1, 0, 0, 0, 0), ahead_port, 0, 1);
                leave_case($sformatf("square corner %s, turn from %s to %s", corner_name[corner], corner_name[previous],
                                     corner_name[next]), 0,
                           make_header(corner_x[next], corner_y[next], 0, 2, 0, 0, 0, 1), ahead_port, 1, 2);
                leave_case($sformatf("square corner %s, end from %s", corner_name[corner], corner_name[after]), 1,
                           make_header(corner_x[corner], corner_y[corner], 0, 3, 0, 0, 0, 2), 48, 1, 2);
                set_level(back_port, 0, 0);
            end
        endtask

        // LISTED CONFIGURATION
        // A single word of type 1 or 2 with a list. The header's own destination would route it
        // elsewhere, so a lookup or decision shows up as a wrong port.
        function automatic logic [255:0] listed_word(int kind, int hops, logic [31:0] list, bit write, int target,
                                                    int address, logic [31:0] value);
            logic [255:0] word;
            logic [31:0] command;
            word = generator.word();
            command = generator.next();
            command[0] = write;
            command[5:4] = 2'(target);
            command[15:8] = 8'(address);
            word[31:0] = make_header(9, 1, 5, 6, 0, 0, kind, hops, 3);
            word[63:32] = command;
            word[95:64] = value;
            word[127:96] = self_header(2);
            word[159:128] = list;
            return word;
        endfunction

        task automatic listed_case(string name, int vc, logic [255:0] word, int port, int out_vc, int hops);
            packet_record packet;
            logic [31:0] moved;
            packet = board.new_packet(vc);
            packet.add_word(word, 4'(generator.range(5, 8)));
            queue_packet(packet);
            wait_left(packet);
            check_leaving(name, packet, port, out_vc, hops);
            moved = moved_list(word[159:128]);
            if (packet.out_list != moved)
                board.fail($sformatf("case %s: list %h left as %h, not %h", name, word[159:128], packet.out_list, moved));
        endtask

        // A request that the port consumes, and its reply by list or by destination.
        task automatic reply_case(string name, int vc, int hops, bit write, int address, logic [31:0] value,
                                  logic [31:0] reply_header, logic [31:0] reply_list, int port, int out_vc, int out_hops);
            packet_record packet;
            logic [31:0] moved;
            packet = config_packet(vc, write, 3, address, value, reply_header, reply_list, hops);
            queue_packet(packet);
            wait_left(packet);
            check_leaving(name, packet, port, out_vc, out_hops);
            moved = (list_length(reply_list) > 0) ? moved_list(reply_list) : reply_list;
            if (packet.out_list != moved)
                board.fail($sformatf("case %s: reply list %h left as %h, not %h", name, reply_list, packet.out_list, moved));
        endtask

        task automatic run_listed_config();
            int errors;
            int top_hops;
            logic [31:0] entry;
            grant_mode = GRANT_PROMPT;
            bus_mode = BUS_QUIET;
            set_register(0, 32'h0000_0C73);                      // self 3, 7, 12
            set_register(2, 32'd1);
            entry = 32'h0000_7fff;
            config_access(0, 1'b1, 0, 9, entry, 1'b1);           // partition 0, coordinate 9: every deroute
            settle_bus();
            errors = board.state.errors;

            // requests and replies forwarded by their lists, with no effect here
            listed_case("request listed to a network port", 2,
                        listed_word(1, 1, make_list(3, 7, 20, 50, 0, 21), 1'b1, 3, 0, 32'h0000_0aaa), 7, 1, 2);
            listed_case("request listed to a terminal port", 3,
                        listed_word(1, 2, make_list(1, 49, 0, 0, 0, 9), 1'b1, 3, 1, 32'h0000_000c), 49, 3, 2);
            listed_case("request with a full list", 1,
                        listed_word(1, 0, make_list(4, 44, 0, 63, 30), 1'b1, 0, 16 * 0 + 9, 32'h0000_0000), 44, 0, 1);
            listed_case("reply listed to a network port", 0,
                        listed_word(2, 3, make_list(2, 15, 60), 1'b0, 3, 0, 0), 15, 3, 4);
            listed_case("reply listed to a terminal port", 5,
                        listed_word(2, 0, make_list(2, 63, 1), 1'b0, 3, 0, 0), 63, 5, 0);
            config_access(0, 1'b0, 3, 0, 0, 1'b1);
            config_access(0, 1'b0, 3, 1, 0, 1'b1);
            config_access(0, 1'b0, 0, 9, 0, 1'b1);
            set_register(2, 32'd0);

            // requests consumed here, replies by list and by destination
            reply_case("reply by list to a network port", 4, 2, 1'b0, 4, 0, self_header(1), make_list(2, 3, 52), 3, 2, 3);
            reply_case("reply by list to a terminal port", 2, 1, 1'b1, 1, 32'd7, self_header(1), make_list(1, 55), 55, 2, 1);
            reply_case("reply by destination to a network port", 3, 1, 1'b0, 0, 0,
                       make_header(3, 2, 12, 7, 0, 0, 0, 0), '0, 15 + 10, 1, 2);
            reply_case("reply by destination to a terminal port", 5, 3, 1'b0, 1, 0, self_header(8), '0, 53, 5, 3);
            config_access(0, 1'b0, 3, 1, 0, 1'b1);

            // lists of 5 to 7 entries are discarded
            for (int length = 5; length < 8; length++) begin
                packet_record packet;
                packet = board.new_packet(length - 4);
                packet.add_word(listed_word((length == 6) ? 2 : 1, 0, random_list(length), 1'b1, 3, 1, 32'd11), 4'd5);
                queue_packet(packet);
                wait_left(packet);
            end
            begin
                packet_record packet;
                packet = config_packet(0, 1'b1, 3, 1, 32'd13, self_header(1), random_list(6), 0);
                queue_packet(packet);
                wait_left(packet);
            end
            wait_quiet(2000);
            expect_errors("lists of 5 to 7", errors + 4);
            config_access(0, 1'b0, 3, 1, 0, 1'b1);

            // a listed packet is checked like a data packet, and a longer packet of type 1 or 2 is one
            queue_packet(data_packet(0, make_header(1, 1, 1, 25, 0, 0, 1, 0), 1));
            link_queue[0][$].data[0][159:128] = make_list(1, 50);
            for (int kind = 1; kind < 3; kind++) begin
                packet_record packet;
                packet = data_packet(kind, make_header(3, 7, 12, 9, 0, 0, kind, 0), 2);
                packet.data[0][159:128] = random_list(6);
                queue_packet(packet);
                wait_left(packet);
                check_leaving($sformatf("two words of type %0d are data", kind), packet, 54, kind, 0);
            end
            wait_quiet(2000);
            expect_errors("listed with terminal 25", errors + 5);

            // the hop limit at a network first hop
            top_hops = highest_hops();
            listed_case("listed, highest hop count for a network port", 0,
                        listed_word(1, top_hops, make_list(2, 40, 7), 1'b0, 3, 0, 0), 40, top_hops, top_hops + 1);
            errors = board.state.errors;
            listed_case("listed, one hop more to a terminal port", 1,
                        listed_word(1, top_hops + 1, make_list(1, 46), 1'b0, 3, 0, 0), 46, 1, top_hops + 1);
            leave_case("one hop more to a terminal port", 4, make_header(3, 7, 12, 11, 0, 0, 0, top_hops + 1), 56, 4, top_hops + 1);
            queue_packet(data_packet(1, make_header(9, 1, 5, 6, 0, 0, 2, top_hops + 1), 1));
            link_queue[1][$].data[0][159:128] = make_list(1, 12);
            queue_packet(data_packet(2, make_header(9, 1, 5, 6, 0, 0, 0, top_hops + 1), 3));
            queue_packet(config_packet(3, 1'b1, 3, 1, 32'd2, self_header(1), make_list(1, 12), top_hops + 1));
            wait_quiet(2000);
            expect_errors("one hop more to a network port", errors + 3);
            config_access(0, 1'b0, 3, 1, 0, 1'b1);

            // accepted for its terminal with no VC for a network hop, then SELF changes behind it
            begin
                packet_record packet;
                link_in_order = 1'b1;
                for (int index = 0; index < 6; index++)
                    queue_packet(data_packet(3, make_header(9, 1, 5, index, 0, 0, 0, 0), 1));
                packet = data_packet(2, make_header(3, 7, 12, 13, 0, 0, 0, 7), 2);
                queue_packet(packet);
                config_access(1, 1'b1, 3, 0, 32'h0000_0456, 1'b0);
                wait_left(packet);
                check_leaving("hops 7 kept on its terminal across a SELF write", packet, 58, 2, 7);
                config_access(1, 1'b1, 3, 0, 32'h0000_0c73, 1'b1);
                link_in_order = 1'b0;
            end
        endtask

        // LONG LINK
        // Traffic on every VC over a link whose round trip is the longest allowed, with the
        // shortest receive reset and then the shortest core reset. Words that the upstream sent
        // before it saw credit_ready fall arrive up to a round trip later, after a short reset has
        // ended, and the block must drop every one of them.
        task automatic run_long_link();
            int first_old;
            int first_after;
            int rx_low;
            partitions = '{6};
            common_setup(1'b1);
            bus_mode = BUS_REFRESH;
            grant_mode = GRANT_RANDOM;
            grant_delay_max = 4;
            feed_shortest = 1;
            feed_longest = 8;
            feed_enable = 1'b1;
            wait_cycles(800);
            first_old = board.late_words;
            first_after = late_after_release;
            pulse_rx_reset(4.1 * RX_PERIOD);
            wait_ready(READY_WAIT);
            rx_low = ready_rise_cycle - ready_fall_cycle;
            wait_cycles(600);
            pulse_core_reset(4.1 * RX_PERIOD);
            wait_ready(READY_WAIT);
            wait_cycles(600);
            feed_enable = 1'b0;
            wait_quiet(8000);
            wait_credits_settled(2000);
            for (int v = 0; v < board.num_vcs; v++)
                expect_credits(v, board.region - 1, "long link", "after the drain");
            $display("NOTE: long link: round trip %0.1f ns, credit_ready low for %0d and %0d cycles", round_trip, rx_low,
                     ready_rise_cycle - ready_fall_cycle);
            $display("NOTE: long link: %0d old words dropped, %0d of them after a reset ended, the last %0.1f ns after a fall",
                     board.late_words - first_old, late_after_release - first_after, latest_old_word);
            if (late_after_release == first_after)
                board.fail("long link: no old word arrived after a reset ended, so the case shows nothing");
        endtask

        // SUSTAINED OVERFLOW
        // Bursts of single-word packets on every VC, interleaved at the full link rate, put more
        // than R - 1 unrouted headers of several VCs in front of the router, so later headers skip
        // the full route queue. Single-word packets on VCs 1 up then keep the link busy, so that
        // such headers wait at every VC head. Every VC, VC 0 first, must keep getting requests
        // within the progress bound throughout, not only drain at the end.
        task automatic overflow_burst(int count);
            for (int index = 0; index < count; index++)
                for (int v = 0; v < board.num_vcs; v++) begin
                    queue_packet(data_packet(v, random_header() & ~32'h1f00_0000, 1));
                    link_script.push_back(v);
                end
        endtask

        // At most one route starts every two cycles and the queue holds R - 1 headers, so of the
        // routed headers that reach the pins in a stretch of W cycles at least the number less
        // W / 2 + 2 and less R - 1 found the queue full. One cycle of the W / 2 + 2 covers the
        // synchronizer, which can shift the arrivals at the router by a cycle against the pins.
        function automatic int fewest_skipped(int first_cycle, int last_cycle);
            int arrivals [$];
            int best;
            foreach (board.packets[index])
                if (board.packets[index].request_cycle >= 0 && board.packets[index].send_cycle >= first_cycle
                    && board.packets[index].send_cycle <= last_cycle)
                    arrivals.push_back(board.packets[index].send_cycle);
            arrivals.sort();
            best = 0;
            for (int start = 0; start < arrivals.size(); start++)
                for (int stop = start; stop < arrivals.size(); stop++) begin
                    int bound;
                    bound = (stop - start + 1) - ((arrivals[stop] - arrivals[start] + 1) / 2 + 2) - (board.region - 1);
                    if (bound > best)
                        best = bound;
                end
            return best;
        endfunction

        // ONE VC DRAIN
        // R - 1 single-word packets on one VC reach the link at the full link rate while grants
        // are held, then drain with grants three cycles after each request. At the specification's
        // routing rate they leave one every two cycles or faster, so the tails may span at most
        // 2 (R - 2) cycles from the first to the last. No allowance is added for the start, since
        // the span starts at the first tail and so leaves out the grant latency, which the
        // specification does not give. None is added for the end either: the burst arrived long
        // before the release, and every request of the drain meets the same three-cycle grant.
        localparam int DRAIN_STALL_LIMIT = 64;

        task automatic one_vc_drain_case();
            string name;
            int vc;
            int count;
            int left;
            int release_cycle;
            int last_left_cycle;
            int span;
            int skipped;
            int skipped_cycles;
            packet_record burst [$];
            name = "one VC overflow drain";
            vc = 1;
            grant_mode = GRANT_PROMPT;
            grant_latency = 3;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d on VC %0d", name, cycle, vc);

            // burst under held grants
            grant_mode = GRANT_HOLD;
            script_stalls = 0;
            count = board.region - 1;
            for (int index = 0; index < count; index++) begin
                burst.push_back(data_packet(vc, random_header() & ~32'h1f00_0000, 1));
                queue_packet(burst[index]);
                link_script.push_back(vc);
            end
            script_only = 1'b1;
            wait_script_done(1000);
            script_only = 1'b0;
            wait_cycles(60);
            if (script_stalls != 0)
                board.fail($sformatf("%s: %0d link cycles of the burst held for credits", name, script_stalls));

            // drain with prompt grants
            grant_mode = GRANT_PROMPT;
            release_cycle = cycle;
            last_left_cycle = cycle;
            left = 0;
            while (left < count) begin
                int done;
                @(core_tick);
                done = 0;
                foreach (burst[index])
                    if (burst[index].tail_cycle >= 0)
                        done++;
                if (done > left)
                    last_left_cycle = cycle;
                left = done;
                if (cycle - last_left_cycle > DRAIN_STALL_LIMIT) begin
                    board.fail($sformatf("%s: no packet left for %0d cycles with %0d of %0d still buffered", name,
                                         DRAIN_STALL_LIMIT, count - left, count));
                    stop_run();
                end
            end

            // drain rate, and the gaps of packets requested only after the packet ahead had left
            span = burst[count - 1].tail_cycle - burst[0].tail_cycle;
            skipped = 0;
            skipped_cycles = 0;
            for (int index = 1; index < count; index++)
                if (burst[index].request_cycle > burst[index - 1].tail_cycle) begin
                    skipped++;
                    skipped_cycles += burst[index].tail_cycle - burst[index - 1].tail_cycle;
                end
            $display("NOTE: %s: %0d packets left in %0d cycles after the release, tails %0d cycles apart from first to last (bound %0d)",
                     name, count, last_left_cycle - release_cycle, span, 2 * (count - 1));
            $display("NOTE: figure one_vc_overflow_cycles_per_packet = %0.2f (cycles between the first and the last crossbar tail, per packet)",
                     real'(span) / real'(count - 1));
            if (skipped > 0)
                $display("NOTE: %s: %0d packets requested only after the packet ahead had left, %0.2f cycles apart", name,
                         skipped, real'(skipped_cycles) / real'(skipped));
            if (span > 2 * (count - 1))
                board.fail($sformatf("%s: %0d single-word packets on one VC left over %0d cycles, more than the %0d of one every two cycles",
                                     name, count, span, 2 * (count - 1)));
        endtask

        // OVERFLOWED LONG PACKETS
        // The other VCs keep the route queue full with single-word packets at the full link rate.
        // Among them VC 5 sends a single-word packet and, right behind it, a ten-word packet to
        // one port, so both headers skip the queue and the long one is looked up at the head of
        // its VC before its tail entry has been read. Its port must be reserved once and be free
        // again after the grant: a probe that can take it or a port of a higher dimension at the
        // same level must take it.
        task automatic overflow_reservation_case();
            string name;
            int first_vc;
            int last_vc;
            int rounds;
            int offset;
            int mismatches;
            name = "directed test overflowed long packets reserve once";
            first_vc = 5;
            last_vc = 5;
            rounds = 3;
            // Every VC in turn, two rounds each, with +all_vcs (make bench-overflow-all-vcs)
            if ($test$plusargs("all_vcs")) begin
                first_vc = 0;
                last_vc = board.num_vcs - 1;
                rounds = 2;
            end
            offset = 3;
            mismatches = board.errors;
            grant_mode = GRANT_PROMPT;
            grant_latency = 1;
            wait_quiet(8000);
            set_register(0, 32'd0);
            set_register(2, 32'd0);
            set_level(network_port(0, offset), 0, 0);
            set_level(network_port(1, 1), 0, 0);
            settle_bus();
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d on VCs %0d to %0d", name, cycle, first_vc, last_vc);
            for (int head_vc = first_vc; head_vc <= last_vc; head_vc++)
            for (int round = 0; round < rounds; round++) begin
                for (int step = 0; step < 24; step++) begin
                    for (int v = 0; v < board.num_vcs; v++)
                        if (v != head_vc) begin
                            queue_packet(data_packet(v, random_header() & ~32'h1f00_0000, 1));
                            link_script.push_back(v);
                        end
                    if (step == 12 + 2 * round) begin
                        queue_packet(data_packet(head_vc, sweep_header(0, offset, -1, step), 1));
                        link_script.push_back(head_vc);
                        queue_packet(data_packet(head_vc, sweep_header(0, offset, -1, step + 1), 10));
                        for (int word = 0; word < 10; word++)
                            link_script.push_back(head_vc);
                    end
                end
                script_only = 1'b1;
                wait_script_done(3000);
                script_only = 1'b0;
                wait_quiet(8000);
                wait_cycles(6);
                sweep_packet($sformatf("%s, round %0d", name, round), head_vc, sweep_header(0, offset, 1, round),
                             network_port(0, offset), 1'b1);
            end
            wait_quiet(8000);
            if (board.errors == mismatches)
                $display("NOTE: %s: %0d rounds on each of VCs %0d to %0d, port %0d free after each", name, rounds,
                         first_vc, last_vc, network_port(0, offset));
        endtask

        task automatic run_overflow();
            int first_requests;
            int first_cycle;
            int skipped;
            int vc0_requests;
            real rate;
            partitions = '{3};
            common_setup(1'b1);
            bus_mode = BUS_REFRESH;
            grant_mode = GRANT_PROMPT;
            grant_latency = 3;
            wait_quiet(3000);
            wait_credits_settled(2000);
            first_requests = board.request_log[0].size();
            first_cycle = cycle;
            progress_start();
            overflow_burst(board.region - 1);
            feed_mask[0] = 1'b0;
            feed_shortest = 1;
            feed_longest = 1;
            feed_enable = 1'b1;
            wait_cycles(1000);
            overflow_burst(board.region - 1);
            wait_cycles(1000);
            feed_enable = 1'b0;
            feed_mask[0] = 1'b1;
            wait_quiet(8000);
            progress_watch = 1'b0;
            skipped = fewest_skipped(first_cycle, cycle);
            $display("NOTE: sustained overflow: at least %0d headers found the route queue full", skipped);
            if (skipped < 1)
                board.fail("sustained overflow: no header needs to have skipped the route queue, so the bound went untested");
            vc0_requests = board.request_log[0].size() - first_requests;
            $display("NOTE: sustained overflow: %0d requests on VC 0, longest waits %0d %0d %0d %0d %0d %0d %0d %0d cycles (bound %0d)",
                     vc0_requests, progress_worst[0], progress_worst[1], progress_worst[2], progress_worst[3],
                     progress_worst[4], progress_worst[5], progress_worst[6], progress_worst[7], progress_bound());
            if (vc0_requests != 2 * (board.region - 1))
                board.fail($sformatf("sustained overflow: %0d requests on VC 0, not %0d", vc0_requests, 2 * (board.region - 1)));
            grant_latency = 1;

            // single-word packets from a backlog, then the directed cases of overflowed headers
            grant_mode = GRANT_PROMPT;
            feed_enable = 1'b1;
            wait_cycles(600);
            measure_route(2000, rate);
            $display("NOTE: %0.4f decisions per cycle from single-word packets", rate);
            if (rate < 0.5)
                board.fail($sformatf("single-word packets drained at %0.4f decisions per cycle, below 0.5", rate));
            wait_quiet(8000);
            grant_mode = GRANT_RANDOM;
            grant_delay_max = 4;
            feed_enable = 1'b1;
            wait_cycles(1500);
            feed_enable = 1'b0;
            seven_headers_case();
            overflow_head_case();
            one_vc_drain_case();
            overflow_reservation_case();
        endtask

        // SKIPPED ROUTING
        // Single-word packets arrive at up to 781.25 / 900 = 0.868 a core cycle and are routed at
        // 0.5 at most, so unrouted headers gain at least 0.37 a cycle while the upstream holds
        // credits, and the route queue's R - 1 = 31 are full about 75 packets in. With this
        // testbench's 16 ns link round trip a credit comes back about 29 cycles after the
        // decision that frees it, so at 0.5 a cycle about 14 credits are away and two VCs (62
        // credits) still leave about 48 headers unrouted, three VCs about 79. Bursts of 200
        // packets therefore keep the queue full for more than half of each burst, and 25 a VC
        // on eight VCs stay within the credits, so that the link runs at its full rate.
        localparam int SKIPPED_BURST = 200;
        localparam int SKIPPED_WAIT = 40;              // cycles a packet before a burst times out

        // The fullest VC goes first on the link, or with random_order a VC drawn at random among
        // those with a packet and a credit. Grants come latency cycles after the request and
        // after the tail that freed their place.
        task automatic skipped_burst_case(int vcs [$], int count, int latency, bit random_order, output real rate);
            packet_record burst [$];
            int deadline;
            int first_request;
            int last_request;
            int first_send;
            int last_send;
            int left;
            int saved_stay;
            grant_mode = GRANT_PROMPT;
            grant_latency = latency;
            wait_quiet(8000);
            wait_credits_settled(2000);
            for (int index = 0; index < count; index++) begin
                burst.push_back(data_packet(vcs[index % vcs.size()], random_header() & ~32'h1f00_0000, 1));
                queue_packet(burst[index]);
            end
            prompt_grants = 0;
            late_prompt_grants = 0;
            saved_stay = link_stay_percent;
            link_fullest_first = !random_order;
            link_stay_percent = 0;

            // wait for every tail
            deadline = cycle + SKIPPED_WAIT * count;
            left = 0;
            while (left < count) begin
                @(core_tick);
                left = 0;
                foreach (burst[index])
                    if (burst[index].tail_cycle >= 0)
                        left++;
                if (cycle > deadline) begin
                    board.fail($sformatf("skipped routing on %0d VCs: %0d of %0d packets did not leave within %0d cycles",
                                         vcs.size(), count - left, count, SKIPPED_WAIT * count));
                    stop_run();
                end
            end
            link_fullest_first = 1'b0;
            link_stay_percent = saved_stay;

            // routing rate from the first request to the last
            first_request = NEVER;
            last_request = 0;
            first_send = NEVER;
            last_send = 0;
            foreach (burst[index]) begin
                if (burst[index].request_cycle < first_request)
                    first_request = burst[index].request_cycle;
                if (burst[index].request_cycle > last_request)
                    last_request = burst[index].request_cycle;
                if (burst[index].send_cycle < first_send)
                    first_send = burst[index].send_cycle;
                if (burst[index].send_cycle > last_send)
                    last_send = burst[index].send_cycle;
            end
            rate = real'(count - 1) / real'(last_request - first_request);
            if (last_request - first_request > 2 * (count - 1))
                board.fail($sformatf("skipped routing on VCs %s in %s order, grants %0d cycles late: %0d packets requested from cycle %0d to %0d, rate %0.4f, below 0.5",
                                     vc_list(vcs), random_order ? "random" : "fullest first", latency, count, first_request,
                                     last_request, rate));
            if (!random_order) begin
                $display("NOTE: skipped routing on %0d VCs: link from cycle %0d to %0d, requests from cycle %0d to %0d, %0d of %0d prompt grants late, at least %0d headers found the route queue full",
                         vcs.size(), first_send, last_send, first_request, last_request, late_prompt_grants, prompt_grants,
                         fewest_skipped(first_send, last_send));
                $display("skipped routing on %0d VCs: %0d packets, rate %0.4f", vcs.size(), count, rate);
            end
        endtask

        function automatic string vc_list(int vcs [$]);
            string text;
            text = "";
            foreach (vcs[index])
                text = {text, (index == 0) ? "" : " ", $sformatf("%0d", vcs[index])};
            return text;
        endfunction

        // Bursts that fill every region of three to NUM_VCS VCs with single-word packets, R - 1
        // a VC on all the credits the upstream holds, in random link order. Each number of VCs
        // takes its VCs at random, RANDOM_BURST_ROUNDS times (or +burst_rounds=N) with grants
        // one cycle late and as often three cycles late.
        localparam int RANDOM_BURST_ROUNDS = 4;

        task automatic random_bursts(inout real worst);
            int rounds;
            rounds = RANDOM_BURST_ROUNDS;
            void'($value$plusargs("burst_rounds=%d", rounds));
            for (int used = 3; used <= board.num_vcs; used++)
                for (int latency = 1; latency <= 3; latency += 2) begin
                    int below;
                    real lowest;
                    below = 0;
                    lowest = 1.0;
                    for (int round = 0; round < rounds; round++) begin
                        int vcs [$];
                        real rate;
                        for (int v = 0; v < board.num_vcs; v++)
                            vcs.push_back(v);
                        while (vcs.size() > used)
                            vcs.delete(generator.range(0, vcs.size() - 1));
                        skipped_burst_case(vcs, used * (board.region - 1), latency, 1'b1, rate);
                        if (rate < 0.5)
                            below++;
                        lowest = (rate < lowest) ? rate : lowest;
                    end
                    worst = (lowest < worst) ? lowest : worst;
                    $display("NOTE: skipped routing on %0d VCs in random order, grants %0d cycles late: %0d bursts of %0d packets, lowest rate %0.4f, %0d below 0.5",
                             used, latency, rounds, used * (board.region - 1), lowest, below);
                end
        endtask

        // Bursts on two, three and all VCs with the fullest VC first, then the random bursts,
        // each on a quiet block. Every burst must reach 0.5, and the figure is the lowest rate.
        task automatic run_skipped_routing();
            int vcs [$];
            real rate;
            real worst;
            partitions = '{9};
            common_setup(1'b1);
            bus_mode = BUS_REFRESH;
            worst = 1.0;
            vcs = '{1, 4};
            skipped_burst_case(vcs, SKIPPED_BURST, 3, 1'b0, rate);
            worst = (rate < worst) ? rate : worst;
            vcs = '{0, 2, 5};
            skipped_burst_case(vcs, SKIPPED_BURST - SKIPPED_BURST % 3, 3, 1'b0, rate);
            worst = (rate < worst) ? rate : worst;
            vcs.delete();
            for (int v = 0; v < board.num_vcs; v++)
                vcs.push_back(v);
            skipped_burst_case(vcs, SKIPPED_BURST - SKIPPED_BURST % board.num_vcs, 3, 1'b0, rate);
            worst = (rate < worst) ? rate : worst;
            random_bursts(worst);
            $display("FIGURE skipped_route_decisions_per_cycle %0.4f", worst);
        endtask

        // BURSTS OVER THE LOOKUP TURNS
        // Bursts like the random ones above, to terminal ports and sent by a link script, so that
        // one order of VCs can be sent again, with grants one cycle after each request and after
        // each freeing tail. Whether the end of such a burst stalls the lookups of headers that
        // skipped the route queue depends on the order and on where the words fall against the
        // core clock. Each order of turn_orders() is therefore sent TURN_PHASES times, its first
        // word on the pins at points spread evenly over the core period, each time from idle with
        // every credit held. A core reset ahead of each order keeps its bursts apart from the
        // traffic that the run sent before. The orders are generator values found by search: on
        // release 1.7, which kept such lookups waiting for a lookup turn that a VC with nothing
        // left to read held for 64 cycles, the first two of each list fell below 0.5 at some of
        // these points at 1.111 ns and the other two at 1.0 ns.
        localparam int TURN_PHASES = 16;

        function automatic void turn_orders(output longint orders [$]);
            case (board.num_vcs)
                6: orders = '{64'd589, 64'd500, 64'd344, 64'd420};
                7: orders = '{64'd136, 64'd106, 64'd199, 64'd438};
                default: orders = '{64'd537, 64'd209, 64'd310, 64'd98};
            endcase
        endfunction

        function automatic logic [31:0] terminal_header();
            logic [11:0] own;
            int terminal;
            int user;
            own = board.state.self_coord;
            terminal = generator.range(0, 18);
            user = generator.range(0, 7);
            return make_header(int'(own[3:0]), int'(own[7:4]), int'(own[11:8]), terminal, 0, 0, 0, 0, user);
        endfunction

        // Returns at a receive edge whose next link word reaches the pins from fraction to
        // fraction + 1 / TURN_PHASES of a core period after a core edge.
        task automatic wait_link_phase(real fraction);
            real phase;
            do begin
                @(rx_tick);
                phase = ($realtime + (link_delay + 1) * RX_PERIOD - period / 2.0) / period;
                phase -= $floor(phase);
            end while (phase < fraction || phase >= fraction + 1.0 / TURN_PHASES);
        endtask

        task automatic turn_burst(string name, int vcs [$], random_source order, real fraction, output real rate);
            packet_record burst [$];
            packet_record ends [$];
            int script [$];
            int left [MAX_VCS];
            int requests [$];
            int count;
            int first_send;
            int last_send;
            int deadline;
            int done;
            int gap;
            int gap_cycle;
            int gap_vc;
            int gap_left;
            grant_mode = GRANT_PROMPT;
            grant_latency = 1;
            wait_quiet(8000);
            wait_credits_settled(2000);

            // R - 1 packets a VC in a random order of VCs
            count = vcs.size() * (board.region - 1);
            foreach (vcs[index])
                left[vcs[index]] = board.region - 1;
            while (script.size() < count) begin
                int open [$];
                int vc;
                foreach (vcs[index])
                    if (left[vcs[index]] > 0)
                        open.push_back(vcs[index]);
                vc = open[order.range(0, open.size() - 1)];
                left[vc]--;
                burst.push_back(data_packet(vc, terminal_header(), 1));
                queue_packet(burst[burst.size() - 1]);
                script.push_back(vc);
            end

            // The packets of a VC leave in order, so the burst is out once the last of each VC is.
            foreach (vcs[index])
                for (int packet = burst.size() - 1; packet >= 0; packet--)
                    if (burst[packet].vc == vcs[index]) begin
                        ends.push_back(burst[packet]);
                        break;
                    end

            // send from the chosen point of the core period
            script_stalls = 0;
            script_only = 1'b1;
            wait_link_phase(fraction);
            link_script = script;
            deadline = cycle + SKIPPED_WAIT * count;
            while (ends.size() > 0) begin
                @(core_tick);
                while (ends.size() > 0 && ends[0].tail_cycle >= 0)
                    void'(ends.pop_front());
                if (cycle > deadline) begin
                    done = 0;
                    foreach (burst[index])
                        if (burst[index].tail_cycle >= 0)
                            done++;
                    board.fail($sformatf("%s: %0d of %0d packets did not leave within %0d cycles", name, count - done, count,
                                         SKIPPED_WAIT * count));
                    stop_run();
                end
            end
            script_only = 1'b0;
            if (script_stalls != 0)
                board.fail($sformatf("%s: %0d link cycles of the burst held for credits", name, script_stalls));

            // routing rate from the first request to the last, and the longest pause between requests
            first_send = NEVER;
            last_send = 0;
            foreach (burst[index]) begin
                requests.push_back(burst[index].request_cycle);
                if (burst[index].send_cycle < first_send)
                    first_send = burst[index].send_cycle;
                if (burst[index].send_cycle > last_send)
                    last_send = burst[index].send_cycle;
            end
            requests.sort();
            gap = 0;
            gap_cycle = requests[0];
            for (int index = 1; index < count; index++)
                if (requests[index] - requests[index - 1] > gap) begin
                    gap = requests[index] - requests[index - 1];
                    gap_cycle = requests[index];
                end
            gap_vc = 0;
            gap_left = 0;
            foreach (burst[index])
                if (burst[index].request_cycle == gap_cycle)
                    gap_vc = burst[index].vc;
            foreach (burst[index])
                if (burst[index].vc == gap_vc && burst[index].request_cycle >= gap_cycle)
                    gap_left++;
            if (fewest_skipped(first_send, last_send) < 1)
                board.fail($sformatf("%s: no header of the %0d needs to have found the route queue full", name, count));
            rate = real'(count - 1) / real'(requests[count - 1] - requests[0]);
            if (requests[count - 1] - requests[0] > 2 * (count - 1))
                board.fail($sformatf("%s: %0d packets requested from cycle %0d to %0d, %0d cycles for at most %0d, rate %0.4f, below 0.5, with a pause of %0d cycles before the last %0d requests of VC %0d",
                                     name, count, requests[0], requests[count - 1], requests[count - 1] - requests[0],
                                     2 * (count - 1), rate, gap, gap_left, gap_vc));
        endtask

        // The found orders on every VC from each point of the core period, then a random order on
        // each number of VCs from three up, from a random point
        task automatic run_burst_turns();
            longint orders [$];
            int vcs [$];
            int below;
            real rate;
            real lowest;
            real worst;
            worst = 1.0;
            turn_orders(orders);
            for (int v = 0; v < board.num_vcs; v++)
                vcs.push_back(v);
            foreach (orders[number]) begin
                below = 0;
                lowest = 1.0;
                wait_quiet(8000);
                pulse_core_reset(6.4 * period);
                wait_ready(READY_WAIT);
                for (int point = 0; point < TURN_PHASES; point++) begin
                    random_source order;
                    order = new(orders[number]);
                    turn_burst($sformatf("burst turns, order %0d on %0d VCs from %0d/%0d of the core period", number, vcs.size(),
                                         point, TURN_PHASES), vcs, order, real'(point) / TURN_PHASES, rate);
                    if (rate < 0.5)
                        below++;
                    lowest = (rate < lowest) ? rate : lowest;
                end
                worst = (lowest < worst) ? lowest : worst;
                $display("NOTE: burst turns, order %0d on %0d VCs: %0d bursts of %0d packets, lowest rate %0.4f, %0d below 0.5",
                         number, vcs.size(), TURN_PHASES, vcs.size() * (board.region - 1), lowest, below);
            end

            below = 0;
            lowest = 1.0;
            for (int used = 3; used <= board.num_vcs; used++) begin
                random_source order;
                vcs.delete();
                for (int v = 0; v < board.num_vcs; v++)
                    vcs.push_back(v);
                while (vcs.size() > used)
                    vcs.delete(generator.range(0, vcs.size() - 1));
                order = new(64'(generator.next()));
                turn_burst($sformatf("burst turns in a random order on VCs %s", vc_list(vcs)), vcs, order,
                           real'(generator.range(0, TURN_PHASES - 1)) / TURN_PHASES, rate);
                if (rate < 0.5)
                    below++;
                lowest = (rate < lowest) ? rate : lowest;
            end
            worst = (lowest < worst) ? lowest : worst;
            $display("NOTE: burst turns in random orders on 3 to %0d VCs: lowest rate %0.4f, %0d below 0.5", board.num_vcs, lowest,
                     below);
            $display("FIGURE burst_turn_decisions_per_cycle %0.4f", worst);
        endtask

        // SKIPPED TWO-WORD BACKLOG
        // Single-word packets of VCs 1 and up, first alone and then two after each word of VC 0,
        // keep the route queue full while VC 0 sends R / 2 - 1 two-word packets, so that most
        // headers of VC 0 skip the queue. VC 0 gets no grant until its region is full and the other
        // VCs have drained. Then its grants come three cycles after each request, and its backlog
        // must leave one word a cycle, counted as for the one-VC crossbar figure from its first
        // word to its last.
        task automatic skipped_backlog_case(int lead, output real rate);
            string name;
            packet_record backlog [$];
            int count;
            int other;
            int first_send;
            int last_send;
            int words;
            int skipped;
            int deadline;
            bit busy;
            name = "skipped two-word backlog";
            grant_mode = GRANT_PROMPT;
            grant_latency = 3;
            wait_quiet(8000);
            wait_credits_settled(2000);
            grant_hold[0] = 1'b1;
            script_stalls = 0;
            count = (board.region - 1) / 2;
            other = 1;
            for (int index = 0; index < lead; index++) begin
                queue_packet(data_packet(other, random_header() & ~32'h1f00_0000, 1));
                link_script.push_back(other);
                other = other % (board.num_vcs - 1) + 1;
            end
            for (int index = 0; index < count; index++) begin
                backlog.push_back(data_packet(0, random_header() & ~32'h1f00_0000, 2));
                queue_packet(backlog[index]);
                for (int word = 0; word < 2; word++) begin
                    link_script.push_back(0);
                    repeat (2) begin
                        queue_packet(data_packet(other, random_header() & ~32'h1f00_0000, 1));
                        link_script.push_back(other);
                        other = other % (board.num_vcs - 1) + 1;
                    end
                end
            end
            first_send = cycle;
            script_only = 1'b1;
            wait_script_done(4000, 1'b0);
            script_only = 1'b0;
            last_send = cycle;
            if (script_stalls != 0)
                board.fail($sformatf("%s: %0d scripted link cycles held for credits", name, script_stalls));

            // other VCs drain while VC 0 holds its backlog
            deadline = cycle + 8000;
            busy = 1'b1;
            while (busy) begin
                @(core_tick);
                busy = board.in_packet || board.outstanding_on(0) < 2 * count;
                for (int v = 1; v < MAX_VCS; v++)
                    busy = busy || board.outstanding_on(v) > 0 || board.requests[v].size() > 0;
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: the other VCs did not drain, or VC 0 holds %0d of its %0d words", name,
                                         board.outstanding_on(0), 2 * count));
                    stop_run();
                end
            end
            wait_cycles(60);

            // drain of VC 0
            grant_hold[0] = 1'b0;
            deadline = cycle + 2000;
            while (backlog[count - 1].tail_cycle < 0) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: the backlog of VC 0 did not leave within 2000 cycles", name));
                    stop_run();
                end
            end
            words = 2 * count;
            rate = real'(words) / real'(backlog[count - 1].tail_cycle - backlog[0].first_cycle + 1);
            skipped = fewest_skipped(first_send, last_send);
            $display("NOTE: %s after %0d headers of other VCs: %0d words of VC 0 left from cycle %0d to %0d, %0.4f words per cycle, at least %0d headers found the route queue full",
                     name, lead, words, backlog[0].first_cycle, backlog[count - 1].tail_cycle, rate, skipped);
            if (skipped < 1)
                board.fail($sformatf("%s: no header needs to have skipped the route queue, so the rate went untested", name));
            if (rate < 1.0)
                board.fail($sformatf("%s: two-word packets of VC 0 whose headers skipped the route queue left at %0.4f words per cycle, not 1",
                                     name, rate));
        endtask

        task automatic run_skipped_backlog();
            int leads [$];
            real rate;
            real worst;
            worst = 1.0;
            leads = '{126, 168, 210};
            foreach (leads[index]) begin
                skipped_backlog_case(leads[index], rate);
                worst = (rate < worst) ? rate : worst;
            end
            $display("NOTE: figure skipped_backlog_xbar_words_per_cycle = %0.4f (worst of %0d rounds, words of VC 0 over the cycles from its first to its last)",
                     worst, leads.size());
        endtask

        // DOUBLE RESET
        // VC 0 holds R - 1 words, its last packet open, and gets no grant. A receive reset closes
        // that packet in the kept slot, so the balance starts at -1. Then words leave one at a
        // time, the upstream opens a packet with every credit it gets, and a second receive reset
        // follows. With one word gone the upstream never gets a credit and the second reset needs
        // no closing word. With two gone it gets one, opens a packet, and the second closing word
        // needs a slot while the first is still buffered.
        bit eager_upstream = 1'b0;
        int eager_headers = 0;

        task automatic eager_sender();
            forever begin
                @(rx_tick);
                if (eager_upstream && upstream_credits[0] > 0 && link_queue[0].size() == 0) begin
                    packet_record packet;
                    packet = data_packet(0, fixed_header(45 + eager_headers % 19), 4);
                    packet.send_limit = 1;
                    queue_packet(packet);
                    eager_headers++;
                end
            end
        endtask

        function automatic logic [31:0] fixed_header(int route_port);
            logic [11:0] own;
            own = board.state.self_coord;
            return make_header(int'(own[3:0]), int'(own[7:4]), int'(own[11:8]), route_port - 45, 0, 0, 0, 0);
        endfunction

        task automatic release_words(int count);
            packet_record packet;
            for (int index = 0; index < count; index++) begin
                packet = board.expected[0][0].packet;
                manual_grants.push_back(0);
                wait_words_out(packet, 1, "double reset");
            end
        endtask

        task automatic double_reset_round(int leaving);
            string name;
            packet_record open_packet;
            int first_eager;
            name = $sformatf("double reset, %0d words out between the resets", leaving);
            grant_mode = GRANT_PROMPT;
            wait_quiet(5000);
            wait_credits_settled(2000);
            expect_credits(0, board.region - 1, name, "at the start");
            grant_mode = GRANT_MANUAL;
            for (int index = 0; index < board.region - 2; index++)
                queue_packet(data_packet(0, fixed_header(45 + index % 19), 1));
            open_packet = data_packet(0, fixed_header(60), 3);
            open_packet.send_limit = 1;
            queue_packet(open_packet);
            while (open_packet.words_sent == 0)
                @(core_tick);
            wait_cycles(80);
            expect_credits(0, 0, name, "with R - 1 words buffered");

            pulse_rx_reset(4.1 * RX_PERIOD);
            wait_ready(READY_WAIT);
            wait_credits_settled(2000);
            expect_credits(0, 0, name, "after the first rise, with the closing word in the kept slot");
            first_eager = eager_headers;
            eager_upstream = 1'b1;
            release_words(leaving);
            wait_cycles(40);
            wait_credits_settled(2000);
            wait_cycles(2 * int'(return_delay / period) + 40);
            expect_credits(0, leaving - 1 - (eager_headers - first_eager), name, "with the words gone and the new headers sent");
            if (eager_headers - first_eager != leaving - 1)
                board.fail($sformatf("%s: the upstream opened %0d packets, not %0d", name, eager_headers - first_eager, leaving - 1));

            pulse_rx_reset(4.1 * RX_PERIOD);
            eager_upstream = 1'b0;
            wait_ready(READY_WAIT);
            wait_credits_settled(2000);
            expect_credits(0, 0, name, "after the second rise");
            grant_mode = GRANT_PROMPT;
            wait_quiet(5000);
            wait_credits_settled(2000);
            expect_credits(0, board.region - 1, name, "once every word and closing word left");
            $display("NOTE: case %s: %0d packets opened between the resets, credits correct throughout", name,
                     eager_headers - first_eager);
        endtask

        task automatic run_double_reset();
            grant_mode = GRANT_PROMPT;
            bus_mode = BUS_QUIET;
            fork
                eager_sender();
            join_none
            double_reset_round(1);
            double_reset_round(2);
        endtask

        // Three buffered packets granted one a cycle, so that the second and third are held in
        // advance. Each must start in the cycle after the tail before it, also when the third is
        // in the VC of the first and its head comes from memory behind it.
        task automatic advance_case();
            int vcs [3];
            int lengths [3];
            int rounds;
            packet_record packets [3];
            grant_mode = GRANT_PROMPT;
            wait_quiet(3000);
            wait_credits_settled(2000);
            rounds = 0;
            for (int pattern = 0; pattern < 4; pattern++) begin
                int known [3];
                case (pattern)
                    0: vcs = '{0, 1, 0};
                    1: vcs = '{2, 2, 2};
                    2: vcs = '{3, 4, 5};
                    default: vcs = '{5, 1, 5};
                endcase
                for (int shape = 0; shape < 4; shape++) begin
                    lengths = '{(shape < 2) ? 1 : 6, 1 + shape % 2, 1 + shape % 2};
                    grant_mode = GRANT_MANUAL;
                    for (int index = 0; index < 3; index++) begin
                        known[index] = board.request_log[vcs[index]].size();
                        packets[index] = data_packet(vcs[index], fixed_header(45 + index), lengths[index]);
                        queue_packet(packets[index]);
                    end
                    for (int index = 0; index < 3; index++) begin
                        request_record entry;
                        wait_request(vcs[index], known[index] + ((index == 2 && vcs[2] == vcs[0]) ? 1 : 0)
                                                              + ((index == 2 && vcs[2] == vcs[1]) ? 1 : 0)
                                                              + ((index == 1 && vcs[1] == vcs[0]) ? 1 : 0), entry);
                    end
                    wait_cycles(40);
                    for (int index = 0; index < 3; index++)
                        manual_grants.push_back(vcs[index]);
                    wait_words_out(packets[2], lengths[2], "three granted packets");
                    for (int index = 1; index < 3; index++)
                        if (packets[index].first_cycle != packets[index-1].tail_cycle + 1)
                            board.fail($sformatf("three granted packets on VCs %0d %0d %0d: packet %0d started %0d cycles after the tail before it",
                                                 vcs[0], vcs[1], vcs[2], index + 1, packets[index].first_cycle - packets[index-1].tail_cycle));
                    rounds++;
                end
            end
            grant_mode = GRANT_PROMPT;
            wait_quiet(3000);
            $display("NOTE: case three granted packets: %0d rounds, second and third started after the tail before them", rounds);
        endtask

        // LATE GRANTS
        // Two packets of one VC and one of another are granted in consecutive cycles, in each
        // order, with every word buffered long before. Three single-word leads can take the
        // granted places first, on a third VC or on the VC of either packet, where they also
        // hold back the requests behind them until their grants let them out. The three grants
        // start once each is due a set number of cycles after its request and after the tail
        // that freed its place.
        int late_checked = 0;
        int late_rounds = 0;
        int late_distance [5];                   // request to grant of the three, 1 to 4 cycles and more

        function automatic void late_fail(string text);
            if (board.errors >= MAX_PRINTED_ERRORS)
                $display("MISMATCH cycle %0d: %s", cycle, text);
            board.fail(text);
        endfunction

        task automatic late_grant_round(int order, int first_vc, int second_vc, int length, int lead_vc, int latency);
            int vcs [3];
            int count [MAX_VCS];
            string name;
            packet_record packets [3];
            packet_record in_order [$];
            case (order)
                0: vcs = '{first_vc, second_vc, first_vc};
                1: vcs = '{first_vc, first_vc, second_vc};
                default: vcs = '{second_vc, first_vc, first_vc};
            endcase
            name = $sformatf("late grants %s on VCs %0d %0d %0d, %0d words each, %s, grants due %0d cycles after request and tail",
                             (order == 0) ? "A B A" : (order == 1) ? "A A B" : "B A A", vcs[0], vcs[1], vcs[2], length,
                             (lead_vc < 0) ? "no leads" : $sformatf("three leads on VC %0d", lead_vc), latency);
            grant_mode = GRANT_MANUAL;

            // one header every three link cycles, so that none skips the route queue
            script_only = 1'b1;
            for (int index = 0; index < 3 && lead_vc >= 0; index++) begin
                in_order.push_back(data_packet(lead_vc, fixed_header(55 + index), 1));
                queue_packet(in_order[$]);
                link_script.push_back(lead_vc);
                link_script.push_back(-1);
                link_script.push_back(-1);
            end
            for (int index = 0; index < 3; index++) begin
                packets[index] = data_packet(vcs[index], fixed_header(45 + index), length);
                queue_packet(packets[index]);
                in_order.push_back(packets[index]);
                for (int word = 0; word < length; word++)
                    link_script.push_back(vcs[index]);
                link_script.push_back(-1);
                link_script.push_back(-1);
            end
            wait_script_done(3000);
            script_only = 1'b0;

            // every request that three waiting ones allow
            for (int v = 0; v < MAX_VCS; v++)
                count[v] = 0;
            foreach (in_order[index])
                count[in_order[index].vc]++;
            wait_cycles(BUFFERED_MARGIN + 4);
            for (int v = 0; v < MAX_VCS; v++)
                if (board.waiting(v) != ((count[v] > 3) ? 3 : count[v])) begin
                    board.fail($sformatf("%s: %0d requests wait on VC %0d before the grants, not %0d", name, board.waiting(v), v,
                                         (count[v] > 3) ? 3 : count[v]));
                    stop_run();
                end

            grant_latency = latency;
            for (int index = 0; index < in_order.size() - 3; index++)
                manual_grants.push_back(in_order[index].vc);
            for (int index = 0; index < 3; index++)
                grant_block.push_back(vcs[index]);
            grant_mode = GRANT_ORDERED;
            wait_words_out(packets[2], length, name);
            grant_mode = GRANT_MANUAL;

            // each packet granted before the tail ahead of it starts right after that tail
            for (int index = 1; index < in_order.size(); index++) begin
                packet_record ahead;
                packet_record packet;
                ahead = in_order[index-1];
                packet = in_order[index];
                if (packet.grant_cycle < ahead.tail_cycle) begin
                    late_checked++;
                    if (packet.first_cycle != ahead.tail_cycle + 1)
                        late_fail($sformatf("%s: packet %0d of %0d (VC %0d, requested in cycle %0d, granted in cycle %0d) started in cycle %0d, %0d cycles after the tail of packet %0d (VC %0d, granted in cycle %0d) in cycle %0d",
                                            name, index + 1, in_order.size(), packet.vc, packet.request_cycle, packet.grant_cycle,
                                            packet.first_cycle, packet.first_cycle - ahead.tail_cycle, index, ahead.vc,
                                            ahead.grant_cycle, ahead.tail_cycle));
                end
            end
            if (packets[1].grant_cycle != packets[0].grant_cycle + 1 || packets[2].grant_cycle != packets[1].grant_cycle + 1)
                late_fail($sformatf("%s: the three grants came in cycles %0d %0d %0d, not in consecutive cycles (requests in %0d %0d %0d)",
                                    name, packets[0].grant_cycle, packets[1].grant_cycle, packets[2].grant_cycle,
                                    packets[0].request_cycle, packets[1].request_cycle, packets[2].request_cycle));
            for (int index = 0; index < 3; index++) begin
                int distance;
                distance = packets[index].grant_cycle - packets[index].request_cycle;
                late_distance[(distance > 4) ? 4 : distance - 1]++;
            end
            late_rounds++;
        endtask

        task automatic late_grant_case();
            int first_vc;
            int second_vc;
            int third_vc;
            int saved_latency;
            first_vc = board.num_vcs - 1;
            second_vc = 1;
            third_vc = 3;
            saved_latency = grant_latency;
            for (int index = 0; index < 5; index++)
                late_distance[index] = 0;
            $display("NOTE: case late grants started in cycle %0d", cycle);
            grant_mode = GRANT_PROMPT;
            wait_quiet(3000);
            wait_credits_settled(2000);
            for (int lead = 0; lead < 4; lead++)
                for (int order = 0; order < 3; order++)
                    for (int length = 1; length < 3; length++)
                        for (int latency = 1; latency < 4; latency++) begin
                            int lead_vc;
                            case (lead)
                                0: lead_vc = -1;
                                1: lead_vc = third_vc;
                                2: lead_vc = first_vc;
                                default: lead_vc = second_vc;
                            endcase
                            if (lead > 0 || latency == 1)
                                late_grant_round(order, first_vc, second_vc, length, lead_vc, latency);
                        end
            grant_latency = saved_latency;
            grant_mode = GRANT_PROMPT;
            wait_quiet(3000);
            if (late_checked < 2 * late_rounds)
                board.fail($sformatf("case late grants: only %0d packets of %0d rounds were granted before the tail ahead of them",
                                     late_checked, late_rounds));
            $display("NOTE: case late grants: %0d rounds, %0d packets granted before the tail ahead of them checked, request to grant of the three %0d, %0d, %0d, %0d and %0d times 1, 2, 3, 4 and more cycles",
                     late_rounds, late_checked, late_distance[0], late_distance[1], late_distance[2], late_distance[3],
                     late_distance[4]);
        endtask

        // KNOWN LENGTHS
        // On every VC three single-word packets hold the requests while a packet of nine to sixteen
        // words arrives whole behind them, so its request leaves after its tail was written. Its
        // length must then be 0 or the number of words that leave, which the scoreboard checks.
        task automatic known_length_case();
            packet_record long_packets [$];
            int stated;
            grant_mode = GRANT_PROMPT;
            wait_quiet(5000);
            wait_credits_settled(2000);
            grant_mode = GRANT_HOLD;
            for (int v = 0; v < board.num_vcs; v++) begin
                for (int index = 0; index < 3; index++)
                    queue_packet(data_packet(v, random_header() & ~32'h1f00_0000, 1));
                long_packets.push_back(data_packet(v, random_header() & ~32'h1f00_0000, 9 + (3 * v) % 8));
                queue_packet(long_packets[v]);
            end
            while (!link_idle())
                @(core_tick);
            wait_cycles(BUFFERED_MARGIN);
            grant_mode = GRANT_PROMPT;
            wait_quiet(5000);
            stated = 0;
            foreach (long_packets[index])
                if (long_packets[index].request_length != 0)
                    stated++;
            $display("NOTE: case known lengths: %0d of %0d packets of 9 to 16 words requested with their length", stated,
                     long_packets.size());
        endtask

        // HOLD PHASES
        // Terminal traffic of one to eight words on every VC right after the start, with an
        // allocator that grants at random within a few cycles and toggles the hold of one VC
        // after another. A word counts as buffered 16 cycles after it was on the link pins,
        // twice the 7 ns or so that the block's input register, FIFO and synchronizer take
        // (interface specification, Credit flow), so the scoreboard holds each packet granted in
        // advance and each packet buffered whole to its rule far closer to the link than
        // elsewhere. The traffic comes from a generator value of its own, set before the start
        // (HOLD_ADVANCE and HOLD_GAP), which at eight VCs meets the order that the phase is for:
        // a packet granted in advance behind a one-word packet of another VC that followed a
        // packet of its own VC, or a buffered packet granted one cycle before such a tail. The
        // phase fails when that order did not occur, since the rule then went unchecked.
        task automatic run_hold_phases(bit gap_order);
            int first_advance;
            int first_late;
            int reached;
            first_advance = board.advance_after_single;
            first_late = board.late_after_single;
            board.buffered_margin = 16;
            partitions.delete();
            partitions.push_back(generator.range(0, 15));
            common_setup(1'b0);
            aligned_percent = 100;
            bus_mode = BUS_REFRESH;
            feed_shortest = 1;
            feed_longest = generator.range(2, 8);
            link_gap_percent = generator.range(0, 30);
            link_stay_percent = generator.range(0, 90);
            feed_enable = 1'b1;
            grant_mode = GRANT_RANDOM;
            grant_delay_max = generator.range(0, 6);
            $display("NOTE: hold phases started in cycle %0d", cycle);
            while (cycle < HOLD_UNTIL) begin
                int vc;
                vc = generator.range(0, board.num_vcs - 1);
                grant_hold[vc] = !grant_hold[vc];
                if (generator.chance(30))
                    grant_delay_max = generator.range(0, 6);
                wait_cycles(generator.range(50, 400));
            end
            for (int v = 0; v < MAX_VCS; v++)
                grant_hold[v] = 1'b0;
            feed_enable = 1'b0;
            wait_quiet(20000);
            board.buffered_margin = BUFFERED_MARGIN;
            aligned_percent = 30;
            link_gap_percent = 0;
            link_stay_percent = 50;
            grant_mode = GRANT_PROMPT;
            reached = gap_order ? board.late_after_single - first_late : board.advance_after_single - first_advance;
            $display("NOTE: hold phases: %0d packets granted in advance and %0d buffered packets granted a cycle before the tail ahead, each behind a one-word packet of another VC, checked up to cycle %0d",
                     board.advance_after_single - first_advance, board.late_after_single - first_late, cycle);
            if (reached == 0)
                board.fail($sformatf("hold phases: no %s behind a one-word packet of another VC, so the rule went unchecked",
                                     gap_order ? "buffered packet granted a cycle before the tail ahead" : "packet granted in advance"));
        endtask

        // ROUTED PACKET BEHIND TWO WAITING REQUESTS
        // Packets A (two words), B and X (seven words each) to terminal ports are requested on
        // one VC and wait, since the allocator grants nothing on it. Then 24 single-word
        // packets of another VC go back to back ahead of packets C (five words) and D (one
        // word) of the first VC, so that C is routed only after its tail and D's have arrived.
        // Once A alone is granted, C is routed, whole and the oldest unrequested packet of a VC
        // with two requests waiting, so it must be requested with its length within the nine
        // cycles that the specification allows a request without contention.
        localparam int WAITING_LIMIT = 9;

        task automatic two_waiting_case(int vc, int other_vc);
            string name;
            request_record entry;
            int known_requests;
            int grant_cycle;
            int deadline;
            name = $sformatf("directed test request behind two waiting on VC %0d", vc);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            known_requests = board.request_log[vc].size();
            grant_hold[vc] = 1'b1;
            script_stalls = 0;
            script_only = 1'b1;

            // A, B and X requested and waiting
            queue_packet(data_packet(vc, fixed_header(45), 2));
            queue_packet(data_packet(vc, fixed_header(46), 7));
            queue_packet(data_packet(vc, fixed_header(47), 7));
            for (int word = 0; word < 16; word++)
                link_script.push_back(vc);
            wait_script_done(1000);
            deadline = cycle + 300;
            while (board.waiting(vc) < 3) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: %0d of A, B and X requested", name, board.waiting(vc)));
                    stop_run();
                end
            end
            wait_cycles(20);

            // another VC's headers ahead of C and D
            for (int index = 0; index < 24; index++) begin
                queue_packet(data_packet(other_vc, fixed_header(48 + index % 12), 1));
                link_script.push_back(other_vc);
            end
            queue_packet(data_packet(vc, fixed_header(60), 5));
            queue_packet(data_packet(vc, fixed_header(61), 1));
            for (int word = 0; word < 6; word++)
                link_script.push_back(vc);
            wait_script_done(1000);
            script_only = 1'b0;
            if (script_stalls != 0)
                board.fail($sformatf("%s: %0d scripted link cycles held for credits", name, script_stalls));
            wait_cycles(300);
            if (board.outstanding_on(other_vc) != 0 || board.request_log[vc].size() != known_requests + 3)
                board.fail($sformatf("%s: %0d words of VC %0d buffered and %0d requests on VC %0d before the grant, not 0 and 3", name,
                                     board.outstanding_on(other_vc), other_vc, board.request_log[vc].size() - known_requests, vc));

            // A alone granted
            grant_mode = GRANT_MANUAL;
            manual_grants.push_back(vc);
            while (manual_grants.size() > 0)
                @(core_tick);
            grant_cycle = board.request_log[vc][known_requests].grant_cycle;
            deadline = grant_cycle + 300;
            while (board.request_log[vc].size() < known_requests + 4 && cycle < deadline)
                @(core_tick);
            if (board.request_log[vc].size() < known_requests + 4) begin
                board.fail($sformatf("%s: C (routed, 5 words, all buffered) not requested in the %0d cycles after A's grant in cycle %0d",
                                     name, deadline - grant_cycle, grant_cycle));
            end else begin
                entry = board.request_log[vc][known_requests + 3];
                if (entry.cycle - grant_cycle > WAITING_LIMIT || entry.length != 5)
                    board.fail($sformatf("%s: C requested %0d cycles after A's grant in cycle %0d with length %0d, not within %0d with length 5",
                                         name, entry.cycle - grant_cycle, grant_cycle, entry.length, WAITING_LIMIT));
                else
                    $display("NOTE: %s: C requested %0d cycles after A's grant, with length 5", name, entry.cycle - grant_cycle);
            end
            grant_hold[vc] = 1'b0;
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
        endtask

        task automatic run_two_waiting();
            two_waiting_case(2, 5);
            two_waiting_case(board.num_vcs - 1, 0);
        endtask

        // ROUTED PACKET BEHIND A HELD PACKET THAT FILLS THE LOOK-AHEAD
        // Single-word packets W1 to W3 to terminal ports are requested on one VC and wait, as
        // the allocator grants nothing on it. Then P1 to P3 (one word each), A (20 words) and
        // B (two words) go back to back, so that B is routed and whole while it is four
        // packets past the VC's next request. W1 to W3 and P1 to P3 are then granted and A is
        // held, so A is the only request waiting and its words fill the look-ahead's sixteen
        // entries of the VC. B is routed, whole and the oldest unrequested packet, so it must be
        // requested with its length within the nine cycles that the specification allows a
        // request without contention, counted from A's request.
        localparam int LOOKAHEAD_DEPTH = 16;
        localparam int LONG_WORDS = LOOKAHEAD_DEPTH + 4;

        task automatic full_lookahead_case(int vc);
            string name;
            packet_record early [$];
            packet_record long_packet;
            packet_record last_packet;
            request_record entry;
            int known_requests;
            int long_request;
            int deadline;
            name = $sformatf("directed test request behind a held packet that fills the look-ahead on VC %0d", vc);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            expect_credits(vc, board.region - 1, name, "at the start");
            known_requests = board.request_log[vc].size();
            grant_hold[vc] = 1'b1;
            script_stalls = 0;
            script_only = 1'b1;

            // W1 to W3 requested and waiting
            for (int index = 0; index < 3; index++) begin
                early.push_back(data_packet(vc, fixed_header(45 + index), 1));
                queue_packet(early[index]);
                link_script.push_back(vc);
            end
            wait_script_done(1000);
            deadline = cycle + 300;
            while (board.waiting(vc) < 3) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: order not reached, %0d of W1 to W3 requested", name, board.waiting(vc)));
                    stop_run();
                end
            end

            // P1 to P3, A and B
            for (int index = 3; index < 6; index++) begin
                early.push_back(data_packet(vc, fixed_header(45 + index), 1));
                queue_packet(early[index]);
                link_script.push_back(vc);
            end
            long_packet = data_packet(vc, fixed_header(51), LONG_WORDS);
            last_packet = data_packet(vc, fixed_header(52), 2);
            queue_packet(long_packet);
            queue_packet(last_packet);
            for (int word = 0; word < LONG_WORDS + 2; word++)
                link_script.push_back(vc);
            wait_script_done(1000);
            script_only = 1'b0;
            if (script_stalls != 0)
                board.fail($sformatf("%s: order not reached, %0d scripted link cycles held for credits", name, script_stalls));
            wait_cycles(300);
            if (board.request_log[vc].size() != known_requests + 3) begin
                board.fail($sformatf("%s: order not reached, %0d requests on VC %0d before the grants, not 3", name,
                                     board.request_log[vc].size() - known_requests, vc));
                stop_run();
            end

            // W1 to W3 and P1 to P3 granted, A held
            grant_mode = GRANT_MANUAL;
            for (int index = 0; index < 6; index++)
                manual_grants.push_back(vc);
            deadline = cycle + 300;
            while (manual_grants.size() > 0 || early[5].tail_cycle < 0 || board.request_log[vc].size() < known_requests + 7) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: order not reached, %0d of 6 grants given, P3 %s, %0d of W1 to W3, P1 to P3 and A requested",
                                         name, 6 - manual_grants.size(), (early[5].tail_cycle < 0) ? "not left" : "left",
                                         board.request_log[vc].size() - known_requests));
                    stop_run();
                end
            end
            for (int index = 0; index < 7; index++)
                if (board.request_log[vc][known_requests + index].port != 45 + index) begin
                    board.fail($sformatf("%s: request %0d on VC %0d for port %0d, not %0d", name, index + 1, vc,
                                         board.request_log[vc][known_requests + index].port, 45 + index));
                    stop_run();
                end
            long_request = board.request_log[vc][known_requests + 6].cycle;
            $display("NOTE: %s: P3 requested in cycle %0d, A in cycle %0d with length %0d, P3's tail left in cycle %0d", name,
                     board.request_log[vc][known_requests + 5].cycle, long_request,
                     board.request_log[vc][known_requests + 6].length, early[5].tail_cycle);

            // B requested behind A alone
            deadline = long_request + 300;
            while (board.request_log[vc].size() < known_requests + 8 && cycle < deadline)
                @(core_tick);
            if (board.waiting(vc) == 0 || board.oldest_waiting(vc) != board.request_log[vc][known_requests + 6])
                board.fail($sformatf("%s: order not reached, A not the oldest request waiting", name));
            if (board.request_log[vc].size() < known_requests + 8) begin
                board.fail($sformatf("%s: B (routed, 2 words, all buffered) not requested in the %0d cycles after A's request in cycle %0d, with A alone waiting",
                                     name, deadline - long_request, long_request));
            end else begin
                entry = board.request_log[vc][known_requests + 7];
                if (entry.cycle - long_request > WAITING_LIMIT || entry.length != 2 || entry.port != 52)
                    board.fail($sformatf("%s: B requested %0d cycles after A's request in cycle %0d with length %0d for port %0d, not within %0d with length 2 for port 52",
                                         name, entry.cycle - long_request, long_request, entry.length, entry.port, WAITING_LIMIT));
                else
                    $display("NOTE: %s: B requested %0d cycles after A's request, with length 2", name, entry.cycle - long_request);
            end
            grant_hold[vc] = 1'b0;
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            if (last_packet.request_cycle >= 0)
                $display("NOTE: %s: B requested in cycle %0d with length %0d, after A's first word left in cycle %0d", name,
                         last_packet.request_cycle, last_packet.request_length, long_packet.first_cycle);
        endtask

        // SKIPPED HEADERS BEHIND A FULL LOOK-AHEAD
        // W1 to W3 (one word each) are requested on one VC and wait, and A (20 words) follows, so
        // that the VC's sixteen look-ahead entries are full. Single words of the other VCs then
        // fill the route queue, and B1 to B4 (two words each) of the first VC come each word
        // between three single words of other VCs, so that their headers can skip the route queue
        // while the VC's entries are full. Once the other VCs have drained, W1 to W3 are granted
        // and A is held. B1 and B2 are whole, and must be requested behind A with their lengths.
        // Then every packet is granted and must leave once, with its own port and length.
        task automatic peek_skipped_case(int vc, int lead);
            string name;
            packet_record early [$];
            packet_record long_packet;
            packet_record behind [$];
            int known_requests;
            int long_request;
            int other;
            int first_send;
            int last_send;
            int skipped;
            int deadline;
            bit busy;
            name = $sformatf("directed test skipped headers behind a full look-ahead on VC %0d", vc);
            grant_mode = GRANT_PROMPT;
            grant_latency = 3;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            known_requests = board.request_log[vc].size();
            grant_hold[vc] = 1'b1;
            script_stalls = 0;
            script_only = 1'b1;

            // W1 to W3 requested and waiting
            for (int index = 0; index < 3; index++) begin
                early.push_back(data_packet(vc, fixed_header(45 + index), 1));
                queue_packet(early[index]);
                link_script.push_back(vc);
            end
            wait_script_done(1000);
            deadline = cycle + 300;
            while (board.waiting(vc) < 3) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: order not reached, %0d of W1 to W3 requested", name, board.waiting(vc)));
                    stop_run();
                end
            end

            // A, a full route queue, then B1 to B4 among single words of other VCs
            long_packet = data_packet(vc, fixed_header(48), LONG_WORDS);
            queue_packet(long_packet);
            for (int word = 0; word < LONG_WORDS; word++)
                link_script.push_back(vc);
            other = (vc + 1) % board.num_vcs;
            for (int index = 0; index < lead; index++) begin
                queue_packet(data_packet(other, random_header() & ~32'h1f00_0000, 1));
                link_script.push_back(other);
                other = (other + 1) % board.num_vcs;
                if (other == vc)
                    other = (other + 1) % board.num_vcs;
            end
            for (int index = 0; index < 4; index++) begin
                behind.push_back(data_packet(vc, fixed_header(49 + index), 2));
                queue_packet(behind[index]);
            end
            for (int word = 0; word < 8; word++) begin
                link_script.push_back(vc);
                repeat (3) begin
                    queue_packet(data_packet(other, random_header() & ~32'h1f00_0000, 1));
                    link_script.push_back(other);
                    other = (other + 1) % board.num_vcs;
                    if (other == vc)
                        other = (other + 1) % board.num_vcs;
                end
            end
            first_send = cycle;
            wait_script_done(4000, 1'b0);
            script_only = 1'b0;
            last_send = cycle;
            if (script_stalls != 0)
                board.fail($sformatf("%s: order not reached, %0d scripted link cycles held for credits", name, script_stalls));

            // the other VCs drain
            deadline = cycle + 8000;
            busy = 1'b1;
            while (busy) begin
                @(core_tick);
                busy = board.in_packet;
                for (int v = 0; v < MAX_VCS; v++)
                    if (v != vc)
                        busy = busy || board.outstanding_on(v) > 0 || board.requests[v].size() > 0;
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: order not reached, the other VCs did not drain", name));
                    stop_run();
                end
            end
            wait_cycles(60);
            skipped = fewest_skipped(first_send, last_send);
            if (board.request_log[vc].size() != known_requests + 3) begin
                board.fail($sformatf("%s: order not reached, %0d requests on VC %0d before the grants, not 3", name,
                                     board.request_log[vc].size() - known_requests, vc));
                stop_run();
            end

            // W1 to W3 granted, A held
            grant_mode = GRANT_MANUAL;
            for (int index = 0; index < 3; index++)
                manual_grants.push_back(vc);
            deadline = cycle + 300;
            while (manual_grants.size() > 0 || early[2].tail_cycle < 0 || board.request_log[vc].size() < known_requests + 4) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: order not reached, %0d of 3 grants given, %0d of W1 to W3 and A requested", name,
                                         3 - manual_grants.size(), board.request_log[vc].size() - known_requests));
                    stop_run();
                end
            end
            long_request = board.request_log[vc][known_requests + 3].cycle;
            $display("NOTE: %s: A requested in cycle %0d with length %0d, at least %0d headers found the route queue full",
                     name, long_request, board.request_log[vc][known_requests + 3].length, skipped);
            if (skipped < 1)
                board.fail($sformatf("%s: order not reached, no header needs to have skipped the route queue", name));

            // B1 and B2 requested behind A alone
            deadline = long_request + 300;
            while (board.request_log[vc].size() < known_requests + 6 && cycle < deadline)
                @(core_tick);
            for (int index = 0; index < 2; index++)
                if (board.request_log[vc].size() < known_requests + 5 + index)
                    board.fail($sformatf("%s: B%0d (2 words, all buffered) not requested in the %0d cycles after A's request in cycle %0d",
                                         name, index + 1, deadline - long_request, long_request));
                else if (board.request_log[vc][known_requests + 4 + index].length != 2
                         || board.request_log[vc][known_requests + 4 + index].port != 49 + index)
                    board.fail($sformatf("%s: B%0d requested in cycle %0d with length %0d for port %0d, not length 2 for port %0d",
                                         name, index + 1, board.request_log[vc][known_requests + 4 + index].cycle,
                                         board.request_log[vc][known_requests + 4 + index].length,
                                         board.request_log[vc][known_requests + 4 + index].port, 49 + index));
                else
                    $display("NOTE: %s: B%0d requested %0d cycles after A's request, with length 2", name, index + 1,
                             board.request_log[vc][known_requests + 4 + index].cycle - long_request);

            // every packet leaves
            grant_hold[vc] = 1'b0;
            grant_mode = GRANT_PROMPT;
            deadline = cycle + 3000;
            while (behind[3].tail_cycle < 0) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: B4 did not leave within 3000 cycles of the release", name));
                    stop_run();
                end
            end
            foreach (behind[index])
                if (behind[index].port != 49 + index || behind[index].request_length != 2)
                    board.fail($sformatf("%s: B%0d left with port %0d after a request with length %0d, not port %0d and length 2",
                                         name, index + 1, behind[index].port, behind[index].request_length, 49 + index));
            wait_quiet(8000);
            grant_latency = 1;
        endtask

        task automatic run_peek_skipped();
            peek_skipped_case(0, 126);
            peek_skipped_case(board.num_vcs - 1, 168);
        endtask

        // ROUTED PACKET WITH ITS TAIL UNREAD UNDER LOAD
        // W1 to W3 (one word each) are requested on one VC and wait, as the allocator grants
        // nothing on it. U1 to U3 (one word), U4 (16 words) and P (eight words) follow, so that
        // P's tail is written while P is four packets past the VC's next request and its length
        // can only come from the look-ahead's read of that entry. The other VCs then fill their
        // regions with eight-word packets to terminal ports while their grants are held. Every
        // grant is released, and the upstream keeps sending on the other VCs as fast as the link
        // and its credits allow. Once U4 is requested and fewer than three requests of the VC
        // wait, P is routed, whole and the oldest unrequested packet of a VC with no request
        // waiting, and it must be requested with length 8 while the load goes on.
        // The limit allows two passes over the 256 entries of the buffer at one sideband read a
        // cycle, one for the entries written before P's tail and one for the words that arrive
        // meanwhile, and then the nine cycles of a request without contention.
        localparam int UNREAD_TAIL_LIMIT = 2 * 256 + 9;
        localparam int UNREAD_TAIL_WORDS = 8;          // words of each packet of the load
        localparam int UNREAD_TAIL_WAIT = 4000;        // cycles from the release to P's turn

        function automatic void load_other_vcs(int vc, int length);
            for (int v = 0; v < board.num_vcs; v++)
                if (v != vc)
                    while (link_queue[v].size() < 2)
                        queue_packet(data_packet(v, fixed_header(45 + generator.range(0, 18)), length));
        endfunction

        // Pin cycle from which P may be requested: U4 requested and fewer than three requests of
        // the VC waiting. NEVER until then.
        function automatic int unread_tail_turn(int vc, int known_requests);
            request_record ahead;
            request_record last_ahead;
            int waiting;
            if (board.request_log[vc].size() < known_requests + 7)
                return NEVER;
            last_ahead = board.request_log[vc][known_requests + 6];
            waiting = 0;
            ahead = null;
            for (int index = known_requests; index < known_requests + 7; index++)
                if (!board.request_log[vc][index].granted || board.request_log[vc][index].grant_cycle > last_ahead.cycle) begin
                    if (ahead == null)
                        ahead = board.request_log[vc][index];
                    waiting++;
                end
            if (waiting < 3)
                return last_ahead.cycle;
            if (!ahead.granted)
                return NEVER;
            return ahead.grant_cycle;
        endfunction

        task automatic unread_tail_case(int vc);
            string name;
            packet_record early [$];
            packet_record last_packet;
            request_record entry;
            int known_requests;
            int tail_written;
            int released;
            int turn;
            int deadline;
            longint xbar_released;
            longint xbar_turn;
            name = $sformatf("directed test routed packet with its tail unread under load on VC %0d", vc);
            grant_mode = GRANT_PROMPT;
            grant_latency = 1;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            expect_credits(vc, board.region - 1, name, "at the start");
            known_requests = board.request_log[vc].size();
            for (int v = 0; v < MAX_VCS; v++)
                grant_hold[v] = 1'b1;
            script_stalls = 0;
            script_only = 1'b1;

            // W1 to W3 requested and waiting
            for (int index = 0; index < 3; index++) begin
                early.push_back(data_packet(vc, fixed_header(45 + index), 1));
                queue_packet(early[index]);
                link_script.push_back(vc);
            end
            wait_script_done(1000);
            deadline = cycle + 300;
            while (board.waiting(vc) < 3) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: order not reached, %0d of W1 to W3 requested", name, board.waiting(vc)));
                    stop_run();
                end
            end

            // U1 to U4 and P
            for (int index = 3; index < 7; index++) begin
                early.push_back(data_packet(vc, fixed_header(45 + index), (index == 6) ? LOOKAHEAD_DEPTH : 1));
                queue_packet(early[index]);
            end
            last_packet = data_packet(vc, fixed_header(52), 8);
            queue_packet(last_packet);
            repeat (3 + LOOKAHEAD_DEPTH + 8)
                link_script.push_back(vc);
            wait_script_done(1000);
            script_only = 1'b0;
            tail_written = cycle + BUFFERED_MARGIN;
            if (script_stalls != 0)
                board.fail($sformatf("%s: order not reached, %0d scripted link cycles held for credits", name, script_stalls));

            // the other VCs fill their regions
            deadline = cycle + 3000;
            while (!link_starved() || rx_cycle - last_send_rx_cycle < 40) begin
                load_other_vcs(vc, UNREAD_TAIL_WORDS);
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: order not reached, the other VCs did not fill their regions", name));
                    stop_run();
                end
            end
            if (board.request_log[vc].size() != known_requests + 3) begin
                board.fail($sformatf("%s: order not reached, %0d requests on VC %0d before the release, not 3", name,
                                     board.request_log[vc].size() - known_requests, vc));
                stop_run();
            end

            // every grant released under load
            for (int v = 0; v < MAX_VCS; v++)
                grant_hold[v] = 1'b0;
            released = cycle;
            xbar_released = xbar_total;
            xbar_turn = xbar_total;
            deadline = cycle + UNREAD_TAIL_WAIT;
            turn = NEVER;
            while (board.request_log[vc].size() < known_requests + 8 && cycle <= deadline) begin
                load_other_vcs(vc, UNREAD_TAIL_WORDS);
                @(core_tick);
                if (turn == NEVER) begin
                    turn = unread_tail_turn(vc, known_requests);
                    if (turn != NEVER) begin
                        deadline = turn + UNREAD_TAIL_LIMIT;
                        xbar_turn = xbar_total;
                    end
                end
            end

            // W1 to W3 and U1 to U4 in order, P's turn under load
            for (int index = 0; index < 7 && index < board.request_log[vc].size() - known_requests; index++)
                if (board.request_log[vc][known_requests + index].port != 45 + index) begin
                    board.fail($sformatf("%s: order not reached, request %0d on VC %0d for port %0d, not %0d", name, index + 1, vc,
                                         board.request_log[vc][known_requests + index].port, 45 + index));
                    stop_run();
                end
            if (turn == NEVER) begin
                board.fail($sformatf("%s: order not reached, U4 not requested with fewer than three requests waiting within %0d cycles of the release",
                                     name, UNREAD_TAIL_WAIT));
                stop_run();
            end
            if (board.request_log[vc][known_requests + 3].cycle < tail_written) begin
                board.fail($sformatf("%s: order not reached, U1 requested in cycle %0d, before P's tail was surely written in cycle %0d",
                                     name, board.request_log[vc][known_requests + 3].cycle, tail_written));
                stop_run();
            end
            if (2 * (xbar_turn - xbar_released) < turn - released) begin
                board.fail($sformatf("%s: order not reached, the crossbar carried %0d words in the %0d cycles from the release to P's turn",
                                     name, xbar_turn - xbar_released, turn - released));
                stop_run();
            end

            // P requested with its length
            if (board.request_log[vc].size() < known_requests + 8) begin
                board.fail($sformatf("%s: P (routed, eight words, all buffered) not requested in the %0d cycles after its turn in cycle %0d, while the crossbar carried %0d words",
                                     name, UNREAD_TAIL_LIMIT, turn, xbar_total - xbar_turn));
            end else begin
                entry = board.request_log[vc][known_requests + 7];
                if (entry.cycle - turn > UNREAD_TAIL_LIMIT || entry.length != 8 || entry.port != 52)
                    board.fail($sformatf("%s: P requested %0d cycles after its turn in cycle %0d, with length %0d for port %0d, not within %0d with length 8 for port 52",
                                         name, entry.cycle - turn, turn, entry.length, entry.port, UNREAD_TAIL_LIMIT));
                else
                    $display("NOTE: %s: P requested %0d cycles after its turn in cycle %0d, with length 8, the crossbar carrying %0d words meanwhile",
                             name, entry.cycle - turn, turn, xbar_total - xbar_turn);
            end
            wait_quiet(20000);
        endtask

        task automatic run_unread_tail();
            unread_tail_case(2);
            unread_tail_case(board.num_vcs - 1);
        endtask

        // SKIPPED HEADERS OF VC 0 UNDER LOAD
        // VCs 1 and up send single-word packets to terminal ports as fast as the link and their
        // credits allow, in random order of VCs, and the allocator grants every request one cycle
        // after it and after the tail that freed its place. VC 0's grants are held, and three
        // single-word packets to terminal port 1 come on VC 0, one or two link cycles apart. Each
        // must be requested within the progress bound of the routing (progress_bound), counted
        // from its arrival and from the request before it, while the load goes on.
        // VC 0's headers skip the route queue only when they find it full. Under a steady load of
        // this kind every busy VC skips the queue and it stays empty, so each round starts the
        // load on the lower VCs alone and lets the last three VCs join after LOADED_WARM cycles.
        // Their headers fill the queue again, and VC 0's packets come 5 to 40 cycles after the
        // join. Only some rounds meet the queue full, so the test runs up to LOADED_ROUNDS.
        localparam int LOADED_ROUNDS = 24;
        localparam int LOADED_WARM = 600;
        localparam int JOINING_VCS = 3;

        function automatic void load_single_words(int highest);
            for (int v = 1; v <= highest; v++)
                while (link_queue[v].size() < 2)
                    queue_packet(data_packet(v, fixed_header(45 + generator.range(0, 18)), 1));
        endfunction

        task automatic load_cycles(int count, int highest);
            repeat (count) begin
                load_single_words(highest);
                @(core_tick);
            end
        endtask

        function automatic int other_requests();
            int total;
            total = 0;
            for (int v = 1; v < board.num_vcs; v++)
                total += board.request_log[v].size();
            return total;
        endfunction

        task automatic skipped_under_load_round(string name, int round, inout int worst [3], output bit failed);
            string which [3];
            packet_record packets [3];
            int known_requests;
            int others;
            int since;
            int gap;
            which = '{"first", "second", "third"};
            failed = 1'b0;
            wait_quiet(20000);

            // the lower VCs, then all
            load_cycles(LOADED_WARM, board.num_vcs - 1 - JOINING_VCS);
            load_cycles(generator.range(5, 40), board.num_vcs - 1);

            // VC 0's packets among the load
            grant_hold[0] = 1'b1;
            known_requests = board.request_log[0].size();
            gap = generator.range(1, 2);
            for (int index = 0; index < 3; index++) begin
                packets[index] = data_packet(0, fixed_header(46), 1);
                queue_packet(packets[index]);
                link_script.push_back(0);
                if (index < 2)
                    repeat (gap)
                        link_script.push_back(-1);
            end
            while (packets[2].words_sent == 0)
                load_cycles(1, board.num_vcs - 1);

            // each requested in time
            for (int index = 0; index < 3 && !failed; index++) begin
                since = packets[index].send_cycle + PROGRESS_ARRIVAL;
                if (index > 0 && board.request_log[0][known_requests + index - 1].cycle > since)
                    since = board.request_log[0][known_requests + index - 1].cycle;
                others = other_requests();
                while (board.request_log[0].size() <= known_requests + index && cycle <= since + progress_bound())
                    load_cycles(1, board.num_vcs - 1);
                if (board.request_log[0].size() <= known_requests + index) begin
                    board.fail($sformatf("%s: round %0d, the %s packet of VC 0 (one word, on the link pins in cycle %0d) not requested in the %0d cycles from cycle %0d, while the other VCs sent %0d requests",
                                         name, round + 1, which[index], packets[index].send_cycle, progress_bound(), since,
                                         other_requests() - others));
                    failed = 1'b1;
                end else begin
                    request_record entry;
                    entry = board.request_log[0][known_requests + index];
                    if (entry.port != 46 || entry.length != 1) begin
                        board.fail($sformatf("%s: round %0d, the %s packet of VC 0 requested for port %0d with length %0d, not port 46 and length 1",
                                             name, round + 1, which[index], entry.port, entry.length));
                        failed = 1'b1;
                    end
                    if (entry.cycle - since > worst[index])
                        worst[index] = entry.cycle - since;
                end
            end
            grant_hold[0] = 1'b0;
        endtask

        task automatic run_skipped_under_load();
            string name;
            int worst [3];
            int rounds;
            bit failed;
            name = "directed test skipped headers of VC 0 under load on the other VCs";
            grant_mode = GRANT_PROMPT;
            grant_latency = 1;
            link_stay_percent = 0;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            worst = '{0, 0, 0};
            failed = 1'b0;
            rounds = 0;
            while (rounds < LOADED_ROUNDS && !failed) begin
                skipped_under_load_round(name, rounds, worst, failed);
                rounds++;
            end
            link_stay_percent = 50;
            wait_quiet(20000);
            $display("NOTE: %s: %0d rounds, the three packets requested at most %0d, %0d and %0d cycles after their turns",
                     name, rounds, worst[0], worst[1], worst[2]);
        endtask

        task automatic run_full_lookahead();
            full_lookahead_case(3);
            full_lookahead_case(board.num_vcs - 1);
        endtask

        // FULL REGION ON ONE VC
        // Single-word packets to terminal ports fill one VC's region at the full link rate,
        // and the allocator grants each request 120 cycles after it and after the tail that
        // freed its place. The first three are requested and wait while the rest are routed,
        // up to R - 2 packets ahead of the VC's next request (40 at six VCs). Every packet
        // must be requested once, in order, with its own port.
        localparam int SLOW_GRANT = 120;

        task automatic region_burst_case(int vc, int count);
            string name;
            packet_record burst [$];
            int known_requests;
            int deadline;
            int saved_latency;
            name = $sformatf("directed test region burst of %0d packets on VC %0d", count, vc);
            saved_latency = grant_latency;
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            expect_credits(vc, board.region - 1, name, "at the start");
            known_requests = board.request_log[vc].size();
            grant_latency = SLOW_GRANT;
            script_stalls = 0;
            for (int index = 0; index < count; index++) begin
                burst.push_back(data_packet(vc, fixed_header(45 + index % 19), 1));
                queue_packet(burst[index]);
                link_script.push_back(vc);
            end
            script_only = 1'b1;
            wait_script_done(1000);
            script_only = 1'b0;
            if (script_stalls != 0)
                board.fail($sformatf("%s: %0d link cycles held for credits", name, script_stalls));

            deadline = cycle + count * SLOW_GRANT + 2000;
            while (burst[count - 1].tail_cycle < 0) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: the last packet did not leave within %0d cycles", name, deadline - cycle));
                    stop_run();
                end
            end
            grant_latency = saved_latency;

            // one request a packet, in order, each with its packet's port
            if (board.request_log[vc].size() - known_requests != count)
                board.fail($sformatf("%s: %0d requests for %0d packets", name, board.request_log[vc].size() - known_requests, count));
            foreach (burst[index]) begin
                if (burst[index].port != 45 + index % 19)
                    board.fail($sformatf("%s: packet %0d of %0d left with port %0d, not %0d", name, index + 1, count,
                                         burst[index].port, 45 + index % 19));
                if (index > 0 && burst[index].request_cycle <= burst[index - 1].request_cycle)
                    board.fail($sformatf("%s: packet %0d of %0d requested in cycle %0d, packet %0d in cycle %0d", name, index + 1,
                                         count, burst[index].request_cycle, index, burst[index - 1].request_cycle));
            end
            $display("NOTE: %s: requests from cycle %0d to %0d, last tail in cycle %0d", name, burst[0].request_cycle,
                     burst[count - 1].request_cycle, burst[count - 1].tail_cycle);
        endtask

        // A burst of 36 packets and one of the whole region, R - 1 (41 at six VCs, 31 at eight).
        task automatic run_region_burst();
            int count;
            count = (board.region - 1 < 36) ? board.region - 1 : 36;
            region_burst_case(1, count);
            region_burst_case(board.num_vcs - 1, board.region - 1);
        endtask

        // ROUTE OF A PACKET BEHIND EIGHT CLOSED PACKETS
        // Single-word packets of another VC go back to back ahead of packet P (two words) and
        // packets P1 to P8 (one word each) of the VC under test, so that P's header waits in the
        // route queue until P8's tail is written. P's route then comes back while P is the oldest
        // unrequested packet of its VC and P8 is the newest closed one, and P must be requested
        // with length 2. The block numbers the packets of a VC modulo 64. The second round starts
        // 24 packets after the first, so that in one of the two rounds the numbers of P and P8
        // differ in bit 3 alone, whatever traffic the run sent before.
        localparam int LATE_ROUTE_AHEAD = 26;
        localparam int LATE_ROUTE_BEHIND = 8;
        localparam int LATE_ROUTE_FILL = 15;
        localparam int WRITE_CYCLES = 12;         // link pins to the buffer, one link cycle and 10.17 ns, with a cycle spare

        task automatic late_route_round(string name, int vc, int other_vc);
            packet_record late_packet;
            packet_record newest;
            int deadline;
            script_stalls = 0;
            script_only = 1'b1;
            for (int index = 0; index < LATE_ROUTE_AHEAD; index++) begin
                queue_packet(data_packet(other_vc, fixed_header(45 + index % 19), 1));
                link_script.push_back(other_vc);
            end
            late_packet = data_packet(vc, fixed_header(45), 2);
            queue_packet(late_packet);
            link_script.push_back(vc);
            link_script.push_back(vc);
            for (int index = 0; index < LATE_ROUTE_BEHIND; index++) begin
                newest = data_packet(vc, fixed_header(46 + index), 1);
                queue_packet(newest);
                link_script.push_back(vc);
            end
            wait_script_done(1000);
            script_only = 1'b0;
            if (script_stalls != 0)
                board.fail($sformatf("%s: order not reached, %0d scripted link cycles held for credits", name, script_stalls));
            deadline = cycle + 1000;
            while (newest.tail_cycle < 0) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: P8 did not leave within 1000 cycles", name));
                    stop_run();
                end
            end
            if (late_packet.request_cycle < newest.send_cycle + WRITE_CYCLES) begin
                board.fail($sformatf("%s: order not reached, P requested in cycle %0d, before P8's tail was surely written (on the pins in cycle %0d)",
                                     name, late_packet.request_cycle, newest.send_cycle));
            end else if (late_packet.request_length != 2) begin
                board.fail($sformatf("%s: P (two words, routed after P8 closed) requested with length %0d, not 2",
                                     name, late_packet.request_length));
            end else begin
                $display("NOTE: %s: P requested in cycle %0d with length 2, %0d cycles after P8's tail reached the pins", name,
                         late_packet.request_cycle, late_packet.request_cycle - newest.send_cycle);
            end
            wait_quiet(8000);
        endtask

        task automatic late_route_case(int vc, int other_vc);
            string name;
            name = $sformatf("directed test route behind eight closed packets on VC %0d", vc);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            late_route_round($sformatf("%s, first round", name), vc, other_vc);

            // packets between the rounds
            for (int index = 0; index < LATE_ROUTE_FILL; index++) begin
                queue_packet(data_packet(vc, fixed_header(45 + index), 1));
                link_script.push_back(vc);
            end
            wait_script_done(1000);
            wait_quiet(8000);
            wait_credits_settled(2000);
            late_route_round($sformatf("%s, second round", name), vc, other_vc);
        endtask

        task automatic run_late_route();
            late_route_case(2, 5);
            late_route_case(board.num_vcs - 1, 0);
        endtask

        // PACKETS GRANTED BEHIND A ONE-WORD PACKET OF ANOTHER VC
        // In both tests a packet X of 14 words leaves first, while its VC reads the entries of X2
        // (17 words, requested) behind it. The leaving VC's reads then take the sideband port in
        // every cycle in which no read is urgent, so the look-ahead reads the entries of the
        // packets granted after X only as their words fall due. The words that matter reach the
        // buffer while X leaves, and the grants are placed by X's tail on the crossbar. A VC
        // queued for a manual grant after cycle c has its grant on the pins in cycle c + 2. A
        // word counts as buffered NEAR_MARGIN cycles after the link pins, as in the hold phases.
        localparam int NEAR_MARGIN = 16;
        localparam int DEEP_WORDS = 14;
        localparam int DEEP_BEHIND = 17;          // X and X2 take the 31 credits of a VC at eight VCs
        localparam int LATE_LEAD = 9;             // cycles from the last link words to X's grant
        localparam int PINS_TO_BUFFER = 10;       // link pins to the buffer at either grade (interface specification, Link ingress)

        // Cycle in which a word of the packet was on the link pins, read while the word is
        // still buffered. NEVER if it has not reached the pins.
        function automatic int arrival_of(packet_record packet, int word);
            foreach (board.expected[packet.vc][index])
                if (board.expected[packet.vc][index].packet == packet) begin
                    if (word == 0)
                        return board.expected[packet.vc][index].arrival_cycle;
                    word--;
                end
            return NEVER;
        endfunction

        task automatic wait_until(int when, string name);
            if (cycle > when) begin
                board.fail($sformatf("%s: order not reached, cycle %0d had passed", name, when));
                stop_run();
            end
            while (cycle < when)
                @(core_tick);
        endtask

        // X and X2 on one VC, two packets on each of two other VCs, and the first words of the
        // packets that come late. Every request must then wait, and the late words follow.
        task automatic send_behind_deep(string name, packet_record deep, packet_record deep_next, packet_record packets [$],
                                        int early_words [$], int waiting [MAX_VCS]);
            queue_packet(deep);
            queue_packet(deep_next);
            foreach (packets[index])
                queue_packet(packets[index]);
            for (int word = 0; word < DEEP_WORDS + DEEP_BEHIND; word++)
                link_script.push_back(deep.vc);
            foreach (early_words[index])
                link_script.push_back(early_words[index]);
            wait_script_done(1000, 1'b0);
            wait_cycles(60);
            for (int v = 0; v < MAX_VCS; v++)
                if (board.waiting(v) != waiting[v]) begin
                    board.fail($sformatf("%s: order not reached, %0d requests wait on VC %0d, not %0d", name, board.waiting(v), v,
                                         waiting[v]));
                    stop_run();
                end
        endtask

        // P (four words) on one VC is requested before its tail arrives. X and P are granted,
        // and P's last two words reach the buffer while X leaves, followed by S (one word) on
        // P's VC and Q2 (two words) behind Q (one word) on a third VC. Q is granted in the cycle
        // before X's tail and S in P's first cycle. Q2 then waits with no entry read while P's
        // tail entry returns, and Q's VC reads on for Q2 once that entry is queued. S is
        // granted in advance of Q's tail, so it must start in the cycle after it.
        task automatic advance_behind_single_case(int vc, int other_vc, int deep_vc);
            string name;
            string missed;
            packet_record deep;
            packet_record deep_next;
            packet_record leading;
            packet_record single;
            packet_record single_next;
            packet_record behind;
            int waiting [MAX_VCS];
            int start;
            int third_arrival;
            int tail_arrival;
            int behind_arrival;
            name = $sformatf("directed test packet granted in advance behind a one-word packet on VCs %0d, %0d and %0d",
                             vc, other_vc, deep_vc);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            board.buffered_margin = NEAR_MARGIN;
            grant_mode = GRANT_MANUAL;
            script_stalls = 0;
            script_only = 1'b1;

            // X, X2, Q, and P's first two words
            deep = data_packet(deep_vc, fixed_header(45), DEEP_WORDS);
            deep_next = data_packet(deep_vc, fixed_header(46), DEEP_BEHIND);
            single = data_packet(other_vc, fixed_header(47), 1);
            single_next = data_packet(other_vc, fixed_header(48), 2);
            leading = data_packet(vc, fixed_header(49), 4);
            behind = data_packet(vc, fixed_header(50), 1);
            for (int v = 0; v < MAX_VCS; v++)
                waiting[v] = 0;
            waiting[deep_vc] = 2;
            waiting[other_vc] = 1;
            waiting[vc] = 1;
            send_behind_deep(name, deep, deep_next, '{single, single_next, leading, behind}, '{other_vc, vc, vc}, waiting);
            if (board.oldest_waiting(vc).length != 0) begin
                board.fail($sformatf("%s: order not reached, P requested with length %0d, not 0", name, board.oldest_waiting(vc).length));
                stop_run();
            end

            // P's last words, S and Q2, then X and P granted
            repeat (3)
                link_script.push_back(vc);
            repeat (2)
                link_script.push_back(other_vc);
            wait_cycles(LATE_LEAD);
            manual_grants.push_back(deep_vc);
            manual_grants.push_back(vc);
            wait_words_out(deep, 1, name);
            start = deep.first_cycle + DEEP_WORDS;

            // Q in the cycle before X's tail, S in P's first cycle
            wait_until(start - 4, name);
            manual_grants.push_back(other_vc);
            wait_until(start - 2, name);
            manual_grants.push_back(vc);
            wait_until(start - 1, name);
            third_arrival = arrival_of(leading, 2);
            tail_arrival = arrival_of(leading, 3);
            behind_arrival = arrival_of(behind, 0);
            wait_words_out(behind, 1, name);
            script_only = 1'b0;

            // Q2 and X2 released
            manual_grants.push_back(other_vc);
            manual_grants.push_back(deep_vc);
            wait_words_out(deep_next, DEEP_BEHIND, name);
            board.buffered_margin = BUFFERED_MARGIN;
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);

            missed = "";
            if (script_stalls != 0)
                missed = $sformatf("%0d scripted link cycles held for credits", script_stalls);
            else if (deep.tail_cycle != start - 1)
                missed = $sformatf("X left from cycle %0d to %0d, not one word a cycle", deep.first_cycle, deep.tail_cycle);
            else if (leading.grant_cycle > deep.tail_cycle - 2)
                missed = $sformatf("P granted in cycle %0d, not two cycles before X's tail in cycle %0d", leading.grant_cycle,
                                   deep.tail_cycle);
            else if (third_arrival < deep.first_cycle - PINS_TO_BUFFER)
                missed = $sformatf("P's third word on the link pins in cycle %0d, buffered before X started in cycle %0d",
                                   third_arrival, deep.first_cycle);
            else if (tail_arrival + NEAR_MARGIN > start)
                missed = $sformatf("P's tail on the link pins in cycle %0d, not buffered by cycle %0d", tail_arrival, start);
            else if (single.grant_cycle != deep.tail_cycle - 1)
                missed = $sformatf("Q granted in cycle %0d, not in the cycle before X's tail in cycle %0d", single.grant_cycle,
                                   deep.tail_cycle);
            else if (single_next.request_cycle > start)
                missed = $sformatf("Q2 requested in cycle %0d, after P's first cycle %0d", single_next.request_cycle, start);
            else if (behind.grant_cycle != leading.first_cycle)
                missed = $sformatf("S granted in cycle %0d, not in P's first cycle %0d", behind.grant_cycle, leading.first_cycle);
            else if (behind_arrival + NEAR_MARGIN > single.tail_cycle)
                missed = $sformatf("S on the link pins in cycle %0d, not buffered by Q's tail in cycle %0d", behind_arrival,
                                   single.tail_cycle);
            if (missed != "")
                board.fail($sformatf("%s: order not reached, %s", name, missed));
            else if (behind.first_cycle != single.tail_cycle + 1)
                board.fail($sformatf("%s: S, granted in advance in cycle %0d, started %0d cycles after Q's tail in cycle %0d, not 1",
                                     name, behind.grant_cycle, behind.first_cycle - single.tail_cycle, single.tail_cycle));
            else
                $display("NOTE: %s: P left from cycle %0d to %0d, Q in %0d, and S, granted in cycle %0d, in %0d", name,
                         leading.first_cycle, leading.tail_cycle, single.first_cycle, behind.grant_cycle, behind.first_cycle);
        endtask

        task automatic run_advance_behind_single();
            advance_behind_single_case(2, 4, board.num_vcs - 1);
            advance_behind_single_case(board.num_vcs - 1, 0, 3);
        endtask

        // U (one word) and V (two words) on one VC, T (one word) and T2 (two words) on another.
        // V is requested before its tail arrives. X and U are granted, and V's tail and T2 reach
        // the buffer while X leaves. T is granted in the cycle before X's tail and V in the cycle
        // before T's tail, too late to count as granted in advance. T2 then waits with no entry
        // read, and T's VC keeps its reads for T2 while T's tail leaves. V is buffered whole,
        // so its two words must leave in consecutive cycles.
        task automatic late_grant_gap_case(int vc, int other_vc, int deep_vc);
            string name;
            string missed;
            packet_record deep;
            packet_record deep_next;
            packet_record single;
            packet_record late;
            packet_record ahead;
            packet_record ahead_next;
            int waiting [MAX_VCS];
            int start;
            int tail_arrival;
            name = $sformatf("directed test buffered packet granted a cycle before the tail ahead on VCs %0d, %0d and %0d",
                             vc, other_vc, deep_vc);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            board.buffered_margin = NEAR_MARGIN;
            grant_mode = GRANT_MANUAL;
            script_stalls = 0;
            script_only = 1'b1;

            // X, X2, T, U and V's header
            deep = data_packet(deep_vc, fixed_header(45), DEEP_WORDS);
            deep_next = data_packet(deep_vc, fixed_header(46), DEEP_BEHIND);
            ahead = data_packet(other_vc, fixed_header(47), 1);
            ahead_next = data_packet(other_vc, fixed_header(48), 2);
            single = data_packet(vc, fixed_header(49), 1);
            late = data_packet(vc, fixed_header(50), 2);
            for (int v = 0; v < MAX_VCS; v++)
                waiting[v] = 0;
            waiting[deep_vc] = 2;
            waiting[other_vc] = 1;
            waiting[vc] = 2;
            send_behind_deep(name, deep, deep_next, '{ahead, ahead_next, single, late}, '{other_vc, vc, vc}, waiting);
            if (board.request_log[vc][$].length != 0) begin
                board.fail($sformatf("%s: order not reached, V requested with length %0d, not 0", name, board.request_log[vc][$].length));
                stop_run();
            end

            // V's tail and T2, then X and U granted
            link_script.push_back(vc);
            repeat (2)
                link_script.push_back(other_vc);
            wait_cycles(LATE_LEAD);
            manual_grants.push_back(deep_vc);
            manual_grants.push_back(vc);
            wait_words_out(deep, 1, name);
            start = deep.first_cycle + DEEP_WORDS;

            // T in the cycle before X's tail, V in the cycle before T's tail
            wait_until(start - 4, name);
            manual_grants.push_back(other_vc);
            wait_until(start - 2, name);
            manual_grants.push_back(vc);
            wait_until(start - 1, name);
            tail_arrival = arrival_of(late, 1);
            wait_words_out(late, 2, name);
            script_only = 1'b0;

            // T2 and X2 released
            manual_grants.push_back(other_vc);
            manual_grants.push_back(deep_vc);
            wait_words_out(deep_next, DEEP_BEHIND, name);
            board.buffered_margin = BUFFERED_MARGIN;
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);

            missed = "";
            if (script_stalls != 0)
                missed = $sformatf("%0d scripted link cycles held for credits", script_stalls);
            else if (deep.tail_cycle != start - 1)
                missed = $sformatf("X left from cycle %0d to %0d, not one word a cycle", deep.first_cycle, deep.tail_cycle);
            else if (single.grant_cycle > deep.tail_cycle - 2)
                missed = $sformatf("U granted in cycle %0d, not two cycles before X's tail in cycle %0d", single.grant_cycle,
                                   deep.tail_cycle);
            else if (ahead.grant_cycle != deep.tail_cycle - 1)
                missed = $sformatf("T granted in cycle %0d, not in the cycle before X's tail in cycle %0d", ahead.grant_cycle,
                                   deep.tail_cycle);
            else if (ahead_next.request_cycle > ahead.grant_cycle)
                missed = $sformatf("T2 requested in cycle %0d, after T's grant in cycle %0d", ahead_next.request_cycle,
                                   ahead.grant_cycle);
            else if (late.grant_cycle != ahead.tail_cycle - 1)
                missed = $sformatf("V granted in cycle %0d, not in the cycle before T's tail in cycle %0d", late.grant_cycle,
                                   ahead.tail_cycle);
            else if (tail_arrival < deep.first_cycle - PINS_TO_BUFFER)
                missed = $sformatf("V's tail on the link pins in cycle %0d, buffered before X started in cycle %0d", tail_arrival,
                                   deep.first_cycle);
            else if (tail_arrival + NEAR_MARGIN > late.first_cycle)
                missed = $sformatf("V's tail on the link pins in cycle %0d, not buffered by V's first word in cycle %0d",
                                   tail_arrival, late.first_cycle);
            if (missed != "")
                board.fail($sformatf("%s: order not reached, %s", name, missed));
            else if (late.tail_cycle != late.first_cycle + 1)
                board.fail($sformatf("%s: V, buffered whole and granted in cycle %0d, left its header in cycle %0d and its second word %0d cycles later",
                                     name, late.grant_cycle, late.first_cycle, late.tail_cycle - late.first_cycle));
            else
                $display("NOTE: %s: U left in cycle %0d, T in %0d, and V, granted in cycle %0d, in %0d and %0d", name,
                         single.first_cycle, ahead.first_cycle, late.grant_cycle, late.first_cycle, late.tail_cycle);
        endtask

        task automatic run_late_grant_gap();
            late_grant_gap_case(2, 4, board.num_vcs - 1);
            late_grant_gap_case(board.num_vcs - 1, 0, 3);
        endtask

        // PACKETS GRANTED IN ADVANCE ON THE LEAVING PACKET'S VC
        // Two more orders built as above. In both, S (one word) is granted in advance and P2 on
        // S's VC leaves while S's header entry falls due. The late words end with the headers
        // of one or two other VCs, which must be requested from X's tail on, so X is granted a
        // set number of cycles after the first late word is on the link pins. From 0 to 2
        // cycles reach both orders at eight and six VCs, with periods of 1.111 and 1.0 ns.
        localparam int ADVANCE_LEAD = 1;          // cycles from the first late word on the link pins to X's grant

        task automatic wait_arrival(packet_record packet, int word, string name);
            int deadline;
            deadline = cycle + 1000;
            while (arrival_of(packet, word) == NEVER) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("%s: word %0d of packet %0d on VC %0d not on the link pins within 1000 cycles", name, word,
                                         packet.id, packet.vc));
                    stop_run();
                end
            end
        endtask

        // P (four words) on one VC is requested before its last two words arrive. X and P are
        // granted, and P's last words, P2 (three words) and S (one word) on P's VC reach the
        // buffer while X leaves, followed by Q and Q2 (one word each) on another VC. P2 is
        // granted once it is requested and Q once it is requested after X's tail, so Q's
        // header is read in the cycle in which P2's tail entry returns, with Q2 unread behind
        // it. S is granted in P2's first cycle, in advance of Q's tail, so it must start in the
        // cycle after that tail.
        task automatic advance_after_pair_case(int vc, int other_vc, int deep_vc);
            string name;
            string missed;
            packet_record deep;
            packet_record deep_next;
            packet_record leading;
            packet_record second;
            packet_record behind;
            packet_record single;
            packet_record single_next;
            int waiting [MAX_VCS];
            int start;
            int third_arrival;
            int tail_arrival;
            int behind_arrival;
            name = $sformatf("directed test packet granted in advance behind two packets of its VC and one of another on VCs %0d, %0d and %0d",
                             vc, other_vc, deep_vc);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            board.buffered_margin = NEAR_MARGIN;
            grant_mode = GRANT_MANUAL;
            script_stalls = 0;
            script_only = 1'b1;

            // X, X2 and P's first two words
            deep = data_packet(deep_vc, fixed_header(45), DEEP_WORDS);
            deep_next = data_packet(deep_vc, fixed_header(46), DEEP_BEHIND);
            leading = data_packet(vc, fixed_header(47), 4);
            second = data_packet(vc, fixed_header(48), 3);
            behind = data_packet(vc, fixed_header(49), 1);
            single = data_packet(other_vc, fixed_header(50), 1);
            single_next = data_packet(other_vc, fixed_header(51), 1);
            for (int v = 0; v < MAX_VCS; v++)
                waiting[v] = 0;
            waiting[deep_vc] = 2;
            waiting[vc] = 1;
            send_behind_deep(name, deep, deep_next, '{leading, second, behind, single, single_next}, '{vc, vc}, waiting);

            // P's last words, P2, S, Q and Q2, then X, P and P2 granted
            repeat (6)
                link_script.push_back(vc);
            repeat (2)
                link_script.push_back(other_vc);
            wait_arrival(leading, 2, name);
            wait_cycles(ADVANCE_LEAD);
            manual_grants.push_back(deep_vc);
            manual_grants.push_back(vc);
            manual_grants.push_back(vc);
            wait_words_out(deep, 1, name);
            start = deep.first_cycle + DEEP_WORDS;
            manual_grants.push_back(other_vc);

            // S in P2's first cycle
            wait_until(start - 1, name);
            third_arrival = arrival_of(leading, 2);
            tail_arrival = arrival_of(leading, 3);
            behind_arrival = arrival_of(behind, 0);
            wait_until(start + 2, name);
            manual_grants.push_back(vc);
            wait_words_out(behind, 1, name);
            script_only = 1'b0;

            // Q2 and X2 released
            manual_grants.push_back(other_vc);
            manual_grants.push_back(deep_vc);
            wait_words_out(deep_next, DEEP_BEHIND, name);
            board.buffered_margin = BUFFERED_MARGIN;
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);

            missed = "";
            if (script_stalls != 0)
                missed = $sformatf("%0d scripted link cycles held for credits", script_stalls);
            else if (deep.tail_cycle != start - 1)
                missed = $sformatf("X left from cycle %0d to %0d, not one word a cycle", deep.first_cycle, deep.tail_cycle);
            else if (third_arrival < deep.first_cycle - PINS_TO_BUFFER)
                missed = $sformatf("P's third word on the link pins in cycle %0d, buffered before X started in cycle %0d",
                                   third_arrival, deep.first_cycle);
            else if (tail_arrival + NEAR_MARGIN > start)
                missed = $sformatf("P's tail on the link pins in cycle %0d, not buffered by cycle %0d", tail_arrival, start);
            else if (leading.first_cycle != start || second.first_cycle != start + 4 || second.tail_cycle != start + 6)
                missed = $sformatf("P and P2 left from cycle %0d to %0d and from %0d to %0d, not one word a cycle from cycle %0d",
                                   leading.first_cycle, leading.tail_cycle, second.first_cycle, second.tail_cycle, start);
            else if (single.request_cycle < deep.tail_cycle)
                missed = $sformatf("Q requested in cycle %0d, before X's tail in cycle %0d", single.request_cycle, deep.tail_cycle);
            else if (single.grant_cycle > second.tail_cycle - 2)
                missed = $sformatf("Q granted in cycle %0d, not two cycles before P2's tail in cycle %0d", single.grant_cycle,
                                   second.tail_cycle);
            else if (single.first_cycle != second.tail_cycle + 1)
                missed = $sformatf("Q left in cycle %0d, not in the cycle after P2's tail in cycle %0d", single.first_cycle,
                                   second.tail_cycle);
            else if (behind.grant_cycle != second.first_cycle)
                missed = $sformatf("S granted in cycle %0d, not in P2's first cycle %0d", behind.grant_cycle, second.first_cycle);
            else if (behind_arrival + NEAR_MARGIN > single.tail_cycle)
                missed = $sformatf("S on the link pins in cycle %0d, not buffered by Q's tail in cycle %0d", behind_arrival,
                                   single.tail_cycle);
            if (missed != "")
                board.fail($sformatf("%s: order not reached, %s", name, missed));
            else if (behind.first_cycle != single.tail_cycle + 1)
                board.fail($sformatf("%s: S, granted in advance in cycle %0d, started %0d cycles after Q's tail in cycle %0d, not 1",
                                     name, behind.grant_cycle, behind.first_cycle - single.tail_cycle, single.tail_cycle));
            else
                $display("NOTE: %s: P2 left from cycle %0d to %0d, Q in %0d, and S, granted in cycle %0d, in %0d", name,
                         second.first_cycle, second.tail_cycle, single.first_cycle, behind.grant_cycle, behind.first_cycle);
        endtask

        task automatic run_advance_after_pair();
            advance_after_pair_case(2, 4, board.num_vcs - 1);
            advance_after_pair_case(board.num_vcs - 1, 0, 3);
        endtask

        // P (five words) on one VC is requested before its last three words arrive, and Q (one
        // word) on another VC is buffered. X, P and Q are granted, and P's last words, P2 (two
        // words) and S (one word) on P's VC reach the buffer while X leaves, followed by E and
        // F (one word each) on two more VCs, which are requested from X's tail on and held. P2
        // is granted after X's tail, and S in Q's cycle, two cycles before P2's tail. E takes
        // the read in the cycle in which P's tail entry returns, so P2's tail entry returns in
        // P2's first cycle, before S's grant is registered, while F waits with no entry read.
        // S is granted in advance of P2's tail, so it must start in the cycle after that tail.
        task automatic advance_new_requests_case(int vc, int other_vc, int deep_vc, int held_vc, int last_vc);
            string name;
            string missed;
            packet_record deep;
            packet_record deep_next;
            packet_record leading;
            packet_record single;
            packet_record second;
            packet_record behind;
            packet_record held;
            packet_record held_last;
            int waiting [MAX_VCS];
            int start;
            int third_arrival;
            int tail_arrival;
            int behind_arrival;
            name = $sformatf("directed test packet granted in advance beside new requests on VCs %0d, %0d, %0d, %0d and %0d",
                             vc, other_vc, deep_vc, held_vc, last_vc);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            board.buffered_margin = NEAR_MARGIN;
            grant_mode = GRANT_MANUAL;
            script_stalls = 0;
            script_only = 1'b1;

            // X, X2, P's first two words and Q
            deep = data_packet(deep_vc, fixed_header(45), DEEP_WORDS);
            deep_next = data_packet(deep_vc, fixed_header(46), DEEP_BEHIND);
            leading = data_packet(vc, fixed_header(47), 5);
            second = data_packet(vc, fixed_header(48), 2);
            behind = data_packet(vc, fixed_header(49), 1);
            single = data_packet(other_vc, fixed_header(50), 1);
            held = data_packet(held_vc, fixed_header(51), 1);
            held_last = data_packet(last_vc, fixed_header(52), 1);
            for (int v = 0; v < MAX_VCS; v++)
                waiting[v] = 0;
            waiting[deep_vc] = 2;
            waiting[vc] = 1;
            waiting[other_vc] = 1;
            send_behind_deep(name, deep, deep_next, '{leading, second, behind, single, held, held_last}, '{vc, vc, other_vc},
                             waiting);

            // P's last words, P2, S, E and F, then X, P and Q granted
            repeat (6)
                link_script.push_back(vc);
            link_script.push_back(held_vc);
            link_script.push_back(last_vc);
            wait_arrival(leading, 2, name);
            wait_cycles(ADVANCE_LEAD);
            manual_grants.push_back(deep_vc);
            manual_grants.push_back(vc);
            manual_grants.push_back(other_vc);
            wait_words_out(deep, 1, name);
            start = deep.first_cycle + DEEP_WORDS;
            manual_grants.push_back(vc);

            // S in Q's cycle
            wait_until(start - 1, name);
            third_arrival = arrival_of(leading, 2);
            tail_arrival = arrival_of(leading, 4);
            behind_arrival = arrival_of(behind, 0);
            wait_until(start + 3, name);
            manual_grants.push_back(vc);
            wait_words_out(behind, 1, name);
            script_only = 1'b0;

            // E, F and X2 released
            manual_grants.push_back(held_vc);
            manual_grants.push_back(last_vc);
            manual_grants.push_back(deep_vc);
            wait_words_out(deep_next, DEEP_BEHIND, name);
            board.buffered_margin = BUFFERED_MARGIN;
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);

            missed = "";
            if (script_stalls != 0)
                missed = $sformatf("%0d scripted link cycles held for credits", script_stalls);
            else if (deep.tail_cycle != start - 1)
                missed = $sformatf("X left from cycle %0d to %0d, not one word a cycle", deep.first_cycle, deep.tail_cycle);
            else if (third_arrival < deep.first_cycle - PINS_TO_BUFFER)
                missed = $sformatf("P's third word on the link pins in cycle %0d, buffered before X started in cycle %0d",
                                   third_arrival, deep.first_cycle);
            else if (tail_arrival + NEAR_MARGIN > start)
                missed = $sformatf("P's tail on the link pins in cycle %0d, not buffered by cycle %0d", tail_arrival, start);
            else if (leading.first_cycle != start || leading.tail_cycle != start + 4 || single.first_cycle != start + 5
                     || second.first_cycle != start + 6 || second.tail_cycle != start + 7)
                missed = $sformatf("P left from cycle %0d to %0d, Q in %0d and P2 from %0d to %0d, not one word a cycle from cycle %0d",
                                   leading.first_cycle, leading.tail_cycle, single.first_cycle, second.first_cycle,
                                   second.tail_cycle, start);
            else if (single.grant_cycle > leading.tail_cycle - 2 || second.grant_cycle > single.tail_cycle - 2)
                missed = $sformatf("Q granted in cycle %0d and P2 in %0d, not two cycles before the tail ahead of each", single.grant_cycle,
                                   second.grant_cycle);
            else if (held.request_cycle < deep.tail_cycle || held_last.request_cycle > leading.tail_cycle)
                missed = $sformatf("E and F requested in cycles %0d and %0d, not from X's tail in cycle %0d to P's tail in cycle %0d",
                                   held.request_cycle, held_last.request_cycle, deep.tail_cycle, leading.tail_cycle);
            else if (held.grant_cycle <= behind.first_cycle || held_last.grant_cycle <= behind.first_cycle)
                missed = $sformatf("E and F granted in cycles %0d and %0d, before S left", held.grant_cycle, held_last.grant_cycle);
            else if (behind.grant_cycle != single.first_cycle)
                missed = $sformatf("S granted in cycle %0d, not in Q's cycle %0d", behind.grant_cycle, single.first_cycle);
            else if (behind_arrival + NEAR_MARGIN > second.tail_cycle)
                missed = $sformatf("S on the link pins in cycle %0d, not buffered by P2's tail in cycle %0d", behind_arrival,
                                   second.tail_cycle);
            if (missed != "")
                board.fail($sformatf("%s: order not reached, %s", name, missed));
            else if (behind.first_cycle != second.tail_cycle + 1)
                board.fail($sformatf("%s: S, granted in advance in cycle %0d, started %0d cycles after P2's tail in cycle %0d, not 1",
                                     name, behind.grant_cycle, behind.first_cycle - second.tail_cycle, second.tail_cycle));
            else
                $display("NOTE: %s: E and F requested in cycles %0d and %0d, P2 left in %0d and %0d, and S, granted in cycle %0d, in %0d",
                         name, held.request_cycle, held_last.request_cycle, second.first_cycle, second.tail_cycle,
                         behind.grant_cycle, behind.first_cycle);
        endtask

        task automatic run_advance_new_requests();
            advance_new_requests_case(2, 4, board.num_vcs - 1, 0, 1);
            advance_new_requests_case(board.num_vcs - 1, 0, 3, 1, 2);
        endtask

        // SWEEP OF ORDERS GRANTED IN ADVANCE
        // X leaves as in the directed tests above, then F, S and T in grant order, and G, which is granted
        // once F's tail has freed its place, exactly two or three cycles before T's tail. F and S are granted
        // with X, and T once X's tail has freed a place. F's first two words, and S when it is on another
        // VC, are buffered before X is granted, and the other words arrive while X leaves. G on a VC of its
        // own is buffered early as well, unless it is a new request. The headers of new requests on other
        // VCs, held ones and G in that role, go at the sixth late word or last, so that they are requested
        // about X's tail, and a held packet behind T follows the last word of T's VC. Where T's header
        // comes late, G's late words go ahead of it if they can, so that G is still requested in time.
        // Each case checks that its grants, buffered words and leaving cycles reached the order. One
        // that missed is run again with X granted at another lead, and fails the run if no lead reaches it.
        localparam int ORDER_PARTS = 71;          // prime, so that each part takes every kind of case
        localparam int ORDER_NEW_SLOT = 6;        // late word at which the headers of new requests go
        localparam int ORDER_HELD = 4;            // late word roles after F, S, T and G: the held VCs, then the packet behind T
        localparam int ORDER_IDLE = -1;

        packet_record order_packets [4];          // F, S, T and G
        int           order_arrival [4][5];       // cycle in which each of their words was on the link pins

        function automatic int order_x_lead(int attempt);
            return (attempt == 0) ? 1 : (attempt == 1) ? 0 : attempt;
        endfunction

        function automatic string order_role(int role);
            case (role)
                0: return "F";
                1: return "S";
                2: return "T";
                default: return "G";
            endcase
        endfunction

        function automatic string order_count(int count, string unit);
            return $sformatf("%0d %s%s", count, unit, (count == 1) ? "" : "s");
        endfunction

        // VC slots of S, T and G, as next * 16 + after * 4 + advance. Each takes F's slot, one taken
        // before it or the next new one. G takes only a new one when it is a new request.
        function automatic void order_relations(bit fresh, ref int relations [$]);
            for (int next = 0; next < 2; next++)
                for (int after = 0; after <= next + 1; after++) begin
                    int top;
                    top = (after > next) ? after : next;
                    for (int advance = fresh ? top + 1 : 0; advance <= top + 1; advance++)
                        relations.push_back(next * 16 + after * 4 + advance);
                end
        endfunction

        // Lengths, T's gap and G's lead. G needs a place that F's tail has freed.
        function automatic void order_shapes(ref order_case cases [$], input int relation, int held, bit fresh, bit behind);
            for (int leaving = 1; leaving <= 5; leaving++)
                for (int next = 1; next <= 3; next++)
                    for (int after = 1; after <= 3; after++)
                        for (int advance = 1; advance <= 2; advance++)
                            for (int gap = 0; gap <= 2; gap += 2)
                                for (int lead = 2; lead <= 3; lead++)
                                    if (next + after > lead) begin
                                        order_case entry;
                                        entry = new();
                                        entry.number = cases.size();
                                        entry.slot = '{0, relation / 16, relation / 4 % 4, relation % 4};
                                        entry.length = '{leaving, next, after, advance};
                                        entry.lead = lead;
                                        entry.held = held;
                                        entry.fresh = fresh;
                                        entry.behind = behind;
                                        entry.gap = gap;
                                        cases.push_back(entry);
                                    end
        endfunction

        function automatic void order_build(ref order_case cases [$]);
            for (int behind = 0; behind < 2; behind++)
                for (int fresh = 0; fresh < 2; fresh++)
                    for (int held = 0; held < 3 - fresh; held++) begin
                        int relations [$];
                        order_relations(fresh, relations);
                        foreach (relations[index])
                            order_shapes(cases, relations[index], held, fresh, behind);
                    end
        endfunction

        // One cycle, noting the link pins cycle of every word of F, S, T and G still buffered
        task automatic order_tick();
            @(core_tick);
            for (int role = 0; role < 4; role++) begin
                int position;
                int vc;
                position = 0;
                vc = order_packets[role].vc;
                foreach (board.expected[vc][index])
                    if (board.expected[vc][index].packet == order_packets[role]) begin
                        int word;
                        word = order_packets[role].words_out + position;
                        if (word < 5 && order_arrival[role][word] == NEVER)
                            order_arrival[role][word] = board.expected[vc][index].arrival_cycle;
                        position++;
                    end
            end
        endtask

        task automatic order_wait_words(packet_record packet, int words, string name);
            int deadline;
            deadline = cycle + 3000;
            while (packet.words_out < words) begin
                order_tick();
                if (cycle > deadline) begin
                    board.fail($sformatf("advance_orders %s: packet %0d on VC %0d left %0d words, not %0d", name, packet.id,
                                         packet.vc, packet.words_out, words));
                    stop_run();
                end
            end
        endtask

        // Drained, and every credit back at the upstream
        task automatic order_settle();
            int deadline;
            bit settled;
            deadline = cycle + 2000;
            settled = 1'b0;
            while (!settled) begin
                settled = link_idle() && board.outstanding_words() == 0 && board.outstanding_requests() == 0 && !board.in_packet;
                for (int v = 0; v < board.num_vcs; v++)
                    if (upstream_credits[v] != board.region - 1)
                        settled = 1'b0;
                if (!settled) begin
                    @(core_tick);
                    if (cycle > deadline) begin
                        board.fail("advance_orders: traffic and credits did not settle within 2000 cycles");
                        stop_run();
                    end
                end
            end
        endtask

        function automatic bit order_waiting(int waiting [MAX_VCS]);
            for (int v = 0; v < MAX_VCS; v++)
                if (board.waiting(v) != waiting[v])
                    return 1'b0;
            return 1'b1;
        endfunction

        function automatic string order_name(order_case entry, int deep_vc, int vcs [4], packet_record held [$]);
            string text;
            text = $sformatf("case %0d: behind X on VC %0d", entry.number, deep_vc);
            for (int role = 0; role < 4; role++)
                text = {text, $sformatf(", %s %s on VC %0d", order_role(role), order_count(entry.length[role], "word"), vcs[role])};
            text = {text, $sformatf(" granted %0d cycles before T's tail", entry.lead)};
            if (entry.fresh)
                text = {text, " as a new request"};
            if (entry.gap > 0)
                text = {text, $sformatf(", T's header %s late", order_count(entry.gap, "link cycle"))};
            for (int index = 0; index < entry.held; index++)
                text = {text, $sformatf("%s%0d", (index == 0) ? ", new requests held on VC " : " and ", held[index].vc)};
            if (entry.behind)
                text = {text, ", a new request held behind T"};
            return text;
        endfunction

        function automatic string order_cycles(packet_record deep, packet_record held [$]);
            string text;
            text = $sformatf("X granted in cycle %0d left from %0d to %0d", deep.grant_cycle, deep.first_cycle, deep.tail_cycle);
            for (int role = 0; role < 4; role++)
                text = {text, $sformatf(", %s requested %0d granted %0d left from %0d to %0d", order_role(role),
                                        order_packets[role].request_cycle, order_packets[role].grant_cycle,
                                        order_packets[role].first_cycle, order_packets[role].tail_cycle)};
            foreach (held[index])
                text = {text, $sformatf(", held on VC %0d requested %0d", held[index].vc, held[index].request_cycle)};
            return text;
        endfunction

        function automatic void order_fail(string text);
            board.fail(text);
            if (board.errors > MAX_PRINTED_ERRORS)
                board.note(text);
        endfunction

        task automatic order_case_run(order_case entry, int x_lead, output bit failed, output bit reached, output string text);
            string name;
            string missed;
            string broken;
            packet_record deep;
            packet_record deep_next;
            packet_record held [$];     // on the held VCs, then behind T
            int vcs [4];
            int stream_vcs [8];         // VC of each late word role
            int early [4];
            bit advance [4];            // granted in advance, with the header buffered by the tail before it
            int waiting [MAX_VCS];
            int roles [4];              // order of the late packets
            int stream [$];             // role of each late word
            int new_words [$];
            int rotation;
            int deep_vc;
            int position;
            int first_role;
            int first_arrival;
            int start;
            int grant_target;
            int errors_before;
            int deadline;

            // VCs rotated by the case number
            rotation = entry.number % board.num_vcs;
            deep_vc = rotation;
            foreach (vcs[role]) begin
                vcs[role] = (rotation + 1 + entry.slot[role]) % board.num_vcs;
                stream_vcs[role] = vcs[role];
            end
            for (int index = 0; index < entry.held; index++)
                stream_vcs[ORDER_HELD + index] = (rotation + 2 + entry.top_slot() + index) % board.num_vcs;
            stream_vcs[ORDER_HELD + entry.held] = vcs[2];
            errors_before = board.errors;
            script_stalls = 0;

            // Packets
            deep = data_packet(deep_vc, fixed_header(45), DEEP_WORDS);
            deep_next = data_packet(deep_vc, fixed_header(46), DEEP_BEHIND);
            for (int role = 0; role < 4; role++) begin
                order_packets[role] = data_packet(vcs[role], fixed_header(47 + role), entry.length[role]);
                for (int word = 0; word < 5; word++)
                    order_arrival[role][word] = NEVER;
            end
            for (int index = 0; index < entry.held + entry.behind; index++)
                held.push_back(data_packet(stream_vcs[ORDER_HELD + index], fixed_header(51 + index), 1));
            name = order_name(entry, deep_vc, vcs, held);
            queue_packet(deep);
            queue_packet(deep_next);
            for (int role = 0; role < 4; role++)
                queue_packet(order_packets[role]);
            foreach (held[index])
                queue_packet(held[index]);

            // X, X2 and the early words
            early[0] = (entry.length[0] < 2) ? entry.length[0] : 2;
            early[1] = (entry.slot[1] != 0) ? entry.length[1] : 0;
            early[2] = 0;
            early[3] = (!entry.fresh && entry.slot[3] > entry.slot[1] && entry.slot[3] > entry.slot[2]) ? entry.length[3] : 0;
            for (int word = 0; word < DEEP_WORDS + DEEP_BEHIND; word++)
                link_script.push_back(deep_vc);
            for (int role = 0; role < 4; role++)
                repeat (early[role])
                    link_script.push_back(vcs[role]);
            wait_script_done(1000, 1'b0);
            for (int v = 0; v < MAX_VCS; v++)
                waiting[v] = 0;
            waiting[deep_vc] = 2;
            waiting[vcs[0]]++;
            if (early[1] > 0)
                waiting[vcs[1]]++;
            if (early[3] > 0)
                waiting[vcs[3]]++;
            deadline = cycle + 60;
            while (!order_waiting(waiting) && cycle < deadline)
                order_tick();
            if (!order_waiting(waiting)) begin
                board.fail($sformatf("advance_orders %s: the early packets were not requested within 60 cycles", name));
                stop_run();
            end

            // Late words, the packet behind T and the new requests
            roles = '{0, 1, 2, 3};
            if (entry.gap > 0 && vcs[3] != vcs[2])
                roles = '{0, 1, 3, 2};
            foreach (roles[index])
                if (roles[index] < 3 || (early[3] == 0 && !entry.fresh)) begin
                    if (roles[index] == 2)
                        repeat (entry.gap)
                            stream.push_back(ORDER_IDLE);
                    for (int word = early[roles[index]]; word < entry.length[roles[index]]; word++)
                        stream.push_back(roles[index]);
                end
            if (entry.behind) begin
                position = 0;
                foreach (stream[index])
                    if (stream[index] == 2 || stream[index] == 3 && vcs[3] == vcs[2])
                        position = index + 1;
                stream.insert(position, ORDER_HELD + entry.held);
            end
            if (entry.fresh)
                repeat (entry.length[3])
                    new_words.push_back(3);
            for (int index = 0; index < entry.held; index++)
                new_words.push_back(ORDER_HELD + index);
            position = (stream.size() < ORDER_NEW_SLOT) ? stream.size() : ORDER_NEW_SLOT;
            foreach (new_words[index])
                stream.insert(position + index, new_words[index]);
            foreach (stream[index])
                link_script.push_back((stream[index] == ORDER_IDLE) ? -1 : stream_vcs[stream[index]]);

            // X, F and S granted
            first_role = (stream[0] == ORDER_IDLE) ? 2 : stream[0];
            deadline = cycle + 1000;
            while (order_arrival[first_role][early[first_role]] == NEVER) begin
                order_tick();
                if (cycle > deadline) begin
                    board.fail($sformatf("advance_orders %s: the first late word was not on the link pins within 1000 cycles", name));
                    stop_run();
                end
            end
            repeat (x_lead)
                order_tick();
            manual_grants.push_back(deep_vc);
            manual_grants.push_back(vcs[0]);
            manual_grants.push_back(vcs[1]);
            order_wait_words(deep, 1, name);
            start = deep.first_cycle + DEEP_WORDS;

            // T once X's tail has gone, G at its lead
            manual_grants.push_back(vcs[2]);
            grant_target = start + entry.length[0] + entry.length[1] + entry.length[2] - 1 - entry.lead;
            missed = "";
            if (cycle > grant_target - 2)
                missed = $sformatf("G's grant for cycle %0d placed too late in cycle %0d", grant_target, cycle);
            while (cycle < grant_target - 2)
                order_tick();
            manual_grants.push_back(vcs[3]);
            order_wait_words(order_packets[3], entry.length[3], name);

            // Held requests and X2 released
            foreach (held[index])
                manual_grants.push_back(held[index].vc);
            manual_grants.push_back(deep_vc);
            order_wait_words(deep_next, DEEP_BEHIND, name);
            order_settle();

            // Order reached
            first_arrival = order_arrival[first_role][early[first_role]];
            if (missed == "" && script_stalls != 0)
                missed = $sformatf("%0d scripted link cycles held for credits", script_stalls);
            if (missed == "" && first_arrival < deep.first_cycle - PINS_TO_BUFFER)
                missed = $sformatf("the first late word on the link pins in cycle %0d, buffered before X started in cycle %0d",
                                   first_arrival, deep.first_cycle);
            if (missed == "" && deep.tail_cycle != start - 1)
                missed = $sformatf("X left from cycle %0d to %0d, not one word a cycle", deep.first_cycle, deep.tail_cycle);
            for (int role = 0; role < 4; role++) begin
                int before_tail;
                before_tail = (role == 0) ? deep.tail_cycle : order_packets[role - 1].tail_cycle;
                advance[role] = order_packets[role].grant_cycle <= before_tail - 2 && order_arrival[role][0] + NEAR_MARGIN <= before_tail;
                for (int word = 0; word < entry.length[role]; word++)
                    if (missed == "" && order_arrival[role][word] + NEAR_MARGIN > before_tail + 1)
                        missed = $sformatf("%s's word %0d on the link pins in cycle %0d, not buffered by cycle %0d", order_role(role),
                                           word, order_arrival[role][word], before_tail + 1);

                // T is granted in advance only where F and S leave for three cycles or more
                if (missed == "" && !advance[role] && (role != 2 || entry.length[0] + entry.length[1] >= 3))
                    missed = $sformatf("%s granted in cycle %0d with its header on the link pins in cycle %0d, not in advance of the tail ahead in cycle %0d",
                                       order_role(role), order_packets[role].grant_cycle, order_arrival[role][0], before_tail);
                if (missed == "" && role == 2 && order_packets[role].grant_cycle > before_tail - 1)
                    missed = $sformatf("T granted in cycle %0d, not before S's tail in cycle %0d", order_packets[role].grant_cycle,
                                       before_tail);
                if (missed == "" && !advance[role] && order_packets[role].first_cycle != before_tail + 1)
                    missed = $sformatf("%s, granted in cycle %0d, left its header in cycle %0d, not in the cycle after the tail ahead in %0d",
                                       order_role(role), order_packets[role].grant_cycle, order_packets[role].first_cycle,
                                       before_tail);
                if (missed == "" && order_packets[role].tail_cycle != order_packets[role].first_cycle + entry.length[role] - 1)
                    missed = $sformatf("%s left from cycle %0d to %0d, not one word a cycle", order_role(role),
                                       order_packets[role].first_cycle, order_packets[role].tail_cycle);
            end
            if (missed == "" && order_packets[3].grant_cycle != order_packets[2].tail_cycle - entry.lead)
                missed = $sformatf("G granted in cycle %0d, %0d cycles before T's tail in cycle %0d", order_packets[3].grant_cycle,
                                   order_packets[2].tail_cycle - order_packets[3].grant_cycle, order_packets[2].tail_cycle);
            if (missed == "" && entry.fresh && order_packets[3].request_cycle <= deep.grant_cycle)
                missed = $sformatf("G requested in cycle %0d, not after X's grant in cycle %0d", order_packets[3].request_cycle,
                                   deep.grant_cycle);
            foreach (held[index])
                if (missed == "" && (held[index].request_cycle <= deep.grant_cycle
                                     || held[index].request_cycle > order_packets[2].tail_cycle - 2
                                     || held[index].grant_cycle <= order_packets[3].tail_cycle))
                    missed = $sformatf("held packet on VC %0d requested in cycle %0d and granted in %0d, not after X's grant in cycle %0d and two cycles before T's tail in %0d, then after G's tail in %0d",
                                       held[index].vc, held[index].request_cycle, held[index].grant_cycle, deep.grant_cycle,
                                       order_packets[2].tail_cycle, order_packets[3].tail_cycle);

            // Rule of a packet granted in advance
            broken = "";
            for (int role = 0; role < 4; role++) begin
                int before_tail;
                before_tail = (role == 0) ? deep.tail_cycle : order_packets[role - 1].tail_cycle;
                if (advance[role] && order_packets[role].first_cycle != before_tail + 1)
                    broken = {broken, (broken == "") ? "" : ", and ",
                              $sformatf("%s, granted in advance in cycle %0d, started %0d cycles after %s's tail in cycle %0d, not 1",
                                        order_role(role), order_packets[role].grant_cycle,
                                        order_packets[role].first_cycle - before_tail, (role == 0) ? "X" : order_role(role - 1),
                                        before_tail)};
            end
            if (broken == "" && board.errors != errors_before)
                broken = $sformatf("%0d mismatches of the scoreboard", board.errors - errors_before);

            failed = broken != "";
            reached = missed == "";
            text = $sformatf("%s, X granted %s after the first late word", name, order_count(x_lead, "cycle"));
            if (failed)
                text = {text, ": ", broken};
            if (!reached)
                text = {text, failed ? ", and " : ": ", "order not reached, ", missed};
            text = {text, " (", order_cycles(deep, held), ")"};
        endtask

        task automatic run_advance_orders();
            order_case cases [$];
            int part;
            int only;
            int run;
            int reached_count;
            int failed_count;
            int failed_reached;
            int other_lead;
            int skipped;
            part = 0;
            only = -1;
            void'($value$plusargs("part=%d", part));

            // A case run alone starts on a fresh port, so its clock phase and arbitration state can differ
            // from its run in a part, after other cases. A part reproduces its cases exactly.
            void'($value$plusargs("case=%d", only));
            run = 0;
            reached_count = 0;
            failed_count = 0;
            failed_reached = 0;
            other_lead = 0;
            skipped = 0;
            order_build(cases);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);
            wait_credits_settled(2000);
            board.buffered_margin = NEAR_MARGIN;
            grant_mode = GRANT_MANUAL;
            script_only = 1'b1;

            foreach (cases[index]) begin
                bit failed;
                bit reached;
                string text;
                if (only >= 0 ? index != only : index % ORDER_PARTS != part)
                    continue;
                if (cases[index].vcs_needed() > board.num_vcs) begin
                    skipped++;
                    continue;
                end
                run++;
                for (int attempt = 0; attempt < 6; attempt++) begin
                    order_case_run(cases[index], order_x_lead(attempt), failed, reached, text);
                    if (reached && attempt > 0)
                        other_lead++;
                    if (failed || reached)
                        break;
                end
                if (reached)
                    reached_count++;
                if (failed) begin
                    failed_count++;
                    if (reached)
                        failed_reached++;
                end
                if (failed)
                    order_fail({"advance_orders failed ", text});
                else if (!reached)
                    order_fail({"advance_orders ", text});
                else
                    $display("NOTE: advance_orders passed %s", text);
            end

            $display("NOTE: advance_orders %s at NUM_VCS %0d: %0d cases run, %0d reached their order (%0d of them with X at another lead), %0d not reached, %0d failed (%0d of them in a reached order), %0d need more VCs",
                     (only >= 0) ? $sformatf("case %0d", only) : $sformatf("part %0d of %0d", part, ORDER_PARTS), board.num_vcs, run,
                     reached_count, other_lead, run - reached_count, failed_count, failed_reached, skipped);
            if (run == 0)
                board.fail("advance_orders: no case ran");
            board.buffered_margin = BUFFERED_MARGIN;
            grant_mode = GRANT_PROMPT;
            script_only = 1'b0;
        endtask

        // ALLOCATOR LATENCY
        // Crossbar rate from a backlog of two-word packets in one VC and across VCs, with each
        // grant exactly three cycles after its request and after the tail that freed its place.
        task automatic run_allocator_latency();
            int vc;
            int words;
            real rate;
            vc = generator.range(0, board.num_vcs - 1);
            common_setup(1'b0);
            bus_mode = BUS_REFRESH;
            grant_latency = 3;
            for (int round = 0; round < 2; round++) begin
                for (int v = 0; v < MAX_VCS; v++)
                    feed_mask[v] = (round == 0) ? (v == vc) : 1'b1;
                prompt_grants = 0;
                late_prompt_grants = 0;
                measure_xbar(2, 2, rate, words);
                $display("NOTE: grants three cycles late: backlog of %0d words %s left at %0.4f words per cycle, %0d of %0d grants a cycle later for another due at once",
                         words, (round == 0) ? $sformatf("on VC %0d", vc) : "across VCs", rate, late_prompt_grants, prompt_grants);
                if (rate < 1.0)
                    board.fail($sformatf("two-word packets %s left at %0.4f words per cycle with grants three cycles late, not 1",
                                         (round == 0) ? "of one VC" : "across VCs", rate));
            end

            // the link on one VC, then random grants
            for (int v = 0; v < MAX_VCS; v++)
                feed_mask[v] = (v == vc);
            feed_shortest = 2;
            feed_longest = 2;
            feed_enable = 1'b1;
            measure_link(1500, rate);
            $display("NOTE: link words per link cycle on one VC: %0.4f", rate);
            if (rate < 1.0)
                board.fail($sformatf("the link carried %0.4f words per link cycle on one VC, not 1", rate));
            feed_enable = 1'b0;
            wait_quiet(5000);
            grant_latency = 1;
            feed_shortest = 2;
            feed_longest = 5;
            grant_mode = GRANT_RANDOM;
            grant_delay_max = 5;
            feed_enable = 1'b1;
            wait_cycles(1500);
            feed_enable = 1'b0;
            for (int v = 0; v < MAX_VCS; v++)
                feed_mask[v] = 1'b1;
            advance_case();
            late_grant_case();
            route_race_case();
            known_length_case();
            run_two_waiting();
            run_full_lookahead();
            run_late_route();
            run_advance_behind_single();
            run_late_grant_gap();
            run_advance_after_pair();
            run_advance_new_requests();
            run_unread_tail();
            run_skipped_under_load();
            run_burst_turns();
        endtask

        // RUNS
        task automatic run_workload();
            int words;
            int target;
            int link_shortest = 2;
            int link_longest = 8;
            void'($value$plusargs("link_shortest=%d", link_shortest));
            void'($value$plusargs("link_longest=%d", link_longest));
            partitions = '{0, 5};
            common_setup(1'b1);
            bus_mode = BUS_REFRESH;
            grant_latency = 3;

            // link rate with prompt grants
            grant_mode = GRANT_PROMPT;
            feed_shortest = link_shortest;
            feed_longest = link_longest;
            feed_enable = 1'b1;
            measure_link(3000, link_figure);
            feed_enable = 1'b0;
            wait_quiet(5000);

            // crossbar from a backlog
            measure_xbar(2, 6, xbar_figure, words);
            $display("NOTE: crossbar backlog of %0d words drained", words);

            // routing from a backlog
            measure_route(2000, route_figure);
            wait_quiet(8000);

            // mixed traffic
            bus_mode = BUS_RANDOM;
            bus_change_percent = 3;
            grant_mode = GRANT_RANDOM;
            grant_delay_max = 6;
            feed_shortest = 1;
            feed_longest = 12;
            link_gap_percent = 10;
            feed_enable = 1'b1;
            for (int round = 0; round < 16; round++) begin
                wait_cycles(500);
                target = generator.range(0, 3);
                config_any_vc(1'b0, target, generator.range(0, 4) + (round % 2) * 16, 0, 1'b0);
            end
            feed_enable = 1'b0;
            link_gap_percent = 0;
            $display("FIGURE link_words_per_cycle %0.4f", link_figure);
            $display("FIGURE xbar_words_per_cycle %0.4f", xbar_figure);
            $display("FIGURE route_decisions_per_cycle %0.4f", route_figure);
            wait_quiet(10000);

            // all traffic on VC 0, as at a terminal port
            bus_mode = BUS_REFRESH;
            grant_mode = GRANT_PROMPT;
            grant_latency = 3;
            for (int v = 0; v < MAX_VCS; v++)
                feed_mask[v] = (v == 0);
            feed_shortest = link_shortest;
            feed_longest = link_longest;
            feed_enable = 1'b1;
            measure_link(2000, one_vc_link_figure);
            feed_enable = 1'b0;
            wait_quiet(5000);
            measure_xbar(2, 2, one_vc_xbar_figure, words);
            $display("NOTE: one-VC crossbar backlog of %0d words drained", words);
            measure_one_vc_route(0, one_vc_route_figure);
            for (int v = 0; v < MAX_VCS; v++)
                feed_mask[v] = 1'b1;
            $display("FIGURE one_vc_link_words_per_cycle %0.4f", one_vc_link_figure);
            $display("FIGURE one_vc_xbar_words_per_cycle %0.4f", one_vc_xbar_figure);
            $display("FIGURE one_vc_route_decisions_per_cycle %0.4f", one_vc_route_figure);
            $display("FIGURE cycles %0d", cycle);
        endtask

        task automatic wait_request(int vc, int known_requests, output request_record entry);
            int deadline;
            deadline = cycle + 300;
            while (board.request_log[vc].size() <= known_requests) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("no request on VC %0d", vc));
                    stop_run();
                end
            end
            entry = board.request_log[vc][known_requests];
        endtask

        // Send one header and compare its request with the port stated by the case and by the model.
        // An update port of 0 or more is sent on the credit bus as the header goes onto the link.
        task automatic route_case(string name, int vc, logic [31:0] header, int stated, bit hold, int update_port = -1,
                                  logic [15:0] update_levels = '0);
            packet_record packet;
            request_record entry;
            int modelled;
            int known_requests;
            known_requests = board.request_log[vc].size();
            packet = data_packet(vc, header, generator.range(1, 3));
            queue_packet(packet);
            if (update_port >= 0) begin
                while (packet.words_sent == 0)
                    @(core_tick);
                port_levels[update_port] = update_levels;
                send_levels(update_port, update_levels);
            end
            wait_request(vc, known_requests, entry);
            reserved_count[entry.port][entry.vc_class]--;
            modelled = expected_route(header);
            reserved_count[entry.port][entry.vc_class]++;
            if (modelled != stated)
                board.fail($sformatf("case %s: the model gives port %0d, the case states %0d", name, modelled, stated));
            if (entry.port != stated)
                board.fail($sformatf("case %s: VC %0d header %h requested port %0d, expected %0d", name, vc, header, entry.port, stated));
            else
                $display("NOTE: case %s: port %0d, correct", name, entry.port);
            if (!hold) begin
                wait_left(packet);
                wait_cycles(6);
            end
        endtask

        task automatic release_all(int vc);
            while (board.oldest_waiting(vc) != null) begin
                manual_grants.push_back(vc);
                while (manual_grants.size() > 0)
                    @(core_tick);
            end
        endtask

        task automatic run_deroute();
            logic [31:0] header;
            logic [31:0] entry;
            grant_mode = GRANT_MANUAL;
            bus_mode = BUS_QUIET;
            set_register(0, 32'h0000_0C73);                      // self 3, 7, 12
            set_register(1, 32'd4);
            settle_bus();

            // aligned and minimal routes
            route_case("terminal", 0, make_header(3, 7, 12, 5, 0, 0, 0, 0), 50, 1'b0);
            route_case("terminal 18", 1, make_header(3, 7, 12, 18, 0, 0, 3, 0, 1), 63, 1'b0);
            route_case("minimal dimension 0", 0, make_header(5, 7, 12, 0, 0, 0, 0, 0), 1, 1'b0);
            route_case("minimal wraps", 2, make_header(1, 7, 12, 0, 0, 0, 0, 0), 13, 1'b0);
            route_case("minimal dimension 2", 3, make_header(3, 7, 11, 0, 0, 0, 2, 0), 44, 1'b0);
            set_level(1, 0, 6);
            set_level(16, 0, 3);
            settle_bus();
            route_case("cheaper dimension 1", 0, make_header(5, 9, 12, 0, 0, 0, 0, 0), 16, 1'b0);
            set_level(16, 0, 6);
            settle_bus();
            route_case("tie takes dimension 0", 4, make_header(5, 9, 12, 0, 0, 0, 0, 0), 1, 1'b0);
            route_case("class 1 ignores class 0 levels", 1, make_header(5, 9, 12, 0, 0, 0, 0, 1), 1, 1'b0);
            set_level(1, 1, 9);
            settle_bus();
            route_case("class 1 levels", 5, make_header(5, 9, 12, 0, 0, 0, 0, 1), 16, 1'b0);

            // tables, limit and bias
            entry = '0;
            entry[3] = 1'b1;                                     // offset 4, port 3
            entry[8] = 1'b1;                                     // offset 9, port 8
            entry[1] = 1'b1;                                     // the minimal offset itself, never a deroute
            entry[18:15] = 4'd6;
            entry[31:19] = 13'h1abc;
            config_access(0, 1'b1, 0, 16 * 2 + 5, entry, 1'b1);
            config_access(0, 1'b1, 0, 16 * 2 + 6, 32'h0000_0000, 1'b1);
            config_access(0, 1'b1, 1, 16 * 2 + 7, 32'h0000_0000, 1'b1);
            config_access(0, 1'b1, 2, 16 * 2 + 12, 32'h0000_0000, 1'b1);
            config_access(0, 1'b1, 1, 16 * 2 + 9, 32'h0000_0020, 1'b1);   // offset 6, port 20
            config_access(0, 1'b1, 2, 16 * 2 + 0, 32'h0000_0000, 1'b1);
            set_level(1, 0, 5);
            set_level(3, 0, 0);
            set_level(8, 0, 0);
            settle_bus();
            header = make_header(5, 7, 12, 0, 0, 2, 0, 0);
            route_case("adaptive off", 0, header, 1, 1'b0);
            set_register(2, 32'd1);
            route_case("minimal cost below the limit", 0, header, 1, 1'b0);
            set_level(1, 0, 6);
            settle_bus();
            route_case("lowest deroute offset on a tie", 0, header, 3, 1'b0);
            set_level(3, 0, 1);
            settle_bus();
            route_case("cheaper deroute", 4, header, 8, 1'b0);
            set_level(3, 0, 2);
            set_level(8, 0, 2);
            settle_bus();
            route_case("minimal wins a tie with the bias", 0, header, 1, 1'b0);
            set_register(1, 32'd0);
            route_case("no bias", 0, header, 3, 1'b0);
            set_register(1, 32'd15);
            set_level(1, 0, 15);
            settle_bus();
            route_case("large bias", 4, header, 1, 1'b0);
            set_register(1, 32'd4);
            set_level(1, 0, 12);
            settle_bus();
            route_case("already derouted in dimension 0", 0, make_header(5, 7, 12, 0, 1, 2, 0, 0), 1, 1'b0);
            route_case("derouted in another dimension", 0, make_header(5, 7, 12, 0, 6, 2, 0, 0), 3, 1'b0);
            set_level(1, 0, 6);
            set_level(3, 0, 0);
            set_level(8, 0, 9);
            set_level(16, 0, 4);
            settle_bus();
            route_case("deroute ties the next dimension", 0, make_header(5, 9, 12, 0, 0, 2, 0, 0), 3, 1'b0);
            set_level(16, 0, 3);
            settle_bus();
            route_case("next dimension cheaper", 0, make_header(5, 9, 12, 0, 0, 2, 0, 0), 16, 1'b0);
            set_level(16, 0, 15);
            set_level(20, 0, 0);
            settle_bus();
            route_case("deroute in dimension 1", 4, make_header(3, 9, 12, 0, 0, 2, 0, 0), 20, 1'b0);

            // slot 1 wins
            set_level(3, 0, 0);
            settle_bus();
            port_levels[1][3:0] = 4'd9;
            send_levels(1, port_levels[1]);
            port_levels[1][3:0] = 4'd2;
            send_levels(1, port_levels[1]);
            settle_bus();
            route_case("slot 1 wins", 0, header, 1, 1'b0);

            // update as the header arrives
            set_level(1, 0, 12);
            set_level(3, 0, 0);
            settle_bus();
            route_case("bus update with the header", 0, header, 1, 1'b0, 1, {port_levels[1][15:4], 4'd2});

            // back-to-back reservations under bus refresh
            set_register(1, 32'd0);
            set_level(1, 0, 5);
            set_level(3, 0, 5);
            set_level(8, 0, 15);
            settle_bus();
            bus_mode = BUS_QUIET;
            begin
                packet_record first;
                packet_record second;
                request_record entry_one;
                request_record entry_two;
                int known_requests;
                if (expected_route(header) != 1)
                    board.fail("case back-to-back: the model does not give port 1 for the first decision");
                known_requests = board.request_log[0].size();
                first = data_packet(0, header, 1);
                second = data_packet(0, header, 1);
                for (int repeat_count = 0; repeat_count < 40; repeat_count++) begin
                    send_levels(1, port_levels[1]);
                    send_levels(3, port_levels[3]);
                end
                queue_packet(first);
                queue_packet(second);
                wait_request(0, known_requests, entry_one);
                wait_request(0, known_requests + 1, entry_two);
                if (entry_one.port != 1 || entry_two.port != 3)
                    board.fail($sformatf("case back-to-back: ports %0d and %0d, expected 1 and then 3 (the second sees the first reservation)",
                                      entry_one.port, entry_two.port));
                else
                    $display("NOTE: case back-to-back: ports 1 then 3, correct");
                settle_bus();
            end
            route_case("third sees two reservations", 4, header, 1, 1'b1);
            route_case("fourth", 4, header, 3, 1'b1);
            release_all(0);
            release_all(4);
            wait_quiet(2000);
            wait_cycles(6);
            set_level(3, 0, 0);
            settle_bus();
            route_case("reservations released by the grants", 0, header, 1, 1'b0);
            set_register(2, 32'd0);
            saturation_case();
            reservation_sweep();
            latency_sweep();
            held_latency_case();
        endtask

        // A two-word packet on VC 2 behind a 16-word packet of the same VC whose grant is held. One
        // request waits, so the new one meets no contention and must leave within the nine-cycle
        // bound. Eight rounds take the packet numbers of the VC through 16 values.
        task automatic held_latency_case();
            string name;
            int vc;
            int first_checked;
            name = "directed test request behind a held packet";
            vc = 2;
            first_checked = latency_checked;
            grant_mode = GRANT_PROMPT;
            wait_quiet(2000);
            for (int round = 0; round < 8; round++) begin
                packet_record held;
                request_record entry;
                int known_requests;
                known_requests = board.request_log[vc].size();
                grant_hold[vc] = 1'b1;
                held = data_packet(vc, fixed_header(45 + round), 16);
                queue_packet(held);
                wait_request(vc, known_requests, entry);
                wait_cycles(BUFFERED_MARGIN);
                queue_packet(data_packet(vc, fixed_header(53 + round), 2));
                wait_request(vc, known_requests + 1, entry);
                grant_hold[vc] = 1'b0;
                wait_quiet(2000);
            end
            grant_mode = GRANT_MANUAL;
            if (latency_checked - first_checked < 8)
                board.fail($sformatf("%s: %0d requests held to the nine-cycle bound, not 8", name, latency_checked - first_checked));
            $display("NOTE: %s: %0d requests checked", name, latency_checked - first_checked);
        endtask

        // Two-word packets one at a time on every VC, 64 on each so that the packet numbers
        // wrap, each sent once the one before is requested. Every request is held to the
        // nine-cycle bound.
        task automatic latency_sweep();
            int first_checked;
            first_checked = latency_checked;
            grant_mode = GRANT_PROMPT;
            wait_quiet(2000);
            for (int v = 0; v < board.num_vcs; v++)
                for (int index = 0; index < 64; index++) begin
                    request_record entry;
                    int known_requests;
                    known_requests = board.request_log[v].size();
                    queue_packet(data_packet(v, sweep_header(index % 3, index % 15 + 1, -1, index), 2));
                    wait_request(v, known_requests, entry);
                end
            wait_quiet(2000);
            grant_mode = GRANT_MANUAL;
            $display("NOTE: case request latency of single packets on every VC: %0d requests checked", latency_checked - first_checked);
        endtask

        // Header of a single-word class 0 packet with SELF at 0: offset k in dimension d, and
        // offset 1 in dimension other_dimension unless that is negative.
        function automatic logic [31:0] sweep_header(int dimension, int offset, int other_dimension, int user);
            int field [3];
            for (int d = 0; d < 3; d++)
                field[d] = 0;
            field[dimension] = offset;
            if (other_dimension >= 0)
                field[other_dimension] = 1;
            return make_header(field[0], field[1], field[2], 0, 0, 0, 0, 0, user);
        endfunction

        task automatic sweep_packet(string name, int vc, logic [31:0] header, int stated, bit grant);
            packet_record packet;
            request_record entry;
            int known_requests;
            known_requests = board.request_log[vc].size();
            packet = data_packet(vc, header, 1);
            queue_packet(packet);
            wait_request(vc, known_requests, entry);
            if (entry.port != stated)
                board.fail($sformatf("case %s: VC %0d header %h requested port %0d, expected %0d", name, vc, header, entry.port,
                                     stated));
            if (grant)
                wait_left(packet);
        endtask

        // After a core reset with level 9 on every network port, each port must cost 0 again.
        // SELF is 0 and routing minimal, and a probe can take the port or one of another
        // dimension whose cost is 0 or 1.
        task automatic cleared_sweep();
            int mismatches;
            mismatches = board.errors;
            grant_mode = GRANT_PROMPT;
            for (int p = 0; p < 45; p++) begin
                int dimension;
                dimension = p / 15;
                if (p == 30) begin
                    set_level(0, 0, 1);
                    settle_bus();
                end
                sweep_packet($sformatf("port %0d cleared by the reset", p), 0, sweep_header(dimension, p % 15 + 1, (dimension + 1) % 3, p),
                             p, 1'b1);
            end
            set_level(0, 0, 0);
            settle_bus();
            grant_mode = GRANT_MANUAL;
            if (board.errors == mismatches)
                $display("NOTE: case every network port cleared by the reset: correct");
        endtask

        // Every network port in class 0: a decision must reserve it, a grant of another port
        // must leave that reservation alone, and its own grant must release it. A probe that
        // can take the port or one of another dimension shows the reservation.
        task automatic reservation_sweep();
            int mismatches;
            mismatches = board.errors;
            set_register(0, 32'd0);
            set_register(2, 32'd0);
            for (int p = 0; p < 45; p++)
                set_level(p, 0, 0);
            settle_bus();
            for (int p = 0; p < 45; p++) begin
                int dimension;
                int offset;
                int other_dimension;
                int other_port;
                int other_offset;
                string name;
                dimension = p / 15;
                offset = p % 15 + 1;
                other_dimension = (dimension + 1) % 3;
                other_port = network_port(other_dimension, 1);
                other_offset = offset % 15 + 1;
                if (p == 30) begin
                    set_level(0, 0, 1);
                    settle_bus();
                end
                name = $sformatf("reservation of port %0d", p);
                sweep_packet(name, 0, sweep_header(dimension, offset, -1, p), p, 1'b0);
                sweep_packet(name, 4, sweep_header(dimension, other_offset, -1, p), network_port(dimension, other_offset), 1'b1);
                sweep_packet(name, 4, sweep_header(dimension, offset, other_dimension, p), other_port, 1'b0);
                release_all(0);
                release_all(4);
                wait_quiet(2000);
                wait_cycles(6);
                name = $sformatf("release of port %0d", p);
                sweep_packet(name, 4, sweep_header(dimension, offset, other_dimension, p), p, 1'b1);
            end
            set_level(0, 0, 0);
            settle_bus();
            if (board.errors == mismatches)
                $display("NOTE: case reservation and release of every network port: correct");
        endtask

        // Send a probe header that can take port 1 or port 16 and compare its request.
        task automatic probe_route(string name, int vc, int stated);
            request_record entry;
            int known_requests;
            known_requests = board.request_log[vc].size();
            queue_packet(data_packet(vc, make_header(5, 9, 12, 0, 0, 0, 0, 0), 1));
            wait_request(vc, known_requests, entry);
            if (entry.port != stated)
                board.fail($sformatf("case %s: port %0d, expected %0d", name, entry.port, stated));
            else
                $display("NOTE: case %s: port %0d, correct", name, entry.port);
        endtask

        // Seventeen decisions to port 1 in class 0 with no grant, then eighteen grants there.
        // The reservation must stop at 15 on the way up and at 0 on the way down.
        task automatic saturation_case();
            packet_record fill [$];
            set_register(2, 32'd0);
            set_level(1, 0, 0);
            set_level(16, 0, 14);
            settle_bus();
            // Spaced out so that every header is routed from the route queue on arrival.
            for (int index = 0; index < 17; index++) begin
                fill.push_back(data_packet(0, make_header(5, 7, 12, 0, 0, 0, 0, 0, index), 1));
                queue_packet(fill[index]);
                wait_cycles(4);
            end
            wait_cycles(40);
            probe_route("fifteen reservations cost more than level 14", 4, 16);
            set_level(16, 0, 15);
            settle_bus();
            probe_route("reservations stop at 15", 4, 1);
            grant_mode = GRANT_PROMPT;
            wait_quiet(2000);
            grant_mode = GRANT_MANUAL;
            wait_cycles(8);
            set_level(16, 0, 1);
            settle_bus();
            probe_route("reservations stop at 0", 4, 1);
            release_all(4);
            wait_quiet(2000);
        endtask

        task automatic check_register(int address, logic [31:0] value);
            config_any_vc(1'b1, 3, address, value, 1'b0);
            config_any_vc(1'b0, 3, address, generator.next(), 1'b1);
        endtask

        task automatic run_config();
            int missing [$];
            int addresses [$];
            // reset values
            for (int address = 0; address < 5; address++)
                config_access(0, 1'b0, 3, address, generator.next(), 1'b1);

            // register writes and reads
            for (int address = 0; address < 5; address++) begin
                check_register(address, 32'hffff_ffff);
                check_register(address, generator.next());
                check_register(address, 32'h0000_0000);
            end

            // addresses with no register
            missing = '{5, 6, 7, 16, 128, 255};
            foreach (missing[index]) begin
                config_access(index % board.num_vcs, 1'b1, 3, missing[index], generator.next(), 1'b0);
                config_access(index % board.num_vcs, 1'b0, 3, missing[index], generator.next(), 1'b1);
            end
            for (int address = 0; address < 5; address++)
                config_access(0, 1'b0, 3, address, generator.next(), 1'b1);

            // route tables
            addresses = '{0, 1, 90, 165, 254, 255};
            for (int d = 0; d < 3; d++) begin
                foreach (addresses[index])
                    config_any_vc(1'b1, d, addresses[index], generator.next(), 1'b0);
                foreach (addresses[index])
                    config_any_vc(1'b0, d, addresses[index], generator.next(), 1'b0);
                for (int extra = 0; extra < 6; extra++) begin
                    int address;
                    address = generator.range(0, 255);
                    config_any_vc(1'b1, d, address, generator.next(), 1'b0);
                    config_any_vc(1'b0, d, address, generator.next(), 1'b0);
                end
            end
            wait_quiet(5000);

            // ERRORS count and clear
            for (int count = 0; count < 3; count++) begin
                int vc;
                vc = generator.range(0, board.num_vcs - 1);
                queue_packet(data_packet(vc, make_header(1, 2, 3, 19 + count, 0, 0, 0, 0), generator.range(1, 4)));
            end
            config_access(0, 1'b0, 3, 3, 0, 1'b1);
            config_access(0, 1'b1, 3, 3, 32'h0000_1234, 1'b1);
            config_access(0, 1'b0, 3, 3, 0, 1'b1);
            queue_packet(data_packet(1, make_header(1, 2, 3, 31, 0, 0, 0, 0), 2));
            queue_packet(data_packet(1, make_header(1, 2, 3, 25, 0, 0, 0, 0), 1));
            config_access(1, 1'b0, 3, 3, 0, 1'b1);
            wait_quiet(5000);

            // header right after a write
            link_in_order = 1'b1;
            config_access(1, 1'b1, 3, 0, 32'h0000_0456, 1'b0);
            route_case("SELF written just before", 2, make_header(6, 5, 4, 7, 0, 0, 0, 0), 45 + 7, 1'b0);
            // The reply to this write takes port 5 just ahead of the header, and its reservation still
            // stands at the header's decision. Hop count 2 puts that reservation in class 2, so the
            // header, in class 0, still finds port 5 the cheapest.
            begin
                packet_record packet;
                packet = config_packet(1, 1'b1, 3, 0, 32'h0000_0000, self_header(generator.range(0, 18)));
                packet.data[0][28:26] = 3'd2;
                queue_packet(packet);
            end
            route_case("SELF written back", 2, make_header(6, 5, 4, 7, 0, 0, 0, 0), 5, 1'b0);
            set_level(5, 2, 9);
            set_level(9, 2, 0);
            settle_bus();
            config_access(1, 1'b1, 1, 0, 32'h0000_0000, 1'b0);
            config_access(1, 1'b1, 2, 0, 32'h0000_0000, 1'b0);
            config_access(1, 1'b1, 3, 1, 32'h0000_0000, 1'b0);
            config_access(1, 1'b1, 0, 6, 32'h0000_0100, 1'b0);          // offset 9, port 8
            config_access(1, 1'b1, 3, 2, 32'h0000_0001, 1'b0);
            route_case("table and CONTROL written just before", 2, make_header(6, 0, 0, 7, 0, 0, 0, 2), 8, 1'b0);
            config_access(1, 1'b1, 0, 6, 32'h0000_0000, 1'b0);
            route_case("table entry cleared just before", 2, make_header(6, 0, 0, 7, 0, 0, 0, 2), 5, 1'b0);
            config_access(1, 1'b1, 3, 2, 32'h0000_0000, 1'b1);
            link_in_order = 1'b0;

            // request with a terminal code above 18 in its own header
            begin
                packet_record packet;
                packet = config_packet(3, 1'b0, 3, 1, 0, self_header(4));
                packet.data[0][16:12] = 5'd25;
                queue_packet(packet);
                wait_left(packet);
            end

            // every VC, remote replies, untailed type 1
            for (int v = 0; v < board.num_vcs; v++) begin
                packet_record packet;
                int address;
                logic [31:0] reply_header;
                address = generator.range(0, 255);
                reply_header = any_header(generator.range(0, 18), 0, 0);
                reply_header[19:17] = 3'(generator.range(0, 7));
                packet = config_packet(v, 1'b0, v % 4, address, 0, reply_header);
                queue_packet(packet);
                queue_packet(data_packet(v, make_header(generator.range(0, 15), 3, 0, 2, 0, 0, 1, 0), 3));
            end
            wait_quiet(5000);
            self_reply_case();
        endtask

        // REPLY TO A WRITE OF SELF
        // A request with an empty list writes SELF, and its reply goes by destination from the new
        // value. The two values differ in dimensions 0 and 1, so the reply to (7, 2, 3) takes port 5
        // from the first and port 23 from the second. A reply that keeps a hops field of 7 is
        // addressed to the old SELF and must go to its terminal port. Each kind and direction comes
        // once on a quiet port and twice behind a burst of single-word packets on every VC, which
        // overfills the route queue, so that the reply can skip it.
        localparam logic [11:0] SELF_FIRST = 12'h321;
        localparam logic [11:0] SELF_SECOND = 12'h397;

        task automatic self_reply_case();
            string name;
            int mismatches;
            name = "directed test reply to a write of SELF";
            mismatches = board.errors;
            grant_mode = GRANT_PROMPT;
            set_register(2, 32'd0);
            set_register(0, {20'(generator.next()), SELF_FIRST});
            wait_quiet(5000);
            wait_credits_settled(2000);
            $display("NOTE: %s started in cycle %0d", name, cycle);
            for (int round = 0; round < 12; round++) begin
                packet_record request;
                logic [11:0] old_self;
                logic [11:0] new_self;
                logic [11:0] destination;
                logic [31:0] header;
                int hops;
                int terminal;
                int expected;
                int first_cycle;
                int position;
                string where;
                string rule;
                old_self = board.state.self_coord;
                new_self = (old_self == SELF_FIRST) ? SELF_SECOND : SELF_FIRST;
                terminal = generator.range(0, 18);
                expected = 45 + terminal;
                if (round / 2 % 2 == 0) begin
                    destination = 12'h327;
                    hops = 0;
                    for (int d = 2; d >= 0; d--)
                        if (destination[4*d +: 4] != new_self[4*d +: 4])
                            expected = network_port(d, (int'(destination[4*d +: 4]) - int'(new_self[4*d +: 4])) & 15);
                    rule = $sformatf("from SELF %h (old SELF %h)", new_self, old_self);
                end else begin
                    destination = old_self;
                    hops = 7;
                    rule = $sformatf("its terminal port, with SELF now %h", new_self);
                end
                header = make_header(int'(destination[3:0]), int'(destination[7:4]), int'(destination[11:8]), terminal, 0,
                                     0, 0, 0, generator.range(0, 7));
                request = config_packet(round % board.num_vcs, 1'b1, 3, 0, {20'(generator.next()), new_self}, header, '0,
                                        hops);
                first_cycle = cycle;

                // quiet port, then bursts with the request further in each time
                if (round < 4) begin
                    queue_packet(request);
                    where = "on a quiet port";
                end else begin
                    position = 96 + 16 * (round - 4);
                    for (int index = 0; index < board.region - 2; index++)
                        for (int v = 0; v < board.num_vcs; v++) begin
                            if (index * board.num_vcs + v == position) begin
                                queue_packet(request);
                                link_script.push_back(request.vc);
                            end
                            queue_packet(data_packet(v, random_header() & ~32'h1f00_0000, 1));
                            link_script.push_back(v);
                        end
                    script_only = 1'b1;
                    wait_script_done(4000);
                    script_only = 1'b0;
                end
                wait_quiet(8000);
                if (round >= 4)
                    where = $sformatf("behind %0d burst headers (at least %0d found the route queue full)", position,
                                      fewest_skipped(first_cycle, request.send_cycle));
                if (request.port != expected)
                    board.fail($sformatf("%s: reply of hops %0d to %h %s left on port %0d, not on port %0d, %s", name, hops,
                                         destination, where, request.port, expected, rule));
                else
                    $display("NOTE: %s: reply of hops %0d to %h %s left on port %0d, %s, correct", name, hops,
                             destination, where, request.port, rule);
            end
            set_register(0, 32'd0);
            if (board.errors == mismatches)
                $display("NOTE: %s: 12 rounds correct", name);
        endtask

        task automatic run_invalid();
            packet_record packet;
            partitions = '{1};
            common_setup(1'b1);
            bus_mode = BUS_REFRESH;
            grant_mode = GRANT_RANDOM;
            grant_delay_max = 4;
            config_access(0, 1'b1, 3, 3, 0, 1'b1);

            // boundary terminal codes
            queue_packet(data_packet(0, make_header(1, 1, 1, 18, 0, 1, 0, 0), 2));
            queue_packet(data_packet(0, make_header(1, 1, 1, 19, 0, 1, 0, 0), 3));
            queue_packet(data_packet(0, make_header(1, 1, 1, 31, 0, 1, 3, 0), 1));
            queue_packet(data_packet(0, make_header(1, 1, 1, 3, 0, 1, 0, 0), 2));
            config_access(0, 1'b0, 3, 3, 0, 1'b1);

            // mixed traffic
            feed_shortest = 1;
            feed_longest = 6;
            feed_invalid_percent = 25;
            feed_enable = 1'b1;
            wait_cycles(2500);
            feed_enable = 1'b0;
            feed_invalid_percent = 0;
            config_access(1, 1'b0, 3, 3, 0, 1'b1);

            // invalid reply headers
            packet = config_packet(2, 1'b1, 3, 0, 32'h0000_0abc, make_header(0, 0, 0, 20, 0, 0, 2, 0));
            queue_packet(packet);
            packet = config_packet(2, 1'b1, 0, 16 + 3, 32'h1234_5678, make_header(0, 0, 0, 30, 0, 0, 2, 0));
            queue_packet(packet);
            config_access(2, 1'b0, 3, 0, 0, 1'b1);
            config_access(2, 1'b0, 0, 16 + 3, 0, 1'b1);
            config_access(2, 1'b0, 3, 3, 0, 1'b1);

            // VC codes at or above NUM_VCS
            if (board.num_vcs == MAX_VCS) begin
                $display("NOTE: NUM_VCS is 8, so every VC code is valid and the invalid VC case is not reachable");
            end else begin
                for (int v = board.num_vcs; v < MAX_VCS; v++) begin
                    queue_packet(data_packet(v, make_header(1, 1, 1, 2, 0, 1, 0, 0), 3));
                    queue_packet(data_packet(v, make_header(1, 1, 1, 2, 0, 1, 0, 0), 1));
                end
                queue_packet(data_packet(0, make_header(1, 1, 1, 4, 0, 1, 0, 0), 2));
                wait_quiet(3000);
                config_access(0, 1'b0, 3, 3, 0, 1'b1);
            end
            wait_quiet(5000);
        endtask

        // SELF WRITTEN WHILE SKIPPED HEADERS WAIT
        // With adaptive routing on and grants held, single-word bursts on every VC overfill the
        // route queue. The queue then drains, but a skipped header with four older packets of its
        // VC unrequested keeps waiting for its lookup, and SELF is written in all three dimensions
        // while it does. Each burst header is aligned with the old SELF, or one to four ahead of it
        // in dimension 0 alone. The entries of these destinations hold no deroute candidate, and
        // the four entries that the new SELF gives the same offsets hold offsets 5 to 8, whose
        // ports stand at level 0 against 15 on the minimal ones. A header decided before the write
        // takes its minimal port, a skipped one decided after it a deroute, and the offsets from the
        // new SELF would lead to neither. Packets sent after the write are addressed from the new
        // SELF, and the reply to the write must take offset 8 in dimension 0. The old SELF is 4 or
        // 12 in dimension 0, so that a lookup that left SELF out of the table address would find no
        // candidate either.
        localparam int SELF_MOVE0 = 8;
        localparam int SELF_MOVE1 = 5;
        localparam int SELF_MOVE2 = 3;
        localparam int SKIPPED_SELF_PARTITION = 6;
        localparam logic [14:0] SKIPPED_SELF_MASK = 15'b000_0000_1111_0000;   // offsets 5 to 8

        function automatic logic [31:0] skipped_self_header(logic [11:0] own, bit aligned);
            int ahead;
            int terminal;
            int kind;
            int hops;
            int user;
            ahead = aligned ? 0 : generator.range(1, 4);
            terminal = generator.range(0, 18);
            kind = generator.chance(50) ? 0 : 3;
            hops = generator.range(0, 3);
            user = generator.range(0, 7);
            return make_header((int'(own[3:0]) + ahead) & 15, int'(own[7:4]), int'(own[11:8]), terminal, 0,
                               SKIPPED_SELF_PARTITION, kind, hops, user);
        endfunction

        // Burst headers that surely skipped the route queue and still wait at the write. Of the
        // headers that reach the pins within W cycles, at most W / 2 + 2 are decided when the last
        // arrives, and at most R - 1 of the rest are queued. With grants held, only the four
        // packets of a VC after its requested ones can start a skipped lookup later on.
        function automatic int skipped_waiting(packet_record burst [$]);
            int arrivals [$];
            int best;
            foreach (burst[index])
                arrivals.push_back(burst[index].send_cycle);
            arrivals.sort();
            best = 0;
            for (int start = 0; start < arrivals.size(); start++)
                for (int stop = start; stop < arrivals.size(); stop++) begin
                    int bound;
                    bound = (stop - start + 1) - ((arrivals[stop] - arrivals[start] + 1) / 2 + 2) - (board.region - 1);
                    if (bound > best)
                        best = bound;
                end
            for (int v = 0; v < board.num_vcs; v++) begin
                int sent;
                int free;
                sent = 0;
                foreach (burst[index])
                    if (burst[index].vc == v)
                        sent++;
                free = sent - board.requests[v].size();
                best -= (free > 4) ? 4 : (free < 0 ? 0 : free);
            end
            return (best > 0) ? best : 0;
        endfunction

        // Registers, tables and levels that deroute a skipped header to offsets 5 to 8 only by the
        // entries of the new SELF.
        task automatic skipped_self_setup(output logic [11:0] old_self, output logic [11:0] new_self);
            grant_mode = GRANT_PROMPT;
            grant_latency = 3;
            wait_quiet(8000);

            old_self = 12'(generator.next());
            old_self[3:0] = generator.chance(50) ? 4'd4 : 4'd12;
            new_self[3:0] = old_self[3:0] + 4'(SELF_MOVE0);
            new_self[7:4] = old_self[7:4] + 4'(SELF_MOVE1);
            new_self[11:8] = old_self[11:8] + 4'(SELF_MOVE2);
            set_register(2, 32'd0);
            set_register(0, {20'(generator.next()), old_self});
            set_register(1, 32'd0);
            for (int d = 0; d < 3; d++)
                for (int coordinate_value = 0; coordinate_value < 16; coordinate_value++) begin
                    logic [31:0] entry;
                    entry = generator.next();
                    entry[18:0] = '0;
                    if (d == 0 && ((coordinate_value - int'(new_self[3:0])) & 15) inside {[1:4]})
                        entry[14:0] = SKIPPED_SELF_MASK;
                    config_any_vc(1'b1, d, SKIPPED_SELF_PARTITION * 16 + coordinate_value, entry, 1'b0);
                end
            for (int p = 0; p < PORTS; p++)
                port_levels[p] = {4{4'd8}};
            for (int k = 1; k <= 8; k++)
                port_levels[network_port(0, k)] = (k <= 4) ? {4{4'd15}} : '0;
            bus_mode = BUS_REFRESH;
            wait_cycles(PORTS);
            wait_quiet(5000);
            set_register(2, 32'd1);
            wait_quiet(5000);
            wait_credits_settled(2000);
        endtask

        // Burst under held grants, R - 4 packets a VC, which leaves three credits each. Every queued
        // header is decided within the progress bound, so after it a write can only reach headers
        // that skipped the queue.
        task automatic skipped_self_burst(string name, logic [11:0] old_self, output packet_record burst [$]);
            int count;
            grant_mode = GRANT_HOLD;
            script_stalls = 0;
            count = board.region - 4;
            for (int index = 0; index < count; index++)
                for (int v = 0; v < board.num_vcs; v++) begin
                    burst.push_back(data_packet(v, skipped_self_header(old_self, generator.chance(20)), 1));
                    queue_packet(burst[$]);
                    link_script.push_back(v);
                end
            script_only = 1'b1;
            wait_script_done(4000);
            script_only = 1'b0;
            if (script_stalls != 0)
                board.fail($sformatf("%s: %0d link cycles of the burst held for credits", name, script_stalls));
            wait_cycles(progress_bound() + PROGRESS_ARRIVAL);
            board.queue_settled_cycles.push_back(cycle);
        endtask

        task automatic run_skipped_self();
            string name;
            int mismatches;
            int waiting;
            int write_cycle;
            int first_send;
            int last_send;
            int minimal;
            int derouted;
            int terminal;
            int later_checked;
            logic [11:0] old_self;
            logic [11:0] new_self;
            packet_record burst [$];
            packet_record later [$];
            packet_record request;
            name = "SELF written while skipped headers wait";
            mismatches = board.errors;
            skipped_self_setup(old_self, new_self);
            $display("NOTE: %s started in cycle %0d, SELF %h", name, cycle, old_self);

            skipped_self_burst(name, old_self, burst);
            first_send = burst[0].send_cycle;
            last_send = burst[$].send_cycle;

            // write of SELF through the port
            request = config_packet(0, 1'b1, 3, 0, {20'(generator.next()), new_self},
                                    make_header(int'(old_self[3:0]), int'(old_self[7:4]), int'(old_self[11:8]),
                                                generator.range(0, 18), 0, SKIPPED_SELF_PARTITION, 0, 0),
                                    '0, generator.range(0, 3));
            queue_packet(request);
            while (request.words_sent == 0)
                @(core_tick);
            write_cycle = cycle;
            waiting = skipped_waiting(burst);
            $display("NOTE: %s: SELF %h to %h in cycle %0d with CONTROL.adaptive %0d, burst of %0d headers sent in cycles %0d to %0d, at least %0d skipped headers waiting",
                     name, old_self, new_self, write_cycle, board.state.adaptive, burst.size(), first_send, last_send,
                     waiting);
            if (!board.state.adaptive)
                board.fail($sformatf("%s: CONTROL.adaptive is 0 at the write", name));
            if (waiting < 1)
                board.fail($sformatf("%s: no skipped header surely waits at the write, so the case went untested", name));

            // later packets from the new SELF, then the drain
            for (int index = 0; index < 2; index++)
                for (int v = 0; v < board.num_vcs; v++) begin
                    later.push_back(data_packet(v, skipped_self_header(new_self, generator.chance(20)), 1));
                    queue_packet(later[$]);
                end
            wait_script_done(2000);
            wait_cycles(40);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);

            // ports against the rules
            minimal = 0;
            derouted = 0;
            terminal = 0;
            foreach (burst[index]) begin
                logic [31:0] header;
                int ahead;
                header = burst[index].route_header;
                ahead = minimal_offset(header, old_self, 0);
                if (ahead == 0 && burst[index].port == FIRST_TERMINAL_PORT + terminal_of(header))
                    terminal++;
                else if (ahead != 0 && burst[index].port == network_port(0, ahead))
                    minimal++;
                else if (ahead != 0 && burst[index].port >= network_port(0, 5) && burst[index].port <= network_port(0, 8))
                    derouted++;
                else
                    board.fail($sformatf("%s: packet %0d (VC %0d, header %h, sent in cycle %0d) left on port %0d, which its offsets from SELF %h at arrival do not give",
                                         name, burst[index].id, burst[index].vc, header, burst[index].send_cycle,
                                         burst[index].port, old_self));
            end
            later_checked = 0;
            foreach (later[index]) begin
                logic [31:0] header;
                header = later[index].route_header;
                if (minimal_offset(header, new_self, 0) == 0 ? later[index].port == FIRST_TERMINAL_PORT + terminal_of(header)
                    : later[index].port >= network_port(0, 5) && later[index].port <= network_port(0, 8))
                    later_checked++;
                else
                    board.fail($sformatf("%s: packet %0d (VC %0d, header %h) sent after the write left on port %0d, not as SELF %h gives",
                                         name, later[index].id, later[index].vc, header, later[index].port, new_self));
            end
            if (request.port != network_port(0, SELF_MOVE0))
                board.fail($sformatf("%s: reply to the write left on port %0d, not on port %0d from SELF %h", name, request.port,
                                     network_port(0, SELF_MOVE0), new_self));
            if (derouted < waiting)
                board.fail($sformatf("%s: %0d burst headers derouted, but at least %0d skipped headers waited at the write",
                                     name, derouted, waiting));
            $display("NOTE: %s: at least %0d skipped headers waiting at the write, %0d burst packets checked (%0d minimal as decided before it, %0d derouted from the entries of the new SELF, %0d terminal), %0d later packets and the reply checked, %0d mismatches",
                     name, waiting, minimal + derouted + terminal, minimal, derouted, terminal, later_checked,
                     board.errors - mismatches);
        endtask

        // SELF WRITTEN BEHIND A SKIPPED HEADER
        // The burst leaves skipped headers without a route under held grants, and once the queue
        // has settled one more header on each VC finds it empty. A VC that still has such a header
        // must skip the new one as well, and decide it with SELF at its arrival, although the write
        // of SELF behind it on the link comes first. Which VCs skip is not seen at the ports, so it
        // is read from the routes afterwards: a burst header that left derouted to offsets 5 to 8
        // was decided with the entries of the new SELF, after the write, so it had no route when
        // the last header of its VC arrived.
        task automatic run_self_behind_skipped();
            string name;
            int mismatches;
            int write_cycle;
            int confirmed;
            logic [11:0] old_self;
            logic [11:0] new_self;
            packet_record burst [$];
            packet_record behind [$];
            packet_record request;
            name = "directed test SELF written behind a skipped header";
            mismatches = board.errors;
            skipped_self_setup(old_self, new_self);
            $display("NOTE: %s started in cycle %0d, SELF %h", name, cycle, old_self);
            skipped_self_burst(name, old_self, burst);

            // one header a VC into the settled queue, then the write of SELF
            script_stalls = 0;
            for (int v = 0; v < board.num_vcs; v++) begin
                behind.push_back(data_packet(v, skipped_self_header(old_self, 1'b0), 1));
                queue_packet(behind[$]);
                link_script.push_back(v);
            end
            script_only = 1'b1;
            wait_script_done(1000);
            script_only = 1'b0;
            if (script_stalls != 0)
                board.fail($sformatf("%s: %0d link cycles of the headers behind the burst held for credits", name,
                                     script_stalls));
            request = config_packet(0, 1'b1, 3, 0, {20'(generator.next()), new_self},
                                    make_header(int'(old_self[3:0]), int'(old_self[7:4]), int'(old_self[11:8]),
                                                generator.range(0, 18), 0, SKIPPED_SELF_PARTITION, 0, 0),
                                    '0, generator.range(0, 3));
            queue_packet(request);
            while (request.words_sent == 0)
                @(core_tick);
            write_cycle = cycle;
            $display("NOTE: %s: headers behind the burst sent in cycles %0d to %0d, %0d cycles after the burst, SELF %h to %h in cycle %0d",
                     name, behind[0].send_cycle, behind[$].send_cycle, behind[0].send_cycle - burst[$].send_cycle,
                     old_self, new_self, write_cycle);
            wait_cycles(40);
            grant_mode = GRANT_PROMPT;
            wait_quiet(8000);

            // headers that skipped with room against SELF at their arrival
            confirmed = 0;
            foreach (behind[index]) begin
                packet_record packet;
                logic [31:0] header;
                int skipped;
                int ahead;
                packet = behind[index];
                header = packet.route_header;
                skipped = -1;
                foreach (burst[older])
                    if (burst[older].vc == packet.vc && burst[older].port >= network_port(0, 5)
                        && burst[older].port <= network_port(0, 8))
                        skipped = older;
                if (skipped >= 0) begin
                    confirmed++;
                    packet.skip_sure = 1'b1;
                    ahead = minimal_offset(header, old_self, 0);
                    if (packet.port < network_port(0, 5) || packet.port > network_port(0, 8))
                        board.fail($sformatf("%s: packet %0d (VC %0d, header %h) found room in the route queue behind skipped packet %0d, which had no route, and left on port %0d, not on offsets 5 to 8 from its offset %0d from SELF %h at its arrival and the entries of SELF %h (its minimal port from SELF %h is %0d)",
                                             name, packet.id, packet.vc, header, burst[skipped].id, packet.port, ahead,
                                             old_self, new_self, new_self,
                                             network_port(0, minimal_offset(header, new_self, 0))));
                end
            end
            if (confirmed == 0)
                board.fail($sformatf("%s: order not reached, no burst header left derouted after the write, so no header surely skipped the route queue with room in it",
                                     name));
            $display("NOTE: %s: %0d of %0d headers sent into the empty route queue skipped it behind an unrouted header of their VC and were checked, %0d mismatches",
                     name, confirmed, behind.size(), board.errors - mismatches);
        endtask

        // Assert the receive reset between clock edges, for more than four cycles of both clocks.
        task automatic pulse_rx_reset(real length);
            #(0.41);
            rx_rst_n = 1'b0;
            board.rx_reset($realtime, LOSS_WINDOW);
            forget_latency(1'b1);
            #(length);
            rx_rst_n = 1'b1;
        endtask

        task automatic pulse_core_reset(real length);
            #(0.29);
            rst_n = 1'b0;
            core_reset_pending = 1'b1;
            #(length);
            rst_n = 1'b1;
        endtask

        task automatic run_rx_reset();
            int full_vc;
            int open_vc;
            int occupied;
            int asserted;
            packet_record packet;
            partitions = '{2};
            common_setup(1'b1);
            bus_mode = BUS_REFRESH;
            full_vc = 1;
            open_vc = 2;

            // reset in mid-traffic
            grant_mode = GRANT_RANDOM;
            grant_delay_max = 8;
            feed_shortest = 3;
            feed_longest = 14;
            feed_enable = 1'b1;
            wait_cycles(1200);
            asserted = cycle;
            pulse_rx_reset(6.3 * RX_PERIOD);
            wait_ready(READY_WAIT);
            $display("NOTE: credit_ready rose %0d cycles after the receive reset was asserted", ready_rise_cycle - asserted);
            wait_cycles(800);
            feed_enable = 1'b0;
            wait_quiet(8000);
            wait_credits_settled(2000);

            closing_credit_case();
            late_words_case(1'b0);

            // full region and open packet
            grant_hold[full_vc] = 1'b1;
            grant_hold[open_vc] = 1'b1;
            packet = data_packet(full_vc, random_header(), 48);
            queue_packet(packet);
            queue_packet(data_packet(open_vc, random_header(), 3));
            packet = data_packet(open_vc, random_header(), 12);
            packet.send_limit = 5;
            queue_packet(packet);
            while (!(board.credits[full_vc] == 0 && packet.words_sent == 5))
                @(core_tick);
            wait_cycles(80);
            occupied = board.expected[open_vc].size();
            pulse_rx_reset(5.2 * RX_PERIOD);
            while (upstream_ready)
                @(rx_tick);
            queue_packet(data_packet(0, random_header(), 2));
            wait_ready(READY_WAIT);
            wait_credits_settled(2000);
            $display("NOTE: first link word %0d link cycles after credit_ready rose", first_send_after_rise);
            if (board.credits[full_vc] != 0)
                board.fail($sformatf("full VC %0d got %0d credits back after the receive reset, not 0", full_vc, board.credits[full_vc]));
            if (board.credits[open_vc] != board.region - 2 - occupied)
                board.fail($sformatf("VC %0d with %0d words and a closing word got %0d credits back, not %0d", open_vc, occupied,
                                  board.credits[open_vc], board.region - 2 - occupied));
            else
                $display("NOTE: VC %0d with %0d words and a closing word got R - 2 - %0d credits back", open_vc, occupied, occupied);
            grant_hold[full_vc] = 1'b0;
            grant_hold[open_vc] = 1'b0;
            wait_quiet(4000);
            wait_credits_settled(2000);
            expect_credits(full_vc, board.region - 1, "full region", "once its closing word in the kept slot left");
            expect_credits(open_vc, board.region - 1, "open packet", "once its words and closing word left");

            // reset soon after restart
            feed_enable = 1'b1;
            wait_cycles(150);
            pulse_rx_reset(4.6 * RX_PERIOD);
            wait_ready(READY_WAIT);
            wait_cycles(1000);
            feed_enable = 1'b0;
        endtask

        task automatic reset_checks_after_core_reset(logic [31:0] table_value);
            config_access(0, 1'b0, 3, 0, 0, 1'b1);
            config_access(0, 1'b0, 3, 1, 0, 1'b1);
            config_access(0, 1'b0, 3, 2, 0, 1'b1);
            config_access(0, 1'b0, 3, 3, 0, 1'b1);
            config_access(0, 1'b0, 0, 16 * 4 + 5, 0, 1'b1);
        endtask

        task automatic run_core_reset();
            logic [31:0] entry;
            int deadline;
            int first_request;
            int first_grant;
            first_request = NEVER;
            first_grant = NEVER;
            partitions = '{4};
            common_setup(1'b1);
            bus_mode = BUS_REFRESH;

            // reset during a long packet
            grant_mode = GRANT_RANDOM;
            grant_delay_max = 6;
            feed_shortest = 2;
            feed_longest = 20;
            feed_enable = 1'b1;
            stray_grants = 1'b1;
            wait_cycles(1500);
            deadline = cycle + 5000;
            while (!(board.in_packet && board.current != null && board.current.packet != null && board.current.packet.length > 8)) begin
                @(core_tick);
                if (cycle > deadline) begin
                    board.fail($sformatf("no long packet ever left (%0d crossbar words)", xbar_total));
                    stop_run();
                end
            end
            wait_cycles(3);
            pulse_core_reset(6.4 * period);
            link_enable = 1'b0;
            wait_ready(READY_WAIT);
            wait_credits_settled(2000);
            for (int v = 0; v < board.num_vcs; v++)
                if (board.credits[v] != board.region - 1)
                    board.fail($sformatf("VC %0d got %0d credits after the core reset, not R - 1", v, board.credits[v]));
            link_enable = 1'b1;
            wait_cycles(600);
            feed_enable = 1'b0;
            wait_quiet(5000);

            late_words_case(1'b1);

            // registers reset, tables kept
            for (int address = 0; address < 4; address++)
                config_access(0, 1'b0, 3, address, 0, 1'b1);
            config_access(0, 1'b0, 0, 16 * 4 + 5, 0, 1'b1);
            config_access(0, 1'b0, 1, 16 * 4 + 9, 0, 1'b1);

            // levels cleared by the reset
            grant_mode = GRANT_MANUAL;
            bus_mode = BUS_QUIET;
            set_register(1, 32'd0);
            entry = '0;
            entry[3] = 1'b1;                                      // offset 4, port 3
            entry[18:15] = 4'd1;
            config_access(0, 1'b1, 0, 16 * 4 + 5, entry, 1'b1);
            config_access(0, 1'b1, 1, 16 * 4 + 0, 32'h0, 1'b1);
            config_access(0, 1'b1, 2, 16 * 4 + 0, 32'h0, 1'b1);
            set_register(2, 32'd1);
            for (int p = 0; p < 45; p++) begin
                port_levels[p] = 16'h9999;
                send_levels(p, port_levels[p]);
            end
            for (int c = 0; c < CLASSES; c++) begin
                set_level(4, c, 9);
                set_level(3, c, 0);
            end
            settle_bus();
            route_case("level before the reset", 0, make_header(5, 0, 0, 0, 0, 4, 0, 0), 3, 1'b0);
            wait_cycles(7);
            fork
                pulse_core_reset(5.3 * period);
                begin
                    wait_cycles(1);
                    for (int repeat_count = 0; repeat_count < 5; repeat_count++) begin
                        send_levels(4, 16'h9999);
                        wait_cycles(1);
                    end
                end
            join
            for (int p = 0; p < PORTS; p++)
                port_levels[p] = '0;
            wait_ready(READY_WAIT);
            wait_credits_settled(2000);
            set_register(1, 32'd0);
            set_register(2, 32'd1);
            route_case("levels cleared by the reset", 0, make_header(5, 0, 0, 0, 0, 4, 0, 0), 4, 1'b0);
            set_register(2, 32'd0);
            cleared_sweep();

            // earliest access after reset
            grant_mode = GRANT_PROMPT;
            bus_mode = BUS_REFRESH;
            feed_enable = 1'b1;
            wait_cycles(400);
            pulse_core_reset(4.7 * period);
            wait_ready(READY_WAIT);
            wait_cycles(200);
            $display("NOTE: first link word %0d link cycles after credit_ready rose", first_send_after_rise);
            for (int v = 0; v < MAX_VCS; v++)
                foreach (board.request_log[v][index])
                    if (board.request_log[v][index].cycle > in_reset_fall_cycle && board.request_log[v][index].cycle < first_request) begin
                        first_request = board.request_log[v][index].cycle;
                        first_grant = board.request_log[v][index].grant_cycle;
                    end
            $display("NOTE: first request %0d cycles after alloc_in_reset fell, granted on the pins %0d cycles later",
                     first_request - in_reset_fall_cycle, first_grant - first_request);
            wait_cycles(600);
            feed_enable = 1'b0;
            stray_grants = 1'b0;
        endtask

        task automatic run_random();
            int rounds;
            int target;
            bit resets;
            resets = $test$plusargs("resets");
            idle_noise = 1'b1;
            rounds = 3;
            for (int round = 0; round < rounds; round++) begin
                partitions.delete();
                partitions.push_back(generator.range(0, 15));
                partitions.push_back(generator.range(0, 15));
                common_setup(generator.chance(75));
                aligned_percent = generator.range(10, 60);
                bus_mode = generator.chance(50) ? BUS_RANDOM : BUS_REFRESH;
                bus_busy_percent = generator.range(20, 100);
                bus_change_percent = generator.range(1, 10);
                grant_mode = GRANT_RANDOM;
                grant_delay_max = generator.range(0, 12);
                feed_shortest = 1;
                feed_longest = generator.range(2, 16);
                feed_long_percent = generator.range(0, 4);
                feed_invalid_percent = generator.range(0, 5);
                link_gap_percent = generator.range(0, 40);
                link_stay_percent = generator.range(0, 90);
                for (int v = 0; v < MAX_VCS; v++)
                    feed_mask[v] = generator.chance(80);
                feed_mask[generator.range(0, board.num_vcs - 1)] = 1'b1;
                feed_enable = 1'b1;
                for (int step = 0; step < 6; step++) begin
                    wait_cycles(generator.range(200, 600));
                    case (generator.range(0, 5))
                        0: begin
                            grant_mode = GRANT_HOLD;
                            wait_cycles(generator.range(20, 200));
                            grant_mode = GRANT_RANDOM;
                        end
                        1: begin
                            target = generator.range(0, 3);
                            config_any_vc(1'b0, target, generator.range(0, 7), 0, 1'b0);
                        end
                        2: config_any_vc(1'b1, 3, 3, generator.next(), 1'b0);
                        3: if (resets && step == 3) pulse_rx_reset(generator.range(5, 9) * RX_PERIOD);
                        4: if (resets && step == 4) pulse_core_reset(generator.range(5, 9) * period);
                        default: grant_delay_max = generator.range(0, 12);
                    endcase
                    if (!ready_seen)
                        wait_ready(READY_WAIT);
                end
                feed_enable = 1'b0;
                wait_quiet(20000);
            end
            link_gap_percent = 0;
            feed_long_percent = 0;
            feed_invalid_percent = 0;
        endtask

        // FULL LOOK-AHEADS UNDER RANDOM TRAFFIC
        // Packets of one word up to a few more than the look-ahead holds, with grants that come late
        // or are held on one VC after another, so that the requests of a VC wait while its sixteen
        // entries are full and later packets are routed behind them. Bursts of single words on
        // several VCs make headers skip the route queue and wait for their lookups. Resets come in
        // the middle of the traffic with +resets.
        task automatic run_peek_stress();
            bit resets;
            resets = $test$plusargs("resets");
            idle_noise = 1'b1;
            for (int round = 0; round < 4; round++) begin
                partitions.delete();
                partitions.push_back(generator.range(0, 15));
                partitions.push_back(generator.range(0, 15));
                common_setup(generator.chance(60));
                aligned_percent = generator.range(10, 60);
                bus_mode = generator.chance(50) ? BUS_RANDOM : BUS_REFRESH;
                bus_busy_percent = generator.range(20, 100);
                bus_change_percent = generator.range(1, 10);
                grant_mode = GRANT_RANDOM;
                grant_delay_max = generator.range(0, 80);
                feed_shortest = 1;
                feed_longest = generator.range(3, 24);
                feed_long_percent = generator.range(0, 6);
                feed_invalid_percent = generator.range(0, 3);
                link_gap_percent = generator.range(0, 20);
                link_stay_percent = generator.range(30, 95);
                for (int v = 0; v < MAX_VCS; v++)
                    feed_mask[v] = generator.chance(60);
                feed_mask[generator.range(0, board.num_vcs - 1)] = 1'b1;
                feed_enable = 1'b1;
                for (int step = 0; step < 16; step++) begin
                    int vc;
                    vc = generator.range(0, board.num_vcs - 1);
                    grant_hold[vc] = !grant_hold[vc];
                    wait_cycles(generator.range(50, 400));
                    case (generator.range(0, 7))
                        0: begin
                            feed_shortest = 1;
                            feed_longest = 1;
                            wait_cycles(generator.range(50, 200));
                            feed_longest = generator.range(3, 24);
                        end
                        1: config_any_vc(1'b0, generator.range(0, 3), generator.range(0, 7), 0, 1'b0);
                        2: grant_delay_max = generator.range(0, 80);
                        3: if (resets && step == 7) pulse_rx_reset(generator.range(5, 9) * RX_PERIOD);
                        4: if (resets && step == 11) pulse_core_reset(generator.range(5, 9) * period);
                        default: feed_longest = generator.range(3, 24);
                    endcase
                    if (!ready_seen)
                        wait_ready(READY_WAIT);
                end
                for (int v = 0; v < MAX_VCS; v++)
                    grant_hold[v] = 1'b0;
                feed_enable = 1'b0;
                wait_quiet(20000);
            end
            link_gap_percent = 0;
            feed_long_percent = 0;
            feed_invalid_percent = 0;
        endtask

        // Packets of one to three words at the full link rate on a few VCs, with grants held, prompt
        // 1 to 3 cycles after the request, or random. The scoreboard's rules for a packet granted in
        // advance and for a packet buffered whole do the checking.
        task automatic run_advance_stress();
            idle_noise = 1'b1;
            for (int round = 0; round < 4; round++) begin
                partitions.delete();
                partitions.push_back(generator.range(0, 15));
                common_setup(generator.chance(50));
                aligned_percent = generator.range(10, 60);
                bus_mode = BUS_REFRESH;
                feed_shortest = 1;
                feed_longest = generator.range(1, 3);
                feed_long_percent = generator.range(0, 10);
                feed_invalid_percent = 0;
                link_gap_percent = generator.range(0, 20);
                link_stay_percent = generator.range(0, 90);
                for (int v = 0; v < MAX_VCS; v++)
                    feed_mask[v] = generator.chance(35);
                feed_mask[generator.range(0, board.num_vcs - 1)] = 1'b1;
                feed_mask[generator.range(0, board.num_vcs - 1)] = 1'b1;
                feed_enable = 1'b1;

                for (int step = 0; step < 12; step++)
                    case (generator.range(0, 3))
                        0: begin
                            grant_mode = GRANT_HOLD;
                            wait_cycles(generator.range(20, 200));
                        end
                        1: begin
                            grant_mode = GRANT_PROMPT;
                            grant_latency = generator.range(1, 3);
                            wait_cycles(generator.range(50, 300));
                        end
                        default: begin
                            grant_mode = GRANT_RANDOM;
                            grant_delay_max = generator.range(0, 4);
                            wait_cycles(generator.range(50, 300));
                        end
                    endcase

                grant_mode = GRANT_PROMPT;
                grant_latency = 1;
                feed_enable = 1'b0;
                wait_quiet(20000);
            end
            link_gap_percent = 0;
            feed_long_percent = 0;
        endtask
    endclass

    // MAIN
    test_steps steps;

    initial begin
        bit hold_first;
        bit gap_order;
        steps = new();
        steps.wait_cycles(1);
        gap_order = (test_name == "buffered_gap" || test_name == "random" && !$test$plusargs("resets"));
        hold_first = gap_order || test_name == "advance_single" || test_name == "allocator_latency";

        // A hold phase draws from its own value from the start, and a run that holds one then
        // draws as from its own start.
        if (hold_first)
            generator = new(gap_order ? HOLD_GAP : HOLD_ADVANCE);
        steps.start_port();
        if (hold_first && test_name != "advance_single" && test_name != "buffered_gap") begin
            steps.run_hold_phases(gap_order);
            generator = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
        end
        case (test_name)
            "workload":          steps.run_workload();
            "deroute":           steps.run_deroute();
            "config": begin
                steps.run_config();
                steps.run_invalid();
                steps.run_skipped_self();
                steps.run_self_behind_skipped();
            end
            "resets": begin
                steps.run_rx_reset();
                steps.run_core_reset();
            end
            "random":            steps.run_random();
            "output_vc": begin
                steps.run_output_vc();
                steps.run_listed_config();
            end
            "listed_config":     steps.run_listed_config();
            "long_link":         steps.run_long_link();
            "overflow": begin
                steps.run_overflow();
                steps.run_skipped_routing();
                steps.run_skipped_backlog();
            end
            "skipped_routing":   steps.run_skipped_routing();
            "burst_turns":       steps.run_burst_turns();
            "double_reset":      steps.run_double_reset();
            "allocator_latency": steps.run_allocator_latency();
            "advance_stress":    steps.run_advance_stress();
            "peek_stress":       steps.run_peek_stress();
            "region_burst":      steps.run_region_burst();
            "two_waiting":       steps.run_two_waiting();
            "full_lookahead":    steps.run_full_lookahead();
            "late_route":        steps.run_late_route();
            "advance_behind_single": steps.run_advance_behind_single();
            "late_grant_gap":    steps.run_late_grant_gap();
            "advance_after_pair": steps.run_advance_after_pair();
            "advance_new_requests": steps.run_advance_new_requests();
            "advance_orders":    steps.run_advance_orders();
            "peek_skipped":      steps.run_peek_skipped();
            "unread_tail":       steps.run_unread_tail();
            "skipped_under_load": steps.run_skipped_under_load();
            "self_behind_skipped": steps.run_self_behind_skipped();
            "advance_single":    steps.run_hold_phases(1'b0);
            "buffered_gap":      steps.run_hold_phases(1'b1);
            default: begin
                $display("MISMATCH: unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        steps.finish_run();
    end

endmodule
