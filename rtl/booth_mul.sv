// Pipelined Booth multiplier
module booth_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + (B_SIGNED ? 0 : 1) + 1) / 2;

  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negate;
  logic [WIDTH-1:0]  tree_sum;
  logic [WIDTH-1:1]  tree_carry;
  logic [WIDTH-1:0]  sum_q;
  logic [WIDTH-1:1]  carry_q;
  logic [WIDTH-1:0]  total;

  // recode b
  booth_recode #(
    .B_WIDTH (B_WIDTH),
    .B_SIGNED(B_SIGNED)
  ) u_recode (
    .b     (b),
    .one   (one),
    .two   (two),
    .negate(negate)
  );

  // partial products and carry-save tree
  booth_tree #(
    .A_WIDTH (A_WIDTH),
    .A_SIGNED(A_SIGNED),
    .DIGITS  (DIGITS),
    .WIDTH   (WIDTH)
  ) u_tree (
    .a     (a),
    .one   ({one, one}),
    .two   ({two, two}),
    .negate({negate, negate}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // carry-propagate adder
  prefix_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a       (sum_q),
    .b       ({carry_q, 1'b0}),
    .carry_in(1'b0),
    .sum     (total)
  );

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
