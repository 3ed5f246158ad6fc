// Column terms against a free-running copy
`timescale 1ns / 1ps

module column_terms_check
  import tpmi_pkg::*;
(
  input logic                        clk,
  input logic                        reset,
  input logic                        bank_load,
  input logic [15:0][GRAM_BITS-1:0]  c1_re,
  input logic [15:0][GRAM_BITS-1:0]  c1_im,
  input logic [15:0][GRAM_BITS-1:0]  c2_re,
  input logic [15:0][GRAM_BITS-1:0]  c2_im,
  input logic [3:0]                  next_nonzero,
  input logic [3:0][1:0]             next_phase,
  input logic [3:0][COLUMN_BITS-1:0] v_re,
  input logic [3:0][COLUMN_BITS-1:0] v_im,
  input logic [3:0][COLUMN_BITS-1:0] u_re,
  input logic [3:0][COLUMN_BITS-1:0] u_im
);

  logic [3:0][COLUMN_BITS-1:0] free_v_re, free_v_im, free_u_re, free_u_im;
  int edges = 0;
  int compared = 0;
  int copies = 0;

  // The same unit with its test enable at 1 opens every gate, which clocks each stage on every edge
  // as release 2.0 did.
  column_terms u_free (
    .clk         (clk),
    .scan_en     (1'b1),
    .reset       (reset),
    .bank_load   (bank_load),
    .c1_re       (c1_re),
    .c1_im       (c1_im),
    .c2_re       (c2_re),
    .c2_im       (c2_im),
    .next_nonzero(next_nonzero),
    .next_phase  (next_phase),
    .v_re        (free_v_re),
    .v_im        (free_v_im),
    .u_re        (free_u_re),
    .u_im        (free_u_im)
  );

  // count edges from the first reset edge; both copies agree from the third on
  always @(posedge clk) begin
    if (reset || edges > 0) edges <= edges + 1;
    if (edges >= 3 && bank_load) copies++;
  end

  // compare once each edge has settled
  always @(negedge clk) begin
    if (edges >= 3) begin
      compared++;
      assert (v_re === free_v_re && v_im === free_v_im && u_re === free_u_re && u_im === free_u_im)
      else $error("column terms differ from the free-running copy at %0t: v_re[0] %h, free %h; u_im[3] %h, free %h",
                  $time, v_re[0], free_v_re[0], u_im[3], free_u_im[3]);
      if (compared % 20000 == 0) begin
        $display("column terms checked on %0d edges, %0d bank copies", compared, copies);
      end
    end
  end

endmodule

bind product_buffer column_terms_check u_columns_check (
  .clk         (clk),
  .reset       (reset),
  .bank_load   (take_fill),
  .c1_re       (active.c1_re),
  .c1_im       (active.c1_im),
  .c2_re       (active.c2_re),
  .c2_im       (active.c2_im),
  .next_nonzero(next_nonzero),
  .next_phase  (next_phase),
  .v_re        (bc_v_re),
  .v_im        (bc_v_im),
  .u_re        (bc_u_re),
  .u_im        (bc_u_im)
);
