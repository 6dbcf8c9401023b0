Focus-bracket alignment block: integration notes
================================================

The block ``fba`` is one flat layout on ASAP7, 325.296 x 204.93 um, with its core
2.16 um inside the die edge. Release 1.0 was 341.28 x 214.92 um, and release 1.1
moved to the smaller outline once the warp's area was recovered. The core clock
``clk`` (909 ps) runs the processing units and the AXI4 master, and the fabric
clock ``hclk`` (2.5 ns) runs the AHB-Lite register slave. The signal pins lie on
the west and north edges, the supply pins are the M9 straps over the whole die,
and eight SRAM macros sit along the south edge and in the north band. Ports,
registers and the software view are in the interface specification.

Every level is laid out from one RTL, ``rtl/`` with the band rule in the sequencer. The
frozen design ``fba`` is laid out anew from it, and ``fba_eco`` is the kit-update ECO on
that layout. The outline is still derived from the cell area counted at release 1.1's
freeze, so the outline, the pin regions, the macro places, the supply grid and the port
budgets in these notes hold for the current layouts. Figures measured on a database (pin
centres, clock arrivals, scan chain lengths, drop and ECO counts) are those of release
1.2's ``fba`` and ``fba_eco``, which run 28 rebuilt byte for byte from run 26, the sign-off
run of commit ``6c0f9ed``. Figures of the current layouts are in the README. Run 24
(commit ``37a4dd3``, LVT tree) has the same floorplan, pins, macros, grid and scan chains;
its clock, drop and ECO figures are given beside run 26's where they differ. Pin and macro
coordinates are in um from the lower-left corner of the die.

Clocks
------

Both clock pins are on M6 near the middle of the west edge, above the macro
obstructions on M1 to M4, with ``clk`` at y = 101.456 and ``hclk`` at y = 103.44. Each
clock has a tree of its own, balanced from its pin. The table gives the arrival at
every register and SRAM clock pin, measured from the clock pin by the own clock
report (Own checks, section Clock insertion and skew). Insertion is the latest
arrival and skew is the latest minus the earliest. Arrivals are late rising
arrivals with the 5% derate of the constraints. The frozen design is timed on the
flow's extraction, and the ECO on its own extraction of each corner with the kit
update's higher wire capacitance.

========  ======  ======  ======  ========  ======  =========  ======  ==============
database  clock   corner  sinks   earliest  mean    insertion  skew    port registers
                                  (ps)      (ps)    (ps)       (ps)    from mean (ps)
========  ======  ======  ======  ========  ======  =========  ======  ==============
frozen    clk     slow    39,028  243.7     273.0   294.1      50.4    -8.7 to +6.3
frozen    clk     fast    39,028  163.3     182.1   199.9      36.6    -5.3 to +8.0
frozen    hclk    slow    826     165.7     168.8   171.0      5.3     -1.8 to +2.3
frozen    hclk    fast    826     107.7     110.8   114.8      7.1     -2.9 to +4.0
ECO       clk     slow    39,028  247.9     277.4   298.3      50.3    -9.0 to +6.6
ECO       clk     fast    39,028  165.6     184.8   202.8      37.2    -5.5 to +8.4
ECO       hclk    slow    826     168.1     171.0   173.3      5.2     -1.8 to +2.3
ECO       hclk    fast    826     109.1     112.2   116.3      7.2     -2.9 to +4.1
========  ======  ======  ======  ========  ======  =========  ======  ==============

The limits on ``clk`` are 350 ps of insertion and 80 ps of skew at every corner, and
the registers at the ports must lie within 30 ps of the mean arrival. Both
databases meet them at both corners. The margin is smallest at the slow corner,
where the skew is 29.6 ps and the insertion after the ECO 51.7 ps inside their
limits. Run 24, with LVT tree buffers, had 328.9 ps of insertion and 71.0 ps of
skew there on the frozen design and 335.4 ps and 72.7 ps with the ECO; release
1.0 had 341.0 ps and 63.7 ps, and 346.7 ps with the ECO.

When the top balances the block against the demosaic stage and the NoC port, the
mean arrival is the figure to use, because every port budget below counts from it.
Use the rows of the database that is delivered. For example, at the slow corner
a neighbouring register that exchanges data with the frozen design on ``clk``
should see its clock about 273 ps after the edge at the ``clk`` pin (277 ps with
the ECO), and one on ``hclk`` about 169 ps after the edge at the ``hclk`` pin
(171 ps with the ECO).

