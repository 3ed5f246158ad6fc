// Pipelined sum of two squares
module sum_of_squares #(
  parameter int WIDTH = 23
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   x_re,
  input  logic [WIDTH-1:0]   x_im,
  output logic [2*WIDTH-1:0] magnitude
);

  localparam int OUT = 2 * WIDTH;

  logic [OUT-1:0] re_sum;
  logic [OUT-1:1] re_carry;
  logic [OUT-1:0] im_sum;
  logic [OUT-1:1] im_carry;
  logic [OUT-1:0] re_sum_q;
  logic [OUT-1:1] re_carry_q;
  logic [OUT-1:0] im_sum_q;
  logic [OUT-1:1] im_carry_q;
  logic [OUT-1:0] re_carry_wide;
  logic [OUT-1:0] im_carry_wide;
  logic [OUT-1:0] first_sum;
  logic [OUT-1:0] first_carry;
  logic [OUT-1:0] second_sum;
  logic [OUT-1:0] second_carry;
  logic [OUT-1:0] total;

  // square both parts
  square_tree #(
    .WIDTH(WIDTH)
  ) u_re (
    .x    (x_re),
    .sum  (re_sum),
    .carry(re_carry)
  );

  square_tree #(
    .WIDTH(WIDTH)
  ) u_im (
    .x    (x_im),
    .sum  (im_sum),
    .carry(im_carry)
  );

  always_ff @(posedge clk) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
  end

  // merge the four vectors
  assign re_carry_wide = {re_carry_q, 1'b0};
  assign im_carry_wide = {im_carry_q, 1'b0};
  assign first_sum = re_sum_q ^ re_carry_wide ^ im_sum_q;
  assign first_carry = {((re_sum_q[OUT-2:0] & re_carry_wide[OUT-2:0])
                       | (re_sum_q[OUT-2:0] & im_sum_q[OUT-2:0])
                       | (re_carry_wide[OUT-2:0] & im_sum_q[OUT-2:0])), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ im_carry_wide;
  assign second_carry = {((first_sum[OUT-2:0] & first_carry[OUT-2:0])
                        | (first_sum[OUT-2:0] & im_carry_wide[OUT-2:0])
                        | (first_carry[OUT-2:0] & im_carry_wide[OUT-2:0])), 1'b0};

  prefix_adder #(
    .WIDTH(OUT)
  ) u_adder (
    .a       (second_sum),
    .b       (second_carry),
    .carry_in(1'b0),
    .sum     (total)
  );

  always_ff @(posedge clk) begin
    magnitude <= total;
  end

endmodule
