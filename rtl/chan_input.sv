// Channel stream input
module chan_input
  import tpmi_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_sync_n,
  input  logic                              scan_en,
  input  logic                              ports_open,

  input  logic                              ch_valid,
  output logic                              ch_ready,
  input  logic [BEAT_BITS-1:0]              ch_data,
  input  logic                              ch_last,

  input  logic                              enable,
  input  logic [NUM_TPMI-1:0]               mask1,
  input  logic [NUM_TPMI-1:0]               mask2,

  output logic [1:0][NUM_CHANNELS-1:0]      wr_ce,
  output logic [7:0]                        wr_addr,
  output logic [63:0]                       wr_data,

  output logic [1:0]                        bank_full,
  output logic [1:0][15:0]                  bank_tag,
  output logic [1:0][NOISE_BITS-1:0]        bank_noise1,
  output logic [1:0][NOISE_BITS-1:0]        bank_noise2,
  output logic [1:0][15:0]                  bank_dphi1,
  output logic [1:0][15:0]                  bank_dphi2,
  output logic [1:0][NUM_TPMI-1:0]          bank_mask1,
  output logic [1:0][NUM_TPMI-1:0]          bank_mask2,
  input  logic [1:0]                        bank_release,

  output logic                              header_event,
  output logic                              drop_event,
  output logic                              receiving,
  output logic [1:0]                        bank_busy
);

  localparam logic [7:0] LAST_BEAT = 8'(8 * NUM_SUBBANDS - 1);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_sync_n;
  end

  // framing state
  logic       ready_q;
  logic       header_wait_q;
  logic       in_ue_q;
  logic       discard_q;
  logic [1:0] gap_q;
  logic       load_bank_q;
  logic [1:0] busy_q;
  logic [1:0] full_q;
  logic       full_pending_q;
  logic       pending_bank_q;
  logic [7:0] beat_q;
  logic [7:0] subband_base_q;
  logic [1:0] write_step_q;

  // ready and transfer
  // The port closes two edges before the channel input is cleared, and only a beat taken at the
  // port counts.
  logic ready_int;
  logic accept;

  assign ready_int = ready_q && (!header_wait_q || enable);
  assign ch_ready = ready_int && ports_open;
  assign accept = ch_valid && ch_ready;

  // count on the accepting edge
  assign header_event = accept && header_wait_q;
  assign drop_event = accept && ((header_wait_q && ch_last) || (in_ue_q && ((beat_q == LAST_BEAT) != ch_last)));

  // input registers
  // A beat is registered at the port and handled on the next edge. The data register loads only
  // while ready, so it holds a taken beat for the three edges that write it out.
  logic [BEAT_BITS-1:0] beat_data_q;
  logic                 beat_last_q;
  logic [NUM_TPMI-1:0]  mask1_q;
  logic [NUM_TPMI-1:0]  mask2_q;
  logic                 take_header_q;
  logic                 take_beat_q;
  logic                 take_discard_q;

  always_ff @(posedge clk) begin
    if (ready_int) begin
      beat_data_q <= ch_data;
      beat_last_q <= ch_last;
    end
  end

  // gate the mask copies with the same load
  logic mask_clk;

  clock_gate u_mask_gate (
    .clk        (clk),
    .enable     (ready_int),
    .test_enable(scan_en),
    .gated_clk  (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask1_q <= mask1;
    mask2_q <= mask2;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      take_header_q <= 1'b0;
      take_beat_q <= 1'b0;
      take_discard_q <= 1'b0;
    end else begin
      take_header_q <= accept && header_wait_q;
      take_beat_q <= accept && in_ue_q;
      take_discard_q <= accept && discard_q;
    end
  end

  // framing outcome of a beat
  logic beat_is_last;
  logic ue_open;
  logic ue_good;
  logic ue_bad;
  logic ue_long;

  assign beat_is_last = beat_q == LAST_BEAT;
  assign ue_open = take_header_q && !beat_last_q;
  assign ue_good = take_beat_q && beat_is_last && beat_last_q;
  assign ue_bad = take_beat_q && (beat_is_last != beat_last_q);
  assign ue_long = take_beat_q && beat_is_last && !beat_last_q;

  // next state
  logic       in_ue_next;
  logic       discard_next;
  logic [1:0] gap_next;
  logic       load_bank_next;
  logic [1:0] busy_next;
  logic [1:0] full_next;
  logic       full_pending_next;

  always_comb begin
    in_ue_next = in_ue_q;
    discard_next = discard_q;
    load_bank_next = load_bank_q;
    busy_next = busy_q;
    full_next = full_q;
    full_pending_next = full_pending_q;

    gap_next = gap_q;
    if (accept) begin
      gap_next = 2'd2;
    end else if (gap_q != 2'd0) begin
      gap_next = gap_q - 2'd1;
    end

    if (ue_open) begin
      in_ue_next = 1'b1;
      busy_next[load_bank_q] = 1'b1;
    end

    if (take_beat_q && (beat_is_last || beat_last_q)) begin
      in_ue_next = 1'b0;
    end

    if (ue_bad) begin
      busy_next[load_bank_q] = 1'b0;
    end

    if (ue_long) begin
      discard_next = 1'b1;
    end else if (take_discard_q && beat_last_q) begin
      discard_next = 1'b0;
    end

    // alternate over well-framed UEs only, matching the search order
    if (ue_good) begin
      full_pending_next = 1'b1;
      load_bank_next = !load_bank_q;
    end

    // Offer the bank to the search only after the edge that writes its last word, so that a read of
    // subband 0 never meets that write on the same macro.
    if (full_pending_q && write_step_q == 2'd3) begin
      full_next[pending_bank_q] = 1'b1;
      full_pending_next = 1'b0;
    end

    for (int bank = 0; bank < 2; bank++) begin
      if (bank_release[bank]) begin
        busy_next[bank] = 1'b0;
        full_next[bank] = 1'b0;
      end
    end
  end

  // The ready register leaves reset one edge before the rest, so that the first beat can come on
  // the fourth edge after rst_n rises.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= rst_sync_n;
      header_wait_q <= 1'b1;
      in_ue_q <= 1'b0;
      discard_q <= 1'b0;
      gap_q <= 2'd0;
      load_bank_q <= 1'b0;
      busy_q <= 2'b00;
      full_q <= 2'b00;
      full_pending_q <= 1'b0;
    end else begin
      ready_q <= !accept && gap_q != 2'd2 && (in_ue_next || discard_next || !busy_next[load_bank_next]);
      header_wait_q <= !in_ue_next && !discard_next;
      in_ue_q <= in_ue_next;
      discard_q <= discard_next;
      gap_q <= gap_next;
      load_bank_q <= load_bank_next;
      busy_q <= busy_next;
      full_q <= full_next;
      full_pending_q <= full_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ue_good) begin
      pending_bank_q <= load_bank_q;
    end
  end

  // beat position
  always_ff @(posedge clk) begin
    if (take_header_q) begin
      beat_q <= 8'd0;
      subband_base_q <= 8'd0;
    end else if (take_beat_q) begin
      beat_q <= beat_q + 8'd1;
      if (beat_q[2:0] == 3'd7) begin
        subband_base_q <= subband_base_q + 8'(WORDS_PER_SUBBAND);
      end
    end
  end

  // header fields and working masks, one gate per bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_header
    logic                  header_clk;
    logic [15:0]           tag_q;
    logic [NOISE_BITS-1:0] noise1_q;
    logic [NOISE_BITS-1:0] noise2_q;
    logic [15:0]           dphi1_q;
    logic [15:0]           dphi2_q;
    logic [NUM_TPMI-1:0]   header_mask1_q;
    logic [NUM_TPMI-1:0]   header_mask2_q;

    clock_gate u_header_gate (
      .clk        (clk),
      .enable     (take_header_q && load_bank_q == 1'(bank)),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
      tag_q <= beat_data_q[15:0];
      noise1_q <= beat_data_q[32 +: NOISE_BITS];
      noise2_q <= beat_data_q[64 +: NOISE_BITS];
      dphi1_q <= beat_data_q[111:96];
      dphi2_q <= beat_data_q[127:112];
      header_mask1_q <= mask1_q;
      header_mask2_q <= mask2_q;
    end

    assign bank_tag[bank] = tag_q;
    assign bank_noise1[bank] = noise1_q;
    assign bank_noise2[bank] = noise2_q;
    assign bank_dphi1[bank] = dphi1_q;
    assign bank_dphi2[bank] = dphi2_q;
    assign bank_mask1[bank] = header_mask1_q;
    assign bank_mask2[bank] = header_mask2_q;
  end

  // buffer writes
  // A channel beat is written as three words on the second, third and fourth edges after it is
  // taken, to the macro of its channel in the bank being loaded.
  logic [1:0][NUM_CHANNELS-1:0] wr_ce_q;
  logic [7:0]                   wr_addr_q;
  logic [63:0]                  wr_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      wr_ce_q <= '0;
      write_step_q <= 2'd0;
    end else if (take_beat_q) begin
      wr_ce_q <= '0;
      wr_ce_q[load_bank_q][beat_q[2:1]] <= 1'b1;
      write_step_q <= 2'd1;
    end else if (write_step_q == 2'd3) begin
      wr_ce_q <= '0;
      write_step_q <= 2'd0;
    end else if (write_step_q != 2'd0) begin
      write_step_q <= write_step_q + 2'd1;
    end
  end

  // gate the address and data with the three writes of a beat
  logic write_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (take_beat_q || write_step_q == 2'd1 || write_step_q == 2'd2),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (take_beat_q) begin
      wr_addr_q <= subband_base_q + {6'd0, beat_q[0], beat_q[0]};
      wr_data_q <= beat_data_q[63:0];
    end else if (write_step_q == 2'd1) begin
      wr_addr_q <= wr_addr_q + 8'd1;
      wr_data_q <= beat_data_q[127:64];
    end else begin
      wr_addr_q <= wr_addr_q + 8'd1;
      wr_data_q <= beat_data_q[191:128];
    end
  end

  assign wr_ce = wr_ce_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;

  assign bank_full = full_q;
  assign bank_busy = busy_q;
  assign receiving = in_ue_q || discard_q;

endmodule
