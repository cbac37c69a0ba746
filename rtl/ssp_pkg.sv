// Yellowthroat-SSP package

package ssp_pkg;

  // Interpolation multipliers per channel (3, 4 or 6)
  localparam int INTERP_MULTIPLIERS = 3;

  // Cycles per center
  localparam int CENTER_CYCLES = 12 / INTERP_MULTIPLIERS;

  // Blend product schedule: record bank, row and field (0 I, 1 Q, 2 range) of the product that a
  // multiplier forms in a slot. Every slot reads at most one record from each bank. With four
  // multipliers, the first two take only I and Q, so that only two need the 24-bit range.
  function automatic int product_source(input int slot, input int multiplier);
    int pair;
    pair = slot * INTERP_MULTIPLIERS + multiplier;
    if (INTERP_MULTIPLIERS == 4) begin
      case (pair)
        0: return 0;
        1: return 1;
        2: return 2;
        3: return 10;
        4: return 8;
        5: return 9;
        6: return 6;
        7: return 4;
        8: return 5;
        9: return 12;
        10: return 13;
        default: return 14;
      endcase
    end
    return 8 * ((pair / 3) % 2) + 4 * (pair / 6) + pair % 3;
  endfunction

  function automatic int product_bank(input int slot, input int multiplier);
    return product_source(slot, multiplier) / 8;
  endfunction

  function automatic int product_row(input int slot, input int multiplier);
    return (product_source(slot, multiplier) / 4) % 2;
  endfunction

  function automatic int product_field(input int slot, input int multiplier);
    return product_source(slot, multiplier) % 4;
  endfunction

  function automatic bit slot_reads_bank(input int slot, input int bank);
    bit found;
    found = 1'b0;
    for (int multiplier = 0; multiplier < INTERP_MULTIPLIERS; multiplier++) begin
      if (product_bank(slot, multiplier) == bank) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic bit slot_row(input int slot, input int bank);
    bit row;
    row = 1'b0;
    for (int multiplier = 0; multiplier < INTERP_MULTIPLIERS; multiplier++) begin
      if (product_bank(slot, multiplier) == bank) begin
        row = product_row(slot, multiplier) == 1;
      end
    end
    return row;
  endfunction

  // A multiplier is wide when any of its pairs takes the 24-bit range
  function automatic bit multiplier_is_wide(input int multiplier);
    bit wide;
    wide = 1'b0;
    for (int slot = 0; slot < CENTER_CYCLES; slot++) begin
      if (product_field(slot, multiplier) == 2) begin
        wide = 1'b1;
      end
    end
    return wide;
  endfunction

  // Add a third operand to a carry-save pair, returning the new carry and sum
  function automatic logic [83:0] carry_save(input logic [41:0] sum, input logic [41:0] carry, input logic [41:0] addend);
    return {((sum & carry) | (sum & addend) | (carry & addend)) << 1, sum ^ carry ^ addend};
  endfunction

  // Saturate to 16 bits
  function automatic logic [15:0] saturate16(input logic signed [39:0] value);
    logic overflow;
    overflow = value[39:15] != {25{value[39]}};
    return overflow ? {value[39], {15{!value[39]}}} : value[15:0];
  endfunction

endpackage
