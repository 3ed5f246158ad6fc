// AXI4-Lite slave and control registers
module axil_regs
  import tpmi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 cfg_clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic                 ports_open,

  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  output logic                 ctrl_enable,
  output logic [NUM_TPMI-1:0]  mask1_active,
  output logic [NUM_TPMI-1:0]  mask2_active,

  input  logic [5:0]           status,
  input  logic [31:0]          result_count,
  input  logic [31:0]          drop_count,
  input  logic [31:0]          ue_count
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_COMMIT       = 12'h00C;
  localparam logic [11:0] ADDR_MASK1        = 12'h010;
  localparam logic [11:0] ADDR_MASK2        = 12'h014;
  localparam logic [11:0] ADDR_MASK1_ACTIVE = 12'h018;
  localparam logic [11:0] ADDR_MASK2_ACTIVE = 12'h01C;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h024;
  localparam logic [11:0] ADDR_UE_COUNT     = 12'h028;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [15:0] ID_DEVICE = 16'h5450;
  localparam logic [7:0]  ID_REVISION = 8'h02;
  localparam logic [NUM_TPMI-1:0] ALL_TPMI = '1;

  logic reset_q;

  // revision field, from tie cells that a metal change can rewire
  logic [7:0] revision;

  for (genvar index = 0; index < 8; index++) begin : g_revision
    revision_tie #(
      .VALUE(ID_REVISION[index])
    ) u_tie (
      .value(revision[index])
    );
  end

  always_ff @(posedge cfg_clk) begin
    reset_q <= !rst_sync_n;
  end

  // handshakes
  // The ports close two edges before the slave is cleared. The handshakes take the gated ports,
  // so that nothing is taken in between that the master did not see taken.
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  assign s_axil_awready = awready_q && ports_open;
  assign s_axil_wready = wready_q && ports_open;
  assign s_axil_arready = arready_q && ports_open;
  assign s_axil_bvalid = bvalid_q && ports_open;
  assign s_axil_rvalid = rvalid_q && ports_open;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;

  assign aw_fire = s_axil_awvalid && s_axil_awready;
  assign w_fire = s_axil_wvalid && s_axil_wready;
  assign ar_fire = s_axil_arvalid && s_axil_arready;
  assign b_fire = s_axil_bvalid && s_axil_bready;
  assign r_fire = s_axil_rvalid && s_axil_rready;

  // write address and data, held until both are in
  logic        aw_have_q;
  logic        w_have_q;
  logic [11:0] aw_addr_q;
  logic [NUM_TPMI-1:0] w_data_q;
  logic [3:0]  w_strb_q;

  // only the mask bits are ever stored
  logic unused_wdata;

  assign unused_wdata = ^s_axil_wdata[31:NUM_TPMI];

  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      aw_addr_q <= s_axil_awaddr;
    end
    if (w_fire) begin
      w_data_q <= s_axil_wdata[NUM_TPMI-1:0];
      w_strb_q <= s_axil_wstrb;
    end
  end

  // transaction order
  // A read taken on an edge holds back a complete write, so the read returns the old value and
  // only one response is ever outstanding. Once a read has gone ahead of a complete write, no
  // further read address is taken until that write is done, or a master that keeps arvalid high
  // would hold the write back for ever.
  logic do_write;
  logic aw_have_next;
  logic w_have_next;
  logic bvalid_next;
  logic rvalid_next;
  logic read_ahead_q;
  logic read_ahead_next;

  assign do_write = aw_have_q && w_have_q && !bvalid_q && !rvalid_q && !ar_fire;
  assign aw_have_next = (aw_have_q || aw_fire) && !do_write;
  assign w_have_next = (w_have_q || w_fire) && !do_write;
  assign bvalid_next = do_write || (bvalid_q && !b_fire);
  assign rvalid_next = ar_fire || (rvalid_q && !r_fire);
  assign read_ahead_next = (read_ahead_q || (ar_fire && aw_have_next && w_have_next)) && !do_write;

  // The readies leave reset one edge before the rest of the state, so that the first transfer
  // can come on the fourth edge after cfg_rst_n rises.
  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      aw_have_q <= 1'b0;
      w_have_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_ahead_q <= 1'b0;
      awready_q <= rst_sync_n;
      wready_q <= rst_sync_n;
      arready_q <= rst_sync_n;
    end else begin
      aw_have_q <= aw_have_next;
      w_have_q <= w_have_next;
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      read_ahead_q <= read_ahead_next;
      awready_q <= !aw_have_next && !bvalid_next;
      wready_q <= !w_have_next && !bvalid_next;
      arready_q <= !rvalid_next && !bvalid_next && !read_ahead_next;
    end
  end

  // register writes
  logic                ctrl_enable_q;
  logic [NUM_TPMI-1:0] mask1_shadow_q;
  logic [NUM_TPMI-1:0] mask2_shadow_q;
  logic [NUM_TPMI-1:0] mask1_active_q;
  logic [NUM_TPMI-1:0] mask2_active_q;
  logic [NUM_TPMI-1:0] write_mask;

  // byte enables over the 28 mask bits
  for (genvar bit_index = 0; bit_index < NUM_TPMI; bit_index++) begin : g_write_mask
    assign write_mask[bit_index] = w_strb_q[bit_index / 8];
  end

  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      ctrl_enable_q <= 1'b0;
    end else if (do_write && aw_addr_q == ADDR_CTRL && w_strb_q[0]) begin
      ctrl_enable_q <= w_data_q[0];
    end
  end

  // gate the masks with their writes
  // The gates also open for the reset, which loads all ones.
  logic mask1_clk;
  logic mask2_clk;
  logic active_clk;

  clock_gate u_mask1_gate (
    .clk        (cfg_clk),
    .enable     (reset_q || (do_write && aw_addr_q == ADDR_MASK1)),
    .test_enable(scan_en),
    .gated_clk  (mask1_clk)
  );

  clock_gate u_mask2_gate (
    .clk        (cfg_clk),
    .enable     (reset_q || (do_write && aw_addr_q == ADDR_MASK2)),
    .test_enable(scan_en),
    .gated_clk  (mask2_clk)
  );

  clock_gate u_active_gate (
    .clk        (cfg_clk),
    .enable     (reset_q || (do_write && aw_addr_q == ADDR_COMMIT && w_strb_q[0] && w_data_q[0])),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge mask1_clk) begin
    if (reset_q) begin
      mask1_shadow_q <= ALL_TPMI;
    end else begin
      mask1_shadow_q <= (mask1_shadow_q & ~write_mask) | (w_data_q & write_mask);
    end
  end

  always_ff @(posedge mask2_clk) begin
    if (reset_q) begin
      mask2_shadow_q <= ALL_TPMI;
    end else begin
      mask2_shadow_q <= (mask2_shadow_q & ~write_mask) | (w_data_q & write_mask);
    end
  end

  always_ff @(posedge active_clk) begin
    if (reset_q) begin
      mask1_active_q <= ALL_TPMI;
      mask2_active_q <= ALL_TPMI;
    end else begin
      mask1_active_q <= mask1_shadow_q;
      mask2_active_q <= mask2_shadow_q;
    end
  end

  assign ctrl_enable = ctrl_enable_q;
  assign mask1_active = mask1_active_q;
  assign mask2_active = mask2_active_q;

  // write response
  // A write to an address that is not a writable register gets SLVERR, so that software sees it.
  logic [1:0] bresp_q;
  logic       writable;

  assign writable = aw_addr_q == ADDR_CTRL || aw_addr_q == ADDR_COMMIT || aw_addr_q == ADDR_MASK1 || aw_addr_q == ADDR_MASK2;

  // reset the response codes too, so that no AXI output is unknown after reset
  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      bresp_q <= RESP_OKAY;
    end else if (do_write) begin
      bresp_q <= writable ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axil_bresp = bresp_q;

  // read data, sampled on the edge that takes the address
  logic [31:0] read_value;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  always_comb begin
    read_value = '0;
    case (s_axil_araddr)
      ADDR_ID:           read_value = {ID_DEVICE, revision, 8'(LANES)};
      ADDR_CTRL:         read_value[0] = ctrl_enable_q;
      ADDR_STATUS:       read_value[5:0] = status;
      ADDR_MASK1:        read_value[NUM_TPMI-1:0] = mask1_shadow_q;
      ADDR_MASK2:        read_value[NUM_TPMI-1:0] = mask2_shadow_q;
      ADDR_MASK1_ACTIVE: read_value[NUM_TPMI-1:0] = mask1_active_q;
      ADDR_MASK2_ACTIVE: read_value[NUM_TPMI-1:0] = mask2_active_q;
      ADDR_RESULT_COUNT: read_value = result_count;
      ADDR_DROP_COUNT:   read_value = drop_count;
      ADDR_UE_COUNT:     read_value = ue_count;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_fire) begin
      rdata_q <= read_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      rresp_q <= RESP_OKAY;
    end else if (ar_fire) begin
      rresp_q <= (s_axil_araddr > ADDR_UE_COUNT) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;

endmodule
