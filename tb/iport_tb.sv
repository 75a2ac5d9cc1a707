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
    localparam int READY_LOW_CYCLES = 256;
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
            while (cycle - last_credit_cycle < 40 || cycle - ready_rise_cycle < 40 || credits_owed() > 0) begin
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
            int head_vc;
            int offset;
            int mismatches;
            name = "directed test overflowed long packets reserve once";
            head_vc = 5;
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
            $display("NOTE: %s started in cycle %0d on VC %0d", name, cycle, head_vc);
            for (int round = 0; round < 3; round++) begin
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
                $display("NOTE: %s: 3 rounds, port %0d free after each", name, network_port(0, offset));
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
        endtask

        // RUNS
        task automatic run_workload();
            int words;
            int target;
            partitions = '{0, 5};
            common_setup(1'b1);
            bus_mode = BUS_REFRESH;
            grant_latency = 3;

            // link rate with prompt grants
            grant_mode = GRANT_PROMPT;
            feed_shortest = 2;
            feed_longest = 8;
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
            feed_shortest = 2;
            feed_longest = 8;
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
            config_access(1, 1'b1, 3, 0, 32'h0000_0000, 1'b0);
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
        steps = new();
        steps.wait_cycles(1);
        steps.start_port();
        case (test_name)
            "workload":          steps.run_workload();
            "deroute":           steps.run_deroute();
            "config": begin
                steps.run_config();
                steps.run_invalid();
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
            "overflow":          steps.run_overflow();
            "double_reset":      steps.run_double_reset();
            "allocator_latency": steps.run_allocator_latency();
            "advance_stress":    steps.run_advance_stress();
            default: begin
                $display("MISMATCH: unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        steps.finish_run();
    end

endmodule
