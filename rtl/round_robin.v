// Round-robin choice among VCs, starting after the last one chosen.
module round_robin #(
    parameter NUM_VCS = 8
) (
    input  wire [NUM_VCS-1:0] request,
    input  wire [2:0]         last,
    output reg  [2:0]         choice,
    output wire               valid
);

    // Requests above the last choice come first, then the lowest request wraps round
    reg [NUM_VCS-1:0] later;
    integer           index;

    always @(*) begin
        for (index = 0; index < NUM_VCS; index = index + 1)
            later[index] = request[index] && (index > 32'(last));
        choice = 3'd0;
        for (index = NUM_VCS - 1; index >= 0; index = index - 1)
            if (request[index])
                choice = 3'(index);
        if (|later)
            for (index = NUM_VCS - 1; index >= 0; index = index - 1)
                if (later[index])
                    choice = 3'(index);
    end

    assign valid = |request;

endmodule
