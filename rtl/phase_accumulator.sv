// Subband phase ramp of one panel
module phase_accumulator (
  input  logic        clk,
  input  logic        clear,
  input  logic        advance,
  input  logic [15:0] phase_step,
  output logic [7:0]  angle
);

  logic [15:0] theta;

  // hand out theta[15:8] for this subband, then step to the next
  always_ff @(posedge clk) begin
    if (clear) begin
      theta <= '0;
    end else if (advance) begin
      angle <= theta[15:8];
      theta <= theta + phase_step;
    end
  end

endmodule
