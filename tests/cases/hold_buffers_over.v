module hold_case (clk,
    scan_en,
    scan_in,
    data_in,
    data_out,
    flag_out);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] data_in;
 output data_out;
 output flag_out;

 wire net0;
 wire net1;
 wire net3;
 wire net4;
 wire net6;
 wire net7;
 wire q0;
 wire q1;
 wire \u_sram.rd_out[0] ;

 // FLOPS
 SDFHx1_ASAP7_75t_R \u_first.q_reg  (.CLK(clk),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(net1),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R \u_second.q_reg  (.CLK(clk),
    .D(net3),
    .QN(q1));

 // HOLD BUFFERS
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in),
    .Y(net0));
 BUFx2_ASAP7_75t_R hold2 (.A(net0),
    .Y(net1));
 BUFx4_ASAP7_75t_R hold3 (.A(data_in[1]),
    .Y(net3));
 BUFx2_ASAP7_75t_R hold4 (.A(q1),
    .Y(net4));
 BUFx2_ASAP7_75t_R hold5 (.A(q0), .Y(data_out));
 BUFx4_ASAP7_75t_R hold6 (.A(q1),
    .Y(net6));

 // LOADS
 sram2p_256x32 \u_sram.u_sram  (.clk(clk),
    .wd_in({net4,
    1'b0}),
    .rd_out({\u_sram.rd_out[0] ,
    1'b0}));
 NAND2xp33_ASAP7_75t_R \u_flag.nand  (.A(net6),
    .B(q0),
    .Y(net7));
 assign flag_out = net7;

 // NO LOGIC
 FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();
 DECAPx1_ASAP7_75t_R DECAP_0 ();
endmodule
