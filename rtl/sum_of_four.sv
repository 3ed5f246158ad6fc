// Four-operand adder with three increments
module sum_of_four
  import tpmi_pkg::*;
(
  input  logic [BILINEAR_BITS-1:0] term [4],
  input  logic [2:0]               increment,
  output logic [BILINEAR_BITS-1:0] total
);

  localparam int W = BILINEAR_BITS;

  logic [W-1:0] first_sum;
  logic [W-1:0] first_carry;
  logic [W-1:0] second_sum;
  logic [W-1:0] second_carry;

  // two rows of full adders
  assign first_sum = term[0] ^ term[1] ^ term[2];
  assign first_carry = {((term[0][W-2:0] & term[1][W-2:0])
                       | (term[0][W-2:0] & term[2][W-2:0])
                       | (term[1][W-2:0] & term[2][W-2:0])), increment[0]};
  assign second_sum = first_sum ^ first_carry ^ term[3];
  assign second_carry = {((first_sum[W-2:0] & first_carry[W-2:0])
                        | (first_sum[W-2:0] & term[3][W-2:0])
                        | (first_carry[W-2:0] & term[3][W-2:0])), increment[1]};

  prefix_adder #(
    .WIDTH(W)
  ) u_adder (
    .a       (second_sum),
    .b       (second_carry),
    .carry_in(increment[2]),
    .sum     (total)
  );

endmodule
