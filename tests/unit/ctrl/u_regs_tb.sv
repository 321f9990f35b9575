`timescale 1ns / 1ps
// u_regs: register map, commits, locks, mailbox, counters, irq and both resets
module u_regs_tb;
  import etamine_pkg::*;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] BG_BASE_LO = 8'h10;
  localparam logic [7:0] BG_BASE_HI = 8'h14;
  localparam logic [7:0] COLUMNS = 8'h18;
  localparam logic [7:0] ALPHA = 8'h20;
  localparam logic [7:0] BETA = 8'h24;
  localparam logic [7:0] MATCH = 8'h28;
  localparam logic [7:0] THRESHOLD = 8'h2C;
  localparam logic [7:0] VARIANCE = 8'h30;
  localparam logic [7:0] WEIGHT_INIT = 8'h34;
  localparam logic [7:0] RANGE_GAP = 8'h38;
  localparam logic [7:0] GEOM_ADDR = 8'h40;
  localparam logic [7:0] GEOM_DATA_LO = 8'h44;
  localparam logic [7:0] GEOM_DATA_HI = 8'h48;
  localparam logic [7:0] POINTS = 8'h50;
  localparam logic [7:0] FG_POINTS = 8'h54;
  localparam logic [7:0] UNCLUSTERED = 8'h58;
  localparam logic [7:0] ORDER_ERRORS = 8'h5C;
  localparam logic [7:0] AXI_ERRORS = 8'h60;
  localparam logic [7:0] COLUMN = 8'h64;

  // clocks, pins and the top's reset synchronisers
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_released;
  logic host_released;
  logic rst;
  logic hrst;

  always #0.625 clk = !clk;
  always #2.5 hclk = !hclk;

  sync_2ff u_sync_rst_core (.clk(clk), .rst(!rst_n), .d(1'b1), .q(core_released));
  sync_2ff u_sync_rst_host (.clk(hclk), .rst(!hresetn), .d(1'b1), .q(host_released));
  assign rst = !core_released;
  assign hrst = !host_released;

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd3;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  assign ahb_hready = ahb_hreadyout;

  // core side
  config_t     cfg;
  logic        core_start;
  logic        core_run;
  logic        cfg_load;
  logic        commit_pending;
  logic        geom_wr_valid;
  logic [6:0]  geom_wr_beam;
  logic [63:0] geom_wr_data;
  logic        geom_wr_ready = 1'b1;
  logic        count_point = 1'b0;
  logic        count_fg = 1'b0;
  logic        count_unclustered = 1'b0;
  logic        count_order_error = 1'b0;
  logic        count_axi_error = 1'b0;
  logic        axi_idle = 1'b1;
  logic        ingest_idle = 1'b1;
  logic        boundary_hold = 1'b0;
  logic [11:0] firing_column = 12'd0;
  // ingest has column 0 loaded at once: an enabling commit is acknowledged
  // without a wait
  logic        start_ready = 1'b1;

  u_regs dut (.*);

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned starts = 0;
  int unsigned loads = 0;
  logic [63:0] geometry_written [128];
  int unsigned geometry_writes = 0;

  always @(posedge clk) begin
    if (core_start) begin
      starts++;
    end
    if (cfg_load) begin
      loads++;
    end
    if (geom_wr_valid && geom_wr_ready) begin
      geometry_written[geom_wr_beam] = geom_wr_data;
      geometry_writes++;
    end
  end

  // AHB-Lite rules on the slave
  no_wait_but_error: assert property (@(posedge hclk) disable iff (hrst) !ahb_hreadyout |-> ahb_hresp);
  error_second_cycle: assert property (@(posedge hclk) disable iff (hrst) (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout));

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Pipelined master: the address of each transfer goes out in the data
  // phase of the one before, so a read right after a write meets it.
  logic [31:0] batch_addr [16];
  logic [31:0] batch_data [16];
  bit          batch_write [16];
  logic [2:0]  batch_size [16];
  bit          result_error [16];
  logic [31:0] result_data [16];

  task automatic run_batch(input int count);
    int next;
    int data_phase;
    int issued;
    next = 0;
    data_phase = -1;
    issued = 1;
    while (next >= 0 || data_phase >= 0) begin
      @(negedge hclk);
      if (data_phase >= 0) begin
        ahb_hwdata = batch_write[data_phase] ? batch_data[data_phase] : 32'h0;
      end
      if (next >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = batch_addr[next];
        ahb_hwrite = batch_write[next];
        ahb_hsize = batch_size[next];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (ahb_hreadyout) begin
        if (data_phase >= 0) begin
          result_error[data_phase] = ahb_hresp;
          result_data[data_phase] = ahb_hrdata;
        end
        data_phase = next;
        if (issued < count) begin
          next = issued;
          issued++;
        end else begin
          next = -1;
        end
      end
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input bit expect_error, input string name);
    batch_addr[0] = {24'h0, addr};
    batch_data[0] = data;
    batch_write[0] = 1'b1;
    batch_size[0] = 3'd2;
    run_batch(1);
    check(result_error[0] == expect_error, {name, expect_error ? ": ERROR" : ": OKAY"});
  endtask

  task automatic read(input logic [7:0] addr, input logic [31:0] expected, input bit expect_error, input string name);
    batch_addr[0] = {24'h0, addr};
    batch_write[0] = 1'b0;
    batch_size[0] = 3'd2;
    run_batch(1);
    check(result_error[0] == expect_error, {name, expect_error ? ": ERROR" : ": OKAY"});
    if (!expect_error) begin
      check(result_data[0] === expected, $sformatf("%s: read %h, expected %h", name, result_data[0], expected));
    end
  endtask

  task automatic read_value(input logic [7:0] addr, output logic [31:0] value);
    batch_addr[0] = {24'h0, addr};
    batch_write[0] = 1'b0;
    batch_size[0] = 3'd2;
    run_batch(1);
    value = result_data[0];
  endtask

  task automatic poll(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    int tries;
    tries = 0;
    data = ~value;
    while ((data & mask) !== value && tries < 200) begin
      read_value(addr, data);
      tries++;
    end
    check((data & mask) === value, $sformatf("%s: %h after %0d reads", name, data, tries));
  endtask

  task automatic pulse(ref logic signal, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] value;
    int unsigned starts_before;

    repeat (8) @(posedge hclk);
    @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);

    // reset values
    read(CTRL, 32'h0, 1'b0, "CTRL reset");
    read(COLUMNS, 32'd1024, 1'b0, "COLUMNS reset");
    read(ALPHA, 32'd20, 1'b0, "ALPHA reset");
    read(BETA, 32'd41, 1'b0, "BETA reset");
    read(MATCH, 32'd100, 1'b0, "MATCH reset");
    read(THRESHOLD, 32'd179, 1'b0, "THRESHOLD reset");
    read(VARIANCE, 32'h0010_0100, 1'b0, "VARIANCE reset");
    read(WEIGHT_INIT, 32'd13, 1'b0, "WEIGHT_INIT reset");
    read(RANGE_GAP, 32'd125, 1'b0, "RANGE_GAP reset");
    read(8'h1C, 32'h0, 1'b0, "unmapped reads zero");
    poll(STATUS, 32'h1F, 32'h02, "STATUS idle after both resets");
    poll(CTRL, 32'h4, 32'h0, "power-up commit done");

    // write then read in the next cycle, and limits on write
    batch_addr[0] = ALPHA;
    batch_data[0] = 32'hFFFF_F123;
    batch_write[0] = 1'b1;
    batch_size[0] = 3'd2;
    batch_addr[1] = ALPHA;
    batch_write[1] = 1'b0;
    batch_size[1] = 3'd2;
    batch_addr[2] = COLUMNS;
    batch_data[2] = 32'd3;
    batch_write[2] = 1'b1;
    batch_size[2] = 3'd2;
    batch_addr[3] = COLUMNS;
    batch_write[3] = 1'b0;
    batch_size[3] = 3'd2;
    batch_addr[4] = VARIANCE;
    batch_data[4] = 32'h0000_0200;
    batch_write[4] = 1'b1;
    batch_size[4] = 3'd2;
    batch_addr[5] = VARIANCE;
    batch_write[5] = 1'b0;
    batch_size[5] = 3'd2;
    batch_addr[6] = BETA;
    batch_data[6] = 32'd77;
    batch_write[6] = 1'b1;
    batch_size[6] = 3'd0;
    batch_addr[7] = BETA;
    batch_write[7] = 1'b0;
    batch_size[7] = 3'd0;
    run_batch(8);
    check(result_data[1] === 32'h123, "read after write, same cycle");
    check(result_data[3] === 32'd5, "COLUMNS below 5 stores 5");
    check(result_data[5] === 32'h0001_0200, "minimum variance 0 stores 1");
    check(!result_error[6] && result_data[7] === 32'd0, "byte access ignored, reads zero");
    write(COLUMNS, 32'd5000, 1'b0, "COLUMNS write");
    read(COLUMNS, 32'd4096, 1'b0, "COLUMNS above 4096 stores 4096");
    read(BETA, 32'd41, 1'b0, "BETA kept after byte write");

    // configuration for a start
    write(BG_BASE_LO, 32'hABCD_E123, 1'b0, "BG_BASE_LO");
    write(BG_BASE_HI, 32'h0000_0012, 1'b0, "BG_BASE_HI");
    read(BG_BASE_LO, 32'hABCD_E000, 1'b0, "BG_BASE_LO bits");
    write(COLUMNS, 32'd64, 1'b0, "COLUMNS");
    write(MATCH, 32'd90, 1'b0, "MATCH");
    write(IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE");

    // commit then a shadow write while it is pending
    starts_before = starts;
    batch_addr[0] = CTRL;
    batch_data[0] = 32'h7;
    batch_write[0] = 1'b1;
    batch_size[0] = 3'd2;
    batch_addr[1] = THRESHOLD;
    batch_data[1] = 32'd1;
    batch_write[1] = 1'b1;
    batch_size[1] = 3'd2;
    batch_addr[2] = CTRL;
    batch_write[2] = 1'b0;
    batch_size[2] = 3'd2;
    run_batch(3);
    check(!result_error[0], "CTRL commit OKAY");
    check(result_error[1], "shadow write while a commit is pending: ERROR");
    check(result_data[2] === 32'h7, "CTRL reads commit while pending");
    poll(CTRL, 32'h4, 32'h0, "commit clears");
    check(core_run && cfg.bg_base == 28'h12ABCDE && cfg.columns == 13'd64 && cfg.match_j2 == 8'd90 &&
          cfg.alpha == 12'h123 && cfg.start_empty && cfg.threshold == 8'd179, "core copies after commit");
    check(starts == starts_before + 1, "one core_start");
    poll(STATUS, 32'h3, 32'h3, "STATUS enabled and idle");

    // locks while enabled
    write(BG_BASE_LO, 32'h0, 1'b1, "BG_BASE_LO locked while enabled");
    write(COLUMNS, 32'd9, 1'b1, "COLUMNS locked while enabled");
    write(GEOM_DATA_HI, 32'h0, 1'b1, "GEOM_DATA_HI locked while enabled");
    write(THRESHOLD, 32'd150, 1'b0, "THRESHOLD writable while enabled");

    // a commit while streaming waits for the boundary
    ingest_idle = 1'b0;
    write(CTRL, 32'h5, 1'b0, "commit while streaming");
    repeat (20) @(posedge hclk);
    check(commit_pending && cfg.threshold == 8'd179, "commit held until the boundary");
    read(CTRL, 32'h5, 1'b0, "CTRL commit reads 1 while held");
    @(negedge clk);
    boundary_hold = 1'b1;
    ingest_idle = 1'b1;
    @(negedge clk);
    boundary_hold = 1'b0;
    poll(CTRL, 32'h4, 32'h0, "commit applied at the boundary");
    check(cfg.threshold == 8'd150 && cfg.bg_base == 28'h12ABCDE, "threshold changed, table kept");

    // counters and irq
    pulse(count_point, 5);
    pulse(count_fg, 3);
    pulse(count_unclustered, 2);
    pulse(count_order_error, 1);
    firing_column = 12'd37;
    repeat (40) @(posedge hclk);
    read(POINTS, 32'd5, 1'b0, "POINTS");
    read(FG_POINTS, 32'd3, 1'b0, "FG_POINTS");
    read(UNCLUSTERED, 32'd2, 1'b0, "UNCLUSTERED");
    read(ORDER_ERRORS, 32'd1, 1'b0, "ORDER_ERRORS");
    read(AXI_ERRORS, 32'd0, 1'b0, "AXI_ERRORS");
    read(COLUMN, 32'd37, 1'b0, "COLUMN");
    read(IRQ_STATUS, 32'h6, 1'b0, "IRQ_STATUS order and slot events");
    check(irq, "irq raised");
    write(IRQ_STATUS, 32'h6, 1'b0, "IRQ_STATUS clear");
    @(posedge hclk);
    check(!irq, "irq cleared");
    pulse(count_axi_error, 1);
    repeat (40) @(posedge hclk);
    read(IRQ_STATUS, 32'h1, 1'b0, "axi_error event");
    write(IRQ_ENABLE, 32'h6, 1'b0, "IRQ_ENABLE without axi_error");
    @(posedge hclk);
    check(!irq, "irq masked");
    write(IRQ_STATUS, 32'h7, 1'b0, "IRQ_STATUS clear all");

    // disable, then the table opens once idle
    write(CTRL, 32'h4, 1'b0, "disable commit");
    poll(CTRL, 32'h4, 32'h0, "disable applied");
    check(!core_run, "core stopped");
    poll(STATUS, 32'h3, 32'h2, "STATUS disabled and idle");
    write(BG_BASE_LO, 32'h0001_0000, 1'b0, "BG_BASE_LO open when idle");

    // geometry mailbox
    write(GEOM_ADDR, 32'd5, 1'b0, "GEOM_ADDR");
    write(GEOM_DATA_LO, 32'h1111_2222, 1'b0, "GEOM_DATA_LO");
    batch_addr[0] = GEOM_DATA_HI;
    batch_data[0] = 32'h3333_4444;
    batch_write[0] = 1'b1;
    batch_size[0] = 3'd2;
    batch_addr[1] = GEOM_DATA_HI;
    batch_data[1] = 32'h5555_6666;
    batch_write[1] = 1'b1;
    batch_size[1] = 3'd2;
    batch_addr[2] = GEOM_ADDR;
    batch_write[2] = 1'b0;
    batch_size[2] = 3'd2;
    batch_addr[3] = STATUS;
    batch_write[3] = 1'b0;
    batch_size[3] = 3'd2;
    run_batch(4);
    check(!result_error[0] && result_error[1], "GEOM_DATA_HI while busy: ERROR");
    check(result_data[2] === 32'd6, "GEOM_ADDR increments");
    check(result_data[3][3], "mailbox_busy");
    write(GEOM_DATA_LO, 32'h7777_8888, 1'b0, "GEOM_DATA_LO while busy");
    poll(STATUS, 32'h8, 32'h0, "mailbox done");
    check(geometry_writes == 1 && geometry_written[5] == 64'h3333_4444_1111_2222, "geometry word and beam");

    // core reset alone
    write(CTRL, 32'h3, 1'b0, "enable commit");
    poll(CTRL, 32'h4, 32'h0, "enable applied");
    pulse(count_point, 2);
    @(negedge clk);
    rst_n = 1'b0;
    poll(STATUS, 32'h4, 32'h4, "STATUS.core_reset");
    read(POINTS, 32'h0, 1'b1, "POINTS in core reset: ERROR");
    read(COLUMN, 32'h0, 1'b1, "COLUMN in core reset: ERROR");
    read(GEOM_DATA_HI, 32'h0, 1'b1, "GEOM_DATA_HI in core reset: ERROR");
    write(CTRL, 32'h4, 1'b1, "CTRL commit in core reset: ERROR");
    write(CTRL, 32'h0, 1'b1, "CTRL write in core reset: ERROR");
    read(CTRL, 32'h3, 1'b0, "CTRL kept after refused writes");
    write(ALPHA, 32'd33, 1'b0, "shadow write in core reset");
    write(COLUMNS, 32'd80, 1'b0, "table write in core reset");
    read(STATUS, 32'h6, 1'b0, "STATUS in core reset");
    starts_before = starts;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    rst_n = 1'b1;
    read(ALPHA, 32'd33, 1'b0, "read in the first cycle after rst_n");
    poll(STATUS, 32'h14, 32'h0, "core out of reset, automatic commit done");
    check(core_run && starts == starts_before + 1 && cfg.alpha == 12'd33 && cfg.columns == 13'd80,
          "automatic commit restarts the core");
    read(POINTS, 32'd0, 1'b0, "counters cleared by rst_n");

    // host reset alone while streaming: stop at the boundary
    ingest_idle = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    check(commit_pending && core_run, "stop waits for the boundary");
    @(negedge hclk);
    hresetn = 1'b1;
    batch_addr[0] = ALPHA;
    batch_data[0] = 32'd44;
    batch_write[0] = 1'b1;
    batch_size[0] = 3'd2;
    batch_addr[1] = ALPHA;
    batch_write[1] = 1'b0;
    batch_size[1] = 3'd2;
    batch_addr[2] = CTRL;
    batch_write[2] = 1'b0;
    batch_size[2] = 3'd2;
    batch_addr[3] = BG_BASE_LO;
    batch_data[3] = 32'h0;
    batch_write[3] = 1'b1;
    batch_size[3] = 3'd2;
    run_batch(4);
    check(!result_error[0] && result_data[1] === 32'd44, "write and read from the first cycle after hresetn");
    check(result_data[2] === 32'h0, "CTRL reset by hresetn");
    check(result_error[3], "table locked until the core is idle");
    check(core_run, "core still running until the boundary");
    @(negedge clk);
    ingest_idle = 1'b1;
    poll(STATUS, 32'h3, 32'h2, "core stopped and idle after the host reset");
    check(!core_run && cfg.alpha == 12'd33, "stopped with the old configuration");
    write(BG_BASE_LO, 32'h0, 1'b0, "table open once idle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
