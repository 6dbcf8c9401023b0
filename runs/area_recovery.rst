Area recovery of release 1.1
============================

Release 1.0 was signed off at 151,256 placed cells, three times the first
estimate of about 50,000, and 88,000 of its cells sat in the warp. Release 1.1
takes most of that back in the warp without changing a function: the register
map, the outputs bit for bit and the throughput of the top-level testbench are
those of 1.0. The sizing derivation and the new select and booking logic are in
the warp unit's sections Access pattern and sizing, Held words and reads and
Tap select; the units outside the warp are in ``runs/area_recovery_units.rst``.

Figures of 1.0 come from run 22 (commit ``ce78128``, repeated by run 23 at
``0307270``). Figures of 1.1 come from run 24, one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``37a4dd3`` (Closure,
section Run 24). Counts by unit are those of ``make picture-placement`` on the
final database, which gives each standard cell to the unit it belongs to and
keeps the clock tree, the hold buffers and unassigned cells apart.

What changed in the warp
------------------------

==============================================================  ==========================
change                                                          where the cells went
==============================================================  ==========================
two-pass commit removed (no group needs more than five words    planner
from one bank)
tap select in two levels: a three-sample window per bank and    resampler select
row, then a six-way pick per pixel (48-way before)
bilinear units with three products instead of five              resampler arithmetic
one luma set of held words: eight words a bank instead of       resampler flops, select
twelve, misses booked into their earliest slot, fit tests
without adders
row slots, sequence numbers and presence once per ring and      planner
group instead of once per tap
refill queues, rows-in-flight queue and strip description as    refill
shift registers behind clock gates, strip extremes in whole
rows and columns
packer queues as shift registers, groups written straight into  packers
their beat
==============================================================  ==========================

The synthesis estimate of the warp alone (``make unit-size``, 909 ps, each
submodule counted apart) went from 85,064 cells to 58,438:

=====================  =======================  =======================
module                 1.0 cells / registers    1.1 cells / registers
=====================  =======================  =======================
``fba_warp_plan``      22,626 / 3,871           15,725 / 3,021
``fba_warp_resample``  32,018 / 7,596           20,266 / 5,536
``fba_warp_fetch``     14,356 / 3,279           10,169 / 2,925
``fba_warp_pack`` (2)  4,823 and 4,928 / 1,332  3,108 and 3,117 / 1,207
``fba_coord``          5,908 / 895              5,698 / 895
whole unit             85,064 / 18,328          58,438 / 14,810
=====================  =======================  =======================

(The planner and resampler figures of 1.1 are from the last synthesis of the
unit with one luma set; a module that did not change moves by about 1.5% from
one synthesis to the next.)

Block before and after
----------------------

=============================================  ==================  ==================  ======================
figure                                         1.0 (run 22)        1.1 (run 24)        1.1 SLVT tree (run 26)
=============================================  ==================  ==================  ======================
synthesized cells, every register kept         151,878             129,859             129,859
logic cells (sign-off ``size``)                151,256             129,503             129,503
placed cells outside fill and tap              170,135             143,660             143,680
registers                                      43,410              39,846              39,846
cells of the warp and coordinate generator     87,734              61,803              62,044
registers of the warp                          18,328              14,810              14,810
clock sinks of ``clk``                         42,588              39,028              39,028
clock insertion at slow, frozen / ECO          341.0 / 346.7 ps    328.9 / 335.4 ps    294.1 / 298.3 ps
clock skew at slow, frozen / ECO               63.7 / 64.5 ps      71.0 / 72.7 ps      50.4 / 50.3 ps
hold buffers in the frozen database            3,800               3,677               3,378
power at the workload's activity               84.3 mW             79.0 mW             79.4 mW
of which macros                                46.3 mW             46.1 mW             46.1 mW
cell area                                      29,652.7 um2        25,581.2 um2        25,557.3 um2
die area                                       73,348 um2          66,663 um2          66,663 um2
setup / hold slack of the frozen design        +44.2 / +9.3 ps     +36.2 / +9.1 ps     +42.9 / +9.8 ps
static drop on VDD                             1.23%               1.40%               1.37%
=============================================  ==================  ==================  ======================

Registers by unit (synthesized netlist; the warp's by submodule below it):

======================  =======  =======
unit                    1.0      1.1
======================  =======  =======
``u_warp``              18,328   14,810
  ``u_resample``        7,645    5,536
  ``u_plan``            3,872    3,021
  ``u_fetch``           3,280    2,925
  ``u_pack_*`` (each)   1,333    1,207
  ``u_coord``           896      895
``u_match``             12,016   11,984
``u_pyr``               4,890    4,890
``u_axi_wr``            4,583    4,583
``u_fit``               1,301    1,299
``u_regs``              815      811
``u_cdc``               586      586
``u_ctrl``              474      466
``u_axi_rd``            413      413
======================  =======  =======

The clock figures come from the own clock report (Own checks), the others
from the sign-off command's report of each run, the counts by unit from
``make picture-placement``. The power falls with the cells: the standard cells
draw about 33 mW against about 38 mW in 1.0, and the macros keep their
specified power. The drop rises to 1.40% because the same macro power and
grid now feed a smaller die with the same strap pitch; its worst point is a
clock buffer between the window banks and the warp, as in 1.0.

Faults of release 1.0 found on the way
--------------------------------------

The new cases of the warp's unit testbench (the warp unit's section
Verification) reach frames wider than two strips, which the locked top-level
testbench does not. They showed three faults of release 1.0, all in the warp's
refill and planner and all fixed in 1.1:

