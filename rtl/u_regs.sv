// Register file and the only crossings between hclk and clk_core. Every
// request and acknowledge is a level through a two-flop synchroniser; the
// shadows, the mailbox word and the status snapshot are held stable by their
// owning side while the other side copies them.
module u_regs
  import etamine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // control of the units
  output config_t     cfg,
  output logic        core_start,
  output logic        core_run,
  output logic        cfg_load,
  output logic        commit_pending,

  // geometry RAM write port
  output logic        geom_wr_valid,
  output logic [6:0]  geom_wr_beam,
  output logic [63:0] geom_wr_data,
  input  logic        geom_wr_ready,

  // status of the units
  input  logic        count_point,
  input  logic        count_fg,
  input  logic        count_unclustered,
  input  logic        count_order_error,
  input  logic        count_axi_error,
  input  logic        axi_idle,
  input  logic        ingest_idle,
  input  logic        start_ready,
  input  logic        boundary_hold,
  input  logic [11:0] firing_column
);

  // hclk side of the crossings
  logic        commit_req;
  logic        commit_ack_sync;
  logic        shadow_enable;
  config_t     shadow_cfg;
  logic        geom_req;
  logic        geom_ack_sync;
  logic [6:0]  geom_beam_host;
  logic [63:0] geom_word_host;
  logic        status_req;
  logic        status_ack_sync;
  logic        host_reset_flag;
  logic        core_reset_sync;

  // clk_core side of the crossings
  logic        commit_req_sync;
  logic        commit_ack;
  logic        geom_req_sync;
  logic        geom_ack;
  logic        status_req_sync;
  logic        status_ack;
  logic        host_reset_sync;
  logic        core_reset_flag;
  logic        snap_enabled;
  logic        snap_idle;
  logic [31:0] snap_points;
  logic [31:0] snap_fg_points;
  logic [31:0] snap_unclustered;
  logic [31:0] snap_order_errors;
  logic [31:0] snap_axi_errors;
  logic [11:0] snap_column;
  logic [2:0]  snap_events;

  // Only haddr[7:2] is decoded, htrans[1] tells a transfer from IDLE and BUSY,
  // and hburst and hprot carry nothing this slave uses.
  logic        unused_ahb;
  assign unused_ahb = ^{ahb_haddr[31:8], ahb_haddr[1:0], ahb_htrans[0], ahb_hburst, ahb_hprot};

  regs_host u_host (
    .hclk              (hclk),
    .hrst              (hrst),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[7:2]),
    .ahb_transfer      (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .commit_req        (commit_req),
    .commit_ack_sync   (commit_ack_sync),
    .shadow_enable     (shadow_enable),
    .shadow_cfg        (shadow_cfg),
    .geom_req          (geom_req),
    .geom_ack_sync     (geom_ack_sync),
    .geom_beam         (geom_beam_host),
    .geom_word         (geom_word_host),
    .status_req        (status_req),
    .status_ack_sync   (status_ack_sync),
    .snap_enabled      (snap_enabled),
    .snap_idle         (snap_idle),
    .snap_points       (snap_points),
    .snap_fg_points    (snap_fg_points),
    .snap_unclustered  (snap_unclustered),
    .snap_order_errors (snap_order_errors),
    .snap_axi_errors   (snap_axi_errors),
    .snap_column       (snap_column),
    .snap_events       (snap_events),
    .host_reset_flag   (host_reset_flag),
    .core_reset_sync   (core_reset_sync)
  );

  // into clk_core
  sync_2ff u_sync_commit_req (
    .clk (clk),
    .rst (rst),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  sync_2ff u_sync_geom_req (
    .clk (clk),
    .rst (rst),
    .d   (geom_req),
    .q   (geom_req_sync)
  );

  sync_2ff u_sync_status_req (
    .clk (clk),
    .rst (rst),
    .d   (status_req),
    .q   (status_req_sync)
  );

  sync_2ff u_sync_host_reset (
    .clk (clk),
    .rst (rst),
    .d   (host_reset_flag),
    .q   (host_reset_sync)
  );

  // into hclk
  sync_2ff u_sync_commit_ack (
    .clk (hclk),
    .rst (hrst),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  sync_2ff u_sync_geom_ack (
    .clk (hclk),
    .rst (hrst),
    .d   (geom_ack),
    .q   (geom_ack_sync)
  );

  sync_2ff u_sync_status_ack (
    .clk (hclk),
    .rst (hrst),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  sync_2ff u_sync_core_reset (
    .clk (hclk),
    .rst (hrst),
    .d   (core_reset_flag),
    .q   (core_reset_sync)
  );

  regs_core u_core (
    .clk               (clk),
    .rst               (rst),
    .commit_req_sync   (commit_req_sync),
    .commit_ack        (commit_ack),
    .shadow_enable     (shadow_enable),
    .shadow_cfg        (shadow_cfg),
    .geom_req_sync     (geom_req_sync),
    .geom_ack          (geom_ack),
    .geom_beam_host    (geom_beam_host),
    .geom_word_host    (geom_word_host),
    .status_req_sync   (status_req_sync),
    .status_ack        (status_ack),
    .snap_enabled      (snap_enabled),
    .snap_idle         (snap_idle),
    .snap_points       (snap_points),
    .snap_fg_points    (snap_fg_points),
    .snap_unclustered  (snap_unclustered),
    .snap_order_errors (snap_order_errors),
    .snap_axi_errors   (snap_axi_errors),
    .snap_column       (snap_column),
    .snap_events       (snap_events),
    .host_reset_sync   (host_reset_sync),
    .core_reset_flag   (core_reset_flag),
    .cfg               (cfg),
    .core_start        (core_start),
    .core_run          (core_run),
    .cfg_load          (cfg_load),
    .commit_pending    (commit_pending),
    .geom_wr_valid     (geom_wr_valid),
    .geom_wr_beam      (geom_wr_beam),
    .geom_wr_data      (geom_wr_data),
    .geom_wr_ready     (geom_wr_ready),
    .count_point       (count_point),
    .count_fg          (count_fg),
    .count_unclustered (count_unclustered),
    .count_order_error (count_order_error),
    .count_axi_error   (count_axi_error),
    .axi_idle          (axi_idle),
    .ingest_idle       (ingest_idle),
    .start_ready       (start_ready),
    .boundary_hold     (boundary_hold),
    .firing_column     (firing_column)
  );

endmodule
