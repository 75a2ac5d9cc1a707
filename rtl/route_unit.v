// Routing of queued headers from the route tables and the congestion state.
module route_unit #(parameter NUM_VCS = 8) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    // switch credit bus
    input  wire [1:0]  cbus_valid,
    input  wire [11:0] cbus_port,
    input  wire [31:0] cbus_level,
    // header decode
    input  wire        hdr_push,
    input  wire [31:0] hdr_flit,
    input  wire [31:0] hdr_list,
    input  wire [2:0]  hdr_vc,
    input  wire [5:0]  hdr_sequence,
    output wire        rq_full,
    // configuration table access
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [1:0]  cfg_table,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    // registers
    input  wire [11:0] self_coord,
    input  wire [3:0]  deroute_bias,
    input  wire        adaptive,
    // to the VC buffer
    output wire        route_valid,
    output wire        route_overflow,
    output wire [2:0]  route_vc,
    output wire [5:0]  route_port,
    output wire [1:0]  route_dim,
    output wire [2:0]  route_out_vc,
    output wire        route_listed,
    // from the VC buffer
    input  wire        overflow_valid,
    input  wire [2:0]  overflow_vc,
    input  wire [28:0] overflow_fields,
    input  wire [1:0]  overflow_place,     // packets between the offer and its VC's next request
    input  wire [NUM_VCS-1:0][5:0] candidate_sequence,   // next packet to request, by VC
    output wire        overflow_taken,
    input  wire        release_valid,
    input  wire [5:0]  release_port,
    input  wire [1:0]  release_class
);

    localparam [3:0] VC_COUNT = NUM_VCS[3:0];

    // ROUTING FIELDS
    // A listed header needs no destination, so entry 0 of its list takes the
    // place of the coordinates on the way to the data stage.
    wire hdr_listed = hdr_list[2:0] != 3'd0 && hdr_list[2:0] <= 3'd4;

    wire [27:0] hdr_fields = {hdr_listed, hdr_flit[28:26], hdr_flit[23:12], hdr_listed ? {6'd0, hdr_list[8:3]} : hdr_flit[11:0]};

    // HEADER QUEUE
    wire        push_taken;
    wire        queue_pop;
    wire        queue_valid;
    wire [27:0] queue_fields;
    wire [2:0]  queue_vc;
    wire [5:0]  queue_sequence;
    wire [NUM_VCS-1:0] queue_holding;

    route_queue #(
        .NUM_VCS (NUM_VCS)
    ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push_valid  (hdr_push),
        .push_fields (hdr_fields),
        .push_vc     (hdr_vc),
        .push_sequence (hdr_sequence),
        .push_taken  (push_taken),
        .pop         (queue_pop),
        .head_valid  (queue_valid),
        .head_fields (queue_fields),
        .head_vc     (queue_vc),
        .head_sequence (queue_sequence),
        .holding     (queue_holding),
        .full        (rq_full)
    );

    // TABLE LOOKUP
    wire        data_valid;
    wire        data_overflow;
    wire [2:0]  data_vc;
    wire [2:0]  data_out_vc;
    wire        data_listed;
    wire [4:0]  data_terminal;
    wire [44:0] data_minimal;
    wire [44:0] data_candidates;
    wire [11:0] data_limit;

    route_lookup #(
        .NUM_VCS (NUM_VCS)
    ) u_lookup (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .push_valid      (hdr_push),
        .push_fields     (hdr_fields),
        .push_vc         (hdr_vc),
        .push_taken      (push_taken),
        .queue_valid     (queue_valid),
        .queue_fields    (queue_fields),
        .queue_vc        (queue_vc),
        .queue_sequence  (queue_sequence),
        .queue_pop       (queue_pop),
        .overflow_valid  (overflow_valid),
        .overflow_vc     (overflow_vc),
        .overflow_fields (overflow_fields),
        .overflow_place  (overflow_place),
        .candidate_sequence (candidate_sequence),
        .queue_holding   (queue_holding),
        .overflow_taken  (overflow_taken),
        .result_valid    (route_valid),
        .result_overflow (route_overflow),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_table       (cfg_table),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .self_coord      (self_coord),
        .adaptive        (adaptive),
        .data_valid      (data_valid),
        .data_overflow   (data_overflow),
        .data_vc         (data_vc),
        .data_out_vc     (data_out_vc),
        .data_listed     (data_listed),
        .data_terminal   (data_terminal),
        .data_minimal    (data_minimal),
        .data_candidates (data_candidates),
        .data_limit      (data_limit)
    );

    // HOP CHOICE
    wire [1:0]   read_class;
    wire [224:0] port_cost;
    wire         reserve_valid;
    wire [44:0]  reserve_candidates;
    wire [2:0]   reserve_select;
    wire [1:0]   reserve_class;

    hop_choice #(
        .NUM_VCS (NUM_VCS)
    ) u_hop (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .data_valid         (data_valid),
        .data_overflow      (data_overflow),
        .data_vc            (data_vc),
        .data_out_vc        (data_out_vc),
        .data_listed        (data_listed),
        .data_terminal      (data_terminal),
        .data_minimal       (data_minimal),
        .data_candidates    (data_candidates),
        .data_limit         (data_limit),
        .deroute_bias       (deroute_bias),
        .adaptive           (adaptive),
        .read_class         (read_class),
        .port_cost          (port_cost),
        .reserve_valid      (reserve_valid),
        .reserve_candidates (reserve_candidates),
        .reserve_select     (reserve_select),
        .reserve_class      (reserve_class),
        .route_valid        (route_valid),
        .route_overflow     (route_overflow),
        .route_vc           (route_vc),
        .route_port         (route_port),
        .route_dim          (route_dim),
        .route_out_vc       (route_out_vc),
        .route_listed       (route_listed)
    );

    // CONGESTION STATE
    congestion_tracker u_tracker (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .cbus_valid         (cbus_valid),
        .cbus_port          (cbus_port),
        .cbus_level         (cbus_level),
        .release_valid      (release_valid),
        .release_port       (release_port),
        .release_class      (release_class),
        .read_class         (read_class),
        .port_cost          (port_cost),
        .reserve_valid      (reserve_valid),
        .reserve_candidates (reserve_candidates),
        .reserve_select     (reserve_select),
        .reserve_class      (reserve_class)
    );

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!hdr_push || {1'b0, hdr_vc} < VC_COUNT) else $error("route unit: header on VC %0d", hdr_vc);
            assert (!overflow_valid || {1'b0, overflow_vc} < VC_COUNT) else $error("route unit: overflow request on VC %0d", overflow_vc);
            assert (!hdr_push || hdr_flit[16:12] < 5'd19) else $error("route unit: terminal code %0d", hdr_flit[16:12]);
            assert (!overflow_valid || overflow_fields[16:12] < 5'd19) else $error("route unit: terminal code %0d", overflow_fields[16:12]);
            assert (!hdr_push || hdr_list[2:0] <= 3'd4) else $error("route unit: header with a list of %0d entries", hdr_list[2:0]);
            assert (!(overflow_valid && overflow_fields[27] && overflow_fields[11:6] != 6'd0))
                else $error("route unit: skipped listed header with port %0d", overflow_fields[11:0]);
        end
    end

endmodule