The latest ``clk`` sink is a register of the warp fetch
(``u_warp.u_fetch.held_parts``) at both corners. The tree's buffers are SLVT
(``BUFx12f`` and ``BUFx16f``), which took about 35 ps off the insertion against
LVT buffers of the same tree (the run record Clock tree structure, section SLVT
tree buffers). The earliest sinks are SRAM clock pins, and that is intended. The macros ask for 50 ps of
hold on every input, where a scan flop asks for about 6 ps, and they give 218 ps
of clock-to-output. Each SRAM clock pin therefore has a buffer of its own beside
the macro, fed from a tree net up to about one tree stage ahead of the registers
around it, so that skew pays the SRAM hold instead of hold buffers (the
specification, section Clock tree, and the run record Hold buffers on functional
paths, section Fix). In run 26 the earliest sink is ``u_ref`` at the slow
corner, 29.3 ps before the mean, and ``u_win0`` at the fast corner, 18.8 ps
before it. These early pins count in the skew limit, and the top should balance to
the mean, not to the earliest sink. ``hclk`` reaches only the register slave and
its side of the clock crossings, so its tree is small.

Pins and port budgets
---------------------

Signal pins are 0.084 x 0.024 um on M4 along the west edge and 0.024 x 0.084 um on
M5 along the north edge, within the regions that ``flow/floorplan.py`` sets for each
interface. The ranges below are the pin centers in release 1.2's frozen DEF (run 26, the
same as run 24's). The
ECO keeps every pin where it is, because its sign-off holds ports, pins, pin order
and outline fixed.

====================  =======================================  =====  =====  =========================
interface             ports                                    edge   layer  range (um)
====================  =======================================  =====  =====  =========================
core clock            ``clk``                                  west   M6     y = 101.456
fabric clock          ``hclk``                                 west   M6     y = 103.440
AHB-Lite slave        ``ahb_*`` (86 pins), of them the 34      west   M4     y = 92.172 to 204.108
                      outputs (y = 93.228 to 103.884)
interrupt             ``irq``                                  west   M4     y = 94.572
resets                ``hresetn``, ``rst_n``                   west   M4     y = 95.532, y = 161.964
scan outputs          ``scan_out[15:0]``                       west   M4     y = 141.420 to 144.780
scan inputs           ``scan_in[15:0]``                        west   M4     y = 201.324 to 204.012
test controls         ``scan_en``, ``test_mode``               west   M4     y = 113.100, y = 95.244
AXI read (AR, R)      ``m_axi_ar*``, ``m_axi_r*`` (312 pins)   north  M5     x = 0.780 to 162.636
AXI write (AW, W, B)  ``m_axi_aw*``, ``m_axi_w*``,             north  M5     x = 162.732 to 324.300
                      ``m_axi_b*`` (346 pins)
====================  =======================================  =====  =====  =========================

The west-edge signal pins all lie above y = 92.17, clear of ``u_win1`` in the
south-west corner. Every AHB-Lite pin but ``ahb_htrans[0]``, which the block does
not read, lies between y = 92.172 and 103.884. The pin placer orders the pins
within each region, so the west-edge positions can move from one layout to the
next. Against release 1.0 the regions follow the smaller outline. The clock pins
stay 1 um either side of the middle of the west edge, which puts them about 5 um
lower, and the AHB-Lite pins, the resets, the scan ports and the test controls
were ordered again within the west region. The north pins run along the whole edge
at y = 204.888, the read channels over the west half and the write channels over
the east half, so the AXI port of the NoC is best placed north of the block. Their
split moved with the middle of the edge, from x = 170.65 to 162.68.

Every budget is the delay outside the block, counted from the mean clock arrival
at the block's registers (see Clocks). For an input it is how late after the clock
edge the data may reach its pin. For an output it is the time left to the top,
because the data is at the pin at least that long before the next edge. The
minimum delay is 0 at every port. The constraints assume a BUFx4 (RVT) driving
every input and a load of 5 fF on every output.

=====================================  ========  ===========  ============
ports                                  clock     input (max)  output (max)
=====================================  ========  ===========  ============
AHB-Lite                               ``hclk``  1.0 ns       1.2 ns
AXI read and write                     ``clk``   400 ps       450 ps
``irq``                                ``clk``                500 ps
``rst_n``                              ``clk``   400 ps
``hresetn``                            ``hclk``  1.0 ns
``scan_in[0]``, ``scan_out[0]``        ``hclk``  1.0 ns       1.2 ns
``scan_in[15:1]``, ``scan_out[15:1]``  ``clk``   400 ps       450 ps
=====================================  ========  ===========  ============

