// Simulation model of the kit's single-port 256 x 32 route table memory.
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] storage [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in)
            storage[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= storage[addr_in];
    end

endmodule
