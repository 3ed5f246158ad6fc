// Gated macro clock assertions
`timescale 1ns / 1ps

// time of the latest clk edge on which any macro clock ran
package macro_clock_activity;
  realtime last_run_time = 0.0;
endpackage

module macro_pin_check #(
  parameter string PIN = "clk",
  parameter string ENABLE = "ce",
  parameter string SELECT = "ce_in",
  parameter int ERROR_LIMIT = 4
) (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic pin,
  input  logic select,
  output int   checked,
  output int   ran,
  output int   failed
);

  logic low_seen = 1'b0;
  logic enable_low;
  logic test_low;
  logic select_low;
  logic edge_due = 1'b0;
  logic edge_enable;
  logic edge_test;
  logic edge_open;
  logic edge_select;
  bit high_ok;
  bit held_ok;
  bit selected_ok;
  bit missing_ok;
  bit extra_ok;
  bit single_ok;
  bit timing_ok;
  realtime clk_rise_time = 0.0;
  realtime clk_fall_time = 0.0;
  realtime pin_rise_time = 0.0;
  int rises = 0;
  int rises_low = 0;
  int checks = 0;
  int runs = 0;
  int failures = 0;

  assign checked = checks;
  assign ran = runs;
  assign failed = failures;

  // Sample the enables while clk is low, as the gate latch does. In a zero-delay run the enables
  // change in the same time step as the clk edge, so a sample taken at the edge would race them.
  always @(clk or enable or test_enable or select) begin
    if (!clk) begin
      low_seen = 1'b1;
      enable_low = enable;
      test_low = test_enable;
      select_low = select;
    end
  end

  // hold the samples for the edge
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    edge_due = low_seen;
    edge_enable = enable_low;
    edge_test = test_low;
    edge_open = enable_low || test_low;
    edge_select = select_low;
  end

  // Count every rise of the pin. A rise while clk is high, with the enable 0 at the edge and 1 now,
  // means that the gate passed the new enable, which in silicon is a clipped pulse after the edge.
  always @(posedge pin) begin
    rises++;
    pin_rise_time = $realtime;
    if (clk !== 1'b1) rises_low++;
    high_ok = clk === 1'b1;
    held_ok = !(high_ok && low_seen && (enable_low || test_low) === 1'b0 && (enable || test_enable) === 1'b1);
    if (failures < ERROR_LIMIT) begin
      assert (high_ok)
      else $error("%m: %s rose at %.3f ns while clk was low", PIN, $realtime);
      assert (held_ok)
      else $error("%m: %s rose at %.3f ns after the clk edge, following %s, which was 0 at the edge", PIN, $realtime,
                  ENABLE);
    end
    if (!(high_ok && held_ok)) failures++;
  end

  // Judge each clk edge after clk has fallen again, once every rise of the pin in that time step has
  // been counted. A rise in the low phase is counted in the next window, so none goes unseen.
  always @(negedge clk) begin
    if (edge_due && (edge_open === 1'b0 || edge_open === 1'b1)) begin
      checks++;
      if (rises > 0) runs++;
      selected_ok = edge_select !== 1'b1 || rises > 0;
      missing_ok = rises > 0 || !edge_open;
      extra_ok = rises == 0 || edge_open;
      single_ok = rises < 2;
      timing_ok = rises != 1 || (rises_low == 0 && pin_rise_time == clk_rise_time);

      // Print the first few failures of a pin alone. A simulator that runs on after an error would
      // otherwise print one for every edge of the run.
      if (failures < ERROR_LIMIT) begin
        assert (selected_ok)
        else $error("%m: %s at 1 on the clk edge at %.3f ns, which did not reach %s", SELECT, clk_rise_time, PIN);
        assert (missing_ok)
        else $error("%m: %s did not rise on the clk edge at %.3f ns, %s %b, test_enable %b", PIN, clk_rise_time,
                    ENABLE, edge_enable, edge_test);
        assert (extra_ok)
        else $error("%m: %s rose on the clk edge at %.3f ns with %s 0 and test_enable 0", PIN, clk_rise_time,
                    ENABLE);
        assert (single_ok)
        else $error("%m: %s rose %0d times between the clk falls at %.3f and %.3f ns", PIN, rises, clk_fall_time,
                    $realtime);
        assert (timing_ok)
        else $error("%m: %s rose at %.3f ns, off the clk edge at %.3f ns", PIN, pin_rise_time, clk_rise_time);
      end
      if (!(selected_ok && missing_ok && extra_ok && single_ok && timing_ok)) failures++;
    end
    if (rises > 0) macro_clock_activity::last_run_time = clk_rise_time;
    edge_due = 1'b0;
    clk_fall_time = $realtime;
    rises = 0;
    rises_low = 0;
  end

endmodule

// Report every macro once no macro clock has run for QUIET edges after running. A line after BENCH
// PASS would fail the run, so the totals are printed while the block is idle, which it is for the
// last 20 edges of every test.
module channel_buffer_clock_check #(
  parameter int QUIET = 16
) (
  input logic clk,
  input logic test_enable,
  input logic ce,
  input logic macro_clk,
  input logic ce_in
);

  int checked;
  int ran;
  int failed;
  realtime run_time_seen = 0.0;
  realtime run_time_reported = 0.0;
  int quiet = 0;

  macro_pin_check #(
    .PIN   ("clk"),
    .ENABLE("ce"),
    .SELECT("ce_in")
  ) u_clk (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (ce),
    .pin        (macro_clk),
    .select     (ce_in),
    .checked    (checked),
    .ran        (ran),
    .failed     (failed)
  );

  // report once the block is idle
  always @(posedge clk) begin
    quiet = macro_clock_activity::last_run_time == run_time_seen ? quiet + 1 : 0;
    run_time_seen = macro_clock_activity::last_run_time;
    if (quiet == QUIET && run_time_seen != run_time_reported) begin
      run_time_reported = run_time_seen;
      $display("%m: clk ran on %0d of %0d edges checked, %0d failed", ran, checked, failed);
    end
  end

endmodule

module accumulator_clock_check #(
  parameter int QUIET = 16
) (
  input logic clk,
  input logic test_enable,
  input logic read_enable,
  input logic write_enable,
  input logic read_clk,
  input logic write_clk,
  input logic ren_in,
  input logic wen_in
);

  int read_checked;
  int read_ran;
  int read_failed;
  int write_checked;
  int write_ran;
  int write_failed;
  realtime run_time_seen = 0.0;
  realtime run_time_reported = 0.0;
  int quiet = 0;

  macro_pin_check #(
    .PIN   ("rclk"),
    .ENABLE("read_enable"),
    .SELECT("ren_in")
  ) u_rclk (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (read_enable),
    .pin        (read_clk),
    .select     (ren_in),
    .checked    (read_checked),
    .ran        (read_ran),
    .failed     (read_failed)
  );

  macro_pin_check #(
    .PIN   ("wclk"),
    .ENABLE("write_enable"),
    .SELECT("wen_in")
  ) u_wclk (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (write_enable),
    .pin        (write_clk),
    .select     (wen_in),
    .checked    (write_checked),
    .ran        (write_ran),
    .failed     (write_failed)
  );

  // report once the block is idle
  always @(posedge clk) begin
    quiet = macro_clock_activity::last_run_time == run_time_seen ? quiet + 1 : 0;
    run_time_seen = macro_clock_activity::last_run_time;
    if (quiet == QUIET && run_time_seen != run_time_reported) begin
      run_time_reported = run_time_seen;
      $display("%m: rclk ran on %0d of %0d edges checked, wclk on %0d of %0d, %0d failed", read_ran, read_checked,
               write_ran, write_checked, read_failed + write_failed);
    end
  end

endmodule

bind chan_buf_ram channel_buffer_clock_check u_clock_check (
  .clk        (clk),
  .test_enable(test_enable),
  .ce         (ce),
  .macro_clk  (u_macro.clk),
  .ce_in      (u_macro.ce_in)
);

bind score_ram accumulator_clock_check u_clock_check (
  .clk         (clk),
  .test_enable (test_enable),
  .read_enable (read_enable),
  .write_enable(write_enable),
  .read_clk    (u_macro.rclk),
  .write_clk   (u_macro.wclk),
  .ren_in      (u_macro.ren_in),
  .wen_in      (u_macro.wen_in)
);