These are the budgets of the functional mode (``constraints/fba_func.sdc``), in
which ``scan_en`` and ``test_mode`` are held at 0. In the shift mode
(``constraints/fba_shift.sdc``) both clocks run at 10 ns and every port has 3 ns.
The sign-off configuration (``signoff/fba.toml``) holds every functional input to
a budget of at least 400 ps and every functional output to at least 450 ps, with
the same driver and load.

The AXI valid and ready outputs (``m_axi_arvalid``, ``m_axi_rready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``) are flops ANDed with
``rst_n``, so they also fall as soon as ``rst_n`` is asserted, without a clock.
Some output bits are constant because of how the block uses AXI, and synthesis
ties them: ARSIZE and AWSIZE (5), ARBURST and AWBURST (INCR), the upper bits of
ARLEN and AWLEN, the five low address bits and bits 15:10 of every write sample.
The block never reads ``m_axi_bid``, ``ahb_htrans[0]`` or bits 15:10 of a read
sample.

Read latency and bandwidth
--------------------------

The warp reads its source rows ahead of need with up to 32 read bursts in flight, and
keeps four pixels a cycle on the workload frame at 200 ``clk`` cycles of read latency
(182 ns at 909 ps, 160 ns at 800 ps). It reads every source row of a 128-pixel strip
once, and one output row of a strip takes 32 cycles, so where every strip reads all H
rows it reads one luma and half a chroma row every 32 cycles. A row of the workload
frame averages 8.5 to 9 beats of 32 bytes. Over a frame (the bytes of ARID 3 divided by
WARP_CYCLES; run 55 on the RTL, in the run record Warp read bandwidth) the warp reads:

=========  ======================================  =================  =====================
frame      model                                   beats every 32     GB/s at 1.1 and
                                                   cycles             1.25 GHz
=========  ======================================  =================  =====================
256x256    the fit to the workload capture         12.75              14.0 and 15.9
256x256    the model that made the capture         12.75              14.0 and 15.9
256x256    s = 1.02, k = 0.025                     13.5               14.9 and 16.9
256x256    s = 1.0625, k = 1/16                    13.5               14.9 and 16.9
1024x512   the model that made the capture         13.7               15.1 and 17.1
4096x512   the model that made the capture         13.8               15.2 and 17.3
4096x64    s = 1.0625, k = 0                       14.2               15.6 and 17.7
=========  ======================================  =================  =====================

Every job had its centre in the middle of the frame, planes starting on page boundaries
and a row pitch of twice the width. So plan the port for about 13.5 beats every 32
cycles on the workload, which is about 15 GB/s at 1.1 GHz and 17 GB/s at 1.25 GHz, and
up to about 14.2 beats in the cases measured. Two bounds hold for every supported model.
A row costs at most 14 beats and a strip reads at most H luma and H/2 chroma rows, so
over the full 128-pixel strips of a frame the warp reads at most 21 beats every 32
cycles (23.1 and 26.3 GB/s); a last strip narrower than 128 pixels reads more per cycle.
Within a strip the steepest model moves on by up to 1.25 luma and 0.625 chroma rows per
output row, so over a run of output rows the refill asks for at most 1.875 rows of 14
beats, 26.25 beats every 32 cycles (28.9 and 32.8 GB/s; warp unit, section Capacity and
latency). Over shorter stretches, as while the rings fill at the start of a WARP, the
refill asks for rows back to back and the port carries up to one beat a cycle.

At longer latencies the rate also depends on
the row pitch and on where the planes lie in their 4 KB pages, because a burst stops at
each page boundary. At 600 cycles (545 ns and 480 ns) it lay between 3.75 and 4.0 pixels
a cycle in the cases of the specification's section Throughput (run 54, on the RTL), and
with a row pitch 32 bytes longer than the row the wide frames there lost only two cycles
each. The rate of the specification is measured with reads answered within 200 cycles,
so that is the latency to plan the NoC port for.

Resets
------

Both resets are active low and are used directly as the synchronous reset of their
own domain, so the SoC must release ``rst_n`` synchronously to ``clk`` and
``hresetn`` synchronously to ``hclk``, within the input budgets above. Either may be
asserted at any time, and no order or overlap between the two is required. Each
reaches the other domain through a reset
synchronizer (asynchronous assertion, two-flop release) and a two-flop
synchronizer, as ``rtl/fba_rst_sync.sv`` and ``rtl/fba_cdc.sv`` show.

=============  ===================  ======================================================
reset          minimum length       what it does alone
=============  ===================  ======================================================
``rst_n``      32 ``clk`` cycles    Aborts the running job and clears the core. The AXI
                                    valid and ready outputs fall at once, and the masters
                                    forget their outstanding bursts. ``irq`` falls. The
                                    register file keeps its contents and its last result,
                                    STATUS shows CORE_RESET, and a START ends with ERROR.
