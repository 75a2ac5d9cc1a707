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
    input  wire [2:0]              overflow_result_vc, // VC of the oldest overflow lookup under way
    input  wire                    route_paired,      // queue result and its header's VC and packet number
    input  wire [2:0]              route_paired_vc,
    input  wire [5:0]              route_sequence,
    input  wire                    route_tail,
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
    output wire                    event_hold,
    output wire                    event_pause,
    output wire [NUM_VCS-1:0]      resume,
    output wire [NUM_VCS-1:0]      scan_stop,         // the next entry would be a header read again
    input  wire [NUM_VCS-1:0]      queue_full,
    input  wire [NUM_VCS-1:0]      head_ready,
    input  wire [NUM_VCS-1:0][5:0] head_entry,
    input  wire [NUM_VCS-1:0][5:0] head_sequence,
    input  wire [NUM_VCS-1:0][1:0] waiting,           // requests sent and not granted
    output wire                    request_push,
    output wire [2:0]              request_push_vc,
    output wire [5:0]              request_push_port,
    output wire [1:0]              request_push_dim,
    output wire [2:0]              request_push_out_vc,
    output wire                    request_push_listed,
    output wire [NUM_VCS-1:0][7:0] end_held,          // tail may not leave, by the low three bits of the packet number
    output wire [NUM_VCS-1:0]      overflow_head,     // head is a header waiting for an overflow route
    output reg                     alloc_req_valid,
    output reg  [2:0]              alloc_req_vc,
    output reg  [5:0]              alloc_req_port,
    output reg  [1:0]              alloc_req_class,
    output reg  [2:0]              alloc_req_out_vc,
    output reg  [5:0]              alloc_req_length,
    output reg                     alloc_end_valid,
    output reg  [2:0]              alloc_end_vc
);

    // PER-VC STATE
    // Packets of a VC are numbered from 0 in arrival order, modulo 64
    reg [5:0] next_request [NUM_VCS];      // oldest unrequested packet
    reg [5:0] scan_sequence [NUM_VCS];     // last header the look-ahead passed
    reg       scan_inside [NUM_VCS];       // and its tail is not passed yet
    reg [5:0] scan_length [NUM_VCS];

    // The candidate is the oldest unrequested packet (next_request) once its header is known
    reg       candidate_valid [NUM_VCS];
    reg       candidate_routed [NUM_VCS];
    reg [5:0] candidate_port [NUM_VCS];
    reg [1:0] candidate_dim [NUM_VCS];
    reg [2:0] candidate_out_vc [NUM_VCS];
    reg       candidate_listed [NUM_VCS];
    reg       candidate_known [NUM_VCS];   // its length is known
    reg [5:0] candidate_length [NUM_VCS];

    // The routed packet after the candidate, kept from its route result or its header entry so that it can be
    // requested in the cycle after the candidate. Its fields are clock-gated and only the valid bit is reset.
    reg                     following_valid [NUM_VCS];
    wire [NUM_VCS-1:0][5:0] following_port;
    wire [NUM_VCS-1:0][1:0] following_dim;
    wire [NUM_VCS-1:0][2:0] following_out_vc;
    wire [NUM_VCS-1:0]      following_listed;
    wire [NUM_VCS-1:0]      following_known;
    wire [NUM_VCS-1:0][5:0] following_length;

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
    integer           vc;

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
        end
    end

    // ROUTE RESULTS
    // A result for the next packet to request goes to the pins in the next cycle, ahead of the stored candidates.
    // Its VC is taken from the header it pairs with or from the oldest overflow lookup, both registers
    // here, which keeps the route unit's wires out of the selection.
    wire       route_late = route_valid && route_overflow;
    wire [2:0] fast_vc = route_late ? overflow_result_vc : route_paired_vc;
    // A result one packet further on is kept as the following packet, or two on when the candidate is
    // requested in the same cycle
    wire [5:0] route_ahead = route_sequence - next_request[route_paired_vc];
    wire       route_fresh = route_paired && (route_ahead == 6'd0);
    wire       route_following = route_paired && (route_ahead == 6'd1);
    wire       route_second = route_paired && (route_ahead == 6'd2);
    wire       fresh_known = route_tail || (closed_sequence[route_paired_vc] == route_sequence);
    wire [5:0] fresh_length = route_tail ? 6'd1 : closed_length[route_paired_vc];
    wire       fresh_open = packet_open[route_paired_vc] && (header_sequence[route_paired_vc] == route_sequence);
    wire       fast_known = route_late ? stored_known[fast_vc] : fresh_known;
    wire       fast_open = route_late ? stored_open[fast_vc] : fresh_open;
    wire       fast_long = route_late && stored_long[fast_vc];
    wire       fast = (route_fresh || (route_late && candidate_valid[fast_vc]))
                   && (waiting[fast_vc] != 2'd3) && (fast_known || fast_open || fast_long);

    wire [5:0] found_length = event_header ? 6'd1 : scan_length[event_vc] + 6'd1;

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
    wire [2:0] chosen = fast ? fast_vc : rotated;
    wire       chosen_known = fast ? fast_known : stored_known[rotated];
    wire [5:0] stored_length = candidate_known[chosen] ? candidate_length[chosen] : found_length;
    wire [5:0] chosen_length = (fast && route_fresh) ? fresh_length : stored_length;
    wire [5:0] chosen_port = fast ? route_port : candidate_port[rotated];
    wire [1:0] chosen_dim = fast ? route_dim : candidate_dim[rotated];
    wire [2:0] chosen_out_vc = fast ? route_out_vc : candidate_out_vc[rotated];
    wire       chosen_listed = fast ? route_listed : candidate_listed[rotated];
    wire [2:0] chosen_tag = next_request[chosen][2:0];

    wire [NUM_VCS-1:0] requested = chosen_valid ? (NUM_VCS'(1) << chosen) : {NUM_VCS{1'b0}};

    assign request_push = chosen_valid;
    assign request_push_vc = chosen;
    assign request_push_port = chosen_port;
    assign request_push_dim = chosen_dim;
    assign request_push_out_vc = chosen_out_vc;
    assign request_push_listed = chosen_listed;
    assign resume = requested;

    // LOOK-AHEAD ENTRIES
    // A routed header one past the next packet to request is kept, and a header further on, or an unrouted
    // one, is read again once that request is sent
    wire [5:0] entry_next_request = next_request[event_vc];
    wire [5:0] entry_new_packet = scan_sequence[event_vc] + 6'd1;
    wire [5:0] entry_packet = event_header ? entry_new_packet : scan_sequence[event_vc];
    wire [5:0] entry_distance = entry_new_packet - entry_next_request;
    wire [5:0] entry_offset = entry_packet - entry_next_request;
    wire       header_next = entry_distance == 6'd0;
    wire       header_following = (entry_distance == 6'd1) && event_routed;
    wire       header_accepted = (entry_distance >= 6'd32) || header_next || header_following;

    assign event_hold = event_valid && event_header && !header_accepted;
    assign event_pause = event_hold;

    wire taken = event_valid && (!event_header || header_accepted);
    wire create = event_valid && event_header && header_next && !candidate_valid[event_vc];
    wire follow = event_valid && event_header && header_following;
    wire owner = candidate_valid[event_vc] && (entry_offset == 6'd0);
    wire length_found = taken && event_tail && owner;
    wire following_found = taken && event_tail && following_valid[event_vc] && (entry_offset == 6'd1);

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
                candidate_valid[index] <= 1'b0;
                candidate_routed[index] <= 1'b0;
                candidate_port[index] <= 6'd0;
                candidate_dim[index] <= 2'd0;
                candidate_out_vc[index] <= 3'd0;
                candidate_listed[index] <= 1'b0;
                candidate_known[index] <= 1'b0;
                candidate_length[index] <= 6'd0;
                following_valid[index] <= 1'b0;
                owed[index] <= 8'd0;
                recent[index] <= 8'd0;
                earlier[index] <= 8'd0;
            end
            last_vc <= 3'(NUM_VCS - 1);
            last_notice <= 3'(NUM_VCS - 1);
        end else begin
            for (index = 0; index < NUM_VCS; index = index + 1) begin

                // Scan position
                if (taken && event_vc == 3'(index)) begin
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

                // Candidate, which the following packet replaces when it is requested
                if (requested[index]) begin
                    next_request[index] <= next_request[index] + 6'd1;
                    candidate_valid[index] <= following_valid[index] || (route_following && route_paired_vc == 3'(index))
                        || (follow && event_vc == 3'(index));
                    if (following_valid[index]) begin
                        candidate_routed[index] <= 1'b1;
                        candidate_port[index] <= following_port[index];
                        candidate_dim[index] <= following_dim[index];
                        candidate_out_vc[index] <= following_out_vc[index];
                        candidate_listed[index] <= following_listed[index];
                        candidate_known[index] <= following_known[index] || (following_found && event_vc == 3'(index));
                        candidate_length[index] <= following_known[index] ? following_length[index] : found_length;
                    end else if (route_following && route_paired_vc == 3'(index)) begin
                        candidate_routed[index] <= 1'b1;
                        candidate_port[index] <= route_port;
                        candidate_dim[index] <= route_dim;
                        candidate_out_vc[index] <= route_out_vc;
                        candidate_listed[index] <= route_listed;
                        candidate_known[index] <= fresh_known;
                        candidate_length[index] <= fresh_length;
                    end else if (follow && event_vc == 3'(index)) begin
                        candidate_routed[index] <= 1'b1;
                        candidate_port[index] <= event_port;
                        candidate_dim[index] <= event_dim;
                        candidate_out_vc[index] <= event_out_vc;
                        candidate_listed[index] <= event_listed;
                        candidate_known[index] <= event_tail;
                        candidate_length[index] <= 6'd1;
                    end
                    following_valid[index] <= route_second && route_paired_vc == 3'(index);
                end else begin
                    if ((route_following && route_paired_vc == 3'(index)) || (follow && event_vc == 3'(index)))
                        following_valid[index] <= 1'b1;
                    if (route_fresh && route_paired_vc == 3'(index)) begin
                        candidate_valid[index] <= 1'b1;
                        candidate_routed[index] <= 1'b1;
                        candidate_port[index] <= route_port;
                        candidate_dim[index] <= route_dim;
                        candidate_out_vc[index] <= route_out_vc;
                        candidate_listed[index] <= route_listed;
                        candidate_known[index] <= fresh_known;
                        candidate_length[index] <= fresh_length;
                    end else if (route_late && overflow_result_vc == 3'(index)) begin
                        candidate_routed[index] <= 1'b1;
                        candidate_port[index] <= route_port;
                        candidate_dim[index] <= route_dim;
                        candidate_out_vc[index] <= route_out_vc;
                        candidate_listed[index] <= route_listed;
                    end else if (create && event_vc == 3'(index)) begin
                        candidate_valid[index] <= 1'b1;
                        candidate_routed[index] <= event_routed;
                        candidate_port[index] <= event_port;
                        candidate_dim[index] <= event_dim;
                        candidate_out_vc[index] <= event_out_vc;
                        candidate_listed[index] <= event_listed;
                        candidate_known[index] <= event_tail;
                        candidate_length[index] <= 6'd1;
                    end
                    if (length_found && event_vc == 3'(index)) begin
                        candidate_known[index] <= 1'b1;
                        candidate_length[index] <= found_length;
                    end else if (wr_valid && wr_vc == 3'(index) && wr_tail && !wr_header && candidate_valid[index]
                                 && stored_open[index]) begin
                        candidate_known[index] <= 1'b1;
                        candidate_length[index] <= (open_length[index] == 6'd63) ? 6'd63 : open_length[index] + 6'd1;
                    end
                end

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

    // FOLLOWING PACKET
    // A packet's route result always comes before its header entry can be read, so the route takes priority.
    // The length has its own gate, because the look-ahead can still find it after the fields are loaded.
    genvar channel;
    generate
        for (channel = 0; channel < NUM_VCS; channel = channel + 1) begin : g_following
            wire from_route = route_paired && (route_paired_vc == 3'(channel))
                && (requested[channel] ? (route_ahead == 6'd2) : (route_ahead == 6'd1));
            wire from_header = follow && (event_vc == 3'(channel)) && !following_valid[channel] && !requested[channel];
            wire found = following_found && (event_vc == 3'(channel));
            wire fields_clk;
            wire length_clk;

            reg [5:0] port;
            reg [1:0] dim;
            reg [2:0] out_vc;
            reg       listed;
            reg       known;
            reg [5:0] length;

            clock_gate u_fields_gate (
                .clk         (clk),
                .enable      (from_route || from_header),
                .test_enable (scan_en),
                .gated_clk   (fields_clk)
            );

            clock_gate u_length_gate (
                .clk         (clk),
                .enable      (from_route || from_header || found),
                .test_enable (scan_en),
                .gated_clk   (length_clk)
            );

            always @(posedge fields_clk) begin
                port <= from_route ? route_port : event_port;
                dim <= from_route ? route_dim : event_dim;
                out_vc <= from_route ? route_out_vc : event_out_vc;
                listed <= from_route ? route_listed : event_listed;
            end

            always @(posedge length_clk) begin
                if (from_route) begin
                    known <= fresh_known;
                    length <= fresh_length;
                end else if (from_header) begin
                    known <= event_tail;
                    length <= 6'd1;
                end else begin
                    known <= 1'b1;
                    length <= found_length;
                end
            end

            assign following_port[channel] = port;
            assign following_dim[channel] = dim;
            assign following_out_vc[channel] = out_vc;
            assign following_listed[channel] = listed;
            assign following_known[channel] = known;
            assign following_length[channel] = length;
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
    genvar lane;
    generate
        for (lane = 0; lane < NUM_VCS; lane = lane + 1) begin : g_lane
            assign end_held[lane] = owed[lane] | recent[lane] | earlier[lane];
            assign scan_stop[lane] = !scan_inside[lane] && (6'(scan_sequence[lane] + 6'd1 - next_request[lane]) > 6'd1)
                && (6'(scan_sequence[lane] + 6'd1 - next_request[lane]) < 6'd32);
            assign overflow_head[lane] = candidate_valid[lane] && !candidate_routed[lane]
                && head_ready[lane] && head_entry[lane][5]
                && (head_sequence[lane] == next_request[lane]);
        end
    endgenerate

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(route_fresh && candidate_valid[route_paired_vc]))
            else $error("request_control: route result for VC %0d over a waiting candidate", route_paired_vc);
            assert (!(route_following && following_valid[route_paired_vc] && !requested[route_paired_vc]))
            else $error("request_control: route result for VC %0d over a kept following packet", route_paired_vc);
            assert (!(route_late && !(candidate_valid[overflow_result_vc] && !candidate_routed[overflow_result_vc])))
            else $error("request_control: overflow result for VC %0d with no unrouted candidate", overflow_result_vc);
            assert (!(chosen_valid && !chosen_known && owed[chosen][chosen_tag]))
            else $error("request_control: end notice owed twice on VC %0d", chosen);
        end
    end

endmodule
