// Output multiplexer and east-edge registers of the crossbar port.
module xbar_output #(
    parameter NUM_VCS = 8
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      word_valid,
    input  wire [NUM_VCS-1:0]        select_head,
    input  wire                      select_memory,
    input  wire [3:0]                word_count,
    input  wire                      word_tail,
    input  wire [2:0]                word_out_vc,
    input  wire [2:0]                deroute_set,    // header flit bits 19:17 to set
    input  wire                      hops_write,     // header flit bits 28:26 to replace
    input  wire [2:0]                hops_value,
    input  wire                      list_shift,     // flit 4 list to move up
    input  wire [NUM_VCS-1:0][255:0] head_data,
    input  wire [255:0]              memory_data,
    output reg                       xbar_valid,
    output reg  [255:0]              xbar_data,
    output reg  [3:0]                xbar_count,
    output reg                       xbar_tail,
    output reg  [2:0]                xbar_vc
);

    // OUTPUT MULTIPLEXER
    // One-hot selects keep the multiplexer a flat AND-OR in front of the registers
    reg [255:0] selected_data;
    integer vc;

    always @(*) begin
        selected_data = memory_data & {256{select_memory && rst_n}};
        for (vc = 0; vc < NUM_VCS; vc = vc + 1)
            selected_data = selected_data | (head_data[vc] & {256{select_head[vc] && rst_n}});

        // Header changes take registered selects and values from the grant, never a decode of the word
        selected_data[19:17] = selected_data[19:17] | (deroute_set & {3{rst_n}});
        if (hops_write && rst_n)
            selected_data[28:26] = hops_value;
        // A listed word is stored with its list length less one and bit 2 set, so only bit 2 is cleared here
        if (list_shift && rst_n)
            selected_data[154:128] = {6'd0, selected_data[154:137], 1'b0, selected_data[129:128]};
    end

    // EAST REGISTERS
    always @(posedge clk) begin
        xbar_data <= selected_data;
        if (!rst_n) begin
            xbar_valid <= 1'b0;
            xbar_count <= 4'd0;
            xbar_tail <= 1'b0;
            xbar_vc <= 3'd0;
        end else begin
            xbar_valid <= word_valid;
            xbar_count <= word_count;
            xbar_tail <= word_tail;
            xbar_vc <= word_out_vc;
        end
    end

endmodule