``hresetn``    8 ``hclk`` cycles    Clears the register file (all but ID), the ``hclk``
                                    side of every crossing and ``irq``. A running job
                                    goes on with its copy of the configuration. Its
                                    result is recorded when it ends, or after the
                                    release if it ends during the reset.
=============  ===================  ======================================================

Because the masters forget their bursts, the AXI port of the NoC must be reset
together with ``rst_n``. The ``hclk`` side sees the core leave reset four or five
``hclk`` edges after ``rst_n`` rises, and a START written before CORE_RESET reads 0
ends with ERROR, so software should poll CORE_RESET after a core reset. The
minimum lengths hold at the rated clock periods. They, the lengths at other periods
and the behaviour of each reset alone and together are given in the interface
specification, section Reset.

Scan and test
-------------

Every flop but the four of the two reset synchronizers is a mux-D scan flop, on 16
chains stitched in the layout. The RTL ties ``scan_out`` to 0. Chain 0 holds the
``hclk`` flops and chains 1 to 15 the ``clk`` flops, so no chain changes clock.

================================  ======  ===========  ================
chain                             clock   flops        polarity
================================  ======  ===========  ================
0                                 hclk    824          not inverting
1 to 4, 6 to 9, 11 to 14          clk     2,601 each   inverting
5, 10, 15                         clk     2,602 each   not inverting
================================  ======  ===========  ================

The figures are those of release 1.2's frozen netlist (run 26, 39,842 scan flops; run 24
gives the same lengths), traced
by ``tests/scan/chains.py``. The ECO's netlist traces to the same lengths and
polarities. The kit's scan flops have an inverted output only, and
each chain passes QN to the next SI, so a chain of odd length inverts. Each chain
of chains 1 to 15 is first stitched by placement in a horizontal band that it
crosses east and back west, so that both of its ends are near the scan pins on the
west edge, and chain 0 snakes through the ``hclk`` flops row by row
(``flow/scan_stitch.tcl``). After the clock tree is built, every chain keeps its
flops and ports but is stitched again leaf by leaf (``flow/scan_reorder.tcl``). The
chain order therefore changes with every layout, and test patterns must be made
from the final netlist of the run that is delivered. Every ``scan_out`` port is
driven by a buffer of its own.

``scan_en`` high selects the scan input of every scan flop, holds every clock gate
open through its test enable, and blocks the chip enable of every SRAM, because the
macros have no scan access and must not be written during shift. ``test_mode``
high bypasses the two reset synchronizers, so that the reset ports reach the
crossing logic directly while the tester drives them. It does nothing else. The
tester shifts with ``scan_en`` and ``test_mode`` at 1, both reset ports held
inactive (high) and both clocks at 10 ns. The own scan check
(``make check-scan``) shifts random data through every chain of the final netlist
on one 10 ns clock and compares each chain's length and polarity with the trace.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide and
10.8 um apart, that run north to south from y = 2.151 to 202.779. ``VDD`` has 29
straps, centred at x = 10.16 to 312.56, and ``VSS`` has 30, centred at x = 7.56 to
320.76. Each ``VSS`` strap lies 2.6 um west of a ``VDD`` strap, except the
easternmost, which has no ``VDD`` strap beside it because the next one would leave
the core. Release 1.0 had 31 straps of each net. Below them the grid
(``flow/pdn.tcl``) has M8 straps at the same pitch, M5 and M6 straps, M1 and M2
rails, and M5 straps at 2.7 um over every SRAM that rise straight to M8.

The static drop analysis of sign-off assumes that the top's bumps feed every second
M9 strap of each net, 21.6 um apart, at five points 43.2 um apart along it (y =
23.751, 66.951, 110.151, 153.351 and 196.551). That gives 15 x 5 = 75 feed points
per net, on the ``VDD`` straps from x = 10.16 to 312.56 and the ``VSS`` straps from
x = 7.56 to 309.96. ``make power-sources`` writes them from the floorplan, and they
stand in the ``[power]`` table of ``signoff/fba_common.toml``, which the sign-off of
``fba`` and ``fba_eco`` reads. A top that feeds the straps more sparsely must analyze the
drop again.

==================================  ==========  =====================  ======
figure                              budget      measured               run
==================================  ==========  =====================  ======
static drop on ``VDD``              2.5%        1.37% (9.6 mV)         26
static drop on ``VSS``              2.5%        1.18% (8.3 mV)         26
==================================  ==========  =====================  ======

