// Column advance, closing and the box record stream. An advance takes effect
// at the label stage after the column's last point; the next cycle takes the
// snapshot of the roots the column did not extend, and the closing sends the
// column's remaining merge notices, its column-end record and one united box
// per closing root. A record is committed only when the box FIFO has room for
// it and for every record on its way, so the box output register never waits.
module clus_close
  import etamine_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic [12:0]        columns,

  // from ingest
  input  logic               column_advance,
  input  logic [11:0]        advance_column,

  // label stage
  input  logic               point_count,
  output logic               advance,
  output logic               phase,
  output logic [11:0]        column,
  output logic [127:0]       release_slots,

  // slot tables
  input  logic [127:0][6:0]  parent,
  input  logic [127:0]       free_slots,
  input  logic [127:0]       last_phase,

  // merges of the previous cycle
  input  logic [3:0]         merge_valid,
  input  logic [3:0][6:0]    merge_slot,
  input  logic               merge_phase,

  // slot store
  output logic               force_mark,
  input  logic               force_pending,
  output logic               scan_request,
  output logic [6:0]         scan_slot,
  output logic [8:0]         scan_tag,
  input  logic               scan_grant,
  input  logic               scan_valid,
  input  logic [127:0]       scan_record,
  input  logic [8:0]         scan_tag_in,

  // box records
  output logic               box_valid,
  output logic [127:0]       box_data,
  input  logic               box_ready,
  input  logic [4:0]         box_free,
  output logic               closing_done
);

  typedef enum logic [1:0] {
    IDLE,
    SNAP,
    DRAIN,
    SCAN
  } state_t;

  state_t state;
  state_t state_next;

  // advance at the label stage
  // Ingest sends an advance only once the previous closing is done, so the
  // closing is idle when it arrives here.
  logic [5:0] advance_delay;

  assign advance = advance_delay[5];

  logic [11:0] closing_column;
  logic [15:0] closing_count;
  logic [15:0] point_total;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      advance_delay <= '0;
      phase <= 1'b0;
      column <= 12'd0;
      point_total <= 16'd0;
    end else begin
      advance_delay <= {advance_delay[4:0], column_advance};
      if (advance) begin
        phase <= !phase;
        column <= ({1'b0, column} == columns - 13'd1) ? 12'd0 : column + 12'd1;
        point_total <= 16'd0;
      end else begin
        point_total <= point_total + {15'd0, point_count};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      closing_column <= column;
      closing_count <= point_total + {15'd0, point_count};
    end
  end

  // snapshot of the closing roots
  logic [127:0] closing_roots;
  logic [127:0] snapshot;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      snapshot[i] = !free_slots[i] && (parent[i] == 7'(i)) && (last_phase[i] == phase);
    end
  end

  // merge notices, one map per column phase, sent when the stream has room
  // The notice on offer keeps its bit until it is sent, and the pick of the
  // next one skips that bit, so the bit is cleared from registers.
  logic [1:0][127:0] notice_map;
  logic [1:0][127:0] notice_pool;
  logic [1:0][6:0]   pick_index;
  logic [1:0]        pick_found;
  logic [1:0]        pick_several;
  logic [127:0]      notice_onehot;
  logic              current_open;
  logic              load_phase;
  logic              notice_valid;
  logic [6:0]        notice_slot;
  logic              notice_phase;
  logic              notice_load;
  logic              notice_send;
  logic              notice_old;

  assign notice_onehot = 128'd1 << notice_slot;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      notice_pool[p] = notice_map[p];
      if (notice_valid && (notice_phase == p[0])) begin
        notice_pool[p] = notice_map[p] & ~notice_onehot;
      end
    end
  end

  generate
    for (genvar p = 0; p < 2; p++) begin : g_notice_pick
      clus_first_set #(
        .WIDTH (128)
      ) u_pick (
        .bits    (notice_pool[p]),
        .index   (pick_index[p]),
        .found   (pick_found[p]),
        .several (pick_several[p])
      );
    end
  endgenerate

  // notices of the old column first; those of the new one wait for the old
  // column's column-end record
  assign current_open = (state == IDLE) || (state == SCAN);
  assign load_phase = pick_found[!phase] ? !phase : phase;
  assign notice_load = (pick_found[!phase] || (current_open && pick_found[phase])) &&
                       (!notice_valid || notice_send);
  assign notice_old = notice_valid && (notice_phase != phase);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      notice_map <= '0;
      notice_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 128; i++) begin
          logic set;
          set = 1'b0;
          for (int a = 0; a < 4; a++) begin
            set = set | (merge_valid[a] && (merge_slot[a] == 7'(i)));
          end
          if (set && (merge_phase == p[0])) begin
            notice_map[p][i] <= 1'b1;
          end else if (notice_send && (notice_phase == p[0]) && (notice_slot == 7'(i))) begin
            notice_map[p][i] <= 1'b0;
          end
        end
      end
      if (notice_load) begin
        notice_valid <= 1'b1;
      end else if (notice_send) begin
        notice_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (notice_load) begin
      notice_slot <= pick_index[load_phase];
      notice_phase <= load_phase;
    end
  end

  // closing scan: roots one at a time, members one a cycle
  // The members of a root are the live slots whose parent it is; they are read
  // through the slot store and united into one box.
  logic         next_valid;
  logic [6:0]   next_root;
  logic [6:0]   root_index;
  logic         root_found;
  logic         root_several;
  logic         root_take;
  logic [127:0] next_members;
  logic [127:0] members;
  logic [6:0]   member_root;
  logic         member_first;
  logic [6:0]   member_index;
  logic         member_found;
  logic         member_several;
  logic         reload;
  logic         scan_issue;
  logic         scan_commit;
  logic         credit;

  clus_first_set #(
    .WIDTH (128)
  ) u_root_pick (
    .bits    (closing_roots),
    .index   (root_index),
    .found   (root_found),
    .several (root_several)
  );

  clus_first_set #(
    .WIDTH (128)
  ) u_member_pick (
    .bits    (members),
    .index   (member_index),
    .found   (member_found),
    .several (member_several)
  );

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      next_members[i] = !free_slots[i] && (parent[i] == next_root);
    end
  end

  logic unused_counts;

  assign unused_counts = ^{pick_several, root_several};

  // A read that finishes a root commits its box record.
  assign scan_request = (state == SCAN) && !force_pending && member_found && (member_several || credit);
  assign scan_slot = member_index;
  assign scan_tag = {member_first, !member_several, member_root};
  assign scan_issue = scan_request && scan_grant;
  assign scan_commit = scan_issue && !member_several;
  assign reload = next_valid && (!member_found || scan_commit);
  assign root_take = root_found && (!next_valid || reload) && ((state == DRAIN) || (state == SCAN));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      closing_roots <= '0;
      next_valid <= 1'b0;
      members <= '0;
      release_slots <= '0;
    end else begin
      if (state == SNAP) begin
        closing_roots <= snapshot;
      end else if (root_take) begin
        closing_roots[root_index] <= 1'b0;
      end
      if (root_take) begin
        next_valid <= 1'b1;
      end else if (reload) begin
        next_valid <= 1'b0;
      end
      if (reload) begin
        members <= next_members;
      end else if (scan_issue) begin
        members[member_index] <= 1'b0;
      end
      if (advance) begin
        release_slots <= '0;
      end else if (reload) begin
        release_slots <= release_slots | next_members;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (root_take) begin
      next_root <= root_index;
    end
    if (reload) begin
      member_root <= next_root;
      member_first <= 1'b1;
    end else if (scan_issue) begin
      member_first <= 1'b0;
    end
  end

  // scan reads in flight and the union of a root's members
  logic [1:0]   read_valid;
  logic [1:0]   read_last;
  logic         union_done;
  logic [127:0] union_record;
  logic [6:0]   union_root;
  logic [127:0] united;

  clus_union u_members (
    .compare_first  (1'b1),
    .closing_column (closing_column),
    .first_record   (union_record),
    .second_record  (scan_record),
    .union_record   (united)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_valid <= 2'd0;
      read_last <= 2'd0;
      union_done <= 1'b0;
    end else begin
      read_valid[0] <= scan_issue;
      read_last[0] <= scan_commit;
      read_valid[1] <= read_valid[0];
      read_last[1] <= read_last[0];
      union_done <= scan_valid && scan_tag_in[7];
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      union_record <= scan_tag_in[8] ? scan_record : united;
      union_root <= scan_tag_in[6:0];
    end
  end

  // credit for one more record in the box FIFO
  logic [2:0] records_owed;

  assign records_owed = {2'd0, box_valid} + {2'd0, read_last[0]} + {2'd0, read_last[1]} +
                        {2'd0, union_done};
  assign credit = {2'd0, records_owed} < box_free;

  // closing sequence
  logic drained;
  logic column_end_send;
  logic scan_done;

  assign drained = notice_map[!phase] == 128'd0;
  assign column_end_send = (state == DRAIN) && drained && !union_done && credit;
  assign notice_send = notice_valid && !union_done && !column_end_send && !scan_commit && credit;
  assign scan_done = (state == SCAN) && (closing_roots == 128'd0) && !next_valid && !member_found &&
                     !read_valid[0] && !read_valid[1] && !union_done;
  assign force_mark = state == SNAP;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (advance) begin
          state_next = SNAP;
        end
      end
      SNAP: begin
        state_next = DRAIN;
      end
      DRAIN: begin
        if (column_end_send) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (scan_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // box output register
  logic [11:0] notice_column;

  assign notice_column = notice_old ? closing_column : column;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      box_valid <= 1'b0;
    end else begin
      box_valid <= union_done || column_end_send || notice_send;
    end
  end

  always_ff @(posedge clk) begin
    if (union_done) begin
      box_data <= {BOX_CLOSED, 3'd0, union_record[115:104], union_root, union_record[103:0]};
    end else if (column_end_send) begin
      box_data <= {BOX_COLUMN_END, 98'd0, closing_count, closing_column};
    end else if (notice_send) begin
      box_data <= {BOX_MERGE, 100'd0, notice_column, parent[notice_slot], notice_slot};
    end
  end

  // a column waiting for its closing; ingest samples this in the cycle its
  // advance pulse is out, so the pulse clears it at once
  logic closing_open;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      closing_open <= 1'b0;
    end else if (column_advance) begin
      closing_open <= 1'b1;
    end else if (scan_done) begin
      closing_open <= 1'b0;
    end
  end

  assign closing_done = !closing_open && !column_advance;

  // invariants
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!box_valid || box_ready)
        else $error("box record waits with the FIFO full");
      assert (!advance || (state == IDLE))
        else $error("column advance while the previous closing runs");
      assert (!(column_advance && closing_open))
        else $error("column advance before the previous closing is done");
      assert (scan_valid == read_valid[1])
        else $error("scan data out of step with its reads");
      if (advance) begin
        for (int i = 0; i < 128; i++) begin
          assert (free_slots[i] || release_slots[i] || !release_slots[parent[i]])
            else $error("slot %0d stays live under closed root %0d", i, parent[i]);
        end
      end
      for (int a = 0; a < 4; a++) begin
        assert (!merge_valid[a] || !notice_map[merge_phase][merge_slot[a]] ||
                ((a > 0) && merge_valid[0] && (merge_slot[0] == merge_slot[a])) ||
                ((a > 1) && merge_valid[1] && (merge_slot[1] == merge_slot[a])) ||
                ((a > 2) && merge_valid[2] && (merge_slot[2] == merge_slot[a])))
          else $error("slot %0d absorbed twice in one column", merge_slot[a]);
      end
      if (box_valid) begin
        case (box_data[127:126])
          BOX_CLOSED: begin
            assert (box_data[125:123] == 3'd0)
              else $error("closed box with unused bits set");
          end
          BOX_MERGE: begin
            assert ((box_data[125:26] == '0) && (box_data[13:7] != box_data[6:0]))
              else $error("malformed merge notice");
          end
          BOX_COLUMN_END: begin
            assert (box_data[125:28] == '0)
              else $error("column-end record with unused bits set");
          end
          default: begin
            assert (1'b0)
              else $error("box record of unknown kind");
          end
        endcase
      end
    end
  end

  // the advance is the one ingest sent six cycles earlier
  property advance_column_matches;
    @(posedge clk) disable iff (rst || clear)
      advance |-> ($past(advance_column, 6) == column);
  endproperty

  assert property (advance_column_matches)
    else $error("advance of column %0d seen at column %0d", $past(advance_column, 6), column);

endmodule
