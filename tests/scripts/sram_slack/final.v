module icefisher (tst_mode);
 input tst_mode;

 wire tst_mode_core;
 wire net15001;
 wire net15002;
 wire net15003;
 wire net15004;
 wire net15005;
 wire net15006;
 wire net15007;
 wire net15008;
 wire net15009;
 wire net15010;
 wire net15011;
 wire net15012;
 wire net15013;
 wire net15014;
 wire net15015;
 wire net15016;
 wire net15017;
 wire net15018;
 wire net15019;
 wire net15020;
 wire net15021;
 wire net15022;
 wire net15023;
 wire net15024;
 wire net15025;
 wire net15026;
 wire net15027;
 wire net15028;
 wire net15029;
 wire net15030;

 sg13g2_IOPadIn u_pad_tst_mode (.pad(tst_mode),
    .p2c(tst_mode_core));
 sg13g2_fill_2 FILLER_0_0 ();
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_stack.g_bank[0].u_bank_slice.u_sram.u_macro_15001  (.L_HI(net15001));
 sg13g2_tiehi \u_core.u_stack.g_bank[0].u_bank_slice.u_sram.u_macro_15002  (.L_HI(net15002));
 sg13g2_tiehi \u_core.u_stack.g_bank[0].u_bank_slice.u_sram.u_macro_15003  (.L_HI(net15003));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[0].u_bank_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[0].u_bank_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[1] ));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_stack.g_bank[0].u_bank_slice.u_sram.u_macro  (.A_CLK(\u_core.u_stack.g_bank[0].u_bank_slice.gclk ),
    .A_MEN(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[4] ),
    .A_WEN(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[5] ),
    .A_REN(\u_core.u_stack.g_bank[0].u_bank_slice.din_q[6] ),
    .A_DLY(net15003),
    .A_ADDR({\u_core.u_stack.g_bank[0].u_bank_slice.din_q[1] , \u_core.u_stack.g_bank[0].u_bank_slice.din_q[0] }),
    .A_BM({net15002, net15001}),
    .A_DIN({\u_core.u_stack.g_bank[0].u_bank_slice.din_q[3] , \u_core.u_stack.g_bank[0].u_bank_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_stack.g_bank[0].u_bank_slice.rdout[1] , \u_core.u_stack.g_bank[0].u_bank_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_stack.g_bank[1].u_bank_slice.u_sram.u_macro_15004  (.L_HI(net15004));
 sg13g2_tiehi \u_core.u_stack.g_bank[1].u_bank_slice.u_sram.u_macro_15005  (.L_HI(net15005));
 sg13g2_tiehi \u_core.u_stack.g_bank[1].u_bank_slice.u_sram.u_macro_15006  (.L_HI(net15006));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[1].u_bank_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[1].u_bank_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[1].u_bank_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[1].u_bank_slice.rdata_q[1] ));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_stack.g_bank[1].u_bank_slice.u_sram.u_macro  (.A_CLK(\u_core.u_stack.g_bank[1].u_bank_slice.gclk ),
    .A_MEN(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[4] ),
    .A_WEN(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[5] ),
    .A_REN(\u_core.u_stack.g_bank[1].u_bank_slice.din_q[6] ),
    .A_DLY(net15006),
    .A_ADDR({\u_core.u_stack.g_bank[1].u_bank_slice.din_q[1] , \u_core.u_stack.g_bank[1].u_bank_slice.din_q[0] }),
    .A_BM({net15005, net15004}),
    .A_DIN({\u_core.u_stack.g_bank[1].u_bank_slice.din_q[3] , \u_core.u_stack.g_bank[1].u_bank_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_stack.g_bank[1].u_bank_slice.rdout[1] , \u_core.u_stack.g_bank[1].u_bank_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_stack.g_bank[2].u_bank_slice.u_sram.u_macro_15007  (.L_HI(net15007));
 sg13g2_tiehi \u_core.u_stack.g_bank[2].u_bank_slice.u_sram.u_macro_15008  (.L_HI(net15008));
 sg13g2_tiehi \u_core.u_stack.g_bank[2].u_bank_slice.u_sram.u_macro_15009  (.L_HI(net15009));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[2].u_bank_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[2].u_bank_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.rdata_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[2].u_bank_slice.u_collar.bist_en$_DFF_PN0_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[2].u_bank_slice.u_collar.bist_en ));
 sg13g2_inv_1 \u_core.u_stack.g_bank[2].u_bank_slice._0412_  (.A(\u_core.u_stack.g_bank[2].u_bank_slice.u_collar.bist_en ),
    .Y(net16010));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_stack.g_bank[2].u_bank_slice.u_sram.u_macro  (.A_CLK(\u_core.u_stack.g_bank[2].u_bank_slice.gclk ),
    .A_MEN(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[4] ),
    .A_WEN(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[5] ),
    .A_REN(\u_core.u_stack.g_bank[2].u_bank_slice.din_q[6] ),
    .A_DLY(net15009),
    .A_ADDR({\u_core.u_stack.g_bank[2].u_bank_slice.din_q[1] , \u_core.u_stack.g_bank[2].u_bank_slice.din_q[0] }),
    .A_BM({net15008, net15007}),
    .A_DIN({net16010, \u_core.u_stack.g_bank[2].u_bank_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_stack.g_bank[2].u_bank_slice.rdout[1] , \u_core.u_stack.g_bank[2].u_bank_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_stack.g_bank[3].u_bank_slice.u_sram.u_macro_15010  (.L_HI(net15010));
 sg13g2_tiehi \u_core.u_stack.g_bank[3].u_bank_slice.u_sram.u_macro_15011  (.L_HI(net15011));
 sg13g2_tiehi \u_core.u_stack.g_bank[3].u_bank_slice.u_sram.u_macro_15012  (.L_HI(net15012));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[3].u_bank_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[3].u_bank_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[3].u_bank_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[3].u_bank_slice.rdata_q[1] ));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_stack.g_bank[3].u_bank_slice.u_sram.u_macro  (.A_CLK(\u_core.u_stack.g_bank[3].u_bank_slice.gclk ),
    .A_MEN(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[4] ),
    .A_WEN(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[5] ),
    .A_REN(\u_core.u_stack.g_bank[3].u_bank_slice.din_q[6] ),
    .A_DLY(net15012),
    .A_ADDR({\u_core.u_stack.g_bank[3].u_bank_slice.din_q[1] , \u_core.u_stack.g_bank[3].u_bank_slice.din_q[0] }),
    .A_BM({net15011, net15010}),
    .A_DIN({\u_core.u_stack.g_bank[3].u_bank_slice.din_q[3] , \u_core.u_stack.g_bank[3].u_bank_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_stack.g_bank[3].u_bank_slice.rdout[1] , \u_core.u_stack.g_bank[3].u_bank_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_stack.g_bank[4].u_bank_slice.u_sram.u_macro_15013  (.L_HI(net15013));
 sg13g2_tiehi \u_core.u_stack.g_bank[4].u_bank_slice.u_sram.u_macro_15014  (.L_HI(net15014));
 sg13g2_tiehi \u_core.u_stack.g_bank[4].u_bank_slice.u_sram.u_macro_15015  (.L_HI(net15015));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[4].u_bank_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[4].u_bank_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[4].u_bank_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[4].u_bank_slice.rdata_q[1] ));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_stack.g_bank[4].u_bank_slice.u_sram.u_macro  (.A_CLK(\u_core.u_stack.g_bank[4].u_bank_slice.gclk ),
    .A_MEN(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[4] ),
    .A_WEN(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[5] ),
    .A_REN(\u_core.u_stack.g_bank[4].u_bank_slice.din_q[6] ),
    .A_DLY(net15015),
    .A_ADDR({\u_core.u_stack.g_bank[4].u_bank_slice.din_q[1] , \u_core.u_stack.g_bank[4].u_bank_slice.din_q[0] }),
    .A_BM({net15014, net15013}),
    .A_DIN({\u_core.u_stack.g_bank[4].u_bank_slice.din_q[3] , \u_core.u_stack.g_bank[4].u_bank_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_stack.g_bank[4].u_bank_slice.rdout[1] , \u_core.u_stack.g_bank[4].u_bank_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_stack.g_bank[5].u_bank_slice.u_sram.u_macro_15016  (.L_HI(net15016));
 sg13g2_tiehi \u_core.u_stack.g_bank[5].u_bank_slice.u_sram.u_macro_15017  (.L_HI(net15017));
 sg13g2_tiehi \u_core.u_stack.g_bank[5].u_bank_slice.u_sram.u_macro_15018  (.L_HI(net15018));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[5].u_bank_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[5].u_bank_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[5].u_bank_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[5].u_bank_slice.rdata_q[1] ));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_stack.g_bank[5].u_bank_slice.u_sram.u_macro  (.A_CLK(\u_core.u_stack.g_bank[5].u_bank_slice.gclk ),
    .A_MEN(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[4] ),
    .A_WEN(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[5] ),
    .A_REN(\u_core.u_stack.g_bank[5].u_bank_slice.din_q[6] ),
    .A_DLY(net15018),
    .A_ADDR({\u_core.u_stack.g_bank[5].u_bank_slice.din_q[1] , \u_core.u_stack.g_bank[5].u_bank_slice.din_q[0] }),
    .A_BM({net15017, net15016}),
    .A_DIN({\u_core.u_stack.g_bank[5].u_bank_slice.din_q[3] , \u_core.u_stack.g_bank[5].u_bank_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_stack.g_bank[5].u_bank_slice.rdout[1] , \u_core.u_stack.g_bank[5].u_bank_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_stack.g_bank[6].u_bank_slice.u_sram.u_macro_15019  (.L_HI(net15019));
 sg13g2_tiehi \u_core.u_stack.g_bank[6].u_bank_slice.u_sram.u_macro_15020  (.L_HI(net15020));
 sg13g2_tiehi \u_core.u_stack.g_bank[6].u_bank_slice.u_sram.u_macro_15021  (.L_HI(net15021));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[6].u_bank_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[6].u_bank_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[6].u_bank_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[6].u_bank_slice.rdata_q[1] ));
 sg13g2_buf_4 \u_core.u_stack.g_bank[6].u_bank_slice._0377_  (.A(tst_mode_core),
    .X(net16020));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_stack.g_bank[6].u_bank_slice.u_sram.u_macro  (.A_CLK(\u_core.u_stack.g_bank[6].u_bank_slice.gclk ),
    .A_MEN(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[4] ),
    .A_WEN(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[5] ),
    .A_REN(\u_core.u_stack.g_bank[6].u_bank_slice.din_q[6] ),
    .A_DLY(net15021),
    .A_ADDR({\u_core.u_stack.g_bank[6].u_bank_slice.din_q[1] , \u_core.u_stack.g_bank[6].u_bank_slice.din_q[0] }),
    .A_BM({net15020, net15019}),
    .A_DIN({\u_core.u_stack.g_bank[6].u_bank_slice.din_q[3] , net16020}),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_stack.g_bank[6].u_bank_slice.rdout[1] , \u_core.u_stack.g_bank[6].u_bank_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_stack.g_bank[7].u_bank_slice.u_sram.u_macro_15022  (.L_HI(net15022));
 sg13g2_tiehi \u_core.u_stack.g_bank[7].u_bank_slice.u_sram.u_macro_15023  (.L_HI(net15023));
 sg13g2_tiehi \u_core.u_stack.g_bank[7].u_bank_slice.u_sram.u_macro_15024  (.L_HI(net15024));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[7].u_bank_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_stack.g_bank[7].u_bank_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_stack.g_bank[7].u_bank_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_stack.g_bank[7].u_bank_slice.rdata_q[1] ));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_stack.g_bank[7].u_bank_slice.u_sram.u_macro  (.A_CLK(\u_core.u_stack.g_bank[7].u_bank_slice.gclk ),
    .A_MEN(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[4] ),
    .A_WEN(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[5] ),
    .A_REN(\u_core.u_stack.g_bank[7].u_bank_slice.din_q[6] ),
    .A_DLY(net15024),
    .A_ADDR({1'b0, \u_core.u_stack.g_bank[7].u_bank_slice.din_q[0] }),
    .A_BM({net15023, net15022}),
    .A_DIN({\u_core.u_stack.g_bank[7].u_bank_slice.din_q[3] , \u_core.u_stack.g_bank[7].u_bank_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_stack.g_bank[7].u_bank_slice.rdout[1] , \u_core.u_stack.g_bank[7].u_bank_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_wmem_slice.u_sram.u_macro_15025  (.L_HI(net15025));
 sg13g2_tiehi \u_core.u_wmem_slice.u_sram.u_macro_15026  (.L_HI(net15026));
 sg13g2_tiehi \u_core.u_wmem_slice.u_sram.u_macro_15027  (.L_HI(net15027));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_wmem_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_wmem_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_wmem_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_wmem_slice.rdata_q[1] ));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_core.u_wmem_slice.u_sram.u_macro  (.A_CLK(\u_core.u_wmem_slice.gclk ),
    .A_MEN(\u_core.u_wmem_slice.din_q[4] ),
    .A_WEN(\u_core.u_wmem_slice.din_q[5] ),
    .A_REN(\u_core.u_wmem_slice.din_q[6] ),
    .A_DLY(net15027),
    .A_ADDR({\u_core.u_wmem_slice.din_q[1] , \u_core.u_wmem_slice.din_q[0] }),
    .A_BM({net15026, net15025}),
    .A_DIN({\u_core.u_wmem_slice.din_q[3] , \u_core.u_wmem_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_wmem_slice.rdout[1] , \u_core.u_wmem_slice.rdout[0] }));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.din_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.din_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.din_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.din_q[1] ));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.din_q[2]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.din_q[2] ));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.din_q[3]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.din_q[3] ));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.din_q[4]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.din_q[4] ));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.din_q[5]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.din_q[5] ));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.din_q[6]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(net9999),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.din_q[6] ));
 sg13g2_tiehi \u_core.u_tmem_slice.u_sram.u_macro_15028  (.L_HI(net15028));
 sg13g2_tiehi \u_core.u_tmem_slice.u_sram.u_macro_15029  (.L_HI(net15029));
 sg13g2_tiehi \u_core.u_tmem_slice.u_sram.u_macro_15030  (.L_HI(net15030));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.rdata_q[0]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_tmem_slice.rdout[0] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.rdata_q[0] ));
 sg13g2_sdfrbp_1 \u_core.u_tmem_slice.rdata_q[1]$_DFF_P_  (.CLK(clknet_0_sys_clk),
    .D(\u_core.u_tmem_slice.rdout[1] ),
    .RESET_B(rst_n),
    .SCD(net9998),
    .SCE(net9997),
    .Q(\u_core.u_tmem_slice.rdata_q[1] ));
 sg13g2_tielo \u_core.u_track._2915__16001  (.L_LO(net16001));
 sg13g2_buf_1 \u_core.u_track._2915_  (.A(net16001),
    .X(net16002));
 sg13g2_buf_2 \u_core.u_tmem_slice.hold_buf_1  (.A(net16002),
    .X(\u_core.tmem_wdata[16] ));
 assign \u_core.u_tmem_slice.dly  = net15030;
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_core.u_tmem_slice.u_sram.u_macro  (.A_CLK(\u_core.u_tmem_slice.gclk ),
    .A_MEN(\u_core.u_tmem_slice.din_q[4] ),
    .A_WEN(\u_core.u_tmem_slice.din_q[5] ),
    .A_REN(\u_core.u_tmem_slice.din_q[6] ),
    .A_DLY(\u_core.u_tmem_slice.dly ),
    .A_ADDR({\u_core.u_tmem_slice.din_q[1] , \u_core.u_tmem_slice.din_q[0] }),
    .A_BM({net15029, net15028}),
    .A_DIN({\u_core.tmem_wdata[16] , \u_core.u_tmem_slice.din_q[2] }),
    .A_BIST_DIN({net9996}),
    .A_DOUT({\u_core.u_tmem_slice.rdout[1] , \u_core.u_tmem_slice.rdout[0] }));
endmodule
