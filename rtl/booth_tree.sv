// Radix-4 Booth partial product tree
module booth_tree #(
  parameter int A_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter int DIGITS = 8,
  parameter int WIDTH = A_WIDTH + 2 * DIGITS,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic [A_WIDTH-1:0]     a,
  input  logic [1:0][DIGITS-1:0] one,
  input  logic [1:0][DIGITS-1:0] two,
  input  logic [1:0][DIGITS-1:0] negate,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:1]       carry
);

  localparam int A_EXT = A_WIDTH + (A_SIGNED ? 0 : 1);
  localparam int ROW_WIDTH = A_EXT + 1;
  localparam int LOW_BITS = ROW_WIDTH / 2;

  // Each row's sign bit is stored inverted and the constant row takes the offset back, so no row
  // needs sign extension (Fixed-point multiplication, section 3.2).
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (ROW_WIDTH - 1 + 2 * j < WIDTH) begin
        offset = offset - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
      end
    end
    return offset;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sign_offset() + ADDEND;
  localparam bit LAST_IN_CONSTANT = !CONSTANT[2*DIGITS-2];
  localparam int ROWS = DIGITS + (LAST_IN_CONSTANT ? 1 : 2);

  // rows left after a number of 3:2 levels
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    for (int l = 0; l < 64; l++) begin
      if (count > 2) begin
        count = count - count / 3;
        level++;
      end
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [A_EXT-1:0] a_ext;
  logic [WIDTH-1:0] leaf [ROWS];

  assign a_ext = A_EXT'(A_SIGNED ? $signed(a) : $signed({1'b0, a}));

  // Select the multiple of a for each digit. The +1 of a negated row goes into bit 2j of the next
  // row, which is free below that row's own start.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [ROW_WIDTH-1:0] one_select;
    logic [ROW_WIDTH-1:0] two_select;
    logic [ROW_WIDTH-1:0] negate_select;
    logic [ROW_WIDTH-1:0] multiple;
    logic [ROW_WIDTH-1:0] row;
    logic [WIDTH-1:0]     placed;

    // Copy 0 of each digit drives the low half of its row and copy 1 the high half, which halves
    // the load on each digit register.
    assign one_select = {{(ROW_WIDTH-LOW_BITS){one[1][j]}}, {LOW_BITS{one[0][j]}}};
    assign two_select = {{(ROW_WIDTH-LOW_BITS){two[1][j]}}, {LOW_BITS{two[0][j]}}};
    assign negate_select = {{(ROW_WIDTH-LOW_BITS){negate[1][j]}}, {LOW_BITS{negate[0][j]}}};

    assign multiple = (one_select & {a_ext[A_EXT-1], a_ext})
                    | (two_select & {a_ext, 1'b0});
    assign row = multiple ^ negate_select;
    assign placed = WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * j);

    if (j == 0) begin : g_first
      assign leaf[j] = placed;
    end else begin : g_next
      assign leaf[j] = placed | (WIDTH'(negate[0][j-1]) << (2 * j - 2));
    end
  end

  // last increment in a free bit of the constant row, or in a row of its own
  if (LAST_IN_CONSTANT) begin : g_shared
    assign leaf[DIGITS] = CONSTANT | (WIDTH'(negate[0][DIGITS-1]) << (2 * DIGITS - 2));
  end else begin : g_apart
    assign leaf[DIGITS] = CONSTANT;
    assign leaf[DIGITS+1] = WIDTH'(negate[0][DIGITS-1]) << (2 * DIGITS - 2);
  end

  // reduce with rows of full adders
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_at(l);
    logic [WIDTH-1:0] row [IN_ROWS];

    if (l == 0) begin : g_leaf
      assign row = leaf;
    end else begin : g_adders
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x = g_level[l-1].row[3*g];
        assign y = g_level[l-1].row[3*g+1];
        assign z = g_level[l-1].row[3*g+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0])
                        | (x[WIDTH-2:0] & z[WIDTH-2:0])
                        | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS - 3 * GROUPS; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[l-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1][WIDTH-1:1];

endmodule
