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
  localparam int ELEMENT_BITS = 2 * ROTATED_BITS;
  localparam int SUBBAND_BITS = WORDS_PER_SUBBAND * 64;

  logic [SUBBAND_BITS-1:0]  raw [NUM_CHANNELS];
  logic [16*ELEMENT_BITS-1:0] turned [2];
  logic [ROTATOR_LATENCY-1:0] second_pipe;
  logic [RAW_BITS-1:0]        head;
  logic signed [ROTATED_BITS-1:0] out_i, out_q;

  logic [ROTATED_BITS-1:0] element_i [NUM_CHANNELS][4][4];
  logic [ROTATED_BITS-1:0] element_q [NUM_CHANNELS][4][4];

  // shift in the six words of each channel, word 0 ending lowest
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_raw
    logic raw_clk;

    if (channel == 1 || channel == 2) begin : g_rotated
      logic feed;
      assign feed = rotate_feed && rotate_second == (channel == 1);

      clock_gate u_gate (
        .clk        (clk),
        .enable     (capture || feed),
        .test_enable(scan_en),
        .gated_clk  (raw_clk)
      );

      always_ff @(posedge raw_clk) begin
        if (capture) begin
          raw[channel] <= {rd_data[channel], raw[channel][SUBBAND_BITS-1:64]};
        end else begin
          raw[channel] <= {raw[channel][RAW_BITS-1:0], raw[channel][SUBBAND_BITS-1:RAW_BITS]};
        end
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

  // H2 results go to turned[0], H1 results to turned[1]
  always_ff @(posedge clk) begin
    second_pipe <= {second_pipe[ROTATOR_LATENCY-2:0], rotate_second};
  end

  for (genvar index = 0; index < 2; index++) begin : g_turned
    logic turned_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (rotate_store && second_pipe[ROTATOR_LATENCY-1] == index[0]),
      .test_enable(scan_en),
      .gated_clk  (turned_clk)
    );

    always_ff @(posedge turned_clk) begin
      turned[index] <= {out_q, out_i, turned[index][16*ELEMENT_BITS-1:ELEMENT_BITS]};
    end
  end

  // element H[r][u] sits at [r][u], taken from slot 4 r + u
  for (genvar element = 0; element < 16; element++) begin : g_element
    assign element_i[0][element / 4][element % 4] = ROTATED_BITS'($signed(raw[0][RAW_BITS*element +: SAMPLE_BITS]));
    assign element_q[0][element / 4][element % 4] = ROTATED_BITS'($signed(raw[0][RAW_BITS*element+SAMPLE_BITS +: SAMPLE_BITS]));
    assign element_i[3][element / 4][element % 4] = ROTATED_BITS'($signed(raw[3][RAW_BITS*element +: SAMPLE_BITS]));
    assign element_q[3][element / 4][element % 4] = ROTATED_BITS'($signed(raw[3][RAW_BITS*element+SAMPLE_BITS +: SAMPLE_BITS]));
    assign element_i[2][element / 4][element % 4] = turned[0][ELEMENT_BITS*element +: ROTATED_BITS];
    assign element_q[2][element / 4][element % 4] = turned[0][ELEMENT_BITS*element+ROTATED_BITS +: ROTATED_BITS];
    assign element_i[1][element / 4][element % 4] = turned[1][ELEMENT_BITS*element +: ROTATED_BITS];
    assign element_q[1][element / 4][element % 4] = turned[1][ELEMENT_BITS*element+ROTATED_BITS +: ROTATED_BITS];
  end

  // select a column of each operand
  for (genvar port = 0; port < 4; port++) begin : g_operand
    assign x_i[port] = element_i[x_channel][port][x_column];
    assign x_q[port] = element_q[x_channel][port][x_column];
    assign y_i[port] = element_i[y_channel][port][y_column];
    assign y_q[port] = element_q[y_channel][port][y_column];
  end

endmodule
