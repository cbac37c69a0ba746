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
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_WIDTH-1:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign b_low = $signed({1'b0, b[7:0]});
  assign b_high = $signed({B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:8]});

  // Form partial products
  always_ff @(posedge clk) begin
    partial_low  <= LOW_WIDTH'(a * b_low);
    partial_high <= HIGH_WIDTH'(a * b_high);
  end

  // Add partial products and addend, keeping the upper bits
  assign sum = PRODUCT_WIDTH'(partial_low) + (PRODUCT_WIDTH'(partial_high) <<< 8) + addend;

  always_ff @(posedge clk) begin
    product <= sum[PRODUCT_WIDTH-1:DROP_BITS];
  end

endmodule
