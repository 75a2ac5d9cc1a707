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
    input  wire                      list_shift,     // flit 4 list to finish moving up
    input  wire [NUM_VCS-1:0][255:0] head_data,
    input  wire [255:0]              memory_data,
    output reg                       xbar_valid,
    output reg  [255:0]              xbar_data,
    output reg  [3:0]                xbar_count,
    output reg                       xbar_tail,
    output reg  [2:0]                xbar_vc
);

    // HEADER CHANGES
    // Bits that a header change replaces or clears are masked in the selects, and new values come from the
    // grant, so the memory data passes through the AND-OR alone. A listed word was stored moved up, and
    // only its entry 0 copy in the field of entry 3 and the bit 2 mark of its length are cleared here.
    wire [255:0] cleared = {101'd0, {6{list_shift}}, 18'd0, list_shift, 101'd0, {3{hops_write}}, 26'd0};
    wire [255:0] memory_enable = {256{select_memory && rst_n}} & ~cleared;
    wire [255:0] inserted = {227'd0, hops_value & {3{hops_write}}, 6'd0, deroute_set, 17'd0} & {256{rst_n}};

    // OUTPUT MULTIPLEXER
    // One-hot selects keep the multiplexer a flat AND-OR in front of the registers. The memory data, which
    // arrives last, joins at the end.
    reg [255:0] selected_data;
    integer vc;

    always @(*) begin
        selected_data = inserted;
        for (vc = 0; vc < NUM_VCS; vc = vc + 1)
            selected_data = selected_data | (head_data[vc] & {256{select_head[vc] && rst_n}} & ~cleared);
        selected_data = selected_data | (memory_data & memory_enable);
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
