First route of the full netlist
===============================

The first global route stopped at pin access: the router found no access point for the ``clk`` and
``hclk`` pins (DRT-0073).

``clk`` and ``hclk`` are placed by hand on M6, and their shapes were centred on the die edge, half outside
it and off the M6 tracks. They are now placed with ``place_pin -force_to_die_boundary``, which puts them on
the nearest free track inside the edge. With that, one command took the 156,189-cell netlist from
synthesis to a detailed route in 4 minutes 41 seconds on 8 threads.

=========================  ===============  ==================
                           after the tree   routed, extracted
=========================  ===============  ==================
slow setup WNS             -97 ps (run 5)   -78 ps
slow setup TNS             -113 ns (run 5)  -23.2 ns
slow hold WNS                               +18.6 ps
fast hold WNS              +1.1 ps          +2.2 ps
router DRC markers                          0
antenna violations                          0
area, utilization          48,244 um2, 59%  46,374 um2, 62%
=========================  ===============  ==================

The routed figures come from ``make report STAGE=5_route`` (the layout tool, platform extraction rules, both
corners, the functional SDC with the tree built), not from sign-off, and the SRAM arcs are typical-only
estimates. The clock tree of this run reached 329 to 349 ps of insertion with 20 ps of skew. The SRAM
clock pins found no free leaf near the warp tiles, because the warp's flops all sit behind clock gates, so
the four tiles hang on one leaf 37 to 115 um away; that lengthens their clock and is an open point.
Shift mode, power, drop and the DRC deck were not run.
