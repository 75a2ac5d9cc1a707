// Route request for a VC head whose header skipped the full route queue.
module overflow_request #(
    parameter NUM_VCS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [NUM_VCS-1:0]       ready,          // head header held in its prefetch register
    input  wire [NUM_VCS-1:0][31:0] head_flit,
    input  wire                     route_valid,
    input  wire                     route_overflow,
    input  wire [2:0]               route_vc,
    output reg                      overflow_valid,
    output reg  [2:0]               overflow_vc,
    output reg  [31:0]              overflow_flit
);

    // CHOICE
    // Several waiting heads are served round robin from the VC after the last one served.
    // The VC whose result arrives now still shows as ready in this cycle, so it is left out.
    wire               result = route_valid && route_overflow;
    wire [NUM_VCS-1:0] answered = overflow_valid ? (NUM_VCS'(1) << overflow_vc) : {NUM_VCS{1'b0}};
    reg  [2:0]         last_vc;
    wire [2:0]         chosen;
    wire               chosen_valid;

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_rotation (
        .request (ready & ~answered),
        .last    (last_vc),
        .choice  (chosen),
        .valid   (chosen_valid)
    );

    // REQUEST REGISTERS
    // A request is held until its result, and the next one may follow in the cycle after the result
    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_valid <= 1'b0;
            overflow_vc <= 3'd0;
            overflow_flit <= 32'd0;
            last_vc <= 3'(NUM_VCS - 1);
        end else if (!overflow_valid || result) begin
            overflow_valid <= chosen_valid;
            overflow_vc <= chosen_valid ? chosen : 3'd0;
            overflow_flit <= chosen_valid ? head_flit[chosen] : 32'd0;
            if (chosen_valid)
                last_vc <= chosen;
        end
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n && result)
            assert (overflow_valid && route_vc == overflow_vc)
            else $error("overflow_request: overflow result for VC %0d that was not requested", route_vc);
    end

endmodule
