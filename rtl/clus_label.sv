// Label loop at e8-e9. A foreground point takes the lowest root among its
// neighbours (the column predecessor and up to three line entries), or the
// lowest free slot when it has none; every slot whose parent is another
// neighbour root is re-pointed to the survivor in the same cycle, so the parent
// table stays flat. Only the predecessor's root and the lowest free slot
// depend on the previous label, and both are registers here.
module clus_label (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,

  // point at e8 and its candidates
  input  logic               point_valid,
  input  logic               point_foreground,
  input  logic               predecessor_ok,
  input  logic [2:0]         line_valid,
  input  logic [2:0][6:0]    line_root,
  input  logic [2:0][6:0]    line_root_copy,

  // column advance after this cycle's point
  input  logic               advance,
  input  logic [127:0]       release_slots,
  input  logic               phase,

  // decision of this cycle
  output logic               labeled,
  output logic               allocate,
  output logic [6:0]         label,
  output logic [3:0]         absorbed,
  output logic [3:0][6:0]    candidate_root,

  // slot tables
  output logic [127:0][6:0]  parent,
  output logic [127:0]       free_slots,
  output logic [127:0]       last_phase
);

  logic       last_labeled;
  logic [6:0] last_root;
  logic [6:0] last_root_copy;
  logic [6:0] lowest_free;
  logic       any_free;

  // candidates: predecessor, then line entries b-1, b, b+1
  // Each root comes in two equal registers: one for the compare of the
  // candidates, one for the 128 slot comparators and the outputs, so that
  // the compare does not wait for that fanout.
  logic [3:0]      valid;
  logic [3:0][6:0] root;

  assign valid = {line_valid, last_labeled & predecessor_ok};
  assign root = {line_root[2], line_root[1], line_root[0], last_root};
  assign candidate_root = {line_root_copy[2], line_root_copy[1], line_root_copy[0], last_root_copy};

  // pairwise order; of equal roots the lower candidate wins
  logic [3:0][3:0] same;
  logic [3:0][3:0] beats;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        same[a][b] = root[a] == root[b];
        beats[a][b] = (root[a] < root[b]) || (same[a][b] && (a < b));
      end
    end
  end

  // lowest root
  logic [3:0] winner;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      winner[a] = valid[a];
      for (int b = 0; b < 4; b++) begin
        if (b != a) begin
          winner[a] = winner[a] & (!valid[b] | beats[a][b]);
        end
      end
    end
  end

  logic       active;
  logic       neighbour;
  logic [6:0] survivor;

  assign active = point_valid & point_foreground;
  assign neighbour = |valid;

  always_comb begin
    survivor = 7'd0;
    for (int a = 0; a < 4; a++) begin
      survivor = survivor | ({7{winner[a]}} & root[a]);
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      absorbed[a] = active & valid[a] & !(|(winner & same[a]));
    end
  end

  assign allocate = active & !neighbour & any_free;
  assign labeled = active & (neighbour | any_free);
  assign label = neighbour ? survivor : lowest_free;

  // per-slot updates
  logic [127:0] take;
  logic [127:0] repoint;
  logic [127:0] touch;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      logic extend;
      take[i] = allocate & (lowest_free == 7'(i));
      repoint[i] = 1'b0;
      extend = 1'b0;
      for (int a = 0; a < 4; a++) begin
        repoint[i] = repoint[i] | (absorbed[a] & (parent[i] == candidate_root[a]));
        extend = extend | (winner[a] & (candidate_root[a] == 7'(i)));
      end
      touch[i] = take[i] | (active & extend);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (take[i]) begin
        parent[i] <= 7'(i);
      end else if (repoint[i]) begin
        parent[i] <= survivor;
      end
      if (touch[i]) begin
        last_phase[i] <= phase;
      end
    end
  end

  // free slots and the lowest of them
  // Slots closed at the previous advance are released at this one; the
  // point of this cycle still allocates from the slots free before it.
  logic [127:0] pool;
  logic [127:0] lowest_onehot;
  logic [127:0] pool_rest;
  logic [6:0]   first_index;
  logic         first_found;
  logic [6:0]   second_index;
  logic         second_found;
  logic         first_several;
  logic         second_several;

  assign pool = free_slots | (advance ? release_slots : 128'd0);
  assign lowest_onehot = 128'd1 << lowest_free;
  assign pool_rest = pool & ~lowest_onehot;

  clus_first_set #(
    .WIDTH (128)
  ) u_first_free (
    .bits    (pool),
    .index   (first_index),
    .found   (first_found),
    .several (first_several)
  );

  clus_first_set #(
    .WIDTH (128)
  ) u_second_free (
    .bits    (pool_rest),
    .index   (second_index),
    .found   (second_found),
    .several (second_several)
  );

  logic unused_counts;

  assign unused_counts = first_several ^ second_several;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      free_slots <= '1;
      lowest_free <= 7'd0;
      any_free <= 1'b1;
      last_labeled <= 1'b0;
    end else begin
      free_slots <= pool & ~(allocate ? lowest_onehot : 128'd0);
      lowest_free <= allocate ? second_index : first_index;
      any_free <= allocate ? second_found : first_found;
      if (point_valid) begin
        last_labeled <= labeled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      last_root <= label;
      last_root_copy <= label;
    end
  end

  // invariants
  logic [127:0] below_lowest;

  assign below_lowest = lowest_onehot - 128'd1;

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (any_free == (free_slots != 128'd0))
        else $error("free-slot flag disagrees with the free slots");
      assert (!any_free || (free_slots[lowest_free] && ((free_slots & below_lowest) == 128'd0)))
        else $error("lowest free slot register is not the lowest free slot");
      assert (!allocate || free_slots[lowest_free])
        else $error("slot %0d allocated while live", lowest_free);
      assert (!advance || ((release_slots & free_slots) == 128'd0))
        else $error("released slot was already free");
      for (int a = 0; a < 4; a++) begin
        assert (!(active && valid[a]) ||
                (!free_slots[candidate_root[a]] && (parent[candidate_root[a]] == candidate_root[a])))
          else $error("neighbour candidate %0d (slot %0d) is not a live root", a, candidate_root[a]);
      end
    end
  end

  // The predecessor's root is the label of the previous cycle when the
  // predecessor was labeled then: one label a cycle.
  property predecessor_in_next_cycle;
    @(posedge clk) disable iff (rst || clear)
      (point_valid && valid[0] && $past(point_valid)) |-> (last_root == $past(label));
  endproperty

  assert property (predecessor_in_next_cycle)
    else $error("predecessor label not taken from the previous cycle");

endmodule
