First full pass
===============

Runs 13 to 17 take the trial netlist through the whole flow and the whole
sign-off, fix what the first complete report showed, and end on the layout
that the RTL freeze and its outline describe.

Run 13: whole sign-off on the run 11 database
---------------------------------------------

The command ran with six jobs on the routed database of run 11 and was stopped
after 31 minutes, once its findings were clear. Lock, placement, structure,
design, grid, crossings, equivalence, coverage and corners had passed, and
size had failed at 159,820 cells against the ceiling of 150,000. The first
fifth of the DRC windows showed markers of rules that stock blocks do not
break: M6.W.2 on the power grid's via stacks under the M8 straps (a 54 nm x
1.536 um M6 patch against the 0.64 um limit), and GCUT.AUX.1, V7.M7.EN.1 and
some lower-layer rules at window edges. Clipped again with 3 um of context, only
M6.W.2 remained, and M4.S.2 lay between the fakeram abstracts' own pins and
supply rails. The run also showed that the own clock report failed at 365.8 ps
because the four warp tiles hung on one leaf up to 103 um away.

Run 14: smaller netlist, macro clock buffers, grid stacks
---------------------------------------------------------

Three changes went in:

- Synthesis may drop registers that are constant and join equal ones. The
  write buffers held some 2,900 constant bits (bits 15:10 of every sample and
  the strobes that follow the sample), and the block fell from 160,283 to
  149,501 cells (148,927 without buffers and ties).
- Each SRAM clock pin gets its own leaf buffer beside the macro, fed from the
  net above the nearest register leaf.
- The M5 to M8 via stacks keep six rows of cuts, so their M6 patch is 0.444 um
  tall. The same window that showed five M6.W.2 markers before showed none.

The flow's report after routing showed a fast-corner hold miss of 3.8 ps on a
scan path, so a routed repair stage (extraction, repair with a 5 ps hold
margin, incremental routing) was added after detailed routing; it inserted
1,860 buffers. Final figures: slow setup +6.5 ps, fast hold +9.0 ps, 42,129
um2 of cells, clock insertion 341.9 ps and skew 44.7 ps at the slow corner
(218.8 and 38.0 ps at the fast one).

Run 15: whole sign-off on run 14
--------------------------------

