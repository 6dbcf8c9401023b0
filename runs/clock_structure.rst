Clock tree structure
====================

Release 1.0 reached 341.0 ps of ``clk`` insertion at the slow corner and
346.7 ps after the kit-update ECO, inside the 350 ps limit but well above the
plan's aim of 320 ps. This run looks at where the late and early sinks sit and
changes the tree's structure in ``flow/cts_pre.tcl`` and
``flow/cts_post.tcl``. Both builds use the 1.0 netlist and outline. The
"before" figures come from the 1.0 scripts built again in this checkout, which
gave run 22's clock table to the last digit.

Figures after the tree are the own clock report on the tree's database with
wires estimated from placement (``make clock-stage STAGE=4_cts``). Final and
ECO figures are the own clock checks on the flow's extraction and on the ECO's
own extraction (``make check-clock_slow``, ``make check-eco_clock_slow`` and
their fast twins).

Where the late and early sinks were
-----------------------------------

Of the 42,588 ``clk`` sinks, 33,945 sit behind one of 111 clock gates. The
latest were the raw-row words of the matcher
(``u_match.u_engine.g_raw[2].word``), 120 flops behind one gate and spread
over 144 um of the SAD array. Their clock runs from the root buffer at the
west pin through a repeater to the first branch point near the die centre, back
west over three levels, into the gate after six buffers and through the
gate's own root buffer and a leaf 60 um away. That is nine cells above the
flop, one more than above a free flop. Places are in um and arrivals at each
cell's clock input, after the tree::

   clkbuf_0_clk                 (2.3, 106.4)      6.0 ps
   clkbuf_2_0__f_clk            (152.2, 114.5)   76.2
   clkbuf_leaf_10_clk           (39.8, 100.4)   220.4
   g_raw[2].u_cg_raw.u_icg      (40.0, 89.4)    258.6
   clkbuf_0__044607_            (41.4, 89.1)    283.9
   clkbuf_leaf_0__044607_       (38.7, 147.7)   325.4
   g_raw[2].word[8]/CLK         (31.4, 148.8)   361.8

The builder reports this tree as balanced to 29 ps, but by the timer the
gated groups whose flops spread far (raw-row words, the AXI write buffer
words, SAD stage 2) ended 15 to 20 ps behind the free flops, whose mean was
337 ps. The earliest sinks were SRAM clock pins, as intended, but three of the
eight (``u_pyr.u_line``, ``u_tile00``, ``u_tile01``) found no feed within
their 45 um search and fell back to a net that put them at 349 to 352 ps,
among the latest sinks. Each feed also hangs a buffer and up to 45 um of wire
on a shared upper-level net.

Fix
---

Three changes, all by query:

- The trunk nets, which reach no register, route on M6 and M7
  (``set_routing_layers -clock M6-M7``) at about 12 ohm/um instead of 19 on M5.
  The builder then puts its first branch point about 120 um east of the pin,
  near the sinks' centre of gravity (158.6, 119.4), with one repeater fewer on
  the way.
- Each SRAM clock buffer aims at the arrival at the input of its nearest
  register leaf's buffer, about one stage ahead of the registers there. Its
  feed is one of the four nets of that leaf's own ancestry, each tried and timed
  with the buffer beside the clock pin, fed directly or through a second
  buffer beside the feed's driver. All eight now land between 284 and 306 ps
  after the tree.
- A clock gate whose latest leaf lies more than 10 ps behind the free tree's
  mean leaf is tried on the three free tree nets within 40 um whose arrival
  makes up the difference, and keeps the best. Six gates moved, among them the
  AXI write buffer words that were latest after the first two changes (343.0
  to 331.1 ps at their latest leaf).

Results
-------

==================================  =================  =================
figure                              1.0 scripts        this run
==================================  =================  =================
after the tree, slow (estimate)     297.7 to 361.8     289.6 to 343.9
after the tree, mean and skew       340.4, 64.1        330.5, 54.3
after the tree, fast                187.4 to 226.6     182.6 to 216.9
final, slow                         277.3 to 341.0     273.2 to 333.3
final, slow mean and skew           317.0, 63.7        316.1, 60.1
final, fast                         173.3 to 212.0     172.1 to 207.9
final, fast skew                    38.8               35.7
ECO, slow                           282.2 to 346.7     278.5 to 339.2
ECO, slow mean and skew             322.2, 64.5        321.6, 60.7
ECO, fast                           176.0 to 215.4     175.3 to 211.2
port registers from mean, slow      -12.6 to +8.6      -13.5 to +7.0
port registers from mean, ECO slow  -12.1 to +8.4      -13.0 to +6.7
hold buffers after the tree         2,910              1,184
hold buffers at global route        710                693
hold buffers at the routed repair   186                0
hold buffers in the final database  3,800              1,878
routed repair, setup and hold       +39.0 ps, +0.6 ps  +29.8 ps, +5.8 ps
ECO start, slow setup               +33.9 ps           +21.9 ps
ECO final, slow setup, fast hold    +29.9 ps, +8.4 ps  +27.0 ps, +10.2 ps
ECO cells resized, added            17,731, 139        16,344, 530
==================================  =================  =================

