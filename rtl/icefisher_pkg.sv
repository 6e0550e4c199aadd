// Shared sizes, phase codes and filter coefficients of the receiver.
package icefisher_pkg;

  // SIZING
  localparam int STEER_MULTIPLIERS = 2;
  localparam int STEER_LMS_DELAY = 2;

  // RECEIVE PATH
  localparam int ADC_BITS = 12;
  localparam int SAMPLE_BITS = 16;
  localparam int ACC_BITS = 32;
  localparam int STATIONS = 16;
  localparam int BANKS = 8;
  localparam int WINDOW_POINTS = 128;
  localparam int MAX_WINDOWS = 8;
  localparam int LATE_START = 64;
  localparam int DECIM_FACTOR = 10;
  localparam int DECIM_SHIFT = 15;

`include "icefisher_decim_coef.svh"

  // PHASE CODES
  // Pulse 1 is bit 0, 1 means a negative pulse. The ninth pulse of any group uses the master's ninth.
  localparam logic [8:0] CODE_MASTER_A = 9'b0_1010_1100;
  localparam logic [8:0] CODE_MASTER_B = 9'b1_0000_0110;
  localparam logic [8:0] CODE_SECONDARY_A = 9'b0_0110_0000;
  localparam logic [8:0] CODE_SECONDARY_B = 9'b1_1100_1010;

  // REGISTER MAP
  localparam logic [31:0] CHIP_ID = 32'h1CEF_0001;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h03;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h05;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] ADDR_OVERFLOW_COUNT = 8'h07;
  localparam logic [7:0] ADDR_SKIP_COUNT = 8'h08;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h09;
  localparam logic [7:0] ADDR_PPS_PERIOD = 8'h0A;
  localparam logic [7:0] ADDR_LOCK_MASK = 8'h0B;
  localparam logic [7:0] ADDR_STACK_CYCLES = 8'h0C;
  localparam logic [7:0] ADDR_PPS_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_STATION_BASE = 8'h80;

  localparam int CFG_INDEX_CFG = 0;
  localparam int CFG_INDEX_GRI = 1;
  localparam int CFG_INDEX_OFFSET = 2;
  localparam int CFG_INDEX_SPACING = 3;
  localparam int CFG_INDEX_CONSTRAINT_NS = 4;
  localparam int CFG_INDEX_CONSTRAINT_EW = 5;

  // RESET VALUES
  localparam logic [15:0] RESET_GRI = 16'd39840;
  localparam logic [15:0] RESET_SPACING = 16'd400;
  localparam logic [15:0] RESET_NINTH_SPACING = 16'd800;
  localparam logic [15:0] MIN_SPACING = 16'd128;
  localparam logic [3:0] RESET_PULSES = 4'd8;
  localparam logic [3:0] RESET_STACK_SHIFT = 4'd3;
  localparam logic [3:0] RESET_MU_SHIFT = 4'd6;
  localparam logic [6:0] RESET_TRACK_POINT = 7'd12;
  localparam logic [27:0] RESET_PPS_PERIOD = 28'd133333332;
  localparam logic [15:0] RESET_C0 = 16'd16384;

  // MBIST
  localparam int MACROS = 10;
  localparam logic [63:0] CHECKER_EVEN = 64'h5555_5555_5555_5555;
  localparam logic [63:0] CHECKER_ODD = 64'hAAAA_AAAA_AAAA_AAAA;

endpackage
