// Lookups of headers that skipped the full route queue, taken from their sideband entries, nearest first.
module skip_lookup #(
    parameter NUM_VCS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [2:0]  push_vc,
    input  wire [5:0]  push_sequence,
    input  wire        push_tail,
    input  wire [22:0] push_fields,
    input  wire [1:0]  push_place,       // packets between it and its VC's next request
    output wire        room,             // a push fits in this cycle
    output wire        spare,            // and at least one slot more
    input  wire [NUM_VCS-1:0]      requested,            // VCs sending a request this cycle
    output reg         overflow_valid,
    output reg  [2:0]  overflow_vc,
    output reg  [28:0] overflow_fields,
    input  wire        overflow_taken,
    output reg  [1:0]  overflow_place,
    input  wire        route_valid,
    input  wire        route_overflow,
    input  wire [2:0]  route_vc,
    output wire [2:0]  result_vc,        // oldest lookup under way
    output wire [5:0]  result_sequence,
    output wire        result_tail
);

    localparam SLOTS = 8;
    localparam WIDTH = 33;

    // WAITING LOOKUPS
    // VC, packet number, tail and the decision fields as the sideband holds them, and how many packets
    // stand between each and its VC's next request, which falls by one at each request of that VC. The
    // offer takes the nearest slot, and slots as near take turns. The lowest on a tie would let the headers
    // of busy VCs, which keep filling the lowest free slots, hold a slot further up for good.
    reg [WIDTH-1:0]   entry [SLOTS];
    reg [1:0]         entry_place [SLOTS];
    reg [SLOTS-1:0]   filled;
    wire [2:0]        nearest;
    reg [1:0]         nearest_place;
    reg [SLOTS-1:0]   nearest_slots;
    reg [2:0]         last_offered;
    reg [2:0]         free_slot;
    reg [3:0]         free_count;
    integer           slot;

    always @(*) begin
        nearest_place = 2'd3;
        free_slot = 3'd0;
        free_count = 4'd0;
        for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
            if (filled[slot] && entry_place[slot] < nearest_place)
                nearest_place = entry_place[slot];
            if (!filled[slot]) begin
                free_slot = 3'(slot);
                free_count = free_count + 4'd1;
            end
        end
        for (slot = 0; slot < SLOTS; slot = slot + 1)
            nearest_slots[slot] = filled[slot] && (entry_place[slot] == nearest_place);
    end

    wire nearest_found;

    round_robin #(
        .NUM_VCS (SLOTS)
    ) u_slot_rotation (
        .request (nearest_slots),
        .last    (last_offered),
        .choice  (nearest),
        .valid   (nearest_found)
    );

    wire [WIDTH-1:0] pushed = {push_vc, push_sequence, push_tail, push_fields};
    wire [1:0]       pushed_place = (requested[push_vc] && push_place != 2'd0) ? push_place - 2'd1 : push_place;
    wire             offer_free = !overflow_valid || overflow_taken;
    wire             waiting = |filled;
    wire             bypass = push && offer_free && !waiting;
    wire             pop = offer_free && waiting;
    wire             store = push && !bypass;
    wire [WIDTH-1:0] next_offer = pop ? entry[nearest] : pushed;
    wire [1:0]       next_place = pop ? nearest_place : push_place;

    assign room = !(&filled);
    assign spare = free_count >= 4'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            filled <= {SLOTS{1'b0}};
            last_offered <= 3'(SLOTS - 1);
        end else begin
            filled <= (filled & ~((pop ? SLOTS'(1) : SLOTS'(0)) << nearest))
                    | ((store ? SLOTS'(1) : SLOTS'(0)) << free_slot);
            if (pop)
                last_offered <= nearest;
        end
    end

    always @(posedge clk)
        for (slot = 0; slot < SLOTS; slot = slot + 1)
            if (store && free_slot == 3'(slot))
                entry_place[slot] <= pushed_place;
            else if (requested[entry[slot][32:30]] && entry_place[slot] != 2'd0)
                entry_place[slot] <= entry_place[slot] - 2'd1;

    always @(posedge clk)
        if (store)
            entry[free_slot] <= pushed;

    // FIELDS FOR THE ROUTE UNIT
    // A listed header keeps its list entry 0 in the low bits. Otherwise offsets of zero mean a terminal, whose
    // field stands in place of the partition and the low deroute bit.
    wire [22:0] stored = next_offer[22:0];
    wire        listed = stored[22];
    wire [2:0]  hops = stored[21:19];
    wire        terminal_bound = !listed && (stored[11:0] == 12'd0);
    wire [3:0]  partition = (listed || terminal_bound) ? 4'd0 : stored[15:12];
    wire [2:0]  derouted = (listed || terminal_bound) ? 3'd0 : stored[18:16];
    wire [4:0]  terminal = terminal_bound ? {stored[16], stored[15:12]} : 5'd0;
    wire [28:0] decision = {1'b1, listed, hops, partition, derouted, terminal, stored[11:0]};

    // OFFER
    // The offer is held until the route unit takes it, as a register, in the cycle after the lookup starts
    reg [5:0] overflow_sequence;
    reg       offer_tail;

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_valid <= 1'b0;
            overflow_vc <= 3'd0;
            overflow_fields <= 29'd0;
            overflow_sequence <= 6'd0;
            overflow_place <= 2'd0;
            offer_tail <= 1'b0;
        end else if (offer_free) begin
            overflow_valid <= pop || bypass;
            overflow_vc <= (pop || bypass) ? next_offer[32:30] : 3'd0;
            overflow_fields <= (pop || bypass) ? decision : 29'd0;
            overflow_sequence <= next_offer[29:24];
            overflow_place <= (requested[next_offer[32:30]] && next_place != 2'd0) ? next_place - 2'd1 : next_place;
            offer_tail <= next_offer[23];
        end else if (requested[overflow_vc] && overflow_place != 2'd0) begin
            overflow_place <= overflow_place - 2'd1;
        end
    end

    // LOOKUPS UNDER WAY
    // Results come back in the order the lookups were taken. A lookup is taken one cycle after its issue
    // and answered four cycles later, and issues are two cycles apart, so at most two are owed at a time.
    wire result = route_valid && route_overflow;
    wire taken = overflow_valid && overflow_taken;

    reg [1:0] owed_count;
    reg [9:0] owed_first;
    reg [9:0] owed_second;

    wire [9:0] offered = {overflow_vc, overflow_sequence, offer_tail};

    always @(posedge clk) begin
        if (!rst_n)
            owed_count <= 2'd0;
        else
            owed_count <= owed_count + 2'(taken) - 2'(result);
    end

    always @(posedge clk) begin
        if (result) begin
            owed_first <= (owed_count == 2'd1) ? offered : owed_second;
            owed_second <= offered;
        end else if (taken) begin
            if (owed_count == 2'd0)
                owed_first <= offered;
            else
                owed_second <= offered;
        end
    end

    assign result_vc = owed_first[9:7];
    assign result_sequence = owed_first[6:1];
    assign result_tail = owed_first[0];

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(result && !(owed_count != 2'd0 && route_vc == owed_first[9:7])))
            else $error("skip_lookup: skipped lookup result for VC %0d that was not requested", route_vc);
            assert (!(taken && !result && owed_count == 2'd2))
            else $error("skip_lookup: a third lookup under way");
            assert (!(overflow_taken && !overflow_valid))
            else $error("skip_lookup: taken with no request on offer");
            assert (!(push && !room))
            else $error("skip_lookup: push into a full queue");
            assert (!(waiting && !nearest_found))
            else $error("skip_lookup: no nearest slot among the waiting lookups");
        end
    end

endmodule
