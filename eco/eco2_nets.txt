# ECO-2: each port of eco/eco2_delta.v and the base object it stands for.
# port                kind    object
# qn: the register's QN net (the inverted register); d: the net now on its
# D pin (its next state); setd: the register's D pin moves to this output's net.
commit_pending_d      d       u_regs.u_core.commit_pending$_DFF_P_
snap_idle_d           d       u_regs.u_core.snap_idle$_DFFE_PP_
core_run_n            qn      u_regs.u_core.core_run$_DFFE_PP_
closing_open_n        qn      u_clus.u_close.closing_open$_DFFE_PP_
column_advance_n      qn      u_ingest.column_advance$_DFF_P_
core_reset_flag_n     qn      u_regs.u_core.core_reset_flag$_DFF_P_
status_req_sync_n     qn      u_regs.u_sync_status_req.q$_DFF_P_
status_ack_n          qn      u_regs.u_core.status_ack$_DFFE_PP_
commit_pending_next   setd    u_regs.u_core.commit_pending$_DFF_P_
snap_idle_next        setd    u_regs.u_core.snap_idle$_DFFE_PP_
