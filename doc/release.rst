Focus-bracket alignment block: release notes
============================================

Release 1.3
-----------

Release 1.3 of ``fba`` is commit ``c97eaaf``. It is a speed grade of release 1.2: the same function, implemented
again at every layer with ``clk`` at 800 ps (1.25 GHz) on the kit as its late release left
it, and signed off as the level ``fba_1g25``. The register map, the band rule, the outputs,
the pins and the count of scan chains are release 1.2's, and so are the testbench's cycle
counts.

What changed, and why:

* **Timing plan.** Release 1.2's RTL placed at 800 ps left 145 endpoints short, none by
  more than 46 ps, in six path families (the specification, section Speed grade at 1.25
  GHz). Each was closed at its cause without an RTL change: the resampler's horizontal
  stage, the planner, fetch and coordinate generator by SLVT in the repair after the clock
  tree, the W channel's ready by a setup repair that prices period higher against area, and
  the reset's way to the registers and to the clock gates' enables by the placement and
  routed repairs. The warp keeps its stages, so the nine-cycle rule holds as it was.
* **The kit update from the start.** Synthesis and every layout step bar its banned cells,
  and the layout runs on a copy of the platform with its wire capacitance and extraction
  rules. No banned cell is used, so the grade needs no kit-update ECO.
* **Cells.** Synthesis and the repairs use LVT and RVT. SLVT goes only where the repair
  after the tree and the routed repair put it, and each of them stops the flow above 20%.
  The floorplan stage's repair now reads the barred cells (release 1.1's took 297 SLVT
  cells).
* **Outline.** The grade's netlist has 24,301.4 um2 of cells with every flop as its scan
  twin, which at 54% and 1.6:1 gives a die of 326.592 x 205.74 um (67,193 um2). Macros,
  pin edges and layers follow release 1.2's rules.
* **Spares.** 702 spare cells in 54 clusters, a DFFHQNx1 flop in each, with 24 clusters on
  the squares with the most control registers, so that a metal-only change finds spares
  within some 20 um of the registers it joins (review findings E1 and E2).
* **Own checks.** The clock report counts flops whose clock pin is tied apart (the spare
  flops), the SLVT check reports by unit, and a new check counts banned cells in the
  final layout.
* **Design review.** Findings G1 to G15 (``doc/design_review.rst``), among them G13
  (the clock report failed on the spare flops) and G15 (nothing held the SLVT share),
  both fixed before the sign-off.

Run 44 built the grade from a clean checkout of ``f8c7610`` with ``make signoff
SIGNOFF_FLAGS=--record`` and added ``fba_1g25`` to ``runs/signoff.csv``. The checkout stood
where no lock folder was beside it, so ``lock`` was not applicable there::

    SIGNOFF PASS fba_1g25: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: fba_1g25 exit 0
    signoff: own_checks exit 0

Run 45 ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``c97eaaf``, run
44's commit with its record, beside the lock folder, and passed the release bars with every
own check::

    SIGNOFF PASS fba_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: fba_1g25 exit 0
    signoff: own_checks exit 0

``lock`` passed, and ``record`` passed on all 20 recorded figures against run 44. The
excerpts are in ``runs/signoff_run44.txt`` and ``runs/signoff_run45.txt``.

Figures of run 44 (``f8c7610``) beside release 1.2's ``fba_meco`` (run 28):

=====================================  ====================  ====================
figure                                 1.2 ``fba_meco``      1.3 ``fba_1g25``
=====================================  ====================  ====================
core clock                             909 ps                800 ps
setup slack, slow corner               +37.3 ps              +16.4 ps
hold slack, fast corner                +9.9 ps               +9.9 ps
core clock insertion, slow / fast      298.3 / 202.8 ps      293.6 / 196.6 ps
core clock skew, slow / fast           50.3 / 37.2 ps        54.9 / 31.9 ps
power on the workload                  79.8 mW               88.6 mW
energy a cycle                         72.5 pJ               70.9 pJ
leakage of the cells, TT (SLVT)        1.28 mW (0.10 mW)     1.41 mW (0.22 mW)
static drop, VDD / VSS                 1.37% / 1.18%         1.81% / 1.60%
SLVT share                             1.17%                 8.39%
logic cells (sign-off ``size``)        129,978               131,970
spare cells                            696, no flops         702, 54 flops
die                                    325.296 x 204.93 um   326.592 x 205.74 um
=====================================  ====================  ====================

