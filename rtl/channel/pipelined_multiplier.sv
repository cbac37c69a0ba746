// Two-stage multiplier

module pipelined_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter int PRODUCT_WIDTH = 32,
  parameter int DROP_BITS = 0
) (
  input  logic                                      clk,
  input  logic signed [A_WIDTH-1:0]                 a,
  input  logic [B_WIDTH-1:0]                        b,
  input  logic signed [PRODUCT_WIDTH-1:0]           addend,
  output logic signed [PRODUCT_WIDTH-DROP_BITS-1:0] product
);

  localparam int HIGH_BITS = B_WIDTH - 8;
  localparam int LOW_WIDTH = (A_WIDTH + 8 < PRODUCT_WIDTH) ? A_WIDTH + 8 : PRODUCT_WIDTH;
  localparam int HIGH_WIDTH = (A_WIDTH + HIGH_BITS < PRODUCT_WIDTH - 8) ? A_WIDTH + HIGH_BITS : PRODUCT_WIDTH - 8;

  logic signed [8:0]            b_low;
  logic signed [HIGH_BITS:0]    b_high;
  logic signed [LOW_WIDTH-1:0]  partial_low;
  logic signed [HIGH_WIDTH-1:0] partial_high;
  logic [PRODUCT_WIDTH-1:0] low_extended;
  logic [PRODUCT_WIDTH-1:0] high_shifted;
  logic [PRODUCT_WIDTH-1:0] sum_bits;
  logic [PRODUCT_WIDTH-1:0] carry_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign b_low = $signed({1'b0, b[7:0]});
  assign b_high = $signed({B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:8]});

  // Form partial products
  always_ff @(posedge clk) begin
    partial_low  <= LOW_WIDTH'(a * b_low);
    partial_high <= HIGH_WIDTH'(a * b_high);
  end

  // Add partial products and addend through one carry-save layer, keeping the upper bits
  assign low_extended = PRODUCT_WIDTH'(partial_low);
  assign high_shifted = PRODUCT_WIDTH'(partial_high) << 8;
  assign sum_bits = low_extended ^ high_shifted ^ addend;
  assign carry_bits = ((low_extended & high_shifted) | (low_extended & addend) | (high_shifted & addend)) << 1;
  assign sum = sum_bits + carry_bits;

  always_ff @(posedge clk) begin
    product <= sum[PRODUCT_WIDTH-1:DROP_BITS];
  end

endmodule
