--- a/rtl/regs_host.sv
+++ b/rtl/regs_host.sv
@@ -5,6 +5,8 @@
 // flop. The access logic also runs during the host reset, because an access
 // in the first cycle after hresetn rises meets the synchronised reset still
 // active: register writes take priority over the reset for that reason.
+// ECO-1 (release 1.3): IRQ_STATUS and IRQ_ENABLE bit 3, commit_done, set in
+// the cycle in which CTRL.commit falls; REVISION at 0x3C.
 module regs_host
   import etamine_pkg::*;
 (
@@ -69,6 +71,7 @@
   localparam logic [5:0] ADDR_VARIANCE = 6'h0C;
   localparam logic [5:0] ADDR_WEIGHT_INIT = 6'h0D;
   localparam logic [5:0] ADDR_RANGE_GAP = 6'h0E;
+  localparam logic [5:0] ADDR_REVISION = 6'h0F;
   localparam logic [5:0] ADDR_GEOM_ADDR = 6'h10;
   localparam logic [5:0] ADDR_GEOM_DATA_LO = 6'h11;
   localparam logic [5:0] ADDR_GEOM_DATA_HI = 6'h12;
@@ -81,6 +84,8 @@
 
   localparam logic [12:0] COLUMNS_MIN = 13'd5;
   localparam logic [12:0] COLUMNS_MAX = 13'd4096;
+  // release 1.3: major 1 in [15:8], minor 2 in [7:0] (the base reads 0 there)
+  localparam logic [31:0] REVISION = 32'h0000_0102;
 
   // data phase of the access taken at the last edge
   typedef enum logic [1:0] {
@@ -104,8 +109,11 @@
   config_t     cfg_next;
   logic [2:0]  irq_status;
   logic [2:0]  irq_status_next;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_enable_next;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_enable_next;
+  // IRQ_STATUS bit 3 (commit_done) and its next value
+  logic        commit_irq;
+  logic        commit_irq_next;
   logic [6:0]  geom_addr;
   logic [6:0]  geom_addr_next;
   logic [31:0] geom_data_lo;
@@ -166,6 +174,7 @@
   logic [2:0]  irq_events;
   logic        auto_commit;
   logic        commit_pending_next;
+  logic        commit_finished;
   logic        mailbox_busy_next;
   logic        table_open;
   logic        held_addr;
@@ -264,7 +273,7 @@
       enable_next = 1'b0;
       cfg_next = CONFIG_RESET;
       irq_status_next = 3'd0;
-      irq_enable_next = 3'd0;
+      irq_enable_next = 4'd0;
       geom_addr_next = 7'd0;
       geom_data_lo_next = 32'd0;
       geom_data_hi_next = 32'd0;
@@ -354,7 +363,7 @@
           irq_status_next = (irq_status & ~ahb_hwdata[2:0]) | (hrst ? 3'd0 : irq_events);
         end
         ADDR_IRQ_ENABLE: begin
-          irq_enable_next = ahb_hwdata[2:0];
+          irq_enable_next = ahb_hwdata[3:0];
         end
         ADDR_BG_BASE_LO: begin
           cfg_next.bg_base[31:12] = ahb_hwdata[31:12];
@@ -416,6 +425,27 @@
   assign mailbox_busy_next = geom_wanted_next || geom_req_next || geom_ack_sync;
   assign table_open = core_reset_sync || (copy_idle && !copy_enabled);
 
+  // CTRL.commit reads commit_wanted || commit_req_q as it stands, and
+  // commit_pending_next after the edge. Out of reset it falls only from
+  // commit_req_q, at the acknowledge: commit_wanted alone either launches the
+  // request or waits for the old acknowledge to fall, and stays pending. So
+  // the fall needs no flop of its own, and the reset's fall is masked below.
+  assign commit_finished = commit_req_q && !commit_pending_next;
+
+  // commit_done follows the rules of bits 0 to 2: the reset clears it, a set
+  // wins over a write of 1 in the same cycle, and a commit that the reset
+  // cuts off (CTRL.commit falls with hrst high) does not set it.
+  always_comb begin
+    if (hrst) begin
+      commit_irq_next = 1'b0;
+    end else begin
+      commit_irq_next = commit_irq || commit_finished;
+    end
+    if (write_now && (write_addr == ADDR_IRQ_STATUS)) begin
+      commit_irq_next = (commit_irq && !ahb_hwdata[3]) || (!hrst && commit_finished);
+    end
+  end
+
   // address classes
   always_comb begin
     held_addr = 1'b0;
@@ -495,10 +525,10 @@
         read_value[4] = commit_pending_next;
       end
       ADDR_IRQ_STATUS: begin
-        read_value[2:0] = irq_status_next;
+        read_value[3:0] = {commit_irq_next, irq_status_next};
       end
       ADDR_IRQ_ENABLE: begin
-        read_value[2:0] = irq_enable_next;
+        read_value[3:0] = irq_enable_next;
       end
       ADDR_BG_BASE_LO: begin
         read_value[31:12] = cfg_next.bg_base[31:12];
@@ -561,6 +591,11 @@
       default: begin
       end
     endcase
+    // REVISION: constant terms on the read data, outside the case so that
+    // they add an address decode and two OR inputs and leave the mux as it is
+    if (access_addr == ADDR_REVISION) begin
+      read_value = read_value | REVISION;
+    end
   end
 
   // Data phase and response flops. They carry no reset: with the master
@@ -604,6 +639,7 @@
     cfg <= cfg_next;
     irq_status <= irq_status_next;
     irq_enable <= irq_enable_next;
+    commit_irq <= commit_irq_next;
     geom_addr <= geom_addr_next;
     geom_data_lo <= geom_data_lo_next;
     geom_data_hi <= geom_data_hi_next;
@@ -623,7 +659,7 @@
     copy_axi_errors <= copy_axi_errors_next;
     copy_column <= copy_column_next;
     status_skip <= status_skip_next;
-    irq_q <= |(irq_status_next & irq_enable_next);
+    irq_q <= |({commit_irq_next, irq_status_next} & irq_enable_next);
   end
 
   always_ff @(posedge hclk) begin
--- a/model/etamine_model.py
+++ b/model/etamine_model.py
@@ -39,6 +39,7 @@
     "VARIANCE": 0x30,
     "WEIGHT_INIT": 0x34,
     "RANGE_GAP": 0x38,
+    "REVISION": 0x3C,
     "GEOM_ADDR": 0x40,
     "GEOM_DATA_LO": 0x44,
     "GEOM_DATA_HI": 0x48,
@@ -69,6 +70,9 @@
 IRQ_AXI_ERROR = 1
 IRQ_ORDER_ERROR = 2
 IRQ_SLOT_EXHAUSTED = 4
+# ECO-1 (release 1.3): set by every completed commit; REVISION reads the release
+IRQ_COMMIT_DONE = 8
+REVISION = 0x0000_0102
 
 
 def clamp(value, low, high):
@@ -459,6 +463,10 @@
         self.shadows = dict(SHADOW_RESET)
         self.irq_enable = 0
         self.irq_status = 0
+        # IRQ_STATUS bit 3 apart from irq_status, so that counts() (and the
+        # vectors) keep the event bits alone: the bench judges commit_done in
+        # the cycle, from the commits and clears that it makes itself
+        self.commit_done = False
         self.commit_pending = False
         self.config = Config(self.shadows)
         self.enabled = False
@@ -515,9 +523,11 @@
             return False
         if name == "IRQ_STATUS":
             self.irq_status &= ~data
+            if data & IRQ_COMMIT_DONE:
+                self.commit_done = False
             return True
         if name == "IRQ_ENABLE":
-            self.irq_enable = data & 7
+            self.irq_enable = data & 0xF
             return True
         if name == "GEOM_ADDR":
             self.geometry_address = data & 0x7F
@@ -560,7 +570,9 @@
             return ((1 if self.enabled else 0) | (2 if self._core_idle() else 0)
                     | (16 if self.commit_pending else 0))
         if name == "IRQ_STATUS":
-            return self.irq_status
+            return self.irq_status | (IRQ_COMMIT_DONE if self.commit_done else 0)
+        if name == "REVISION":
+            return REVISION
         if name == "IRQ_ENABLE":
             return self.irq_enable
         if name in self.counters:
@@ -577,6 +589,7 @@
         was_enabled = self.enabled
         self.config = Config(self.shadows)
         self.commit_pending = False
+        self.commit_done = True
         if self.config.enable and not was_enabled:
             self.enabled = True
             self.enable_marks.append((len(self.fg), len(self.box)))
--- a/tb/etamine_tb.sv
+++ b/tb/etamine_tb.sv
@@ -29,6 +29,13 @@
   localparam logic [31:0] CORE_RESET = 32'h4;
   localparam logic [31:0] MAILBOX_BUSY = 32'h8;
   localparam int POLLS = 20000;
+  // ECO-1 (release 1.3): IRQ_STATUS and IRQ_ENABLE bit 3, commit_done, and REVISION
+  localparam logic [31:0] REVISION = 32'h3C;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+  localparam logic [31:0] COMMIT_DONE = 32'h8;
+  // hclk cycles a watch reads CTRL: an enabling commit waits for column 0 to
+  // load, a commit while streaming for its column end
+  localparam int WATCH_CYCLES = 20000;
   // last hclk cycle after hresetn whose read still shows the reset copies
   localparam int unsigned SNAPSHOT_FIRST_CYCLE = 6;
 
@@ -118,6 +125,17 @@
   logic [31:0] irq_enable_value = '0;
   bit core_enable = 1'b1;
 
+  // ECO-1: the bench's prediction of commit_done (IRQ_STATUS bit 3): set
+  // when a watch sees CTRL.commit fall, cleared by the bench's writes of 1
+  // and by hresetn. Every commit of a run is watched, so the prediction holds
+  // at every read of IRQ_STATUS.
+  bit commit_done_expected = 1'b0;
+  logic [31:0] irq_enable_now = '0;
+  bit commit_unwatched = 1'b0;
+  bit commit_irq_on = 1'b1;
+  bit watch_busy = 1'b0;
+  int unsigned commit_watches = 0;
+
   // geometry mailbox: the bench's copy of GEOM_ADDR and GEOM_DATA_LO, and the request in flight
   logic [6:0] mailbox_addr = '0;
   logic [31:0] mailbox_lo = '0;
@@ -432,6 +450,8 @@
     u_ahb.write(addr, data, expect_error);
     if (!expect_error) begin
       case (addr)
+        IRQ_ENABLE: irq_enable_now = data;
+        IRQ_STATUS: commit_done_expected &= !data[3];
         GEOM_ADDR: mailbox_addr = data[6:0];
         GEOM_DATA_LO: mailbox_lo = data;
         GEOM_DATA_HI: mailbox_addr = mailbox_addr + 7'd1;
@@ -441,6 +461,187 @@
     end
   endtask
 
+  // ECO-1 (release 1.3): commit_done, IRQ_STATUS and IRQ_ENABLE bit 3
+
+  // irq against IRQ_STATUS as just read, with IRQ_ENABLE as last written:
+  // both change at the edge that ends the read's address phase
+  function automatic bit irq_agrees(input logic [31:0] status);
+    return irq === |(status[3:0] & irq_enable_now[3:0]);
+  endfunction
+
+  task automatic set_irq_enable(input logic [31:0] value);
+    host_write(IRQ_ENABLE, value, 1'b0);
+  endtask
+
+  task automatic watch_wait();
+    while (watch_busy) begin
+      @(negedge hclk);
+    end
+  endtask
+
+  // write 1 to clear, bits 2 to 0 written 0 and so kept
+  task automatic commit_done_clear(input string name);
+    logic [31:0] value;
+    host_write(IRQ_STATUS, COMMIT_DONE, 1'b0);
+    u_ahb.read(IRQ_STATUS, value, 1'b0);
+    note({name, "_commit_done_clear"}, value[3] === 1'b0 && irq_agrees(value),
+         $sformatf("IRQ_STATUS reads %h, irq %b, IRQ_ENABLE %h after a write of 1 to bit 3", value, irq, irq_enable_now));
+  endtask
+
+  // CTRL read in every hclk cycle until commit falls. A read returns the
+  // value after the edge that ends its address phase, and irq, sampled with
+  // it, changed at that same edge; so with bit 3 of IRQ_ENABLE on (bits 2 to
+  // 0 off or their status 0) irq is low while commit reads 1 and high from
+  // the read where it first reads 0: commit_done set in that very cycle.
+  // With bit 3 off irq stays low. With bits 2 to 0 on (the start-up's
+  // settings) an error event may raise irq, so irq is then judged only by
+  // the read of IRQ_STATUS after the fall. started: a requested commit, which
+  // reads 1 at once; else (the automatic commit after rst_n) the watch waits
+  // for it to rise first.
+  task automatic commit_watch(input string name, input bit started);
+    logic [31:0] value;
+    int unsigned cycles;
+    int unsigned irq_wrong;
+    bit irq_on;
+    bit irq_judged;
+    bit high;
+    bit fallen;
+    string outcome;
+    string irq_rule;
+    irq_on = irq_enable_now[3];
+    irq_judged = irq_enable_now[2:0] == 3'd0;
+    high = 1'b0;
+    fallen = 1'b0;
+    irq_wrong = 0;
+    cycles = 0;
+    @(negedge hclk);
+    while (!fallen && cycles < WATCH_CYCLES && !(started && !high && cycles > 0)) begin
+      u_ahb.read_now(CTRL, value);
+      cycles++;
+      if (value[2]) begin
+        high = 1'b1;
+        irq_wrong += int'(irq_judged && irq !== 1'b0);
+      end else if (high) begin
+        fallen = 1'b1;
+        irq_wrong += int'(irq_judged && irq !== irq_on);
+      end else begin
+        irq_wrong += int'(irq_judged && irq !== 1'b0);
+      end
+    end
+    commit_watches++;
+    if (fallen) begin
+      commit_done_expected = 1'b1;
+    end
+    outcome = "never read 1";
+    if (fallen) begin
+      outcome = "fell";
+    end else if (high) begin
+      outcome = "did not fall";
+    end
+    irq_rule = "not judged";
+    if (irq_judged) begin
+      irq_rule = irq_on ? "low, then high from the fall" : "low throughout";
+    end
+    note({name, "_commit_done"}, fallen && irq_wrong == 0,
+         $sformatf("CTRL.commit %s in %0d hclk cycles; irq %s (IRQ_ENABLE %h), wrong in %0d reads", outcome, cycles,
+                   irq_rule, irq_enable_now, irq_wrong));
+    u_ahb.read_now(IRQ_STATUS, value);
+    note({name, "_commit_done_set"}, value[3] === 1'b1 && irq_agrees(value),
+         $sformatf("IRQ_STATUS reads %h, irq %b, IRQ_ENABLE %h after the commit", value, irq, irq_enable_now));
+  endtask
+
+  // before an event's commit: commit_done cleared, and irq enabled for it
+  // alone or for nothing, in turn from one commit to the next
+  task automatic commit_prepare();
+    commit_done_clear("event");
+    set_irq_enable(commit_irq_on ? COMMIT_DONE : 32'h0);
+  endtask
+
+  task automatic commit_event_watch();
+    commit_unwatched = 1'b0;
+    commit_watch($sformatf("event%0d", commit_watches), 1'b1);
+    set_irq_enable(irq_enable_value);
+    commit_irq_on = !commit_irq_on;
+  endtask
+
+  // One commit of control, with CTRL read in every cycle after its write
+  // (access 0) and, at access slot (none if 0), a write of 1 to IRQ_STATUS
+  // instead of the read. fall: the first access that reads commit 0. hit: the
+  // write's data phase ended on the edge where commit fell: commit read 1 two
+  // edges before it, irq (bit 3 alone enabled) was low after the edge before
+  // it, and commit read 0 after it. later: commit fell after that edge.
+  task automatic commit_timed(input logic [31:0] control, input int slot, output int fall, output bit hit,
+                              output bit later);
+    logic [31:0] value;
+    bit error;
+    bit pending [$];
+    bit irq_seen [$];
+    @(negedge hclk);
+    u_ahb.start(1'b1, 1'b1, CTRL, control, value, error);
+    pending.push_back(1'b1);
+    irq_seen.push_back(irq);
+    fall = 0;
+    for (int i = 1; i < 400 && (fall == 0 || i <= slot + 1); i++) begin
+      if (i == slot) begin
+        u_ahb.start(1'b1, 1'b1, IRQ_STATUS, COMMIT_DONE, value, error);
+        note("same_cycle_write", !error, "the write of 1 to IRQ_STATUS answers OKAY");
+        pending.push_back(1'b1);
+      end else begin
+        u_ahb.read_now(CTRL, value);
+        pending.push_back(value[2]);
+        if (!value[2] && fall == 0) begin
+          fall = i;
+        end
+      end
+      irq_seen.push_back(irq);
+    end
+    hit = slot >= 2 && fall > 0 && pending[slot - 1] && !irq_seen[slot] && !pending[slot + 1];
+    later = slot >= 1 && fall > 0 && pending[slot + 1];
+  endtask
+
+  // A write of 1 in the cycle in which commit_done sets leaves it set.
+  // Commits of the settings as they stand, with the core enabled and idle,
+  // fall the same count of cycles after their write, as the clocks keep
+  // their phase: the first commit measures it, the next place the write of 1
+  // on that edge, and a miss moves the write by a cycle.
+  task automatic commit_done_same_cycle();
+    logic [31:0] control;
+    logic [31:0] value;
+    int fall;
+    int slot;
+    bit hit;
+    bit later;
+    bit done;
+    u_watchdog.phase = "commit_done same cycle";
+    u_ahb.read(CTRL, control, 1'b0);
+    control = (control & 32'h3) | COMMIT;
+    set_irq_enable(COMMIT_DONE);
+    commit_done_clear("same_cycle");
+    commit_timed(control, 0, fall, hit, later);
+    note("same_cycle_measure", fall >= 3, $sformatf("an idle commit falls %0d cycles after its write", fall));
+    commit_done_clear("same_cycle");
+    slot = fall - 1;
+    done = 1'b0;
+    for (int attempt = 0; attempt < 4 && !done && slot >= 2; attempt++) begin
+      commit_timed(control, slot, fall, hit, later);
+      if (hit) begin
+        u_ahb.read(IRQ_STATUS, value, 1'b0);
+        note("commit_done_same_cycle", value[3] === 1'b1 && irq_agrees(value),
+             $sformatf("IRQ_STATUS reads %h, irq %b, after a write of 1 in the cycle it set (access %0d, attempt %0d)",
+                       value, irq, slot, attempt));
+        commit_done_expected = 1'b1;
+        done = 1'b1;
+      end else begin
+        slot = later ? slot + 1 : slot - 1;
+      end
+      commit_done_clear("same_cycle");
+    end
+    if (!done) begin
+      note("commit_done_same_cycle", 1'b0, "no write of 1 met the cycle in which commit_done set");
+    end
+    set_irq_enable(irq_enable_value);
+  endtask
+
   // the mailbox registers after hresetn
   function automatic void mailbox_reset();
     mailbox_addr = '0;
@@ -547,15 +748,37 @@
   endtask
 
   // both resets at once, with the memory loaded
+  // ECO-1: accesses back to back across the release, one a cycle: a CTRL
+  // commit in the last cycle of the reset, which the reset cuts off; then,
+  // from the first cycle after the release, IRQ_STATUS, REVISION, CTRL and
+  // IRQ_ENABLE. commit_done reads 0 (the reset cleared it, also where a run
+  // set it before, and the cut-off commit set nothing), the commit leaves no
+  // trace, IRQ_ENABLE reads its reset value. The release and the end of the
+  // task keep their edges.
   task automatic power_on_reset();
+    logic [31:0] value;
+    bit error;
     rst_n = 1'b0;
     hresetn = 1'b0;
-    repeat (8) @(posedge hclk);
+    commit_done_expected = 1'b0;
+    irq_enable_now = '0;
+    repeat (7) @(posedge hclk);
     @(negedge hclk);
+    u_ahb.start(1'b1, 1'b1, CTRL, 32'h5, value, error);
     hresetn = 1'b1;
     rst_n = 1'b1;
     mailbox_reset();
-    repeat (8) @(posedge hclk);
+    u_ahb.read_now(IRQ_STATUS, value);
+    note("eco1_reset_commit_done", value === 32'h0 && irq === 1'b0,
+         $sformatf("IRQ_STATUS reads %h, irq %b, in the first cycle after hresetn, after a commit that the reset cut off",
+                   value, irq));
+    u_ahb.read_now(REVISION, value);
+    note("eco1_reset_revision", value === REVISION_VALUE, $sformatf("REVISION reads %h in the second cycle after hresetn", value));
+    u_ahb.read_now(CTRL, value);
+    note("eco1_reset_commit_trace", value === 32'h0, $sformatf("CTRL reads %h after the cut-off commit", value));
+    u_ahb.read_now(IRQ_ENABLE, value);
+    note("eco1_reset_irq_enable", value === 32'h0, $sformatf("IRQ_ENABLE reads %h after hresetn", value));
+    repeat (4) @(posedge hclk);
   endtask
 
   task automatic load_geometry();
@@ -583,7 +806,14 @@
     u_ahb.read_expect(UNMAPPED, 32'h0, 1'b0, "unmapped_address");
     u_ahb.read_expect(ALPHA, 32'd20, 1'b0, "reset_value");
     u_ahb.read_expect(CTRL, 32'h0, 1'b0, "reset_value");
-    note("register_limits", u_ahb.failures == 0, "COLUMNS, BG_BASE_LO, VARIANCE, unmapped address");
+    // ECO-1: REVISION is read-only and ignores a write; IRQ_ENABLE holds bits 3 to 0
+    u_ahb.read_expect(REVISION, REVISION_VALUE, 1'b0, "revision");
+    u_ahb.write(REVISION, 32'hFFFF_FFFF, 1'b0);
+    u_ahb.read_expect(REVISION, REVISION_VALUE, 1'b0, "revision_write_ignored");
+    u_ahb.write(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
+    u_ahb.read_expect(IRQ_ENABLE, 32'hF, 1'b0, "irq_enable_bits");
+    u_ahb.write(IRQ_ENABLE, 32'h0, 1'b0);
+    note("register_limits", u_ahb.failures == 0, "COLUMNS, BG_BASE_LO, VARIANCE, unmapped address, REVISION, IRQ_ENABLE");
   endtask
 
   task automatic start_up();
@@ -595,7 +825,8 @@
     for (int i = 1; i <= register_count; i++) begin
       host_write(regs[i][63:32], regs[i][31:0], 1'b0);
     end
-    u_ahb.poll(CTRL, COMMIT, 32'd0, POLLS, "start_commit");
+    // ECO-1: commit_done sets as the start commit ends, with irq low (bit 3 not enabled)
+    commit_watch("start", 1'b1);
     u_ahb.poll(STATUS, CORE_ENABLED, CORE_ENABLED, POLLS, "start_enabled");
   endtask
 
@@ -609,9 +840,11 @@
     argument = event_word[87:64];
     addr = event_word[63:32];
     data = event_word[31:0];
+    watch_wait();
     case (code)
       8'd1: begin
         if (addr == CTRL && data[2] && !argument[0]) begin
+          commit_prepare();
           if (data[0] && !core_enable) begin
             u_scoreboard.mark_enable();
           end
@@ -621,9 +854,20 @@
         if (addr == IRQ_ENABLE && !argument[0]) begin
           irq_enable_value = data;
         end
+        if (addr == CTRL && data[2] && !argument[0]) begin
+          commit_unwatched = 1'b1;
+        end
+      end
+      // ECO-1: the vectors give bits 2 to 0 of IRQ_STATUS; the bench adds bit 3
+      8'd2: u_ahb.read_expect(addr, (addr == IRQ_STATUS && commit_done_expected) ? data | COMMIT_DONE : data,
+                              argument[0], "event_read");
+      8'd3: begin
+        if (commit_unwatched) begin
+          commit_event_watch();
+        end else begin
+          u_ahb.poll(CTRL, COMMIT, 32'd0, POLLS, "event_commit");
+        end
       end
-      8'd2: u_ahb.read_expect(addr, data, argument[0], "event_read");
-      8'd3: u_ahb.poll(CTRL, COMMIT, 32'd0, POLLS, "event_commit");
       8'd4: u_ahb.poll(STATUS, CORE_IDLE, CORE_IDLE, POLLS, "event_idle");
       8'd5: repeat (int'(argument)) @(posedge clk_core);
       default: note("events_file", 1'b0, $sformatf("unknown event code %0d", code));
@@ -646,6 +890,7 @@
         @(posedge clk_core);
       end
       if (u_source.next >= stop && u_source.next < target) begin
+        watch_wait();
         return;
       end
       if (next_event > event_count) begin
@@ -655,7 +900,20 @@
         run_event(events[next_event]);
         next_event++;
       end
+      // ECO-1: a commit that the events left pending (one that lands at a
+      // column end) is watched while the points flow
+      if (commit_unwatched) begin
+        commit_unwatched = 1'b0;
+        watch_busy = 1'b1;
+        fork
+          begin
+            commit_event_watch();
+            watch_busy = 1'b0;
+          end
+        join_none
+      end
     end
+    watch_wait();
     counting_stalls = 1'b0;
   endtask
 
@@ -684,13 +942,16 @@
 
   task automatic check_counters();
     logic [31:0] value;
+    logic [31:0] expected;
     logic [31:0] names [0:6];
     string labels [0:6];
     names = '{32'h50, 32'h54, 32'h58, 32'h5C, 32'h60, 32'h64, 32'h08};
     labels = '{"POINTS", "FG_POINTS", "UNCLUSTERED", "ORDER_ERRORS", "AXI_ERRORS", "COLUMN", "IRQ_STATUS"};
     for (int i = 0; i < 7; i++) begin
       u_ahb.read(names[i], value, 1'b0);
-      note("counter", value === counts[i], $sformatf("%s = %0d, expected %0d", labels[i], value, counts[i]));
+      // ECO-1: IRQ_STATUS bit 3 from the bench's prediction, bits 2 to 0 from the vectors
+      expected = (i == 6 && commit_done_expected) ? counts[i] | COMMIT_DONE : counts[i];
+      note("counter", value === expected, $sformatf("%s = %0d, expected %0d", labels[i], value, expected));
       if (i == 6) begin
         @(posedge hclk);
         note("irq", irq === |(value & irq_enable_value),
@@ -812,6 +1073,9 @@
     int unsigned ahb_before;
     logic [31:0] value;
     bit error;
+    // ECO-1: commit_done cleared and irq enabled for it alone, for the automatic commit after rst_n
+    commit_done_clear("reset_core");
+    set_irq_enable(COMMIT_DONE);
     stream(u_source.count * 2 / 5);
     u_watchdog.phase = "core reset";
     waited = 0;
@@ -857,6 +1121,17 @@
     rst_n = 1'b1;
     u_ahb.read_now(ALPHA, value);
     note("reset_core_first_access", 1'b1, $sformatf("ALPHA read %h in the first hclk cycle after rst_n", value));
+    // ECO-1: while hclk still sees the core in reset, IRQ_STATUS and REVISION
+    // answer OKAY; then commit_done sets as the automatic commit ends, with
+    // the source offering the points again
+    u_ahb.read_now(IRQ_STATUS, value);
+    note("reset_core_commit_done", value === 32'h0 && irq === 1'b0,
+         $sformatf("IRQ_STATUS reads %h, irq %b, in the second hclk cycle after rst_n", value, irq));
+    u_ahb.read_now(REVISION, value);
+    note("reset_core_revision", value === REVISION_VALUE, $sformatf("REVISION reads %h in the third hclk cycle after rst_n", value));
+    commit_watch("reset_core_automatic", 1'b0);
+    commit_done_clear("reset_core_automatic");
+    set_irq_enable(irq_enable_value);
     next_event = 1;
     full_check();
   endtask
@@ -894,6 +1169,7 @@
     int unsigned missing;
     int unsigned ahb_before;
     logic [31:0] value;
+    bit error;
     stream(u_source.count * 2 / 5);
     u_watchdog.phase = "host reset";
     waited = 0;
@@ -908,8 +1184,21 @@
       column_end++;
     end
     u_source.limit = column_end + 1;
-    @(negedge hclk);
+    // ECO-1: a commit of the settings as they stand, its request up (two
+    // edges after the write) when hresetn falls. The reset acts at the next
+    // edge and cuts the commit off there: a write of 1 to IRQ_STATUS whose
+    // data phase ends on that edge, and a read whose address phase does,
+    // find commit_done not set.
+    u_ahb.read(CTRL, value, 1'b0);
+    u_ahb.write(CTRL, (value & 32'h3) | COMMIT, 1'b0);
+    repeat (2) @(negedge hclk);
     hresetn = 1'b0;
+    commit_done_expected = 1'b0;
+    irq_enable_now = '0;
+    u_ahb.start(1'b1, 1'b1, IRQ_STATUS, COMMIT_DONE, value, error);
+    u_ahb.read_now(IRQ_STATUS, value);
+    note("reset_host_commit_cut", value[3] === 1'b0,
+         $sformatf("IRQ_STATUS reads %h at the edge where the reset cuts a commit off under a write of 1", value));
     repeat (8) @(posedge hclk);
 
     // first cycle after release: the shadows read their reset value
@@ -920,6 +1209,11 @@
     note("reset_host_first_access", value == 32'h0, $sformatf("CTRL reads %h in the first cycle after hresetn", value));
     status_copies_after_host_reset();
     u_ahb.read_expect(ALPHA, 32'd20, 1'b0, "reset_host_shadow");
+    // ECO-1: the reset cleared commit_done, and the commit that it cut off did not set it
+    u_ahb.read(IRQ_STATUS, value, 1'b0);
+    note("reset_host_commit_done", value === 32'h0 && irq === 1'b0,
+         $sformatf("IRQ_STATUS reads %h, irq %b, after hresetn cut off a commit", value, irq));
+    u_ahb.read_expect(REVISION, REVISION_VALUE, 1'b0, "reset_host_revision");
 
     // table settings stay locked until the core reports idle
     ahb_before = u_ahb.failures;
@@ -982,6 +1276,9 @@
       "reset_host": reset_host_run();
       default: full_check();
     endcase
+    if (test_name == "startup") begin
+      commit_done_same_cycle();
+    end
     if (knobs[7][0] && test_name == "workload") begin
       report_figures();
     end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -157,6 +157,46 @@
 A vector file that can't be read fails the run (``vector_files``,
 ``points_file``, ``dram_table``).
 
+ECO-1 (release 1.3)
+-------------------
+
+Checks of ``IRQ_STATUS``/``IRQ_ENABLE`` bit 3 (commit_done) and ``REVISION``
+(specification, "Register map" and "Reset protocol"), inside the twelve runs.
+The bench predicts bit 3 itself: set when a watch sees ``CTRL.commit`` fall,
+cleared by its own writes of 1 and by ``hresetn``; ``counts.hex`` and the
+events' reads give bits 2 to 0.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Check
+     - Runs
+     - What it checks
+   * - ``eco1_reset_*``
+     - every run, at each start-up reset (both resets)
+     - one access a cycle across the release: a CTRL commit in the last cycle with ``hresetn`` low; from the first cycle after, IRQ_STATUS 0 and irq low (the reset cleared bit 3, set before the second start-up of ``startup``, and the commit that it cut off set nothing), REVISION 0x0000_0102, CTRL 0, IRQ_ENABLE 0
+   * - ``start_commit_done``
+     - every run
+     - CTRL read in every cycle through the start commit: commit_done reads 1 after it, irq low with bit 3 not enabled
+   * - ``event*_commit_done``
+     - ``commit``
+     - each of the four commits of the events (while streaming, watched while the points flow; while idle; disable; enable): bit 3 cleared by a write of 1 before, then irq low while commit reads 1 and, with bit 3 alone enabled, high from the read where it first reads 0; with nothing enabled irq stays low; bit 3 reads 1 after
+   * - ``reset_core_*``
+     - ``reset_core``
+     - bit 3 cleared and enabled before ``rst_n``; after it IRQ_STATUS reads 0 and REVISION its value while hclk still sees the core in reset; the automatic commit then sets bit 3 and irq in the cycle in which commit falls, with the points flowing; cleared by a write of 1
+   * - ``reset_host_commit_done``
+     - ``reset_host``
+     - a commit with its request up when ``hresetn`` falls in mid-column: at the edge where the reset cuts it off, a write of 1 to IRQ_STATUS ends its data phase and a read starts, which finds bit 3 at 0; IRQ_STATUS and irq read 0 after the release; REVISION reads its value
+   * - ``commit_done_same_cycle``
+     - ``startup``, at the end
+     - idle commits read in every cycle: the first measures when commit falls, the next place a write of 1 to IRQ_STATUS on that edge (a miss moves it by a cycle); bit 3 stays set and irq high
+   * - ``revision``, ``irq_enable_bits``
+     - ``startup``
+     - REVISION reads 0x0000_0102 before and after a write of all ones (OKAY); IRQ_ENABLE keeps bits 3 to 0 of all ones
+   * - ``counter`` (IRQ_STATUS), ``event_read``
+     - every run
+     - bit 3 as predicted, bits 2 to 0 as the vectors give
+
 Design review
 -------------
 