Limitations of release 1.3, beside those of release 1.2 that still hold:

* The worst setup endpoints are the clock gates' enables from ``rst_n`` (+16.4 ps), because
  a gate's clock pin leads its registers by 110 to 160 ps. The repairs close them as they
  stand; a gate with a larger group or farther from the pin would need the group split.
* A spare flop used by a later change stands outside the scan chains and joins the clock
  tree at its nearest leaf (review G14).

Release 1.2
-----------

Release 1.2 of ``fba`` is commit ``b60cc15``. It is release 1.1 with one
functional change, the band rule of the range check (interface specification, section
Jobs), made in the metal layers of release 1.1's kit-update database: a model whose strips
could need source columns past the warp's tile band is refused with RANGE_ERROR, DONE and
the interrupt, and no beat is written (design review W2 and the review of the band rule).
The register map, the outputs of every accepted model and the throughput are those of 1.1.

It holds three databases. ``fba`` and ``fba_eco`` are release 1.1's, rebuilt from the same
frozen RTL and scripts, with DEFs byte-identical to run 26's. ``fba_meco`` is ``fba_eco``
with 32 of its 696 spare cells rewired into the rule and 52 nets routed again; no cell is
added, removed, resized or moved, and the fill is untouched (integration notes, section
Band rule ECO). At ``b60cc15`` the RTL of release 1.2 is ``designs/fba_meco.json``:
``rtl/`` with ``rtl/meco/fba_ctrl.sv`` in place of ``rtl/fba_ctrl.sv``, which stays release
1.1's there and builds the layout stages. The metal-only ECO and the level ``fba_meco`` are
built from a checkout of that commit. The head no longer builds them, and lays out ``fba``
anew with the band rule in ``rtl/fba_ctrl.sv``.

The masks that change are M1 to M7 and the vias V1 to V6, with the base layers, V0, V7, M8,
V8, M9 and V9 held by sign-off's frozen check (``runs/meco_masks.txt`` holds its report of
each layer).

Run 28 built the three databases from a clean checkout of ``2d07be1`` with
``make signoff SIGNOFF_FLAGS=--record`` and added ``fba_meco`` to ``runs/signoff.csv``
(Closure, section Run 28)::

    SIGNOFF PASS fba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fba_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fba_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: fba_meco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0
    signoff: meco_checks exit 0

Run 29 ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``b60cc15``, run
28's commit with its record, and passed the release bars on the three levels with every own
check (Closure, section Run 29)::

    SIGNOFF PASS fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: fba_meco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0
    signoff: meco_checks exit 0

The first commits after ``b60cc15`` change documents, run records and the warp
unit's tests (two unit cases, and runs of the warp-alone sign-off's testbench that carry two
cases each), none of which the three levels' sign-off reads. The excerpts of the runs
are in ``runs/signoff_run28.txt`` and ``runs/signoff_run29.txt``.

Figures of run 28, the three levels:

=====================================  ====================  ====================  ====================
figure                                 ``fba``               ``fba_eco``           ``fba_meco``
=====================================  ====================  ====================  ====================
setup slack, slow corner               +42.9 ps              +39.7 ps              +37.3 ps
hold slack, fast corner                +9.8 ps               +9.9 ps               +9.9 ps
core clock insertion, slow / fast      294.1 / 199.9 ps      298.3 / 202.8 ps      298.3 / 202.8 ps
core clock skew, slow / fast           50.4 / 36.6 ps        50.3 / 37.2 ps        50.3 / 37.2 ps
power on the workload                  79.4 mW               79.8 mW               79.8 mW
static drop, VDD                       1.37%                 1.37%                 1.37%
cell area                              25,557 um2            25,640 um2            25,640 um2
logic cells (sign-off ``size``)        129,503               129,503               129,978
spare cells used                       0 of 696              0 of 696              32 of 696
die                                    325.296 x 204.93 um   same outline          same outline
=====================================  ====================  ====================  ====================

