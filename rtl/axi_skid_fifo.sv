// Small FIFO behind an input port. Ready comes from a flop, and the valid pin
// reaches only the entry valid flags and the entry load enables, so every
// input pin is one gate from its flop. Ready counts a beat as taken whenever
// it was offered: after a cycle without a beat it may stay low one cycle
// longer than needed, which costs nothing at full rate.
module axi_skid_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int PTR = $clog2(DEPTH);
  localparam int CNT = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [PTR-1:0]   read_ptr;
  logic [PTR-1:0]   write_ptr;
  logic [CNT-1:0]   count;
  logic             ready_q;
  logic             pop;

  // Entries are filled in order from the read pointer, so the write
  // position follows from the count of valid entries.
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + CNT'(entry_valid[i]);
    end
  end

  assign write_ptr = read_ptr + count[PTR-1:0];
  assign pop = out_pop && out_valid;
  assign in_ready = ready_q;
  assign out_valid = entry_valid[read_ptr];
  assign out_data = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      read_ptr <= '0;
      ready_q <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (ready_q && write_ptr == PTR'(i)) begin
          entry_valid[i] <= in_valid;
        end else if (pop && read_ptr == PTR'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      ready_q <= allow && ((count - CNT'(pop) + CNT'(ready_q)) < CNT'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && ready_q && write_ptr == PTR'(i)) begin
        entry[i] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(out_pop && !out_valid))
        else $error("axi_skid_fifo: pop from an empty FIFO");
      assert (!(ready_q && entry_valid[write_ptr] && !(pop && read_ptr == write_ptr)))
        else $error("axi_skid_fifo: ready with no free entry");
    end
  end

endmodule
