// Pipelined reciprocal, 16-bit mantissa and 5-bit exponent
module reciprocal
  import tpmi_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       in_valid,
  input  logic [22:0]                in_value,
  output logic                       busy,
  output logic                       out_valid,
  output logic [RECIP_MANT_BITS-1:0] out_mant,
  output logic [RECIP_EXP_BITS-1:0]  out_exp
);

  // one quotient bit per stage after the first, which is always 1
  localparam int STEPS = RECIP_MANT_BITS - 1;

  logic                      value_valid;
  logic [22:0]               value;
  logic                      lead_valid;
  logic [22:0]               lead_value;
  logic [4:0]                lead_zeros;
  logic [4:0]                lead_shift;

  logic                      step_valid    [STEPS+1];
  logic [22:0]               step_rest     [STEPS+1];
  logic [21:0]               step_divisor  [STEPS+1];
  logic [RECIP_EXP_BITS-1:0] step_exp      [STEPS+1];
  logic [STEPS:0]            step_quotient [STEPS+1];

  // a value in flight, for the clock gate outside
  always_comb begin
    busy = value_valid || lead_valid;
    for (int stage = 0; stage <= STEPS; stage++) begin
      busy = busy || step_valid[stage];
    end
  end

  // register the input
  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= in_valid;
    end
    value <= in_value;
  end

  // find the leading one
  always_comb begin
    lead_zeros = 5'd22;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (value[bit_index]) begin
        lead_zeros = 5'(22 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= value_valid;
    end
    lead_value <= value;
    lead_shift <= lead_zeros;
  end

  // normalize to n in [2^22, 2^23) and take the first remainder 2^23 - n
  always_ff @(posedge clk) begin
    logic [22:0] normal;
    normal = lead_value << lead_shift;
    if (reset) begin
      step_valid[0] <= 1'b0;
    end else begin
      step_valid[0] <= lead_valid;
    end
    step_exp[0] <= 5'd22 - lead_shift;
    step_divisor[0] <= normal[21:0];
    step_rest[0] <= 23'(24'h80_0000 - {1'b0, normal});
    step_quotient[0] <= (STEPS+1)'(1);
  end

  // restoring division of 2^38 by n
  for (genvar stage = 0; stage < STEPS; stage++) begin : g_step
    // 2R - n lies in (-2^23, 2^23), so 24 bits hold it with its sign
    logic [23:0] trial;

    assign trial = {step_rest[stage], 1'b0} - {2'b01, step_divisor[stage]};

    always_ff @(posedge clk) begin
      if (reset) begin
        step_valid[stage+1] <= 1'b0;
      end else begin
        step_valid[stage+1] <= step_valid[stage];
      end
      step_divisor[stage+1] <= step_divisor[stage];
      step_exp[stage+1] <= step_exp[stage];
      step_quotient[stage+1] <= {step_quotient[stage][STEPS-1:0], ~trial[23]};
      step_rest[stage+1] <= trial[23] ? {step_rest[stage][21:0], 1'b0} : trial[22:0];
    end
  end

  assign out_valid = step_valid[STEPS];
  assign out_mant = step_quotient[STEPS];
  assign out_exp = step_exp[STEPS];

endmodule
