// Clusterer. Foreground points are labeled at e8-e9 by connected components on
// the range image (clus_label), with their neighbours prefetched from e1 on
// (clus_line). Labeled points update their slot's box in the slot macros
// through a small cache (clus_slot). Column advances, closing, merge notices
// and the box record stream are in clus_close.
module u_clus
  import etamine_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  config_t       cfg,
  input  logic          core_start,

  // point at e1, for the neighbour prefetch
  input  logic          pt_valid,
  input  point_t        pt,

  // column ends from ingest
  input  logic          column_advance,
  input  logic [11:0]   advance_column,

  // point at e8
  input  logic          mix_valid,
  input  point_t        mix_pt,
  input  logic          mix_fg,
  input  logic          mix_no_return,

  // ground frame at e9
  input  logic [15:0]   geom_x,
  input  logic [15:0]   geom_y,
  input  logic [11:0]   geom_z,

  // point at e9
  output logic          clus_valid,
  output logic          clus_emit,
  output logic [6:0]    clus_label,
  output logic          clus_unclustered,
  output point_t        clus_pt,

  // box records
  output logic          box_valid,
  output logic [127:0]  box_data,
  input  logic          box_ready,
  input  logic [4:0]    box_free,

  output logic          closing_done,
  output logic          box_room,
  output logic          count_unclustered
);

  // label stage
  logic               foreground;
  logic               advance;
  logic               phase;
  logic [11:0]        column;
  logic [127:0]       release_slots;
  logic               predecessor_ok;
  logic [2:0]         line_valid;
  logic [2:0][6:0]    line_root;
  logic [2:0][6:0]    line_root_copy;
  logic               labeled;
  logic               allocate;
  logic [6:0]         label;
  logic [3:0]         absorbed;
  logic [3:0][6:0]    candidate_root;
  logic [127:0][6:0]  parent;
  logic [127:0]       free_slots;
  logic [127:0]       last_phase;

  assign foreground = mix_fg && !mix_no_return;

  // only the range gap and the column count are read here
  logic unused_fields;

  assign unused_fields = ^{cfg, pt};

  clus_line u_line (
    .clk            (clk),
    .rst            (rst),
    .clear          (core_start),
    .range_gap      (cfg.range_gap),
    .pt_valid       (pt_valid),
    .pt_beam        (pt.beam),
    .pt_range       (pt.range),
    .column_advance (column_advance),
    .phase          (phase),
    .advance        (advance),
    .point_valid    (mix_valid),
    .point_beam     (mix_pt.beam),
    .point_range    (mix_pt.range),
    .labeled        (labeled),
    .label          (label),
    .absorbed       (absorbed),
    .candidate_root (candidate_root),
    .parent         (parent),
    .predecessor_ok (predecessor_ok),
    .line_valid     (line_valid),
    .line_root      (line_root),
    .line_root_copy (line_root_copy)
  );

  clus_label u_label (
    .clk              (clk),
    .rst              (rst),
    .clear            (core_start),
    .point_valid      (mix_valid),
    .point_foreground (foreground),
    .predecessor_ok   (predecessor_ok),
    .line_valid       (line_valid),
    .line_root        (line_root),
    .line_root_copy   (line_root_copy),
    .advance          (advance),
    .release_slots    (release_slots),
    .phase            (phase),
    .labeled          (labeled),
    .allocate         (allocate),
    .label            (label),
    .absorbed         (absorbed),
    .candidate_root   (candidate_root),
    .parent           (parent),
    .free_slots       (free_slots),
    .last_phase       (last_phase)
  );

  // point at e9
  logic             update_valid;
  logic             update_new;
  logic [3:0]       merge_valid;
  logic [3:0][6:0]  merge_slot;
  logic             merge_phase;
  logic             unclustered;

  assign unclustered = mix_valid && foreground && !labeled;

  always_ff @(posedge clk) begin
    if (rst) begin
      clus_valid <= 1'b0;
      clus_emit <= 1'b0;
      clus_unclustered <= 1'b0;
      count_unclustered <= 1'b0;
      update_valid <= 1'b0;
      merge_valid <= '0;
    end else begin
      clus_valid <= mix_valid;
      clus_emit <= mix_valid && foreground;
      clus_unclustered <= unclustered;
      count_unclustered <= unclustered;
      update_valid <= labeled;
      merge_valid <= absorbed;
    end
  end

  always_ff @(posedge clk) begin
    clus_label <= labeled ? label : 7'd0;
    clus_pt <= mix_pt;
    update_new <= allocate;
    merge_slot <= candidate_root;
    merge_phase <= phase;
  end

  // slot data
  logic [127:0] update_record;
  logic         force_mark;
  logic         force_pending;
  logic         scan_request;
  logic [6:0]   scan_slot;
  logic [8:0]   scan_tag;
  logic         scan_grant;
  logic         scan_valid;
  logic [127:0] scan_record;
  logic [8:0]   scan_tag_out;
  logic         ram_read;
  logic [6:0]   ram_read_slot;
  logic [1:0][63:0] ram_read_data;
  logic         ram_write;
  logic [6:0]   ram_write_slot;
  logic [1:0][63:0] ram_write_data;

  assign update_record = {12'd0, clus_pt.column, 16'd1, geom_z, geom_z, geom_y, geom_y, geom_x, geom_x};

  clus_slot u_slot (
    .clk            (clk),
    .rst            (rst),
    .clear          (core_start),
    .update_valid   (update_valid),
    .update_slot    (clus_label),
    .update_new     (update_new),
    .update_record  (update_record),
    .force_mark     (force_mark),
    .force_pending  (force_pending),
    .scan_request   (scan_request),
    .scan_slot      (scan_slot),
    .scan_tag       (scan_tag),
    .scan_grant     (scan_grant),
    .scan_valid     (scan_valid),
    .scan_record    (scan_record),
    .scan_tag_out   (scan_tag_out),
    .ram_read       (ram_read),
    .ram_read_slot  (ram_read_slot),
    .ram_read_data  (ram_read_data),
    .ram_write      (ram_write),
    .ram_write_slot (ram_write_slot),
    .ram_write_data (ram_write_data)
  );

  // word 0: x and y extents; word 1: z extents, count, first column
  sram_1r1w_128x64 u_clus_ram [1:0] (
    .clk   (clk),
    .ren   (ram_read),
    .raddr (ram_read_slot),
    .rdata (ram_read_data),
    .wen   (ram_write),
    .waddr (ram_write_slot),
    .wdata (ram_write_data)
  );

  clus_close u_close (
    .clk            (clk),
    .rst            (rst),
    .clear          (core_start),
    .columns        (cfg.columns),
    .column_advance (column_advance),
    .advance_column (advance_column),
    .point_count    (mix_valid && foreground),
    .advance        (advance),
    .phase          (phase),
    .column         (column),
    .release_slots  (release_slots),
    .parent         (parent),
    .free_slots     (free_slots),
    .last_phase     (last_phase),
    .merge_valid    (merge_valid),
    .merge_slot     (merge_slot),
    .merge_phase    (merge_phase),
    .force_mark     (force_mark),
    .force_pending  (force_pending),
    .scan_request   (scan_request),
    .scan_slot      (scan_slot),
    .scan_tag       (scan_tag),
    .scan_grant     (scan_grant),
    .scan_valid     (scan_valid),
    .scan_record    (scan_record),
    .scan_tag_in    (scan_tag_out),
    .box_valid      (box_valid),
    .box_data       (box_data),
    .box_ready      (box_ready),
    .box_free       (box_free),
    .closing_done   (closing_done)
  );

  // Merge notices wait in bitmaps and every other record is sent only with
  // room in the box FIFO, so no point in flight needs box room.
  assign box_room = 1'b1;

  // every point is labeled in the cycle after it reaches e8
  property label_every_cycle;
    @(posedge clk) disable iff (rst)
      clus_valid == $past(mix_valid);
  endproperty

  assert property (label_every_cycle)
    else $error("point at e8 not labeled in the next cycle");

  property point_in_label_column;
    @(posedge clk) disable iff (rst || core_start)
      mix_valid |-> (mix_pt.column == column);
  endproperty

  assert property (point_in_label_column)
    else $error("point of column %0d at the label stage of column %0d", mix_pt.column, column);

endmodule
