Focus-bracket alignment block: interface specification
======================================================

The block ``fba`` has two clock domains. Software reaches it through a 32-bit
AHB-Lite slave on the fabric clock ``hclk`` (400 MHz), and everything else runs
on the core clock ``clk`` (1.1 GHz, and 1.25 GHz in the speed grade ``fba_1g25``): the job sequencer, the processing units and
one AXI4 master port with 256-bit data, through which all frames are read and
written. The two clocks are asynchronous. Each has its own active-low reset,
``hresetn`` for the fabric side and ``rst_n`` for the core. A job is started by
a write to the CTRL register, runs from DRAM to DRAM, and ends with DONE in the
status register and, when enabled, the interrupt ``irq``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 8 61

   * - name
     - width
     - dir
     - clock
     - description
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 909 ps (800 ps in ``fba_1g25``)
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - core reset, active low, released synchronously to ``clk``
   * - ``hclk``
     - 1
     - in
     - 
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``hclk``
     - byte address within the 4 KB register space
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - transfer type, of which NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - 0 byte, 1 halfword, 2 word, and larger sizes are taken as a word
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - write data, valid in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - HREADY of the bus, which must be 1 for an address phase to be taken
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - read data, from a flop
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - 0 inserts a wait state, from a flop
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - 1 for ERROR, from a flop
   * - ``m_axi_arid``
     - 2
     - out
     - ``clk``
     - read client (table below)
   * - ``m_axi_araddr``
     - 32
     - out
     - ``clk``
     - burst address, 32-byte aligned
   * - ``m_axi_arlen``
     - 8
     - out
     - ``clk``
     - beats minus 1, 0 to 15
   * - ``m_axi_arsize``
     - 3
     - out
     - ``clk``
     - always 5 (32 bytes)
   * - ``m_axi_arburst``
     - 2
     - out
     - ``clk``
     - always 1 (INCR)
   * - ``m_axi_arvalid``
     - 1
     - out
     - ``clk``
     - AR valid, ANDed with ``rst_n``
   * - ``m_axi_arready``
     - 1
     - in
     - ``clk``
     - AR ready
   * - ``m_axi_rid``
     - 2
     - in
     - ``clk``
     - read ID, routes the beat to its client
   * - ``m_axi_rdata``
     - 256
     - in
     - ``clk``
     - read data, 16 samples
   * - ``m_axi_rresp``
     - 2
     - in
     - ``clk``
     - read response, of which anything but OKAY sets AXI_ERROR
   * - ``m_axi_rlast``
     - 1
     - in
     - ``clk``
     - last beat of a burst
   * - ``m_axi_rvalid``
     - 1
     - in
     - ``clk``
     - R valid
   * - ``m_axi_rready``
     - 1
     - out
     - ``clk``
     - R ready, from a flop, ANDed with ``rst_n``
   * - ``m_axi_awid``
     - 2
     - out
     - ``clk``
     - write stream (table below)
   * - ``m_axi_awaddr``
     - 32
     - out
     - ``clk``
     - burst address, 32-byte aligned
   * - ``m_axi_awlen``
     - 8
     - out
     - ``clk``
     - beats minus 1, 0 to 3
   * - ``m_axi_awsize``
     - 3
     - out
     - ``clk``
     - always 5 (32 bytes)
   * - ``m_axi_awburst``
     - 2
     - out
     - ``clk``
     - always 1 (INCR)
   * - ``m_axi_awvalid``
     - 1
     - out
     - ``clk``
     - AW valid, ANDed with ``rst_n``
   * - ``m_axi_awready``
     - 1
     - in
     - ``clk``
     - AW ready
   * - ``m_axi_wdata``
     - 256
     - out
     - ``clk``
     - write data, 16 samples
   * - ``m_axi_wstrb``
     - 32
     - out
     - ``clk``
     - byte strobes
   * - ``m_axi_wlast``
     - 1
     - out
     - ``clk``
     - last beat of a burst
   * - ``m_axi_wvalid``
     - 1
     - out
     - ``clk``
     - W valid, ANDed with ``rst_n``
   * - ``m_axi_wready``
     - 1
     - in
     - ``clk``
     - W ready
   * - ``m_axi_bid``
     - 2
     - in
     - ``clk``
     - write response ID, not used, because the master counts responses without their ID
   * - ``m_axi_bresp``
     - 2
     - in
     - ``clk``
     - write response, of which anything but OKAY sets AXI_ERROR
   * - ``m_axi_bvalid``
     - 1
     - in
     - ``clk``
     - B valid
   * - ``m_axi_bready``
     - 1
     - out
     - ``clk``
     - B ready, ANDed with ``rst_n``
   * - ``irq``
     - 1
     - out
     - ``clk``
     - interrupt, active high, level, from a flop
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - 
     - 1 in test, where it bypasses the reset synchronizers so that shift sees the reset ports
   * - ``scan_in``
     - 16
     - in
     - 
     - scan chain inputs, chain 0 clocked by ``hclk`` and chains 1 to 15 by ``clk``
   * - ``scan_out``
     - 16
     - out
     - 
     - scan chain outputs, stitched in the layout

