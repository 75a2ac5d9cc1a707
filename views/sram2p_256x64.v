// Simulation model of the two-port 256 x 64 memory macro.
module sram2p_256x64 (
    input  wire        clk,
    input  wire        wr_en_in,
    input  wire [7:0]  wr_addr_in,
    input  wire [63:0] wd_in,
    input  wire        rd_en_in,
    input  wire [7:0]  rd_addr_in,
    output reg  [63:0] rd_out
);

    reg [63:0] storage [0:255];

    // A read of the address being written returns the old word
    always @(posedge clk) begin
        if (rd_en_in)
            rd_out <= storage[rd_addr_in];
        if (wr_en_in)
            storage[wr_addr_in] <= wd_in;
    end

endmodule
