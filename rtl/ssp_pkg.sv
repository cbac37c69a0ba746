// Yellowthroat-SSP package

package ssp_pkg;

  // Interpolation multipliers per channel (3, 4 or 6)
  localparam int INTERP_MULTIPLIERS = 6;

  // Cycles per center
  localparam int CENTER_CYCLES = 12 / INTERP_MULTIPLIERS;

  // Blend product schedule. Product pair = slot * INTERP_MULTIPLIERS + multiplier takes field
  // pair % 3 (I, Q, range) of the record in center bank (pair / 3) % 2 at row pair / 6, so that
  // every slot reads at most one record from each bank.
  function automatic int pair_bank(input int pair);
    return (pair / 3) % 2;
  endfunction

  function automatic int pair_row(input int pair);
    return pair / 6;
  endfunction

  function automatic int pair_field(input int pair);
    return pair % 3;
  endfunction

  function automatic bit slot_reads_bank(input int slot, input int bank);
    bit found;
    found = 1'b0;
    for (int multiplier = 0; multiplier < INTERP_MULTIPLIERS; multiplier++) begin
      if (pair_bank(slot * INTERP_MULTIPLIERS + multiplier) == bank) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic bit slot_row(input int slot, input int bank);
    bit row;
    row = 1'b0;
    for (int multiplier = 0; multiplier < INTERP_MULTIPLIERS; multiplier++) begin
      if (pair_bank(slot * INTERP_MULTIPLIERS + multiplier) == bank) begin
        row = pair_row(slot * INTERP_MULTIPLIERS + multiplier) == 1;
      end
    end
    return row;
  endfunction

  // A multiplier is wide when any of its pairs takes the 24-bit range
  function automatic bit multiplier_is_wide(input int multiplier);
    bit wide;
    wide = 1'b0;
    for (int slot = 0; slot < CENTER_CYCLES; slot++) begin
      if (pair_field(slot * INTERP_MULTIPLIERS + multiplier) == 2) begin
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
