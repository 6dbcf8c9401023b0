Verification
------------

The top-level testbench ``fba_tb`` (``tb/``) drives the block as software and the
SoC would: an AHB-Lite master programs the registers and starts jobs, and an AXI4
slave memory holds every plane. Each run loads frames written by
``model/gen_cases.py``, runs one or more jobs, and compares every sample that the
block writes, its status, its model registers and its figures with the reference
model (``model/fba.py`` and the unit models in ``model/fba_model/``). A run prints
``BENCH PASS`` as its last line only when no check failed.

Testbench
~~~~~~~~~

``clk`` takes its period from ``+period_ns`` (0.909 ns by default) and ``hclk``
runs at 2.5 ns from an offset of 0.337 ns, so the two clocks drift against each
other. A watchdog ends a run after 400 us of simulated time, and every job has
its own limit of three times its pixel cycles plus matching and latency.

The memory (``fba_tb_axi_mem``) holds 1 MiB at 0x60000000. Read data comes back a
set number of cycles after AR, one beat a cycle, with the ID chosen again at
random after every beat, so bursts of different IDs interleave. AWREADY, WREADY
and ARREADY can be stalled at random, W is taken only for an address already
given, and write responses follow 0 to 3 cycles after the last beat. The memory
checks every burst:

* size 5, INCR, 32-byte aligned, at most 16 read or 4 write beats, no 4 KB crossing,
* every beat inside a plane row that the job and the ID may touch (reads of
  ID 0 the luma being filtered, ID 1 the capture pyramid, ID 2 the reference
  pyramid, ID 3 the capture, writes of ID 0 to 3 the L1, L2, output luma and
  output chroma planes),
* WLAST on exactly the last beat, byte strobes in sample pairs, and bits 15:10
  of every written sample at 0,
* at most 32 read bursts outstanding, and none outstanding at the interrupt,
* no AXI valid or ready high at a clock edge in ``rst_n``, nor just after
  ``rst_n`` falls with the clock stopped.

Plane bases are 32-byte aligned but not 4 KB aligned, and every stride is the
row rounded up to a beat plus one beat, so bursts must be split at 4 KB. Input
samples carry random bits 15:10, which the block must ignore, and output planes
are filled with a pattern before each job, so a sample that is never written
fails the comparison.

Throughput and the 12 MP projection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run reads PYR_PIXELS, PYR_CYCLES, MATCH_CYCLES, FIT_CYCLES,
WARP_PIXELS and WARP_CYCLES of its ALIGN job and prints:

===============================  ==================================================
figure                           value
===============================  ==================================================
``pass1_px_per_cycle``           PYR_PIXELS / PYR_CYCLES, rounded down to 4 places
``pass2_px_per_cycle``           WARP_PIXELS / WARP_CYCLES, rounded down
``match_cycles_per_point``       MATCH_CYCLES / grid points
``projected_12mp_cycles``        the projection below
``cycles``                       clk cycles from the START write to ``irq``
===============================  ==================================================

The projection of a 4000 x 3000 capture is

  C = (sum of w_k) x 3000 / r1 + 108 c_match + c_fit + 12,000,000 / r2

where the w_k are the fetched widths of the pyramid's 17 strips of a 4000-pixel
row (4,352 pixels, taken from the pyramid model), r1 and r2 the two pass figures,
c_match the measured matching cycles per point and c_fit FIT_CYCLES. Both pass
figures must be at least 4.0 and the projection at most 7,000,000, and the
bench fails the run otherwise. Matching must lie between the engine's cycles
(1,441.3 a point at CANDIDATES = 16, from the matcher section) times the points
and 1% over that figure plus one read latency and 110 cycles.

Runs
~~~~

Every run starts with both resets at their minimum lengths. Read latency is 200
cycles unless stated.

================  =========  ==============================================================
plusargs          review     what it runs and checks
================  =========  ==============================================================
+test=workload    R2, R5,    REF and ALIGN of the 256x256 frame: reference and capture L1
                  R11        and L2, output luma and chroma bit-exact, fitted model and
                             status, pass figures of 4.0, matching cycles per point, the
                             figures above
+test=stress      R3, R4     600 cycles of read latency, a quarter of AW and W cycles
                             stalled: REF and WARP of the 256x256 frame bit-exact, both
                             pass figures 4.0
+test=warp_range  R1         WARP of a 256x128 frame with the center at (40, 24), so that
                             rho^2 reaches 0.87: s and k at their maxima, then s, k, tx at
                             their minima and ty at its maximum, bit-exact at 4.0; then s,
                             k, tx, ty one step outside the range and a norm too small,
                             each ending with RANGE_ERROR, the interrupt and no traffic
+test=odd_sizes   R5         REF of 100x68 and 68x76 and WARP of 100x68 bit-exact; a read
                             and a write error response setting AXI_ERROR, which stays
                             until ``rst_n``; a job without IRQ_ENABLE, polled
+test=fit_fail    R8         ALIGN of 128x128 with no valid point (TEXTURE_MIN at its
                             maximum), one point, four points at one radius and a scale
                             of 1.125: FIT_FAILED with the model's reason and count, no
                             output beat, MODEL registers unchanged; START while busy
                             ends with ERROR; two ANALYZE jobs of the bright capture
                             with SAD_THRESHOLD at one point's SAD and one above it
