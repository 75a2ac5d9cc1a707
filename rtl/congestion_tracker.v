// Congestion level, reservation count and their sum for every network output and VC class.
module congestion_tracker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    // switch credit bus pins
    input  wire [1:0]   cbus_valid,
    input  wire [11:0]  cbus_port,
    input  wire [31:0]  cbus_level,
    // grants
    input  wire         release_valid,
    input  wire [5:0]   release_port,
    input  wire [1:0]   release_class,
    // hop choice
    input  wire [1:0]   read_class,
    output wire [224:0] port_cost,           // cost of network port p in bits 5p+4:5p
    input  wire         reserve_valid,
    input  wire [44:0]  reserve_candidates,  // best offset of each dimension, one-hot
    input  wire [2:0]   reserve_select,      // chosen dimension, zero for a terminal
    input  wire [1:0]   reserve_class
);

    // Terminal ports are never costed by a decision, so only the 45 network
    // ports keep state. Bus updates, reservations and releases of ports 45
    // to 63 have no effect.
    localparam PORTS = 45;
    localparam CLASSES = 4;
    localparam PAIRS = PORTS * CLASSES;

    // CREDIT BUS PIN REGISTERS
    reg [1:0]  bus_valid;
    reg [11:0] bus_port;
    reg [31:0] bus_level;

    always @(posedge clk) begin
        if (!rst_n)
            bus_valid <= 2'd0;
        else
            bus_valid <= cbus_valid;
        bus_port <= cbus_port;
        bus_level <= cbus_level;
    end

    // PORT GROUPS
    wire [4*PAIRS-1:0] level_all;
    wire [4*PAIRS-1:0] reserved_all;
    wire [5*PAIRS-1:0] cost_all;
    wire [PAIRS-1:0]   reserve_hit_all;
    wire [PAIRS-1:0]   release_hit_all;

    genvar port;
    genvar vc_class;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : group
            localparam [5:0] PORT_NUMBER = port;

            // Slot 1 wins when both slots name this port
            wire slot_0_hit = bus_valid[0] && bus_port[5:0] == PORT_NUMBER;
            wire slot_1_hit = bus_valid[1] && bus_port[11:6] == PORT_NUMBER;
            wire release_port_hit = release_valid && release_port == PORT_NUMBER;
            wire reserve_near = reserve_valid && reserve_candidates[port];
            wire reserve_port_hit = reserve_near && reserve_select[port / 15];

            // The gate opens for any port that is a dimension's best offset,
            // which is known a cycle early, so the late dimension select only
            // steers the data.
            wire group_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (!rst_n || slot_0_hit || slot_1_hit || release_port_hit || reserve_near),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (vc_class = 0; vc_class < CLASSES; vc_class = vc_class + 1) begin : pair
                localparam [1:0] CLASS_NUMBER = vc_class;
                localparam PAIR = CLASSES * port + vc_class;

                reg [3:0] level;
                reg [3:0] reserved;
                reg [4:0] cost;

                wire release_hit = release_port_hit && release_class == CLASS_NUMBER;
                wire reserve_hit = reserve_port_hit && reserve_class == CLASS_NUMBER;

                wire [3:0] level_next = slot_1_hit ? bus_level[16 + 4*vc_class +: 4] : slot_0_hit ? bus_level[4*vc_class +: 4] : level;

                // A reservation and a release of one pair in one cycle cancel
                wire count_up = reserve_hit && !release_hit && reserved != 4'd15;
                wire count_down = release_hit && !reserve_hit && reserved != 4'd0;
                wire [3:0] reserved_next = reserved + {{3{count_down}}, count_up || count_down};
                wire [4:0] cost_next = {1'b0, level_next} + {1'b0, reserved_next};

                always @(posedge group_clk) begin
                    if (!rst_n) begin
                        level <= 4'd0;
                        reserved <= 4'd0;
                        cost <= 5'd0;
                    end else begin
                        level <= level_next;
                        reserved <= reserved_next;
                        cost <= cost_next;
                    end
                end

                assign level_all[4*PAIR +: 4] = level;
                assign reserved_all[4*PAIR +: 4] = reserved;
                assign cost_all[5*PAIR +: 5] = cost;
                assign reserve_hit_all[PAIR] = reserve_hit;
                assign release_hit_all[PAIR] = release_hit;
            end

            // READ PORT
            wire [19:0] group_cost = cost_all[5*CLASSES*port +: 5*CLASSES];

            assign port_cost[5*port +: 5] = read_class[1] ? (read_class[0] ? group_cost[19:15] : group_cost[14:10])
                                                          : (read_class[0] ? group_cost[9:5] : group_cost[4:0]);
        end
    endgenerate

    // ASSERTIONS
    reg        check_valid;
    reg [7:0]  check_pair;
    reg [3:0]  check_reserved;
    integer    pair_index;

    always @(posedge clk) begin
        check_valid <= 1'b0;
        for (pair_index = 0; pair_index < PAIRS; pair_index = pair_index + 1) begin
            if (rst_n && reserve_hit_all[pair_index] && !release_hit_all[pair_index]) begin
                check_valid <= 1'b1;
                check_pair <= pair_index[7:0];
                check_reserved <= reserved_all[4*pair_index +: 4] == 4'd15 ? 4'd15 : reserved_all[4*pair_index +: 4] + 4'd1;
            end
        end
        if (rst_n) begin
            assert (!reserve_valid || (reserve_select & ~{|reserve_candidates[44:30], |reserve_candidates[29:15], |reserve_candidates[14:0]}) == 3'd0)
                else $error("congestion tracker: reservation in a dimension without a best offset");
            if (check_valid)
                assert (reserved_all[4*check_pair +: 4] == check_reserved)
                    else $error("congestion tracker: reservation of pair %0d missing after its decision", check_pair);
            for (pair_index = 0; pair_index < PAIRS; pair_index = pair_index + 1)
                assert ({1'b0, level_all[4*pair_index +: 4]} + {1'b0, reserved_all[4*pair_index +: 4]} == cost_all[5*pair_index +: 5])
                    else $error("congestion tracker: cost of pair %0d differs from level plus reservation", pair_index);
        end
    end

endmodule
