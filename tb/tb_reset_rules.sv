// Reset protocol: outputs idle while each domain is in reset, and the enables of the other rules
module tb_reset_rules (
  input  logic clk_core,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic s_axis_pt_tready,
  input  logic m_axis_fg_tvalid,
  input  logic m_axis_box_tvalid,
  input  logic m_axi_arvalid,
  input  logic m_axi_awvalid,
  input  logic m_axi_wvalid,
  input  logic m_axi_rready,
  input  logic m_axi_bready,
  input  logic ahb_hreadyout,
  input  logic ahb_hresp,
  output logic core_check,
  output logic host_check
);

  // The synchroniser takes two edges and the reset acts at the third, so the
  // outputs are judged from the fourth edge with rst_n low, and for the two
  // edges after it rises, while the synchronised reset still holds.
  localparam int SETTLE = 4;

  int unsigned core_low = 0;
  int unsigned core_high = 0;
  int unsigned host_low = 0;
  int unsigned host_high = 0;
  bit core_reset_seen = 1'b0;
  bit host_reset_seen = 1'b0;
  bit core_quiet = 1'b0;
  bit host_quiet = 1'b0;

  initial begin
    core_check = 1'b0;
    host_check = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      core_low++;
      core_high = 0;
      if (core_low >= SETTLE) begin
        core_reset_seen = 1'b1;
      end
    end else begin
      core_low = 0;
      if (core_high < 1000) begin
        core_high++;
      end
    end
    core_quiet = core_reset_seen && ((!rst_n && core_low >= SETTLE) || (rst_n && core_high <= 2));
    core_check <= core_reset_seen && rst_n && core_high > SETTLE;
    core_outputs_idle: assert (!core_quiet || !(s_axis_pt_tready || m_axis_fg_tvalid || m_axis_box_tvalid ||
                                                m_axi_arvalid || m_axi_awvalid || m_axi_wvalid ||
                                                m_axi_rready || m_axi_bready))
      else $error("a valid or ready is high while the core is in reset");
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      host_low++;
      host_high = 0;
      if (host_low >= SETTLE) begin
        host_reset_seen = 1'b1;
      end
    end else begin
      host_low = 0;
      if (host_high < 1000) begin
        host_high++;
      end
    end
    host_quiet = host_reset_seen && !hresetn && host_low >= SETTLE;
    host_check <= host_reset_seen && hresetn;
    host_outputs_idle: assert (!host_quiet || (ahb_hreadyout && !ahb_hresp))
      else $error("hreadyout low or hresp high while the host side is in reset");
  end

endmodule
