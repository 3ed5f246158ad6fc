// Rounded sum of Booth products
module product_sum #(
  parameter int PRODUCTS = 8,
  parameter int A_WIDTH = 13,
  parameter int DIGITS = 7,
  parameter int SUM_BITS = 28,
  parameter int SHIFT = 8,
  parameter int OUT_BITS = 18
) (
  input  logic                              clk,
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0]  a,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]   one,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]   two,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]   negate,
  output logic [OUT_BITS-1:0]               result
);

  localparam int ROW_BITS = A_WIDTH + 1;
  localparam int GROUPS = DIGITS + 1;
  localparam int TOTAL_BITS = SUM_BITS - SHIFT;

  // Every row stores its sign bit inverted, and the constant row takes the offsets back together
  // with the rounding (Fixed-point multiplication, section 3.2).
  function automatic logic [SUM_BITS-1:0] constant_row();
    logic [SUM_BITS-1:0] value;
    value = SUM_BITS'(1) << (SHIFT - 1);
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - SUM_BITS'(PRODUCTS) * (SUM_BITS'(1) << (ROW_BITS - 1 + 2 * digit));
    end
    return value;
  endfunction

  // bits a row of a group can set
  function automatic logic [SUM_BITS-1:0] group_row(input int group);
    if (group == DIGITS) begin
      return SUM_BITS'(1) << (2 * DIGITS - 2);
    end else if (group == 0) begin
      return SUM_BITS'((1 << ROW_BITS) - 1);
    end
    return (SUM_BITS'((1 << ROW_BITS) - 1) << (2 * group)) | (SUM_BITS'(1) << (2 * group - 2));
  endfunction

  // bits that the sum and carry of csa_tree can set, with the same reduction order
  function automatic logic [1:0][SUM_BITS-1:0] tree_bits(input logic [SUM_BITS-1:0] row);
    logic [SUM_BITS-1:0] node [PRODUCTS];
    logic [SUM_BITS-1:0] next [PRODUCTS];
    int count;
    int groups;
    for (int index = 0; index < PRODUCTS; index++) begin
      node[index] = row;
    end
    count = PRODUCTS;
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = node[3*g] | node[3*g+1] | node[3*g+2];
        next[2*g+1] = ((node[3*g] & node[3*g+1]) | (node[3*g] & node[3*g+2]) | (node[3*g+1] & node[3*g+2])) << 1;
      end
      for (int index = 3 * groups; index < count; index++) begin
        next[index-groups] = node[index];
      end
      node = next;
      count = count - groups;
    end
    return {node[1], node[0]};
  endfunction

  // select the multiple of a for each digit
  function automatic logic [ROW_BITS-1:0] booth_row(input logic [A_WIDTH-1:0] multiplicand, input logic digit_one,
                                                     input logic digit_two, input logic digit_negate);
    logic [ROW_BITS-1:0] multiple;
    multiple = ({ROW_BITS{digit_one}} & {multiplicand[A_WIDTH-1], multiplicand})
             | ({ROW_BITS{digit_two}} & {multiplicand, 1'b0});
    multiple = multiple ^ {ROW_BITS{digit_negate}};
    return {~multiple[ROW_BITS-1], multiple[ROW_BITS-2:0]};
  endfunction

  logic [2*GROUPS:0][SUM_BITS-1:0] stage_rows;
  logic [SUM_BITS-1:0]             tree_sum, tree_carry;
  logic [SUM_BITS-1:0]             sum_q;
  logic [SUM_BITS-1:1]             carry_q;
  logic [SUM_BITS-1:0]             total;
  logic [TOTAL_BITS-1:0]           total_q;

  // stage 1: one tree per digit across all products, the increment of a negated row placed in
  // the free bit below the next row, and one tree for the increments of the last digit
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam logic [1:0][SUM_BITS-1:0] LIVE = tree_bits(group_row(group));

    logic [PRODUCTS-1:0][SUM_BITS-1:0] rows;
    logic [SUM_BITS-1:0]               sum, carry;

    for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
      if (group == DIGITS) begin : g_last
        assign rows[product] = SUM_BITS'(negate[product][DIGITS-1]) << (2 * DIGITS - 2);
      end else if (group == 0) begin : g_first
        assign rows[product] = SUM_BITS'(booth_row(a[product], one[product][0], two[product][0], negate[product][0]));
      end else begin : g_next
        assign rows[product] = (SUM_BITS'(booth_row(a[product], one[product][group], two[product][group],
                                                     negate[product][group])) << (2 * group))
                             | (SUM_BITS'(negate[product][group-1]) << (2 * group - 2));
      end
    end

    csa_tree #(.ROWS(PRODUCTS), .WIDTH(SUM_BITS)) u_tree (.rows(rows), .sum(sum), .carry(carry));

    // register the bits that can be set, the others are zero
    for (genvar position = 0; position < SUM_BITS; position++) begin : g_bit
      if (LIVE[0][position]) begin : g_sum
        logic sum_bit_q;
        always_ff @(posedge clk) begin
          sum_bit_q <= sum[position];
        end
        assign stage_rows[2*group][position] = sum_bit_q;
      end else begin : g_sum_zero
        assign stage_rows[2*group][position] = 1'b0;
      end

      if (LIVE[1][position]) begin : g_carry
        logic carry_bit_q;
        always_ff @(posedge clk) begin
          carry_bit_q <= carry[position];
        end
        assign stage_rows[2*group+1][position] = carry_bit_q;
      end else begin : g_carry_zero
        assign stage_rows[2*group+1][position] = 1'b0;
      end
    end
  end

  // stage 2: groups and constant to one sum and carry
  assign stage_rows[2*GROUPS] = constant_row();

  csa_tree #(.ROWS(2 * GROUPS + 1), .WIDTH(SUM_BITS)) u_tree (.rows(stage_rows), .sum(tree_sum), .carry(tree_carry));

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry[SUM_BITS-1:1];
  end

  // stage 3: final adder, keeping the bits above the shift
  // The stage has time to spare, so synthesis picks the adder, which comes out smaller than
  // prefix_adder.
  assign total = sum_q + {carry_q, 1'b0};

  always_ff @(posedge clk) begin
    total_q <= total[SUM_BITS-1:SHIFT];
  end

  // stage 4: saturate to the output width
  always_ff @(posedge clk) begin
    if (!total_q[TOTAL_BITS-1] && total_q[TOTAL_BITS-1:OUT_BITS-1] != '0) begin
      result <= {1'b0, {(OUT_BITS-1){1'b1}}};
    end else if (total_q[TOTAL_BITS-1] && total_q[TOTAL_BITS-1:OUT_BITS-1] != '1) begin
      result <= {1'b1, {(OUT_BITS-1){1'b0}}};
    end else begin
      result <= total_q[OUT_BITS-1:0];
    end
  end

endmodule
