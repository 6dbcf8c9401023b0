Focus-bracket alignment block: specification
============================================

The block aligns every capture of a focus bracket to the bracket's reference
capture. It removes focus breathing (a per-frame magnification change) and one
term of radial lens distortion in two passes over 10-bit 4:2:0 frames in DRAM.
Pass 1 builds a two-level luma pyramid of the capture, matches 16x16 blocks of
the reference pyramid against it on a sparse grid and fits a four-term model
(scale, x shift, y shift, one radial term) to the block vectors. Pass 2
evaluates that model for every output pixel and resamples the capture's luma
and chroma bilinearly into the reference geometry.

The level is called ``fba``. It is one flat block on ASAP7 with a core clock of
1.1 GHz (909 ps at SS, 0.63 V, 100 C), about 50,000 standard cells and eight
SRAM macros. Software programs it through a 32-bit AHB-Lite slave on a 400 MHz
fabric clock; both passes move their data over one AXI4 master port with
256-bit data. Ports, registers and the reset rules are in the interface
specification (``doc/interface.rst``).

Frames in DRAM
--------------

Every sample is a 16-bit little-endian container with the value in bits 9:0.
Bits 15:10 are written as zero and ignored on reads. A frame is a luma plane of
W x H samples and an interleaved CbCr plane of W/2 pairs by H/2 rows, with Cb
at the even sample index. Chroma sample (i, j) sits on luma sample (2i, 2j).
The pyramid levels L1 (W/2 x H/2) and L2 (W/4 x H/4) are luma planes in the
same format. W and H are multiples of 4 from 64 to 4096. Every plane base is
32-byte aligned and every line stride is a multiple of 32 bytes. One 256-bit
beat holds 16 samples, sample i in bits 16i+15 to 16i.

For example, a 256x256 capture takes 128 KiB of luma and 64 KiB of chroma, its
L1 plane 32 KiB and its L2 plane 8 KiB.

Jobs
----

Software writes a job code and START into the control register. The
configuration registers are copied into core-domain shadow registers when the
job starts, so software may program the next job while one runs.

===========  ==================================================================
job          what it does
===========  ==================================================================
REF          builds L1 and L2 of the reference luma (REF_L1, REF_L2)
ANALYZE      builds L1 and L2 of the capture, matches the grid against the
             reference pyramid and fits the model; a successful fit updates
             the MODEL registers
WARP         warps the capture with the model in the MODEL registers
ALIGN        ANALYZE, then WARP with the fitted model; no warp after a failed
             fit
===========  ==================================================================

Every job ends with DONE in the status register and, when enabled, the
interrupt. Before any warp the control unit checks the model against the
supported range and refuses it with RANGE_ERROR, so a warp never starts with a
model that the tile store cannot follow. From release 1.2 the check also bounds the
source columns that a strip needs and refuses a model that could pass the tile band
(the band rule of the interface specification).

The model
---------

For a full-resolution reference pixel (x, y), with the optical center (cx, cy)
and the normalization exponent N from the registers,

.. math::

   dx = x - c_x,\quad dy = y - c_y,\quad
   \rho^2 = \frac{dx^2 + dy^2}{2^{2N}},\quad m = s + k\rho^2

.. math::

   x_s = c_x + dx\,m + t_x,\qquad y_s = c_y + dy\,m + t_y

Output pixel (x, y) is the capture resampled at (x_s, y_s). The registers hold
s and k in units of 2^-24 and t_x and t_y in units of 2^-16 pixel, as signed
32-bit numbers. Software chooses N so that rho^2 stays below 1 everywhere in
the frame (N = 8 for 256x256, N = 12 for 4000x3000).

The supported range is \|s - 1\| <= 1/16, \|k\| <= 1/16 and \|t_x\|, \|t_y\| <=
128 pixels. Focus breathing stays within a few percent, so the range has
margin for it, and it bounds the source window that the warp's tile store must
hold (see the warp section).

Units
-----

