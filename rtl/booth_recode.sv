// Radix-4 Booth recoder
module booth_recode #(
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  localparam int DIGITS = (B_WIDTH + (B_SIGNED ? 0 : 1) + 1) / 2
) (
  input  logic [B_WIDTH-1:0] b,
  output logic [DIGITS-1:0]  one,
  output logic [DIGITS-1:0]  two,
  output logic [DIGITS-1:0]  negate
);

  logic [2*DIGITS:0] b_ext;

  // extend b to whole digits, with a zero below bit 0
  assign b_ext = {(2*DIGITS)'(B_SIGNED ? $signed(b) : $signed({1'b0, b})), 1'b0};

  // digit j = -2 b[2j+1] + b[2j] + b[2j-1]
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] triplet;

    assign triplet = b_ext[2*j +: 3];
    assign one[j] = triplet[1] ^ triplet[0];
    assign two[j] = (triplet == 3'b100) || (triplet == 3'b011);
    assign negate[j] = triplet[2];
  end

endmodule
