// Kogge-Stone adder
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // bit generate and propagate, carry in folded into bit 0
  assign propagate_bit = a ^ b;
  assign generate_bit = (a & b) | {{(WIDTH-1){1'b0}}, carry_in & propagate_bit[0]};
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  // combine spans of 2^l bits
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[l+1][i] = group_generate[l][i]
                                      | (group_propagate[l][i] & group_generate[l][i-SPAN]);
        assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-SPAN];
      end else begin : g_keep
        assign group_generate[l+1][i] = group_generate[l][i];
        assign group_propagate[l+1][i] = group_propagate[l][i];
      end
    end
  end

  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate_bit ^ carry;

endmodule
