// Unit test of u_mix against a direct model of the specification's mixture
// model: each point's decision at e8 and each beam's ring write, in order.
// The ring is modelled by the expected records, so reads never wait on writes.
module mix_tb
  import etamine_pkg::*;
#(
  parameter int N_COMP = 3
);

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  config_t      cfg;
  logic         core_start = 1'b0;
  logic         column_advance = 1'b0;
  bit           advance_next = 0;
  logic         pt_valid = 1'b0;
  point_t       pt;
  logic [127:0] ring_rdata;
  logic         mix_valid;
  point_t       mix_pt;
  logic         mix_fg;
  logic         mix_no_return;
  logic         ring_wr_valid;
  logic [1:0]   ring_wr_slot;
  logic [6:0]   ring_wr_beam;
  logic [127:0] ring_wr_record;

  u_mix #(.N_COMP(N_COMP)) dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0;
  int failed = 0;

  // how often each case arose
  int seen_foreground = 0;
  int seen_background = 0;
  int seen_no_return = 0;
  int seen_replaced = 0;
  int seen_unplaced = 0;
  int seen_cleared = 0;
  int seen_aged = 0;
  int seen_tie = 0;

  // model state
  logic [127:0] memory [4][128];
  logic [15:0]  lfsr;
  bit           open;
  int           open_slot;
  int           open_beam;
  logic [127:0] open_record;
  int           open_dither;
  int           open_ranges [$];
  int           open_matches [$];
  int           last_first_cycle;
  int           no_return_percent = 8;
  int           column;

  typedef struct {
    int     due;
    point_t pt;
    bit     fg;
    bit     no_return;
  } decision_t;

  typedef struct {
    int           due;
    int           slot;
    int           beam;
    logic [127:0] record;
  } write_t;

  decision_t decisions [$];
  write_t    writes [$];

  // record fields
  function automatic void unpack(input logic [127:0] record, output int mean [4], output int variance [4],
                                 output int weight [4], output int age);
    for (int k = 0; k < 4; k++) begin
      mean[k] = 0;
      variance[k] = 0;
      weight[k] = 0;
    end
    for (int k = 0; k < N_COMP; k++) begin
      if (N_COMP == 4) begin
        int v8;
        int w6;
        mean[k] = int'(record[30*k +: 16]);
        v8 = int'(record[30*k+16 +: 8]);
        w6 = int'(record[30*k+24 +: 6]);
        variance[k] = (v8 << 8) | ((v8 != 0) ? 128 : 0);
        weight[k] = (w6 << 2) | ((w6 != 0) ? 2 : 0);
      end else begin
        mean[k] = int'(record[40*k +: 16]);
        variance[k] = int'(record[40*k+16 +: 16]);
        weight[k] = int'(record[40*k+32 +: 8]);
      end
    end
    age = int'(record[127:120]);
  endfunction

  function automatic logic [127:0] pack(input int mean [4], input int variance [4], input int weight [4],
                                        input int age);
    logic [127:0] record = '0;
    for (int k = 0; k < N_COMP; k++) begin
      if (N_COMP == 4) begin
        record[30*k +: 16] = 16'(mean[k]);
        record[30*k+16 +: 8] = 8'(variance[k] >> 8);
        record[30*k+24 +: 6] = 6'(weight[k] >> 2);
      end else begin
        record[40*k +: 16] = 16'(mean[k]);
        record[40*k+16 +: 16] = 16'(variance[k]);
        record[40*k+32 +: 8] = 8'(weight[k]);
      end
    end
    record[127:120] = 8'(age);
    return record;
  endfunction

  function automatic int clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return int'(low);
    if (value > high)
      return int'(high);
    return int'(value);
  endfunction

  function automatic int weight_step(input int weight, input bit matched, input int dither);
    longint target = matched ? 255 : 0;
    longint step;
    if (weight == 0 && !matched)
      return 0;
    step = (longint'(cfg.alpha) * (target - weight) + dither) >>> 12;
    return clamp(weight + step, 0, 255);
  endfunction

  function automatic int match_of(input int range, input int mean [4], input int variance [4],
                                  input int weight [4]);
    if (range == 0)
      return -1;
    for (int k = 0; k < N_COMP; k++) begin
      longint d = range - mean[k];
      if (weight[k] != 0 && 16 * d * d < longint'(cfg.match_j2) * variance[k])
        return k;
    end
    return -1;
  endfunction

  // one beam's record update
  function automatic logic [127:0] update_record(input logic [127:0] record, input int dither, input int ranges [$],
                                                 input int hits [$]);
    int  mean [4];
    int  variance [4];
    int  weight [4];
    int  age;
    bit  matched [4];
    bit  eligible [4];
    int  protect;
    bit  any_return = 0;
    int  order [$];
    int  next_mean [4];
    int  next_variance [4];
    int  next_weight [4];

    unpack(record, mean, variance, weight, age);
    foreach (ranges[i])
      if (ranges[i] != 0)
        any_return = 1;
    for (int k = 0; k < N_COMP; k++) begin
      next_mean[k] = mean[k];
      next_variance[k] = variance[k];
      next_weight[k] = weight[k];
    end

    // no return: the age rises and the components stay as read
    if (!any_return) begin
      seen_aged++;
      age = clamp(age + 1, 0, 255);
    end else begin
      age = 0;
      for (int k = 0; k < 4; k++)
        matched[k] = 0;
      foreach (hits[i])
        if (hits[i] >= 0)
          matched[hits[i]] = 1;

      for (int k = 0; k < N_COMP; k++)
        next_weight[k] = weight_step(weight[k], matched[k], dither);

      // mean and variance from the first return that matched
      for (int k = 0; k < N_COMP; k++) begin
        foreach (hits[i]) begin
          if (hits[i] == k) begin
            longint d = ranges[i] - mean[k];
            longint square = (d * d > 65535) ? 65535 : d * d;
            next_mean[k] = clamp(mean[k] + ((longint'(cfg.beta) * d + dither) >>> 12), 0, 65535);
            next_variance[k] = clamp(variance[k] + ((longint'(cfg.beta) * (square - variance[k]) + dither) >>> 12),
                                     cfg.var_min, 65535);
            break;
          end
        end
      end

      // replacement
      protect = -1;
      for (int k = 0; k < N_COMP; k++)
        if (weight[k] != 0 && (protect < 0 || weight[k] > weight[protect]))
          protect = k;
      for (int k = 0; k < N_COMP; k++)
        eligible[k] = !matched[k] && k != protect;
      foreach (ranges[i]) begin
        if (ranges[i] != 0 && hits[i] < 0) begin
          int target = -1;
          for (int k = 0; k < N_COMP; k++)
            if (eligible[k] && (target < 0 || weight[k] <= weight[target]))
              target = k;
          if (target < 0)
            seen_unplaced++;
          if (target >= 0) begin
            seen_replaced++;
            eligible[target] = 0;
            next_mean[target] = ranges[i];
            next_variance[target] = cfg.var_init;
            next_weight[target] = cfg.weight_init;
          end
        end
      end
    end

    // clearing; N_COMP = 4 keeps weight >> 2
    for (int k = 0; k < N_COMP; k++) begin
      if ((N_COMP == 4) ? (next_weight[k] < 4) : (next_weight[k] == 0)) begin
        if (next_weight[k] != 0 || next_mean[k] != 0)
          seen_cleared++;
        next_mean[k] = 0;
        next_variance[k] = 0;
        next_weight[k] = 0;
      end
    end

    // stable sort, highest weight first; a beam with no return keeps the order read
    for (int w = 255; w >= 0; w--)
      for (int k = 0; k < N_COMP; k++)
        if (any_return ? next_weight[k] == w : k == 255 - w)
          order.push_back(k);
    for (int i = 0; i < N_COMP; i++) begin
      mean[i] = next_mean[order[i]];
      variance[i] = next_variance[order[i]];
      weight[i] = next_weight[order[i]];
    end
    return pack(mean, variance, weight, age);
  endfunction

  // A beam closed at cycle C by the next first point is written at C + 11, one
  // closed by its col_last point or a column end alone at C + 12; writes stay
  // two cycles apart.
  int last_write = -10;

  task automatic close_beam(input int due);
    write_t write;
    if (!open)
      return;
    write.due = (due < last_write + 2) ? last_write + 2 : due;
    last_write = write.due;
    write.slot = open_slot;
    write.beam = open_beam;
    write.record = update_record(open_record, open_dither, open_ranges, open_matches);
    memory[open_slot][open_beam] = write.record;
    writes.push_back(write);
    open = 0;
  endtask

  // drive one point during the next cycle, as at e1
  task automatic drive(input int beam, input int ret, input int range, input bit first, input bit last,
                       input int slot);
    int        mean [4];
    int        variance [4];
    int        weight [4];
    int        age;
    int        hit;
    decision_t decision;

    // beam rule: two cycles from the previous first point
    while (first && cycle + 1 < last_first_cycle + 2)
      idle(1);
    @(negedge clk);
    send_advance(first);
    if (first) begin
      close_beam(cycle + 11);
      open = 1;
      open_slot = slot;
      open_beam = beam;
      open_record = memory[slot][beam];
      open_dither = int'(lfsr[11:0]);
      open_ranges.delete();
      open_matches.delete();
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      last_first_cycle = cycle;
      ring_rdata = memory[slot][beam];
    end else begin
      ring_rdata = {$urandom, $urandom, $urandom, $urandom};
    end
    pt_valid = 1'b1;
    pt.beam = 7'(beam);
    pt.ret = 2'(ret);
    pt.range = 16'(range);
    pt.intensity = 8'($urandom);
    pt.azimuth = 16'(column * 64);
    pt.first = first;
    pt.col_last = last;
    pt.column = 12'(column);
    pt.slot = 2'(slot);

    unpack(open_record, mean, variance, weight, age);
    hit = match_of(range, mean, variance, weight);
    decision.due = cycle + 7;
    decision.pt = pt;
    decision.no_return = range == 0;
    if (range == 0) begin
      decision.fg = 0;
    end else if (hit < 0) begin
      decision.fg = 1;
    end else begin
      int updated [4];
      int sum = 0;
      for (int k = 0; k < N_COMP; k++)
        updated[k] = weight_step(weight[k], k == hit, open_dither);
      for (int j = 0; j < N_COMP; j++) begin
        if (j != hit && updated[j] == updated[hit] && updated[j] != 0)
          seen_tie++;
        if (j != hit && (updated[j] > updated[hit] || (updated[j] == updated[hit] && j < hit)))
          sum += updated[j];
      end
      decision.fg = sum > int'(cfg.threshold);
    end
    if (decision.no_return)
      seen_no_return++;
    else if (decision.fg)
      seen_foreground++;
    else
      seen_background++;
    decisions.push_back(decision);
    open_ranges.push_back(range);
    open_matches.push_back(hit);
    if (last) begin
      close_beam(cycle + 12);
      advance_next = 1;
    end
  endtask

  // column end, one cycle after a col_last point or at the next column's first point
  task automatic send_advance(input bit with_first);
    column_advance = advance_next;
    if (advance_next)
      close_beam(cycle + (with_first ? 11 : 12));
    advance_next = 0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      send_advance(0);
      pt_valid = 1'b0;
      pt = point_t'({$urandom, $urandom, $urandom});
      ring_rdata = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // output checks
  always @(negedge clk) begin
    if (!rst && mix_valid) begin
      decision_t expected;
      if (decisions.size() == 0) begin
        failed++;
        $display("FAIL cycle %0d: decision with none expected", cycle);
      end else begin
        expected = decisions.pop_front();
        if (expected.due == cycle && expected.pt == mix_pt && expected.fg == mix_fg
            && expected.no_return == mix_no_return) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL cycle %0d: decision due %0d beam %0d range %0d fg %0d/%0d no_return %0d/%0d",
                   cycle, expected.due, expected.pt.beam, expected.pt.range, mix_fg, expected.fg,
                   mix_no_return, expected.no_return);
        end
      end
    end
    if (!rst && ring_wr_valid) begin
      write_t expected;
      if (writes.size() == 0) begin
        failed++;
        $display("FAIL cycle %0d: ring write with none expected", cycle);
      end else begin
        expected = writes.pop_front();
        if (expected.slot == int'(ring_wr_slot) && expected.beam == int'(ring_wr_beam)
            && expected.record == ring_wr_record && cycle == expected.due) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL cycle %0d: write slot %0d beam %0d record %h expected slot %0d beam %0d record %h at %0d",
                   cycle, ring_wr_slot, ring_wr_beam, ring_wr_record, expected.slot, expected.beam,
                   expected.record, expected.due);
        end
      end
    end
  end

  // weight levels of the coarse records, as read back
  function automatic int level(input int index);
    int levels [4] = '{32, 64, 128, 192};
    if (N_COMP == 4)
      return levels[index] + 2;
    return levels[index];
  endfunction

  // well-formed random record: sorted, empty components all zero; coarse records use
  // few weight levels and variances of 16 d^2, so that ties and exact bounds occur
  function automatic logic [127:0] random_record(input int spread, input bit coarse, input bit malformed);
    int mean [4];
    int variance [4];
    int weight [4];
    int count = $urandom_range(N_COMP, 0);
    int top = $urandom_range(255, 1);
    int step = 3;
    for (int k = 0; k < 4; k++) begin
      mean[k] = 0;
      variance[k] = 0;
      weight[k] = 0;
    end
    for (int k = 0; k < count; k++) begin
      mean[k] = $urandom_range(1000 + spread, 1000);
      variance[k] = $urandom_range(4000, (N_COMP == 4) ? 256 : 1);
      top = $urandom_range(top, (N_COMP == 4) ? 4 : 1);
      weight[k] = top;
      if (coarse) begin
        int root = $urandom_range(15, 1);
        step = $urandom_range(step, 0);
        weight[k] = level(step);
        if (N_COMP != 4)
          variance[k] = 16 * root * root;
      end
    end
    // malformed: empty components with data, weights out of order
    if (malformed && $urandom_range(1, 0) == 0) begin
      for (int k = 0; k < N_COMP; k++) begin
        mean[k] = $urandom_range(1400, 900);
        variance[k] = $urandom_range(4000, 0);
        weight[k] = ($urandom_range(2, 0) == 0) ? 0 : $urandom_range(255, 4);
      end
    end
    return pack(mean, variance, weight, $urandom_range(255, 0));
  endfunction

  function automatic int random_range(input int slot, input int beam);
    int mean [4];
    int variance [4];
    int weight [4];
    int age;
    int pick = $urandom_range(11, 1);
    unpack(memory[slot][beam], mean, variance, weight, age);
    if ($urandom_range(99, 0) < no_return_percent)
      return 0;
    if (pick <= 8) begin
      int k = $urandom_range(N_COMP - 1, 0);
      int reach = 0;
      while (16 * (reach + 1) * (reach + 1) < int'(cfg.match_j2) * variance[k] && reach < 2000)
        reach++;
      // the last match or the first miss, on either side
      if (pick >= 7)
        return clamp(mean[k] + ($urandom_range(1, 0) ? 1 : -1) * (reach + pick - 7), 0, 65535);
      return clamp(mean[k] + $urandom_range(2 * reach, 0) - reach, 0, 65535);
    end
    if (pick == 9)
      return $urandom_range(65535, 1);
    return $urandom_range(1400, 900);
  endfunction

  // columns of beams: beams_most sets the column length, gap_most the idle cycles
  task automatic run_columns(input int columns, input int beams_most, input int gap_most, input int lost_tlast,
                             input int end_gap_most);
    for (int c = 0; c < columns; c++) begin
      int slot = column % 4;
      int beams [$];
      int beam = $urandom_range(2, 0);
      int count = $urandom_range(beams_most, 1);
      while (beams.size() < count && beam < 128) begin
        beams.push_back(beam);
        beam = beam + $urandom_range(3, 1);
      end
      foreach (beams[b]) begin
        int returns = $urandom_range(3, 1);
        int ret = $urandom_range(3 - returns, 0);
        for (int r = 0; r < returns; r++) begin
          bit end_of_column = b == beams.size() - 1 && r == returns - 1;
          bit last = end_of_column && $urandom_range(99, 0) >= lost_tlast;
          drive(beams[b], ret + r, random_range(slot, beams[b]), r == 0, last, slot);
          // without col_last the column end comes later, at the latest with the next first point
          if (end_of_column && !last) begin
            advance_next = 1;
            idle($urandom_range(end_gap_most, 0));
          end
          if ($urandom_range(3, 0) == 0)
            idle($urandom_range(gap_most, 0));
        end
      end
      column++;
    end
  endtask

  task automatic drain();
    idle(20);
    close_pending_check();
  endtask

  task automatic close_pending_check();
    if (decisions.size() != 0 || writes.size() != 0) begin
      failed++;
      $display("FAIL cycle %0d: %0d decisions and %0d writes still expected", cycle, decisions.size(), writes.size());
      decisions.delete();
      writes.delete();
    end
  endtask

  task automatic restart();
    idle(20);
    @(negedge clk);
    core_start = 1'b1;
    open = 0;
    lfsr = DITHER_SEED;
    last_first_cycle = -10;
    @(negedge clk);
    core_start = 1'b0;
    idle(2);
  endtask

  task automatic set_config(input bit extreme);
    cfg = '0;
    if (!extreme) begin
      cfg.alpha = 12'd20;
      cfg.beta = 12'd41;
      cfg.match_j2 = 8'd100;
      cfg.threshold = 8'd179;
      cfg.var_init = 16'h0100;
      cfg.var_min = 16'h0010;
      cfg.weight_init = 8'd13;
    end else begin
      cfg.alpha = 12'($urandom_range(4095, 0));
      cfg.beta = 12'($urandom_range(4095, 0));
      cfg.match_j2 = 8'($urandom_range(255, 0));
      cfg.threshold = 8'($urandom_range(255, 0));
      cfg.var_init = 16'($urandom_range(65535, 0));
      cfg.var_min = 16'($urandom_range(3000, 1));
      cfg.weight_init = 8'($urandom_range(3, 0) == 0 ? $urandom_range(3, 0) : $urandom_range(255, 0));
    end
    cfg.bg_base = 28'($urandom);
    cfg.columns = 13'd1024;
    cfg.range_gap = 16'd125;
  endtask

  task automatic fill_memory(input int spread, input bit coarse, input bit malformed);
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 128; b++)
        memory[s][b] = random_record(spread, coarse, malformed);
  endtask

  initial begin
    lfsr = DITHER_SEED;
    open = 0;
    column = 0;
    last_first_cycle = -10;
    set_config(0);
    fill_memory(200, 0, 0);
    idle(4);
    rst = 1'b0;
    idle(2);

    // long columns at the default settings
    run_columns(12, 60, 2, 0, 0);
    drain();

    // short columns, beams two cycles apart, single returns ending columns
    run_columns(200, 2, 0, 0, 0);
    drain();

    // lost tlast: the next column's first point ends the beam
    run_columns(100, 6, 1, 50, 3);
    run_columns(40, 3, 0, 50, 40);
    drain();

    // extreme settings, fresh records
    for (int round = 0; round < 6; round++) begin
      set_config(1);
      fill_memory(round * 400, 0, round >= 4);
      restart();
      run_columns(40, 8, 2, 10, 2);
      drain();
    end

    // malformed records and beams with no return
    set_config(0);
    fill_memory(300, 0, 1);
    no_return_percent = 40;
    restart();
    run_columns(60, 8, 1, 0, 0);
    drain();
    no_return_percent = 8;

    // constant weights at few levels: rank ties and sums equal to T
    for (int round = 0; round < 4; round++) begin
      set_config(0);
      cfg.alpha = 12'd0;
      cfg.threshold = 8'(level($urandom_range(3, 0)) + (round < 2 ? 0 : level($urandom_range(3, 0))));
      fill_memory(100, 1, 0);
      restart();
      run_columns(60, 8, 1, 0, 0);
      drain();
    end

    // enable with a beam left open: it is dropped
    set_config(0);
    restart();
    run_columns(10, 5, 1, 0, 0);
    drive(1, 0, 1000, 1, 0, column % 4);
    drive(1, 1, 0, 0, 0, column % 4);
    idle(20);
    restart();
    run_columns(30, 4, 1, 0, 0);
    drain();

    $display("points: %0d foreground, %0d background, %0d no return; rank ties %0d", seen_foreground,
             seen_background, seen_no_return, seen_tie);
    $display("beams: %0d replacements, %0d returns without a target, %0d cleared, %0d aged only", seen_replaced,
             seen_unplaced, seen_cleared, seen_aged);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
