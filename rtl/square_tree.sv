// Folded squarer tree
module square_tree #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0]   x,
  output logic [2*WIDTH-1:0] sum,
  output logic [2*WIDTH-1:1] carry
);

  // The square of a two's complement x is the sum of x[i] at bit 2i, the products x[i] x[j]
  // (i < j) at bit i + j + 1, negative for j = WIDTH-1, and x[WIDTH-1] at bit 2 WIDTH - 2. Each
  // negative product is stored inverted against a constant, and two triangle rows share a
  // vector, so about WIDTH / 2 + 1 rows remain.
  localparam int LOW = WIDTH - 1;
  localparam int HALF = (LOW + 1) / 2;
  localparam int OUT = 2 * WIDTH;
  localparam logic [OUT-1:0] CONSTANT = (OUT'(1) << (OUT - 1)) + (OUT'(1) << WIDTH);
  localparam bit CONSTANT_APART = (WIDTH % 2) == 0;
  localparam int ROWS = HALF + 1 + (CONSTANT_APART ? 1 : 0);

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

  logic [OUT-1:0] diagonal;
  logic [OUT-1:0] leaf [ROWS];

  // products of bit i with the bits above it
  for (genvar i = 0; i < LOW; i++) begin : g_triangle
    logic [OUT-1:0] row;

    always_comb begin
      row = '0;
      for (int j = i + 1; j < LOW; j++) begin
        row[i+j+1] = x[i] & x[j];
      end
      row[i+WIDTH] = ~(x[i] & x[LOW]);
    end
  end

  // squares of single bits, with the constant where its bits are free
  always_comb begin
    diagonal = '0;
    for (int i = 0; i < WIDTH; i++) begin
      diagonal[2*i] = x[i];
    end
    if (!CONSTANT_APART) begin
      diagonal = diagonal | CONSTANT;
    end
  end

  // Row i ends at bit i + WIDTH and row i + HALF starts at bit 2 (i + HALF) + 2, so they share.
  for (genvar r = 0; r < HALF; r++) begin : g_fold
    if (r + HALF < LOW) begin : g_pair
      assign leaf[r] = g_triangle[r].row | g_triangle[r+HALF].row;
    end else begin : g_single
      assign leaf[r] = g_triangle[r].row;
    end
  end

  assign leaf[HALF] = diagonal;

  if (CONSTANT_APART) begin : g_constant
    assign leaf[HALF+1] = CONSTANT;
  end

  // reduce with rows of full adders
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_at(l);
    logic [OUT-1:0] row [IN_ROWS];

    if (l == 0) begin : g_leaf
      assign row = leaf;
    end else begin : g_adders
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [OUT-1:0] a;
        logic [OUT-1:0] b;
        logic [OUT-1:0] c;
        logic [OUT-2:0] majority;

        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign majority = (a[OUT-2:0] & b[OUT-2:0])
                        | (a[OUT-2:0] & c[OUT-2:0])
                        | (b[OUT-2:0] & c[OUT-2:0]);
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS - 3 * GROUPS; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[l-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1][OUT-1:1];

endmodule
