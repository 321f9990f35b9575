--- a/design.json
+++ b/design.json
@@ -93,7 +93,7 @@
       "+test=backpressure",
       "+test=dram_slow",
       "+test=dram_error",
-      "+test=commit",
+      "+test=commit +closing",
       "+test=order",
       "+test=exhaustion",
       "+test=merge",
--- a/model/etamine_model.py
+++ b/model/etamine_model.py
@@ -468,6 +468,8 @@
         # the cycle, from the commits and clears that it makes itself
         self.commit_done = False
         self.commit_pending = False
+        # ECO-2: hresetn alone stops a running core at the next column boundary
+        self.stop_pending = False
         self.config = Config(self.shadows)
         self.enabled = False
         self.counters = dict((name, 0) for name in COUNTER_NAMES)
@@ -585,6 +587,28 @@
             return self.shadows[name]
         return 0
 
+    def host_reset(self):
+        """hresetn alone: the host registers to their reset values and a commit
+        not yet applied cut off; a running core finishes its column and stops
+        at the boundary as after a disable, its settings and counters kept."""
+        self.shadows = dict(SHADOW_RESET)
+        self.irq_enable = 0
+        self.irq_status = 0
+        self.commit_done = False
+        self.commit_pending = False
+        self.geometry_address = 0
+        self.geometry_low = 0
+        if self.enabled:
+            self.stop_pending = True
+            if self._core_idle():
+                self._stop()
+
+    def _stop(self):
+        # open clusters are dropped without a box
+        self.stop_pending = False
+        self.enabled = False
+        self._reset_core_state()
+
     def _apply_commit(self):
         was_enabled = self.enabled
         self.config = Config(self.shadows)
@@ -784,6 +808,10 @@
         self.previous_order = None
         self.predecessor = None
 
+        # the records of this advance are all in the stream before a stop or
+        # a commit takes effect, so they precede every record of a next run
+        if self.stop_pending:
+            self._stop()
         if self.commit_pending:
             self._apply_commit()
         if self.enabled:
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -10,8 +10,8 @@
 
 from etamine_model import (COLUMN_BEAMS, N_COMP, EtamineModel, KIND_CLOSED, KIND_COLUMN_END,
                            KIND_MERGE, REGISTERS, attribute_enables, geometry_word,
-                           pack_record, parse_box_word)
-from scenes import Scene, box_cells, merge_cells, scene_geometry, u_cells
+                           pack_record, parse_box_word, point_word)
+from scenes import Scene, box_cells, column_azimuth, merge_cells, scene_geometry, u_cells
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -21,6 +21,11 @@
 WAIT_COMMIT = 3
 WAIT_IDLE = 4
 PAUSE = 5
+# ECO-2: the box sink held (bench only), a check of STATUS.core_idle (bench
+# only) and a pulse of hresetn, which the model follows
+HOLD_BOX = 6
+CLOSING_BUSY = 7
+HOST_RESET = 8
 
 CTRL_ENABLE = 1
 CTRL_START_EMPTY = 2
@@ -111,6 +116,8 @@
                 argument = 0 if ok else 1
             elif code == READ:
                 data = model.ahb_read(address)
+            elif code == HOST_RESET:
+                model.host_reset()
             events.append((index, code, argument, address, data))
         if index < len(points):
             idle, tlast, tdata = points[index]
@@ -440,6 +447,98 @@
         commit_case, order_case, exhaustion_case, merge_case, mixture_case]
 
 
