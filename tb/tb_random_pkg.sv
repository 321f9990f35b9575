package tb_random_pkg;

  // xorshift32, so that every simulator draws the same sequence from a seed
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // duty in percent: random draw, or a fixed pattern when period is non-zero
  function automatic bit duty_gate(input logic [31:0] state, input int unsigned duty,
                                   input int unsigned period, input longint unsigned cycle);
    if (duty >= 100) begin
      return 1'b1;
    end
    if (period != 0) begin
      return (cycle % longint'(period)) < longint'((period * duty) / 100);
    end
    return (state % 100) < duty;
  endfunction

endpackage
