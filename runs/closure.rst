Closure
=======

Runs 19 to 23 take the block from run 17 (26 checks passing, ``rtl`` open on a
'tool:' row) to one ``make signoff`` from a clean checkout with an empty
pending list, both levels included (run 22), and to the release bars passed on
both levels from a fresh clone (run 23).

Run 19: every register kept
---------------------------

The rtl check compares the final netlist with the RTL register by register,
from matching start states. Synthesis had dropped registers that are constant
from reset on and joined registers that copy another, so from those start
states the two designs were different machines. Run 17's report showed it
plainly: 17 outputs differed (``m_axi_bready`` and the odd ``m_axi_wstrb``
bits), 4,539 registers had no partner and 1,336 were undecided.

Synthesis now keeps every register under its RTL name (``tools/synth.tcl``).
Run 19 synthesized the RTL of run 17 that way (160,283 cells), took it through
the flow and ran the rtl check alone on the routed netlist::

    PASS  rtl          7 of 7 items passed, 1605 s
            note: not a full proof: 1932 of 144421 compare points rest on 20000 random cycles

The size ceiling is now 225,000 cells, so the extra 10,000 cells fit. The
constant and copied registers were then taken out of the RTL, since they serve
no function. The synthesis register record of run 17 listed each one:

========================================================  ======  =========================================
unit                                                      bits    how
========================================================  ======  =========================================
AXI write buffers (bits 15:10 of each sample, strobes)    2,928   ten sample bits and one strobe per group
AXI write channel word                                    112     the same packing
warp (resample, planner, coordinates, fetch, packers)     765     shared fractions and weights, beat numbers
register file, crossing shadow                            245     only the named fields
pyramid, matcher, fitter                                  217     one product register, shared limits
========================================================  ======  =========================================

A register record of the new RTL still lists 21 bits. Four in the resampler
equal other digits of the same weight (``across1[48]``, ``across1[60]``,
``down2[48]``, ``down2[60]``), and taking them out would split the digit
arrays unevenly. Twelve pixel-count bits in the control unit and the register
file are zero only because the control unit counts whole quads, two vector
bits of the fitter are zero only because the matcher's vectors are even; each
of those would need a port narrowed between units and its unit bench changed.
Two beat-count bits of the warp fetch (``rd_req_beats[4]``,
``split_beats[4]``) are constant 0 and were not looked into. The AXI
write master's ``b_ready`` copies the warp's registered reset. They stay listed
here as known weaknesses. The 15 of them outside the warp are
settled in ``runs/area_recovery_units.rst``.

Every unit bench and the top-level bench give the same results and cycle counts as before. The AXI write buffers
assert what they now rely on (bits 15:10 zero, one strobe per group), and the
AXI unit bench drives packed samples. Synthesis of the new RTL gives 151,886
cells with 43,410 flops.

Run 20: whole sign-off on the new RTL
-------------------------------------

Commit ``01f8498`` built the database (4.5 minutes to GDS) and the whole
sign-off ran on it with seven jobs in 75 minutes. It also carries the earlier
SRAM clock feed of ``runs/hold_buffers.rst``. 27 checks passed and two
failed::

    FAIL  rtl          5 of 6 items passed, 4505 s
            fail registers: 454 of 43511 registers' next states differ from the RTL: u_cdc.cfg_shadow[254], ...
            note: 60 registers of the final netlist have no partner: u_regs.base[10][27], ...
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 3615, recorded as 3599 (within 0.02)

The register file now held its bases and strides as arrays of ``[31:5]`` and
``[15:5]`` words. Synthesis named those bits by the declared range and the
check counted them from 0, so bits 27 to 31 of each base had no partner, bits
5 to 26 were paired with the wrong bits, and the crossing shadow and the read
data behind them differed. The words are now counted from bit 0 (commit
``ec7a7d3``); no other array of the RTL has a declared range that starts above
0. The record check compares the run's figures with ``runs/signoff.csv``,
which held run 17's; the next run records its own.

