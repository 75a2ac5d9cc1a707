// Queue of headers waiting for their route, in front of the sideband write port.
module sideband_write_buffer #(
    parameter NUM_VCS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         wr_valid,
    input  wire [2:0]   wr_vc,
    input  wire [3:0]   wr_count,
    input  wire         wr_tail,
    input  wire         wr_header,
    input  wire         wr_queued,
    input  wire [22:0]  wr_fields,
    input  wire [7:0]   write_address,
    input  wire [5:0]   write_sequence,
    input  wire         route_valid,
    input  wire         route_overflow,
    input  wire [2:0]   route_vc,
    input  wire [5:0]   route_port,
    input  wire [1:0]   route_dim,
    input  wire [2:0]   route_out_vc,
    input  wire         route_listed,
    output wire         route_paired,     // queue result for the oldest route-waiting header
    output wire [2:0]   route_paired_vc,
    output wire [5:0]   route_sequence,
    output wire         route_tail,
    output wire         sideband_write,
    output wire [7:0]   sideband_write_address,
    output wire [31:0]  sideband_write_data,
    output wire         entry_written,    // a queued header's entry is written
    input  wire         read_valid,       // look-ahead entry returning this cycle
    input  wire [7:0]   read_address,
    input  wire         read_kept,        // the look-ahead keeps it
    output wire         read_taken,       // that entry comes from here
    output wire         read_refused,     // and has no route yet
    output reg  [18:0]  taken_entry,
    output wire         entry_dropped     // a taken entry is kept, so its write is dropped
);

    // An entry lives from its header's write to its own sideband write, or until the look-ahead takes
    // and keeps it. Entries without a route are at most the R - 1 queued headers and three decisions in
    // flight. A push leaves the port free for a routed entry at the head, so the buffer grows only
    // while it holds no routed entry, and R + 2 entries suffice. One more is kept as a margin.
    localparam DEPTH = 256 / NUM_VCS + 3;
    localparam INDEX = $clog2(DEPTH);

    // SIDEBAND ENTRY
    // Bits 3:0 count, 4 tail, 5 header, 6 routed, 12:7 route port, 14:13 route dimension, 17:15 output VC,
    // 18 listed. A header that skipped the route queue has its decision fields in bits 29:7 instead.

    // POINTERS
    // Oldest entry, oldest route-waiting entry, next free entry
    reg  [INDEX-1:0] head;
    reg  [INDEX-1:0] routed_end;
    reg  [INDEX-1:0] tail;

    wire [DEPTH-1:0]        slot_live;
    wire [DEPTH-1:0]        slot_routed;
    wire [DEPTH-1:0]        slot_dropped;
    wire [DEPTH-1:0][7:0]   slot_address;
    wire [DEPTH-1:0][2:0]   slot_vc;
    wire [DEPTH-1:0][5:0]   slot_sequence;
    wire [DEPTH-1:0][4:0]   slot_word;       // tail, count
    wire [DEPTH-1:0][11:0]  slot_route;      // listed, output VC, dimension, port

    wire push = wr_valid && wr_header && wr_queued;
    wire full = slot_live[tail];
    wire queue_result = route_valid && !route_overflow;

    // WRITE PORT
    // Arrivals take the port, and a route waits here for a free cycle. A dropped entry at the head is
    // passed over without the port.
    wire arrival_write = wr_valid && !(wr_header && wr_queued);
    wire head_live = slot_live[head];
    wire holding_routed = head_live && slot_routed[head] && !slot_dropped[head];
    wire skip = head_live && slot_dropped[head] && slot_routed[head];
    wire result_on_head = queue_result && !(head_live && (slot_routed[head] || slot_dropped[head]));
    wire buffer_write = !arrival_write && !skip && (holding_routed || result_on_head);
    wire advance = skip || buffer_write;

    wire [11:0] route_fields = {route_listed, route_out_vc, route_dim, route_port};
    wire [11:0] head_route = holding_routed ? slot_route[head] : route_fields;

    wire [31:0] arrival_entry = {2'd0, wr_fields, 1'b0, wr_header, wr_tail, wr_count};
    wire [31:0] buffer_entry = {13'd0, head_route, 1'b1, 1'b1, slot_word[head]};

    assign sideband_write = arrival_write || buffer_write;
    assign sideband_write_address = arrival_write ? write_address : slot_address[head];
    assign sideband_write_data = arrival_write ? arrival_entry : buffer_entry;

    assign entry_written = buffer_write;

    // PAIRING OF QUEUE RESULTS
    assign route_paired = queue_result;
    assign route_paired_vc = slot_vc[routed_end];
    assign route_sequence = slot_sequence[routed_end];
    assign route_tail = slot_word[routed_end][4];

    function automatic [INDEX-1:0] following(input [INDEX-1:0] index);
        following = (index == INDEX'(DEPTH - 1)) ? INDEX'(0) : index + INDEX'(1);
    endfunction

    // The slot that left in the last cycle still matches a read, because a read in the cycle of its
    // sideband write returned the old entry.
    reg             left_valid;
    reg [INDEX-1:0] left_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= '0;
            routed_end <= '0;
            tail <= '0;
            left_valid <= 1'b0;
            left_slot <= '0;
        end else begin
            if (push)
                tail <= following(tail);
            if (queue_result)
                routed_end <= following(routed_end);
            if (advance)
                head <= following(head);
            left_valid <= advance;
            left_slot <= head;
        end
    end

    // LOOK-AHEAD READS
    // A returning read whose word is a queued header still here takes its entry from the slot, with
    // its route or without it. Once kept, the slot's write is dropped, and a dropped slot leaves when
    // its route has come, unwritten. Dropped slots are left out of the match, because their words may
    // have left and their addresses been written again.
    wire [DEPTH-1:0] matched;
    wire             keep = read_valid && read_kept;

    assign read_taken = |matched;
    assign read_refused = |(matched & ~slot_routed);
    assign entry_dropped = keep && |(matched & slot_live);

    integer index;

    always @(*) begin
        taken_entry = 19'd0;
        for (index = 0; index < DEPTH; index = index + 1)
            if (matched[index])
                taken_entry = taken_entry | {slot_routed[index] ? slot_route[index] : 12'd0, slot_routed[index], 1'b1,
                                             slot_word[index]};
    end

    // SLOTS
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            wire pushed = push && (tail == INDEX'(slot));
            wire routed = queue_result && (routed_end == INDEX'(slot));
            wire left = advance && (head == INDEX'(slot));
            wire just_left = left_valid && (left_slot == INDEX'(slot));
            wire push_clk;
            wire route_clk;

            reg        live;
            reg        has_route;
            reg        dropped;
            reg [7:0]  address;
            reg [2:0]  vc;
            reg [5:0]  packet;
            reg [4:0]  word;
            reg [11:0] route;

            always @(posedge clk) begin
                if (!rst_n) begin
                    live <= 1'b0;
                    has_route <= 1'b0;
                    dropped <= 1'b0;
                end else begin
                    if (pushed)
                        live <= 1'b1;
                    else if (left)
                        live <= 1'b0;
                    if (pushed)
                        has_route <= 1'b0;
                    else if (routed)
                        has_route <= 1'b1;
                    if (pushed)
                        dropped <= 1'b0;
                    else if (keep && matched[slot] && live)
                        dropped <= 1'b1;
                end
            end

            clock_gate u_push_gate (
                .clk         (clk),
                .enable      (pushed),
                .test_enable (scan_en),
                .gated_clk   (push_clk)
            );

            always @(posedge push_clk) begin
                address <= write_address;
                vc <= wr_vc;
                packet <= write_sequence;
                word <= {wr_tail, wr_count};
            end

            clock_gate u_route_gate (
                .clk         (clk),
                .enable      (routed),
                .test_enable (scan_en),
                .gated_clk   (route_clk)
            );

            always @(posedge route_clk)
                route <= route_fields;

            assign matched[slot] = read_valid && (live || just_left) && !dropped && (address == read_address);
            assign slot_live[slot] = live;
            assign slot_routed[slot] = has_route;
            assign slot_dropped[slot] = dropped;
            assign slot_address[slot] = address;
            assign slot_vc[slot] = vc;
            assign slot_sequence[slot] = packet;
            assign slot_word[slot] = word;
            assign slot_route[slot] = route;
        end
    endgenerate

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && full))
            else $error("sideband_write_buffer: queued header dropped, %0d entries waiting", DEPTH);
            assert (!queue_result || (slot_live[routed_end] && !slot_routed[routed_end]))
            else $error("sideband_write_buffer: route result with no queued header");
            assert (!queue_result || route_vc == slot_vc[routed_end])
            else $error("sideband_write_buffer: route result for VC %0d paired with VC %0d",
                        route_vc, slot_vc[routed_end]);
            assert ((matched & (matched - DEPTH'(1))) == {DEPTH{1'b0}})
            else $error("sideband_write_buffer: read of address %0d matches two entries", read_address);
        end
    end

endmodule
