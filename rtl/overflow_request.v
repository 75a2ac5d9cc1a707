// Route requests for VC heads whose headers skipped the full route queue.
module overflow_request #(
    parameter NUM_VCS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [NUM_VCS-1:0]       ready,          // head header held in its prefetch register
    input  wire [NUM_VCS-1:0][31:0] head_flit,
    input  wire [NUM_VCS-1:0][31:0] head_list,      // flit 4 as stored
    input  wire [NUM_VCS-1:0]       head_single,    // the head word is also its packet's tail
    input  wire                     route_valid,
    input  wire                     route_overflow,
    input  wire [2:0]               route_vc,
    output reg                      overflow_valid,
    output reg  [2:0]               overflow_vc,
    output reg  [31:0]              overflow_flit,
    output reg  [31:0]              overflow_list,
    input  wire                     overflow_taken,
    output wire [2:0]               result_vc       // VC of the oldest lookup under way
);

    // LOOKUPS UNDER WAY
    // Results come back in the order the lookups were taken. A lookup is taken one cycle after its issue
    // and answered four cycles later, and issues are two cycles apart, so at most two are owed at a time.
    wire result = route_valid && route_overflow;
    wire push = overflow_valid && overflow_taken;

    reg  [1:0] owed_count;
    reg  [2:0] owed_first;
    reg  [2:0] owed_second;

    always @(posedge clk) begin
        if (!rst_n)
            owed_count <= 2'd0;
        else
            owed_count <= owed_count + 2'(push) - 2'(result);
    end

    always @(posedge clk) begin
        if (result) begin
            owed_first <= (owed_count == 2'd1) ? overflow_vc : owed_second;
            owed_second <= overflow_vc;
        end else if (push) begin
            if (owed_count == 2'd0)
                owed_first <= overflow_vc;
            else
                owed_second <= overflow_vc;
        end
    end

    assign result_vc = owed_first;

    // CHOICE
    // Waiting heads are offered round robin, from the VC after the last one offered. The head on offer and
    // the heads whose lookups are under way still show as ready until their results land, so they are left
    // out, which also keeps a VC from having two lookups at once.
    wire [NUM_VCS-1:0] offered = overflow_valid ? (NUM_VCS'(1) << overflow_vc) : {NUM_VCS{1'b0}};
    wire [NUM_VCS-1:0] first_owed = (owed_count != 2'd0) ? (NUM_VCS'(1) << owed_first) : {NUM_VCS{1'b0}};
    wire [NUM_VCS-1:0] second_owed = (owed_count == 2'd2) ? (NUM_VCS'(1) << owed_second) : {NUM_VCS{1'b0}};
    reg  [2:0]         last_vc;
    wire [2:0]         chosen;
    wire               chosen_valid;

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_rotation (
        .request (ready & ~offered & ~first_owed & ~second_owed),
        .last    (last_vc),
        .choice  (chosen),
        .valid   (chosen_valid)
    );

    // LIST OF THE CHOSEN HEAD
    // Only single-word packets of type 1 or 2 carry a list. A listed word was stored moved up, with bit 2 of
    // its length set, the length less one below it and entry 0 in the field of entry 3, which is undone here.
    wire [31:0] stored_list = head_list[chosen];
    wire [1:0]  chosen_type = head_flit[chosen][25:24];
    wire        chosen_config = head_single[chosen] && (chosen_type == 2'd1 || chosen_type == 2'd2);
    wire [31:0] received_list = {stored_list[31:27], stored_list[20:3], stored_list[26:21], 3'(stored_list[1:0]) + 3'd1};
    wire [31:0] chosen_list = stored_list[2] ? received_list : stored_list;

    // REQUEST REGISTERS
    // A request is held until the route unit takes it, and the next one is offered in the following cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_valid <= 1'b0;
            overflow_vc <= 3'd0;
            overflow_flit <= 32'd0;
            overflow_list <= 32'd0;
            last_vc <= 3'(NUM_VCS - 1);
        end else if (!overflow_valid || overflow_taken) begin
            overflow_valid <= chosen_valid;
            overflow_vc <= chosen_valid ? chosen : 3'd0;
            overflow_flit <= chosen_valid ? head_flit[chosen] : 32'd0;
            overflow_list <= (chosen_valid && chosen_config) ? chosen_list : 32'd0;
            if (chosen_valid)
                last_vc <= chosen;
        end
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(result && !(owed_count != 2'd0 && route_vc == owed_first)))
            else $error("overflow_request: overflow result for VC %0d that was not requested", route_vc);
            assert (!(push && !result && owed_count == 2'd2))
            else $error("overflow_request: a third overflow lookup under way");
            assert (!(overflow_taken && !overflow_valid))
            else $error("overflow_request: taken with no request on offer");
        end
    end

endmodule