+test=border      R9         ALIGN of a capture shifted by 60 pixels, a 3x3 grid on the
                             first and last block rows and columns of the L2 plane, a
                             coarse vector of -15 beside the border, bit-exact output
+test=fit_reset   R10        ANALYZE, the same with ``rst_n`` halfway through the fit
                             (no result, MODEL unchanged), then the job again bit-exact
+test=reset_core  R6, R7     ``rst_n`` alone in traffic (CORE_RESET and BUSY seen during
                             it), with ``clk`` stopped, in each of 16 clk cycles of a START
                             transfer, and 0 to 5 hclk cycles before a START; an OKAY
                             START must give a result; CORE_RESET read on the third
                             hclk edge after ``rst_n`` falls; a read in the first cycle
                             after the reset
+test=reset_      R6, R10    from a random start state: both resets at power-up with a
fabric                       read in the first cycle, register reset values, masks,
                             unlisted offsets, byte lanes and RW1C; ``hresetn`` alone in
                             traffic (the job ends and reports, a write in the first
                             cycle sticks); ``hresetn`` in each of 8 hclk cycles of a
                             START (the job runs completely or not at all); both resets
                             together in traffic
================  =========  ==============================================================

In the other cases the winning SADs lie far below SAD_THRESHOLD and their
absolute differences are small, so a wrong SAD bit would change neither a vector
nor VALID_POINTS. The bright case (``tests/cases/bright``) makes the SAD values
themselves visible. Its reference is a 128 x 128 texture of three times the usual
contrast, held below 824, and its capture is the reference moved by (6, -4)
pixels, 160 levels brighter, with noise of 8 levels. Between 116 and 228 of the
256 absolute differences at every fine winner therefore have bit 7 set, and the
generator stops if any point has fewer than 64. Eight of the nine points pass
every rule but the threshold, and SAD_THRESHOLD is set to the sixth best fine SAD (37,302).
With MIN_POINTS = 6 the first job finds 5 valid points and fails for too few
points, and the second, with the threshold one higher, finds 6 and fits. The
generator checks that both jobs have points on both sides of the threshold and
that the SADs next to it differ (here by 1,436 below and 582 above). That
point's SAD one too high or too low, a SAD above it 583 too low or one below it
1,437 too high changes VALID_POINTS, FIT_FAILED, FIT_REASON or the MODEL
registers. The matcher with bit 7 of the first adder input forced to 0 fails this
run, with 9 valid points and a fit out of range in both jobs.

The reset_core run drops ``rst_n`` 0.2 to 2.3 ns after an ``hclk`` edge, four
times, and starts a STATUS read right after the next edge, so its data is taken
on the third edge after the fall. CORE_RESET must read 1. A core reset
synchronizer whose second flop is not reset passes the reset on one ``hclk``
cycle later and fails this check.

The assertion ``axi_release_low`` of the bench backs the one timing exception
inside a clock domain, in the func constraints. ARVALID, RREADY, AWVALID, WVALID
and BREADY are each a flop ANDed with ``rst_n``, and setup from ``rst_n`` to these
ports is not checked. Through the gate ``rst_n`` can only clear a port. Its
assertion is asynchronous and needs no setup check, and at the synchronous release
every one of the five flops is still 0, so the port stays low until the next edge
loads its flop. The assertion checks exactly that at the edge which ends the cycle
in which ``rst_n`` rose: all five ports must be 0. With ``rst_n`` already high each
port shows its flop, so the check sees the flops themselves, and it runs on the
netlists in gatesim too. The flops need not be 0 when ``rst_n`` falls. BREADY's
flop is 1 in every cycle out of reset, and the gate drops the port with ``rst_n``
alone, which is what it is there for.

The assertion is a plain clocked block that calls the bench's ``fail``. Written as
a concurrent assertion it did not fire in a build with Debian's Verilator 5.032,
and the script below then failed on every flop.

``make bench-refuses`` (``tests/release/refuses_release_flop.sh``) shows the
assertion failing. ``tests/cases/release_flop/make_case.py`` copies ``rtl/`` and
``sim/`` into the build folder with the reset value of each of the five flops
taken from a plusarg (``+set_b_ready``), and the script builds the bench on the
copy in Verilator. The reset_core run must pass with no flop set and must end
in BENCH FAIL, with the assertion naming exactly that port, for each flop held at
1 through the reset. A build that fails, a reset value not found in the RTL or a
run without a verdict fails the script.

The reset_fabric run is given ``+verilator+rand+reset+2`` so that every flop
starts at a random value. R12 and R13 are layout and timing findings and are
covered by the flow's own checks, not by this testbench.

What the testbench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes beyond a row's last sample but inside its last beat are allowed and not
compared. The per-point matching figure assumes CANDIDATES = 16, the default,
because the testbench cannot read the parameter. The fitted model of the
workload differs from the capture's true model by the vectors' 2-pixel
quantization, so only the reference model's result is checked, not the truth.

Some faults inside the block cannot change any output, so no run can find them:

