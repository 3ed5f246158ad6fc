// Event counters
module event_counters (
  input  logic        clk,
  input  logic        rst_sync_n,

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
  always_ff @(posedge clk) begin
    if (reset_q) begin
      result_count <= '0;
      drop_count <= '0;
      ue_count <= '0;
    end else begin
      if (result_seen_q) begin
        result_count <= result_count + 32'd1;
      end
      if (drop_seen_q) begin
        drop_count <= drop_count + 32'd1;
      end
      if (header_seen_q) begin
        ue_count <= ue_count + 32'd1;
      end
    end
  end

endmodule
