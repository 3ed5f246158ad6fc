// Subband channel registers and rotation
module channel_store
  import tpmi_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                capture,
  input  logic [NUM_CHANNELS-1:0][63:0]       rd_data,
  input  logic                                rotate_feed,
  input  logic                                rotate_second,
  input  logic                                rotate_store,
  input  logic [7:0]                          rotate_angle,
  input  logic [1:0]                          x_channel,
  input  logic [1:0]                          x_column,
  input  logic [1:0]                          y_channel,
  input  logic [1:0]                          y_column,
  output logic [3:0][ROTATED_BITS-1:0]        x_i,
  output logic [3:0][ROTATED_BITS-1:0]        x_q,
  output logic [3:0][ROTATED_BITS-1:0]        y_i,
  output logic [3:0][ROTATED_BITS-1:0]        y_q
);

  localparam int RAW_BITS = 2 * SAMPLE_BITS;
  localparam int SUBBAND_BITS = WORDS_PER_SUBBAND * 64;

  logic [NUM_CHANNELS-1:0][SUBBAND_BITS-1:0] raw;
  logic [2:1][15:0]           sign_i;
  logic [2:1][15:0]           sign_q;
  logic [ROTATOR_LATENCY-1:0] second_pipe;
  logic [RAW_BITS-1:0]        head;
  logic signed [ROTATED_BITS-1:0] out_i, out_q;

  logic [ROTATED_BITS-1:0] element_i [NUM_CHANNELS][4][4];
  logic [ROTATED_BITS-1:0] element_q [NUM_CHANNELS][4][4];

  // shift in the six words of each channel, word 0 ending lowest
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_raw
    logic raw_clk;

    if (channel == 1 || channel == 2) begin : g_rotated
      logic turn;

      // H2 turns while the ramp of panel 1 is fed or stored, H1 while that of panel 2 is
      assign turn = (rotate_feed && rotate_second == (channel == 1))
                 || (rotate_store && second_pipe[ROTATOR_LATENCY-1] == (channel == 1));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (capture || turn),
        .test_enable(scan_en),
        .gated_clk  (raw_clk)
      );

      // Each turn sends the head to the rotator and takes the rotator's output in at the tail. The
      // 16 feeds and 16 stores of a channel take 19 turns, after which every rotated element is
      // back in its own slot. No Gram entry may read the channel during those turns; in the
      // sequencer's schedule H2 turns on steps 7 to 25 and is first read on step 27, H1 turns on
      // 23 to 41 and is first read on 53. The sign bits of the 13-bit results sit beside the slots.
      always_ff @(posedge raw_clk) begin
        if (capture) begin
          raw[channel] <= {rd_data[channel], raw[channel][SUBBAND_BITS-1:64]};
        end else begin
          raw[channel] <= {out_q[SAMPLE_BITS-1:0], out_i[SAMPLE_BITS-1:0], raw[channel][SUBBAND_BITS-1:RAW_BITS]};
        end
        sign_i[channel] <= {out_i[ROTATED_BITS-1], sign_i[channel][15:1]};
        sign_q[channel] <= {out_q[ROTATED_BITS-1], sign_q[channel][15:1]};
      end
    end else begin : g_plain
      clock_gate u_gate (
        .clk        (clk),
        .enable     (capture),
        .test_enable(scan_en),
        .gated_clk  (raw_clk)
      );

      always_ff @(posedge raw_clk) begin
        raw[channel] <= {rd_data[channel], raw[channel][SUBBAND_BITS-1:64]};
      end
    end
  end

  // rotate H2 by the ramp of panel 1, then H1 by the ramp of panel 2
  assign head = rotate_second ? raw[1][RAW_BITS-1:0] : raw[2][RAW_BITS-1:0];

  rotator u_rot (
    .clk    (clk),
    .angle  (rotate_angle),
    .in_i   (head[SAMPLE_BITS-1:0]),
    .in_q   (head[RAW_BITS-1:SAMPLE_BITS]),
    .out_i  (out_i),
    .out_q  (out_q)
  );

  // channel of each rotator result
  always_ff @(posedge clk) begin
    second_pipe <= {second_pipe[ROTATOR_LATENCY-2:0], rotate_second};
  end

  // element H[r][u] sits at [r][u], taken from slot 4 r + u
  for (genvar element = 0; element < 16; element++) begin : g_element
    assign element_i[0][element / 4][element % 4] = ROTATED_BITS'($signed(raw[0][RAW_BITS*element +: SAMPLE_BITS]));
    assign element_q[0][element / 4][element % 4] = ROTATED_BITS'($signed(raw[0][RAW_BITS*element+SAMPLE_BITS +: SAMPLE_BITS]));
    assign element_i[3][element / 4][element % 4] = ROTATED_BITS'($signed(raw[3][RAW_BITS*element +: SAMPLE_BITS]));
    assign element_q[3][element / 4][element % 4] = ROTATED_BITS'($signed(raw[3][RAW_BITS*element+SAMPLE_BITS +: SAMPLE_BITS]));
    assign element_i[2][element / 4][element % 4] = {sign_i[2][element], raw[2][RAW_BITS*element +: SAMPLE_BITS]};
    assign element_q[2][element / 4][element % 4] = {sign_q[2][element], raw[2][RAW_BITS*element+SAMPLE_BITS +: SAMPLE_BITS]};
    assign element_i[1][element / 4][element % 4] = {sign_i[1][element], raw[1][RAW_BITS*element +: SAMPLE_BITS]};
    assign element_q[1][element / 4][element % 4] = {sign_q[1][element], raw[1][RAW_BITS*element+SAMPLE_BITS +: SAMPLE_BITS]};
  end

  // select a column of each operand
  for (genvar port = 0; port < 4; port++) begin : g_operand
    assign x_i[port] = element_i[x_channel][port][x_column];
    assign x_q[port] = element_q[x_channel][port][x_column];
    assign y_i[port] = element_i[y_channel][port][y_column];
    assign y_q[port] = element_q[y_channel][port][y_column];
  end

endmodule
