// Choice of the word that leaves each cycle, the data memory read port and the prefetch loads.
module read_control #(
    parameter NUM_VCS = 8
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      wr_valid,
    input  wire [2:0]                wr_vc,
    input  wire                      first_valid,      // oldest granted packet
    input  wire [2:0]                first_vc,
    input  wire                      first_new,        // its grant is registered in this cycle
    input  wire [1:0]                first_dim,
    input  wire [2:0]                first_out_vc,
    input  wire                      first_listed,
    input  wire                      first_network,
    input  wire                      second_valid,     // the packet granted after it
    input  wire [2:0]                second_vc,
    output wire                      first_done,       // its tail leaves
    input  wire [NUM_VCS-1:0]        entry_ready,      // look-ahead holds the head entry
    input  wire [NUM_VCS-1:0][5:0]   entry_head,       // header, tail, count
    input  wire [NUM_VCS-1:0]        entry_alone,      // the next entry is neither kept nor returning, but written
    output wire                      entry_pop,
    output wire [2:0]                entry_pop_vc,
    input  wire [NUM_VCS-1:0][7:0]   end_held,         // tail held for its end notice, by packet number
    output wire                      memory_read,
    output wire [7:0]                memory_address,
    output wire [NUM_VCS-1:0]        prefetch_load,
    output wire                      prefetch_from_memory,
    output wire [NUM_VCS-1:0]        prefetch_ready,
    output wire [NUM_VCS-1:0][5:0]   head_sequence,    // packet number of the head word
    output wire                      word_valid,
    output wire [7:0]                word_address,
    output wire [NUM_VCS-1:0]        select_head,
    output wire                      select_memory,
    output wire [3:0]                word_count,
    output wire                      word_tail,
    output wire [2:0]                word_vc,
    output wire [2:0]                word_out_vc,
    output wire [2:0]                deroute_set,      // header changes on the way out
    output wire                      hops_write,
    output wire [2:0]                hops_value,
    output wire                      list_shift
);

    localparam REGION = 256 / NUM_VCS;

    wire [NUM_VCS-1:0][7:0] pointer;          // head word of each VC
    wire [NUM_VCS-1:0][7:0] following;        // the word after it
    wire [NUM_VCS-1:0]      one_waiting;
    wire [NUM_VCS-1:0]      two_waiting;
    wire [NUM_VCS-1:0]      holding;          // prefetch register holds the head word
    wire [NUM_VCS-1:0]      head_in_flight;   // memory read data is the head word

    // Read started last cycle, its data on the memory outputs now. Every read is of the word that is its
    // VC's head after the edge that starts it, so the data is that VC's head word when it arrives.
    reg       flight;
    reg [2:0] flight_vc;
    reg       started;
    wire [NUM_VCS-1:0] tail_allowed;

    // WORD LEAVING THIS CYCLE
    // It comes from the prefetch register or the memory read data, and a tail that needed an end notice
    // leaves three cycles after the notice at the earliest. Each VC's readiness is formed in parallel, so the active VC only picks one of them.
    wire [NUM_VCS-1:0] available = holding | head_in_flight;
    wire [NUM_VCS-1:0] head_tails;
    wire [NUM_VCS-1:0] can_leave;

    wire [5:0] head = entry_head[first_vc];
    wire       head_header = head[5];
    wire       head_tail = head[4];
    wire [3:0] head_count = head[3:0];
    wire       from_head = holding[first_vc];
    wire       from_flight = head_in_flight[first_vc];
    wire       leave = first_valid && can_leave[first_vc];
    wire       leave_tail = leave && head_tails[first_vc];

    // PREFETCH LOADS
    // Read data that does not leave is kept, and write data goes straight to an empty VC
    wire       capture = flight && !(leave && from_flight);
    wire       bypass = wr_valid && !one_waiting[wr_vc] && !capture;

    assign prefetch_load = (capture ? (NUM_VCS'(1) << flight_vc) : {NUM_VCS{1'b0}})
                         | (bypass ? (NUM_VCS'(1) << wr_vc) : {NUM_VCS{1'b0}});
    assign prefetch_from_memory = capture;
    assign prefetch_ready = holding;

    // STREAM READ
    // The word after the one leaving is read so it can leave next cycle. After a tail this is the same VC's
    // next word, which refills its prefetch register if another VC is granted, unless the next granted
    // packet's header is neither in its prefetch register nor on its way.
    wire       second_unready = leave_tail && second_valid && (second_vc != first_vc) && !available[second_vc];
    wire [2:0] next_vc = second_unready ? second_vc : first_vc;
    wire [7:0] next_address = second_unready ? pointer[second_vc] : (leave ? following[first_vc] : pointer[first_vc]);
    wire       stream = first_valid && (second_unready ? one_waiting[second_vc]
                                      : (leave ? two_waiting[first_vc] : (!available[first_vc] && one_waiting[first_vc])));

    // REFILL READ
    // A refill takes the read port when the stream does not. A tail followed by a granted packet of the
    // same VC needs no refill, because that packet's first word is the one being read.
    wire [NUM_VCS-1:0] refill_need = one_waiting & ~available
                                   & ~((first_valid ? NUM_VCS'(1) : {NUM_VCS{1'b0}}) << first_vc);
    wire [2:0]         refill_vc;
    wire               refill_wanted;
    reg  [2:0]         last_refill;

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_rotation (
        .request (refill_need),
        .last    (last_refill),
        .choice  (refill_vc),
        .valid   (refill_wanted)
    );

    wire refill = !stream && refill_wanted;

    assign memory_read = stream || refill;
    assign memory_address = stream ? next_address : pointer[refill_vc];

    always @(posedge clk) begin
        if (!rst_n) begin
            flight <= 1'b0;
            flight_vc <= 3'd0;
            last_refill <= 3'(NUM_VCS - 1);
            started <= 1'b0;
        end else begin
            flight <= memory_read;
            flight_vc <= stream ? next_vc : refill_vc;
            if (refill)
                last_refill <= refill_vc;
            if (leave)
                started <= !head_tail;
        end
    end

    // PER-VC POINTERS
    genvar vc;
    generate
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin : g_vc
            localparam [7:0] FIRST = 8'(vc * REGION);
            localparam [7:0] LAST = 8'(vc * REGION + REGION - 1);

            wire written = wr_valid && (wr_vc == 3'(vc));
            wire left = leave && (first_vc == 3'(vc));
            wire loaded = (capture && flight_vc == 3'(vc)) || (bypass && written);

            reg [7:0] address;
            reg [5:0] waiting;
            reg [5:0] packet;
            reg       held;

            always @(posedge clk) begin
                if (!rst_n) begin
                    address <= FIRST;
                    waiting <= 6'd0;
                    packet <= 6'd0;
                    held <= 1'b0;
                end else begin
                    if (left)
                        address <= following[vc];
                    waiting <= waiting + 6'(written) - 6'(left);
                    if (left && head_tail)
                        packet <= packet + 6'd1;
                    if (loaded)
                        held <= 1'b1;
                    else if (left && from_head)
                        held <= 1'b0;
                end
            end

            assign pointer[vc] = address;
            assign following[vc] = (address == LAST) ? FIRST : address + 8'd1;
            assign one_waiting[vc] = waiting != 6'd0;
            assign two_waiting[vc] = waiting > 6'd1;
            assign holding[vc] = held;
            assign head_in_flight[vc] = flight && (flight_vc == 3'(vc));
            assign tail_allowed[vc] = !end_held[vc][packet[2:0]];
            assign head_tails[vc] = entry_head[vc][4];

            // A packet granted while no other is held, too late to count as granted in advance, waits a
            // cycle while its second entry is unread. The look-ahead reads that entry in this cycle for
            // the oldest granted VC, and the header would otherwise leave a pause behind it.
            wire second_unread = first_new && entry_head[vc][5] && !entry_head[vc][4] && entry_alone[vc];

            assign can_leave[vc] = (held || head_in_flight[vc]) && entry_ready[vc]
                                && (!entry_head[vc][4] || tail_allowed[vc]) && !second_unread;
            assign head_sequence[vc] = packet;
        end
    endgenerate

    // WORD TO THE OUTPUT REGISTERS
    assign word_valid = leave;
    assign word_address = pointer[first_vc];
    assign select_head = (leave && from_head) ? (NUM_VCS'(1) << first_vc) : {NUM_VCS{1'b0}};
    assign select_memory = leave && from_flight;
    assign word_count = leave ? head_count : 4'd0;
    assign word_tail = leave_tail;
    assign word_vc = leave ? first_vc : 3'd0;
    assign word_out_vc = leave ? first_out_vc : 3'd0;

    // HEADER CHANGES
    // The output VC of a network port is the hops field on arrival, so the new field is that VC plus one
    wire header_leaves = leave && head_header;

    assign deroute_set = (header_leaves && first_dim != 2'd3) ? (3'd1 << first_dim) : 3'd0;
    assign hops_write = header_leaves && first_network;
    assign hops_value = first_out_vc + 3'd1;
    assign list_shift = header_leaves && first_listed;

    assign entry_pop = leave;
    assign entry_pop_vc = first_vc;
    assign first_done = leave_tail;

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!leave || head_header == !started)
            else $error("read_control: packet on VC %0d does not start with its header", first_vc);
            assert ((holding & head_in_flight) == {NUM_VCS{1'b0}})
            else $error("read_control: a head word is both in its prefetch register and on the memory outputs");
        end
    end

endmodule
