// Mixture unit. Each return is matched against its beam's record as read and
// flagged foreground or background at e8, as in the foreground stage table,
// while beside that path the beam's returns are merged and the updated record
// is sorted and written to the ring, at most one beam every two cycles. The
// record comes once, with the beam's first point, into a four-entry buffer
// that the later returns and the merge read by a tag.
module u_mix
  import etamine_pkg::*;
#(
  parameter int N_COMP = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  config_t      cfg,
  input  logic         core_start,
  input  logic         column_advance,
  input  logic         pt_valid,
  input  point_t       pt,
  input  logic [127:0] ring_rdata,
  output logic         mix_valid,
  output point_t       mix_pt,
  output logic         mix_fg,
  output logic         mix_no_return,
  output logic         ring_wr_valid,
  output logic [1:0]   ring_wr_slot,
  output logic [6:0]   ring_wr_beam,
  output logic [127:0] ring_wr_record
);

  logic unused_config;

  assign unused_config = ^{cfg.bg_base, cfg.columns, cfg.start_empty, cfg.range_gap};

  // dither generator
  // Each beam takes the value as its first point passes e1 and the generator
  // steps once. Every beam is written exactly once and in order, so this is the
  // value after one step per earlier beam written.
  logic [15:0] lfsr;

  always_ff @(posedge clk) begin
    if (rst || core_start)
      lfsr <= DITHER_SEED;
    else if (pt_valid && pt.first)
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // record buffer
  logic [1:0]   head;
  logic [1:0]   latest;
  logic [127:0] held_record [4];
  logic [11:0]  held_dither [4];

  assign latest = head - 2'd1;

  always_ff @(posedge clk) begin
    if (rst)
      head <= 2'd0;
    else if (pt_valid && pt.first)
      head <= head + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (pt_valid && pt.first) begin
      held_record[head] <= ring_rdata;
      held_dither[head] <= lfsr[11:0];
    end
  end

  // column end mark
  // column_advance comes no later than the next column's first point at e1, so
  // the mark follows the column's last point down the pipeline and closes its
  // last beam even without a col_last point (lost tlast, dropped last point).
  logic [9:2] column_end;

  always_ff @(posedge clk) begin
    if (rst)
      column_end <= '0;
    else
      column_end <= {column_end[8:2], column_advance};
  end

  // point pipeline
  logic valid_e2;
  logic valid_e3;
  logic valid_e4;
  logic valid_e5;
  logic valid_e6;
  logic valid_e7;
  logic valid_e9;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
      mix_valid <= 1'b0;
      valid_e9 <= 1'b0;
    end else begin
      valid_e2 <= pt_valid;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
      mix_valid <= valid_e7;
      valid_e9 <= mix_valid;
    end
  end

  point_t     point_e2;
  point_t     point_e3;
  point_t     point_e4;
  point_t     point_e5;
  point_t     point_e6;
  point_t     point_e7;
  logic [1:0] tag_e2;
  logic [1:0] tag_e3;
  logic [1:0] tag_e4;
  logic [1:0] tag_e5;
  logic [1:0] tag_e6;
  logic [1:0] tag_e7;
  logic [1:0] tag_e8;
  logic [1:0] tag_e9;

  always_ff @(posedge clk) begin
    if (pt_valid) begin
      point_e2 <= pt;
      tag_e2 <= pt.first ? head : latest;
    end
    if (valid_e2) begin
      point_e3 <= point_e2;
      tag_e3 <= tag_e2;
    end
    if (valid_e3) begin
      point_e4 <= point_e3;
      tag_e4 <= tag_e3;
    end
    if (valid_e4) begin
      point_e5 <= point_e4;
      tag_e5 <= tag_e4;
    end
    if (valid_e5) begin
      point_e6 <= point_e5;
      tag_e6 <= tag_e5;
    end
    if (valid_e6) begin
      point_e7 <= point_e6;
      tag_e7 <= tag_e6;
    end
    if (valid_e7) begin
      mix_pt <= point_e7;
      tag_e8 <= tag_e7;
    end
    if (mix_valid)
      tag_e9 <= tag_e8;
  end

  // record of each stage's beam
  logic [127:0]            record_e1;
  logic [N_COMP-1:0][15:0] mean_e1;
  logic [N_COMP-1:0][15:0] variance_e1;
  logic [N_COMP-1:0][7:0]  weight_e1;
  logic [7:0]              age_e1;
  logic [N_COMP-1:0][15:0] mean_e2;
  logic [N_COMP-1:0][15:0] variance_e2;
  logic [N_COMP-1:0][7:0]  weight_e2;
  logic [7:0]              age_e2;
  logic [N_COMP-1:0][15:0] mean_e4;
  logic [N_COMP-1:0][15:0] variance_e4;
  logic [N_COMP-1:0][7:0]  weight_e4;
  logic [7:0]              age_e4;
  logic                    unused_fields;

  assign record_e1 = pt.first ? ring_rdata : held_record[latest];
  assign unused_fields = ^{variance_e1, weight_e1, age_e1, mean_e2, age_e2, age_e4};

  mix_unpack #(.N_COMP(N_COMP)) u_unpack_e1 (
    .record   (record_e1),
    .mean     (mean_e1),
    .variance (variance_e1),
    .weight   (weight_e1),
    .age      (age_e1)
  );

  mix_unpack #(.N_COMP(N_COMP)) u_unpack_e2 (
    .record   (held_record[tag_e2]),
    .mean     (mean_e2),
    .variance (variance_e2),
    .weight   (weight_e2),
    .age      (age_e2)
  );

  mix_unpack #(.N_COMP(N_COMP)) u_unpack_e4 (
    .record   (held_record[tag_e4]),
    .mean     (mean_e4),
    .variance (variance_e4),
    .weight   (weight_e4),
    .age      (age_e4)
  );

  // dither and 255 alpha + dither for the weight updates, shared by the lanes
  logic [11:0] dither_e2;
  logic [11:0] dither_e3;
  logic [19:0] offset_e3;

  assign dither_e2 = held_dither[tag_e2];

  always_ff @(posedge clk) begin
    if (valid_e2) begin
      dither_e3 <= dither_e2;
      offset_e3 <= {8'd0, dither_e2} + {cfg.alpha, 8'd0} - {8'd0, cfg.alpha};
    end
  end

  // component lanes, e1 to e4
  logic [N_COMP-1:0]       hit_e4;
  logic [N_COMP-1:0][19:0] square_e4;
  logic [N_COMP-1:0][7:0]  up_e4;
  logic [N_COMP-1:0][7:0]  down_e4;

  for (genvar k = 0; k < N_COMP; k++) begin : g_lane
    mix_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .valid_e1    (pt_valid),
      .valid_e2    (valid_e2),
      .valid_e3    (valid_e3),
      .range_e1    (pt.range),
      .mean_e1     (mean_e1[k]),
      .variance_e2 (variance_e2[k]),
      .weight_e2   (weight_e2[k]),
      .dither_e3   (dither_e3),
      .offset_e3   (offset_e3),
      .alpha       (cfg.alpha),
      .match_j2    (cfg.match_j2),
      .hit_e4      (hit_e4[k]),
      .square_e4   (square_e4[k]),
      .up_e4       (up_e4[k]),
      .down_e4     (down_e4[k])
    );
  end

  // match compare and select, e4-e5
  // above_if holds, for each k and each j other than k, whether j ranks above k
  // when k is the match (j keeping its M_j = 0 weight); entry k (N_COMP-1) + j or j-1.
  localparam int PAIRS = N_COMP * (N_COMP - 1);

  logic [N_COMP-1:0] match_e4;
  logic [N_COMP-1:0] select_e4;
  logic              found_e4;
  logic [15:0]       match_mean_e4;
  logic [15:0]       match_variance_e4;
  logic [19:0]       match_square_e4;
  logic [PAIRS-1:0]  above_if_e4;

  always_comb begin
    found_e4 = 1'b0;
    match_mean_e4 = 16'd0;
    match_variance_e4 = 16'd0;
    match_square_e4 = 20'd0;
    for (int k = 0; k < N_COMP; k++) begin
      match_e4[k] = hit_e4[k] && (weight_e4[k] != 8'd0) && (point_e4.range != 16'd0);
      select_e4[k] = match_e4[k] && !found_e4;
      found_e4 = found_e4 || match_e4[k];
      match_mean_e4 = match_mean_e4 | ({16{select_e4[k]}} & mean_e4[k]);
      match_variance_e4 = match_variance_e4 | ({16{select_e4[k]}} & variance_e4[k]);
      match_square_e4 = match_square_e4 | ({20{select_e4[k]}} & square_e4[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < N_COMP; k++) begin
      for (int j = 0; j < N_COMP; j++) begin
        if (j < k)
          above_if_e4[k * (N_COMP - 1) + j] = down_e4[j] >= up_e4[k];
        else if (j > k)
          above_if_e4[k * (N_COMP - 1) + j - 1] = down_e4[j] > up_e4[k];
      end
    end
  end

  logic [N_COMP-1:0]      select_e5;
  logic                   has_match_e5;
  logic [15:0]            match_mean_e5;
  logic [15:0]            match_variance_e5;
  logic [19:0]            match_square_e5;
  logic [PAIRS-1:0]       above_if_e5;
  logic [N_COMP-1:0][7:0] up_e5;
  logic [N_COMP-1:0][7:0] down_e5;

  always_ff @(posedge clk) begin
    if (valid_e4) begin
      select_e5 <= select_e4;
      has_match_e5 <= found_e4;
      match_mean_e5 <= match_mean_e4;
      match_variance_e5 <= match_variance_e4;
      match_square_e5 <= match_square_e4;
      above_if_e5 <= above_if_e4;
      up_e5 <= up_e4;
      down_e5 <= down_e4;
    end
  end

  // weight update with M = {m}, e5-e6
  logic [N_COMP-1:0][7:0] weight_e5;
  logic [N_COMP-1:0]      above_e5;

  always_comb begin
    for (int j = 0; j < N_COMP; j++) begin
      weight_e5[j] = select_e5[j] ? up_e5[j] : down_e5[j];
      above_e5[j] = 1'b0;
      for (int k = 0; k < N_COMP; k++) begin
        if (k < j)
          above_e5[j] = above_e5[j] || (select_e5[k] && above_if_e5[k * (N_COMP - 1) + j - 1]);
        else if (k > j)
          above_e5[j] = above_e5[j] || (select_e5[k] && above_if_e5[k * (N_COMP - 1) + j]);
      end
    end
  end

  logic [N_COMP-1:0]      select_e6;
  logic                   has_match_e6;
  logic [N_COMP-1:0][7:0] weight_e6;
  logic [N_COMP-1:0]      above_e6;

  always_ff @(posedge clk) begin
    if (valid_e5) begin
      select_e6 <= select_e5;
      has_match_e6 <= has_match_e5;
      weight_e6 <= weight_e5;
      above_e6 <= above_e5;
    end
  end

  // rank: sum of the weights above m, e6-e7
  logic [9:0] above_sum_e6;

  always_comb begin
    above_sum_e6 = 10'd0;
    for (int j = 0; j < N_COMP; j++) begin
      above_sum_e6 = above_sum_e6 + ({10{above_e6[j]}} & {2'd0, weight_e6[j]});
    end
  end

  logic [N_COMP-1:0]      select_e7;
  logic                   has_match_e7;
  logic [N_COMP-1:0][7:0] weight_e7;
  logic [9:0]             above_sum_e7;

  always_ff @(posedge clk) begin
    if (valid_e6) begin
      select_e7 <= select_e6;
      has_match_e7 <= has_match_e6;
      weight_e7 <= weight_e6;
      above_sum_e7 <= above_sum_e6;
    end
  end

  // decision against T, e7-e8
  logic no_return_e7;

  assign no_return_e7 = point_e7.range == 16'd0;

  logic [N_COMP-1:0]      select_e8;
  logic                   has_match_e8;
  logic [N_COMP-1:0][7:0] weight_e8;
  logic [15:0]            init_variance_e8;
  logic [7:0]             init_weight_e8;

  always_ff @(posedge clk) begin
    if (valid_e7) begin
      mix_no_return <= no_return_e7;
      mix_fg <= !no_return_e7 && (!has_match_e7 || (above_sum_e7 > {2'd0, cfg.threshold}));
      select_e8 <= select_e7;
      has_match_e8 <= has_match_e7;
      weight_e8 <= weight_e7;
      init_variance_e8 <= cfg.var_init;
      init_weight_e8 <= cfg.weight_init;
    end
  end

  // merge stage inputs, e9
  logic [N_COMP-1:0]      select_e9;
  logic                   has_match_e9;
  logic [N_COMP-1:0][7:0] weight_e9;
  logic [15:0]            init_variance_e9;
  logic [7:0]             init_weight_e9;
  logic                   first_e9;
  logic                   last_e9;
  logic [15:0]            range_e9;
  logic [1:0]             slot_e9;
  logic [6:0]             beam_e9;

  always_ff @(posedge clk) begin
    if (mix_valid) begin
      select_e9 <= select_e8;
      has_match_e9 <= has_match_e8;
      weight_e9 <= weight_e8;
      init_variance_e9 <= init_variance_e8;
      init_weight_e9 <= init_weight_e8;
      first_e9 <= mix_pt.first;
      last_e9 <= mix_pt.col_last;
      range_e9 <= mix_pt.range;
      slot_e9 <= mix_pt.slot;
      beam_e9 <= mix_pt.beam;
    end
  end

  // mean and variance of the matched component, e5 to e9
  logic [15:0] update_mean_e9;
  logic [15:0] update_variance_e9;

  mix_update u_update (
    .clk          (clk),
    .rst          (rst),
    .active_e5    (valid_e5 && has_match_e5),
    .range_e5     (point_e5.range),
    .mean_e5      (match_mean_e5),
    .variance_e5  (match_variance_e5),
    .square_e5    (match_square_e5),
    .beta         (cfg.beta),
    .dither_e7    (held_dither[tag_e7]),
    .variance_min (cfg.var_min),
    .mean_e9      (update_mean_e9),
    .variance_e9  (update_variance_e9)
  );

  // beam merge and record update
  logic                    update_valid;
  logic [N_COMP-1:0][15:0] update_mean;
  logic [N_COMP-1:0][15:0] update_variance;
  logic [N_COMP-1:0][7:0]  update_weight;
  logic [7:0]              update_age;
  logic                    update_aged;
  logic [1:0]              update_slot;
  logic [6:0]              update_beam;

  mix_merge #(.N_COMP(N_COMP)) u_merge (
    .clk              (clk),
    .rst              (rst),
    .core_start       (core_start),
    .valid_e9         (valid_e9),
    .first_e9         (first_e9),
    .last_e9          (last_e9),
    .column_end_e9    (column_end[9]),
    .range_e9         (range_e9),
    .slot_e9          (slot_e9),
    .beam_e9          (beam_e9),
    .has_match_e9     (has_match_e9),
    .select_e9        (select_e9),
    .weight_e9        (weight_e9),
    .mean_e9          (update_mean_e9),
    .variance_e9      (update_variance_e9),
    .init_variance_e9 (init_variance_e9),
    .init_weight_e9   (init_weight_e9),
    .record_e9        (held_record[tag_e9]),
    .update_valid     (update_valid),
    .update_mean      (update_mean),
    .update_variance  (update_variance),
    .update_weight    (update_weight),
    .update_age       (update_age),
    .update_aged      (update_aged),
    .update_slot      (update_slot),
    .update_beam      (update_beam)
  );

  // sort and ring write
  mix_sort #(.N_COMP(N_COMP)) u_sort (
    .clk             (clk),
    .rst             (rst),
    .update_valid    (update_valid),
    .update_mean     (update_mean),
    .update_variance (update_variance),
    .update_weight   (update_weight),
    .update_age      (update_age),
    .update_aged     (update_aged),
    .update_slot     (update_slot),
    .update_beam     (update_beam),
    .ring_wr_valid   (ring_wr_valid),
    .ring_wr_slot    (ring_wr_slot),
    .ring_wr_beam    (ring_wr_beam),
    .ring_wr_record  (ring_wr_record)
  );

  // A buffer entry is rewritten only after every read of its beam: the later
  // returns read it up to e7, and the merge at the first point's e9.
  logic entry_in_use;

  assign entry_in_use = (valid_e2 && tag_e2 == head)
                     || (valid_e3 && tag_e3 == head)
                     || (valid_e4 && tag_e4 == head)
                     || (valid_e5 && tag_e5 == head)
                     || (valid_e6 && tag_e6 == head)
                     || (valid_e7 && tag_e7 == head)
                     || (mix_valid && mix_pt.first && tag_e8 == head);

  beam_rule: assert property (@(posedge clk) disable iff (rst)
    pt_valid && pt.first |-> !(valid_e2 && point_e2.first));
  buffer_free: assert property (@(posedge clk) disable iff (rst)
    pt_valid && pt.first |-> !entry_in_use);
  one_write_per_beam: assert property (@(posedge clk) disable iff (rst)
    ring_wr_valid == $past(update_valid, 2));

endmodule
