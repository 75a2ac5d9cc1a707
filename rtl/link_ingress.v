// Link input registers and the crossing of link words into the core clock.
module link_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire         scan_en,
    input  wire         link_valid,
    input  wire [255:0] link_data,
    input  wire [3:0]   link_count,
    input  wire         link_tail,
    input  wire [2:0]   link_vc,
    output wire         fifo_valid,
    output wire [255:0] fifo_data,
    output wire [3:0]   fifo_count,
    output wire         fifo_tail,
    output wire [2:0]   fifo_vc
);

    // LINK INPUT REGISTERS
    // The pins go straight into flip-flops to keep the input budget. The
    // receive-side reset is applied at the FIFO write instead.
    reg         captured_valid;
    reg [255:0] captured_data;
    reg [3:0]   captured_count;
    reg         captured_tail;
    reg [2:0]   captured_vc;

    always @(posedge rx_clk) begin
        captured_valid <= link_valid;
        captured_data <= link_data;
        captured_count <= link_count;
        captured_tail <= link_tail;
        captured_vc <= link_vc;
    end

    // CLOCK CROSSING
    wire [263:0] read_word;

    async_fifo #(
        .WIDTH (264)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .rx_clk      (rx_clk),
        .rx_rst_n    (rx_rst_n),
        .scan_en     (scan_en),
        .write_valid (captured_valid),
        .write_word  ({captured_vc, captured_tail, captured_count, captured_data}),
        .read_valid  (fifo_valid),
        .read_word   (read_word)
    );

    assign fifo_data = read_word[255:0];
    assign fifo_count = read_word[259:256];
    assign fifo_tail = read_word[260];
    assign fifo_vc = read_word[263:261];

endmodule
