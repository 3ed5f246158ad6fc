// Gram matrices, interferer forms and reciprocal operands
module gram_unit
  import tpmi_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,

  input  logic                          capture,
  input  logic [NUM_CHANNELS-1:0][63:0] rd_data,
  input  logic                          rotate_feed,
  input  logic                          rotate_second,
  input  logic                          rotate_store,
  input  logic [7:0]                    rotate_angle,

  input  logic                          entry_valid,
  input  logic [2:0]                    entry_matrix,
  input  logic [1:0]                    entry_row,
  input  logic [1:0]                    entry_column,

  input  logic                          interferer_valid,
  input  logic                          interferer_panel1,
  input  logic [4:0]                    interferer_tpmi,
  input  logic [4:0]                    desired_tpmi,
  input  logic                          noise_valid,
  input  logic                          noise_panel1,
  input  logic [NOISE_BITS-1:0]         noise1,
  input  logic [NOISE_BITS-1:0]         noise2,

  output logic                          result_valid,
  output logic [2:0]                    result_matrix,
  output logic [1:0]                    result_row,
  output logic [1:0]                    result_column,
  output logic [GRAM_BITS-1:0]          result_re,
  output logic [GRAM_BITS-1:0]          result_im,

  output logic                          divide_valid,
  output logic [22:0]                   divide_value,
  output logic signed [FORM_BITS-1:0]   desired_form
);

  // matrix ids in issue order
  localparam logic [2:0] GRAM_H0 = 3'd0;
  localparam logic [2:0] GRAM_H3 = 3'd1;
  localparam logic [2:0] GRAM_H2 = 3'd2;
  localparam logic [2:0] CROSS_2 = 3'd3;
  localparam logic [2:0] GRAM_H1 = 3'd4;

  // select register and the two stages of the form
  localparam int FORM_LATENCY = 3;

  logic [1:0]                    x_channel, y_channel;
  logic [3:0][ROTATED_BITS-1:0]  x_i, x_q, y_i, y_q;
  logic [6:0]                    result_tag;

  logic [3:0]                    interferer_nonzero, desired_nonzero;
  logic [3:0][1:0]               interferer_phase, desired_phase;

  logic [2:0][3:0][GRAM_BITS-1:0] gram_diag;
  logic [2:0][5:0][GRAM_BITS-1:0] gram_off_re;
  logic [2:0][5:0][GRAM_BITS-1:0] gram_off_im;

  logic signed [FORM_BITS-1:0]   interferer_form;
  logic [FORM_LATENCY-1:0]       form_valid_pipe;
  logic [FORM_LATENCY-1:0]       form_panel1_pipe;
  logic signed [NOISE_BITS+2:0]  denominator;

  // channels of each matrix: G(H0), G(H3), G(H2), C_2 = H2^H H3, G(H1), C_1 = H1^H H0
  always_comb begin
    case (entry_matrix)
      GRAM_H0: {x_channel, y_channel} = {2'd0, 2'd0};
      GRAM_H3: {x_channel, y_channel} = {2'd3, 2'd3};
      GRAM_H2: {x_channel, y_channel} = {2'd2, 2'd2};
      CROSS_2: {x_channel, y_channel} = {2'd2, 2'd3};
      GRAM_H1: {x_channel, y_channel} = {2'd1, 2'd1};
      default: {x_channel, y_channel} = {2'd1, 2'd0};
    endcase
  end

  channel_store u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .capture      (capture),
    .rd_data      (rd_data),
    .rotate_feed   (rotate_feed),
    .rotate_second (rotate_second),
    .rotate_store  (rotate_store),
    .rotate_angle  (rotate_angle),
    .x_channel    (x_channel),
    .x_column     (entry_row),
    .y_channel    (y_channel),
    .y_column     (entry_column),
    .x_i          (x_i),
    .x_q          (x_q),
    .y_i          (y_i),
    .y_q          (y_q)
  );

  gram_mac #(.TAG_BITS(7)) u_mac (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset),
    .in_valid  (entry_valid),
    .in_tag    ({entry_matrix, entry_row, entry_column}),
    .x_i       (x_i),
    .x_q       (x_q),
    .y_i       (y_i),
    .y_q       (y_q),
    .out_valid (result_valid),
    .out_tag   (result_tag),
    .out_re    (result_re),
    .out_im    (result_im)
  );

  assign {result_matrix, result_row, result_column} = result_tag;

  // keep G(H3), G(H2) and G(H1) for the forms, each entry on a clock of its own
  for (genvar index = 0; index < 3; index++) begin : g_gram
    localparam logic [2:0] MATRIX = index == 0 ? GRAM_H3 : index == 1 ? GRAM_H2 : GRAM_H1;
    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar column = row; column < 4; column++) begin : g_column
        logic write;
        logic entry_clk;

        assign write = result_valid && result_matrix == MATRIX && result_row == row && result_column == column;

        clock_gate u_gate (
          .clk        (clk),
          .enable     (write),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
        );

        if (row == column) begin : g_diag
          always_ff @(posedge entry_clk) begin
            gram_diag[index][row] <= result_re;
          end
        end else begin : g_off
          localparam int PAIR = row == 0 ? column - 1 : row == 1 ? column + 1 : 5;
          always_ff @(posedge entry_clk) begin
            gram_off_re[index][PAIR] <= result_re;
            gram_off_im[index][PAIR] <= result_im;
          end
        end
      end
    end
  end

  // decode the precoders, whose term selects the forms register
  precoder_codebook u_codebook_i (
    .tpmi    (interferer_tpmi),
    .nonzero (interferer_nonzero),
    .phase   (interferer_phase)
  );

  precoder_codebook u_codebook_d (
    .tpmi    (desired_tpmi),
    .nonzero (desired_nonzero),
    .phase   (desired_phase)
  );

  // interferer forms q_i2 and q_i1, one a cycle
  quadratic_form u_form_i (
    .clk     (clk),
    .diag    (form_panel1_pipe[0] ? gram_diag[2] : gram_diag[1]),
    .off_re  (form_panel1_pipe[0] ? gram_off_re[2] : gram_off_re[1]),
    .off_im  (form_panel1_pipe[0] ? gram_off_im[2] : gram_off_im[1]),
    .next_nonzero (interferer_nonzero),
    .next_phase   (interferer_phase),
    .form    (interferer_form)
  );

  // desired form q_d2 for the lanes' tables
  quadratic_form u_form_d (
    .clk     (clk),
    .diag    (gram_diag[0]),
    .off_re  (gram_off_re[0]),
    .off_im  (gram_off_im[0]),
    .next_nonzero (desired_nonzero),
    .next_phase   (desired_phase),
    .form    (desired_form)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      form_valid_pipe <= '0;
    end else begin
      form_valid_pipe <= {form_valid_pipe[FORM_LATENCY-2:0], interferer_valid};
    end
    form_panel1_pipe <= {form_panel1_pipe[FORM_LATENCY-2:0], interferer_panel1};
  end

  // D = N + q, or N alone for the noise reciprocals, clamped to at least 1
  // Note that N = 0 counts as 1 in the sum as well, not only in the clamp.
  always_comb begin
    logic [NOISE_BITS-1:0] noise;
    logic                  panel1;
    panel1 = noise_valid ? noise_panel1 : form_panel1_pipe[FORM_LATENCY-1];
    noise = panel1 ? noise1 : noise2;
    noise = noise == '0 ? NOISE_BITS'(1) : noise;
    denominator = $signed({3'b000, noise}) + (noise_valid ? '0 : (NOISE_BITS+3)'(interferer_form));
  end

  assign divide_valid = noise_valid | form_valid_pipe[FORM_LATENCY-1];
  assign divide_value = denominator < 1 ? 23'd1 : denominator[22:0];

endmodule