* A frame of three or more strips never ended. The refill began the set-up of
  a strip in the three cycles before the previous set-up had handed over its
  description, so one strip's description was overwritten and the last strip
  was never fetched. Any frame wider than 256 pixels hung.
* The beats of a row were counted from the band column before it was rounded
  down to 16, so a row could be fetched one beat short and the last pixels of
  an interior strip read zeros (``band_offset``, ``slope_high_wide``).
* The band end start + 215 was summed in 12 bits, so bands that start at
  column 3,888 or later wrapped, and the last strip of a 4000- or 4096-pixel
  frame was wrong (``wide_4000``, ``wide_4096``).

Targets of the area recovery
----------------------------

===========================================================  ============  ==========  ==========  ======
target of the area recovery                                  1.0 (run 22)  run 24      run 26      state
===========================================================  ============  ==========  ==========  ======
logic cells, whole block, at most 125,000                    151,256       129,503     129,503     missed
cells of the warp with coordinate generator, at most 60,000  87,734        61,803      62,044      missed
die area from the new count at 54% and 1.6:1                 73,348 um2    66,663 um2  66,663 um2  met
``clk`` insertion at slow after the ECO, at most 330 ps      346.7 ps      335.4 ps    298.3 ps    met
setup slack of the frozen design, at least +25 ps            +44.2 ps      +36.2 ps    +42.9 ps    met
power at the workload's activity, lower                      84.3 mW       79.0 mW     79.4 mW     met
===========================================================  ============  ==========  ==========  ======

Runs 24 and 26 build the same frozen RTL; run 24 has LVT clock tree buffers,
and run 26 has them in SLVT (``runs/clock_structure.rst``, section SLVT tree buffers), which met
the clock insertion target on the fourth attempt and costs 0.5 mW against run
24. The warp's count moves by 241 cells between the two layouts because repair
places its buffers differently.

The two missed targets stay listed in ``signoff/pending`` with their
figures. The attempts behind each target that was missed at some point:

* Cells. The warp's rework took it from 87,734 to 61,803 cells in three
  steps, each measured at the whole block's placement: the two-level select,
  three-product bilinear units and the reworked refill and packers; the
  per-group tap geometry of the planner; and one luma set of held words. The
  first form of one luma set missed the clock by 108.7 ps at placement (its
  commit waited on adders) and was rebuilt with fit tests that need none
  (+14.8 ps). Outside the warp a register record found 46 bits without
  function (``runs/area_recovery_units.rst``). What remains is logic that the
  function needs at this architecture: 3,840 held-word flops, eight bilinear
  units of about 1,200 cells each, the planner's booking and the matcher's
  sixteen difference units. The 1,803 cells (run 24) that the warp still
  exceeds its target by are about the size of one further change of that kind.
  Chroma units shared between even and odd rows were examined and not built:
  chroma is written on even rows only, but there all eight bilinear units work
  in the same cycle, so sharing would need a row's chroma taps held for the
  next row, more flops than the four units it saves.
* Cells, synthesis. Two synthesis trials on the 1.1 RTL (``gatesyn`` with the
  project's script, four threads, counted by its own summary) checked whether
  the mapping leaves cells to take: the register policy ``free`` in place of
  ``keep`` (registers that are constant or equal from reset may go or merge)
  gave 128,767 cells and 39,850 registers against 129,859 and 39,846, 0.8%
  fewer, and the policy is kept because the sign-off ``rtl`` check pairs
  registers by name; ``synthesize -goal area`` gave 129,867 cells. Neither
  reaches 125,000, so the count is set by the logic, not by its mapping.
* Clock insertion. The tree was rebuilt from the data flow (trunk on M6 and
  M7, macro clock buffers fed one stage ahead, late gated branches hung
  higher; ``runs/clock_structure.rst``), which took 1.0's 346.7 ps after the
  ECO to 339.2 ps on the old outline and to 335.4 ps on the new one. Two more
  trials on the new outline (late leaves and branches hung higher, and one
  feed net for each tile bank) made the tree worse and were dropped. The
  latest registers then sat below the branch that also feeds the four tile
  banks' clock buffers. The fourth attempt took the delay of each level
  instead of the structure: the tree's buffers in SLVT gave 298.3 ps after
  the ECO in run 26, and the target is met.
