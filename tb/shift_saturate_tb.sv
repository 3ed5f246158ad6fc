// Shift and saturate unit testbench
`timescale 1ns / 1ps

module shift_saturate_tb;
  import tpmi_pkg::*;

  // the clamp of P and the clamp of the SINR, as the TRP score uses them
  localparam int P_IN = 2 * BILINEAR_BITS;
  localparam int P_OUT = 24;
  localparam int SINR_IN = NOISE_BITS + RECIP_MANT_BITS - 8;
  localparam int SINR_OUT = SINR_BITS;
  localparam int RANDOM_VALUES = 200;

  logic [P_IN-1:0] p_value = '0;
  logic [4:0] p_shift = '0;
  logic [P_OUT-1:0] p_result;
  logic [SINR_IN-1:0] sinr_value = '0;
  logic [4:0] sinr_shift = '0;
  logic [SINR_OUT-1:0] sinr_result;

  shift_saturate #(
    .IN_WIDTH (P_IN),
    .OUT_WIDTH(P_OUT)
  ) dut (
    .value (p_value),
    .shift (p_shift),
    .result(p_result)
  );

  shift_saturate #(
    .IN_WIDTH (SINR_IN),
    .OUT_WIDTH(SINR_OUT)
  ) u_sinr (
    .value (sinr_value),
    .shift (sinr_shift),
    .result(sinr_result)
  );

  int checks = 0;
  int failures = 0;
  int clamped = 0;

  task automatic finish_bench();
    $display("%0d checks, %0d failed, %0d clamped", checks, failures, clamped);
    if (failures == 0 && checks > 0 && clamped > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("shift and saturate test failed");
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

  // min(value >> shift, 2^out - 1)
  function automatic longint unsigned limit(longint unsigned value, int shift, int out_width);
    longint unsigned most = (64'd1 << out_width) - 1;
    longint unsigned shifted = value >> shift;
    return shifted > most ? most : shifted;
  endfunction

  task automatic try_p(longint unsigned value, int shift);
    longint unsigned wanted;
    p_value = P_IN'(value);
    p_shift = 5'(shift);
    #1;
    wanted = limit(longint'(p_value), shift, P_OUT);
    if (wanted == (64'd1 << P_OUT) - 1 && (longint'(p_value) >> shift) > wanted) clamped++;
    check(longint'(p_result) == wanted,
          $sformatf("P: S 0x%0h >> %0d gave 0x%0h, expected 0x%0h", p_value, shift, p_result, wanted));
  endtask

  task automatic try_sinr(longint unsigned value, int shift);
    longint unsigned wanted;
    sinr_value = SINR_IN'(value);
    sinr_shift = 5'(shift);
    #1;
    wanted = limit(longint'(sinr_value), shift, SINR_OUT);
    if (wanted == (64'd1 << SINR_OUT) - 1 && (longint'(sinr_value) >> shift) > wanted) clamped++;
    check(longint'(sinr_result) == wanted,
          $sformatf("SINR: Z 0x%0h >> %0d gave 0x%0h, expected 0x%0h", sinr_value, shift, sinr_result, wanted));
  endtask

  // values on both sides of the clamp for one shift, then single bits and random values
  task automatic sweep(bit is_p, int in_width, int out_width, int shift);
    longint unsigned all_ones = (64'd1 << in_width) - 1;
    longint unsigned edge_value = 64'd1 << (out_width + shift);
    longint unsigned values [$];
    values = '{0, all_ones, ((64'd1 << out_width) - 1) << shift, edge_value - 1, edge_value, edge_value + 1,
               edge_value | ((64'd1 << shift) - 1), (edge_value << 1) - 1};
    for (int k = 0; k < in_width; k++) begin
      values.push_back(64'd1 << k);
    end
    for (int n = 0; n < RANDOM_VALUES; n++) begin
      values.push_back({$urandom, $urandom} >> (64 - $urandom_range(1, in_width)));
    end
    foreach (values[n]) begin
      if (is_p) try_p(values[n] & all_ones, shift);
      else try_sinr(values[n] & all_ones, shift);
    end
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // P = min(S >> E, 2^24 - 1), every shift the port can carry
    for (int shift = 0; shift < 32; shift++) begin
      sweep(1'b1, P_IN, P_OUT, shift);
    end
    $display("P: %0d checks, %0d failed, %0d clamped", checks, failures, clamped);

    // the clamp acts from S = 2^(24 + E) exactly
    for (int shift = 0; P_OUT + shift < P_IN; shift++) begin
      try_p(64'd1 << (P_OUT + shift), shift);
      check(p_result == '1, $sformatf("P not clamped for S = 2^%0d, E = %0d", P_OUT + shift, shift));
      try_p((64'd1 << (P_OUT + shift)) - 1, shift);
      check(p_result == '1, $sformatf("P below the clamp for S = 2^%0d - 1, E = %0d", P_OUT + shift, shift));
    end
    $display("P at the clamp edge: %0d checks, %0d failed", checks, failures);

    // sinr = min(Z >> (E_N + 8), 65535), on the bits left after the 8 that are always dropped
    for (int shift = 0; shift < 32; shift++) begin
      sweep(1'b0, SINR_IN, SINR_OUT, shift);
    end
    $display("SINR: %0d checks, %0d failed, %0d clamped", checks, failures, clamped);
    finish_bench();
  end

endmodule
