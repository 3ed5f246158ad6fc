// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  // bits compared on each chain once it is full
  localparam int WINDOW = 128;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic        ch_ready, res_valid;
  logic [63:0] res_data;
  logic        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  logic [1:0]  s_axil_bresp, s_axil_rresp;
  logic [31:0] s_axil_rdata;

  // Both clocks come from the tester at 100 MHz and rise together.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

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
    .res_ready      (1'b0),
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
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  bit [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  bit [15:0] lfsr [CHAINS];

  // next bit of a chain's own maximal-length sequence
  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  // sent bit whose copy leaves the chain after edge k, for a chain of the given length
  function automatic logic expected(int chain, int edge_count, int chain_length, bit invert);
    int index = edge_count - chain_length;
    if (index < 0) return 1'bx;
    return sent[index][chain] ^ invert;
  endfunction

  initial begin
    string chain_file;
    int handle;
    int chain, chain_length, chain_invert;
    automatic int longest = 0;
    int total;
    automatic int failures = 0;

    // read the chains traced from the netlist
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("scan: no +chains=FILE given");
      $finish;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $error("scan: can't read %s", chain_file);
      $finish;
    end
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(handle, "%d %d %d\n", chain, chain_length, chain_invert) != 3 || chain != row) begin
        $error("scan: line %0d of %s is not chain %0d", row + 1, chain_file, row);
        $finish;
      end
      length[row] = chain_length;
      inverting[row] = chain_invert[0];
      if (chain_length > longest) longest = chain_length;
      lfsr[row] = 16'hACE1 ^ 16'(row * 16'h1357);
    end
    $fclose(handle);
    total = longest + WINDOW;
    $display("scan: shifting %0d cycles through %0d chains of up to %0d flops", total, CHAINS, longest);

    // Shift with the input changed and the output sampled at the falling edge, half a period
    // away from the rising edge that moves the chains.
    for (int edge_count = 0; edge_count < total; edge_count++) begin
      @(negedge clk);
      if (edge_count > 0) seen.push_back(scan_out);
      for (int index = 0; index < CHAINS; index++) scan_in[index] = next_bit(index);
      sent.push_back(scan_in);
      if (edge_count % 500 == 0) $display("scan: %0d of %0d cycles", edge_count, total);
    end
    @(negedge clk);
    seen.push_back(scan_out);

    // compare each chain once it is full, and find the length and polarity that it shows
    for (int index = 0; index < CHAINS; index++) begin
      automatic int mismatches = 0;
      automatic int first = length[index];
      automatic int last = length[index] + WINDOW - 1;
      automatic int shown_length = -1;
      bit shown_invert;
      for (int edge_count = first; edge_count <= last; edge_count++) begin
        if (seen[edge_count - 1][index] !== expected(index, edge_count, length[index], inverting[index])) mismatches++;
      end
      for (int trial = 1; trial <= longest + WINDOW / 2 && shown_length < 0; trial++) begin
        for (int invert = 0; invert < 2 && shown_length < 0; invert++) begin
          automatic bit fits = 1;
          for (int edge_count = trial; edge_count < trial + WINDOW / 2 && fits; edge_count++) begin
            if (seen[edge_count - 1][index] !== expected(index, edge_count, trial, invert[0])) fits = 0;
          end
          if (fits) begin
            shown_length = trial;
            shown_invert = invert[0];
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %2d pass  %5d flops, %s", index, length[index],
                 inverting[index] ? "inverting" : "non-inverting");
      end else begin
        failures++;
        if (shown_length > 0)
          $display("scan: chain %2d FAIL  expected %5d flops %s, shows %0d flops %s, %0d of %0d bits wrong", index,
                   length[index], inverting[index] ? "inverting" : "non-inverting", shown_length,
                   shown_invert ? "inverting" : "non-inverting", mismatches, WINDOW);
        else
          $display("scan: chain %2d FAIL  expected %5d flops %s, no length fits, %0d of %0d bits wrong", index,
                   length[index], inverting[index] ? "inverting" : "non-inverting", mismatches, WINDOW);
      end
    end

    if (failures) begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