Figures of run 20: setup +37.1 ps (slow), hold +9.1 ps (fast), clock latency
319 ps, skew 28.6 ps, power 84.8 mW, IR drop 1.37%, DRC clean on 154 windows,
wire 1.22 m, 3,503 hold buffers in the database. Coverage 99.5% of lines and
98.1% of branches, mutants 93.3% (85.0% in control).

The kit-update ECO ran on a copy of run 20's database (``make eco
ECO_START=...``): 17,422 banned instances resized, 174 hold buffers added, no
banned instance left, and ``--only frozen,slack,electrical,clocks`` of its
configuration passed at the new capacitance (slow setup +25.4 ps, fast hold
+7.5 ps by the ECO's own extraction).

Run 22: make signoff from a clean checkout
------------------------------------------

Commit ``ce78128`` was cloned into a new folder with an empty ``build/`` and
``make signoff`` ran there. The first call built everything in 9.5 minutes:
synthesis to GDS, the views, the kit update, the ECO and its views. It then
stopped at the sign-off command, because a release run takes its figures from
the record and so cannot write the record too::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target was called again in the same checkout with ``SIGNOFF_FLAGS=--record``.
Every stage found its inputs unchanged and was not run again, and the two
whole sign-off runs and both sets of own checks followed. The frozen design's
run took 59 minutes with seven jobs::

    PASS  rtl          7 of 7 items passed, 2032 s
    PASS  slack        42 of 42 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 2866 s
    PASS  drc          3 of 3 items passed, 3195 s
    SIGNOFF PASS fba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============  ===============
figure                         run 20           run 22
=============================  ===============  ===============
setup slack (slow)             +37.1 ps         +44.2 ps
hold slack (fast)              +9.1 ps          +9.3 ps
cells (size check)             151,256          151,256
placed cells                   169,671          170,135
wire length                    1.218 m          1.223 m
power on the workload          84.8 mW          84.3 mW
static drop, VDD               1.37%            1.23%
DRC markers judged             0                0
lines and branches covered     99.5%, 98.1%     99.5%, 98.1%
mutants caught                 93.3% (85.0%)    93.3% (85.0%)
=============================  ===============  ===============

The own clock report of the frozen design gave 341.0 ps of insertion and
63.7 ps of skew at the slow corner, 212.0 and 38.8 ps at the fast one. The
SRAM clock pins are the earliest sinks, since they are fed ahead of the
registers to save hold buffers; the insertion is 11.5 ps above run 16's for
the same reason.

The ECO had been built in the first call (``make eco`` on the final
database, 73 seconds): it found 17,731 banned instances (13,032 ``INVxp33``,
4,490 ``BUFx2`` and 209 ``HB1xp67``), resized each to the next allowed size,
added 139 hold buffers and routed 8,790 nets again, with no banned instance
left. Its own extraction on the kit update's rules gave::

    eco: start    slow setup wns     33.9   hold wns     30.8
    eco: start    fast setup wns    251.3   hold wns     10.1
    eco: final    slow setup wns     29.9   hold wns     31.4
    eco: final    fast setup wns    243.4   hold wns      8.4
    eco: count cells_resized 17731
    eco: count cells_added 139
    eco: count cells_moved 2670

Its whole sign-off run (``signoff/fba_eco.toml``, the same limits with the
scaled extraction rules at every corner) took 63 minutes::

    PASS  frozen       5 of 5 items passed, 540 s
    PASS  slack        42 of 42 items passed, 2000 s
    PASS  rtl          7 of 7 items passed, 2224 s
    SIGNOFF PASS fba_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline and logic and counted
17,731 cells resized, 139 added, none removed and 2,670 moved, the same counts
as the ECO's change report. It counted 17,790 nets rerouted.

=============================  ===============  ===============
figure                         frozen design    ECO
=============================  ===============  ===============
wire capacitance (extracted)   184.1 pF         200.0 pF
setup slack (slow)             +44.2 ps         +34.3 ps
hold slack (fast)              +9.3 ps          +10.0 ps
clock insertion, slow (own)    341.0 ps         346.7 ps
clock skew, slow (own)         63.7 ps          64.5 ps
power on the workload          84.3 mW          84.7 mW
static drop, VDD               1.23%            1.24%
cell area                      29,653 um2       29,734 um2
=============================  ===============  ===============

Both sets of own checks passed on the run's databases (``make own-checks``,
``make eco-checks``)::

    PASS clock: corner slow                  (clk 341.0 ps, skew 63.7 ps)
    PASS clock: corner fast                  (clk 212.0 ps, skew 38.8 ps)
    PASS vt: SLVT 0.00% of 170135 standard cells, limit 25%
    PASS scan: 16 chains shifted over 2967 cycles
    PASS xcheck: control outputs known after reset   (RTL, synthesized and final netlists, four seeds each)
    PASS equiv: the final netlist is proved equal to the RTL
    PASS banned: 0 instances of 18 banned cells among 395479
    PASS changes: 17731 resized and 139 added instances listed
    PASS clock: corner slow                  (ECO: clk 346.7 ps, skew 64.5 ps)
    PASS clock: corner fast                  (ECO: clk 215.4 ps, skew 39.4 ps)
    PASS vt: SLVT 0.00% of 170274 standard cells, limit 25%
    PASS scan: 16 chains shifted over 2967 cycles

