// Per-VC look-ahead that reads sideband entries ahead of the data and keeps them until their words leave.
module lookahead #(
    parameter NUM_VCS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    wr_valid,
    input  wire [2:0]              wr_vc,
    output wire                    sideband_read,
    output wire [7:0]              sideband_address,
    input  wire [29:0]             sideband_data,
    output wire                    returning,        // the read in flight returns its entry
    output wire [7:0]              returning_address,
    input  wire                    buffer_taken,     // from the write buffer instead of the memory
    input  wire                    buffer_refused,   // a queued header whose route has not come
    input  wire [18:0]             buffer_entry,
    input  wire                    first_valid,      // VCs of the three granted packets
    input  wire [2:0]              first_vc,
    input  wire                    second_valid,
    input  wire [2:0]              second_vc,
    input  wire                    third_valid,
    input  wire [2:0]              third_vc,
    output wire                    event_valid,      // an entry returns this cycle
    output wire [2:0]              event_vc,
    output wire                    event_header,
    output wire                    event_tail,
    output wire                    event_routed,
    output wire [5:0]              event_port,
    output wire [1:0]              event_dim,
    output wire [2:0]              event_out_vc,
    output wire                    event_listed,
    output wire                    event_queued,     // a queued header whose route has not come
    output wire [22:0]             event_fields,     // decision fields of a skipped header
    input  wire                    event_hold,       // read it again later
    input  wire                    event_pause,      // and stop this VC until it resumes
    input  wire [NUM_VCS-1:0]      resume,
    input  wire [NUM_VCS-1:0]      scan_stop,
    input  wire [NUM_VCS-1:0]      request_sent,     // VCs sending a request this cycle
    input  wire                    peek_stop,        // the peek's next entry would be a header beyond the places
    output wire                    peek_event,       // the entry returning this cycle is the peek's
    output wire                    peek_begin,
    output wire [2:0]              peek_begin_vc,
    output reg  [2:0]              peek_vc,
    input  wire [NUM_VCS-1:0]      requested,        // VCs with a request waiting for its grant
    input  wire [NUM_VCS-1:0]      grantable,        // and one that can be granted on the pins now
    input  wire [NUM_VCS-1:0]      read_needed,      // the oldest unrequested packet waits for entries
    input  wire [NUM_VCS-1:0]      lookup_waiting,   // a skipped header waits for its turn in the lookup queue
    input  wire                    pop,
    input  wire [2:0]              pop_vc,
    output wire [NUM_VCS-1:0]      head_ready,
    output wire [NUM_VCS-1:0][5:0] head_entry,       // header, tail, count
    output wire [NUM_VCS-1:0]      head_alone,       // no entry behind it is kept or returning, and one waits to be read
    output wire [NUM_VCS-1:0]      queue_full
);

    localparam REGION = 256 / NUM_VCS;

    // Sixteen entries hold eight two-word packets: the one leaving, two granted in advance, three requested
    // and two unrequested, so that a skipped header read here is routed and granted before its words are due
    localparam DEPTH = 16;
    localparam INDEX = $clog2(DEPTH);
    localparam COUNT = $clog2(DEPTH + 1);

    wire [NUM_VCS-1:0]      eligible;
    wire [NUM_VCS-1:0][7:0] read_pointer;
    wire [NUM_VCS-1:0][5:0] unread_count;
    wire [NUM_VCS-1:0]      written_mask = wr_valid ? (NUM_VCS'(1) << wr_vc) : {NUM_VCS{1'b0}};

    // Read in flight, whose entry returns in the next cycle
    reg         flight;
    reg  [2:0]  flight_vc;
    reg  [7:0]  flight_address;
    wire [29:0] entry_data;

    // READ CHOICE
    // A VC about to send, granted or with a request waiting, comes first while it has fewer than two entries
    // queued, or three for the leaving packet's VC, which uses one a cycle: the leaving packet's VC, then the
    // next granted one, then the one granted after it, then VCs whose next packet may be granted now and
    // has no entry read, then the others in turn. A VC whose packet has its tail queued needs no more
    // entries for it and steps back, but the leaving packet's VC stays urgent for the packet granted after
    // next when that packet is its own. Then VCs whose oldest unrequested packet waits for its header or
    // its tail, in turn, and the peek for such a VC. These reads are kept, so they are bounded by the words
    // that leave, and every other read waits behind them. After that the leaving packet's VC, the next
    // granted VC, VCs with requests waiting and the rest, each group in turn from the VC after the last read.
    wire [NUM_VCS-1:0][COUNT-1:0] committed;
    wire [NUM_VCS-1:0]      short_queue;
    wire [NUM_VCS-1:0]      tail_queued;
    reg  [2:0]              last_vc;
    wire [NUM_VCS-1:0]      first_mask = first_valid ? (NUM_VCS'(1) << first_vc) : {NUM_VCS{1'b0}};
    wire [NUM_VCS-1:0]      second_mask = second_valid ? (NUM_VCS'(1) << second_vc) : {NUM_VCS{1'b0}};
    wire [NUM_VCS-1:0]      third_mask = third_valid ? (NUM_VCS'(1) << third_vc) : {NUM_VCS{1'b0}};
    wire [NUM_VCS-1:0]      sending = first_mask | second_mask | third_mask | requested;

    // The leaving packet's VC gives up its first pick once the entry of its tail is queued, because
    // the packet needs no more entries. Otherwise a run of single-word packets keeps the next granted VC
    // from reading its header entry in time to start after that tail. It keeps the pick when the next
    // granted packet is its own, which then needs its entries one a cycle as well. With no next grant
    // seen yet it also keeps the pick while it has a request waiting, because that grant is most likely
    // its own and arrives a cycle later. It gives the pick up after all to a VC that may be granted now
    // and has no entry read, unless its own next packet is waiting for its second entry.
    wire                    second_same_vc = second_valid && (second_vc == first_vc);
    wire [NUM_VCS-1:0]      headless;
    wire                    header_missing = |(headless & ~first_mask);
    wire                    first_ending = first_valid && tail_queued[first_vc];
    wire [NUM_VCS-1:0]      second_needed;
    wire                    first_yields = first_ending && !second_same_vc
                                        && (second_valid || !requested[first_vc]
                                            || (header_missing && !second_needed[first_vc]));
    wire [NUM_VCS-1:0]      ending_mask = first_yields ? first_mask : {NUM_VCS{1'b0}};

    // The next granted packet steps back in the same way once its tail is queued, so that the packet granted
    // after it reads its header in time, unless that packet is on the same VC
    wire                    second_apart = second_valid && !second_same_vc && !(third_valid && third_vc == second_vc);
    wire                    second_ending = second_apart && tail_queued[second_vc];
    wire [NUM_VCS-1:0]      second_ending_mask = second_ending ? second_mask : {NUM_VCS{1'b0}};
    wire [NUM_VCS-1:0]      covered = tail_queued & ~first_mask & ~second_mask;
    wire [NUM_VCS-1:0]      urgent = eligible & sending & short_queue & ~ending_mask & ~second_ending_mask & ~covered;

    // Past the tail of its granted packet a VC reads only for a request waiting
    wire                    first_wants = |(eligible & first_mask) && (!first_ending || requested[first_vc]);
    wire                    second_wants = |(eligible & second_mask) && (!second_ending || requested[second_vc]);
    wire                    first_urgent = first_valid && eligible[first_vc] && (committed[first_vc] < COUNT'(3))
                                        && !first_yields;
    wire                    second_urgent = |(urgent & second_mask);
    wire                    third_urgent = |(eligible & sending & short_queue & ~second_ending_mask & ~covered
                                             & third_mask);   // without the leaving VC's step back
    wire [2:0]              rotated;
    wire                    choice_valid;
    wire [2:0]              rotated_urgent;
    wire                    urgent_valid;
    wire [2:0]              rotated_waiting;
    wire                    waiting_valid;
    wire [2:0]              rotated_headless;
    wire                    headless_valid;
    wire [NUM_VCS-1:0]      needy = eligible & read_needed;
    reg  [2:0]              needy_last;
    wire [2:0]              rotated_needy;
    wire                    needy_valid;
    wire                    preferred = |(eligible & sending);
    reg  [2:0]              choice;

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_rotation (
        .request (eligible),
        .last    (last_vc),
        .choice  (rotated),
        .valid   (choice_valid)
    );

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_urgent_rotation (
        .request (urgent),
        .last    (last_vc),
        .choice  (rotated_urgent),
        .valid   (urgent_valid)
    );

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_headless_rotation (
        .request (headless),
        .last    (last_vc),
        .choice  (rotated_headless),
        .valid   (headless_valid)
    );

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_needy_rotation (
        .request (needy),
        .last    (needy_last),
        .choice  (rotated_needy),
        .valid   (needy_valid)
    );

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_waiting_rotation (
        .request (eligible & requested),
        .last    (last_vc),
        .choice  (rotated_waiting),
        .valid   (waiting_valid)
    );

    // The leaving packet's VC also gives up its pick while the entry of its tail returns from the memory,
    // if the next granted packet is on another VC and has no entry read yet, or if a VC that may be granted
    // now has none, because a grant on the pins in this cycle starts after a tail that leaves in the next.
    // The next granted VC does likewise for the packet granted after it, or with no third grant seen yet
    // for a VC that may be granted now, whose grant on the pins starts after the next granted tail. The
    // returning entry only selects between finished choices, to keep the memory output off the long path.
    wire       second_missing = second_valid && !second_same_vc && eligible[second_vc]
                             && (committed[second_vc] == COUNT'(0));
    wire       first_gives = second_missing || (header_missing && !second_same_vc && (second_valid || !requested[first_vc]));
    wire       tail_returning = event_valid && (flight_vc == first_vc) && entry_data[4];
    wire       third_missing = second_apart && third_valid && eligible[third_vc]
                            && short_queue[third_vc];
    wire       second_gives = third_missing || (second_apart && !third_valid && header_missing);
    wire       second_tail_returning = event_valid && (flight_vc == second_vc) && entry_data[4];
    wire [2:0] second_gives_to = third_missing ? third_vc : rotated_headless;
    reg  [2:0] other_choice;

    always @(*) begin
        if (second_urgent)
            other_choice = second_vc;
        else if (third_urgent)
            other_choice = third_vc;
        else if (headless_valid)
            other_choice = rotated_headless;
        else if (urgent_valid)
            other_choice = rotated_urgent;
        else if (needy_valid)
            other_choice = rotated_needy;
        else if (first_wants)
            other_choice = first_vc;
        else if (second_wants)
            other_choice = second_vc;
        else if (waiting_valid)
            other_choice = rotated_waiting;
        else
            other_choice = rotated;
    end

    always @(*) begin
        if (first_urgent && !(first_gives && tail_returning))
            choice = first_vc;
        else if (second_urgent && second_gives && second_tail_returning)
            choice = second_gives_to;
        else
            choice = other_choice;
    end

    // PEEK
    // While a VC's sixteen entries are held by packets that wait for their grants, its own reads stop, and
    // a packet behind them cannot show its route or its length. The peek reads on from the VC's pointer
    // without keeping the entries, so that request control can fill its places, up to a header beyond
    // them or the last entry written. It starts on a VC whose queue is full and goes on until the VC's own
    // reads catch up with it. For a VC whose oldest unrequested packet waits for entries it reads after
    // the urgent reads and the VCs' own reads for such packets. Otherwise it takes the port only when neither
    // the leaving VC nor the next granted VC wants one either, because those reads keep the queues of
    // granted packets deep. It serves one VC at a time, such a VC first, and leaves a VC that no longer
    // needs it for one that does. It waits while its VC's skipped header waits for room in the lookup queue.
    // A VC that it left with nothing more to read waits until it sends a request, gets a word or has room.
    reg                peek_active;
    reg  [7:0]         peek_pointer;
    reg  [5:0]         peek_ahead;        // entries read past the VC's own pointer
    reg                peek_flight;
    reg  [NUM_VCS-1:0] peek_done;
    wire               peek_found;
    wire [2:0]         peek_found_vc;
    wire [NUM_VCS-1:0] peek_ready;
    wire [NUM_VCS-1:0] peek_wanted = peek_ready & read_needed;

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_peek_rotation (
        .request ((|peek_wanted) ? peek_wanted : peek_ready),
        .last    (peek_vc),
        .choice  (peek_found_vc),
        .valid   (peek_found)
    );

    wire peek_rewind = peek_flight && event_hold;
    wire peek_going = peek_active && (queue_full[peek_vc] || peek_ahead != 6'd0);
    wire peek_idle = peek_stop || (peek_ahead == unread_count[peek_vc]);
    wire peek_needed = read_needed[peek_vc];
    wire peek_leaving = !peek_needed && |peek_wanted;
    wire peek_take = peek_going && !peek_idle && !peek_leaving && !lookup_waiting[peek_vc]
                  && !first_urgent && !second_urgent && !third_urgent && !headless_valid && !urgent_valid
                  && !needy_valid && (peek_needed || (!first_wants && !second_wants));
    wire read_taken = choice_valid && !peek_take;
    wire [NUM_VCS-1:0] peek_left = (peek_going && peek_begin) ? (NUM_VCS'(1) << peek_vc) : {NUM_VCS{1'b0}};

    assign peek_begin = !peek_flight && peek_found && (!peek_going || peek_idle || peek_leaving);

    // The VC's own reads move its pointer toward the peek's
    wire [NUM_VCS-1:0] own_advanced;
    wire [NUM_VCS-1:0] own_rewound;
    wire [6:0]         peek_ahead_next = {1'b0, peek_ahead} + 7'(peek_take && !peek_rewind) - 7'(peek_rewind)
                                       - 7'(own_advanced[peek_vc]) + 7'(own_rewound[peek_vc]);
    assign peek_begin_vc = peek_found_vc;
    assign peek_event = peek_flight;

    always @(posedge clk) begin
        if (!rst_n) begin
            peek_active <= 1'b0;
            peek_vc <= 3'd0;
            peek_pointer <= 8'd0;
            peek_ahead <= 6'd0;
            peek_flight <= 1'b0;
            peek_done <= {NUM_VCS{1'b0}};
        end else begin
            peek_done <= (peek_done | peek_left) & queue_full & ~request_sent & ~written_mask;
            peek_flight <= peek_take && !peek_rewind;
            if (peek_begin) begin
                peek_active <= 1'b1;
                peek_vc <= peek_found_vc;
                peek_pointer <= read_pointer[peek_found_vc];
                peek_ahead <= 6'd0;
            end else begin
                if (!peek_going || peek_ahead_next[6])
                    peek_active <= 1'b0;
                peek_ahead <= peek_ahead_next[5:0];
                if (peek_rewind)
                    peek_pointer <= flight_address;
                else if (peek_take)
                    peek_pointer <= (peek_pointer == 8'(peek_vc * REGION + REGION - 1)) ? 8'(peek_vc * REGION)
                                                                                       : peek_pointer + 8'd1;
            end
        end
    end

    assign sideband_read = choice_valid || peek_take;
    assign sideband_address = peek_take ? peek_pointer : read_pointer[choice];

    // RETURNED ENTRY
    // Bits 3:0 count, 4 tail, 5 header, 6 routed, 12:7 route port, 14:13 route dimension, 17:15 output VC,
    // 18 listed, or the decision fields in 29:7 for a header that skipped the route queue. A queued header
    // still in the write buffer returns from there, with or without its route.
    wire rewind = flight && event_hold;
    wire cancel = rewind && read_taken && (choice == flight_vc);

    assign entry_data = buffer_taken ? {11'd0, buffer_entry} : sideband_data;
    assign returning = flight || peek_flight;
    assign returning_address = flight_address;

    assign event_valid = flight;
    assign event_queued = buffer_refused;
    assign event_vc = flight_vc;
    assign event_header = entry_data[5];
    assign event_tail = entry_data[4];
    assign event_routed = entry_data[6];
    assign event_port = entry_data[12:7];
    assign event_dim = entry_data[14:13];
    assign event_out_vc = entry_data[17:15];
    assign event_listed = entry_data[18];
    assign event_fields = entry_data[29:7];

    wire       push = event_valid && !event_hold;
    wire [5:0] push_entry = entry_data[5:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            flight <= 1'b0;
            flight_vc <= 3'd0;
            flight_address <= 8'd0;
            last_vc <= 3'(NUM_VCS - 1);
            needy_last <= 3'(NUM_VCS - 1);
        end else begin
            flight <= read_taken && !cancel;
            flight_vc <= peek_take ? peek_vc : choice;
            flight_address <= sideband_address;
            if (read_taken && (!preferred || urgent_valid))
                last_vc <= choice;
            if (read_taken && needy[choice])
                needy_last <= choice;
        end
    end

    // PER-VC POINTERS AND QUEUES
    genvar vc;
    generate
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin : g_vc
            localparam [7:0] FIRST = 8'(vc * REGION);
            localparam [7:0] LAST = 8'(vc * REGION + REGION - 1);

            wire written = wr_valid && (wr_vc == 3'(vc));
            wire chosen = read_taken && (choice == 3'(vc));
            wire returned = flight && (flight_vc == 3'(vc));
            wire rewound = rewind && returned;
            wire advanced = chosen && !rewound;
            wire pushed = push && returned;
            wire popped = pop && (pop_vc == 3'(vc));

            reg [7:0] pointer;
            reg [5:0] unread;
            reg       paused;
            reg [5:0]       queue [DEPTH];
            reg [INDEX-1:0] first;
            reg [INDEX-1:0] last;
            reg [COUNT-1:0] count;
            reg [COUNT-1:0] tails;
            reg             last_tail;    // the newest entry queued is a tail
            reg [5:0]       front;    // copy of the oldest entry, seen by the word choice without the queue multiplexer

            wire             landing = pushed && (count - COUNT'(popped) == COUNT'(0));
            wire [INDEX-1:0] first_next = (first == INDEX'(DEPTH - 1)) ? INDEX'(0) : first + INDEX'(1);
            wire [INDEX-1:0] last_next = (last == INDEX'(DEPTH - 1)) ? INDEX'(0) : last + INDEX'(1);

            // The read in flight counts toward the queue
            assign committed[vc] = count + COUNT'(returned);
            assign short_queue[vc] = committed[vc] < COUNT'(2);
            assign eligible[vc] = (unread != 6'd0) && (committed[vc] < COUNT'(DEPTH)) && !paused
                               && !scan_stop[vc];

            always @(posedge clk) begin
                if (!rst_n) begin
                    pointer <= FIRST;
                    unread <= 6'd0;
                    paused <= 1'b0;
                    first <= INDEX'(0);
                    last <= INDEX'(0);
                    count <= COUNT'(0);
                    tails <= COUNT'(0);
                    last_tail <= 1'b0;
                end else begin
                    if (rewound)
                        pointer <= flight_address;
                    else if (advanced)
                        pointer <= (pointer == LAST) ? FIRST : pointer + 8'd1;
                    unread <= unread + 6'(written) + 6'(rewound) - 6'(advanced);

                    if (resume[vc])
                        paused <= 1'b0;
                    else if (rewound && event_pause)
                        paused <= 1'b1;

                    if (popped)
                        first <= first_next;
                    if (pushed)
                        last <= last_next;
                    count <= count + COUNT'(pushed) - COUNT'(popped);
                    tails <= tails + COUNT'(pushed && push_entry[4]) - COUNT'(popped && front[4]);
                    if (pushed)
                        last_tail <= push_entry[4];
                end
            end

            always @(posedge clk) begin
                if (pushed)
                    queue[last] <= push_entry;
                if (landing)
                    front <= push_entry;
                else if (popped)
                    front <= queue[first_next];
            end

            assign read_pointer[vc] = pointer;
            assign own_advanced[vc] = advanced;
            assign own_rewound[vc] = rewound;
            assign unread_count[vc] = unread;
            assign peek_ready[vc] = (count == COUNT'(DEPTH)) && (unread != 6'd0) && !peek_done[vc]
                                 && !(peek_active && peek_vc == 3'(vc));
            assign head_ready[vc] = count != COUNT'(0);
            assign head_entry[vc] = front;
            assign head_alone[vc] = short_queue[vc] && (unread != 6'd0);
            assign queue_full[vc] = count == COUNT'(DEPTH);
            assign tail_queued[vc] = tails != COUNT'(0);

            // The next packet to be granted has no entry read, and its grant may be on the pins now
            wire [1:0] granted = 2'(first_mask[vc]) + 2'(second_mask[vc]) + 2'(third_mask[vc]);

            assign headless[vc] = eligible[vc] && grantable[vc] && !returned
                               && (count == COUNT'(0) || (last_tail && tails == COUNT'(granted)));

            // A tail at the front and the next packet's header behind it, which needs its second entry next.
            // A header still returning is taken as such, to keep the memory output off this path.
            assign second_needed[vc] = (count != COUNT'(0)) && front[4] && (committed[vc] == COUNT'(2))
                                    && (returned || !last_tail);
        end
    endgenerate

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n && pop)
            assert (head_ready[pop_vc])
            else $error("lookahead: word left on VC %0d before its sideband entry was read", pop_vc);
    end

endmodule
