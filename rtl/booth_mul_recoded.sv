// Pipelined Booth multiplier on a recoded operand
module booth_mul_recoded #(
  parameter int A_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter int DIGITS = 8,
  parameter int WIDTH = A_WIDTH + 2 * DIGITS,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  parameter int LSB = 0
) (
  input  logic                   clk,
  input  logic [A_WIDTH-1:0]     a,
  input  logic [1:0][DIGITS-1:0] one,
  input  logic [1:0][DIGITS-1:0] two,
  input  logic [1:0][DIGITS-1:0] negate,
  output logic [WIDTH-1:LSB]     product
);

  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:1] tree_carry;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:1] carry_q;
  logic [WIDTH-1:0] total;

  // partial products and carry-save tree
  booth_tree #(
    .A_WIDTH (A_WIDTH),
    .A_SIGNED(A_SIGNED),
    .DIGITS  (DIGITS),
    .WIDTH   (WIDTH),
    .ADDEND  (ADDEND)
  ) u_tree (
    .a     (a),
    .one   (one),
    .two   (two),
    .negate(negate),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // carry-propagate adder, upper bits kept
  prefix_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a       (sum_q),
    .b       ({carry_q, 1'b0}),
    .carry_in(1'b0),
    .sum     (total)
  );

  always_ff @(posedge clk) begin
    product <= total[WIDTH-1:LSB];
  end

endmodule
