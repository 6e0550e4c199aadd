// Unit bench of the MBIST controller with collars on all ten kit SRAM models.
`timescale 1ns/1ps
module mbist_ctrl_tb;

  localparam real HALF = 3.75;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic inject = 1'b0;
  logic [3:0] inject_sel = 4'd0;
  logic sched_idle = 1'b1, stack_idle = 1'b1, steer_idle = 1'b1, track_idle = 1'b1;

  logic mb_bist_en, mb_valid, mb_write, mb_read, mb_pattern, mb_clear, mb_hold, mb_clear_valid;
  logic [7:0] mb_addr;
  logic [9:0] mb_inject, fail;
  logic busy, done, pass;

  // functional ports of the two 64-word slices (8 wmem, 9 tmem)
  logic [1:0] req = 2'b00, write = 2'b00;
  logic [5:0] addr [2];
  logic [63:0] wdata [2];
  logic [63:0] rdata [2];
  logic [1:0] rdata_valid;

  logic stuck_bank3 = 1'b0;
  logic stuck_tmem = 1'b0;
  int errors = 0;
  int clear_valid_pulses = 0;
  int cycle = 0;

  always #(HALF) clk = ~clk;
  always @(posedge clk) cycle++;

  mbist_ctrl dut (
    .clk, .rst_n, .test_enable (1'b0), .start, .inject_sel, .inject, .fail,
    .sched_idle, .stack_idle, .steer_idle, .track_idle,
    .mb_bist_en, .mb_valid, .mb_write, .mb_read, .mb_addr, .mb_pattern, .mb_clear, .mb_inject,
    .mb_hold, .mb_clear_valid, .busy, .done, .pass
  );

  logic [9:0] en_all, men_all, wen_all, ren_all;

  assign en_all[9:8] = {g_slice[1].u_slice.bist_en, g_slice[0].u_slice.bist_en};
  assign men_all[9:8] = {g_slice[1].u_slice.bist_men, g_slice[0].u_slice.bist_men};
  assign wen_all[9:8] = {g_slice[1].u_slice.bist_wen, g_slice[0].u_slice.bist_wen};
  assign ren_all[9:8] = {g_slice[1].u_slice.bist_ren, g_slice[0].u_slice.bist_ren};

  // STACK BANKS: MACRO, COLLAR AND A READ-DATA REGISTER THAT IS ALWAYS ON
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic bist_en, bist_men, bist_wen, bist_ren;
    logic [7:0] bist_addr;
    logic [63:0] bist_din, bist_bm, dout, rdata_q;

    sram_256x64 u_sram (
      .clk, .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (8'd0), .din (64'd0), .dout,
      .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bm
    );

    always_ff @(posedge clk) rdata_q <= dout;

    assign en_all[b] = bist_en;
    assign men_all[b] = bist_men;
    assign wen_all[b] = bist_wen;
    assign ren_all[b] = bist_ren;

    mbist_collar #(.ADDR_BITS (8)) u_collar (
      .clk, .rst_n, .mb_bist_en, .mb_valid, .mb_write, .mb_read, .mb_addr, .mb_pattern, .mb_clear,
      .mb_inject (mb_inject[b]), .rdata (rdata_q),
      .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bm, .fail (fail[b])
    );
  end

  // WMEM AND TMEM SLICES
  for (genvar m = 0; m < 2; m++) begin : g_slice
    mem_slice u_slice (
      .clk, .rst_n, .test_enable (1'b0),
      .mb_bist_en, .mb_valid, .mb_write, .mb_read, .mb_addr, .mb_pattern, .mb_clear,
      .mb_inject (mb_inject[8 + m]), .fail (fail[8 + m]),
      .req (req[m]), .write (write[m]), .addr (addr[m]), .wdata (wdata[m]),
      .rdata (rdata[m]), .rdata_valid (rdata_valid[m])
    );
  end

  // STUCK-AT FAULTS
  // Written after every edge, so the cell reads 1 whatever was stored.
  always @(negedge clk) begin
    if (stuck_bank3)
      g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'd77][40] = 1'b1;
    if (stuck_tmem)
      g_slice[1].u_slice.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[6'd63][0] = 1'b0;
  end

  // SEQUENCING MONITOR
  // Every macro: no access in the cycle before or after its BIST enable changes, and a 64-word
  // macro is never enabled above address 63.
  logic [9:0] en_last, access_last, access_now, en_now;
  logic [9:0] changed_last;
  int bist_writes [10];
  int bist_reads [10];

  assign en_now = en_all;
  assign access_now = men_all | {req, 8'd0};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 10; m++) begin
        if (en_now[m] !== en_last[m] && (access_now[m] || access_last[m])) begin
          $display("ERROR: macro %0d accessed next to a BIST enable change at cycle %0d", m, cycle);
          errors++;
        end
        if (changed_last[m] && access_now[m]) begin
          $display("ERROR: macro %0d accessed in the cycle after its BIST enable changed", m);
          errors++;
        end
      end
      for (int m = 0; m < 10; m++) begin
        if (men_all[m] && wen_all[m]) bist_writes[m]++;
        if (men_all[m] && ren_all[m]) bist_reads[m]++;
      end
      if (dut.mb_valid && dut.mb_addr >= 8'd64 && (g_slice[0].u_slice.u_collar.in_range)) begin
        $display("ERROR: 64-word collar takes address %0d", dut.mb_addr);
        errors++;
      end
      if (mb_clear_valid) clear_valid_pulses++;
    end
    changed_last <= en_now ^ en_last;
    en_last <= en_now;
    access_last <= access_now;
  end

  // FUNCTIONAL ACCESS THROUGH A SLICE
  task automatic slice_write(input int m, input logic [5:0] a, input logic [63:0] d);
    @(negedge clk);
    req[m] = 1'b1;
    write[m] = 1'b1;
    addr[m] = a;
    wdata[m] = d;
    @(negedge clk);
    req[m] = 1'b0;
    write[m] = 1'b0;
  endtask

  // A request in cycle t must give rdata_valid in cycle t+2 and in no other cycle.
  task automatic slice_read(input int m, input logic [5:0] a, input logic [63:0] expected);
    @(negedge clk);
    req[m] = 1'b1;
    write[m] = 1'b0;
    addr[m] = a;
    @(negedge clk);
    req[m] = 1'b0;
    if (rdata_valid[m] !== 1'b0) begin
      $display("ERROR: slice %0d valid one cycle after its request", m);
      errors++;
    end
    @(negedge clk);
    if (rdata_valid[m] !== 1'b1 || rdata[m] !== expected) begin
      $display("ERROR: slice %0d read %h valid %b at %0d, expected %h", m, rdata[m], rdata_valid[m], a, expected);
      errors++;
    end
    @(negedge clk);
    if (rdata_valid[m] !== 1'b0) begin
      $display("ERROR: slice %0d valid for two cycles", m);
      errors++;
    end
  endtask

  task automatic run_mbist(input logic [9:0] expected_fail, input string what);
    int started;
    int previous_pulses;
    previous_pulses = clear_valid_pulses;
    @(negedge clk);
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!mb_hold || !busy) begin
      $display("ERROR: %s: no hold or busy after start", what);
      errors++;
    end
    wait (done === 1'b1);
    $display("%s: %0d cycles from start to done, fail %b", what, cycle - started, fail);
    if (cycle - started > 4000) begin
      $display("ERROR: %s: MBIST took %0d cycles", what, cycle - started);
      errors++;
    end
    if (fail !== expected_fail || pass !== (expected_fail == 10'd0) || busy || mb_hold || mb_bist_en) begin
      $display("ERROR: %s: fail %b pass %b, expected fail %b", what, fail, pass, expected_fail);
      errors++;
    end
    if (clear_valid_pulses != previous_pulses + 1) begin
      $display("ERROR: %s: %0d valid clear pulses", what, clear_valid_pulses - previous_pulses);
      errors++;
    end
  endtask

  initial begin
    addr[0] = 6'd0;
    addr[1] = 6'd0;
    wdata[0] = 64'd0;
    wdata[1] = 64'd0;
    #(31.0);
    rst_n = 1'b1;

    // FUNCTIONAL ACCESS BEFORE MBIST
    for (int m = 0; m < 2; m++) begin
      slice_write(m, 6'd5, 64'h0123_4567_89AB_CDEF + 64'(m));
      slice_write(m, 6'd63, 64'hFEDC_BA98_7654_3210 - 64'(m));
      slice_read(m, 6'd5, 64'h0123_4567_89AB_CDEF + 64'(m));
      slice_read(m, 6'd63, 64'hFEDC_BA98_7654_3210 - 64'(m));
    end

    // ENTRY WAITS FOR THE DRAIN
    stack_idle = 1'b0;
    steer_idle = 1'b0;
    fork
      run_mbist(10'd0, "clean run after drain");
      begin
        repeat (20) @(negedge clk);
        if (mb_bist_en) begin
          $display("ERROR: BIST enabled while the stack is busy");
          errors++;
        end
        stack_idle = 1'b1;
        repeat (5) @(negedge clk);
        steer_idle = 1'b1;
      end
    join
    for (int m = 0; m < 10; m++) begin
      if (bist_writes[m] != (m < 8 ? 1280 : 320) || bist_reads[m] != (m < 8 ? 1280 : 320)) begin
        $display("ERROR: macro %0d saw %0d writes and %0d reads", m, bist_writes[m], bist_reads[m]);
        errors++;
      end
    end

    // FUNCTIONAL ACCESS AFTER MBIST
    slice_write(0, 6'd12, 64'hCAFE_F00D_1234_5678);
    slice_read(0, 6'd12, 64'hCAFE_F00D_1234_5678);
    slice_read(1, 6'd1, 64'hAAAA_AAAA_AAAA_AAAA);

    // INJECTED MISCOMPARE ON WMEM, THEN ON BANK 6
    inject = 1'b1;
    inject_sel = 4'd8;
    run_mbist(10'b01_0000_0000, "inject on wmem");
    inject_sel = 4'd6;
    run_mbist(10'b00_0100_0000, "inject on bank6");
    inject_sel = 4'd12;
    run_mbist(10'd0, "inject on no macro");
    inject = 1'b0;

    // STUCK-AT CELLS IN BANK 3 AND TMEM
    stuck_bank3 = 1'b1;
    stuck_tmem = 1'b1;
    run_mbist(10'b10_0000_1000, "stuck cells");
    stuck_bank3 = 1'b0;
    stuck_tmem = 1'b0;
    run_mbist(10'd0, "clean run after repair");

    // RESET IN THE MIDDLE OF A RUN
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    #(20);
    if (mb_bist_en || mb_hold || busy || done || fail != 10'd0 || en_all != 10'd0) begin
      $display("ERROR: reset leaves MBIST state");
      errors++;
    end
    rst_n = 1'b1;
    slice_write(1, 6'd9, 64'h5A5A_0000_FFFF_1234);
    slice_read(1, 6'd9, 64'h5A5A_0000_FFFF_1234);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(1_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