===================  ========  ======================================  ==============================
unit                 clock     job                                     memories
===================  ========  ======================================  ==============================
``fba_regs``         hclk      AHB-Lite slave, register file           none
``fba_cdc``          both      configuration copy, start, result       none
                               return, reset status
``fba_ctrl``         clk       job sequencer, range check, figures,    none
                               interrupt
``fba_axi_rd``       clk       AR issue for four clients, R routing    none
``fba_axi_wr``       clk       AW and W from one buffer per stream     none
``fba_pyr``          clk       5x5 box, /25, 2:1 decimation to L1, L2  ``u_line`` (64x256)
``fba_match``        clk       coarse and fine SAD search per grid     ``u_win0``, ``u_win1``
                               point                                   (256x128), ``u_ref`` (256x64)
``fba_fit``          clk       normal equations, sequential solve,     none
                               singularity and range checks
``fba_coord``        clk       model at every eighth pixel, linear     none
                               interpolation between
``fba_warp``         clk       tile store, held tap words, bilinear    ``u_tile00`` .. ``u_tile11``
                               resampling                              (256x128 each)
===================  ========  ======================================  ==============================

SRAMs, clock gates and synchronizers sit behind the wrappers
``fba_sram_*``, ``fba_cg``, ``fba_sync`` and ``fba_rst_sync``. Each SRAM wrapper
also blocks the chip enable while ``scan_en`` is high, because the macros have
no scan access.

.. include:: units/pyr.rst

.. include:: units/match.rst

.. include:: units/fit.rst

.. include:: units/coord.rst

.. include:: units/warp.rst

.. include:: units/axi.rst

.. include:: units/control.rst

.. include:: units/verification.rst

Size and the matcher's width
----------------------------

The plan estimated about 67,000 cells at 16 candidate offsets per cycle and set
CANDIDATES to the value, within 8 to 24, whose total comes nearest 50,000.
Synthesis counts far more. Each unit synthesized alone at the slow corner gave
these figures (registers kept, scan flops not yet swapped in):

====================  ========  ==========
unit                  planned   synthesized
====================  ========  ==========
``fba_match`` (8)     16,000    31,970
``fba_match`` (16)    26,600    42,662
``fba_warp`` with     16,000    77,212
``fba_coord``
``fba_axi_rd``,       10,500    15,141
``fba_axi_wr``
``fba_pyr``           6,500     14,681
``fba_fit``           4,000     5,943
``fba_regs``,         3,000     7,216
``fba_cdc``,
``fba_ctrl``
====================  ========  ==========

So CANDIDATES is 8, the smallest value, and the whole block synthesized to
148,399 cells flat, and to 160,283 once its long paths were pipelined. That is far from 50,000 at any value.
The size target stays the specification's figure of about 50,000 cells, which the
sign-off size check allows up to 1.5 times (75,000), so every level misses it and
the miss is listed as pending with its count and cause. Reaching it needs a smaller
architecture, not a cut of this one. The matcher at
8 takes 2,682 cycles a grid point, and the 12 MP projection stays under 7 M
cycles (see Throughput). The main excess was the warp: in release 1.0 it held copies
of the tile words that a group needs in flops (5,760 flops) and selected every
tap from 48 lanes, because the four single-port banks must serve luma, chroma
and refill without a bubble. Release 1.1 sized these from the warp's access
pattern (3,840 flops, a two-level select), and the block synthesizes to 129,859
cells (``runs/area_recovery.rst``). Every flop also costs an inverter, because the kit's scan
flops have only an inverted output.

Throughput
----------

Both passes move 4 luma pixels per cycle. On the 256x256 workload frame the
pyramid must accept 4 pixels in every cycle from its first to its last pixel,
and the warp must write 4 luma pixels in every cycle, so no row, strip or burst
boundary may leave a bubble. The testbench reads the figure registers and
reports ``pass1_px_per_cycle`` and ``pass2_px_per_cycle``; both must be at
least 4.0 at 200 cycles of read latency. There the warp runs with the model that
ALIGN fits to the workload capture (s = 1.03125, k = 0, t = (4, -2), center
(128, 128), N = 8). The testbench also runs WARP with the model that made the
capture (s = 1.03, k = 0.04, t = (3.5, -2.25)) at 600 cycles with random write
stalls, and with its own plane bases and rows 544 bytes apart both passes keep
4.0 there.

