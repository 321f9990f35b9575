// Beam merge: gathers the returns of one beam at e9 against its record as
// read, then builds the updated components in one step when the beam ends.
// A beam ends when the next beam's first point arrives, or in the cycle after
// its col_last point or the column end mark reaches e9. The second form waits
// one more cycle when the previous beam ended in the cycle before, so beams
// leave at most one every two cycles and the sort and the ring write need no
// queue.
module mix_merge #(
  parameter int N_COMP = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_start,
  input  logic                      valid_e9,
  input  logic                      first_e9,
  input  logic                      last_e9,
  input  logic                      column_end_e9,
  input  logic [15:0]               range_e9,
  input  logic [1:0]                slot_e9,
  input  logic [6:0]                beam_e9,
  input  logic                      has_match_e9,
  input  logic [N_COMP-1:0]         select_e9,
  input  logic [N_COMP-1:0][7:0]    weight_e9,
  input  logic [15:0]               mean_e9,
  input  logic [15:0]               variance_e9,
  input  logic [15:0]               init_variance_e9,
  input  logic [7:0]                init_weight_e9,
  input  logic [127:0]              record_e9,
  output logic                      update_valid,
  output logic [N_COMP-1:0][15:0]   update_mean,
  output logic [N_COMP-1:0][15:0]   update_variance,
  output logic [N_COMP-1:0][7:0]    update_weight,
  output logic [7:0]                update_age,
  output logic                      update_aged,
  output logic [1:0]                update_slot,
  output logic [6:0]                update_beam
);

  // a beam has at most three returns (return index 0 to 2)
  localparam int RETURNS = 3;

  // record as read, at the first point
  logic [N_COMP-1:0][15:0] read_mean_e9;
  logic [N_COMP-1:0][15:0] read_variance_e9;
  logic [N_COMP-1:0][7:0]  read_weight_e9;
  logic [7:0]              read_age_e9;

  logic unused_read;

  assign unused_read = ^{read_mean_e9, read_variance_e9, read_age_e9};

  mix_unpack #(.N_COMP(N_COMP)) u_unpack_read (
    .record   (record_e9),
    .mean     (read_mean_e9),
    .variance (read_variance_e9),
    .weight   (read_weight_e9),
    .age      (read_age_e9)
  );

  // weight order of the record as read
  // lighter holds w_j < w_k for each pair j < k, at entry k (k - 1) / 2 + j
  localparam int PAIRS = N_COMP * (N_COMP - 1) / 2;

  logic [PAIRS-1:0] lighter_e9;

  always_comb begin
    for (int k = 1; k < N_COMP; k++) begin
      for (int j = 0; j < k; j++) begin
        lighter_e9[k * (k - 1) / 2 + j] = read_weight_e9[j] < read_weight_e9[k];
      end
    end
  end

  // open beam
  logic                           open;
  logic                           ending;
  logic                           ended_last;
  logic [127:0]                   record;
  logic [PAIRS-1:0]               lighter;
  logic [N_COMP-1:0]              matched;
  logic [N_COMP-1:0][15:0]        matched_mean;
  logic [N_COMP-1:0][15:0]        matched_variance;
  logic [N_COMP-1:0][7:0]         weight;
  logic [RETURNS-1:0][15:0]       unmatched;
  logic [1:0]                     unmatched_count;
  logic                           any_return;
  logic [1:0]                     slot;
  logic [6:0]                     beam;
  logic [15:0]                    init_variance;
  logic [7:0]                     init_weight;

  logic start;
  logic handoff;
  logic unmatched_return;

  assign start = valid_e9 && first_e9;
  assign handoff = open && ((ending && !ended_last) || start);
  assign unmatched_return = valid_e9 && !has_match_e9 && (range_e9 != 16'd0);

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      open <= 1'b0;
      ending <= 1'b0;
    end else if (start) begin
      open <= 1'b1;
      ending <= last_e9;
    end else if (handoff) begin
      open <= 1'b0;
      ending <= 1'b0;
    end else if (open && ((valid_e9 && last_e9) || column_end_e9)) begin
      ending <= 1'b1;
    end
  end

  // ended_last also marks the update registers loaded
  always_ff @(posedge clk) begin
    if (rst)
      ended_last <= 1'b0;
    else
      ended_last <= handoff;
  end

  assign update_valid = ended_last;

  // beam state at the first point
  always_ff @(posedge clk) begin
    if (start) begin
      record <= record_e9;
      lighter <= lighter_e9;
      slot <= slot_e9;
      beam <= beam_e9;
      init_variance <= init_variance_e9;
      init_weight <= init_weight_e9;
    end
  end

  // returns of the beam
  // The weights start from the first point's, where every component not matched
  // already holds its M_k = 0 update; a later match replaces it by the M_k = 1 one.
  always_ff @(posedge clk) begin
    if (start) begin
      any_return <= range_e9 != 16'd0;
      unmatched_count <= {1'b0, unmatched_return};
    end else if (valid_e9) begin
      any_return <= any_return || (range_e9 != 16'd0);
      if (unmatched_return && (unmatched_count != 2'(RETURNS)))
        unmatched_count <= unmatched_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unmatched_return) begin
      if (start)
        unmatched[0] <= range_e9;
      else if (unmatched_count != 2'(RETURNS))
        unmatched[unmatched_count] <= range_e9;
    end
  end

  for (genvar k = 0; k < N_COMP; k++) begin : g_gather
    logic first_hit;

    assign first_hit = valid_e9 && select_e9[k] && (start || !matched[k]);

    always_ff @(posedge clk) begin
      if (start)
        matched[k] <= select_e9[k];
      else if (valid_e9 && select_e9[k])
        matched[k] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (first_hit) begin
        matched_mean[k] <= mean_e9;
        matched_variance[k] <= variance_e9;
      end
    end

    always_ff @(posedge clk) begin
      if (start || (valid_e9 && select_e9[k]))
        weight[k] <= weight_e9[k];
    end
  end

  // record update at the end of the beam
  logic [N_COMP-1:0][15:0] read_mean;
  logic [N_COMP-1:0][15:0] read_variance;
  logic [N_COMP-1:0][7:0]  read_weight;
  logic [7:0]              read_age;

  mix_unpack #(.N_COMP(N_COMP)) u_unpack_beam (
    .record   (record),
    .mean     (read_mean),
    .variance (read_variance),
    .weight   (read_weight),
    .age      (read_age)
  );

  // replacement order
  // protected: the non-empty component of highest weight as read, lowest index on a tie
  // ahead[j][k]: j is taken before k (lower weight, higher index on a tie)
  logic [N_COMP-1:0]              protect;
  logic [N_COMP-1:0][N_COMP-1:0] ahead;
  logic [N_COMP-1:0]              eligible;
  logic [N_COMP-1:0][1:0]         position;
  logic [N_COMP-1:0]              replace;
  logic [N_COMP-1:0][15:0]        next_mean;
  logic [N_COMP-1:0][15:0]        next_variance;
  logic [N_COMP-1:0][7:0]         next_weight;
  logic [N_COMP-1:0]              keep;
  logic [7:0]                     next_age;

  always_comb begin
    for (int k = 0; k < N_COMP; k++) begin
      protect[k] = read_weight[k] != 8'd0;
      for (int j = 0; j < N_COMP; j++) begin
        if (j < k) begin
          protect[k] = protect[k] && lighter[k * (k - 1) / 2 + j];
          ahead[j][k] = lighter[k * (k - 1) / 2 + j];
        end else if (j > k) begin
          protect[k] = protect[k] && !lighter[j * (j - 1) / 2 + k];
          ahead[j][k] = !lighter[j * (j - 1) / 2 + k];
        end else begin
          ahead[j][k] = 1'b0;
        end
      end
    end
  end

  assign eligible = ~matched & ~protect;

  always_comb begin
    for (int k = 0; k < N_COMP; k++) begin
      position[k] = 2'd0;
      for (int j = 0; j < N_COMP; j++) begin
        position[k] = position[k] + {1'b0, eligible[j] && ahead[j][k]};
      end
      replace[k] = eligible[k] && (position[k] < unmatched_count);
    end
  end

  always_comb begin
    for (int k = 0; k < N_COMP; k++) begin
      if (!any_return) begin
        next_mean[k] = read_mean[k];
        next_variance[k] = read_variance[k];
        next_weight[k] = read_weight[k];
      end else if (replace[k]) begin
        next_mean[k] = (position[k] == 2'd0) ? unmatched[0]
                     : (position[k] == 2'd1) ? unmatched[1]
                     : unmatched[2];
        next_variance[k] = init_variance;
        next_weight[k] = init_weight;
      end else if (matched[k]) begin
        next_mean[k] = matched_mean[k];
        next_variance[k] = matched_variance[k];
        next_weight[k] = weight[k];
      end else begin
        next_mean[k] = read_mean[k];
        next_variance[k] = read_variance[k];
        next_weight[k] = weight[k];
      end
      // N_COMP = 4 stores weight >> 2, so a weight below 4 is cleared as well
      if (N_COMP == 4)
        keep[k] = next_weight[k][7:2] != 6'd0;
      else
        keep[k] = next_weight[k] != 8'd0;
    end
  end

  assign next_age = any_return ? 8'd0 : (read_age == 8'hff) ? 8'hff : read_age + 8'd1;

  always_ff @(posedge clk) begin
    if (handoff) begin
      for (int k = 0; k < N_COMP; k++) begin
        update_mean[k] <= keep[k] ? next_mean[k] : 16'd0;
        update_variance[k] <= keep[k] ? next_variance[k] : 16'd0;
        update_weight[k] <= keep[k] ? next_weight[k] : 8'd0;
      end
      update_age <= next_age;
      update_aged <= !any_return;
      update_slot <= slot;
      update_beam <= beam;
    end
  end

  // beam order at the merge
  start_when_free: assert property (@(posedge clk) disable iff (rst)
    start && open |-> !ended_last);
  return_in_beam: assert property (@(posedge clk) disable iff (rst)
    valid_e9 && !first_e9 |-> open && !ending);
  beam_not_lost: assert property (@(posedge clk) disable iff (rst || core_start)
    start && open |-> handoff);
  returns_per_beam: assert property (@(posedge clk) disable iff (rst)
    unmatched_return && !start |-> unmatched_count != 2'(RETURNS));
  ends_apart: assert property (@(posedge clk) disable iff (rst)
    handoff |=> !handoff);

endmodule
