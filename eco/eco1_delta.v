// ECO-1 delta: the logic that eco/eco1.patch adds to regs_host, written over
// nets that the base netlist already has, for mapping onto spare cells.
// Inputs are base nets found by query (eco/eco1_nets.txt): register outputs
// (the scan flops' QN, so _n is the inverted register), registers' present
// next-state nets (their D pins), and the input ports' buffered nets. The two
// new registers (commit_irq, irq_enable[3]) are spare flops; their QN comes
// in and their next state goes out. Outputs replace the D-pin nets of the
// base registers whose next state the patch widens (irq, ahb_hrdata[1,3,8]).
// Proven against the patched RTL by equivalence on the ECO's netlist.
module eco1_delta (
  // data phase: phase == PHASE_WRITE (2'b01) and the registered address
  input  wire       phase0_n, phase1_n,
  input  wire [5:0] write_addr_n,
  // commit request and the next values of commit_wanted and commit_req
  input  wire       commit_req_n, commit_wanted_d, commit_req_d,
  // host reset: test_mode ? !hresetn : !host_released (host_released_n)
  input  wire       test_mode, hresetn, host_released_n,
  // address phase, from the ports
  input  wire       hsel, htrans1, hready, hwrite,
  input  wire [2:0] hsize,
  input  wire [7:2] haddr,
  input  wire       hwdata3,
  // present next states of the widened registers
  input  wire       irq_d, hrdata1_d, hrdata3_d, hrdata8_d,
  // the new registers
  input  wire       commit_irq_n, irq_enable3_n,
  output wire       commit_irq_next, irq_enable3_next,
  // widened next states
  output wire       irq_next, hrdata1_next, hrdata3_next, hrdata8_next
);
  wire       hrst = test_mode ? !hresetn : host_released_n;
  wire       write_now = !phase0_n && phase1_n;
  wire [5:0] write_addr = ~write_addr_n;
  wire       write_status = write_now && (write_addr == 6'h02);
  wire       write_enable = write_now && (write_addr == 6'h03);
  // CTRL.commit falls: commit_req_q && !(commit_wanted_next || commit_req_next)
  wire       commit_finished = !commit_req_n && !(commit_wanted_d || commit_req_d);
  wire       commit_irq = !commit_irq_n;
  wire       irq_enable3 = !irq_enable3_n;

  assign commit_irq_next = write_status ? ((commit_irq && !hwdata3) || (!hrst && commit_finished))
                                        : (!hrst && (commit_irq || commit_finished));
  assign irq_enable3_next = write_enable ? hwdata3 : (!hrst && irq_enable3);
  assign irq_next = irq_d || (commit_irq_next && irq_enable3_next);

  // a word read that the block answers with data: access, read, size 2
  // (access_error is 0 at 0x08, 0x0C and 0x3C)
  wire read_word = hsel && htrans1 && hready && !hwrite && (hsize == 3'd2);
  wire read_revision = read_word && (haddr == 6'h0F);
  assign hrdata1_next = hrdata1_d || read_revision;
  assign hrdata8_next = hrdata8_d || read_revision;
  assign hrdata3_next = hrdata3_d || (read_word && (haddr == 6'h02) && commit_irq_next)
                                  || (read_word && (haddr == 6'h03) && irq_enable3_next);
endmodule