At 600 cycles pass 2 can fall below 4.0 where 4 KB page boundaries split the
rows' read bursts, which depends on the row pitch and on where the planes lie in
their pages. A split row costs two bursts, the read master keeps at most 32 in
flight (AXI masters, section Outstanding bursts), and the loss is largest where
the split rows gather in the same strips. No bound holds there for every model
and every place of the planes, so the table gives the cases measured with the
top-level testbench at a fixed latency of 600 cycles without write stalls (run 54,
the run record Warp rate at 600 cycles of read latency). Every output equals the
reference model's.
The capture model is the one above, the model with s and k at their maxima has
t = (3.5, -2.25), and the fitted model has s = 1.0079, k = 0.0005,
t = (0.67, 3.59) and center (2048, 260). The centers of the other wide cases lie
in the middle of the frame.

=========  =================  ==========  ===========================  =================  =============
frame      model              row pitch   plane bases                  WARP_CYCLES        pixels/cycle
=========  =================  ==========  ===========================  =================  =============
256x256    capture            512         CAP_Y 0x9E297980,            16,450             3.9839
                                          CAP_C 0x9E302BC0
256x256    capture            512         CAP_Y 0x9E200000,            16,384             4.0000
                                          CAP_C 0x9E300000
256x256    capture            512         16 random places             16,384 to 16,462   3.9810 to
                                                                                          4.0000
1024x512   s and k at their   2,048       24 random places             135,955 to         3.7517 to
           maxima, N = 10                                              139,748            3.8563
1024x512   capture, N = 10    2,048       24 random places             134,940 to         3.7893 to
                                                                       138,361            3.8853
1024x512   capture, N = 10    2,080       page start + 0x40 and        131,074            3.9999
                                          + 0x20
4096x512   fitted, N = 12     8,192       8 random places              545,061 to         3.8420 to
                                                                       545,855            3.8476
4096x512   capture, N = 12    8,192       8 random places              545,611 to         3.8410 to
                                                                       545,993            3.8437
4096x512   capture, N = 12    8,224       page start + 0x40 and        524,290            3.9999
                                          + 0x20
=========  =================  ==========  ===========================  =================  =============

The first case takes 16,384 cycles at 500 and at 200 cycles as well, and each of
the 16 random places of the 256x256 frame takes 16,384 at 200 cycles. A row pitch
32 bytes longer than the row spreads the splits over every strip, and both such
cases lose only two cycles in the frame.

Other models in the supported range can lose a few cycles a frame to the warp's
bank schedule. The extreme models of the warp unit's section Bank schedule for
the extreme models run at 3.9988 and 3.9998 pixels a cycle in its unit testbench.

A 12-MP capture (4000 x 3000) is projected from the workload's measured phases:

.. math::

   C_{12MP} = \frac{\sum_k w_k \cdot 3000}{r_1}
   + 108\,c_{match} + c_{fit} + \frac{12\,000\,000}{r_2}

where w_k are the fetched widths of the 17 pyramid strips of a 4000-pixel row
(their sum is the pixels the builder accepts per row), r_1 and r_2 the measured
pass figures, c_match the measured matching cycles per grid point (a 12 x 9
grid) and c_fit the measured fit cycles. The projection must be at most
7,000,000 cycles. Its warp term counts every strip at r_2, so it leaves out the
slower last strip of a 4000-pixel row, about 5,000 cycles (warp unit, section
Special cases), which the table below includes.

==========================================  ============
phase (plan)                                cycles
==========================================  ============
pyramid, 17 strips of up to 256 x 3000 / 4  3.26 M
matching, 108 points x about 1,350          0.15 M
fit                                         < 0.01 M
warp, 31 strips at 4, one of 32 px at 3.3   3.005 M
total                                       6.4 M
==========================================  ============

Memories
--------

