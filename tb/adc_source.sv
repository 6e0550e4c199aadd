module adc_source (
  output logic adc_clk,
  output logic [11:0] adc_d
);
  import icefisher_tb_pkg::*;

  localparam int DEPTH = 1 << 19;
  localparam logic [31:0] EMPTY = 32'hFFFF_FFFF;

  // Data changes only outside the valid windows, 30 ns either side of each edge. In between the
  // bus carries random values, so a capture on the wrong edge or at the wrong time is seen.
  real period_ns = 250.0;
  real valid_ns = 30.0;

  logic [31:0] samples [DEPTH];
  int count = 0;            // pairs in the stream
  int limit = 0;            // pairs to drive
  int next_pair = 0;        // next stream pair to drive
  int mode = ADC_STOPPED;
  int pairs_driven = 0;     // pairs in any mode since time 0
  int stream_falls = 0;     // stream pairs whose falling edge has passed
  bit stream_done = 1'b0;
  bit cycle_active = 1'b0;

  initial begin
    adc_clk = 1'b0;
    adc_d = '0;
  end

  // STREAM FILE
  // The first line holds the pair number at which driving starts, and the pairs follow it.
  task automatic load(input string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      error($sformatf("cannot read %s", file));
      count = 0;
      return;
    end
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++)
      samples[i] = EMPTY;
    $readmemh(file, samples);
    count = 0;
    while (count < DEPTH && samples[count] != EMPTY)
      count++;
    if (count < 2)
      error($sformatf("%s holds no ADC pairs", file));
    else if (samples[0] != 0)
      error($sformatf("%s starts at pair %0d, the bench drives from pair 0", file, samples[0]));
    count = count - 1;
    note($sformatf("%s: %0d ADC pairs (%0d decimated samples)", file, count, count / 10));
  endtask

  // STREAM MADE BY A TEST
  function automatic void clear_stream(input int pairs);
    samples[0] = 32'h0;
    for (int i = 1; i <= pairs; i++)
      samples[i] = 32'h0;
    samples[pairs + 1] = EMPTY;
    count = pairs;
  endfunction

  function automatic void set_pair(input int index, input logic [11:0] ns, input logic [11:0] ew);
    samples[index + 1] = {8'h00, ns, ew};
  endfunction

  // CONTROL
  task automatic start_stream(input int pairs);
    next_pair = 0;
    stream_falls = 0;
    limit = pairs;
    stream_done = 1'b0;
    mode = ADC_STREAM;
  endtask

  task automatic run_random();
    mode = ADC_RANDOM;
  endtask

  task automatic run_quiet();
    mode = ADC_QUIET;
  endtask

  // Stops after the cycle in progress, with adc_clk low.
  task automatic stop();
    mode = ADC_STOPPED;
    wait (!cycle_active);
  endtask

  // CLOCK AND DATA
  task automatic drive_cycle(input logic [11:0] ns, input logic [11:0] ew, input bit stream);
    real junk_ns;
    junk_ns = period_ns / 2.0 - 2.0 * valid_ns;
    adc_d = ns;
    #(valid_ns);
    adc_clk = 1'b1;
    #(valid_ns);
    adc_d = 12'(random32());
    #(junk_ns);
    adc_d = ew;
    #(valid_ns);
    adc_clk = 1'b0;
    if (stream)
      stream_falls++;
    #(valid_ns);
    adc_d = 12'(random32());
    #(junk_ns);
  endtask

  initial begin
    forever begin
      wait (mode != ADC_STOPPED);
      cycle_active = 1'b1;
      if (mode == ADC_STREAM) begin
        logic [23:0] pair;
        bit last;
        pair = samples[next_pair + 1][23:0];
        next_pair++;
        last = (next_pair >= limit);
        if (last)
          mode = ADC_STOPPED;
        drive_cycle(pair[23:12], pair[11:0], 1'b1);
        if (last)
          stream_done = 1'b1;
      end else if (mode == ADC_RANDOM) begin
        drive_cycle(12'(random32()), 12'(random32()), 1'b0);
      end else begin
        drive_cycle(12'h000, 12'h000, 1'b0);
      end
      pairs_driven++;
      if (mode == ADC_STOPPED)
        adc_d = '0;
      cycle_active = 1'b0;
    end
  end

endmodule
