// Ring write queue: records from the mixture unit, each tagged with its slot,
// wait here for a cycle in which their slot's macros are free. The writer
// sends at most one record every two cycles and the pipeline reads a slot at
// most every other cycle, so two entries never overflow.
module ring_queue (
  input  logic         clk,
  input  logic         rst,

  input  logic         push,
  input  logic [1:0]   push_slot,
  input  logic [6:0]   push_beam,
  input  logic [127:0] push_record,

  output logic         head_valid,
  output logic [1:0]   head_slot,
  output logic [6:0]   head_beam,
  output logic [127:0] head_record,
  input  logic         pop,

  // slots with a record queued or arriving
  output logic [3:0]   slot_busy,

  // lookup of one slot and beam among the queued records
  input  logic [1:0]   find_slot,
  input  logic [6:0]   find_beam,
  output logic         found
);

  localparam int DEPTH = 2;

  logic [1:0]   entry_slot [DEPTH];
  logic [6:0]   entry_beam [DEPTH];
  logic [127:0] entry_record [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic         write_ptr;
  logic         read_ptr;

  assign head_valid = entry_valid[read_ptr];
  assign head_slot = entry_slot[read_ptr];
  assign head_beam = entry_beam[read_ptr];
  assign head_record = entry_record[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      if (pop && head_valid) begin
        entry_valid[read_ptr] <= 1'b0;
        read_ptr <= !read_ptr;
      end
      if (push) begin
        entry_valid[write_ptr] <= 1'b1;
        write_ptr <= !write_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_slot[write_ptr] <= push_slot;
      entry_beam[write_ptr] <= push_beam;
      entry_record[write_ptr] <= push_record;
    end
  end

  // slot status
  always_comb begin
    slot_busy = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        slot_busy[entry_slot[i]] = 1'b1;
      end
    end
    if (push) begin
      slot_busy[push_slot] = 1'b1;
    end
  end

  always_comb begin
    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_slot[i] == find_slot && entry_beam[i] == find_beam) begin
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && entry_valid[write_ptr] && !(pop && read_ptr == write_ptr)))
        else $error("ring_queue: write queue overflow");
    end
  end

endmodule
