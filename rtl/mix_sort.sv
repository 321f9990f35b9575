// Stable sort of the updated components by weight, highest first, then the
// ring write. The inputs hold for two cycles (beams leave the merge at most
// one every two cycles), so the rank is registered in the first cycle and the
// components are placed by it in the second. A beam with no return keeps its
// components in the order read.
module mix_sort #(
  parameter int N_COMP = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    update_valid,
  input  logic [N_COMP-1:0][15:0] update_mean,
  input  logic [N_COMP-1:0][15:0] update_variance,
  input  logic [N_COMP-1:0][7:0]  update_weight,
  input  logic [7:0]              update_age,
  input  logic                    update_aged,
  input  logic [1:0]              update_slot,
  input  logic [6:0]              update_beam,
  output logic                    ring_wr_valid,
  output logic [1:0]              ring_wr_slot,
  output logic [6:0]              ring_wr_beam,
  output logic [127:0]            ring_wr_record
);

  // rank: components that go ahead of k
  logic [N_COMP-1:0][1:0] ahead_count;
  logic [N_COMP-1:0][1:0] rank;
  logic [N_COMP-1:0][1:0] rank_held;
  logic                   ranked;

  always_comb begin
    for (int k = 0; k < N_COMP; k++) begin
      ahead_count[k] = 2'd0;
      for (int j = 0; j < N_COMP; j++) begin
        if (j < k)
          ahead_count[k] = ahead_count[k] + {1'b0, update_weight[j] >= update_weight[k]};
        else if (j > k)
          ahead_count[k] = ahead_count[k] + {1'b0, update_weight[j] > update_weight[k]};
      end
      rank[k] = update_aged ? 2'(k) : ahead_count[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ranked <= 1'b0;
    else
      ranked <= update_valid;
  end

  always_ff @(posedge clk) begin
    if (update_valid)
      rank_held <= rank;
  end

  // placement by rank
  logic [N_COMP-1:0][15:0] sorted_mean;
  logic [N_COMP-1:0][15:0] sorted_variance;
  logic [N_COMP-1:0][7:0]  sorted_weight;
  logic [127:0]            sorted_record;

  always_comb begin
    for (int i = 0; i < N_COMP; i++) begin
      sorted_mean[i] = 16'd0;
      sorted_variance[i] = 16'd0;
      sorted_weight[i] = 8'd0;
      for (int k = 0; k < N_COMP; k++) begin
        if (rank_held[k] == 2'(i)) begin
          sorted_mean[i] = sorted_mean[i] | update_mean[k];
          sorted_variance[i] = sorted_variance[i] | update_variance[k];
          sorted_weight[i] = sorted_weight[i] | update_weight[k];
        end
      end
    end
  end

  mix_pack #(.N_COMP(N_COMP)) u_pack (
    .mean     (sorted_mean),
    .variance (sorted_variance),
    .weight   (sorted_weight),
    .age      (update_age),
    .record   (sorted_record)
  );

  always_ff @(posedge clk) begin
    if (rst)
      ring_wr_valid <= 1'b0;
    else
      ring_wr_valid <= ranked;
  end

  always_ff @(posedge clk) begin
    if (ranked) begin
      ring_wr_slot <= update_slot;
      ring_wr_beam <= update_beam;
      ring_wr_record <= sorted_record;
    end
  end

  // written record
  logic [N_COMP-1:0][15:0] written_mean;
  logic [N_COMP-1:0][15:0] written_variance;
  logic [N_COMP-1:0][7:0]  written_weight;
  logic [7:0]              unused_written_age;
  logic                    written_sorted;

  mix_unpack #(.N_COMP(N_COMP)) u_unpack_written (
    .record   (ring_wr_record),
    .mean     (written_mean),
    .variance (written_variance),
    .weight   (written_weight),
    .age      (unused_written_age)
  );

  always_comb begin
    written_sorted = 1'b1;
    for (int k = 0; k < N_COMP; k++) begin
      if (k > 0)
        written_sorted = written_sorted && (written_weight[k-1] >= written_weight[k]);
      if (written_weight[k] == 8'd0)
        written_sorted = written_sorted && (written_mean[k] == 16'd0) && (written_variance[k] == 16'd0);
    end
  end

  writes_apart: assert property (@(posedge clk) disable iff (rst)
    ring_wr_valid |=> !ring_wr_valid);
  write_sorted: assert property (@(posedge clk) disable iff (rst)
    ring_wr_valid && !$past(update_aged, 2) |-> written_sorted);
  input_held: assert property (@(posedge clk) disable iff (rst)
    update_valid |=> !update_valid);

endmodule
