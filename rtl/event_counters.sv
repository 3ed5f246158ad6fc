// Event counters
module event_counters (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        result_event,
  input  logic        drop_event,
  input  logic        header_event,

  output logic [31:0] result_count,
  output logic [31:0] drop_count,
  output logic [31:0] ue_count
);

  logic reset_q;
  logic result_seen_q;
  logic drop_seen_q;
  logic header_seen_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_sync_n;
  end

  // register the events first, because drop and header events come straight from the stream inputs
  always_ff @(posedge clk) begin
    if (reset_q) begin
      result_seen_q <= 1'b0;
      drop_seen_q <= 1'b0;
      header_seen_q <= 1'b0;
    end else begin
      result_seen_q <= result_event;
      drop_seen_q <= drop_event;
      header_seen_q <= header_event;
    end
  end

  // count one edge after the event, wrapping at 2^32
  // Each counter has a gate of its own, which also opens for the reset.
  logic result_clk;
  logic drop_clk;
  logic ue_clk;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (reset_q || result_seen_q),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  clock_gate u_drop_gate (
    .clk        (clk),
    .enable     (reset_q || drop_seen_q),
    .test_enable(scan_en),
    .gated_clk  (drop_clk)
  );

  clock_gate u_ue_gate (
    .clk        (clk),
    .enable     (reset_q || header_seen_q),
    .test_enable(scan_en),
    .gated_clk  (ue_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset_q) begin
      result_count <= '0;
    end else begin
      result_count <= result_count + 32'd1;
    end
  end

  always_ff @(posedge drop_clk) begin
    if (reset_q) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge ue_clk) begin
    if (reset_q) begin
      ue_count <= '0;
    end else begin
      ue_count <= ue_count + 32'd1;
    end
  end

endmodule
