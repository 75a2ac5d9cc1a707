// Wrapper of one two-port 32-bit memory macro.
module sideband_mem (
    input  wire        clk,
    input  wire        wr_en_in,
    input  wire [7:0]  wr_addr_in,
    input  wire [31:0] wd_in,
    input  wire        rd_en_in,
    input  wire [7:0]  rd_addr_in,
    output wire [31:0] rd_out
);

    sram2p_256x32 u_sram (
        .clk        (clk),
        .wr_en_in   (wr_en_in),
        .wr_addr_in (wr_addr_in),
        .wd_in      (wd_in),
        .rd_en_in   (rd_en_in),
        .rd_addr_in (rd_addr_in),
        .rd_out     (rd_out)
    );

endmodule
