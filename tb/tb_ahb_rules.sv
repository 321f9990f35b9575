// AHB-Lite slave response rules: no wait state but the first cycle of an ERROR, which takes two cycles
module tb_ahb_rules (
  input logic        hclk,
  input logic        enable,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata
);

  logic read_phase = 1'b0;

  always @(posedge hclk) begin
    if (hready) begin
      read_phase <= hsel && htrans[1] && !hwrite;
    end
  end

  wait_only_for_error: assert property (@(posedge hclk) disable iff (!enable)
    !hreadyout |-> hresp)
    else $error("AHB wait state without ERROR");

  error_two_cycles: assert property (@(posedge hclk) disable iff (!enable)
    (hresp && !hreadyout) |=> (hresp && hreadyout))
    else $error("AHB ERROR not completed in its second cycle");

  error_first_cycle: assert property (@(posedge hclk) disable iff (!enable)
    (hresp && hreadyout) |-> $past(hresp && !hreadyout))
    else $error("AHB ERROR without its first cycle");

  known_response: assert property (@(posedge hclk) disable iff (!enable)
    !$isunknown({hreadyout, hresp}) && (!(read_phase && hreadyout && !hresp) || !$isunknown(hrdata)))
    else $error("AHB response or read data unknown");

endmodule
