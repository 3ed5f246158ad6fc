// Reciprocal unit testbench
`timescale 1ns / 1ps

module reciprocal_tb;
  import tpmi_pkg::*;

  // input register, leading one, normalization and 15 quotient stages
  localparam int LATENCY = 18;
  localparam int RANDOM_VALUES = 6000;
  localparam int IDLE_EDGES = 40;
  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic reset = 1'b0;
  logic in_valid = 1'b0;
  logic [22:0] in_value = '0;
  logic out_valid;
  logic [RECIP_MANT_BITS-1:0] out_mant;
  logic [RECIP_EXP_BITS-1:0] out_exp;

  reciprocal dut (.clk, .reset, .in_valid, .in_value, .out_valid, .out_mant, .out_exp);

  real period_ns = 0.678168;
  int checks = 0;
  int failures = 0;
  int results = 0;
  bit armed = 1'b0;
  logic pending_valid [LATENCY];
  logic [22:0] pending_value [LATENCY];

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
    $display("%0d checks, %0d failed, %0d results", checks, failures, results);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("reciprocal test failed");
    end
    $finish;
  endtask

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) $display("FAIL %s", what);
    end
  endfunction

  // reciprocal as written in the specification
  function automatic void expected(logic [22:0] d, output int mant, output int exponent);
    exponent = 0;
    for (int b = 0; b < 23; b++) begin
      if (d[b]) exponent = b;
    end
    mant = int'((64'd1 << (exponent + 16)) / 64'(d));
    if (mant > 65535) mant = 65535;
  endfunction

  // Compare the outputs with the value taken LATENCY edges earlier, then take the new input. A reset
  // empties the pipe, including the value offered on the edge that samples it.
  always @(negedge clk) begin
    int mant;
    int exponent;
    if (armed) begin
      check(out_valid === pending_valid[LATENCY-1],
            $sformatf("out_valid %b at %0t, expected %b", out_valid, $time, pending_valid[LATENCY-1]));
      if (pending_valid[LATENCY-1] === 1'b1) begin
        expected(pending_value[LATENCY-1], mant, exponent);
        check(int'(out_mant) == mant && int'(out_exp) == exponent,
              $sformatf("D %0d: M %0d E %0d, expected M %0d E %0d", pending_value[LATENCY-1], out_mant, out_exp,
                        mant, exponent));
        results++;
        if (results % 2000 == 0) $display("%0d results checked, %0d failed", results, failures);
      end
    end
  end

  always @(posedge clk) begin
    for (int k = LATENCY - 1; k > 0; k--) begin
      pending_valid[k] <= pending_valid[k-1];
      pending_value[k] <= pending_value[k-1];
    end
    pending_valid[0] <= in_valid && !reset;
    pending_value[0] <= in_value;
    if (reset) begin
      armed <= 1'b1;
      for (int k = 1; k < LATENCY; k++) begin
        pending_valid[k] <= 1'b0;
      end
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    check(0, "watchdog");
    finish_bench();
  end

  task automatic offer(logic valid, logic [22:0] value);
    @(negedge clk);
    in_valid = valid;
    in_value = value;
  endtask

  task automatic idle_for(int edges);
    repeat (edges) offer(1'b0, 23'($urandom));
  endtask

  task automatic apply_reset(int edges);
    @(negedge clk);
    reset = 1'b1;
    in_valid = 1'b1;
    repeat (edges) @(negedge clk);
    reset = 1'b0;
    in_valid = 1'b0;
  endtask

  function automatic logic [22:0] random_value();
    int bits = 1 + int'($urandom_range(22));
    logic [22:0] value = 23'($urandom) & 23'((64'd1 << bits) - 1);
    value[bits-1] = 1'b1;
    return value;
  endfunction

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // idle after reset with junk on the input
    $display("reset, then %0d edges with in_valid at 0", IDLE_EDGES);
    apply_reset(4);
    idle_for(IDLE_EDGES);
    $display("idle after reset: %0d checks, %0d failed", checks, failures);

    // powers of two and their neighbours
    $display("directed values");
    offer(1'b1, 23'd1);
    offer(1'b1, 23'd2);
    offer(1'b1, 23'd3);
    for (int b = 1; b < 23; b++) begin
      offer(1'b1, 23'(64'd1 << b));
      offer(1'b1, 23'((64'd1 << b) - 1));
      offer(1'b1, 23'((64'd1 << b) + 1));
    end
    offer(1'b1, 23'h7f_ffff);
    idle_for(LATENCY + 2);
    $display("directed values checked, %0d results, %0d failed", results, failures);

    // random values and gaps
    $display("%0d random values with gaps", RANDOM_VALUES);
    for (int n = 0; n < RANDOM_VALUES;) begin
      if ($urandom_range(3) == 0) begin
        offer(1'b0, 23'($urandom));
      end else begin
        offer(1'b1, random_value());
        n++;
      end
    end
    idle_for(LATENCY + 2);

    // a reset with the pipe full loses every value in it
    $display("reset with the pipe full");
    repeat (LATENCY) offer(1'b1, random_value());
    apply_reset(2);
    idle_for(IDLE_EDGES);
    repeat (LATENCY / 2) offer(1'b1, random_value());
    apply_reset(1);
    idle_for(IDLE_EDGES);
    $display("reset checks done, %0d results, %0d failed", results, failures);

    // one value after the resets, to show the pipe runs again
    offer(1'b1, 23'd12345);
    idle_for(LATENCY + 2);
    finish_bench();
  end

endmodule
