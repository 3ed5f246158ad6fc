// Lane pipeline assertions
`timescale 1ns / 1ps

module lane_valid_check #(
  parameter int LANE_INDEX = 0,
  parameter int DEPTH = 17
) (
  input logic clk,
  input logic reset,
  input logic bus_valid,
  input logic argmax_valid,
  input logic done
);

  logic [DEPTH-1:0] issued;
  logic armed = 1'b0;
  int checks = 0;
  int entries = 0;

  // Follow the bus on the free-running clock. The lane clock gate closes only when the bus and every
  // stage are idle, so zeros shifted in while it is closed match the held stages.
  always @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      armed <= 1'b1;
    end else begin
      issued <= {issued[DEPTH-2:0], bus_valid};
    end
  end

  // check on every edge once the lane has been in reset
  always @(posedge clk) begin
    if (armed && !reset) begin
      checks++;
      if (argmax_valid) entries++;
      assert (argmax_valid === issued[DEPTH-1])
      else $error("lane %0d: argmax valid %b at %0t, the bus offered %b %0d edges before", LANE_INDEX, argmax_valid,
                  $time, issued[DEPTH-1], DEPTH);
    end
  end

  // report each UE
  always @(posedge clk) begin
    if (armed && !reset && done) begin
      $display("lane %0d argmax valid bit checked on %0d edges, %0d entries", LANE_INDEX, checks, entries);
    end
  end

endmodule

bind tpmi_lane lane_valid_check #(
  .LANE_INDEX(LANE_INDEX),
  .DEPTH     (LANE_DEPTH)
) u_valid_check (
  .clk         (clk),
  .reset       (reset_q),
  .bus_valid   (bc_valid),
  .argmax_valid(u_argmax.valid),
  .done        (lane_done)
);
