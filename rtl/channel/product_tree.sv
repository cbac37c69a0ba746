// Carry-save product

module product_tree #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter int WIDTH = 32
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0]        b,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  localparam int ROWS = B_WIDTH + 1;
  localparam logic [A_WIDTH-1:0] SIGN = A_WIDTH'(1) << (A_WIDTH - 1);

  // Sign corrections of all rows, modulo 2^WIDTH
  // Each row holds a times one bit of b with its sign bit inverted, which
  // takes the place of the sign extension. A signed b's top row is negated
  // as well. The constant row puts back what both changes leave out.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int row = 0; row < B_WIDTH; row++) begin
      if (B_SIGNED && row == B_WIDTH - 1) begin
        value = value + (WIDTH'(1) << (A_WIDTH - 1 + row)) + (WIDTH'(1) << row) - (WIDTH'(1) << (A_WIDTH + row));
      end else begin
        value = value - (WIDTH'(1) << (A_WIDTH - 1 + row));
      end
    end
    return value;
  endfunction

  // Rows left after a number of levels of three-to-two reduction
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    for (int level = 0; level < ROWS; level++) begin
      if (rows_after(level) <= 2) begin
        return level;
      end
    end
    return ROWS;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    // Form the rows
    if (level == 0) begin : g_rows
      for (genvar index = 0; index < B_WIDTH; index++) begin : g_row
        localparam bit NEGATED = B_SIGNED && index == B_WIDTH - 1;

        logic [A_WIDTH-1:0] pattern;

        assign pattern = ((b[index] ? a : '0) ^ SIGN) ^ {A_WIDTH{NEGATED}};
        assign row[index] = WIDTH'(pattern) << index;
      end

      assign row[B_WIDTH] = correction();
    end else begin : g_reduce
      // Reduce three rows to two
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level-1].row[3 * group];
        assign second = g_level[level-1].row[3 * group + 1];
        assign third = g_level[level-1].row[3 * group + 2];
        assign row[2 * group] = first ^ second ^ third;
        assign row[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign row[2 * GROUPS + rest] = g_level[level-1].row[3 * GROUPS + rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