Limitations of release 1.2, beside those of 1.1 below that still hold:

* The band rule refuses models that would fit: 17.07% of a uniform sample of the supported
  range and 1.47% of typical settings, all of the latter on 4096 x 4096 frames with the
  centre more than about 400 pixels off the middle at N = 12 (7.34% of that frame's
  typical settings), and frames of 216 columns or fewer with the centre far outside them.
* The warp's own mutant draw catches 28 of 30 (bar 85%) with the design's own bench, which
  now runs the cases built for mutants 0, 8, 9 and 27 (24 of 30 before them). The case for
  mutant 0 rests on one five-cycle wait (verification document).

Release 1.1
-----------

Release 1.1 of ``fba`` is commit ``0e47462``. Its RTL was frozen at commit
``899a2a1`` after the area recovery of the warp (``runs/area_recovery.rst``),
with an outline derived from the new count, a clock tree rebuilt from the data
flow, and the tree's buffers in SLVT (``runs/clock_structure.rst``). It holds
the same two databases as release 1.0, ``fba`` and ``fba_eco``, built from that
RTL and the release commit's scripts.

Both are signed off. Run 26 built both from a clean checkout of ``6c0f9ed``
with ``make signoff SIGNOFF_FLAGS=--record`` and wrote ``runs/signoff.csv``.
Run 27 ran ``make signoff SIGNOFF_FLAGS=--release`` at the release commit in
the same build folder, whose layout stages were unchanged, and ran the sign-off
command's release bars on each (Closure, sections Run 26 and Run 27)::

    SIGNOFF PASS fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0

The commits between ``6c0f9ed`` and the release commit change only documents,
run records, ``runs/signoff.csv`` and the pending list. The excerpts of the
runs are in ``runs/signoff_run26.txt`` and ``runs/signoff_run27.txt``.

An earlier layout of the same RTL, with LVT clock tree buffers, is commit
``c9b5b3b``. Runs 24 (record) and 25 (release bars, from a fresh clone) signed
it off and passed its release bars with every own check, but its clock
insertion after the kit-update ECO, 335.4 ps, missed the area recovery's
target of 330 ps. Release 1.1 supersedes it; its figures are in the Closure
record, sections Run 24 and Run 25.

What changed from release 1.0: no function. The register map, the outputs bit
for bit and the throughput are those of 1.0, on the same locked testbench.
The warp was rebuilt from its access pattern (two-level tap select,
three-product bilinear units, one luma set of held words, per-group planner
geometry, shift-register queues and packers), 46 register bits without
function were removed elsewhere, the three faults of release 1.0 listed
below are fixed, and the clock tree's buffers are SLVT.

Figures of run 26, frozen design and ECO:

=====================================  ====================  ====================
figure                                 ``fba``               ``fba_eco``
=====================================  ====================  ====================
setup slack, slow corner               +42.9 ps              +39.7 ps
hold slack, fast corner                +9.8 ps               +9.9 ps
core clock insertion, slow / fast      294.1 / 199.9 ps      298.3 / 202.8 ps
core clock skew, slow / fast           50.4 / 36.6 ps        50.3 / 37.2 ps
power on the workload                  79.4 mW               79.8 mW
static drop, VDD                       1.37%                 1.37%
cell area                              25,557 um2            25,640 um2
logic cells (sign-off ``size``)        129,503               129,503
SLVT share                             1.18%                 1.17%
die                                    325.296 x 204.93 um   same outline
=====================================  ====================  ====================

Targets of the area recovery that release 1.1 misses, each listed in
``signoff/pending`` with its cause:

* logic cells of the block, 129,503 against at most 125,000;
* cells of the warp with the coordinate generator, 62,044 against at most
  60,000.

Limitations of release 1.1, beside those of 1.0 below that still hold (DRC on
a fifth of the windows, here 139 of 693; typical-only SRAM views):

* For an optical centre far off the frame's centre on large frames, the warp's
  band may need columns outside it (design review W2); the control unit's
  range check admits such models. Release 1.2 refuses them.
* The floorplan stage's timing repair does not read the flow's list of barred
  cells, so 297 logic cells on critical paths are SLVT beside the 1,394 tree
  buffers (1.18% SLVT in all, against the 25% ceiling).