Every output comes from a flop, with two exceptions. The AXI valid and ready
outputs are their flops ANDed with ``rst_n``, and the fields that the block's use of
AXI fixes are tied: ARSIZE, AWSIZE, ARBURST and AWBURST, ARLEN[7:4], AWLEN[7:2],
address bits 4:0 and bits 15:10 of every write sample. The budgets, counted from the mean clock
arrival at the port registers, are 1.0 ns for AHB-Lite inputs and 1.2 ns for its
outputs, 400 ps for AXI inputs and 450 ps for AXI outputs, and 500 ps for ``irq``.

Register map
------------

The registers are 32-bit words at byte offsets in a 4 KB space. Offsets that the
table does not list read 0 and ignore writes, with an OKAY response. Writes to
read-only registers are ignored too. All registers reset to 0 on ``hresetn``,
but for ID. Bits that no field names read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 15 8 8 61

   * - offset
     - name
     - access
     - bits
     - field
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x46424101
   * - 0x004
     - CTRL
     - RW
     - 1:0
     - JOB: 0 REF, 1 ANALYZE, 2 WARP, 3 ALIGN
   * - 
     - 
     - RW
     - 8
     - IRQ_ENABLE: the job raises ``irq`` at its end
   * - 
     - 
     - WO
     - 31
     - START, which starts the job that JOB and IRQ_ENABLE hold after the same write,
       also when a byte or halfword write sets it, and reads 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - BUSY: a job is running
   * - 
     - 
     - RO
     - 1
     - DONE: set when a job's result is recorded, cleared when a START completes with OKAY
   * - 
     - 
     - RO
     - 2
     - FIT_FAILED: the fit of the last ANALYZE or ALIGN failed
   * - 
     - 
     - RO
     - 4:3
     - FIT_REASON: 0 none, 1 too few points, 2 singular, 3 out of range
   * - 
     - 
     - RO
     - 5
     - RANGE_ERROR: the last job refused its warp because the model or the norm was out of range
   * - 
     - 
     - RO
     - 6
     - AXI_ERROR: a read or write response other than OKAY was seen
   * - 
     - 
     - RO
     - 7
     - CORE_RESET: the core domain is in reset
   * - 
     - 
     - RO
     - 15:8
     - VALID_POINTS: grid points that took part in the last fit, 0 for REF and WARP
   * - 0x00C
     - IRQ
     - RW1C
     - 0
     - DONE pending, which reads the ``irq`` line and is cleared by writing 1
   * - 0x010
     - FRAME
     - RW
     - 12:0
     - WIDTH in pixels
   * - 
     - 
     - RW
     - 28:16
     - HEIGHT in pixels
   * - 0x014
     - REF_Y
     - RW
     - 31:5
     - base of the reference luma plane (bits 4:0 read 0)
   * - 0x018
     - REF_L1
     - RW
     - 31:5
     - base of the reference L1 plane
   * - 0x01C
     - REF_L2
     - RW
     - 31:5
     - base of the reference L2 plane
   * - 0x020
     - CAP_Y
     - RW
     - 31:5
     - base of the capture luma plane
   * - 0x024
     - CAP_C
     - RW
     - 31:5
     - base of the capture chroma plane
   * - 0x028
     - CAP_L1
     - RW
     - 31:5
     - base of the capture L1 plane
   * - 0x02C
     - CAP_L2
     - RW
     - 31:5
     - base of the capture L2 plane
   * - 0x030
     - OUT_Y
     - RW
     - 31:5
     - base of the output luma plane
   * - 0x034
     - OUT_C
     - RW
     - 31:5
     - base of the output chroma plane
   * - 0x038
     - STRIDE_Y
     - RW
     - 15:5
     - line stride in bytes of every full-size plane (bits 4:0 read 0)
   * - 0x03C
     - STRIDE_L1
     - RW
     - 15:5
     - line stride in bytes of both L1 planes
   * - 0x040
     - STRIDE_L2
     - RW
     - 15:5
     - line stride in bytes of both L2 planes
   * - 0x044
     - GRID_ORIGIN
     - RW
     - 9:0
     - X of the first grid block in L2 pixels
   * - 
     - 
     - RW
     - 25:16
     - Y of the first grid block in L2 pixels
   * - 0x048
     - GRID_STEP
     - RW
     - 7:0
     - STEP_X in L2 pixels
   * - 
     - 
     - RW
     - 15:8
     - STEP_Y in L2 pixels
   * - 
     - 
     - RW
     - 20:16
     - COUNT_X, 1 to 16
   * - 
     - 
     - RW
     - 27:24
     - COUNT_Y, 1 to 12
   * - 0x04C
     - SAD_THRESHOLD
     - RW
     - 17:0
     - a grid point is valid only with a fine SAD below this
   * - 0x050
     - TEXTURE_MIN
     - RW
     - 15:0
     - least texture sum of a valid grid point, in each direction
   * - 0x054
     - FIT_CTRL
     - RW
     - 7:0
     - MIN_POINTS: least number of valid points for a fit
   * - 
     - 
     - RW
     - 11:8
     - DET_SHIFT: the singularity threshold of the fit
   * - 
     - 
     - RW
     - 19:16
     - NORM: N of the model, rho2 = (dx^2 + dy^2) / 4^N
   * - 0x058
     - CENTER
     - RW
     - 12:0
     - X of the optical center in full-resolution pixels
   * - 
     - 
     - RW
     - 28:16
     - Y of the optical center
   * - 0x05C
     - MODEL_S
     - RW
     - 31:0
     - s, signed, units of 2^-24
   * - 0x060
     - MODEL_K
     - RW
     - 31:0
     - k, signed, units of 2^-24
   * - 0x064
     - MODEL_TX
     - RW
     - 31:0
     - tx, signed, units of 2^-16 pixel
   * - 0x068
     - MODEL_TY
     - RW
     - 31:0
     - ty, signed, units of 2^-16 pixel
   * - 0x070
     - PYR_PIXELS
     - RO
     - 31:0
     - luma pixels accepted by the pyramid in the last job
   * - 0x074
     - PYR_CYCLES
     - RO
     - 31:0
     - cycles from the pyramid's first to its last accepting cycle, both counted
   * - 0x078
     - MATCH_CYCLES
     - RO
     - 31:0
     - cycles of matching
   * - 0x07C
     - FIT_CYCLES
     - RO
     - 31:0
     - cycles of the fit after matching
   * - 0x080
     - WARP_PIXELS
     - RO
     - 31:0
     - luma pixels written by the warp in the last job
   * - 0x084
     - WARP_CYCLES
     - RO
     - 31:0
     - cycles from the warp's first to its last writing cycle, both counted

