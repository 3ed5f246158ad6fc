// Column terms v = C_1 w1' and u = C_2^H w1'
module column_terms
  import tpmi_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                reset,
  input  logic                                bank_load,
  input  logic [15:0][GRAM_BITS-1:0]          c1_re,
  input  logic [15:0][GRAM_BITS-1:0]          c1_im,
  input  logic [15:0][GRAM_BITS-1:0]          c2_re,
  input  logic [15:0][GRAM_BITS-1:0]          c2_im,
  input  logic [3:0]                          next_nonzero,
  input  logic [3:0][1:0]                     next_phase,
  output logic [3:0][COLUMN_BITS-1:0]         v_re,
  output logic [3:0][COLUMN_BITS-1:0]         v_im,
  output logic [3:0][COLUMN_BITS-1:0]         u_re,
  output logic [3:0][COLUMN_BITS-1:0]         u_im
);

  logic [3:0][3:0] take_imag, negate, enabled;

  logic [11:0] select, select_q;
  logic        select_load, terms_load, total_load;
  logic        select_load_q, bank_load_q, terms_load_q;
  logic        select_clk, terms_clk, total_clk;

  // Each stage loads only when its inputs change: the selects when the next precoder differs from
  // the one they hold, the sums after new selects or a new active bank, the totals after new sums.
  // Reset opens every stage.
  assign select = {next_nonzero, next_phase};
  assign select_load = reset || select != select_q;
  assign terms_load = reset || select_load_q || bank_load_q;
  assign total_load = reset || terms_load_q;

  always_ff @(posedge clk) begin
    select_load_q <= select_load;
    bank_load_q <= bank_load;
    terms_load_q <= terms_load;
  end

  clock_gate u_select_gate (
    .clk        (clk),
    .enable     (select_load),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  clock_gate u_terms_gate (
    .clk        (clk),
    .enable     (terms_load),
    .test_enable(scan_en),
    .gated_clk  (terms_clk)
  );

  clock_gate u_total_gate (
    .clk        (clk),
    .enable     (total_load),
    .test_enable(scan_en),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= select;
  end

  // term selects of the next precoder for v_re, v_im, u_re, u_im
  for (genvar part = 0; part < 4; part++) begin : g_select
    for (genvar column = 0; column < 4; column++) begin : g_column
      logic [1:0] turn;
      logic       imag, flip;

      assign turn = next_phase[column];

      // pick Re or Im and its sign for C j^k or conj(C) j^k
      always_comb begin
        case (part)
          0: begin
            imag = turn[0];
            flip = turn[1] ^ turn[0];
          end
          1: begin
            imag = ~turn[0];
            flip = turn[1];
          end
          2: begin
            imag = turn[0];
            flip = turn[1];
          end
          default: begin
            imag = ~turn[0];
            flip = ~(turn[1] ^ turn[0]);
          end
        endcase
      end

      always_ff @(posedge select_clk) begin
        take_imag[part][column] <= imag;
        negate[part][column] <= flip & next_nonzero[column];
        enabled[part][column] <= next_nonzero[column];
      end
    end
  end

  // one sum of four selected terms per component
  for (genvar port = 0; port < 4; port++) begin : g_port
    for (genvar part = 0; part < 4; part++) begin : g_part
      logic [4:0][COLUMN_BITS-1:0] rows;
      logic [COLUMN_BITS-1:0]      tree_sum, tree_carry;
      logic [COLUMN_BITS-1:0]      sum_q, carry_q;
      logic [COLUMN_BITS-1:0]      total;

      for (genvar column = 0; column < 4; column++) begin : g_term
        logic [GRAM_BITS-1:0]   real_part, imag_part;
        logic [COLUMN_BITS-1:0] term;

        // v reads C_1[port][column], u reads conj(C_2[column][port])
        if (part < 2) begin : g_v
          assign real_part = c1_re[4*port+column];
          assign imag_part = c1_im[4*port+column];
        end else begin : g_u
          assign real_part = c2_re[4*column+port];
          assign imag_part = c2_im[4*column+port];
        end

        assign term = COLUMN_BITS'($signed(take_imag[part][column] ? imag_part : real_part));
        assign rows[column] = !enabled[part][column] ? '0 : negate[part][column] ? ~term : term;
      end

      // add back 1 for every inverted term
      assign rows[4] = COLUMN_BITS'($countones(negate[part]));

      csa_tree #(
        .ROWS  (5),
        .WIDTH (COLUMN_BITS)
      ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
      );

      always_ff @(posedge terms_clk) begin
        sum_q <= tree_sum;
        carry_q <= tree_carry;
      end

      // carry-propagate adder
      prefix_adder #(
        .WIDTH(COLUMN_BITS)
      ) u_adder (
        .a       (sum_q),
        .b       (carry_q),
        .carry_in(1'b0),
        .sum     (total)
      );

      if (part == 0) begin : g_v_re
        always_ff @(posedge total_clk) v_re[port] <= total;
      end else if (part == 1) begin : g_v_im
        always_ff @(posedge total_clk) v_im[port] <= total;
      end else if (part == 2) begin : g_u_re
        always_ff @(posedge total_clk) u_re[port] <= total;
      end else begin : g_u_im
        always_ff @(posedge total_clk) u_im[port] <= total;
      end
    end
  end

endmodule
