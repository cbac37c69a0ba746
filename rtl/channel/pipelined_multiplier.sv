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

  logic [PRODUCT_WIDTH-1:0] tree_sum;
  logic [PRODUCT_WIDTH-1:0] tree_carry;
  logic [PRODUCT_WIDTH-1:0] partial_sum;
  logic [PRODUCT_WIDTH-1:0] partial_carry;
  logic [PRODUCT_WIDTH-1:0] sum_bits;
  logic [PRODUCT_WIDTH-1:0] carry_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reduce the partial products to a carry-save pair
  // The pair is registered ahead of any carry chain, which leaves the first
  // stage with the reduction tree alone.
  product_tree #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .B_SIGNED(B_SIGNED),
    .WIDTH   (PRODUCT_WIDTH)
  ) u_tree (
    .a    (a),
    .b    (b),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // Add the pair and the addend through one carry-save layer, keeping the upper bits
  assign sum_bits = partial_sum ^ partial_carry ^ addend;
  assign carry_bits = ((partial_sum & partial_carry) | (partial_sum & addend) | (partial_carry & addend)) << 1;
  assign sum = sum_bits + carry_bits;

  always_ff @(posedge clk) begin
    product <= sum[PRODUCT_WIDTH-1:DROP_BITS];
  end

endmodule