These are the figures of release 1.2's frozen design (run 26), on the workload's power of
79.4 mW. The worst drop on ``VDD`` and on ``VSS`` lies at the SRAM clock buffer
``clkbuf_macro_7`` (x = 303.6 um, y = 86.1 um), beside the tile bank ``u_tile11``.
Run 24 gave 1.40% and 1.27% at 79.0 mW, and release 1.0 1.23% and 1.05% at
84.3 mW. The macro power in the analysis rests on the macros' typical
views and on the specified 3 mW for each 256x128 macro and 1.5 mW for each other
macro.

Macros
------

The eight SRAMs are ASAP7 fakeram abstracts, fixed in place, with their pins on M4
along one vertical edge (west in R0, east in MY) and a halo of 2 um. Positions are
the lower-left corners, which follow from the outline and are the same in every layout
of it (release 1.2's DEFs and run 24's included), and the ECO keeps them.
Against release 1.0, ``u_win0``, ``u_ref`` and ``u_line`` lie 3.996 um farther
west and the four warp tiles 15.984 um farther west, and ``u_line`` also lies
9.984 um lower, because the floorplan places the macros from the outline.

===========================  ===============  =============  ==================  ===========
instance                     macro            size (um)      position (um)       orientation
===========================  ===============  =============  ==================  ===========
``u_match.u_win1.u_macro``   fakeram_256x128  16.72 x 84.00  (2.160, 2.160)      MY
``u_match.u_win0.u_macro``   fakeram_256x128  16.72 x 84.00  (82.404, 2.160)     R0
``u_match.u_ref.u_macro``    fakeram_256x64   16.72 x 42.00  (82.404, 90.192)    R0
``u_pyr.u_line.u_macro``     fakeram7_64x256  33.25 x 46.80  (111.132, 145.824)  R0
``u_warp.u_tile00.u_macro``  fakeram_256x128  16.72 x 84.00  (212.220, 2.160)    MY
``u_warp.u_tile01.u_macro``  fakeram_256x128  16.72 x 84.00  (248.940, 2.160)    R0
``u_warp.u_tile10.u_macro``  fakeram_256x128  16.72 x 84.00  (269.676, 2.160)    MY
``u_warp.u_tile11.u_macro``  fakeram_256x128  16.72 x 84.00  (306.396, 2.160)    R0
===========================  ===============  =============  ==================  ===========

