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

  // Cosine and sine of the phase
  output logic               phase_valid,
  output logic               phase_last,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  localparam int STAGES = 10;
  localparam int ROTATION_STAGES = 7;

  logic gated_clk;
  logic [15:0] phase;
  logic [STAGES-1:0] valid_stage;
  logic [STAGES-1:0] last_stage;
  logic signed [ROTATION_STAGES-1:0][16:0] x_stage;
  logic signed [ROTATION_STAGES-1:0][16:0] y_stage;
  logic signed [ROTATION_STAGES-1:0][16:0] z_stage;
  logic [ROTATION_STAGES-1:0][1:0] quadrant_stage;
  logic signed [16:0] x_last;
  logic signed [16:0] y_last;
  logic signed [15:0] cosine_first;
  logic signed [15:0] sine_first;

  // Arc tangent of 2^-k, in 2^18 units a turn
  function automatic logic signed [16:0] arc_tangent(input int k);
    case (k)
      0: return 17'sd32768;
      1: return 17'sd19344;
      2: return 17'sd10221;
      3: return 17'sd5188;
      4: return 17'sd2604;
      5: return 17'sd1303;
      6: return 17'sd652;
      7: return 17'sd326;
      8: return 17'sd163;
      9: return 17'sd81;
      10: return 17'sd41;
      11: return 17'sd20;
      12: return 17'sd10;
      13: return 17'sd5;
      14: return 17'sd3;
      default: return 17'sd1;
    endcase
  endfunction

  // One rotation toward z = 0
  function automatic logic [50:0] cordic_iteration(
    input logic signed [16:0] x,
    input logic signed [16:0] y,
    input logic signed [16:0] z,
    input int k
  );
    if (z >= 0) begin
      return {x - (y >>> k), y + (x >>> k), z - arc_tangent(k)};
    end
    return {x + (y >>> k), y - (x >>> k), z + arc_tangent(k)};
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
    {x, y, z} = cordic_iteration(17'sd19898, 17'sd0, $signed({1'b0, phase[13:0], 2'b00}), 0);
    {x, y, z} = cordic_iteration(x, y, z, 1);
    {x_stage[0], y_stage[0], z_stage[0]} <= cordic_iteration(x, y, z, 2);
    quadrant_stage[0] <= phase[15:14];
  end

  // Two iterations a stage
  for (genvar stage = 1; stage < ROTATION_STAGES; stage++) begin : g_rotation
    always_ff @(posedge gated_clk) begin
      logic signed [16:0] x;
      logic signed [16:0] y;
      logic signed [16:0] z;
      {x, y, z} = cordic_iteration(x_stage[stage-1], y_stage[stage-1], z_stage[stage-1], 2 * stage + 1);
      {x_stage[stage], y_stage[stage], z_stage[stage]} <= cordic_iteration(x, y, z, 2 * stage + 2);
      quadrant_stage[stage] <= quadrant_stage[stage-1];
    end
  end

  // Last iteration, saturation and quadrant
  always_comb begin
    logic signed [16:0] z_unused;
    {x_last, y_last, z_unused} = cordic_iteration(x_stage[ROTATION_STAGES-1], y_stage[ROTATION_STAGES-1],
                                                  z_stage[ROTATION_STAGES-1], 15);
  end

  assign cosine_first = saturate16(40'(x_last));
  assign sine_first = saturate16(40'(y_last));

  always_ff @(posedge gated_clk) begin
    case (quadrant_stage[ROTATION_STAGES-1])
      2'd0: begin
        cosine <= cosine_first;
        sine <= sine_first;
      end
      2'd1: begin
        cosine <= -sine_first;
        sine <= cosine_first;
      end
      2'd2: begin
        cosine <= -cosine_first;
        sine <= -sine_first;
      end
      default: begin
        cosine <= sine_first;
        sine <= -cosine_first;
      end
    endcase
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