+# ECO-2: a stop at an advance that closes more clusters than the box FIFO
+# holds (16 records), and the next run enabled as early as the host may
+
+CLOSING_GAP = 7
+CLOSING_BASE = 0x00_7000_0000
+
+
+def single_returns(column, columns, beam_ranges):
+    """One column of one-return beams, (beam, range); range 0 is a no-return point."""
+    azimuth = column_azimuth(column, columns)
+    points = []
+    for position, (beam, steps) in enumerate(beam_ranges):
+        # beam rule at full rate: a cycle between one-return beams
+        idle = 1 if position > 0 else 0
+        intensity = (steps * 7 + beam * 13) & 0xFF if steps else 0
+        points.append([idle, 0, point_word(beam, 0, steps, intensity, azimuth)])
+    points[-1][1] = 1
+    return points
+
+
+def closing_case(name, purpose):
+    """Column 0: 60 one-point clusters, beams 0 to 118 even, ranges 14 apart
+    (more than RANGE_GAP), labels 0 to 59. Column 1: no-return beams 0 to 31
+    but beam 1, whose point joins labels 0 and 1 (a merge notice); at its
+    advance the other 58 roots close. The next run: 64 points of one object,
+    closed by a column of no-return beams."""
+    columns = 8
+    case = Case(name, purpose, columns, CLOSING_BASE, True)
+    case.settings = [("RANGE_GAP", CLOSING_GAP)]
+    case.dram_in = poison_table(columns, 11)
+    case.add_column(single_returns(0, columns, [(beam, 1000 + 7 * beam) for beam in range(0, 120, 2)]))
+    case.add_column(single_returns(1, columns, [(beam, 1007 if beam == 1 else 0) for beam in range(32)]))
+    case.add_column(single_returns(0, columns, [(beam, 2000) for beam in range(64)]))
+    case.add_column(single_returns(1, columns, [(beam, 0) for beam in range(16)]))
+    return case
+
+
+def closing_settings(case, index):
+    """The start-up writes again, after hresetn has reset the shadows."""
+    for address, data in case.regs():
+        case.add_event(index, WRITE, address, data)
+
+
+def closing_poll_case():
+    case = closing_case("closing_poll", "disable landing at an advance that closes 58 clusters "
+                        "with the box stream held; STATUS.core_idle 0 while the closing waits; "
+                        "enable once CTRL.commit reads 0 and STATUS.core_idle 1")
+    stop = case.point_index(1, 1)
+    case.add_event(stop, HOLD_BOX, argument=2000)
+    case.add_event(stop, WRITE, REGISTERS["CTRL"], CTRL_COMMIT)
+    start = case.point_index(2, 0)
+    case.add_event(start, WAIT_COMMIT)
+    case.add_event(start, CLOSING_BUSY, argument=128)
+    case.add_event(start, WAIT_IDLE)
+    case.add_event(start, WRITE, REGISTERS["CTRL"], CTRL_ENABLE | CTRL_START_EMPTY | CTRL_COMMIT)
+    case.add_event(start, WAIT_COMMIT)
+    return case
+
+
+def closing_no_poll_case():
+    case = closing_case("closing_no_poll", "the same disable with the box stream ready 1 cycle "
+                        "in 32; the enabling commit written 400 cycles after CTRL.commit reads 0, "
+                        "without a STATUS poll, so it waits for the closing")
+    case.knobs[5] = (32 << 16) | 4
+    stop = case.point_index(1, 1)
+    case.add_event(stop, WRITE, REGISTERS["CTRL"], CTRL_COMMIT)
+    start = case.point_index(2, 0)
+    case.add_event(start, WAIT_COMMIT)
+    case.add_event(start, PAUSE, argument=400)
+    case.add_event(start, WRITE, REGISTERS["CTRL"], CTRL_ENABLE | CTRL_START_EMPTY | CTRL_COMMIT)
+    case.add_event(start, WAIT_COMMIT)
+    return case
+
+
+def closing_host_reset_case():
+    case = closing_case("closing_host_reset", "hresetn in place of the disable, the box stream "
+                        "held; STATUS.core_idle 0 while the closing waits; the settings written "
+                        "again and the core enabled once STATUS.core_idle reads 1")
+    stop = case.point_index(1, 1)
+    case.add_event(stop, HOLD_BOX, argument=2000)
+    case.add_event(stop, HOST_RESET, argument=8)
+    start = case.point_index(2, 0)
+    case.add_event(start, CLOSING_BUSY, argument=128)
+    case.add_event(start, WAIT_IDLE)
+    closing_settings(case, start)
+    case.add_event(start, WAIT_COMMIT)
+    return case
+
+
+ECO2_RUNS = [closing_poll_case, closing_no_poll_case, closing_host_reset_case]
+
+
 # Files
 
 def hex_lines(words, bits, count=True):
