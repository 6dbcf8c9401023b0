Placement and clock tree at the size the RTL reached
====================================================

With the matcher and warp in, synthesis counted 177,130 cells and 46,883 registers (run 4), then 187,193
cells and 49,997 registers (run 5), against the plan's 50,000 cells. The outline follows the synthesized
area, so the core grew from the planned 237 x 148 um to 361 x 226 um at the same 1.6 to 1 and 54%, and the
macros keep their places relative to the edges and to each other. The flow went through placement on that
netlist without a change of settings: 16 chains (1,013 hclk flops in chain 0, about 3,265 clk flops in each
of the others), 42 spare clusters, 56% utilization after detailed placement.

The first check of the placed layout found the spare cells off the supplies::

    check: spare_0_tie/VDD is not on a POWER net
    check: 2016 supply pins unconnected

The spares are created after the grid, and ``global_connect`` was not run again. It now is, after the
spares and after the repairs that follow the tree. After that the placed layout passes its constraint
check (``check_setup`` clean, every supply pin connected, macros fixed, legal and apart) and the floorplan
and scan check, and the equivalence check proves the placed netlist equal to its RTL in a minute.

The clock tree was then built on run 5's placement, with the SRAM clock pins set aside and hung on the
nearest free leaf afterwards (4 to 49 um away). The builder reported 343 to 365 ps of insertion on ``clk``
with 22 ps of skew and a largest register clock slew of 36 ps, 207 to 215 ps on ``hclk`` with 8 ps, and a
spread of 75 ps between the ``clk`` registers by the timer, derates included.

====================  ===================  ===================
                      placed (run 5)       after tree (run 5)
====================  ===================  ===================
slow setup WNS        -252 ps              -97 ps
slow setup TNS        -213 ns              -113 ns
fast hold WNS         -10.6 ps (ideal)     +1.1 ps
slow hold WNS         +34 ps (ideal)       +13 ps
hold buffers                               20,164
area, utilization     45,620 um2, 56%      48,244 um2, 59%
====================  ===================  ===================

The remaining setup misses are in the RTL, mostly ``u_warp.u_plan`` and ``u_warp.u_resample`` (worst
``across1[10]`` to ``bottom2[35]``, needing 1,006 ps), so the fix belongs there. Two targets are missed by
the tree as it stands: insertion reaches 365 ps against 350, and the timer's 75 ps spread is close to the
80 ps limit. Both follow from the die being 1.5 times the planned width; our own insertion and skew script
has not been written yet, and nothing after the tree (routing, extraction, sign-off slack) had run when
this was written. The SRAM figures rest on typical-only views and are estimates.

The early sign-off run on the placed DEF passed lock, placement (taps), exceptions and constrained in both
modes, and failed ``sdc`` only because the sign-off configuration names no port entry for the resets, the
scan ports and the shift mode, and gives no driver or load.
