// Right shift with saturation
module shift_saturate #(
  parameter int IN_WIDTH = 46,
  parameter int OUT_WIDTH = 24,
  parameter int SHIFT_WIDTH = 5
) (
  input  logic [IN_WIDTH-1:0]    value,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [OUT_WIDTH-1:0]   result
);

  logic [OUT_WIDTH-1:0] shifted;
  logic                overflow;

  assign shifted = OUT_WIDTH'(value >> shift);

  // Bit k survives above the output when shift <= k - OUT_WIDTH, so the overflow test runs beside
  // the shifter instead of after it.
  always_comb begin
    overflow = 1'b0;
    for (int k = OUT_WIDTH; k < IN_WIDTH; k++) begin
      if (32'(shift) <= k - OUT_WIDTH) begin
        overflow = overflow | value[k];
      end
    end
  end

  assign result = overflow ? '1 : shifted;

endmodule