* A warp resampler word gate that stays closed in reset (``rst_n`` of its
  ``fba_cg`` held at 1) changes nothing, because the held words behind it have no
  reset and are always written before they are read.
* Bit 8 of the L2 divider's product can be inverted without effect. The bit has
  no carry into bits 29:20, and over all totals of 0 to 25,575 the rounded
  product lies at least 19,949 away from a multiple of 2^20.
* The pyramid input FIFO keeps its pointers and counts when ``fifo_mode`` falls
  if the clear on a low enable is lost. The control unit lowers ``fifo_mode`` only
  after the pyramid has taken every beat it requested, so the FIFO is then empty
  and its two pointers are equal, and ``rst_n`` clears it in every other case.

The band rule
~~~~~~~~~~~~~

The sequencer ``rtl/fba_ctrl.sv`` carries the band rule of release 1.2, and the locked
testbench runs unchanged on it. Its cases are all accepted by the rule, as the band sweep
checks. The rule has tests of its own, described in ``tests/band/README.rst``: the band
sweep, which proves on the reference model that no accepted model needs a column past its
band and fails on release 1.1's check and on a looser limit; the sequencer's unit bench,
which expects the rule (769 jobs, each edge of the rule from both sides, and eleven mutants of
the rule, all caught); and a block-level bench that programs the model of review finding W2
and checks RANGE_ERROR, DONE, the interrupt and the absence of any AXI read or write. The
block-level bench runs on the RTL in CI and on the kit-update ECO's netlist as the own check
``eco_refusal``, and fails on a sequencer without the rule.

Refill and result cases
~~~~~~~~~~~~~~~~~~~~~~~

A second top-level testbench, ``tb/fba_tb_faults.sv`` with the locked bus models, runs four
cases at the ends of jobs that the runs above do not reach (``make -C tests/faults``, in CI;
``tests/faults/README.rst`` gives each case and its checks). A monitor at the AXI ports
fails any read burst still open when an interrupt rises and any tile refill read (ARID 3)
outside the running warp's capture planes. Each case holds one property of the RTL at
the end of a job:

=================  ================================================================
case               property
=================  ================================================================
``late_beat``      No tile read is in flight when a job ends, so the next job never
                   meets a beat of the last one. The warp's done waits until no
                   refill request is pending and no row is in flight, and the
                   sequencer ends every phase, matching included, only when both AXI
                   masters report idle.
``stray_read``     No tile read starts outside a warp. Strips are set up and rows
                   requested only from the warp's start to the planner's last group.
``tall_frame``     A 4096-row frame ends and reads only its planes. The refill's row
                   counts (chroma 2047 and beyond) and the planner's reference
                   compare hold one past the last row.
``result_reset``   A core reset between the register file's status and model edges
                   leaves STATUS and MODEL in agreement. The model's and the result
                   flops' clock gates have no reset, and the crossing's acknowledge
                   rises only with the model's edge, so a result is taken whole or
                   not at all.
=================  ================================================================

Unit tests for surviving faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six faults passed every run of this testbench in the latest sign-off's draw (run 52, levels
``fba_1g25`` and ``fba``, and run 53, level ``fba_eco``, the same six). Their numbers are the sign-off's own and move when the RTL changes: 102 and
107 of that draw are 101 and 106 of the one before, and 97 is new with the band rule in
``rtl/fba_ctrl.sv``. Each one now has a unit test,
and ``make mutants`` in the unit's folder (``make mutant-demos`` for the warp, where
``make mutants`` runs the sign-off's faults of the warp alone) applies the fault (a
patch in its ``mutants/`` folder) to a copy of ``rtl/`` and ``sim/`` outside the
repository, runs the test on the copy and on the RTL, and reports both results. A fault
counts as caught only when the bench itself reports the failure, so a copy that does
not build fails the demonstration, and so does a patch that no longer applies.

=======  ==========================================  ========================  ==================
fault    change                                      unit test                 on the fault
=======  ==========================================  ========================  ==================
2        bit 7 of W - 1 inverted where the refill    ``tests/unit/warp``,      fails
         forms the highest band start                case ``chroma_edge``
9        bit 0 of GRID_COUNT_Y held at 1 where the   ``tests/unit/match``,     fails
         matcher forms its last row                  case ``two_rows``
93       ``start`` no longer clears the luma         ``tests/unit/warp``,      fails
         packer's burst count                        case ``restart``
97       the band rule's compare of N with 13 held   ``tests/unit/ctrl``,      fails (92 checks)
         at 1, so the rule of N = 13 binds at every  patch ``n13_norm_any``
         N
101      bit 1 of a booked held word's freshness     ``tests/unit/warp``,      fails
         inverted                                    case ``identity``
106      first planner stage made valid whenever     ``tests/unit/warp``,      fails
         it holds                                    case ``narrow``
=======  ==========================================  ========================  ==================

``tests/unit/pyr`` and ``tests/unit/cg`` hold two more demonstrations, numbered 12 and 8,
of faults that are not among the survivors of the block's draw: the divider fault (bit 8
of the L2 divider's difference inverted) and the clock gate fault (a warp resampler word
gate not held open in reset).

