// Core half of the register crossings, in clk_core. A commit request takes a
// copy of the hclk shadows into a staging register, waits until the request
// has stayed up for a few cycles (so that a host reset that changed the
// shadows during the copy is seen and cancels it), then applies it at a column
// boundary or at once while ingest is idle. The same staging protects the
// geometry mailbox word. The status snapshot is taken on each request and
// held until the next one.
module regs_core
  import etamine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // configuration crossing
  input  logic        commit_req_sync,
  output logic        commit_ack,
  input  logic        shadow_enable,
  input  config_t     shadow_cfg,

  // geometry mailbox
  input  logic        geom_req_sync,
  output logic        geom_ack,
  input  logic [6:0]  geom_beam_host,
  input  logic [63:0] geom_word_host,

  // status snapshot
  input  logic        status_req_sync,
  output logic        status_ack,
  output logic        snap_enabled,
  output logic        snap_idle,
  output logic [31:0] snap_points,
  output logic [31:0] snap_fg_points,
  output logic [31:0] snap_unclustered,
  output logic [31:0] snap_order_errors,
  output logic [31:0] snap_axi_errors,
  output logic [11:0] snap_column,
  output logic [2:0]  snap_events,

  // resets seen across the boundary
  input  logic        host_reset_sync,
  output logic        core_reset_flag,

  // control of the units
  output config_t     cfg,
  output logic        core_start,
  output logic        core_run,
  output logic        cfg_load,
  output logic        commit_pending,

  // geometry RAM write port
  output logic        geom_wr_valid,
  output logic [6:0]  geom_wr_beam,
  output logic [63:0] geom_wr_data,
  input  logic        geom_wr_ready,

  // status of the units
  input  logic        count_point,
  input  logic        count_fg,
  input  logic        count_unclustered,
  input  logic        count_order_error,
  input  logic        count_axi_error,
  input  logic        axi_idle,
  input  logic        start_ready,
  input  logic        ingest_idle,
  input  logic        boundary_hold,
  input  logic [11:0] firing_column
);

  // The flag stays up this long after rst so that an acknowledge cut short
  // by the reset has left the hclk synchronisers before any new one starts.
  localparam logic [4:0] RESET_HOLD = 5'd16;
  // cycles a staged copy waits for a cancelling host reset
  localparam logic [2:0] SETTLE = 3'd4;

  logic [4:0]  hold_count;
  logic        reset_flag_q;
  logic        live;

  // commit staging
  logic        staged;
  logic [2:0]  staged_age;
  logic        staged_enable;
  config_t     staged_cfg;
  logic        commit_capture;
  logic        commit_cancel;
  logic        commit_ready;
  logic        commit_ack_q;
  logic        start_wait;
  logic        at_boundary;
  logic        turn_on;
  logic        commit_apply;

  // host-reset stop
  logic        stop_pending;
  logic        stop_apply;

  // control outputs
  config_t     applied_cfg;
  config_t     cfg_q;
  logic        core_run_q;
  logic        core_start_q;
  logic        cfg_load_q;
  logic        commit_pending_q;

  // geometry mailbox
  logic        geom_staged;
  logic [2:0]  geom_age;
  logic [6:0]  geom_beam_q;
  logic [63:0] geom_word_q;
  logic        geom_capture;
  logic        geom_cancel;
  logic        geom_ready;
  logic        geom_drop;
  logic        geom_done;
  logic        geom_ack_q;
  logic        geom_busy;

  // status snapshot
  logic        status_ack_q;
  logic        status_capture;
  logic [4:0]  count_q;
  logic        counter_clear;
  logic [31:0] points;
  logic [31:0] fg_points;
  logic [31:0] unclustered;
  logic [31:0] order_errors;
  logic [31:0] axi_errors;
  logic [2:0]  events;
  logic [2:0]  event_counts;

  // reset seen by hclk
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= RESET_HOLD;
      reset_flag_q <= 1'b1;
    end else begin
      if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
      reset_flag_q <= (hold_count != 5'd0);
    end
  end

  assign live = !reset_flag_q;

  // commit: copy, settle, apply
  assign commit_capture = live && commit_req_sync && !commit_ack_q && !staged && !start_wait && !host_reset_sync;
  assign commit_cancel = staged && (!commit_req_sync || host_reset_sync);
  assign commit_ready = staged && (staged_age == SETTLE) && !commit_cancel;
  assign at_boundary = boundary_hold || ingest_idle;
  assign turn_on = !core_run_q && staged_enable;
  assign commit_apply = commit_pending_q && commit_ready && !stop_pending && at_boundary && !geom_busy &&
                        (!turn_on || axi_idle);

  always_ff @(posedge clk) begin
    if (commit_capture) begin
      staged_enable <= shadow_enable;
      staged_cfg <= shadow_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      staged_age <= 3'd0;
      commit_ack_q <= 1'b0;
      start_wait <= 1'b0;
    end else begin
      if (commit_capture) begin
        staged <= 1'b1;
        staged_age <= 3'd0;
      end else if (commit_cancel || commit_apply) begin
        staged <= 1'b0;
      end else if (staged && (staged_age != SETTLE)) begin
        staged_age <= staged_age + 3'd1;
      end
      // A commit that turns the core on is acknowledged once column 0 is
      // loaded, so a source started after the commit sees no start-up stall.
      if (commit_apply && !turn_on) begin
        commit_ack_q <= 1'b1;
      end else if (start_wait && start_ready) begin
        commit_ack_q <= 1'b1;
      end else if (!commit_req_sync) begin
        commit_ack_q <= 1'b0;
      end
      if (commit_apply && turn_on) begin
        start_wait <= 1'b1;
      end else if (start_ready || !commit_req_sync || !core_run_q) begin
        start_wait <= 1'b0;
      end
    end
  end

  // a host reset stops the core at the next boundary
  assign stop_apply = commit_pending_q && stop_pending && at_boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_pending <= 1'b0;
    end else if (stop_apply) begin
      stop_pending <= 1'b0;
    end else if (live && host_reset_sync && core_run_q) begin
      stop_pending <= 1'b1;
    end
  end

  // A running core keeps its table until it stops, so that the columns in
  // flight are written back where they were read.
  always_comb begin
    applied_cfg = staged_cfg;
    if (core_run_q) begin
      applied_cfg.bg_base = cfg_q.bg_base;
      applied_cfg.columns = cfg_q.columns;
      applied_cfg.start_empty = cfg_q.start_empty;
    end
  end

  // control outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_q <= CONFIG_RESET;
      core_run_q <= 1'b0;
      core_start_q <= 1'b0;
      cfg_load_q <= 1'b0;
      commit_pending_q <= 1'b0;
    end else begin
      core_start_q <= commit_apply && turn_on;
      cfg_load_q <= commit_apply;
      commit_pending_q <= (stop_pending || commit_ready) && !stop_apply && !commit_apply;
      if (commit_apply) begin
        core_run_q <= staged_enable;
        cfg_q <= applied_cfg;
      end else if (stop_apply) begin
        core_run_q <= 1'b0;
      end
    end
  end

  // geometry mailbox: copy, settle, write while disabled, else discard
  assign geom_capture = live && geom_req_sync && !geom_ack_q && !geom_staged && !host_reset_sync;
  assign geom_cancel = geom_staged && (!geom_req_sync || host_reset_sync);
  assign geom_ready = geom_staged && (geom_age == SETTLE) && !geom_cancel;
  assign geom_drop = geom_ready && core_run_q;
  assign geom_done = (geom_wr_valid && geom_wr_ready) || geom_drop;
  assign geom_busy = geom_staged || (geom_req_sync && !geom_ack_q);

  always_ff @(posedge clk) begin
    if (geom_capture) begin
      geom_beam_q <= geom_beam_host;
      geom_word_q <= geom_word_host;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      geom_staged <= 1'b0;
      geom_age <= 3'd0;
      geom_ack_q <= 1'b0;
    end else begin
      if (geom_capture) begin
        geom_staged <= 1'b1;
        geom_age <= 3'd0;
      end else if (geom_cancel || geom_done) begin
        geom_staged <= 1'b0;
      end else if (geom_staged && (geom_age != SETTLE)) begin
        geom_age <= geom_age + 3'd1;
      end
      if (geom_done) begin
        geom_ack_q <= 1'b1;
      end else if (!geom_req_sync) begin
        geom_ack_q <= 1'b0;
      end
    end
  end

  // counters
  assign counter_clear = commit_apply && turn_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 5'd0;
    end else begin
      count_q <= {count_axi_error, count_order_error, count_unclustered, count_fg, count_point};
    end
  end

  regs_counter u_count_points (
    .clk   (clk),
    .rst   (rst),
    .clear (counter_clear),
    .count (count_q[0]),
    .value (points)
  );

  regs_counter u_count_fg_points (
    .clk   (clk),
    .rst   (rst),
    .clear (counter_clear),
    .count (count_q[1]),
    .value (fg_points)
  );

  regs_counter u_count_unclustered (
    .clk   (clk),
    .rst   (rst),
    .clear (counter_clear),
    .count (count_q[2]),
    .value (unclustered)
  );

  regs_counter u_count_order_errors (
    .clk   (clk),
    .rst   (rst),
    .clear (counter_clear),
    .count (count_q[3]),
    .value (order_errors)
  );

  regs_counter u_count_axi_errors (
    .clk   (clk),
    .rst   (rst),
    .clear (counter_clear),
    .count (count_q[4]),
    .value (axi_errors)
  );

  // status snapshot, held from one request to the next
  assign status_capture = live && status_req_sync && !status_ack_q;

  always_ff @(posedge clk) begin
    if (status_capture) begin
      snap_enabled <= core_run_q;
      snap_idle <= ingest_idle && axi_idle;
      snap_points <= points;
      snap_fg_points <= fg_points;
      snap_unclustered <= unclustered;
      snap_order_errors <= order_errors;
      snap_axi_errors <= axi_errors;
      snap_column <= firing_column;
      snap_events <= events | event_counts;
    end
  end

  // counts of the irq sources since the last snapshot, in IRQ_STATUS order
  assign event_counts = {count_q[2], count_q[3], count_q[4]};

  always_ff @(posedge clk) begin
    if (rst || status_capture) begin
      events <= 3'd0;
    end else begin
      events <= events | event_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack_q <= 1'b0;
    end else if (status_capture) begin
      status_ack_q <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  // outputs
  assign core_reset_flag = reset_flag_q;
  assign commit_ack = commit_ack_q;
  assign geom_ack = geom_ack_q;
  assign status_ack = status_ack_q;
  assign cfg = cfg_q;
  assign core_run = core_run_q;
  assign core_start = core_start_q;
  assign cfg_load = cfg_load_q;
  assign commit_pending = commit_pending_q;
  assign geom_wr_valid = geom_ready && !core_run_q;
  assign geom_wr_beam = geom_beam_q;
  assign geom_wr_data = geom_word_q;

  // invariants
  start_runs: assert property (@(posedge clk) disable iff (rst) core_start |-> core_run);
  configuration_changes_at_load: assert property (@(posedge clk) disable iff (rst)
    $changed(cfg) |-> cfg_load);
  one_change_at_a_time: assert property (@(posedge clk) disable iff (rst) !(commit_apply && stop_apply));
  geometry_while_disabled: assert property (@(posedge clk) disable iff (rst) geom_wr_valid |-> !core_run);

endmodule
