// Carry-save reduction tree
module csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] node;

    if (level == 0) begin : g_input
      assign node = rows;
    end else begin : g_reduce
      localparam int IN_COUNT = rows_after(level - 1);
      localparam int GROUPS = IN_COUNT / 3;

      // reduce each group of three rows to a sum and a shifted carry
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a, b, c, majority;
        assign a = g_level[level-1].node[3*group];
        assign b = g_level[level-1].node[3*group+1];
        assign c = g_level[level-1].node[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign node[2*group] = a ^ b ^ c;
        assign node[2*group+1] = majority << 1;
      end

      for (genvar row = 3 * GROUPS; row < IN_COUNT; row++) begin : g_pass
        assign node[row - GROUPS] = g_level[level-1].node[row];
      end
    end
  end

  if (rows_after(LEVELS) == 1) begin : g_single
    assign sum = g_level[LEVELS].node[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].node[0];
    assign carry = g_level[LEVELS].node[1];
  end

endmodule
