// Allocator requests and end notices, built from route results, the look-ahead's entries and the write side.
module request_control #(
    parameter NUM_VCS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    route_valid,
    input  wire                    route_overflow,
    input  wire [5:0]              route_port,
    input  wire [1:0]              route_dim,
    input  wire [2:0]              route_out_vc,
    input  wire                    route_listed,
    input  wire                    route_paired,      // queue result and its header's VC and packet number
    input  wire [2:0]              route_paired_vc,
    input  wire [5:0]              route_sequence,
    input  wire                    route_tail,
    input  wire [2:0]              skipped_vc,        // oldest skipped lookup under way
    input  wire [5:0]              skipped_sequence,
    input  wire                    skipped_tail,
    input  wire                    wr_valid,
    input  wire [2:0]              wr_vc,
    input  wire                    wr_header,
    input  wire                    wr_tail,
    input  wire [NUM_VCS-1:0][5:0] header_sequence,
    input  wire [NUM_VCS-1:0]      packet_open,
    input  wire [NUM_VCS-1:0][5:0] open_length,
    input  wire [NUM_VCS-1:0][5:0] closed_sequence,
    input  wire [NUM_VCS-1:0][5:0] closed_length,
    input  wire                    event_valid,
    input  wire [2:0]              event_vc,
    input  wire                    event_header,
    input  wire                    event_tail,
    input  wire                    event_routed,
    input  wire [5:0]              event_port,
    input  wire [1:0]              event_dim,
    input  wire [2:0]              event_out_vc,
    input  wire                    event_listed,
    input  wire [22:0]             event_fields,      // decision fields of a skipped header
    input  wire                    event_queued,      // a queued header whose route has not come
    output wire                    event_hold,
    output wire                    event_pause,
    output wire [NUM_VCS-1:0]      resume,
    output wire [NUM_VCS-1:0]      scan_stop,         // the next entry would be a header read again
    output reg  [NUM_VCS-1:0]      read_needed,       // the candidate waits for entries of its VC
    output wire [NUM_VCS-1:0]      lookup_waiting,    // a skipped header waits for room in the lookup queue
    input  wire                    peek_event,        // the returning entry is the peek's, past the VC's own reads
    input  wire                    peek_begin,
    input  wire [2:0]              peek_begin_vc,
    input  wire [2:0]              peek_vc,
    output wire                    peek_stop,
    output wire                    lookup_push,
    output wire [2:0]              lookup_vc,
    output wire [5:0]              lookup_sequence,
    output wire                    lookup_tail,
    output wire [22:0]             lookup_fields,
    output wire [1:0]              lookup_place,
    output wire [NUM_VCS-1:0]      requested,         // VCs sending a request this cycle
    input  wire                    lookup_room,
    input  wire                    lookup_spare,      // and at least one more
    input  wire [NUM_VCS-1:0]      queue_full,
    input  wire [NUM_VCS-1:0][5:0] head_sequence,
    input  wire [NUM_VCS-1:0][1:0] waiting,           // requests sent and not granted
    output wire                    request_push,
    output wire [2:0]              request_push_vc,
    output wire [5:0]              request_push_port,
    output wire [1:0]              request_push_dim,
    output wire [2:0]              request_push_out_vc,
    output wire                    request_push_listed,
    output wire [NUM_VCS-1:0][7:0] end_held,          // tail may not leave, by the low three bits of the packet number
    output wire [NUM_VCS-1:0][5:0] candidate_sequence,
    output reg                     alloc_req_valid,
    output reg  [2:0]              alloc_req_vc,
    output reg  [5:0]              alloc_req_port,
    output reg  [1:0]              alloc_req_class,
    output reg  [2:0]              alloc_req_out_vc,
    output reg  [5:0]              alloc_req_length,
    output reg                     alloc_end_valid,
    output reg  [2:0]              alloc_end_vc
);

    // Packets of a VC are numbered from 0 in arrival order, modulo 64. Routes are kept for four packets a VC,
    // the candidate (the oldest unrequested packet, next_request) and the three after it.
    localparam PLACES = 4;

    // A VC holds at most R - 1 packets (41 at six VCs), and at most six of them are requested and not gone,
    // so a packet lies up to R - 2 past the next request or up to six before it. Distances from 48 on are
    // packets before it.
    localparam       HELD = 256 / NUM_VCS - 1;
    localparam [5:0] BEHIND = 6'd48;

    // PER-VC STATE
    reg [5:0] next_request [NUM_VCS];
    reg [5:0] scan_sequence [NUM_VCS];     // last header the look-ahead passed
    reg       scan_inside [NUM_VCS];       // and its tail is not passed yet
    reg [5:0] scan_length [NUM_VCS];
    reg       lookup_wait [NUM_VCS];       // a skipped header was read again for want of room in the lookup queue

    // The peek's own scan position, on peek_vc
    reg [5:0] peek_sequence;
    reg       peek_inside;
    reg [5:0] peek_length;

    wire [5:0] event_sequence = peek_event ? peek_sequence : scan_sequence[event_vc];
    wire       event_inside = peek_event ? peek_inside : scan_inside[event_vc];
    wire [5:0] event_length = peek_event ? peek_length : scan_length[event_vc];
    wire       entry_valid = event_valid || peek_event;

    // A place holds a packet whose header is known: routed, or waiting for its lookup. The places of a VC
    // are four slots indexed by the low two bits of the packet number, and the candidate's is next_request's.
    wire [NUM_VCS-1:0][PLACES-1:0] slot_valid;
    wire [NUM_VCS-1:0][PLACES-1:0] slot_routed;
    wire [NUM_VCS-1:0]      candidate_valid;
    wire [NUM_VCS-1:0]      candidate_routed;
    wire [NUM_VCS-1:0][5:0] candidate_port;
    wire [NUM_VCS-1:0][1:0] candidate_dim;
    wire [NUM_VCS-1:0][2:0] candidate_out_vc;
    wire [NUM_VCS-1:0]      candidate_listed;
    wire [NUM_VCS-1:0]      candidate_known;   // its length is known
    wire [NUM_VCS-1:0][5:0] candidate_length;

    // A tail whose end notice is owed, or was on the pins this cycle or the last, is held. Up to six packets
    // of a VC are requested and not yet gone, three granted and three waiting, so three bits tell them apart.
    reg [7:0] owed [NUM_VCS];
    reg [7:0] recent [NUM_VCS];
    reg [7:0] earlier [NUM_VCS];

    // STORED CANDIDATES
    reg               stored_open [NUM_VCS];
    reg               stored_long [NUM_VCS];
    reg               racing [NUM_VCS];
    reg               stored_known [NUM_VCS];
    reg [NUM_VCS-1:0] stored_ready;
    reg [NUM_VCS-1:0] need_now;
    integer           vc;

    wire [5:0] found_length = event_header ? 6'd1 : event_length + 6'd1;

    always @(*) begin
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin
            stored_open[vc] = packet_open[vc] && (header_sequence[vc] == next_request[vc]);

            // The entry returning now belongs to the candidate, and if it is the tail it gives the length at once
            racing[vc] = event_valid && (event_vc == 3'(vc)) && !candidate_known[vc]
                && (scan_inside[vc] ? (scan_sequence[vc] == next_request[vc])
                                    : (scan_sequence[vc] + 6'd1 == next_request[vc]));
            stored_known[vc] = candidate_known[vc] || (racing[vc] && event_tail);

            // Without the length, a request waits for the tail unless the tail is not written yet, or the
            // packet starts at the head of its VC and fills the look-ahead by itself
            stored_long[vc] = queue_full[vc] && (head_sequence[vc] == next_request[vc]);
            stored_ready[vc] = candidate_valid[vc] && candidate_routed[vc] && (waiting[vc] != 2'd3)
                && (stored_known[vc] || stored_open[vc] || stored_long[vc]);

            // The candidate's header or its tail is still to be read. It is registered, so a read or two
            // more may go to the VC once the entry has come.
            need_now[vc] = (waiting[vc] != 2'd3)
                && (!candidate_valid[vc] || !(candidate_known[vc] || stored_open[vc] || stored_long[vc]));
        end
    end

    // ROUTE RESULTS
    // Queue results pair with their header in the write buffer, skipped lookups with the oldest one under
    // way. A result for the candidate goes to the pins in the next cycle, ahead of the stored candidates; one
    // for a later place is kept there, and one further on comes back through the sideband.
    wire       result_skipped = route_valid && route_overflow;
    wire       result_valid = route_paired || result_skipped;
    wire [2:0] result_vc = result_skipped ? skipped_vc : route_paired_vc;
    wire [5:0] result_sequence = result_skipped ? skipped_sequence : route_sequence;
    wire       result_tail = result_skipped ? skipped_tail : route_tail;
    wire [5:0] result_ahead = result_sequence - next_request[result_vc];
    wire       result_near = result_valid && (result_ahead < 6'(PLACES));
    wire       route_fresh = result_valid && (result_ahead == 6'd0);
    wire       fresh_known = result_tail || (closed_sequence[result_vc] == result_sequence);
    wire [5:0] fresh_length = result_tail ? 6'd1 : closed_length[result_vc];
    wire       fast_known = fresh_known || stored_known[result_vc];
    wire       fast_open = packet_open[result_vc] && (header_sequence[result_vc] == result_sequence);
    wire       fast = route_fresh && (waiting[result_vc] != 2'd3) && (fast_known || fast_open || stored_long[result_vc]);

    // REQUEST CHOICE
    // Stored candidates take turns from the VC after the last request
    reg  [2:0] last_vc;
    wire [2:0] rotated;
    wire       rotated_valid;

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_rotation (
        .request (stored_ready),
        .last    (last_vc),
        .choice  (rotated),
        .valid   (rotated_valid)
    );

    wire       chosen_valid = fast || rotated_valid;
    wire [2:0] chosen = fast ? result_vc : rotated;
    wire       chosen_known = fast ? fast_known : stored_known[rotated];
    wire [5:0] stored_length = candidate_known[chosen] ? candidate_length[chosen] : found_length;
    wire [5:0] chosen_length = (fast && fresh_known) ? fresh_length : stored_length;
    wire [5:0] chosen_port = fast ? route_port : candidate_port[rotated];
    wire [1:0] chosen_dim = fast ? route_dim : candidate_dim[rotated];
    wire [2:0] chosen_out_vc = fast ? route_out_vc : candidate_out_vc[rotated];
    wire       chosen_listed = fast ? route_listed : candidate_listed[rotated];
    wire [2:0] chosen_tag = next_request[chosen][2:0];

    assign requested = chosen_valid ? (NUM_VCS'(1) << chosen) : {NUM_VCS{1'b0}};

    assign request_push = chosen_valid;
    assign request_push_vc = chosen;
    assign request_push_port = chosen_port;
    assign request_push_dim = chosen_dim;
    assign request_push_out_vc = chosen_out_vc;
    assign request_push_listed = chosen_listed;

    // LOOK-AHEAD ENTRIES
    // A header within the six places is kept, a queued one without its route too, which the queue result then
    // brings. A skipped header there goes to the lookup queue, and is read again once the queue has room if
    // it is full. A header further on is read again after the next request.
    wire [5:0] entry_next_request = next_request[event_vc];
    wire [5:0] entry_new_packet = event_sequence + 6'd1;
    wire [5:0] entry_packet = event_header ? entry_new_packet : event_sequence;
    wire [5:0] entry_distance = entry_new_packet - entry_next_request;
    wire [5:0] entry_offset = entry_packet - entry_next_request;
    wire       header_near = entry_distance < 6'(PLACES);
    wire       header_old = entry_distance >= BEHIND;
    wire       entry_place_valid = header_near && slot_valid[event_vc][entry_new_packet[1:0]];
    wire       needs_lookup = event_header && !event_routed && !event_queued && header_near && !entry_place_valid;
    wire       lookup_fits;
    wire       header_accepted = header_old || (header_near && (!needs_lookup || lookup_fits));

    assign event_hold = entry_valid && event_header && !header_accepted;
    assign event_pause = event_hold;

    wire taken = entry_valid && (!event_header || header_accepted);
    wire fill = taken && event_header && header_near && !entry_place_valid;
    wire length_found = taken && event_tail && (entry_offset < 6'(PLACES));

    assign lookup_push = entry_valid && needs_lookup && lookup_fits;
    assign lookup_vc = event_vc;
    assign lookup_sequence = entry_new_packet;
    assign lookup_tail = event_tail;
    assign lookup_fields = event_fields;
    assign lookup_place = entry_distance[1:0];

    wire lookup_refused = entry_valid && needs_lookup && !lookup_fits;

    // LOOKUP TURNS
    // A header refused for want of room waits for its VC's turn. The turns go round the waiting VCs, one
    // at a time, and the last free slot is kept for the VC whose turn it is. Otherwise, under load, the
    // headers of busy VCs take every slot that opens and a waiting VC is read again only to be refused.
    reg                turn_active;
    reg  [2:0]         turn_vc;
    wire [NUM_VCS-1:0] wait_vector;
    wire [2:0]         turn_next;
    wire               turn_found;

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_turn_rotation (
        .request (wait_vector),
        .last    (turn_vc),
        .choice  (turn_next),
        .valid   (turn_found)
    );

    // A turn whose header does not come back within 64 cycles gives the slot up, since that VC may have
    // no read in reach, for one with its look-ahead full and the peek busy elsewhere
    reg  [5:0] turn_age;
    wire       turn_start = !turn_active && turn_found && lookup_room;
    wire       turn_over = (entry_valid && event_header && (event_vc == turn_vc)) || (turn_age == 6'd63);

    assign lookup_fits = lookup_room && (lookup_spare || !turn_active || (event_vc == turn_vc));

    genvar lane;
    generate
        for (lane = 0; lane < NUM_VCS; lane = lane + 1) begin : g_resume
            assign wait_vector[lane] = lookup_wait[lane];
            assign resume[lane] = requested[lane] || (turn_start && turn_next == 3'(lane));
        end
    endgenerate

    assign lookup_waiting = wait_vector;

    // END NOTICES
    // A packet requested with length 0 gets its notice once its tail is written, seen from the write side,
    // so the notice does not wait for the look-ahead. Notices of a VC go in request order, from the oldest
    // packet that owes one, and the VCs take turns.
    // The packets that owe a notice lie within six of the head packet. The open packet is the newest of its
    // VC, so it is the oldest that owes one only when it is the only one, which needs no search.
    reg [NUM_VCS-1:0] sendable;
    reg [2:0]         oldest_tag [NUM_VCS];
    reg [5:0]         open_distance;
    integer           owner_vc;
    integer           step;

    always @(*) begin
        for (owner_vc = 0; owner_vc < NUM_VCS; owner_vc = owner_vc + 1) begin
            oldest_tag[owner_vc] = head_sequence[owner_vc][2:0];
            for (step = 5; step >= 0; step = step - 1)
                if (owed[owner_vc][3'(head_sequence[owner_vc][2:0] + 3'(step))])
                    oldest_tag[owner_vc] = 3'(head_sequence[owner_vc][2:0] + 3'(step));
            open_distance = header_sequence[owner_vc] - head_sequence[owner_vc];
            sendable[owner_vc] = (owed[owner_vc] != 8'd0)
                && !(packet_open[owner_vc] && open_distance < 6'd6
                     && owed[owner_vc] == (8'd1 << header_sequence[owner_vc][2:0]));
        end
    end

    reg  [2:0] last_notice;
    wire [2:0] notice_vc;
    wire       notice;
    wire [2:0] notice_tag = oldest_tag[notice_vc];

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_notice_rotation (
        .request (sendable),
        .last    (last_notice),
        .choice  (notice_vc),
        .valid   (notice)
    );

    // REGISTERS
    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (index = 0; index < NUM_VCS; index = index + 1) begin
                next_request[index] <= 6'd0;
                scan_sequence[index] <= 6'd63;
                scan_inside[index] <= 1'b0;
                scan_length[index] <= 6'd0;
                lookup_wait[index] <= 1'b0;
                owed[index] <= 8'd0;
                recent[index] <= 8'd0;
                earlier[index] <= 8'd0;
            end
            last_vc <= 3'(NUM_VCS - 1);
            last_notice <= 3'(NUM_VCS - 1);
            turn_active <= 1'b0;
            turn_vc <= 3'(NUM_VCS - 1);
            turn_age <= 6'd0;
            read_needed <= {NUM_VCS{1'b0}};
            peek_sequence <= 6'd63;
            peek_inside <= 1'b0;
            peek_length <= 6'd0;
        end else begin
            read_needed <= need_now;
            if (turn_start) begin
                turn_active <= 1'b1;
                turn_vc <= turn_next;
                turn_age <= 6'd0;
            end else if (turn_over) begin
                turn_active <= 1'b0;
            end else if (turn_active) begin
                turn_age <= turn_age + 6'd1;
            end

            // Peek position, from the VC's own when the peek begins
            if (peek_begin) begin
                peek_sequence <= scan_sequence[peek_begin_vc];
                peek_inside <= scan_inside[peek_begin_vc];
                peek_length <= scan_length[peek_begin_vc];
            end else if (taken && peek_event) begin
                if (event_header) begin
                    peek_sequence <= entry_new_packet;
                    peek_inside <= !event_tail;
                    peek_length <= 6'd1;
                end else begin
                    if (peek_length != 6'd63)
                        peek_length <= peek_length + 6'd1;
                    if (event_tail)
                        peek_inside <= 1'b0;
                end
            end


            for (index = 0; index < NUM_VCS; index = index + 1) begin

                // Scan position
                if (taken && !peek_event && event_vc == 3'(index)) begin
                    if (event_header) begin
                        scan_sequence[index] <= entry_new_packet;
                        scan_inside[index] <= !event_tail;
                        scan_length[index] <= 6'd1;
                    end else begin
                        if (scan_length[index] != 6'd63)
                            scan_length[index] <= scan_length[index] + 6'd1;
                        if (event_tail)
                            scan_inside[index] <= 1'b0;
                    end
                end

                // A request in the cycle of the refusal lets the VC read on, as in the look-ahead, so it
                // must not wait for a turn
                if (resume[index])
                    lookup_wait[index] <= 1'b0;
                else if (lookup_refused && event_vc == 3'(index))
                    lookup_wait[index] <= 1'b1;

                if (requested[index])
                    next_request[index] <= next_request[index] + 6'd1;

                // End notices owed
                if (requested[index] && !chosen_known)
                    owed[index][chosen_tag] <= 1'b1;
                if (notice && notice_vc == 3'(index))
                    owed[index][notice_tag] <= 1'b0;
                recent[index] <= (notice && notice_vc == 3'(index)) ? (8'd1 << notice_tag) : 8'd0;
                earlier[index] <= recent[index];
            end
            if (rotated_valid && !fast)
                last_vc <= rotated;
            if (notice)
                last_notice <= notice_vc;
        end
    end

    // PLACES
    // A route result fills the slot of its packet unless it went to the pins at once, and a header entry
    // fills an empty one. A route result always comes before its header entry can be read, so the two
    // never fill one slot together. The length comes from the look-ahead's tail entry or from the tail
    // written to the open packet. A tail entry within the places belongs to a packet whose header was
    // kept there, so its slot is in use. The candidate's slot empties when it is requested.
    // A tail written within the places gives its length to the slot even before the slot is filled, and a
    // header entry or route result that fills the slot later keeps it. The write side holds the length of
    // its newest closed packet only, and the look-ahead may be unable to read the tail entry while older
    // packets of the VC wait for their grants with all its entries.
    genvar owner;
    genvar slot;
    generate
        for (owner = 0; owner < NUM_VCS; owner = owner + 1) begin : g_places
            wire [5:0] open_place = header_sequence[owner] - next_request[owner];
            wire       open_closing = wr_valid && wr_vc == 3'(owner) && wr_tail && !wr_header && packet_open[owner]
                                   && open_place < 6'(PLACES);
            wire [5:0] open_total = (open_length[owner] == 6'd63) ? 6'd63 : open_length[owner] + 6'd1;

            wire [PLACES-1:0]      routed;
            wire [PLACES-1:0][5:0] port;
            wire [PLACES-1:0][1:0] dim;
            wire [PLACES-1:0][2:0] out_vc;
            wire [PLACES-1:0]      listed;
            wire [PLACES-1:0]      known;
            wire [PLACES-1:0][5:0] length;

            for (slot = 0; slot < PLACES; slot = slot + 1) begin : g_slot
                wire from_result = result_near && !fast && result_vc == 3'(owner) && result_sequence[1:0] == 2'(slot);
                wire from_entry = fill && event_vc == 3'(owner) && entry_new_packet[1:0] == 2'(slot);
                wire leaving = requested[owner] && next_request[owner][1:0] == 2'(slot);
                wire found = length_found && event_vc == 3'(owner) && entry_packet[1:0] == 2'(slot);
                wire closed = open_closing && header_sequence[owner][1:0] == 2'(slot);
                wire entry_length = from_entry && !known[slot];
                wire fields_clk;
                wire length_clk;

                reg       valid_reg;
                reg       routed_reg;
                reg       known_reg;
                reg [5:0] port_reg;
                reg [1:0] dim_reg;
                reg [2:0] out_vc_reg;
                reg       listed_reg;
                reg [5:0] length_reg;

                always @(posedge clk) begin
                    if (!rst_n || leaving) begin
                        valid_reg <= 1'b0;
                        routed_reg <= 1'b0;
                        known_reg <= 1'b0;
                    end else begin
                        if (from_result || from_entry)
                            valid_reg <= 1'b1;
                        if (from_result)
                            routed_reg <= 1'b1;
                        else if (from_entry)
                            routed_reg <= event_routed;
                        if (found || closed)
                            known_reg <= 1'b1;
                        else if (entry_length)
                            known_reg <= event_tail;
                        else if (from_result && !known_reg)
                            known_reg <= fresh_known;
                    end
                end

                clock_gate u_fields_gate (
                    .clk         (clk),
                    .enable      (from_result || from_entry),
                    .test_enable (scan_en),
                    .gated_clk   (fields_clk)
                );

                always @(posedge fields_clk) begin
                    port_reg <= from_result ? route_port : event_port;
                    dim_reg <= from_result ? route_dim : event_dim;
                    out_vc_reg <= from_result ? route_out_vc : event_out_vc;
                    listed_reg <= from_result ? route_listed : event_listed;
                end

                clock_gate u_length_gate (
                    .clk         (clk),
                    .enable      (found || closed || entry_length || (from_result && !known_reg)),
                    .test_enable (scan_en),
                    .gated_clk   (length_clk)
                );

                always @(posedge length_clk) begin
                    if (found)
                        length_reg <= found_length;
                    else if (closed)
                        length_reg <= open_total;
                    else if (entry_length)
                        length_reg <= 6'd1;
                    else
                        length_reg <= fresh_length;
                end

                assign slot_valid[owner][slot] = valid_reg;
                assign routed[slot] = routed_reg;
                assign slot_routed[owner][slot] = routed_reg;
                assign port[slot] = port_reg;
                assign dim[slot] = dim_reg;
                assign out_vc[slot] = out_vc_reg;
                assign listed[slot] = listed_reg;
                assign known[slot] = known_reg;
                assign length[slot] = length_reg;
            end

            wire [1:0] candidate_slot = next_request[owner][1:0];

            assign candidate_valid[owner] = slot_valid[owner][candidate_slot];
            assign candidate_routed[owner] = routed[candidate_slot];
            assign candidate_port[owner] = port[candidate_slot];
            assign candidate_dim[owner] = dim[candidate_slot];
            assign candidate_out_vc[owner] = out_vc[candidate_slot];
            assign candidate_listed[owner] = listed[candidate_slot];
            assign candidate_known[owner] = known[candidate_slot];
            assign candidate_length[owner] = length[candidate_slot];
        end
    endgenerate

    // ALLOCATOR REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_req_valid <= 1'b0;
            alloc_req_vc <= 3'd0;
            alloc_req_port <= 6'd0;
            alloc_req_class <= 2'd0;
            alloc_req_out_vc <= 3'd0;
            alloc_req_length <= 6'd0;
            alloc_end_valid <= 1'b0;
            alloc_end_vc <= 3'd0;
        end else begin
            alloc_req_valid <= chosen_valid;
            alloc_req_vc <= chosen_valid ? chosen : 3'd0;
            alloc_req_port <= chosen_valid ? chosen_port : 6'd0;
            alloc_req_class <= chosen_valid ? chosen_out_vc[1:0] : 2'd0;
            alloc_req_out_vc <= chosen_valid ? chosen_out_vc : 3'd0;
            alloc_req_length <= (chosen_valid && chosen_known) ? chosen_length : 6'd0;
            alloc_end_valid <= notice;
            alloc_end_vc <= notice ? notice_vc : 3'd0;
        end
    end

    // OUTPUTS TO THE OTHER UNITS
    generate
        for (lane = 0; lane < NUM_VCS; lane = lane + 1) begin : g_lane
            wire [5:0] next_header = scan_sequence[lane] + 6'd1 - next_request[lane];

            assign end_held[lane] = owed[lane] | recent[lane] | earlier[lane];
            assign candidate_sequence[lane] = next_request[lane];
            assign scan_stop[lane] = !scan_inside[lane] && (next_header >= 6'(PLACES)) && (next_header < BEHIND);
        end
    endgenerate

    wire [5:0] peek_next_header = peek_sequence + 6'd1 - next_request[peek_vc];

    assign peek_stop = !peek_inside && (peek_next_header >= 6'(PLACES)) && (peek_next_header < BEHIND);

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(result_valid && result_ahead >= 6'(HELD)))
            else $error("request_control: route result for VC %0d of a packet already requested", result_vc);
            assert (!(result_near && slot_routed[result_vc][result_sequence[1:0]]))
            else $error("request_control: route result for VC %0d over a routed packet", result_vc);
            assert (!(result_skipped && !(result_near && slot_valid[result_vc][result_sequence[1:0]])))
            else $error("request_control: skipped lookup result for VC %0d with no packet waiting for it", result_vc);
            assert (!(chosen_valid && !chosen_known && owed[chosen][chosen_tag]))
            else $error("request_control: end notice owed twice on VC %0d", chosen);
            assert (!(peek_event && (event_vc != peek_vc || event_valid)))
            else $error("request_control: peek entry for VC %0d while the peek is on VC %0d", event_vc, peek_vc);
            assert (!(taken && !peek_event && event_header && lookup_wait[event_vc]))
            else $error("request_control: header of VC %0d taken while the VC waits for its lookup turn", event_vc);
        end
    end

endmodule
