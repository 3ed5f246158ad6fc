// Four complex MACs, one Gram entry a cycle
module gram_mac
  import tpmi_pkg::*;
#(
  parameter int TAG_BITS = 7
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            in_valid,
  input  logic [TAG_BITS-1:0]             in_tag,
  input  logic [3:0][ROTATED_BITS-1:0]    x_i,
  input  logic [3:0][ROTATED_BITS-1:0]    x_q,
  input  logic [3:0][ROTATED_BITS-1:0]    y_i,
  input  logic [3:0][ROTATED_BITS-1:0]    y_q,
  output logic                            out_valid,
  output logic [TAG_BITS-1:0]             out_tag,
  output logic [GRAM_BITS-1:0]            out_re,
  output logic [GRAM_BITS-1:0]            out_im
);

  localparam int PRODUCT_BITS = 2 * ROTATED_BITS;
  localparam int SUM_BITS = 28;
  localparam int STAGES = 5;

  logic [3:0][ROTATED_BITS-1:0] x_i_q, x_q_q, y_i_q, y_q_q;
  logic [PRODUCT_BITS-1:0]      ii [4];
  logic [PRODUCT_BITS-1:0]      qq [4];
  logic [PRODUCT_BITS-1:0]      iq [4];
  logic [PRODUCT_BITS-1:0]      qi [4];
  logic [8:0][SUM_BITS-1:0]     re_rows, im_rows;
  logic [SUM_BITS-1:0]          re_sum, re_carry, im_sum, im_carry;
  logic [SUM_BITS-1:0]          re_sum_q, re_carry_q, im_sum_q, im_carry_q;
  logic [SUM_BITS-9:0]          re_total, im_total;

  logic [STAGES-1:0]            valid_pipe;
  logic [TAG_BITS-1:0]          tag_pipe [STAGES];

  // saturate a rounded sum to 18 bits
  function automatic logic [GRAM_BITS-1:0] saturate(input logic [SUM_BITS-9:0] shifted);
    if (!shifted[SUM_BITS-9] && shifted[SUM_BITS-9:GRAM_BITS-1] != '0) begin
      return {1'b0, {(GRAM_BITS-1){1'b1}}};
    end else if (shifted[SUM_BITS-9] && shifted[SUM_BITS-9:GRAM_BITS-1] != '1) begin
      return {1'b1, {(GRAM_BITS-1){1'b0}}};
    end
    return shifted[GRAM_BITS-1:0];
  endfunction

  // register the operands
  always_ff @(posedge clk) begin
    x_i_q <= x_i;
    x_q_q <= x_q;
    y_i_q <= y_i;
    y_q_q <= y_q;
  end

  // conj(x) y = (xi yi + xq yq) + j (xi yq - xq yi)
  for (genvar port = 0; port < 4; port++) begin : g_port
    booth_mul #(.A_WIDTH(ROTATED_BITS), .B_WIDTH(ROTATED_BITS)) u_ii (.clk(clk), .a(x_i_q[port]), .b(y_i_q[port]), .product(ii[port]));
    booth_mul #(.A_WIDTH(ROTATED_BITS), .B_WIDTH(ROTATED_BITS)) u_qq (.clk(clk), .a(x_q_q[port]), .b(y_q_q[port]), .product(qq[port]));
    booth_mul #(.A_WIDTH(ROTATED_BITS), .B_WIDTH(ROTATED_BITS)) u_iq (.clk(clk), .a(x_i_q[port]), .b(y_q_q[port]), .product(iq[port]));
    booth_mul #(.A_WIDTH(ROTATED_BITS), .B_WIDTH(ROTATED_BITS)) u_qi (.clk(clk), .a(x_q_q[port]), .b(y_i_q[port]), .product(qi[port]));

    assign re_rows[2*port] = SUM_BITS'($signed(ii[port]));
    assign re_rows[2*port+1] = SUM_BITS'($signed(qq[port]));
    assign im_rows[2*port] = SUM_BITS'($signed(iq[port]));
    assign im_rows[2*port+1] = ~SUM_BITS'($signed(qi[port]));
  end

  // rounding constant, and 4 to complete the inverted products
  assign re_rows[8] = SUM_BITS'(128);
  assign im_rows[8] = SUM_BITS'(132);

  csa_tree #(.ROWS(9), .WIDTH(SUM_BITS)) u_re_tree (.rows(re_rows), .sum(re_sum), .carry(re_carry));
  csa_tree #(.ROWS(9), .WIDTH(SUM_BITS)) u_im_tree (.rows(im_rows), .sum(im_sum), .carry(im_carry));

  always_ff @(posedge clk) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
  end

  // final add, shift by 8 and saturate
  assign re_total = (SUM_BITS-8)'((re_sum_q + re_carry_q) >> 8);
  assign im_total = (SUM_BITS-8)'((im_sum_q + im_carry_q) >> 8);

  always_ff @(posedge clk) begin
    out_re <= saturate(re_total);
    out_im <= saturate(im_total);
  end

  // entry tag alongside the data
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
    tag_pipe[0] <= in_tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_tag = tag_pipe[STAGES-1];

endmodule