The four MODEL registers are also written by the block. At the end of an ANALYZE or
ALIGN job whose fit succeeded they take the fitted model. A failed fit leaves them as
they were. The frame and grid rules (W and H multiples of 4 from 64 to 4096, 32-byte
aligned bases and strides) are software's to keep and are not checked, except where
the range check below uses them.

Bus transfers
-------------

The slave drives HRDATA, HREADYOUT and HRESP from flops. Writes to any register but
CTRL complete without wait states. Reads and CTRL writes take one wait
state, because the read data and the decision on START are registered before they
are given to the bus. A read therefore always returns the value after all earlier
write. Byte and halfword writes change only their byte lanes (HSIZE and the low
address bits select them), and reads always return the whole word.

Only a START write can end with ERROR. The ERROR response takes two cycles, as
AHB-Lite requires: HRESP = 1 with HREADYOUT = 0, then HRESP = 1 with HREADYOUT = 1.
The slave takes no new address phase in the first of them. The JOB and IRQ_ENABLE
fields of a START write are written whatever the response.

Jobs
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - job
     - phases
   * - REF
     - pyramid of REF_Y into REF_L1 and REF_L2
   * - ANALYZE
     - pyramid of CAP_Y into CAP_L1 and CAP_L2, then matching of the reference pyramid
       against the capture pyramid with the fit running beside it
   * - WARP
     - range check of the MODEL registers, then the warp of CAP_Y and CAP_C into OUT_Y and
       OUT_C
   * - ALIGN
     - ANALYZE, then, if the fit succeeded, range check of the fitted model and the warp
       with it

