// Quadratic form of a precoder over a Gram matrix
module quadratic_form
  import tpmi_pkg::*;
(
  input  logic                            clk,
  input  logic [3:0]                      next_nonzero,
  input  logic [3:0][1:0]                 next_phase,
  input  logic [3:0][GRAM_BITS-1:0]       diag,
  input  logic [5:0][GRAM_BITS-1:0]       off_re,
  input  logic [5:0][GRAM_BITS-1:0]       off_im,
  output logic signed [FORM_BITS-1:0]     form
);

  localparam int ROWS = 11;

  // upper-triangle port pairs in storage order
  localparam logic [5:0][1:0] PAIR_A = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [5:0][1:0] PAIR_B = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [3:0]                     diag_enabled;
  logic [5:0]                     pair_enabled, take_imag, negated;
  logic [5:0]                     next_enabled, next_imag, next_negated;
  logic [3:0]                     negated_count;
  logic [ROWS-1:0][FORM_BITS-1:0] rows;
  logic [FORM_BITS-1:0]           tree_sum, tree_carry;
  logic [FORM_BITS-1:0]           sum_q, carry_q;

  // terms of the next precoder: twice Re(j^m G[a][b]) for m = phase[b] - phase[a]
  for (genvar pair = 0; pair < 6; pair++) begin : g_select
    logic [1:0] turn;
    assign turn = next_phase[PAIR_B[pair]] - next_phase[PAIR_A[pair]];
    assign next_enabled[pair] = next_nonzero[PAIR_A[pair]] & next_nonzero[PAIR_B[pair]];
    assign next_imag[pair] = turn[0];
    assign next_negated[pair] = next_enabled[pair] & (turn[1] ^ turn[0]);
  end

  always_ff @(posedge clk) begin
    diag_enabled <= next_nonzero;
    pair_enabled <= next_enabled;
    take_imag <= next_imag;
    negated <= next_negated;
    negated_count <= 4'($countones(next_negated));
  end

  // select the diagonal terms
  for (genvar port = 0; port < 4; port++) begin : g_diag
    assign rows[port] = diag_enabled[port] ? FORM_BITS'($signed(diag[port])) : '0;
  end

  for (genvar pair = 0; pair < 6; pair++) begin : g_pair
    logic [FORM_BITS-2:0] term;
    assign term = (FORM_BITS-1)'($signed(take_imag[pair] ? off_im[pair] : off_re[pair]));
    assign rows[4+pair] = !pair_enabled[pair] ? '0 : negated[pair] ? {~term, 1'b0} : {term, 1'b0};
  end

  // add back 2 for every inverted term
  assign rows[10] = FORM_BITS'({negated_count, 1'b0});

  csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (FORM_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
    form <= sum_q + carry_q;
  end

endmodule
