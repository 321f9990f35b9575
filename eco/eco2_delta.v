// ECO-2 delta: the closing wait that eco/eco2.patch adds to regs_core,
// written over nets that the base netlist already has, for mapping onto
// spare cells. Inputs are register outputs (the scan flops' QN, so _n is
// the inverted register) and the present next-state nets (D pins) of the
// two registers whose next state the patch narrows: commit_pending and the
// status snapshot's core_idle bit. Proven against the patched RTL by
// equivalence on the ECO's netlist.
module eco2_delta (
  // present next states
  input  wire commit_pending_d, snap_idle_d,
  // core enabled, the clusterer's closing and ingest's advance pulse
  input  wire core_run_n, closing_open_n, column_advance_n,
  // status capture: live (core_reset_flag low), synchronised request, no acknowledge yet
  input  wire core_reset_flag_n, status_req_sync_n, status_ack_n,
  output wire commit_pending_next, snap_idle_next
);
  // closing_done = !closing_open && !column_advance
  wire closing_wait = core_run_n && !(closing_open_n && column_advance_n);
  wire status_capture = core_reset_flag_n && !status_req_sync_n && status_ack_n;

  assign commit_pending_next = commit_pending_d && !closing_wait;
  assign snap_idle_next = snap_idle_d && !(status_capture && closing_wait);
endmodule