The clock gate bench counts gated edges in reset with the enable low, which must
equal the clock edges so that every gated register with a synchronous reset is
reset. The divider bench drives all 32,768 totals through the RTL and checks the
quotient of every sum from 0 to 25,575. Fault 12 gives the same quotient for every
one of them, so it is equivalent (see the margin above).

Fault 9 makes the matcher run one grid row too many whenever GRID_COUNT_Y is even.
The main testbench has one such grid, the 2 x 2 grid of the radius job in fit_fail,
and the extra row there lies below the 128-row frame, so both of its points are
invalid and VALID_POINTS, FIT_FAILED and the fit reason come out unchanged. The
matcher bench compares every point it receives, and the count, with the model. Its
``two_rows`` case is the ``odd`` case with a 4 x 2 grid in place of 4 x 3. On the fault
it receives 12 points instead of 8, and the last expected point is not marked last.
The ``odd`` case passes on the fault, because bit 0 of 3 is already set. The
``grid`` case (16 x 12) fails on it too.

Fault 93 only shows when ``start`` comes partway through a burst. The last beat of
every strip row ends a burst, so a finished job leaves the count at zero, and the
control unit starts the warp only when it is idle. At the block level the fault is
therefore equivalent. The ``restart`` case starts the warp again in the last rows of
a job, once no read and no model evaluation is in flight (``start`` clears neither the
read client nor the coordinate generator), and the second job must write the whole
frame. The warp bench now also checks that a burst ends exactly after four beats, at
the strip's row end or before a 4 KB boundary, and that the job writes exactly W x H
luma pixels.

