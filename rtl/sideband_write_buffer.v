// Queue of headers waiting for their route, in front of the sideband write port.
module sideband_write_buffer (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  wr_valid,
    input  wire [2:0]            wr_vc,
    input  wire [3:0]            wr_count,
    input  wire                  wr_tail,
    input  wire                  wr_header,
    input  wire                  wr_queued,
    input  wire [7:0]            write_address,
    input  wire [5:0]            write_sequence,
    input  wire                  route_valid,
    input  wire                  route_overflow,
    input  wire [2:0]            route_vc,
    input  wire [5:0]            route_port,
    input  wire [1:0]            route_dim,
    input  wire [2:0]            route_out_vc,
    input  wire                  route_listed,
    output wire                  route_paired,     // queue result for the oldest route-waiting header
    output wire [2:0]            route_paired_vc,
    output wire [5:0]            route_sequence,
    output wire                  route_tail,
    output wire                  sideband_write,
    output wire [7:0]            sideband_write_address,
    output wire [31:0]           sideband_write_data,
    output wire [7:0]            pending_valid,    // entries not yet written
    output wire [7:0][7:0]       pending_address,
    output wire                  entry_written     // a queued header's entry is written
);

    // An entry lives from its header's write to its own sideband write. Routes pile up only while the
    // route queue drains, so eight entries cover the queue of four, the decision in flight and the routes
    // that arrivals keep from the port.
    localparam DEPTH = 8;
    localparam INDEX = 3;

    // SIDEBAND ENTRY
    // Bits 3:0 count, 4 tail, 5 header, 6 routed, 12:7 route port, 14:13 route dimension, 17:15 output VC,
    // 18 listed

    reg [7:0] slot_address [DEPTH];
    reg [2:0] slot_vc [DEPTH];
    reg [5:0] slot_sequence [DEPTH];
    reg [3:0] slot_count [DEPTH];
    reg       slot_tail [DEPTH];
    reg [5:0] slot_port [DEPTH];
    reg [1:0] slot_dim [DEPTH];
    reg [2:0] slot_out_vc [DEPTH];
    reg       slot_listed [DEPTH];

    // Three pointers with a wrap bit: oldest entry, oldest route-waiting entry, next free entry
    reg [INDEX:0] head;
    reg [INDEX:0] routed_end;
    reg [INDEX:0] tail;

    wire [INDEX-1:0] head_index = head[INDEX-1:0];
    wire [INDEX-1:0] route_index = routed_end[INDEX-1:0];
    wire [INDEX-1:0] tail_index = tail[INDEX-1:0];

    wire full = (tail[INDEX] != head[INDEX]) && (tail_index == head_index);
    wire waiting_route = routed_end != tail;
    wire holding_routed = head != routed_end;

    // WRITE PORT
    // Arrivals take the port, and a route waits here for a free cycle. A word leaves only after the
    // look-ahead has read its written entry, so no entry is ever written for a slot that was freed.
    wire push = wr_valid && wr_header && wr_queued;
    wire arrival_write = wr_valid && !(wr_header && wr_queued);
    wire queue_result = route_valid && !route_overflow;
    wire result_on_head = queue_result && !holding_routed;
    wire buffer_write = !arrival_write && (holding_routed || result_on_head);

    wire [5:0] head_port = holding_routed ? slot_port[head_index] : route_port;
    wire [1:0] head_dim = holding_routed ? slot_dim[head_index] : route_dim;
    wire [2:0] head_out_vc = holding_routed ? slot_out_vc[head_index] : route_out_vc;
    wire       head_listed = holding_routed ? slot_listed[head_index] : route_listed;

    wire [31:0] arrival_entry = {13'd0, 1'b0, 3'd0, 2'd0, 6'd0, 1'b0, wr_header, wr_tail, wr_count};
    wire [31:0] buffer_entry = {13'd0, head_listed, head_out_vc, head_dim, head_port, 1'b1, 1'b1,
                                slot_tail[head_index], slot_count[head_index]};

    assign sideband_write = arrival_write || buffer_write;
    assign sideband_write_address = arrival_write ? write_address : slot_address[head_index];
    assign sideband_write_data = arrival_write ? arrival_entry : buffer_entry;

    assign entry_written = buffer_write;

    // PAIRING OF QUEUE RESULTS
    assign route_paired = queue_result;
    assign route_paired_vc = slot_vc[route_index];
    assign route_sequence = slot_sequence[route_index];
    assign route_tail = slot_tail[route_index];

    // QUEUE
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= '0;
            routed_end <= '0;
            tail <= '0;
        end else begin
            if (push)
                tail <= tail + 1'b1;
            if (queue_result)
                routed_end <= routed_end + 1'b1;
            if (buffer_write)
                head <= head + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            slot_address[tail_index] <= write_address;
            slot_vc[tail_index] <= wr_vc;
            slot_sequence[tail_index] <= write_sequence;
            slot_count[tail_index] <= wr_count;
            slot_tail[tail_index] <= wr_tail;
        end
        if (queue_result) begin
            slot_port[route_index] <= route_port;
            slot_dim[route_index] <= route_dim;
            slot_out_vc[route_index] <= route_out_vc;
            slot_listed[route_index] <= route_listed;
        end
    end

    // UNWRITTEN ENTRIES
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire [INDEX-1:0] offset = INDEX'(entry) - head_index;
            wire [INDEX:0]   used = tail - head;

            assign pending_valid[entry] = offset < used[INDEX-1:0] || used[INDEX];
            assign pending_address[entry] = slot_address[entry];
        end
    endgenerate

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && full))
            else $error("sideband_write_buffer: queued header dropped, %0d entries waiting", DEPTH);
            assert (!queue_result || waiting_route)
            else $error("sideband_write_buffer: route result with no queued header");
            assert (!queue_result || !waiting_route || route_vc == slot_vc[route_index])
            else $error("sideband_write_buffer: route result for VC %0d paired with VC %0d",
                        route_vc, slot_vc[route_index]);
        end
    end

endmodule
