// Label line and neighbour prefetch. One array holds an entry per beam (label,
// range, set); a beam's entry is committed two beams late, when no later point
// of the column can read the old one, and waits in the pending and current
// registers until then. Each point reads its three entries at e6 and reaches
// the label stage with their roots, mapped and range-checked at e7.
module clus_line (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic [15:0]        range_gap,

  // point at e1
  input  logic               pt_valid,
  input  logic [6:0]         pt_beam,
  input  logic [15:0]        pt_range,
  input  logic               column_advance,

  // label stage, point at e8
  input  logic               phase,
  input  logic               advance,
  input  logic               point_valid,
  input  logic [6:0]         point_beam,
  input  logic [15:0]        point_range,
  input  logic               labeled,
  input  logic [6:0]         label,
  input  logic [3:0]         absorbed,
  input  logic [3:0][6:0]    candidate_root,
  input  logic [127:0][6:0]  parent,

  // candidates of the point at e8
  output logic               predecessor_ok,
  output logic [2:0]         line_valid,
  output logic [2:0][6:0]    line_root,
  output logic [2:0][6:0]    line_root_copy
);

  typedef struct packed {
    logic        set;
    logic [6:0]  label;
    logic [15:0] range;
  } entry_t;

  typedef struct packed {
    logic        phase;
    logic [6:0]  beam;
    logic [15:0] range;
  } stage_t;

  localparam entry_t EMPTY = '0;

  // points from e1 to e7
  // The column phase toggles at every advance; a point of the next column can
  // be at e1 in the cycle of the advance pulse.
  logic   e1_phase;
  logic [7:2]   stage_valid;
  stage_t [7:2] stage;
  stage_t e1_stage;

  assign e1_stage.phase = column_advance ? !e1_phase : e1_phase;
  assign e1_stage.beam = pt_beam;
  assign e1_stage.range = pt_range;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      e1_phase <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (column_advance) begin
        e1_phase <= !e1_phase;
      end
      stage_valid[2] <= pt_valid;
      for (int s = 3; s <= 7; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[2] <= e1_stage;
    for (int s = 3; s <= 7; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  // line array, four banks by beam[1:0]
  logic [6:0]   line_label [128];
  logic [15:0]  line_range [128];
  logic [127:0] line_set;

  // label stage bookkeeping
  logic       current_valid;
  logic [6:0] current_beam;
  logic [6:0] committed;
  entry_t     pending;
  entry_t     current;
  logic       tail_valid;
  logic [6:0] tail_beam;
  entry_t     tail_pending;
  entry_t     tail_current;
  logic       last_valid;
  logic [15:0] last_range;

  entry_t     point_entry;
  logic       new_beam;
  logic       commit;
  logic       current_valid_next;
  logic [6:0] current_beam_next;
  entry_t     pending_next;
  entry_t     current_next;
  logic [6:0] committed_next;

  assign point_entry.set = 1'b1;
  assign point_entry.label = label;
  assign point_entry.range = point_range;

  assign new_beam = point_valid && (!current_valid || (point_beam != current_beam));
  assign commit = new_beam && current_valid;

  always_comb begin
    current_valid_next = current_valid | point_valid;
    current_beam_next = new_beam ? point_beam : current_beam;
    pending_next = pending;
    current_next = current;
    committed_next = committed;
    if (new_beam) begin
      pending_next = (current_valid && (current_beam == point_beam - 7'd1)) ? current : EMPTY;
      current_next = labeled ? point_entry : EMPTY;
    end else if (point_valid && labeled) begin
      current_next = point_entry;
    end
    if (commit) begin
      committed_next = point_beam - 7'd1;
    end
  end

  // array writes: a beam change commits the entries of beams current-1 and current;
  // the cycle after an advance writes the column's last two entries
  logic       write_a;
  logic [6:0] write_a_beam;
  entry_t     write_a_entry;
  logic       write_b;
  logic [6:0] write_b_beam;
  entry_t     write_b_entry;

  always_comb begin
    if (tail_valid) begin
      write_a = tail_beam != 7'd0;
      write_a_beam = tail_beam - 7'd1;
      write_a_entry = tail_pending;
      write_b = 1'b1;
      write_b_beam = tail_beam;
      write_b_entry = tail_current;
    end else begin
      write_a = commit && (current_beam != 7'd0);
      write_a_beam = current_beam - 7'd1;
      write_a_entry = pending;
      write_b = commit && ({1'b0, current_beam} + 8'd2 <= {1'b0, point_beam});
      write_b_beam = current_beam;
      write_b_entry = current;
    end
  end

  // Entries from the last committed one up to two below the new beam are
  // final; at an advance, every entry up to beam 127. Writes win over the clear.
  logic       clear_range;
  logic [7:0] clear_high;
  logic [127:0] clear_mask;

  assign clear_range = advance || commit;
  assign clear_high = advance ? 8'd127 : ({1'b0, point_beam} - 8'd2);

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      clear_mask[k] = clear_range && (7'(k) >= committed) && ($signed(clear_high) >= $signed(8'(k)));
    end
  end

  logic [3:0]      bank_write;
  logic [3:0][4:0] bank_write_row;
  entry_t [3:0]    bank_write_entry;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic hit_a;
      hit_a = write_a && (write_a_beam[1:0] == 2'(j));
      bank_write[j] = hit_a || (write_b && (write_b_beam[1:0] == 2'(j)));
      bank_write_row[j] = hit_a ? write_a_beam[6:2] : write_b_beam[6:2];
      bank_write_entry[j] = hit_a ? write_a_entry : write_b_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 128; k++) begin
      if (bank_write[k % 4] && (bank_write_row[k % 4] == 5'(k / 4))) begin
        line_label[k] <= bank_write_entry[k % 4].label;
        line_range[k] <= bank_write_entry[k % 4].range;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      line_set <= '0;
    end else begin
      for (int k = 0; k < 128; k++) begin
        if (bank_write[k % 4] && (bank_write_row[k % 4] == 5'(k / 4))) begin
          line_set[k] <= bank_write_entry[k % 4].set;
        end else if (clear_mask[k]) begin
          line_set[k] <= 1'b0;
        end
      end
    end
  end

  // label stage registers
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      current_valid <= 1'b0;
      committed <= 7'd0;
      tail_valid <= 1'b0;
      last_valid <= 1'b0;
      pending <= EMPTY;
      current <= EMPTY;
    end else begin
      tail_valid <= advance && current_valid_next;
      if (advance) begin
        current_valid <= 1'b0;
        committed <= 7'd0;
        pending <= EMPTY;
        current <= EMPTY;
        last_valid <= 1'b0;
      end else begin
        current_valid <= current_valid_next;
        committed <= committed_next;
        pending <= pending_next;
        current <= current_next;
        if (point_valid) begin
          last_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    current_beam <= current_beam_next;
    if (point_valid) begin
      last_range <= point_range;
    end
    if (advance) begin
      tail_beam <= current_beam_next;
      tail_pending <= pending_next;
      tail_current <= current_next;
    end
  end

  // e5: beams b-1, b, b+1 and their rows in the four banks, for e6 and e7
  logic [2:0][6:0] early_beam;
  logic [2:0]      early_inside;
  logic [3:0][4:0] early_row;
  logic [2:0][6:0] read_beam;
  logic [2:0]      read_inside;
  logic [3:0][4:0] bank_row;
  logic [2:0][6:0] check_beam;
  logic [2:0]      check_inside;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      logic [7:0] wide;
      wide = {1'b0, stage[5].beam} + 8'(w) - 8'd1;
      early_beam[w] = wide[6:0];
      early_inside[w] = !wide[7];
    end
  end

  // the three beams fall in three different banks
  always_comb begin
    early_row = '0;
    for (int j = 0; j < 4; j++) begin
      for (int w = 0; w < 3; w++) begin
        if (early_beam[w][1:0] == 2'(j)) begin
          early_row[j] = early_beam[w][6:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_beam <= early_beam;
    read_inside <= early_inside;
    bank_row <= early_row;
    check_beam <= read_beam;
    check_inside <= read_inside;
  end

  // e6: read the entries of beams b-1, b, b+1
  logic            read_newer;
  entry_t [3:0]    bank_entry;
  entry_t [2:0]    array_entry;
  entry_t [2:0]    window_next;
  entry_t [2:0]    window;

  assign read_newer = stage[6].phase != phase;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bank_entry[j].set = line_set[{bank_row[j], 2'(j)}];
      bank_entry[j].label = line_label[{bank_row[j], 2'(j)}];
      bank_entry[j].range = line_range[{bank_row[j], 2'(j)}];
    end
    for (int w = 0; w < 3; w++) begin
      array_entry[w] = bank_entry[read_beam[w][1:0]];
    end
  end

  // Same column as the label stage: the array, or the last two entries of the
  // previous column in the cycle before they are written. Next column: the
  // committed entries, the pending ones, empty above the label stage's beam,
  // and the label stage's point if it is labeled now.
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      entry_t same_view;
      entry_t newer_view;
      logic   patch;
      if (tail_valid && (read_beam[w] == tail_beam)) begin
        same_view = tail_current;
      end else if (tail_valid && (tail_beam != 7'd0) && (read_beam[w] == tail_beam - 7'd1)) begin
        same_view = tail_pending;
      end else begin
        same_view = array_entry[w];
      end
      if (!current_valid) begin
        newer_view = EMPTY;
      end else if (read_beam[w] < committed) begin
        newer_view = array_entry[w];
      end else if (read_beam[w] == current_beam) begin
        newer_view = current;
      end else if ((current_beam != 7'd0) && (read_beam[w] == current_beam - 7'd1)) begin
        newer_view = pending;
      end else begin
        newer_view = EMPTY;
      end
      patch = read_newer && point_valid && labeled && (point_beam == read_beam[w]);
      if (!read_inside[w]) begin
        window_next[w] = EMPTY;
      end else if (patch) begin
        window_next[w] = point_entry;
      end else if (read_newer) begin
        window_next[w] = newer_view;
      end else begin
        window_next[w] = same_view;
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // e7: roots, range gap, and the label stage's point for a next-column reader
  logic            check_newer;
  logic [15:0]     predecessor_range;
  logic            predecessor_same;
  logic            predecessor_near;
  logic [2:0]      line_valid_next;
  logic [2:0][6:0] line_root_next;

  assign check_newer = stage[7].phase != phase;
  assign predecessor_range = point_valid ? point_range : last_range;
  assign predecessor_same = (point_valid || last_valid) && !check_newer;

  clus_gap u_predecessor_gap (
    .range_gap (range_gap),
    .first     (stage[7].range),
    .second    (predecessor_range),
    .near    (predecessor_near)
  );

  generate
    for (genvar w = 0; w < 3; w++) begin : g_check
      logic [6:0] raw_root;
      logic       moved;
      logic       gap_ok;
      logic       patch;

      // A root absorbed by the label stage in this cycle is already the survivor.
      assign raw_root = parent[window[w].label];

      always_comb begin
        moved = 1'b0;
        for (int a = 0; a < 4; a++) begin
          moved = moved | (absorbed[a] & (raw_root == candidate_root[a]));
        end
      end

      clus_gap u_gap (
        .range_gap (range_gap),
        .first     (stage[7].range),
        .second    (window[w].range),
        .near    (gap_ok)
      );

      assign patch = check_newer && point_valid && labeled && check_inside[w] &&
                     (point_beam == check_beam[w]);
      assign line_valid_next[w] = patch ? predecessor_near : (window[w].set && gap_ok);
      assign line_root_next[w] = (patch || moved) ? label : raw_root;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      predecessor_ok <= 1'b0;
      line_valid <= '0;
    end else begin
      predecessor_ok <= stage_valid[7] && predecessor_same && predecessor_near;
      line_valid <= stage_valid[7] ? line_valid_next : 3'd0;
    end
  end

  // two equal registers: see clus_label
  always_ff @(posedge clk) begin
    line_root <= line_root_next;
    line_root_copy <= line_root_next;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(point_valid && current_valid) || (point_beam >= current_beam))
        else $error("beam %0d after beam %0d in one column", point_beam, current_beam);
      assert (!(write_a && write_b) || (write_a_beam[1:0] != write_b_beam[1:0]))
        else $error("two line writes to one bank");
      assert (!(tail_valid && commit))
        else $error("line commit in the cycle of the tail write");
    end
  end

  // the point at e7 is the label stage's point of the next cycle
  property aligned_with_label_stage;
    @(posedge clk) disable iff (rst || clear)
      (point_valid == $past(stage_valid[7])) &&
      (!point_valid || ((point_beam == $past(stage[7].beam)) &&
                        (point_range == $past(stage[7].range)) &&
                        ($past(stage[7].phase) == phase)));
  endproperty

  assert property (aligned_with_label_stage)
    else $error("point at e8 differs from the prefetch pipeline");

endmodule
