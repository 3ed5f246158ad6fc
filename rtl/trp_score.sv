// Log-rate of one pair at one TRP
module trp_score
  import tpmi_pkg::*;
(
  input  logic                            clk,

  // stage 2 values
  input  logic signed [BILINEAR_BITS-1:0] x_re,
  input  logic signed [BILINEAR_BITS-1:0] x_im,
  input  logic [RECIP_MANT_BITS-1:0]      recip_mant,
  input  logic [RECIP_EXP_BITS-1:0]       recip_exp,
  input  logic signed [FORM_BITS-1:0]     desired,

  // noise reciprocal, recoded in two copies, for the pair in stage 9
  input  logic [1:0][8:0]                 noise_one,
  input  logic [1:0][8:0]                 noise_two,
  input  logic [1:0][8:0]                 noise_negate,
  input  logic [RECIP_EXP_BITS-1:0]       noise_exp,

  // stage 15 results
  output logic [LOG_BITS-1:0]             base,
  output logic [10:0]                     rounding
);

  localparam int MAGNITUDE_BITS = 2 * BILINEAR_BITS;
  localparam int PRODUCT_BITS = 24;
  localparam int NUM_BITS = NOISE_BITS;
  localparam int SCALED_BITS = NUM_BITS + RECIP_MANT_BITS;

  logic [MAGNITUDE_BITS-1:0]      magnitude;
  logic [RECIP_MANT_BITS-1:0]     mant_q [3:4];
  logic [RECIP_EXP_BITS-1:0]      exp_q [3:4];
  logic signed [FORM_BITS-1:0]    desired_q [3:7];
  logic [PRODUCT_BITS-1:0]        limited;
  logic [PRODUCT_BITS-1:0]        limited_q;
  logic [8:0]                     mant_one;
  logic [8:0]                     mant_two;
  logic [8:0]                     mant_negate;
  logic [1:0][8:0]                mant_one_q;
  logic [1:0][8:0]                mant_two_q;
  logic [1:0][8:0]                mant_negate_q;
  logic [PRODUCT_BITS-1:0]        interference;
  logic signed [PRODUCT_BITS+1:0] margin;
  logic [NUM_BITS-1:0]            num_q;
  logic [RECIP_EXP_BITS-1:0]      noise_exp_q [9:10];
  logic [SCALED_BITS-1:8]         scaled;
  logic [SINR_BITS-1:0]           sinr;
  logic [SINR_BITS-1:0]           sinr_q;
  logic                           zero;
  logic [5:0]                     index;
  logic [12:0]                    fraction;
  logic                           zero_q;
  logic [5:0]                     index_q;
  logic [12:0]                    fraction_q;
  logic [LOG_BITS-1:0]            table_base;
  logic [10:0]                    table_delta;
  logic [5:0]                     delta_one;
  logic [5:0]                     delta_two;
  logic [5:0]                     delta_negate;
  logic [5:0]                     delta_one_q;
  logic [5:0]                     delta_two_q;
  logic [5:0]                     delta_negate_q;
  logic [12:0]                    fraction_13;
  logic [LOG_BITS-1:0]            base_q [13:14];

  // stages 3 and 4: S = X_I^2 + X_Q^2
  sum_of_squares #(
    .WIDTH(BILINEAR_BITS)
  ) u_magnitude (
    .clk      (clk),
    .x_re     (x_re),
    .x_im     (x_im),
    .magnitude(magnitude)
  );

  always_ff @(posedge clk) begin
    mant_q[3] <= recip_mant;
    mant_q[4] <= mant_q[3];
    exp_q[3] <= recip_exp;
    exp_q[4] <= exp_q[3];
    desired_q[3] <= desired;
    for (int s = 4; s <= 7; s++) begin
      desired_q[s] <= desired_q[s-1];
    end
  end

  // stage 5: P = min(S >> E, 2^24 - 1), recode M
  shift_saturate #(
    .IN_WIDTH (MAGNITUDE_BITS),
    .OUT_WIDTH(PRODUCT_BITS)
  ) u_limit (
    .value (magnitude),
    .shift (exp_q[4]),
    .result(limited)
  );

  booth_recode #(
    .B_WIDTH (RECIP_MANT_BITS),
    .B_SIGNED(1'b0)
  ) u_mant_recode (
    .b     (mant_q[4]),
    .one   (mant_one),
    .two   (mant_two),
    .negate(mant_negate)
  );

  // Each digit is held twice, one copy for each half of its partial-product row.
  always_ff @(posedge clk) begin
    limited_q <= limited;
    mant_one_q <= {mant_one, mant_one};
    mant_two_q <= {mant_two, mant_two};
    mant_negate_q <= {mant_negate, mant_negate};
  end

  // stages 6 and 7: Y = (P M) >> 16
  booth_mul_recoded #(
    .A_WIDTH (PRODUCT_BITS),
    .A_SIGNED(1'b0),
    .DIGITS  (9),
    .WIDTH   (PRODUCT_BITS + RECIP_MANT_BITS),
    .LSB     (RECIP_MANT_BITS)
  ) u_interference (
    .clk    (clk),
    .a      (limited_q),
    .one    (mant_one_q),
    .two    (mant_two_q),
    .negate (mant_negate_q),
    .product(interference)
  );

  // stage 8: num = max(q_d - Y, 0)
  assign margin = (PRODUCT_BITS + 2)'(desired_q[7]) - (PRODUCT_BITS + 2)'({1'b0, interference});

  always_ff @(posedge clk) begin
    num_q <= margin < 0 ? '0 : margin[NUM_BITS-1:0];
  end

  // stages 9 and 10: num M_N, without the 8 bits that the shift always drops
  booth_mul_recoded #(
    .A_WIDTH (NUM_BITS),
    .A_SIGNED(1'b0),
    .DIGITS  (9),
    .WIDTH   (SCALED_BITS),
    .LSB     (8)
  ) u_scale (
    .clk    (clk),
    .a      (num_q),
    .one    (noise_one),
    .two    (noise_two),
    .negate (noise_negate),
    .product(scaled)
  );

  always_ff @(posedge clk) begin
    noise_exp_q[9] <= noise_exp;
    noise_exp_q[10] <= noise_exp_q[9];
  end

  // stage 11: sinr = min(Z >> (E_N + 8), 65535)
  shift_saturate #(
    .IN_WIDTH (SCALED_BITS - 8),
    .OUT_WIDTH(SINR_BITS)
  ) u_sinr (
    .value (scaled),
    .shift (noise_exp_q[10]),
    .result(sinr)
  );

  always_ff @(posedge clk) begin
    sinr_q <= sinr;
  end

  // stage 12: table segment and fraction
  log2_segment u_segment (
    .sinr    (sinr_q),
    .zero    (zero),
    .index   (index),
    .fraction(fraction)
  );

  always_ff @(posedge clk) begin
    zero_q <= zero;
    index_q <= index;
    fraction_q <= fraction;
  end

  // stage 13: table read, recode DELTA
  log2_rom u_rom (
    .index(index_q),
    .base (table_base),
    .delta(table_delta)
  );

  booth_recode #(
    .B_WIDTH (11),
    .B_SIGNED(1'b0)
  ) u_delta_recode (
    .b     (table_delta),
    .one   (delta_one),
    .two   (delta_two),
    .negate(delta_negate)
  );

  // A zero SINR has a zero fraction, so only the base needs forcing.
  always_ff @(posedge clk) begin
    base_q[13] <= zero_q ? '0 : table_base;
    base_q[14] <= base_q[13];
    base <= base_q[14];
    delta_one_q <= delta_one;
    delta_two_q <= delta_two;
    delta_negate_q <= delta_negate;
    fraction_13 <= fraction_q;
  end

  // stages 14 and 15: (DELTA f + 4096) >> 13, with the 4096 in the tree's constant row
  booth_mul_recoded #(
    .A_WIDTH (13),
    .A_SIGNED(1'b0),
    .DIGITS  (6),
    .WIDTH   (24),
    .ADDEND  (24'd4096),
    .LSB     (13)
  ) u_interpolate (
    .clk    (clk),
    .a      (fraction_13),
    .one    ({delta_one_q, delta_one_q}),
    .two    ({delta_two_q, delta_two_q}),
    .negate ({delta_negate_q, delta_negate_q}),
    .product(rounding)
  );

endmodule