All eight macros are ASAP7 fakeram abstracts with typical timing views only, so
timing into and out of them carries a 10% derate, and power and timing figures
that rest on them are estimates. The project writes its own simulation models
(``sim/``): the kit's models OR their writes and one macro ships no model.

======================  ================  ========  ============================================
instance                macro             size      content
======================  ================  ========  ============================================
``u_pyr.u_line``        fakeram7_64x256   64x256    four raw rows of a strip, L2 partial sums
``u_match.u_ref``       fakeram_256x64    256x64    six reference blocks
``u_match.u_win0/1``    fakeram_256x128   256x128   one 48x48 search window each; the
                                                    pyramid's input FIFO in pass 1
``u_warp.u_tile00-11``  fakeram_256x128   256x128   source tile, banked by row and column parity
======================  ================  ========  ============================================

Clocks, resets, modes and test
------------------------------

``clk`` (909 ps) runs everything but the register slave, which runs on
``hclk`` (2.5 ns, asynchronous to ``clk``). The SoC releases ``rst_n``
synchronously to ``clk`` and ``hresetn`` synchronously to ``hclk``, and the
block uses each directly as the synchronous reset of its own domain, timed as
an input. Each reset reaches the other domain through ``fba_rst_sync``
(asynchronous assertion, two-flop release) followed by an ``fba_sync`` in the
receiving domain, so the receiving logic sees both edges synchronously. Every
AXI valid and ready output is ANDed with ``rst_n`` after its flop, so it falls
as soon as the reset is asserted, even with the clock stopped. Every clock gate
but those of the sequencer's model and result flops is held open while its
domain's reset is asserted, so gated flops are reset too. Those flops have no
reset and keep a result until the ``hclk`` side has taken it. Each reset's behaviour alone and together, and its minimum length, are in
the interface specification.

