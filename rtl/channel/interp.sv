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
  input  logic [1:0]         record_slot_ahead,
  input  logic               record_last,
  input  logic [1:0][63:0]   record_data,

  // Pulse parameters, weights ordered by bank and row
  input  logic [63:0]        weights,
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
  logic [1:0] record_slot;
  logic [M-1:0][41:0] product;
  logic [2:0] valid_stage;
  logic [2:0] last_stage;
  logic [2:0][1:0] slot_stage;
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

  // Multipliers, each forming byte partial products in one stage and adding them in the next
  for (genvar multiplier = 0; multiplier < M; multiplier++) begin : g_multiplier
    localparam int OPERAND_WIDTH = multiplier_is_wide(multiplier) ? WIDE : NARROW;

    logic signed [OPERAND_WIDTH-1:0] operand;
    logic signed [OPERAND_WIDTH-1:0] operand_stage;
    logic [15:0] weight_ahead;
    logic [15:0] weight;
    logic [15:0] weight_stage;

    // Select the weight a cycle ahead of the record
    always_comb begin
      weight_ahead = '0;
      for (int slot = 0; slot < CENTER_CYCLES; slot++) begin
        if (record_slot_ahead == 2'(slot)) begin
          weight_ahead = weights[32 * product_row(slot, multiplier) + 16 * product_bank(slot, multiplier) +: 16];
        end
      end
    end

    always_ff @(posedge clk) begin
      weight <= weight_ahead;
    end

    // Select the record field
    always_comb begin
      logic [55:0] record;
      record = '0;
      operand = '0;
      for (int slot = 0; slot < CENTER_CYCLES; slot++) begin
        if (record_slot == 2'(slot)) begin
          record = (product_bank(slot, multiplier) == 1) ? record_data[1][55:0] : record_data[0][55:0];
          case (product_field(slot, multiplier))
            0: operand = OPERAND_WIDTH'($signed(record[15:0]));
            1: operand = OPERAND_WIDTH'($signed(record[31:16]));
            default: operand = OPERAND_WIDTH'($signed({1'b0, record[55:32]}));
          endcase
        end
      end
    end

    // Register the selected field and its weight ahead of the partial products
    always_ff @(posedge gated_clk) begin
      operand_stage <= operand;
      weight_stage <= weight;
    end

    // Split the weight of a 16-bit field, and the field itself when it is 25 bits wide,
    // so that every partial product is at most 17 by 9 bits
    if (OPERAND_WIDTH == NARROW) begin : g_narrow
      logic signed [24:0] low;
      logic signed [24:0] high;

      always_ff @(posedge gated_clk) begin
        low <= operand_stage * $signed({1'b0, weight_stage[7:0]});
        high <= operand_stage * $signed({1'b0, weight_stage[15:8]});
        product[multiplier] <= 42'(low) + (42'(high) << 8);
      end
    end else begin : g_wide
      logic signed [25:0] low;
      logic signed [25:0] middle;
      logic signed [25:0] high;

      always_ff @(posedge gated_clk) begin
        logic [41:0] sum_bits;
        logic [41:0] carry_bits;
        low <= $signed({1'b0, weight_stage}) * $signed({1'b0, operand_stage[7:0]});
        middle <= $signed({1'b0, weight_stage}) * $signed({1'b0, operand_stage[15:8]});
        high <= $signed({1'b0, weight_stage}) * $signed(operand_stage[24:16]);
        {carry_bits, sum_bits} = carry_save(42'(low), 42'(middle) << 8, 42'(high) << 16);
        product[multiplier] <= sum_bits + carry_bits;
      end
    end
  end

  // Slot tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= 3'd0;
      last_stage <= 3'd0;
      total_valid <= 1'b0;
      total_last <= 1'b0;
      blend_valid <= 1'b0;
      blend_last <= 1'b0;
    end else if (advance) begin
      valid_stage <= {valid_stage[1:0], record_valid};
      last_stage <= {last_stage[1:0], record_last};
      total_valid <= valid_stage[2] & (slot_stage[2] == 2'(SLOT_LAST));
      total_last <= last_stage[2];
      blend_valid <= total_valid;
      blend_last <= total_last;
    end
  end

  always_ff @(posedge clk) begin
    record_slot <= record_slot_ahead;
    if (advance) begin
      slot_stage <= {slot_stage[1:0], record_slot};
    end
  end

  // Accumulate the products of each field over the slots of a center, from the rounding constant
  always_ff @(posedge gated_clk) begin
    logic [41:0] sum_bits [3];
    logic [41:0] carry_bits [3];
    logic [41:0] value;
    sum_bits[0] = (slot_stage[2] == 2'd0) ? 42'd16384 : 42'(total_i);
    sum_bits[1] = (slot_stage[2] == 2'd0) ? 42'd16384 : 42'(total_q);
    sum_bits[2] = (slot_stage[2] == 2'd0) ? 42'd0 : total_range;
    for (int field = 0; field < 3; field++) begin
      carry_bits[field] = '0;
    end
    for (int slot = 0; slot < CENTER_CYCLES; slot++) begin
      if (slot_stage[2] == 2'(slot)) begin
        for (int multiplier = 0; multiplier < M; multiplier++) begin
          value = product[multiplier];
          {carry_bits[product_field(slot, multiplier)], sum_bits[product_field(slot, multiplier)]} =
            carry_save(sum_bits[product_field(slot, multiplier)], carry_bits[product_field(slot, multiplier)], value);
        end
      end
    end
    total_i <= 34'(sum_bits[0] + carry_bits[0]);
    total_q <= 34'(sum_bits[1] + carry_bits[1]);
    total_range <= sum_bits[2] + carry_bits[2];
  end

  // Scale, saturate and add the range offset
  always_ff @(posedge gated_clk) begin
    blend_value <= total_valid ? saturate16(40'(total_i >>> 15)) : held_q;
    held_q <= saturate16(40'(total_q >>> 15));
    blend_range <= $signed({2'b00, total_range[41:15]}) + 29'($signed(range_offset));
  end

endmodule
