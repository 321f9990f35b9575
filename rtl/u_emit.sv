// Emitter. A foreground point at e9 is packed with its ground-frame position
// and enters the point FIFO, whose output register (loaded at e10) drives
// m_axis_fg; box records from the clusterer enter the box FIFO driving
// m_axis_box. Ingest holds the input while the point FIFO lacks room for the
// points in flight, so a point is never refused here.
module u_emit
  import etamine_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // point at e9
  input  logic          clus_valid,
  input  logic          clus_emit,
  input  logic [6:0]    clus_label,
  input  logic          clus_unclustered,
  input  point_t        clus_pt,
  input  logic [15:0]   geom_x,
  input  logic [15:0]   geom_y,
  input  logic [11:0]   geom_z,

  // box records
  input  logic          box_valid,
  input  logic [127:0]  box_data,
  output logic          box_ready,

  // streams
  output logic          m_axis_fg_tvalid,
  input  logic          m_axis_fg_tready,
  output logic [63:0]   m_axis_fg_tdata,
  output logic          m_axis_box_tvalid,
  input  logic          m_axis_box_tready,
  output logic [127:0]  m_axis_box_tdata,

  output logic [4:0]    fg_free,
  output logic [4:0]    box_free,
  output logic          count_fg
);

  // labeled point word
  logic        point_push;
  logic        point_ready;
  logic [63:0] point_word;

  assign point_push = clus_valid && clus_emit;
  assign point_word = {clus_pt.column[1:0], clus_pt.ret, clus_pt.intensity, clus_unclustered,
                       clus_label, geom_z, geom_y, geom_x};

  stream_fifo #(
    .WIDTH (64),
    .DEPTH (16)
  ) u_point_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (point_push),
    .in_data   (point_word),
    .in_ready  (point_ready),
    .out_valid (m_axis_fg_tvalid),
    .out_data  (m_axis_fg_tdata),
    .out_ready (m_axis_fg_tready),
    .free      (fg_free),
    .popped    (count_fg)
  );

  logic box_popped;

  stream_fifo #(
    .WIDTH (128),
    .DEPTH (16)
  ) u_box_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (box_valid),
    .in_data   (box_data),
    .in_ready  (box_ready),
    .out_valid (m_axis_box_tvalid),
    .out_data  (m_axis_box_tdata),
    .out_ready (m_axis_box_tready),
    .free      (box_free),
    .popped    (box_popped)
  );

  logic unused_fields;

  assign unused_fields = ^{box_popped, clus_pt};

  // no point is lost
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!point_push || point_ready)
        else $error("foreground point arrived with the point FIFO full");
    end
  end

endmodule
