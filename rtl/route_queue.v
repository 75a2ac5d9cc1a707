// Queue of headers waiting for a route table lookup, as many as one VC region holds packets.
module route_queue #(
    parameter NUM_VCS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [27:0] push_fields,
    input  wire [2:0]  push_vc,
    input  wire [5:0]  push_sequence,
    input  wire        push_taken,    // the push went straight to a lookup
    input  wire        pop,
    output wire        head_valid,
    output wire [27:0] head_fields,
    output wire [2:0]  head_vc,
    output wire [5:0]  head_sequence,
    output reg         full,
    output wire [NUM_VCS-1:0] holding     // the queue holds a header of the VC
);

    // R - 1 headers: the head register and the store behind it
    localparam DEPTH = 256 / NUM_VCS - 1;
    localparam STORE = DEPTH - 1;
    localparam INDEX = $clog2(STORE);
    localparam COUNT = $clog2(DEPTH + 1);
    localparam WIDTH = 37;

    // POINTERS
    reg [INDEX-1:0] write_pointer;
    reg [INDEX-1:0] read_pointer;
    reg [COUNT-1:0] count;

    wire enqueue = push_valid && !push_taken;
    wire empty = count == COUNT'(0);
    wire stored = count > COUNT'(1);
    wire [COUNT-1:0] count_next = count + COUNT'(enqueue) - COUNT'(pop);

    // The head register takes the oldest stored header at a pop, or the push when nothing is stored
    wire head_from_store = pop && stored;
    wire head_from_push = enqueue && (empty || (pop && !stored));
    wire store_write = enqueue && !head_from_push;

    function automatic [INDEX-1:0] following(input [INDEX-1:0] index);
        following = (index == INDEX'(STORE - 1)) ? INDEX'(0) : index + INDEX'(1);
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            full <= 1'b0;
        end else begin
            if (store_write)
                write_pointer <= following(write_pointer);
            if (head_from_store)
                read_pointer <= following(read_pointer);
            count <= count_next;
            full <= (count_next == COUNT'(DEPTH));
        end
    end

    // HEADERS OF EACH VC
    reg [COUNT-1:0] held [NUM_VCS];
    integer         lane;

    always @(posedge clk)
        for (lane = 0; lane < NUM_VCS; lane = lane + 1)
            if (!rst_n)
                held[lane] <= '0;
            else
                held[lane] <= held[lane] + COUNT'(enqueue && push_vc == 3'(lane)) - COUNT'(pop && head_vc == 3'(lane));

    genvar vc;
    generate
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin : g_holding
            assign holding[vc] = held[vc] != '0;
        end
    endgenerate

    // STORE
    wire [STORE-1:0][WIDTH-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < STORE; index = index + 1) begin : slot
            wire entry_clk;
            reg [WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (store_write && write_pointer == INDEX'(index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= {push_sequence, push_vc, push_fields};

            assign entries[index] = entry;
        end
    endgenerate

    // HEAD
    // The lookup issue reads the head from a register, so the store's multiplexer stays off that path
    wire            head_clk;
    reg [WIDTH-1:0] head;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_from_store || head_from_push),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk)
        head <= head_from_store ? entries[read_pointer] : {push_sequence, push_vc, push_fields};

    assign head_valid = !empty;
    assign head_fields = head[27:0];
    assign head_vc = head[30:28];
    assign head_sequence = head[36:31];

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push_valid && count == COUNT'(DEPTH))) else $error("route queue: push while full");
            assert (!(pop && empty)) else $error("route queue: pop while empty");
            assert (!(push_taken && !empty)) else $error("route queue: header passed a non-empty queue");
        end
    end

endmodule
