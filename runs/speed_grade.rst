Speed grade at 1.25 GHz
=======================

Runs 30 to 39 take release 1.2's function to 800 ps. Each started from a clean
``build/1g25`` or a folder of its own, with the commit's scripts, and each
figure below is the slow corner with the flow's own parasitics: estimated
from placement up to the clock tree, extracted with the kit update's rules
after routing. ``make paths`` gives the families, ``make report`` the
figures.

Release 1.2's RTL at 800 ps
---------------------------

Run 30 synthesized release 1.2's RTL at 800 ps with the kit update's banned
cells barred (131,978 cells, 39,846 flops) and placed it in release 1.2's
outline. Synthesis estimated the clock missed by 56 ps, on the AXI port paths,
which it times from the clock at the port. Placement with its LVT and RVT
repair left 145 endpoints below 0 and 33 below -25 ps, none below -50
(specification, section Speed grade at 1.25 GHz, gives the families). Three
settings were tried on the same netlist:

======  =============================================  ========  ==========  =========
run     placement repair                               WNS (ps)  TNS (ns)    endpoints
======  =============================================  ========  ==========  =========
30      LVT and RVT, stock price of area               -45.9     -2.21       145
31      SLVT allowed                                   -68.4     -3.65       191
32      LVT and RVT, 20% of area for 1% of period,     -35.5     -1.33       127
        every end within reach closed
33      as 32, at high effort                          -40.9     -2.60       151
======  =============================================  ========  ==========  =========

With SLVT the repair swapped some 31,700 cells by threshold and still ended
23 ps worse, so the placement repair keeps to LVT and RVT. Run 32's price of
area took the resampler family from -45.9 to -35.5 ps and the W-channel family
from -35.6 ps to a positive slack, and its settings stay. High effort gained
nothing here.

RTL trials
----------

Two families were also tried in the RTL, each as a copy of its module with the same
registers, proven equal to release 1.2's module (Yosys with ABC's ``&cec`` on the cut
next-state logic; each proof was seen to refuse a copy with one bit changed), and run
through its unit testbench. Neither was kept, and neither is in the repository:

* The resampler's horizontal stage as one carry-save sum of Booth rows of the taps,
  without the two differences in front. Synthesized alone at 800 ps, its worst
  horizontal path went from -4.6 to +11.9 ps in synthesis's estimate, and from -70.2 to
  -95.1 ps for ``rise2`` in the report without buffering, for 7.0% more area (22,126 to
  23,950 cells). Synthesis had already merged the two differences into one adder row, so
  the new form mostly added rows to the tree.
* The write master with ``m_axi_wready``, ``m_axi_awready`` and ``m_axi_bvalid`` as late
  selects between precomputed next states. Synthesized alone, the worst path from
  ``m_axi_wready`` went from 485.6 to 382.0 ps, but synthesis rebuilt part of the select
  into deeper gates, because it times the port paths from the clock at the port. Run 32
  met the family without it.

Through routing
---------------

Run 34 took run 32's settings to GDS in release 1.2's outline. The setup repair
after the tree, with SLVT, ended 50 ps short on the clock gates' enables
(``rst_n`` to ``u_axi_wr.u_w_cg``), since each gate's clock pin leads its
registers by 110 to 150 ps and the gate asks 52 ps of setup; the routed repair
closed them (+22.5 ps setup, +10.1 ps hold at FF). It left 28.8% SLVT, over the
limit of 25%. A partial sign-off of run 34 (``slack``, ``electrical``) passed
42 of 42 and 13 of 13 items.

Runs 35 to 38 each changed one thing after the tree:

======  ==============================================  ============  ============  ======  =======
run     change                                          after tree    routed        hold    SLVT
======  ==============================================  ============  ============  ======  =======
34      run 32's settings                               -50.2         +22.5         +10.1   28.8%
35      spare flops, clock gates copied by the tree     -87.5         (not routed)          16.7%
36      spare flops, reset branch to the gates          -55.4         +19.9         +10.6   9.6%
37      as 36 in the grade's own outline                -55.4         +21.7         +10.3   13.0%
38      as 37 without the reset branch                  -62.6         +26.4         +9.7    8.4%
======  ==============================================  ============  ============  ======  =======

Copying clock gates made the gates' enables worse. The reset branch (each
gate's enable fed from a branch of ``rst_n`` of its own, the enable's gate moved
beside its clock gate) gained 7 ps after the tree, but the repair rebuilt the
moved gates, and the routed result was 4.7 ps worse with more SLVT. It was taken
out. The SLVT share moves with small changes of the netlist (28.8% to 9.6%
between runs 34 and 36), because the repair after the tree sizes whole cones
at once. Run 38's layout is the grade's first candidate; run 39 built it again
from the commit in ``build/1g25``.

Run 40: first whole sign-off
----------------------------