The macros ship typical views only. Their timing is therefore taken from the
typical view at every corner with a 10% derate, and their power from that view and
the specified figures above. Every figure that rests on the SRAMs (the paths into
and out of them, the block's power and the drop) is an estimate. The kit's
simulation models OR their writes and one macro has none, so the block is
simulated with the models in ``sim/``.

Kit-update ECO
--------------

The kit's later release bans the lowest drive strength of every buffer, inverter
and XOR/XNOR cell, clock tree buffers and inverters included, and raises the wire
capacitance per unit length by 10% on M1 to M4 and by 6% on M5 to M7 (the
specification, section Cell selection and the kit update). The frozen design
must keep at least 25 ps of setup slack at sign-off for it. Run 26 gives
+42.9 ps at the slow corner (run 24: +36.2 ps; release 1.0: +44.2 ps).

The ECO starts from the frozen database that sign-off checked. It resizes every
instance of a banned cell to an allowed drive strength, repairs timing under the
new wire capacitance and routes the changed nets again. It works on cells and
their wiring, so the outline, the pins, the macros and the supply grid stay as
these notes give them. In run 26 the frozen database held 17,536 banned
instances (run 24: 18,104), and the change report lists each resize. The netlist
held no banned XOR2, XNOR2 or clock inverter cell.

=====================  ======================  ======
banned cell            resized to              count
=====================  ======================  ======
``INVxp33`` (RVT)      ``INVxp67``             13,933
``INVxp33`` (LVT)      ``INVxp67``             56
``INVxp33`` (SLVT)     ``INVxp67``             4
``BUFx2`` (RVT)        ``BUFx3``               3,014
``BUFx2`` (RVT)        ``BUFx4``               55
``BUFx2`` (LVT)        ``BUFx3``               316
``HB1xp67`` (RVT)      ``HB2xp67``             158
=====================  ======================  ======

The timing repair then added 345 hold buffers (341 ``BUFx3`` and 4 ``BUFx4``),
resized no other cell and removed none (run 24: 237 hold buffers and two cells
resized for setup). 1,958 cells moved and 7,423 nets were routed again. No banned
instance is left. Slack at the new capacitance, by the ECO's own extraction, is in
the next table, and the ECO's clock figures are in the table of section Clocks.

======================  =============  =============  ===============
check (ps)              frozen design  cells resized  after the ECO
======================  =============  =============  ===============
slow setup              +32.8          +32.8          +32.8
slow hold               +33.5          +33.7          +33.7
fast setup              +221.0         +231.0         +240.7
fast hold               +10.4          +9.1           +10.5
======================  =============  =============  ===============

At the new capacitance the frozen design starts at +32.8 ps at the slow corner,
and the ECO ends there too; sign-off reads +39.7 ps on the ECO's database. Run
24 started at +20.8 ps and ended at +25.3 ps, and release 1.0 started at
+33.9 ps and ended at +29.9 ps. No slew or capacitance was over its limit at any
step. The run records Kit update ECO and Closure give the trials on earlier
databases.

Band rule ECO (release 1.2)
---------------------------

Release 1.2 added the band rule to the range check (the interface specification, section
Jobs), so that a model whose strips need source columns past the warp's tile band is
refused with RANGE_ERROR instead of warped (design review W2). It made the change in the
metal layers of release 1.1's kit-update database, as for a block whose base layers are
already fixed, and signed the result off as the level ``fba_meco``. That ECO ran at commit
``b60cc15`` (``make meco`` there, with ``eco/meco.tcl`` and its patch ``eco/meco_patch.sv``)
and is outside the build now. The current RTL carries the rule in ``rtl/fba_ctrl.sv``, so
``fba`` and ``fba_eco`` hold it in their own cells and no spare is used for it.

For a top that holds release 1.2's database: ``fba_meco`` keeps every cell of ``fba_eco``
in its place, the fill included, with the outline, the pins and the supply grid of these
notes. The rule's cone was synthesized on the spare cells' types into 32 gates, which read
14 flip-flops that release 1.1 already had (N from the core clock's shadow of the
configuration, bits 26:21 of the check's sum and bits 31 and 20:18 of k) and take over the
four loads of the range decision's net. The spares' inputs left their tie-low nets, 104
pins were rewired, and the 52 nets whose pins changed were routed again on M1 to M7. No
cell was added, removed, resized or moved.

Release 1.2's layout had 29 spare clusters (``flow/spares.tcl``) on a 40 um grid clear of
the macros, each of 24 cells behind its own tie-low cell, 696 in all. The patch used 32 of
them in five clusters east of the sequencer:

=============  ======  ==========  ==========  ==========  ==========  ==========  =====
type           before  cluster 10  cluster 11  cluster 12  cluster 13  cluster 14  after
=============  ======  ==========  ==========  ==========  ==========  ==========  =====
``NAND2x2``    87      2           3                                               82
``NOR2x2``     87                  3           1                                   83
``AND2x2``     87      3           3                                   2           79
``OR2x2``      87      1           3                                               83
``INVx2``      87      3           2                       1                       81
``BUFx4``      87                                                                  87
``AO22x2``     58      2           2                       1                       53
``OA22x2``     58                                                                  58
``MAJx2``      58                                                                  58
all            696     11          16          1           2           2           664
=============  ======  ==========  ==========  ==========  ==========  ==========  =====

Clusters 10 to 12 lie at x = 142 um (y = 22, 62 and 102 um), clusters 13 and 14 at
x = 183 um (y = 22 and 62 um). Clusters 10 and 11 have no AND2x2 left, and cluster 11 no
NAND2x2, NOR2x2 or OR2x2. The other 24 clusters are untouched, so a later change near the
sequencer in that database finds its spares one grid step further out.

The masks that changed are M1 to M7 and the vias V1 to V6; sign-off's frozen check held
the base layers, V0, V7, M8, V8, M9 and V9 unchanged. The patch's slowest path, from the
shadow of N through the decision to the sequencer's state, kept +24.5 ps at the slow
corner by the stage's own extraction, against +32.8 ps before the change.

Speed grade ``fba_1g25`` (release 1.3)
--------------------------------------

The speed grade runs ``clk`` at 800 ps and is laid out anew on the kit update, with
release 1.2's function and ports (the specification, section Speed grade at 1.25 GHz).
Its die is 326.592 x 205.74 um, the core again 2.16 um inside the edge, which is
1.296 um wider and 0.81 um taller than release 1.2's. The figures of this section come
from release 1.3's layout, run 44 (``f8c7610``), unless named. Release 1.2's figures beside
them are those of ``fba_meco`` (run 28), which keeps the pins, macros and grid of release
1.1. The grade is now laid out from the same RTL as ``fba``, in the same outline, so its
pins, clock figures and spares move with the new layout; figures of the current layouts
are in the README.

Pins keep their interfaces, edges and layers. The regions follow the outline, so the
north pins run at y = 205.698 and split at x = 163.26, and the pin placer orders each
region anew:

=====================  =======  =====  ============================  ============================
ports                  edge     layer  1.2 (um)                      1.3 (um)
=====================  =======  =====  ============================  ============================
``clk``, ``hclk``      west     M6     y = 101.456, 103.440          y = 101.840, 103.888
AHB-Lite (86 pins)     west     M4     y = 92.172 to 204.108         y = 92.172 to 204.876
of them the outputs    west     M4     y = 93.324 to 97.452          y = 93.324 to 99.180
``rst_n``              west     M4     y = 143.532                   y = 99.660
``hresetn``            west     M4     y = 100.140                   y = 99.852
``irq``                west     M4     y = 100.236                   y = 99.564
``scan_en``            west     M4     y = 122.124                   y = 195.852
``test_mode``          west     M4     y = 100.332                   y = 99.756
``scan_in[15:0]``      west     M4     y = 201.324 to 204.012        y = 195.948 to 204.780
``scan_out[15:0]``     west     M4     y = 145.356 to 148.812        y = 143.436 to 147.276
AXI read (312 pins)    north    M5     x = 0.780 to 162.636          x = 0.780 to 163.212
AXI write (346 pins)   north    M5     x = 162.732 to 324.300        x = 163.308 to 325.740
=====================  =======  =====  ============================  ============================

The port budgets are those of release 1.2 in time outside the block (400 ps for AXI
inputs and ``rst_n``, 450 ps for AXI outputs, 500 ps for ``irq``, 1.0 and 1.2 ns on
AHB-Lite), counted from the mean clock arrival, so the block keeps 91 ps less of each
``clk`` period inside. The constraints are ``constraints/fba_1g25_func.sdc`` and
``constraints/fba_shift.sdc``.

The clock figures come from the own clock report on the grade's final database, with the
flow's extraction on the kit update's rules (release 1.2's are those of its ECO database,
the rows ECO in section Clocks). 54 spare flops whose clock pins are tied low are not
sinks.

========  ======  ======  ======  ========  ======  =========  ======  ==============
release   clock   corner  sinks   earliest  mean    insertion  skew    port registers
                                  (ps)      (ps)    (ps)       (ps)    from mean (ps)
========  ======  ======  ======  ========  ======  =========  ======  ==============
1.2       clk     slow    39,028  247.9     277.4   298.3      50.3    -9.0 to +6.6
1.2       clk     fast    39,028  165.6     184.8   202.8      37.2    -5.5 to +8.4
1.3       clk     slow    39,028  238.7     281.2   293.6      54.9    -4.7 to +12.3
1.3       clk     fast    39,028  164.7     187.1   196.6      31.9    -6.2 to +7.3
1.3       hclk    slow    826     158.1     163.9   166.2      8.1     -5.6 to +2.3
1.3       hclk    fast    826     102.8     105.7   109.0      6.2     -2.9 to +3.3
========  ======  ======  ======  ========  ======  =========  ======  ==============

A neighbouring register on ``clk`` should see its clock about 281 ps after the edge at the
``clk`` pin at the slow corner (277 ps in release 1.2). The earliest sinks are again SRAM
clock pins (``u_warp.u_tile11`` at both corners), and the latest at the slow corner is a
register of the read master's head (``u_axi_rd.head_data``).

Clock-to-output arcs of the slow and fast views (``fba_slow.lib``, ``fba_fast.lib``), at
the smallest clock transition and 5 fF, from ``scripts/liberty_arcs.py``. They count
from the clock pin, so they include the clock tree:

=================  ========  =============  =============  =============  =============
ports              clock     slow 1.2 (ps)  slow 1.3 (ps)  fast 1.2 (ps)  fast 1.3 (ps)
=================  ========  =============  =============  =============  =============
``ahb_hrdata``     ``hclk``  292 to 493     325 to 499     174 to 272     195 to 273
``ahb_hreadyout``  ``hclk``  396 to 410     400 to 415     224 to 231     223 to 231
``ahb_hresp``      ``hclk``  340 to 353     351 to 364     196 to 203     199 to 206
``irq``            ``clk``   449 to 470     403 to 421     275 to 286     249 to 259
``m_axi_araddr``   ``clk``   380 to 430     367 to 442     236 to 258     234 to 269
``m_axi_arid``     ``clk``   379 to 399     366 to 398     234 to 245     233 to 248
``m_axi_arlen``    ``clk``   377 to 423     371 to 397     233 to 257     234 to 247
``m_axi_arvalid``  ``clk``   410 to 430     417 to 437     251 to 261     261 to 272
``m_axi_awaddr``   ``clk``   368 to 405     372 to 412     230 to 247     232 to 250
``m_axi_awid``     ``clk``   376 to 404     380 to 403     233 to 246     235 to 247
``m_axi_awlen``    ``clk``   384 to 406     381 to 408     236 to 247     236 to 249
``m_axi_awvalid``  ``clk``   390 to 410     389 to 410     242 to 253     241 to 253
``m_axi_bready``   ``clk``   388 to 408     390 to 410     240 to 252     242 to 254
``m_axi_rready``   ``clk``   417 to 438     387 to 404     257 to 268     241 to 251
``m_axi_wdata``    ``clk``   353 to 436     356 to 422     220 to 259     219 to 256
``m_axi_wlast``    ``clk``   369 to 389     371 to 391     231 to 241     233 to 243
``m_axi_wstrb``    ``clk``   356 to 404     363 to 397     225 to 248     227 to 243
``m_axi_wvalid``   ``clk``   388 to 409     396 to 425     240 to 252     249 to 264
``scan_out``       ``clk``   354 to 429     361 to 409     218 to 262     225 to 260
``scan_out``       ``hclk``  405 to 418     379 to 392     234 to 241     218 to 224
=================  ========  =============  =============  =============  =============

The supply pins and the feed points of the drop analysis are release 1.2's: M9 straps
of 1.6 um at a pitch of 21.6 um for each rail, fed every 43.2 um along every second
strap (``signoff/fba_1g25.toml``, [power]), since the straps stand at the same places
from the die's origin. The sign-off command's power check gives 88.6 mW on the workload's activity at 800 ps
(79.8 mW for release 1.2 at 909 ps), of which the cells leak 1.41 mW at TT (1.28 mW in
release 1.2), and its drop analysis 1.81% on VDD and 1.60% on VSS (1.37% and 1.18%).

Spare cells (``flow/grade/spares.tcl``) stand in 54 clusters of 13 cells, 702 in all:
30 clusters on the 40 um grid clear of the macros and 24 on the squares with the most
control registers. Every cluster has one flop (``DFFHQNx1``, clock and data tied low,
outside the scan chains) and the same mix of gates:

=============  =====  ============
type           count  per cluster
=============  =====  ============
``NAND2x2``    108    2
``NOR2x2``     108    2
``AND2x2``     108    2
``OR2x2``      54     1
``INVx2``      54     1
``BUFx4``      54     1
``AO22x2``     54     1
``OA22x2``     54     1
``MAJx2``      54     1
``DFFHQNx1``   54     1
all            702    13
=============  =====  ============

``python3 scripts/spare_inventory.py DEF`` lists every cluster with its place. The
registers that release 1.2's patch joined (the shadow of N, the check's sum, k and
``params_ok``) lie 10 to 20 um from a cluster in this layout, with 65 to 78 spares in
clusters within 50 um, where release 1.2's patch took spares up to some 200 um away. A
spare flop used by a later change stands outside the scan chains and joins the clock
tree at its nearest leaf.

Rebuilding the databases
------------------------

Every database is built from a checkout by make, into ``build/``. The README lists
what the build needs and ``tools/README.rst`` which tool runs each step.

=======================================  ======================================================
command                                  what it builds
=======================================  ======================================================
``make final``                           synthesis, floorplan, placement with scan stitching,
                                         clock tree, routing and the final database with its
                                         GDS, in ``build/flow/results/asap7/fba/base/6_final.*``
``make views``                           the hand-off views in ``build/views``: GDS, abstract
                                         LEF, a Liberty model per corner, netlist, SPEF and SDC
``make signoff``                         every level, ``fba``, ``fba_eco`` and then
                                         ``fba_1g25``: the databases and their views where they
                                         are out of date, then the whole sign-off and the own
                                         checks of each
``make signoff-1g1``,                    the same for the 1.1 GHz levels ``fba`` and
``make signoff-1g25``                    ``fba_eco``, or for the speed grade alone
``make check-clock_slow``,               the clock figures of the final database at one corner,
``make check-clock_fast``                in ``build/checks/clock_slow.log`` and
                                         ``clock_fast.log``
``make eco``                             the ECO stage, which applies the kit-update ECO to the
                                         final database that sign-off checked
``make eco-views``                       the hand-off views of the ECO stage
``make eco-checks``                      the own checks of the ECO stage, with its clock
                                         figures in ``build/checks/eco_clock_slow.log`` and
                                         ``eco_clock_fast.log``
``make GRADE=1g25 final``,               the speed grade's final database and views, in
``make GRADE=1g25 views``                ``build/1g25``
=======================================  ======================================================

Each target builds only what is out of date. The layout stages always run on 8
threads, because their results depend on the thread count. Release 1.2's ``fba_meco`` is
built from a checkout of ``b60cc15`` (``make meco`` and ``make meco-views`` there).
