Kit update ECO
==============

The kit's late release bans the smallest drive of every buffer, inverter, XOR2
and XNOR2 family and raises wire capacitance by 10% on M1 to M4 and 6% on M5
to M7. ``make kit`` found 18 banned cells in the kit's Liberty (six in each of
RVT, LVT and SLVT)::

    BUFx2   HB1xp67   CKINVDCx5p33   INVxp33   XNOR2xp5   XOR2xp5

The first trial ran on a copy of run 16's final database, which held 17,991
of them: 12,624 ``INVxp33`` and 5,367 ``BUFx2``. ``make eco
ECO_START=FOLDER`` was run on that copy.
It resized every banned instance to the next size (``INVxp67``, whose pins and
outline are the same, and ``BUFx3``, one site wider), repaired timing at both
corners on the new capacitance and routed the changed nets again. The whole
stage took 80 seconds on 8 threads, and detailed routing ended with no
violation after six iterations. Two runs gave the same netlist and DEF.

Hold at the fast corner fell from 7.3 to 5.7 ps once the cells were resized.
The repair aimed at 5 ps, the margin of the routed stage's own repair, and
added 280 hold buffers. The flow's ``HOLD_SLACK_MARGIN`` of 10 ps had added
1,544. Slack at the new capacitance, as the ECO's own extraction gave it:

=========================  ==============  ==============  =============
corner and check           start, old RC   start, new RC   after the ECO
=========================  ==============  ==============  =============
slow setup (ps)            30.4            26.3            26.4
slow hold (ps)             24.0            25.4            30.2
fast setup (ps)            240.1           236.0           238.2
fast hold (ps)             6.6             7.3             10.0
=========================  ==============  ==============  =============

The change report ``build/eco/changes.txt`` and the sign-off ``frozen`` check
(``--only frozen``) agree on every cell count::

    cells_resized  17992   (17991 banned, 1 by repair)
    cells_added      280
    cells_removed      0
    cells_moved     3477

The frozen check kept ports, pins, pin order, outline and logic, and counted
18,712 nets rerouted. ``--only slack,electrical`` passed at SS, TT and FF on
the updated rules, with 31.7 ps of setup and 9.8 ps of hold at worst and no
slew or capacitance over its limit. The ECO's own checks passed::

    PASS banned: 0 instances of 18 banned cells among 391390
    clk      42626     293.0     336.0     311.1    43.0    (slow)
    clk      42626     182.2     212.3     191.7    30.1    (fast)
    PASS vt: SLVT 0.00% of 168884 standard cells, limit 25%
    PASS scan: 16 chains shifted over 2970 cycles

Slow-corner insertion is now 336 ps, 14 ps inside its limit. The other sign-off
groups (DRC, LVS, antenna, drop, equivalence) were not run on this trial. The
stage ran again on run 20's database and in the clean run (``runs/closure.rst``).
