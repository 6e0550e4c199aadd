module out_monitor (
  input wire sys_clk,
  input wire sys_rst_n,
  input wire [3:0] out_d,
  input wire out_stb
);
  import icefisher_tb_pkg::*;

  real period_ns = 7.5;
  real setup_ns = 8.0;
  real hold_ns = 2.0;

  longint cycle = 0;
  always @(posedge sys_clk)
    cycle <= cycle + 1;

  // RECEIVED RECORDS
  logic [63:0] records [$];
  longint start_cycles [$];
  int nibble_count = 0;     // nibbles of the record in progress
  bit in_record = 1'b0;
  bit expect_idle = 1'b0;
  logic [63:0] shift = '0;
  longint current_start = 0;
  int record_count = 0;

  // EXPECTED RECORDS
  logic [63:0] expected [$];
  bit compare = 1'b0;
  int compared = 0;

  // Set by a test that checks the records from then on itself.
  bit compare_paused = 1'b0;

  task automatic expect_records(input logic [63:0] list [$]);
    expected = list;
    compared = 0;
    compare = 1'b1;
  endtask

  function automatic void clear();
    records.delete();
    start_cycles.delete();
    record_count = 0;
    compared = 0;
    compare = 1'b0;
  endfunction

  // RESET
  int reset_edges = 0;
  always @(posedge sys_clk) begin
    if (!sys_rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2 && (out_d !== 4'h0 || out_stb !== 1'b0))
        error($sformatf("out_d = %h, out_stb = %b while sys_rst_n is low; expected 0", out_d, out_stb));
    end else begin
      reset_edges <= 0;
    end
  end

  // A record cut by sys_rst_n is dropped.
  always @(negedge sys_rst_n) begin
    in_record = 1'b0;
    expect_idle = 1'b0;
    nibble_count = 0;
  end

  // STROBE AND DATA TIMING
  realtime data_change = 0.0;
  realtime strobe_rise = 0.0;
  realtime strobe_fall = 0.0;
  bit strobe_seen = 1'b0;
  bit strobe_timing = 1'b0;

  always @(out_d) begin
    if (sys_rst_n && strobe_seen && $realtime - strobe_rise < hold_ns)
      error($sformatf("out_d changed %0.3f ns after the out_stb rising edge; the receiver needs %0.1f ns hold",
                      $realtime - strobe_rise, hold_ns));
    data_change = $realtime;
  end

  always @(negedge out_stb) begin
    if (sys_rst_n && strobe_timing && ($realtime - strobe_rise - 2.0 * period_ns > 0.01
                                       || $realtime - strobe_rise - 2.0 * period_ns < -0.01))
      error($sformatf("out_stb high for %0.3f ns, expected %0.3f ns (sys_clk / 4)", $realtime - strobe_rise,
                      2.0 * period_ns));
    strobe_fall = $realtime;
  end

  always @(posedge sys_rst_n) begin
    strobe_seen = 1'b0;
    strobe_timing = 1'b0;
  end

  // NIBBLES
  always @(posedge out_stb) begin
    if (sys_rst_n) begin
      if (strobe_seen && ($realtime - strobe_rise - 4.0 * period_ns > 0.01
                          || $realtime - strobe_rise - 4.0 * period_ns < -0.01))
        error($sformatf("out_stb period %0.3f ns, expected %0.3f ns (sys_clk / 4)", $realtime - strobe_rise,
                        4.0 * period_ns));
      if (strobe_seen && $realtime - data_change < setup_ns)
        error($sformatf("out_d changed %0.3f ns before the out_stb rising edge; the receiver needs %0.1f ns setup",
                        $realtime - data_change, setup_ns));
      strobe_timing = strobe_seen;
      strobe_seen = 1'b1;
      strobe_rise = $realtime;
      take_nibble(out_d);
    end
  end

  task automatic take_nibble(input logic [3:0] nibble);
    if (in_record) begin
      shift = {shift[59:0], nibble};
      nibble_count++;
      if (nibble_count == 16) begin
        in_record = 1'b0;
        expect_idle = 1'b1;
        finish_record(shift);
      end
    end else if (expect_idle) begin
      expect_idle = 1'b0;
      if (nibble !== 4'h0)
        error($sformatf("out_d = %h after a record, expected the idle nibble 0", nibble));
    end else if (nibble === 4'hA) begin
      in_record = 1'b1;
      nibble_count = 0;
      shift = '0;
      current_start = cycle;
    end else if (nibble !== 4'h0) begin
      error($sformatf("out_d = %h on an idle port, expected 0 or the start nibble A", nibble));
    end
  endtask

  function automatic void finish_record(input logic [63:0] record);
    records.push_back(record);
    start_cycles.push_back(current_start);
    record_count = records.size();
    note($sformatf("record %0d: %016h  %s", records.size() - 1, record, record_text(record)));
    if (record[56] !== 1'b0)
      error($sformatf("record bit 56 is 1, expected 0: %016h", record));
    if (compare && !compare_paused) begin
      if (compared >= expected.size())
        error($sformatf("extra record %016h (%s); only %0d expected", record, record_text(record),
                        expected.size()));
      else if (record !== expected[compared])
        error($sformatf("record %0d mismatch\n  expected %016h  %s\n  seen     %016h  %s", compared,
                        expected[compared], record_text(expected[compared]), record, record_text(record)));
      compared++;
    end
  endfunction

endmodule
