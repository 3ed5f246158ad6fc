// Lane table of the panel 2 terms
module local_table #(
  parameter int ENTRIES = 7,
  parameter int DATA_BITS = 45,
  localparam int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  load_valid,
  input  logic                  load_bank,
  input  logic [INDEX_BITS-1:0] load_index,
  input  logic [DATA_BITS-1:0]  load_data,
  input  logic                  read_bank,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [DATA_BITS-1:0]  read_data
);

  logic [DATA_BITS-1:0] entry [2][ENTRIES];
  logic [DATA_BITS-1:0] bank_data [2];

  // One copy register per bank takes the load bus, so the bus and each copy drive few loads. The
  // extra cycle also keeps a write to a bank clear of the last read of its previous subband.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                  copy_valid_q;
    logic [INDEX_BITS-1:0] copy_index_q;
    logic [DATA_BITS-1:0]  copy_data_q;
    logic                  copy_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        copy_valid_q <= 1'b0;
      end else begin
        copy_valid_q <= load_valid && (load_bank == 1'(b));
      end
    end

    // load the copy registers
    clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (load_valid && (load_bank == 1'(b))),
      .test_enable(scan_en),
      .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_index_q <= load_index;
      copy_data_q <= load_data;
    end

    // write the entry
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                 entry_clk;
      logic [DATA_BITS-1:0] data_q;

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (copy_valid_q && (copy_index_q == INDEX_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= copy_data_q;
      end

      assign entry[b][e] = data_q;
    end

    // select the entry
    always_comb begin
      bank_data[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (read_index == INDEX_BITS'(e)) begin
          bank_data[b] = entry[b][e];
        end
      end
    end
  end

  assign read_data = read_bank ? bank_data[1] : bank_data[0];

endmodule
