// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic ports_open
);

  logic [1:0] stage_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // In scan mode the reset pin drives the domain directly, so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : stage_q[1];

  // Close the ports straight from the pin, because the flops' clear arc is too slow for the AXI budget.
  assign ports_open = rst_in_n;

endmodule
