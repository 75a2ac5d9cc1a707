// Eight-entry FIFO from the receive clock to the core clock with Gray-coded pointers.
module async_fifo #(
    parameter WIDTH = 264
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             rx_clk,
    input  wire             rx_rst_n,
    input  wire             scan_en,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_word,
    output reg              read_valid,
    output reg  [WIDTH-1:0] read_word
);

    localparam DEPTH = 8;
    localparam ADDRESS_BITS = 3;
    localparam POINTER_BITS = ADDRESS_BITS + 1;

    // WRITE SIDE
    // The top bit of the binary pointer equals the top bit of its Gray code,
    // so only the address is kept in binary.
    reg  [ADDRESS_BITS-1:0] write_address;
    reg  [POINTER_BITS-1:0] write_gray;
    wire [POINTER_BITS-1:0] read_gray_synced;
    wire [POINTER_BITS-1:0] write_pointer;
    wire [POINTER_BITS-1:0] write_pointer_next;
    wire                    full;
    wire                    write_enable;

    assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
    assign write_enable = write_valid & rx_rst_n & ~full;
    assign write_pointer = {write_gray[POINTER_BITS-1], write_address};
    assign write_pointer_next = write_pointer + {{ADDRESS_BITS{1'b0}}, write_enable};

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            write_address <= {ADDRESS_BITS{1'b0}};
            write_gray <= {POINTER_BITS{1'b0}};
        end else begin
            write_address <= write_pointer_next[ADDRESS_BITS-1:0];
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // The core drains a word every cycle, so the FIFO never fills unless the
    // core side has stopped. A word that finds it full is dropped.
    always @(posedge rx_clk) begin
        if (rx_rst_n && write_valid)
            assert (!full) else $error("async_fifo: word dropped on a full FIFO");
    end

    // STORAGE
    wire [WIDTH-1:0] stored [0:DEPTH-1];

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            localparam [ADDRESS_BITS-1:0] INDEX = entry;

            wire            entry_clk;
            reg [WIDTH-1:0] word;

            clock_gate u_gate (
                .clk         (rx_clk),
                .enable      (write_enable && write_address == INDEX),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                word <= write_word;

            assign stored[entry] = word;
        end
    endgenerate

    // POINTER SYNCHRONIZERS
    wire [POINTER_BITS-1:0] write_gray_synced;
    reg  [POINTER_BITS-1:0] read_gray;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < POINTER_BITS; bit_index = bit_index + 1) begin : g_sync
            sync_bit u_write_sync (
                .clk      (clk),
                .rst_n    (rst_n),
                .data_in  (write_gray[bit_index]),
                .data_out (write_gray_synced[bit_index])
            );

            sync_bit u_read_sync (
                .clk      (rx_clk),
                .rst_n    (rx_rst_n),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_synced[bit_index])
            );
        end
    endgenerate

    // READ SIDE
    // A one-hot copy of the read address drives the output multiplexer, to
    // keep the decode out of the path from the pointers to the output word.
    reg  [ADDRESS_BITS-1:0] read_address;
    reg  [DEPTH-1:0]        read_select;
    wire [POINTER_BITS-1:0] read_pointer;
    wire [POINTER_BITS-1:0] read_pointer_next;
    wire                    pop;

    assign pop = rst_n & (read_gray != write_gray_synced);
    assign read_pointer = {read_gray[POINTER_BITS-1], read_address};
    assign read_pointer_next = read_pointer + {{ADDRESS_BITS{1'b0}}, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_address <= {ADDRESS_BITS{1'b0}};
            read_gray <= {POINTER_BITS{1'b0}};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_valid <= 1'b0;
        end else begin
            read_address <= read_pointer_next[ADDRESS_BITS-1:0];
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
            if (pop)
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            read_valid <= pop;
        end
    end

    // Entries are written in the receive domain and read here without a
    // synchronizer. An entry is read only after its write pointer has passed
    // the two-stage synchronizer, so it has been stable for at least a core
    // cycle. The path is bounded by a maximum delay instead of being timed.
    reg [WIDTH-1:0] selected_word;
    integer         index;

    always @(*) begin
        selected_word = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1)
            selected_word = selected_word | (stored[index] & {WIDTH{pop & read_select[index]}});
    end

    always @(posedge clk)
        read_word <= selected_word;

endmodule