Insertion and skew are in ps, late rising arrivals with derates, the earliest
to the latest sink. The latest sink after the fix is again a raw-row word,
``g_raw[1].word[88]`` at 333.3 ps, and the earliest is ``u_tile01``'s clock
pin at 273.2 ps. The final stage report (``make report STAGE=6_final``) gives
+29.5 ps of setup slack at the slow corner and +2.9 ps of hold at the fast one.

What did not work
-----------------

These trials ran on the same netlist and were dropped:

===========================================  ===============================
trial                                        result
===========================================  ===============================
builder allowed to copy clock gates          same tree, none copied
non-default rule on every trunk level        same tree and arrivals
skew bound of 30 ps instead of 60            same tree (builder sees 23 ps)
trunk layers alone, after the tree           mean 330.4, registers to 345.5,
                                             ``u_tile10`` and ``u_tile11`` at
                                             356 ps on their fallback feed
every gate split into copies per 60 um       84 gates, 312 copies, 11 levels,
                                             after the tree 301.6 to 376.4
gates of at most 512 flops split, at least   final 279.4 to 340.7, 3,841
64 flops a part                              hold buffers
leaf clusters of at most 40 flops            final 281.9 to 345.8, port
                                             registers -25.2 to +25.0,
                                             3,769 hold buffers
late gates moved one tree level up           none moved: a level is about
                                             38 ps, twice the excess
gates moved from 5 ps behind the mean        12 moved, final 272.1 to 333.2,
instead of 10                                2,103 hold buffers
===========================================  ===============================

The fix without the gate moves gave 332.4 ps and 1,953 hold buffers at the
final stage. The gate moves take the gated groups that were latest out of
the tail, but the tree then settles with another group 1 ps later, so they are
kept for the hold buffers and the fast-corner skew rather than for the
insertion.

Outline for the next netlist
----------------------------

The tree and the macro feeds find their objects and aims from the netlist and
the placement, so they carry over to a new outline. ``flow/floorplan.py`` now
derives the core from the counted areas instead of holding the 1.0 figures,
and gives the same floorplan files for the 1.0 counts. A trial count prints
the outline and macro places without building anything::

   python3 flow/floorplan.py --netlist build/synth/fba.v --lef ... --cell-area 21390
   floorplan: cells 21390.0 um2 and macros 10685.2 um2 at 54% and 1.6:1 give a core of
   308.448 x 192.78 um and a die of 312.768 x 197.1 um (61647 um2); this netlist would fill it to 64.7%

The places are legal there. At 2,000 um2 the script reports ``u_ref`` outside
the core and the halos of ``u_line`` and ``u_tile00`` overlapping, and exits
with 1. ``make check-floorplan`` passes on this run's layout (utilization
0.558, no failures).

What remains
------------

The goal of 330 ps after the ECO is missed by 9.2 ps. Insertion is set by the
depth: eight or nine cells from the pin to a flop at 35 to 40 ps each, and
the builder balances gated branches by its own delay model, which still
leaves the widest gated groups about 15 ps behind the mean.

Setup lost about 10 ps. The routed repair ends at +29.8 ps against +39.0 ps,
and the ECO starts from +21.9 ps against +33.9 ps. The worst path lies inside
the warp planner (``bank_luma_pass[0]`` to ``group[141]``), and its capture
clock comes 34 ps before its launch clock. The 25 ps kept for the kit update
must be checked by the sign-off's slack before this goes into a release.

The whole sign-off, the shift mode, the scan and equivalence checks were not
run on this build. The floorplan was left at the 1.0 outline, and the outline
for the reduced netlist is not yet derived (the specification, section
Floorplan).

Release 1.1 outline
-------------------

