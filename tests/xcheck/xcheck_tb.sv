// Four-state reset check of the top: every register starts unknown, both
// resets are held low for the protocol's minimum of 4 cycles of their own
// clock with the clocks running, and every control output must then stay
// known for 200 cycles of each clock while the inputs are idle.
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1.25ns;
  localparam realtime HOST_PERIOD = 5.0ns;
  // hclk is offset so that no edge of it meets an edge of clk_core
  localparam realtime HOST_OFFSET = 0.3ns;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int OUTPUTS = 11;

  // clocks
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(HOST_OFFSET);
    forever #(HOST_PERIOD / 2) hclk = !hclk;
  end

  // idle inputs
  // No valid and no ready is offered; the AHB bus is idle with hready high.
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         s_axis_pt_tready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic         m_axis_fg_tvalid;
  logic [63:0]  m_axis_fg_tdata;
  logic         m_axis_box_tvalid;
  logic [127:0] m_axis_box_tdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  etamine_bgs dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .s_axis_pt_tvalid  (1'b0),
    .s_axis_pt_tready  (s_axis_pt_tready),
    .s_axis_pt_tdata   (64'd0),
    .s_axis_pt_tlast   (1'b0),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (1'b0),
    .m_axi_rdata       (128'd0),
    .m_axi_rresp       (2'd0),
    .m_axi_rlast       (1'b0),
    .m_axi_rvalid      (1'b0),
    .m_axi_rready      (m_axi_rready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (1'b0),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (1'b0),
    .m_axi_bresp       (2'd0),
    .m_axi_bvalid      (1'b0),
    .m_axi_bready      (m_axi_bready),
    .m_axis_fg_tvalid  (m_axis_fg_tvalid),
    .m_axis_fg_tready  (1'b0),
    .m_axis_fg_tdata   (m_axis_fg_tdata),
    .m_axis_box_tvalid (m_axis_box_tvalid),
    .m_axis_box_tready (1'b0),
    .m_axis_box_tdata  (m_axis_box_tdata),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (32'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd0),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'd0),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // control outputs
  logic [OUTPUTS-1:0] control;
  string names [OUTPUTS] = '{
    "s_axis_pt_tready", "m_axi_arvalid", "m_axi_rready", "m_axi_awvalid", "m_axi_wvalid",
    "m_axi_bready", "m_axis_fg_tvalid", "m_axis_box_tvalid", "ahb_hreadyout", "ahb_hresp", "irq"
  };

  assign control = {irq, ahb_hresp, ahb_hreadyout, m_axis_box_tvalid, m_axis_fg_tvalid,
                    m_axi_bready, m_axi_wvalid, m_axi_awvalid, m_axi_rready, m_axi_arvalid,
                    s_axis_pt_tready};

  // resets
  // Each reset rises at a falling edge after its fourth rising edge low.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  // sampling
  // Outputs are sampled at the falling edge of each clock, from the release
  // of both resets until 200 cycles of each clock have been seen.
  int core_cycles = 0;
  int host_cycles = 0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic window;

  assign window = rst_n && hresetn && (core_cycles < CHECK_CYCLES || host_cycles < CHECK_CYCLES);

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index]++;
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (window) begin
      sample();
      core_cycles++;
    end
  end

  always @(negedge hclk) begin
    if (window) begin
      sample();
      host_cycles++;
    end
  end

  // start
  // Without unknown outputs at the start the run would prove nothing: the
  // simulator must start every register unknown.
  int unknown_at_start;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(CORE_PERIOD / 4);
    unknown_at_start = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control[index])) begin
        unknown_at_start++;
      end
    end
    if (unknown_at_start == 0) begin
      $error("XCHECK FAIL start: every control output is known before the first clock edge");
    end else begin
      $display("XCHECK PASS start: %0d of %0d control outputs unknown before the first clock edge",
               unknown_at_start, OUTPUTS);
    end
  end

  // verdict
  initial begin
    wait (rst_n && hresetn);
    wait (core_cycles >= CHECK_CYCLES && host_cycles >= CHECK_CYCLES);
    #(HOST_PERIOD);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $error("XCHECK FAIL %s: never sampled", names[index]);
      end else if (unknown[index] != 0) begin
        $error("XCHECK FAIL %s: unknown in %0d of %0d samples, first at %0t", names[index],
               unknown[index], samples[index], first_unknown[index]);
      end else begin
        $display("XCHECK PASS %s: known in %0d samples", names[index], samples[index]);
      end
    end
    $display("XCHECK DONE %0d checks, %0d clk_core and %0d hclk cycles", OUTPUTS + 1, core_cycles, host_cycles);
    $finish;
  end

  // A run that hangs is a failure, not a pass.
  initial begin
    #(HOST_PERIOD * (RESET_CYCLES + CHECK_CYCLES + 100));
    $fatal(1, "XCHECK TIMEOUT");
  end

endmodule
