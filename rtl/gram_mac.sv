// Four complex MACs, one Gram entry a cycle
module gram_mac
  import tpmi_pkg::*;
#(
  parameter int TAG_BITS = 7
) (
  input  logic                            clk,
  input  logic                            scan_en,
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

  localparam int DIGITS = (ROTATED_BITS + 1) / 2;
  localparam int STAGES = 5;

  logic [3:0][ROTATED_BITS-1:0] x_i_q, x_q_q, y_i_q, y_q_q;
  logic [3:0][DIGITS-1:0]       one_i, two_i, negate_i;
  logic [3:0][DIGITS-1:0]       one_q, two_q, negate_q;
  logic [7:0][ROTATED_BITS-1:0] re_a, im_a;
  logic [7:0][DIGITS-1:0]       re_one, re_two, re_negate;
  logic [7:0][DIGITS-1:0]       im_one, im_two, im_negate;

  logic [STAGES-1:0]            valid_pipe;
  logic [TAG_BITS-1:0]          tag_pipe [STAGES];

  logic                         mac_clk;

  // Clock the MACs only while an entry is in flight, and through reset, which clears the valid bits.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid || (|valid_pipe) || reset),
    .test_enable(scan_en),
    .gated_clk  (mac_clk)
  );

  // register the operands
  always_ff @(posedge mac_clk) begin
    x_i_q <= x_i;
    x_q_q <= x_q;
    y_i_q <= y_i;
    y_q_q <= y_q;
  end

  // recode y_i and y_q, each shared by a real and an imaginary product
  for (genvar port = 0; port < 4; port++) begin : g_recode
    booth_recode #(.B_WIDTH(ROTATED_BITS)) u_recode_i (
      .b     (y_i_q[port]),
      .one   (one_i[port]),
      .two   (two_i[port]),
      .negate(negate_i[port])
    );

    booth_recode #(.B_WIDTH(ROTATED_BITS)) u_recode_q (
      .b     (y_q_q[port]),
      .one   (one_q[port]),
      .two   (two_q[port]),
      .negate(negate_q[port])
    );
  end

  // conj(x) y = (xi yi + xq yq) + j (xi yq - xq yi), with xq yi negated through its digits
  for (genvar port = 0; port < 4; port++) begin : g_port
    assign re_a[2*port] = x_i_q[port];
    assign re_one[2*port] = one_i[port];
    assign re_two[2*port] = two_i[port];
    assign re_negate[2*port] = negate_i[port];
    assign re_a[2*port+1] = x_q_q[port];
    assign re_one[2*port+1] = one_q[port];
    assign re_two[2*port+1] = two_q[port];
    assign re_negate[2*port+1] = negate_q[port];

    assign im_a[2*port] = x_i_q[port];
    assign im_one[2*port] = one_q[port];
    assign im_two[2*port] = two_q[port];
    assign im_negate[2*port] = negate_q[port];
    assign im_a[2*port+1] = x_q_q[port];
    assign im_one[2*port+1] = one_i[port];
    assign im_two[2*port+1] = two_i[port];
    assign im_negate[2*port+1] = ~negate_i[port];
  end

  product_sum #(
    .A_WIDTH (ROTATED_BITS),
    .DIGITS  (DIGITS),
    .OUT_BITS(GRAM_BITS)
  ) u_re (
    .clk   (mac_clk),
    .a     (re_a),
    .one   (re_one),
    .two   (re_two),
    .negate(re_negate),
    .result(out_re)
  );

  product_sum #(
    .A_WIDTH (ROTATED_BITS),
    .DIGITS  (DIGITS),
    .OUT_BITS(GRAM_BITS)
  ) u_im (
    .clk   (mac_clk),
    .a     (im_a),
    .one   (im_one),
    .two   (im_two),
    .negate(im_negate),
    .result(out_im)
  );

  // entry tag alongside the data
  always_ff @(posedge mac_clk) begin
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