On the 1.1 netlist and its smaller outline (die 325.296 x 204.93 um), the same
scripts give 39,028 sinks, 257.9 to 328.9 ps at the slow corner after routing
(skew 71.0 ps) and 335.4 ps after the kit-update ECO (skew 72.7 ps), with the
port registers at -11.9 to +2.6 ps from the mean. The routed slack is +26.3 ps
for setup at the slow corner and +9.5 ps for hold at the fast one, and the ECO
ends at +25.3 ps. The latest sinks are now the warp planner's held-word
addresses, calendar and miss registers, behind one branch. These figures come
from the integration build of the freeze commit, estimated by the own clock
report; the sign-off run gives the recorded ones.

The latest branch passes ``clknet_4_3_0_clk``, which also feeds the clock
buffers of all four warp tile banks (the nearest tree net above their nearest
register leaf, 24 to 102 um away). Two further trials on this build were
dropped, both judged at the clock tree stage with wires estimated from the
placement (347.0 ps latest, 71.0 ps skew before them):

=====================================================  ===========  =========
trial                                                  latest (ps)  skew (ps)
=====================================================  ===========  =========
free leaves more than 10 ps after the mean register      347.1        71.1
moved to an earlier net within 40 um (one moved), and
buffers of late branches lifted past their driver
(eight lifted, each judged on its own registers)         386.7       130.6
each tile bank's buffer on a feed net of its own         355.0        79.0
=====================================================  ===========  =========

Lifting a branch loads the net above it, which delays every other branch on
that net, so the per-branch judgement made the tree as a whole worse. With a
feed net of its own, ``u_tile11`` found no net within reach and arrived at
354.8 ps. Neither went into the flow. The goal of 330 ps after the ECO stays
missed by 5.4 ps on this build; the next step would give the tile banks a
buffer tree of their own from a trunk net, so that their load no longer sits on
a branch that also clocks registers.

SLVT tree buffers
-----------------

The three trials above changed where branches hang and missed 330 ps after
the ECO. The insertion is set by depth: eight or nine cells from the pin to a
flop at 35 to 40 ps each, and no change of structure took a level away. What
is left is the delay of each level. The tree's buffers were LVT
(``BUFx12f`` and ``BUFx16f``), as the plan first chose for the flops and the
tree together. The same buffers in SLVT are about 12% faster at the slow
corner, and the tree has about 1,400 of them, 1% of the instances, against
the specification's ceiling of 25% SLVT. Their leakage is about ten times that
of the LVT buffers (about 0.1 uW against 0.01 uW each at the typical corner),
some 0.1 mW in all.

The flow now links the SLVT libraries and bars every SLVT cell by name except
the two tree buffers (``FLOW_SLVT_DONT_USE`` in the Makefile, from the SLVT
LEF's macro names). ``flow/cts_post.tcl`` bars the two buffers again before
the repair after the tree. The macro clock buffers beside the SRAMs are the
SLVT ``BUFx16f`` as well. Nothing else in the tree's scripts changed. The
floorplan stage's timing repair (the stock flow's ``repair_timing`` with
threshold swaps) does not read the list of barred cells, and with the SLVT
libraries linked it takes SLVT cells on critical paths: 369 in the placed
netlist and 297 in the final database, beside 1,394 tree buffers. The SLVT
share counts them all.

A trial build on the 1.1 netlist (the flow from the synthesized netlist
through the kit-update ECO on 8 threads, commit ``8c785f8``) gave, with the own
clock report on the flow's extraction and on the ECO's:

==================================  ==================  ==================
figure                              LVT tree (run 24)   SLVT tree (trial)
==================================  ==================  ==================
final, slow                         257.9 to 328.9      243.7 to 294.1
final, slow mean and skew           306.6, 71.0         273.0, 50.4
final, fast                         159.4 to 206.9      163.3 to 199.9
final, fast skew                    47.5                36.6
ECO, slow                           262.7 to 335.4      247.9 to 298.3
ECO, slow skew                      72.7                50.3
ECO, fast                           162.4 to 210.9      165.6 to 202.8
port registers from mean, slow      -11.9 to +2.6       -8.7 to +6.3
SLVT share, final / ECO             0.00% / 0.00%       1.18% / 1.17%
==================================  ==================  ==================

The latest sink is now a register of the warp fetch (``held_parts``), the
earliest the matcher's reference store. The sign-off command's ``slack``,
``electrical`` and ``power`` checks passed on the trial's database; the figures
of the release come from its run record (``runs/closure.rst``).
