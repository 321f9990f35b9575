Etamine-BGS interface specification
====================================

Etamine-BGS takes the point stream of one lidar head, keeps a background model
of range for every beam and column, flags each return that does not fit the
background as foreground, groups foreground returns into clusters by connected
components on the range image, and sends out the labeled foreground points and
the boxes of closed clusters. The background model lives in DRAM as a table of
one 128-bit record per beam and column; a four-column ring of SRAM holds the
records around the firing column. This document is the reference for the RTL,
the reference model (``model/``) and the testbench (``tb/``).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Default
     - Range
     - Meaning
   * - ``N_COMP``
     - 2
     - 2 to 4
     - mixture components per record

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk_core``
     - 800 MHz (1.25 ns). Datapath, ring, memory master, streams and all 11 macros.
   * - ``rst_n``
     - Active-low reset of the clk_core domain. Asynchronous assertion is allowed at the pin; it is synchronised by two flops and acts as a synchronous reset.
   * - ``hclk``
     - 200 MHz (5.0 ns), asynchronous to clk_core. AHB slave and register file.
   * - ``hresetn``
     - Active-low reset of the hclk domain, synchronised the same way.

Reset protocol
~~~~~~~~~~~~~~

* Both clocks must run while their reset is asserted, and each reset must stay
  low for at least 4 cycles of its own clock.
* From the first rising edge of clk_core at which the synchronised reset is
  active, ``s_axis_pt_tready``, ``m_axis_fg_tvalid``, ``m_axis_box_tvalid``,
  ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and
  ``m_axi_bready`` are low. The synchroniser adds two cycles, so the outputs
  are low at most 3 clk_core edges after ``rst_n`` falls.
* The memory fabric's port for this instance must be reset with ``rst_n``
  and must discard every open transaction of this port (outstanding R beats,
  expected W beats, pending B responses) before either side restarts. The
  block does not finish or drain a transaction across its own reset.
* ``rst_n`` alone: every clk_core register returns to its reset value (ring
  valid flags, write queue, clusters, counters, configuration copies). The
  hclk shadows keep their values. After ``rst_n`` rises, the hclk side copies
  every shadow to the core again (an automatic commit), so an enabled block
  restarts enabled at column 0. Software should set ``CTRL.start_empty``
  first if the DRAM table may hold half-written columns. A commit still
  pending then is carried out after the reset with the automatic commit;
  ``CTRL.commit`` reads 1 until both are done, and ``commit_done`` (ECO-1)
  sets once. A geometry word in flight at ``rst_n`` is written after the
  reset; one in flight at ``hresetn`` may or may not be written.
* ``hresetn`` alone: every hclk register returns to its reset value, so the
  shadows read disabled. The core sees the host reset through a synchroniser
  and acts as if a commit with ``enable = 0`` had arrived at once: any
  pending commit is cancelled, no new column is accepted, the column in
  progress completes if its points arrive, its write-back and every write
  still queued finish with the old table settings, outstanding reads are
  received and discarded, and the core then reports idle. ``BG_BASE_*``,
  ``COLUMNS`` and the geometry mailbox stay locked until ``STATUS.core_idle``
  reads 1.
* While the clk_core domain is in reset (as seen from hclk through a
  synchroniser, ``STATUS.core_reset``), an AHB access to a core-side address
  (``STATUS`` bit 0 to 2 aside, the counters and ``COLUMN``, a write to
  ``CTRL``, ``GEOM_DATA_HI``) completes at once with an ERROR response and has
  no effect. Every ``CTRL`` write is refused then, not only one with
  ``commit`` set, because the response is decided in the address phase and
  the write data comes later. Other shadow registers stay readable, and
  writable unless a commit is pending, ``BG_BASE_*`` and ``COLUMNS``
  included. ``STATUS`` then reads core_enabled 0 and core_idle 1, and the
  counters and ``COLUMN`` read 0 once the reset has ended, until the first
  snapshot. The core holds its reset
  indication for 16 clk_core cycles after its synchronised reset ends.
* No port accepts a transfer while the logic behind it is in reset:
  ``s_axis_pt_tready`` and ``m_axi_rready``/``bready`` are low during a core
  reset, ``ahb_hreadyout`` is high and every access in the first cycle after
  ``hresetn`` rises is served normally. The synchronised host reset still
  holds for the two edges after ``hresetn`` rises, so the AHB slave answers
  and takes writes in that time as out of reset (a register write then wins
  over the reset). An access while ``hresetn`` is low gets OKAY or ERROR
  without a wait state and leaves no lasting effect.
* ``IRQ_STATUS.commit_done`` (bit 3), base (release 1.2): always 0.
* ``IRQ_STATUS.commit_done``, ECO-1 (release 1.3): ``hresetn`` clears it, as
  bits 0 to 2. A commit that the host reset cuts off does not set it: one
  still pending when the synchronised reset acts, and one whose ``CTRL``
  write the reset takes and then clears (an access while ``hresetn`` is
  low). ``rst_n`` alone leaves it as it is; the automatic commit after
  ``rst_n`` sets it when ``CTRL.commit`` clears, so software clears the bit
  before it enables it. After ``hresetn`` alone, and at power-up, no
  automatic commit runs (no shadow written since the host reset), so the
  bit stays 0 until the first requested commit.
