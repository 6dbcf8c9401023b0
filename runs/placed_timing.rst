Placed timing of the trial netlist
==================================

The whole block placed at 8 candidates with a slow-corner setup WNS of -214 ps
and 2,348 failing endpoints over every unit (run 8). Three causes stood out in
the paths.

Synthesis had relaxed the whole clock. Its log named the reset gate at the AXI
valid and ready ports, a port-to-port path of 400 ps in and 450 ps out that the
SDC frees for setup (the log lines are in tools/logs/placed_timing_synthesis.txt).

Synthesis does not apply the SDC's exceptions that start at the reset ports, so
it timed that path and the fabric reset's way into the core domain against one
period, missed by 154 ps and built every adder of the block for the longer
period (ripple chains of full adders in the warp's bilinear stage). It now
takes both reset ports at their clock edge, and the layout stages time the real
budgets. Its estimated TNS fell from -346 ns to -114 ns.

The units themselves held stages of 800 to 1,000 ps: the warp's read planner,
resampler and coordinate generator, the matcher's loader address arithmetic and
SAD tree, the fitter's divider and accumulator, the pyramid's fold and request
logic. Each was pipelined or restructured with no change of function, cycles
per grid point or throughput; the fitter's point now takes 718 cycles and a fit
4,119. Every unit bench and all nine runs of the top-level bench still pass
bit-exactly.

The east-most scan chain ended 337 um from its ``scan_out`` pin and missed the
port's functional output budget by 64 ps. The core chains now run east and back
in horizontal bands, so each ends near its pin on the west edge.

The last step was a setup repair after global placement with placement
parasitics (``flow/resize_post.tcl``), which took the remaining warp paths from
-71 ps to a positive slack. It splits some chain nets with inverter pairs, so
the floorplan check now traces chains through inverters too.

==============================  ==========  ==========  ==========
placed, slow corner, 909 ps     run 8       run 9       run 10
==============================  ==========  ==========  ==========
setup WNS                       -214 ps     -71 ps      +10.9 ps
setup TNS                       -152.9 ns   -2.3 ns     0
failing endpoints               2,348       99          0
slow hold WNS (ideal clocks)    +36 ps      +10 ps      +10 ps
fast hold WNS (ideal clocks)    -8.4 ps     -10.6 ps    -10.1 ps
cells after synthesis           148,399     160,283     160,283
==============================  ==========  ==========  ==========

Run 9 has the RTL changes and the synthesis setting, run 10 adds the setup
repair at placement. Hold is judged with ideal clocks here and is repaired after
the clock tree. The clock tree, routing and sign-off timing were not run on this
netlist, and the SRAM timing rests on typical views only, so these figures are
estimates.