* The warp's own mutant draw catches 24 of 30 (verification document).

Release 1.0
-----------

Release 1.0 of ``fba`` is commit ``0307270``. It holds two
databases built from the same frozen RTL and scripts:

* ``fba``, the frozen design: the flow's final database, GDS and views;
* ``fba_eco``, the kit-update ECO applied to it: the banned smallest buffers,
  inverters and XOR2/XNOR2 cells resized, hold repaired at the raised wire
  capacitance, and the touched nets routed again (integration notes, section
  Kit-update ECO).

Both are signed off. Run 23 built both from a fresh clone of the release
commit with ``make signoff SIGNOFF_FLAGS=--release`` and ran the sign-off
command's release bars on each (Closure, section Run 23)::

    SIGNOFF PASS fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: the pending list is empty, the ``record`` check found all
twenty recorded figures equal to those of run 22 at both levels, and every own
check of both databases passed (own checks document). The excerpt of the run
is in ``runs/signoff_run23.txt``.

What is delivered
-----------------

``make views`` and ``make eco-views`` write the hand-off views of each
database, and ``make views-list`` prints where each lands:

=======================  ==================================================
file                     content
=======================  ==================================================
``fba.gds``              the layout, streamed from the final database
``fba.lef``              abstract with pins and obstructions
``fba_slow.lib``,        timing model per corner, each written in a session
``fba_fast.lib``         of its own from constraints without driving cells
``fba.v``                the final netlist
``fba_slow.spef``,       parasitics per corner (the ECO's from the kit
``fba_fast.spef``        update's extraction rules)
``fba_func.sdc``,        constraints per mode
``fba_shift.sdc``
=======================  ==================================================

The integration notes give the clock figures for balancing, the pin
positions and budgets, the resets, the scan chains, the supply feed points and
the macros.

Main figures
------------

Figures of run 23 (equal to run 22's record), frozen design and ECO:

=====================================  ==================  ==================
figure                                 ``fba``             ``fba_eco``
=====================================  ==================  ==================
setup slack, slow corner               +44.2 ps            +34.3 ps
hold slack, fast corner                +9.3 ps             +10.0 ps
core clock insertion, slow / fast      341.0 / 212.0 ps    346.7 / 215.4 ps
core clock skew, slow / fast           63.7 / 38.8 ps      64.5 / 39.4 ps
power on the workload                  84.3 mW             84.7 mW
static drop, VDD                       1.23%               1.24%
cell area                              29,653 um2          29,734 um2
die                                    341.28 x 214.92 um  same outline
=====================================  ==================  ==================

The README's table gives every target of the specification against these
figures with its source.

Limitations
-----------

The release bars do not cover the following, which the README lists as known
weaknesses:

* The sign-off command's DRC runs on a fifth of the die's 10 um windows (154
  of 770); the rest of the layout was not checked against the deck.
* The SRAM macros have typical views only, so every figure on a path or power
  sum that touches them is an estimate.
* The core clock insertion after the ECO is 346.7 ps, 3.3 ps inside the 350 ps
  limit.
* Twenty-one register bits are constant or copies in the RTL (Closure).

Faults found after the release
------------------------------

The unit testbench of the warp, extended for release 1.1, found three faults
in release 1.0 that its top-level testbench does not reach, because every
frame there is at most 256 pixels wide:

* A frame of three or more 128-pixel strips never ends: the refill starts a
  strip's set-up before the previous one has handed over its description, and
  the last strip is never fetched.
* A row can be fetched one beat short, where the band start rounds down past a
  16-column edge, and the last pixels of such a strip read zeros.
* In frames 4000 or 4096 pixels wide the band end of the last strip wraps past
  column 4095, and that strip is wrong.

Release 1.1 fixes all three (``runs/area_recovery.rst``). Release 1.0 should
only be used for frames of at most 256 pixels.

Rebuilding
----------

``make signoff`` in a clean checkout of the release commit rebuilds both
databases and their views and runs both sign-offs and both sets of own checks
(about 2.5 hours on 15 cores; 10 minutes of it build the databases).
``SIGNOFF_FLAGS=--release`` runs the release bars.