* ``REVISION`` reads its value in every cycle, resets included: 0 in the
  base (release 1.2), 0x0000_0102 in ECO-1 (release 1.3).
* After ``hresetn``, ``STATUS``, the counters and ``COLUMN`` read 0 until the
  first status snapshot (about 8 hclk cycles; at the sixth hclk edge after
  ``hresetn`` rises at the earliest: two synchroniser edges, the request, the
  acknowledge's two synchroniser flops, the copy), so ``BG_BASE_*``,
  ``COLUMNS`` and ``GEOM_DATA_HI`` are locked until then.

Test mode
~~~~~~~~~

* ``func``: ``scan_en`` = 0, ``test_mode`` = 0.
* ``shift``: ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz.
* With ``test_mode`` = 1 each synchronised reset is replaced by its raw pin, so
  that the tester controls reset directly.
* Every flip-flop is a scan flip-flop on one of 8 chains: chains 0 to 6 on
  clk_core, chain 7 on hclk. ``scan_in[i]`` feeds chain i and ``scan_out[i]``
  is its last flop. In the RTL ``scan_out`` is tied low and ``scan_in`` is
  unread; the chains are stitched in the layout.

Ports
-----

Every port is registered at the boundary: a flop at most one gate from the
pin. The AHB inputs are the exception. A zero-wait-state slave must decide
its response in the address phase, so ``ahb_hsel``, ``haddr``, ``htrans``,
``hwrite``, ``hsize``, ``hready`` and ``hwdata`` pass through the address
decode (and ``hwdata`` through the read bypass) into the flops that drive
``ahb_hreadyout``, ``hresp`` and ``hrdata``. The 2.5 ns input budget leaves
about 2.3 ns of the 5 ns hclk cycle for that logic. Drivers and loads at the
boundary are BUFx4_ASAP7_75t_R and 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axis_pt_tvalid``, ``tready``, ``tdata``, ``tlast``
     - in/out/in/in
     - 1/1/64/1
     - clk_core
     - points in; ``tlast`` on the last point of a column
   * - ``m_axi_ar*``: ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arvalid``, ``arready``
     - out, ready in
     -
     - clk_core
     - read address; every burst is 16 beats (arlen 15), 16 bytes a beat (arsize 4), INCR (arburst 1)
   * - ``m_axi_r*``: ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
     - in, ready out
     -
     - clk_core
     - read data
   * - ``m_axi_aw*``: as ``ar*``
     - out, ready in
     -
     - clk_core
     - write address, same burst shape
   * - ``m_axi_w*``: ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``, ``wready``
     - out, ready in
     -
     - clk_core
     - write data; ``wstrb`` all ones
   * - ``m_axi_b*``: ``bresp[1:0]``, ``bvalid``, ``bready``
     - in, ready out
     -
     - clk_core
     - write response
   * - ``m_axis_fg_tvalid``, ``tready``, ``tdata[63:0]``
     - out/in/out
     -
     - clk_core
     - labeled foreground points
   * - ``m_axis_box_tvalid``, ``tready``, ``tdata[127:0]``
     - out/in/out
     -
     - clk_core
     - closed boxes, merge notices and column ends
   * - ``ahb_hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs; ``hburst`` and ``hprot`` are accepted and ignored
   * - ``ahb_hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` non-zero
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - shift clock
     - test
   * - ``scan_out[7:0]``
     - out
     -
     - shift clock
     - test

AXI4-Stream rules hold on all three streams: once ``tvalid`` is high it stays
high with ``tdata`` unchanged until ``tready``. AXI4 rules hold on the master:
a valid stays high with its payload unchanged until ready; W beats of a burst
follow the order of the AW addresses; ``wlast`` on the 16th beat. The master
uses one ID (none on the port) and keeps at most 4 read and 4 write bursts
outstanding.

Formats
-------

Point in (``s_axis_pt_tdata``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - beam
     - 0 to 127, increasing within a column
   * - 7
     - reserved
     - ignored
   * - 9:8
     - return
     - return index of the beam, 0 to 2, increasing within a beam; 3 must not be sent (the block keeps at most three returns of a beam)
   * - 15:10
     - reserved
     - ignored
   * - 31:16
     - range
     - unsigned, 4 mm a step; 0 means no return
   * - 39:32
     - intensity
     - unsigned
   * - 47:40
     - reserved
     - ignored
   * - 63:48
     - azimuth
     - unsigned, 1/65536 of a turn; equal for every point of a column

The source keeps the beam rule: the first point of a new beam comes at least
two cycles after the first point of the previous beam (counted between their
input handshakes). A beam's returns are consecutive. Every beam should arrive
in every column; a missing beam keeps its record unchanged.

Background record (128 bits, one per beam and column)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Components are stored sorted by weight, highest first. An all-zero record is
empty. A component with weight 0 is empty, and an empty component is stored as
all zeros.

.. list-table::
   :header-rows: 1

   * - N_COMP
     - Component k bits
     - Mean
     - Variance
     - Weight
     - Age
   * - 2
     - ``40k+39 : 40k``
     - ``[15:0]``, 16 b
     - ``[31:16]``, 16 b
     - ``[39:32]``, 8 b
     - ``[127:120]``; ``[119:80]`` zero
   * - 3
     - ``40k+39 : 40k``
     - ``[15:0]``, 16 b
     - ``[31:16]``, 16 b
     - ``[39:32]``, 8 b
     - ``[127:120]``
   * - 4
     - ``30k+29 : 30k``
     - ``[15:0]``, 16 b
     - ``[23:16]``, 8 b, variance >> 8
     - ``[29:24]``, 6 b, weight >> 2
     - ``[127:120]``

The datapath always works on 16-bit mean and variance and 8-bit weight. For
N_COMP = 4 a stored variance v8 reads as ``v8 << 8 | (v8 != 0 ? 128 : 0)`` and a
stored weight w6 as ``w6 << 2 | (w6 != 0 ? 2 : 0)``; on write the fields are
truncated, and a component whose weight truncates to 0 is stored as all
zeros. Units: mean in range steps (4 mm), variance in square range steps
(16 mm2), weight in 1/256 (255 is full weight), age in rotations.

Labeled point out (``m_axis_fg_tdata``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - x
     - signed, 16 mm a step, ground frame
   * - 31:16
     - y
     - signed, 16 mm a step
   * - 43:32
     - z
     - signed, 16 mm a step
   * - 50:44
     - label
     - cluster label (slot), 0 when unclustered
   * - 51
     - unclustered
     - 1 when no slot was free
   * - 59:52
     - intensity
     - as received
   * - 61:60
     - return
     - as received
   * - 63:62
     - column bits
     - column index modulo 4

Box stream record (``m_axis_box_tdata``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 127:126 give the kind: 0 closed box, 1 merge notice, 2 column end.
Unused bits are zero.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - closed box
     - 15:0, 31:16
     - x min, x max (signed, as the point)
   * -
     - 47:32, 63:48
     - y min, y max
   * -
     - 75:64, 87:76
     - z min, z max (12 b signed)
   * -
     - 103:88
     - point count, saturating at 65535
   * -
     - 110:104
     - label (the root)
   * -
     - 122:111
     - first column (column index of the earliest point)
   * - merge notice
     - 6:0
     - absorbed root
   * -
     - 13:7
     - surviving root
   * -
     - 25:14
     - column index of the merge
   * - column end
     - 11:0
     - column index that ended
   * -
     - 27:12
     - foreground points emitted in that column

A closed box's last column is the column whose column-end record came before it.

Cluster slot (two 64-bit words, ``u_clus_ram[0]`` and ``[1]``, address = slot)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Word 0: x min [15:0], x max [31:16], y min [47:32], y max [63:48].
* Word 1: z min [11:0], z max [23:12], count [39:24], first column [51:40].
* In flops beside it: parent (7 b), live, last column (12 b).

Register map
------------

AHB-Lite, 32-bit words, ``haddr[7:0]`` decoded, other bits ignored. Only word
accesses (``hsize`` = 2) are defined; others complete OKAY, have no effect
and read 0. Unmapped addresses read zero and ignore writes. Bits not listed
read 0 and ignore writes. Each access completes in its data phase with no
wait state, except an ERROR, which takes the usual two cycles. A read returns the value after every earlier write, also the write
whose data phase ends at the read's address phase. Shadows are hclk
registers; the core uses its own copies, loaded by a commit. ``STATUS``
bit 3 (mailbox_busy) and bit 4 are kept in hclk: mailbox_busy is 1 from a
``GEOM_DATA_HI`` write until the core's acknowledge has come back and
fallen.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Reset
     - Access and effect
   * - 0x00
     - CTRL
     - [0] enable, [1] start_empty, [2] commit
     - 0
     - enable and start_empty are shadows. Writing commit = 1 requests a copy of every shadow to the core; commit reads 1 until the copy is done
   * - 0x04
     - STATUS
     - [0] core_enabled, [1] core_idle, [2] core_reset, [3] mailbox_busy, [4] commit_pending
     - 0
     - read only; bits 0 to 2 from the core, bits 0 and 1 by the status snapshot (core_idle in ECO-2: also the last closing done while disabled; configuration crossing). commit_pending reads as ``CTRL.commit``
   * - 0x08
     - IRQ_STATUS
     - [0] axi_error, [1] order_error, [2] slot_exhausted, [3] commit_done
     - 0
     - sticky, write 1 to clear. Bit 3, base (release 1.2): reads 0, writes ignored. Bit 3, ECO-1 (release 1.3): set in the hclk cycle in which ``CTRL.commit`` changes from 1 to 0, on every completed commit, the automatic commit after ``rst_n`` included; a bit set and written 1 in the same cycle stays set, as for bits 0 to 2
   * - 0x0C
     - IRQ_ENABLE
     - as IRQ_STATUS
     - 0
     - read/write. Bit 3, base (release 1.2): reads 0, writes ignored. Bit 3, ECO-1 (release 1.3): read/write, and ``irq`` includes it
   * - 0x10
     - BG_BASE_LO
     - [31:12] table base bits 31:12
     - 0
     - locked unless core_idle and not core_enabled (ERROR otherwise)
   * - 0x14
     - BG_BASE_HI
     - [7:0] table base bits 39:32
     - 0
     - locked as BG_BASE_LO
   * - 0x18
     - COLUMNS
     - [12:0] columns per rotation
     - 1024
     - locked as BG_BASE_LO; values below 5 store 5, above 4096 store 4096
   * - 0x20
     - ALPHA
     - [11:0] weight rate, /4096
     - 20
     - shadow
   * - 0x24
     - BETA
     - [11:0] mean and variance rate, /4096
     - 41
     - shadow
   * - 0x28
     - MATCH
     - [7:0] J squared, /16
     - 100
     - shadow; a return matches when 16 d^2 < J2 var
   * - 0x2C
     - THRESHOLD
     - [7:0] background weight T, /256
     - 179
     - shadow
   * - 0x30
     - VARIANCE
     - [15:0] initial variance, [31:16] minimum variance
     - 0x0010_0100
     - shadow; a minimum written as 0 is stored as 1
   * - 0x34
     - WEIGHT_INIT
     - [7:0] weight of a new component
     - 13
     - shadow
   * - 0x38
     - RANGE_GAP
     - [15:0] largest range step between neighbours, range steps
     - 125
     - shadow
   * - 0x3C
     - REVISION
     - [31:0] revision
     - base (release 1.2): 0; ECO-1 (release 1.3): 0x0000_0102
     - read only; writes complete OKAY and are ignored. Base (release 1.2): unmapped, reads 0
   * - 0x40
     - GEOM_ADDR
     - [6:0] beam
     - 0
     - mailbox address; increments after each GEOM_DATA_HI write
   * - 0x44
     - GEOM_DATA_LO
     - [31:0]
     - 0
     - read/write; geometry word bits 31:0
   * - 0x48
     - GEOM_DATA_HI
     - [31:0]
     - 0
     - read/write; geometry word bits 63:32; the write sends the word to the geometry RAM. Locked as BG_BASE_LO, and ERROR while mailbox_busy
   * - 0x50
     - POINTS
     - [31:0]
     - 0
     - points accepted, from the core (every handshake, dropped repeats and no-return points included)
   * - 0x54
     - FG_POINTS
     - [31:0]
     - 0
     - foreground points emitted, counted at the output handshake
   * - 0x58
     - UNCLUSTERED
     - [31:0]
     - 0
     - points emitted unclustered, counted when the point is labeled
   * - 0x5C
     - ORDER_ERRORS
     - [31:0]
     - 0
     - lost tlast and beam-order faults
   * - 0x60
     - AXI_ERRORS
     - [31:0]
     - 0
     - RRESP and BRESP errors
   * - 0x64
     - COLUMN
     - [11:0]
     - 0
     - column index now firing; between columns and while disabled, the next one; 0 after ``rst_n`` and at enable

Counters count in clk_core and saturate at all ones; they clear on ``rst_n``
and on every commit that sets enable from 0 to 1. Their hclk copies are
refreshed continuously by the status crossing (one snapshot every four-phase
handshake, every 30 ns or 6 hclk cycles in the unit test), so a read may lag
by about 40 ns.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

* A commit raises a request level in hclk one cycle after the ``CTRL``
  write; it crosses to clk_core by a two-flop synchroniser. The core copies
  every shadow into a staging register at once, keeps it only if the request
  is still up and no host reset is seen 4 cycles later (a host reset during
  the copy cancels it), and loads its own registers from it at the next
  column boundary, or at once while idle. It acknowledges by a level that
  crosses back. ``commit`` clears when the acknowledge arrives; request and
  acknowledge then return to 0 before the next commit starts. Shadows are
  held stable while a commit is pending (writes to them then complete with
  ERROR). When ``commit`` clears, ``STATUS.core_enabled`` reads the enable
  just committed and ``STATUS.core_idle`` reads 0 until a snapshot taken
  after the commit has arrived (about two snapshot periods), so polling
  core_idle after a disabling commit waits for the core's own report.
* A commit that turns the core on waits until the memory master is idle
  (the write-back of an earlier run), and any commit waits for a geometry
  word in flight. A commit applied while the core runs keeps ``bg_base``,
  ``COLUMNS`` and ``start_empty`` as they are, because the columns in flight
  must be written back where they were read.
* ECO-2 (releases 1.5 and 2.2): while the core is disabled, a commit, an
  enabling one included, also waits until the clusterer has finished the
  closing of the last column advance, that is until every merge notice, the
  column-end record and every closed box of that advance is in the box
  FIFO; ``CTRL.commit`` reads 1 until then. The FIFO keeps the records
  across the start, so they leave the box stream before any record of the
  next run. While the core runs nothing changes: a commit lands at the
  column boundary and the closing runs on beside the next column. Releases
  1.2 to 1.4, 2.0 and 2.1 lack this wait: an enabling commit can be applied
  while that closing still waits for room in the box FIFO, and the records
  not yet in it are lost.
* After ``rst_n`` the hclk side requests the automatic commit when it sees
  the core reset end; ``commit`` reads 1 and the shadows are held until it
  is done. It is left out when no shadow has been written since the last
  ``hresetn`` (at power-up, say), because the core copies then reset to the
  shadows' values.
* Column boundary: after the point with ``tlast`` has been accepted and
  before the next point. The column advance of a lost ``tlast`` is a boundary
  too. Idle: no column in progress and nothing in flight.
* Multi-word fields (table base) change together, because they change only
  by a commit.
* The geometry mailbox carries one 64-bit word and its beam from hclk to the
  core by its own request and acknowledge; the core stages it as a commit
  and writes it into ``u_geom_ram`` once, in a cycle with no point read. It is
  accepted only while the core is disabled: a word that reaches the core
  while it runs (software that enables the core right after the write) is
  acknowledged and discarded.
* The status snapshot (STATUS bits from the core, counters, COLUMN) crosses
  from clk_core to hclk by the same scheme, repeatedly: hclk raises the
  request, the core takes the snapshot into a register that it holds until
  the next request, and hclk copies it when the acknowledge arrives. The
  hclk copies change only then, or at a reset.
  core_idle in the snapshot is ingest idle and memory master idle and, in
  ECO-2 while the core is disabled, the closing of the last advance done.
  So in ECO-2, after a disabling commit or a host reset that stops the core,
  core_idle reads 1, and the lock of ``BG_BASE_*``, ``COLUMNS`` and
  ``GEOM_DATA_HI`` that follows it opens, only once the last advance's
  records are in the box FIFO; with the box stream held, core_idle stays 0
  (and an enabling commit stays pending) until the box sink has taken
  enough records.
* No other signal crosses between the clocks.

Operation
---------

Enable and start-up
~~~~~~~~~~~~~~~~~~~

* A commit with enable = 1 while the core is disabled starts it at column 0
  with every cluster slot free, the label line cleared and the dither
  generator at its seed. In ECO-2 it waits until the previous run's last
  closing is in the box FIFO (configuration crossing).
* With start_empty = 1 the first rotation (columns 0 to COLUMNS-1) starts from
  empty records and reads no DRAM; every fired column is written back. From
  the second rotation on, every column is read.
* At enable the ring starts loading columns 0, 1 and 2. ``s_axis_pt_tready``
  stays low until column 0 is loaded in full, so the first point is taken
  with no wait inside the block. The enabling commit is acknowledged at
  that moment (``CTRL.commit`` reads 1 until then), so a source that starts
  once the commit has cleared sees no start-up stall. In the data-movement unit test the first
  point reached e1 175 cycles after enable with 40 cycles of read latency,
  and 140 cycles after it with start_empty = 1.
* ``s_axis_pt_tready`` is low while the core is disabled, in reset, or
  stalled (below). It is registered, so up to two points of the next column
  can be taken while a disabling commit waits for the column boundary; they
  wait in the input buffer and start the next enabled run.

Column index and the table
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The column index counts columns since enable, modulo COLUMNS. It is not
  taken from the azimuth.
* Record address: ``bg_base + column * 2048 + beam * 16``. bg_base is aligned
  to 4 KiB, so a 256-byte burst (16 beams) never crosses 4 KiB.
* A column advance happens after the point with ``tlast``, or before a point
  whose azimuth differs from its column's (a lost ``tlast``: counted as an
  order error, then treated as a column end).

Ingest order faults
~~~~~~~~~~~~~~~~~~~

* A point whose beam is below the previous point's beam in the same column,
  or the same beam with a return index not above the previous one, is a
  repeat: it is dropped (not processed, not emitted), counted in
  ORDER_ERRORS and sets ``order_error``. A dropped point leaves the order
  check and the column predecessor as they were, and its ``tlast`` still ends
  the column.
* A lost ``tlast`` (azimuth change inside a column) is counted and sets
  ``order_error``; the column advances before the point.

Ring
~~~~

* Four slots; slot s is ``u_ring_ram[2s]`` (record bits 63:0) and
  ``u_ring_ram[2s+1]`` (127:64), address = beam.
* While column c fires in slot c mod 4: slot (c-1) mod 4 is written back,
  slots (c+1) mod 4 and (c+2) mod 4 are filled from DRAM.
* Each slot has a valid flag per 16-beam burst, set once the burst's 16
  records are in the slot and cleared when the slot's column stops firing.
  A column's first point waits until its slot is loaded to the last burst.
  The pipeline never reads a slot that is still being filled, because at
  full rate its reads and record writes take every cycle of the firing
  slot's port, and a fill behind them would never get ahead again.
* In a start_empty first rotation a slot is loaded with empty records through
  the same fill port, one a cycle, instead of being read. A beam that does
  not arrive is therefore written back empty.
* A beam is read from the ring once, at its first point, and written once,
  after its last point (when the next beam's first point or the column end
  reaches the merge). Each queued write carries its slot.
* A slot's write-back starts once every write of its column has left the
  queue. The mixture unit sends a column's last record write at most 32
  cycles after that column's advance; the write-back waits those 32 cycles
  and then for the queue to hold no write for the slot, and writes all 8
  bursts. A slot is filled only after its write-back has read all its
  records, and a burst of it only after that burst's 16 W beats have left.
* A write-back's first AW is valid at most 3 cycles after the later of: 35
  cycles after its column advance (32 to settle, the engine start, the AW
  register), and the write channel being free (the previous write-back's
  last W beat sent, fewer than 4 write bursts outstanding, ``m_axi_awvalid``
  low). The column's column-end record leaves at least 10 cycles after the
  advance.
* Pipeline reads take a slot's port first, then queued record writes, then
  fills, then write-back reads. A read never meets a queued write of the same
  slot and beam, since a slot is read again only four column advances later,
  after its write-back has waited for the queue; the RTL asserts this instead
  of forwarding.
* A read burst of a DRAM column waits until every B response of earlier
  write bursts to that column has arrived, because AXI orders reads and
  writes to one address only through the master.
* An RRESP other than OKAY loads an empty record for the beats of that burst
  that carried it, counts once per such beat in AXI_ERRORS and sets
  ``axi_error``. A BRESP other
  than OKAY counts and sets ``axi_error``; the data is not sent again.
* A disabling commit takes effect only once the column's points have left
  the input stage (ingest idle). Before that, the advance at which it lands
  starts the fill of the column three ahead: up to four read bursts, their AR
  handshakes 5 to 11 cycles after the ``tlast`` handshake, whose R beats are
  received and dropped once the commit has taken effect.
* After a disabling commit no new burst starts; write-backs finish, R beats
  still due are received and dropped (an RRESP error on a dropped beat still
  counts and sets ``axi_error``), and the master then reports idle. A commit
  that enables the core waits until it is idle.

Full rate
~~~~~~~~~

Full rate is counted in clk_core cycles: the beam rule (one new beam every
two cycles) holds at every grade, so a faster clk_core takes a faster stream.

* A column takes at least 256 cycles (128 beams, one new beam every two
  cycles).
* Per column the master reads 8 bursts of 16 beats (128 records of 16 bytes)
  and writes 8, with at most 4 outstanding in each direction (``OUTSTANDING``
  of ``axi_read.sv`` and ``axi_write.sv``).
* A read burst holds its place from its AR handshake to its last R beat, a
  write burst from its AW handshake to its B; a freed place reaches the next
  AR or AW handshake at most 3 cycles later. In a steady stream each burst
  may hold its place, those 3 cycles included, for 4 x 256 / 8 = 128 cycles
  on average.
* Read: the 15 cycles from the first R beat to the last and those 3 cycles
  leave the first R beat at most 110 cycles after the AR handshake; the
  limit, 108, keeps 2 cycles in hand.
* Write: the B at most 125 cycles after the AW handshake. With W one beat a
  cycle that is 107 cycles after the last W beat; with W one beat every two
  cycles, 92 (125 after the AW handshake on average).
* Read-ahead: the fill runs up to two columns ahead of the firing one (slots
  c+1 and c+2 while c fires). It absorbs a slow burst now and then, and sets
  how many columns a small steady deficit takes to reach an input stall
  (W one beat a cycle, B 126 to 129 cycles after the AW handshake: first
  stall at column 188 to 44); it does not raise the steady limits.
* Past a limit the input stalls and the results stay exact. A point already
  in the input buffer then waits there, so its flag leaves later than 11
  cycles after its input handshake (17 cycles with B 128 cycles after the AW
  handshake and R at 108).

.. list-table::
   :header-rows: 1

   * - Channel rate
     - Limit
     - No input stall at
     - First input stall
   * - R, one beat a cycle
     - first R beat 108 cycles after the AR handshake
     - 110 (600 columns)
     - 111: column 16
   * - R, one beat every two cycles
     - first R beat 94 cycles after the AR handshake
     - 95
     - 96: column 11
   * - W, one beat a cycle
     - B 107 cycles after the last W beat (125 after the AW handshake)
     - 107, with R at 40 or 108 (1,000 columns)
     - 108 (126 after AW): column 188
   * - W, one beat every two cycles
     - B 92 cycles after the last W beat (125 after the AW handshake on average)
     - 92 (600 columns)
     - 93: column 82

So a read burst needs its last beat within about 125 cycles of its AR, and a
write burst its B within about 125 cycles of its AW. The figures hold in a
steady stream. They come from bench runs of 600 to 1,000 columns at
COLUMNS = 8, two returns per beam, one point per cycle, both sinks ready, one
channel slowed and the others at full rate. The bench's workload DRAM model
meets the limits with 40 cycles of read latency and full-rate W acceptance.

Memory latency by grade
~~~~~~~~~~~~~~~~~~~~~~~

DRAM latency is fixed in ns, so the same memory takes 4/3 the cycles at
1066.7 MHz. The cycle limits above hold at every grade; in ns they are the
cycles times the clk_core period. Figures are upper bounds, rounded down.

.. list-table::
   :header-rows: 1

   * - Limit
     - Cycles
     - 800 MHz (1.25 ns)
     - 1066.7 MHz (0.9375 ns)
   * - first R beat after the AR handshake, R one beat a cycle
     - 108
     - 135 ns
     - 101.2 ns
   * - first R beat after the AR handshake, R one beat every two cycles
     - 94
     - 117.5 ns
     - 88.1 ns
   * - B after the AW handshake
     - 125
     - 156.2 ns
     - 117.1 ns
   * - B after the last W beat, W one beat a cycle
     - 107
     - 133.7 ns
     - 100.3 ns
   * - B after the last W beat, W one beat every two cycles
     - 92
     - 115 ns
     - 86.2 ns

* At 1066.7 MHz the bench's workload DRAM model (40 cycles of read latency,
  B 10 cycles after the last W beat at 800 MHz: 50 ns and 12.5 ns) takes 54
  and 14 cycles.
* The bench's memory-latency cases run at read 108 and B 107 cycles together
  at 0.9375 ns (run ``sg1066-latency``, with 54 and 14 cycles too) and at
  1.25 ns (run ``sg1066_800-latency``, with the bench's own latencies too):
  every bench run passes, with no input stall in the workload run (run
  record "Document corrections"). The workload's 24 columns check the block
  at the limits; they are too few to show a deficit of a few cycles a burst.
* At 800 MHz (clk_core 1.25 ns, release 2.0's die as level
  ``etamine_bgs_sg1066_800``) the tolerance is 108 and 125 cycles, 135 ns and
  156.25 ns, and a DRAM fixed in ns takes the base's cycles, so the 4/3 case
  does not apply.

Mixture model
-------------

Each component holds mean mu, variance var and weight w of the range of one
beam cell, after the adaptive mixture model of "SoC Hardware Implementation of
Real-Time Video Segmentation based on the Mixture of Gaussian Algorithm"
(section 2, steps 1 to 5), with the divide-free match test of "An Efficient
Architecture Solution for Low-Power Real-Time Background Subtraction"
(Algorithm 2) and ranking by weight. All arithmetic is on integers as below;
``>>>`` is an arithmetic shift (floor).

Match (each return r > 0, against the record as read)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``d_k = r - mu_k`` (17-bit signed).
* Component k matches when it is non-empty and ``16 * d_k^2 < J2 * var_k``.
* The return's match m is the lowest k that matches, or none.

Dither
~~~~~~

* A 16-bit LFSR, Fibonacci, taps x^16 + x^14 + x^13 + x^11 + 1
  (``next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}``), seed
  0xACE1 at reset and at enable.
* ``dither = lfsr[11:0]``. It advances once for each beam written to the ring,
  after that beam's updates. All updates and decisions of one beam use the
  same value.
* Without dither, steps below one LSB would round to zero and weights would
  stop adapting (a weight of 99 at a rate of 0.005 would never fall).

Weight update
~~~~~~~~~~~~~

For a match vector M (M_k = 1 for matched components):

``w'_k = clamp(w_k + ((alpha * ((M_k ? 255 : 0) - w_k) + dither) >>> 12), 0, 255)``

An empty component that is not matched stays at 0.

Foreground decision (each return, on the foreground path)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Range 0: a no-return point. It is background, gets no label and is not
  emitted.
* No match: foreground.
* Match m: compute w' with M = {m} (this return alone). The components ranked
  above m are those with ``w'_j > w'_m``, or ``w'_j = w'_m`` and ``j < m``. The
  return is background when the sum of their w' is at most T, else
  foreground.

Record update (once per beam, after its last return)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Returns with range 0 are left out. If none is left, the age rises by 1
   (saturating at 255) and nothing else changes: the components keep their
   order as read, and steps 2 to 6 are skipped. Otherwise the age is 0.
2. ``M_k = 1`` if any return of the beam matched k. Weights update as above.
3. For each matched k, the first return (lowest return index) that matched k
   gives d: ``mu' = clamp(mu + ((beta * d + dither) >>> 12), 0, 65535)`` and
   ``var' = clamp(var + ((beta * (min(d^2, 65535) - var) + dither) >>> 12),
   var_min, 65535)``.
4. Replacement. The protected component is the non-empty one with the highest
   weight as read (lowest index on a tie); there is none in an empty record.
   Eligible components are those that no return matched, other than the
   protected one. Unmatched returns, in return order, each take the eligible
   component with the lowest weight as read (highest index on a tie), which is
   then no longer eligible, and set it to ``mu = r, var = var_init,
   w = w_init``. Returns left without a target stay foreground and do not
   enter the record.
5. Components whose weight is now 0 are cleared to all zeros. At N_COMP = 4
   a weight below 4, which is stored as 0, clears the component too.
6. Components are sorted by weight, highest first; ties keep the lower index
   first. The record is written to the ring.

A component read with weight 0 is empty whatever its other fields hold, and is
written as all zeros, also on a beam with no return. The record is written
11 cycles after the next beam's first point is at e1, or 12 cycles after the
beam's column end (its col_last point at e1, or ``column_advance``), whichever
comes first. Writes are at least two cycles apart; when two beams end in
consecutive cycles the second is written one cycle later.

Geometry
--------

* ``u_geom_ram`` holds one 64-bit word per beam: sin of elevation [15:0]
  and cos of elevation [31:16], both signed Q1.14; range offset [47:32],
  signed range steps; z offset [63:48], signed 16 mm steps.
* ``r' = max(r + range_offset, 0)``; ``h = (r' * cos_el) >>> 14``;
  ``v = (r' * sin_el) >>> 14``.
* Azimuth sine and cosine come from a quarter-wave table of 257 entries,
  ``S[i] = floor(16384 * sin(2 pi i / 1024) + 0.5)``. With ``a = azimuth[15:6]``,
  quadrant ``q = a[9:8]`` and offset ``o = a[7:0]``: sin is S[o], S[256-o],
  -S[o], -S[256-o] for q = 0 to 3, and cos(a) = sin(a + 256 mod 1024).
* ``x = (h * cos_az) >>> 16``, ``y = (h * sin_az) >>> 16`` (the extra 2 bits turn
  4 mm steps into 16 mm), ``z = (v >>> 2) + z_offset``; x and y saturate to
  16-bit signed, z to 12-bit signed.

Clustering
----------

Neighbours
~~~~~~~~~~

* Only foreground returns (range above 0) take part.
* The column predecessor of a point is the previous point of the same column
  in stream order, an earlier return of the same beam included. It is a
  neighbour when it was foreground and labeled and ``|r - r_prev| <=
  RANGE_GAP``.
* The label line holds one entry per beam for the previous column: the label
  and range of that beam's last labeled foreground return, or empty. A point
  of beam b reads entries b-1, b and b+1; each non-empty one within
  RANGE_GAP is a neighbour. The line entry for the current column is written
  after the beam's last return, and cleared for a beam with no labeled
  foreground return (or a beam that did not arrive).

Labels
~~~~~~

* A neighbour's label is mapped to its root through the flat parent table
  (``root = parent[label]``).
* No neighbour: the point takes the lowest free slot, which becomes a root of
  its own. With no free slot the point is emitted unclustered (label 0,
  flag set), counted in UNCLUSTERED, sets ``slot_exhausted``, and is nobody's
  neighbour. The stream never stalls on allocation.
* Neighbours with one root R: the point takes R.
* Several roots: the point takes the lowest; each other root A is absorbed:
  every slot whose parent is A gets the surviving root as parent in that same
  cycle, and a merge notice for A is sent before the column-end record of
  the column. The notice names A, A's root when the notice is sent, and the
  column. Notices of one column may leave in any order, and may name a root
  that absorbed the merge's survivor later in the same column or in the
  next (notices of column c can wait for room in the box FIFO while points
  of column c+1 merge); the attribution rule below holds either way.
* The point's slot data (box extents, count, first column) is added to the
  slot of its label. The root's last column becomes the current column.
* Each label is assigned in the cycle after its column predecessor's.

Closing and freeing
~~~~~~~~~~~~~~~~~~~

* At each column advance (end of column c) the column-end record of c is
  sent after every merge notice of c. Then every live root whose last column
  is not c (compared as column indices, so modulo COLUMNS) closes: one
  closed-box record is sent with the union of the box data of the root and
  every slot absorbed into it, the total count and the earliest first column
  (the one furthest back from c, counted modulo COLUMNS; free for a cluster
  open longer than COLUMNS columns).
* Closed boxes of column c follow its column-end record and come before the
  column-end record of c+1. Their order among themselves, and against merge
  notices of column c+1, is free. Merge notices of column c+1 are sent after
  the column-end record of c.
* The slots of a closed root (it and every slot absorbed into it) become free
  at the next column advance, so that a label is never reused while it can
  still be read. An absorbed slot stays allocated until its root closes.
* If the closing of column c has not finished when column c+1 ends, the input
  stalls at that advance until it has.
* At disable, the boxes closed at the column advance where the commit lands
  are sent, and the clusters still open are dropped without a box. ECO-2: the
  next run starts only once that closing is in the box FIFO (configuration
  crossing).

Output attribution
~~~~~~~~~~~~~~~~~~

A receiver ties every labeled point to exactly one box by stream position
(a point of a cluster dropped at disable has none). The column-end records'
counts give each point's column c. From the column-end record of c - 1 on
(from the run's first record for its first column), follow each merge notice
that names the point's root as absorbed to its surviving root. The first
closed box of that root is the point's box. A label is reused only from the
second column after its root closed, so its old box comes before the
column-end record from which a point that reuses it is followed.

Foreground path
---------------

A point's input handshake is at edge e0. Its output register loads at e10 and
its output handshake is at e0 + 11 with the sinks ready: the latency bound is
11 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - e0-e1
     - ingest checks, ring and geometry RAM address
   * - e1-e2
     - ring read (218 ps), difference ``r - mu``
   * - e2-e3
     - square, first half; J2 * var, first half
   * - e3-e4
     - square, second half; J2 * var, second half
   * - e4-e5
     - match compare, match select
   * - e5-e6
     - weight update with M = {m}
   * - e6-e7
     - rank by weight (sum of weights above m)
   * - e7-e8
     - decision against T
   * - e8-e9
     - label
   * - e9-e10
     - output register (with x, y, z from the geometry pipeline)

Backpressure
~~~~~~~~~~~~

* The pipeline after e0 never stalls. The input is held (tready low) while
  the output FIFOs lack room for every point in flight, so output
  backpressure reaches the input and no point is lost. A point passes e0-e1
  only while the foreground FIFO's free entries exceed the points with a
  return that passed in the 12 cycles before. Merge notices wait in the
  clusterer as one bit per absorbed slot and column, and every box record is
  sent only when the box FIFO has room for it, so the box stream holds the
  input only through the closing (below).
* A point handshaked at e0 waits in a two-entry input buffer, which it leaves
  in the next cycle when nothing stalls; a stalled point waits there.
* The foreground FIFO holds 16 points; the box FIFO holds 16 records.
* Other stalls: the column's ring slot not yet loaded; the closing of the
  previous column not finished at a column advance; a commit being applied;
  the beam rule (a new beam within two cycles of the previous one waits a
  cycle).

Interrupt
---------

``irq = |(IRQ_STATUS & IRQ_ENABLE)``, a level in hclk. Events reach hclk
with the status snapshot: ``axi_error`` sets when AXI_ERRORS counted between
two snapshots, ``order_error`` when ORDER_ERRORS counted, and
``slot_exhausted`` when UNCLUSTERED counted. The core keeps one bit per
source for this, so a count just after the clear at enable, or at
saturation, sets the bit too, and the clear itself does not. A bit set and
written 1 in the same cycle stays set.
