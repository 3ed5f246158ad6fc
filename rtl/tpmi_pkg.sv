// TPMI pair selector constants
package tpmi_pkg;

  // codebook and schedule
  localparam int NUM_TPMI = 28;
  localparam int NUM_SUBBANDS = 32;
  localparam int NUM_CHANNELS = 4;
  localparam int WORDS_PER_SUBBAND = 6;

  // stream formats
  localparam int BEAT_BITS = 192;
  localparam int RESULT_BITS = 64;
  localparam int SAMPLE_BITS = 12;
  localparam int ROTATED_BITS = 13;

  // datapath formats
  localparam int GRAM_BITS = 18;
  localparam int FORM_BITS = 23;
  localparam int COLUMN_BITS = 21;
  localparam int BILINEAR_BITS = 23;
  localparam int NOISE_BITS = 22;
  localparam int RECIP_MANT_BITS = 16;
  localparam int RECIP_EXP_BITS = 5;
  localparam int SINR_BITS = 16;
  localparam int LOG_BITS = 16;
  localparam int SUBBAND_SCORE_BITS = 17;
  localparam int SCORE_BITS = 22;

  // rotator pipeline depth, element in to element out
  localparam int ROTATOR_LATENCY = 3;

  // scan
  localparam int SCAN_CHAINS = 16;

endpackage
