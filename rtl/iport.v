// One input port of the HyperX cluster switch.
module iport #(
    parameter NUM_VCS = 8
) (
    // CLOCKS, RESETS AND TEST
    input  wire         clk,
    input  wire         rx_clk,
    input  wire         rst_n,
    input  wire         rx_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,            // chains are stitched by the flow
    output wire [7:0]   scan_out,

    // LINK INGRESS
    input  wire         link_valid,
    input  wire [255:0] link_data,
    input  wire [3:0]   link_count,
    input  wire         link_tail,
    input  wire [2:0]   link_vc,

    // CREDIT RETURN
    output wire         credit_ready,
    output wire         credit_valid,
    output wire [2:0]   credit_vc,

    // SWITCH CREDIT BUS
    input  wire [1:0]   cbus_valid,
    input  wire [11:0]  cbus_port,
    input  wire [31:0]  cbus_level,

    // ALLOCATOR
    output wire         alloc_req_valid,
    output wire [2:0]   alloc_req_vc,
    output wire [5:0]   alloc_req_port,
    output wire [1:0]   alloc_req_class,
    output wire [2:0]   alloc_req_out_vc,
    output wire [5:0]   alloc_req_length,
    output wire         alloc_end_valid,
    output wire [2:0]   alloc_end_vc,
    input  wire         alloc_grant_valid,
    input  wire [2:0]   alloc_grant_vc,
    output wire         alloc_in_reset,

    // CROSSBAR
    output wire         xbar_valid,
    output wire [255:0] xbar_data,
    output wire [3:0]   xbar_count,
    output wire         xbar_tail,
    output wire [2:0]   xbar_vc
);

    // RESETS
    wire core_rst_n;
    wire fifo_read_rst_n;
    wire rx_reset_seen;
    wire rx_side_ready;
    wire rx_side_rst_n;

    reset_control u_reset (
        .clk             (clk),
        .rx_clk          (rx_clk),
        .rst_n           (rst_n),
        .rx_rst_n        (rx_rst_n),
        .test_mode       (test_mode),
        .core_rst_n      (core_rst_n),
        .fifo_read_rst_n (fifo_read_rst_n),
        .rx_reset_seen   (rx_reset_seen),
        .rx_side_ready   (rx_side_ready),
        .rx_side_rst_n   (rx_side_rst_n)
    );

    // LINK INGRESS
    wire         fifo_valid;
    wire [255:0] fifo_data;
    wire [3:0]   fifo_count;
    wire         fifo_tail;
    wire [2:0]   fifo_vc;

    link_ingress u_ingress (
        .clk        (clk),
        .rst_n      (fifo_read_rst_n),
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_side_rst_n),
        .scan_en    (scan_en),
        .link_valid (link_valid),
        .link_data  (link_data),
        .link_count (link_count),
        .link_tail  (link_tail),
        .link_vc    (link_vc),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .fifo_count (fifo_count),
        .fifo_tail  (fifo_tail),
        .fifo_vc    (fifo_vc)
    );

    // HEADER DECODE
    wire         hdr_push;
    wire [31:0]  hdr_flit;
    wire [31:0]  hdr_list;
    wire [2:0]   hdr_vc;
    wire [5:0]   hdr_sequence;
    wire         rq_full;
    wire         route_valid;
    wire         route_overflow;
    wire [2:0]   route_vc;
    wire [5:0]   skipped_sequence;
    wire         cfg_valid;
    wire         cfg_write;
    wire [1:0]   cfg_table;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [31:0]  cfg_rdata;
    wire [11:0]  self_coord;
    wire [3:0]   deroute_bias;
    wire         adaptive;
    wire         wr_valid;
    wire [2:0]   wr_vc;
    wire [255:0] wr_data;
    wire [3:0]   wr_count;
    wire         wr_tail;
    wire         wr_header;
    wire         wr_queued;
    wire [22:0]  wr_fields;
    wire         wr_closing;
    wire         discard_valid;
    wire [2:0]   discard_vc;
    wire         link_ready;

    header_decode #(
        .NUM_VCS (NUM_VCS)
    ) u_decode (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .rx_reset_seen (rx_reset_seen),
        .rx_side_ready (rx_side_ready),
        .fifo_valid    (fifo_valid),
        .fifo_data     (fifo_data),
        .fifo_count    (fifo_count),
        .fifo_tail     (fifo_tail),
        .fifo_vc       (fifo_vc),
        .hdr_push      (hdr_push),
        .hdr_flit      (hdr_flit),
        .hdr_list      (hdr_list),
        .hdr_vc        (hdr_vc),
        .hdr_sequence  (hdr_sequence),
        .rq_full       (rq_full),
        .route_valid   (route_valid),
        .route_overflow (route_overflow),
        .route_vc      (route_vc),
        .route_sequence (skipped_sequence),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_table     (cfg_table),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .self_coord    (self_coord),
        .deroute_bias  (deroute_bias),
        .adaptive      (adaptive),
        .wr_valid      (wr_valid),
        .wr_vc         (wr_vc),
        .wr_data       (wr_data),
        .wr_count      (wr_count),
        .wr_tail       (wr_tail),
        .wr_header     (wr_header),
        .wr_queued     (wr_queued),
        .wr_fields     (wr_fields),
        .wr_closing    (wr_closing),
        .discard_valid (discard_valid),
        .discard_vc    (discard_vc),
        .link_ready    (link_ready)
    );

    assign credit_ready = link_ready;

    // ROUTE UNIT
    wire [5:0]  route_port;
    wire [1:0]  route_dim;
    wire [2:0]  route_out_vc;
    wire        route_listed;
    wire        overflow_valid;
    wire [2:0]  overflow_vc;
    wire [28:0] overflow_fields;
    wire [1:0]  overflow_place;
    wire [NUM_VCS-1:0][5:0] candidate_sequence;
    wire        overflow_taken;
    wire        release_valid;
    wire [5:0]  release_port;
    wire [1:0]  release_class;

    route_unit #(
        .NUM_VCS (NUM_VCS)
    ) u_route (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cbus_valid     (cbus_valid),
        .cbus_port      (cbus_port),
        .cbus_level     (cbus_level),
        .hdr_push       (hdr_push),
        .hdr_flit       (hdr_flit),
        .hdr_list       (hdr_list),
        .hdr_vc         (hdr_vc),
        .hdr_sequence   (hdr_sequence),
        .rq_full        (rq_full),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_table      (cfg_table),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata),
        .self_coord     (self_coord),
        .deroute_bias   (deroute_bias),
        .adaptive       (adaptive),
        .route_valid    (route_valid),
        .route_overflow (route_overflow),
        .route_vc       (route_vc),
        .route_port     (route_port),
        .route_dim      (route_dim),
        .route_out_vc   (route_out_vc),
        .route_listed   (route_listed),
        .overflow_valid (overflow_valid),
        .overflow_vc    (overflow_vc),
        .overflow_fields (overflow_fields),
        .overflow_place    (overflow_place),
        .candidate_sequence (candidate_sequence),
        .overflow_taken (overflow_taken),
        .release_valid  (release_valid),
        .release_port   (release_port),
        .release_class  (release_class)
    );

    // VC BUFFER
    vc_buffer #(
        .NUM_VCS (NUM_VCS)
    ) u_buffer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .wr_valid          (wr_valid),
        .wr_vc             (wr_vc),
        .wr_data           (wr_data),
        .wr_count          (wr_count),
        .wr_tail           (wr_tail),
        .wr_header         (wr_header),
        .wr_queued         (wr_queued),
        .wr_fields         (wr_fields),
        .wr_closing        (wr_closing),
        .discard_valid     (discard_valid),
        .discard_vc        (discard_vc),
        .link_ready        (link_ready),
        .route_valid       (route_valid),
        .route_overflow    (route_overflow),
        .route_vc          (route_vc),
        .route_port        (route_port),
        .route_dim         (route_dim),
        .route_out_vc      (route_out_vc),
        .route_listed      (route_listed),
        .overflow_valid    (overflow_valid),
        .overflow_vc       (overflow_vc),
        .overflow_fields   (overflow_fields),
        .overflow_place    (overflow_place),
        .candidate_sequence (candidate_sequence),
        .overflow_taken    (overflow_taken),
        .skipped_sequence  (skipped_sequence),
        .release_valid     (release_valid),
        .release_port      (release_port),
        .release_class     (release_class),
        .credit_valid      (credit_valid),
        .credit_vc         (credit_vc),
        .alloc_req_valid   (alloc_req_valid),
        .alloc_req_vc      (alloc_req_vc),
        .alloc_req_port    (alloc_req_port),
        .alloc_req_class   (alloc_req_class),
        .alloc_req_out_vc  (alloc_req_out_vc),
        .alloc_req_length  (alloc_req_length),
        .alloc_end_valid   (alloc_end_valid),
        .alloc_end_vc      (alloc_end_vc),
        .alloc_grant_valid (alloc_grant_valid),
        .alloc_grant_vc    (alloc_grant_vc),
        .alloc_in_reset    (alloc_in_reset),
        .xbar_valid        (xbar_valid),
        .xbar_data         (xbar_data),
        .xbar_count        (xbar_count),
        .xbar_tail         (xbar_tail),
        .xbar_vc           (xbar_vc)
    );

    // SCAN
    assign scan_out = 8'b0;

endmodule
