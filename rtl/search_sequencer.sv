// UE order and subband schedule of the search
module search_sequencer
  import tpmi_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [1:0]                   bank_full,
  input  logic [1:0][15:0]             bank_tag,
  input  logic [1:0][NOISE_BITS-1:0]   bank_noise1,
  input  logic [1:0][NOISE_BITS-1:0]   bank_noise2,
  input  logic [1:0][15:0]             bank_dphi1,
  input  logic [1:0][15:0]             bank_dphi2,
  input  logic [1:0][NUM_TPMI-1:0]     bank_mask1,
  input  logic [1:0][NUM_TPMI-1:0]     bank_mask2,
  output logic [1:0]                   bank_release,
  input  logic                         result_credit,
  output logic                         ue_start,
  output logic [15:0]                  ue_start_tag,
  output logic                         ue_active,

  output logic                         buf_rd_en,
  output logic                         buf_rd_bank,
  output logic [7:0]                   buf_rd_addr,

  input  logic                         fill_ready,
  output logic                         job_start,
  output logic                         job_done,
  output logic                         job_busy,
  output logic                         write_bank,
  output logic                         first_subband,
  output logic                         last_subband,
  output logic [NOISE_BITS-1:0]        noise1,
  output logic [NOISE_BITS-1:0]        noise2,
  output logic [NUM_TPMI-1:0]          mask1,
  output logic [NUM_TPMI-1:0]          mask2,

  output logic                         capture,
  output logic                         rotate_feed,
  output logic                         rotate_second,
  output logic                         rotate_store,
  output logic [7:0]                   rotate_angle,
  output logic                         entry_valid,
  output logic [2:0]                   entry_matrix,
  output logic [1:0]                   entry_row,
  output logic [1:0]                   entry_column,
  output logic                         interferer_valid,
  output logic                         interferer_panel1,
  output logic [4:0]                   interferer_tpmi,
  output logic [4:0]                   desired_tpmi,
  output logic                         noise_valid,
  output logic                         noise_panel1
);

  // schedule of a subband, in cycles from its first busy cycle
  localparam int MAC_LATENCY = 5;
  localparam int FORM_LATENCY = 3;
  localparam int RECIP_LATENCY = 18;
  localparam int ROTATE_FIRST = WORDS_PER_SUBBAND + 1;
  localparam int ENTRY_FIRST = WORDS_PER_SUBBAND + 1;
  localparam int INTERFERER_FIRST = ENTRY_FIRST + 30 + MAC_LATENCY - 1;
  localparam int DESIRED_FIRST = INTERFERER_FIRST + NUM_TPMI + RECIP_LATENCY;
  localparam int JOB_LAST = INTERFERER_FIRST + 2 * NUM_TPMI + FORM_LATENCY + RECIP_LATENCY + 1;

  localparam logic [2:0] LAST_MATRIX = 3'd5;

  logic       ue_bank;
  logic       start_ue;
  logic       start_job;
  logic [6:0] step;
  logic [4:0] subband;
  logic [15:0] dphi1, dphi2;
  logic [ROTATOR_LATENCY-1:0] rotate_pipe;
  logic [7:0] angle_h1, angle_h2;
  logic       entry_cross;
  logic       header_clk;

  assign start_ue = !ue_active && bank_full[ue_bank] && result_credit;
  assign start_job = ue_active && !job_busy && !fill_ready;
  assign job_done = job_busy && step == 7'(JOB_LAST);

  // UE order: bank A first, then alternate
  always_ff @(posedge clk) begin
    if (reset) begin
      ue_active <= 1'b0;
      ue_bank <= 1'b0;
      ue_start <= 1'b0;
    end else begin
      ue_start <= start_ue;
      if (start_ue) begin
        ue_active <= 1'b1;
      end else if (job_done && last_subband) begin
        ue_active <= 1'b0;
        ue_bank <= ~ue_bank;
      end
    end
  end

  // capture the UE's header fields, as the bank can refill after its release
  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (start_ue),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    ue_start_tag <= bank_tag[ue_bank];
    noise1 <= bank_noise1[ue_bank];
    noise2 <= bank_noise2[ue_bank];
    dphi1 <= bank_dphi1[ue_bank];
    dphi2 <= bank_dphi2[ue_bank];
    mask1 <= bank_mask1[ue_bank];
    mask2 <= bank_mask2[ue_bank];
  end

  // H1 turns with the ramp of panel 2, H2 with that of panel 1
  phase_accumulator u_phase_panel2 (
    .clk        (clk),
    .clear      (start_ue),
    .advance    (start_job),
    .phase_step (dphi2),
    .angle      (angle_h1)
  );

  phase_accumulator u_phase_panel1 (
    .clk        (clk),
    .clear      (start_ue),
    .advance    (start_job),
    .phase_step (dphi1),
    .angle      (angle_h2)
  );

  // subband jobs into alternate product banks
  always_ff @(posedge clk) begin
    if (reset) begin
      job_busy <= 1'b0;
      job_start <= 1'b0;
      write_bank <= 1'b0;
      subband <= '0;
      step <= '0;
    end else begin
      job_start <= start_job;
      if (start_ue) begin
        subband <= '0;
      end
      if (start_job) begin
        job_busy <= 1'b1;
        step <= '0;
      end else if (job_done) begin
        job_busy <= 1'b0;
        write_bank <= ~write_bank;
        subband <= subband + 5'd1;
      end else if (job_busy) begin
        step <= step + 7'd1;
      end
    end
  end

  assign first_subband = subband == '0;
  assign last_subband = subband == 5'(NUM_SUBBANDS - 1);

  // read the six words of the subband from all four channels
  always_ff @(posedge clk) begin
    if (reset) begin
      buf_rd_en <= 1'b0;
      capture <= 1'b0;
      bank_release <= '0;
    end else begin
      buf_rd_en <= start_job || (job_busy && step < 7'(WORDS_PER_SUBBAND - 1));
      capture <= buf_rd_en;
      bank_release[0] <= job_busy && last_subband && step == 7'(WORDS_PER_SUBBAND) && !ue_bank;
      bank_release[1] <= job_busy && last_subband && step == 7'(WORDS_PER_SUBBAND) && ue_bank;
    end
    buf_rd_bank <= ue_bank;
    buf_rd_addr <= start_job ? 8'({subband, 2'b00}) + 8'({subband, 1'b0}) : buf_rd_addr + 8'd1;
  end

  // rotate H2 and then H1, and store the results
  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_feed <= 1'b0;
      rotate_pipe <= '0;
    end else begin
      rotate_feed <= job_busy && step >= 7'(ROTATE_FIRST - 1) && step < 7'(ROTATE_FIRST + 31);
      rotate_pipe <= {rotate_pipe[ROTATOR_LATENCY-2:0], rotate_feed};
    end
    rotate_second <= step >= 7'(ROTATE_FIRST + 15);
    rotate_angle <= step >= 7'(ROTATE_FIRST + 15) ? angle_h1 : angle_h2;
  end

  assign rotate_store = rotate_pipe[ROTATOR_LATENCY-1];

  // Gram entries: G(H0), G(H3), G(H2), C_2, G(H1), C_1, upper triangles only for G
  assign entry_cross = entry_matrix == 3'd3 || entry_matrix == 3'd5;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else if (job_busy && step == 7'(ENTRY_FIRST - 1)) begin
      entry_valid <= 1'b1;
    end else if (entry_matrix == LAST_MATRIX && entry_row == 2'd3 && entry_column == 2'd3) begin
      entry_valid <= 1'b0;
    end
    if (!entry_valid) begin
      entry_matrix <= '0;
      entry_row <= '0;
      entry_column <= '0;
    end else if (entry_column != 2'd3) begin
      entry_column <= entry_column + 2'd1;
    end else if (entry_row != 2'd3) begin
      entry_row <= entry_row + 2'd1;
      entry_column <= entry_cross ? 2'd0 : entry_row + 2'd1;
    end else begin
      entry_matrix <= entry_matrix + 3'd1;
      entry_row <= '0;
      entry_column <= '0;
    end
  end

  // interferer forms: q_i2 for r_2 first, then q_i1 for r_1
  always_ff @(posedge clk) begin
    if (reset) begin
      interferer_valid <= 1'b0;
    end else if (job_busy && step == 7'(INTERFERER_FIRST - 1)) begin
      interferer_valid <= 1'b1;
    end else if (interferer_panel1 && interferer_tpmi == 5'(NUM_TPMI - 1)) begin
      interferer_valid <= 1'b0;
    end
    if (!interferer_valid) begin
      interferer_panel1 <= 1'b0;
      interferer_tpmi <= '0;
    end else if (interferer_tpmi == 5'(NUM_TPMI - 1)) begin
      interferer_panel1 <= 1'b1;
      interferer_tpmi <= '0;
    end else begin
      interferer_tpmi <= interferer_tpmi + 5'd1;
    end
  end

  // q_d2 timed to meet r_1 at the reciprocal's output
  always_ff @(posedge clk) begin
    if (job_busy && step == 7'(DESIRED_FIRST - 1)) begin
      desired_tpmi <= '0;
    end else begin
      desired_tpmi <= desired_tpmi + 5'd1;
    end
  end

  // noise reciprocals of N_1 and N_2 ahead of the subband's own
  always_ff @(posedge clk) begin
    if (reset) begin
      noise_valid <= 1'b0;
    end else begin
      noise_valid <= start_job || (job_busy && step == '0);
    end
    noise_panel1 <= start_job;
  end

endmodule
