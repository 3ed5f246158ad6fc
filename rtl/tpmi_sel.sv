// TPMI pair selector top
module tpmi_sel
  import tpmi_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,

  input  logic                     ch_valid,
  output logic                     ch_ready,
  input  logic [BEAT_BITS-1:0]     ch_data,
  input  logic                     ch_last,

  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [RESULT_BITS-1:0]   res_data,

  input  logic [11:0]              s_axil_awaddr,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  input  logic [11:0]              s_axil_araddr,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // reset synchronizers
  logic rst_sync_n;
  logic cfg_rst_sync_n;
  logic ports_open;
  logic cfg_ports_open;

  reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n  (rst_sync_n),
    .ports_open (ports_open)
  );

  reset_sync u_rst_sync_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n  (cfg_rst_sync_n),
    .ports_open (cfg_ports_open)
  );

  // control registers
  logic                ctrl_enable;
  logic [NUM_TPMI-1:0] mask1_active;
  logic [NUM_TPMI-1:0] mask2_active;
  logic [5:0]          status;
  logic [31:0]         result_count;
  logic [31:0]         drop_count;
  logic [31:0]         ue_count;

  axil_regs #(
    .LANES (LANES)
  ) u_axil (
    .cfg_clk        (cfg_clk),
    .rst_sync_n     (cfg_rst_sync_n),
    .scan_en        (scan_en),
    .ports_open     (cfg_ports_open),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ctrl_enable    (ctrl_enable),
    .mask1_active   (mask1_active),
    .mask2_active   (mask2_active),
    .status         (status),
    .result_count   (result_count),
    .drop_count     (drop_count),
    .ue_count       (ue_count)
  );

  // channel input
  logic [1:0][NUM_CHANNELS-1:0] wr_ce;
  logic [7:0]                   wr_addr;
  logic [63:0]                  wr_data;
  logic [1:0]                   bank_full;
  logic [1:0][15:0]             bank_tag;
  logic [1:0][NOISE_BITS-1:0]   bank_noise1;
  logic [1:0][NOISE_BITS-1:0]   bank_noise2;
  logic [1:0][15:0]             bank_dphi1;
  logic [1:0][15:0]             bank_dphi2;
  logic [1:0][NUM_TPMI-1:0]     bank_mask1;
  logic [1:0][NUM_TPMI-1:0]     bank_mask2;
  logic [1:0]                   bank_release;
  logic [1:0]                   bank_busy;
  logic                         header_event;
  logic                         drop_event;
  logic                         receiving;

  chan_input u_chan_in (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .ch_valid     (ch_valid),
    .ch_ready     (ch_ready),
    .ch_data      (ch_data),
    .ch_last      (ch_last),
    .enable       (ctrl_enable),
    .mask1        (mask1_active),
    .mask2        (mask2_active),
    .wr_ce        (wr_ce),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .bank_full    (bank_full),
    .bank_tag     (bank_tag),
    .bank_noise1  (bank_noise1),
    .bank_noise2  (bank_noise2),
    .bank_dphi1   (bank_dphi1),
    .bank_dphi2   (bank_dphi2),
    .bank_mask1   (bank_mask1),
    .bank_mask2   (bank_mask2),
    .bank_release (bank_release),
    .header_event (header_event),
    .drop_event   (drop_event),
    .receiving    (receiving),
    .bank_busy    (bank_busy)
  );

  // channel buffers
  // A bank is either loaded by the channel input or read by the search engine, never both, so
  // the write enables alone choose the address source.
  logic                          buf_rd_en;
  logic                          buf_rd_bank;
  logic [7:0]                    buf_rd_addr;
  logic [NUM_CHANNELS-1:0][63:0] buf_rd_data;
  logic [NUM_CHANNELS-1:0][63:0] buf_bank_data [2];
  logic                          buf_rd_bank_q;

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_chan_buf
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic       read;
      logic       ce;
      logic [7:0] addr;

      assign read = buf_rd_en && buf_rd_bank == 1'(bank);
      assign ce = wr_ce[bank][channel] || read;
      assign addr = wr_ce[bank][channel] ? wr_addr : buf_rd_addr;

      chan_buf_ram u_buf (
        .clk        (clk),
        .test_enable(scan_en),
        .ce         (ce),
        .we         (wr_ce[bank][channel]),
        .addr       (addr),
        .wdata      (wr_data),
        .rdata      (buf_bank_data[bank][channel])
      );
    end
  end

  // select the bank that was read on the edge before
  always_ff @(posedge clk) begin
    buf_rd_bank_q <= buf_rd_bank;
  end

  assign buf_rd_data = buf_rd_bank_q ? buf_bank_data[1] : buf_bank_data[0];

  // search engine
  logic                          result_credit;
  logic                          ue_start;
  logic [15:0]                   ue_start_tag;
  logic                          search_busy;

  logic                          bc_valid;
  logic [4:0]                    bc_w1;
  logic [3:0]                    bc_j;
  logic                          bc_table_bank;
  logic                          bc_first_sb;
  logic                          bc_last_sb;
  logic                          bc_ue_last;
  logic signed [COLUMN_BITS-1:0] bc_v_re [4];
  logic signed [COLUMN_BITS-1:0] bc_v_im [4];
  logic signed [COLUMN_BITS-1:0] bc_u_re [4];
  logic signed [COLUMN_BITS-1:0] bc_u_im [4];
  logic signed [FORM_BITS-1:0]   bc_qd1;
  logic [RECIP_MANT_BITS-1:0]    bc_r2_mant;
  logic [RECIP_EXP_BITS-1:0]     bc_r2_exp;
  logic                          bc_mask1;
  logic [RECIP_MANT_BITS-1:0]    bc_n1_mant;
  logic [RECIP_EXP_BITS-1:0]     bc_n1_exp;
  logic [RECIP_MANT_BITS-1:0]    bc_n2_mant;
  logic [RECIP_EXP_BITS-1:0]     bc_n2_exp;

  logic                          lt_valid;
  logic [1:0]                    lt_lane;
  logic                          lt_bank;
  logic [3:0]                    lt_j;
  logic [RECIP_MANT_BITS-1:0]    lt_r1_mant;
  logic [RECIP_EXP_BITS-1:0]     lt_r1_exp;
  logic signed [FORM_BITS-1:0]   lt_qd2;
  logic                          lt_mask2;

  search_engine #(
    .LANES (LANES)
  ) u_search (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .bank_full     (bank_full),
    .bank_tag      (bank_tag),
    .bank_noise1   (bank_noise1),
    .bank_noise2   (bank_noise2),
    .bank_dphi1    (bank_dphi1),
    .bank_dphi2    (bank_dphi2),
    .bank_mask1    (bank_mask1),
    .bank_mask2    (bank_mask2),
    .bank_release  (bank_release),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_bank   (buf_rd_bank),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .result_credit (result_credit),
    .ue_start      (ue_start),
    .ue_start_tag  (ue_start_tag),
    .bc_valid      (bc_valid),
    .bc_w1         (bc_w1),
    .bc_j          (bc_j),
    .bc_table_bank (bc_table_bank),
    .bc_first_sb   (bc_first_sb),
    .bc_last_sb    (bc_last_sb),
    .bc_ue_last    (bc_ue_last),
    .bc_v_re       (bc_v_re),
    .bc_v_im       (bc_v_im),
    .bc_u_re       (bc_u_re),
    .bc_u_im       (bc_u_im),
    .bc_qd1        (bc_qd1),
    .bc_r2_mant    (bc_r2_mant),
    .bc_r2_exp     (bc_r2_exp),
    .bc_mask1      (bc_mask1),
    .bc_n1_mant    (bc_n1_mant),
    .bc_n1_exp     (bc_n1_exp),
    .bc_n2_mant    (bc_n2_mant),
    .bc_n2_exp     (bc_n2_exp),
    .lt_valid      (lt_valid),
    .lt_lane       (lt_lane),
    .lt_bank       (lt_bank),
    .lt_j          (lt_j),
    .lt_r1_mant    (lt_r1_mant),
    .lt_r1_exp     (lt_r1_exp),
    .lt_qd2        (lt_qd2),
    .lt_mask2      (lt_mask2),
    .search_busy   (search_busy)
  );

  // hypothesis lanes
  logic [LANES-1:0]                 lane_done;
  logic [LANES-1:0][SCORE_BITS-1:0] lane_best_score;
  logic [LANES-1:0][4:0]            lane_best_w1;
  logic [LANES-1:0][4:0]            lane_best_w2;
  logic [LANES-1:0]                 lane_best_found;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tpmi_lane #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_lane (
      .clk             (clk),
      .rst_sync_n      (rst_sync_n),
      .scan_en         (scan_en),
      .bc_valid        (bc_valid),
      .bc_w1           (bc_w1),
      .bc_j            (bc_j),
      .bc_table_bank   (bc_table_bank),
      .bc_first_sb     (bc_first_sb),
      .bc_last_sb      (bc_last_sb),
      .bc_ue_last      (bc_ue_last),
      .bc_v_re         (bc_v_re),
      .bc_v_im         (bc_v_im),
      .bc_u_re         (bc_u_re),
      .bc_u_im         (bc_u_im),
      .bc_qd1          (bc_qd1),
      .bc_r2_mant      (bc_r2_mant),
      .bc_r2_exp       (bc_r2_exp),
      .bc_mask1        (bc_mask1),
      .bc_n1_mant      (bc_n1_mant),
      .bc_n1_exp       (bc_n1_exp),
      .bc_n2_mant      (bc_n2_mant),
      .bc_n2_exp       (bc_n2_exp),
      .lt_valid        (lt_valid),
      .lt_lane         (lt_lane),
      .lt_bank         (lt_bank),
      .lt_j            (lt_j),
      .lt_r1_mant      (lt_r1_mant),
      .lt_r1_exp       (lt_r1_exp),
      .lt_qd2          (lt_qd2),
      .lt_mask2        (lt_mask2),
      .lane_done       (lane_done[lane]),
      .lane_best_score (lane_best_score[lane]),
      .lane_best_w1    (lane_best_w1[lane]),
      .lane_best_w2    (lane_best_w2[lane]),
      .lane_best_found (lane_best_found[lane])
    );
  end

  // result
  logic       result_event;
  logic [1:0] queue_count;

  result_unit #(
    .LANES (LANES)
  ) u_result (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .ports_open      (ports_open),
    .lane_done       (lane_done),
    .lane_best_score (lane_best_score),
    .lane_best_w1    (lane_best_w1),
    .lane_best_w2    (lane_best_w2),
    .lane_best_found (lane_best_found),
    .ue_start        (ue_start),
    .ue_start_tag    (ue_start_tag),
    .result_credit   (result_credit),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .result_event    (result_event),
    .queue_count     (queue_count)
  );

  // event counters
  event_counters u_counters (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .result_event (result_event),
    .drop_event   (drop_event),
    .header_event (header_event),
    .result_count (result_count),
    .drop_count   (drop_count),
    .ue_count     (ue_count)
  );

  assign status = {queue_count, bank_busy, search_busy, receiving};

  // scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
