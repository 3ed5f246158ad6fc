// Table segment and fraction of a SINR
module log2_segment
  import tpmi_pkg::*;
(
  input  logic [SINR_BITS-1:0] sinr,
  output logic                 zero,
  output logic [5:0]           index,
  output logic [12:0]          fraction
);

  logic [SINR_BITS-1:0] by_8;
  logic [SINR_BITS-1:0] by_4;
  logic [SINR_BITS-1:0] by_2;
  logic [SINR_BITS-1:0] normal;
  logic [3:0]           skipped;

  // normalize so that bit 15 is set, counting the leading zeros
  assign skipped[3] = sinr[15:8] == '0;
  assign by_8 = skipped[3] ? {sinr[7:0], 8'd0} : sinr;
  assign skipped[2] = by_8[15:12] == '0;
  assign by_4 = skipped[2] ? {by_8[11:0], 4'd0} : by_8;
  assign skipped[1] = by_4[15:14] == '0;
  assign by_2 = skipped[1] ? {by_4[13:0], 2'd0} : by_4;
  assign skipped[0] = !by_2[15];
  assign normal = skipped[0] ? {by_2[14:0], 1'b0} : by_2;

  // p = 15 - leading zeros
  assign zero = !normal[15];
  assign index = {~skipped, normal[14:13]};
  assign fraction = normal[12:0];

endmodule
