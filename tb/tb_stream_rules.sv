// AXI4-Stream rules on one stream: tvalid and tdata hold until tready
module tb_stream_rules #(
  parameter int WIDTH = 64,
  parameter string NAME = "stream"
) (
  input logic             clk,
  input logic             enable,
  input logic             tvalid,
  input logic             tready,
  input logic [WIDTH-1:0] tdata
);

  hold_until_ready: assert property (@(posedge clk) disable iff (!enable)
    (tvalid && !tready) |=> (tvalid && $stable(tdata)))
    else $error("%s: tvalid or tdata changed before tready", NAME);

  known_valid: assert property (@(posedge clk) disable iff (!enable)
    !$isunknown(tvalid) && (!tvalid || !$isunknown(tdata)))
    else $error("%s: tvalid or tdata unknown", NAME);

endmodule
