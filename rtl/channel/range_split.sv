// Range bin split

module range_split (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic                    datapath_enable,

  // Blended range
  input  logic signed [28:0]      blend_range,

  // Rotated amplitude, thirteen cycles after the blend
  input  logic                    rotate_valid,
  input  logic                    rotate_last,
  input  logic signed [15:0]      rotate_i,
  input  logic signed [15:0]      rotate_q,

  // Bin updates, bank 0 for even bins and bank 1 for odd ones
  output logic [1:0]              update_valid,
  output logic [1:0][7:0]         update_address,
  output logic [1:0][15:0]        update_i,
  output logic [1:0][15:0]        update_q,
  output logic                    pulse_end
);

  localparam int HOLD_STAGES = 13;

  logic gated_clk;
  logic [13:0] bin;
  logic [HOLD_STAGES+1:0][8:0] bin_low;
  logic [HOLD_STAGES+1:0] bin_inside;
  logic [HOLD_STAGES+1:0] next_inside;
  logic [HOLD_STAGES-1:0][14:0] fraction;
  logic [1:0][15:0] rotated_i;
  logic [1:0][15:0] rotated_q;
  logic signed [15:0] part_i;
  logic signed [15:0] part_q;
  logic [2:0] valid_stage;
  logic [2:0] last_stage;
  logic odd;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Bin index and fraction, held until the rotation is done
  assign bin = blend_range[28:15];

  always_ff @(posedge gated_clk) begin
    bin_low[0] <= bin[8:0];
    bin_inside[0] <= bin[13:9] == 5'd0;
    next_inside[0] <= ((bin[13:9] == 5'd0) & (bin[8:0] != 9'd511)) | (bin == 14'h3fff);
    fraction[0] <= blend_range[14:0];
    bin_low[HOLD_STAGES+1:1] <= bin_low[HOLD_STAGES:0];
    bin_inside[HOLD_STAGES+1:1] <= bin_inside[HOLD_STAGES:0];
    next_inside[HOLD_STAGES+1:1] <= next_inside[HOLD_STAGES:0];
    fraction[HOLD_STAGES-1:1] <= fraction[HOLD_STAGES-2:0];
    rotated_i <= {rotated_i[0], rotate_i};
    rotated_q <= {rotated_q[0], rotate_q};
  end

  // Share for bin k + 1
  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (15),
    .B_SIGNED     (1'b0),
    .PRODUCT_WIDTH(31),
    .DROP_BITS    (15)
  ) u_part_i (
    .clk    (gated_clk),
    .a      (rotate_i),
    .b      (fraction[HOLD_STAGES-1]),
    .addend (31'sd16384),
    .product(part_i)
  );

  pipelined_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (15),
    .B_SIGNED     (1'b0),
    .PRODUCT_WIDTH(31),
    .DROP_BITS    (15)
  ) u_part_q (
    .clk    (gated_clk),
    .a      (rotate_q),
    .b      (fraction[HOLD_STAGES-1]),
    .addend (31'sd16384),
    .product(part_q)
  );

  // Route bin k and bin k + 1 to their banks
  assign odd = bin_low[HOLD_STAGES+1][0];

  always_ff @(posedge gated_clk) begin
    update_address[0] <= bin_low[HOLD_STAGES+1][8:1] + {7'd0, odd};
    update_address[1] <= bin_low[HOLD_STAGES+1][8:1];
    update_i[odd] <= rotated_i[1] - part_i;
    update_q[odd] <= rotated_q[1] - part_q;
    update_i[!odd] <= part_i;
    update_q[!odd] <= part_q;
  end

  // Stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      last_stage <= '0;
      update_valid <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[1:0], rotate_valid};
      last_stage <= {last_stage[1:0], rotate_last};
      update_valid[0] <= valid_stage[1] & (odd ? next_inside[HOLD_STAGES+1] : bin_inside[HOLD_STAGES+1]);
      update_valid[1] <= valid_stage[1] & (odd ? bin_inside[HOLD_STAGES+1] : next_inside[HOLD_STAGES+1]);
    end
  end

  assign pulse_end = valid_stage[2] & last_stage[2] & advance;

endmodule
