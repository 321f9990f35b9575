// AXI4 rules on the memory master: every valid and its payload hold until ready
module tb_axi_rules (
  input logic         clk,
  input logic         enable,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         arvalid,
  input logic         arready,
  input logic [127:0] rdata,
  input logic [1:0]   rresp,
  input logic         rlast,
  input logic         rvalid,
  input logic         rready,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic         awvalid,
  input logic         awready,
  input logic [127:0] wdata,
  input logic [15:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,
  input logic [1:0]   bresp,
  input logic         bvalid,
  input logic         bready
);

  // master channels
  ar_hold: assert property (@(posedge clk) disable iff (!enable)
    (arvalid && !arready) |=> (arvalid && $stable({araddr, arlen, arsize, arburst})))
    else $error("AR changed before arready");

  aw_hold: assert property (@(posedge clk) disable iff (!enable)
    (awvalid && !awready) |=> (awvalid && $stable({awaddr, awlen, awsize, awburst})))
    else $error("AW changed before awready");

  w_hold: assert property (@(posedge clk) disable iff (!enable)
    (wvalid && !wready) |=> (wvalid && $stable({wdata, wstrb, wlast})))
    else $error("W changed before wready");

  master_known: assert property (@(posedge clk) disable iff (!enable)
    !$isunknown({arvalid, awvalid, wvalid, rready, bready}) &&
    (!arvalid || !$isunknown({araddr, arlen, arsize, arburst})) &&
    (!awvalid || !$isunknown({awaddr, awlen, awsize, awburst})) &&
    (!wvalid || !$isunknown({wdata, wstrb, wlast})))
    else $error("AXI master output unknown");

  // slave channels, driven by the bench's own memory model
  r_hold: assert property (@(posedge clk) disable iff (!enable)
    (rvalid && !rready) |=> (rvalid && $stable({rdata, rresp, rlast})))
    else $error("R changed before rready");

  b_hold: assert property (@(posedge clk) disable iff (!enable)
    (bvalid && !bready) |=> (bvalid && $stable(bresp)))
    else $error("B changed before bready");

endmodule