@@ -538,16 +637,18 @@
     return "\n".join(lines) + "\n"
 
 
-def generate():
+def generate(makers=None):
+    """Files of the runs of makers; RUNS and runs.rst when None."""
     outputs = {}
     summaries = []
-    for make in RUNS:
+    for make in makers or RUNS:
         case = make()
         files, summary = case_files(case)
         for name, text in files.items():
             outputs[os.path.join(case.name, name)] = text
         summaries.append(summary)
-    outputs["runs.rst"] = runs_table(summaries)
+    if makers is None:
+        outputs["runs.rst"] = runs_table(summaries)
     return outputs, summaries
 
 
@@ -556,9 +657,11 @@
     parser.add_argument("--check", action="store_true",
                         help="fail when the files in --out differ from the model's")
     parser.add_argument("--out", default=CASES)
+    parser.add_argument("--eco2", action="store_true",
+                        help="ECO-2's runs alone: their folders, runs.rst untouched")
     arguments = parser.parse_args()
 
-    outputs, summaries = generate()
+    outputs, summaries = generate(ECO2_RUNS if arguments.eco2 else None)
     if arguments.check:
         differ = []
         for name, text in sorted(outputs.items()):
--- a/rtl/etamine_bgs.sv
+++ b/rtl/etamine_bgs.sv
@@ -422,6 +422,7 @@
     .ingest_idle       (ingest_idle),
     .start_ready       (start_ready),
     .boundary_hold     (boundary_hold),
+    .closing_done      (closing_done),
     .firing_column     (firing_column)
   );
 
--- a/rtl/regs_core.sv
+++ b/rtl/regs_core.sv
@@ -63,6 +63,7 @@
   input  logic        start_ready,
   input  logic        ingest_idle,
   input  logic        boundary_hold,
+  input  logic        closing_done,
   input  logic [11:0] firing_column
 );
 
@@ -89,6 +90,7 @@
   logic        at_boundary;
   logic        turn_on;
   logic        commit_apply;
+  logic        closing_wait;
 
   // host-reset stop
   logic        stop_pending;
@@ -152,6 +154,11 @@
   assign commit_apply = commit_pending_q && commit_ready && !stop_pending && at_boundary && !geom_busy &&
                         (!turn_on || axi_idle);
 
+  // A disabled core is not at rest until the clusterer has sent the records
+  // of its last advance: a start would clear the closing and its slots, so a
+  // commit stays pending, and idle reads 0, until the closing is done.
+  assign closing_wait = !core_run_q && !closing_done;
+
   always_ff @(posedge clk) begin
     if (commit_capture) begin
       staged_enable <= shadow_enable;
@@ -226,7 +233,7 @@
     end else begin
       core_start_q <= commit_apply && turn_on;
       cfg_load_q <= commit_apply;
-      commit_pending_q <= (stop_pending || commit_ready) && !stop_apply && !commit_apply;
+      commit_pending_q <= (stop_pending || commit_ready) && !stop_apply && !commit_apply && !closing_wait;
       if (commit_apply) begin
         core_run_q <= staged_enable;
         cfg_q <= applied_cfg;
@@ -330,7 +337,7 @@
   always_ff @(posedge clk) begin
     if (status_capture) begin
       snap_enabled <= core_run_q;
