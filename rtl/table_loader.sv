// Routes reciprocals to the lanes' tables and the product buffer
module table_loader
  import tpmi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         job_start,
  input  logic                         write_bank,
  input  logic [NUM_TPMI-1:0]          mask2,

  input  logic                         recip_valid,
  input  logic [RECIP_MANT_BITS-1:0]   recip_mant,
  input  logic [RECIP_EXP_BITS-1:0]    recip_exp,
  input  logic signed [FORM_BITS-1:0]  desired_form,

  output logic                         noise1_write,
  output logic                         noise2_write,
  output logic                         r2_write,
  output logic [4:0]                   r2_index,

  output logic                         lt_valid,
  output logic [1:0]                   lt_lane,
  output logic                         lt_bank,
  output logic [3:0]                   lt_j,
  output logic [RECIP_MANT_BITS-1:0]   lt_r1_mant,
  output logic [RECIP_EXP_BITS-1:0]    lt_r1_exp,
  output logic signed [FORM_BITS-1:0]  lt_qd2,
  output logic                         lt_mask2
);

  localparam int LANE_BITS = $clog2(LANES);

  // reciprocals of a subband arrive as N_1, N_2, r_2[0..27], r_1[0..27]
  typedef enum logic [1:0] {
    NOISE,
    PANEL2,
    PANEL1
  } phase_t;

  phase_t      phase;
  logic [4:0]  index;
  logic [31:0] padded_mask2;

  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      phase <= NOISE;
      index <= '0;
    end else if (recip_valid) begin
      if ((phase == NOISE && index == 5'd1) || (phase != NOISE && index == 5'(NUM_TPMI - 1))) begin
        phase <= phase == NOISE ? PANEL2 : PANEL1;
        index <= '0;
      end else begin
        index <= index + 5'd1;
      end
    end
  end

  assign noise1_write = recip_valid && phase == NOISE && index == 5'd0;
  assign noise2_write = recip_valid && phase == NOISE && index == 5'd1;
  assign r2_write = recip_valid && phase == PANEL2;
  assign r2_index = index;

  // The index stops at 27, yet it is five bits wide, so the mask is padded with zeros to 32
  // entries to keep every read inside the array.
  assign padded_mask2 = 32'(mask2);

  // local-table entry for w2 = lane + LANES j
  // The lanes may still read this table bank for up to their pipeline depth after the last pair
  // of the subband before last. The job starts only after that pair is issued and writes its
  // first entry some 90 cycles later, so no guard is needed here.
  always_ff @(posedge clk) begin
    if (reset) begin
      lt_valid <= 1'b0;
    end else begin
      lt_valid <= recip_valid && phase == PANEL1;
    end
    lt_lane <= 2'(index[LANE_BITS-1:0]);
    lt_j <= 4'(index >> LANE_BITS);
    lt_bank <= write_bank;
    lt_r1_mant <= recip_mant;
    lt_r1_exp <= recip_exp;
    lt_qd2 <= desired_form;
    lt_mask2 <= padded_mask2[index];
  end

endmodule
