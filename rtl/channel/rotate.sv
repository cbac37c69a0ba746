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

  // Copies of valid_stage[0] that select the accumulator addends, one for every eight bits
  localparam int FIRST_COPIES = 4;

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
  logic [1:0][FIRST_COPIES-1:0] first_product;
  logic signed [31:0] real_addend;
  logic signed [31:0] imaginary_addend;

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

  // Start each sum from the rounding constant
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_addend
    localparam int COPY = bit_index / 8;

    assign real_addend[bit_index] = first_product[0][COPY] ? (bit_index == 14) : real_sum[bit_index];
    assign imaginary_addend[bit_index] = first_product[1][COPY] ? (bit_index == 14) : imaginary_sum[bit_index];
  end

  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .PRODUCT_WIDTH(32)
  ) u_real (
    .clk    (gated_clk),
    .a      (gained[HOLD_STAGES]),
    .b      (cosine_operand),
    .addend (real_addend),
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
    .addend (imaginary_addend),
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

  // Replicate the first-product flag
  // Synthesis merges equal registers, so each copy is kept. A single flop
  // drove all 64 addend bits through three levels of buffers.
  for (genvar copy = 0; copy < 2 * FIRST_COPIES; copy++) begin : g_first
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_product[copy / FIRST_COPIES][copy % FIRST_COPIES] <= 1'b0;
      end else if (advance) begin
        first_product[copy / FIRST_COPIES][copy % FIRST_COPIES] <= phase_valid;
      end
    end
  end

  assign rotate_valid = valid_stage[3];
  assign rotate_last = last_stage[3];

endmodule