-      snap_idle <= ingest_idle && axi_idle;
+      snap_idle <= ingest_idle && axi_idle && !closing_wait;
       snap_points <= points;
       snap_fg_points <= fg_points;
       snap_unclustered <= unclustered;
@@ -381,6 +388,7 @@
   configuration_changes_at_load: assert property (@(posedge clk) disable iff (rst)
     $changed(cfg) |-> cfg_load);
   one_change_at_a_time: assert property (@(posedge clk) disable iff (rst) !(commit_apply && stop_apply));
+  start_after_closing: assert property (@(posedge clk) disable iff (rst) core_start |-> closing_done);
   geometry_while_disabled: assert property (@(posedge clk) disable iff (rst) geom_wr_valid |-> !core_run);
 
 endmodule
--- a/rtl/u_regs.sv
+++ b/rtl/u_regs.sv
@@ -48,6 +48,7 @@
   input  logic        ingest_idle,
   input  logic        start_ready,
   input  logic        boundary_hold,
+  input  logic        closing_done,
   input  logic [11:0] firing_column
 );
 
@@ -226,6 +227,7 @@
     .ingest_idle       (ingest_idle),
     .start_ready       (start_ready),
     .boundary_hold     (boundary_hold),
+    .closing_done      (closing_done),
     .firing_column     (firing_column)
   );
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -197,6 +197,75 @@
      - every run
      - bit 3 as predicted, bits 2 to 0 as the vectors give
 
+ECO-2: a stopped core's closing
+-------------------------------
+
+A core stopped by a disabling commit, or by ``hresetn`` alone, still sends
+the records of its last advance through the box FIFO (16 records). An
+enabling commit stays pending, and ``STATUS.core_idle`` reads 0, until the
+closing is done. Three cases, each with a stop that lands at an advance
+that closes 58 clusters while the box stream is held or slow.
+
+* Runs: sign-off allows twelve, so ``commit`` carries the cases
+  (``+test=commit +closing`` in the design description): after its own
+  checks, each case in turn from both resets, its own vectors, start-up and
+  every end-of-run check. ``+test=NAME`` runs one case alone.
+* Vectors: ``tests/cases/closing_poll``, ``tests/cases/closing_no_poll``,
+  ``tests/cases/closing_host_reset``, written by ``python3
+  model/gen_vectors.py --eco2`` from the patched model and generator;
+  ``--eco2 --check`` compares them. Without ``--eco2`` the generator writes
+  the ten release cases and their run list unchanged.
+* Scene of all three (COLUMNS 8, start_empty, RANGE_GAP 7): column 0, 60
+  one-point clusters on beams 0 to 118 (even), ranges 14 apart, labels 0 to
+  59; column 1, 32 beams, no returns but beam 1, whose point joins labels 0
+  and 1 (a merge notice), so the other 58 close at its advance; after the
+  stop, an enabling commit with start_empty, a column of one 64-point object
+  and a column that closes it.
+* The stop is written at column 1's second point and lands at its advance.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Stop and restart
+     - Box stream
+   * - ``closing_poll``
+     - disabling commit; then CTRL.commit polled to 0, STATUS read in 128 hclk cycles (``eco2_closing_busy``), STATUS.core_idle polled to 1, the enabling commit
+     - held 2,000 cycles from the disable's write
+   * - ``closing_no_poll``
+     - disabling commit; then CTRL.commit polled to 0, 400 cycles, the enabling commit with no STATUS poll: it stays pending until the closing is done
+     - ready 1 cycle in 32 (fixed pattern)
+   * - ``closing_host_reset``
+     - ``hresetn`` for 8 hclk cycles in place of the disable; then STATUS read in 128 hclk cycles (``eco2_closing_busy``), STATUS.core_idle polled to 1, the start-up writes again (the shadows are at their reset values), the enabling commit
+     - held 2,000 cycles from the pulse
+
+Event codes added to those of "Test vectors", section "Events":
+
+.. list-table::
+   :header-rows: 1
+
+   * - Code
+     - Action
+   * - 6
+     - box sink: tready low for ``argument`` clk_core cycles from now, then the duty of ``knobs.hex``; the next events go on at once. Bench only
+   * - 7
+     - STATUS read in each of ``argument`` hclk cycles: core_idle reads 0 in every read, and the box sink is held throughout (``eco2_closing_busy``). Bench only
+   * - 8
+     - ``hresetn`` low for ``argument`` hclk cycles. The bench clears its commit_done prediction and its copies of IRQ_ENABLE and the mailbox, and takes the core as stopped; the model resets the host registers and stops a running core at its next column boundary
+
+Checks:
+
+* ``eco2_closing_busy`` (``closing_poll``, ``closing_host_reset``): after
+  the stop, STATUS.core_idle reads 0 in each of 128 hclk cycles while the
+  box sink is held. The window spans many snapshots and the end of the
+  stopped column's write-back, after which core_idle read 1 before ECO-2.
+* ``box_records``, ``column_ends``, ``attribution`` (all three): the merge
+  notice and the 58 closed boxes of the stopped column, then the new run's
+  records.
+* Attribution epoch: an enable from the disabled state starts a new epoch
+  when its commit's CTRL.commit falls, no longer at its write, because the
+  write may come while the last run's records are still in the box FIFO.
+
 Design review
 -------------
 
