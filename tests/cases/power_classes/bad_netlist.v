module diffa_cae (clk,
    hclk,
    s_axis_tvalid,
    m_axis_tvalid,
    ahb_hresp,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input s_axis_tvalid;
 output m_axis_tvalid;
 output ahb_hresp;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire _010_;
 wire _011_;
 wire _012_;
 wire _013_;
 wire _014_;
 wire _015_;
 wire _016_;
 wire _017_;
 wire _018_;
 wire _019_;
 wire _102_;
 wire _105_;
 wire branch_delay_net_0;
 wire clknet_0_clk;
 wire clknet_0_hclk;
 wire clknet_gated;
 wire clknet_regs_0_clk;
 wire macro_clock_0;
 wire spare_band_r1_c1_low;
 wire \u_datapath.rd[0] ;
 wire \u_datapath.rd[1] ;
 wire \u_seq.table_clk ;

 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12_ASAP7_75t_L clkbuf_regs_0_clk (.A(clknet_0_clk),
    .Y(clknet_regs_0_clk));
 BUFx12_ASAP7_75t_L branch_delay_0 (.A(clknet_0_clk),
    .Y(branch_delay_net_0));
 ICGx2_ASAP7_75t_L \u_seq.u_table_gate.u_icg  (.CLK(branch_delay_net_0),
    .ENA(_010_),
    .GCLK(\u_seq.table_clk ),
    .SE(scan_en));
 BUFx12_ASAP7_75t_L clkbuf_1_0__f_table_clk (.A(\u_seq.table_clk ),
    .Y(clknet_gated));
 BUFx12_ASAP7_75t_L macro_clock_buffer_0 (.A(clknet_regs_0_clk),
    .Y(macro_clock_0));
 BUFx4_ASAP7_75t_L clkbuf_0_hclk (.A(hclk),
    .Y(clknet_0_hclk));
 DFFHQNx1_ASAP7_75t_L \u_seq.work_table_h[0]_reg  (.CLK(clknet_gated),
    .D(_011_),
    .QN(_012_));
 SDFHx1_ASAP7_75t_L \u_seq.step_reg  (.CLK(clknet_regs_0_clk),
    .D(_013_),
    .QN(_014_),
    .SE(scan_en),
    .SI(scan_in[0]));
 DFFHQNx1_ASAP7_75t_SL \u_datapath.u_left.state[0]_reg  (.CLK(clknet_regs_0_clk),
    .D(_015_),
    .QN(_016_));
 DFFHQNx1_ASAP7_75t_L \u_ahb_regs.pass_reg  (.CLK(clknet_0_hclk),
    .D(_019_),
    .QN(_017_));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clknet_0_hclk),
    .D(_017_),
    .Q(_018_));
 fakeram7_256x32 \u_datapath.u_reverse.u_ram0.u_macro  (.clk(macro_clock_0),
    .addr_in({_018_,
    _105_}),
    .ce_in(_016_),
    .rd_out({\u_datapath.rd[1] ,
    \u_datapath.rd[0] }),
    .we_in(1'b0));
 NAND2xp5_ASAP7_75t_L _100_ (.A(_012_),
    .B(_016_),
    .Y(_011_));
 XOR2xp5_ASAP7_75t_SL _101_ (.A(\u_datapath.rd[0] ),
    .B(_016_),
    .Y(_102_));
 INVx1_ASAP7_75t_R _103_ (.A(_102_),
    .Y(_015_));
 AND2x2_ASAP7_75t_L _106_ (.A(s_axis_tvalid),
    .B(_014_),
    .Y(_010_));
 NOR2xp33_ASAP7_75t_L _108_ (.A(_017_),
    .B(\u_datapath.rd[1] ),
    .Y(_019_));
 BUFx2_ASAP7_75t_L output1 (.A(_016_),
    .Y(m_axis_tvalid));
 HB1xp67_ASAP7_75t_L hold_end_0 (.A(_014_),
    .Y(_013_));
 TIELOx1_ASAP7_75t_L _104_ (_105_);
 SDFHx1_ASAP7_75t_L spare_band_r1_c1_flop_0 (.CLK(clknet_regs_0_clk),
    .D(spare_band_r1_c1_low),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(_014_));
 NAND2xp5_ASAP7_75t_L spare_band_r1_c1_nand_0 (.A(spare_band_r1_c1_low),
    .B(spare_band_r1_c1_low));
 TIELOx1_ASAP7_75t_L spare_band_r1_c1_tie (.L(spare_band_r1_c1_low));
 assign ahb_hresp = 1'b0;
endmodule