A phase that writes DRAM ends only when the AXI write master is idle, that is, when
every beat it was given has been written and every write response has returned. The
matcher therefore reads the capture pyramid only after all of it is in DRAM, and DONE
is set only after the last output beat has been answered. Every phase also ends only
when every read burst that it issued has returned its last beat, so no read of one
phase is outstanding when the next phase starts or the job ends. A job ends as soon as
its last phase ends, or early when the fit fails in ALIGN or the range check refuses
the warp.

The range check refuses the warp unless all model parameters are in their supported
range and the frame fits the norm:

* ``0x00F00000 <= s <= 0x01100000``, so s is within 1/16 of 1,
* ``-0x00100000 <= k <= 0x00100000``, so k is within 1/16 of 0,
* ``-0x00800000 <= tx, ty <= 0x00800000``, so each shift is at most 128 pixels,
* ``fx^2 + fy^2 < 4^N``, with ``fx = max(cx, W - 1 - cx)`` and ``fy = max(cy, H - 1 - cy)``
  the farthest distances from the center (cx, cy) given by CENTER, and N given by NORM,
* for N = 12, 13 or 14, ``(b + 1)^2 (a + 1)^3 < L``, with L = 2110, 528 or 132, a the three
  bits of ``fx^2 + fy^2`` below bit 2N (``floor(8 (fx^2 + fy^2) / 4^N)``), and b the two
  bits of \|k\| below 0x00100000 (bits 19:18 of k, of its complement for a negative k, and 3
  for k = 0x00100000). This keeps every strip's source columns inside the warp's tile
  band, and accepts every model whose center lies at the middle of a frame of up to
  4096 x 4096.

For example, a 4000 x 3000 frame with the center at (2000, 1500) has
2000^2 + 1500^2 = 6,250,000, so NORM must be at least 12 (4^12 = 16,777,216), and at
N = 12 a = 2, which is accepted for every k. A 4096 x 4096 frame with the center at
(4095, 4095) and N = 13 has a = 3 and is refused when b is 2 or 3, and with the center at
(2560, 2048) and N = 12 it has a = 5 and is refused for b = 3 (\|k\| of 3/64 or more),
although that model would fit. A refused
warp ends the job with RANGE_ERROR = 1 and DONE, and raises the interrupt if enabled.
WARP checks the MODEL registers as they were at START, ALIGN checks the fitted model.
The check takes 15 cycles of ``clk``.

The result of a job is recorded when it ends: FIT_FAILED, FIT_REASON, RANGE_ERROR,
AXI_ERROR, VALID_POINTS and the six figure registers, and for a successful fit the
MODEL registers. Fields that the job had no phase for read 0, for example
VALID_POINTS and MATCH_CYCLES after REF. The AXI masters keep their error flags until
``rst_n``, so once a bad response has been seen AXI_ERROR is 1 in the result of every
later job until the core is reset. The job still runs to its end after an error
response and uses the data as it came.

Performance figures
~~~~~~~~~~~~~~~~~~~

PYR_PIXELS adds the pixels that the pyramid accepts in each cycle (0 or a quad of 4), and
PYR_CYCLES counts the cycles from its first to its last accepting cycle, both
included. WARP_PIXELS and WARP_CYCLES do the same for the luma pixels that the warp
writes. MATCH_CYCLES counts the cycles from the one in which matching is started to the
one in which it reports done, not counting the first. FIT_CYCLES counts the cycles
after that up to the one in which the fit reports done, and is 0 if the fit was done
first. MATCH_CYCLES plus FIT_CYCLES is thus the length of the analysis after the
pyramid. For example, a pyramid that accepts 4 pixels in each of 10 cycles, pauses for
2 cycles and accepts 4 in each of 30 more gives PYR_PIXELS = 160 and PYR_CYCLES = 42.
All figures are 32-bit counters of ``clk`` cycles or pixels and wrap at 2^32.

START handshake
---------------

A write of CTRL with bit 31 set is held in wait states until the core has taken the
job or refused it. The sequence is:

1. In the first wait state the slave sees START, writes JOB and IRQ_ENABLE, and checks
   CORE_RESET. If the core is in reset, the write ends with ERROR.
