// Search engine: subband products for the hypothesis lanes
module search_engine
  import tpmi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst_sync_n,
  input  logic                               scan_en,

  input  logic [1:0]                         bank_full,
  input  logic [1:0][15:0]                   bank_tag,
  input  logic [1:0][NOISE_BITS-1:0]         bank_noise1,
  input  logic [1:0][NOISE_BITS-1:0]         bank_noise2,
  input  logic [1:0][15:0]                   bank_dphi1,
  input  logic [1:0][15:0]                   bank_dphi2,
  input  logic [1:0][NUM_TPMI-1:0]           bank_mask1,
  input  logic [1:0][NUM_TPMI-1:0]           bank_mask2,
  output logic [1:0]                         bank_release,

  output logic                               buf_rd_en,
  output logic                               buf_rd_bank,
  output logic [7:0]                         buf_rd_addr,
  input  logic [NUM_CHANNELS-1:0][63:0]      buf_rd_data,

  input  logic                               result_credit,
  output logic                               ue_start,
  output logic [15:0]                        ue_start_tag,

  output logic                               bc_valid,
  output logic [4:0]                         bc_w1,
  output logic [3:0]                         bc_j,
  output logic                               bc_table_bank,
  output logic                               bc_first_sb,
  output logic                               bc_last_sb,
  output logic                               bc_ue_last,
  output logic signed [COLUMN_BITS-1:0]      bc_v_re      [4],
  output logic signed [COLUMN_BITS-1:0]      bc_v_im      [4],
  output logic signed [COLUMN_BITS-1:0]      bc_u_re      [4],
  output logic signed [COLUMN_BITS-1:0]      bc_u_im      [4],
  output logic signed [FORM_BITS-1:0]        bc_qd1,
  output logic [RECIP_MANT_BITS-1:0]         bc_r2_mant,
  output logic [RECIP_EXP_BITS-1:0]          bc_r2_exp,
  output logic                               bc_mask1,
  output logic [RECIP_MANT_BITS-1:0]         bc_n1_mant,
  output logic [RECIP_EXP_BITS-1:0]          bc_n1_exp,
  output logic [RECIP_MANT_BITS-1:0]         bc_n2_mant,
  output logic [RECIP_EXP_BITS-1:0]          bc_n2_exp,

  output logic                               lt_valid,
  output logic [1:0]                         lt_lane,
  output logic                               lt_bank,
  output logic [3:0]                         lt_j,
  output logic [RECIP_MANT_BITS-1:0]         lt_r1_mant,
  output logic [RECIP_EXP_BITS-1:0]          lt_r1_exp,
  output logic signed [FORM_BITS-1:0]        lt_qd2,
  output logic                               lt_mask2,

  output logic                               search_busy
);

  logic reset_q;

  logic                        fill_ready;
  logic                        broadcast_busy;
  logic                        ue_active;
  logic                        job_start, job_done, job_busy;
  logic                        write_bank;
  logic                        first_subband, last_subband;
  logic [NOISE_BITS-1:0]       noise1, noise2;
  logic [NUM_TPMI-1:0]         mask1, mask2;

  logic                        capture, rotate_feed, rotate_second, rotate_store;
  logic [7:0]                  rotate_angle;
  logic                        entry_valid;
  logic [2:0]                  entry_matrix;
  logic [1:0]                  entry_row, entry_column;
  logic                        interferer_valid, interferer_panel1;
  logic [4:0]                  interferer_tpmi, desired_tpmi;
  logic                        noise_valid, noise_panel1;

  logic                        result_valid;
  logic [2:0]                  result_matrix;
  logic [1:0]                  result_row, result_column;
  logic [GRAM_BITS-1:0]        result_re, result_im;
  logic                        divide_valid;
  logic [22:0]                 divide_value;
  logic signed [FORM_BITS-1:0] desired_form;

  logic                        recip_clk;
  logic                        recip_busy;
  logic                        recip_valid;
  logic [RECIP_MANT_BITS-1:0]  recip_mant;
  logic [RECIP_EXP_BITS-1:0]   recip_exp;
  logic                        noise1_write, noise2_write, r2_write;
  logic [4:0]                  r2_index;

  logic [3:0][COLUMN_BITS-1:0] v_re, v_im, u_re, u_im;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_sync_n;
  end

  search_sequencer u_seq (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .bank_full         (bank_full),
    .bank_tag          (bank_tag),
    .bank_noise1       (bank_noise1),
    .bank_noise2       (bank_noise2),
    .bank_dphi1        (bank_dphi1),
    .bank_dphi2        (bank_dphi2),
    .bank_mask1        (bank_mask1),
    .bank_mask2        (bank_mask2),
    .bank_release      (bank_release),
    .result_credit     (result_credit),
    .ue_start          (ue_start),
    .ue_start_tag      (ue_start_tag),
    .ue_active         (ue_active),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_bank       (buf_rd_bank),
    .buf_rd_addr       (buf_rd_addr),
    .fill_ready        (fill_ready),
    .job_start         (job_start),
    .job_done          (job_done),
    .job_busy          (job_busy),
    .write_bank        (write_bank),
    .first_subband     (first_subband),
    .last_subband      (last_subband),
    .noise1            (noise1),
    .noise2            (noise2),
    .mask1             (mask1),
    .mask2             (mask2),
    .capture           (capture),
    .rotate_feed       (rotate_feed),
    .rotate_second     (rotate_second),
    .rotate_store      (rotate_store),
    .rotate_angle      (rotate_angle),
    .entry_valid       (entry_valid),
    .entry_matrix      (entry_matrix),
    .entry_row         (entry_row),
    .entry_column      (entry_column),
    .interferer_valid  (interferer_valid),
    .interferer_panel1 (interferer_panel1),
    .interferer_tpmi   (interferer_tpmi),
    .desired_tpmi      (desired_tpmi),
    .noise_valid       (noise_valid),
    .noise_panel1      (noise_panel1)
  );

  gram_unit u_gram (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (reset_q),
    .capture           (capture),
    .rd_data           (buf_rd_data),
    .rotate_feed       (rotate_feed),
    .rotate_second     (rotate_second),
    .rotate_store      (rotate_store),
    .rotate_angle      (rotate_angle),
    .entry_valid       (entry_valid),
    .entry_matrix      (entry_matrix),
    .entry_row         (entry_row),
    .entry_column      (entry_column),
    .interferer_valid  (interferer_valid),
    .interferer_panel1 (interferer_panel1),
    .interferer_tpmi   (interferer_tpmi),
    .desired_tpmi      (desired_tpmi),
    .noise_valid       (noise_valid),
    .noise_panel1      (noise_panel1),
    .noise1            (noise1),
    .noise2            (noise2),
    .result_valid      (result_valid),
    .result_matrix     (result_matrix),
    .result_row        (result_row),
    .result_column     (result_column),
    .result_re         (result_re),
    .result_im         (result_im),
    .divide_valid      (divide_valid),
    .divide_value      (divide_value),
    .desired_form      (desired_form)
  );

  // Clock the divider only while a value is in flight, and through reset, which clears its valid bits.
  clock_gate u_recip_gate (
    .clk        (clk),
    .enable     (divide_valid || recip_busy || reset_q),
    .test_enable(scan_en),
    .gated_clk  (recip_clk)
  );

  reciprocal u_recip (
    .clk       (recip_clk),
    .reset     (reset_q),
    .in_valid  (divide_valid),
    .in_value  (divide_value),
    .busy      (recip_busy),
    .out_valid (recip_valid),
    .out_mant  (recip_mant),
    .out_exp   (recip_exp)
  );

  table_loader #(.LANES(LANES)) u_loader (
    .clk          (clk),
    .reset        (reset_q),
    .job_start    (job_start),
    .write_bank   (write_bank),
    .mask2        (mask2),
    .recip_valid  (recip_valid),
    .recip_mant   (recip_mant),
    .recip_exp    (recip_exp),
    .desired_form (desired_form),
    .noise1_write (noise1_write),
    .noise2_write (noise2_write),
    .r2_write     (r2_write),
    .r2_index     (r2_index),
    .lt_valid     (lt_valid),
    .lt_lane      (lt_lane),
    .lt_bank      (lt_bank),
    .lt_j         (lt_j),
    .lt_r1_mant   (lt_r1_mant),
    .lt_r1_exp    (lt_r1_exp),
    .lt_qd2       (lt_qd2),
    .lt_mask2     (lt_mask2)
  );

  product_buffer #(.LANES(LANES)) u_pbuf (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset_q),
    .job_start      (job_start),
    .job_done       (job_done),
    .write_bank     (write_bank),
    .first_subband  (first_subband),
    .last_subband   (last_subband),
    .mask1          (mask1),
    .result_valid   (result_valid),
    .result_matrix  (result_matrix),
    .result_row     (result_row),
    .result_column  (result_column),
    .result_re      (result_re),
    .result_im      (result_im),
    .noise1_write   (noise1_write),
    .noise2_write   (noise2_write),
    .r2_write       (r2_write),
    .r2_index       (r2_index),
    .recip_mant     (recip_mant),
    .recip_exp      (recip_exp),
    .fill_ready     (fill_ready),
    .broadcast_busy (broadcast_busy),
    .bc_valid       (bc_valid),
    .bc_w1          (bc_w1),
    .bc_j           (bc_j),
    .bc_table_bank  (bc_table_bank),
    .bc_first_sb    (bc_first_sb),
    .bc_last_sb     (bc_last_sb),
    .bc_ue_last     (bc_ue_last),
    .bc_v_re        (v_re),
    .bc_v_im        (v_im),
    .bc_u_re        (u_re),
    .bc_u_im        (u_im),
    .bc_qd1         (bc_qd1),
    .bc_r2_mant     (bc_r2_mant),
    .bc_r2_exp      (bc_r2_exp),
    .bc_mask1       (bc_mask1),
    .bc_n1_mant     (bc_n1_mant),
    .bc_n1_exp      (bc_n1_exp),
    .bc_n2_mant     (bc_n2_mant),
    .bc_n2_exp      (bc_n2_exp)
  );

  for (genvar port = 0; port < 4; port++) begin : g_column
    assign bc_v_re[port] = v_re[port];
    assign bc_v_im[port] = v_im[port];
    assign bc_u_re[port] = u_re[port];
    assign bc_u_im[port] = u_im[port];
  end

  assign search_busy = ue_active | job_busy | fill_ready | broadcast_busy;

endmodule
