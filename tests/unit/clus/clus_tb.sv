// Unit test of u_clus and u_emit against a behavioural model of the
// specification's clustering rules. Random scenes of overlapping objects,
// speckle, missing beams and no-returns are driven at e1, e8 and e9 as ingest,
// u_mix and u_geom would; ingest's column-advance and point-credit rules are
// kept. The point stream is compared word for word; box records between two
// column-end records are compared as a multiset (merge notices without their
// surviving root).
`timescale 1ns/1ps

module clus_tb;
  import etamine_pkg::*;

  localparam int SLOTS = 128;
  localparam int BEAMS = 128;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // stimulus
  logic          rst;
  config_t       cfg;
  logic          core_start;
  logic          pt_valid;
  point_t        pt;
  logic          column_advance;
  logic [11:0]   advance_column;
  logic          mix_valid;
  point_t        mix_pt;
  logic          mix_fg;
  logic          mix_no_return;
  logic [15:0]   geom_x;
  logic [15:0]   geom_y;
  logic [11:0]   geom_z;
  logic          fg_tready;
  logic          box_tready;

  // between the units
  logic          clus_valid;
  logic          clus_emit;
  logic [6:0]    clus_label;
  logic          clus_unclustered;
  point_t        clus_pt;
  logic          box_valid;
  logic [127:0]  box_data;
  logic          box_ready;
  logic [4:0]    box_free;
  logic [4:0]    fg_free;
  logic          closing_done;
  logic          box_room;
  logic          count_unclustered;
  logic          count_fg;
  logic          fg_tvalid;
  logic [63:0]   fg_tdata;
  logic          box_tvalid;
  logic [127:0]  box_tdata;

  u_clus u_clus (
    .clk               (clk),
    .rst               (rst),
    .cfg               (cfg),
    .core_start        (core_start),
    .pt_valid          (pt_valid),
    .pt                (pt),
    .column_advance    (column_advance),
    .advance_column    (advance_column),
    .mix_valid         (mix_valid),
    .mix_pt            (mix_pt),
    .mix_fg            (mix_fg),
    .mix_no_return     (mix_no_return),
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
    .clk               (clk),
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
    .m_axis_fg_tvalid  (fg_tvalid),
    .m_axis_fg_tready  (fg_tready),
    .m_axis_fg_tdata   (fg_tdata),
    .m_axis_box_tvalid (box_tvalid),
    .m_axis_box_tready (box_tready),
    .m_axis_box_tdata  (box_tdata),
    .fg_free           (fg_free),
    .box_free          (box_free),
    .count_fg          (count_fg)
  );

  // ------------------------------------------------------------------
  // scene
  typedef struct {
    int beam;
    int ret;
    int range;
    bit fg;
    int x;
    int y;
    int z;
    int intensity;
  } point_s;

  typedef struct {
    int beam_low;
    int beam_high;
    int column_low;
    int column_high;
    int range;
  } blob_s;

  point_s scene [$][$];

  int unsigned seed;
  int passed;
  int failed;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // settings of a scenario
  string name;
  int    columns_per_rotation;
  int    run_columns;
  int    range_gap;
  int    blob_count;
  int    beam_present;
  int    speckle;
  int    no_return;
  int    fg_duty;
  int    box_duty;
  int    idle_percent;
  int    short_columns;
  int    narrow;
  int    mass;

  task automatic build_scene();
    blob_s blobs [$];
    int window_low;
    scene.delete();
    for (int n = 0; n < blob_count; n++) begin
      blob_s blob;
      int width;
      int length;
      width = pick(1, 20);
      length = pick(1, 12);
      blob.beam_low = pick(0, BEAMS - 1);
      blob.beam_high = (blob.beam_low + width > BEAMS - 1) ? BEAMS - 1 : blob.beam_low + width;
      blob.column_low = pick(-4, run_columns - 1);
      blob.column_high = blob.column_low + length;
      blob.range = pick(1000, (20 * range_gap + 1400 > 60000) ? 60000 : 20 * range_gap + 1400);
      blobs.push_back(blob);
    end
    window_low = 0;
    for (int c = 0; c < run_columns; c++) begin
      point_s points [$];
      int last_beam;
      // every third column: one isolated foreground point per beam
      if (mass > 0) begin
        for (int b = 0; b < BEAMS; b++) begin
          point_s p;
          p.beam = b;
          p.ret = 0;
          p.range = 1000 + (b % 2) * 3000 + pick(0, 3) * 10000;
          p.fg = (c % 3) == 0;
          p.x = pick(-32768, 32767);
          p.y = pick(-32768, 32767);
          p.z = pick(-2048, 2047);
          p.intensity = pick(0, 255);
          points.push_back(p);
          if (chance(mass)) begin
            p.ret = 1;
            p.range = p.range + 500;
            p.fg = 1'b0;
            points.push_back(p);
          end
        end
        scene.push_back(points);
        continue;
      end
      last_beam = BEAMS - 1;
      if (short_columns > 0 && chance(short_columns)) begin
        last_beam = pick(0, 6);
      end
      for (int b = 0; b <= last_beam; b++) begin
        int ranges [$];
        bit fgs [$];
        // narrow columns: a window of beams that starts next to the end of
        // the previous column's window, so that a column's first points
        // read the line entries of the previous column's last points
        if (narrow > 0 && (b < window_low || b >= window_low + narrow)) begin
          continue;
        end
        if (!chance(beam_present)) begin
          continue;
        end
        foreach (blobs[n]) begin
          if (blobs[n].beam_low <= b && b <= blobs[n].beam_high &&
              blobs[n].column_low <= c && c <= blobs[n].column_high && ranges.size() < 3) begin
            ranges.push_back(blobs[n].range + pick(-range_gap / 3, range_gap / 3));
            fgs.push_back(!chance(5));
          end
        end
        if (ranges.size() == 0 || chance(10)) begin
          if (chance(no_return)) begin
            ranges.push_back(0);
            fgs.push_back(1'b0);
          end else if (ranges.size() < 3) begin
            ranges.push_back(pick(30000, 60000));
            fgs.push_back(chance(speckle));
          end
        end
        foreach (ranges[r]) begin
          point_s p;
          p.beam = b;
          p.ret = r;
          p.range = ranges[r] < 0 ? 1 : ranges[r];
          if (ranges[r] == 0) begin
            p.range = 0;
          end
          p.fg = fgs[r] && (p.range != 0);
          p.x = pick(-32768, 32767);
          p.y = pick(-32768, 32767);
          p.z = pick(-2048, 2047);
          p.intensity = pick(0, 255);
          points.push_back(p);
        end
      end
      if (narrow > 0) begin
        window_low = window_low + narrow - pick(1, 3);
        if (window_low + narrow > BEAMS) begin
          window_low = 0;
        end
      end
      if (points.size() == 0) begin
        point_s p;
        p.beam = pick(0, BEAMS - 1);
        p.ret = 0;
        p.range = pick(1000, 2000);
        p.fg = 1'b1;
        p.x = 0;
        p.y = 0;
        p.z = 0;
        p.intensity = 0;
        points.push_back(p);
      end
      scene.push_back(points);
    end
  endtask

  // ------------------------------------------------------------------
  // reference: the clustering rules of the specification
  int   slot_parent [SLOTS];
  bit   slot_live [SLOTS];
  bit   slot_closing [SLOTS];
  int   slot_last_column [SLOTS];
  int   slot_first_column [SLOTS];
  int   slot_box [SLOTS][6];
  int   slot_count [SLOTS];
  bit   line_previous_set [BEAMS];
  int   line_previous_label [BEAMS];
  int   line_previous_range [BEAMS];
  bit   line_current_set [BEAMS];
  int   line_current_label [BEAMS];
  int   line_current_range [BEAMS];
  bit   predecessor_set;
  int   predecessor_label;
  int   predecessor_range;
  bit   beam_open;
  int   beam_now;
  bit   beam_label_set;
  int   beam_label;
  int   beam_label_range;
  int   model_column;
  int   column_fg;

  logic [63:0]  expected_fg [$];
  logic [127:0] expected_box [$];
  logic [63:0]  received_fg [$];
  logic [127:0] received_box [$];

  task automatic model_start();
    for (int s = 0; s < SLOTS; s++) begin
      slot_parent[s] = s;
      slot_live[s] = 1'b0;
      slot_closing[s] = 1'b0;
    end
    for (int b = 0; b < BEAMS; b++) begin
      line_previous_set[b] = 1'b0;
      line_current_set[b] = 1'b0;
    end
    predecessor_set = 1'b0;
    beam_open = 1'b0;
    model_column = 0;
    column_fg = 0;
  endtask

  task automatic finish_beam();
    if (beam_open) begin
      line_current_set[beam_now] = beam_label_set;
      line_current_label[beam_now] = beam_label;
      line_current_range[beam_now] = beam_label_range;
      beam_open = 1'b0;
    end
  endtask

  function automatic bit near(int first, int second);
    int difference;
    difference = first - second;
    if (difference < 0) begin
      difference = -difference;
    end
    return difference <= range_gap;
  endfunction

  task automatic model_point(point_s p);
    int roots [$];
    int label;
    bit unclustered;
    if (!beam_open || p.beam != beam_now) begin
      finish_beam();
      beam_open = 1'b1;
      beam_now = p.beam;
      beam_label_set = 1'b0;
    end
    if (!p.fg) begin
      predecessor_set = 1'b0;
      return;
    end
    if (predecessor_set && near(p.range, predecessor_range)) begin
      roots.push_back(slot_parent[predecessor_label]);
    end
    for (int b = p.beam - 1; b <= p.beam + 1; b++) begin
      if (b >= 0 && b < BEAMS && line_previous_set[b] && near(p.range, line_previous_range[b])) begin
        roots.push_back(slot_parent[line_previous_label[b]]);
      end
    end
    unclustered = 1'b0;
    if (roots.size() > 0) begin
      int unique_roots [$];
      unique_roots = roots.unique();
      unique_roots.sort();
      label = unique_roots[0];
      for (int n = 1; n < unique_roots.size(); n++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_live[s] && slot_parent[s] == unique_roots[n]) begin
            slot_parent[s] = label;
          end
        end
        expected_box.push_back({BOX_MERGE, 100'd0, 12'(model_column), 7'(label), 7'(unique_roots[n])});
      end
      if (p.x < slot_box[label][0]) slot_box[label][0] = p.x;
      if (p.x > slot_box[label][1]) slot_box[label][1] = p.x;
      if (p.y < slot_box[label][2]) slot_box[label][2] = p.y;
      if (p.y > slot_box[label][3]) slot_box[label][3] = p.y;
      if (p.z < slot_box[label][4]) slot_box[label][4] = p.z;
      if (p.z > slot_box[label][5]) slot_box[label][5] = p.z;
      if (slot_count[label] < 65535) slot_count[label]++;
      slot_last_column[label] = model_column;
    end else begin
      label = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (!slot_live[s] && !slot_closing[s]) begin
          label = s;
          break;
        end
      end
      if (label < 0) begin
        unclustered = 1'b1;
        label = 0;
      end else begin
        slot_parent[label] = label;
        slot_live[label] = 1'b1;
        slot_closing[label] = 1'b0;
        slot_first_column[label] = model_column;
        slot_last_column[label] = model_column;
        slot_box[label][0] = p.x;
        slot_box[label][1] = p.x;
        slot_box[label][2] = p.y;
        slot_box[label][3] = p.y;
        slot_box[label][4] = p.z;
        slot_box[label][5] = p.z;
        slot_count[label] = 1;
      end
    end
    expected_fg.push_back({2'(model_column), 2'(p.ret), 8'(p.intensity), unclustered, 7'(label),
                           12'(p.z), 16'(p.y), 16'(p.x)});
    column_fg++;
    if (unclustered) begin
      predecessor_set = 1'b0;
    end else begin
      predecessor_set = 1'b1;
      predecessor_label = label;
      predecessor_range = p.range;
      beam_label_set = 1'b1;
      beam_label = label;
      beam_label_range = p.range;
    end
  endtask

  task automatic model_advance();
    finish_beam();
    expected_box.push_back({BOX_COLUMN_END, 98'd0, 16'(column_fg), 12'(model_column)});
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_closing[s]) begin
        slot_closing[s] = 1'b0;
        slot_live[s] = 1'b0;
      end
    end
    for (int root = 0; root < SLOTS; root++) begin
      int box [6];
      int count;
      int first;
      int furthest;
      if (!slot_live[root] || slot_parent[root] != root || slot_last_column[root] == model_column) begin
        continue;
      end
      box = '{32767, -32768, 32767, -32768, 2047, -2048};
      count = 0;
      furthest = -1;
      first = 0;
      for (int s = 0; s < SLOTS; s++) begin
        int age;
        if (!slot_live[s] || slot_parent[s] != root) begin
          continue;
        end
        if (slot_box[s][0] < box[0]) box[0] = slot_box[s][0];
        if (slot_box[s][1] > box[1]) box[1] = slot_box[s][1];
        if (slot_box[s][2] < box[2]) box[2] = slot_box[s][2];
        if (slot_box[s][3] > box[3]) box[3] = slot_box[s][3];
        if (slot_box[s][4] < box[4]) box[4] = slot_box[s][4];
        if (slot_box[s][5] > box[5]) box[5] = slot_box[s][5];
        count += slot_count[s];
        age = (model_column - slot_first_column[s] + columns_per_rotation) % columns_per_rotation;
        if (age > furthest) begin
          furthest = age;
          first = slot_first_column[s];
        end
        slot_closing[s] = 1'b1;
      end
      if (count > 65535) begin
        count = 65535;
      end
      expected_box.push_back({BOX_CLOSED, 3'd0, 12'(first), 7'(root), 16'(count), 12'(box[5]),
                              12'(box[4]), 16'(box[3]), 16'(box[2]), 16'(box[1]), 16'(box[0])});
    end
    for (int b = 0; b < BEAMS; b++) begin
      line_previous_set[b] = line_current_set[b];
      line_previous_label[b] = line_current_label[b];
      line_previous_range[b] = line_current_range[b];
      line_current_set[b] = 1'b0;
    end
    model_column = (model_column + 1) % columns_per_rotation;
    column_fg = 0;
    predecessor_set = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // pipeline from e1 to e9
  typedef struct {
    bit     valid;
    point_t point;
    bit     fg;
    bit     no_return;
    int     x;
    int     y;
    int     z;
  } flight_s;

  flight_s flight [10];

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", name, what);
    end
  endtask

  // streams, compared at the end of a scenario
  task automatic compare_streams();
    int segment_start_expected;
    int segment_start_received;
    int fg_mismatch;
    int box_mismatch;
    fg_mismatch = 0;
    check(received_fg.size() == expected_fg.size(),
          $sformatf("%0d points received, %0d expected", received_fg.size(), expected_fg.size()));
    for (int n = 0; n < received_fg.size() && n < expected_fg.size(); n++) begin
      if (received_fg[n] !== expected_fg[n]) begin
        if (fg_mismatch < 5) begin
          $display("  point %0d: received %h expected %h", n, received_fg[n], expected_fg[n]);
        end
        fg_mismatch++;
      end
    end
    check(fg_mismatch == 0, $sformatf("%0d point words differ", fg_mismatch));

    // segments end at column-end records
    box_mismatch = 0;
    check(received_box.size() == expected_box.size(),
          $sformatf("%0d box records received, %0d expected", received_box.size(), expected_box.size()));
    begin
      logic [127:0] expected_part [$];
      logic [127:0] received_part [$];
      int e;
      int r;
      e = 0;
      r = 0;
      while (e < expected_box.size() || r < received_box.size()) begin
        expected_part.delete();
        received_part.delete();
        while (e < expected_box.size()) begin
          expected_part.push_back(comparable(expected_box[e]));
          e++;
          if (expected_box[e-1][127:126] == BOX_COLUMN_END) break;
        end
        while (r < received_box.size()) begin
          received_part.push_back(comparable(received_box[r]));
          r++;
          if (received_box[r-1][127:126] == BOX_COLUMN_END) break;
        end
        if ((expected_part.size() > 0 && received_part.size() > 0) &&
            (expected_part[$] !== received_part[$])) begin
          if (box_mismatch < 5) begin
            $display("  segment end: received %h expected %h", received_part[$], expected_part[$]);
          end
          box_mismatch++;
        end
        expected_part.sort();
        received_part.sort();
        if (!same_records(expected_part, received_part)) begin
          if (box_mismatch < 5) begin
            $display("  segment before record %0d differs (%0d received, %0d expected)", e,
                     received_part.size(), expected_part.size());
            foreach (expected_part[n]) $display("    expected %h", expected_part[n]);
            foreach (received_part[n]) $display("    received %h", received_part[n]);
          end
          box_mismatch++;
        end
      end
    end
    check(box_mismatch == 0, $sformatf("%0d box segments differ", box_mismatch));
  endtask

  function automatic bit same_records(logic [127:0] first [$], logic [127:0] second [$]);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[n]) begin
      if (first[n] !== second[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // merge notices are compared without their surviving root
  function automatic logic [127:0] comparable(logic [127:0] record);
    if (record[127:126] == BOX_MERGE) begin
      record[13:7] = 7'd0;
    end
    return record;
  endfunction

  // ------------------------------------------------------------------
  // events inside the clusterer, to show what a scenario reached
  int seen_merge;
  int seen_unclustered;
  int seen_forward;
  int seen_force;
  int seen_scan;
  int seen_newer;
  int seen_advance_wait;
  int closing_start;
  int closing_longest;
  int closing_roots_most;

  always @(posedge clk) begin
    if (!rst) begin
      seen_merge <= seen_merge + $countones(u_clus.u_label.absorbed);
      seen_unclustered <= seen_unclustered + int'(count_unclustered);
      seen_forward <= seen_forward + int'(u_clus.u_slot.issued_valid && u_clus.u_slot.recent_valid &&
                                          u_clus.u_slot.recent_slot == u_clus.u_slot.issued_slot);
      seen_force <= seen_force + int'(u_clus.u_slot.force_flush);
      seen_scan <= seen_scan + int'(u_clus.u_close.scan_issue);
      seen_newer <= seen_newer + int'(u_clus.u_line.read_newer && u_clus.u_line.stage_valid[6]);
      if (u_clus.u_close.advance) begin
        closing_start <= cycle;
      end
      if (u_clus.u_close.state == 2'd1 && $countones(u_clus.u_close.snapshot) > closing_roots_most) begin
        closing_roots_most <= $countones(u_clus.u_close.snapshot);
      end
      if (u_clus.u_close.scan_done && cycle - closing_start > closing_longest) begin
        closing_longest <= cycle - closing_start;
      end
    end
  end

  // ------------------------------------------------------------------
  // one scenario: scene, drive, drain, compare
  int cycle;
  int latency_errors;
  int stall_cycles;
  int fg_seen;
  int idle_left;
  int fg_free_seen;

  task automatic run_scenario();
    int column_index;
    int point_index;
    bit end_pending;
    bit advance_next;
    int last_first_cycle;
    int flight_returns [$];
    int credit_count;
    int timeout;
    int last_column_fg;

    build_scene();
    model_start();
    expected_fg.delete();
    expected_box.delete();
    received_fg.delete();
    received_box.delete();
    seen_merge = 0;
    seen_unclustered = 0;
    seen_forward = 0;
    seen_force = 0;
    seen_scan = 0;
    seen_newer = 0;
    seen_advance_wait = 0;
    closing_longest = 0;
    closing_roots_most = 0;
    cfg.columns = 13'(columns_per_rotation);
    cfg.range_gap = 16'(range_gap);
    latency_errors = 0;
    stall_cycles = 0;

    // enable
    @(negedge clk);
    core_start = 1'b1;
    @(negedge clk);
    core_start = 1'b0;

    column_index = 0;
    point_index = 0;
    end_pending = 1'b0;
    advance_next = 1'b0;
    last_first_cycle = -10;
    flight_returns.delete();
    idle_left = 0;
    timeout = 0;

    while (column_index < run_columns || end_pending || advance_next) begin
      bit issue;
      point_s p;
      @(negedge clk);
      cycle++;
      timeout++;
      shift_pipeline();
      pt_valid = 1'b0;
      column_advance = advance_next;
      if (advance_next) begin
        advance_column = 12'(model_column);
        model_advance();
        end_pending = 1'b0;
        advance_next = 1'b0;
      end

      // the next point, under ingest's rules
      issue = 1'b0;
      credit_count = 0;
      foreach (flight_returns[n]) begin
        if (flight_returns[n] >= cycle - 12) credit_count++;
      end
      if (!end_pending && column_index < run_columns) begin
        p = scene[column_index][point_index];
        if (idle_left > 0) begin
          idle_left--;
        end else if ((p.ret != 0 || cycle - last_first_cycle >= 2) &&
                     (fg_free_seen > credit_count)) begin
          issue = 1'b1;
        end else begin
          stall_cycles++;
        end
      end
      if (issue) begin
        bit last;
        last = point_index == scene[column_index].size() - 1;
        pt_valid = 1'b1;
        pt = '0;
        pt.beam = 7'(p.beam);
        pt.ret = 2'(p.ret);
        pt.range = 16'(p.range);
        pt.intensity = 8'(p.intensity);
        pt.azimuth = 16'(column_index);
        pt.first = p.ret == 0;
        pt.col_last = last;
        pt.column = 12'(model_column);
        if (p.ret == 0) begin
          last_first_cycle = cycle;
        end
        if (p.range != 0) begin
          flight_returns.push_back(cycle);
        end
        model_point(p);
        flight[0].valid = 1'b1;
        flight[0].point = pt;
        flight[0].fg = p.fg;
        flight[0].no_return = p.range == 0;
        flight[0].x = p.x;
        flight[0].y = p.y;
        flight[0].z = p.z;
        point_index++;
        if (last) begin
          end_pending = 1'b1;
          column_index++;
          point_index = 0;
        end
        if (chance(idle_percent)) begin
          idle_left = pick(1, 4);
        end
      end else begin
        flight[0].valid = 1'b0;
      end
      while (flight_returns.size() > 0 && flight_returns[0] < cycle - 12) begin
        void'(flight_returns.pop_front());
      end

      drive_pipeline();
      drive_sinks();
      #1;
      sample_streams();
      fg_free_seen = int'(fg_free);
      // ingest advances once the previous closing is done
      if (end_pending && closing_done) begin
        advance_next = 1'b1;
      end else if (end_pending) begin
        seen_advance_wait++;
      end
      if (timeout > 200000) begin
        check(1'b0, "timeout while streaming");
        break;
      end
    end

    // drain
    timeout = 0;
    while (timeout < 20000) begin
      @(negedge clk);
      cycle++;
      timeout++;
      shift_pipeline();
      pt_valid = 1'b0;
      column_advance = 1'b0;
      flight[0].valid = 1'b0;
      drive_pipeline();
      drive_sinks();
      #1;
      sample_streams();
      if (closing_done && !fg_tvalid && !box_tvalid && timeout > 40) begin
        break;
      end
    end
    check(closing_done, "closing did not finish");
    last_column_fg = 0;
    compare_streams();
    check(latency_errors == 0, $sformatf("%0d points missed the e10 output register", latency_errors));
    $display("scenario %s: %0d points, %0d foreground, %0d box records; %0d merges, %0d unclustered,",
             name, count_points(), expected_fg.size(), expected_box.size(), seen_merge, seen_unclustered);
    $display("  %0d forwarded reads, %0d forced flushes, %0d scan reads, %0d next-column reads,",
             seen_forward, seen_force, seen_scan, seen_newer);
    $display("  %0d cycles an advance waited", seen_advance_wait);
    $display("  longest closing %0d cycles, most roots closed at one advance %0d", closing_longest,
             closing_roots_most);
  endtask

  function automatic int count_points();
    int total;
    total = 0;
    foreach (scene[c]) total += scene[c].size();
    return total;
  endfunction

  // e8 and e9 from the e1 history
  task automatic shift_pipeline();
    for (int s = 9; s > 0; s--) begin
      flight[s] = flight[s-1];
    end
  endtask

  task automatic drive_pipeline();
    mix_valid = flight[7].valid;
    mix_pt = flight[7].point;
    mix_fg = flight[7].fg;
    mix_no_return = flight[7].no_return;
    geom_x = 16'(flight[8].x);
    geom_y = 16'(flight[8].y);
    geom_z = 12'(flight[8].z);
  endtask

  bit fg_empty_at_e9;

  task automatic drive_sinks();
    fg_tready = chance(fg_duty);
    box_tready = chance(box_duty);
  endtask

  // a point at e9 that finds the FIFO empty is in the output register next cycle
  bit expect_next_fg;
  logic [63:0] expect_next_word;

  task automatic sample_streams();
    if (expect_next_fg) begin
      if (!(fg_tvalid && fg_tdata == expect_next_word)) begin
        latency_errors++;
      end
      expect_next_fg = 1'b0;
    end
    if (fg_tvalid && fg_tready) begin
      received_fg.push_back(fg_tdata);
    end
    if (box_tvalid && box_tready) begin
      received_box.push_back(box_tdata);
    end
    if (clus_valid && clus_emit && fg_free == 5'd16) begin
      expect_next_fg = 1'b1;
      expect_next_word = {clus_pt.column[1:0], clus_pt.ret, clus_pt.intensity, clus_unclustered,
                          clus_label, geom_z, geom_y, geom_x};
    end
  endtask

  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    cycle = 0;
    expect_next_fg = 1'b0;
    rst = 1'b1;
    cfg = '0;
    core_start = 1'b0;
    pt_valid = 1'b0;
    pt = '0;
    column_advance = 1'b0;
    advance_column = 12'd0;
    fg_tready = 1'b1;
    box_tready = 1'b1;
    fg_free_seen = 0;
    for (int s = 0; s < 10; s++) begin
      flight[s].valid = 1'b0;
    end
    drive_pipeline();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // objects over many columns, sinks always ready
    name = "objects";
    columns_per_rotation = 1024;
    run_columns = 24;
    range_gap = 125;
    blob_count = 60;
    beam_present = 97;
    speckle = 3;
    no_return = 20;
    fg_duty = 100;
    box_duty = 100;
    idle_percent = 5;
    short_columns = 0;
    narrow = 0;
    mass = 0;
    run_scenario();

    // slow sinks: the closing and the point FIFO push back
    name = "backpressure";
    fg_duty = 40;
    box_duty = 15;
    run_columns = 16;
    run_scenario();

    // rotation seam with seven columns, long objects
    name = "seam";
    columns_per_rotation = 7;
    run_columns = 30;
    blob_count = 40;
    fg_duty = 100;
    box_duty = 100;
    run_scenario();

    // speckle everywhere: slots run out
    name = "exhaustion";
    columns_per_rotation = 1024;
    run_columns = 6;
    blob_count = 10;
    speckle = 100;
    no_return = 0;
    run_scenario();

    // missing beams and columns of a few beams
    name = "sparse";
    run_columns = 40;
    blob_count = 30;
    speckle = 10;
    no_return = 20;
    beam_present = 40;
    short_columns = 40;
    idle_percent = 0;
    run_scenario();

    // a wide gap merges nearly everything; gap 0 almost nothing
    // columns of one to three beams of the same objects, back to back
    name = "narrow";
    columns_per_rotation = 9;
    run_columns = 60;
    range_gap = 125;
    blob_count = 250;
    beam_present = 100;
    speckle = 30;
    no_return = 5;
    short_columns = 0;
    narrow = 8;
    idle_percent = 0;
    run_scenario();
    narrow = 0;

    // all slots close at one advance while the next column streams
    name = "mass closing";
    columns_per_rotation = 1024;
    run_columns = 12;
    range_gap = 125;
    mass = 30;
    run_scenario();
    mass = 0;

    name = "wide gap";
    beam_present = 95;
    short_columns = 0;
    run_columns = 12;
    range_gap = 5000;
    speckle = 20;
    run_scenario();
    name = "zero gap";
    range_gap = 0;
    run_scenario();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
