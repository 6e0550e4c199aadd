module icefisher_tb;
  import icefisher_tb_pkg::*;
  import icefisher_pkg::STEER_MULTIPLIERS;
  import icefisher_pkg::DECIM_TAPS;
  import icefisher_pkg::decim_coef;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_MBIST_CTRL = 8'h03;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h05;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] REG_OVERFLOW_COUNT = 8'h07;
  localparam logic [7:0] REG_SKIP_COUNT = 8'h08;
  localparam logic [7:0] REG_DROP_COUNT = 8'h09;
  localparam logic [7:0] REG_PPS_PERIOD = 8'h0A;
  localparam logic [7:0] REG_LOCK_MASK = 8'h0B;
  localparam logic [7:0] REG_STACK_CYCLES = 8'h0C;
  localparam logic [7:0] REG_PPS_COUNT = 8'h0D;
  localparam logic [7:0] REG_STATION = 8'h80;

  localparam logic [31:0] CHIP_ID = 32'h1CEF_0001;
  localparam logic [31:0] CTRL_RESET = 32'h000C_0630;
  localparam logic [31:0] CTRL_MASK = 32'h007F_0FF3;
  localparam logic [31:0] PPS_PERIOD_RESET = 32'd133333332;
  localparam logic [31:0] CFG_RESET = 32'h0000_0080;
  localparam logic [31:0] GRI_RESET = 32'd39840;
  localparam logic [31:0] SPACING_RESET = {16'd800, 16'd400};
  localparam logic [31:0] CONSTRAINT_NS_RESET = 32'h0000_4000;

  localparam int IRQ_OVERFLOW = 0;
  localparam int IRQ_SKIP = 1;
  localparam int IRQ_RECORD_DROP = 2;
  localparam int IRQ_MBIST_DONE = 3;
  localparam int IRQ_LOCK_CHANGE = 4;

  localparam logic [7:0] UNLISTED [6] = '{8'h0E, 8'h0F, 8'h10, 8'h21, 8'h41, 8'h7F};

  localparam int MBIST_LIMIT = 4000;
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam int SAMPLE_CYCLES = 333;

  // PORTS
  logic sys_clk = 1'b0;
  logic sys_rst_n = 1'b0;
  logic tst_mode = 1'b0;
  logic tst_scan_en = 1'b0;
  wire adc_clk;
  wire [11:0] adc_d;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire miso_probe;
  wire [3:0] out_d;
  wire out_stb;
  wire sts_pps;
  wire sts_irq;
  wire sts_lock;

  icefisher dut (
    .sys_clk(sys_clk),
    .sys_rst_n(sys_rst_n),
    .adc_clk(adc_clk),
    .adc_d(adc_d),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .out_d(out_d),
    .out_stb(out_stb),
    .sts_pps(sts_pps),
    .sts_irq(sts_irq),
    .sts_lock(sts_lock),
    .tst_mode(tst_mode),
    .tst_scan_en(tst_scan_en)
  );

  adc_source u_adc (
    .adc_clk(adc_clk),
    .adc_d(adc_d)
  );

  spi_master u_spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .miso_probe(miso_probe)
  );

  // Weak, so that it only shows on MISO while the chip leaves the pin undriven. It stands here
  // because a weak driver inside a submodule is not resolved against the pad in Verilator.
  assign (weak0, weak1) spi_miso = miso_probe;

  out_monitor u_out (
    .sys_clk(sys_clk),
    .sys_rst_n(sys_rst_n),
    .out_d(out_d),
    .out_stb(out_stb)
  );

  // LOOP BOUNDS
  // Variables, not constants, so that Verilator keeps these loops rolled: unrolled, the register
  // accesses inside them multiply the C++ that the bench compiles to.
  int stations = 16;
  int station_words = 6;
  int config_words = 4;
  int macros = 10;
  int code_sets = 2;
  int sweep_cycles = 14;
  int unlisted_count = 6;
  int write_cut_count = 7;
  int read_cut_count = 5;

  // SETTINGS
  real period_ns = 7.5;
  string test_name = "workload";
  string case_root = "tests/cases";
  string short_case = "workload";
  int short_pairs = 1600;            // the workload's first round of eight groups
  string traffic_case = "workload";
  int unsigned seed = 1;
  real watchdog_ns = 1.0e7;

  // SYS_CLK
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      sys_clk = ~sys_clk;
    end
  end

  always @(posedge sys_clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(input longint count);
    if (count > 0)
      #(period_ns * count);
  endtask

  // WATCHDOG
  // 10 ms covers every test; a case play moves the limit on if its stream needs more.
  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        error($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  task automatic extend_watchdog(input real more_ns);
    if ($realtime + more_ns > watchdog_ns)
      watchdog_ns = $realtime + more_ns;
  endtask

  // STATUS OUTPUTS IN RESET
  int reset_edges = 0;
  always @(posedge sys_clk) begin
    if (!sys_rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2 && {sts_pps, sts_irq, sts_lock} !== 3'b000)
        error($sformatf("sts_pps, sts_irq, sts_lock = %b%b%b while sys_rst_n is low; expected 000", sts_pps,
                        sts_irq, sts_lock));
    end else begin
      reset_edges <= 0;
    end
  end

  // 1PPS
  // PPS_PERIOD + 1 cycles from rise to rise, high for the first 2^20 cycles of each period.
  longint pps_period = longint'(PPS_PERIOD_RESET) + 1;
  longint pps_rise = -1;

  always @(posedge sts_pps) begin
    if (sys_rst_n) begin
      if (pps_rise >= 0 && cycle - pps_rise != pps_period)
        error($sformatf("sts_pps rose %0d cycles after the previous rise, expected %0d", cycle - pps_rise, pps_period));
      pps_rise = cycle;
    end
  end

  always @(negedge sts_pps) begin
    if (sys_rst_n && pps_rise >= 0) begin
      longint high;
      high = (pps_period < (longint'(1) << 20)) ? pps_period : (longint'(1) << 20);
      if (cycle - pps_rise != high)
        error($sformatf("sts_pps high for %0d cycles, expected %0d", cycle - pps_rise, high));
    end
  end

  // The counter runs from the release of sys_rst_n; PPS_COUNT read in a frame must lie between the
  // cycles elapsed at the frame's start and at its end.
  longint release_cycle = 0;

  always @(posedge sys_rst_n)
    release_cycle = cycle;

  task automatic check_pps_count(input string what);
    logic [31:0] data;
    longint first;
    first = cycle - release_cycle;
    read_register(REG_PPS_COUNT, data);
    if (cycle - release_cycle < pps_period
        && (longint'(data) + 8 < first || longint'(data) > cycle - release_cycle || data[31:28] != 0))
      error($sformatf("%s: PPS_COUNT = %0d, expected between %0d and %0d cycles after the reset", what, data,
                      first - 8, cycle - release_cycle));
  endtask

  always @(negedge sys_rst_n) begin
    pps_rise = -1;
    pps_period = longint'(PPS_PERIOD_RESET) + 1;
  end

  // HOST SIDE COPY OF THE WRITTEN REGISTERS
  logic [31:0] written_irq_enable = '0;
  logic [15:0] written_lock_mask = '0;
  logic [31:0] written_ctrl = CTRL_RESET;

  function automatic void host_wrote(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_IRQ_ENABLE: written_irq_enable = data & 32'h1F;
      REG_LOCK_MASK: written_lock_mask = data[15:0];
      REG_CTRL: written_ctrl = data & CTRL_MASK;
      REG_PPS_PERIOD: pps_period = longint'(data[27:0]) + 1;
      default: ;
    endcase
  endfunction

  function automatic void host_reset();
    written_irq_enable = '0;
    written_lock_mask = '0;
    written_ctrl = CTRL_RESET;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    u_spi.write(address, data);
    host_wrote(address, data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    u_spi.read(address, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    u_spi.read(address, data);
    if (data !== expected)
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // LOCK TRACKING
  // sts_lock follows from the locked bits of the records seen so far and LOCK_MASK.
  bit lock_checking = 1'b0;
  logic [15:0] record_locked = '0;
  bit predicted_lock = 1'b0;
  int predicted_lock_changes = 0;
  int lock_changes = 0;

  always @(sts_lock) begin
    if (sys_rst_n)
      lock_changes++;
  end

  function automatic void clear_lock_tracking();
    record_locked = '0;
    predicted_lock = 1'b0;
    predicted_lock_changes = 0;
    lock_changes = 0;
  endfunction

  function automatic bit lock_prediction();
    return written_lock_mask != 0 && (written_lock_mask & ~record_locked) == 0;
  endfunction

  always @(u_out.record_count) begin
    if (u_out.record_count > 0) begin
      logic [63:0] record;
      bit predicted;
      record = u_out.records[u_out.record_count - 1];
      record_locked[record[63:60]] = record[58];
      predicted = lock_prediction();
      if (predicted != predicted_lock)
        predicted_lock_changes++;
      predicted_lock = predicted;
      if (lock_checking && sts_lock !== predicted)
        error($sformatf("sts_lock = %b after record %0d, expected %b (LOCK_MASK 0x%04h, locked stations 0x%04h)",
                        sts_lock, u_out.record_count - 1, predicted, written_lock_mask, record_locked));
    end
  end

  // CASE FILES
  // regs.hex lines before the first FE line are written after reset; a line FE (address) with an
  // ADC pair number holds the writes that follow until the stream reaches that pair.
  localparam logic [7:0] WAIT_ADDRESS = 8'hFE;

  logic [39:0] regs_list [4096];
  int regs_count = 0;
  int initial_count = 0;
  logic [63:0] record_list [65536];
  logic [63:0] expected_records [$];
  logic [15:0] case_stations = '0;

  function automatic bit readable(input string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    longint count;
    folder = {case_root, "/", name};
    regs_count = 0;
    expected_records.delete();
    case_stations = '0;
    if (!readable({folder, "/regs.hex"}) || !readable({folder, "/adc.hex"}) || !readable({folder, "/records.hex"})) begin
      error($sformatf("case %s is missing regs.hex, adc.hex or records.hex", folder));
      finish_run();
    end
    for (int i = 0; i < 4096; i++)
      regs_list[i] = '0;
    $readmemh({folder, "/regs.hex"}, regs_list);
    while (regs_count < 4096 && regs_list[regs_count] !== 40'hFF_FFFF_FFFF)
      regs_count++;
    if (regs_count == 4096)
      error($sformatf("%s/regs.hex has no end line FFFFFFFFFF", folder));
    initial_count = regs_count;
    for (int i = regs_count - 1; i >= 0; i--)
      if (regs_list[i][39:32] == WAIT_ADDRESS)
        initial_count = i;
    for (int i = 0; i < initial_count; i++) begin
      logic [7:0] address;
      address = regs_list[i][39:32];
      if (address >= REG_STATION && address[2:0] == 3'd0)
        case_stations[address[6:3]] = regs_list[i][0];
    end
    cache_configuration();
    u_adc.load({folder, "/adc.hex"});
    for (int i = 0; i < 65536; i++)
      record_list[i] = '0;
    $readmemh({folder, "/records.hex"}, record_list);
    count = longint'(record_list[0]);
    if (count > 65535) begin
      error($sformatf("%s/records.hex announces %0d records", folder, count));
      count = 0;
    end
    for (int i = 1; i <= count; i++)
      expected_records.push_back(record_list[i]);
    note($sformatf("case %s: %0d register writes (%0d timed), %0d expected records, stations 0x%04h", name,
                   initial_count, regs_count - initial_count, count, case_stations));
  endtask

  task automatic apply_regs();
    for (int i = 0; i < initial_count; i++)
      write_register(regs_list[i][39:32], regs_list[i][31:0]);
  endtask

  // Runs beside the stream: each group of timed writes starts after the falling edge of its pair.
  task automatic timed_writes();
    for (int i = initial_count; i < regs_count; i++) begin
      if (regs_list[i][39:32] == WAIT_ADDRESS) begin
        wait (u_adc.stream_falls > int'(regs_list[i][31:0]) || u_adc.stream_done);
        note($sformatf("timed writes after ADC pair %0d", u_adc.stream_falls - 1));
      end else begin
        write_register(regs_list[i][39:32], regs_list[i][31:0]);
      end
    end
  endtask

  // The records of groups that end before a cut of the stream, from the initial configuration:
  // enough for a prefix of a case without skips, overflows or timed writes.
  function automatic int records_before(input int cut_sample);
    int total;
    total = 0;
    for (int s = 0; s < stations; s++)
      if (case_stations[s])
        for (int sample = 0; sample < cut_sample; sample++)
          if (group_starts(s, sample) && sample + group_length(s) < cut_sample)
            total++;
    return total;
  endfunction

  // The end of the first group of a station that starts after a sample.
  function automatic int group_end_after(input int station, input int sample);
    for (int start = sample + 1; start < sample + 2 * 65536; start++)
      if (group_starts(station, start))
        return start + group_length(station);
    return sample;
  endfunction

  function automatic logic [31:0] station_word(input int station, input int index, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < initial_count; i++)
      if (regs_list[i][39:32] == REG_STATION + 8'(8 * station + index))
        value = regs_list[i][31:0];
    return value;
  endfunction

  // Initial configuration of each station, from the case's writes.
  int case_gri [16];
  int case_offset [16];
  int case_pulses [16];
  int case_window [16][9];    // samples from the group start to window j
  int case_length [16];

  function automatic void cache_configuration();
    for (int s = 0; s < stations; s++) begin
      logic [31:0] cfg;
      logic [31:0] spacing;
      cfg = station_word(s, 0, CFG_RESET);
      spacing = station_word(s, 3, SPACING_RESET);
      case_pulses[s] = cfg[7:4] == 0 ? 1 : (cfg[7:4] > 9 ? 9 : int'(cfg[7:4]));
      case_gri[s] = int'(station_word(s, 1, GRI_RESET) & 32'hFFFF);
      case_offset[s] = int'(station_word(s, 2, 32'h0) & 32'h1FFFF);
      for (int j = 0; j < 9; j++)
        case_window[s][j] = j < 8 ? j * spacing_of(spacing[15:0]) : 7 * spacing_of(spacing[15:0]) + spacing_of(spacing[31:16]);
      case_length[s] = case_window[s][case_pulses[s] - 1] + 127;
    end
  endfunction

  function automatic bit group_starts(input int station, input int sample);
    int gri;
    gri = case_gri[station];
    if (gri == 0)
      return 1'b0;
    return sample % (2 * gri) == case_offset[station] || sample % (2 * gri) == (case_offset[station] + gri) % (2 * gri);
  endfunction

  function automatic int group_length(input int station);
    return case_length[station];
  endfunction

  function automatic int spacing_of(input logic [15:0] value);
    return value < 16'd128 ? 128 : int'(value);
  endfunction

  // CHIP RESET
  // sys_rst_n low for low_ns with adc_clk running, released with spi_cs_n high; the ADC keeps its
  // mode, so a test decides whether traffic goes on.
  task automatic chip_reset(input real low_ns);
    sys_rst_n = 1'b0;
    host_reset();
    if (u_adc.mode == ADC_STOPPED)
      u_adc.run_quiet();
    #(low_ns);
    wait (spi_cs_n === 1'b1);
    sys_rst_n = 1'b1;
  endtask

  // Power-up style start: reset at the minimum length, four more adc_clk cycles so that the adc_clk
  // domain leaves reset, then the ADC stops until a case stream starts.
  task automatic start_chip();
    u_adc.run_quiet();
    chip_reset(1000.0);
    #(4 * 250.0);
    u_adc.stop();
  endtask

  // CASE PLAY
  // The ADC stream starts 200 cycles after the last register write, and its first pair is x[0].
  // With a pair limit the stream stops there and only the records of the groups ended by then are
  // expected.
  int expected_count = 0;

  // sts_lock requires the stations that lock somewhere in the model's records, so that it rises
  // where a case allows; otherwise every station of the case.
  function automatic logic [15:0] lock_mask_choice();
    logic [15:0] mask;
    mask = '0;
    foreach (expected_records[i])
      if (expected_records[i][58])
        mask[expected_records[i][63:60]] = 1'b1;
    return mask != 0 ? mask : case_stations;
  endfunction

  task automatic play_case(input bit compare, input int pair_limit);
    real stream_ns;
    int pairs;
    pairs = (pair_limit > 0 && pair_limit < u_adc.count) ? pair_limit : u_adc.count;
    stream_ns = pairs * 250.0;
    extend_watchdog(initial_count * 6000.0 + stream_ns + 1.0e6);
    clear_lock_tracking();
    write_register(REG_IRQ_ENABLE, 32'h1F);
    write_register(REG_LOCK_MASK, {16'h0, lock_mask_choice()});
    apply_regs();
    wait_cycles(200 + random_range(0, 7));
    #(0.001 * random_range(0, 7499));
    u_out.clear();
    expected_count = pairs < u_adc.count ? records_before((pairs - 9) / 10) : expected_records.size();
    if (compare) begin
      logic [63:0] prefix [$];
      for (int i = 0; i < expected_count; i++)
        prefix.push_back(expected_records[i]);
      u_out.expect_records(prefix);
    end
    u_adc.start_stream(pairs);
    fork
      timed_writes();
    join_none
  endtask

  task automatic wait_stream_end();
    wait (u_adc.stream_done);
  endtask

  // Waits until count records have arrived or limit cycles have passed.
  task automatic wait_records(input int count, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_out.record_count < count && cycle < deadline)
      wait_cycles(64);
  endtask

  task automatic finish_case(input string name);
    wait_stream_end();
    wait_records(expected_count, 20000);
    wait_cycles(3000);
    if (u_out.compared != expected_count || u_out.record_count != expected_count)
      error($sformatf("case %s: %0d records arrived, %0d expected", name, u_out.record_count, expected_count));
    else
      note($sformatf("case %s: all %0d records match", name, u_out.compared));
  endtask

  // Counters, interrupt and lock after a case: each IRQ_STATUS bit agrees with its counter and
  // sts_irq with the enabled bits.
  task automatic case_register_checks(input string name, output logic [31:0] overflow_count,
                                      output logic [31:0] skip_count);
    logic [31:0] irq_status;
    logic [31:0] drop_count;
    logic [31:0] status;
    read_register(REG_OVERFLOW_COUNT, overflow_count);
    read_register(REG_SKIP_COUNT, skip_count);
    read_register(REG_DROP_COUNT, drop_count);
    read_register(REG_IRQ_STATUS, irq_status);
    read_register(REG_STATUS, status);
    note($sformatf("case %s: OVERFLOW_COUNT %0d, SKIP_COUNT %0d, DROP_COUNT %0d, IRQ_STATUS 0x%02h, STATUS 0x%08h",
                   name, overflow_count, skip_count, drop_count, irq_status, status));
    check($sformatf("case %s DROP_COUNT", name), drop_count, 0);
    check($sformatf("case %s IRQ_STATUS.OVERFLOW against OVERFLOW_COUNT", name), irq_status[IRQ_OVERFLOW],
          overflow_count != 0);
    check($sformatf("case %s IRQ_STATUS.SKIP against SKIP_COUNT", name), irq_status[IRQ_SKIP], skip_count != 0);
    check($sformatf("case %s IRQ_STATUS.RECORD_DROP", name), irq_status[IRQ_RECORD_DROP], 0);
    check($sformatf("case %s IRQ_STATUS.MBIST_DONE", name), irq_status[IRQ_MBIST_DONE], 0);
    check($sformatf("case %s IRQ_STATUS.LOCK_CHANGE against sts_lock changes", name), irq_status[IRQ_LOCK_CHANGE],
          lock_changes != 0);
    check($sformatf("case %s sts_irq", name), sts_irq, |(irq_status[4:0] & written_irq_enable[4:0]));
    check($sformatf("case %s STATUS MBIST bits", name), status[2:0], 0);
    check($sformatf("case %s STATUS.LOCK against sts_lock", name), status[3], sts_lock);
    check($sformatf("case %s sts_lock against the records' locked bits", name), sts_lock, lock_prediction());
    check($sformatf("case %s sts_lock changes", name), lock_changes, predicted_lock_changes);
    check_pps_count($sformatf("case %s", name));
  endtask

  // STATION PASS INTERVAL
  // Records of back-to-back passes leave the port at the pass interval, because a record takes only
  // 72 cycles on the pins. A burst is a run of records less than 2,000 cycles apart, far below one
  // 128-point window (42,667 cycles); the figure is the mean start-to-start interval of the longest.
  function automatic void station_pass_figure();
    int best_first;
    int best_length;
    int first;
    best_first = 0;
    best_length = 0;
    first = 0;
    for (int i = 1; i <= u_out.record_count; i++) begin
      if (i == u_out.record_count || u_out.start_cycles[i] - u_out.start_cycles[i - 1] >= 2000) begin
        if (i - first > best_length) begin
          best_length = i - first;
          best_first = first;
        end
        first = i;
      end
    end
    if (best_length < 2) begin
      error("no two records left back to back, so the station pass interval was not measured");
      return;
    end
    begin
      longint span;
      span = u_out.start_cycles[best_first + best_length - 1] - u_out.start_cycles[best_first];
      note($sformatf("longest burst: %0d records from record %0d over %0d cycles", best_length, best_first, span));
      $display("FIGURE station_pass_cycles %0d", (span + (best_length - 1) / 2) / (best_length - 1));
    end
  endfunction

  task automatic clear_irq(input logic [31:0] bits);
    write_register(REG_IRQ_STATUS, bits);
  endtask

  // TESTS
  `include "icefisher_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    u_out.period_ns = period_ns;
    note($sformatf("test %s, seed %0d, sys_clk %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_traffic": test_mbist_traffic();
      "spi": test_spi();
      "resets": test_resets();
      "overlap9": test_overlap9();
      "drift": test_model_case("drift");
      "ninth_pulse": test_model_case("ninth_pulse");
      "queue_race": test_queue_race();
      "cfg_midgroup": test_model_case("cfg_midgroup");
      "quadrature": test_quadrature();
      "offset_boundary": test_offset_boundary();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
