// Registers of the top: APB side, core side and the crossing between them.
// Each reset is synchronized into both domains, so that either one restarts the
// toggles on both sides together.
module ovf_top_regs #(
  parameter int COEF_SETS = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         test_mode,
  input  logic         scan_en,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // register values
  output logic [3:0]   cam_en,
  output logic [15:0]  prime_limit,
  output logic [15:0]  norm_s,
  output logic [9:0]   w_floor,
  output logic [63:0]  view_x,
  output logic [63:0]  view_y,
  output logic [63:0]  view_z,

  // status
  input  logic [3:0]   sync,
  input  logic [3:0]   lost,
  input  logic         active,
  input  logic         bist_active,

  // configuration bus
  output logic [3:0]   cfg_write,
  output logic [3:0]   cfg_read,
  output logic [3:0]   cfg_commit,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   cfg_pending
);

  // unused input
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // resets
  // The toggle that leaves each side is reset from both pins at once, so a
  // stopped partner clock still sees a reset. Everything else of the
  // crossing takes the partner's reset in step with its own clock, so the
  // registers of that clock that keep their values never sample a
  // half-cleared handshake.
  logic core_reset_n;
  logic apb_reset_n;
  logic core_link_reset_n;
  logic apb_link_reset_n;
  logic core_send_reset_n;
  // also read as a level by u_core_live
  /* verilator lint_off SYNCASYNCNET */
  logic apb_send_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic both_pins_n;

  assign both_pins_n = core_rst_n & apb_presetn;

  ovf_rst_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ovf_rst_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  ovf_rst_step u_core_link_reset (
    .clk           (core_clk),
    .own_rst_n     (core_rst_n),
    .partner_rst_n (apb_presetn),
    .test_mode     (test_mode),
    .rst_out_n     (core_link_reset_n)
  );

  ovf_rst_step u_apb_link_reset (
    .clk           (apb_pclk),
    .own_rst_n     (apb_presetn),
    .partner_rst_n (core_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (apb_link_reset_n)
  );

  ovf_rst_sync u_core_send_reset (
    .clk       (core_clk),
    .rst_in_n  (both_pins_n),
    .test_mode (test_mode),
    .rst_out_n (core_send_reset_n)
  );

  ovf_rst_sync u_apb_send_reset (
    .clk       (apb_pclk),
    .rst_in_n  (both_pins_n),
    .test_mode (test_mode),
    .rst_out_n (apb_send_reset_n)
  );

  // core reset as a level on the APB side
  // The reset synchronizer output falls asynchronously, so it is synchronized
  // again before the access sequence uses it as data.
  logic core_live;

  ovf_sync u_core_live (
    .clk   (apb_pclk),
    .rst_n (apb_reset_n),
    .d     (apb_send_reset_n),
    .q     (core_live)
  );

  // handshake
  logic        req_toggle;
  logic        req_sync;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        ack_sync;
  logic        resp_error;
  logic [31:0] resp_data;

  ovf_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  ovf_sync u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_link_reset_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  ovf_apb_side u_apb_side (
    .clk        (apb_pclk),
    .rst_n      (apb_reset_n),
    .link_rst_n (apb_link_reset_n),
    .send_rst_n (apb_send_reset_n),
    .core_live  (core_live),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_sync   (ack_sync),
    .resp_error (resp_error),
    .resp_data  (resp_data)
  );

  ovf_regs_core #(
    .COEF_SETS (COEF_SETS)
  ) u_regs_core (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .link_rst_n  (core_link_reset_n),
    .send_rst_n  (core_send_reset_n),
    .req_sync    (req_sync),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .resp_error  (resp_error),
    .resp_data   (resp_data),
    .cam_en      (cam_en),
    .prime_limit (prime_limit),
    .norm_s      (norm_s),
    .w_floor     (w_floor),
    .view_x      (view_x),
    .view_y      (view_y),
    .view_z      (view_z),
    .sync        (sync),
    .lost        (lost),
    .active      (active),
    .bist_active (bist_active),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_commit  (cfg_commit),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_pending (cfg_pending)
  );

endmodule
