// Lane maximum over the last subband
module lane_argmax
  import tpmi_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE_INDEX = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  valid,
  input  logic                  last_subband,
  input  logic                  ue_last,
  input  logic                  allowed,
  input  logic [4:0]            w1,
  input  logic [3:0]            j,
  input  logic [SCORE_BITS-1:0] sum,
  output logic                  done,
  output logic [SCORE_BITS-1:0] best_score,
  output logic [4:0]            best_w1,
  output logic [4:0]            best_w2,
  output logic                  found
);

  logic                  first_pair;
  logic                  candidate;
  logic                  greater;
  logic                  take;
  logic [SCORE_BITS-1:0] compare_score;
  logic                  compare_found;

  // The first pair of the subband starts a new maximum, so nothing carries over between UEs.
  assign first_pair = (w1 == '0) && (j == '0);
  assign candidate = valid && last_subband && allowed;

  magnitude_compare #(
    .WIDTH(SCORE_BITS)
  ) u_compare (
    .a      (sum),
    .b      (compare_score),
    .greater(greater)
  );

  assign take = candidate && (first_pair || !compare_found || greater);

  // Keep the loop on copies of the maximum and its found bit, so that the registers that the
  // result unit reads from across the die do not load the compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      found <= 1'b0;
      compare_found <= 1'b0;
      done <= 1'b0;
    end else begin
      if (valid && last_subband) begin
        found <= allowed || (compare_found && !first_pair);
        compare_found <= allowed || (compare_found && !first_pair);
      end
      done <= valid && ue_last;
    end
  end

  // w2 = LANE_INDEX + LANES j
  always_ff @(posedge clk) begin
    if (take) begin
      best_score <= sum;
      compare_score <= sum;
      best_w1 <= w1;
      best_w2 <= 5'(LANE_INDEX + LANES * 32'(j));
    end
  end

endmodule