--- a/tb/etamine_tb.sv
+++ b/tb/etamine_tb.sv
@@ -38,6 +38,10 @@
   localparam int WATCH_CYCLES = 20000;
   // last hclk cycle after hresetn whose read still shows the reset copies
   localparam int unsigned SNAPSHOT_FIRST_CYCLE = 6;
+  // ECO-2: event codes of the closing cases
+  localparam logic [7:0] EVENT_HOLD_BOX = 8'd6;
+  localparam logic [7:0] EVENT_CLOSING_BUSY = 8'd7;
+  localparam logic [7:0] EVENT_HOST_RESET = 8'd8;
 
   // clocks and resets
   logic clk_core = 1'b0;
@@ -124,6 +128,10 @@
   longint unsigned core_cycle = 0;
   logic [31:0] irq_enable_value = '0;
   bit core_enable = 1'b1;
+  // ECO-2: an enabling commit may be written while the last run's closing
+  // still sends, and stays pending until it is done; the new run's
+  // attribution starts when its commit falls
+  bit enable_mark_due = 1'b0;
 
   // ECO-1: the bench's prediction of commit_done (IRQ_STATUS bit 3): set
   // when a watch sees CTRL.commit fall, cleared by the bench's writes of 1
@@ -560,6 +568,10 @@
   task automatic commit_event_watch();
     commit_unwatched = 1'b0;
     commit_watch($sformatf("event%0d", commit_watches), 1'b1);
+    if (enable_mark_due) begin
+      u_scoreboard.mark_enable();
+      enable_mark_due = 1'b0;
+    end
     set_irq_enable(irq_enable_value);
     commit_irq_on = !commit_irq_on;
   endtask
@@ -648,6 +660,69 @@
     mailbox_lo = '0;
   endfunction
 
+  // ECO-2: a stopped core's closing, held by the box sink
+
+  // tready low for cycles clk_core cycles from now, then the duty of
+  // knobs.hex again; the events go on meanwhile
+  longint unsigned box_hold_end = 0;
+
+  task automatic box_hold(input int unsigned cycles);
+    box_hold_end = core_cycle + longint'(cycles);
+    u_box_sink.stop = 1'b1;
+    fork
+      begin
+        repeat (cycles) @(posedge clk_core);
+        u_box_sink.stop = 1'b0;
+      end
+    join_none
+  endtask
+
+  // STATUS read in each of cycles hclk cycles while the box sink is held:
+  // core_idle reads 0 in every one. The window spans many snapshots and the
+  // end of the stopped column's write-back, after which core_idle read 1
+  // before ECO-2.
+  task automatic closing_busy(input int unsigned cycles);
+    logic [31:0] value;
+    int unsigned idle_reads;
+    int unsigned first_idle;
+    bit held;
+    string sink;
+    idle_reads = 0;
+    first_idle = 0;
+    held = 1'b1;
+    @(negedge hclk);
+    for (int unsigned cycle = 1; cycle <= cycles; cycle++) begin
+      u_ahb.read_now(STATUS, value);
+      held &= u_box_sink.stop;
+      if (value[1]) begin
+        idle_reads++;
+        if (first_idle == 0) begin
+          first_idle = cycle;
+        end
+      end
+    end
+    sink = held ? "held" : "released";
+    note("eco2_closing_busy", idle_reads == 0 && held,
+         $sformatf("STATUS.core_idle read 1 in %0d of %0d hclk cycles (first: cycle %0d); reads ended in clk_core cycle %0d, box sink %s, hold until cycle %0d",
+                   idle_reads, cycles, first_idle, core_cycle, sink, box_hold_end));
+  endtask
+
+  // hresetn alone for cycles hclk cycles: the host registers to their reset
+  // values; the core stops at its next column boundary, so the next enabling
+  // commit starts a new run
+  task automatic host_reset_pulse(input int unsigned cycles);
+    @(negedge hclk);
+    hresetn = 1'b0;
+    commit_done_expected = 1'b0;
+    irq_enable_now = '0;
+    irq_enable_value = '0;
+    core_enable = 1'b0;
+    repeat (cycles) @(posedge hclk);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    mailbox_reset();
+  endtask
+
   // vector files
   task automatic load_vectors();
     for (int i = 0; i < 8; i++) begin
@@ -846,7 +921,7 @@
         if (addr == CTRL && data[2] && !argument[0]) begin
           commit_prepare();
           if (data[0] && !core_enable) begin
-            u_scoreboard.mark_enable();
+            enable_mark_due = 1'b1;
           end
           core_enable = data[0];
         end
@@ -870,6 +945,9 @@
       end
       8'd4: u_ahb.poll(STATUS, CORE_IDLE, CORE_IDLE, POLLS, "event_idle");
       8'd5: repeat (int'(argument)) @(posedge clk_core);