Seven jobs, 71 minutes. The summary line and the misses::

    SIGNOFF FAIL fba (not signed off): 23 passed; failed: size, rtl, structure, electrical; open: ir
    FAIL  size         fail pending/*: nothing fails under the pending row fba:size: remove the row
    FAIL  structure    fail constant_output: 96 constant outputs not listed ...: m_axi_wdata[106], ...
    FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[12], ...
    FAIL  rtl          fail outputs: 17 of 423 outputs differ from the RTL: m_axi_bready, m_axi_wstrb[1], ...
                       fail registers: 6324 of 46660 registers' next states differ from the RTL ...
    OPEN  ir           fail drop/VDD: 6.5766 % (at most 2.5), 46 mV at u_warp.u_tile11.u_macro (330.74, 44.064)
                       fail drop/VSS: 6.3566 % (at most 2.5), 44.5 mV at u_warp.u_tile11.u_macro (330.74, 44.064)

Size passed (148,927 cells), so its pending row was removed. The 96 constant
outputs are bits 15:10 of the 16 samples of a write beat, which synthesis now
ties, and were listed as allowed. Four scan chains ended on a flop whose QN also
had functional loads, so their scan_out port met logic directly; every scan_out
port now gets a buffer of its own. Slack (42 items, both modes, slow and fast
corners, extracted), DRC (154 of the die's 770 windows), routing, LVS, clocks,
gate-level simulation, bench, coverage and mutants passed. Figures: setup slack
+17.8 ps, hold +8.9 ps, 85.1 mW on the workload.

The rtl check pairs registers by name. It found 1,438 registers of the RTL
without a partner, the ones that synthesis dropped or joined and a few state
registers that it encoded anew (``u_fit.op_hot``). From random start states it
then saw 17 outputs and 6,324 next states differ. The equivalence check proves the netlist
equal to the RTL, so this is the limit of the check that the machine's notes
describe. Kept as written, the registers pair, but the block is then 159,820
cells. A trial on the same database listed the 117 buses as retimed. It left
2,065 registers unpaired and still failed, so the list was taken out again.
The row fba:rtl stands with the reason 'tool:', and the equivalence of the
final netlist with the RTL (``make check-equiv_final``) stands in.

The drop was worst at the warp tiles: 6.2 mW each (the Liberty power and the
specification's 3 mW) entered the grid only through the M6 straps around the
macro. The flow's own analysis (``analyze_power_grid`` with the sign-off run's
instance powers and the same 80 feed points) gave 6.1% and 6.3% on that
database, close to the sign-off figures. With straight M5 to M8 stacks over
each macro it gave 2.6% and 3.0%, worst at ``u_ref``, and with M8 and M9
straps every 10.8 um as well 0.9% and 1.4%. The feed points stay where the
bumps are, on every second M9 strap.

Run 16: margins, scan order by clock leaf, grid
-----------------------------------------------

Timing repair now keeps 25 ps of setup slack in hand from placement on, and
the routed repair aims at 20 ps, the margin that the kit update needs. After
the tree the chains are stitched again by clock branch and leaf, so that
neighbours on a chain share their clock. Leaf changes along the chains fell
from 25,241 to 2,353, and the hold buffers from 26,401 to about 4,700:

======================================  =========  =========
figure (flow report, final database)    run 14     run 16
======================================  =========  =========
slow setup WNS                          +6.5 ps    +30.4 ps
fast hold WNS                           +9.0 ps    +6.0 ps
cell area                               42,129     40,498 um2
standard cells (no fill or taps)        190,017    168,604
clock insertion, slow / fast            341.9 /    329.5 /
                                        218.8 ps   208.2 ps
clock skew, slow / fast                 44.7 /     42.3 /
                                        38.0 ps    29.1 ps
======================================  =========  =========

Every own check passes on the final database of run 16 (``make own-checks``):
the clock report at both corners (port registers within -13.6 to +7.0 ps of the
mean arrival), SLVT 0.00% of 168,604 standard cells, the scan shift
simulation over all 16 chains (2,970 cycles), the four-state reset check on the
RTL, the synthesized and the final netlist, and the final netlist's
equivalence with the RTL. The equivalence check was seen to refuse the final
netlist with one NAND2 turned into a NOR2
(``tests/equiv/refuses_bad_netlist.sh``).

One mistake is worth recording. The own checks were started with THREADS=4,
and because the stamps of the layout stages held the thread count, make built
the tree, the routing and the final stage again with four threads, under a
sign-off run that was reading them. That run was stopped, the layout stages now
always run on 8 threads, and the database was built again; its slack report
matched the first 8-thread build to the last digit.

Run 17: whole sign-off on run 16
--------------------------------

Seven jobs, 78 minutes, on commit ``a420023``. The checks in the order they
finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 96 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  crossings    7 of 7 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 412 s
    PASS  bench        13 of 13 items passed, 838 s
    PASS  electrical   13 of 13 items passed, 863 s
    PASS  parasitics   3 of 3 items passed, 863 s
    PASS  corners      11 of 11 items passed, 870 s
    PASS  slack        42 of 42 items passed, 871 s
    PASS  lvs          7 of 7 items passed, 916 s
    PASS  macros       15 of 15 items passed, 1561 s
    PASS  coverage     3 of 3 items passed, 1670 s
    PASS  gatesim      18 of 18 items passed, 2537 s
    PASS  exceptions   3 of 3 items passed, 2546 s
    PASS  constrained  19 of 19 items passed, 2547 s
    PASS  clocks       16 of 16 items passed, 2548 s
    PASS  sdc          21 of 21 items passed, 2548 s
    PASS  power        4 of 4 items passed, 2818 s
    PASS  routing      5 of 5 items passed, 3202 s
    FAIL  ir           2 of 3 items passed, 3377 s
    PASS  drc          3 of 3 items passed, 3518 s
    PASS  mutants      2 of 2 items passed, 3731 s
    FAIL  rtl          3 of 6 items passed, 4697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL fba (not signed off): 26 passed; failed: rtl, ir

The ``ir`` check failed only on its pending row: the drop is 1.44% (10.1 mV)
on VDD and 1.13% on VSS, worst in the bottom row near the warp tiles, so the
row had to go and is gone from the pending list. Slack passes in both modes at
the slow and fast corners with +35.2 ps of setup and +8.1 ps of hold, which
keeps the 25 ps that the kit update needs. The clock latency is 285 ps with 39
ps of skew and 28 ps of clock slew, the port registers lie within 11 ps of the
mean arrival, and the workload takes 84.6 mW. DRC and the router's check find
no marker outside the 69,143 in rules that stock blocks break too.

The ``rtl`` check ran with the 117 buses of run 15 listed as retimed. It left
2,066 registers of the RTL unpaired and saw 17 outputs and 4,540 next states
differ, so the list did not help and was taken out of the configuration
afterwards. The item stands in the pending list with the reason 'tool:', and
``make check-equiv_final`` stands in for it. With the pending list as it is
now committed, this run's results would read SIGNOFF OPEN; that verdict was not
run again. ``runs/signoff.csv`` holds the run's main figures, as the command
wrote them with ``--record``.

Not checked: the DRC deck ran on 154 of the 770 windows of 10 um that the
command draws, so the M4.S.2 markers inside the fakeram abstracts, seen in run
13's windows at the tile pins, may show in another draw. The SRAM timing and
power rest on typical views and the specification's macro power only.

Five mutants survived the main testbench in runs 15 and 17 (9, 12, 93, 106 and
108). Unit tests now catch 9 (a clock-gate bench counts the gated edges in
reset), 93 (a warp restart in the middle of a luma burst) and 108 (the warp
bench counts the luma pixels written); each fails on its patched copy of the
RTL and passes on the RTL (``make mutants`` in ``tests/unit/cg`` and
``tests/unit/warp``). Mutant 12 is equivalent: the divider's whole output table
over every allowed sum is the same with it. Mutant 106 is equivalent too, since
no group needs more than six words from one bank, so the warp planner's
two-pass commit is dead logic that the frozen RTL keeps.
