// Credit balance of each VC and the credit return to the upstream output.
module credit_return #(
    parameter NUM_VCS = 8
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       link_ready,
    input  wire       wr_valid,
    input  wire [2:0] wr_vc,
    input  wire       leave_valid,      // word chosen to leave, counted a cycle later
    input  wire [2:0] leave_vc,
    input  wire       discard_valid,
    input  wire [2:0] discard_vc,
    output wire       credit_valid,
    output wire [2:0] credit_vc
);

    localparam REGION = 256 / NUM_VCS;

    reg           ready_before;
    reg           left_valid;
    reg  [2:0]    left_vc;
    reg  [2:0]    last_vc;
    reg           credit_pending;
    reg  [2:0]    credit_pending_vc;
    wire [NUM_VCS-1:0] owing;

    // The balance is set when link-ready rises, so a credit is only sent in the cycles after
    wire rise = link_ready && !ready_before;
    wire open_window = link_ready && !rise;

    // CREDIT CHOICE
    // Round robin from the VC after the last credit
    wire [2:0] chosen;
    wire       any_owing;
    wire       chosen_valid = any_owing && open_window;

    round_robin #(
        .NUM_VCS (NUM_VCS)
    ) u_rotation (
        .request (owing),
        .last    (last_vc),
        .choice  (chosen),
        .valid   (any_owing)
    );

    // PER-VC BALANCE
    // A word counts as gone when it is on the crossbar pins, from a copy of the word choice
    // Closing words count as occupied when link-ready rises and return their credit when they leave,
    // so a closing word in the kept slot makes the balance -1 for a while
    genvar vc;
    generate
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin : g_vc
            wire written = wr_valid && (wr_vc == 3'(vc));
            wire left = left_valid && (left_vc == 3'(vc));
            wire discarded = discard_valid && (discard_vc == 3'(vc));
            wire sent = chosen_valid && (chosen == 3'(vc));

            reg [5:0] occupied;
            reg [6:0] balance;       // two's complement

            wire [5:0] occupied_next = occupied + 6'(written) - 6'(left);

            always @(posedge clk) begin
                if (!rst_n) begin
                    occupied <= 6'd0;
                    balance <= 7'd0;
                end else begin
                    occupied <= occupied_next;
                    if (!link_ready)
                        balance <= 7'd0;
                    else if (rise)
                        balance <= 7'(REGION - 1) - {1'b0, occupied_next};
                    else
                        balance <= balance + 7'(left) + 7'(discarded) - 7'(sent);
                end
            end

            assign owing[vc] = !balance[6] && (balance != 7'd0);
        end
    endgenerate

    // CREDIT REGISTER
    // No credit is shown while credit_ready is low
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_before <= 1'b0;
            left_valid <= 1'b0;
            left_vc <= 3'd0;
            last_vc <= 3'(NUM_VCS - 1);
            credit_pending <= 1'b0;
            credit_pending_vc <= 3'd0;
        end else begin
            ready_before <= link_ready;
            left_valid <= leave_valid;
            left_vc <= leave_vc;
            credit_pending <= chosen_valid;
            credit_pending_vc <= chosen_valid ? chosen : 3'd0;
            if (chosen_valid)
                last_vc <= chosen;
        end
    end

    assign credit_valid = credit_pending && link_ready;
    assign credit_vc = credit_pending_vc & {3{link_ready}};

endmodule
