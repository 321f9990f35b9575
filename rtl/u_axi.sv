// Memory master for the background table: the read engine prefetches the
// columns ahead of the firing one into the ring, the write engine writes back
// each column that has stopped firing. Every burst is 16 beats of 16 bytes,
// INCR, one ID, at most four outstanding on each side.
module u_axi
  import etamine_pkg::*;
#(
  parameter int SETTLE = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  config_t      cfg,
  input  logic         core_run,
  input  logic         core_start,

  // column events from ingest
  input  logic         column_advance,
  input  logic [11:0]  advance_column,
  input  logic [1:0]   firing_slot,

  // read address and data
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

  // write address, data and response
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

  // ring
  input  logic [3:0]   queue_busy,
  output logic         fill_valid,
  output logic [1:0]   fill_slot,
  output logic [6:0]   fill_beam,
  output logic [127:0] fill_record,
  input  logic         fill_ready,
  output logic         wb_read_valid,
  output logic [1:0]   wb_read_slot,
  output logic [6:0]   wb_read_beam,
  input  logic         wb_read_ready,
  input  logic [127:0] wb_read_data,

  // status
  output logic         axi_idle,
  output logic         count_axi_error
);

  // fixed burst shape: 16 beats, 16 bytes a beat, INCR
  assign m_axi_arlen = 8'd15;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_awlen = 8'd15;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb = 16'hFFFF;

  logic [31:0] burst_busy;
  logic [11:0] fill_column;
  logic        fill_column_busy;
  logic        read_idle;
  logic        write_idle;
  logic        read_error;
  logic        write_error;

  axi_read u_read (
    .clk              (clk),
    .rst              (rst),
    .core_start       (core_start),
    .core_run         (core_run),
    .cfg              (cfg),
    .column_advance   (column_advance),
    .burst_busy       (burst_busy),
    .fill_column      (fill_column),
    .fill_column_busy (fill_column_busy),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_beam        (fill_beam),
    .fill_record      (fill_record),
    .fill_ready       (fill_ready),
    .read_idle        (read_idle),
    .read_error       (read_error)
  );

  axi_write #(
    .SETTLE (SETTLE)
  ) u_write (
    .clk              (clk),
    .rst              (rst),
    .core_start       (core_start),
    .cfg              (cfg),
    .column_advance   (column_advance),
    .advance_column   (advance_column),
    .firing_slot      (firing_slot),
    .queue_busy       (queue_busy),
    .burst_busy       (burst_busy),
    .fill_column      (fill_column),
    .fill_column_busy (fill_column_busy),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .wb_read_valid    (wb_read_valid),
    .wb_read_slot     (wb_read_slot),
    .wb_read_beam     (wb_read_beam),
    .wb_read_ready    (wb_read_ready),
    .wb_read_data     (wb_read_data),
    .write_idle       (write_idle),
    .write_error      (write_error)
  );

  // error count
  // A read and a write error can come in the same cycle; the second waits.
  logic       error_q;
  logic [2:0] error_backlog;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
      error_backlog <= 3'd0;
    end else begin
      error_q <= read_error || write_error || (error_backlog != 3'd0);
      error_backlog <= error_backlog + {2'd0, read_error && write_error} -
                       {2'd0, (error_backlog != 3'd0) && !(read_error || write_error)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(error_backlog == 3'd7 && read_error && write_error))
        else $error("u_axi: error count backlog overflow");
    end
  end

  assign count_axi_error = error_q;
  assign axi_idle = read_idle && write_idle;

endmodule
