// Channel buffer, one 256x64 SRAM
module chan_buf_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // clock the macro only on its accesses
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