All flops use synchronous reset, because the kit's scan flops have no
asynchronous reset. The two flops of each ``fba_rst_sync`` are the only
exception and the only non-scan flops.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, mode ``shift`` at 1,
with both clocks at 10 ns. Full scan uses mux-D scan flops (SDFH) in 16 chains
stitched by placement order: chain 0 in the ``hclk`` domain and chains 1 to 15
in the ``clk`` domain, so no chain changes clock. Once the clock tree is built,
each chain keeps its flops but is stitched again leaf by leaf, and the leaves
under one tree buffer together, so that most shift paths launch and capture on
one leaf and need no hold buffers. ``test_mode`` bypasses the
reset synchronizers; the tester holds both reset ports inactive during shift.
Clock gates (``fba_cg`` around the kit's ICG cells) gate every pipeline group
by its valid or enable, with ``scan_en`` on their test enable.

Floorplan
---------

The outline is a rectangle of 1.6 to 1. Utilization is counted as the flow
counts it: standard-cell area (scan flops included) plus macro area, over core
area. The macros take 10,685 um2 (six 16.72 x 84 um, one 16.72 x 42 um and one
33.25 x 46.8 um). The plan assumed about 8,300 um2 of cells, which at 54% gave
a core of about 35,200 um2, or 237 x 148 um.

The outline is derived from the frozen netlist (see RTL freeze below). In
release 1.1 its standard cells take 24,063.5 um2 once every flop is counted as
its scan twin, so the core needs (24,063.5 + 10,685.2) / 0.54 = 64,350 um2. At
1.6:1 that is 320.9 x 200.5 um. The height is rounded up to whole rows
(200.61 um) and the width is 1.6 times that in whole sites, so the core is
320.976 x 200.61 um inside a die of 325.296 x 204.93 um (66,663 um2, with
2.16 um from core to die edge). Release 1.0 had 27,612.9 um2 of cells, a core
of 336.96 x 210.60 um and a die of 341.28 x 214.92 um (73,348 um2).
``flow/floorplan.py`` holds the two areas counted at the freeze, not the
core, and derives the outline from them by this rule. It reports the starting
utilization that each netlist reaches inside the outline, and refuses macro
places that leave the core, overlap halos or block a pin channel. A new freeze
puts its own counts in their place; ``--cell-area`` prints the outline and the
macro places for a count first. The macro places, the pin regions and the
power grid follow the outline, and the feed points for the drop analysis are
written again from the new grid (``make power-sources``) into the sign-off
configuration. The limits hold the outline as a goal (die area at most
73,400 um2), which stays a ceiling for the smaller outline.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``2bbe6ab``, which synthesized to 149,501 cells
(148,927 without buffers and ties), 43,494 of them flops. A later RTL change
needs a reason from a report, a review or a failing test, and the outline
stays as above.

The RTL changed once after the freeze, for a reason from run 17's sign-off
report. Its rtl check compares the netlist with the RTL register by register
from matching start states. Synthesis had dropped registers that are constant
from reset on and joined registers that copy another, so from those start
states the two were different machines, and 17 outputs (``m_axi_bready`` and
the odd ``m_axi_wstrb`` bits among them) differed. Synthesis now keeps every
register under its RTL name, and the registers that served no function were
taken out of the RTL instead: bits 15:10 of each sample and the strobes that
the AXI write buffers stored as constants or copies (3,040 bits), and 1,227
constant or copied bits in the warp, register file, crossing unit, pyramid,
matcher and fitter, as the synthesis register record listed them. The ports
behave exactly as before, cycle for cycle: the unit benches and the
top-level bench give identical results. The new RTL synthesizes to 151,886
cells with 43,410 flops.

Release 1.1 froze the RTL again after the area recovery of the warp (the warp
unit's sections Access pattern and sizing and Verification, and
``runs/area_recovery.rst``). It changes no function: the register map, the
outputs and the throughput of the top-level testbench are those of release
1.0, apart from two faults of the warp's refill that 1.0 had on frames wider
than 256 pixels (frames of three or more strips never ended, and a row could
be fetched one beat short), and a band end that wrapped past column 4095.
The frozen RTL synthesizes to 129,867 cells with 39,846 flops, and the outline
above follows from its cell area.

Every level lays out one RTL, which is release 1.1's frozen RTL with the band rule in the
sequencer ``rtl/fba_ctrl.sv`` (release 1.2 added the rule to its layout by a metal-only
change) and with the following behaviour at the ends of jobs, which the refill and result
cases check (the verification section, Refill and result cases). The warp's tile refill
reads only while a warp runs, and its done waits until no refill read is in flight. The
refill's row counts and the planner's reference compare hold one past the last row of a
4,096-row frame. The sequencer ends every phase only when both AXI masters are idle. The
model's and the result flops' clock gates have no reset. The outline still follows from
release 1.1's count above, and the current cell count stands with the size miss in
``signoff/pending``.

================  ======================================================================
region            contents
================  ======================================================================
west edge pins    AHB-Lite, resets, ``irq`` and scan above ``u_win1`` (y > 90 um);
                  ``clk`` and ``hclk`` near the middle of the edge, on a layer above
                  the macros' obstructions
north edge pins   AXI read (AR, R) over the west half, AXI write (AW, W, B) over
                  the east half
south-west        ``u_win1`` flush with the west edge, pins east; SAD array east of
                  it; ``u_win0`` east of the array, pins west; ``u_ref`` above
                  ``u_win0``, pins west
south-east        tile banks in two facing pairs around 20 um channels
                  (``u_tile00`` pins east and ``u_tile01`` pins west, likewise
                  ``u_tile10`` and ``u_tile11``)
north band        register slave, crossings and control at the west; read master,
                  pyramid and ``u_line`` (pins west, 10 um clear of the north
                  edge) in the middle; coordinate generator, bilinear and write
                  master at the east; fitter near the control
================  ======================================================================

The table gives the intent for the logic. The placer gets no region for any
unit, so the logic settles by its connections: the placement picture
(``runs/pictures/fba_placement.png``) shows the register slave, crossings and
control around ``u_win0`` and ``u_ref`` at mid height, the read master near the
middle of the die, the fitter along the south edge by ``u_win0``, and the warp
over the whole east half.

Macros keep 2 um halos and at least 8 um pin channels, lie on the
manufacturing grid and use only R0 and MY, because the fakeram pins are on one
vertical edge on M4. Signals route on M1 to M7. The grid uses M1 and M2
followpins, sparse M5 and M6 straps, and M8 and M9 straps that carry the supply
and hold the block's power pins. The SoC feeds those pins at a stated pitch,
which sign-off takes as the sources of its static IR analysis. The drop budget
is 2.5% per rail with 3 mW per 256x128 macro and 1.5 mW per other macro.

Clock tree
----------

A trunk fed from the west pin and tapped along the die would put the eastern
leaves 100 ps or more behind the western ones (35 to 45 ps per buffered
segment at SS), so the tree is balanced from the pin instead. The builder
uses the clock wire resistance and capacitance of M5 (19 ohm/um where the
platform's estimate is 51), large SLVT buffers, double spacing on its upper
levels and a skew bound. The buffers are SLVT because insertion is set by
depth: eight or nine cells from the pin to a flop, each about 12% faster in
SLVT than in LVT. They are some 1,400 cells, about 1% of the instances, and
their leakage is under 0.1 mW at the typical corner. The trunk nets, which reach no register, are routed
on M6 and M7 (about 12 ohm/um). The root buffer sits at the pin and the first
branch point about 120 um east of it, near the centre of gravity of the sinks.
Every flop sits behind at most one clock gate, and every gated net is given to
the builder so that gated and free branches are balanced. A gate whose
registers spread far still comes out late, so after the tree each gate whose
latest leaf lies more than 10 ps behind the mean leaf of the free tree is
moved to a nearby free tree net that arrives earlier by about the difference.
The eight macro clock pins are disconnected before the tree is built.
Afterwards each one gets a buffer of its own beside the macro, so its pin and
wire load no register leaf. The macros ask for 50 ps of hold on every input and
give 218 ps of clock-to-output, so the buffer is fed about one tree stage ahead
of the registers around it: its aim is the arrival at the input of the nearest
register leaf's buffer, and its feed is the net of that leaf's own ancestry
whose timed arrival at the pin comes nearest the aim, with a second buffer
beside a far feed's driver where that comes nearer. Skew then pays the SRAM
hold instead of hold buffers. Hung directly on the nearest leaf, the four warp
tiles shared one leaf up to 103 um away and arrived 65 ps after the latest
flop. The farthest sink, at the south-east
corner, is about 310 um of wire from the pin. We aim at 320 ps of insertion and
60 ps of skew at the slow corner, inside the limits of 350 and 80 ps, which
leaves margin for the ECO's capacitance; port registers must lie within 30 ps
of the mean arrival.

Timing budget
-------------

The period is 909 ps at SS, 0.63 V, 100 C. Setup uncertainty is 27 ps on
``clk`` and 75 ps on ``hclk``, hold uncertainty 8 ps, and a 5% derate applies
to cells and nets early and late, 10% on the macros. Every port is registered
at the boundary, except that the five AXI valid and ready outputs are their
flops gated by ``rst_n`` and the fixed AXI fields are tied. AXI inputs have 400 ps and outputs 450 ps, AHB-Lite inputs
1.0 ns and outputs 1.2 ns, and ``irq`` 500 ps, all counted from the mean clock
arrival at the registers.

An LVT SDFHx1 scan flop has about 82 ps of clock-to-output and 27 to 35 ps of
setup at SS. With 27 ps of uncertainty and 5% derate on 650 ps of logic
(33 ps), a stage of 650 ps keeps 909 - 82 - 35 - 27 - 650 - 33 = 82 ps of slack
before clock skew, which covers the ECO's 25 ps. A 700 ps stage with RVT flops
would miss. So flops and clock gates are LVT, and every stage is pipelined to
at most 650 ps of logic and wire at the slow corner.

Paths planned from the start:

- Window ring to difference units, with a fanout up to CANDIDATES per
  register: the ring is placed beside the SAD array and duplicated where repair
  asks for it.
- SAD accumulator: the row sum is registered before it, so the loop holds only
  an 18-bit add and the enable.
- Warp tap: 218 ps macro clock-to-output (240 ps with derate), then the parity
  swap and lane select into a register, two mux levels at most, with the lane
  select placed in the channel between the banks of a pair.

Cell selection and the kit update
---------------------------------

Synthesis maps to LVT and RVT. SLVT is used for the clock tree's buffers and
by the floorplan stage's timing repair on critical paths (about 300 cells; the
later stages bar every other SLVT cell by name), and stays at or below 25% of
instances, for standby leakage. The kit's later
release bans the lowest drive of every buffer, inverter and XOR/XNOR family and
raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7. So the frozen
design keeps at least 25 ps of setup slack at sign-off, placement density
leaves room to upsize, and spare cell clusters (about 0.5% of the cells, inputs
tied) are placed on a 40 um grid after global placement for later functional
ECOs.

Speed grade at 1.25 GHz
-----------------------

The level ``fba_1g25`` implements release 1.2's function again at every layer
with ``clk`` at 800 ps, on the kit as its late release left it. The register
map, the band rule, the outputs, the pins and the count of scan chains stay
as in release 1.2. It lays out the same RTL as ``fba``. ``make GRADE=1g25`` builds it in
``build/1g25`` from ``designs/fba_1g25.json``, ``constraints/fba_1g25_func.sdc`` and
``flow/grade_1g25.mk``. Synthesis and every layout step read the kit update's
banned cells and its wire capacitance from the start, on a copy of the
platform whose ``setRC.tcl`` and extraction rules are the updated ones.

Timing budget at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~

An LVT SDFHx1 has about 82 ps of clock-to-output and 27 to 35 ps of setup at
SS. With 27 ps of uncertainty and the 5% derate on 600 ps of logic (30 ps), a
stage of 600 ps keeps 800 - 82 - 35 - 27 - 600 - 30 = 26 ps before clock
skew. Release 1.2 was pipelined to 650 ps stages, so its longest stages come
out some 50 ps short unless placement, cell choice or the clock tree make up
for them. The port budgets count from the mean clock arrival:

==========================  ===============================================================
path                        budget at 800 ps
==========================  ===============================================================
register to AXI output      800 - 450 - 27 = 323 ps for clock-to-output, the ``rst_n``
                            gate of the valid and ready outputs, and the wire to the pin
AXI input to register       800 - 400 - 27 - 35 = 338 ps of wire and logic
``rst_n`` to register       the same 338 ps, to some 40,000 registers
``rst_n`` to clock gate     about 170 ps: the gate's clock pin leads its registers by 110
                            to 150 ps, and the ICGx2 asks 52 ps of setup on its enable
==========================  ===============================================================

The reset stays a plain synchronous input. A reset register behind the port
would give the core a cycle more, but the interface specification (section
Reset) takes a transfer in the first cycle after the release.

Path families
~~~~~~~~~~~~~

Release 1.2's RTL (synthesized again at 800 ps on the kit update, 131,978
cells) was placed in release 1.2's outline
with scan flops, clock gates, the 5% derates and the uncertainties (run 30 in
``runs/speed_grade.rst``). ``make paths`` groups the endpoints by the register
groups that launch and capture them. The placement repair kept to LVT and
RVT; endpoints below each slack at SS:

