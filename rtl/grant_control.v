// Grant register, requests waiting per VC, the queue of granted packets and the release notices.
module grant_control #(
    parameter NUM_VCS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    alloc_grant_valid,
    input  wire [2:0]              alloc_grant_vc,
    output reg                     alloc_in_reset,
    input  wire                    request_push,
    input  wire [2:0]              request_push_vc,
    input  wire [5:0]              request_push_port,
    input  wire [1:0]              request_push_dim,
    input  wire [2:0]              request_push_out_vc,
    input  wire                    request_push_listed,
    output wire [NUM_VCS-1:0][1:0] waiting,           // requests sent and not yet granted
    output wire [NUM_VCS-1:0]      grantable,         // one of them was on the pins before this cycle
    output wire                    first_valid,       // oldest granted packet
    output wire [2:0]              first_vc,
    output wire                    first_new,         // its grant is the registered one, with no other held
    output wire [1:0]              first_dim,
    output wire [2:0]              first_out_vc,
    output wire                    first_listed,
    output wire                    first_network,     // leaves on a network port
    output wire                    second_valid,
    output wire [2:0]              second_vc,
    output wire                    third_valid,
    output wire [2:0]              third_vc,
    input  wire                    first_done,
    output reg                     release_valid,
    output reg  [5:0]              release_port,
    output reg  [1:0]              release_class
);

    // GRANT REGISTER
    // Grants that arrive while the port is shown in reset are dropped
    reg       grant_valid;
    reg [2:0] grant_vc;

    always @(posedge clk) begin
        alloc_in_reset <= !rst_n;
        if (!rst_n) begin
            grant_valid <= 1'b0;
            grant_vc <= 3'd0;
        end else begin
            grant_valid <= alloc_grant_valid && !alloc_in_reset;
            grant_vc <= alloc_grant_vc;
        end
    end

    // REQUESTS WAITING FOR A GRANT
    // A request is queued from registers a cycle after it is sent, and counts as waiting from the start.
    // Its grant cannot be taken before then, because the grant is registered at the pins.
    reg       push_valid;
    reg [2:0] push_vc;
    reg [5:0] push_port;
    reg [1:0] push_dim;
    reg [2:0] push_out_vc;
    reg       push_listed;

    always @(posedge clk) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
            push_vc <= 3'd0;
        end else begin
            push_valid <= request_push;
            push_vc <= request_push_vc;
        end
        push_port <= request_push_port;
        push_dim <= request_push_dim;
        push_out_vc <= request_push_out_vc;
        push_listed <= request_push_listed;
    end

    // Network ports are 0 to 44
    wire        push_network = push_port < 6'd45;
    wire [12:0] push_entry = {push_port, push_dim, push_out_vc, push_listed, push_network};

    wire [NUM_VCS-1:0][1:0] waiting_count;
    wire [NUM_VCS-1:0][5:0] oldest_port;
    wire [NUM_VCS-1:0][6:0] oldest_route;   // dimension, output VC, listed, network

    genvar vc;
    generate
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin : g_vc
            reg [1:0]  count;
            reg [12:0] entry [3];     // port, dimension, output VC, listed, network

            wire       pushed = push_valid && (push_vc == 3'(vc));
            wire       popped = grant_valid && (grant_vc == 3'(vc));
            wire [1:0] place = count - 2'(popped);

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 2'd0;
                else
                    count <= count + 2'(pushed) - 2'(popped);
            end

            // Three entries in order: a grant moves the others forward
            always @(posedge clk) begin
                if (popped) begin
                    entry[0] <= entry[1];
                    entry[1] <= entry[2];
                end
                if (pushed)
                    entry[place] <= push_entry;
            end

            // A request can be sent in the cycle its predecessor's grant is taken
            assign waiting[vc] = count + 2'(pushed) - 2'(popped);
            assign waiting_count[vc] = count;
            assign grantable[vc] = place != 2'd0;
            assign oldest_port[vc] = entry[0][12:7];
            assign oldest_route[vc] = entry[0][6:0];
        end
    endgenerate

    // RELEASE NOTICES
    // The reservation was made in the class of the output VC
    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_port <= 6'd0;
            release_class <= 2'd0;
        end else begin
            release_valid <= grant_valid;
            release_port <= grant_valid ? oldest_port[grant_vc] : 6'd0;
            release_class <= grant_valid ? oldest_route[grant_vc][3:2] : 2'd0;
        end
    end

    // GRANTED PACKETS
    // The registered grant joins the end of the queue at once, so it can start in the next cycle.
    // The allocator keeps at most three granted packets whose tail has not left, so three entries suffice.
    reg [1:0] granted_count;
    reg [9:0] granted_entry [3];     // VC, dimension, output VC, listed, network

    wire [9:0] new_entry = {grant_vc, oldest_route[grant_vc]};
    wire [9:0] first_entry = (granted_count != 2'd0) ? granted_entry[0] : new_entry;
    wire [9:0] second_entry = (granted_count[1]) ? granted_entry[1] : new_entry;
    wire [9:0] third_entry = (granted_count == 2'd3) ? granted_entry[2] : new_entry;
    // The allocator grants only requests that wait, so the registered grant is used without that check
    wire [1:0] total = granted_count + 2'(grant_valid);

    assign first_valid = total != 2'd0;
    assign second_valid = total[1];
    assign third_valid = total == 2'd3;

    always @(posedge clk) begin
        if (!rst_n)
            granted_count <= 2'd0;
        else
            granted_count <= total - 2'(first_done);
    end

    always @(posedge clk) begin
        if (first_done) begin
            granted_entry[0] <= second_entry;
            granted_entry[1] <= third_entry;
        end else begin
            granted_entry[0] <= first_entry;
            granted_entry[1] <= second_entry;
            granted_entry[2] <= third_entry;
        end
    end

    assign first_vc = first_entry[9:7];
    assign first_new = granted_count == 2'd0;
    assign first_dim = first_entry[6:5];
    assign first_out_vc = first_entry[4:2];
    assign first_listed = first_entry[1];
    assign first_network = first_entry[0];
    assign second_vc = second_entry[9:7];
    assign third_vc = third_entry[9:7];

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(grant_valid && waiting_count[grant_vc] == 2'd0))
            else $error("grant_control: grant for VC %0d with no request waiting", grant_vc);
            assert (!(grant_valid && granted_count == 2'd3))
            else $error("grant_control: fourth granted packet before a tail left");
            assert (!(request_push && waiting[request_push_vc] == 2'd3))
            else $error("grant_control: fourth request waiting on VC %0d", request_push_vc);
        end
    end

endmodule
