// Per-macro BIST collar: registers the March operation at the macro and checks the read data.
module mbist_collar #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mb_bist_en,
  input  logic                 mb_valid,
  input  logic                 mb_write,
  input  logic                 mb_read,
  input  logic [7:0]           mb_addr,
  input  logic                 mb_pattern,
  input  logic                 mb_clear,
  input  logic                 mb_inject,
  input  logic [63:0]          rdata,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [63:0]          bist_din,
  output logic [63:0]          bist_bm,
  output logic                 fail
);

  import icefisher_pkg::*;

  logic in_range;
  logic odd_q;          // pattern word at the macro is 0xAAAA...
  logic check_q;
  logic flip_q;
  logic read_check_q;   // macro reads at the edge after stage 1
  logic read_odd_q;
  logic read_flip_q;
  logic compare_q;      // read-data register holds the word
  logic compare_odd_q;
  logic compare_flip_q;
  logic [63:0] expected;

  // Addresses beyond a small macro are left alone, so it sees its own March.
  assign in_range = (mb_addr >> ADDR_BITS) == 8'd0;

  // STAGE 1: OPERATION AT THE MACRO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      check_q <= 1'b0;
      flip_q <= 1'b0;
    end else begin
      bist_en <= mb_bist_en;
      bist_men <= mb_valid & in_range;
      bist_wen <= mb_write;
      bist_ren <= mb_read;
      check_q <= mb_valid & mb_read & in_range;
      flip_q <= mb_inject;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= mb_addr[ADDR_BITS-1:0];
    odd_q <= mb_pattern ^ mb_addr[0];
  end

  assign bist_din = odd_q ? CHECKER_ODD : CHECKER_EVEN;
  assign bist_bm = {64{1'b1}};

  // STAGES 2 AND 3: FOLLOW THE READ TO THE READ-DATA REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_check_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      read_check_q <= check_q;
      compare_q <= read_check_q;
    end
  end

  always_ff @(posedge clk) begin
    read_odd_q <= odd_q;
    read_flip_q <= flip_q;
    compare_odd_q <= read_odd_q;
    compare_flip_q <= read_flip_q;
  end

  // COMPARE
  assign expected = (compare_odd_q ? CHECKER_ODD : CHECKER_EVEN) ^ {63'd0, compare_flip_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (mb_clear) begin
      fail <= 1'b0;
    end else if (compare_q && rdata != expected) begin
      fail <= 1'b1;
    end
  end

endmodule
