// Bilinear blend

module interp
  import ssp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               datapath_enable,

  // Records from the center banks
  input  logic               record_valid,
  input  logic [1:0]         record_slot,
  input  logic               record_last,
  input  logic [1:0][63:0]   record_data,

  // Pulse parameters
  input  logic [63:0]        weights,
  input  logic               lower_bank,
  input  logic [23:0]        range_offset,

  // Blended center, I with the range and Q a cycle later
  output logic               blend_valid,
  output logic               blend_last,
  output logic signed [15:0] blend_value,
  output logic signed [28:0] blend_range
);

  localparam int M = INTERP_MULTIPLIERS;
  localparam int SLOT_LAST = CENTER_CYCLES - 1;
  localparam int WIDE = 25;
  localparam int NARROW = 16;

  logic gated_clk;
  logic signed [M-1:0][40:0] product;
  logic [1:0] valid_stage;
  logic [1:0] last_stage;
  logic [1:0][1:0] slot_stage;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic [41:0] sum_range;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;
  logic [41:0] total_range;
  logic total_valid;
  logic total_last;
  logic signed [15:0] held_q;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Multipliers
  for (genvar multiplier = 0; multiplier < M; multiplier++) begin : g_multiplier
    localparam int OPERAND_WIDTH = multiplier_is_wide(multiplier) ? WIDE : NARROW;

    logic signed [OPERAND_WIDTH-1:0] operand;
    logic [15:0] weight;
    logic signed [OPERAND_WIDTH+15:0] bank_product;

    // Select record field and weight for this slot
    always_comb begin
      logic [55:0] record;
      record = '0;
      operand = '0;
      weight = '0;
      for (int slot = 0; slot < CENTER_CYCLES; slot++) begin
        if (record_slot == 2'(slot)) begin
          record = (pair_bank(slot * M + multiplier) == 1) ? record_data[1][55:0] : record_data[0][55:0];
          case (pair_field(slot * M + multiplier))
            0: operand = OPERAND_WIDTH'($signed(record[15:0]));
            1: operand = OPERAND_WIDTH'($signed(record[31:16]));
            default: operand = OPERAND_WIDTH'($signed({1'b0, record[55:32]}));
          endcase
          if ((pair_bank(slot * M + multiplier) == 1) == lower_bank) begin
            weight = (pair_row(slot * M + multiplier) == 1) ? weights[47:32] : weights[15:0];
          end else begin
            weight = (pair_row(slot * M + multiplier) == 1) ? weights[63:48] : weights[31:16];
          end
        end
      end
    end

    pipelined_multiplier #(
      .A_WIDTH      (OPERAND_WIDTH),
      .B_WIDTH      (16),
      .B_SIGNED     (1'b0),
      .PRODUCT_WIDTH(OPERAND_WIDTH + 16)
    ) u_multiplier (
      .clk    (gated_clk),
      .a      (operand),
      .b      (weight),
      .addend ('0),
      .product(bank_product)
    );

    assign product[multiplier] = 41'(bank_product);
  end

  // Slot tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= 2'd0;
      last_stage <= 2'd0;
      total_valid <= 1'b0;
      total_last <= 1'b0;
      blend_valid <= 1'b0;
      blend_last <= 1'b0;
    end else if (advance) begin
      valid_stage <= {valid_stage[0], record_valid};
      last_stage <= {last_stage[0], record_last};
      total_valid <= valid_stage[1] & (slot_stage[1] == 2'(SLOT_LAST));
      total_last <= last_stage[1];
      blend_valid <= total_valid;
      blend_last <= total_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_stage <= {slot_stage[0], record_slot};
    end
  end

  // Sum the products of each field in this slot
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    sum_range = '0;
    for (int slot = 0; slot < CENTER_CYCLES; slot++) begin
      if (slot_stage[1] == 2'(slot)) begin
        for (int multiplier = 0; multiplier < M; multiplier++) begin
          case (pair_field(slot * M + multiplier))
            0: sum_i = sum_i + 34'(product[multiplier]);
            1: sum_q = sum_q + 34'(product[multiplier]);
            default: sum_range = sum_range + 42'(product[multiplier]);
          endcase
        end
      end
    end
  end

  // Accumulate over the slots of a center, starting from the rounding constant
  always_ff @(posedge gated_clk) begin
    total_i <= ((slot_stage[1] == 2'd0) ? 34'sd16384 : total_i) + sum_i;
    total_q <= ((slot_stage[1] == 2'd0) ? 34'sd16384 : total_q) + sum_q;
    total_range <= ((slot_stage[1] == 2'd0) ? 42'd0 : total_range) + sum_range;
  end

  // Scale, saturate and add the range offset
  always_ff @(posedge gated_clk) begin
    blend_value <= total_valid ? saturate16(40'(total_i >>> 15)) : held_q;
    held_q <= saturate16(40'(total_q >>> 15));
    blend_range <= $signed({2'b00, total_range[41:15]}) + 29'($signed(range_offset));
  end

endmodule
