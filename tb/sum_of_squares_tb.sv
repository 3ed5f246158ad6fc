// Sum of squares unit testbench
`timescale 1ns / 1ps

module sum_of_squares_tb;
  import tpmi_pkg::*;

  // squarer vectors registered, then the merge and the final adder
  localparam int WIDTH = BILINEAR_BITS;
  localparam int OUT = 2 * WIDTH;
  localparam int LATENCY = 2;
  localparam int RANDOM_PAIRS = 2000;
  localparam int WATCHDOG_CYCLES = 100000;

  logic clk = 1'b0;
  logic signed [WIDTH-1:0] x_re = '0;
  logic signed [WIDTH-1:0] x_im = '0;
  logic [OUT-1:0] magnitude;

  sum_of_squares #(
    .WIDTH(WIDTH)
  ) dut (
    .clk      (clk),
    .x_re     (x_re),
    .x_im     (x_im),
    .magnitude(magnitude)
  );

  real period_ns = 0.678168;
  int checks = 0;
  int failures = 0;
  bit driven = 1'b0;
  logic [LATENCY-1:0] pending_valid = '0;
  logic signed [WIDTH-1:0] pending_re [LATENCY];
  logic signed [WIDTH-1:0] pending_im [LATENCY];
  longint full_scale = (longint'(1) << (WIDTH - 1)) - 1;
  longint values [$];
  bit seen [longint];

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
      $error("sum of squares test failed");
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

  // follow the inputs through the two register stages
  always @(posedge clk) begin
    pending_valid <= {pending_valid[LATENCY-2:0], driven};
    for (int k = LATENCY - 1; k > 0; k--) begin
      pending_re[k] <= pending_re[k-1];
      pending_im[k] <= pending_im[k-1];
    end
    pending_re[0] <= x_re;
    pending_im[0] <= x_im;
  end

  // compare every output with the exact sum of the inputs taken LATENCY edges earlier
  always @(negedge clk) begin
    longint re;
    longint im;
    longint unsigned wanted;
    if (pending_valid[LATENCY-1]) begin
      re = pending_re[LATENCY-1];
      im = pending_im[LATENCY-1];
      wanted = longint'(re * re + im * im);
      check(longint'(magnitude) == wanted,
            $sformatf("x_re %0d, x_im %0d: magnitude 0x%0h, expected 0x%0h", re, im, magnitude, wanted));
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    check(0, "watchdog");
    finish_bench();
  end

  task automatic offer(longint re, longint im);
    @(negedge clk);
    x_re = WIDTH'(re);
    x_im = WIDTH'(im);
    driven = 1'b1;
  endtask

  // random value of random length and sign
  function automatic longint random_value();
    int bits = int'($urandom_range(WIDTH - 1));
    longint value = bits == 0 ? 0 : longint'({$urandom, $urandom} >> (64 - bits));
    return $urandom_range(1) ? -value - longint'($urandom_range(1)) : value;
  endfunction

  // add a bit pattern as a signed value
  function automatic void add_pattern(logic signed [WIDTH-1:0] pattern);
    add_value(pattern);
  endfunction

  function automatic void add_value(longint value);
    if (value >= -full_scale - 1 && value <= full_scale && !seen.exists(value)) begin
      seen[value] = 1'b1;
      values.push_back(value);
    end
  endfunction

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // collect powers of two with their neighbours, full scale and bit patterns
    for (int k = 0; k < WIDTH; k++) begin
      longint power;
      power = longint'(1) << k;
      add_value(power);
      add_value(power - 1);
      add_value(power + 1);
      add_value(-power);
      add_value(-power - 1);
      add_value(-power + 1);
    end
    add_value(0);
    add_value(full_scale);
    add_value(-full_scale);
    add_pattern(WIDTH'({32{2'b01}}));
    add_pattern(WIDTH'({32{2'b10}}));
    add_pattern(WIDTH'({16{4'b0011}}));
    add_pattern(WIDTH'({16{4'b1100}}));

    // every extreme value against every other, back to back
    $display("%0d extreme values, every pair", values.size());
    foreach (values[a]) begin
      foreach (values[b]) begin
        offer(values[a], values[b]);
      end
      if (a % 20 == 19) $display("%0d checks, %0d failed", checks, failures);
    end
    $display("extreme pairs: %0d checks, %0d failed", checks, failures);

    // random values at full width, then of random length
    $display("%0d random pairs at full width, %0d of random length", RANDOM_PAIRS, RANDOM_PAIRS);
    for (int n = 0; n < RANDOM_PAIRS; n++) begin
      offer(longint'($urandom), longint'($urandom));
    end
    for (int n = 0; n < RANDOM_PAIRS; n++) begin
      offer(random_value(), random_value());
    end
    repeat (LATENCY + 1) offer(0, 0);
    $display("random pairs: %0d checks, %0d failed", checks, failures);
    finish_bench();
  end

endmodule
