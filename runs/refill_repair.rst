Refill and result repair
========================

Four faults that every level shared were repaired in the RTL, and every level was laid
out once more from it. Three were in the warp's tile refill: it issued reads outside a
running warp, let a job end with a read still open, and counted rows in too few bits for
a 4096-row frame. The fourth let a core reset change the model of a result that the
register file had begun to take. Runs 46 to 52 lay out and sign off the repaired RTL.
The figures are the slow corner with the flow's own parasitics unless a run says
otherwise.

Faults, causes and repairs
--------------------------

=====================  ===============================================  ===============================================
fault                  cause                                            repair
=====================  ===============================================  ===============================================
late refill beat       the warp's done did not wait for the refill,     done waits until no tile request is pending
taken by the next      which requests source rows ahead of the          and no row is in flight; every phase ends only
WARP                   planner; the sequencer ended a phase on the      when the read master is idle too
                       write master alone
ARID 3 reads outside   the strip set-up and the row requests did not    both run only from the warp's start to the
a warp                 depend on a running warp                         planner's last group
4096-row WARP hangs    the refill's luma and chroma row counts (12 and  counts one bit wider; the planner compares its
                       11 bits) and the planner's ``ring_row + 2``      row with a limit registered when the target
                       compare wrapped past row 4095                    changes
model lost to a core   the model's clock gate was open in reset, so     the model's and the result flops' gates have
reset at the result    ``rst_n`` reloaded ``model_q`` between the       no reset, and the acknowledge rises only with
                       register file's status and model edges           the model's edge
=====================  ===============================================  ===============================================

The block-level bench of these faults (``make -C tests/faults``, ``tb/fba_tb_faults.sv``)
ran on the RTL before and after the repair:

=============  ================================================  ================
case           RTL before the repair                             repaired RTL
=============  ================================================  ================
late_beat      interrupt with one ARID 3 burst open; the         PASS
               second job's luma wrong from (0, 0), 7,607
               samples
stray_read     50 ARID 3 reads of 2 beats during the REF         PASS
tall_frame     reads of chroma row 2048, then no interrupt       PASS
               within 291,936 cycles
result_reset   offsets -3 to -1: STATUS 0x602 with the           PASS
               configured model
=============  ================================================  ================

The locked testbench passed on the repaired RTL with 4.0 and 4.0 pixels a cycle. The 12 MP
projection is 6,565,898 cycles (6,565,886 before), because a result now crosses in one
``hclk`` cycle more. The warp unit testbench passed its 38 cases with the same cycle and
read counts, and the warp-alone mutant draw caught 28 of 30 and 18 of 20 in control, one
fewer in control than before: mutant 95 inverts the clear of the refill's ``running`` flag,
which the planner's ``finished`` already covers until the next start.

The 1.1 GHz levels
------------------

Run 46 synthesized release 1.2's RTL, band rule included, at 909 ps in release 1.1's
outline and took it to GDS (130,398 cells after synthesis, +34.9 ps at the end of the flow).
The kit-update ECO ran on it unchanged (18,360 banned cells resized, 348 added, 1,612
moved). Run 49 did the same on the repaired RTL: 129,093 cells after synthesis, +30.9 ps and
no hold miss at the end of the flow, and an ECO of 18,201 resized, 343 added and 2,434
moved cells. Nothing in the flow of these levels changed.

The speed grade
---------------

The grade's flow stopped after the clock tree on the repaired RTL, because the repair there
took more than 20% of the cells into SLVT:

======  ====================================================  ============  ========  =======
run     repair after the tree                                 after tree    routed    SLVT
======  ====================================================  ============  ========  =======
47      release 1.3's, on the repaired RTL of a first trial   -47.3         stopped   21.17%
48      release 1.3's, on the repaired RTL                    -47.6         stopped   23.28%
50      over the cap, taken back and repaired a few cells     -71.5         stopped   21.04%
        at a time
