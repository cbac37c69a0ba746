// Range bin split

module range_split (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               datapath_enable,

  // Blended range
  input  logic signed [28:0] blend_range,

  // Rotated I, fourteen cycles after the blend, then Q
  input  logic               rotate_valid,
  input  logic               rotate_last,
  input  logic signed [15:0] rotate_value,

  // Bin updates, bank 0 for even bins and bank 1 for odd ones
  output logic [1:0]         update_valid,
  output logic [1:0][7:0]    update_address,
  output logic [1:0][15:0]   update_i,
  output logic [1:0][15:0]   update_q,
  output logic               pulse_end
);

  localparam int FRACTION_STAGES = 15;
  localparam int BIN_STAGES = 17;

  logic gated_clk;
  logic [13:0] bin;
  logic [BIN_STAGES-1:0][8:0] bin_low;
  logic [BIN_STAGES-1:0] bin_inside;
  logic [BIN_STAGES-1:0] next_inside;
  logic [FRACTION_STAGES-1:0][14:0] fraction;
  logic signed [1:0][15:0] value_stage;
  logic signed [15:0] part;
  logic signed [15:0] rest;
  logic [3:0] valid_stage;
  logic [3:0] last_stage;
  logic odd_i;
  logic odd_q;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Bin index and fraction, held until the rotation is done
  assign bin = blend_range[28:15];

  always_ff @(posedge gated_clk) begin
    bin_low <= {bin_low[BIN_STAGES-2:0], bin[8:0]};
    bin_inside <= {bin_inside[BIN_STAGES-2:0], bin[13:9] == 5'd0};
    next_inside <= {next_inside[BIN_STAGES-2:0], ((bin[13:9] == 5'd0) & (bin[8:0] != 9'd511)) | (bin == 14'h3fff)};
    fraction <= {fraction[FRACTION_STAGES-2:0], blend_range[14:0]};
    value_stage <= {value_stage[0], rotate_value};
  end

  // Share for bin k + 1, I then Q
  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (15),
    .B_SIGNED     (1'b0),
    .PRODUCT_WIDTH(31),
    .DROP_BITS    (15)
  ) u_part (
    .clk    (gated_clk),
    .a      (rotate_value),
    .b      (rotate_valid ? fraction[FRACTION_STAGES-2] : fraction[FRACTION_STAGES-1]),
    .addend (31'sd16384),
    .product(part)
  );

  assign rest = value_stage[1] - part;

  // Route bin k and bin k + 1 to their banks
  assign odd_i = bin_low[BIN_STAGES-2][0];
  assign odd_q = bin_low[BIN_STAGES-1][0];

  always_ff @(posedge gated_clk) begin
    if (valid_stage[1]) begin
      update_i[odd_i] <= rest;
      update_i[!odd_i] <= part;
    end
    update_q[odd_q] <= rest;
    update_q[!odd_q] <= part;
    update_address[0] <= bin_low[BIN_STAGES-1][8:1] + {7'd0, odd_q};
    update_address[1] <= bin_low[BIN_STAGES-1][8:1];
  end

  // Stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      last_stage <= '0;
      update_valid <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[2:0], rotate_valid};
      last_stage <= {last_stage[2:0], rotate_last};
      update_valid[0] <= valid_stage[2] & (odd_q ? next_inside[BIN_STAGES-1] : bin_inside[BIN_STAGES-1]);
      update_valid[1] <= valid_stage[2] & (odd_q ? bin_inside[BIN_STAGES-1] : next_inside[BIN_STAGES-1]);
    end
  end

  assign pulse_end = valid_stage[3] & last_stage[3] & advance;

endmodule