The target ended with every step at exit 0 after 153 minutes::

    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0

The release bars (``signoff run --release``) were not run on either
configuration in run 22. A release takes its figures from ``runs/signoff.csv``,
which run 22 wrote; run 23 ran them.

Run 23: release bars from a fresh clone
---------------------------------------

Commit ``0307270`` (run 22's RTL, scripts and record; the commits after
``ce78128`` change only documents, run records, pictures and unit tests) was
cloned into a new folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--release`` ran there once. It built both
databases and their views again from nothing, ran the sign-off command with
``--release`` on ``signoff/fba.toml`` and then on ``signoff/fba_eco.toml``
(seven jobs each), and both sets of own checks. It took 148 minutes and every
step ended at exit 0::

    SIGNOFF PASS fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0

A release run adds the ``record`` check, which compares twenty main figures
with ``runs/signoff.csv``: it passed 20 of 20 at both levels, and every
figure of both levels equals run 22's record to the six digits that the record
keeps (the ECO's wire length, 1,225,854.7 um, prints as 1.2259e+06 against the
recorded 1.22585e+06 only by rounding). The flow repeats
exactly with its pinned thread counts: the own clock reports, the ECO's change
counts (17,731 resized, 139 added, 0 removed, 2,670 moved, 8,790 nets touched)
and the views' clock-to-output ranges are the same as in run 22. The final DEF
of each level, the slow Liberty view of the frozen design, the fast one of the
ECO and the frozen design's view netlist were compared with run 22's files
by checksum and are byte for byte the same.

=============================  ===============  ===============
figure (run 23)                frozen design    ECO
=============================  ===============  ===============
checks passed                  29               30
setup slack (slow)             +44.2 ps         +34.3 ps
hold slack (fast)              +9.3 ps          +10.0 ps
clock insertion, slow (own)    341.0 ps         346.7 ps
clock skew, slow (own)         63.7 ps          64.5 ps
clock insertion, fast (own)    212.0 ps         215.4 ps
power on the workload          84.3 mW          84.7 mW
cell area                      29,653 um2       29,734 um2
die area                       73,348 um2       73,348 um2
record check                   20 of 20         20 of 20
whole run                      59 min           56 min
=============================  ===============  ===============

