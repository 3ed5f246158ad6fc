// Rotator unit testbench
`timescale 1ns / 1ps

module rotator_tb;
  import tpmi_pkg::*;

  localparam int VECTORS = 4096;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;
  logic [7:0] angle = '0;
  logic signed [SAMPLE_BITS-1:0] in_i = '0;
  logic signed [SAMPLE_BITS-1:0] in_q = '0;
  logic signed [ROTATED_BITS-1:0] out_i;
  logic signed [ROTATED_BITS-1:0] out_q;

  rotator dut (.clk, .angle, .in_i, .in_q, .out_i, .out_q);

  real period_ns = 0.678168;
  logic [63:0] vectors [VECTORS];
  int cosine [256];
  int sine [256];
  int checks = 0;
  int failures = 0;
  int applied = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic finish_bench();
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("rotator test failed");
    end
    $finish;
  endtask

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  // rotation as written in the specification
  function automatic void rotate(int a, int i, int q, output int rotated_i, output int rotated_q);
    longint real_part = longint'(i) * cosine[a] - longint'(q) * sine[a] + 1024;
    longint imaginary_part = longint'(i) * sine[a] + longint'(q) * cosine[a] + 1024;
    rotated_i = int'(real_part >>> 11);
    rotated_q = int'(imaginary_part >>> 11);
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    check(0, "watchdog");
    finish_bench();
  end

  initial begin
    int expected_i;
    int expected_q;
    int lost = 0;

    // tables and vectors
    for (int a = 0; a < 256; a++) begin
      cosine[a] = int'($floor(2047.0 * $cos(2.0 * 3.14159265358979323846 * a / 256.0) + 0.5));
      sine[a] = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * a / 256.0) + 0.5));
    end
    $readmemh("tests/cases/rotator.hex", vectors);
    for (int n = 0; n < VECTORS; n++) begin
      rotate(vectors[n][63:56], $signed(vectors[n][55:44]), $signed(vectors[n][43:32]), expected_i, expected_q);
      if (expected_i != $signed(vectors[n][28:16]) || expected_q != $signed(vectors[n][12:0])) lost++;
    end
    check(lost == 0, $sformatf("%0d vectors disagree with the table formula", lost));
    $display("%0d vectors agree with the table formula", VECTORS - lost);

    // one vector a cycle, compared ROTATOR_LATENCY edges later
    for (int n = 0; n < VECTORS + ROTATOR_LATENCY; n++) begin
      @(negedge clk);
      if (n >= ROTATOR_LATENCY) begin
        logic [63:0] v;
        v = vectors[n - ROTATOR_LATENCY];
        check(out_i == $signed(v[28:16]) && out_q == $signed(v[12:0]),
              $sformatf("angle %0d in %0d %0d: out %0d %0d, expected %0d %0d", v[63:56], $signed(v[55:44]),
                        $signed(v[43:32]), out_i, out_q, $signed(v[28:16]), $signed(v[12:0])));
        if (n % 1024 == 0) $display("%0d vectors checked, %0d failed", checks, failures);
      end
      if (n < VECTORS) begin
        angle = vectors[n][63:56];
        in_i = vectors[n][55:44];
        in_q = vectors[n][43:32];
      end
    end

    // a value held for one cycle only must not leak into its neighbours
    @(negedge clk);
    angle = 8'd32;
    in_i = 12'sd1000;
    in_q = -12'sd700;
    @(negedge clk);
    angle = 8'd0;
    in_i = '0;
    in_q = '0;
    repeat (ROTATOR_LATENCY - 1) @(negedge clk);
    rotate(32, 1000, -700, expected_i, expected_q);
    check(out_i == expected_i && out_q == expected_q, "single-cycle vector");
    @(negedge clk);
    check(out_i == 0 && out_q == 0, "zero after a single-cycle vector");
    finish_bench();
  end

endmodule
