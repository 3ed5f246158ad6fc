// Bilinear form of a codeword and a column vector
module bilinear_form
  import tpmi_pkg::*;
(
  input  logic signed [COLUMN_BITS-1:0]   column_re [4],
  input  logic signed [COLUMN_BITS-1:0]   column_im [4],
  input  logic [3:0]                      re_direct,
  input  logic [3:0]                      re_swapped,
  input  logic [3:0]                      re_negate,
  input  logic [3:0]                      im_direct,
  input  logic [3:0]                      im_swapped,
  input  logic [3:0]                      im_negate,
  output logic signed [BILINEAR_BITS-1:0] x_re,
  output logic signed [BILINEAR_BITS-1:0] x_im
);

  logic [BILINEAR_BITS-1:0] re_term [4];
  logic [BILINEAR_BITS-1:0] im_term [4];

  // select and invert each port's term
  for (genvar a = 0; a < 4; a++) begin : g_port
    logic [BILINEAR_BITS-1:0] re_wide;
    logic [BILINEAR_BITS-1:0] im_wide;

    assign re_wide = BILINEAR_BITS'(column_re[a]);
    assign im_wide = BILINEAR_BITS'(column_im[a]);
    assign re_term[a] = (({BILINEAR_BITS{re_direct[a]}} & re_wide)
                       | ({BILINEAR_BITS{re_swapped[a]}} & im_wide))
                      ^ {BILINEAR_BITS{re_negate[a]}};
    assign im_term[a] = (({BILINEAR_BITS{im_direct[a]}} & im_wide)
                       | ({BILINEAR_BITS{im_swapped[a]}} & re_wide))
                      ^ {BILINEAR_BITS{im_negate[a]}};
  end

  // Add the four terms. Port 0 of every codeword is 0 or 1, so only ports 1 to 3 can be negated,
  // and their +1 corrections fill the free carry bits and the adder's carry input.
  sum_of_four u_re (
    .term     (re_term),
    .increment(re_negate[3:1]),
    .total    (x_re)
  );

  sum_of_four u_im (
    .term     (im_term),
    .increment(im_negate[3:1]),
    .total    (x_im)
  );

endmodule
