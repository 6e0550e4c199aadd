// Receiver core: every unit of the chip between the pad ring and the memories.
module icefisher_core
  import icefisher_pkg::*;
(
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        adc_clk,
  input  logic [11:0] adc_d,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic [3:0]  out_d,
  output logic        out_stb,
  output logic        sts_pps,
  output logic        sts_irq,
  output logic        sts_lock,
  input  logic        tst_mode,
  input  logic        tst_scan_en
);

  // CLOCKS AND RESETS
  logic adc_clk_muxed;
  logic spi_sclk_muxed;
  logic out_clk;
  logic rst_n;
  logic adc_rst_n;
  logic frame_rst_n;

  // SPI TO REGISTERS
  logic        spi_req;
  logic        spi_wr;
  logic [7:0]  spi_addr;
  logic [31:0] spi_wdata;
  logic        spi_ack;
  logic [31:0] spi_rdata;

  // REGISTER OUTPUTS
  logic                  rx_clear;
  logic [3:0]            stack_shift;
  logic [3:0]            mu_shift;
  logic [6:0]            track_point;
  logic [15:0]           lock_mask;
  logic [64*STATIONS-1:0] constraint_flat;
  logic                  cfg_wr;
  logic [3:0]            cfg_station;
  logic [2:0]            cfg_index;
  logic [31:0]           cfg_data;
  logic [3:0]            cfg_rd_station;
  logic [2:0]            cfg_rd_index;
  logic [31:0]           cfg_rd_data;
  logic                  mbist_start;
  logic                  mbist_inject;
  logic [3:0]            mbist_sel;
  logic [27:0]           pps_period;
  logic [27:0]           pps_count;

  // MBIST
  logic              mb_bist_en;
  logic              mb_valid;
  logic              mb_write;
  logic              mb_read;
  logic [7:0]        mb_addr;
  logic              mb_pattern;
  logic              mb_clear;
  logic [MACROS-1:0] mb_inject;
  logic [MACROS-1:0] mbist_fail;
  logic              mb_hold;
  logic              mb_clear_valid;
  logic              mbist_busy;
  logic              mbist_done;
  logic              mbist_pass;

  // RECEIVE PATH
  logic                   sample_valid;
  logic [ADC_BITS-1:0]    sample_ns;
  logic [ADC_BITS-1:0]    sample_ew;
  logic                   dec_valid;
  logic [SAMPLE_BITS-1:0] dec_ns;
  logic [SAMPLE_BITS-1:0] dec_ew;
  logic                   upd_valid;
  logic [3:0]             upd_station;
  logic [6:0]             upd_point;
  logic                   upd_negate;
  logic                   upd_first;
  logic [SAMPLE_BITS-1:0] upd_ns;
  logic [SAMPLE_BITS-1:0] upd_ew;
  logic                   q_ready;
  logic                   q_valid;
  logic [3:0]             q_station;
  logic                   q_set;
  logic                   q_cfg_new;
  logic [1:0]             q_moved;
  logic [16:0]            q_offset;
  logic                   sched_idle;
  logic                   overflow_event;
  logic                   skip_event;
  logic [STATIONS-1:0]    station_enable;
  logic                   rd_req;
  logic [3:0]             rd_station;
  logic [6:0]             rd_point;
  logic                   rd_ack;
  logic                   rd_data_valid;
  logic [63:0]            rd_data;
  logic                   stack_idle;
  logic [15:0]            stack_cycles_max;

  // ENGINE AND TRACKER
  logic                 wmem_req;
  logic                 wmem_write;
  logic [5:0]           wmem_addr;
  logic [63:0]          wmem_wdata;
  logic [63:0]          wmem_rdata;
  logic                 wmem_rdata_valid;
  logic                 tmem_req;
  logic                 tmem_write;
  logic [5:0]           tmem_addr;
  logic [63:0]          tmem_wdata;
  logic [63:0]          tmem_rdata;
  logic                 tmem_rdata_valid;
  logic                 y_ready;
  logic                 y_valid;
  logic [15:0]          y;
  logic [6:0]           y_point;
  logic [3:0]           y_station;
  logic                 y_set;
  logic                 y_cfg_new;
  logic [1:0]           y_moved;
  logic [16:0]          y_offset;
  logic                 steer_idle;
  logic [STATIONS-1:0]  station_valid;
  logic                 rec_valid;
  logic [63:0]          rec_data;
  logic                 track_done;
  logic [3:0]           track_station;
  logic [1:0]           track_move;
  logic                 track_idle;
  logic                 lock_change;
  logic                 drop_event;

  // TEST
  logic [3:0] scan_out;
  logic [3:0] out_d_functional;

  clocks_resets u_clocks_resets (
    .sys_clk        (sys_clk),
    .adc_clk        (adc_clk),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .sys_rst_n      (sys_rst_n),
    .tst_mode       (tst_mode),
    .adc_clk_muxed  (adc_clk_muxed),
    .spi_sclk_muxed (spi_sclk_muxed),
    .out_clk        (out_clk),
    .rst_n          (rst_n),
    .adc_rst_n      (adc_rst_n),
    .frame_rst_n    (frame_rst_n)
  );

  // HOST INTERFACE
  spi_slave u_spi_slave (
    .spi_sclk    (spi_sclk_muxed),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .frame_rst_n (frame_rst_n),
    .clk         (sys_clk),
    .rst_n       (rst_n),
    .tst_mode    (tst_mode),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .req         (spi_req),
    .wr          (spi_wr),
    .addr        (spi_addr),
    .wdata       (spi_wdata),
    .ack         (spi_ack),
    .rdata       (spi_rdata)
  );

  regs u_regs (
    .clk             (sys_clk),
    .rst_n           (rst_n),
    .spi_req         (spi_req),
    .spi_wr          (spi_wr),
    .spi_addr        (spi_addr),
    .spi_wdata       (spi_wdata),
    .spi_ack         (spi_ack),
    .spi_rdata       (spi_rdata),
    .cfg_wr          (cfg_wr),
    .cfg_station     (cfg_station),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .cfg_rd_station  (cfg_rd_station),
    .cfg_rd_index    (cfg_rd_index),
    .cfg_rd_data     (cfg_rd_data),
    .rx_clear        (rx_clear),
    .stack_shift     (stack_shift),
    .mu_shift        (mu_shift),
    .track_point     (track_point),
    .lock_mask       (lock_mask),
    .constraint_flat (constraint_flat),
    .station_valid   (station_valid),
    .sts_lock        (sts_lock),
    .lock_change     (lock_change),
    .mbist_start     (mbist_start),
    .mbist_inject    (mbist_inject),
    .mbist_sel       (mbist_sel),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_fail      (mbist_fail),
    .mb_hold         (mb_hold),
    .overflow_event  (overflow_event),
    .skip_event      (skip_event),
    .drop_event      (drop_event),
    .stack_cycles    (stack_cycles_max),
    .pps_period      (pps_period),
    .pps_count       (pps_count),
    .sts_irq         (sts_irq)
  );

  pps_gen u_pps_gen (
    .clk    (sys_clk),
    .rst_n  (rst_n),
    .period (pps_period),
    .count  (pps_count),
    .pps    (sts_pps)
  );

  // RECEIVE PATH
  adc_if u_adc_if (
    .adc_clk      (adc_clk_muxed),
    .adc_rst_n    (adc_rst_n),
    .clk          (sys_clk),
    .rst_n        (rst_n),
    .adc_d        (adc_d),
    .sample_valid (sample_valid),
    .sample_ns    (sample_ns),
    .sample_ew    (sample_ew)
  );

  decim u_decim (
    .clk       (sys_clk),
    .rst_n     (rst_n),
    .rx_clear  (rx_clear),
    .in_valid  (sample_valid),
    .in_ns     (sample_ns),
    .in_ew     (sample_ew),
    .dec_valid (dec_valid),
    .dec_ns    (dec_ns),
    .dec_ew    (dec_ew)
  );

  sched u_sched (
    .clk            (sys_clk),
    .rst_n          (rst_n),
    .rx_clear       (rx_clear),
    .mb_hold        (mb_hold),
    .dec_valid      (dec_valid),
    .dec_ns         (dec_ns),
    .dec_ew         (dec_ew),
    .cfg_wr         (cfg_wr),
    .cfg_station    (cfg_station),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .cfg_rd_station (cfg_rd_station),
    .cfg_rd_index   (cfg_rd_index),
    .cfg_rd_data    (cfg_rd_data),
    .track_done     (track_done),
    .track_station  (track_station),
    .track_move     (track_move),
    .upd_valid      (upd_valid),
    .upd_station    (upd_station),
    .upd_point      (upd_point),
    .upd_negate     (upd_negate),
    .upd_first      (upd_first),
    .upd_ns         (upd_ns),
    .upd_ew         (upd_ew),
    .q_ready        (q_ready),
    .q_valid        (q_valid),
    .q_station      (q_station),
    .q_set          (q_set),
    .q_cfg_new      (q_cfg_new),
    .q_moved        (q_moved),
    .q_offset       (q_offset),
    .sched_idle     (sched_idle),
    .overflow_event (overflow_event),
    .skip_event     (skip_event),
    .station_enable (station_enable)
  );

  stack u_stack (
    .clk              (sys_clk),
    .rst_n            (rst_n),
    .test_enable      (tst_scan_en),
    .rx_clear         (rx_clear),
    .mb_bist_en       (mb_bist_en),
    .mb_valid         (mb_valid),
    .mb_write         (mb_write),
    .mb_read          (mb_read),
    .mb_addr          (mb_addr),
    .mb_pattern       (mb_pattern),
    .mb_clear         (mb_clear),
    .mb_inject        (mb_inject[BANKS-1:0]),
    .fail             (mbist_fail[BANKS-1:0]),
    .dec_valid        (dec_valid),
    .upd_valid        (upd_valid),
    .upd_station      (upd_station),
    .upd_point        (upd_point),
    .upd_negate       (upd_negate),
    .upd_first        (upd_first),
    .upd_ns           (upd_ns),
    .upd_ew           (upd_ew),
    .rd_req           (rd_req),
    .rd_station       (rd_station),
    .rd_point         (rd_point),
    .rd_ack           (rd_ack),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .stack_idle       (stack_idle),
    .stack_cycles_max (stack_cycles_max)
  );

  // ENGINE AND TRACKER
  steer u_steer (
    .clk              (sys_clk),
    .rst_n            (rst_n),
    .test_enable      (tst_scan_en),
    .rx_clear         (rx_clear),
    .mb_clear_valid   (mb_clear_valid),
    .stack_shift      (stack_shift),
    .mu_shift         (mu_shift),
    .constraint_flat  (constraint_flat),
    .q_valid          (q_valid),
    .q_station        (q_station),
    .q_set            (q_set),
    .q_cfg_new        (q_cfg_new),
    .q_moved          (q_moved),
    .q_offset         (q_offset),
    .q_ready          (q_ready),
    .rd_req           (rd_req),
    .rd_station       (rd_station),
    .rd_point         (rd_point),
    .rd_ack           (rd_ack),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .wmem_req         (wmem_req),
    .wmem_write       (wmem_write),
    .wmem_addr        (wmem_addr),
    .wmem_wdata       (wmem_wdata),
    .wmem_rdata       (wmem_rdata),
    .wmem_rdata_valid (wmem_rdata_valid),
    .y_ready          (y_ready),
    .y_valid          (y_valid),
    .y                (y),
    .y_point          (y_point),
    .y_station        (y_station),
    .y_set            (y_set),
    .y_cfg_new        (y_cfg_new),
    .y_moved          (y_moved),
    .y_offset         (y_offset),
    .steer_idle       (steer_idle),
    .station_valid    (station_valid)
  );

  mem_slice u_wmem_slice (
    .clk         (sys_clk),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .mb_bist_en  (mb_bist_en),
    .mb_valid    (mb_valid),
    .mb_write    (mb_write),
    .mb_read     (mb_read),
    .mb_addr     (mb_addr),
    .mb_pattern  (mb_pattern),
    .mb_clear    (mb_clear),
    .mb_inject   (mb_inject[8]),
    .fail        (mbist_fail[8]),
    .req         (wmem_req),
    .write       (wmem_write),
    .addr        (wmem_addr),
    .wdata       (wmem_wdata),
    .rdata       (wmem_rdata),
    .rdata_valid (wmem_rdata_valid)
  );

  track u_track (
    .clk              (sys_clk),
    .rst_n            (rst_n),
    .test_enable      (tst_scan_en),
    .rx_clear         (rx_clear),
    .mb_clear_valid   (mb_clear_valid),
    .track_point      (track_point),
    .lock_mask        (lock_mask),
    .y_valid          (y_valid),
    .y                (y),
    .y_point          (y_point),
    .y_station        (y_station),
    .y_set            (y_set),
    .y_cfg_new        (y_cfg_new),
    .y_moved          (y_moved),
    .y_offset         (y_offset),
    .y_ready          (y_ready),
    .tmem_req         (tmem_req),
    .tmem_write       (tmem_write),
    .tmem_addr        (tmem_addr),
    .tmem_wdata       (tmem_wdata),
    .tmem_rdata       (tmem_rdata),
    .tmem_rdata_valid (tmem_rdata_valid),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .track_done       (track_done),
    .track_station    (track_station),
    .track_move       (track_move),
    .track_idle       (track_idle),
    .sts_lock         (sts_lock),
    .lock_change      (lock_change)
  );

  mem_slice u_tmem_slice (
    .clk         (sys_clk),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .mb_bist_en  (mb_bist_en),
    .mb_valid    (mb_valid),
    .mb_write    (mb_write),
    .mb_read     (mb_read),
    .mb_addr     (mb_addr),
    .mb_pattern  (mb_pattern),
    .mb_clear    (mb_clear),
    .mb_inject   (mb_inject[9]),
    .fail        (mbist_fail[9]),
    .req         (tmem_req),
    .write       (tmem_write),
    .addr        (tmem_addr),
    .wdata       (tmem_wdata),
    .rdata       (tmem_rdata),
    .rdata_valid (tmem_rdata_valid)
  );

  // OUTPUT PORT
  out_port u_out_port (
    .clk        (sys_clk),
    .rst_n      (rst_n),
    .rx_clear   (rx_clear),
    .out_clk_in (out_clk),
    .out_rst_n  (rst_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .out_d      (out_d_functional),
    .out_stb    (out_stb),
    .drop_event (drop_event)
  );

  // MBIST
  mbist_ctrl u_mbist_ctrl (
    .clk            (sys_clk),
    .rst_n          (rst_n),
    .test_enable    (tst_scan_en),
    .start          (mbist_start),
    .inject_sel     (mbist_sel),
    .inject         (mbist_inject),
    .fail           (mbist_fail),
    .sched_idle     (sched_idle),
    .stack_idle     (stack_idle),
    .steer_idle     (steer_idle),
    .track_idle     (track_idle),
    .mb_bist_en     (mb_bist_en),
    .mb_valid       (mb_valid),
    .mb_write       (mb_write),
    .mb_read        (mb_read),
    .mb_addr        (mb_addr),
    .mb_pattern     (mb_pattern),
    .mb_clear       (mb_clear),
    .mb_inject      (mb_inject),
    .mb_hold        (mb_hold),
    .mb_clear_valid (mb_clear_valid),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .pass           (mbist_pass)
  );

  // SCAN OUTPUTS
  // Tie cells hold the chain-end nets at 0 so that synthesis keeps them and the out_d mux;
  // the scan flow replaces each tie with the last flop of its chain.
  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_tie
    sg13g2_tielo u_tie (
      .L_LO (scan_out[chain])
    );
  end

  assign out_d = tst_mode ? scan_out : out_d_functional;

endmodule