=================================================  ======  ====  ======  ======  =======
family (launch to capture)                         worst   < 0   < -25   < -50   < -100
=================================================  ======  ====  ======  ======  =======
all endpoints                                      -45.9   145   33      0       0
resampler ``tap1`` to ``rise2`` and ``top2``       -45.9   81    30      0       0
``m_axi_wready`` to the write master               -35.6   5     3       0       0
``rst_n`` to write master, read master, fitter     -24.8   34    0       0       0
planner to ``p0`` and the ring slot                -24.5   9     0       0       0
fetch: ``xs_min`` and ``cfg_shadow`` to addresses  -15.0   11    0       0       0
coordinate generator                               -9.6    2     0       0       0
window bank write data, resampler vertical stage   -3.7    3     0       0       0
=================================================  ======  ====  ======  ======  =======

Each family was given a fix at its cause:

- The resampler's horizontal stage forms two differences of taps and then a
  product of each with the horizontal weight. It lies behind the tile read,
  where the nine-cycle rule of the warp (warp unit specification, section
  Nine-cycle rule) leaves no room for a stage, and its neighbours have no
  slack to take work over (``picked`` to ``tap1`` +45 ps, the vertical stage
  about 0). Cell choice closes it: the setup repair after the tree may take
  SLVT, and after the tree the stage keeps 8 to 11 ps (run 36). A carry-save
  form of the stage, proven equal to it, was tried and not kept: synthesis
  already merges the two differences into one adder row, and the new form
  gained 16 ps in synthesis's estimate for 7% more area, and lost 25 ps where
  the report leaves out buffering (``runs/speed_grade.rst``).