51      power priced in the repair                            -56.3         +21.8     4.03%
======  ====================================================  ============  ========  =======

The repair's first step sizes whole cones for slack and area. SLVT costs no area, so that
step swapped 47,583 cells by threshold in run 48 (60,701 resized), although after it the
only ends left short were the clock gates' enables from ``rst_n`` ("-0.00 % but for ports
that stay behind"), which no sizing closes. The step that changes a few cells at a time
(run 50) still swapped 29,076. With power priced in the repair (the tool's vectorless power
test and an area-per-power price of 2), the same step kept the share at 4.03%, the routed
repair ended it at 3.66%, and the flow closed setup at +21.8 ps and hold at +10.3 ps. Run
43, release 1.3's layout, had ended at +26.4 ps by the flow and +16.4 ps at sign-off.

Run 52: sign-off of every level
-------------------------------

Commit ``f1dd19f`` was cloned into a new folder beside the lock folder with an empty
``build/``. ``make signoff-1g25 SIGNOFF_FLAGS=--record`` built the grade from synthesis to
GDS and its views, ran its whole sign-off with ``--record`` and its own checks. Beside it,
``make views eco-views`` built the 1.1 GHz levels and ``make own-checks eco-checks`` ran
their own checks. Once the grade's sign-off run had ended, ``signoff run signoff/fba.toml
-j 7 --record`` ran in the same folder, the first command of ``make signoff-1g1``. The whole
run of ``signoff/fba_eco.toml`` did not fit in the time left: a partial run of the checks
that the ECO's changes reach (``lock``, ``size``, ``frozen``, ``placement``, ``routing``,
``equiv``, ``parasitics``, ``corners``, ``slack``, ``electrical``, ``exceptions``, ``clocks``,
``sdc`` and ``constrained``) ran beside the end of ``fba``'s run, and the ECO's whole run
with its record is still to be made. The grade's layout is run 51's (4.03%
SLVT after the tree, 3.66% routed). Every check but ``size`` passed::

    SIGNOFF OPEN fba_1g25 (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fba (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partial run of ``fba_eco`` (``-j 4``) passed ``lock``, ``frozen`` (5 of 5), ``placement``,
``routing``, ``equiv``, ``parasitics``, ``corners``, ``slack`` (42 of 42) and ``electrical``,
with ``size`` open; its ``exceptions``, ``clocks``, ``sdc`` and ``constrained`` checks had not
ended when this record was written, so it has no verdict line. Its timing reports give
+33.4 ps of setup at SS and +9.8 ps of hold at FF on the kit update's extraction.

``size`` counts 131,810 cells for the grade and 128,720 for the 1.1 GHz levels against the
75,000 that the specification's about 50,000 allow, and the miss stands in
``signoff/pending``. The check lines and own checks are in ``runs/signoff_run52.txt``.

=====================================  ==============  ==============  ==============
figure (run 52)                        ``fba``         ``fba_eco``     ``fba_1g25``
=====================================  ==============  ==============  ==============
checks passed                          27              9, partial      27
setup / hold slack                     +34.2 / +6.0    +33.4 / +9.8    +20.5 / +9.8
clock insertion / skew, slow (own)     288.5 / 64.2    294.1 / 65.8    315.3 / 57.6
clock insertion / skew, fast (own)     197.1 / 44.4    200.9 / 45.6    214.6 / 40.4
port registers from mean, slow (own)   -10.6 to +13.6  -10.6 to +14.3  -16.6 to +5.0
SLVT share (own)                       1.13%           1.13%           3.65%
power on the workload                  79.6 mW         not run         88.9 mW
static drop on VDD / VSS               1.33% / 1.27%   not run         2.15% / 2.02%
cells (size)                           128,720         128,720         131,810
12 MP projection (cycles)              6,565,886       not run         6,565,898
mutants, all / control                 93.3% / 80.0%   not run         93.3% / 80.0%
=====================================  ==============  ==============  ==============

Against release 1.3 (run 44), the grade's worst setup endpoint is again a clock gate's
enable from ``rst_n`` (``u_match.u_engine.u_cg_block``), now at +20.5 ps against +16.4 ps,
and SLVT fell from 8.39% to 3.65% of the cells. Static drop rose from 1.81% to 2.15% on VDD
and from 1.60% to 2.02% on VSS, with the worst point at a clock tree leaf buffer
(``clkbuf_leaf_7_clk``, 15.0 mV), still under the 2.5% limit. Power is 88.9 mW against
88.6 mW. The block's own mutant draw caught 28 of 30 and 16 of 20 in control (bars 85% and
70%).

The frozen design ``fba`` keeps +34.2 ps of setup slack at SS, above the 25 ps that it must
keep for the kit update, with its worst endpoint on the W channel's ready
(``m_axi_wready`` to a write buffer's ready flop); release 1.2's ``fba`` had +42.9 ps. Hold is
+6.0 ps at FF against +9.8 ps. Its drop is 1.33% on VDD and 1.27% on VSS, and power 79.6 mW.
The ECO's own checks (clock, SLVT, banned cells, changes, scan and the W2 refusal on its
netlist) passed.

Not run in run 52: the whole sign-off run of ``fba_eco`` with ``--record`` (its bench on
the ECO's netlist, power, drop, DRC, LVS, coverage and mutants; run 53 made it), the release
bars, and the fault bench on any netlist.

Run 53: the whole sign-off of ``fba_eco``
-----------------------------------------

Commit ``e9e5b39`` was cloned into a new folder beside the lock folder with an empty
``build/``. ``make views eco-views THREADS=4`` built ``fba`` from synthesis to GDS, the kit
update, the ECO and both levels' views in 11 minutes; the ECO changed the same instances as
in run 52 (18,204 resized, 343 added, none removed, 2,434 moved). ``signoff run
signoff/fba_eco.toml -j 7 --record`` then ran every check in 97 minutes, and ``make
own-checks eco-checks THREADS=4`` ran beside it. Every check but ``size`` passed, and every
own check of both levels passed, the scan check with the tracer of ``f60ff12`` on ``fba``'s
netlist as well::

    SIGNOFF OPEN fba_eco (not signed off): 28 passed; open: size; not applicable: antenna, rebuilt, levels, faults, record

The own clock reports, SLVT shares and change counts equal run 52's to the last digit, so
the layout commands repeat. The check lines, figures and own checks are in
``runs/signoff_run53.txt``; the figures are recorded in ``runs/signoff.csv``.

=====================================  ==============================
figure (run 53)                        ``fba_eco``
=====================================  ==============================
checks passed                          28 (``frozen`` 5 of 5 among them)
setup / hold slack                     +33.4 / +9.8 ps
worst setup endpoint                   ``m_axi_wready`` to ``u_axi_wr.u_buf_luma.in_ready``
clock insertion / skew, slow (own)     294.1 / 65.8 ps
clock insertion / skew, fast (own)     200.9 / 45.6 ps
SLVT share (own)                       1.13% of 144,139 cells
power on the workload                  79.95 mW (cells' leakage 1.28 mW at TT)
static drop on VDD / VSS               1.34% / 1.28% (9.37 mV at ``clkbuf_macro_7``)
cells (size)                           128,720
12 MP projection (cycles)              6,565,886 (4.0 / 4.0 px per cycle)
coverage, lines / branches             99.53% / 98.22%
mutants, all / control                 93.3% / 80.0%
DRC deck                               0 violations on 139 of 693 windows
=====================================  ==============================

Against run 28, release 1.1's kit-update ECO, setup fell from +39.7 to +33.4 ps and power
rose from 79.8 to 79.95 mW; the frozen design under it now carries the band rule and the
refill and result repairs.

Not run in run 53: the release bars, which admit no open check while ``size`` is open, and
the fault bench on any netlist.
