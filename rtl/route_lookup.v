// Route table port with lookup issue, configuration access and the table data stage.
module route_lookup #(parameter NUM_VCS = 8) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    // header sources
    input  wire        push_valid,
    input  wire [27:0] push_fields,    // listed, hops, flit 23:0 (entry 0 in 5:0 when listed)
    input  wire [2:0]  push_vc,
    output wire        push_taken,
    input  wire        queue_valid,
    input  wire [27:0] queue_fields,
    input  wire [2:0]  queue_vc,
    input  wire [5:0]  queue_sequence,
    output wire        queue_pop,
    input  wire        overflow_valid,
    input  wire [2:0]  overflow_vc,
    input  wire [28:0] overflow_fields,  // offsets from SELF at arrival in place of coordinates
    input  wire [1:0]  overflow_place,   // packets between the offer and its VC's next request
    input  wire [NUM_VCS-1:0][5:0] candidate_sequence,   // next packet to request, by VC
    input  wire [NUM_VCS-1:0] queue_holding,   // VCs with a header in the queue
    output reg         overflow_taken,
    input  wire        result_valid,
    input  wire        result_overflow,
    // configuration access
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [1:0]  cfg_table,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    // registers
    input  wire [11:0] self_coord,
    input  wire        adaptive,
    // table data stage
    output reg         data_valid,
    output reg         data_overflow,
    output reg  [2:0]  data_vc,
    output reg  [2:0]  data_out_vc,
    output reg         data_listed,
    output reg  [4:0]  data_terminal,
    output reg  [44:0] data_minimal,     // one-hot minimal offset per dimension
    output reg  [44:0] data_candidates,  // deroute offsets per dimension
    output reg  [11:0] data_limit
);

    // ISSUE
    reg       lookup_valid;
    reg [3:0] queue_passed;     // skipped lookups issued while the queue head waited
    reg [3:0] overflow_passed;  // queue issues while a skipped lookup waited

    // Of the queue head and the skipped lookup on offer, the one nearer to its
    // VC's next request goes first, the queue on a tie, so that requests follow
    // the decisions. Either waits behind at most fifteen of the other, or a
    // stream of near headers on other VCs would hold it for good. The offer
    // also waits while the queue holds a header of its VC, an older packet of
    // that VC, so that the packets of a VC are decided in arrival order.
    wire [5:0] queue_place = queue_sequence - candidate_sequence[queue_vc];
    wire port_free = !cfg_valid && !lookup_valid;
    wire queue_first = queue_passed == 4'd15;
    wire overflow_first = overflow_passed == 4'd15;
    wire overflow_nearer = {4'd0, overflow_place} < queue_place;
    wire [7:0] holding = 8'(queue_holding);
    wire take_overflow = overflow_valid && !holding[overflow_vc]
                      && (!queue_valid || (overflow_nearer && !queue_first) || overflow_first);
    wire issue_overflow = port_free && take_overflow;

    assign queue_pop = port_free && !take_overflow && queue_valid;
    assign push_taken = port_free && !overflow_valid && !queue_valid && push_valid;

    wire issue = issue_overflow || queue_pop || push_taken;

    always @(posedge clk) begin
        if (!rst_n || queue_pop)
            queue_passed <= 4'd0;
        else if (issue_overflow && queue_valid)
            queue_passed <= queue_passed + 4'd1;
    end

    always @(posedge clk) begin
        if (!rst_n || issue_overflow)
            overflow_passed <= 4'd0;
        else if (queue_pop && overflow_valid)
            overflow_passed <= overflow_passed + 4'd1;
    end

    reg [28:0] issue_fields;
    reg [2:0]  issue_vc;

    always @* begin
        if (take_overflow) begin
            issue_fields = overflow_fields;
            issue_vc = overflow_vc;
        end else if (queue_valid) begin
            issue_fields = {1'b0, queue_fields};
            issue_vc = queue_vc;
        end else begin
            issue_fields = {1'b0, push_fields};
            issue_vc = push_vc;
        end
    end

    wire [23:0] issue_flit = issue_fields[23:0];
    wire [2:0]  issue_hops = issue_fields[26:24];
    wire        issue_listed = issue_fields[27];
    wire        issue_offsets = issue_fields[28] && !issue_listed;

    // A skipped header reads the table words of SELF plus its offsets
    reg [11:0] issue_coordinate;
    integer    part;

    always @* begin
        for (part = 0; part < 3; part = part + 1)
            issue_coordinate[4*part +: 4] = issue_offsets ? self_coord[4*part +: 4] + issue_flit[4*part +: 4]
                                                          : issue_flit[4*part +: 4];
    end

    // The overflow request is acknowledged from a register in the cycle after
    // its issue. The port is busy in that cycle, so the request still on offer
    // is never issued twice, and the buffer's choice of the next one does not
    // wait for the issue logic.
    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            overflow_taken <= 1'b0;
        end else begin
            lookup_valid <= issue;
            overflow_taken <= issue_overflow;
        end
    end

    // TABLE PORT
    reg [2:0]  table_enable;
    reg [2:0]  table_write;
    reg [3:0]  table_partition;
    reg [11:0] table_coordinate;
    reg [31:0] table_wdata;
    reg        config_read;
    reg [1:0]  config_table;

    wire [2:0] config_select = 3'b001 << cfg_table;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_enable <= 3'd0;
            table_write <= 3'd0;
            config_read <= 1'b0;
        end else begin
            table_enable <= cfg_valid ? config_select : {3{issue && !issue_listed}};
            table_write <= {3{cfg_valid && cfg_write}} & config_select;
            config_read <= cfg_valid && !cfg_write;
        end
    end

    wire port_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (cfg_valid || issue),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    reg       lookup_overflow;
    reg [2:0] lookup_vc;
    reg [4:0] lookup_terminal;
    reg [2:0] lookup_derouted;
    reg [2:0] lookup_hops;
    reg       lookup_listed;
    reg       lookup_offsets;
    reg [11:0] lookup_offset;

    always @(posedge port_clk) begin
        if (cfg_valid) begin
            table_partition <= cfg_addr[7:4];
            table_coordinate <= {3{cfg_addr[3:0]}};
        end else begin
            table_partition <= issue_flit[23:20];
            table_coordinate <= issue_coordinate;
        end
        config_table <= cfg_table;
        lookup_overflow <= issue_overflow;
        lookup_vc <= issue_vc;
        lookup_terminal <= issue_flit[16:12];
        lookup_derouted <= issue_flit[19:17];
        lookup_hops <= issue_hops;
        lookup_listed <= issue_listed;
        lookup_offsets <= issue_offsets;
        lookup_offset <= issue_flit[11:0];
    end

    wire wdata_clk;

    clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (cfg_valid && cfg_write),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk)
        table_wdata <= cfg_wdata;

    // ROUTE TABLES
    wire [95:0] table_data;

    genvar dimension;
    generate
        for (dimension = 0; dimension < 3; dimension = dimension + 1) begin : table_dimension
            route_table_mem u_table (
                .clk     (clk),
                .ce_in   (table_enable[dimension]),
                .we_in   (table_write[dimension]),
                .addr_in ({table_partition, table_coordinate[4*dimension +: 4]}),
                .wd_in   (table_wdata),
                .rd_out  (table_data[32*dimension +: 32])
            );
        end
    endgenerate

    // READ STAGE
    reg        read_valid;
    reg        read_overflow;
    reg [2:0]  read_vc;
    reg [4:0]  read_terminal;
    reg [2:0]  read_derouted;
    reg [11:0] read_destination;
    reg [2:0]  read_hops;
    reg        read_listed;
    reg        read_offsets;
    reg [11:0] read_offset;
    reg        config_read_data;
    reg [1:0]  config_read_table;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            config_read_data <= 1'b0;
        end else begin
            read_valid <= lookup_valid;
            config_read_data <= config_read;
        end
        config_read_table <= config_table;
    end

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_overflow <= lookup_overflow;
        read_vc <= lookup_vc;
        read_terminal <= lookup_terminal;
        read_derouted <= lookup_derouted;
        read_destination <= table_coordinate;
        read_hops <= lookup_hops;
        read_listed <= lookup_listed;
        read_offsets <= lookup_offsets;
        read_offset <= lookup_offset;
    end

    // CONFIGURATION READ DATA
    reg [31:0] addressed_data;

    always @* begin
        case (config_read_table)
            2'd0:    addressed_data = table_data[31:0];
            2'd1:    addressed_data = table_data[63:32];
            default: addressed_data = table_data[95:64];
        endcase
    end

    // Forced to zero outside a read so that unwritten table words stay out of the reply path
    assign cfg_rdata = config_read_data ? addressed_data : 32'd0;

    // DATA STAGE
    localparam [3:0] HOPS_LIMIT = (NUM_VCS < 7) ? NUM_VCS[3:0] : 4'd7;   // as in header decode
    localparam [5:0] FIRST_TERMINAL_PORT = 6'd45;

    // A listed header takes its entry 0 port without a table word. A header
    // whose hops field has no VC left was checked against an earlier SELF as
    // bound for a terminal, so it stays on the terminal if SELF has changed.
    wire [5:0]  listed_port = read_destination[5:0];
    wire [63:0] listed_decode = 64'd1 << listed_port;
    wire        hops_high = {1'b0, read_hops} >= HOPS_LIMIT;
    wire        destination_route = !read_listed && !hops_high;

    reg [44:0] minimal;
    reg [44:0] candidates;
    reg [11:0] limit;
    reg [3:0]  offset;
    reg        deroute_allowed;
    integer    index;
    integer    step;

    // The table words are masked whenever deroutes are off, because they are
    // undefined until written and must not reach the decision.
    always @* begin
        for (index = 0; index < 3; index = index + 1) begin
            offset = (read_offsets ? read_offset[4*index +: 4] : read_destination[4*index +: 4] - self_coord[4*index +: 4])
                   & {4{destination_route}};
            for (step = 1; step < 16; step = step + 1)
                minimal[15*index + step - 1] = (offset == step[3:0]) || (read_listed && listed_decode[15*index + step - 1]);
            deroute_allowed = adaptive && !read_derouted[index] && offset != 4'd0;
            candidates[15*index +: 15] = deroute_allowed ? table_data[32*index +: 15] & ~minimal[15*index +: 15] : 15'd0;
            limit[4*index +: 4] = deroute_allowed ? table_data[32*index + 15 +: 4] : 4'd0;
        end
    end

    // A network hop leaves on VC hops, a terminal keeps the arrival VC
    wire network_port = read_listed ? listed_port < FIRST_TERMINAL_PORT
                      : destination_route && (read_offsets ? read_offset != 12'd0 : read_destination != self_coord);
    wire [2:0] out_vc = network_port ? read_hops : read_vc;
    wire [4:0] listed_terminal = listed_port[4:0] - FIRST_TERMINAL_PORT[4:0];

    always @(posedge clk) begin
        if (!rst_n)
            data_valid <= 1'b0;
        else
            data_valid <= read_valid;
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_overflow <= read_overflow;
        data_vc <= read_vc;
        data_out_vc <= out_vc;
        data_listed <= read_listed;
        data_terminal <= read_listed ? listed_terminal : read_terminal;
        data_minimal <= minimal;
        data_candidates <= candidates;
        data_limit <= limit;
    end

    // ASSERTIONS
    reg [4:0] bound_history;

    wire bound_start = push_valid && !queue_valid && !lookup_valid && !cfg_valid && !overflow_valid;

    always @(posedge clk) begin
        if (!rst_n)
            bound_history <= 5'd0;
        else
            bound_history <= {bound_history[3:0], bound_start};
        if (rst_n) begin
            assert (!bound_history[4] || (result_valid && !result_overflow))
                else $error("route unit: header from an empty queue missed its result in cycle 5");
            assert (!(cfg_valid && cfg_table == 2'd3)) else $error("route unit: configuration access to table 3");
        end
    end

endmodule
