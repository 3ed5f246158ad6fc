// Channel buffer enable assertions
`timescale 1ns / 1ps

module buffer_enable_check #(
  parameter int CHANNELS = 4
) (
  input logic                         clk,
  input logic                         reset_n,
  input logic [1:0][CHANNELS-1:0]     ce,
  input logic [1:0][CHANNELS-1:0]     write,
  input logic                         read_en,
  input logic                         read_bank,
  input logic                         search_start
);

  logic armed = 1'b0;
  int checks = 0;
  int reads = 0;
  int writes = 0;

  // arm once reset has been seen
  always @(posedge clk) begin
    if (!reset_n) armed <= 1'b1;
  end

  // A macro may be enabled only to be written or while the search reads its bank.
  always @(posedge clk) begin
    if (armed && reset_n) begin
      checks++;
      for (int bank = 0; bank < 2; bank++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (write[bank][channel]) writes++;
          else if (ce[bank][channel]) reads++;
          assert (!ce[bank][channel] || write[bank][channel] || (read_en && read_bank == 1'(bank)))
          else $error("g_chan_buf[%0d].g_bank[%0d].u_buf enabled at %0t with no write, read enable %b, read bank %0d",
                      channel, bank, $time, read_en, read_bank);
        end
      end
    end
  end

  // report each search
  always @(posedge clk) begin
    if (armed && reset_n && search_start) begin
      $display("channel buffer enables checked on %0d edges, %0d macro reads, %0d macro writes", checks, reads,
               writes);
    end
  end

endmodule

bind tpmi_sel buffer_enable_check #(
  .CHANNELS(4)
) u_buffer_check (
  .clk         (clk),
  .reset_n     (rst_sync_n),
  .ce          ({{g_chan_buf[3].g_bank[1].ce, g_chan_buf[2].g_bank[1].ce, g_chan_buf[1].g_bank[1].ce,
                  g_chan_buf[0].g_bank[1].ce},
                 {g_chan_buf[3].g_bank[0].ce, g_chan_buf[2].g_bank[0].ce, g_chan_buf[1].g_bank[0].ce,
                  g_chan_buf[0].g_bank[0].ce}}),
  .write       (wr_ce),
  .read_en     (buf_rd_en),
  .read_bank   (buf_rd_bank),
  .search_start(ue_start)
);
