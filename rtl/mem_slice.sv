// Pin channel of a 64-word memory: clock gate, SRAM, BIST collar and read-data register.
module mem_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        mb_bist_en,
  input  logic        mb_valid,
  input  logic        mb_write,
  input  logic        mb_read,
  input  logic [7:0]  mb_addr,
  input  logic        mb_pattern,
  input  logic        mb_clear,
  input  logic        mb_inject,
  output logic        fail,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        rdata_valid
);

  logic        gclk;
  logic        read_q;     // macro read at the last edge
  logic [63:0] dout;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  // CLOCK GATE
  // The macro and the read-data register run only for an access, and on every cycle in MBIST.
  clk_gate u_gate (
    .clk         (clk),
    .enable      (req | read_q | mb_bist_en),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // MACRO
  // A request in cycle t is taken by the macro at the end of t, so rdata_valid is high in cycle t+2.
  sram_64x64 u_sram (
    .clk       (gclk),
    .men       (req),
    .wen       (write),
    .ren       (~write),
    .addr      (addr),
    .din       (wdata),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // READ DATA
  always_ff @(posedge gclk) begin
    rdata <= dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      read_q <= req & ~write;
      rdata_valid <= read_q;
    end
  end

  // BIST
  mbist_collar #(
    .ADDR_BITS (6)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .mb_bist_en (mb_bist_en),
    .mb_valid   (mb_valid),
    .mb_write   (mb_write),
    .mb_read    (mb_read),
    .mb_addr    (mb_addr),
    .mb_pattern (mb_pattern),
    .mb_clear   (mb_clear),
    .mb_inject  (mb_inject),
    .rdata      (rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .fail       (fail)
  );

endmodule