Fault 2 lowers the highest band start by 128 columns where bit 7 of W - 1 is set and
raises it by 128 where that bit is clear, so the band of a strip near the right edge
starts too far left or too far right. In the frames of this testbench the moved band
still holds every tap, so the outputs stay exact, and the testbench does not look at
the rows that the refill requests. The warp bench now counts the requested beats and
compares them with the strip set-up rule (the warp unit's section Strip set-up) in
every case that neither restarts nor holds refused registers. In ``chroma_edge`` (244
pixels wide) the fault requests 1,728 beats where the rule gives 1,632, with exact
outputs and cycle count. In ``strip_edge_wide`` (260 pixels wide, so bit 7 of W - 1 is
clear) the limit rises to 384, the 4-pixel strip's band starts past the last column,
and its outputs are wrong.

Fault 101 gives a word booked at position 0 or 1 of a read a freshness of 0 or 1 and
one at position 2 or 3 a freshness two cycles too long. In the runs of this testbench
the words used late were still the ones asked for and the extra reads of words that
expired early cost no cycles, so the outputs and the throughput stay exact. The warp
bench checks that every word is selected at most seven cycles after its read, and the
``identity`` case fails that check on chroma words. On the fault ``row_word`` also
reads 23,662 tile words against its bound of 18,095.

Fault 106 (numbered 108 in an earlier draw) holds ``p0_valid`` at 1 where the planner's
first stage keeps its contents (line 365 of the planner, the branch with ``advance``
low), so an empty first stage takes a bogus group in every cycle in which the commit
stage waits. The runs of this testbench never meet that condition, so on the fault they
run cycle for cycle as on the RTL. The first stage is empty after every advance with no
group to emit. In each warp job of these runs that happens in the 34 cycles before the
first group, when the commit stage is empty too and the planner advances anyway
(``advance`` is high while ``p2_valid`` is low), once between groups, and after the last
group. The commit stage waits for rows and, at the start of a job, until the rings are
primed, but only while the first stage holds a group. The last groups of every job find
their rows present and space in the output queues, so they commit without waiting.
``make top-hold`` in ``tests/unit/warp`` runs the nine runs with the planner monitor
``hold.sv`` bound in, and ``make reach`` binds it into the warp bench. In
``reset_fabric`` the monitor counts a job where the random start values raise ``start``
during reset, so its counts of that run are not used.

==============================  ===============  ==============  ======================
run                             bubbles between  commit stage    of these, with the
                                groups           waits (cycles)  first stage empty
==============================  ===============  ==============  ======================
``workload``                    1                697             0
``stress``                      1                1,448           0
``warp_range`` (two warps)      2                939             0
``odd_sizes``                   1                587             0
``border``                      1                566             0
warp bench ``narrow``           74               1,286           160
warp bench ``starved_tall``     138              11,160          307
==============================  ===============  ==============  ======================

Bubbles between groups come where the coordinate generator, at one evaluation a cycle,
falls behind the planner. A strip of one group a row needs two evaluations for that
group, where a full strip needs 17 for 32 groups. The warp bench meets the condition in
``narrow``, ``strip_edge`` and ``strip_edge_wide`` (a last strip of 4 pixels) and in
``starved_tall`` (8 pixels at 1,500 cycles of read latency), and all four fail on the
fault. ``narrow`` writes 8,992 luma pixels where 8,976 are due, with 151 luma and 76
chroma samples wrong and tile reads outside their live rows. The frames of this
testbench are 256, 128 and 100 pixels wide, so every strip has at least 25 groups a row,
and catching the fault here would need a frame like those of the four cases, with a last
strip of 4 pixels, or of 8 pixels at a read latency of 1,500 cycles. The ``identity``
case passes on it. It failed on the patch that stood for this fault before, which set
``p0_valid`` to 1 on every advance, but that is another fault, and this testbench
catches it in every run that warps (``workload`` reads WARP_PIXELS 65,552 where 65,536
are due).

A fault of an earlier draw (then numbered 106) showed that the warp planner's two-pass
commit was dead logic: a group needs at most three luma words and two chroma words
from one bank (the warp unit's section Access pattern and sizing), so the split into a
luma and a chroma commit never ran. That logic is gone, and with it the fault.

Mutants of the warp alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command also draws mutants of the warp by itself, through the ports-only
testbench ``tests/unit/warp/tb_warp_unit.sv`` (the warp unit's section Verification).
Eight of them passed it in its first draw, and with the refused registers moved above
the frame seven still did (24 of 30 caught). The unit test now
catches four of those seven: mutant 0 with its case ``chroma_behind``, 8 with
``late_three`` and ``late_in_range``, 9 with ``late_two`` and 27 with ``late_three_high``
and ``late_in_range_high``. The frames of ``late_three`` and ``late_three_high`` lie
outside the supported range, so the control unit would refuse them, and the two
``late_in_range`` cases lie inside it. All six cases run in the ports-only testbench as
well.

Sign-off allows a design's bench twelve runs, and the other cases already fill them, so
one run of the testbench can carry several cases separated by commas. Before each case
the testbench holds rst_n low for 40 cycles and starts its random draws again from the
case's own seed, so a case gives the same cycles in a pair as in a run of its own. Each
case keeps its watchdog and checks, and the run passes only if every case in it passes.
Only the workload case prints the cycle figure, so sign-off's smallest and largest bench
cycles are both its 16,384. The six cases follow short ones, in the runs
``identity,late_three``, ``slope_high,late_two``, ``slope_low,late_in_range``,
``row_word,late_in_range_high``, ``far_centre,late_three_high`` and
``top_curve,chroma_behind``, and the twelve runs take a few seconds together. In the
first pair and the pair with ``late_three_high`` the second case gave the same cycle
count and the same handshakes at the ports as alone. We changed one luma sample in a
copy of the expected plane of ``late_three`` and of ``late_three_high``, and its pair
then failed in the second case only. On the RTL built with the patches of mutants 8
and 27, ``slope_low,late_in_range`` and ``row_word,late_in_range_high`` each fail in
their second case on three luma samples of row 47, and each passes the other mutant.

The sign-off draw of the warp alone on the present RTL (``make mutants``, the command's
design, bench, coverage and mutants checks) catches 28 of 30 with the design's bench
(93.3% against a bar of 85%) and 18 of 20 in control logic (90% against 70%). At commit
``f704110`` its runs reached every line and 97.7% of the branches. No extra bench is
left, so these are the figures that count at a release. Before these cases the same bench
gave 24 of 30. The command credits each mutant to the first run that fails on it, so
mutants 8 and 27 are listed under the runs with ``late_three`` and ``late_three_high``.
Mutants 17 and 26 survive, and 95 and 103 in control, each argued equivalent below.
Mutant 103 is the one numbered 101 in the draw at ``f704110``, and 95 came with the refill
window of ``fba_warp_fetch``. Every other mutant of the table has a patch ``unitN.patch``
in ``tests/unit/warp/mutants/`` (103 as ``unit101.patch``), and ``make mutant-demos`` runs
the unit test on it with the result that it must give. The
two demonstrations of an earlier draw (a held word that stays fresh, and one that
expires early) are kept as ``held_fresh_stuck`` and ``held_fresh_short``. ``make reach``
runs the unit test with a monitor of the planner bound into its testbench
(``tests/unit/warp/reach.sv``), which counts for every case how near it comes to the
conditions that mutants 0, 8, 9 and 27 change, and the commits that the count of bank 1
entry 0 (mutant 9) or bank 0 entry 1 (mutant 8) for slot c + 3 decides.

=======  ===========================================  ==========================================
mutant   change                                       caught by
=======  ===========================================  ==========================================
19       ring 1's first row dropped from, or added    unit test ``zoom_in`` and sign-off run
         to, the rows that pixel 0's second tap       ``refused_model``: no done
         asks for
0        bit 5 of ring 2's sequence number stuck at   ``chroma_behind`` in the unit test (reads
         0, so its rows count as present up to 32     outside the live rows and six chroma
         rows early                                   samples) and in the sign-off run
                                                      ``top_curve,chroma_behind`` (six chroma
                                                      samples)
8        one entry's use two cycles back hidden from  ``late_in_range`` in the unit test (entry
         the count of misses that may not go          check and three luma samples) and in the
         before slot 2 (bank 0 entry 1)               sign-off run ``slope_low,late_in_range``
                                                      (three luma samples), ``late_three``
                                                      (outside the range) in the unit test and
                                                      in the sign-off run
                                                      ``identity,late_three``
9        the same for bank 1 entry 0                  ``late_two`` in the unit test (entry check
                                                      and two luma samples) and in the sign-off
                                                      run ``slope_high,late_two`` (two luma
                                                      samples)
26       chroma entry 5 counted as late for slot 1    not caught, equivalent
         whenever entry 4 is
27       entries 2 and 3 of bank 0, late for slot 2,  ``late_in_range_high`` in the unit test
         counted once                                 (entry check and three luma samples) and
                                                      in the sign-off run
                                                      ``row_word,late_in_range_high`` (three
                                                      luma samples), ``late_three_high`` (outside
                                                      the range) in the unit test and in the
                                                      sign-off run
                                                      ``far_centre,late_three_high``
17       ``!at_last`` stuck at 1 in the luma row      not caught, equivalent
         steps
95       ``running`` set where the planner's          not caught, equivalent
         ``finished`` clears it
103      ``chroma_product`` loaded in every cycle     not caught, equivalent
         instead of set-up stage 1
=======  ===========================================  ==========================================

Mutant 19 only matters where pixel 0 sits on one tap row (both taps at an edge) on an
even row. Ring 1's first row is then past the last row that the strip fetches, so the
group waits forever. ``zoom_in`` of the unit test and the refused registers of the
sign-off run (limited to the range, every tap lies above the first row) both end
without done.

Mutants 0, 8, 9 and 27 survived a first directed search. We put the condition of each
into a monitor of the planner and ran it over the unit cases and about 3,200 random
runs (models across the supported range, frames from 4 to 512 pixels wide and 16 to
256 rows, read latency up to 1,500 cycles, up to 90% gaps between read beats and up to
80% write stalls). Only the condition of
mutant 0 came up, so its patched RTL was also run by itself.

Mutant 0 lets a group go before its even chroma row is written. That only matters
where ring 2 is the last ring a group waits for. The refill requests chroma row c
before luma row 2c - 1, so once the luma rows of a group are written every beat of its
chroma rows has arrived, and only their last words can still sit in the refill queues
of the even banks. Where a group on luma rows R and R + 1 (R even) needs chroma row
c = R/2 + 1, row R lies ahead of that chroma row in the queues of the even banks and row
R + 1 behind it in the queues of the odd banks. The presence check reads the written
counts a cycle late through a register, so where a group waits one cycle for ring 2
alone the mutant commits a cycle early and still reads the row after its last word.
``starved_tall`` (136 x 256, read latency 1,500), where read data is starved in a tall
frame, has four such one-cycle waits, two of them with bit 5 of the row's number set,
and the mutant passes it with the same output.

A longer wait needs the even banks kept reading while the odd banks write. Every pixel
takes one tap of each row parity, so over a row the planner reads the even and odd banks
alike, but a few cycles can differ. An earlier 1,600 random runs of the patched RTL
(narrow last strips, tall frames, starved reads) gave exact outputs. We then counted the
waits with a copy of the ``make reach`` monitor in 3,500 random runs of the RTL (frames
4 to 144 pixels wide and 64 to 512 rows, read latency up to 1,500 cycles, up to 90% read
gaps and write stalls). Waits of two cycles or more came up in three of them, each a
frame of two strips with a narrow last strip, and the longest was five cycles. Under
heavy write stalls the groups of a narrow strip commit in bursts and each one reads its
words again, so the queues of all four banks fill while the reads go on. On the frame
and model of that five-cycle wait, 40 runs of the mutant with other random draws gave
wrong chroma samples wherever the wait reached three cycles, and exact ones where it
reached two.

``chroma_behind`` (140 x 384, 12-pixel last strip, read latency 1,000, 80% write
stalls) takes that frame and model, with the read latency lowered so that the wait
comes up with the random draws that the case's place in the list gives. Near output
row 260 the queues of the even banks hold the two words of luma row R and, behind them,
the two words of chroma row c, while the odd banks take the two words of row R + 1
right after the last word of row R - 1. The last two groups of the even row before
wait for row R - 1. Rows R and R + 1 are written in the two cycles after it, while those
two groups and the three of the odd row after them commit one a cycle, and the reads of
the five keep the even banks busy for the next six cycles. The first group of the next
even row then waits five cycles for ring 2 alone, with sequence number 0xA2 (bit 5 set).
The RTL passes the case bit-exact in 27,178 cycles. The mutant commits that group four
cycles early and reads the chroma row before its words are written, so the unit test
reports reads of ring 2 outside its live rows and six wrong chroma samples (pairs 65 to
67 of chroma row 130). The ports-only testbench makes its own random draws, seeded from
the width and s, and the low bits of s were picked so that the same five-cycle wait
comes up there as well (counted by a copy of the monitor bound into it by hand). It
passes the RTL in 27,288 cycles and reports the same six samples on the mutant. We have
no bound on the wait, and the catch rests on one wait in each testbench.

Mutants 8, 9 and 27 let a group commit with a miss that finds no slot, and the entry
check of the unit test would see the missing word. They need a bank whose misses that
may not go before slot c + 3 exceed the free slots from there by exactly one, while
every other fit test passes, and the hidden entry must be among those misses. Such a
miss is a new word for an entry that one of the last two commits used for another word.
Inside a row an entry gets a new word only after its stream has moved on by two words
or four rows, so this happens only at the first groups of a row (or of a strip),
against the last groups before. There the monitor found at most one such miss in a
bank in every unit case, and two in 14 random runs (entries 0 and 2, 0 and 1 or 2 and
3 of one bank, at the first or second group of a row). Two misses fail the test only
when slot c + 3 is already booked, which takes a late miss of the group just before as
well. Three need a row change and a word edge in one bank both at the start of a row
and in the last two groups of the row before. The band start puts the strip's leftmost
first tap 2 to 17 columns into the band, so the first word edge lies 7 to 22 columns
further right, where the first groups of a row seldom reach it. No run had a bank
exactly one miss over at slot c + 3 alone, the only case in which the faults change
the commit.

A second search built the condition from the model instead, with a scan of every
group's bank entries before any simulation. A first group only reaches a word edge
where the strip's left edge curves by a few columns over the frame, so that rows far
from the row that sets the band start begin 20 to 23 columns into the band. In a
184 x 256 frame with the centre at (0, 255), N = 8 and k = -1/16, the second strip
is 56 pixels wide, and the first group of a row lies two words left of the last group
of the row before. Near row 192 both groups cross a word edge and an odd row, and the
first group needs three new words of bank 0 for entries that the group before used.
With a read latency of at most 20 cycles the two groups commit back to back. The
group books one of the three in slot c + 4 and waits, and in the next cycle the
other two may not go before slot c + 3, where one slot is free. ``make reach`` counts
one such cycle in each of ``late_three`` (entries 0, 1 and 3) and ``late_three_high``
(entries 1, 2 and 3), and both pass bit-exact on the RTL. Mutant 8 and mutant 27
then commit with a word that finds no slot, and the entry check reports it. Mutant 9
hides entry 0 of bank 1, which is always the entry booked first, so this sequence
cannot reach it, and we found no group with three late misses against a free slot
c + 3. The ports-only testbench runs both cases with the same cycle counts as the unit
test (11,920 and 11,907) and has no entry check, but the missing word still reaches the
output. Mutant 8 gives two wrong luma samples in row 195 of ``late_three`` and mutant 27
one in row 195 of ``late_three_high``, so the sign-off draw catches both. Both frames lie
outside the supported range, though. With the centre at (0, 255) the farthest pixel gives
183^2 + 255^2 = 98,514, which is not below 4^8 = 65,536, so the range check refuses N = 8
and the block can never run either case. The catch shows the fault, but only with registers
that the control unit refuses.

Mutant 9 needs a group that meets entry 0 late for slot c + 3 in its first cycle at the
commit stage. Where a group waits a cycle with its rows present and output space, entry 0
is its lowest late miss and is booked in slot c + 4 in that cycle. Only entries whose last
user committed two cycles back count for slot c + 3 and not for c + 4. With slot c + 3
booked, two of them are one too many, and with it free, three are. In the first case the
group two commits back uses entries 0 and x of bank 1, the group just before does not use
them but books slot c + 4 for a late miss of its own, and the group needs new words for 0
and x while slot c + 2 is free. Neighbours in a row never need a new word for the same
entry, so the three groups are the last group of a row and the first two of the next. The
last group has to cross a source row and a word edge to use three entries of the bank, and
the second group of the next row has to cross the same source row and the first word edge.
That takes source rows that rise or fall by about one across the strip, and a strip's left
edge about 17 columns into its band.

Random models did not align both crossings, and a prefilter for the pattern flagged none
of about 17,000 frames. A shift of tx or ty by a multiple of 1/256 pixel moves every
source position by exactly that much, so the scan that found the case takes random models
across the supported range, each with the least N that its frame fits, and tries 4,096
shifts of each (1/8 pixel steps over 16 columns and 4 rows). It lists the row starts with
the pattern in bank 1, and a model of the held words and the calendar, with every group
present and with output space, keeps those where entry 0's count decides the commit
(``late_decisions`` in ``tests/unit/warp/access.py``). In about 7,000 models it kept nine
row starts, all with slot c + 3 booked. It found no row start with three such misses
against a free slot c + 3 in a group's first cycle, and we did not look for groups that
wait a cycle for rows or output space. We ran six of the nine on the RTL. The monitor of
``make reach`` counted one such commit in each, every output was exact, and mutant 9
failed each with the entry check.

``late_two`` is one of those six (184 x 248, centre (89, 194), N = 8, k = -1/16). Unlike
the frames of ``late_three`` and ``late_three_high``, which do not fit N = 8, it lies
inside the supported range. Its second strip is 56 pixels wide and starts 18.3 columns
into its band, and along row 48 the source rows rise from 74.0 to 75.0. The last group of
row 48 crosses source row 75 and the word edge at band column 73. In bank 1 it uses entry
2 for row 74 and word 2, and entries 0 and 1 for row 76 and words 2 and 3. The first group
of row 49 lies below row 75 and books entry 2 for row 74 and word 0 in slot c + 4. The
second group lies just past row 75 and reaches word 1 with its last two pixels, so it
needs entries 0 and 1 for row 76 and words 0 and 1, which may not go before slot c + 3.
That slot is booked and only c + 4 is free after it, so the group waits one cycle. The RTL
passes bit-exact in 11,818 cycles, and the monitor counts this one commit, also at seven
other seeds of the read latency. Mutant 9 commits a cycle early, and entry 1 gets no slot
and keeps its old word (the entry check reports word 75 instead of 73), so luma samples
134 and 135 of row 49 are 704 and 713 instead of 701 and 702. The ports-only testbench
runs ``late_two`` in 11,816 cycles on the RTL, and with mutant 9 it reports the same two
samples, wrong by one and six codes. The missing word enters them with weights of only
about 1/134 and 1/30, because it holds their tap on row 76 while they lie just past row
75. Another capture could hide the fault there, but the entry check does not depend on the
samples.

A third search looked for the same sequence in bank 0, inside the range. Mutant 8 changes
the commit where entry 1 is among the misses that decide it at slot c + 3, and mutant 27
where entries 2 and 3 both are, because counting the pair once then lets the group
commit. ``late_decisions`` now also counts these pair commits, and the monitor of
``make reach`` counts both conditions in the RTL. At every row start of every strip, the
shift scan lists the entries of bank 0 that the first or second group of the row needs as
new words for entries used by one of the two groups before it. It keeps the row starts
where entry 1 is one of two or more such entries, or where entries 2 and 3 both are, and
runs the model of the held words and the calendar over the shifted model from four rows
before. A start only one row before is too short, because the words that the row before
leaves fresh change the calendar, and a first pass with it kept a row start that the whole
frame does not show. Most models had a corner as the centre, \|k\| = 1/16, N from 8 to 10
with a frame that fits it, and a last strip of 32 to 96 pixels, because the curve of a
strip's left edge grows with the distance from the centre. About 120 were drawn as in the
search for mutant 9. Every shifted model that the scan kept passes the range check of
release 1.2. In about 1,600 models (4,096 shifts each) the scan kept 32 shifted models
from 16 of them. ``late_decisions`` over the whole frame counted a commit that entry 1 of
bank 0 decides in 22 shifted models (all 16 models) and one that entries 2 and 3 decide
together in 9 (8 models), and it counted neither in the remaining one.

``late_in_range`` (208 x 216, centre (0, 215), N = 9, k = 1/16) is one of them. Its farthest
pixel gives 207^2 + 215^2 = 89,074, below 4^9 = 262,144, and the band rule only applies
from N = 12. The second strip is 80 pixels wide and starts 18.4 columns into its band, and
along row 46 the source rows fall from 116.0 to 115.0. The last group of row 46 crosses
source row 115 and the word edge at band column 96. In bank 0 it uses entries 0 and 1 for
row 116 and words 4 and 3, and entry 2 for row 114 and word 4. The first group of row 47
lies on source row 117 and books entry 2 for row 118 and word 0 in slot c + 4. The second
group reaches row 116 with its last three pixels and crosses the first word edge, so it
needs entries 0 and 1 for row 116 and words 0 and 1, which may not go before slot c + 3.
That slot is booked, so the group waits one cycle. ``late_in_range_high`` has ty two pixels
smaller. Every source row number is then two less, which flips the row's bit in the entry,
and the same group needs entries 2 and 3 for row 114 after the first group has booked entry
0 for row 116.

In the unit test the RTL passes both cases bit-exact, in 11,235 and 11,236 cycles, and the
monitor counts one such commit in each, at the case's own seed and at seeds 1 to 10.
Mutant 8 commits a cycle early in ``late_in_range``, and entry 1 of bank 0 keeps its old
word (the entry check reports word 75 instead of 73), with three wrong luma samples.
Mutant 27 does the same in ``late_in_range_high`` with entry 3 (word 84 instead of 82).
Each mutant passes the other case. We built the ports-only testbench from the files of the design's description and ran
it by hand. It gives the same cycle counts on the RTL, and a copy of the monitor bound into
it counts the same commit in both cases. On the mutants it reports luma samples 134 and 135
of row 47 wrong, as shown below.

=======  ======================  ==========  =============
mutant   case                    expected    on the mutant
=======  ======================  ==========  =============
8        ``late_in_range``       581, 699    577, 701
27       ``late_in_range_high``  557, 346    544, 345
=======  ======================  ==========  =============

Mutant 26 can only add a count where chroma entry 4 is late, that is asked for a new
word within three cycles of its last use. That never happens: chroma groups come on
even rows only, and the next word of an entry lies two words or four rows away.
Mutant 17 changes the row step only when R is the strip's last row and a pixel's row
has the other parity, which needs pixels 0 and 3 three rows apart. The coordinate
generator limits every register to the supported range, which keeps dys/dx at or below
1/16 of a row, so pixels 0 and 3 are at most one row apart. For mutant 103,
``next_chroma_first`` changes only in set-up stage 0 and the strip switch reads the
product only once ``next_valid`` has risen at stage 2, so the product it reads is the
same. The configuration is held during a job. Mutant 95 leaves ``running`` high after the
planner's last group, but the refill works only while ``running`` is high and
``finished`` is low, and ``finished`` stays high until the next ``start``, which sets
``running`` anyway (``rst_n`` clears both). The refill window is therefore the same.
