// Single-port 256x64 SRAM model
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  logic maybe_write;
  logic write_unknown;

  // An unknown enable or address on a possible write poisons every word.
  assign maybe_write = (ce_in !== 1'b0) && (we_in !== 1'b0);
  assign write_unknown = maybe_write && ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in));

  always_ff @(posedge clk) begin
    if (write_unknown) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
