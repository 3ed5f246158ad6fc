// Parallel-prefix magnitude comparator
module magnitude_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // merge pairs of groups, the upper group deciding unless it is equal
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int GROUPS = SPAN >> l;
    logic [GROUPS-1:0] group_greater;
    logic [GROUPS-1:0] group_equal;

    if (l == 0) begin : g_bit
      // Padding bits above WIDTH compare equal.
      assign group_greater = SPAN'(a & ~b);
      assign group_equal = ~SPAN'(a ^ b);
    end else begin : g_merge
      for (genvar i = 0; i < GROUPS; i++) begin : g_group
        assign group_greater[i] = g_level[l-1].group_greater[2*i+1]
                                | (g_level[l-1].group_equal[2*i+1] & g_level[l-1].group_greater[2*i]);
        assign group_equal[i] = g_level[l-1].group_equal[2*i+1] & g_level[l-1].group_equal[2*i];
      end
    end
  end

  assign greater = g_level[LEVELS].group_greater[0];

endmodule
