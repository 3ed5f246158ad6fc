// Result selection and queue
module result_unit
  import tpmi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst_sync_n,
  input  logic                               scan_en,
  input  logic                               ports_open,

  input  logic [LANES-1:0]                   lane_done,
  input  logic [LANES-1:0][SCORE_BITS-1:0]   lane_best_score,
  input  logic [LANES-1:0][4:0]              lane_best_w1,
  input  logic [LANES-1:0][4:0]              lane_best_w2,
  input  logic [LANES-1:0]                   lane_best_found,

  input  logic                               ue_start,
  input  logic [15:0]                        ue_start_tag,
  output logic                               result_credit,

  output logic                               res_valid,
  input  logic                               res_ready,
  output logic [RESULT_BITS-1:0]             res_data,

  output logic                               result_event,
  output logic [1:0]                         queue_count
);

  // found, score, then the inverted TPMIs so that the smaller global index compares larger
  localparam int KEY_BITS = 1 + SCORE_BITS + 10;

  typedef logic [KEY_BITS-1:0] key_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_sync_n;
  end

  // lane keys
  key_t lane_key [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    // zero the key of a lane with no allowed pair, whose best score was never written
    assign lane_key[lane] = lane_best_found[lane] ? {1'b1, lane_best_score[lane], ~lane_best_w1[lane], ~lane_best_w2[lane]} : '0;
  end

  // compare tree, one register level per stage
  key_t pair_key_q [LANES / 2];
  logic pair_valid_q;
  logic done;
  key_t winner_key;
  logic winner_valid;

  // the lanes run in lockstep, so their done pulses coincide
  assign done = &lane_done;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= done;
    end
  end

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (done),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  // Compare in log depth, since a rippled compare of the far lanes' keys misses the faster clock.
  logic [LANES/2-1:0] pair_first_greater;

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    magnitude_compare #(
      .WIDTH(KEY_BITS)
    ) u_compare (
      .a      (lane_key[2 * pair]),
      .b      (lane_key[2 * pair + 1]),
      .greater(pair_first_greater[pair])
    );
  end

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < LANES / 2; pair++) begin
      pair_key_q[pair] <= pair_first_greater[pair] ? lane_key[2 * pair] : lane_key[2 * pair + 1];
    end
  end

  if (LANES == 4) begin : g_final
    key_t final_key_q;
    logic final_valid_q;
    logic final_clk;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        final_valid_q <= 1'b0;
      end else begin
        final_valid_q <= pair_valid_q;
      end
    end

    clock_gate u_final_gate (
      .clk        (clk),
      .enable     (pair_valid_q),
      .test_enable(scan_en),
      .gated_clk  (final_clk)
    );

    logic final_first_greater;

    magnitude_compare #(
      .WIDTH(KEY_BITS)
    ) u_compare (
      .a      (pair_key_q[0]),
      .b      (pair_key_q[1]),
      .greater(final_first_greater)
    );

    always_ff @(posedge final_clk) begin
      final_key_q <= final_first_greater ? pair_key_q[0] : pair_key_q[1];
    end

    assign winner_key = final_key_q;
    assign winner_valid = final_valid_q;
  end else begin : g_final
    assign winner_key = pair_key_q[0];
    assign winner_valid = pair_valid_q;
  end

  // tag FIFO, filled at search start and emptied when the result is queued
  logic [15:0] head_tag_q;
  logic [15:0] next_tag_q;
  logic [1:0]  tag_count_q;
  logic        tag_pop;
  logic        head_tag_clk;
  logic        next_tag_clk;

  assign tag_pop = winner_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tag_count_q <= 2'd0;
    end else begin
      tag_count_q <= tag_count_q + {1'b0, ue_start} - {1'b0, tag_pop};
    end
  end

  // gate each tag with its own load
  clock_gate u_head_tag_gate (
    .clk        (clk),
    .enable     (tag_pop || (ue_start && tag_count_q == 2'd0)),
    .test_enable(scan_en),
    .gated_clk  (head_tag_clk)
  );

  clock_gate u_next_tag_gate (
    .clk        (clk),
    .enable     (ue_start && (tag_pop ? tag_count_q == 2'd2 : tag_count_q != 2'd0)),
    .test_enable(scan_en),
    .gated_clk  (next_tag_clk)
  );

  always_ff @(posedge head_tag_clk) begin
    if (tag_pop && !(ue_start && tag_count_q == 2'd1)) begin
      head_tag_q <= next_tag_q;
    end else begin
      head_tag_q <= ue_start_tag;
    end
  end

  always_ff @(posedge next_tag_clk) begin
    next_tag_q <= ue_start_tag;
  end

  // result fields
  // Only the defined fields are queued, and the reserved bits of the port are tied to 0.
  localparam int FIELD_BITS = 16 + 5 + 5 + 1 + SCORE_BITS;

  typedef logic [FIELD_BITS-1:0] fields_t;

  logic    winner_found;
  fields_t new_result;

  assign winner_found = winner_key[KEY_BITS-1];

  always_comb begin
    new_result = '0;
    new_result[15:0] = head_tag_q;
    new_result[26] = !winner_found;
    if (winner_found) begin
      new_result[20:16] = ~winner_key[9:5];
      new_result[25:21] = ~winner_key[4:0];
      new_result[27 +: SCORE_BITS] = winner_key[10 +: SCORE_BITS];
    end
  end

  // result queue, its head is the output register
  fields_t head_q;
  fields_t tail_q;
  logic    head_valid_q;
  logic    tail_valid_q;
  logic    push;
  logic    pop;
  logic    tail_clk;

  assign push = winner_valid;

  // The port closes two edges before the queue is cleared, and only a result taken at the port
  // leaves the queue.
  assign res_valid = head_valid_q && ports_open;
  assign pop = res_valid && res_ready;

  always_comb begin
    res_data = '0;
    res_data[20:0] = head_q[20:0];
    res_data[28:24] = head_q[25:21];
    res_data[31] = head_q[26];
    res_data[32 +: SCORE_BITS] = head_q[27 +: SCORE_BITS];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (pop) begin
      head_valid_q <= tail_valid_q || push;
      tail_valid_q <= tail_valid_q && push;
    end else if (push) begin
      head_valid_q <= 1'b1;
      tail_valid_q <= head_valid_q;
    end
  end

  // Only the head's enable depends on res_ready. The tail may load a result that the head takes
  // on the same edge, because the tail then stays empty.
  always_ff @(posedge clk) begin
    if (pop || !head_valid_q) begin
      head_q <= tail_valid_q ? tail_q : new_result;
    end
  end

  // The head drives the result port and keeps its enable, only the tail is gated.
  clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (push && head_valid_q),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_q <= new_result;
  end

  assign queue_count = {1'b0, head_valid_q} + {1'b0, tail_valid_q};
  assign result_event = pop;

  // Credit counts started UEs whose results are not queued yet, including a start in this cycle.
  assign result_credit = ({1'b0, tag_count_q} + {1'b0, queue_count} + {2'd0, ue_start}) < 3'd2;

endmodule
