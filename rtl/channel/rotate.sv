// Gain and rotation

module rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               datapath_enable,

  // Blended I, then Q a cycle later
  input  logic signed [15:0] blend_value,
  input  logic [15:0]        gain,

  // Phase, ten cycles after the blended I
  input  logic               phase_valid,
  input  logic               phase_last,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] sine_negated,

  // Rotated I, then Q a cycle later
  output logic               rotate_valid,
  output logic               rotate_last,
  output logic signed [15:0] rotate_value
);

  import ssp_pkg::saturate16;

  // Gain takes three stages, so hold it seven more to meet the phase
  localparam int HOLD_STAGES = 7;

  logic gated_clk;
  logic signed [31:0] gain_product;
  logic signed [HOLD_STAGES:0][15:0] gained;
  logic signed [15:0] cosine_operand;
  logic signed [15:0] sine_operand;
  logic signed [31:0] real_sum;
  logic signed [31:0] imaginary_sum;
  logic signed [15:0] held_q;
  logic [3:0] valid_stage;
  logic [3:0] last_stage;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Gain, I then Q
  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b0),
    .PRODUCT_WIDTH(32)
  ) u_gain (
    .clk    (gated_clk),
    .a      (blend_value),
    .b      (gain),
    .addend (32'sd16384),
    .product(gain_product)
  );

  always_ff @(posedge gated_clk) begin
    gained[0] <= saturate16(40'(gain_product >>> 15));
    gained[HOLD_STAGES:1] <= gained[HOLD_STAGES-1:0];
  end

  // Rotate, accumulating I * cos - Q * sin and I * sin + Q * cos over two cycles
  assign cosine_operand = phase_valid ? cosine : sine_negated;
  assign sine_operand = phase_valid ? sine : cosine;

  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .PRODUCT_WIDTH(32)
  ) u_real (
    .clk    (gated_clk),
    .a      (gained[HOLD_STAGES]),
    .b      (cosine_operand),
    .addend (valid_stage[0] ? 32'sd16384 : real_sum),
    .product(real_sum)
  );

  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .PRODUCT_WIDTH(32)
  ) u_imaginary (
    .clk    (gated_clk),
    .a      (gained[HOLD_STAGES]),
    .b      (sine_operand),
    .addend (valid_stage[0] ? 32'sd16384 : imaginary_sum),
    .product(imaginary_sum)
  );

  // Saturate, sending Q a cycle after I
  always_ff @(posedge gated_clk) begin
    rotate_value <= valid_stage[2] ? saturate16(40'(real_sum >>> 15)) : held_q;
    held_q <= saturate16(40'(imaginary_sum >>> 15));
  end

  // Stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      last_stage <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[2:0], phase_valid};
      last_stage <= {last_stage[2:0], phase_last};
    end
  end

  assign rotate_valid = valid_stage[3];
  assign rotate_last = last_stage[3];

endmodule