2. One cycle later the slave raises its request to the core. The configuration
   registers cannot change from then on, because the bus is stalled.
3. The core sees the request through a synchronizer. If a job is running, it refuses
   the request, and the write ends with ERROR. If the previous job's result is still on
   its way to the register file, the core waits until it has arrived.
4. Otherwise the core copies all configuration registers into its shadow registers,
   waits four ``clk`` cycles, starts the job and acknowledges.
5. The write ends with OKAY once the acknowledge has come back and BUSY reads 1. DONE
   is cleared in the same cycle, and ``irq`` falls when the job starts.

If the core enters reset before the acknowledge has come back, the write ends with
ERROR. In the unit testbench a START taken by an idle core completed after 7 to 12
wait states. The job runs on the shadow copy, so software may program the next job
while one runs. A STATUS read that follows a START with OKAY returns BUSY = 1, or
DONE = 1 if the job has already ended.

Interrupt
---------

``irq`` is a level output of a ``clk`` flop. It rises when a job's result has been
recorded in the register file, if IRQ_ENABLE was 1 in the START write of that job, so
software that takes the interrupt always reads DONE = 1. It falls when software writes
1 to IRQ bit 0, when a job starts, and on either reset.

IRQ bit 0 reads ``irq`` through a two-flop synchronizer. It follows a rise of ``irq``
two or three ``hclk`` cycles later. After a clearing write, ``irq`` falls within four
``clk`` cycles, and a read of IRQ whose address phase is taken on the third ``hclk``
edge after the edge that completes the write, or later, returns 0. DONE itself stays
set until the next START completes.

Reset
-----

The SoC releases ``rst_n`` synchronously to ``clk`` and ``hresetn`` synchronously to
``hclk``, and either may be asserted at any time. Each is the synchronous reset of its
own domain, so a transfer in the first cycle after it is released is taken normally,
and each reaches the other domain through a reset synchronizer (asynchronous assertion,
two-flop release) followed by a two-flop synchronizer. The ``hclk`` side sees the core
in reset at most three ``hclk`` edges after ``rst_n`` falls, and out of reset four or
five edges after it rises. The core sees the fabric reset at most three ``clk`` edges
after ``hresetn`` falls, and its end four or five edges after it rises. While a domain
is in reset, its side of each crossing is idle and the other side sees no request.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` aborts the job at once. The AXI valid and ready outputs fall with the reset,
even with ``clk`` stopped, and no handshake completes while it is low. The masters
forget their outstanding bursts, so the AXI port of the SoC must be reset with
``rst_n`` too. ``irq`` falls, the ``hclk`` side sees
CORE_RESET = 1 and BUSY = 0, and no result is recorded. The core's flops take the
reset only on a ``clk`` edge, and BUSY passes its own synchronizer, so BUSY can still
read 1 beside CORE_RESET for up to three ``hclk`` cycles after the first ``clk`` edge
of the reset, and while ``clk`` is stopped. DONE and the other status
fields keep the values of the last recorded job. A START write while CORE_RESET is 1,
or one that is waiting when the core enters reset, ends with ERROR. A START written
shortly before the reset may instead end with OKAY, if the core took it first, and the
job it started is then aborted. The register file keeps its contents. A START written
before CORE_RESET has fallen after the reset still ends with ERROR.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` clears the register file (ID aside) and the ``hclk`` side of every
crossing, and clears ``irq``. A running job is not affected, since it works on the
shadow copy. When it ends, its result and status are recorded in the register file
as usual, also if it ends while ``hresetn`` is still asserted (the result then waits
in the core and is recorded after the release), and ``irq`` rises if IRQ_ENABLE was 1
at its START. A result that was recorded before the reset is lost with the register
file. BUSY reads 1 after the release while the job runs. A START write that is waiting
when ``hresetn`` is asserted is abandoned with the bus. Its job either does not start
or starts with the complete configuration copied before the reset, never with a
partial copy. This is what step 4 of the handshake guards. The core starts a copied
job only if it has not seen the fabric reset within four cycles of the copy, and a
reset that changed the registers during the copy is seen within three.

Both resets
~~~~~~~~~~~

Both resets together, in any order and overlap, leave the block idle with the register
file cleared, no result and ``irq`` low. Each side of a crossing stays idle until
its own reset has been released and the other domain's reset has been seen to end.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be held for at least 32 ``clk`` cycles and ``hresetn`` for at least 8
``hclk`` cycles. These lengths hold at the rated clock periods. At other periods
``rst_n`` must also last at least four ``hclk`` cycles plus two ``clk`` cycles, and
``hresetn`` at least four ``clk`` cycles.

