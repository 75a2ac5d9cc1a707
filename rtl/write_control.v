// Write pointers of the VC regions and the packet numbering seen by the write side.
module write_control #(
    parameter NUM_VCS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    wr_valid,
    input  wire [2:0]              wr_vc,
    input  wire                    wr_header,
    input  wire                    wr_tail,
    output wire [7:0]              write_address,
    output wire [5:0]              write_sequence,   // packet number of the word within its VC
    output wire [NUM_VCS-1:0][5:0] header_sequence,  // last header written
    output wire [NUM_VCS-1:0]      packet_open,
    output wire [NUM_VCS-1:0][5:0] open_length,      // words of the open packet so far
    output wire [NUM_VCS-1:0][5:0] closed_sequence,  // last packet whose tail is written
    output wire [NUM_VCS-1:0][5:0] closed_length
);

    localparam REGION = 256 / NUM_VCS;

    wire [NUM_VCS-1:0][7:0] write_pointer;

    // PER-VC POINTERS AND PACKETS
    // Packet numbers are six bits wide, more than the packets one region can hold
    genvar vc;
    generate
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin : g_vc
            localparam [7:0] FIRST = 8'(vc * REGION);
            localparam [7:0] LAST = 8'(vc * REGION + REGION - 1);

            wire selected = wr_valid && (wr_vc == 3'(vc));

            reg [7:0] pointer;
            reg [5:0] last_header;
            reg       open;
            reg [5:0] length;
            reg [5:0] last_closed;
            reg [5:0] last_length;

            wire [5:0] word_length = wr_header ? 6'd1 : ((length == 6'd63) ? length : length + 6'd1);

            always @(posedge clk) begin
                if (!rst_n) begin
                    pointer <= FIRST;
                    last_header <= 6'd63;
                    open <= 1'b0;
                    length <= 6'd0;
                    last_closed <= 6'd63;
                    last_length <= 6'd0;
                end else if (selected) begin
                    pointer <= (pointer == LAST) ? FIRST : pointer + 8'd1;
                    if (wr_header)
                        last_header <= last_header + 6'd1;
                    open <= !wr_tail;
                    length <= word_length;
                    if (wr_tail) begin
                        last_closed <= wr_header ? last_header + 6'd1 : last_header;
                        last_length <= word_length;
                    end
                end
            end

            assign write_pointer[vc] = pointer;
            assign header_sequence[vc] = last_header;
            assign packet_open[vc] = open;
            assign open_length[vc] = length;
            assign closed_sequence[vc] = last_closed;
            assign closed_length[vc] = last_length;
        end
    endgenerate

    // WORD BEING WRITTEN
    assign write_address = write_pointer[wr_vc];
    assign write_sequence = wr_header ? header_sequence[wr_vc] + 6'd1 : header_sequence[wr_vc];

endmodule
