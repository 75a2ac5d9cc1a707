// Header checks, configuration requests and the word pipeline to the VC buffer.
module header_decode #(parameter NUM_VCS = 8) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rx_reset_seen,
    input  wire         rx_side_ready,
    input  wire         fifo_valid,
    input  wire [255:0] fifo_data,
    input  wire [3:0]   fifo_count,
    input  wire         fifo_tail,
    input  wire [2:0]   fifo_vc,
    output wire         hdr_push,
    output wire [31:0]  hdr_flit,
    output wire [31:0]  hdr_list,
    output wire [2:0]   hdr_vc,
    output wire [5:0]   hdr_sequence,   // packet number in its VC
    input  wire         rq_full,
    input  wire         route_valid,    // a route result, and the VC and packet number of a skipped header's
    input  wire         route_overflow,
    input  wire [2:0]   route_vc,
    input  wire [5:0]   route_sequence,
    output wire         cfg_valid,
    output wire         cfg_write,
    output wire [1:0]   cfg_table,
    output wire [7:0]   cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [31:0]  cfg_rdata,      // cycle 2 of the request, straight from the table
    output wire [11:0]  self_coord,
    output wire [3:0]   deroute_bias,
    output wire         adaptive,
    output wire         wr_valid,
    output wire [2:0]   wr_vc,
    output wire [255:0] wr_data,
    output wire [3:0]   wr_count,
    output wire         wr_tail,
    output wire         wr_header,
    output wire         wr_queued,
    output wire [22:0]  wr_fields,      // decision fields of a header that skipped the route queue
    output wire         wr_closing,
    output wire         discard_valid,
    output wire [2:0]   discard_vc,
    output wire         link_ready
);

    localparam [3:0] VC_COUNT = NUM_VCS[3:0];
    localparam [3:0] HOPS_LIMIT = (NUM_VCS < 7) ? NUM_VCS[3:0] : 4'd7;   // the field must still rise by one
    localparam [4:0] LAST_TERMINAL = 5'd18;
    localparam [1:0] TYPE_REQUEST = 2'd1;
    localparam [1:0] TYPE_REPLY = 2'd2;
    localparam [1:0] TARGET_REGISTERS = 2'd3;
    localparam [2:0] LIST_ENTRIES = 3'd4;
    localparam [5:0] FIRST_TERMINAL_PORT = 6'd45;

    // CYCLE 0 FIELDS
    wire [31:0] header_flit = fifo_data[31:0];
    wire request_write = fifo_data[32];
    wire [1:0] request_target = fifo_data[37:36];
    wire [7:0] request_address = fifo_data[47:40];
    wire [31:0] write_flit = fifo_data[95:64];
    wire [31:0] own_list = fifo_data[159:128];
    wire [31:0] reply_list = fifo_data[191:160];
    wire [31:0] reply_header = {fifo_data[127:125], header_flit[28:26], TYPE_REPLY, fifo_data[119:96]};

    // PACKET STATE PER VC CODE
    reg  [7:0] open_packet;     // header taken, tail not yet
    reg  [7:0] dropping;        // the open packet is being discarded
    reg        link_ready_reg;

    wire [7:0] kept_open = open_packet & ~dropping;

    // PACKET KIND
    wire is_header = ~open_packet[fifo_vc];
    wire config_word = (header_flit[25] ^ header_flit[24]) & fifo_tail;
    wire config_request = (header_flit[25:24] == TYPE_REQUEST) & fifo_tail;
    wire consumed = config_request & (own_list[2:0] == 3'd0);

    // A consumed request is checked as the reply that takes its place
    wire [31:0] checked_flit = consumed ? reply_header : header_flit;
    wire [31:0] checked_list = consumed ? reply_list : own_list;
    wire [2:0] list_length = checked_list[2:0];
    wire listed = config_word & (list_length != 3'd0) & (list_length <= LIST_ENTRIES);
    wire list_bad = config_word & (list_length > LIST_ENTRIES);

    // A write to SELF in cycle 1 already counts for the header behind it
    wire [11:0] self_now;
    wire network_first = listed ? (checked_list[8:3] < FIRST_TERMINAL_PORT) : (checked_flit[11:0] != self_now);
    wire hops_full = {1'b0, checked_flit[28:26]} >= HOPS_LIMIT;
    wire hops_bad = network_first & hops_full;

    // CYCLE 0 CHECKS
    // Nothing is taken in the first cycle of a core reset either, so that a
    // table write cannot slip into the route unit while it resets.
    wire accept = fifo_valid & link_ready_reg & rst_n;
    wire vc_in_range = {1'b0, fifo_vc} < VC_COUNT;
    wire terminal_bad = checked_flit[16:12] > LAST_TERMINAL;
    wire header_bad = ~vc_in_range | terminal_bad | list_bad | hops_bad;
    wire word_bad = is_header ? header_bad : dropping[fifo_vc];

    wire header_ok = accept & is_header & ~header_bad;
    wire word_kept = accept & ~word_bad;
    wire word_dropped = accept & word_bad;
    wire credit_owed = word_dropped & vc_in_range;
    wire error_found = accept & is_header & header_bad;
    wire config_taken = header_ok & consumed;

    // PACKET NUMBERS
    // Packets of a VC are numbered in arrival order, modulo 64, as the buffer numbers them when they are
    // written, so that the route unit can tell how near a queued header is to its VC's next request.
    reg [5:0] packet_count [8];
    integer   code;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (code = 0; code < 8; code = code + 1)
                packet_count[code] <= 6'd0;
        end else if (header_ok) begin
            packet_count[fifo_vc] <= packet_count[fifo_vc] + 6'd1;
        end
    end

    // ROUTE QUEUE PUSH
    // Once a header of a VC skips the full route queue, the VC's later headers skip it too until every
    // skipped header of the VC has its route, so that the route unit decides the packets of a VC in arrival
    // order. A later header that found room in the queue would be decided ahead of the skipped one, and its
    // request would wait for the older packet's and then go out right behind it, a run of requests that the
    // allocator grants after those of the other VCs.
    reg  [5:0]         last_skipped [NUM_VCS];   // newest skipped header of the VC
    reg  [NUM_VCS-1:0] skipping;                 // and its route has not come
    integer            lane;

    wire [7:0] skip_codes = 8'(skipping);
    wire       header_skips = header_ok & ~hdr_push;
    wire       last_routed = route_valid & route_overflow & (route_sequence == last_skipped[route_vc]);

    assign hdr_push = header_ok & ~rq_full & ~skip_codes[fifo_vc];
    assign hdr_sequence = packet_count[fifo_vc] & {6{hdr_push}};

    // A VC's skipped headers are looked up in order, so the route of its newest one comes last
    always @(posedge clk) begin
        for (lane = 0; lane < NUM_VCS; lane = lane + 1) begin
            if (!rst_n)
                skipping[lane] <= 1'b0;
            else if (header_skips && fifo_vc == 3'(lane))
                skipping[lane] <= 1'b1;
            else if (last_routed && route_vc == 3'(lane))
                skipping[lane] <= 1'b0;
            if (header_skips && fifo_vc == 3'(lane))
                last_skipped[lane] <= packet_count[fifo_vc];
        end
    end

    // SKIPPED HEADER FIELDS
    // A header that finds the queue full keeps its offsets from SELF in place of its coordinates. With no
    // offset it goes to its terminal, whose field then takes the place of the partition. The reply to a
    // write of SELF takes its offsets from the new value, which a queued reply sees at its decision too.
    wire        self_written = consumed & request_write & (request_target == TARGET_REGISTERS)
                             & (request_address == 8'd0);
    wire [11:0] self_decided = self_written ? write_flit[11:0] : self_now;
    wire [11:0] offsets;

    genvar dimension;
    generate
        for (dimension = 0; dimension < 3; dimension = dimension + 1) begin : g_offset
            assign offsets[4*dimension +: 4] = checked_flit[4*dimension +: 4] - self_decided[4*dimension +: 4];
        end
    endgenerate

    // A header accepted with no VC left for a network hop stays bound for its terminal
    wire        terminal_bound = ~listed & ((offsets == 12'd0) | hops_full);
    wire [11:0] target = listed ? {6'd0, checked_list[8:3]} : (terminal_bound ? 12'd0 : offsets);
    wire [6:0]  choice_fields = terminal_bound ? {2'd0, checked_flit[16:12]}
                              : (listed ? 7'd0 : {checked_flit[19:17], checked_flit[23:20]});
    wire [22:0] skip_fields = {listed, checked_flit[28:26], choice_fields, target};
    assign hdr_flit = checked_flit & {32{hdr_push}};
    assign hdr_list = checked_list & {32{hdr_push & listed}};
    assign hdr_vc = fifo_vc & {3{hdr_push}};

    // ROUTE TABLE ACCESS
    assign cfg_valid = config_taken & (request_target != TARGET_REGISTERS);
    assign cfg_write = cfg_valid & request_write;
    assign cfg_table = request_target & {2{cfg_valid}};
    assign cfg_addr = request_address & {8{cfg_valid}};
    assign cfg_wdata = write_flit & {32{cfg_valid}};

    // CLOSING WORDS
    // While the link is down, every open packet that is being kept gets one
    // closing word, lowest VC first, and the open state of dropped packets is
    // forgotten at once.
    wire closing_emit = ~link_ready_reg & (|kept_open);
    wire [7:0] closing_select = kept_open & (~kept_open + 8'd1);

    wire [2:0] closing_vc;
    assign closing_vc[0] = |(closing_select & 8'b1010_1010);
    assign closing_vc[1] = |(closing_select & 8'b1100_1100);
    assign closing_vc[2] = |(closing_select & 8'b1111_0000);

    always @(posedge clk) begin
        if (!rst_n) begin
            open_packet <= 8'd0;
            dropping <= 8'd0;
        end else if (accept) begin
            open_packet[fifo_vc] <= ~fifo_tail;
            dropping[fifo_vc] <= ~fifo_tail & word_bad;
        end else if (!link_ready_reg) begin
            open_packet <= kept_open & ~closing_select;
            dropping <= 8'd0;
        end
    end

    // STAGE 1
    wire stage1_load = word_kept | closing_emit;
    wire stage1_clk;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (stage1_load),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    reg         stage1_valid;
    reg         discard_reg;
    reg  [2:0]  discard_vc_reg;
    reg         error_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            discard_reg <= 1'b0;
            discard_vc_reg <= 3'd0;
            error_reg <= 1'b0;
        end else begin
            stage1_valid <= stage1_load;
            discard_reg <= credit_owed;
            discard_vc_reg <= fifo_vc & {3{credit_owed}};
            error_reg <= error_found;
        end
    end

    reg [255:0] stage1_data;
    reg [2:0]   stage1_vc;
    reg [3:0]   stage1_count;
    reg         stage1_tail;
    reg         stage1_header;
    reg         stage1_queued;
    reg         stage1_closing;
    reg         stage1_config;
    reg  [22:0] stage1_fields;

    always @(posedge stage1_clk) begin
        stage1_data <= fifo_data;
        stage1_vc <= closing_emit ? closing_vc : fifo_vc;
        stage1_count <= fifo_count;
        stage1_tail <= closing_emit | fifo_tail;
        stage1_header <= header_ok;
        stage1_queued <= hdr_push;
        stage1_closing <= closing_emit;
        stage1_config <= config_taken;
        stage1_fields <= skip_fields & {23{header_skips}};
    end

    // CYCLE 1 REGISTER ACCESS
    wire [31:0] stage1_request = stage1_data[63:32];
    wire [31:0] stage1_write_data = stage1_data[95:64];
    wire stage1_register_access = stage1_request[5:4] == TARGET_REGISTERS;
    wire stage1_read = ~stage1_request[0];

    wire [31:0] register_read_data;
    wire unknown_address;

    config_regs #(.NUM_VCS(NUM_VCS)) u_config_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .access_valid    (stage1_valid & stage1_config & stage1_register_access),
        .access_write    (stage1_request[0]),
        .access_addr     (stage1_request[15:8]),
        .access_wdata    (stage1_write_data[11:0]),
        .error_seen      (error_reg),
        .read_data       (register_read_data),
        .unknown_address (unknown_address),
        .self_coord      (self_coord),
        .self_coord_next (self_now),
        .deroute_bias    (deroute_bias),
        .adaptive        (adaptive)
    );

    // REPLY WORD
    wire [31:0] reply_value = (stage1_register_access & stage1_read) ? register_read_data : stage1_write_data;
    wire [31:0] reply_status = {31'd0, stage1_register_access & unknown_address};
    wire [31:0] reply_flit0 = {stage1_data[127:125], stage1_data[28:26], TYPE_REPLY, stage1_data[119:96]};
    wire [255:0] reply_word = {96'd0, stage1_data[191:160], reply_status, reply_value, stage1_request, reply_flit0};

    // STAGE 2
    wire stage2_clk;

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    reg stage2_valid;

    always @(posedge clk) begin
        if (!rst_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    reg [255:0] stage2_data;
    reg [2:0]   stage2_vc;
    reg [3:0]   stage2_count;
    reg         stage2_tail;
    reg         stage2_header;
    reg         stage2_queued;
    reg         stage2_closing;
    reg         stage2_table_read;
    reg [22:0]  stage2_fields;

    always @(posedge stage2_clk) begin
        stage2_data <= stage1_config ? reply_word : stage1_data;
        stage2_vc <= stage1_vc;
        stage2_count <= stage1_config ? 4'd5 : stage1_count;
        stage2_tail <= stage1_tail;
        stage2_header <= stage1_header;
        stage2_queued <= stage1_queued;
        stage2_closing <= stage1_closing;
        stage2_table_read <= stage1_config & ~stage1_register_access & stage1_read;
        stage2_fields <= stage1_fields;
    end

    // STAGE 3
    wire stage3_clk;

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    reg stage3_valid;
    reg stage3_word;        // valid and not a closing word

    always @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_word <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_word <= stage2_valid & ~stage2_closing;
        end
    end

    reg [255:0] stage3_data;
    reg [2:0]   stage3_vc;
    reg [3:0]   stage3_count;
    reg         stage3_tail;
    reg         stage3_header;
    reg         stage3_queued;
    reg         stage3_closing;
    reg [22:0]  stage3_fields;

    // The table read data comes straight from the memory in cycle 2, so it
    // goes through the merge mux alone into this stage.
    always @(posedge stage3_clk) begin
        stage3_data[63:0] <= stage2_data[63:0];
        stage3_data[95:64] <= stage2_table_read ? cfg_rdata : stage2_data[95:64];
        stage3_data[255:96] <= stage2_data[255:96];
        stage3_vc <= stage2_vc;
        stage3_count <= stage2_count;
        stage3_tail <= stage2_tail;
        stage3_header <= stage2_header;
        stage3_queued <= stage2_queued;
        stage3_closing <= stage2_closing;
        stage3_fields <= stage2_fields;
    end

    // LINK READY
    // The count runs to 283 while link-ready is low, so the level stays low
    // for 284 cycles after each fall, at least 284 ns in either grade. Words
    // that the upstream sent before it saw the fall arrive up to one link
    // round trip (256 ns) and the block's own 28 ns later, and are dropped.
    localparam [8:0] QUIET_LAST = 9'd283;

    reg [8:0] quiet_count;

    always @(posedge clk) begin
        if (!rst_n || link_ready_reg)
            quiet_count <= 9'd0;
        else if (quiet_count != QUIET_LAST)
            quiet_count <= quiet_count + 9'd1;
    end

    wire closing_in_flight = (stage1_valid & stage1_closing) | (stage2_valid & stage2_closing) | (stage3_valid & stage3_closing);
    wire link_can_open = rx_side_ready & ~(|kept_open) & ~closing_in_flight & (quiet_count == QUIET_LAST);

    always @(posedge clk) begin
        if (!rst_n)
            link_ready_reg <= 1'b0;
        else if (rx_reset_seen)
            link_ready_reg <= 1'b0;
        else if (link_can_open)
            link_ready_reg <= 1'b1;
    end

    // OUTPUTS TO THE BUFFER
    assign wr_valid = stage3_valid;
    assign wr_vc = stage3_vc & {3{stage3_valid}};
    assign wr_data = stage3_data & {256{stage3_word}};
    assign wr_count = stage3_count & {4{stage3_word}};
    assign wr_tail = stage3_tail & stage3_valid;
    assign wr_header = stage3_header & stage3_valid;
    assign wr_queued = stage3_queued & stage3_valid;
    assign wr_fields = stage3_fields & {23{stage3_valid}};
    assign wr_closing = stage3_closing & stage3_valid;

    assign discard_valid = discard_reg;
    assign discard_vc = discard_vc_reg;
    assign link_ready = link_ready_reg;

endmodule
