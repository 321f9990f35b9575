// Etamine-BGS top: reset synchronisers and the eight units
module etamine_bgs
  import etamine_pkg::*;
#(
  parameter int N_COMP = 2
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  // point input
  input  logic         s_axis_pt_tvalid,
  output logic         s_axis_pt_tready,
  input  logic [63:0]  s_axis_pt_tdata,
  input  logic         s_axis_pt_tlast,
  // background memory master, read
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  // background memory master, write
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  // foreground points out
  output logic         m_axis_fg_tvalid,
  input  logic         m_axis_fg_tready,
  output logic [63:0]  m_axis_fg_tdata,
  // boxes, merge notices and column ends out
  output logic         m_axis_box_tvalid,
  input  logic         m_axis_box_tready,
  output logic [127:0] m_axis_box_tdata,
  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,
  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic         core_released;
  logic         host_released;
  logic         rst;
  logic         hrst;

  // control from u_regs
  config_t      cfg;
  logic         core_start;
  logic         core_run;
  logic         cfg_load;
  logic         commit_pending;

  // ingest
  logic         ring_burst_valid;
  logic [1:0]   query_slot;
  logic [6:0]   query_beam;
  logic         ring_rd_en;
  logic [1:0]   ring_rd_slot;
  logic [6:0]   ring_rd_beam;
  logic         geom_rd_en;
  logic [6:0]   geom_rd_beam;
  logic         pt_valid;
  point_t       pt;
  logic         column_advance;
  logic [11:0]  advance_column;
  logic [1:0]   firing_slot;
  logic [11:0]  firing_column;
  logic         boundary_hold;
  logic         ingest_idle;
  logic         start_ready;
  logic         count_point;
  logic         count_order_error;

  // ring and memory master
  logic [127:0] ring_rdata;
  logic         ring_wr_valid;
  logic [1:0]   ring_wr_slot;
  logic [6:0]   ring_wr_beam;
  logic [127:0] ring_wr_record;
  logic         fill_valid;
  logic [1:0]   fill_slot;
  logic [6:0]   fill_beam;
  logic [127:0] fill_record;
  logic         fill_ready;
  logic         wb_read_valid;
  logic [1:0]   wb_read_slot;
  logic [6:0]   wb_read_beam;
  logic         wb_read_ready;
  logic [127:0] wb_read_data;
  logic [3:0]   queue_busy;
  logic         axi_idle;
  logic         count_axi_error;

  // mixture
  logic         mix_valid;
  point_t       mix_pt;
  logic         mix_fg;
  logic         mix_no_return;

  // geometry
  logic         geom_wr_valid;
  logic [6:0]   geom_wr_beam;
  logic [63:0]  geom_wr_data;
  logic         geom_wr_ready;
  logic [15:0]  geom_x;
  logic [15:0]  geom_y;
  logic [11:0]  geom_z;

  // clusters and emitter
  logic         clus_valid;
  logic         clus_emit;
  logic [6:0]   clus_label;
  logic         clus_unclustered;
  point_t       clus_pt;
  logic         box_valid;
  logic [127:0] box_data;
  logic         box_ready;
  logic         closing_done;
  logic         box_room;
  logic         count_unclustered;
  logic [4:0]   fg_free;
  logic [4:0]   box_free;
  logic         count_fg;

  // Each reset asserts at the first edge with its pin low and releases two
  // edges after the pin rises; in test mode the tester drives it directly.
  sync_2ff u_sync_rst_core (
    .clk (clk_core),
    .rst (!rst_n),
    .d   (1'b1),
    .q   (core_released)
  );

  sync_2ff u_sync_rst_host (
    .clk (hclk),
    .rst (!hresetn),
    .d   (1'b1),
    .q   (host_released)
  );

  assign rst = test_mode ? !rst_n : !core_released;
  assign hrst = test_mode ? !hresetn : !host_released;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  logic         unused_top;
  assign unused_top = ^{scan_en, scan_in, cfg_load};

  u_ingest u_ingest (
    .clk               (clk_core),
    .rst               (rst),
    .s_axis_pt_tvalid  (s_axis_pt_tvalid),
    .s_axis_pt_tready  (s_axis_pt_tready),
    .s_axis_pt_tdata   (s_axis_pt_tdata),
    .s_axis_pt_tlast   (s_axis_pt_tlast),
    .core_run          (core_run),
    .core_start        (core_start),
    .commit_pending    (commit_pending),
    .cfg               (cfg),
    .axi_idle          (axi_idle),
    .ring_burst_valid  (ring_burst_valid),
    .query_slot        (query_slot),
    .query_beam        (query_beam),
    .fg_free           (fg_free),
    .box_room          (box_room),
    .closing_done      (closing_done),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_slot      (ring_rd_slot),
    .ring_rd_beam      (ring_rd_beam),
    .geom_rd_en        (geom_rd_en),
    .geom_rd_beam      (geom_rd_beam),
    .pt_valid          (pt_valid),
    .pt                (pt),
    .column_advance    (column_advance),
    .advance_column    (advance_column),
    .firing_slot       (firing_slot),
    .firing_column     (firing_column),
    .boundary_hold     (boundary_hold),
    .ingest_idle       (ingest_idle),
    .start_ready       (start_ready),
    .count_point       (count_point),
    .count_order_error (count_order_error)
  );

  u_geom u_geom (
    .clk           (clk_core),
    .rst           (rst),
    .geom_rd_en    (geom_rd_en),
    .geom_rd_beam  (geom_rd_beam),
    .pt_valid      (pt_valid),
    .pt            (pt),
    .geom_wr_valid (geom_wr_valid),
    .geom_wr_beam  (geom_wr_beam),
    .geom_wr_data  (geom_wr_data),
    .geom_wr_ready (geom_wr_ready),
    .geom_x        (geom_x),
    .geom_y        (geom_y),
    .geom_z        (geom_z)
  );

  u_ring u_ring (
    .clk              (clk_core),
    .rst              (rst),
    .core_start       (core_start),
    .ring_rd_en       (ring_rd_en),
    .ring_rd_slot     (ring_rd_slot),
    .ring_rd_beam     (ring_rd_beam),
    .ring_rdata       (ring_rdata),
    .query_slot       (query_slot),
    .query_beam       (query_beam),
    .ring_burst_valid (ring_burst_valid),
    .ring_wr_valid    (ring_wr_valid),
    .ring_wr_slot     (ring_wr_slot),
    .ring_wr_beam     (ring_wr_beam),
    .ring_wr_record   (ring_wr_record),
    .column_advance   (column_advance),
    .firing_slot      (firing_slot),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_beam        (fill_beam),
    .fill_record      (fill_record),
    .fill_ready       (fill_ready),
    .wb_read_valid    (wb_read_valid),
    .wb_read_slot     (wb_read_slot),
    .wb_read_beam     (wb_read_beam),
    .wb_read_ready    (wb_read_ready),
    .wb_read_data     (wb_read_data),
    .queue_busy       (queue_busy)
  );

  u_axi u_axi (
    .clk             (clk_core),
    .rst             (rst),
    .cfg             (cfg),
    .core_run        (core_run),
    .core_start      (core_start),
    .column_advance  (column_advance),
    .advance_column  (advance_column),
    .firing_slot     (firing_slot),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .queue_busy      (queue_busy),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_beam       (fill_beam),
    .fill_record     (fill_record),
    .fill_ready      (fill_ready),
    .wb_read_valid   (wb_read_valid),
    .wb_read_slot    (wb_read_slot),
    .wb_read_beam    (wb_read_beam),
    .wb_read_ready   (wb_read_ready),
    .wb_read_data    (wb_read_data),
    .axi_idle        (axi_idle),
    .count_axi_error (count_axi_error)
  );

  u_mix #(
    .N_COMP (N_COMP)
  ) u_mix (
    .clk            (clk_core),
    .rst            (rst),
    .cfg            (cfg),
    .core_start     (core_start),
    .column_advance (column_advance),
    .pt_valid       (pt_valid),
    .pt             (pt),
    .ring_rdata     (ring_rdata),
    .mix_valid      (mix_valid),
    .mix_pt         (mix_pt),
    .mix_fg         (mix_fg),
    .mix_no_return  (mix_no_return),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_slot   (ring_wr_slot),
    .ring_wr_beam   (ring_wr_beam),
    .ring_wr_record (ring_wr_record)
  );

  u_clus u_clus (
    .clk               (clk_core),
    .rst               (rst),
    .cfg               (cfg),
    .core_start        (core_start),
    .pt_valid          (pt_valid),
    .pt                (pt),
    .mix_valid         (mix_valid),
    .mix_pt            (mix_pt),
    .mix_fg            (mix_fg),
    .mix_no_return     (mix_no_return),
    .column_advance    (column_advance),
    .advance_column    (advance_column),
    .geom_x            (geom_x),
    .geom_y            (geom_y),
    .geom_z            (geom_z),
    .clus_valid        (clus_valid),
    .clus_emit         (clus_emit),
    .clus_label        (clus_label),
    .clus_unclustered  (clus_unclustered),
    .clus_pt           (clus_pt),
    .box_valid         (box_valid),
    .box_data          (box_data),
    .box_ready         (box_ready),
    .box_free          (box_free),
    .closing_done      (closing_done),
    .box_room          (box_room),
    .count_unclustered (count_unclustered)
  );

  u_emit u_emit (
    .clk               (clk_core),
    .rst               (rst),
    .clus_valid        (clus_valid),
    .clus_emit         (clus_emit),
    .clus_label        (clus_label),
    .clus_unclustered  (clus_unclustered),
    .clus_pt           (clus_pt),
    .geom_x            (geom_x),
    .geom_y            (geom_y),
    .geom_z            (geom_z),
    .box_valid         (box_valid),
    .box_data          (box_data),
    .box_ready         (box_ready),
    .m_axis_fg_tvalid  (m_axis_fg_tvalid),
    .m_axis_fg_tready  (m_axis_fg_tready),
    .m_axis_fg_tdata   (m_axis_fg_tdata),
    .m_axis_box_tvalid (m_axis_box_tvalid),
    .m_axis_box_tready (m_axis_box_tready),
    .m_axis_box_tdata  (m_axis_box_tdata),
    .fg_free           (fg_free),
    .box_free          (box_free),
    .count_fg          (count_fg)
  );

  u_regs u_regs (
    .clk               (clk_core),
    .rst               (rst),
    .hclk              (hclk),
    .hrst              (hrst),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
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
