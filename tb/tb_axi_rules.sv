// AXI4 rules on the memory master: every valid and its payload hold until ready,
// and a column's write-back starts within a bound once the write channel is free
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
  input logic         bready,
  // column-end records of the box stream, and the table base, for the write-back start
  input logic         box_tvalid,
  input logic         box_tready,
  input logic [127:0] box_tdata,
  input logic [39:0]  table_base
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

  // Write-back start (specification, "Ring"): the first AW of a column's
  // write-back is valid at most START_AFTER_FREE cycles after the later of
  // START_AFTER_ADVANCE cycles after its column advance and the write channel
  // being free: the previous write-back's last W beat sent, fewer than 4
  // write bursts outstanding and awvalid low. The advance is not at a port,
  // so the bench counts from the column-end record, which leaves at least
  // RECORD_AFTER_ADVANCE cycles after it (same section). Write-backs and
  // column ends are in column order; a write-back may start before its
  // record when the box stream is slow.
  localparam int SETTLE = 32;
  localparam int START_AFTER_ADVANCE = SETTLE + 3;
  localparam int RECORD_AFTER_ADVANCE = 10;
  localparam int START_AFTER_RECORD = START_AFTER_ADVANCE - RECORD_AFTER_ADVANCE;
  localparam int START_AFTER_FREE = 3;

  longint unsigned cycle = 0;
  int unsigned ended [$];            // columns whose record has left and whose write-back has not started
  longint unsigned ended_at [$];     // the cycle of each of those records
  int unsigned started [$];          // columns whose write-back started before their record
  int unsigned starts = 0;           // write-backs started since the core reset
  int unsigned bursts_out = 0;       // AW handshakes less B handshakes
  int unsigned last_beats = 0;       // wlast handshakes
  int unsigned free_wait = 0;        // cycles that the oldest ended column has waited on a free channel
  int unsigned checked_starts = 0;   // write-backs that started after their record
  int unsigned longest_free_wait = 0;
  int unsigned late_starts = 0;
  logic awvalid_q = 1'b0;

  function automatic int unsigned aw_column(input logic [39:0] addr);
    return int'((addr - table_base) >> 11);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!enable) begin
      ended.delete();
      ended_at.delete();
      started.delete();
      starts = 0;
      bursts_out = 0;
      last_beats = 0;
      free_wait = 0;
      awvalid_q = 1'b0;
    end else begin
      // a write-back starts with the AW of its burst 0
      if (awvalid && !awvalid_q && awaddr[10:8] == 3'd0) begin
        if (ended.size() != 0) begin
          write_back_order: assert (aw_column(awaddr) == ended[0])
            else $error("write-back of column %0d started while column %0d waits", aw_column(awaddr), ended[0]);
          void'(ended.pop_front());
          void'(ended_at.pop_front());
          checked_starts++;
        end else begin
          started.push_back(aw_column(awaddr));
        end
        free_wait = 0;
        starts++;
      end else if (ended.size() != 0 && cycle >= ended_at[0] + longint'(START_AFTER_RECORD) &&
                   last_beats == 8 * starts && bursts_out < 4 && !awvalid) begin
        free_wait++;
        if (free_wait > longest_free_wait) begin
          longest_free_wait = free_wait;
        end
        if (free_wait == START_AFTER_FREE + 1) begin
          late_starts++;
        end
        write_back_start: assert (free_wait != START_AFTER_FREE + 1)
          else $error("write-back of column %0d not started %0d cycles after its column-end record, %0d cycles after the write channel was free (limit %0d)",
                      ended[0], cycle - ended_at[0], free_wait, START_AFTER_FREE);
      end
      // a column-end record
      if (box_tvalid && box_tready && box_tdata[127:126] == 2'd2) begin
        if (started.size() != 0) begin
          write_back_early_order: assert (started[0] == int'(box_tdata[11:0]))
            else $error("write-back of column %0d started before the end of column %0d", started[0], box_tdata[11:0]);
          void'(started.pop_front());
        end else begin
          ended.push_back(int'(box_tdata[11:0]));
          ended_at.push_back(cycle);
        end
      end
      bursts_out = bursts_out + int'(awvalid && awready) - int'(bvalid && bready);
      last_beats += int'(wvalid && wready && wlast);
      awvalid_q = awvalid;
    end
  end

endmodule
