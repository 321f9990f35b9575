// Stream receiver with a programmable tready duty
module tb_stream_sink #(
  parameter logic [31:0] SALT = 32'h1
) (
  input  logic clk,
  output logic tready
);
  import tb_random_pkg::*;

  int unsigned duty = 100;
  int unsigned period = 0;
  bit stop = 1'b0;
  logic [31:0] state = SALT;
  longint unsigned cycle = 0;

  initial begin
    tready = 1'b0;
  end

  function automatic void reseed(input logic [31:0] value);
    state = next_state(value ^ SALT);
  endfunction

  always @(posedge clk) begin
    cycle++;
    state = next_state(state);
    tready <= !stop && duty_gate(state, duty, period, cycle);
  end

endmodule
