Power grid: strap pitch and the flow's drop figure
==================================================

The first complete run to a final database (148,399 cells) gave this from the flow's own drop analysis,
which feeds the grid at its block pins and prices the cells at the flow's default activity (374 mW at the
slow corner, far above what the workload will show)::

    Net              : VDD
    Worstcase IR drop: 1.74e-01 V
    Percentage drop  : 27.59 %

The M5 and M6 straps stood every 10.8 um, twice the stock pitch, so each 18 nm M2 rail carried its cells'
current for up to 5 um each way. Halving both pitches cut VSS off entirely: every cell and all eight SRAMs lay in a part of the net that
did not reach its pins, and the final report stopped on the connectivity check (PSM-0069).

M8 reaches the lower grid through via stacks on the M5 straps, and at a 5.4 um pitch the M6 VDD straps
cover the spots where those stacks would pass to the VSS straps, so pdngen leaves them out without an error.
The layout check of the landing run (``check_power_grid`` in ``flow/check_place.tcl``) catches this. We
kept M5 at 5.4 um and M6 at 10.8 um, which connects both nets.

=====================  =================  =================
                       M5 10.8, M6 10.8   M5 5.4, M6 10.8
=====================  =================  =================
VDD average drop       23.0 mV (3.7%)     12.1 mV (1.9%)
VDD worst drop         174 mV (27.6%)     94.7 mV (15.0%)
VSS worst drop         175 mV             94.4 mV (15.0%)
=====================  =================  =================

Both figures are far above the 2.5% limit, but they are not sign-off's: sign-off prices the workload's
activity and feeds the grid at the stated bump points, and neither has been run yet. The worst spot has not
been located, and the rail pair above ``u_line`` that has no via up (``PDN-0257``) is a suspect. M7 straps,
which the notes of other blocks show under 2%, have not been tried, because they would take signal tracks
on M7.