``make signoff`` ran in the working build at commit ``f92a5ad`` on run 39's layout (rebuilt
once more, byte for byte, because a report script then counted as an input of the layout
stages). Every check but ``record`` passed, and ``record`` failed only because
``runs/signoff.csv`` had no row for the level yet::

    SIGNOFF FAIL fba_1g25 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=88.622 period_ns=0.8 setup_slack_ns=0.016434 hold_slack_ns=0.009916 ...

The own checks failed first on the spare flops, whose clock pins are tied low (design
review G13). The clock report now counts them apart, and with it every own check passed.
At sign-off's extraction the worst setup endpoint is a clock gate's enable from ``rst_n``
(``u_match.u_engine.u_cg_ring``, +16.4 ps), and it is the only endpoint of the functional
mode within 20 ps at SS; the next four are gates of the write buffers and the pyramid's
packers at +20.1 to +22.0 ps. The flow's own extraction had read +26.4 ps. Hold is +9.9 ps
at FF. The excerpt is ``runs/signoff_run40.txt``.

=====================================  ==============  ==============
figure (run 40)                        slow            fast
=====================================  ==============  ==============
setup WNS, functional mode             +16.4 ps        +147.1 ps
hold WNS, functional mode              +32.1 ps        +9.9 ps
``clk`` insertion / skew               293.6 / 54.9    196.6 / 31.9
``clk`` port registers from the mean   -4.7 to +12.3   -6.2 to +7.3
static drop VDD / VSS                  1.81% / 1.60%
power on the workload                  88.6 mW
=====================================  ==============  ==============

Runs 41 to 43: the spare flops' clock pins
------------------------------------------

CI's early sign-off of the placed layout failed its ``constrained`` check on the 54 spare
flops, whose clock pins stood open from placement until the tie that the step after the
tree made. Three layouts followed:

======  ===================================================  ============  =======  =======
run     change                                               after tree    routed   SLVT
======  ===================================================  ============  =======  =======
41      clock pins tied when the spares are made             (stopped)              20.79%
42      as 41, the SLVT repair after the tree limited to     -75.0         +5.0     1.35%
        the cells of failing paths
43      clock pins tied after detailed placement             -62.6         +26.4    8.41%
======  ===================================================  ============  =======  =======

In run 41 the tie drew each spare flop towards its tie cell in placement, the netlist
moved a little, and the repair after the tree swept 30,124 cells into SLVT. The new cap of
20% stopped the flow there, as intended. Run 42 kept the SLVT share at 1.35% with the
laypnr repair's ``-few_cells`` option but ended at +5.0 ps with the flow's extraction,
about 10 ps short of the sign-off margin that run 40 showed. Run 43 ties the clock pins
after detailed placement, so that no placement step sees them, and its final DEF is byte
for byte run 39's. The early sign-off of its placed layout passed (``constrained`` 19 of
19), and run 43 is the grade's layout.

Run 44: the grade signed off with its record
--------------------------------------------

Commit ``f8c7610`` was cloned into a new folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` ran there once. It built the grade from synthesis to
GDS, byte for byte run 39's layout, wrote the views, ran the whole sign-off with
``--record`` and the own checks. The clone stood where no lock folder was beside it, so the
lock check was not applicable in this run::

    SIGNOFF PASS fba_1g25: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=88.622 period_ns=0.8 setup_slack_ns=0.016434 hold_slack_ns=0.009916 ...

The figures equal run 40's, and the command added them to ``runs/signoff.csv``. The check
lines and own checks are in ``runs/signoff_run44.txt``.

Release 1.2's levels at the head
--------------------------------

The grade shares the Makefile, the floorplan script and the own checks with release 1.2's
levels. After the floorplan script gained the grade's outline basis, ``make meco-views``
rebuilt ``fba`` from its floorplan on: its final DEF, and so the unchanged ``fba_eco`` and
``fba_meco`` after it, were byte for byte those that the commits before the grade built
(run 28's). At ``c97eaaf`` every stage of the three levels finds its inputs unchanged since
that rebuild. A run of the power check on release 1.2's ``fba_meco`` gave run 28's
79.8 mW, and its instance table the cells' leakage of 1.28 mW at TT quoted beside the
grade's.



Run 45: release bars of release 1.3
-----------------------------------

Commit ``c97eaaf`` (run 44's commit with its record in ``runs/signoff.csv``) was cloned into
a new folder beside the lock folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=9`` ran there once. It built the grade
again, byte for byte run 44's layout, and passed the release bars with every own check::

    SIGNOFF PASS fba_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: fba_1g25 exit 0
    signoff: own_checks exit 0

``lock`` passed (3 items) and ``record`` passed on all 20 figures recorded by run 44. The
check lines and own checks are in ``runs/signoff_run45.txt``. Release 1.3 is commit
``c97eaaf``.
