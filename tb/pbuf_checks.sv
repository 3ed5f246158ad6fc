// Product buffer bank copy assertions
`timescale 1ns / 1ps

module pbuf_copy_check (
  input logic       clk,
  input logic       reset,
  input logic       take_fill,
  input logic       job_start,
  input logic       noise1_write,
  input logic       noise2_write,
  input logic       r2_write,
  input logic       result_valid,
  input logic [2:0] result_matrix
);

  logic armed = 1'b0;
  logic fill_write;
  int copies = 0;

  // arm once reset has been seen
  always @(posedge clk) begin
    if (reset) armed <= 1'b1;
  end

  // every clock gate of the fill bank, as the product buffer opens them
  assign fill_write = job_start || noise1_write || noise2_write || r2_write ||
                      (result_valid && (result_matrix == 3'd0 || result_matrix == 3'd3 || result_matrix == 3'd5));

  // The copy edge must write no fill register: its hold check is moved one cycle back.
  always @(posedge clk) begin
    if (armed && !reset && take_fill) begin
      copies++;
      assert (!fill_write)
      else $error("u_search.u_pbuf copies the fill bank at %0t on an edge that writes it: job start %b, noise %b%b, r2 %b, result %b matrix %0d",
                  $time, job_start, noise1_write, noise2_write, r2_write, result_valid, result_matrix);
      if (copies % 32 == 0) $display("product buffer copies checked: %0d", copies);
    end
  end

endmodule

bind product_buffer pbuf_copy_check u_copy_check (
  .clk          (clk),
  .reset        (reset),
  .take_fill    (take_fill),
  .job_start    (job_start),
  .noise1_write (noise1_write),
  .noise2_write (noise2_write),
  .r2_write     (r2_write),
  .result_valid (result_valid),
  .result_matrix(result_matrix)
);
