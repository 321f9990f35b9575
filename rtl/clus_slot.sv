// Slot data store. Labeled points at e9 go into a four-entry cache of slot
// records, so that a run of one label costs one read-modify-write of the slot
// macros. An entry leaves when it is evicted, or when the closing marks it and
// no point of the new column extends it; the closing scan reads through the
// same pipeline in cycles that the flushes leave free.
module clus_slot (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  // labeled point at e9
  input  logic         update_valid,
  input  logic [6:0]   update_slot,
  input  logic         update_new,
  input  logic [127:0] update_record,

  // closing scan
  input  logic         force_mark,
  output logic         force_pending,
  input  logic         scan_request,
  input  logic [6:0]   scan_slot,
  input  logic [8:0]   scan_tag,
  output logic         scan_grant,
  output logic         scan_valid,
  output logic [127:0] scan_record,
  output logic [8:0]   scan_tag_out,

  // slot macros
  output logic         ram_read,
  output logic [6:0]   ram_read_slot,
  input  logic [127:0] ram_read_data,
  output logic         ram_write,
  output logic [6:0]   ram_write_slot,
  output logic [127:0] ram_write_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_force;
  logic [ENTRIES-1:0]        entry_new;
  logic [ENTRIES-1:0][6:0]   entry_slot;
  logic [ENTRIES-1:0][127:0] entry_record;
  logic [1:0]                victim_pointer;

  // lookup
  logic [ENTRIES-1:0] hit;
  logic [127:0]       hit_record;
  logic [127:0]       merged_record;

  always_comb begin
    hit_record = 128'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = update_valid && entry_valid[i] && (entry_slot[i] == update_slot);
      hit_record = hit_record | ({128{hit[i]}} & entry_record[i]);
    end
  end

  clus_union u_add_point (
    .compare_first  (1'b0),
    .closing_column (12'd0),
    .first_record   (hit_record),
    .second_record  (update_record),
    .union_record   (merged_record)
  );

  // victim: a vacant entry, else round robin
  logic [ENTRIES-1:0] vacant;
  logic [1:0]         vacant_index;
  logic [1:0]         victim;
  logic               miss;
  logic               evict;

  assign vacant = ~entry_valid;

  always_comb begin
    vacant_index = 2'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (vacant[i]) begin
        vacant_index = 2'(i);
      end
    end
  end

  assign victim = (vacant != '0) ? vacant_index : victim_pointer;
  assign miss = update_valid && (hit == '0);
  assign evict = miss && (vacant == '0);

  // marked entries leave when no eviction takes the port
  logic [ENTRIES-1:0] force_candidates;
  logic [1:0]         force_index;
  logic               force_flush;
  logic               flush;
  logic [1:0]         flush_index;

  assign force_candidates = entry_valid & entry_force & ~hit;
  assign force_flush = !evict && (force_candidates != '0);

  always_comb begin
    force_index = 2'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (force_candidates[i]) begin
        force_index = 2'(i);
      end
    end
  end

  assign flush = evict || force_flush;
  assign flush_index = evict ? victim : force_index;
  assign force_pending = (entry_valid & entry_force) != '0;
  assign scan_grant = !flush;

  // cache entries
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
      entry_force <= '0;
      victim_pointer <= 2'd0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic valid_next;
        logic force_next;
        valid_next = entry_valid[i];
        force_next = entry_force[i];
        if (flush && (flush_index == 2'(i))) begin
          valid_next = 1'b0;
          force_next = 1'b0;
        end
        if (miss && (victim == 2'(i))) begin
          valid_next = 1'b1;
          force_next = 1'b0;
        end
        // a point of the new column keeps its entry
        if (hit[i]) begin
          force_next = 1'b0;
        end
        if (force_mark) begin
          force_next = valid_next;
        end
        entry_valid[i] <= valid_next;
        entry_force[i] <= force_next;
      end
      if (evict) begin
        victim_pointer <= victim_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (miss && (victim == 2'(i))) begin
        entry_slot[i] <= update_slot;
        entry_new[i] <= update_new;
        entry_record[i] <= update_record;
      end else if (hit[i]) begin
        entry_record[i] <= merged_record;
      end
    end
  end

  // read issue
  // A flush of a slot allocated since it entered the cache writes without
  // reading: the macro holds nothing of that slot yet.
  logic         issue;
  logic         issue_scan;
  logic         issue_new;
  logic [6:0]   issue_slot;

  assign issue = flush || scan_request;
  assign issue_scan = !flush && scan_request;
  assign issue_new = flush && entry_new[flush_index];
  assign issue_slot = flush ? entry_slot[flush_index] : scan_slot;
  assign ram_read = issue && !issue_new;
  assign ram_read_slot = issue_slot;

  // pipeline: issue, data, merge and write
  // A slot is flushed again two cycles after its last flush at the earliest,
  // in the cycle of that flush's write, which the read cannot see; so the
  // write of the previous cycle is forwarded when the read data is captured.
  logic         recent_valid;
  logic [6:0]   recent_slot;
  logic [127:0] recent_record;
  logic [127:0] current;
  logic [127:0] flushed_record;
  logic [127:0] write_record;
  logic         issued_valid;
  logic         issued_scan;
  logic         issued_new;
  logic [6:0]   issued_slot;
  logic [127:0] issued_record;
  logic [8:0]   issued_tag;
  logic         fetched_valid;
  logic         fetched_scan;
  logic         fetched_new;
  logic [6:0]   fetched_slot;
  logic [127:0] fetched_record;
  logic [8:0]   fetched_tag;
  logic [127:0] fetched_read_data;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      issued_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      fetched_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_scan <= issue_scan;
    issued_new <= issue_new;
    issued_slot <= issue_slot;
    issued_record <= entry_record[flush_index];
    issued_tag <= scan_tag;
    fetched_scan <= issued_scan;
    fetched_new <= issued_new;
    fetched_slot <= issued_slot;
    fetched_record <= issued_record;
    fetched_tag <= issued_tag;
    fetched_read_data <= (recent_valid && (recent_slot == issued_slot)) ? recent_record : ram_read_data;
  end

  assign current = fetched_read_data;

  clus_union u_flush (
    .compare_first  (1'b0),
    .closing_column (12'd0),
    .first_record   (current),
    .second_record  (fetched_record),
    .union_record   (flushed_record)
  );

  assign write_record = fetched_new ? fetched_record : flushed_record;
  assign ram_write = fetched_valid && !fetched_scan;
  assign ram_write_slot = fetched_slot;
  assign ram_write_data = write_record;
  assign scan_valid = fetched_valid && fetched_scan;
  assign scan_record = current;
  assign scan_tag_out = fetched_tag;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= ram_write;
    end
  end

  always_ff @(posedge clk) begin
    recent_slot <= ram_write_slot;
    recent_record <= write_record;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(update_valid && update_new && (hit != '0)))
        else $error("newly allocated slot %0d found in the cache", update_slot);
      assert ($countones(hit) <= 1)
        else $error("slot %0d cached twice", update_slot);
    end
  end

  // no slot is read in the cycle after its write
  property no_read_behind_write;
    @(posedge clk) disable iff (rst || clear)
      (fetched_valid && !fetched_new) |-> !($past(ram_write) && ($past(ram_write_slot) == fetched_slot));
  endproperty

  assert property (no_read_behind_write)
    else $error("slot %0d read in the cycle after its write", fetched_slot);

endmodule
