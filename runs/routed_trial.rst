Routed trial netlist
====================

The placed design of run 10 was taken through the clock tree, global and
detailed routing and the final stage with ``make final`` (3 minutes on 6
threads). The flow's report on the extracted final database::

    report: slow setup wns 13.4 tns 0.0
    report: slow hold wns 19.0 tns 0.0
    report: fast setup wns 236.1 tns 0.0
    report: fast hold wns 2.9 tns 0.0

Detailed routing ended with no violation marker, after a global route with 4
tracks of overflow on 4 gcell edges. The own clock report on the final netlist
and its SPEF at the slow corner fails on insertion::

    clock    sinks  min (ps)  max (ps) mean (ps)    skew
    clk      46600     320.3     365.8     334.8    45.4
      earliest u_warp.u_plan.p2_luma_fraction[44]$_DFF_P_/CLK, latest u_warp.u_tile11.u_macro/clk
    FAIL clock: clk insertion 365.8 ps over 350 ps at corner slow
    clk          830         -9.4         10.9     (port registers, offset from the mean)

Skew (45 ps) and the port registers (within 11 ps of the mean, against 30) are
inside their limits. The latest sink is a warp tile's clock pin: every warp flop
sits behind a clock gate, so the macro pins hang on a leaf 37 to 115 um away.
The next run gives the tile pins a leaf of their own near the banks. The fast
corner, the sign-off command's timing, power, drop, DRC and LVS were not run on
this database, and the SRAM timing rests on typical views only.
