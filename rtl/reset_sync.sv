// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic ports_open
);

  logic [1:0] stage_q;

  // sample the pin on both edges of the reset
  // Assertion is synchronized too, so the ports close on a clock edge and never between two.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_in_n};
  end

  // In scan mode the reset pin drives the domain directly, so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : stage_q[1];

  // Gate the ports from the second flop in scan mode too. Taken through the bypass, the pin would
  // reach the handshake logic of the units, and synthesis merges the two into one cone.
  // The units take rst_out_n through one more register, so the ports close one edge before the
  // units enter reset.
  assign ports_open = stage_q[1];

endmodule
