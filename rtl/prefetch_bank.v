// Head-word registers of the VCs, each loaded through its own clock gate.
module prefetch_bank #(
    parameter NUM_VCS = 8
) (
    input  wire                      clk,
    input  wire                      scan_en,
    input  wire [NUM_VCS-1:0]        load,
    input  wire                      load_from_memory,
    input  wire [255:0]              write_data,
    input  wire [255:0]              memory_data,
    output wire [NUM_VCS-1:0][255:0] head_data
);

    // A refill and a bypass never load in the same cycle, so one source multiplexer serves the bank
    wire [255:0] load_data = load_from_memory ? memory_data : write_data;

    // HEAD REGISTERS
    genvar vc;
    generate
        for (vc = 0; vc < NUM_VCS; vc = vc + 1) begin : g_vc
            wire        gated_clk;
            reg [255:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load[vc]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                data <= load_data;

            assign head_data[vc] = data;
        end
    endgenerate

endmodule