+      EVENT_HOLD_BOX: box_hold(int'(argument));
+      EVENT_CLOSING_BUSY: closing_busy(int'(argument));
+      EVENT_HOST_RESET: host_reset_pulse(int'(argument));
       default: note("events_file", 1'b0, $sformatf("unknown event code %0d", code));
     endcase
   endtask
@@ -1249,6 +1327,34 @@
     full_check();
   endtask
 
+  // ECO-2: with +closing a run goes on, after its own checks, with the
+  // closing cases, each from both resets with its own vectors. Sign-off
+  // allows twelve runs, so the commit run carries them; each also runs
+  // alone as +test=NAME.
+  task automatic closing_case(input string name);
+    directory = {"tests/cases/", name};
+    $display("run %s goes on with case %s, vectors %s", test_name, name, directory);
+    u_watchdog.armed = 1'b0;
+    u_source.limit = 0;
+    u_scoreboard.clear();
+    load_vectors();
+    apply_knobs();
+    u_source.restart();
+    next_event = 1;
+    core_enable = 1'b1;
+    enable_mark_due = 1'b0;
+    power_on_reset();
+    u_watchdog.armed = 1'b1;
+    start_up();
+    full_check();
+  endtask
+
+  task automatic closing_cases();
+    closing_case("closing_poll");
+    closing_case("closing_no_poll");
+    closing_case("closing_host_reset");
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
@@ -1282,6 +1388,9 @@
     if (knobs[7][0] && test_name == "workload") begin
       report_figures();
     end
+    if ($test$plusargs("closing")) begin
+      closing_cases();
+    end
     finish_run();
   end
 
