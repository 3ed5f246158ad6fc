// Phase rotator, one complex element a cycle
module rotator
  import tpmi_pkg::*;
(
  input  logic                           clk,
  input  logic [7:0]                     angle,
  input  logic signed [SAMPLE_BITS-1:0]  in_i,
  input  logic signed [SAMPLE_BITS-1:0]  in_q,
  output logic signed [ROTATED_BITS-1:0] out_i,
  output logic signed [ROTATED_BITS-1:0] out_q
);

  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS;

  logic signed [11:0]             cosine, sine;
  logic signed [11:0]             cosine_q, sine_q;
  logic signed [SAMPLE_BITS-1:0]  in_i_q, in_q_q;
  logic [PRODUCT_BITS-1:0]        i_cos, q_sin, i_sin, q_cos;
  logic signed [PRODUCT_BITS:0]   sum_i, sum_q;

  rotator_rom u_rom (
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  // register the table output, which is too slow to share a cycle with the recoding
  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    sine_q <= sine;
    in_i_q <= in_i;
    in_q_q <= in_q;
  end

  booth_mul #(.A_WIDTH(12), .B_WIDTH(SAMPLE_BITS)) u_i_cos (.clk(clk), .a(cosine_q), .b(in_i_q), .product(i_cos));
  booth_mul #(.A_WIDTH(12), .B_WIDTH(SAMPLE_BITS)) u_q_sin (.clk(clk), .a(sine_q), .b(in_q_q), .product(q_sin));
  booth_mul #(.A_WIDTH(12), .B_WIDTH(SAMPLE_BITS)) u_i_sin (.clk(clk), .a(sine_q), .b(in_i_q), .product(i_sin));
  booth_mul #(.A_WIDTH(12), .B_WIDTH(SAMPLE_BITS)) u_q_cos (.clk(clk), .a(cosine_q), .b(in_q_q), .product(q_cos));

  // round half up and drop 11 bits
  assign sum_i = $signed(i_cos) - $signed(q_sin) + 25'sd1024;
  assign sum_q = $signed(i_sin) + $signed(q_cos) + 25'sd1024;

  assign out_i = ROTATED_BITS'(sum_i >>> 11);
  assign out_q = ROTATED_BITS'(sum_q >>> 11);

endmodule