The core reset must last until the ``hclk`` side has seen it, dropped any START
request and reset its result acknowledge, and the core's synchronizers have seen that.
This takes at most three ``hclk`` edges to see the reset, one more to clear the
request, and two ``clk`` edges to sample it, about 12 ns or 14 ``clk`` cycles (15 at
800 ps). 32 cycles (29 ns, or 25.6 ns at 800 ps) leave more than twice that. The AXI masters and the other units need
one edge, and every clock gate but those of the model and the result flops is open
in reset. Those two stay shut, so a result keeps its model until the ``hclk`` side has
taken it.

The fabric reset must last until the core has seen it and cleared its side of every
crossing, so that no request or acknowledge is left for the ``hclk`` synchronizers to
find at the release. This takes at most three ``clk`` edges to see the reset and one
more to clear, about 3.6 ns (3.2 ns at 800 ps) or two ``hclk`` cycles. 8 cycles (20 ns) leave more than
four times that. A shorter pulse is still seen by the core, because the reset
synchronizer asserts asynchronously, but the ``hclk`` side could then find a stale
acknowledge after the release.

AXI conventions
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - ID
     - read client (ARID)
     - bursts
   * - 0
     - pyramid input
     - up to 16 beats of the luma plane being filtered
   * - 1
     - matcher windows
     - 1 to 4 beats
   * - 2
     - matcher reference blocks
     - 1 to 4 beats
   * - 3
     - warp tile refill
     - about 9 beats

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - ID
     - write stream (AWID)
     - bursts
   * - 0
     - L1
     - 1 to 4 beats
   * - 1
     - L2
     - 1 to 4 beats
   * - 2
     - output luma
     - 1 to 4 beats
   * - 3
     - output chroma
     - 1 to 4 beats

Every burst is INCR with 32-byte beats (AxSIZE = 5), starts 32-byte aligned and never
crosses a 4 KB boundary. Read bursts have 1 to 16 beats, and the read master keeps up to
32 of them outstanding, counted from AR to the beat with RLAST. Beats of one ID must
return in order, and beats of different IDs may be interleaved. RREADY may fall for a
few cycles when a client is slow. Write bursts have 1 to 4 beats. AW is issued only for
a burst whose data are all buffered, and W carries the bursts in AW order without
interleaving. W may run ahead of its AW while AWREADY is low. BREADY is high from the
second cycle after ``rst_n`` is released, and at most 255 write bursts wait for B.

Concurrent requests
-------------------

Where two requests meet on one register, handshake or address, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - register write during a job
     - The register changes at once and the job keeps its shadow copy. A write to a
       MODEL register during ANALYZE or ALIGN is overwritten if the fit succeeds.
   * - bus write of a MODEL register in the cycle in which a fitted model is recorded
     - The fitted model wins.
   * - START while a job runs
     - ERROR. The running job, DONE and the status are not affected.
   * - START in the few cycles after a job ends and before its result is recorded
     - The START waits, the result is recorded (DONE rises), and the START then ends with
       OKAY and clears DONE again.
   * - START around the assertion of ``rst_n``
     - OKAY if the core took it first (the job is then aborted), ERROR otherwise. Either
       may occur, and no job runs after the reset.
   * - START around the assertion of ``hresetn``
     - The transfer is abandoned. The job starts with the complete configuration or not
       at all.
   * - IRQ clear in the cycle in which ``irq`` rises
     - ``irq`` rises and stays high, since the clear was meant for an earlier interrupt.
   * - IRQ clear during a job
     - No effect on that job's interrupt, which rises at its end.
   * - result recorded in the cycle in which a START completes
     - The START wins and DONE is 0, because that result belongs to the previous job.
   * - read of STATUS or a figure register during a job
     - Returns the last recorded job's values, with BUSY = 1.
   * - AXI read and write of the same address
     - AXI orders neither against the other. The block reads a plane that it wrote only
       in a later phase, after every write response of that plane has returned. Within a
       phase it never reads a plane that it writes, as long as the planes do not overlap
       in DRAM. Overlapping planes give undefined output.
   * - writes of two streams to one address
     - AXI orders neither against the other, and the block never does it with planes
       that do not overlap.
   * - reads of one plane by two clients
     - Allowed and unordered. Reads have no side effects.
