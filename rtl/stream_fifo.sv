// FIFO whose output register drives an AXI4-Stream port. An entry that finds
// the store empty goes straight to the output register. The sink's tready
// reaches only the output register, the read pointer and a flop, each through
// one gate; the fill count takes the pop a cycle late, so in_ready and free
// err on the safe side by at most one entry.
module stream_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,
  output logic                       in_ready,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready,
  output logic [$clog2(DEPTH+1)-1:0] free,
  output logic                       popped
);

  // the output register is one of the DEPTH entries
  localparam int STORE = DEPTH - 1;
  localparam int INDEX = $clog2(STORE);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] store [STORE];
  logic [INDEX:0]   write_pointer;
  logic [INDEX:0]   read_pointer;
  logic             stored;
  logic             push;
  logic             move;
  logic             load;
  logic [COUNT-1:0] used;

  // pointers carry a wrap bit above the index
  function automatic logic [INDEX:0] next_pointer(input logic [INDEX:0] pointer);
    if (pointer[INDEX-1:0] == INDEX'(STORE - 1)) begin
      return {!pointer[INDEX], {INDEX{1'b0}}};
    end
    return {pointer[INDEX], pointer[INDEX-1:0] + INDEX'(1)};
  endfunction

  assign push = in_valid && in_ready;
  assign stored = write_pointer != read_pointer;
  assign move = out_ready || !out_valid;
  assign load = move && (stored || push);

  // The index never passes STORE - 1; the guard keeps the read inside the array.
  logic [INDEX-1:0] read_index;

  assign read_index = (read_pointer[INDEX-1:0] > INDEX'(STORE - 1)) ? '0 : read_pointer[INDEX-1:0];

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer[INDEX-1:0]] <= in_data;
    end
    if (load) begin
      out_data <= stored ? store[read_index] : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
      popped <= 1'b0;
      used <= '0;
      in_ready <= 1'b1;
      free <= COUNT'(DEPTH);
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (load) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (move) begin
        out_valid <= stored || push;
      end
      popped <= out_valid && out_ready;
      used <= used + COUNT'(push) - COUNT'(popped);
      in_ready <= (used + COUNT'(push) - COUNT'(popped)) < COUNT'(DEPTH);
      free <= COUNT'(DEPTH) - (used + COUNT'(push) - COUNT'(popped));
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (used >= COUNT'(out_valid))
        else $error("fill count below the entries held");
      assert (!(push && !load && (write_pointer[INDEX-1:0] == read_pointer[INDEX-1:0]) &&
                (write_pointer[INDEX] != read_pointer[INDEX])))
        else $error("store overrun");
    end
  end

  // AXI4-Stream: a valid record stays, unchanged, until taken
  property stream_hold;
    @(posedge clk) disable iff (rst)
      (out_valid && !out_ready) |=> (out_valid && $stable(out_data));
  endproperty

  assert property (stream_hold)
    else $error("stream record changed before it was taken");

endmodule
