Focus-bracket alignment block: integration notes
================================================

The block ``fba`` is one flat layout on ASAP7, 341.28 x 214.92 um, with its core
2.16 um inside the die edge. The core clock ``clk`` (909 ps) runs the processing
units and the AXI4 master, and the fabric clock ``hclk`` (2.5 ns) runs the
AHB-Lite register slave. The signal pins lie on the west and north edges, the
supply pins are the M9 straps over the whole die, and eight SRAM macros sit along
the south edge and in the north band. Ports, registers and the software view are
in the interface specification.

The figures in these notes come from run 22, the clean ``make signoff`` run at
commit ``ce78128`` (Closure). That run checked two databases: the frozen design,
which is the flow's final database, and the kit-update ECO applied to it. Pin and macro
coordinates are in um from the lower-left corner of the die. Run 23, the release
run from a fresh clone of commit ``0307270`` (release 1.0), built both databases
again and gave the same figures (Closure, section Run 23), so the views that
``make views`` and ``make eco-views`` write at that commit are the released ones.

Clocks
------

Both clock pins are on M6 near the middle of the west edge, above the macro
obstructions on M1 to M4, with ``clk`` at y = 106.448 and ``hclk`` at y = 108.432. Each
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
frozen    clk     slow    42,588  277.3     317.0   341.0      63.7    -12.6 to +8.6
frozen    clk     fast    42,588  173.3     196.4   212.0      38.8    -8.8 to +6.4
frozen    hclk    slow    830     196.6     198.9   201.5      4.9     -2.2 to +2.6
frozen    hclk    fast    830     117.5     120.2   122.9      5.3     -2.7 to +2.7
ECO       clk     slow    42,588  282.2     322.2   346.7      64.5    -12.1 to +8.4
ECO       clk     fast    42,588  176.0     199.5   215.4      39.4    -8.7 to +6.8
ECO       hclk    slow    830     199.5     201.6   204.7      5.2     -2.1 to +3.1
ECO       hclk    fast    830     119.2     121.8   124.1      4.8     -2.5 to +2.3
========  ======  ======  ======  ========  ======  =========  ======  ==============

The limits on ``clk`` are 350 ps of insertion and 80 ps of skew at every corner, and
the registers at the ports must lie within 30 ps of the mean arrival. Both
databases meet them at both corners. The margin is smallest on the ECO at the slow
corner, where the insertion is 3.3 ps inside its limit.

When the top balances the block against the demosaic stage and the NoC port, the
mean arrival is the figure to use, because every port budget below counts from it.
Use the rows of the database that is delivered. For example, at the slow corner
a neighbouring register that exchanges data with the frozen design on ``clk``
should see its clock about 317 ps after the edge at the ``clk`` pin (322 ps with
the ECO), and one on ``hclk`` about 199 ps after the edge at the ``hclk`` pin
(202 ps with the ECO).

The latest ``clk`` sinks are the gated registers that hold a word of the matcher's
raw row (``u_match.u_engine.g_raw[2].word``). The earliest are SRAM clock pins,
and that is intended. The macros ask for 50 ps of hold on every input, where a
scan flop asks for about 6 ps, and they give 218 ps of clock-to-output. Each SRAM
clock pin therefore has a buffer of its own beside the macro, fed from a tree net
up to about one tree stage ahead of the registers around it, so that skew pays the
SRAM hold instead of hold buffers (the specification, section Clock tree, and the
run record Hold buffers on functional paths, section Fix). In run 22 the earliest
sink is ``u_win1`` at the slow corner, 40 ps before the mean, and ``u_ref`` at the
fast corner, 23 ps before it. These early pins count in the skew limit, and the
top should balance to the mean, not to the earliest sink. ``hclk`` reaches only
the register slave and its side of the clock crossings, so its tree is small.

Pins and port budgets
---------------------

Signal pins are 0.084 x 0.024 um on M4 along the west edge and 0.024 x 0.084 um on
M5 along the north edge, within the regions that ``flow/floorplan.py`` sets for each
interface. The ranges below are the pin centers in the frozen DEF of run 22. The
ECO keeps every pin where it is, because its sign-off holds ports, pins, pin order
and outline fixed.