The check lines, the own-check lines and the clock tables are in
``runs/signoff_run23.txt`` (taken from the run's log by grep). Release 1.0 is
commit ``0307270``: nothing is open in ``signoff/pending`` and no own check
failed. What the release bars do not cover is listed in the README under Known
weaknesses.


Run 24: release 1.1 signed off
------------------------------

Release 1.1 froze the RTL again after the area recovery of the warp (the warp
unit's section Access pattern and sizing, ``runs/area_recovery.rst``) at commit
``899a2a1``, with the outline derived from the new count (``doc/plan.rst``,
Floorplan). Commit ``37a4dd3`` (the freeze plus documents) was cloned into a new
folder with an empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--record``
ran there once. It built both databases and their views from nothing (six
minutes), ran the sign-off command with ``--record`` on ``signoff/fba.toml``
and then on ``signoff/fba_eco.toml`` (seven jobs each), and both sets of own
checks::

    SIGNOFF PASS fba: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fba_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    own_checks exit 0
    eco_checks exit 0

Both sign-offs passed on the first call. The own checks did not: the machine's
disk filled while they ran (the build folders of the area recovery's trials
and of two earlier release builds took it), and the scan shift simulation and
the three four-state checks stopped with "Can't write file" or a netlist that
did not compile. The folders were cleared, and ``make own-checks eco-checks``
ran again in the same build folder, whose stamps showed every layout stage
unchanged, so nothing was rebuilt. Every own check and ECO check then passed
(the first attempt is kept in the excerpt with its four failures).

The clone lay outside the project's parent folder, so the sign-off command
found no locked limits to compare and reported ``lock`` as not applicable;
``signoff lock`` in the working checkout passes (108 locked files, no pending
row outside the locked list). The final DEF is byte for byte the one of the
integration build of the same commit from which the documents took their
layout figures.

=============================  ===============  ===============
figure (run 24)                frozen design    ECO
=============================  ===============  ===============
checks passed                  27               28
setup slack (slow)             +36.2 ps         +35.0 ps
hold slack (fast)              +9.1 ps          +10.0 ps
clock insertion, slow (own)    328.9 ps         335.4 ps
clock skew, slow (own)         71.0 ps          72.7 ps
clock insertion, fast (own)    206.9 ps         210.9 ps
power on the workload          79.0 mW          79.3 mW
static drop on VDD             1.40%            1.43%
cell area                      25,581 um2       25,662 um2
die area                       66,663 um2       66,663 um2
logic cells (size)             129,503          129,503
whole run                      50 min           48 min
=============================  ===============  ===============

The ECO resized 18,106 instances (18,104 of them banned, 2 for timing), added
237 and moved 1,943; no banned instance is left. The check lines and the own
checks are in ``runs/signoff_run24.txt`` (taken from the run's log by grep).
The release bars were not run on release 1.1: they need a second run with
``SIGNOFF_FLAGS=--release``, which compares the figures above with the record.
Three targets of the area recovery are missed and listed in ``signoff/pending``
(the logic cells of the block, the cells of the warp, and the clock insertion
after the ECO); the specification's own limits are all met.

Run 25: release bars of release 1.1
-----------------------------------

Commit ``c9b5b3b`` (run 24's commit ``37a4dd3`` plus documents, run records
and ``runs/signoff.csv`` as run 24 wrote it) was cloned into a new folder
inside the project's parent folder, with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--release`` ran there once (125 minutes). It
built both databases and their views from nothing, ran the sign-off command
with ``--release`` on ``signoff/fba.toml`` and then on ``signoff/fba_eco.toml``
(seven jobs each), and both sets of own checks::

    SIGNOFF PASS fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0

Every check and every own check passed on the first call. ``lock`` passed
(the locked limits and testbench equal the checkout), and ``record`` passed
on all 20 figures of each level: the rebuild gave run 24's figures to the
last digit (setup +36.2 / +35.0 ps, hold +9.1 / +10.0 ps, 78.96 / 79.29 mW,
clock insertion 328.9 / 335.4 ps). The three own rows of ``signoff/pending``
(missed targets of the area recovery) have keys of the project's own, and the
release bars did not count them as open. The check lines and own checks are in
``runs/signoff_run25.txt`` (taken from the run's log by grep). Release 1.1 is
commit ``c9b5b3b``.

Run 26: SLVT clock tree signed off
----------------------------------

After release 1.1 the clock tree's buffers moved to SLVT (the run record Clock
tree structure, section SLVT tree buffers, commits ``d707aaa`` and
``8c785f8``); the RTL is release 1.1's. Commit ``6c0f9ed`` was cloned into a
new folder inside the project's parent folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` ran there once (about two hours). It
built both databases and their views from nothing, ran the sign-off command
with ``--record`` on both levels (seven jobs each), and both sets of own
checks::

    SIGNOFF PASS fba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fba_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0

Every check and every own check passed on the first call, ``lock`` included.
The run wrote ``runs/signoff.csv``, which now holds this run's figures in place
of run 24's. The final and ECO DEFs are byte for byte those of the trial build
that ``runs/clock_structure.rst`` reports.

=============================  ===============  ===============  ===============
figure (run 26)                frozen design    ECO              release 1.1 ECO
=============================  ===============  ===============  ===============
checks passed                  28               29               30 (run 25)
setup slack (slow)             +42.9 ps         +39.7 ps         +35.0 ps
hold slack (fast)              +9.8 ps          +9.9 ps          +10.0 ps
clock insertion, slow (own)    294.1 ps         298.3 ps         335.4 ps
clock skew, slow (own)         50.4 ps          50.3 ps          72.7 ps
clock insertion, fast (own)    199.9 ps         202.8 ps         210.9 ps
clock skew, fast (own)         36.6 ps          37.2 ps          48.5 ps
port registers from mean       -8.7 to +6.3 ps  -9.0 to +6.6 ps  -11.5 to +3.3 ps
SLVT share (own)               1.18%            1.17%            0.00%
power on the workload          79.4 mW          79.8 mW          79.3 mW
static drop on VDD / VSS       1.37% / 1.18%    1.37% / 1.18%    1.43% / 1.29%
cell area                      25,557 um2       25,640 um2       25,662 um2
logic cells (size)             129,503          129,503          129,503
=============================  ===============  ===============  ===============

Of the 1,691 SLVT cells, 1,394 are tree buffers and 297 are logic cells that
the floorplan stage's timing repair chose on critical paths (``runs/clock_structure.rst``,
section SLVT tree buffers); part of the setup gain against run 24 may come
from them. The ECO resized 17,536 instances (all banned, four of them SLVT
inverters of that repair), added 345 and moved 1,958; no banned instance is
left. Power rose by 0.5 mW against run 24: the clock
network draws 8.9 mW against 8.5 mW, and leakage is 1.28 mW against 1.19 mW.
The latest ``clk`` sink is now a register of the warp fetch
(``u_warp.u_fetch.held_parts``) and the earliest the matcher's reference store
at the slow corner. By ``make picture-placement`` on this layout the warp and
its coordinate generator hold 62,044 cells (run 24: 61,803), the tree 1,385
and the hold buffers 3,378 (run 24: 3,677).

The check lines and own checks are in ``runs/signoff_run26.txt`` (taken from
the run's log by grep). The release bars followed in run 27, at commit
``0e47462``.

Run 27: release bars of release 1.1
-----------------------------------

Commit ``0e47462`` (run 26's commit ``6c0f9ed`` plus run 26's record in
``runs/signoff.csv``, its run records and the pending list) was checked out
in run 26's folder, and ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=9`` ran there once (91 minutes). The layout stages' inputs were unchanged, so
the stamps skipped every stage and the databases were run 26's; the run ran
the sign-off command with ``--release`` on ``signoff/fba.toml`` and then on
``signoff/fba_eco.toml`` (nine jobs each), and both sets of own checks::

    SIGNOFF PASS fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0

``lock`` passed and ``record`` passed on all 20 figures of each level against
run 26's record. The two own rows of ``signoff/pending`` (the cell targets of
the area recovery) were not counted as open. The check lines and own checks
are in ``runs/signoff_run27.txt`` (taken from the run's log by grep). Release
1.1 is commit ``0e47462``.

Run 28: release 1.2 signed off
------------------------------

Release 1.2 adds the band rule to the range check as a metal-only ECO of release 1.1's
kit-update database (integration notes, section Band rule ECO). Commit ``2d07be1`` was
cloned into a new folder inside the project's parent folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=9`` ran there once (2 hours 55
minutes). It built the three databases and their views from nothing, ran the sign-off command
with ``--record`` on the three levels, and the three sets of own checks::

    SIGNOFF PASS fba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fba_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fba_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: fba_meco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0
    signoff: meco_checks exit 0

Every check and every own check passed on the first call, ``lock`` included. The final and
ECO DEFs of ``fba`` and ``fba_eco`` are byte for byte run 26's, and the patched DEF and the
synthesis of release 1.2's RTL are byte for byte those of the trial build. The run added
``fba_meco``'s 18 figures to ``runs/signoff.csv`` and wrote those of the other two levels
again unchanged.

=============================  ===============  ===============  ===============
figure (run 28)                frozen design    ECO              metal-only ECO
=============================  ===============  ===============  ===============
checks passed                  28               29               29
setup slack (slow)             +42.9 ps         +39.7 ps         +37.3 ps
hold slack (fast)              +9.8 ps          +9.9 ps          +9.9 ps
clock insertion, slow (own)    294.1 ps         298.3 ps         298.3 ps
clock skew, slow (own)         50.4 ps          50.3 ps          50.3 ps
clock insertion, fast (own)    199.9 ps         202.8 ps         202.8 ps
clock skew, fast (own)         36.6 ps          37.2 ps          37.2 ps
port registers from mean       -8.7 to +6.3 ps  -9.0 to +6.6 ps  -9.1 to +6.5 ps
SLVT share (own)               1.18%            1.17%            1.17%
power on the workload          79.4 mW          79.8 mW          79.8 mW
static drop on VDD / VSS       1.37% / 1.18%    1.37% / 1.18%    1.37% / 1.18%
cell area                      25,557 um2       25,640 um2       25,640 um2
logic cells (size)             129,503          129,503          129,978
mutants, all / control         93.3% / 85.0%    93.3% / 85.0%    93.3% / 80.0%
=============================  ===============  ===============  ===============

The metal-only ECO used 32 spares, rewired 104 pins and routed 52 nets again, and sign-off's
frozen check found no cell added, removed, resized or moved and the base layers unchanged.
Its setup slack fell by 2.4 ps against ``fba_eco``: the slowest path through the patch runs
from the configuration's shadow of N through the norm check and two spare gates into the
sequencer's state. The logic cells of the size check are those of release 1.2's synthesis
(``build/meco_synth``), which the equivalence check reads; the layout holds ``fba_eco``'s
cells. The mutant draw of ``fba_meco`` is a draw of its own RTL, and 16 of 20 control mutants
were caught against the bar of 70%. W2 was refused on the patched netlist by the own check
``meco_refusal`` (no AXI read or write, RANGE_ERROR and DONE in STATUS), and the same bench
fails on the unpatched kit-update netlist (``runs/meco_masks.txt``). The DRC deck ran on 139 of
the die's 693 windows, as in earlier runs, so the patch's wires are checked by the router's own
rule check (no violation) and by the deck only where a window falls on them.

The check lines and own checks are in ``runs/signoff_run28.txt`` (taken from the run's log
by grep).

Run 29: release bars of release 1.2
-----------------------------------

Commit ``b60cc15`` (run 28's commit ``2d07be1`` with the frozen check's list of kept layers,
the CI steps of the band rule, the own-check and integration documents, and run 28's record in
``runs/signoff.csv``) was cloned into a new folder inside the project's parent folder with an
empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=9`` ran there once
(167 minutes). It built the three databases again, byte for byte those of run 28, and ran
the sign-off command with ``--release`` on ``signoff/fba.toml``, ``signoff/fba_eco.toml`` and
``signoff/fba_meco.toml``, and the three sets of own checks::

    SIGNOFF PASS fba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fba_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: fba exit 0
    signoff: fba_eco exit 0
    signoff: fba_meco exit 0
    signoff: own_checks exit 0
    signoff: eco_checks exit 0
    signoff: meco_checks exit 0

``lock`` passed, ``record`` passed on every recorded figure of each level against run 28, and
``fba_meco``'s frozen check held V0, V7, M8, V8, M9 and V9 besides the base layers (11 items).
The two own rows of ``signoff/pending`` (the cell targets of the area recovery) were not
counted as open. The check lines and own checks are in ``runs/signoff_run29.txt``. Release 1.2
is commit ``b60cc15``.
