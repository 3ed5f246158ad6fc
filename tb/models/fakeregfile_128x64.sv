// Two-port 128x64 register file model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  logic write_unknown;
  logic read_unknown;
  logic collision;

  // An unknown enable or address on a possible write poisons every word.
  assign write_unknown = (wen_in !== 1'b0) && ($isunknown(wen_in) || $isunknown(waddr_in));
  assign read_unknown = (ren_in !== 1'b0) && ($isunknown(ren_in) || $isunknown(raddr_in));
  assign collision = (ren_in === 1'b1) && (wen_in === 1'b1) && (raddr_in === waddr_in);

  // write under the bit mask
  always_ff @(posedge wclk) begin
    if (write_unknown) begin
      for (int word = 0; word < 128; word++) begin
        mem[word] <= 'x;
      end
    end else if (wen_in === 1'b1) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index] === 1'b1) begin
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end else if (wmask_in[bit_index] !== 1'b0) begin
          mem[waddr_in][bit_index] <= 1'bx;
        end
      end
    end
  end

  // Read the old word; a word that is written on the same edge reads as X.
  always_ff @(posedge rclk) begin
    if (read_unknown || collision) begin
      rdata_out <= 'x;
    end else if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
