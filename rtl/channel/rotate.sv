// Gain and rotation

module rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               datapath_enable,

  // Blended amplitude and gain
  input  logic signed [15:0] blend_i,
  input  logic signed [15:0] blend_q,
  input  logic [15:0]        gain,

  // Phase, ten cycles after the blend
  input  logic               phase_valid,
  input  logic               phase_last,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,

  // Rotated amplitude
  output logic               rotate_valid,
  output logic               rotate_last,
  output logic signed [15:0] rotate_i,
  output logic signed [15:0] rotate_q
);

  import ssp_pkg::saturate16;

  // Gain takes three stages, so hold it seven more to meet the phase
  localparam int HOLD_STAGES = 7;

  logic gated_clk;
  logic signed [31:0] gain_i_product;
  logic signed [31:0] gain_q_product;
  logic signed [HOLD_STAGES:0][15:0] gained_i;
  logic signed [HOLD_STAGES:0][15:0] gained_q;
  logic signed [31:0] i_cosine;
  logic signed [31:0] q_sine;
  logic signed [31:0] i_sine;
  logic signed [31:0] q_cosine;
  logic signed [32:0] rotated_i;
  logic signed [32:0] rotated_q;
  logic [2:0] valid_stage;
  logic [2:0] last_stage;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Gain
  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b0),
    .PRODUCT_WIDTH(32)
  ) u_gain_i (
    .clk    (gated_clk),
    .a      (blend_i),
    .b      (gain),
    .addend (32'sd16384),
    .product(gain_i_product)
  );

  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b0),
    .PRODUCT_WIDTH(32)
  ) u_gain_q (
    .clk    (gated_clk),
    .a      (blend_q),
    .b      (gain),
    .addend (32'sd16384),
    .product(gain_q_product)
  );

  always_ff @(posedge gated_clk) begin
    gained_i[0] <= saturate16(40'(gain_i_product >>> 15));
    gained_q[0] <= saturate16(40'(gain_q_product >>> 15));
    gained_i[HOLD_STAGES:1] <= gained_i[HOLD_STAGES-1:0];
    gained_q[HOLD_STAGES:1] <= gained_q[HOLD_STAGES-1:0];
  end

  // Complex rotation
  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .PRODUCT_WIDTH(32)
  ) u_i_cosine (
    .clk    (gated_clk),
    .a      (gained_i[HOLD_STAGES]),
    .b      (cosine),
    .addend (32'sd16384),
    .product(i_cosine)
  );

  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .PRODUCT_WIDTH(32)
  ) u_q_sine (
    .clk    (gated_clk),
    .a      (gained_q[HOLD_STAGES]),
    .b      (sine),
    .addend (32'sd0),
    .product(q_sine)
  );

  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .PRODUCT_WIDTH(32)
  ) u_i_sine (
    .clk    (gated_clk),
    .a      (gained_i[HOLD_STAGES]),
    .b      (sine),
    .addend (32'sd16384),
    .product(i_sine)
  );

  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .PRODUCT_WIDTH(32)
  ) u_q_cosine (
    .clk    (gated_clk),
    .a      (gained_q[HOLD_STAGES]),
    .b      (cosine),
    .addend (32'sd0),
    .product(q_cosine)
  );

  assign rotated_i = 33'(i_cosine) - 33'(q_sine);
  assign rotated_q = 33'(i_sine) + 33'(q_cosine);

  always_ff @(posedge gated_clk) begin
    rotate_i <= saturate16(40'(rotated_i >>> 15));
    rotate_q <= saturate16(40'(rotated_q >>> 15));
  end

  // Stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      last_stage <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[1:0], phase_valid};
      last_stage <= {last_stage[1:0], phase_last};
    end
  end

  assign rotate_valid = valid_stage[2];
  assign rotate_last = last_stage[2];

endmodule
