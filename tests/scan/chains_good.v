module icefisher (adc_clk, adc_d, out_d, out_stb, spi_sclk, spi_cs_n, spi_mosi, spi_miso, sys_clk,
    sys_rst_n, sts_pps, sts_irq, sts_lock, tst_mode, tst_scan_en);
 input adc_clk;
 input [11:0] adc_d;
 output [3:0] out_d;
 output out_stb;
 input spi_sclk;
 input spi_cs_n;
 input spi_mosi;
 output spi_miso;
 input sys_clk;
 input sys_rst_n;
 output sts_pps;
 output sts_irq;
 output sts_lock;
 input tst_mode;
 input tst_scan_en;

 wire low;
 wire q_0_0, q_0_1, q_0_2;
 wire q_1_0, q_1_1, q_1_2;
 wire q_2_0, q_2_1, q_2_2;
 wire q_3_0, q_3_1, q_3_2;

 sg13g2_tielo tie (.L_LO(low));
 sg13g2_sdfrbp_1 flop_0_0 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(adc_d[0]), .SCE(tst_scan_en), .Q(q_0_0));
 sg13g2_sdfrbp_1 flop_0_1 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(q_0_0), .SCE(tst_scan_en), .Q(q_0_1));
 sg13g2_sdfrbp_1 flop_0_2 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(q_0_1), .SCE(tst_scan_en), .Q(q_0_2));
 sg13g2_buf_1 out_0 (.A(q_0_2), .X(out_d[0]));
 sg13g2_sdfrbp_1 flop_1_0 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(adc_d[1]), .SCE(tst_scan_en), .Q(q_1_0));
 sg13g2_sdfrbp_1 flop_1_1 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(q_1_0), .SCE(tst_scan_en), .Q(q_1_1));
 sg13g2_sdfrbp_1 flop_1_2 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(q_1_1), .SCE(tst_scan_en), .Q(q_1_2));
 sg13g2_buf_1 out_1 (.A(q_1_2), .X(out_d[1]));
 sg13g2_sdfrbp_1 flop_2_0 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(adc_d[2]), .SCE(tst_scan_en), .Q(q_2_0));
 sg13g2_sdfrbp_1 flop_2_1 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(q_2_0), .SCE(tst_scan_en), .Q(q_2_1));
 sg13g2_sdfrbp_1 flop_2_2 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(q_2_1), .SCE(tst_scan_en), .Q(q_2_2));
 sg13g2_buf_1 out_2 (.A(q_2_2), .X(out_d[2]));
 sg13g2_sdfrbp_1 flop_3_0 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(adc_d[3]), .SCE(tst_scan_en), .Q(q_3_0));
 sg13g2_sdfrbp_1 flop_3_1 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(q_3_0), .SCE(tst_scan_en), .Q(q_3_1));
 sg13g2_sdfrbp_1 flop_3_2 (.CLK(sys_clk), .D(low), .RESET_B(sys_rst_n), .SCD(q_3_1), .SCE(tst_scan_en), .Q(q_3_2));
 sg13g2_buf_1 out_3 (.A(q_3_2), .X(out_d[3]));

 assign out_stb = low;
 assign spi_miso = low;
 assign sts_pps = low;
 assign sts_irq = low;
 assign sts_lock = low;
endmodule
