// AXI4-Lite order bench
`timescale 1ns / 1ps

module axil_order_tb;
  import tpmi_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int FAILURE_LIMIT = 40;

  // bounds in cfg_clk edges
  localparam int BVALID_LIMIT = 8;
  localparam int READ_WAIT_LIMIT = 8;
  localparam int READS_AHEAD_LIMIT = 1;
  localparam int WRITES_AHEAD_LIMIT = 1;

  localparam logic [27:0] ALL_TPMI = 28'h0FFFFFFF;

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
  logic res_ready = 1'b1;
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
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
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
  string test_name = "axil_order";
  int unsigned random_state = 32'h2545_F491;
  longint cycle = 0;
  longint edge_no = 0;
  int checks = 0;
  int failures = 0;
  int lanes = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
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
      $display("[%0d] check %s: ok", edge_no, what);
    end else begin
      failures++;
      $display("[%0d] FAIL %s", edge_no, what);
    end
  endfunction

  function automatic void check_quiet(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("[%0d] FAIL %s", edge_no, what);
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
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

  // register model, written on the edge on which bvalid rises
  logic ctrl_enable = 1'b0;
  logic [27:0] shadow_mask1 = ALL_TPMI;
  logic [27:0] shadow_mask2 = ALL_TPMI;

  function automatic logic [27:0] merge_bytes(logic [27:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged = {4'b0, old};
    for (int b = 0; b < 4; b++) if (strb[b]) merged[8*b +: 8] = data[8*b +: 8];
    return merged[27:0];
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    case (addr)
      REG_CTRL: if (strb[0]) ctrl_enable = data[0];
      REG_MASK1: shadow_mask1 = merge_bytes(shadow_mask1, data, strb);
      REG_MASK2: shadow_mask2 = merge_bytes(shadow_mask2, data, strb);
      default: ;
    endcase
  endfunction

  function automatic logic [1:0] expected_bresp(logic [11:0] addr);
    case (addr)
      REG_CTRL, REG_COMMIT, REG_MASK1, REG_MASK2: return 2'b00;
      default: return 2'b10;
    endcase
  endfunction

  // No UE is ever sent, so STATUS and the counters stay 0 and the working masks keep their reset value.
  function automatic logic [31:0] expected_data(logic [11:0] addr);
    case (addr)
      REG_ID: return 32'h5450_0200;
      REG_CTRL: return {31'b0, ctrl_enable};
      REG_MASK1: return {4'b0, shadow_mask1};
      REG_MASK2: return {4'b0, shadow_mask2};
      REG_MASK1_ACTIVE, REG_MASK2_ACTIVE: return {4'b0, ALL_TPMI};
      default: return '0;
    endcase
  endfunction

  // transactions in the order the master issues them
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    longint aw_from;
    longint w_from;
    longint aw_edge;
    longint w_edge;
    longint complete_edge;
    longint done_edge;
    int reads_ahead;
    bit late;
  } write_t;

  typedef struct {
    logic [11:0] addr;
    longint from;
    longint offer_edge;
    longint take_edge;
    logic [31:0] data;
    logic [31:0] seen;
    int writes_ahead;
    bit ok;
    bit loud;
    bit late;
  } read_t;

  write_t writes[$];
  read_t reads[$];
  int aw_taken = 0;
  int w_taken = 0;
  int writes_done = 0;
  int writes_answered = 0;
  int ar_taken = 0;
  int reads_started = 0;
  int reads_answered = 0;
  longint read_take_edges[$];
  longint write_done_edges[$];

  // edge monitor state
  bit prev_bvalid = 0;
  bit prev_rvalid = 0;
  bit prev_b_taken = 0;
  bit prev_r_taken = 0;
  logic [1:0] prev_bresp = '0;
  logic [1:0] prev_rresp = '0;
  logic [31:0] prev_rdata = '0;
  longint last_ar_edge = -1;
  longint last_r_edge = -1;
  bit arvalid_seen = 0;
  int trace_edges = 0;

  // master controls
  bit read_stream = 0;
  bit write_stream = 0;
  logic [11:0] rotation[$];
  int rotation_turn = 0;
  logic [11:0] loud_addr = 12'hFFF;

  // figures of the current case
  int case_reads = 0;
  int case_writes = 0;
  int bvalid_min = 0;
  int bvalid_max = 0;
  int reads_ahead_max = 0;
  int read_wait_max = 0;
  int writes_ahead_max = 0;

  task automatic finish_bench();
    $display("%0d reads taken, %0d answered; %0d writes complete, %0d answered", ar_taken, reads_answered,
             writes_done, writes_answered);
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // count entries of a sorted edge list inside (low, high)
  function automatic int count_between(ref longint edges[$], input longint low, input longint high);
    int count = 0;
    for (int k = edges.size() - 1; k >= 0 && edges[k] > low; k--) if (edges[k] < high) count++;
    return count;
  endfunction

  // write carried out on the edge before the one that sees bvalid
  function automatic void carry_out_write(longint done_edge);
    int k = writes_done;
    if (k >= writes.size() || writes[k].complete_edge < 0) begin
      check(0, "bvalid rose with no complete write");
      return;
    end
    check_quiet(writes[k].complete_edge < done_edge, "write carried out after its address and data are in");
    check_quiet(last_ar_edge != done_edge, "no write carried out on an edge that takes a read address");
    model_write(writes[k].addr, writes[k].data, writes[k].strb);
    writes[k].done_edge = done_edge;
    writes[k].reads_ahead = count_between(read_take_edges, writes[k].complete_edge, done_edge);
    write_done_edges.push_back(done_edge);
    writes_done++;
  endfunction

  function automatic void answer_write();
    int k = writes_answered;
    int edges;
    if (k >= writes_done) begin
      check(0, "bvalid taken with no write carried out");
      return;
    end
    edges = int'(writes[k].done_edge - writes[k].complete_edge);
    check(s_axil_bresp === expected_bresp(writes[k].addr) && edges <= BVALID_LIMIT &&
          writes[k].reads_ahead <= READS_AHEAD_LIMIT,
          $sformatf("write %s = 0x%08h resp %0d, bvalid rose %0d edges after address and data, %0d reads ahead",
                    register_name(writes[k].addr), writes[k].data, s_axil_bresp, edges, writes[k].reads_ahead));
    if (case_writes == 0 || edges < bvalid_min) bvalid_min = edges;
    if (edges > bvalid_max) bvalid_max = edges;
    if (writes[k].reads_ahead > reads_ahead_max) reads_ahead_max = writes[k].reads_ahead;
    case_writes++;
    writes_answered++;
  endfunction

  function automatic void take_read();
    int k = ar_taken;
    int waited;
    string what;
    if (k >= reads.size()) begin
      check(0, "read address taken with none offered");
      return;
    end
    check_quiet(reads_answered == ar_taken, "one read at a time");
    reads[k].take_edge = edge_no;
    reads[k].data = expected_data(reads[k].addr);
    reads[k].writes_ahead = count_between(write_done_edges, reads[k].offer_edge - 1, edge_no);
    waited = int'(edge_no - reads[k].offer_edge);
    if (waited > read_wait_max) read_wait_max = waited;
    if (reads[k].writes_ahead > writes_ahead_max) writes_ahead_max = reads[k].writes_ahead;
    what = $sformatf("read %s taken %0d edges after its address was offered, %0d writes ahead",
                     register_name(reads[k].addr), waited, reads[k].writes_ahead);
    if (reads[k].loud) check(waited <= READ_WAIT_LIMIT && reads[k].writes_ahead <= WRITES_AHEAD_LIMIT, what);
    else check_quiet(waited <= READ_WAIT_LIMIT && reads[k].writes_ahead <= WRITES_AHEAD_LIMIT, what);
    read_take_edges.push_back(edge_no);
    last_ar_edge = edge_no;
    ar_taken++;
  endfunction

  function automatic void answer_read();
    int k = reads_answered;
    logic [31:0] care = 32'hFFFF_FFFF;
    bit ok;
    string what;
    if (k >= ar_taken) begin
      check(0, "rvalid taken with no read address taken");
      return;
    end
    if (reads[k].addr == REG_ID) care = 32'hFFFF_FF00;
    ok = s_axil_rresp === 2'b00 && (s_axil_rdata & care) === (reads[k].data & care);
    if (reads[k].addr == REG_ID) begin
      if (lanes == 0) lanes = s_axil_rdata[7:0];
      ok = ok && (lanes == 2 || lanes == 4) && s_axil_rdata[7:0] == lanes;
    end
    reads[k].seen = s_axil_rdata;
    reads[k].ok = ok;
    what = $sformatf("read %s = 0x%08h resp %0d, expected 0x%08h", register_name(reads[k].addr), s_axil_rdata,
                     s_axil_rresp, reads[k].data);
    if (reads[k].loud) check(ok, what);
    else check_quiet(ok, what);
    last_r_edge = edge_no;
    case_reads++;
    reads_answered++;
    if (reads_answered % 64 == 0) $display("[%0d] %0d reads answered and checked", edge_no, reads_answered);
  endfunction

  function automatic void take_address();
    int k = aw_taken;
    if (k >= writes.size()) begin
      check(0, "write address taken with none offered");
      return;
    end
    writes[k].aw_edge = edge_no;
    if (w_taken > k) writes[k].complete_edge = edge_no;
    aw_taken++;
  endfunction

  function automatic void take_data();
    int k = w_taken;
    if (k >= writes.size()) begin
      check(0, "write data taken with none offered");
      return;
    end
    writes[k].w_edge = edge_no;
    if (aw_taken > k) writes[k].complete_edge = edge_no;
    w_taken++;
  endfunction

  // sample the ports just before a cfg_clk edge takes effect
  task automatic sample_edge();
    bit b_start;
    bit r_start;
    bit ar_fire;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit r_fire;
    edge_no++;

    // outputs known and responses held
    check_quiet(!$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}),
                "AXI ready and valid outputs known");
    if (s_axil_bvalid) check_quiet(!$isunknown(s_axil_bresp), "bresp known");
    if (s_axil_rvalid) check_quiet(!$isunknown({s_axil_rresp, s_axil_rdata}), "rdata and rresp known");
    if (prev_bvalid && !prev_b_taken) check_quiet(s_axil_bvalid && s_axil_bresp === prev_bresp, "bvalid holds until taken");
    if (prev_rvalid && !prev_r_taken)
      check_quiet(s_axil_rvalid && s_axil_rdata === prev_rdata && s_axil_rresp === prev_rresp,
                  "rvalid and rdata hold until taken");
    check_quiet(!(s_axil_bvalid && s_axil_rvalid), "one response at a time");

    // responses that began on the edge before
    b_start = s_axil_bvalid && (!prev_bvalid || prev_b_taken);
    r_start = s_axil_rvalid && (!prev_rvalid || prev_r_taken);
    if (b_start) carry_out_write(edge_no - 1);
    if (r_start) begin
      check_quiet(reads_started < ar_taken, "rvalid only for a taken read address");
      reads_started++;
    end

    // first edge each read address is shown
    if (s_axil_arvalid && ar_taken < reads.size() && reads[ar_taken].offer_edge < 0) reads[ar_taken].offer_edge = edge_no;
    arvalid_seen = s_axil_arvalid;

    // handshakes, responses first
    ar_fire = s_axil_arvalid && s_axil_arready;
    aw_fire = s_axil_awvalid && s_axil_awready;
    w_fire = s_axil_wvalid && s_axil_wready;
    b_fire = s_axil_bvalid && s_axil_bready;
    r_fire = s_axil_rvalid && s_axil_rready;
    if (b_fire) answer_write();
    if (r_fire) answer_read();
    if (ar_fire) take_read();
    if (aw_fire) take_address();
    if (w_fire) take_data();
    if (trace_edges > 0) begin
      string taken = "";
      if (ar_fire) taken = {taken, " AR ", register_name(s_axil_araddr)};
      if (r_fire) taken = {taken, " R"};
      if (aw_fire) taken = {taken, " AW ", register_name(s_axil_awaddr)};
      if (w_fire) taken = {taken, " W"};
      if (b_fire) taken = {taken, " B"};
      trace_edges--;
      $display("[%0d] arvalid %0d arready %0d awready %0d wready %0d rvalid %0d bvalid %0d; taken:%s", edge_no,
               s_axil_arvalid, s_axil_arready, s_axil_awready, s_axil_wready, s_axil_rvalid, s_axil_bvalid, taken);
    end

    // bounds, reported once per transaction
    if (writes_done < writes.size() && writes[writes_done].complete_edge >= 0 && !writes[writes_done].late &&
        edge_no - writes[writes_done].complete_edge > BVALID_LIMIT) begin
      writes[writes_done].late = 1;
      check(0, $sformatf("write %s = 0x%08h: no bvalid %0d edges after its address and data, %0d reads taken since",
                         register_name(writes[writes_done].addr), writes[writes_done].data, BVALID_LIMIT,
                         count_between(read_take_edges, writes[writes_done].complete_edge, edge_no + 1)));
    end
    if (ar_taken < reads.size() && reads[ar_taken].offer_edge >= 0 && !reads[ar_taken].late &&
        edge_no - reads[ar_taken].offer_edge >= READ_WAIT_LIMIT) begin
      reads[ar_taken].late = 1;
      check(0, $sformatf("read %s not taken %0d edges after its address was offered, %0d writes carried out since",
                         register_name(reads[ar_taken].addr), READ_WAIT_LIMIT,
                         count_between(write_done_edges, reads[ar_taken].offer_edge - 1, edge_no + 1)));
    end

    prev_bvalid = s_axil_bvalid;
    prev_rvalid = s_axil_rvalid;
    prev_b_taken = b_fire;
    prev_r_taken = r_fire;
    prev_bresp = s_axil_bresp;
    prev_rresp = s_axil_rresp;
    prev_rdata = s_axil_rdata;
  endtask

  // queue transactions, offered from the given edge on
  function automatic int queue_write(logic [11:0] addr, logic [31:0] data, int aw_delay = 0, int w_delay = 0,
                                     logic [3:0] strb = 4'hF);
    write_t w;
    w.addr = addr;
    w.data = data;
    w.strb = strb;
    w.aw_from = edge_no + 1 + aw_delay;
    w.w_from = edge_no + 1 + w_delay;
    w.aw_edge = -1;
    w.w_edge = -1;
    w.complete_edge = -1;
    w.done_edge = -1;
    w.reads_ahead = 0;
    w.late = 0;
    writes.push_back(w);
    return writes.size() - 1;
  endfunction

  function automatic int queue_read(logic [11:0] addr, int delay = 0, bit loud = 1);
    read_t r;
    r.addr = addr;
    r.from = edge_no + 1 + delay;
    r.offer_edge = -1;
    r.take_edge = -1;
    r.data = '0;
    r.seen = '0;
    r.writes_ahead = 0;
    r.ok = 0;
    r.loud = loud;
    r.late = 0;
    reads.push_back(r);
    return reads.size() - 1;
  endfunction

  // drive the master between cfg_clk edges
  function automatic void drive_master();
    longint next_edge = edge_no + 1;
    if (read_stream && reads.size() == ar_taken && rotation.size() > 0) begin
      logic [11:0] addr = rotation[rotation_turn % rotation.size()];
      rotation_turn++;
      void'(queue_read(addr, 0, addr == loud_addr));
    end
    while (write_stream && (writes.size() <= aw_taken || writes.size() <= w_taken))
      void'(queue_write(REG_MASK2, random_word()));

    s_axil_arvalid = ar_taken < reads.size() && reads[ar_taken].from <= next_edge;
    s_axil_araddr = s_axil_arvalid ? reads[ar_taken].addr : 12'(random_word());
    s_axil_awvalid = aw_taken < writes.size() && writes[aw_taken].aw_from <= next_edge;
    s_axil_awaddr = s_axil_awvalid ? writes[aw_taken].addr : 12'(random_word());
    s_axil_wvalid = w_taken < writes.size() && writes[w_taken].w_from <= next_edge;
    s_axil_wdata = s_axil_wvalid ? writes[w_taken].data : random_word();
    s_axil_wstrb = s_axil_wvalid ? writes[w_taken].strb : 4'(random_word());
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  endfunction

  task automatic run_edge();
    @(negedge clk);
    drive_master();
    @(posedge cfg_clk);
    sample_edge();
    if (failures >= FAILURE_LIMIT) begin
      $display("too many failures, stopping");
      finish_bench();
    end
  endtask

  task automatic run_edges(int count);
    repeat (count) run_edge();
  endtask

  // wait for the next read address handshake, so that the next edge takes its response
  task automatic align_to_read(logic [11:0] addr = 12'hFFF);
    int start = ar_taken;
    int waited = 0;
    while (waited < 32) begin
      run_edge();
      waited++;
      if (ar_taken > start && (addr == 12'hFFF || reads[ar_taken - 1].addr == addr)) break;
    end
    check_quiet(ar_taken > start, "continuous reads keep going");
  endtask

  task automatic run_until_written(int index, int limit = 64);
    int waited = 0;
    while (writes_answered <= index && waited < limit) begin
      run_edge();
      waited++;
    end
  endtask

  task automatic run_until_read(int index, int limit = 64);
    int waited = 0;
    while (reads_answered <= index && waited < limit) begin
      run_edge();
      waited++;
    end
  endtask

  // stop the streams and let every transaction finish
  task automatic drain(string what);
    int waited = 0;
    read_stream = 0;
    write_stream = 0;
    while ((reads_answered < reads.size() || writes_answered < writes.size()) && waited < 1000) begin
      run_edge();
      waited++;
    end
    check(reads_answered == reads.size() && writes_answered == writes.size(),
          $sformatf("%s: every transaction answered, %0d reads and %0d writes outstanding", what,
                    reads.size() - reads_answered, writes.size() - writes_answered));
    run_edges(2);
  endtask

  task automatic start_case(int number, string what);
    case_reads = 0;
    case_writes = 0;
    bvalid_min = 0;
    bvalid_max = 0;
    reads_ahead_max = 0;
    read_wait_max = 0;
    writes_ahead_max = 0;
    $display("[%0d] case %0d: %s", edge_no, number, what);
  endtask

  task automatic end_case(int number);
    $display("[%0d] case %0d: %0d reads, %0d writes, bvalid %0d to %0d edges after address and data, at most %0d reads ahead of a write, reads waited at most %0d edges with at most %0d writes ahead",
             edge_no, number, case_reads, case_writes, bvalid_min, bvalid_max, reads_ahead_max, read_wait_max,
             writes_ahead_max);
    if (failures > 0) begin
      $display("case %0d failed, stopping", number);
      finish_bench();
    end
  endtask

  task automatic read_back(logic [11:0] addr, string what);
    int index = queue_read(addr, 0, 0);
    run_until_read(index);
    check(reads_answered > index && reads[index].ok,
          $sformatf("%s: %s = 0x%08h, expected 0x%08h", what, register_name(addr), reads[index].seen,
                    reads[index].data));
  endtask

  // resets, then wait for the slave to open its ports
  task automatic start_block();
    int release_edges = 0;
    #0.05;
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) #(period_ns);
        rst_n = 1'b1;
      end
      begin
        cfg_rst_n = 1'b0;
        repeat (CFG_RESET_CYCLES) #(2.0 * period_ns);
        cfg_rst_n = 1'b1;
      end
    join

    // Sample the first edges without driving, because the first edge after the release comes before
    // the next fall of clk.
    while (!(s_axil_awready && s_axil_wready && s_axil_arready) && release_edges < 16) begin
      @(posedge cfg_clk);
      sample_edge();
      release_edges++;
    end
    check(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1 && release_edges == 4,
          $sformatf("AXI readies first seen on cfg_clk edge %0d after cfg_rst_n release", release_edges));
  endtask

  // case 1: write under continuous reads
  task automatic case_write_under_reads();
    int index;
    longint complete_edge;
    start_case(1, "MASK1 write offered on a read response edge, arvalid held at 1");
    rotation = '{REG_STATUS, REG_UE_COUNT, REG_MASK2};
    rotation_turn = 0;
    read_stream = 1;
    run_edges(12);

    // offer the write on the edge after a read of STATUS is taken, with STATUS read again next
    align_to_read(REG_STATUS);
    void'(queue_read(REG_STATUS, 0, 0));
    index = queue_write(REG_MASK1, 32'h016e_6258);
    trace_edges = 10;
    run_edge();
    check(writes[index].complete_edge == edge_no && last_r_edge == edge_no && arvalid_seen &&
          s_axil_araddr == REG_STATUS,
          "MASK1 address and data taken on the edge that takes the STATUS response, next STATUS address shown");
    complete_edge = writes[index].complete_edge;

    // keep the reads going well past the bound
    while (edge_no - complete_edge < 400) begin
      if (writes_done > index && rotation.size() == 3) begin
        rotation = '{REG_STATUS, REG_UE_COUNT, REG_MASK2, REG_MASK1, REG_ID, REG_CTRL, REG_MASK1_ACTIVE};
        loud_addr = REG_MASK1;
      end
      run_edge();
    end
    check(writes_answered > index,
          $sformatf("MASK1 write answered while arvalid stayed 1, %0d reads taken in %0d edges",
                    count_between(read_take_edges, complete_edge, edge_no + 1), edge_no - complete_edge));
    loud_addr = 12'hFFF;
    drain("case 1");
    read_back(REG_MASK1, "after the write under continuous reads");
    read_back(REG_MASK2, "untouched");
    end_case(1);
  endtask

  // case 2: split and back-to-back writes under continuous reads
  task automatic case_split_writes();
    int index;
    int second;
    logic [11:0] addr;
    start_case(2, "split and back-to-back writes under continuous reads");
    rotation = '{REG_STATUS, REG_UE_COUNT, REG_MASK2, REG_MASK1, REG_CTRL};
    rotation_turn = 0;
    read_stream = 1;
    run_edges(4);

    // address first, then data first, with gaps of one to five edges
    for (int gap = 1; gap <= 5; gap++) begin
      for (int data_first = 0; data_first < 2; data_first++) begin
        addr = data_first ? REG_MASK2 : REG_MASK1;
        align_to_read();
        if (data_first) $display("[%0d] address of %s %0d edges after the data", edge_no, register_name(addr), gap);
        else $display("[%0d] data of %s %0d edges after the address", edge_no, register_name(addr), gap);
        index = queue_write(addr, random_word(), data_first ? gap : 0, data_first ? 0 : gap);
        run_until_written(index);
        run_edges(12);
      end
    end

    // MASK2 then CTRL, the second offered right behind the first
    align_to_read();
    $display("[%0d] MASK2 and CTRL back to back", edge_no);
    index = queue_write(REG_MASK2, 32'h0C3A_5E97);
    second = queue_write(REG_CTRL, 32'h0);
    trace_edges = 12;
    run_until_written(second);
    check(writes_answered > second && writes[second].aw_edge > writes[index].aw_edge,
          "MASK2 and CTRL both answered, in order");
    run_edges(300);
    drain("case 2");
    read_back(REG_MASK2, "after back-to-back writes");
    read_back(REG_CTRL, "after back-to-back writes");
    read_back(REG_MASK1, "after split writes");
    end_case(2);
  endtask

  // case 3: reads under continuous writes
  task automatic case_read_under_writes();
    int index;
    int writes_before = writes_answered;
    start_case(3, "MASK2 reads offered while awvalid and wvalid stay 1");
    write_stream = 1;
    run_edges(6);
    for (int k = 0; k < 48; k++) begin
      index = queue_read(REG_MASK2, k % 6);
      run_until_read(index);
    end
    check(writes_answered - writes_before >= 48,
          $sformatf("writes kept going beside the reads, %0d answered", writes_answered - writes_before));
    drain("case 3");
    read_back(REG_MASK2, "after continuous writes");
    end_case(3);
  endtask

  // case 4: read and complete write on one edge
  task automatic read_meets_write(logic [11:0] addr, int aw_delay, int w_delay, int ar_delay, string what);
    int write_index;
    int read_index;
    logic [31:0] old_value = expected_data(addr);
    logic [31:0] data = random_word();
    run_edges(3);
    $display("[%0d] %s", edge_no, what);
    write_index = queue_write(addr, data, aw_delay, w_delay);
    read_index = queue_read(addr, ar_delay);
    trace_edges = 6;
    run_until_written(write_index);
    run_until_read(read_index);
    check(reads[read_index].take_edge >= writes[write_index].complete_edge &&
          reads[read_index].take_edge < writes[write_index].done_edge && reads[read_index].seen == old_value,
          $sformatf("read of %s taken on edge %0d, write complete on %0d and carried out on %0d, read 0x%08h, old 0x%08h",
                    register_name(addr), reads[read_index].take_edge, writes[write_index].complete_edge,
                    writes[write_index].done_edge, reads[read_index].seen, old_value));
    read_back(addr, "after the write");
  endtask

  task automatic case_read_meets_write();
    start_case(4, "a read address and a complete write on one edge");
    read_meets_write(REG_MASK1, 0, 0, 0, "address, data and read address together");
    read_meets_write(REG_MASK2, 0, 0, 1, "address and data, read address on the next edge");
    read_meets_write(REG_MASK1, 2, 0, 2, "data first, address with the read address");
    read_meets_write(REG_MASK2, 0, 2, 2, "address first, data with the read address");
    drain("case 4");
    end_case(4);
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    check(0, $sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk period %f ns", test_name, period_ns);
    if (test_name != "axil_order") begin
      check(0, $sformatf("unknown test %s", test_name));
      finish_bench();
    end
    start_block();

    // let the block settle, then check the reset values
    run_edges(64);
    read_back(REG_ID, "after reset");
    read_back(REG_MASK1, "reset value");

    // run the cases
    case_write_under_reads();
    case_split_writes();
    case_read_under_writes();
    case_read_meets_write();
    $display("totals: %0d reads, %0d writes", reads_answered, writes_answered);
    finish_bench();
  end

endmodule
