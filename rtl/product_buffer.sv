// Subband products, fill and active banks, and the broadcast register
module product_buffer
  import tpmi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                reset,

  input  logic                                job_start,
  input  logic                                job_done,
  input  logic                                write_bank,
  input  logic                                first_subband,
  input  logic                                last_subband,
  input  logic [NUM_TPMI-1:0]                 mask1,

  input  logic                                result_valid,
  input  logic [2:0]                          result_matrix,
  input  logic [1:0]                          result_row,
  input  logic [1:0]                          result_column,
  input  logic [GRAM_BITS-1:0]                result_re,
  input  logic [GRAM_BITS-1:0]                result_im,

  input  logic                                noise1_write,
  input  logic                                noise2_write,
  input  logic                                r2_write,
  input  logic [4:0]                          r2_index,
  input  logic [RECIP_MANT_BITS-1:0]          recip_mant,
  input  logic [RECIP_EXP_BITS-1:0]           recip_exp,

  output logic                                fill_ready,
  output logic                                broadcast_busy,

  output logic                                bc_valid,
  output logic [4:0]                          bc_w1,
  output logic [3:0]                          bc_j,
  output logic                                bc_table_bank,
  output logic                                bc_first_sb,
  output logic                                bc_last_sb,
  output logic                                bc_ue_last,
  output logic [3:0][COLUMN_BITS-1:0]         bc_v_re,
  output logic [3:0][COLUMN_BITS-1:0]         bc_v_im,
  output logic [3:0][COLUMN_BITS-1:0]         bc_u_re,
  output logic [3:0][COLUMN_BITS-1:0]         bc_u_im,
  output logic signed [FORM_BITS-1:0]         bc_qd1,
  output logic [RECIP_MANT_BITS-1:0]          bc_r2_mant,
  output logic [RECIP_EXP_BITS-1:0]           bc_r2_exp,
  output logic                                bc_mask1,
  output logic [RECIP_MANT_BITS-1:0]          bc_n1_mant,
  output logic [RECIP_EXP_BITS-1:0]           bc_n1_exp,
  output logic [RECIP_MANT_BITS-1:0]          bc_n2_mant,
  output logic [RECIP_EXP_BITS-1:0]           bc_n2_exp
);

  localparam int J = NUM_TPMI / LANES;
  localparam int W1_SLOTS = 32;

  // matrix ids of the Gram unit's results kept here
  localparam logic [2:0] GRAM_H0 = 3'd0;
  localparam logic [2:0] CROSS_2 = 3'd3;
  localparam logic [2:0] CROSS_1 = 3'd5;

  // the active bank, one subband's products
  typedef struct packed {
    logic [3:0][GRAM_BITS-1:0]                g0_diag;
    logic [5:0][GRAM_BITS-1:0]                g0_off_re;
    logic [5:0][GRAM_BITS-1:0]                g0_off_im;
    logic [15:0][GRAM_BITS-1:0]               c1_re;
    logic [15:0][GRAM_BITS-1:0]               c1_im;
    logic [15:0][GRAM_BITS-1:0]               c2_re;
    logic [15:0][GRAM_BITS-1:0]               c2_im;
    logic [NUM_TPMI-1:0][RECIP_MANT_BITS-1:0] r2_mant;
    logic [NUM_TPMI-1:0][RECIP_EXP_BITS-1:0]  r2_exp;
    logic [RECIP_MANT_BITS-1:0]               n1_mant;
    logic [RECIP_EXP_BITS-1:0]                n1_exp;
    logic [RECIP_MANT_BITS-1:0]               n2_mant;
    logic [RECIP_EXP_BITS-1:0]                n2_exp;
    logic [NUM_TPMI-1:0]                      mask1;
    logic                                     first;
    logic                                     last;
    logic                                     parity;
  } bank_t;

  bank_t active;

  logic                       flags_clk, noise1_clk, noise2_clk;
  logic                       flags_copy_clk, noise1_copy_clk, noise2_copy_clk;
  logic                       fill_first, fill_last, fill_parity;
  logic [NUM_TPMI-1:0]        fill_mask1;
  logic [RECIP_MANT_BITS-1:0] fill_n1_mant, fill_n2_mant;
  logic [RECIP_EXP_BITS-1:0]  fill_n1_exp, fill_n2_exp;

  logic                       active_first, active_last, active_parity;
  logic [NUM_TPMI-1:0]        active_mask1;
  logic [RECIP_MANT_BITS-1:0] active_n1_mant, active_n2_mant;
  logic [RECIP_EXP_BITS-1:0]  active_n1_exp, active_n2_exp;

  logic  active_valid;
  logic  take_fill;

  logic       issue_last;
  logic [4:0] issue_w1, next_w1;
  logic [3:0] issue_j, next_j;
  logic [3:0] next_nonzero;
  logic [3:0][1:0] next_phase;

  logic                       pair_valid;
  logic [4:0]                 pair_w1;
  logic [3:0]                 pair_j;
  logic                       pair_parity, pair_first, pair_last, pair_mask1;
  logic [RECIP_MANT_BITS-1:0] pair_r2_mant, pair_n1_mant, pair_n2_mant;
  logic [RECIP_EXP_BITS-1:0]  pair_r2_exp, pair_n1_exp, pair_n2_exp;

  logic [W1_SLOTS-1:0]                      padded_mask1;
  logic [W1_SLOTS-1:0][RECIP_MANT_BITS-1:0] padded_r2_mant;
  logic [W1_SLOTS-1:0][RECIP_EXP_BITS-1:0]  padded_r2_exp;

  // fill bank flags, on their own clock gate opened by the job start
  clock_gate u_flags_gate (
    .clk        (clk),
    .enable     (job_start),
    .test_enable(scan_en),
    .gated_clk  (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    fill_first <= first_subband;
    fill_last <= last_subband;
    fill_parity <= write_bank;
    fill_mask1 <= mask1;
  end

  // Each group of fill registers is copied into the active bank through a gate of its own, placed
  // beside the group's fill gate and fed from the same clock leaf, so that the copy's launch and
  // capture clocks arrive together and its bare register-to-register paths keep their hold check.
  clock_gate u_flags_copy_gate (
    .clk        (clk),
    .enable     (take_fill),
    .test_enable(scan_en),
    .gated_clk  (flags_copy_clk)
  );

  always_ff @(posedge flags_copy_clk) begin
    active_first <= fill_first;
    active_last <= fill_last;
    active_parity <= fill_parity;
    active_mask1 <= fill_mask1;
  end

  // noise reciprocals
  clock_gate u_noise1_gate (
    .clk        (clk),
    .enable     (noise1_write),
    .test_enable(scan_en),
    .gated_clk  (noise1_clk)
  );

  always_ff @(posedge noise1_clk) begin
    fill_n1_mant <= recip_mant;
    fill_n1_exp <= recip_exp;
  end

  clock_gate u_noise1_copy_gate (
    .clk        (clk),
    .enable     (take_fill),
    .test_enable(scan_en),
    .gated_clk  (noise1_copy_clk)
  );

  always_ff @(posedge noise1_copy_clk) begin
    active_n1_mant <= fill_n1_mant;
    active_n1_exp <= fill_n1_exp;
  end

  clock_gate u_noise2_gate (
    .clk        (clk),
    .enable     (noise2_write),
    .test_enable(scan_en),
    .gated_clk  (noise2_clk)
  );

  always_ff @(posedge noise2_clk) begin
    fill_n2_mant <= recip_mant;
    fill_n2_exp <= recip_exp;
  end

  clock_gate u_noise2_copy_gate (
    .clk        (clk),
    .enable     (take_fill),
    .test_enable(scan_en),
    .gated_clk  (noise2_copy_clk)
  );

  always_ff @(posedge noise2_copy_clk) begin
    active_n2_mant <= fill_n2_mant;
    active_n2_exp <= fill_n2_exp;
  end

  // r_2 reciprocals, a clock gate per entry
  for (genvar entry = 0; entry < NUM_TPMI; entry++) begin : g_r2
    logic                       entry_clk, copy_clk;
    logic [RECIP_MANT_BITS-1:0] mant, active_mant;
    logic [RECIP_EXP_BITS-1:0]  exp, active_exp;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (r2_write && r2_index == 5'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mant <= recip_mant;
      exp <= recip_exp;
    end

    clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (take_fill),
      .test_enable(scan_en),
      .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      active_mant <= mant;
      active_exp <= exp;
    end

    assign active.r2_mant[entry] = active_mant;
    assign active.r2_exp[entry] = active_exp;
  end

  // cross products C_1 and C_2, a clock gate per entry
  for (genvar entry = 0; entry < 16; entry++) begin : g_cross
    logic                 c1_clk, c2_clk, c1_copy_clk, c2_copy_clk;
    logic [GRAM_BITS-1:0] c1_re, c1_im, c2_re, c2_im;
    logic [GRAM_BITS-1:0] active_c1_re, active_c1_im, active_c2_re, active_c2_im;

    clock_gate u_c1_gate (
      .clk        (clk),
      .enable     (result_valid && result_matrix == CROSS_1 && {result_row, result_column} == 4'(entry)),
      .test_enable(scan_en),
      .gated_clk  (c1_clk)
    );

    always_ff @(posedge c1_clk) begin
      c1_re <= result_re;
      c1_im <= result_im;
    end

    clock_gate u_c1_copy_gate (
      .clk        (clk),
      .enable     (take_fill),
      .test_enable(scan_en),
      .gated_clk  (c1_copy_clk)
    );

    always_ff @(posedge c1_copy_clk) begin
      active_c1_re <= c1_re;
      active_c1_im <= c1_im;
    end

    clock_gate u_c2_gate (
      .clk        (clk),
      .enable     (result_valid && result_matrix == CROSS_2 && {result_row, result_column} == 4'(entry)),
      .test_enable(scan_en),
      .gated_clk  (c2_clk)
    );

    always_ff @(posedge c2_clk) begin
      c2_re <= result_re;
      c2_im <= result_im;
    end

    clock_gate u_c2_copy_gate (
      .clk        (clk),
      .enable     (take_fill),
      .test_enable(scan_en),
      .gated_clk  (c2_copy_clk)
    );

    always_ff @(posedge c2_copy_clk) begin
      active_c2_re <= c2_re;
      active_c2_im <= c2_im;
    end

    assign active.c1_re[entry] = active_c1_re;
    assign active.c1_im[entry] = active_c1_im;
    assign active.c2_re[entry] = active_c2_re;
    assign active.c2_im[entry] = active_c2_im;
  end

  // upper triangle of G(H0), a clock gate per entry
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = row; column < 4; column++) begin : g_column
      logic entry_clk, copy_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (result_valid && result_matrix == GRAM_H0 && result_row == row && result_column == column),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      clock_gate u_copy_gate (
        .clk        (clk),
        .enable     (take_fill),
        .test_enable(scan_en),
        .gated_clk  (copy_clk)
      );

      if (row == column) begin : g_diag
        logic [GRAM_BITS-1:0] diag, active_diag;

        always_ff @(posedge entry_clk) begin
          diag <= result_re;
        end

        always_ff @(posedge copy_clk) begin
          active_diag <= diag;
        end

        assign active.g0_diag[row] = active_diag;
      end else begin : g_off
        localparam int PAIR = row == 0 ? column - 1 : row == 1 ? column + 1 : 5;
        logic [GRAM_BITS-1:0] off_re, off_im, active_off_re, active_off_im;

        always_ff @(posedge entry_clk) begin
          off_re <= result_re;
          off_im <= result_im;
        end

        always_ff @(posedge copy_clk) begin
          active_off_re <= off_re;
          active_off_im <= off_im;
        end

        assign active.g0_off_re[PAIR] = active_off_re;
        assign active.g0_off_im[PAIR] = active_off_im;
      end
    end
  end

  assign active.first = active_first;
  assign active.last = active_last;
  assign active.parity = active_parity;
  assign active.mask1 = active_mask1;
  assign active.n1_mant = active_n1_mant;
  assign active.n1_exp = active_n1_exp;
  assign active.n2_mant = active_n2_mant;
  assign active.n2_exp = active_n2_exp;

  // copy a complete fill bank into the active bank on the edge that issues the last pair
  assign issue_last = active_valid && issue_w1 == 5'(NUM_TPMI - 1) && issue_j == 4'(J - 1);
  assign take_fill = fill_ready && (!active_valid || issue_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (take_fill) begin
        fill_ready <= 1'b0;
      end else if (job_done) begin
        fill_ready <= 1'b1;
      end
      if (take_fill) begin
        active_valid <= 1'b1;
      end else if (issue_last) begin
        active_valid <= 1'b0;
      end
    end
  end

  // pairs in order w1, then j
  always_comb begin
    next_w1 = issue_w1;
    next_j = issue_j;
    if (active_valid) begin
      next_j = issue_j == 4'(J - 1) ? '0 : issue_j + 4'd1;
      if (issue_j == 4'(J - 1)) begin
        next_w1 = issue_last ? '0 : issue_w1 + 5'd1;
      end
    end
  end

  precoder_codebook u_codebook (
    .tpmi    (next_w1),
    .nonzero (next_nonzero),
    .phase   (next_phase)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_w1 <= '0;
      issue_j <= '0;
    end else begin
      issue_w1 <= next_w1;
      issue_j <= next_j;
    end
  end

  // v, u and q_d1 of the issued w1 reach the broadcast register with the pair
  column_terms u_columns (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (reset),
    .bank_load (take_fill),
    .c1_re   (active.c1_re),
    .c1_im   (active.c1_im),
    .c2_re   (active.c2_re),
    .c2_im   (active.c2_im),
    .next_nonzero (next_nonzero),
    .next_phase   (next_phase),
    .v_re    (bc_v_re),
    .v_im    (bc_v_im),
    .u_re    (bc_u_re),
    .u_im    (bc_u_im)
  );

  quadratic_form u_form_d1 (
    .clk     (clk),
    .diag    (active.g0_diag),
    .off_re  (active.g0_off_re),
    .off_im  (active.g0_off_im),
    .next_nonzero (next_nonzero),
    .next_phase   (next_phase),
    .form    (bc_qd1)
  );

  // The issue counter stops at 27, yet it is five bits wide, so the per-pair fields are padded
  // with zeros to 32 entries to keep every read inside the array.
  always_comb begin
    padded_mask1 = '0;
    padded_r2_mant = '0;
    padded_r2_exp = '0;
    padded_mask1[NUM_TPMI-1:0] = active.mask1;
    padded_r2_mant[NUM_TPMI-1:0] = active.r2_mant;
    padded_r2_exp[NUM_TPMI-1:0] = active.r2_exp;
  end

  // read the per-pair fields as the pair is issued, since the bank can change behind it
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      pair_valid <= active_valid;
      bc_valid <= pair_valid;
    end
    pair_w1 <= issue_w1;
    pair_j <= issue_j;
    pair_parity <= active.parity;
    pair_first <= active.first;
    pair_last <= active.last;
    pair_mask1 <= padded_mask1[issue_w1];
    pair_r2_mant <= padded_r2_mant[issue_w1];
    pair_r2_exp <= padded_r2_exp[issue_w1];
    pair_n1_mant <= active.n1_mant;
    pair_n1_exp <= active.n1_exp;
    pair_n2_mant <= active.n2_mant;
    pair_n2_exp <= active.n2_exp;
  end

  // broadcast register
  always_ff @(posedge clk) begin
    bc_w1 <= pair_w1;
    bc_j <= pair_j;
    bc_table_bank <= pair_parity;
    bc_first_sb <= pair_first;
    bc_last_sb <= pair_last;
    bc_ue_last <= pair_last && pair_w1 == 5'(NUM_TPMI - 1) && pair_j == 4'(J - 1);
    bc_r2_mant <= pair_r2_mant;
    bc_r2_exp <= pair_r2_exp;
    bc_mask1 <= pair_mask1;
    bc_n1_mant <= pair_n1_mant;
    bc_n1_exp <= pair_n1_exp;
    bc_n2_mant <= pair_n2_mant;
    bc_n2_exp <= pair_n2_exp;
  end

  assign broadcast_busy = active_valid | pair_valid | bc_valid;

endmodule
