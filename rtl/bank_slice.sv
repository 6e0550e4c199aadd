// One stack bank in its pin channel: SRAM, clock gate, BIST collar, update adder and read bus stage.
module bank_slice
  import icefisher_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   rx_clear,

  // Command from the stack control, registered there
  input  logic                   cmd_select,
  input  logic                   cmd_update,
  input  logic [7:0]             cmd_addr,
  input  logic                   cmd_negate,
  input  logic                   cmd_first,
  input  logic [SAMPLE_BITS-1:0] sample_ns,
  input  logic [SAMPLE_BITS-1:0] sample_ew,
  output logic                   busy,
  output logic                   write_strobe,

  // Read bus, bank 0 first
  input  logic                   bus_in_valid,
  input  logic [63:0]            bus_in_data,
  output logic                   bus_out_valid,
  output logic [63:0]            bus_out_data,

  // MBIST
  input  logic                   mb_bist_en,
  input  logic                   mb_valid,
  input  logic                   mb_write,
  input  logic                   mb_read,
  input  logic [7:0]             mb_addr,
  input  logic                   mb_pattern,
  input  logic                   mb_clear,
  input  logic                   mb_inject,
  output logic                   fail
);

  logic                   gclk;
  logic                   gate_enable;

  // SRAM request registers, the only drivers of the functional pins
  logic                   men_q;
  logic                   wen_q;
  logic                   ren_q;
  logic [7:0]             addr_q;
  logic [63:0]            din_q;
  logic [63:0]            dout;
  logic [63:0]            rdata_q;

  // Pipeline: access (macro cycle), data (dout valid), add (rdata_q valid)
  logic                   access_update_q;
  logic                   access_engine_q;
  logic                   access_negate_q;
  logic                   access_first_q;
  logic                   data_update_q;
  logic                   data_engine_q;
  logic                   data_negate_q;
  logic                   data_first_q;
  logic                   add_update_q;
  logic                   add_engine_q;
  logic                   add_negate_q;
  logic                   add_first_q;
  logic [SAMPLE_BITS-1:0] operand_ns_q;
  logic [SAMPLE_BITS-1:0] operand_ew_q;
  logic [ACC_BITS-1:0]    old_ns;
  logic [ACC_BITS-1:0]    old_ew;
  logic [ACC_BITS-1:0]    sum_ns;
  logic [ACC_BITS-1:0]    sum_ew;

  logic                   bist_en;
  logic                   bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [7:0]             bist_addr;
  logic [63:0]            bist_din;
  logic [63:0]            bist_bm;

  assign busy = men_q | access_update_q | access_engine_q | data_update_q | data_engine_q
              | add_update_q | add_engine_q;
  assign write_strobe = men_q & wen_q;

  // CLOCK GATE
  // MBIST forces the gate on so that rdata_q follows every BIST read.
  assign gate_enable = cmd_select | busy | mb_bist_en;

  clk_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  // REQUEST
  // An update reads at n and writes at n + 3 with the address held in between; the stack
  // control keeps other commands for this bank out of that span.
  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      access_update_q <= 1'b0;
      access_engine_q <= 1'b0;
      data_update_q <= 1'b0;
      data_engine_q <= 1'b0;
      add_update_q <= 1'b0;
      add_engine_q <= 1'b0;
    end else if (rx_clear) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      access_update_q <= 1'b0;
      access_engine_q <= 1'b0;
      data_update_q <= 1'b0;
      data_engine_q <= 1'b0;
      add_update_q <= 1'b0;
      add_engine_q <= 1'b0;
    end else begin
      men_q <= cmd_select | add_update_q;
      ren_q <= cmd_select;
      wen_q <= add_update_q;
      access_update_q <= cmd_select & cmd_update;
      access_engine_q <= cmd_select & ~cmd_update;
      data_update_q <= access_update_q;
      data_engine_q <= access_engine_q;
      add_update_q <= data_update_q;
      add_engine_q <= data_engine_q;
    end

  always_ff @(posedge gclk)
    if (cmd_select)
      addr_q <= cmd_addr;

  // MACRO
  sram_256x64 u_sram (
    .clk      (gclk),
    .men      (men_q),
    .wen      (wen_q),
    .ren      (ren_q),
    .addr     (addr_q),
    .din      (din_q),
    .dout     (dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm)
  );

  // READ DATA AND OPERANDS
  always_ff @(posedge gclk) begin
    rdata_q <= dout;
    access_negate_q <= cmd_negate;
    access_first_q <= cmd_first;
    data_negate_q <= access_negate_q;
    data_first_q <= access_first_q;
    add_negate_q <= data_negate_q;
    add_first_q <= data_first_q;
    operand_ns_q <= sample_ns;
    operand_ew_q <= sample_ew;
  end

  // ADD
  // Negation is the inverted sample plus a carry in. The first window of a group drops the old sum.
  // The sample goes into the operand register as it comes and is inverted here, so that the one
  // sample register of the stack reaches all eight banks over wire alone.
  assign old_ns = add_first_q ? '0 : rdata_q[63:32];
  assign old_ew = add_first_q ? '0 : rdata_q[31:0];
  assign sum_ns = old_ns + ({ACC_BITS{add_negate_q}} ^ ACC_BITS'($signed(operand_ns_q))) + ACC_BITS'(add_negate_q);
  assign sum_ew = old_ew + ({ACC_BITS{add_negate_q}} ^ ACC_BITS'($signed(operand_ew_q))) + ACC_BITS'(add_negate_q);

  always_ff @(posedge gclk)
    din_q <= {sum_ns, sum_ew};

  // READ BUS STAGE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bus_out_valid <= 1'b0;
    else
      bus_out_valid <= (bus_in_valid | add_engine_q) & ~rx_clear;

  always_ff @(posedge clk)
    bus_out_data <= add_engine_q ? rdata_q : bus_in_data;

  // BIST COLLAR
  mbist_collar #(
    .ADDR_BITS(8)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .mb_bist_en(mb_bist_en),
    .mb_valid  (mb_valid),
    .mb_write  (mb_write),
    .mb_read   (mb_read),
    .mb_addr   (mb_addr),
    .mb_pattern(mb_pattern),
    .mb_clear  (mb_clear),
    .mb_inject (mb_inject),
    .rdata     (rdata_q),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .fail      (fail)
  );

endmodule
