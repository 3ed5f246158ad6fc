// TPMI pair selector testbench
`timescale 1ns / 1ps

module tpmi_sel_tb;
  import tpmi_pkg::*;

  // clock edges from the last accepted channel beat to res_valid, block idle (doc/interface.rst)
  // latency from the last beat to res_valid for a UE into an idle block
  localparam int LATENCY_FOUR_LANES = 6421;
  localparam int LATENCY_TWO_LANES = 12692;

  localparam int CASE_LIMIT = 48;
  localparam int UE_BEATS = 257;
  localparam int NUM_PAIRS = 784;
  localparam logic [27:0] ALL_TPMI = 28'h0FFFFFFF;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int FAILURE_LIMIT = 40;

  // minimum reset lengths
  // rst_n is longer because with both resets together the channel input must stay in reset until
  // CTRL and the masks are cleared on the fourth cfg_clk edge.
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_MASK1 = 12'h010;
  localparam logic [11:0] REG_MASK2 = 12'h014;
  localparam logic [11:0] REG_MASK1_ACTIVE = 12'h018;
  localparam logic [11:0] REG_MASK2_ACTIVE = 12'h01C;
  localparam logic [11:0] REG_RESULT_COUNT = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT = 12'h024;
  localparam logic [11:0] REG_UE_COUNT = 12'h028;

  localparam int LAST_NORMAL = 256;
  localparam int LAST_MISSING = 999;

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic ch_valid = 1'b0;
  logic ch_ready;
  logic [BEAT_BITS-1:0] ch_data = '0;
  logic ch_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [RESULT_BITS-1:0] res_data;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tpmi_sel dut (
    .clk, .rst_n, .cfg_clk, .cfg_rst_n,
    .ch_valid, .ch_ready, .ch_data, .ch_last,
    .res_valid, .res_ready, .res_data,
    .s_axil_awaddr, .s_axil_awvalid, .s_axil_awready,
    .s_axil_wdata, .s_axil_wstrb, .s_axil_wvalid, .s_axil_wready,
    .s_axil_bresp, .s_axil_bvalid, .s_axil_bready,
    .s_axil_araddr, .s_axil_arvalid, .s_axil_arready,
    .s_axil_rdata, .s_axil_rresp, .s_axil_rvalid, .s_axil_rready,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // run settings
  real period_ns = 0.678168;
  string test_name = "directed";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  longint cycle = 0;
  realtime clk_rise_time = -1.0;
  realtime cfg_rise_time = -1.0;
  int checks = 0;
  int failures = 0;
  longint output_changes = 0;
  int lanes = 0;
  int latency_expected;

  // test cases
  logic [BEAT_BITS-1:0] case_beats [CASE_LIMIT * UE_BEATS];
  logic [159:0] case_meta [CASE_LIMIT + 1];
  logic [23:0] case_scores [CASE_LIMIT * NUM_PAIRS];
  int num_cases = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_rise_time = $realtime;
      if (!cfg_clk) cfg_rise_time = $realtime;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // checks and random numbers
  function automatic void check(bit ok, string what);
    checks++;
    if (ok) begin
      $display("[%0d] check %s: ok", cycle, what);
    end else begin
      failures++;
      $display("[%0d] FAIL %s", cycle, what);
    end
  endfunction

  function automatic void check_quiet(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("[%0d] FAIL %s", cycle, what);
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int k = 0; k < BEAT_BITS / 32; k++) beat[32*k +: 32] = random_word();
    return beat;
  endfunction

  task automatic finish_bench();
    $display("%0d changes of ready and valid outputs checked against their clock edges", output_changes);
    $display("%0d AXI ready releases checked in mission mode, %0d in scan mode", ready_edge_checks[0],
             ready_edge_checks[1]);
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (failures >= FAILURE_LIMIT) begin
      $display("too many failures, stopping");
      finish_bench();
    end
  end

  // expected result of a case under the given masks
  function automatic logic [63:0] expected_result(int ue, logic [15:0] tag,
                                                  logic [27:0] mask1, logic [27:0] mask2);
    int best = -1;
    logic [21:0] best_score = '0;
    logic [21:0] score;
    for (int w1 = 0; w1 < 28; w1++) begin
      for (int w2 = 0; w2 < 28; w2++) begin
        if (mask1[w1] && mask2[w2]) begin
          score = case_scores[ue * NUM_PAIRS + 28 * w1 + w2][21:0];
          if (best < 0 || score > best_score) begin
            best = 28 * w1 + w2;
            best_score = score;
          end
        end
      end
    end
    if (best < 0) return {10'b0, 22'b0, 1'b1, 2'b0, 5'd0, 3'b0, 5'd0, tag};
    return {10'b0, best_score, 1'b0, 2'b0, 5'(best % 28), 3'b0, 5'(best / 28), tag};
  endfunction

  function automatic logic [27:0] case_mask1(int ue);
    return case_meta[ue][123:96];
  endfunction

  function automatic logic [27:0] case_mask2(int ue);
    return case_meta[ue][155:128];
  endfunction

  function automatic logic [15:0] case_tag(int ue);
    return case_beats[ue * UE_BEATS][15:0];
  endfunction

  task automatic load_cases();
    $readmemh("tests/cases/ues.hex", case_beats);
    $readmemh("tests/cases/ues_meta.hex", case_meta);
    $readmemh("tests/cases/scores.hex", case_scores);
    num_cases = 0;
    while (num_cases < CASE_LIMIT && case_meta[num_cases] != '0) num_cases++;
    check(num_cases >= 8, $sformatf("%0d cases loaded", num_cases));
    for (int ue = 0; ue < num_cases; ue++) begin
      if (case_meta[ue][31:0] != UE_BEATS ||
          expected_result(ue, case_tag(ue), case_mask1(ue), case_mask2(ue)) != case_meta[ue][95:32])
        check(0, $sformatf("case %0d: score table gives %h, case result %h", ue,
                           expected_result(ue, case_tag(ue), case_mask1(ue), case_mask2(ue)),
                           case_meta[ue][95:32]));
    end
    check(1, "score tables agree with the case results");
  endtask

  // register model, updated when bvalid rises
  logic ctrl_enable = 1'b0;
  logic [27:0] shadow_mask1 = ALL_TPMI;
  logic [27:0] shadow_mask2 = ALL_TPMI;
  logic [27:0] working_mask1 = ALL_TPMI;
  logic [27:0] working_mask2 = ALL_TPMI;
  longint enable_change_edge = 0;
  longint last_commit_edge = -1;
  longint hidden_write_edge = -1;

  // AXI monitor state
  bit cfg_checks_on = 0;
  int cfg_low_edges = 0;
  int cfg_release_edges = 0;
  int cfg_falls_in_transfer = 0;
  longint axi_ready_first_edge = -1;
  int ready_edge_checks [2] = '{0, 0};
  bit aw_pending = 0;
  bit w_pending = 0;
  bit write_applied = 0;
  bit ar_pending = 0;
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strb = '0;
  longint write_both_edge = -1;
  longint ar_edge = -1;
  longint aw_handshakes = 0;
  longint w_handshakes = 0;
  longint b_handshakes = 0;
  longint ar_handshakes = 0;
  longint r_handshakes = 0;
  logic [1:0] last_bresp = '0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;
  longint last_bvalid_rise = -1;
  bit prev_bvalid = 0;
  bit prev_bready = 0;
  logic [1:0] prev_bresp = '0;
  bit prev_rvalid = 0;
  bit prev_rready = 0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_rresp = '0;
  bit bvalid_sampled = 0;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] care;
    logic [1:0] resp;
    bit ranged;
    longint low;
    longint high;
  } read_expect_t;
  read_expect_t read_expect;
  int status_exact = -1;
  logic [31:0] status_care = 32'hFFFF_FFFF;

  // event history for the counters, cleared by rst_n
  longint result_edges[$];
  longint drop_edges[$];
  longint header_edges[$];
  longint counter_unsure_until = -1;

  // channel monitor state
  typedef enum int {EXPECT_HEADER, IN_UE, DISCARD} channel_state_t;
  channel_state_t ch_state = EXPECT_HEADER;
  bit core_checks_on = 0;
  int core_low_edges = 0;
  int core_release_edges = 0;
  int core_falls_in_transfer = 0;
  longint ch_ready_first_edge = -1;
  longint beats_accepted = 0;
  longint last_beat_edge = -100;
  longint last_drop_edge = -100;
  int driving_case = 0;
  int ch_beat = 0;
  int ch_case = 0;
  bit ch_match = 0;
  logic [15:0] ch_tag = '0;
  logic [27:0] ch_mask1 = '0;
  logic [27:0] ch_mask2 = '0;
  longint ch_header_edge = 0;
  longint core_fall_edge = -1;

  typedef struct {
    logic [63:0] word;
    int ue;
    longint header_edge;
    longint last_edge;
    bit from_idle;
  } expect_t;
  expect_t expect_q[$];

  // result monitor state
  bit prev_res_valid = 0;
  bit prev_res_ready = 0;
  logic [63:0] prev_res_data = '0;
  longint results_taken = 0;
  logic [63:0] last_result = '0;
  longint result_take_edges[$];
  bit latency_check = 0;
  longint latency_seen = -1;
  int status_seen = 0;

  // stimulus controls
  bit channel_abort = 0;
  bit axi_abort = 0;
  int res_ready_mode = 0;
  int res_ready_percent = 100;
  bit background_reads = 0;
  bit write_busy = 0;
  bit random_axi = 0;
  bit read_busy = 0;
  int ar_release_edge = 0;
  longint core_release_cycle = 0;

  function automatic int count_upto(ref longint edges[$], input longint edge_no);
    int count = 0;
    foreach (edges[k]) if (edges[k] <= edge_no) count++;
    return count;
  endfunction

  function automatic logic [27:0] merge_bytes(logic [27:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged = {4'b0, old};
    for (int b = 0; b < 4; b++) if (strb[b]) merged[8*b +: 8] = data[8*b +: 8];
    return merged[27:0];
  endfunction

  // OKAY only for the four writable registers, on all 12 address bits
  function automatic logic [1:0] expected_bresp(logic [11:0] addr);
    case (addr)
      REG_CTRL, REG_COMMIT, REG_MASK1, REG_MASK2: return 2'b00;
      default: return 2'b10;
    endcase
  endfunction

  // write takes effect on the cfg_clk edge where bvalid rises
  function automatic void apply_write(longint edge_no);
    if (!(aw_pending && w_pending)) begin
      check(0, "bvalid rose with no complete write");
      return;
    end
    write_applied = 1;
    last_bvalid_rise = edge_no;
    case (write_addr)
      REG_CTRL: begin
        if (write_strb[0] && ctrl_enable != write_data[0]) enable_change_edge = edge_no;
        if (write_strb[0]) ctrl_enable = write_data[0];
      end
      REG_MASK1: shadow_mask1 = merge_bytes(shadow_mask1, write_data, write_strb);
      REG_MASK2: shadow_mask2 = merge_bytes(shadow_mask2, write_data, write_strb);
      REG_COMMIT: begin
        if (write_strb[0] && write_data[0]) begin
          working_mask1 = shadow_mask1;
          working_mask2 = shadow_mask2;
          last_commit_edge = edge_no;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic read_expect_t expected_read(logic [11:0] addr, longint edge_no);
    read_expect_t e;
    e.addr = addr;
    e.data = '0;
    e.care = '1;
    e.resp = 2'b00;
    e.ranged = 0;
    e.low = 0;
    e.high = 0;
    case (addr)
      REG_ID: begin
        e.data = 32'h5450_0200;
        e.care = 32'hFFFF_FF00;
      end
      REG_CTRL: e.data = {31'b0, ctrl_enable};
      REG_STATUS: begin
        if (status_exact >= 0) begin
          e.data = status_exact;
          e.care = status_care;
        end else begin
          e.care = 32'hFFFF_FFC0;
        end
      end
      REG_COMMIT: e.data = '0;
      REG_MASK1: e.data = {4'b0, shadow_mask1};
      REG_MASK2: e.data = {4'b0, shadow_mask2};
      REG_MASK1_ACTIVE: e.data = {4'b0, working_mask1};
      REG_MASK2_ACTIVE: e.data = {4'b0, working_mask2};
      REG_RESULT_COUNT, REG_DROP_COUNT, REG_UE_COUNT: begin
        e.ranged = 1;
        if (!rst_n || edge_no <= counter_unsure_until || ch_state == DISCARD) e.care = '0;
        if (addr == REG_RESULT_COUNT) begin
          e.low = count_upto(result_edges, edge_no - 4);
          e.high = count_upto(result_edges, edge_no - 1);
        end else if (addr == REG_DROP_COUNT) begin
          e.low = count_upto(drop_edges, edge_no - 4);
          e.high = count_upto(drop_edges, edge_no - 1);
        end else begin
          e.low = count_upto(header_edges, edge_no - 4);
          e.high = count_upto(header_edges, edge_no - 1);
        end
      end
      default: e.resp = 2'b10;
    endcase
    return e;
  endfunction

  function automatic string register_name(logic [11:0] addr);
    case (addr)
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_COMMIT: return "COMMIT";
      REG_MASK1: return "MASK1";
      REG_MASK2: return "MASK2";
      REG_MASK1_ACTIVE: return "MASK1_ACTIVE";
      REG_MASK2_ACTIVE: return "MASK2_ACTIVE";
      REG_RESULT_COUNT: return "RESULT_COUNT";
      REG_DROP_COUNT: return "DROP_COUNT";
      REG_UE_COUNT: return "UE_COUNT";
      default: return $sformatf("0x%03h", addr);
    endcase
  endfunction

  function automatic void check_read(logic [31:0] data, logic [1:0] resp);
    read_expect_t e = read_expect;
    bit ok = (resp === e.resp) && ((data & e.care) === (e.data & e.care));
    if (e.ranged) ok = (resp === e.resp) && (e.care == 0 || (data >= e.low && data <= e.high));
    if (e.addr == REG_ID) ok = ok && (data[7:0] == 2 || data[7:0] == 4);
    if (e.addr == REG_STATUS) ok = ok && data[5:4] != 2'd3;
    if (e.ranged && e.care != 0)
      check(ok, $sformatf("read %s = %0d resp %0d (expected %0d..%0d resp %0d)", register_name(e.addr),
                          data, resp, e.low, e.high, e.resp));
    else if (e.care == '0)
      check(ok, $sformatf("read %s = 0x%08h resp %0d (value not judged, resp %0d)",
                          register_name(e.addr), data, resp, e.resp));
    else
      check(ok, $sformatf("read %s = 0x%08h resp %0d (expected 0x%08h under 0x%08h, resp %0d)",
                          register_name(e.addr), data, resp, e.data, e.care, e.resp));
    if (e.addr == REG_STATUS) status_seen = data;
  endfunction

  // ready and valid outputs move only on a rising edge of their own clock, in both modes
  realtime scan_change_time = 0.0;

  always @(scan_mode) scan_change_time = $realtime;

  // The time step in which scan_mode switches is skipped, because the synchronizer bypass can move
  // the ports there.
  function automatic void check_output_edge(string name, realtime edge_time, string clock_name);
    if ($realtime == 0.0 || $realtime == scan_change_time) return;
    output_changes++;
    check_quiet($realtime == edge_time, $sformatf("%s changed at %0.3f ns, not on a rising edge of %s", name,
                                                  $realtime, clock_name));
  endfunction

  always @(ch_ready) check_output_edge("ch_ready", clk_rise_time, "clk");
  always @(res_valid) check_output_edge("res_valid", clk_rise_time, "clk");
  always @(s_axil_awready) check_output_edge("s_axil_awready", cfg_rise_time, "cfg_clk");
  always @(s_axil_wready) check_output_edge("s_axil_wready", cfg_rise_time, "cfg_clk");
  always @(s_axil_arready) check_output_edge("s_axil_arready", cfg_rise_time, "cfg_clk");
  always @(s_axil_bvalid) check_output_edge("s_axil_bvalid", cfg_rise_time, "cfg_clk");
  always @(s_axil_rvalid) check_output_edge("s_axil_rvalid", cfg_rise_time, "cfg_clk");

  function automatic bit axi_transfer_due();
    return (s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
           (s_axil_arvalid && s_axil_arready) || (s_axil_bvalid && s_axil_bready) ||
           (s_axil_rvalid && s_axil_rready);
  endfunction

  // forget the AXI transactions once the ports have closed
  function automatic void clear_axi_model();
    aw_pending = 0;
    w_pending = 0;
    write_applied = 0;
    write_both_edge = -1;
    ar_pending = 0;
    prev_bvalid = 0;
    prev_rvalid = 0;
    bvalid_sampled = 0;
  endfunction

  // registers return to their reset values on the edge that clears the slave
  function automatic void reset_register_model();
    if (ctrl_enable) enable_change_edge = cycle;
    ctrl_enable = 0;
    shadow_mask1 = ALL_TPMI;
    shadow_mask2 = ALL_TPMI;
    working_mask1 = ALL_TPMI;
    working_mask2 = ALL_TPMI;
    $display("[%0d] register model back to reset values", cycle);
  endfunction

  // forget everything in the clk domain once its ports have closed
  function automatic void clear_core_model();
    expect_q.delete();
    result_edges.delete();
    drop_edges.delete();
    header_edges.delete();
    ch_state = EXPECT_HEADER;
    prev_res_valid = 0;
  endfunction

  // cfg_rst_n falls
  // The ports stay open for two more cfg_clk edges in both modes, so the model is cleared from
  // sample_cfg_edge.
  always @(negedge cfg_rst_n) begin
    if (cfg_checks_on && !scan_mode && $realtime != cfg_rise_time && axi_transfer_due()) begin
      cfg_falls_in_transfer++;
      $display("[%0d] cfg_rst_n falls between cfg_clk edges with an AXI transfer due", cycle);
    end
  end

  // rst_n falls
  always @(negedge rst_n) begin
    counter_unsure_until = cycle + 1_000_000_000;
    if (core_checks_on && !scan_mode && $realtime != clk_rise_time && ch_valid && ch_ready) begin
      core_falls_in_transfer++;
      $display("[%0d] rst_n falls between clk edges with a channel beat due", cycle);
    end
  end

  // cfg_clk edge: AXI handshakes and register reads
  task automatic sample_cfg_edge();
    bit any_ready = s_axil_awready || s_axil_wready || s_axil_arready;

    // reset low: the ports are open on edges 1 and 2 and closed from then on
    // In scan mode the slave is already cleared on edge 2, so a transfer there is not carried out.
    // The bench offers none in scan mode.
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_release_edges = 0;
      axi_ready_first_edge = -1;
      if (cfg_low_edges >= 3) cfg_checks_on = 1;

      // A write whose address and data are both in is still carried out on edge 2 or 3, after any
      // read that goes first, but its response never reaches the closed port.
      if (!scan_mode && (cfg_low_edges == 2 || cfg_low_edges == 3) && aw_pending && w_pending &&
          !write_applied && !ar_pending && !(s_axil_arvalid && s_axil_arready))
        hidden_write_edge = cycle;

      // check the closed ports from edge 3 on, clear the model on edge 4
      if (cfg_low_edges >= 3) begin
        if (cfg_checks_on)
          check_quiet(!(any_ready || s_axil_bvalid || s_axil_rvalid),
                      "AXI ready and valid 0 while cfg_rst_n holds the ports closed");
        if (cfg_low_edges == 4) clear_axi_model();
        return;
      end
      if (!cfg_checks_on) return;
      if (axi_transfer_due())
        $display("[%0d] AXI transfer on cfg_clk edge %0d with cfg_rst_n low", cycle, cfg_low_edges);
    end else begin
      cfg_low_edges = 0;
      if (!cfg_checks_on) return;
      cfg_release_edges++;

      // release timing
      // In scan mode the readies leave reset on edge 1, so only the port gate holds them for two edges.
      if (cfg_release_edges <= 3 && !scan_mode) check_quiet(!any_ready, "AXI ready low on the first three cfg_clk edges after release");
      if (cfg_release_edges <= 2 && scan_mode)
        check_quiet(!(any_ready || s_axil_bvalid || s_axil_rvalid),
                    "AXI ready and valid 0 on the first two cfg_clk edges after release in scan mode");
      if (cfg_release_edges == (scan_mode ? 3 : 4)) begin
        check_quiet(s_axil_awready && s_axil_wready && s_axil_arready,
                    scan_mode ? "AXI readies all 1 on cfg_clk edge 3 after release in scan mode"
                              : "AXI readies all 1 on cfg_clk edge 4 after release");
        ready_edge_checks[scan_mode]++;
      end
      if (axi_ready_first_edge < 0 && any_ready) begin
        axi_ready_first_edge = cfg_release_edges;
        $display("[%0d] AXI ready first seen on cfg_clk edge %0d after cfg_rst_n release", cycle, cfg_release_edges);
      end
    end

    // no X on control outputs
    check_quiet(!$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}),
                "AXI control outputs known");
    if (s_axil_bvalid) check_quiet(!$isunknown(s_axil_bresp), "bresp known");
    if (s_axil_rvalid) check_quiet(!$isunknown({s_axil_rresp, s_axil_rdata}), "rdata and rresp known");

    // responses hold until taken
    if (prev_bvalid && !prev_bready)
      check_quiet(s_axil_bvalid && s_axil_bresp == prev_bresp, "bvalid and bresp hold until taken");
    if (prev_rvalid && !prev_rready)
      check_quiet(s_axil_rvalid && s_axil_rdata == prev_rdata && s_axil_rresp == prev_rresp,
                  "rvalid, rdata and rresp hold until taken");

    // handshakes, read before write on the same edge
    if (s_axil_arvalid && s_axil_arready) begin
      check_quiet(!ar_pending, "one read at a time");
      ar_pending = 1;
      ar_handshakes++;
      ar_edge = cycle;
      ar_release_edge = cfg_release_edges;
      read_expect = expected_read(s_axil_araddr, cycle);
    end
    if (s_axil_awvalid && s_axil_awready) begin
      check_quiet(!aw_pending, "one write address at a time");
      aw_pending = 1;
      aw_handshakes++;
      write_addr = s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      check_quiet(!w_pending, "one write data beat at a time");
      w_pending = 1;
      w_handshakes++;
      write_data = s_axil_wdata;
      write_strb = s_axil_wstrb;
    end
    if (aw_pending && w_pending && write_both_edge < 0) write_both_edge = cycle;
    if (s_axil_bvalid) check_quiet(write_applied, "bvalid only for a complete write");
    if (s_axil_rvalid) check_quiet(ar_pending, "rvalid only for an accepted read");
    if (s_axil_bvalid && s_axil_bready && write_applied) begin
      b_handshakes++;
      last_bresp = s_axil_bresp;
      check(s_axil_bresp == expected_bresp(write_addr),
            $sformatf("write %s = 0x%08h strobes %b resp %0d (expected %0d)", register_name(write_addr), write_data,
                      write_strb, s_axil_bresp, expected_bresp(write_addr)));
      aw_pending = 0;
      w_pending = 0;
      write_applied = 0;
      write_both_edge = -1;
    end
    if (s_axil_rvalid && s_axil_rready && ar_pending) begin
      r_handshakes++;
      last_rdata = s_axil_rdata;
      last_rresp = s_axil_rresp;
      check_read(s_axil_rdata, s_axil_rresp);
      ar_pending = 0;
    end

    prev_bvalid = s_axil_bvalid;
    prev_bready = s_axil_bready;
    prev_bresp = s_axil_bresp;
    prev_rvalid = s_axil_rvalid;
    prev_rready = s_axil_rready;
    prev_rdata = s_axil_rdata;
    prev_rresp = s_axil_rresp;
  endtask

  // clk edge: channel beats and results
  task automatic accept_beat();
    beats_accepted++;
    last_beat_edge = cycle;
    case (ch_state)
      EXPECT_HEADER: begin
        header_edges.push_back(cycle);
        ch_case = driving_case;
        ch_tag = ch_data[15:0];
        ch_header_edge = cycle;
        ch_match = ch_data[BEAT_BITS-1:16] == case_beats[driving_case * UE_BEATS][BEAT_BITS-1:16];
        ch_mask1 = working_mask1;
        ch_mask2 = working_mask2;
        ch_beat = 0;
        if (ch_last) begin
          drop_edges.push_back(cycle);
          last_drop_edge = cycle;
          $display("[%0d] header with ch_last, UE dropped", cycle);
        end else begin
          ch_state = IN_UE;
        end
      end
      IN_UE: begin
        ch_match = ch_match && ch_data == case_beats[ch_case * UE_BEATS + 1 + ch_beat];
        ch_beat++;
        if (ch_beat < 256 && ch_last) begin
          drop_edges.push_back(cycle);
          last_drop_edge = cycle;
          ch_state = EXPECT_HEADER;
          $display("[%0d] ch_last on channel beat %0d, UE dropped", cycle, ch_beat - 1);
        end else if (ch_beat == 256 && !ch_last) begin
          ch_state = DISCARD;
          $display("[%0d] no ch_last on channel beat 255, discarding", cycle);
        end else if (ch_beat == 256) begin
          expect_t e;
          check_quiet(ch_match, "bench sent the beats of its case");
          e.ue = ch_case;
          e.word = expected_result(ch_case, ch_tag, ch_mask1, ch_mask2);
          e.header_edge = ch_header_edge;
          e.last_edge = cycle;
          e.from_idle = expect_q.size() == 0 && !res_valid;
          expect_q.push_back(e);
          ch_state = EXPECT_HEADER;
          $display("[%0d] UE case %0d tag %04h in, masks %07h %07h, expecting %016h", cycle, ch_case, ch_tag,
                   ch_mask1, ch_mask2, e.word);
        end
      end
      DISCARD: begin
        if (ch_last) begin
          drop_edges.push_back(cycle);
          last_drop_edge = cycle;
          ch_state = EXPECT_HEADER;
          $display("[%0d] discard ends, UE dropped", cycle);
        end
      end
    endcase
  endtask

  task automatic take_result();
    expect_t e;
    results_taken++;
    last_result = res_data;
    result_edges.push_back(cycle);
    result_take_edges.push_back(cycle);
    if (expect_q.size() == 0) begin
      check(0, $sformatf("result %016h with no UE outstanding", res_data));
      return;
    end
    e = expect_q.pop_front();
    check(res_data === e.word,
          $sformatf("result of case %0d tag %04h: seen %016h, expected %016h", e.ue, e.word[15:0], res_data,
                    e.word));

    // name the pairs and their model totals so that a datapath fault can be told from an argmax fault
    if (res_data !== e.word && !$isunknown(res_data) && res_data[20:16] < 28 && res_data[28:24] < 28)
      $display("[%0d] seen pair %0d/%0d score %0d, model total of that pair %0d; expected pair %0d/%0d score %0d",
               cycle, res_data[20:16], res_data[28:24], res_data[53:32],
               case_scores[e.ue * NUM_PAIRS + 28 * res_data[20:16] + res_data[28:24]][21:0],
               e.word[20:16], e.word[28:24], e.word[53:32]);
  endtask

  task automatic sample_core_edge();
    longint since_beat;

    // reset low: the ports are open on edges 1 and 2 and closed from then on
    // In scan mode the units are already cleared on edge 2, as in the cfg_clk domain.
    if (!rst_n) begin
      core_low_edges++;
      core_release_edges = 0;
      ch_ready_first_edge = -1;
      if (core_low_edges == 1) core_fall_edge = cycle;
      if (core_low_edges >= 3) core_checks_on = 1;

      // check the closed ports from edge 3 on, clear the model on edge 4
      if (core_low_edges >= 3) begin
        if (core_checks_on)
          check_quiet(!ch_ready && !res_valid, "ch_ready and res_valid 0 while rst_n holds the ports closed");
        if (core_low_edges == 4) clear_core_model();
        prev_res_valid = 0;
        return;
      end
      if (!core_checks_on) return;
      if (ch_valid && ch_ready) $display("[%0d] channel beat taken on clk edge %0d with rst_n low", cycle, core_low_edges);
      if (res_valid && res_ready) $display("[%0d] result taken on clk edge %0d with rst_n low", cycle, core_low_edges);
    end else begin
      core_low_edges = 0;
      if (!core_checks_on) return;
      core_release_edges++;
      if (core_release_edges == 1) begin
        counter_unsure_until = cycle + 3;
        core_release_cycle = cycle - 1;
      end

      // release timing
      if (core_release_edges <= 3 && !scan_mode) check_quiet(!ch_ready, "ch_ready low on the first three clk edges after release");
      if (core_release_edges <= 2 && scan_mode)
        check_quiet(!ch_ready && !res_valid, "ch_ready and res_valid 0 on the first two clk edges after release in scan mode");
      if (ch_ready_first_edge < 0 && ch_ready) begin
        ch_ready_first_edge = core_release_edges;
        $display("[%0d] ch_ready first seen on clk edge %0d after rst_n release", cycle, core_release_edges);
      end
    end

    // no X on control outputs
    check_quiet(!$isunknown({ch_ready, res_valid}), "ch_ready and res_valid known");
    if (res_valid) check_quiet(!$isunknown(res_data), "res_data known");

    // channel input rules
    since_beat = cycle - last_beat_edge;
    if (since_beat <= 2) check_quiet(!ch_ready, "ch_ready low for two edges after a beat");
    else if (ch_state == IN_UE) check_quiet(ch_ready, "ch_ready high in the middle of a UE");
    if (ch_state == EXPECT_HEADER && !ctrl_enable && cycle - enable_change_edge > 6)
      check_quiet(!ch_ready, "no header accepted while CTRL.enable is 0");
    if (ch_state == EXPECT_HEADER && ctrl_enable && cycle - enable_change_edge > 6 && since_beat > 2 &&
        core_release_edges >= 4 && expect_q.size() == 0 && !res_valid && cycle - last_drop_edge > 20)
      check_quiet(ch_ready, "ch_ready high for a header in an idle block");
    if (ch_valid && ch_ready) accept_beat();

    // result stream rules
    if (prev_res_valid && !prev_res_ready)
      check_quiet(res_valid && res_data == prev_res_data, "res_valid and res_data hold until taken");
    if (res_valid && !prev_res_valid && expect_q.size() > 0 && expect_q[0].from_idle && latency_check) begin
      latency_seen = cycle - 1 - expect_q[0].last_edge;
      latency_expected = (lanes == 4) ? LATENCY_FOUR_LANES : LATENCY_TWO_LANES;
      check(lanes == 2 || lanes == 4, $sformatf("lane count %0d read from ID before the latency check", lanes));
      check(latency_seen == latency_expected, $sformatf("latency from the last beat to res_valid %0d cycles, expected %0d",
                                                        latency_seen, latency_expected));
    end
    if (res_valid) check_quiet(res_data[63:54] == 0 && res_data[30:29] == 0 && res_data[23:21] == 0,
                               "reserved result bits are 0");
    if (res_valid && res_ready) take_result();
    prev_res_valid = res_valid;
    prev_res_ready = res_ready;
    prev_res_data = res_data;
  endtask

  // monitor on every clk edge, cfg_clk edges included
  always @(posedge clk) begin
    bit cfg_edge;
    cfg_edge = cfg_clk;
    if (cfg_checks_on && s_axil_bvalid && !bvalid_sampled) apply_write(cfg_edge ? cycle - 2 : cycle - 1);
    bvalid_sampled = s_axil_bvalid;
    if (cfg_edge) sample_cfg_edge();
    sample_core_edge();

    // A header taken on the edge of a register write or of the clear still sees the old values, so
    // the register model follows both after the channel sample. The slave takes the reset through
    // one register after the synchronizer, or after the pin in scan mode.
    if (hidden_write_edge == cycle) begin
      $display("[%0d] write %s = 0x%08h carried out on cfg_clk edge %0d with cfg_rst_n low, no response",
               cycle, register_name(write_addr), write_data, cfg_low_edges);
      apply_write(cycle);
    end
    if (cfg_edge && !cfg_rst_n && cfg_low_edges == (scan_mode ? 2 : 4)) reset_register_model();
  end

  // result ready
  always @(negedge clk) begin
    case (res_ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = random_below(100) < res_ready_percent;
      default: res_ready = 1'b0;
    endcase
  end

  // channel driver: one UE, optionally malformed, with gaps and junk while ch_ready is low
  task automatic send_ue(int ue, int tag = -1, int gap_max = 0, int gap_percent = 0, int last_at = LAST_NORMAL,
                         int extra = 0, bit noisy = 0, int long_gap = 0, longint last_edge = 0);
    int total = (last_at < LAST_NORMAL) ? last_at + 1 : (last_at == LAST_MISSING ? UE_BEATS + extra : UE_BEATS);
    longint base = beats_accepted;
    int sent = 0;
    int seen = -1;
    int gap = 0;
    logic [BEAT_BITS-1:0] beat;
    driving_case = ue;
    forever begin
      @(negedge clk);
      sent = int'(beats_accepted - base);
      if (channel_abort || sent >= total) break;
      if (sent != seen) begin
        seen = sent;
        gap = (random_below(100) < gap_percent) ? random_below(gap_max + 1) : 0;
        if (long_gap > 0 && (sent == 1 || sent == 100 || sent == 256)) gap = long_gap;
      end
      if (!ch_ready && noisy) begin
        ch_valid = random_word() % 2;
        ch_data = random_beat();
        ch_last = random_word() % 2;
        continue;
      end
      if (sent == total - 1 && cycle < last_edge - 1) begin
        ch_valid = 1'b0;
        continue;
      end
      if (gap > 0) begin
        gap--;
        ch_valid = 1'b0;
        if (noisy) ch_data = random_beat();
        continue;
      end
      if (sent < UE_BEATS) beat = case_beats[ue * UE_BEATS + sent];
      else beat = random_beat();
      if (sent == 0 && tag >= 0) beat[15:0] = tag[15:0];
      ch_valid = 1'b1;
      ch_data = beat;
      ch_last = (sent == last_at) || (last_at == LAST_MISSING && sent == total - 1);
    end
    ch_valid = 1'b0;
    ch_last = 1'b0;
  endtask

  // header held back until a chosen edge
  task automatic send_ue_at(int ue, longint edge_no);
    while (cycle < edge_no - 1) @(negedge clk);
    driving_case = ue;
    ch_valid = 1'b1;
    ch_data = case_beats[ue * UE_BEATS];
    ch_last = 1'b0;
    send_ue(ue);
  endtask

  // AXI master, driven on the clk falling edge before a cfg_clk rising edge
  task automatic cfg_wait();
    @(negedge clk);
    while (cfg_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int aw_wait = 0,
                           int w_wait = 0, int b_wait = 0);
    longint aw_start = aw_handshakes;
    longint w_start = w_handshakes;
    longint b_start = b_handshakes;
    int n = 0;
    while (write_busy) @(negedge clk);
    write_busy = 1;
    if (random_axi) begin
      aw_wait += random_below(4);
      w_wait += random_below(4);
      b_wait += random_below(4);
    end
    forever begin
      cfg_wait();
      if (axi_abort || b_handshakes > b_start) break;
      s_axil_awvalid = aw_handshakes == aw_start && n >= aw_wait;
      s_axil_awaddr = s_axil_awvalid ? addr : 12'(random_word());
      s_axil_wvalid = w_handshakes == w_start && n >= w_wait;
      s_axil_wdata = s_axil_wvalid ? data : random_word();
      s_axil_wstrb = s_axil_wvalid ? strb : 4'(random_word());
      s_axil_bready = n >= b_wait;
      n++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    write_busy = 0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int r_wait = 0);
    longint ar_start = ar_handshakes;
    longint r_start = r_handshakes;
    int n = 0;
    while (read_busy) @(negedge clk);
    read_busy = 1;
    forever begin
      cfg_wait();
      if (axi_abort || r_handshakes > r_start) break;
      s_axil_arvalid = ar_handshakes == ar_start;
      s_axil_araddr = s_axil_arvalid ? addr : 12'(random_word());
      s_axil_rready = n >= r_wait;
      n++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    read_busy = 0;
    data = last_rdata;
  endtask

  task automatic read_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(addr, data);
    check(data == expected, $sformatf("%s: %s = 0x%08h, expected 0x%08h", what, register_name(addr), data, expected));
  endtask

  task automatic load_masks(logic [27:0] mask1, logic [27:0] mask2);
    if (shadow_mask1 != mask1) axi_write(REG_MASK1, {4'b0, mask1});
    if (shadow_mask2 != mask2) axi_write(REG_MASK2, {4'b0, mask2});
    if (working_mask1 != mask1 || working_mask2 != mask2) axi_write(REG_COMMIT, 32'h1);
  endtask

  task automatic send_case(int ue, int gap_max = 0, int gap_percent = 0, bit noisy = 0);
    load_masks(case_mask1(ue), case_mask2(ue));
    send_ue(ue, -1, gap_max, gap_percent, LAST_NORMAL, 0, noisy);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_results(int limit = 60000);
    int waited = 0;
    while ((expect_q.size() > 0 || ch_state != EXPECT_HEADER) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(expect_q.size() == 0, $sformatf("every result delivered (%0d outstanding)", expect_q.size()));
  endtask

  task automatic read_id();
    logic [31:0] data;
    axi_read(REG_ID, data);
    lanes = data[7:0];
    check(data[31:8] == 24'h5450_02 && (lanes == 2 || lanes == 4),
          $sformatf("ID 0x%08h: device 0x5450, version %0d (expected 2), %0d lanes", data, data[15:8], lanes));
  endtask

  task automatic read_counters(int results, int drops, int headers, string what);
    read_check(REG_RESULT_COUNT, results, what);
    read_check(REG_DROP_COUNT, drops, what);
    read_check(REG_UE_COUNT, headers, what);
  endtask

  // resets
  task automatic core_reset(int low_cycles = CORE_RESET_CYCLES);
    rst_n = 1'b0;
    repeat (low_cycles) #(period_ns);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int low_cycles = CFG_RESET_CYCLES);
    cfg_rst_n = 1'b0;
    repeat (low_cycles) #(2.0 * period_ns);
    cfg_rst_n = 1'b1;
  endtask

  // wait until a reset pin has been sampled low on this many edges, then to the next falling clk edge
  task automatic wait_core_low_edges(int count);
    while (core_low_edges < count) @(negedge clk);
  endtask

  task automatic wait_cfg_low_edges(int count);
    while (cfg_low_edges < count) @(negedge clk);
  endtask

  // go to a point inside a clock cycle: clk high or low, cfg_clk high or low
  task automatic go_to_phase(int phase);
    bit want_clk_low = phase[0];
    bit want_cfg_low = phase[1];
    @(posedge clk);
    while (cfg_clk != !want_cfg_low) @(posedge clk);
    #(period_ns * (want_clk_low ? 0.75 : 0.25));
  endtask

  task automatic start_block(int low_cycles = 8);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #0.05;
    fork
      core_reset(low_cycles);
      cfg_reset(low_cycles);
    join
    wait_cycles(10);
    read_id();
    axi_write(REG_CTRL, 32'h1);
  endtask

  // background register reads
  localparam logic [11:0] BACKGROUND_READS [7] = '{REG_STATUS, REG_RESULT_COUNT, REG_UE_COUNT, REG_MASK1_ACTIVE,
                                                   REG_CTRL, REG_DROP_COUNT, REG_MASK2};
  initial begin
    logic [31:0] data;
    forever begin
      wait_cycles(150);
      if (background_reads && cfg_rst_n && !axi_abort) axi_read(BACKGROUND_READS[random_below(7)], data, random_below(4));
    end
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    check(0, $sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    finish_bench();
  end

  // directed: registers, AXI ordering, exact latency, two UEs and the write response sweep
  task automatic test_directed();
    logic [31:0] data;
    logic [31:0] old_mask;
    start_block();

    // reset values
    read_check(REG_CTRL, 32'h1, "CTRL after enable");
    read_check(REG_STATUS, 32'h0, "reset value");
    read_check(REG_MASK1, 32'h0FFF_FFFF, "reset value");
    read_check(REG_MASK2, 32'h0FFF_FFFF, "reset value");
    read_check(REG_MASK1_ACTIVE, 32'h0FFF_FFFF, "reset value");
    read_check(REG_MASK2_ACTIVE, 32'h0FFF_FFFF, "reset value");
    read_counters(0, 0, 0, "reset value");
    read_check(REG_COMMIT, 32'h0, "write-only register");

    // read-write masks and strobes
    axi_write(REG_MASK1, 32'hFFFF_FFFF);
    read_check(REG_MASK1, 32'h0FFF_FFFF, "unused bits");
    axi_write(REG_MASK2, 32'hA5A5_A5A5);
    read_check(REG_MASK2, 32'h05A5_A5A5, "unused bits");
    axi_write(REG_CTRL, 32'hFFFF_FFFE);
    read_check(REG_CTRL, 32'h0, "enable cleared");
    axi_write(REG_CTRL, 32'h0000_0003);
    read_check(REG_CTRL, 32'h1, "enable set");
    axi_write(REG_MASK1, 32'h0123_4567);
    axi_write(REG_MASK1, 32'hFFFF_FFFF, 4'b0101);
    read_check(REG_MASK1, 32'h01FF_45FF, "strobes 0101");
    axi_write(REG_MASK1, 32'hFF00_0000, 4'b1000);
    read_check(REG_MASK1, 32'h0FFF_45FF, "strobe 1000");
    axi_write(REG_MASK1, 32'h0000_0000, 4'b0000);
    read_check(REG_MASK1, 32'h0FFF_45FF, "no strobes");
    axi_write(REG_CTRL, 32'h0, 4'b1110);
    read_check(REG_CTRL, 32'h1, "CTRL byte 0 not strobed");

    // read-only registers ignore writes
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_MASK1_ACTIVE, 32'h0);
    axi_write(REG_MASK2_ACTIVE, 32'h0);
    axi_write(REG_RESULT_COUNT, 32'h55);
    axi_write(REG_DROP_COUNT, 32'h55);
    axi_write(REG_UE_COUNT, 32'h55);
    read_id();
    read_check(REG_MASK1_ACTIVE, 32'h0FFF_FFFF, "write to a read-only register");
    read_counters(0, 0, 0, "write to a read-only counter");

    // commit needs bit 0 and its strobe
    axi_write(REG_COMMIT, 32'hFFFF_FFFE);
    read_check(REG_MASK1_ACTIVE, 32'h0FFF_FFFF, "COMMIT with bit 0 clear");
    axi_write(REG_COMMIT, 32'h1, 4'b1110);
    read_check(REG_MASK1_ACTIVE, 32'h0FFF_FFFF, "COMMIT without strobe 0");
    axi_write(REG_COMMIT, 32'h1, 4'b0001);
    read_check(REG_MASK1_ACTIVE, 32'h0FFF_45FF, "COMMIT");
    read_check(REG_MASK2_ACTIVE, 32'h05A5_A5A5, "COMMIT");

    // decode errors
    axi_write(12'h02C, 32'h1);
    check(last_bresp == 2'b10, "SLVERR for a write to 0x02C");
    axi_write(12'hFFC, 32'h1);
    check(last_bresp == 2'b10, "SLVERR for a write to 0xFFC");
    axi_write(12'h100, 32'h1, 4'b0001);
    axi_read(12'h02C, data);
    check(last_rresp == 2'b10 && data == 0, "SLVERR and data 0 for a read of 0x02C");
    axi_read(12'h800, data);
    check(last_rresp == 2'b10 && data == 0, "SLVERR and data 0 for a read of 0x800");
    read_check(REG_CTRL, 32'h1, "after decode errors");

    // address and data in either order, late bready and rready
    axi_write(REG_MASK2, 32'h0000_1111, 4'hF, 0, 4);
    read_check(REG_MASK2, 32'h0000_1111, "address before data");
    axi_write(REG_MASK2, 32'h0000_2222, 4'hF, 5, 0);
    read_check(REG_MASK2, 32'h0000_2222, "data before address");
    axi_write(REG_MASK2, 32'h0000_3333, 4'hF, 0, 0, 6);
    axi_read(REG_MASK2, data, 5);
    check(data == 32'h3333, "late bready and rready");

    // read and write waiting together: the read goes first
    old_mask = data;
    fork
      axi_write(REG_MASK2, 32'h0000_4444);
      axi_read(REG_MASK2, data);
    join
    check(data == old_mask, $sformatf("read taken before a simultaneous write returns 0x%08h", data));
    read_check(REG_MASK2, 32'h0000_4444, "after the simultaneous write");

    // exact latency of a UE into an idle block
    res_ready_mode = 0;
    load_masks(case_mask1(0), case_mask2(0));
    wait_cycles(20);
    latency_check = 1;
    send_ue(0);
    wait_cycles(3000);
    status_exact = 32'h06;
    read_check(REG_STATUS, 32'h06, "first UE searched from bank A");
    status_exact = -1;
    wait_results();
    latency_check = 0;
    check(latency_seen >= 32 * NUM_PAIRS / lanes, $sformatf("latency %0d covers 32 subbands", latency_seen));

    // a UE with sparse masks, STATUS while it is received and searched
    load_masks(case_mask1(1), case_mask2(1));
    fork
      send_ue(1);
      begin
        while (beats_accepted < UE_BEATS + 50) @(negedge clk);
        status_exact = 32'h01;
        status_care = 32'hFFFF_FFF7;
        axi_read(REG_STATUS, data);
        check((data & 32'hFFFF_FFF7) == 32'h01,
              $sformatf("second UE received into bank B: STATUS = 0x%08h, expected 0x01 apart from bit 3", data));
        status_care = 32'hFFFF_FFFF;
        status_exact = -1;
      end
    join
    wait_cycles(3000);
    status_exact = 32'h0A;
    read_check(REG_STATUS, 32'h0A, "second UE searched from bank B");
    status_exact = -1;
    wait_results();
    wait_cycles(10);
    status_exact = 0;
    read_check(REG_STATUS, 32'h0, "idle");
    status_exact = -1;
    read_counters(2, 0, 2, "after two UEs");

    // sweep the write responses last, since the sweep leaves CTRL.enable at 0 and its own masks
    sweep_write_responses(2, 0, 2);
  endtask

  // random: cases with valid gaps, junk while ch_ready is low, res_ready stalls and background reads
  task automatic test_random();
    int count = 4;
    bit sending = 1;
    start_block();
    res_ready_mode = 1;
    res_ready_percent = 30 + random_below(70);
    background_reads = 1;
    random_axi = 1;
    fork
      begin
        for (int k = 0; k < count; k++) begin
          int ue = random_below(num_cases);
          $display("[%0d] sending case %0d", cycle, ue);
          send_case(ue, 1 + random_below(12), random_below(60), 1);
        end
        sending = 0;
      end
      begin
        while (sending) begin
          wait_cycles(2000 + random_below(3000));
          res_ready_mode = 2;
          wait_cycles(500 + random_below(2000));
          res_ready_mode = 1;
          res_ready_percent = 10 + random_below(90);
        end
      end
    join
    res_ready_mode = 1;
    wait_results(80000);
    background_reads = 0;
    wait_cycles(200);
    read_counters(count, 0, count, "after the random UEs");
  endtask

  // workload: back-to-back UEs, res_ready held at 1
  task automatic test_workload();
    int count = 8;
    longint interval;
    longint worst = 0;
    int limit;
    start_block();
    res_ready_mode = 0;
    $display("FIGURE lanes %0d", lanes);
    for (int k = 0; k < count; k++) begin
      int ue = (3 * k) % num_cases;
      logic [15:0] tag = case_tag(ue);
      send_ue(ue, {8'(k), tag[7:0]});
    end
    wait_results(3 * 7000 * (4 / lanes));
    for (int k = 3; k < result_take_edges.size(); k++) begin
      interval = result_take_edges[k] - result_take_edges[k - 1];
      $display("result %0d: %0d cycles after the previous one", k, interval);
      if (interval > worst) worst = interval;
    end
    $display("FIGURE ue_cycles %0d", worst);
    limit = lanes == 4 ? 6600 : 13000;
    check(worst > 0 && worst <= limit, $sformatf("steady state %0d cycles a UE with %0d lanes, at most %0d",
                                                 worst, lanes, limit));
    read_counters(count, 0, count, "after the workload");
  endtask

  // rst_n alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    start_block();
    res_ready_mode = 0;
    load_masks(case_mask1(1), case_mask2(1));
    send_ue(1);

    // reset with one UE in the search, one half received and its next beat due
    fork
      send_ue(2);
      begin
        while (beats_accepted % UE_BEATS < 100) @(negedge clk);
        do go_to_phase(1); while (!(ch_valid && ch_ready));
        $display("[%0d] rst_n falls: one UE in the search, one half received, a beat due", cycle);
        fork
          core_reset();
          begin
            wait_core_low_edges(2);
            channel_abort = 1;
          end
          begin
            axi_write(REG_MASK2, 32'h0F0F_0F0F);
            axi_write(REG_COMMIT, 32'h1);
          end
        join
      end
    join
    channel_abort = 0;
    $display("[%0d] rst_n released", cycle);
    check(expect_q.size() == 0, "UEs in the block are lost without a result");
    read_check(REG_MASK2_ACTIVE, 32'h0F0F_0F0F, "AXI works while rst_n is low");
    read_check(REG_CTRL, 32'h1, "CTRL kept through rst_n");
    read_check(REG_MASK1_ACTIVE, {4'b0, case_mask1(1)}, "mask kept through rst_n");
    read_counters(0, 0, 0, "counters cleared by rst_n");
    send_ue(3);
    wait_results();
    read_counters(1, 0, 1, "after the first UE following rst_n");

    // reset with a result on the port and the next UE in the search, clk edge 4 on a cfg_clk edge
    res_ready_mode = 2;
    send_ue(4);
    send_ue(5);
    while (!res_valid) @(negedge clk);
    wait_cycles(700);
    go_to_phase(1);
    $display("[%0d] rst_n falls: result waiting, next UE in the search", cycle);

    // result held for two edges, then withdrawn, and a header waiting when the reset ends
    fork
      core_reset();
      begin
        wait_core_low_edges(1);
        check(res_valid, "result still offered after the first clk edge with rst_n low");
        wait_core_low_edges(2);
        check(!res_valid, "a waiting result is withdrawn on the second clk edge with rst_n low");

        // Raise res_ready once the port has closed. The result must stay queued until the clear on
        // edge 4, so a STATUS read taken on that edge still counts it.
        res_ready_mode = 0;
        res_ready = 1'b1;
        fork
          send_ue(6);
          begin
            status_exact = 32'h12;
            status_care = 32'hFFFF_FFF3;
            axi_read(REG_STATUS, data);
            status_exact = -1;
            status_care = 32'hFFFF_FFFF;
            check(ar_edge - core_fall_edge == 3,
                  $sformatf("STATUS read taken on clk edge %0d with rst_n low, expected 4", ar_edge - core_fall_edge + 1));
            check(data[5:4] == 2'd1,
                  $sformatf("withdrawn result still queued on clk edge 4 with rst_n low: STATUS = 0x%08h", data));
          end
        join
      end
    join
    check(header_edges.size() > 0 && header_edges[0] - core_release_cycle == 4,
          $sformatf("header waiting at release taken on clk edge %0d after rst_n rose",
                    header_edges.size() > 0 ? header_edges[0] - core_release_cycle : -1));
    wait_results();
    read_counters(1, 0, 1, "after the second rst_n");
  endtask

  // cfg_rst_n alone in mid-traffic
  task automatic test_cfg_reset();
    logic [31:0] data;
    start_block();
    res_ready_mode = 0;
    load_masks(case_mask1(1), case_mask2(1));
    send_ue(1);
    fork
      send_ue(7);
      begin
        while (beats_accepted % UE_BEATS < 120) @(negedge clk);

        // write address taken, data held back
        fork
          axi_write(REG_MASK1, 32'h0000_00FF, 4'hF, 0, 1000);
          begin
            while (!aw_pending) @(negedge clk);
            wait_cycles(3);
            go_to_phase(1);
            $display("[%0d] cfg_rst_n falls: write in progress, one UE in the search, one half received", cycle);
            axi_abort = 1;
          end
        join
        fork
          cfg_reset(6);
          begin
            wait_cycles(4);
            axi_abort = 0;
            read_check(REG_CTRL, 32'h0, "CTRL reset by cfg_rst_n, read presented before release");
            check(ar_release_edge == 4, $sformatf("read address taken on cfg_clk edge %0d after release",
                                                  ar_release_edge));
          end
        join
      end
    join
    read_check(REG_MASK1, 32'h0FFF_FFFF, "shadow mask reset by cfg_rst_n");
    read_check(REG_MASK2, 32'h0FFF_FFFF, "shadow mask reset by cfg_rst_n");
    read_check(REG_MASK1_ACTIVE, 32'h0FFF_FFFF, "working mask reset by cfg_rst_n");
    read_check(REG_MASK2_ACTIVE, 32'h0FFF_FFFF, "working mask reset by cfg_rst_n");
    read_check(REG_UE_COUNT, 32'd2, "UE_COUNT kept through cfg_rst_n");

    // no header while disabled
    fork
      send_ue(8);
      begin
        wait_cycles(300);
        check(header_edges.size() == 2, "no header accepted while CTRL.enable is 0");
        axi_write(REG_CTRL, 32'h1);
      end
    join
    wait_results();
    read_counters(3, 0, 3, "after cfg_rst_n");

    // reset with a read response waiting
    fork
      axi_read(REG_MASK1, data, 1000);
      begin
        while (!s_axil_rvalid) @(negedge clk);
        wait_cycles(4);
        go_to_phase(2);
        axi_abort = 1;
        fork
          cfg_reset();
          begin
            wait_cfg_low_edges(1);
            check(s_axil_rvalid, "read response still offered after the first cfg_clk edge with cfg_rst_n low");
            wait_cfg_low_edges(2);
            check(!s_axil_rvalid, "a waiting read response is abandoned on the second cfg_clk edge with cfg_rst_n low");
          end
        join
        axi_abort = 0;
      end
    join
    wait_cycles(20);
    check(!s_axil_rvalid && !s_axil_bvalid, "no response after cfg_rst_n");
    check(axi_ready_first_edge == 4 && ready_edge_checks[0] > 0,
          $sformatf("AXI readies first 1 on cfg_clk edge %0d after release", axi_ready_first_edge));
    read_check(REG_CTRL, 32'h0, "CTRL reset again");

    // commit on edge 2, with the header one and two clk edges after edge 3
    for (int delay = 0; delay < 2; delay++) commit_before_clear(22, delay);
  endtask

  // COMMIT taken on cfg_clk edge 2 of cfg_rst_n alone, then a header before the slave is cleared
  task automatic commit_before_clear(int ue, int delay);
    logic [27:0] old_mask = ALL_TPMI & ~(28'd1 << 27);
    logic [27:0] new_mask1 = case_mask1(ue);
    logic [27:0] new_mask2 = case_mask2(ue);
    logic [63:0] word = expected_result(ue, case_tag(ue), new_mask1, new_mask2);
    longint aw_start;
    longint w_start;
    longint r_start;
    longint edge2 = -1;

    // put the old masks in force and the case's masks in the shadow registers
    axi_write(REG_CTRL, 32'h1);
    load_masks(old_mask, old_mask);
    axi_write(REG_MASK1, {4'b0, new_mask1});
    axi_write(REG_MASK2, {4'b0, new_mask2});
    check(word != expected_result(ue, case_tag(ue), old_mask, old_mask) &&
          word != expected_result(ue, case_tag(ue), ALL_TPMI, ALL_TPMI),
          $sformatf("case %0d gives another result under the old and the reset masks", ue));
    aw_start = aw_handshakes;
    w_start = w_handshakes;
    r_start = r_handshakes;
    while (write_busy || read_busy) @(negedge clk);
    write_busy = 1;
    read_busy = 1;

    go_to_phase(0);
    $display("[%0d] cfg_rst_n falls: COMMIT due on cfg_clk edge 2, header %0d clk edges after edge 3", cycle,
             1 + delay);
    fork
      cfg_reset();
      begin
        // offer address and data together for edge 2
        wait_cfg_low_edges(1);
        s_axil_awaddr = REG_COMMIT;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = 32'h1;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        wait_cfg_low_edges(2);
        edge2 = cycle;
        check(aw_handshakes == aw_start + 1 && w_handshakes == w_start + 1,
              "COMMIT address and data taken on cfg_clk edge 2 with cfg_rst_n low");

        // A read address waits at the closed port from edge 3 on. It must not hold the write back,
        // since the slave takes nothing there.
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_araddr = REG_MASK1_ACTIVE;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        fork
          send_ue_at(ue, edge2 + 3 + delay);
          begin
            while (r_handshakes == r_start) @(negedge clk);
            s_axil_arvalid = 1'b0;
            s_axil_rready = 1'b0;
            s_axil_bready = 1'b0;
            check(ar_release_edge == 4, $sformatf("waiting read taken on cfg_clk edge %0d after release",
                                                  ar_release_edge));
          end
        join
      end
    join
    write_busy = 0;
    read_busy = 0;

    check(header_edges.size() > 0 && header_edges[header_edges.size() - 1] == edge2 + 3 + delay,
          $sformatf("header taken %0d clk edges after cfg_clk edge 2",
                    header_edges.size() > 0 ? header_edges[header_edges.size() - 1] - edge2 : -1));
    wait_results();
    check(last_result == word, $sformatf("header before the clear uses the committed masks: %016h, expected %016h",
                                         last_result, word));
  endtask

  // Both resets together at their minimum length, with a header offered from the moment the ports
  // close. CTRL resets to 0, so no header may be taken before CTRL.enable is written.
  task automatic header_through_resets(int ue);
    $display("[%0d] both resets fall, header offered once the ports close", cycle);
    fork
      core_reset();
      cfg_reset();
      begin
        wait_core_low_edges(2);
        driving_case = ue;
        ch_valid = 1'b1;
        ch_data = case_beats[ue * UE_BEATS];
        ch_last = 1'b0;
      end
    join
    wait_cycles(12);
    check(header_edges.size() == 0, "no header taken after both resets while CTRL.enable is 0");
    read_check(REG_CTRL, 32'h0, "CTRL after both resets");
    fork
      axi_write(REG_CTRL, 32'h1);
      send_ue(ue);
    join
    check(header_edges.size() > 0 && header_edges[0] > last_bvalid_rise,
          $sformatf("waiting header taken on clk edge %0d, after the CTRL write on %0d",
                    header_edges.size() > 0 ? header_edges[0] : -1, last_bvalid_rise));
    wait_results();
  endtask

  // resets at their minimum length, around a commit and a header, from a random start
  task automatic test_min_reset();
    res_ready_mode = 0;
    #0.05;
    header_through_resets(0);
    read_id();
    for (int trial = 0; trial < 12; trial++) begin
      int kind = trial % 3;
      int phase = trial / 3;
      int offset = trial % 5;
      logic [27:0] mask1 = 28'(random_word()) | 28'h1;
      logic [27:0] mask2 = 28'(random_word()) | 28'h1;
      longint both_edge;
      axi_write(REG_MASK1, {4'b0, mask1});
      axi_write(REG_MASK2, {4'b0, mask2});
      fork
        axi_write(REG_COMMIT, 32'h1);
        begin
          while (write_both_edge < 0) @(negedge clk);
          both_edge = write_both_edge;
          fork
            send_ue_at(trial % num_cases, both_edge + 1 + trial % 4);
            begin
              while (cycle < both_edge + offset) @(negedge clk);
              go_to_phase(phase);
              $display("[%0d] trial %0d: reset %0d (0 rst_n, 1 cfg_rst_n, 2 both) in phase %0d, %0d edges after the commit write",
                       cycle, trial, kind, phase, cycle - both_edge);
              fork
                if (kind != 1) core_reset();
                if (kind != 0) cfg_reset();
                begin
                  if (kind != 1) wait_core_low_edges(2);
                  if (kind != 0) wait_cfg_low_edges(2);
                  channel_abort = 1;
                  if (kind != 0) axi_abort = 1;
                end
              join
            end
          join
        end
      join
      channel_abort = 0;
      axi_abort = 0;
      wait_cycles(12);
      if (kind == 1) begin
        core_reset();
        wait_cycles(8);
      end
      if (kind != 0) begin
        read_check(REG_CTRL, 32'h0, "CTRL after a short cfg_rst_n");
        read_check(REG_MASK1_ACTIVE, 32'h0FFF_FFFF, "working mask after a short cfg_rst_n");
        read_check(REG_MASK2, 32'h0FFF_FFFF, "shadow mask after a short cfg_rst_n");
        axi_write(REG_CTRL, 32'h1);
      end else begin
        read_check(REG_MASK1_ACTIVE, {4'b0, mask1}, "commit completes through a short rst_n");
        read_check(REG_MASK2_ACTIVE, {4'b0, mask2}, "commit completes through a short rst_n");
      end
      status_exact = 0;
      read_check(REG_STATUS, 32'h0, "block empty after a short rst_n");
      status_exact = -1;
      read_counters(0, 0, 0, "counters after a short rst_n");
    end

    // the trials must have cut into running traffic in both domains
    check(core_falls_in_transfer > 0,
          $sformatf("%0d resets fell between clk edges with a channel beat due", core_falls_in_transfer));
    check(cfg_falls_in_transfer > 0,
          $sformatf("%0d resets fell between cfg_clk edges with an AXI transfer due", cfg_falls_in_transfer));

    // both resets again from CTRL.enable at 1, with clk edge 1 off and on a cfg_clk edge
    for (int phase = 0; phase < 4; phase += 2) begin
      read_check(REG_CTRL, 32'h1, "CTRL before both resets");
      go_to_phase(phase);
      header_through_resets(9 + phase / 2);
    end

    // both resets with the synchronizers bypassed for the units
    // Nothing is offered, because the units are cleared on edge 2 while the ports are still open.
    scan_mode = 1'b1;
    go_to_phase(1);
    check(!ch_valid && !s_axil_awvalid && !s_axil_wvalid && !s_axil_arvalid && !res_valid,
          "no transfer offered or pending before the resets in scan mode");
    fork
      core_reset();
      cfg_reset();
    join
    wait_cycles(10);
    check(axi_ready_first_edge == 3 && ready_edge_checks[1] > 0,
          $sformatf("AXI readies first 1 on cfg_clk edge %0d after release in scan mode",
                    axi_ready_first_edge));
    read_check(REG_CTRL, 32'h0, "CTRL after resets with the synchronizers bypassed");
    read_check(REG_MASK1_ACTIVE, 32'h0FFF_FFFF, "working mask after resets with the synchronizers bypassed");
    read_counters(0, 0, 0, "counters after resets with the synchronizers bypassed");
    axi_write(REG_CTRL, 32'h1);
    scan_mode = 1'b0;
    wait_cycles(4);

    load_masks(case_mask1(16), case_mask2(16));
    send_ue(16);
    wait_results();
    read_counters(1, 0, 1, "after the short resets");
  endtask

  // malformed UEs
  task automatic test_malformed();
    start_block();
    res_ready_mode = 0;
    load_masks(ALL_TPMI, ALL_TPMI);
    send_ue(2, -1, 0, 0, 0);
    send_ue(3, -1, 0, 0, 100);
    send_ue(4, -1, 0, 0, LAST_MISSING, 5);
    send_ue(5, -1, 0, 0, 255);
    send_ue(6);
    send_ue(9);
    send_ue(10, -1, 0, 0, LAST_MISSING, 1);
    send_ue(11);
    wait_results();
    read_counters(3, 5, 8, "after malformed UEs");
  endtask

  // long back-pressure, then long input gaps
  task automatic test_backpressure();
    longint stall_start;
    longint stall_cycles;
    int header_ready_edges = 0;
    start_block();
    load_masks(ALL_TPMI, ALL_TPMI);

    // Hold res_ready low for three searches. A third search started without room in the queue
    // would finish before the stall ends and overwrite a queued result.
    res_ready_mode = 2;
    stall_start = cycle;
    stall_cycles = 3 * 32 * NUM_PAIRS / lanes + 3000;
    for (int k = 0; k < 4; k++) send_ue(12 + k);
    $display("[%0d] four UEs in, res_ready held low for %0d cycles", cycle, stall_cycles);
    fork
      send_ue(2);
      begin
        while (cycle - stall_start < stall_cycles) begin
          @(negedge clk);
          if (ch_ready) header_ready_edges++;
        end
        check(header_ready_edges == 0,
              $sformatf("ch_ready held at 0 with both banks full and a header waiting (%0d edges at 1)",
                        header_ready_edges));
        check(header_edges.size() == 4, "no header accepted with both banks full and two results waiting");
        check(expect_q.size() == 4, $sformatf("%0d UEs outstanding at the end of the stall, expected 4",
                                              expect_q.size()));
        check(res_valid, "result waiting");
        status_exact = 32'h2C;
        read_check(REG_STATUS, 32'h2C, "both banks full, two results queued");
        status_exact = -1;
        $display("[%0d] res_ready released after %0d cycles", cycle, cycle - stall_start);
        res_ready_mode = 1;
        res_ready_percent = 50;
      end
    join
    wait_results(80000);

    // input gaps longer than a subband, into an idle block whose lanes have drained
    res_ready_mode = 0;
    wait_cycles(500);
    send_ue(0, -1, 0, 0, LAST_NORMAL, 0, 0, 3 * NUM_PAIRS / lanes);
    wait_results();
    read_counters(6, 0, 6, "after back-pressure");
  endtask

  // mask commits against header acceptance
  task automatic test_masks();
    longint commit_delay;
    logic [27:0] sparse1 = 28'h0F0_0F0F;
    logic [27:0] sparse2 = 28'h0A5_5A5A;
    start_block();
    res_ready_mode = 0;

    // measure the commit write
    axi_write(REG_MASK1, {4'b0, ALL_TPMI});
    fork
      axi_write(REG_COMMIT, 32'h1);
      begin
        while (write_both_edge < 0) @(negedge clk);
        commit_delay = -write_both_edge;
      end
    join
    commit_delay += last_bvalid_rise;
    $display("commit takes effect %0d clk edges after address and data are both taken", commit_delay);

    load_masks(case_mask1(1), case_mask2(1));
    send_ue(1);
    load_masks(28'h0, ALL_TPMI);
    send_ue(0);

    // header on the commit edge uses the old masks
    axi_write(REG_MASK1, {4'b0, ALL_TPMI});
    while (!(ch_ready && ch_state == EXPECT_HEADER)) @(negedge clk);
    fork
      axi_write(REG_COMMIT, 32'h1);
      begin
        while (write_both_edge < 0) @(negedge clk);
        send_ue_at(2, write_both_edge + commit_delay);
      end
    join
    check(header_edges[header_edges.size() - 1] == last_bvalid_rise,
          $sformatf("header taken on the commit edge (%0d, %0d)", header_edges[header_edges.size() - 1],
                    last_bvalid_rise));

    // header one clk edge later uses the new masks
    axi_write(REG_MASK1, {4'b0, sparse1});
    axi_write(REG_MASK2, {4'b0, sparse2});
    while (!(ch_ready && ch_state == EXPECT_HEADER)) @(negedge clk);
    fork
      axi_write(REG_COMMIT, 32'h1);
      begin
        while (write_both_edge < 0) @(negedge clk);
        send_ue_at(3, write_both_edge + commit_delay + 1);
      end
    join
    check(header_edges[header_edges.size() - 1] == last_bvalid_rise + 1,
          $sformatf("header taken one edge after the commit edge (%0d, %0d)", header_edges[header_edges.size() - 1],
                    last_bvalid_rise));
    load_masks(case_mask1(21), case_mask2(21));
    send_ue(21);
    wait_results();
    read_counters(5, 0, 5, "after the mask tests");
  endtask

  // handover: each UE completes just before its predecessor's result is due
  task automatic test_handover();
    int latency;
    longint due;
    start_block();
    res_ready_mode = 0;
    load_masks(ALL_TPMI, ALL_TPMI);
    latency = (lanes == 4) ? LATENCY_FOUR_LANES : LATENCY_TWO_LANES;
    send_ue(17);
    due = last_beat_edge + latency;

    // Step the lead so that the next search starts just before, on and just after the edge that
    // queues the previous result.
    for (int lead = 4; lead <= 8; lead++) begin
      send_ue((14 + lead) % num_cases, -1, 0, 0, LAST_NORMAL, 0, 0, 0, due - lead);
      $display("[%0d] last beat %0d edges before the previous result is due", cycle, due - last_beat_edge);
      due = last_beat_edge + latency;
    end
    wait_results();
    read_counters(6, 0, 6, "after the handovers");
  endtask

  // equal scores: every tie case under its own masks
  localparam int TIE_CASES [7] = '{4, 15, 16, 17, 18, 19, 25};

  task automatic test_ties();
    start_block();
    res_ready_mode = 0;
    check(num_cases > 25, $sformatf("%0d cases loaded, the tie cases go up to 25", num_cases));
    foreach (TIE_CASES[k]) begin
      int ue = TIE_CASES[k];
      logic [27:0] mask1;
      logic [27:0] mask2;
      logic [63:0] word;
      int tied = 0;
      if (ue >= num_cases) continue;

      // count the allowed pairs that share the maximum
      mask1 = case_mask1(ue);
      mask2 = case_mask2(ue);
      word = expected_result(ue, case_tag(ue), mask1, mask2);
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        if (mask1[pair / 28] && mask2[pair % 28] && case_scores[ue * NUM_PAIRS + pair][21:0] == word[53:32])
          tied++;
      check(tied >= 2, $sformatf("case %0d: %0d allowed pairs tied at score %0d, model winner %0d/%0d",
                                 ue, tied, word[53:32], word[20:16], word[28:24]));
      send_case(ue);
    end
    wait_results();
    read_counters($size(TIE_CASES), 0, $size(TIE_CASES), "after the tie cases");
  endtask

  // write responses: every word address and near misses of the writable ones, without and with strobes
  // Each odd address differs from a writable one in bit 0, 1, 5, 6, 7, 8, 9, 10 or 11 alone, or 0x007
  // in bits 1:0, and the word addresses cover bits 4:2, so a decode that skips any address bit writes
  // a register from one of them.
  localparam logic [11:0] SWEEP_ODD_ADDRESSES [12] = '{12'h005, 12'h006, 12'h007, 12'h00D, 12'h030, 12'h034,
                                                        12'h044, 12'h084, 12'h104, 12'h204, 12'h404, 12'h804};
  localparam logic [3:0] SWEEP_STROBES [2] = '{4'h0, 4'hF};
  localparam logic [27:0] SWEEP_SHADOW1 = 28'h123_4567;
  localparam logic [27:0] SWEEP_SHADOW2 = 28'h765_4321;
  localparam logic [27:0] SWEEP_ACTIVE1 = 28'h0F0_0F0F;
  localparam logic [27:0] SWEEP_ACTIVE2 = 28'h0A5_5A5A;

  // Every sweep write carries all ones. Start each from CTRL.enable at 0 and from shadow masks that
  // differ from all ones and from the working masks, so that any write or commit it makes shows.
  // The registers are set again only after a write that changed them or a failed check.
  task automatic set_sweep_registers();
    axi_write(REG_MASK1, {4'b0, SWEEP_ACTIVE1});
    axi_write(REG_MASK2, {4'b0, SWEEP_ACTIVE2});
    axi_write(REG_COMMIT, 32'h1);
    axi_write(REG_MASK1, {4'b0, SWEEP_SHADOW1});
    axi_write(REG_MASK2, {4'b0, SWEEP_SHADOW2});
    axi_write(REG_CTRL, 32'h0);
  endtask

  task automatic sweep_write_responses(int results, int drops, int headers);
    logic [11:0] addresses [$];
    logic [31:0] expected [11];
    logic [1:0] resp;
    bit restore = 1;
    int failures_before;
    $display("[%0d] write response sweep, %0d lanes, counters at %0d, %0d and %0d", cycle, lanes, results,
             drops, headers);
    for (int word = 0; word <= 11; word++) addresses.push_back(12'(4 * word));
    foreach (SWEEP_ODD_ADDRESSES[k]) addresses.push_back(SWEEP_ODD_ADDRESSES[k]);

    foreach (addresses[k]) begin
      foreach (SWEEP_STROBES[s]) begin
        logic [11:0] address = addresses[k];
        logic [3:0] strb = SWEEP_STROBES[s];
        if (restore) set_sweep_registers();
        failures_before = failures;

        // register values before the write, in address order, with the lane count read from ID
        expected = '{{16'h5450, 8'h02, 8'(lanes)}, 32'h0, 32'h0, 32'h0, {4'b0, SWEEP_SHADOW1},
                     {4'b0, SWEEP_SHADOW2}, {4'b0, SWEEP_ACTIVE1}, {4'b0, SWEEP_ACTIVE2}, results, drops, headers};

        // the one change a write may make, and its response
        resp = 2'b00;
        case (address)
          REG_CTRL: if (strb == 4'hF) expected[1] = 32'h1;
          REG_MASK1: if (strb == 4'hF) expected[4] = {4'b0, ALL_TPMI};
          REG_MASK2: if (strb == 4'hF) expected[5] = {4'b0, ALL_TPMI};
          REG_COMMIT: begin
            if (strb == 4'hF) begin
              expected[6] = expected[4];
              expected[7] = expected[5];
            end
          end
          default: resp = 2'b10;
        endcase

        // write, then read back every register
        $display("[%0d] write to %s with strobes %b", cycle, register_name(address), strb);
        axi_write(address, 32'hFFFF_FFFF, strb);
        check(last_bresp == resp, $sformatf("write to %s with strobes %b: resp %0d, expected %0d",
                                            register_name(address), strb, last_bresp, resp));
        for (int index = 0; index < 11; index++)
          read_check(12'(4 * index), expected[index],
                     $sformatf("after a write to %s with strobes %b", register_name(address), strb));
        restore = (resp == 2'b00 && strb == 4'hF) || failures != failures_before;
      end
    end
  endtask

  // write_response: the sweep alone, from reset
  task automatic test_write_response();
    start_block();
    sweep_write_responses(0, 0, 0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, clk period %f ns", test_name, seed, period_ns);
    load_cases();
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "workload": test_workload();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "min_reset": test_min_reset();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "masks": test_masks();
      "handover": test_handover();
      "ties": test_ties();
      "write_response": test_write_response();
      default: check(0, $sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  end

endmodule
