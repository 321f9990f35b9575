Integration notes
=================

The block is placed four times in the SoC, once per lidar head. Each instance
is a hardened partition with its own GDS, LEF abstract, Liberty timing model
and SDC; ``make views`` builds them from the routed block.

Clocks
------

* ``clk_core`` must be the memory-fabric clock of the instance's AXI port,
  800 MHz, so that background traffic crosses no clock domain.
* ``hclk`` is the AHB fabric clock, 200 MHz, asynchronous to clk_core.
* In scan shift both clocks run at 100 MHz from the tester.
* The block's port budgets count from the mean clock arrival at its port
  registers. The SoC's clock tree must deliver clk_core to the block's pin
  with the latency assumed in the top-level budget; the block's own insertion
  delay is in its Liberty model.

Resets
------

* ``rst_n`` and ``hresetn`` may be asserted asynchronously; each is
  synchronised inside the block. Hold each low for at least 4 cycles of its
  clock with the clock running.
* The memory fabric's port for this instance must be reset with ``rst_n``
  and must discard its open transactions. The block abandons its
  outstanding reads and writes at a core reset and does not complete them.
* ``hresetn`` alone stops the core as a disable does; the table settings
  stay locked until ``STATUS.core_idle`` reads 1.

Memory map and traffic
----------------------

* The background table takes ``COLUMNS * 2048`` bytes from ``BG_BASE``,
  aligned to 4 KiB (8 MiB at 4096 columns).
* Every read and write is a 16-beat INCR burst of 256 bytes, at most four of
  each outstanding, one ID.
* Full rate needs the latency and acceptance given in the interface
  specification's "Full rate" section.

Test
----

* ``test_mode`` = 1 replaces both synchronised resets by their pins.
* Eight scan chains: 0 to 6 on clk_core, 7 on hclk, ``scan_in[i]`` to
  ``scan_out[i]``. ``scan_en`` = 1 and ``test_mode`` = 1 shift them.

Physical
--------

* The block is L-shaped in a 3:2 bounding box; the north-east 40% by 40%
  notch is left free for the memory-fabric router and holds no cell, wire,
  strap or pin of the block.
* ``m_axi_`` pins lie on the notch's two inner edges, the read channels on
  one and the write channels on the other; point input, AHB, interrupt,
  clocks, resets and test pins on the west edge; output streams on the south
  edge.
* Signals use M1 to M7. M8 and M9 carry power; the supply pins are the M9
  straps. The static IR-drop limit of 2.5% per rail is the block's share;
  the SoC grid above it has its own budget, since the drops add.

Hand-off views
--------------

``make views`` writes them into ``build/layout/views`` from the final
database of ``make route``:

=============================  ================================================
File                           Content
=============================  ================================================
``etamine_bgs.gds``            layout, cells merged
``etamine_bgs.lef``            abstract: pins, supplies, every layer in use
                               blocked over the L; the notch is open
``etamine_bgs_slow.lib``       timing model at SS, functional mode
``etamine_bgs_typical.lib``    timing model at TT
``etamine_bgs_fast.lib``       timing model at FF
``etamine_bgs.v``              netlist
``etamine_bgs_pg.v``           netlist with supply connections
``etamine_bgs.spef``           extraction of the routed block
``etamine_bgs_func.sdc``       constraints of mode ``func``, flattened
``etamine_bgs_shift.sdc``      constraints of mode ``shift``, flattened
=============================  ================================================

* Each timing model is written in a session with that corner's libraries
  alone, from the functional constraints without their driving cells, so
  that no arc carries the clock port's driver.
* The models leave out path exceptions given with -through or -to (the
  writer's warning). The functional constraints have only two such pairs,
  the set_max_delay and hold false paths between clk_core and hclk.
* The kit has one extraction rule set: the one SPEF serves every corner.
