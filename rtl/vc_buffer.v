// VC buffer: word storage, look-ahead, allocator requests, crossbar output and credit return.
module vc_buffer #(
    parameter NUM_VCS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         wr_valid,
    input  wire [2:0]   wr_vc,
    input  wire [255:0] wr_data,
    input  wire [3:0]   wr_count,
    input  wire         wr_tail,
    input  wire         wr_header,
    input  wire         wr_queued,
    input  wire [22:0]  wr_fields,
    input  wire         wr_closing,
    input  wire         discard_valid,
    input  wire [2:0]   discard_vc,
    input  wire         link_ready,
    input  wire         route_valid,
    input  wire         route_overflow,
    input  wire [2:0]   route_vc,
    input  wire [5:0]   route_port,
    input  wire [1:0]   route_dim,
    input  wire [2:0]   route_out_vc,
    input  wire         route_listed,
    output wire         overflow_valid,
    output wire [2:0]   overflow_vc,
    output wire [28:0]  overflow_fields,
    output wire [1:0]   overflow_place,
    output wire [NUM_VCS-1:0][5:0] candidate_sequence,
    input  wire         overflow_taken,
    output wire [5:0]   skipped_sequence,    // packet number of the oldest skipped lookup under way
    output wire         release_valid,
    output wire [5:0]   release_port,
    output wire [1:0]   release_class,
    output wire         credit_valid,
    output wire [2:0]   credit_vc,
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
    output wire         xbar_valid,
    output wire [255:0] xbar_data,
    output wire [3:0]   xbar_count,
    output wire         xbar_tail,
    output wire [2:0]   xbar_vc
);

    // WRITE SIDE
    wire [7:0]              write_address;
    wire [5:0]              write_sequence;
    wire [NUM_VCS-1:0][5:0] header_sequence;
    wire [NUM_VCS-1:0]      packet_open;
    wire [NUM_VCS-1:0][5:0] open_length;
    wire [NUM_VCS-1:0][5:0] closed_sequence;
    wire [NUM_VCS-1:0][5:0] closed_length;

    write_control #(
        .NUM_VCS (NUM_VCS)
    ) u_write (
        .clk             (clk),
        .rst_n           (rst_n),
        .wr_valid        (wr_valid),
        .wr_vc           (wr_vc),
        .wr_header       (wr_header),
        .wr_tail         (wr_tail),
        .write_address   (write_address),
        .write_sequence  (write_sequence),
        .header_sequence (header_sequence),
        .packet_open     (packet_open),
        .open_length     (open_length),
        .closed_sequence (closed_sequence),
        .closed_length   (closed_length)
    );

    // LISTED WORDS
    // A listed word is stored with its list already moved up and its length less one, bit 2 set to mark it,
    // and entry 0 kept in the field of entry 3. The way out then only clears bits, and the offer to the
    // route unit puts the list back as received.
    wire [1:0]   write_type = wr_data[25:24];
    wire [31:0]  write_list = wr_data[159:128];
    wire [2:0]   write_length = write_list[2:0];
    wire         write_listed = wr_header && wr_tail && (write_type == 2'd1 || write_type == 2'd2)
                             && write_length != 3'd0 && write_length <= 3'd4;
    wire [31:0]  moved_list = {write_list[31:27], write_list[8:3], write_list[26:9], 1'b1, 2'(write_length - 3'd1)};
    wire [255:0] stored_data = {wr_data[255:160], write_listed ? moved_list : write_list, wr_data[127:0]};

    // DATA MEMORIES
    // Memory d holds bits 64d+63:64d of every word
    wire         memory_read;
    wire [7:0]   memory_address;
    wire [255:0] memory_data;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_data
            data_mem u_data (
                .clk        (clk),
                .wr_en_in   (wr_valid),
                .wr_addr_in (write_address),
                .wd_in      (stored_data[64 * part +: 64]),
                .rd_en_in   (memory_read),
                .rd_addr_in (memory_address),
                .rd_out     (memory_data[64 * part +: 64])
            );
        end
    endgenerate

    // SIDEBAND MEMORY AND ITS WRITE BUFFER
    wire             route_paired;
    wire [2:0]       route_paired_vc;
    wire [5:0]       route_sequence;
    wire             route_tail;
    wire             sideband_write;
    wire [7:0]       sideband_write_address;
    wire [31:0]      sideband_write_data;
    wire             entry_written;
    wire             returning;
    wire [7:0]       returning_address;
    wire             event_hold;
    wire             peek_stop;
    wire [NUM_VCS-1:0] requested;
    wire             peek_event;
    wire             peek_begin;
    wire [2:0]       peek_begin_vc;
    wire [2:0]       peek_vc;
    wire             buffer_taken;
    wire             buffer_refused;
    wire [18:0]      buffer_entry;
    wire             entry_dropped;
    wire             sideband_read;
    wire [7:0]       sideband_read_address;
    wire [31:0]      sideband_read_data;
    wire [1:0]       sideband_spare_unused = sideband_read_data[31:30];

    sideband_write_buffer #(
        .NUM_VCS (NUM_VCS)
    ) u_sideband_buffer (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .wr_valid               (wr_valid),
        .wr_vc                  (wr_vc),
        .wr_count               (wr_count),
        .wr_tail                (wr_tail),
        .wr_header              (wr_header),
        .wr_queued              (wr_queued),
        .wr_fields              (wr_fields),
        .write_address          (write_address),
        .write_sequence         (write_sequence),
        .route_valid            (route_valid),
        .route_overflow         (route_overflow),
        .route_vc               (route_vc),
        .route_port             (route_port),
        .route_dim              (route_dim),
        .route_out_vc           (route_out_vc),
        .route_listed           (route_listed),
        .route_paired           (route_paired),
        .route_paired_vc        (route_paired_vc),
        .route_sequence         (route_sequence),
        .route_tail             (route_tail),
        .sideband_write         (sideband_write),
        .sideband_write_address (sideband_write_address),
        .sideband_write_data    (sideband_write_data),
        .entry_written          (entry_written),
        .read_valid             (returning),
        .read_address           (returning_address),
        .read_kept              (!event_hold && !peek_event),
        .read_taken             (buffer_taken),
        .read_refused           (buffer_refused),
        .taken_entry            (buffer_entry),
        .entry_dropped          (entry_dropped)
    );

    sideband_mem u_sideband (
        .clk        (clk),
        .wr_en_in   (sideband_write),
        .wr_addr_in (sideband_write_address),
        .wd_in      (sideband_write_data),
        .rd_en_in   (sideband_read),
        .rd_addr_in (sideband_read_address),
        .rd_out     (sideband_read_data)
    );

    // LOOK-AHEAD
    wire                    first_valid;
    wire [2:0]              first_vc;
    wire                    first_new;
    wire [1:0]              first_dim;
    wire [2:0]              first_out_vc;
    wire                    first_listed;
    wire                    first_network;
    wire                    second_valid;
    wire [2:0]              second_vc;
    wire                    third_valid;
    wire [2:0]              third_vc;
    wire                    first_done;
    wire                    event_valid;
    wire [2:0]              event_vc;
    wire                    event_header;
    wire                    event_tail;
    wire                    event_routed;
    wire [5:0]              event_port;
    wire [1:0]              event_dim;
    wire [2:0]              event_out_vc;
    wire                    event_listed;
    wire [22:0]             event_fields;
    wire                    event_queued;
    wire                    event_pause;
    wire [NUM_VCS-1:0]      resume;
    wire [NUM_VCS-1:0]      scan_stop;
    wire [NUM_VCS-1:0][1:0] waiting;
    wire [NUM_VCS-1:0]      requests_waiting;
    wire [NUM_VCS-1:0]      grantable;
    wire [NUM_VCS-1:0]      read_needed;
    wire [NUM_VCS-1:0]      lookup_waiting;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_VCS; lane = lane + 1) begin : g_waiting
            assign requests_waiting[lane] = waiting[lane] != 2'd0;
        end
    endgenerate

    wire                    entry_pop;
    wire [2:0]              entry_pop_vc;
    wire [NUM_VCS-1:0]      head_ready;
    wire [NUM_VCS-1:0][5:0] head_entry;
    wire [NUM_VCS-1:0]      head_alone;
    wire [NUM_VCS-1:0]      queue_full;

    lookahead #(
        .NUM_VCS (NUM_VCS)
    ) u_lookahead (
        .clk              (clk),
        .rst_n            (rst_n),
        .wr_valid         (wr_valid),
        .wr_vc            (wr_vc),
        .sideband_read    (sideband_read),
        .sideband_address (sideband_read_address),
        .sideband_data    (sideband_read_data[29:0]),
        .returning        (returning),
        .returning_address (returning_address),
        .buffer_taken     (buffer_taken),
        .buffer_refused   (buffer_refused),
        .buffer_entry     (buffer_entry),
        .first_valid      (first_valid),
        .first_vc         (first_vc),
        .second_valid     (second_valid),
        .second_vc        (second_vc),
        .third_valid      (third_valid),
        .third_vc         (third_vc),
        .event_valid      (event_valid),
        .event_vc         (event_vc),
        .event_header     (event_header),
        .event_tail       (event_tail),
        .event_routed     (event_routed),
        .event_port       (event_port),
        .event_dim        (event_dim),
        .event_out_vc     (event_out_vc),
        .event_listed     (event_listed),
        .event_fields     (event_fields),
        .event_queued     (event_queued),
        .event_hold       (event_hold),
        .event_pause      (event_pause),
        .resume           (resume),
        .scan_stop        (scan_stop),
        .request_sent     (requested),
        .peek_stop        (peek_stop),
        .peek_event       (peek_event),
        .peek_begin       (peek_begin),
        .peek_begin_vc    (peek_begin_vc),
        .peek_vc          (peek_vc),
        .requested        (requests_waiting),
        .grantable        (grantable),
        .read_needed      (read_needed),
        .lookup_waiting   (lookup_waiting),
        .pop              (entry_pop),
        .pop_vc           (entry_pop_vc),
        .head_ready       (head_ready),
        .head_entry       (head_entry),
        .head_alone       (head_alone),
        .queue_full       (queue_full)
    );

    // REQUESTS AND END NOTICES
    wire                    request_push;
    wire [2:0]              request_push_vc;
    wire [5:0]              request_push_port;
    wire [1:0]              request_push_dim;
    wire [2:0]              request_push_out_vc;
    wire                    request_push_listed;
    wire [NUM_VCS-1:0][7:0] end_held;
    wire [NUM_VCS-1:0][5:0] head_sequence;
    wire [2:0]              skipped_vc;
    wire                    skipped_tail;
    wire                    lookup_push;
    wire [2:0]              lookup_vc;
    wire [5:0]              lookup_sequence;
    wire                    lookup_tail;
    wire [22:0]             lookup_fields;
    wire [1:0]              lookup_place;
    wire                    lookup_room;
    wire                    lookup_spare;

    request_control #(
        .NUM_VCS (NUM_VCS)
    ) u_request (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .route_valid       (route_valid),
        .route_overflow    (route_overflow),
        .route_port        (route_port),
        .route_dim         (route_dim),
        .route_out_vc      (route_out_vc),
        .route_listed      (route_listed),
        .route_paired      (route_paired),
        .route_paired_vc   (route_paired_vc),
        .route_sequence    (route_sequence),
        .route_tail        (route_tail),
        .skipped_vc        (skipped_vc),
        .skipped_sequence  (skipped_sequence),
        .skipped_tail      (skipped_tail),
        .wr_valid          (wr_valid),
        .wr_vc             (wr_vc),
        .wr_header         (wr_header),
        .wr_tail           (wr_tail),
        .header_sequence   (header_sequence),
        .packet_open       (packet_open),
        .open_length       (open_length),
        .closed_sequence   (closed_sequence),
        .closed_length     (closed_length),
        .event_valid       (event_valid),
        .event_vc          (event_vc),
        .event_header      (event_header),
        .event_tail        (event_tail),
        .event_routed      (event_routed),
        .event_port        (event_port),
        .event_dim         (event_dim),
        .event_out_vc      (event_out_vc),
        .event_listed      (event_listed),
        .event_fields      (event_fields),
        .event_queued      (event_queued),
        .event_hold        (event_hold),
        .event_pause       (event_pause),
        .resume            (resume),
        .scan_stop         (scan_stop),
        .peek_event        (peek_event),
        .peek_begin        (peek_begin),
        .peek_begin_vc     (peek_begin_vc),
        .peek_vc           (peek_vc),
        .peek_stop         (peek_stop),
        .lookup_push       (lookup_push),
        .lookup_vc         (lookup_vc),
        .lookup_sequence   (lookup_sequence),
        .lookup_tail       (lookup_tail),
        .lookup_fields     (lookup_fields),
        .lookup_place      (lookup_place),
        .requested         (requested),
        .lookup_room       (lookup_room),
        .lookup_spare      (lookup_spare),
        .read_needed       (read_needed),
        .lookup_waiting    (lookup_waiting),
        .queue_full        (queue_full),
        .head_sequence     (head_sequence),
        .waiting           (waiting),
        .request_push      (request_push),
        .request_push_vc   (request_push_vc),
        .request_push_port (request_push_port),
        .request_push_dim  (request_push_dim),
        .request_push_out_vc (request_push_out_vc),
        .request_push_listed (request_push_listed),
        .end_held          (end_held),
        .candidate_sequence (candidate_sequence),
        .alloc_req_valid   (alloc_req_valid),
        .alloc_req_vc      (alloc_req_vc),
        .alloc_req_port    (alloc_req_port),
        .alloc_req_class   (alloc_req_class),
        .alloc_req_out_vc  (alloc_req_out_vc),
        .alloc_req_length  (alloc_req_length),
        .alloc_end_valid   (alloc_end_valid),
        .alloc_end_vc      (alloc_end_vc)
    );

    // GRANTS

    grant_control #(
        .NUM_VCS (NUM_VCS)
    ) u_grant (
        .clk               (clk),
        .rst_n             (rst_n),
        .alloc_grant_valid (alloc_grant_valid),
        .alloc_grant_vc    (alloc_grant_vc),
        .alloc_in_reset    (alloc_in_reset),
        .request_push      (request_push),
        .request_push_vc   (request_push_vc),
        .request_push_port (request_push_port),
        .request_push_dim  (request_push_dim),
        .request_push_out_vc (request_push_out_vc),
        .request_push_listed (request_push_listed),
        .waiting           (waiting),
        .grantable         (grantable),
        .first_valid       (first_valid),
        .first_vc          (first_vc),
        .first_new         (first_new),
        .first_dim         (first_dim),
        .first_out_vc      (first_out_vc),
        .first_listed      (first_listed),
        .first_network     (first_network),
        .second_valid      (second_valid),
        .second_vc         (second_vc),
        .third_valid       (third_valid),
        .third_vc          (third_vc),
        .first_done        (first_done),
        .release_valid     (release_valid),
        .release_port      (release_port),
        .release_class     (release_class)
    );

    // WORD CHOICE AND PREFETCH
    wire [NUM_VCS-1:0]        prefetch_load;
    wire                      prefetch_from_memory;
    wire [NUM_VCS-1:0]        prefetch_ready;
    wire [NUM_VCS-1:0][255:0] head_data;
    wire                      word_valid;
    wire [7:0]                word_address;
    wire [NUM_VCS-1:0]        select_head;
    wire                      select_memory;
    wire [3:0]                word_count;
    wire                      word_tail;
    wire [2:0]                word_vc;
    wire [2:0]                word_out_vc;
    wire [2:0]                deroute_set;
    wire                      hops_write;
    wire [2:0]                hops_value;
    wire                      list_shift;

    read_control #(
        .NUM_VCS (NUM_VCS)
    ) u_read (
        .clk                  (clk),
        .rst_n                (rst_n),
        .wr_valid             (wr_valid),
        .wr_vc                (wr_vc),
        .first_valid          (first_valid),
        .first_vc             (first_vc),
        .first_new            (first_new),
        .first_dim            (first_dim),
        .first_out_vc         (first_out_vc),
        .first_listed         (first_listed),
        .first_network        (first_network),
        .second_valid         (second_valid),
        .second_vc            (second_vc),
        .first_done           (first_done),
        .entry_ready          (head_ready),
        .entry_head           (head_entry),
        .entry_alone          (head_alone),
        .entry_pop            (entry_pop),
        .entry_pop_vc         (entry_pop_vc),
        .end_held             (end_held),
        .memory_read          (memory_read),
        .memory_address       (memory_address),
        .prefetch_load        (prefetch_load),
        .prefetch_from_memory (prefetch_from_memory),
        .prefetch_ready       (prefetch_ready),
        .head_sequence        (head_sequence),
        .word_valid           (word_valid),
        .word_address         (word_address),
        .select_head          (select_head),
        .select_memory        (select_memory),
        .word_count           (word_count),
        .word_tail            (word_tail),
        .word_vc              (word_vc),
        .word_out_vc          (word_out_vc),
        .deroute_set          (deroute_set),
        .hops_write           (hops_write),
        .hops_value           (hops_value),
        .list_shift           (list_shift)
    );

    prefetch_bank #(
        .NUM_VCS (NUM_VCS)
    ) u_prefetch (
        .clk              (clk),
        .scan_en          (scan_en),
        .load             (prefetch_load),
        .load_from_memory (prefetch_from_memory),
        .write_data       (stored_data),
        .memory_data      (memory_data),
        .head_data        (head_data)
    );

    // LOOKUPS OF SKIPPED HEADERS
    skip_lookup #(
        .NUM_VCS (NUM_VCS)
    ) u_skip (
        .clk             (clk),
        .rst_n           (rst_n),
        .push            (lookup_push),
        .push_vc         (lookup_vc),
        .push_sequence   (lookup_sequence),
        .push_tail       (lookup_tail),
        .push_fields     (lookup_fields),
        .push_place      (lookup_place),
        .room            (lookup_room),
        .spare           (lookup_spare),
        .requested       (requested),
        .overflow_valid  (overflow_valid),
        .overflow_vc     (overflow_vc),
        .overflow_fields (overflow_fields),
        .overflow_taken  (overflow_taken),
        .overflow_place  (overflow_place),
        .route_valid     (route_valid),
        .route_overflow  (route_overflow),
        .route_vc        (route_vc),
        .result_vc       (skipped_vc),
        .result_sequence (skipped_sequence),
        .result_tail     (skipped_tail)
    );

    // CROSSBAR OUTPUT
    xbar_output #(
        .NUM_VCS (NUM_VCS)
    ) u_xbar (
        .clk           (clk),
        .rst_n         (rst_n),
        .word_valid    (word_valid),
        .select_head   (select_head),
        .select_memory (select_memory),
        .word_count    (word_count),
        .word_tail     (word_tail),
        .word_out_vc   (word_out_vc),
        .deroute_set   (deroute_set),
        .hops_write    (hops_write),
        .hops_value    (hops_value),
        .list_shift    (list_shift),
        .head_data     (head_data),
        .memory_data   (memory_data),
        .xbar_valid    (xbar_valid),
        .xbar_data     (xbar_data),
        .xbar_count    (xbar_count),
        .xbar_tail     (xbar_tail),
        .xbar_vc       (xbar_vc)
    );

    // CREDIT RETURN
    credit_return #(
        .NUM_VCS (NUM_VCS)
    ) u_credit (
        .clk           (clk),
        .rst_n         (rst_n),
        .link_ready    (link_ready),
        .wr_valid      (wr_valid),
        .wr_vc         (wr_vc),
        .leave_valid   (word_valid),
        .leave_vc      (word_vc),
        .discard_valid (discard_valid),
        .discard_vc    (discard_vc),
        .credit_valid  (credit_valid),
        .credit_vc     (credit_vc)
    );

    // ASSERTIONS
    // Shadows of which sideband entries hold the entry of the word now in their slot, and of which words
    // had their entry taken from the write buffer and kept
    localparam REGION = 256 / NUM_VCS;

    reg [255:0]     entry_current;
    reg [255:0]     entry_kept;
    reg [255:0]     slot_held;
    reg             read_current;
    reg             left_valid;
    reg [2:0]       left_vc;
    reg [5:0]       region_words [NUM_VCS];
    integer         index;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_current <= 256'd0;
            entry_kept <= 256'd0;
            slot_held <= 256'd0;
            read_current <= 1'b0;
            left_valid <= 1'b0;
            left_vc <= 3'd0;
        end else begin
            left_valid <= word_valid;
            left_vc <= word_vc;
            if (word_valid)
                slot_held[word_address] <= 1'b0;
            if (wr_valid)
                slot_held[write_address] <= 1'b1;
            if (wr_valid)
                entry_current[write_address] <= !(wr_header && wr_queued);
            if (entry_written)
                entry_current[sideband_write_address] <= 1'b1;
            if (wr_valid)
                entry_kept[write_address] <= 1'b0;
            if (entry_dropped)
                entry_kept[returning_address] <= 1'b1;
            read_current <= entry_current[sideband_read_address];
        end
    end

    always @(posedge clk) begin
        for (index = 0; index < NUM_VCS; index = index + 1)
            if (!rst_n)
                region_words[index] <= 6'd0;
            else
                region_words[index] <= region_words[index]
                    + 6'(wr_valid && wr_vc == 3'(index)) - 6'(left_valid && left_vc == 3'(index));
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(entry_written && !slot_held[sideband_write_address]))
            else $error("vc_buffer: sideband entry written for a slot whose word has left");
            assert (!(event_valid && !buffer_taken && !read_current))
            else $error("vc_buffer: sideband entry on VC %0d read before it was written or taken", event_vc);
            assert (!(event_valid && entry_kept[returning_address]))
            else $error("vc_buffer: entry on VC %0d read again after it was taken and kept, its write dropped",
                        event_vc);
            assert (!(wr_valid && region_words[wr_vc] == 6'(REGION)))
            else $error("vc_buffer: arrival dropped, region of VC %0d is full", wr_vc);
            assert (!(wr_valid && wr_closing && !(wr_tail && !wr_header && wr_count == 4'd0)))
            else $error("vc_buffer: closing word on VC %0d is not an empty tail", wr_vc);
        end
    end

endmodule
