// Self-checking top-level testbench: one run per +test=NAME, vectors from tests/cases/
module etamine_tb;
  import tb_geometry_pkg::*;

  localparam int POINTS = 65536;
  localparam int EVENTS = 1024;
  localparam int RECORDS = 32768;
  localparam real HCLK_NS = 5.0;

  // register map
  localparam logic [31:0] CTRL = 32'h00;
  localparam logic [31:0] STATUS = 32'h04;
  localparam logic [31:0] IRQ_STATUS = 32'h08;
  localparam logic [31:0] IRQ_ENABLE = 32'h0C;
  localparam logic [31:0] BG_BASE_LO = 32'h10;
  localparam logic [31:0] BG_BASE_HI = 32'h14;
  localparam logic [31:0] COLUMNS = 32'h18;
  localparam logic [31:0] ALPHA = 32'h20;
  localparam logic [31:0] VARIANCE = 32'h30;
  localparam logic [31:0] UNMAPPED = 32'h7C;
  localparam logic [31:0] GEOM_ADDR = 32'h40;
  localparam logic [31:0] GEOM_DATA_LO = 32'h44;
  localparam logic [31:0] GEOM_DATA_HI = 32'h48;
  localparam logic [31:0] POINTS_COUNT = 32'h50;
  localparam logic [31:0] COLUMN = 32'h64;
  localparam logic [31:0] COMMIT = 32'h4;
  localparam logic [31:0] CORE_ENABLED = 32'h1;
  localparam logic [31:0] CORE_IDLE = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] MAILBOX_BUSY = 32'h8;
  localparam int POLLS = 20000;
  // last hclk cycle after hresetn whose read still shows the reset copies
  localparam int unsigned SNAPSHOT_FIRST_CYCLE = 6;

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 1.25;

  // DUT ports
  logic         s_axis_pt_tvalid;
  logic         s_axis_pt_tready;
  logic [63:0]  s_axis_pt_tdata;
  logic         s_axis_pt_tlast;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         m_axis_fg_tvalid;
  logic         m_axis_fg_tready;
  logic [63:0]  m_axis_fg_tdata;
  logic         m_axis_box_tvalid;
  logic         m_axis_box_tready;
  logic [127:0] m_axis_box_tdata;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         core_check;
  logic         host_check;
  logic         activity;

  // vectors of the run
  string test_name = "";
  string directory = "";
  logic [31:0] knobs [0:7];
  logic [63:0] regs [0:EVENTS];
  logic [63:0] geometry [0:127];
  logic [127:0] events [0:EVENTS];
  logic [31:0] counts [0:6];
  int unsigned register_count = 0;
  int unsigned event_count = 0;
  int unsigned next_event = 1;

  // run state and figures
  int unsigned failures = 0;
  bit counting_stalls = 1'b0;
  longint unsigned stall_cycles = 0;
  int unsigned stall_points [$];
  int unsigned stall_lengths [$];
  longint unsigned core_cycle = 0;
  logic [31:0] irq_enable_value = '0;
  bit core_enable = 1'b1;

  // geometry mailbox: the bench's copy of GEOM_ADDR and GEOM_DATA_LO, and the request in flight
  logic [6:0] mailbox_addr = '0;
  logic [31:0] mailbox_lo = '0;
  bit mailbox_open = 1'b0;
  int unsigned mailbox_requests = 0;
  int unsigned mailbox_writes_from = 0;
  logic [6:0] mailbox_beam = '0;
  logic [63:0] mailbox_word = '0;
  string mailbox_fault = "";

  // the period comes from +period_ns at run time
  /* verilator lint_off ZERODLY */
  always #(period_ns / 2.0) clk_core = ~clk_core;
  /* verilator lint_on ZERODLY */
  always #(HCLK_NS / 2.0) hclk = ~hclk;

  assign ahb_hready = ahb_hreadyout;

  etamine_bgs dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_pt_tvalid(s_axis_pt_tvalid),
    .s_axis_pt_tready(s_axis_pt_tready),
    .s_axis_pt_tdata(s_axis_pt_tdata),
    .s_axis_pt_tlast(s_axis_pt_tlast),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axis_fg_tvalid(m_axis_fg_tvalid),
    .m_axis_fg_tready(m_axis_fg_tready),
    .m_axis_fg_tdata(m_axis_fg_tdata),
    .m_axis_box_tvalid(m_axis_box_tvalid),
    .m_axis_box_tready(m_axis_box_tready),
    .m_axis_box_tdata(m_axis_box_tdata),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench models
  tb_point_source #(.CAPACITY(POINTS)) u_source (
    .clk(clk_core),
    .tvalid(s_axis_pt_tvalid),
    .tready(s_axis_pt_tready),
    .tdata(s_axis_pt_tdata),
    .tlast(s_axis_pt_tlast)
  );

  tb_stream_sink #(.SALT(32'h0F0F_1234)) u_fg_sink (
    .clk(clk_core),
    .tready(m_axis_fg_tready)
  );

  tb_stream_sink #(.SALT(32'h5A5A_4321)) u_box_sink (
    .clk(clk_core),
    .tready(m_axis_box_tready)
  );

  tb_dram #(.RECORDS(RECORDS)) u_dram (
    .clk(clk_core),
    .rst_n(rst_n),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready)
  );

  tb_ahb_master u_ahb (
    .hclk(hclk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  tb_scoreboard #(.CAPACITY(POINTS)) u_scoreboard (
    .clk(clk_core),
    .fg_tvalid(m_axis_fg_tvalid),
    .fg_tready(m_axis_fg_tready),
    .fg_tdata(m_axis_fg_tdata),
    .box_tvalid(m_axis_box_tvalid),
    .box_tready(m_axis_box_tready),
    .box_tdata(m_axis_box_tdata)
  );

  // protocol rules
  tb_reset_rules u_reset_rules (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_pt_tready(s_axis_pt_tready),
    .m_axis_fg_tvalid(m_axis_fg_tvalid),
    .m_axis_box_tvalid(m_axis_box_tvalid),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_bready(m_axi_bready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .core_check(core_check),
    .host_check(host_check)
  );

  tb_stream_rules #(.WIDTH(64), .NAME("s_axis_pt")) u_point_rules (
    .clk(clk_core),
    .enable(core_check),
    .tvalid(s_axis_pt_tvalid),
    .tready(s_axis_pt_tready),
    .tdata(s_axis_pt_tdata)
  );

  tb_stream_rules #(.WIDTH(64), .NAME("m_axis_fg")) u_fg_rules (
    .clk(clk_core),
    .enable(core_check),
    .tvalid(m_axis_fg_tvalid),
    .tready(m_axis_fg_tready),
    .tdata(m_axis_fg_tdata)
  );

  tb_stream_rules #(.WIDTH(128), .NAME("m_axis_box")) u_box_rules (
    .clk(clk_core),
    .enable(core_check),
    .tvalid(m_axis_box_tvalid),
    .tready(m_axis_box_tready),
    .tdata(m_axis_box_tdata)
  );

  tb_axi_rules u_axi_rules (
    .clk(clk_core),
    .enable(core_check),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .box_tvalid(m_axis_box_tvalid),
    .box_tready(m_axis_box_tready),
    .box_tdata(m_axis_box_tdata),
    .table_base(u_dram.base)
  );

  tb_ahb_rules u_ahb_rules (
    .hclk(hclk),
    .enable(host_check),
    .hsel(ahb_hsel),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  assign activity = (s_axis_pt_tvalid && s_axis_pt_tready) || (m_axis_fg_tvalid && m_axis_fg_tready) ||
                    (m_axis_box_tvalid && m_axis_box_tready) || (m_axi_arvalid && m_axi_arready) ||
                    (m_axi_rvalid && m_axi_rready) || (m_axi_awvalid && m_axi_awready) ||
                    (m_axi_wvalid && m_axi_wready) || (m_axi_bvalid && m_axi_bready) ||
                    (ahb_hsel && ahb_htrans[1]);

  tb_watchdog u_watchdog (
    .clk(clk_core),
    .activity(activity)
  );

  // stall figure: input held while both sinks are ready; the source keeps the beam rule by its idle counts
  always @(posedge clk_core) begin
    core_cycle++;
    if (counting_stalls && s_axis_pt_tvalid && !s_axis_pt_tready && m_axis_fg_tready && m_axis_box_tready) begin
      stall_cycles++;
      if (stall_points.size() == 0 || stall_points[$] != u_source.next) begin
        if (stall_points.size() < 8) begin
          stall_points.push_back(u_source.next);
          stall_lengths.push_back(0);
        end
      end
      if (stall_points[$] == u_source.next) begin
        stall_lengths[$]++;
      end
    end
  end

  function automatic void note(input string check, input bit pass, input string text);
    if (!pass) begin
      failures++;
    end
    $display("CHECK %s %s %s", check, pass ? "PASS" : "FAIL", text);
  endfunction

  // Geometry mailbox (specification, "Configuration crossing"): each request
  // writes its word into the geometry table once, at its beam. The bench
  // writes GEOM_DATA_HI only while the core is disabled and idle (it is locked
  // otherwise), so no word is discarded. A request is judged when the next one
  // starts and at the end of the run: requests are serialised by mailbox_busy,
  // so every table write between two of them belongs to the first.
  function automatic void mailbox_close();
    int unsigned writes;
    if (!mailbox_open) begin
      return;
    end
    mailbox_open = 1'b0;
    writes = tb_geometry_pkg::table_writes - mailbox_writes_from;
    if (mailbox_fault != "") begin
      return;
    end
    if (writes != 1) begin
      mailbox_fault = $sformatf("request %0d (beam %0d) wrote the geometry table %0d times, expected once",
                                mailbox_requests, mailbox_beam, writes);
    end else if (tb_geometry_pkg::table_beam !== mailbox_beam || tb_geometry_pkg::table_word !== mailbox_word) begin
      mailbox_fault = $sformatf("request %0d wrote beam %0d with %h, expected beam %0d with %h", mailbox_requests,
                                tb_geometry_pkg::table_beam, tb_geometry_pkg::table_word, mailbox_beam, mailbox_word);
    end
  endfunction

  // every register write of the bench, with the mailbox kept track of
  task automatic host_write(input logic [31:0] addr, input logic [31:0] data, input bit expect_error);
    if (addr == GEOM_DATA_HI && !expect_error) begin
      mailbox_close();
      mailbox_open = 1'b1;
      mailbox_requests++;
      mailbox_writes_from = tb_geometry_pkg::table_writes;
      mailbox_beam = mailbox_addr;
      mailbox_word = {data, mailbox_lo};
    end
    u_ahb.write(addr, data, expect_error);
    if (!expect_error) begin
      case (addr)
        GEOM_ADDR: mailbox_addr = data[6:0];
        GEOM_DATA_LO: mailbox_lo = data;
        GEOM_DATA_HI: mailbox_addr = mailbox_addr + 7'd1;
        default: begin
        end
      endcase
    end
  endtask

  // the mailbox registers after hresetn
  function automatic void mailbox_reset();
    mailbox_addr = '0;
    mailbox_lo = '0;
  endfunction

  // vector files
  task automatic load_vectors();
    for (int i = 0; i < 8; i++) begin
      knobs[i] = 'x;
    end
    regs[0] = '1;
    events[0] = '1;
    for (int i = 0; i < 128; i++) begin
      geometry[i] = 'x;
    end
    for (int i = 0; i < 7; i++) begin
      counts[i] = 'x;
    end
    $readmemh({directory, "/knobs.hex"}, knobs);
    $readmemh({directory, "/regs.hex"}, regs);
    $readmemh({directory, "/geom.hex"}, geometry);
    $readmemh({directory, "/events.hex"}, events);
    $readmemh({directory, "/counts.hex"}, counts);
    if ($isunknown(knobs[7]) || $isunknown(geometry[127]) || $isunknown(counts[6]) || regs[0] === '1 ||
        events[0] === '1 || regs[0] > 64'(EVENTS) || events[0] > 128'(EVENTS)) begin
      note("vector_files", 1'b0, {"cannot read the settings in ", directory});
      register_count = 0;
      event_count = 0;
    end else begin
      register_count = int'(regs[0]);
      event_count = int'(events[0]);
    end
    u_source.load({directory, "/points.hex"});
    u_dram.load({directory, "/dram_in.hex"});
    u_dram.load_errors({directory, "/errors.hex"});
    u_scoreboard.load(directory);
  endtask

  // bench models from knobs.hex, with the extra channel settings of some runs
  task automatic apply_knobs();
    logic [31:0] seed;
    seed = knobs[6];
    u_dram.read_latency = int'(knobs[0]);
    u_dram.duty[1] = int'(knobs[1]);
    u_dram.duty[3] = int'(knobs[2]);
    u_dram.write_latency = int'(knobs[3]);
    u_fg_sink.duty = int'(knobs[4][15:0]);
    u_fg_sink.period = int'(knobs[4][31:16]);
    u_box_sink.duty = int'(knobs[5][15:0]);
    u_box_sink.period = int'(knobs[5][31:16]);
    u_dram.reseed(seed);
    u_fg_sink.reseed(seed);
    u_box_sink.reseed(seed);
    for (int i = 1; i <= register_count; i++) begin
      if (regs[i][63:32] == BG_BASE_LO) begin
        u_dram.base[31:12] = regs[i][31:12];
      end
      if (regs[i][63:32] == BG_BASE_HI) begin
        u_dram.base[39:32] = regs[i][7:0];
      end
      if (regs[i][63:32] == IRQ_ENABLE) begin
        irq_enable_value = regs[i][31:0];
      end
    end
    if (test_name == "dram_slow") begin
      // address and response channels: random; write data: a fixed pattern on top of knobs.hex
      u_dram.duty[0] = 60;
      u_dram.duty[2] = 50;
      u_dram.period[2] = 4;
      u_dram.duty[4] = 50;
    end
    if (test_name == "backpressure") begin
      u_dram.duty[0] = 80;
      u_dram.duty[2] = 80;
      u_dram.duty[4] = 80;
    end
  endtask

  // With test_mode = 1 the raw reset pins reach the logic, so both resets act
  // at the first edge instead of the third. Taken while the core is enabled
  // and ready, before any point; the start-up is then done again.
  task automatic test_mode_reset();
    bit idle;
    u_watchdog.phase = "test-mode reset";
    while (!s_axis_pt_tready) begin
      @(posedge clk_core);
    end
    @(negedge hclk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    idle = !(s_axis_pt_tready || m_axis_fg_tvalid || m_axis_box_tvalid || m_axi_arvalid || m_axi_awvalid ||
             m_axi_wvalid || m_axi_rready || m_axi_bready);
    @(negedge hclk);
    idle &= ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
    note("test_mode_reset", idle, "outputs idle one edge after both resets fall with test_mode = 1");
    repeat (8) @(posedge hclk);
    test_mode = 1'b0;
    power_on_reset();
    start_up();
  endtask

  // both resets at once, with the memory loaded
  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    mailbox_reset();
    repeat (8) @(posedge hclk);
  endtask

  task automatic load_geometry();
    host_write(GEOM_ADDR, 32'd0, 1'b0);
    for (int beam = 0; beam < 128; beam++) begin
      host_write(GEOM_DATA_LO, geometry[beam][31:0], 1'b0);
      u_ahb.poll(STATUS, MAILBOX_BUSY, 32'd0, POLLS, "geometry_mailbox");
      host_write(GEOM_DATA_HI, geometry[beam][63:32], 1'b0);
    end
    u_ahb.poll(STATUS, MAILBOX_BUSY, 32'd0, POLLS, "geometry_mailbox");
  endtask

  // field limits of the register map, while disabled; the start-up writes set the run's values after
  task automatic register_limits();
    u_ahb.write(COLUMNS, 32'd3, 1'b0);
    u_ahb.read_expect(COLUMNS, 32'd5, 1'b0, "columns_limit");
    u_ahb.write(COLUMNS, 32'd5000, 1'b0);
    u_ahb.read_expect(COLUMNS, 32'd4096, 1'b0, "columns_limit");
    u_ahb.write(BG_BASE_LO, 32'hFFFF_FFFF, 1'b0);
    u_ahb.read_expect(BG_BASE_LO, 32'hFFFF_F000, 1'b0, "base_alignment");
    u_ahb.write(VARIANCE, 32'h0000_0100, 1'b0);
    u_ahb.read_expect(VARIANCE, 32'h0001_0100, 1'b0, "variance_minimum");
    u_ahb.write(VARIANCE, 32'h0010_0100, 1'b0);
    u_ahb.write(UNMAPPED, 32'hFFFF_FFFF, 1'b0);
    u_ahb.read_expect(UNMAPPED, 32'h0, 1'b0, "unmapped_address");
    u_ahb.read_expect(ALPHA, 32'd20, 1'b0, "reset_value");
    u_ahb.read_expect(CTRL, 32'h0, 1'b0, "reset_value");
    note("register_limits", u_ahb.failures == 0, "COLUMNS, BG_BASE_LO, VARIANCE, unmapped address");
  endtask

  task automatic start_up();
    u_watchdog.phase = "start-up";
    if (test_name == "startup") begin
      register_limits();
    end
    load_geometry();
    for (int i = 1; i <= register_count; i++) begin
      host_write(regs[i][63:32], regs[i][31:0], 1'b0);
    end
    u_ahb.poll(CTRL, COMMIT, 32'd0, POLLS, "start_commit");
    u_ahb.poll(STATUS, CORE_ENABLED, CORE_ENABLED, POLLS, "start_enabled");
  endtask

  task automatic run_event(input logic [127:0] event_word);
    logic [7:0] code;
    logic [23:0] argument;
    logic [31:0] addr;
    logic [31:0] data;
    logic [31:0] read_data;
    code = event_word[95:88];
    argument = event_word[87:64];
    addr = event_word[63:32];
    data = event_word[31:0];
    case (code)
      8'd1: begin
        if (addr == CTRL && data[2] && !argument[0]) begin
          if (data[0] && !core_enable) begin
            u_scoreboard.mark_enable();
          end
          core_enable = data[0];
        end
        host_write(addr, data, argument[0]);
        if (addr == IRQ_ENABLE && !argument[0]) begin
          irq_enable_value = data;
        end
      end
      8'd2: u_ahb.read_expect(addr, data, argument[0], "event_read");
      8'd3: u_ahb.poll(CTRL, COMMIT, 32'd0, POLLS, "event_commit");
      8'd4: u_ahb.poll(STATUS, CORE_IDLE, CORE_IDLE, POLLS, "event_idle");
      8'd5: repeat (int'(argument)) @(posedge clk_core);
      default: note("events_file", 1'b0, $sformatf("unknown event code %0d", code));
    endcase
  endtask

  // Offer the points, carrying out the events of point i before it is offered.
  // Returns early, with the source still running, once point stop has been accepted.
  task automatic stream(input int unsigned stop);
    int unsigned target;
    u_watchdog.phase = "stream";
    counting_stalls = 1'b1;
    forever begin
      target = next_event <= event_count ? int'(events[next_event][127:96]) : u_source.count;
      if (target > u_source.count) begin
        target = u_source.count;
      end
      u_source.limit = target;
      while (u_source.next < target && u_source.next < stop) begin
        @(posedge clk_core);
      end
      if (u_source.next >= stop && u_source.next < target) begin
        return;
      end
      if (next_event > event_count) begin
        break;
      end
      while (next_event <= event_count && int'(events[next_event][127:96]) <= target) begin
        run_event(events[next_event]);
        next_event++;
      end
    end
    counting_stalls = 1'b0;
  endtask

  // outputs complete and the master quiet, with a bound on the wait
  task automatic drain();
    int unsigned quiet;
    int unsigned waited;
    u_watchdog.phase = "drain";
    u_watchdog.armed = 1'b0;
    waited = 0;
    while (!u_scoreboard.complete() && waited < 30000) begin
      @(posedge clk_core);
      waited++;
    end
    quiet = 0;
    waited = 0;
    while (quiet < 200 && waited < 30000) begin
      @(posedge clk_core);
      quiet = (u_dram.quiet() && !m_axi_arvalid && !m_axi_awvalid && !m_axi_wvalid &&
               !m_axis_fg_tvalid && !m_axis_box_tvalid) ? quiet + 1 : 0;
      waited++;
    end
    u_watchdog.armed = 1'b1;
    note("master_quiet", quiet >= 200, $sformatf("after %0d cycles", waited));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] names [0:6];
    string labels [0:6];
    names = '{32'h50, 32'h54, 32'h58, 32'h5C, 32'h60, 32'h64, 32'h08};
    labels = '{"POINTS", "FG_POINTS", "UNCLUSTERED", "ORDER_ERRORS", "AXI_ERRORS", "COLUMN", "IRQ_STATUS"};
    for (int i = 0; i < 7; i++) begin
      u_ahb.read(names[i], value, 1'b0);
      note("counter", value === counts[i], $sformatf("%s = %0d, expected %0d", labels[i], value, counts[i]));
      if (i == 6) begin
        @(posedge hclk);
        note("irq", irq === |(value & irq_enable_value),
             $sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, value, irq_enable_value));
      end
    end
  endtask

  task automatic check_outputs(input bit prefix);
    u_scoreboard.check_fg(prefix);
    u_scoreboard.check_box(prefix);
    u_scoreboard.check_attribution(prefix);
    u_scoreboard.check_label_reuse();
  endtask

  // latency of each foreground point, by finding its input point from the ground-frame fields
  task automatic report_figures();
    int unsigned input_index;
    longint unsigned latency;
    longint unsigned latency_max;
    longint unsigned latency_min;
    int unsigned at_max;
    int unsigned first_at_max;
    int unsigned unmatched;
    logic [79:0] entry;
    logic [43:0] position;
    latency_max = 0;
    latency_min = '1;
    at_max = 0;
    first_at_max = 0;
    unmatched = 0;
    input_index = 0;
    foreach (u_scoreboard.fg_got[k]) begin
      logic [63:0] word;
      bit matched;
      word = u_scoreboard.fg_got[k];
      matched = 1'b0;
      for (int i = input_index; i < int'(u_source.next) && !matched; i++) begin
        entry = u_source.image[i + 1];
        if (entry[31:16] == 16'd0 || entry[39:32] != word[59:52] || entry[9:8] != word[61:60]) begin
          continue;
        end
        position = ground_point(geometry[entry[6:0]], entry[31:16], entry[63:48]);
        if (position == word[43:0]) begin
          matched = 1'b1;
          latency = u_scoreboard.fg_cycle[k] - u_source.accept_cycle[i];
          if (latency > latency_max) begin
            latency_max = latency;
            at_max = 0;
            first_at_max = i;
          end
          if (latency == latency_max) begin
            at_max++;
          end
          if (latency < latency_min) begin
            latency_min = latency;
          end
          input_index = i + 1;
        end
      end
      if (!matched) begin
        unmatched++;
      end
    end
    note("fg_latency", unmatched == 0, $sformatf("%0d points matched to their input, %0d unmatched",
                                                  u_scoreboard.fg_got.size() - unmatched, unmatched));
    $display("latency %0d to %0d cycles, %0d points at the largest, the first of them input point %0d",
             latency_min, latency_max, at_max, first_at_max);
    foreach (stall_points[i]) begin
      $display("stall of %0d cycles at input point %0d (beam %0d, return %0d)", stall_lengths[i], stall_points[i],
               u_source.image[stall_points[i] + 1][6:0], u_source.image[stall_points[i] + 1][9:8]);
    end
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE fg_latency_max %0d", latency_max);
    note("stall_cycles", stall_cycles == 0, $sformatf("%0d, limit 0", stall_cycles));
    note("fg_latency_max", latency_max <= 11 && latency_max > 0, $sformatf("%0d, limit 11", latency_max));
  endtask

  task automatic finish_run();
    int unsigned total;
    mailbox_close();
    note("geometry_writes", mailbox_fault == "" && mailbox_requests > 0,
         mailbox_fault != "" ? mailbox_fault : $sformatf("%0d mailbox requests, %0d geometry table writes",
                                                         mailbox_requests, tb_geometry_pkg::table_writes));
    note("write_back_start", u_axi_rules.late_starts == 0,
         $sformatf("%0d write-backs after a column-end record, longest wait on a free write channel %0d cycles, limit %0d",
                   u_axi_rules.checked_starts, u_axi_rules.longest_free_wait, u_axi_rules.START_AFTER_FREE));
    note("dram_protocol", u_dram.failures == 0,
         $sformatf("%0d read bursts, %0d write bursts, %0d SLVERR beats and %0d SLVERR responses of %0d listed",
                   u_dram.read_bursts, u_dram.write_bursts, u_dram.read_errors_sent, u_dram.write_errors_sent,
                   u_dram.error_count));
    note("ahb_transfers", u_ahb.failures == 0, $sformatf("%0d transfers", u_ahb.transfers));
    total = failures + u_dram.failures + u_ahb.failures + u_source.failures + u_scoreboard.failures;
    $display("FIGURE cycles %0d", core_cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("CHECK summary FAIL %0d failed checks", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // the whole run after start-up: stream, drain, compare
  task automatic full_check();
    stream(u_source.count + 1);
    drain();
    check_counters();
    failures += u_dram.compare({directory, "/dram_out.hex"});
    note("dram_errors_sent", u_dram.read_errors_sent + u_dram.write_errors_sent == u_dram.error_count,
         $sformatf("%0d of %0d listed SLVERR sent", u_dram.read_errors_sent + u_dram.write_errors_sent,
                   u_dram.error_count));
    check_outputs(1'b0);
  endtask

  // rst_n alone while streaming, with an AXI burst cut in the middle
  task automatic reset_core_run();
    int unsigned waited;
    int unsigned ahb_before;
    logic [31:0] value;
    bit error;
    stream(u_source.count * 2 / 5);
    u_watchdog.phase = "core reset";
    waited = 0;
    while (!u_dram.write_cut_with_read() && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    while (!u_dram.burst_half_done() && waited < 6000) begin
      @(posedge clk_core);
      waited++;
    end
    note("reset_mid_burst", u_dram.burst_half_done(), $sformatf("rst_n falls after %0d points with %s",
                                                               u_source.next, u_dram.state_text()));
    /* verilator lint_off ZERODLY */
    #(period_ns / 4.0);
    /* verilator lint_on ZERODLY */
    rst_n = 1'b0;
    counting_stalls = 1'b0;

    // the core side answers ERROR once hclk sees the reset
    waited = 0;
    error = 1'b0;
    while (!error && waited < 100) begin
      u_ahb.transfer(1'b0, POINTS_COUNT, 32'h0, value, error);
      waited++;
    end
    note("reset_core_counter_error", error, "POINTS read in core reset answers ERROR");
    // a commit of enable = 0 here would stop the replay below, so its ERROR must leave no trace
    ahb_before = u_ahb.failures;
    u_ahb.write(CTRL, COMMIT, 1'b1);
    u_ahb.read(ALPHA, value, 1'b0);
    note("reset_core_commit_error", u_ahb.failures == ahb_before, "a commit answers ERROR, a shadow OKAY, in core reset");
    repeat (16) @(posedge clk_core);

    // outputs before the reset are a prefix of the expected streams
    check_outputs(1'b1);
    u_scoreboard.clear();
    u_source.restart();
    stall_cycles = 0;

    // release with a point and an AHB read in the first cycle after
    @(negedge hclk);
    rst_n = 1'b1;
    u_ahb.read_now(ALPHA, value);
    note("reset_core_first_access", 1'b1, $sformatf("ALPHA read %h in the first hclk cycle after rst_n", value));
    next_event = 1;
    full_check();
  endtask

  // Status copies (specification, "Configuration crossing" and "Reset
  // protocol"): the hclk copies change only when a snapshot arrives, or at a
  // reset. After hresetn the first snapshot arrives at the sixth hclk edge at
  // the earliest (two edges of the reset synchroniser, the request flop, the
  // acknowledge's two synchroniser flops, the copy), so POINTS, read in every
  // cycle from the second after release, reads 0 through the sixth. It must
  // then read non-zero by the 16th, so that the check is not met by a count
  // that never arrives.
  task automatic status_copies_after_host_reset();
    logic [31:0] value;
    int unsigned first_change;
    string seen;
    first_change = 0;
    seen = "";
    for (int unsigned cycle = 2; cycle <= 16 && first_change == 0; cycle++) begin
      u_ahb.read_now(POINTS_COUNT, value);
      seen = {seen, $sformatf(" %0d", value)};
      if (value != 32'd0) begin
        first_change = cycle;
      end
    end
    note("reset_host_status_copies", first_change > SNAPSHOT_FIRST_CYCLE,
         $sformatf("POINTS first reads non-zero in cycle %0d after hresetn, limit: after cycle %0d; reads from cycle 2:%s",
                   first_change, SNAPSHOT_FIRST_CYCLE, seen));
  endtask

  // hresetn alone while streaming: the core finishes its column and write-back, locks hold until idle
  task automatic reset_host_run();
    int unsigned waited;
    int unsigned column_end;
    int unsigned missing;
    int unsigned ahb_before;
    logic [31:0] value;
    stream(u_source.count * 2 / 5);
    u_watchdog.phase = "host reset";
    waited = 0;
    while ((u_source.image[u_source.next + 1][6:0] < 7'd20 || u_source.image[u_source.next + 1][6:0] > 7'd100) &&
           waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    // the source offers the rest of the column in progress and then stops
    column_end = u_source.next;
    while (column_end < u_source.count && !u_source.image[column_end + 1][64]) begin
      column_end++;
    end
    u_source.limit = column_end + 1;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);

    // first cycle after release: the shadows read their reset value
    @(negedge hclk);
    hresetn = 1'b1;
    mailbox_reset();
    u_ahb.read_now(CTRL, value);
    note("reset_host_first_access", value == 32'h0, $sformatf("CTRL reads %h in the first cycle after hresetn", value));
    status_copies_after_host_reset();
    u_ahb.read_expect(ALPHA, 32'd20, 1'b0, "reset_host_shadow");

    // table settings stay locked until the core reports idle
    ahb_before = u_ahb.failures;
    u_ahb.write(BG_BASE_LO, {u_dram.base[31:12], 12'h0}, 1'b1);
    u_ahb.write(COLUMNS, 32'd16, 1'b1);
    host_write(GEOM_DATA_LO, geometry[0][31:0], 1'b0);
    host_write(GEOM_DATA_HI, geometry[0][63:32], 1'b1);
    note("reset_host_locked", u_ahb.failures == ahb_before, "BG_BASE_LO, COLUMNS and GEOM_DATA_HI answer ERROR before idle");
    u_ahb.poll(STATUS, CORE_IDLE, CORE_IDLE, POLLS, "reset_host_idle");
    note("reset_host_column_done", u_source.next == column_end + 1,
         $sformatf("%0d points accepted, column ended at %0d", u_source.next, column_end + 1));
    drain();
    check_outputs(1'b1);
    missing = 0;
    for (int column = 0; column < int'(u_scoreboard.column_ends_got); column++) begin
      if (!u_dram.written_columns.exists(column % (u_dram.records / 128))) begin
        missing++;
      end
    end
    note("reset_host_write_back", missing == 0 && u_scoreboard.column_ends_got > 0,
         $sformatf("%0d columns fired, %0d of them not written back", u_scoreboard.column_ends_got, missing));

    // unlocked once idle; then the whole stream again from a fresh start
    ahb_before = u_ahb.failures;
    u_ahb.write(BG_BASE_LO, {u_dram.base[31:12], 12'h0}, 1'b0);
    note("reset_host_unlocked", u_ahb.failures == ahb_before, "BG_BASE_LO answers OKAY once idle");
    u_scoreboard.clear();
    u_source.limit = 0;
    u_source.restart();
    start_up();
    stall_cycles = 0;
    next_event = 1;
    full_check();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk_core period %0.3f ns", period_ns);
    end
    directory = {"tests/cases/", (test_name == "reset_core" || test_name == "reset_host") ? "workload" : test_name};
    $display("run %s, vectors %s", test_name, directory);
    if (test_name == "") begin
      note("plusargs", 1'b0, "no +test=NAME");
      finish_run();
    end
    load_vectors();
    apply_knobs();
    power_on_reset();
    u_scoreboard.recording = 1'b1;
    u_watchdog.armed = 1'b1;
    start_up();
    if (test_name == "startup") begin
      test_mode_reset();
    end
    case (test_name)
      "reset_core": reset_core_run();
      "reset_host": reset_host_run();
      default: full_check();
    endcase
    if (knobs[7][0] && test_name == "workload") begin
      report_figures();
    end
    finish_run();
  end

endmodule
