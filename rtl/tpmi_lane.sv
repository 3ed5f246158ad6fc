// Hypothesis lane
module tpmi_lane
  import tpmi_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE_INDEX = 0
) (
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic                            scan_en,

  // broadcast bus
  input  logic                            bc_valid,
  input  logic [4:0]                      bc_w1,
  input  logic [3:0]                      bc_j,
  input  logic                            bc_table_bank,
  input  logic                            bc_first_sb,
  input  logic                            bc_last_sb,
  input  logic                            bc_ue_last,
  input  logic signed [COLUMN_BITS-1:0]   bc_v_re [4],
  input  logic signed [COLUMN_BITS-1:0]   bc_v_im [4],
  input  logic signed [COLUMN_BITS-1:0]   bc_u_re [4],
  input  logic signed [COLUMN_BITS-1:0]   bc_u_im [4],
  input  logic signed [FORM_BITS-1:0]     bc_qd1,
  input  logic [RECIP_MANT_BITS-1:0]      bc_r2_mant,
  input  logic [RECIP_EXP_BITS-1:0]       bc_r2_exp,
  input  logic                            bc_mask1,
  input  logic [RECIP_MANT_BITS-1:0]      bc_n1_mant,
  input  logic [RECIP_EXP_BITS-1:0]       bc_n1_exp,
  input  logic [RECIP_MANT_BITS-1:0]      bc_n2_mant,
  input  logic [RECIP_EXP_BITS-1:0]       bc_n2_exp,

  // local table load
  input  logic                            lt_valid,
  input  logic [1:0]                      lt_lane,
  input  logic                            lt_bank,
  input  logic [3:0]                      lt_j,
  input  logic [RECIP_MANT_BITS-1:0]      lt_r1_mant,
  input  logic [RECIP_EXP_BITS-1:0]       lt_r1_exp,
  input  logic signed [FORM_BITS-1:0]     lt_qd2,
  input  logic                            lt_mask2,

  // lane maximum
  output logic                            lane_done,
  output logic [SCORE_BITS-1:0]           lane_best_score,
  output logic [4:0]                      lane_best_w1,
  output logic [4:0]                      lane_best_w2,
  output logic                            lane_best_found
);

  // broadcast register to score write, in cycles
  localparam int LANE_DEPTH = 17;
  localparam int PAIRS_PER_W1 = NUM_TPMI / LANES;
  localparam int MACROS = LANES == 2 ? 2 : 1;
  localparam int WORDS = 98;
  localparam int TABLE_BITS = 1 + FORM_BITS + RECIP_EXP_BITS + RECIP_MANT_BITS;

  // Port codes of w' (0, 1, j, -1, -j), port 0 in bits 2:0.
  localparam logic [2:0] ZERO = 3'd0;
  localparam logic [2:0] ONE = 3'd1;
  localparam logic [2:0] PLUS_J = 3'd2;
  localparam logic [2:0] MINUS_ONE = 3'd3;
  localparam logic [2:0] MINUS_J = 3'd4;

  function automatic logic [11:0] codeword(int w);
    case (w)
      0:  return {ZERO, ZERO, ZERO, ONE};
      1:  return {ZERO, ZERO, ONE, ZERO};
      2:  return {ZERO, ONE, ZERO, ZERO};
      3:  return {ONE, ZERO, ZERO, ZERO};
      4:  return {ZERO, ONE, ZERO, ONE};
      5:  return {ZERO, MINUS_ONE, ZERO, ONE};
      6:  return {ZERO, PLUS_J, ZERO, ONE};
      7:  return {ZERO, MINUS_J, ZERO, ONE};
      8:  return {ONE, ZERO, ONE, ZERO};
      9:  return {MINUS_ONE, ZERO, ONE, ZERO};
      10: return {PLUS_J, ZERO, ONE, ZERO};
      11: return {MINUS_J, ZERO, ONE, ZERO};
      12: return {ONE, ONE, ONE, ONE};
      13: return {PLUS_J, PLUS_J, ONE, ONE};
      14: return {MINUS_ONE, MINUS_ONE, ONE, ONE};
      15: return {MINUS_J, MINUS_J, ONE, ONE};
      16: return {PLUS_J, ONE, PLUS_J, ONE};
      17: return {MINUS_ONE, PLUS_J, PLUS_J, ONE};
      18: return {MINUS_J, MINUS_ONE, PLUS_J, ONE};
      19: return {ONE, MINUS_J, PLUS_J, ONE};
      20: return {MINUS_ONE, ONE, MINUS_ONE, ONE};
      21: return {MINUS_J, PLUS_J, MINUS_ONE, ONE};
      22: return {ONE, MINUS_ONE, MINUS_ONE, ONE};
      23: return {PLUS_J, MINUS_J, MINUS_ONE, ONE};
      24: return {MINUS_J, ONE, MINUS_J, ONE};
      25: return {ONE, PLUS_J, MINUS_J, ONE};
      26: return {PLUS_J, MINUS_ONE, MINUS_J, ONE};
      27: return {MINUS_ONE, MINUS_J, MINUS_J, ONE};
      default: return '0;
    endcase
  endfunction

  // Controls of conj(w2'_a) v_a for every port: six bits each, re_direct, re_swapped, re_negate,
  // im_direct, im_swapped and im_negate, from bit 5 down.
  function automatic logic [23:0] port_controls(int j);
    logic [11:0] code;
    logic [23:0] controls;
    code = j < PAIRS_PER_W1 ? codeword(LANE_INDEX + LANES * j) : '0;
    controls = '0;
    for (int a = 0; a < 4; a++) begin
      case (code[3*a +: 3])
        ONE:       controls[6*a +: 6] = 6'b100_100;
        MINUS_ONE: controls[6*a +: 6] = 6'b101_101;
        PLUS_J:    controls[6*a +: 6] = 6'b010_011;
        MINUS_J:   controls[6*a +: 6] = 6'b011_010;
        default:   controls[6*a +: 6] = 6'b000_000;
      endcase
    end
    return controls;
  endfunction

  logic                                reset_q;
  logic                                gated_clk;
  logic                                any_valid;

  logic                                valid_q [1:LANE_DEPTH];
  logic [4:0]                          w1_q [1:LANE_DEPTH];
  logic [3:0]                          j_q [1:LANE_DEPTH];
  logic                                last_sb_q [1:LANE_DEPTH];
  logic                                ue_last_q [1:LANE_DEPTH];
  logic                                allowed_q [2:LANE_DEPTH];
  logic                                first_sb_q [1:LANE_DEPTH-2];
  logic                                ue_first_q [1:7];

  logic [23:0]                         bus_controls;
  logic [23:0]                         v_controls_q;
  logic [23:0]                         u_controls_q;
  logic                                bank_q;
  logic                                mask1_q;
  logic signed [COLUMN_BITS-1:0]       v_re_q [4];
  logic signed [COLUMN_BITS-1:0]       v_im_q [4];
  logic signed [COLUMN_BITS-1:0]       u_re_q [4];
  logic signed [COLUMN_BITS-1:0]       u_im_q [4];
  logic signed [FORM_BITS-1:0]         qd1_q;
  logic [RECIP_MANT_BITS-1:0]          r2_mant_q;
  logic [RECIP_EXP_BITS-1:0]           r2_exp_q;
  logic signed [FORM_BITS-1:0]         qd1_stage2_q;
  logic [RECIP_MANT_BITS-1:0]          r2_mant_stage2_q;
  logic [RECIP_EXP_BITS-1:0]           r2_exp_stage2_q;

  logic                                bus_ue_first;
  logic [RECIP_MANT_BITS-1:0]          n1_mant_q;
  logic [RECIP_EXP_BITS-1:0]           n1_exp_q;
  logic [RECIP_MANT_BITS-1:0]          n2_mant_q;
  logic [RECIP_EXP_BITS-1:0]           n2_exp_q;
  logic [8:0]                          n1_one;
  logic [8:0]                          n1_two;
  logic [8:0]                          n1_negate;
  logic [8:0]                          n2_one;
  logic [8:0]                          n2_two;
  logic [8:0]                          n2_negate;
  logic [1:0][8:0]                     n1_one_q;
  logic [1:0][8:0]                     n1_two_q;
  logic [1:0][8:0]                     n1_negate_q;
  logic [RECIP_EXP_BITS-1:0]           n1_active_exp_q;
  logic [1:0][8:0]                     n2_one_q;
  logic [1:0][8:0]                     n2_two_q;
  logic [1:0][8:0]                     n2_negate_q;
  logic [RECIP_EXP_BITS-1:0]           n2_active_exp_q;

  logic [TABLE_BITS-1:0]               table_data;
  logic signed [BILINEAR_BITS-1:0]     x1_re;
  logic signed [BILINEAR_BITS-1:0]     x1_im;
  logic signed [BILINEAR_BITS-1:0]     x2_re;
  logic signed [BILINEAR_BITS-1:0]     x2_im;
  logic signed [BILINEAR_BITS-1:0]     x1_re_q;
  logic signed [BILINEAR_BITS-1:0]     x1_im_q;
  logic signed [BILINEAR_BITS-1:0]     x2_re_q;
  logic signed [BILINEAR_BITS-1:0]     x2_im_q;
  logic [RECIP_MANT_BITS-1:0]          r1_mant_q;
  logic [RECIP_EXP_BITS-1:0]           r1_exp_q;
  logic signed [FORM_BITS-1:0]         qd2_q;

  logic [LOG_BITS-1:0]                 base1;
  logic [LOG_BITS-1:0]                 base2;
  logic [10:0]                         rounding1;
  logic [10:0]                         rounding2;
  logic [SUBBAND_SCORE_BITS-1:0]       first_sum;
  logic [SUBBAND_SCORE_BITS-1:0]       first_carry;
  logic [SUBBAND_SCORE_BITS-1:0]       second_sum;
  logic [SUBBAND_SCORE_BITS-1:0]       second_carry;
  logic [SUBBAND_SCORE_BITS-1:0]       score;
  logic [SUBBAND_SCORE_BITS-1:0]       score_q;

  logic [8:0]                          pair_index;
  logic [1:0]                          quarter;
  logic [6:0]                          word;
  logic [6:0]                          word_q [15:16];
  logic                                half_q [15:16];
  logic                                macro_q [15:16];
  logic [SCORE_BITS-1:0]               sum_q;

  // lane reset and clock gate
  always_ff @(posedge clk) begin
    reset_q <= !rst_sync_n;
  end

  always_comb begin
    any_valid = 1'b0;
    for (int s = 1; s <= LANE_DEPTH; s++) begin
      any_valid = any_valid | valid_q[s];
    end
  end

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (bc_valid || any_valid || lane_done || reset_q),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // stage 1: lane input register
  // The codeword controls are decoded from the bus and held twice, one copy for each TRP, so
  // that every control flop drives one bit slice of one bilinear form.
  assign bus_controls = port_controls(32'(bc_j));

  always_ff @(posedge gated_clk) begin
    bank_q <= bc_table_bank;
    mask1_q <= bc_mask1;
    v_controls_q <= bus_controls;
    u_controls_q <= bus_controls;
    v_re_q <= bc_v_re;
    v_im_q <= bc_v_im;
    u_re_q <= bc_u_re;
    u_im_q <= bc_u_im;
    qd1_q <= bc_qd1;
    r2_mant_q <= bc_r2_mant;
    r2_exp_q <= bc_r2_exp;
  end

  // Noise reciprocals change only between UEs. The lane keeps the value of the UE whose first pair
  // it took and hands it on when that pair reaches stage 8, instead of carrying it down the pipe.
  assign bus_ue_first = bc_valid && bc_first_sb && (bc_w1 == '0) && (bc_j == '0);

  always_ff @(posedge gated_clk) begin
    if (bus_ue_first) begin
      n1_mant_q <= bc_n1_mant;
      n1_exp_q <= bc_n1_exp;
      n2_mant_q <= bc_n2_mant;
      n2_exp_q <= bc_n2_exp;
    end
  end

  booth_recode #(
    .B_WIDTH (RECIP_MANT_BITS),
    .B_SIGNED(1'b0)
  ) u_n1_recode (
    .b     (n1_mant_q),
    .one   (n1_one),
    .two   (n1_two),
    .negate(n1_negate)
  );

  booth_recode #(
    .B_WIDTH (RECIP_MANT_BITS),
    .B_SIGNED(1'b0)
  ) u_n2_recode (
    .b     (n2_mant_q),
    .one   (n2_one),
    .two   (n2_two),
    .negate(n2_negate)
  );

  // Each digit is held twice, one copy for each half of its partial-product row.
  always_ff @(posedge gated_clk) begin
    if (valid_q[7] && ue_first_q[7]) begin
      n1_one_q <= {n1_one, n1_one};
      n1_two_q <= {n1_two, n1_two};
      n1_negate_q <= {n1_negate, n1_negate};
      n1_active_exp_q <= n1_exp_q;
      n2_one_q <= {n2_one, n2_one};
      n2_two_q <= {n2_two, n2_two};
      n2_negate_q <= {n2_negate, n2_negate};
      n2_active_exp_q <= n2_exp_q;
    end
  end

  // local tables
  local_table #(
    .ENTRIES  (PAIRS_PER_W1),
    .DATA_BITS(TABLE_BITS)
  ) u_table (
    .clk       (clk),
    .reset     (reset_q),
    .scan_en   (scan_en),
    .load_valid(lt_valid && (lt_lane == 2'(LANE_INDEX))),
    .load_bank (lt_bank),
    .load_index(lt_j),
    .load_data ({lt_mask2, lt_qd2, lt_r1_exp, lt_r1_mant}),
    .read_bank (bank_q),
    .read_index(j_q[1]),
    .read_data (table_data)
  );

  // stage 2: bilinear forms and table read
  bilinear_form u_x1 (
    .column_re (v_re_q),
    .column_im (v_im_q),
    .re_direct ({v_controls_q[23], v_controls_q[17], v_controls_q[11], v_controls_q[5]}),
    .re_swapped({v_controls_q[22], v_controls_q[16], v_controls_q[10], v_controls_q[4]}),
    .re_negate ({v_controls_q[21], v_controls_q[15], v_controls_q[9], v_controls_q[3]}),
    .im_direct ({v_controls_q[20], v_controls_q[14], v_controls_q[8], v_controls_q[2]}),
    .im_swapped({v_controls_q[19], v_controls_q[13], v_controls_q[7], v_controls_q[1]}),
    .im_negate ({v_controls_q[18], v_controls_q[12], v_controls_q[6], v_controls_q[0]}),
    .x_re      (x1_re),
    .x_im      (x1_im)
  );

  bilinear_form u_x2 (
    .column_re (u_re_q),
    .column_im (u_im_q),
    .re_direct ({u_controls_q[23], u_controls_q[17], u_controls_q[11], u_controls_q[5]}),
    .re_swapped({u_controls_q[22], u_controls_q[16], u_controls_q[10], u_controls_q[4]}),
    .re_negate ({u_controls_q[21], u_controls_q[15], u_controls_q[9], u_controls_q[3]}),
    .im_direct ({u_controls_q[20], u_controls_q[14], u_controls_q[8], u_controls_q[2]}),
    .im_swapped({u_controls_q[19], u_controls_q[13], u_controls_q[7], u_controls_q[1]}),
    .im_negate ({u_controls_q[18], u_controls_q[12], u_controls_q[6], u_controls_q[0]}),
    .x_re      (x2_re),
    .x_im      (x2_im)
  );

  always_ff @(posedge gated_clk) begin
    x1_re_q <= x1_re;
    x1_im_q <= x1_im;
    x2_re_q <= x2_re;
    x2_im_q <= x2_im;
    {qd2_q, r1_exp_q, r1_mant_q} <= table_data[TABLE_BITS-2:0];
    qd1_stage2_q <= qd1_q;
    r2_mant_stage2_q <= r2_mant_q;
    r2_exp_stage2_q <= r2_exp_q;
  end

  // stages 3 to 15: log2(1 + SINR) at both TRPs
  trp_score u_trp1 (
    .clk         (gated_clk),
    .x_re        (x1_re_q),
    .x_im        (x1_im_q),
    .recip_mant  (r1_mant_q),
    .recip_exp   (r1_exp_q),
    .desired     (qd1_stage2_q),
    .noise_one   (n1_one_q),
    .noise_two   (n1_two_q),
    .noise_negate(n1_negate_q),
    .noise_exp   (n1_active_exp_q),
    .base        (base1),
    .rounding    (rounding1)
  );

  trp_score u_trp2 (
    .clk         (gated_clk),
    .x_re        (x2_re_q),
    .x_im        (x2_im_q),
    .recip_mant  (r2_mant_stage2_q),
    .recip_exp   (r2_exp_stage2_q),
    .desired     (qd2_q),
    .noise_one   (n2_one_q),
    .noise_two   (n2_two_q),
    .noise_negate(n2_negate_q),
    .noise_exp   (n2_active_exp_q),
    .base        (base2),
    .rounding    (rounding2)
  );

  // stage 15: score address, word i mod 98 and half i div 98
  assign pair_index = 9'(w1_q[14] * PAIRS_PER_W1) + 9'(j_q[14]);
  assign quarter = pair_index >= 9'(3 * WORDS) ? 2'd3
                 : pair_index >= 9'(2 * WORDS) ? 2'd2
                 : pair_index >= 9'(WORDS) ? 2'd1
                 : 2'd0;
  assign word = 7'(pair_index - 9'(quarter * WORDS));

  always_ff @(posedge gated_clk) begin
    word_q[15] <= word;
    half_q[15] <= quarter[0];
    macro_q[15] <= quarter[1];
    word_q[16] <= word_q[15];
    half_q[16] <= half_q[15];
    macro_q[16] <= macro_q[15];
  end

  // stage 16: lg_1 + lg_2
  assign first_sum = SUBBAND_SCORE_BITS'(base1) ^ SUBBAND_SCORE_BITS'(base2)
                   ^ SUBBAND_SCORE_BITS'(rounding1);
  assign first_carry = {(base1 & base2)
                      | (base1 & LOG_BITS'(rounding1))
                      | (base2 & LOG_BITS'(rounding1)), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ SUBBAND_SCORE_BITS'(rounding2);
  assign second_carry = {(first_sum[LOG_BITS-1:0] & first_carry[LOG_BITS-1:0])
                       | (first_sum[LOG_BITS-1:0] & LOG_BITS'(rounding2))
                       | (first_carry[LOG_BITS-1:0] & LOG_BITS'(rounding2)), 1'b0};

  prefix_adder #(
    .WIDTH(SUBBAND_SCORE_BITS)
  ) u_score_adder (
    .a       (second_sum),
    .b       (second_carry),
    .carry_in(1'b0),
    .sum     (score)
  );

  always_ff @(posedge gated_clk) begin
    score_q <= score;
  end

  // stage 17: read, add and write the score
  // Each macro adds both halves of its word and the mask picks one, so no select sits between the
  // macro's output and its write port. The mask and the subband-0 select come from copies of their
  // own, a quarter of the mask pins or one half's adder each.
  for (genvar h = 0; h < MACROS; h++) begin : g_acc
    logic [63:0]           stored;
    logic [SCORE_BITS-1:0] low_stored;
    logic [SCORE_BITS-1:0] high_stored;
    logic [SCORE_BITS-1:0] low_sum;
    logic [SCORE_BITS-1:0] high_sum;
    logic [3:0]            mask_q;
    logic                  low_first_q;
    logic                  high_first_q;

    always_ff @(posedge gated_clk) begin
      mask_q <= {half_q[15], half_q[15], !half_q[15], !half_q[15]};
      low_first_q <= first_sb_q[15];
      high_first_q <= first_sb_q[15];
    end

    // zero in place of the read in subband 0
    assign low_stored = low_first_q ? '0 : stored[SCORE_BITS-1:0];
    assign high_stored = high_first_q ? '0 : stored[32 +: SCORE_BITS];

    prefix_adder #(
      .WIDTH(SCORE_BITS)
    ) u_low_adder (
      .a       (low_stored),
      .b       (SCORE_BITS'(score_q)),
      .carry_in(1'b0),
      .sum     (low_sum)
    );

    prefix_adder #(
      .WIDTH(SCORE_BITS)
    ) u_high_adder (
      .a       (high_stored),
      .b       (SCORE_BITS'(score_q)),
      .carry_in(1'b0),
      .sum     (high_sum)
    );

    score_ram u_ram (
      .clk          (clk),
      .test_enable  (scan_en),
      .read_enable  (valid_q[15] && !first_sb_q[15] && (macro_q[15] == 1'(h))),
      .read_address (word_q[15]),
      .read_data    (stored),
      .write_enable (valid_q[16] && (macro_q[16] == 1'(h))),
      .write_address(word_q[16]),
      .write_data   ({32'(high_sum), 32'(low_sum)}),
      .write_mask   ({{16{mask_q[3]}}, {16{mask_q[2]}}, {16{mask_q[1]}}, {16{mask_q[0]}}})
    );
  end

  // registered copy of the new sum for the argmax
  always_ff @(posedge gated_clk) begin
    if (MACROS > 1 && macro_q[16]) begin
      sum_q <= half_q[16] ? g_acc[MACROS-1].high_sum : g_acc[MACROS-1].low_sum;
    end else begin
      sum_q <= half_q[16] ? g_acc[0].high_sum : g_acc[0].low_sum;
    end
  end

  // pipeline controls
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      for (int s = 1; s <= LANE_DEPTH; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[1] <= bc_valid;
      for (int s = 2; s <= LANE_DEPTH; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    w1_q[1] <= bc_w1;
    j_q[1] <= bc_j;
    first_sb_q[1] <= bc_first_sb;
    last_sb_q[1] <= bc_last_sb;
    ue_last_q[1] <= bc_ue_last;
    ue_first_q[1] <= bus_ue_first;
    for (int s = 2; s <= LANE_DEPTH; s++) begin
      w1_q[s] <= w1_q[s-1];
      j_q[s] <= j_q[s-1];
      last_sb_q[s] <= last_sb_q[s-1];
      ue_last_q[s] <= ue_last_q[s-1];
    end
    allowed_q[2] <= table_data[TABLE_BITS-1] && mask1_q;
    for (int s = 3; s <= LANE_DEPTH; s++) begin
      allowed_q[s] <= allowed_q[s-1];
    end
    for (int s = 2; s <= LANE_DEPTH - 2; s++) begin
      first_sb_q[s] <= first_sb_q[s-1];
    end
    for (int s = 2; s <= 7; s++) begin
      ue_first_q[s] <= ue_first_q[s-1];
    end
  end

  // stage 18: lane maximum
  lane_argmax #(
    .LANES     (LANES),
    .LANE_INDEX(LANE_INDEX)
  ) u_argmax (
    .clk         (gated_clk),
    .reset       (reset_q),
    .valid       (valid_q[LANE_DEPTH]),
    .last_subband(last_sb_q[LANE_DEPTH]),
    .ue_last     (ue_last_q[LANE_DEPTH]),
    .allowed     (allowed_q[LANE_DEPTH]),
    .w1          (w1_q[LANE_DEPTH]),
    .j           (j_q[LANE_DEPTH]),
    .sum         (sum_q),
    .done        (lane_done),
    .best_score  (lane_best_score),
    .best_w1     (lane_best_w1),
    .best_w2     (lane_best_w2),
    .found       (lane_best_found)
  );

endmodule
