// Single-layer four-port codebook
module precoder_codebook (
  input  logic [4:0]      tpmi,
  output logic [3:0]      nonzero,
  output logic [3:0][1:0] phase
);

  logic [3:0] group_index;
  logic [1:0] pair_phase;

  assign group_index = 4'(tpmi - 5'd12);

  // second port of a two-port precoder: 1, -1, j, -j
  assign pair_phase = {tpmi[0], tpmi[1]};

  // entry per port: nonzero flag and power of j
  always_comb begin
    nonzero = 4'b1111;
    phase = '0;
    if (tpmi < 5'd4) begin
      nonzero = 4'b0001 << tpmi[1:0];
    end else if (tpmi < 5'd8) begin
      nonzero = 4'b0101;
      phase[2] = pair_phase;
    end else if (tpmi < 5'd12) begin
      nonzero = 4'b1010;
      phase[3] = pair_phase;
    end else begin
      // TPMI 12 to 27 is (1, j^p, j^g, j^(p+g))
      phase[1] = group_index[3:2];
      phase[2] = group_index[1:0];
      phase[3] = group_index[3:2] + group_index[1:0];
    end
  end

endmodule
