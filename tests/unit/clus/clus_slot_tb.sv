// Unit test of clus_slot: random point updates over a few slots, with random
// closing marks, so that slots leave and re-enter the cache and are read again
// within the write's two cycles. At the end every slot is marked, flushed and
// read back through the scan port, and compared with the union of its points.
`timescale 1ns/1ps

module clus_slot_tb;

  localparam int USED = 6;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic         rst;
  logic         update_valid;
  logic [6:0]   update_slot;
  logic         update_new;
  logic [127:0] update_record;
  logic         force_mark;
  logic         force_pending;
  logic         scan_request;
  logic [6:0]   scan_slot;
  logic [8:0]   scan_tag;
  logic         scan_grant;
  logic         scan_valid;
  logic [127:0] scan_record;
  logic [8:0]   scan_tag_out;
  logic         ram_read;
  logic [6:0]   ram_read_slot;
  logic [1:0][63:0] ram_read_data;
  logic         ram_write;
  logic [6:0]   ram_write_slot;
  logic [1:0][63:0] ram_write_data;

  clus_slot u_slot (
    .clk            (clk),
    .rst            (rst),
    .clear          (1'b0),
    .update_valid   (update_valid),
    .update_slot    (update_slot),
    .update_new     (update_new),
    .update_record  (update_record),
    .force_mark     (force_mark),
    .force_pending  (force_pending),
    .scan_request   (scan_request),
    .scan_slot      (scan_slot),
    .scan_tag       (scan_tag),
    .scan_grant     (scan_grant),
    .scan_valid     (scan_valid),
    .scan_record    (scan_record),
    .scan_tag_out   (scan_tag_out),
    .ram_read       (ram_read),
    .ram_read_slot  (ram_read_slot),
    .ram_read_data  (ram_read_data),
    .ram_write      (ram_write),
    .ram_write_slot (ram_write_slot),
    .ram_write_data (ram_write_data)
  );

  sram_1r1w_128x64 u_ram [1:0] (
    .clk   (clk),
    .ren   (ram_read),
    .raddr (ram_read_slot),
    .rdata (ram_read_data),
    .wen   (ram_write),
    .waddr (ram_write_slot),
    .wdata (ram_write_data)
  );

  // union of the points of each slot since its allocation
  bit   model_set [USED];
  int   model_box [USED][6];
  int   model_count [USED];
  int   model_column [USED];
  int   passed;
  int   failed;
  int   forwarded;
  int unsigned seed;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit cached(int slot);
    for (int i = 0; i < 4; i++) begin
      if (u_slot.entry_valid[i] && u_slot.entry_slot[i] == 7'(slot)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst && u_slot.issued_valid && u_slot.recent_valid && u_slot.recent_slot == u_slot.issued_slot) begin
      forwarded <= forwarded + 1;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    forwarded = 0;
    rst = 1'b1;
    update_valid = 1'b0;
    update_slot = 7'd0;
    update_new = 1'b0;
    update_record = '0;
    force_mark = 1'b0;
    scan_request = 1'b0;
    scan_slot = 7'd0;
    scan_tag = 9'd0;
    for (int s = 0; s < USED; s++) begin
      model_set[s] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int epoch = 0; epoch < 10; epoch++) begin
      traffic(2000);
      check_all();
    end
    if (forwarded > 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL no read took a recent write");
    end
    $display("%0d reads took a recent write", forwarded);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic traffic(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int slot;
      int x;
      int y;
      int z;
      int column;
      @(negedge clk);
      update_valid = 1'b0;
      update_new = 1'b0;
      force_mark = ($urandom_range(99) < 4);
      if ($urandom_range(99) < 85) begin
        slot = pick(0, USED - 1);
        x = pick(-32768, 32767);
        y = pick(-32768, 32767);
        z = pick(-2048, 2047);
        column = pick(0, 4095);
        update_valid = 1'b1;
        update_slot = 7'(slot);
        update_record = {12'd0, 12'(column), 16'd1, 12'(z), 12'(z), 16'(y), 16'(y), 16'(x), 16'(x)};
        // a slot is allocated afresh only while it is out of the cache
        if (!model_set[slot] || (!cached(slot) && $urandom_range(999) < 5)) begin
          update_new = 1'b1;
          model_set[slot] = 1'b1;
          model_box[slot] = '{x, x, y, y, z, z};
          model_count[slot] = 1;
          model_column[slot] = column;
        end else begin
          if (x < model_box[slot][0]) model_box[slot][0] = x;
          if (x > model_box[slot][1]) model_box[slot][1] = x;
          if (y < model_box[slot][2]) model_box[slot][2] = y;
          if (y > model_box[slot][3]) model_box[slot][3] = y;
          if (z < model_box[slot][4]) model_box[slot][4] = z;
          if (z > model_box[slot][5]) model_box[slot][5] = z;
          if (model_count[slot] < 65535) model_count[slot]++;
        end
      end
    end

  endtask

  // flush everything, then read every slot back
  task automatic check_all();
    @(negedge clk);
    update_valid = 1'b0;
    update_new = 1'b0;
    force_mark = 1'b1;
    @(negedge clk);
    force_mark = 1'b0;
    while (force_pending) @(negedge clk);
    repeat (3) @(negedge clk);
    for (int slot = 0; slot < USED; slot++) begin
      logic [127:0] expected;
      scan_request = 1'b1;
      scan_slot = 7'(slot);
      scan_tag = 9'(slot);
      @(negedge clk);
      scan_request = 1'b0;
      while (!scan_valid) @(negedge clk);
      expected = {12'd0, 12'(model_column[slot]), 16'(model_count[slot]), 12'(model_box[slot][5]),
                  12'(model_box[slot][4]), 16'(model_box[slot][3]), 16'(model_box[slot][2]),
                  16'(model_box[slot][1]), 16'(model_box[slot][0])};
      if (scan_record === expected && scan_tag_out == 9'(slot)) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL slot %0d: read %h expected %h", slot, scan_record, expected);
      end
    end
  endtask

endmodule
