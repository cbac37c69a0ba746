// Carrier and Doppler phase

module phase_gen
  import ssp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               datapath_enable,

  // Blended range
  input  logic               blend_valid,
  input  logic               blend_last,
  input  logic signed [28:0] blend_range,

  // Pulse parameters
  input  logic [15:0]        carrier_step,
  input  logic [15:0]        doppler_phase,

  // Cosine, sine and negated sine of the phase, held until the next center
  output logic               phase_valid,
  output logic               phase_last,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine,
  output logic signed [15:0] sine_negated
);

  localparam int STAGES = 10;

  localparam int ROTATION_STAGES = 7;

  logic gated_clk;
  logic [15:0] phase;
  logic [STAGES-1:0] valid_stage;
  logic [STAGES-1:0] last_stage;
  logic signed [ROTATION_STAGES-1:0][16:0] x_stage;
  logic signed [ROTATION_STAGES-1:0][16:0] y_stage;
  logic [ROTATION_STAGES-2:0][16:1] z_stage;
  logic z_sign_last;
  logic [ROTATION_STAGES-1:0][1:0] quadrant_stage;
  logic signed [16:0] x_last;
  logic signed [16:0] y_last;
  logic signed [16:0] z_last;
  logic signed [16:0] x_final;
  logic signed [16:0] y_final;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] z_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] cosine_first;
  logic signed [15:0] sine_first;

  // Arc tangent of 2^-k in 2^18 units a turn, entry k at bits 17k and up
  localparam logic [16*17-1:0] ARC_TANGENTS = {
    17'd1, 17'd3, 17'd5, 17'd10, 17'd20, 17'd41, 17'd81, 17'd163,
    17'd326, 17'd652, 17'd1303, 17'd2604, 17'd5188, 17'd10221, 17'd19344, 17'd32768
  };

  // Parity of the arc tangents of steps 0 to 2 * stage + 2
  // The phase enters with its two lowest bits at zero, and each step adds or
  // subtracts an arc tangent, so the lowest bit of z after a stage is this
  // constant. The stages register only the bits above it.
  function automatic logic phase_parity(int stage);
    logic parity;
    parity = 1'b0;
    for (int k = 0; k <= 2 * stage + 2; k++) begin
      parity ^= ARC_TANGENTS[17 * k];
    end
    return parity;
  endfunction

  // One rotation toward z = 0
  function automatic logic [50:0] cordic_step(
    input logic signed [16:0] x,
    input logic signed [16:0] y,
    input logic signed [16:0] z,
    input int k
  );
    logic signed [16:0] x_shifted;
    logic signed [16:0] y_shifted;
    logic signed [16:0] angle;
    x_shifted = x >>> k;
    y_shifted = y >>> k;
    angle = ARC_TANGENTS[17 * k +: 17];
    return (z >= 0) ? {x - y_shifted, y + x_shifted, z - angle} : {x + y_shifted, y - x_shifted, z + angle};
  endfunction

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Phase from range and carrier step, plus Doppler, modulo one turn
  pipelined_multiplier #(
    .A_WIDTH      (29),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b0),
    .PRODUCT_WIDTH(31),
    .DROP_BITS    (15)
  ) u_multiplier (
    .clk    (gated_clk),
    .a      (blend_range),
    .b      (carrier_step),
    .addend ($signed({doppler_phase, 15'd0})),
    .product(phase)
  );

  // First three iterations, of which the first two have fixed x and y
  always_ff @(posedge gated_clk) begin
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic signed [16:0] z;
    x = 17'sd19898;
    y = 17'sd0;
    z = $signed({1'b0, phase[13:0], 2'b00});
    for (int k = 0; k < 3; k++) begin
      {x, y, z} = cordic_step(x, y, z, k);
    end
    x_stage[0] <= x;
    y_stage[0] <= y;
    z_stage[0] <= z[16:1];
    quadrant_stage[0] <= phase[15:14];
  end

  // Two iterations a stage
  for (genvar stage = 1; stage < ROTATION_STAGES; stage++) begin : g_rotation
    localparam int FIRST = 2 * stage + 1;

    logic signed [16:0] x_in;
    logic signed [16:0] y_in;
    logic signed [16:0] z_in;
    logic signed [16:0] x_mid;
    logic signed [16:0] y_mid;
    logic signed [16:0] z_mid;
    logic signed [16:0] x_next;
    logic signed [16:0] y_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] z_next;
    /* verilator lint_on UNUSEDSIGNAL */

    assign x_in = x_stage[stage-1];
    assign y_in = y_stage[stage-1];
    assign z_in = {z_stage[stage-1], phase_parity(stage - 1)};
    assign {x_mid, y_mid, z_mid} = cordic_step(x_in, y_in, z_in, FIRST);
    assign {x_next, y_next, z_next} = cordic_step(x_mid, y_mid, z_mid, FIRST + 1);

    always_ff @(posedge gated_clk) begin
      x_stage[stage] <= x_next;
      y_stage[stage] <= y_next;
      quadrant_stage[stage] <= quadrant_stage[stage-1];
    end

    // Keep only the sign of the last stage's z, the one bit that the last step reads
    if (stage < ROTATION_STAGES - 1) begin : g_phase
      always_ff @(posedge gated_clk) begin
        z_stage[stage] <= z_next[16:1];
      end
    end else begin : g_sign
      always_ff @(posedge gated_clk) begin
        z_sign_last <= z_next[16];
      end
    end
  end

  // Last iteration, saturation and quadrant
  assign x_last = x_stage[ROTATION_STAGES-1];
  assign y_last = y_stage[ROTATION_STAGES-1];
  assign z_last = {z_sign_last, 16'd0};
  assign {x_final, y_final, z_unused} = cordic_step(x_last, y_last, z_last, 15);
  assign cosine_first = saturate16(40'(x_final));
  assign sine_first = saturate16(40'(y_final));

  always_ff @(posedge gated_clk) begin
    if (valid_stage[STAGES-2]) begin
      case (quadrant_stage[ROTATION_STAGES-1])
        2'd0: begin
          cosine <= cosine_first;
          sine <= sine_first;
          sine_negated <= -sine_first;
        end
        2'd1: begin
          cosine <= -sine_first;
          sine <= cosine_first;
          sine_negated <= -cosine_first;
        end
        2'd2: begin
          cosine <= -cosine_first;
          sine <= -sine_first;
          sine_negated <= sine_first;
        end
        default: begin
          cosine <= sine_first;
          sine <= -cosine_first;
          sine_negated <= cosine_first;
        end
      endcase
    end
  end

  // Stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      last_stage <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[STAGES-2:0], blend_valid};
      last_stage <= {last_stage[STAGES-2:0], blend_last};
    end
  end

  assign phase_valid = valid_stage[STAGES-1];
  assign phase_last = last_stage[STAGES-1];

endmodule
