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
    output wire [NUM_VCS-1:0][1:0] waiting,           // requests sent and not yet granted
    output wire                    first_valid,       // oldest granted packet
    output wire [2:0]              first_vc,
    output wire [1:0]              first_dim,
    output wire                    second_valid,
    output wire [2:0]              second_vc,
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
    end

    wire [NUM_VCS-1:0][1:0] waiting_count;
    wire [NUM_VCS-1:0][5:0] first_port;
    wire [NUM_VCS-1:0][1:0] first_dim_waiting;

    genvar vc;
    generate
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin : g_vc
            reg [1:0] count;
            reg [7:0] entry [2];      // port, dimension

            wire pushed = push_valid && (push_vc == 3'(vc));
            wire popped = grant_valid && (grant_vc == 3'(vc));
            wire place = count[1] || (count[0] && !popped);

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 2'd0;
                else
                    count <= count + 2'(pushed) - 2'(popped);
            end

            // Two entries in order: a grant moves the second forward
            always @(posedge clk) begin
                if (popped)
                    entry[0] <= entry[1];
                if (pushed)
                    entry[place] <= {push_port, push_dim};
            end

            // A request can be sent in the cycle its predecessor's grant is taken
            assign waiting[vc] = count + 2'(pushed) - 2'(popped);
            assign waiting_count[vc] = count;
            assign first_port[vc] = entry[0][7:2];
            assign first_dim_waiting[vc] = entry[0][1:0];
        end
    endgenerate

    // RELEASE NOTICES
    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_port <= 6'd0;
            release_class <= 2'd0;
        end else begin
            release_valid <= grant_valid;
            release_port <= grant_valid ? first_port[grant_vc] : 6'd0;
            release_class <= grant_valid ? grant_vc[1:0] : 2'd0;
        end
    end

    // GRANTED PACKETS
    // The registered grant joins the end of the queue at once, so it can start in the next cycle.
    // The allocator keeps at most two granted packets whose tail has not left, so two entries suffice.
    reg [1:0] granted_count;
    reg [4:0] granted_entry [2];     // VC, dimension

    wire [4:0] new_entry = {grant_vc, first_dim_waiting[grant_vc]};
    wire [4:0] first_entry = (granted_count != 2'd0) ? granted_entry[0] : new_entry;
    wire [4:0] second_entry = (granted_count == 2'd2) ? granted_entry[1] : new_entry;
    // The allocator grants only requests that wait, so the registered grant is used without that check
    wire [1:0] total = granted_count + 2'(grant_valid);

    assign first_valid = total != 2'd0;
    assign second_valid = total == 2'd2;

    always @(posedge clk) begin
        if (!rst_n)
            granted_count <= 2'd0;
        else
            granted_count <= total - 2'(first_done);
    end

    always @(posedge clk) begin
        if (first_done) begin
            granted_entry[0] <= second_entry;
        end else begin
            granted_entry[0] <= first_entry;
            granted_entry[1] <= second_entry;
        end
    end

    assign first_vc = first_entry[4:2];
    assign first_dim = first_entry[1:0];
    assign second_vc = second_entry[4:2];

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(grant_valid && waiting_count[grant_vc] == 2'd0))
            else $error("grant_control: grant for VC %0d with no request waiting", grant_vc);
            assert (!(grant_valid && granted_count == 2'd2))
            else $error("grant_control: third granted packet before a tail left");
            assert (!(request_push && waiting[request_push_vc] == 2'd2))
            else $error("grant_control: third request waiting on VC %0d", request_push_vc);
        end
    end

endmodule
