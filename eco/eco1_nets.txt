# ECO-1: each port of eco/eco1_delta.v and the base object it stands for.
# port          kind    object                                    (domain)
# qn: the register's QN net (the inverted register); d: the net now on its
# D pin (its next state); port: the input port's net after its buffers;
# newqn / newd: QN and D of a spare flop that becomes the named register;
# setd: the register's D pin moves to this output's net.
phase0_n        qn      u_regs.u_host.phase[0]$_SDFF_PP0_
phase1_n        qn      u_regs.u_host.phase[1]$_SDFF_PP0_
write_addr_n[0] qn      u_regs.u_host.write_addr[0]$_DFFE_PP_
write_addr_n[1] qn      u_regs.u_host.write_addr[1]$_DFFE_PP_
write_addr_n[2] qn      u_regs.u_host.write_addr[2]$_DFFE_PP_
write_addr_n[3] qn      u_regs.u_host.write_addr[3]$_DFFE_PP_
write_addr_n[4] qn      u_regs.u_host.write_addr[4]$_DFFE_PP_
write_addr_n[5] qn      u_regs.u_host.write_addr[5]$_DFFE_PP_
commit_req_n    qn      u_regs.u_host.commit_req$_DFF_P_
commit_wanted_d d       u_regs.u_host.commit_wanted$_DFF_P_
commit_req_d    d       u_regs.u_host.commit_req$_DFF_P_
test_mode       port    test_mode
hresetn         port    hresetn
host_released_n qn      u_sync_rst_host.q$_SDFF_PP0_
hsel            port    ahb_hsel
htrans1         port    ahb_htrans[1]
hready          port    ahb_hready
hwrite          port    ahb_hwrite
hsize[0]        port    ahb_hsize[0]
hsize[1]        port    ahb_hsize[1]
hsize[2]        port    ahb_hsize[2]
haddr[2]        port    ahb_haddr[2]
haddr[3]        port    ahb_haddr[3]
haddr[4]        port    ahb_haddr[4]
haddr[5]        port    ahb_haddr[5]
haddr[6]        port    ahb_haddr[6]
haddr[7]        port    ahb_haddr[7]
hwdata3         port    ahb_hwdata[3]
irq_d           d       u_regs.u_host.irq$_DFF_P_
hrdata1_d       d       u_regs.u_host.ahb_hrdata[1]$_DFFE_PP_
hrdata3_d       d       u_regs.u_host.ahb_hrdata[3]$_DFFE_PP_
hrdata8_d       d       u_regs.u_host.ahb_hrdata[8]$_DFFE_PP_
commit_irq_n    newqn   commit_irq                                hclk
irq_enable3_n   newqn   irq_enable3                               hclk
commit_irq_next newd    commit_irq                                hclk
irq_enable3_next newd   irq_enable3                               hclk
irq_next        setd    u_regs.u_host.irq$_DFF_P_
hrdata1_next    setd    u_regs.u_host.ahb_hrdata[1]$_DFFE_PP_
hrdata3_next    setd    u_regs.u_host.ahb_hrdata[3]$_DFFE_PP_
hrdata8_next    setd    u_regs.u_host.ahb_hrdata[8]$_DFFE_PP_
