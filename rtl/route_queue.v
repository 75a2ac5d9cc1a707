// Four-entry queue of headers waiting for a route table lookup.
module route_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [27:0] push_fields,
    input  wire [2:0]  push_vc,
    input  wire        push_taken,    // the push went straight to a lookup
    input  wire        pop,
    output wire        head_valid,
    output wire [27:0] head_fields,
    output wire [2:0]  head_vc,
    output reg         full
);

    localparam DEPTH = 4;
    localparam WIDTH = 31;

    // POINTERS
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] count;

    wire enqueue = push_valid && !push_taken;
    wire [2:0] count_next = count + {2'd0, enqueue} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            full <= 1'b0;
        end else begin
            if (enqueue)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count_next;
            full <= (count_next == DEPTH);
        end
    end

    // ENTRIES
    wire [DEPTH*WIDTH-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : slot
            wire entry_clk;
            reg [WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (enqueue && write_pointer == index),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= {push_vc, push_fields};

            assign entries[WIDTH*index +: WIDTH] = entry;
        end
    endgenerate

    // HEAD
    wire [WIDTH-1:0] head = entries[WIDTH*read_pointer +: WIDTH];

    assign head_valid = (count != 3'd0);
    assign head_fields = head[27:0];
    assign head_vc = head[30:28];

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push_valid && count == DEPTH)) else $error("route queue: push while full");
            assert (!(pop && count == 3'd0)) else $error("route queue: pop while empty");
            assert (!(push_taken && count != 3'd0)) else $error("route queue: header passed a non-empty queue");
        end
    end

endmodule
