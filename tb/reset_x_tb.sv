// Four-state reset bench
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.678168;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  // clk edges watched after both resets are released
  localparam int WATCH_CYCLES = 64;

  logic clk = 1'b0;
  logic cfg_clk = 1'b1;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        ch_ready, res_valid;
  logic [63:0] res_data;
  logic        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  logic [1:0]  s_axil_bresp, s_axil_rresp;
  logic [31:0] s_axil_rdata;
  logic [15:0] scan_out;

  // cfg_clk rises with every second rising edge of clk, in the same time step, starting with the
  // second. CTRL is then cleared on clk edge 8, the latest that the minimum cfg_rst_n allows, so an
  // rst_n shorter than 8 cycles shows up as an unknown ch_ready.
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // count the rising edges that sample each reset pin low
  int core_low_edges = 0;
  int cfg_low_edges = 0;

  always @(posedge clk) if (!rst_n) core_low_edges++;
  always @(posedge cfg_clk) if (!cfg_rst_n) cfg_low_edges++;

  tpmi_sel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .ch_valid       (1'b0),
    .ch_ready       (ch_ready),
    .ch_data        (192'd0),
    .ch_last        (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  int failures = 0;
  int checks = 0;
  int unknown_count [string];
  real first_unknown [string];

  // count an unknown value under its name
  function automatic void known(string name, logic [63:0] value, int width);
    logic [63:0] mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    checks++;
    if ($isunknown(value & mask)) begin
      failures++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime * 1000.0;
        $display("reset: at %0.0f ps %s is %b", $realtime * 1000.0, name, value[31:0] & mask[31:0]);
      end
      unknown_count[name]++;
    end
  endfunction

  // control outputs of each domain
  function automatic void check_core_ports();
    known("ch_ready", ch_ready, 1);
    known("res_valid", res_valid, 1);
  endfunction

  function automatic void check_cfg_ports();
    known("s_axil_awready", s_axil_awready, 1);
    known("s_axil_wready", s_axil_wready, 1);
    known("s_axil_arready", s_axil_arready, 1);
    known("s_axil_bvalid", s_axil_bvalid, 1);
    known("s_axil_rvalid", s_axil_rvalid, 1);
  endfunction

  // response codes, reset through the slave's register stage
  function automatic void check_responses();
    known("s_axil_bresp", s_axil_bresp, 2);
    known("s_axil_rresp", s_axil_rresp, 2);
  endfunction

  // lane clock gate enables and valid bits
`ifdef GATE
  `include "reset_probes.svh"
`else
  localparam int LANES = 2;
  logic [LANES-1:0] gate_enable;
  logic [LANES-1:0][17:1] lane_valid;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign gate_enable[lane] = dut.g_lane[lane].u_lane.u_clock_gate.enable;
    for (genvar stage = 1; stage <= 17; stage++) begin : g_stage
      assign lane_valid[lane][stage] = dut.g_lane[lane].u_lane.valid_q[stage];
    end
  end
  function automatic void check_probes();
    known("u_search.u_pbuf.bc_valid", dut.u_search.u_pbuf.bc_valid, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      known($sformatf("g_lane[%0d] clock gate enable", lane), gate_enable[lane], 1);
      known($sformatf("g_lane[%0d].valid_q[17:1]", lane), lane_valid[lane], 17);
    end
  endfunction
`endif

  initial begin
    // both resets low from the start, each for its minimum length
    $display("reset: rst_n low for %0d clk cycles, cfg_rst_n for %0d cfg_clk cycles", CORE_RESET_CYCLES,
             CFG_RESET_CYCLES);
    fork
      begin
        #(CORE_RESET_CYCLES * PERIOD_NS) rst_n = 1'b1;
        $display("reset: rst_n released at %0.0f ps after %0d clk edges", $realtime * 1000.0, core_low_edges);
      end
      begin
        #(CFG_RESET_CYCLES * 2 * PERIOD_NS) cfg_rst_n = 1'b1;
        $display("reset: cfg_rst_n released at %0.0f ps after %0d cfg_clk edges", $realtime * 1000.0, cfg_low_edges);
      end
    join_none

    // The reset synchronizers have no reset of their own, so the ready and valid outputs are unknown
    // until the synchronizer of their domain has sampled its pin low on two edges. Each domain is
    // checked a quarter cycle after every clk edge from that second edge on. The lane probes and the
    // AXI response codes are reset through a register stage, so they are checked once their reset is
    // released.
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES + WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      if (core_low_edges >= 2) check_core_ports();
      if (cfg_low_edges >= 2) check_cfg_ports();
      if (cfg_rst_n) check_responses();
      if (rst_n) check_probes();
      if (cycle % 16 == 0) $display("reset: %0d clk cycles checked, %0d unknown values", cycle, failures);
    end

    foreach (unknown_count[name])
      $display("reset: %s unknown at %0d checks, from %0.0f ps", name, unknown_count[name], first_unknown[name]);
    if (failures) begin
      $error("reset: %0d of %0d values unknown after reset", failures, checks);
      $display("RESET X FAIL");
    end else begin
      $display("reset: %0d values known", checks);
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