- ``m_axi_wready`` enters the W channel's select and queue logic early and
  ripples through some twelve gates. Placement closes it: a setup repair that
  prices a percent of period at 20% of area, and goes on with every end
  within reach, met it at placement (run 32). A form of the write master
  that takes the ready as a late select, proven equal, was tried and not
  kept, since the repair met the family without it.
- ``rst_n`` to registers is a buffer tree over the die, built by the placement
  repair, which meets it at placement in run 32 and keeps 18 ps after the
  tree. The clock gates' enables come out up to 63 ps short after the tree
  (run 38), because their clock pins lead. The routed repair closes them with
  the clock tree and the enables' drivers as they stand.
- Planner, fetch and coordinate generator: cell choice, in the same named
  repair steps. None of them is more than 25 ps short at placement.

No family is given to the RTL. With the repairs above every family meets after
routing (run 38: +26.4 ps at SS with the flow's extraction) with 8.4% SLVT, and
the RTL of release 1.2 stood as the grade's frozen RTL in release 1.3. The warp keeps its
stages, so the nine-cycle rule holds unchanged, the testbench's cycle counts are
those of release 1.2 and the 12 MP projection stays at 6,565,886 cycles.

Repair steps and cells
~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT, flops and clock gates in LVT. The floorplan
stage's repair reads the barred cells (the kit update's banned cells, SLVT
logic and the platform's list), which release 1.1's did not. Two named repair
steps may take SLVT: the setup repair after the clock tree
(``flow/grade/cts_post.tcl``) and the repair on the routed layout. The
placement repair keeps to LVT and RVT, because with SLVT it ended 23 ps worse
on the same netlist (run 31 against run 30). A closing ECO on the routed
database may take SLVT too. The clock tree keeps its SLVT buffers. SLVT stays
under 25% of the cells, reported by unit in the own check ``vt_share``. Its
share follows the repair's choice of cones and moved from 8% to 29% between
layouts of nearly the same netlist (design review G15), so each named step
stops the flow above 20%, which leaves the rest of the limit to an ECO.

Outline and spares
~~~~~~~~~~~~~~~~~~

The grade's netlist has 24,301.4 um2 of standard cells once every flop is
counted as its scan twin. At 54% with the macros' 10,685.2 um2 and 1.6:1 the
core is 322.272 x 201.42 um and the die 326.592 x 205.74 um (67,193 um2,
within the ceiling of 73,400 um2). Macros, pins and sides follow the rules
of the floorplan section.

Spare clusters stand on the 40 um grid as before, and 24 more stand on the
squares of 30 um with the most control registers (sequencer, crossings,
register file, planner, fetch, AXI masters, the matcher's task units, pyramid
and fitter control), each at least 30 um from the next. Every cluster holds
NAND2, NOR2, AND2, OR2, INV, BUF, AO22, OA22, MAJ and a DFFHQNx1 flop,
behind its own tie-low cell. The integration notes give the inventory.

Own checks
----------

Sign-off is the installed ``signoff`` command. Our own scripts measure what it
does not: clock insertion and skew over every flop and macro clock pin, the
SLVT share, utilization and outline, clock-path slew if the SDC limits it, a
shift simulation through every chain, a four-state simulation with no unknown
control output after reset, and for the ECO the banned-instance list, the
changed-instance report and the refusal of review finding W2 on its netlist.