====================  =======================================  =====  =====  =========================
interface             ports                                    edge   layer  range (um)
====================  =======================================  =====  =====  =========================
core clock            ``clk``                                  west   M6     y = 106.448
fabric clock          ``hclk``                                 west   M6     y = 108.432
AHB-Lite slave        ``ahb_*`` (86 pins), of them the 34      west   M4     y = 92.172 to 214.092
                      outputs (y = 92.172 to 97.548)
interrupt             ``irq``                                  west   M4     y = 92.364
resets                ``hresetn``, ``rst_n``                   west   M4     y = 121.836, y = 174.636
scan outputs          ``scan_out[15:0]``                       west   M4     y = 155.148 to 158.508
scan inputs           ``scan_in[15:0]``                        west   M4     y = 209.772 to 213.996
test controls         ``scan_en``, ``test_mode``               west   M4     y = 119.148, y = 92.268
AXI read (AR, R)      ``m_axi_ar*``, ``m_axi_r*`` (312 pins)   north  M5     x = 0.780 to 170.604
AXI write (AW, W, B)  ``m_axi_aw*``, ``m_axi_w*``,             north  M5     x = 170.700 to 340.428
                      ``m_axi_b*`` (346 pins)
====================  =======================================  =====  =====  =========================

The west-edge signal pins all lie above y = 92.17, clear of ``u_win1`` in the
south-west corner. Every AHB-Lite pin but ``ahb_htrans[0]``, which the block does
not read, lies between y = 92.172 and 118.092. The pin placer orders the pins
within each region, so the west-edge positions can move from one layout to the
next. Against run 16 the AHB-Lite outputs are no longer below all the inputs, and
``irq``, the resets, the scan ports and the test controls have moved within the
region. The clock pins and the north pins have not moved. The north pins run
along the whole edge at y = 214.878, the read channels over the west half and the
write channels over the east half, so the AXI port of the NoC is best placed north
of the block.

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
minimum lengths and the behaviour of each reset alone and together are derived in
the interface specification, section Reset.

Scan and test
-------------

Every flop but the four of the two reset synchronizers is a mux-D scan flop, on 16
chains stitched in the layout. The RTL ties ``scan_out`` to 0. Chain 0 holds the
``hclk`` flops and chains 1 to 15 the ``clk`` flops, so no chain changes clock.

================================  ======  ===========  ================
chain                             clock   flops        polarity
================================  ======  ===========  ================
0                                 hclk    828          not inverting
1, 3, 5, 7, 9, 11, 13             clk     2,838 each   not inverting
2, 4, 6, 8, 10, 12, 14, 15        clk     2,839 each   inverting
================================  ======  ===========  ================

The figures are those of the frozen netlist of run 22 (43,406 scan flops), traced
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

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. Each net has 31
straps of 1.6 um, 10.8 um apart, that run north to south from y = 2.151 to
212.769. The ``VDD`` straps are centred at x = 10.16 to 334.16, and each ``VSS``
strap lies 2.6 um west of a ``VDD`` strap (x = 7.56 to 331.56). Below them the
grid (``flow/pdn.tcl``) has M8 straps at the same pitch, M5 and M6 straps, M1 and
M2 rails, and M5 straps at 2.7 um over every SRAM that rise straight to M8.

The static drop analysis of sign-off assumed that the top's bumps feed every second
M9 strap of each net, 21.6 um apart, at five points 43.2 um apart along it (y =
23.751, 66.951, 110.151, 153.351 and 196.551). That gives 16 x 5 = 80 feed points
per net, on the ``VDD`` straps from x = 10.16 to 334.16 and the ``VSS`` straps from
x = 7.56 to 331.56. ``make power-sources`` writes them from the floorplan, and they
stand in the ``[power]`` table of ``signoff/fba_common.toml``, which the sign-off of
both databases reads. A top that feeds the straps more sparsely must analyze the
drop again.

==================================  ==========  =====================  ======
figure                              budget      measured               run
==================================  ==========  =====================  ======
static drop on ``VDD``              2.5%        1.23% (8.6 mV)         22
static drop on ``VSS``              2.5%        1.05% (7.4 mV)         22
==================================  ==========  =====================  ======

These are the frozen design's figures in run 22, on the workload's power of
84.3 mW. The worst drop on both nets lies at a clock buffer near x = 106 um,
y = 54 um, between the window banks and the warp. The macro power in the
analysis rests on the macros' typical views and on the specified 3 mW for each
256x128 macro and 1.5 mW for each other macro.

