// Two-stage hop choice from the table data and the congestion costs.
module hop_choice #(parameter NUM_VCS = 8) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    // table data stage
    input  wire         data_valid,
    input  wire         data_overflow,
    input  wire [2:0]   data_vc,
    input  wire [2:0]   data_out_vc,
    input  wire         data_listed,
    input  wire [4:0]   data_terminal,
    input  wire [44:0]  data_minimal,
    input  wire [44:0]  data_candidates,
    input  wire [11:0]  data_limit,
    // registers
    input  wire [3:0]   deroute_bias,
    input  wire         adaptive,
    // congestion tracker
    output wire [1:0]   read_class,
    input  wire [224:0] port_cost,
    output wire         reserve_valid,
    output wire [44:0]  reserve_candidates,
    output wire [2:0]   reserve_select,
    output wire [1:0]   reserve_class,
    // result
    output reg          route_valid,
    output reg          route_overflow,
    output reg  [2:0]   route_vc,
    output reg  [5:0]   route_port,
    output reg  [1:0]   route_dim,
    output reg  [2:0]   route_out_vc,
    output reg          route_listed
);

    localparam TERMINAL_BASE = 6'd45;
    localparam NO_DEROUTE = 2'd3;
    localparam [3:0] VC_COUNT = NUM_VCS[3:0];

    // STAGE 1: BEST OFFSET PER DIMENSION
    // Costs are read in the class of the output VC
    assign read_class = data_out_vc[1:0];

    wire [44:0] best;
    wire [17:0] best_cost;
    wire [2:0]  derouted;

    genvar dimension;
    generate
        for (dimension = 0; dimension < 3; dimension = dimension + 1) begin : dimension_choice
            hop_dimension u_dimension (
                .minimal    (data_minimal[15*dimension +: 15]),
                .candidates (data_candidates[15*dimension +: 15]),
                .limit      (data_limit[4*dimension +: 4]),
                .costs      (port_cost[75*dimension +: 75]),
                .bias       (deroute_bias),
                .adaptive   (adaptive),
                .best       (best[15*dimension +: 15]),
                .best_cost  (best_cost[6*dimension +: 6]),
                .derouted   (derouted[dimension])
            );
        end
    endgenerate

    reg        stage_valid;
    reg        stage_overflow;
    reg [2:0]  stage_vc;
    reg [2:0]  stage_out_vc;
    reg        stage_listed;
    reg [4:0]  stage_terminal;
    reg [2:0]  stage_unaligned;
    reg [44:0] stage_best;
    reg [17:0] stage_cost;
    reg [2:0]  stage_derouted;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= data_valid;
    end

    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_overflow <= data_overflow;
        stage_vc <= data_vc;
        stage_out_vc <= data_out_vc;
        stage_listed <= data_listed;
        stage_terminal <= data_terminal;
        stage_unaligned[0] <= |data_minimal[14:0];
        stage_unaligned[1] <= |data_minimal[29:15];
        stage_unaligned[2] <= |data_minimal[44:30];
        stage_best <= best;
        stage_cost <= best_cost;
        stage_derouted <= derouted;
    end

    // STAGE 2: DIMENSION AND RESERVATION
    wire [5:0] cost_0 = stage_cost[5:0];
    wire [5:0] cost_1 = stage_cost[11:6];
    wire [5:0] cost_2 = stage_cost[17:12];

    // Lowest cost wins, the lower dimension on a tie
    wire [2:0] select;
    assign select[0] = stage_unaligned[0] && (!stage_unaligned[1] || cost_0 <= cost_1) && (!stage_unaligned[2] || cost_0 <= cost_2);
    assign select[1] = stage_unaligned[1] && (!stage_unaligned[0] || cost_1 < cost_0) && (!stage_unaligned[2] || cost_1 <= cost_2);
    assign select[2] = stage_unaligned[2] && (!stage_unaligned[0] || cost_2 < cost_0) && (!stage_unaligned[1] || cost_2 < cost_1);

    assign reserve_valid = stage_valid;
    assign reserve_candidates = stage_best;
    assign reserve_select = select;
    assign reserve_class = stage_out_vc[1:0];

    // Port number 15 d + k - 1 of each dimension's best offset k
    reg [17:0] dimension_port;
    integer    index;
    integer    offset;

    always @* begin
        dimension_port = 18'd0;
        for (index = 0; index < 3; index = index + 1)
            for (offset = 0; offset < 15; offset = offset + 1)
                if (stage_best[15*index + offset])
                    dimension_port[6*index +: 6] = dimension_port[6*index +: 6] | 6'(15*index + offset);
    end

    reg [5:0] chosen_port;
    reg [1:0] chosen_dimension;

    always @* begin
        chosen_port = TERMINAL_BASE + {1'b0, stage_terminal};
        chosen_dimension = NO_DEROUTE;
        for (index = 0; index < 3; index = index + 1) begin
            if (select[index]) begin
                chosen_port = dimension_port[6*index +: 6];
                chosen_dimension = stage_derouted[index] ? 2'(index) : NO_DEROUTE;
            end
        end
    end

    // RESULT
    always @(posedge clk) begin
        if (!rst_n)
            route_valid <= 1'b0;
        else
            route_valid <= stage_valid;
        route_overflow <= stage_valid && stage_overflow;
        route_vc <= stage_valid ? stage_vc : 3'd0;
        route_port <= stage_valid ? chosen_port : 6'd0;
        route_dim <= stage_valid ? chosen_dimension : 2'd0;
        route_out_vc <= stage_valid ? stage_out_vc : 3'd0;
        route_listed <= stage_valid && stage_listed;
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(data_valid && stage_valid)) else $error("hop choice: decisions started in consecutive cycles");
            assert (!stage_valid || (select & (select - 3'd1)) == 3'd0) else $error("hop choice: two dimensions chosen");
            assert (!stage_valid || (select == 3'd0) == (stage_unaligned == 3'd0)) else $error("hop choice: no dimension chosen");
            assert (!stage_valid || !stage_listed || stage_derouted == 3'd0) else $error("hop choice: listed packet derouted");
            assert (!route_valid || {1'b0, route_out_vc} < VC_COUNT) else $error("hop choice: output VC %0d", route_out_vc);
            assert (!route_valid || route_port < TERMINAL_BASE || route_out_vc == route_vc)
                else $error("hop choice: terminal port %0d on VC %0d for a packet on VC %0d", route_port, route_out_vc, route_vc);
        end
    end

endmodule
