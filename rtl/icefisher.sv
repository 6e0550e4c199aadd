// Chip top level: the pad ring around the receiver core.
module icefisher (
  input  wire        adc_clk,
  input  wire [11:0] adc_d,
  output wire [3:0]  out_d,
  output wire        out_stb,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        sys_clk,
  input  wire        sys_rst_n,
  output wire        sts_pps,
  output wire        sts_irq,
  output wire        sts_lock,
  input  wire        tst_mode,
  input  wire        tst_scan_en
);

  logic        core_adc_clk;
  logic [11:0] core_adc_d;
  logic [3:0]  core_out_d;
  logic        core_out_stb;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_oe;
  logic        core_sys_clk;
  logic        core_sys_rst_n;
  logic        core_sts_pps;
  logic        core_sts_irq;
  logic        core_sts_lock;
  logic        core_tst_mode;
  logic        core_tst_scan_en;

  // PAD NETS OF THE INPUTS
  // The kit's pad pin is an inout, and a simulator lets no cell pin drive an input port, so every
  // input reaches its pad through a net of its own.
  wire        pad_adc_clk;
  wire [11:0] pad_adc_d;
  wire        pad_spi_sclk;
  wire        pad_spi_cs_n;
  wire        pad_spi_mosi;
  wire        pad_sys_clk;
  wire        pad_sys_rst_n;
  wire        pad_tst_mode;
  wire        pad_tst_scan_en;

  assign pad_adc_clk = adc_clk;
  assign pad_adc_d = adc_d;
  assign pad_spi_sclk = spi_sclk;
  assign pad_spi_cs_n = spi_cs_n;
  assign pad_spi_mosi = spi_mosi;
  assign pad_sys_clk = sys_clk;
  assign pad_sys_rst_n = sys_rst_n;
  assign pad_tst_mode = tst_mode;
  assign pad_tst_scan_en = tst_scan_en;

  // The supply pins of the pads are not named here: the flow joins them to the pad ring.

  // SOUTH EDGE, WEST TO EAST
  sg13g2_IOPadIn u_pad_adc_d_0 (
    .pad (pad_adc_d[0]),
    .p2c (core_adc_d[0])
  );

  sg13g2_IOPadIn u_pad_adc_d_1 (
    .pad (pad_adc_d[1]),
    .p2c (core_adc_d[1])
  );

  sg13g2_IOPadIn u_pad_adc_d_2 (
    .pad (pad_adc_d[2]),
    .p2c (core_adc_d[2])
  );

  sg13g2_IOPadIn u_pad_adc_d_3 (
    .pad (pad_adc_d[3]),
    .p2c (core_adc_d[3])
  );

  sg13g2_IOPadIn u_pad_adc_d_4 (
    .pad (pad_adc_d[4]),
    .p2c (core_adc_d[4])
  );

  sg13g2_IOPadIn u_pad_adc_d_5 (
    .pad (pad_adc_d[5]),
    .p2c (core_adc_d[5])
  );

  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (pad_adc_clk),
    .p2c (core_adc_clk)
  );

  sg13g2_IOPadIn u_pad_adc_d_6 (
    .pad (pad_adc_d[6]),
    .p2c (core_adc_d[6])
  );

  sg13g2_IOPadIn u_pad_adc_d_7 (
    .pad (pad_adc_d[7]),
    .p2c (core_adc_d[7])
  );

  sg13g2_IOPadIn u_pad_adc_d_8 (
    .pad (pad_adc_d[8]),
    .p2c (core_adc_d[8])
  );

  sg13g2_IOPadIn u_pad_adc_d_9 (
    .pad (pad_adc_d[9]),
    .p2c (core_adc_d[9])
  );

  sg13g2_IOPadIn u_pad_adc_d_10 (
    .pad (pad_adc_d[10]),
    .p2c (core_adc_d[10])
  );

  sg13g2_IOPadIn u_pad_adc_d_11 (
    .pad (pad_adc_d[11]),
    .p2c (core_adc_d[11])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  sg13g2_IOPadOut30mA u_pad_out_d_0 (
    .pad (out_d[0]),
    .c2p (core_out_d[0])
  );

  sg13g2_IOPadOut30mA u_pad_out_d_1 (
    .pad (out_d[1]),
    .c2p (core_out_d[1])
  );

  sg13g2_IOPadOut30mA u_pad_out_stb (
    .pad (out_stb),
    .c2p (core_out_stb)
  );

  sg13g2_IOPadOut30mA u_pad_out_d_2 (
    .pad (out_d[2]),
    .c2p (core_out_d[2])
  );

  sg13g2_IOPadOut30mA u_pad_out_d_3 (
    .pad (out_d[3]),
    .c2p (core_out_d[3])
  );

  // WEST EDGE
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w3 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // NORTH EDGE
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  sg13g2_IOPadIn u_pad_sys_clk (
    .pad (pad_sys_clk),
    .p2c (core_sys_clk)
  );

  sg13g2_IOPadIn u_pad_sys_rst_n (
    .pad (pad_sys_rst_n),
    .p2c (core_sys_rst_n)
  );

  sg13g2_IOPadIn u_pad_tst_mode (
    .pad (pad_tst_mode),
    .p2c (core_tst_mode)
  );

  sg13g2_IOPadIn u_pad_tst_scan_en (
    .pad (pad_tst_scan_en),
    .p2c (core_tst_scan_en)
  );

  // EAST EDGE
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (pad_spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (pad_spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (pad_spi_mosi),
    .p2c (core_spi_mosi)
  );

  // Driven only inside a frame, so the bus is free while spi_cs_n is high.
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (core_spi_miso),
    .c2p_en (core_spi_miso_oe)
  );

  sg13g2_IOPadOut16mA u_pad_sts_pps (
    .pad (sts_pps),
    .c2p (core_sts_pps)
  );

  sg13g2_IOPadOut16mA u_pad_sts_irq (
    .pad (sts_irq),
    .c2p (core_sts_irq)
  );

  sg13g2_IOPadOut16mA u_pad_sts_lock (
    .pad (sts_lock),
    .c2p (core_sts_lock)
  );

  // CORE
  icefisher_core u_core (
    .sys_clk     (core_sys_clk),
    .sys_rst_n   (core_sys_rst_n),
    .adc_clk     (core_adc_clk),
    .adc_d       (core_adc_d),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_oe (core_spi_miso_oe),
    .out_d       (core_out_d),
    .out_stb     (core_out_stb),
    .sts_pps     (core_sts_pps),
    .sts_irq     (core_sts_irq),
    .sts_lock    (core_sts_lock),
    .tst_mode    (core_tst_mode),
    .tst_scan_en (core_tst_scan_en)
  );

endmodule