Macros
------

The eight SRAMs are ASAP7 fakeram abstracts, fixed in place, with their pins on M4
along one vertical edge (west in R0, east in MY) and a halo of 2 um. Positions are
the lower-left corners in the frozen DEF of run 22. They are the same as in run 16
and in the ECO.

===========================  ===============  =============  ==================  ===========
instance                     macro            size (um)      position (um)       orientation
===========================  ===============  =============  ==================  ===========
``u_match.u_win1.u_macro``   fakeram_256x128  16.72 x 84.00  (2.160, 2.160)      MY
``u_match.u_win0.u_macro``   fakeram_256x128  16.72 x 84.00  (86.400, 2.160)     R0
``u_match.u_ref.u_macro``    fakeram_256x64   16.72 x 42.00  (86.400, 90.192)    R0
``u_pyr.u_line.u_macro``     fakeram7_64x256  33.25 x 46.80  (115.128, 155.808)  R0
``u_warp.u_tile00.u_macro``  fakeram_256x128  16.72 x 84.00  (228.204, 2.160)    MY
``u_warp.u_tile01.u_macro``  fakeram_256x128  16.72 x 84.00  (264.924, 2.160)    R0
``u_warp.u_tile10.u_macro``  fakeram_256x128  16.72 x 84.00  (285.660, 2.160)    MY
``u_warp.u_tile11.u_macro``  fakeram_256x128  16.72 x 84.00  (322.380, 2.160)    R0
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
specification, section Cell selection and the kit update). The design keeps at
least 25 ps of setup slack for it.

The ECO starts from the frozen database that sign-off checked. It resizes every
instance of a banned cell to an allowed drive strength, repairs timing under the
new wire capacitance and routes the changed nets again. It works on cells and
their wiring, so the outline, the pins, the macros and the supply grid stay as
these notes give them. In run 22 the frozen database held 17,731 banned
instances, and the change report lists each resize. The netlist held no banned
XOR2, XNOR2 or clock inverter cell.

=====================  ======================  ======
banned cell            resized to              count
=====================  ======================  ======
``INVxp33`` (RVT)      ``INVxp67``             13,028
``INVxp33`` (LVT)      ``INVxp67``             4
``BUFx2`` (RVT)        ``BUFx3``               3,925
``BUFx2`` (RVT)        ``BUFx4``               27
``BUFx2`` (LVT)        ``BUFx3``               538
``HB1xp67`` (RVT)      ``HB2xp67``             209
=====================  ======================  ======

The timing repair then added 139 hold buffers (137 ``BUFx3`` and 2 ``BUFx4``). It
raised 27 of the resized buffers and 2 of its own hold buffers to ``BUFx4``,
removed no cell and resized no other cell. 2,670 cells moved and 8,790 nets were
routed again. No banned instance is left. Slack at the new capacitance, by the ECO's own
extraction, is in the next table, and the ECO's clock figures are in the table
of section Clocks.

======================  =============  =============  ===============
check (ps)              frozen design  cells resized  after the ECO
======================  =============  =============  ===============
slow setup              +33.9          +27.5          +29.9
slow hold               +30.8          +31.6          +31.4
fast setup              +251.3         +243.1         +243.4
fast hold               +10.1          +9.9           +8.4
======================  =============  =============  ===============

No slew or capacitance was over its limit at any step. The run records Kit update
ECO and Closure give the trials on earlier databases.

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
``make signoff``                         both databases and their views where they are out of
                                         date, then the whole sign-off and the own checks of
                                         each
``make check-clock_slow``,               the clock figures of the final database at one corner,
``make check-clock_fast``                in ``build/checks/clock_slow.log`` and
                                         ``clock_fast.log``
``make eco``                             the ECO stage, which applies the kit-update ECO to the
                                         final database that sign-off checked
``make eco-views``                       the hand-off views of the ECO stage
``make eco-checks``                      the own checks of the ECO stage, with its clock
                                         figures in ``build/checks/eco_clock_slow.log`` and
                                         ``eco_clock_fast.log``
=======================================  ======================================================

Each target builds only what is out of date. The layout stages always run on 8
threads, because their results depend on the thread count.
