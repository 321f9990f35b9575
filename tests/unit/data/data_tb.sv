// Unit test of the data movement: u_ingest, u_ring and u_axi together, with a
// stand-in for the mixture unit that checks every ring read against a model
// of the table and writes back the record plus one, and a DRAM model. Each
// scenario resets, enables, streams columns, disables, waits for the drain and
// compares the DRAM table with the model. +sweep measures input stalls at full
// rate over DRAM read latency and W acceptance instead.

module data_tb;
  import etamine_pkg::*;

  localparam int MIX_LATENCY = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.625 clk = !clk;

  // control, as the register unit would drive it
  config_t cfg;
  logic    core_run = 1'b0;
  logic    core_start = 1'b0;
  logic    commit_pending = 1'b0;
  logic [4:0] fg_free = 5'd16;
  logic    box_room = 1'b1;
  logic    closing_done = 1'b1;

  // point input
  logic        s_axis_pt_tvalid;
  logic        s_axis_pt_tready;
  logic [63:0] s_axis_pt_tdata;
  logic        s_axis_pt_tlast;

  // between the units
  logic         ring_burst_valid;
  logic [1:0]   query_slot;
  logic [6:0]   query_beam;
  logic         ring_rd_en;
  logic [1:0]   ring_rd_slot;
  logic [6:0]   ring_rd_beam;
  logic         geom_rd_en;
  logic [6:0]   geom_rd_beam;
  logic         pt_valid;
  point_t       pt;
  logic         column_advance;
  logic [11:0]  advance_column;
  logic [1:0]   firing_slot;
  logic [11:0]  firing_column;
  logic         boundary_hold;
  logic         ingest_idle;
  logic         count_point;
  logic         count_order_error;
  logic [127:0] ring_rdata;
  logic         ring_wr_valid;
  logic [1:0]   ring_wr_slot;
  logic [6:0]   ring_wr_beam;
  logic [127:0] ring_wr_record;
  logic [3:0]   queue_busy;
  logic         fill_valid;
  logic [1:0]   fill_slot;
  logic [6:0]   fill_beam;
  logic [127:0] fill_record;
  logic         fill_ready;
  logic         wb_read_valid;
  logic [1:0]   wb_read_slot;
  logic [6:0]   wb_read_beam;
  logic         wb_read_ready;
  logic [127:0] wb_read_data;
  logic         axi_idle;
  logic         count_axi_error;

  // memory master
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;

  u_ingest u_ingest (
    .clk               (clk),
    .rst               (rst),
    .s_axis_pt_tvalid  (s_axis_pt_tvalid),
    .s_axis_pt_tready  (s_axis_pt_tready),
    .s_axis_pt_tdata   (s_axis_pt_tdata),
    .s_axis_pt_tlast   (s_axis_pt_tlast),
    .core_run          (core_run),
    .core_start        (core_start),
    .commit_pending    (commit_pending),
    .cfg               (cfg),
    .axi_idle          (axi_idle),
    .ring_burst_valid  (ring_burst_valid),
    .query_slot        (query_slot),
    .query_beam        (query_beam),
    .fg_free           (fg_free),
    .box_room          (box_room),
    .closing_done      (closing_done),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_slot      (ring_rd_slot),
    .ring_rd_beam      (ring_rd_beam),
    .geom_rd_en        (geom_rd_en),
    .geom_rd_beam      (geom_rd_beam),
    .pt_valid          (pt_valid),
    .pt                (pt),
    .column_advance    (column_advance),
    .advance_column    (advance_column),
    .firing_slot       (firing_slot),
    .firing_column     (firing_column),
    .boundary_hold     (boundary_hold),
    .ingest_idle       (ingest_idle),
    .count_point       (count_point),
    .count_order_error (count_order_error)
  );

  u_ring u_ring (
    .clk              (clk),
    .rst              (rst),
    .core_start       (core_start),
    .ring_rd_en       (ring_rd_en),
    .ring_rd_slot     (ring_rd_slot),
    .ring_rd_beam     (ring_rd_beam),
    .ring_rdata       (ring_rdata),
    .query_slot       (query_slot),
    .query_beam       (query_beam),
    .ring_burst_valid (ring_burst_valid),
    .ring_wr_valid    (ring_wr_valid),
    .ring_wr_slot     (ring_wr_slot),
    .ring_wr_beam     (ring_wr_beam),
    .ring_wr_record   (ring_wr_record),
    .column_advance   (column_advance),
    .firing_slot      (firing_slot),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_beam        (fill_beam),
    .fill_record      (fill_record),
    .fill_ready       (fill_ready),
    .wb_read_valid    (wb_read_valid),
    .wb_read_slot     (wb_read_slot),
    .wb_read_beam     (wb_read_beam),
    .wb_read_ready    (wb_read_ready),
    .wb_read_data     (wb_read_data),
    .queue_busy       (queue_busy)
  );

  u_axi u_axi (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .core_run        (core_run),
    .core_start      (core_start),
    .column_advance  (column_advance),
    .advance_column  (advance_column),
    .firing_slot     (firing_slot),
    .m_axi_araddr    (araddr),
    .m_axi_arlen     (arlen),
    .m_axi_arsize    (arsize),
    .m_axi_arburst   (arburst),
    .m_axi_arvalid   (arvalid),
    .m_axi_arready   (arready),
    .m_axi_rdata     (rdata),
    .m_axi_rresp     (rresp),
    .m_axi_rlast     (rlast),
    .m_axi_rvalid    (rvalid),
    .m_axi_rready    (rready),
    .m_axi_awaddr    (awaddr),
    .m_axi_awlen     (awlen),
    .m_axi_awsize    (awsize),
    .m_axi_awburst   (awburst),
    .m_axi_awvalid   (awvalid),
    .m_axi_awready   (awready),
    .m_axi_wdata     (wdata),
    .m_axi_wstrb     (wstrb),
    .m_axi_wlast     (wlast),
    .m_axi_wvalid    (wvalid),
    .m_axi_wready    (wready),
    .m_axi_bresp     (bresp),
    .m_axi_bvalid    (bvalid),
    .m_axi_bready    (bready),
    .queue_busy      (queue_busy),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_beam       (fill_beam),
    .fill_record     (fill_record),
    .fill_ready      (fill_ready),
    .wb_read_valid   (wb_read_valid),
    .wb_read_slot    (wb_read_slot),
    .wb_read_beam    (wb_read_beam),
    .wb_read_ready   (wb_read_ready),
    .wb_read_data    (wb_read_data),
    .axi_idle        (axi_idle),
    .count_axi_error (count_axi_error)
  );

  data_dram dram (
    .clk     (clk),
    .rst     (rst),
    .araddr  (araddr),
    .arlen   (arlen),
    .arsize  (arsize),
    .arburst (arburst),
    .arvalid (arvalid),
    .arready (arready),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .awsize  (awsize),
    .awburst (awburst),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .wvalid  (wvalid),
    .wready  (wready),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready)
  );

  // results
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  task automatic check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", text);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // point source
  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          new_beam;
  } source_point_t;

  source_point_t source_queue [$];
  longint        last_first_handshake = -10;
  int            handshakes = 0;
  bit            source_hold = 0;

  always @(posedge clk) begin
    if (rst) begin
      s_axis_pt_tvalid <= 1'b0;
    end else begin
      if (s_axis_pt_tvalid && s_axis_pt_tready) begin
        if (source_queue[0].new_beam) begin
          last_first_handshake = cycle - 1;
        end
        void'(source_queue.pop_front());
        handshakes++;
      end
      if (!s_axis_pt_tvalid || s_axis_pt_tready) begin
        // beam rule: a new beam at least two cycles after the previous one
        if (!source_hold && source_queue.size() > 0 &&
            (!source_queue[0].new_beam || cycle >= last_first_handshake + 2)) begin
          s_axis_pt_tvalid <= 1'b1;
          s_axis_pt_tdata <= source_queue[0].data;
          s_axis_pt_tlast <= source_queue[0].last;
        end else begin
          s_axis_pt_tvalid <= 1'b0;
        end
      end
    end
  end

  // columns of points
  int column_serial = 0;
  int previous_source_beam = -1;

  function automatic logic [63:0] point_word(int beam, int ret, int range, int azimuth);
    logic [63:0] word;
    word = '0;
    word[6:0] = 7'(beam);
    word[9:8] = 2'(ret);
    word[31:16] = 16'(range);
    word[39:32] = 8'(beam + ret);
    word[63:48] = 16'(azimuth);
    return word;
  endfunction

  task automatic push_point(int beam, int ret, int range, int azimuth, bit last);
    source_point_t point;
    point.data = point_word(beam, ret, range, azimuth);
    point.last = last;
    point.new_beam = (beam != previous_source_beam);
    previous_source_beam = beam;
    source_queue.push_back(point);
  endtask

  // returns: 0 gives 1 to 3 at random, else that many; missing: a beam in
  // missing_every is left out; repeat_beam repeats that beam's last return
  task automatic push_column(int returns, int missing_every, int repeat_beam, bit lost_tlast);
    int azimuth;
    int count;
    azimuth = 1000 + 37 * column_serial;
    column_serial++;
    for (int beam = 0; beam < 128; beam++) begin
      if (missing_every != 0 && beam % missing_every == 5 && beam != 127) begin
        continue;
      end
      count = (returns == 0) ? 1 + $urandom_range(2) : returns;
      for (int ret = 0; ret < count; ret++) begin
        int range;
        range = ($urandom_range(9) == 0) ? 0 : 100 + $urandom_range(4000);
        push_point(beam, ret, range, azimuth, !lost_tlast && beam == 127 && ret == count - 1);
      end
      if (beam == repeat_beam) begin
        push_point(beam, count - 1, 500, azimuth, 0);
      end
    end
  endtask

  // model of the table
  logic [127:0] model [int];
  int           fired [int];
  bit           start_empty_run = 0;
  bit           zeroed [int];
  int           read_mismatches = 0;
  int           ring_reads = 0;

  function automatic int fired_count(int column);
    return fired.exists(column) ? fired[column] : 0;
  endfunction

  function automatic logic [127:0] expected_record(int column, int beam);
    int index;
    index = column * 128 + beam;
    if (start_empty_run && fired_count(column) == 0) begin
      return 128'd0;
    end
    if (dram.poisoned.exists(index) && dram.poisoned[index]) begin
      return 128'd0;
    end
    return model.exists(index) ? model[index] : 128'd0;
  endfunction

  // stand-in for the mixture unit
  typedef struct {
    logic [1:0]   slot;
    logic [6:0]   beam;
    logic [127:0] record;
    longint       due;
  } ring_write_t;

  ring_write_t write_list [$];
  ring_write_t open_beam;
  bit          open_valid = 0;
  longint      last_write = -10;
  int          pt_count = 0;
  int          advances = 0;
  int          point_pulses = 0;
  int          order_pulses = 0;
  int          error_pulses = 0;

  always @(posedge clk) begin
    if (rst) begin
      ring_wr_valid <= 1'b0;
      write_list.delete();
      open_valid = 0;
    end else begin
      ring_wr_valid <= 1'b0;
      if (count_point) point_pulses++;
      if (count_order_error) order_pulses++;
      if (count_axi_error) error_pulses++;
      if (pt_valid) begin
        pt_count++;
        if (pt.first) begin
          int index;
          logic [127:0] expected;
          if (open_valid) begin
            open_beam.due = cycle + MIX_LATENCY;
            write_list.push_back(open_beam);
          end
          index = pt.column * 128 + pt.beam;
          if (start_empty_run && fired_count(pt.column) == 0 && !zeroed.exists(pt.column)) begin
            for (int b = 0; b < 128; b++) begin
              model[pt.column * 128 + b] = 128'd0;
            end
            zeroed[pt.column] = 1;
          end
          expected = expected_record(pt.column, pt.beam);
          ring_reads++;
          if (ring_rdata !== expected) begin
            read_mismatches++;
            if (read_mismatches <= 5) begin
              $display("cycle %0d ring read column %0d beam %0d slot %0d: %h, expected %h", cycle, pt.column, pt.beam, pt.slot, ring_rdata, expected);
            end
          end
          open_beam.slot = pt.slot;
          open_beam.beam = pt.beam;
          open_beam.record = expected + 128'd1;
          model[index] = expected + 128'd1;
          if (dram.poisoned.exists(index)) begin
            dram.poisoned[index] = 0;
          end
          open_valid = 1;
        end
        if (pt.col_last && open_valid) begin
          open_beam.due = cycle + MIX_LATENCY;
          write_list.push_back(open_beam);
          open_valid = 0;
        end
      end
      if (column_advance) begin
        advances++;
        if (fired.exists(advance_column)) begin
          fired[advance_column] = fired[advance_column] + 1;
        end else begin
          fired[advance_column] = 1;
        end
        // a column ended by a lost tlast or a dropped last point
        if (open_valid && open_beam.slot == firing_slot - 2'd1 && !(pt_valid && pt.first && pt.slot == open_beam.slot)) begin
          open_beam.due = cycle + MIX_LATENCY;
          write_list.push_back(open_beam);
          open_valid = 0;
        end
      end
      if (write_list.size() > 0 && write_list[0].due <= cycle && cycle >= last_write + 2) begin
        ring_wr_valid <= 1'b1;
        ring_wr_slot <= write_list[0].slot;
        ring_wr_beam <= write_list[0].beam;
        ring_wr_record <= write_list[0].record;
        void'(write_list.pop_front());
        last_write = cycle;
      end
    end
  end

  // a start_empty first rotation reads nothing from DRAM
  int first_rotation_reads = 0;

  always @(posedge clk) begin
    if (!rst && arvalid && arready && start_empty_run) begin
      if (fired_count(int'((araddr - dram.base) >> 11)) == 0) begin
        first_rotation_reads++;
      end
    end
  end

  // cycles from input handshake to e1, without repeats in the stream
  longint handshake_cycles [$];
  longint e1_lag_max = 0;

  always @(posedge clk) begin
    if (rst) begin
      handshake_cycles.delete();
    end else begin
      if (s_axis_pt_tvalid && s_axis_pt_tready) begin
        handshake_cycles.push_back(cycle);
      end
      if (pt_valid && handshake_cycles.size() > 0) begin
        if (cycle - handshake_cycles[0] > e1_lag_max) begin
          e1_lag_max = cycle - handshake_cycles[0];
        end
        void'(handshake_cycles.pop_front());
      end
    end
  end

  // start-up wait
  longint start_cycle = 0;
  longint first_point_cycle = 0;

  always @(posedge clk) begin
    if (pt_valid && first_point_cycle == 0) begin
      first_point_cycle = cycle;
    end
  end

  // stalls at the input
  bit     count_stalls = 0;
  longint stall_cycles = 0;

  always @(posedge clk) begin
    if (count_stalls && s_axis_pt_tvalid && !s_axis_pt_tready) begin
      stall_cycles++;
    end
  end

  // reset outputs
  task automatic reset_block();
    rst = 1'b1;
    core_run = 1'b0;
    core_start = 1'b0;
    commit_pending = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
  endtask

  // the source is empty and every point has left ingest
  task automatic wait_consumed(string text);
    int waited;
    waited = 0;
    while (waited < 400000 && (source_queue.size() != 0 || s_axis_pt_tvalid || u_ingest.head_valid || !ingest_idle)) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    check(waited < 400000, text);
  endtask

  typedef enum {
    BOUNDARY_HOLD,
    AXI_IDLE,
    COLUMN_ADVANCE
  } flag_t;

  function automatic logic flag_value(flag_t flag);
    case (flag)
      BOUNDARY_HOLD: return boundary_hold;
      AXI_IDLE: return axi_idle;
      default: return column_advance;
    endcase
  endfunction

  task automatic wait_until(flag_t flag, int limit, string text);
    int waited;
    waited = 0;
    while (flag_value(flag) !== 1'b1 && waited < limit) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    check(flag_value(flag) === 1'b1, text);
  endtask

  // commit as the register unit applies it: at a boundary hold
  task automatic commit(bit enable);
    commit_pending = 1'b1;
    wait_until(BOUNDARY_HOLD, 100000, "commit reaches a boundary");
    @(posedge clk);
    #0.1;
    commit_pending = 1'b0;
    if (enable && !core_run) begin
      core_start = 1'b1;
      core_run = 1'b1;
      @(posedge clk);
      #0.1;
      core_start = 1'b0;
    end else begin
      core_run = enable;
    end
  endtask

  task automatic fresh_table(int columns, bit garbage);
    dram.table_image.delete();
    dram.poisoned.delete();
    model.delete();
    fired.delete();
    zeroed.delete();
    for (int index = 0; index < columns * 128; index++) begin
      logic [127:0] value;
      value = {$urandom, $urandom, $urandom, $urandom};
      dram.table_image[index] = value;
      if (!garbage) begin
        model[index] = value;
      end
    end
  endtask

  task automatic clear_counts();
    pt_count = 0;
    advances = 0;
    point_pulses = 0;
    order_pulses = 0;
    error_pulses = 0;
    handshakes = 0;
    read_mismatches = 0;
    ring_reads = 0;
    stall_cycles = 0;
    e1_lag_max = 0;
    first_rotation_reads = 0;
    dram.faults = 0;
    dram.r_error_bursts = 0;
    dram.r_error_beats = 0;
    dram.b_errors = 0;
    dram.read_bursts = 0;
    dram.write_bursts = 0;
    dram.read_span = 0;
    dram.w_gaps = 0;
    dram.r_waits = 0;
    dram.write_span = 0;
    dram.max_reads_out = 0;
    dram.max_writes_out = 0;
  endtask

  task automatic set_dram(int read_latency, int r_period, int w_period, int b_latency);
    dram.read_latency = read_latency;
    dram.r_period = r_period;
    dram.w_period = w_period;
    dram.b_latency = b_latency;
    dram.r_error_every = 0;
    dram.b_error_every = 0;
  endtask

  // the table in DRAM equals the model for every column that fired
  task automatic compare_table(int columns, string name);
    int mismatches;
    int compared;
    mismatches = 0;
    compared = 0;
    for (int column = 0; column < columns; column++) begin
      if (!fired.exists(column)) continue;
      for (int beam = 0; beam < 128; beam++) begin
        int index;
        index = column * 128 + beam;
        compared++;
        if (dram.table_image[index] !== model[index]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("%s: table column %0d beam %0d: %h, expected %h", name, column, beam,
                     dram.table_image[index], model[index]);
          end
        end
      end
    end
    check(compared > 0 && mismatches == 0, $sformatf("%s: DRAM table equals the model (%0d records)", name, compared));
  endtask

  task automatic finish_run(int columns, string name);
    wait_consumed($sformatf("%s: stream consumed", name));
    repeat (40) @(posedge clk);
    #0.1;
    commit(0);
    wait_until(AXI_IDLE, 100000, $sformatf("%s: memory master drains", name));
    repeat (4) @(posedge clk);
    #0.1;
    check(write_list.size() == 0 && !open_valid, $sformatf("%s: every record written", name));
    check(read_mismatches == 0, $sformatf("%s: %0d ring reads match the model", name, ring_reads));
    check(dram.faults == 0, $sformatf("%s: DRAM saw no protocol fault", name));
    check(first_rotation_reads == 0, $sformatf("%s: no DRAM read in a start_empty first rotation", name));
    compare_table(columns, name);
  endtask

  // scenarios
  task automatic workload(int columns, int rotations, bit start_empty, int returns, string name,
                          bit at_full_rate = 1);
    $display("scenario %s at cycle %0d", name, cycle);
    cfg.columns = 13'(columns);
    cfg.start_empty = start_empty;
    start_empty_run = start_empty;
    reset_block();
    fresh_table(columns, start_empty);
    clear_counts();
    commit(1);
    start_cycle = cycle;
    first_point_cycle = 0;
    for (int c = 0; c < columns * rotations; c++) begin
      push_column(returns, 0, -1, 0);
    end
    // count stalls from the second column on
    wait_until(COLUMN_ADVANCE, 10000, $sformatf("%s: first column ends", name));
    count_stalls = 1;
    wait_consumed($sformatf("%s: stream consumed", name));
    count_stalls = 0;
    check(advances == columns * rotations, $sformatf("%s: %0d column advances", name, advances));
    check(point_pulses == handshakes, $sformatf("%s: POINTS counts every point", name));
    check(pt_count == handshakes, $sformatf("%s: every point reaches e1", name));
    check(order_pulses == 0, $sformatf("%s: no order error", name));
    if (at_full_rate) begin
      check(e1_lag_max == 2, $sformatf("%s: every point at e1 two cycles after its handshake (%0d)", name, e1_lag_max));
    end
    finish_run(columns, name);
    $display("%s: first point %0d cycles after start, %0d stall cycles after the first column, %0d reads, %0d writes",
             name, first_point_cycle - start_cycle, stall_cycles, dram.read_bursts, dram.write_bursts);
  endtask

  // DRAM at the latency and W rate that the specification states for full rate
  task automatic full_rate(int read_latency, int r_period, int w_period, int b_latency, string name);
    set_dram(read_latency, r_period, w_period, b_latency);
    workload(8, 3, 0, 2, name);
    check(stall_cycles == 0, $sformatf("%s: no input stall (%0d)", name, stall_cycles));
    check(dram.max_reads_out <= 4 && dram.max_writes_out <= 4, $sformatf("%s: at most four bursts outstanding", name));
    if (w_period == 1) begin
      check(dram.w_gaps == 0, $sformatf("%s: W streams a burst without gaps (%0d)", name, dram.w_gaps));
    end
    if (r_period == 1) begin
      check(dram.r_waits == 0, $sformatf("%s: R never waits for rready (%0d)", name, dram.r_waits));
    end
  endtask

  task automatic order_faults();
    cfg.columns = 13'd6;
    cfg.start_empty = 1'b1;
    start_empty_run = 1;
    set_dram(40, 1, 1, 8);
    reset_block();
    fresh_table(6, 1);
    clear_counts();
    commit(1);
    push_column(1, 0, -1, 0);
    push_column(1, 0, 40, 0);
    push_column(2, 0, -1, 1);
    push_column(0, 9, 90, 0);
    push_column(1, 0, -1, 0);
    wait_consumed("order: stream consumed");
    check(order_pulses == 3, $sformatf("order: two repeats and a lost tlast counted (%0d)", order_pulses));
    check(advances == 5, $sformatf("order: a lost tlast still ends its column (%0d advances)", advances));
    check(pt_count == handshakes - 2, $sformatf("order: repeats dropped (%0d of %0d)", pt_count, handshakes));
    check(point_pulses == handshakes, "order: POINTS counts repeats too");
    finish_run(6, "order");
  endtask

  task automatic slow_dram();
    set_dram(300, 2, 3, 200);
    workload(6, 3, 0, 0, "slow DRAM", 0);
  endtask

  task automatic axi_errors();
    set_dram(60, 1, 1, 20);
    dram.r_error_every = 5;
    dram.b_error_every = 7;
    cfg.columns = 13'd6;
    cfg.start_empty = 1'b0;
    start_empty_run = 0;
    reset_block();
    fresh_table(6, 0);
    clear_counts();
    dram.r_error_every = 5;
    dram.b_error_every = 7;
    commit(1);
    for (int c = 0; c < 14; c++) begin
      push_column(1, 0, -1, 0);
    end
    finish_run(6, "errors");
    check(dram.r_error_bursts > 0 && dram.b_errors > 0, "errors: DRAM sent error responses");
    check(error_pulses == dram.r_error_beats + dram.b_errors,
          $sformatf("errors: one count per erroring R beat and B (%0d against %0d + %0d)", error_pulses,
                    dram.r_error_beats, dram.b_errors));
  endtask

  task automatic backpressure();
    cfg.columns = 13'd5;
    cfg.start_empty = 1'b1;
    start_empty_run = 1;
    set_dram(40, 1, 1, 8);
    reset_block();
    fresh_table(5, 1);
    clear_counts();
    commit(1);
    for (int c = 0; c < 12; c++) begin
      push_column(0, 0, -1, 0);
    end
    fork
      begin
        // a slow foreground sink, then the clusterer late at one advance
        repeat (300) @(posedge clk);
        fg_free = 5'd3;
        repeat (200) @(posedge clk);
        fg_free = 5'd16;
        wait (column_advance === 1'b1);
        @(posedge clk);
        closing_done = 1'b0;
        box_room = 1'b0;
        repeat (150) @(posedge clk);
        box_room = 1'b1;
        repeat (150) @(posedge clk);
        closing_done = 1'b1;
      end
      begin
        int flight;
        int worst;
        worst = 0;
        // points let in while the sink had three free entries
        repeat (320) @(posedge clk);
        repeat (160) begin
          @(posedge clk);
          flight = u_ingest.flight_count;
          if (flight > worst) worst = flight;
        end
        check(worst <= 3, $sformatf("backpressure: points in flight within the free entries (%0d)", worst));
      end
    join
    finish_run(5, "backpressure");
    check(advances == 12, "backpressure: every column advanced");
  endtask

  // valids low from the first edge of reset, in mid-traffic
  task automatic reset_in_traffic();
    cfg.columns = 13'd6;
    cfg.start_empty = 1'b0;
    start_empty_run = 0;
    set_dram(80, 1, 2, 30);
    reset_block();
    fresh_table(6, 0);
    clear_counts();
    commit(1);
    for (int c = 0; c < 4; c++) begin
      push_column(2, 0, -1, 0);
    end
    repeat (700) @(posedge clk);
    #0.1;
    rst = 1'b1;
    @(posedge clk);
    #0.1;
    check(!s_axis_pt_tready && !arvalid && !awvalid && !wvalid && !rready && !bready,
          "reset: every valid and ready low after the first reset edge");
    source_queue.delete();
    previous_source_beam = -1;
    core_run = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    check(!s_axis_pt_tready && !arvalid && !awvalid && !wvalid && !rready && !bready,
          "reset: still low while reset is held");
    rst = 1'b0;
    // restart from an empty table, as software would after a reset
    workload(6, 2, 1, 2, "after reset");
  endtask

  // full rate against DRAM latency: stalls, and the longest AR to last R and
  // AW to B that the run saw
  // disable at a boundary in mid-stream, drain, enable again and go on
  task automatic restart();
    cfg.columns = 13'd7;
    cfg.start_empty = 1'b0;
    start_empty_run = 0;
    set_dram(60, 1, 2, 20);
    reset_block();
    fresh_table(7, 0);
    clear_counts();
    commit(1);
    for (int c = 0; c < 12; c++) begin
      push_column(0, 0, -1, 0);
    end
    while (advances < 3) begin
      @(posedge clk);
    end
    #0.1;
    commit(0);
    wait_until(AXI_IDLE, 100000, "restart: drains while disabled");
    repeat (20) @(posedge clk);
    #0.1;
    check(!s_axis_pt_tready && !arvalid && !awvalid && !wvalid, "restart: input and master quiet while disabled");
    check(advances == 4, $sformatf("restart: the column in progress completed (%0d advances)", advances));
    commit(1);
    finish_run(7, "restart");
    check(advances == 12, $sformatf("restart: every column advanced (%0d)", advances));
  endtask

  task automatic sweep_point(int read_latency, int r_period, int w_period, int b_latency);
    set_dram(read_latency, r_period, w_period, b_latency);
    workload(8, 6, 0, 2, "sweep", 0);
    $display("FIGURE read_latency %0d r_period %0d w_period %0d b_latency %0d read_span %0d write_span %0d stall_cycles %0d",
             read_latency, r_period, w_period, b_latency, dram.read_span, dram.write_span, stall_cycles);
  endtask

  task automatic sweep();
    for (int latency = 100; latency <= 116; latency += 2) sweep_point(latency, 1, 1, 8);
    for (int latency = 86; latency <= 98; latency += 2) sweep_point(latency, 2, 1, 8);
    for (int latency = 86; latency <= 98; latency += 2) sweep_point(40, 1, 2, latency);
    for (int latency = 104; latency <= 116; latency += 2) sweep_point(40, 1, 1, latency);
  endtask

  initial begin
    cfg = '0;
    cfg.bg_base = 28'h12345;
    cfg.columns = 13'd6;
    dram.base = {cfg.bg_base, 12'h000};
    if ($test$plusargs("sweep")) begin
      sweep();
    end else begin
      set_dram(40, 1, 1, 8);
      workload(6, 3, 1, 2, "start empty");
      set_dram(40, 1, 1, 8);
      workload(5, 3, 0, 0, "five columns");
      full_rate(100, 1, 1, 8, "full rate");
      full_rate(68, 2, 2, 60, "half-rate R and W");
      slow_dram();
      order_faults();
      axi_errors();
      backpressure();
      restart();
      reset_in_traffic();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #20000000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
