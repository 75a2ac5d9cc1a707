// Best offset of one dimension, the minimal one or a cheaper deroute.
module hop_dimension (
    input  wire [14:0] minimal,      // one-hot minimal offset, zero when aligned
    input  wire [14:0] candidates,   // deroute offsets, zero when deroutes are off
    input  wire [3:0]  limit,
    input  wire [74:0] costs,        // offsets 1 to 15 in the packet's class
    input  wire [3:0]  bias,
    input  wire        adaptive,
    output wire [14:0] best,         // one-hot
    output wire [5:0]  best_cost,
    output wire        derouted
);

    localparam OFFSETS = 15;

    // MINIMAL COST
    reg [4:0] minimal_cost;
    integer   offset;

    always @* begin
        minimal_cost = 5'd0;
        for (offset = 0; offset < OFFSETS; offset = offset + 1)
            minimal_cost = minimal_cost | ({5{minimal[offset]}} & costs[5*offset +: 5]);
    end

    // DEROUTE COSTS
    wire [6*OFFSETS-1:0] biased;
    wire [OFFSETS-1:0]   beats_minimal;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < OFFSETS; row = row + 1) begin : candidate
            assign biased[6*row +: 6] = {1'b0, costs[5*row +: 5]} + {2'b00, bias};
            assign beats_minimal[row] = biased[6*row +: 6] < {1'b0, minimal_cost};
        end
    endgenerate

    // CHEAPEST DEROUTE
    // All pairs are compared at once rather than in a tree, because this
    // reduction sits in the single-cycle loop through the congestion state.
    // Entry (row, column) is set when offset column would win against offset
    // row, the lower offset winning a tie.
    wire [OFFSETS*OFFSETS-1:0] precedes;
    wire [OFFSETS-1:0]         winner;

    generate
        for (row = 0; row < OFFSETS; row = row + 1) begin : rank
            for (column = 0; column < OFFSETS; column = column + 1) begin : pair
                if (column < row) begin : lower
                    assign precedes[OFFSETS*row + column] = costs[5*column +: 5] <= costs[5*row +: 5];
                end else if (column > row) begin : higher
                    assign precedes[OFFSETS*row + column] = !(costs[5*row +: 5] <= costs[5*column +: 5]);
                end else begin : same
                    assign precedes[OFFSETS*row + column] = 1'b0;
                end
            end
            assign winner[row] = candidates[row] && !(|(candidates & precedes[OFFSETS*row +: OFFSETS]));
        end
    endgenerate

    reg [5:0] winner_cost;

    always @* begin
        winner_cost = 6'd0;
        for (offset = 0; offset < OFFSETS; offset = offset + 1)
            winner_cost = winner_cost | ({6{winner[offset]}} & biased[6*offset +: 6]);
    end

    // CHOICE
    // The minimal offset wins a tie, so a deroute needs a strictly lower
    // cost. Any candidate that beats the minimal cost means the cheapest one
    // does, which keeps the winner search off this path.
    wire take = adaptive && minimal_cost >= {1'b0, limit} && |(candidates & beats_minimal);

    assign derouted = take;
    assign best = take ? winner : minimal;
    assign best_cost = take ? winner_cost : {1'b0, minimal_cost};

endmodule
