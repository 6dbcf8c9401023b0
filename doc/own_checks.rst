Own checks
==========

The sign-off command judges timing, electrical rules, layout, equivalence and
the testbench, but it does not trace scan chains, judge X after reset or hold
the clock tree and the threshold mix to our own targets. The checks below
cover those. Each one is a short script that reads the layout or netlist that
the flow writes, prints one ``PASS`` or ``FAIL`` line per verdict and exits
non-zero on a failure. A check that cannot read or measure its input fails too.

==========================  =========================================  ==========================
check                       pass criterion                             input
==========================  =========================================  ==========================
clock insertion and skew    ``clk`` insertion and skew within their    routed DEF or netlist,
                            limits at the corner given, every sink on  SPEF, SDC, one corner's
                            a propagated clock                         Liberty
threshold mix               SLVT share within its limit                DEF or netlist
scan shift                  all 16 chains shift at their traced        stitched netlist
                            length and polarity
reset X check               no control output unknown after both       RTL, synthesized netlist,
                            resets                                     final netlist
==========================  =========================================  ==========================

Running the checks
------------------

``make own-checks`` brings the layout up to date through ``final`` and then
runs every check on the final database. All of them run even when one fails,
and the target fails if any did. Each check writes its log to
``build/checks/NAME.log``, the scan and X checks keep their work files in
``build/checks/NAME``, and the target ends with the figures and verdict lines
of every log. A check counts as
passed only when its script exits with 0, prints a ``PASS`` line and prints no
``FAIL`` line, so a script that stops early fails. One check runs alone with
``make check-NAME`` (for example ``make check-clock_fast``) on the final
database as it stands.

================  ==============================================  =============
NAME              check and input                                 time
================  ==============================================  =============
``clock_slow``    clock report at the slow corner, ``6_final.v``  3 min
                  and ``6_final.spef``
``clock_fast``    the same at the fast corner                     3 min
``vt_share``      threshold mix of ``6_final.def``                under 1 min
``scan``          chain trace and shift of ``6_final.v``          7 to 13 min
``xcheck_rtl``    reset X check of the RTL                        under 1 min
``xcheck_synth``  reset X check of ``build/synth/fba.v``          under 1 min
``xcheck_final``  reset X check of ``6_final.v``                  under 1 min
``equiv_final``   equivalence of ``6_final.v`` with the RTL       4 min
================  ==============================================  =============

The checks run one after another, in about 17 minutes. ``make -j2
own-checks`` runs two at a time, and ``THREADS`` sets the threads of the scan
build. Each clock report takes about 3 GB.

``make views`` writes the hand-off views of the frozen design into
``build/views`` and ``make eco-views`` those of the ECO into
``build/eco_views``: the GDS (``fba.gds``), the abstract LEF (``fba.lef``), a
Liberty model for each corner (``fba_slow.lib``, ``fba_fast.lib``), the
netlist (``fba.v``), the parasitics of each corner (``fba_slow.spef``,
``fba_fast.spef``) and the SDC of each mode (``fba_func.sdc``,
``fba_shift.sdc``). ``make views-list`` prints where each lands. Each Liberty
model is written in a session that has loaded its own corner alone, from a
copy of the final SDC without the ports' driving cells, in ``slow`` or
``fast`` below the views folder. The kit's extraction rules hold a single
process corner and the flow extracts once, so the frozen design's two SPEF
files are that one extraction; the ECO's are extracted on the kit update's
rules, once for each corner. The target fails when a view is missing or
empty, and when a clock-to-output arc of the fast model is not faster than the
same arc of the slow one (``scripts/view_corners.py``). A fast model written
in a session that also holds the slow corner carries the slow delays, and
this comparison catches it.

``make signoff`` builds every level from a clean checkout: the frozen design ``fba``
through synthesis, ``final`` and its views, the kit-update ECO ``fba_eco`` on it with its
views, and then the speed grade ``fba_1g25`` in ``build/1g25``. It runs the whole sign-off
command on each (``signoff/fba.toml``, ``signoff/fba_eco.toml`` and
``signoff/fba_1g25.toml``, one after the other, with ``SIGNOFF_JOBS`` jobs, seven by
default, and ``SIGNOFF_FLAGS`` passed on, such as ``--record`` or ``--release``), and the
own checks of each: ``own-checks`` and ``eco-checks`` for the 1.1 GHz levels and
``own-checks GRADE=1g25`` for the grade. ``make signoff-1g1`` runs the 1.1 GHz levels
alone and ``make signoff-1g25`` the grade alone. Every step runs whatever the others gave,
and the target ends with the exit code of each and fails if any is not 0. The command exits
with 0 on ``SIGNOFF OPEN``, so the target then passes or fails with the own checks. The
design is signed off only by ``SIGNOFF PASS`` at every level with every own check passed.

Checks of the kit update ECO
----------------------------

The kit's late release bans the smallest buffers, inverters and XOR2 and XNOR2
cells and raises wire capacitance, and ``make eco`` closes both by an ECO on
the signed-off database (``eco/kit_update.tcl``). ``make eco-checks`` runs the
checks below on the ECO's results in ``build/eco``, in the same way as
``own-checks``. The logs are ``build/checks/eco_*.log``.

====================  ============================================  =============
NAME                  check and input                               time
====================  ============================================  =============
``eco_banned``        no instance of a cell in                      under 1 min
                      ``build/kit/banned.txt`` in ``6_final.def``
``eco_changes``       the change report ``changes.txt`` parses,     under 1 min
                      its counts match its entries, and every
                      banned instance was resized
``eco_clock_slow``    clock report on ``6_final.v`` and             3 min
                      ``6_final_slow.spef``
``eco_clock_fast``    the same on ``6_final_fast.spef``             3 min
``eco_vt_share``      threshold mix of ``6_final.def``              under 1 min
``eco_scan``          chain trace and shift of ``6_final.v``        10 to 13 min
``eco_refusal``       the block-level bench of the band rule on     9 min
                      ``6_final.v``: W2 refused with no AXI
                      traffic, k = 1/64 on the same frame accepted
====================  ============================================  =============

The two SPEF files are extracted with the updated rules of each corner, so the
clock limits of 350 and 80 ps are held at the new capacitance. The counts in
``changes.txt`` (``cells_resized``, ``cells_added``, ``cells_removed``,
``cells_moved``) are the figures that the sign-off ``frozen`` check reports,
and the two should agree. ``tests/eco/refuses_banned.sh`` runs ``eco_banned``
on the signed-off start (``ECO_BANNED_DEF``), on which it must fail, and
``tests/eco/refuses_bad_changes.sh`` gives the report check two bad reports
from ``tests/cases/eco_changes``. ``eco_refusal`` runs ``tests/band/run_refusal.sh``
on the ECO's netlist with the model of review finding W2 (``tests/band/README.rst``). The
bench fails on a sequencer without the rule, which accepts W2 and starts the warp.

Release 1.2's metal-only ECO ``fba_meco`` had checks of its own (``make meco-checks``: the
kit update's checks on its files, a change report that admits no added, removed, resized or
moved cell, and the refusal bench on the patched netlist). They run at commit ``b60cc15``
and are outside the build now, together with ``eco/check_meco_changes.py`` and its bad-input
test ``tests/eco/refuses_bad_meco_changes.sh``.

Checks of the speed grade
-------------------------

``make own-checks GRADE=1g25`` runs the same checks on the speed grade's final database in
``build/1g25``, with the grade's constraints and RTL, and one more:

================  ================================================  =============
NAME              check and input                                   time
================  ================================================  =============
``banned``        no cell that the kit update bans, in the          under 1 min
                  grade's ``6_final.def`` (``eco/check_banned.py``
                  with the grade's ``kit/banned.txt``)
================  ================================================  =============

``vt_share`` also gives the SLVT cells of each unit. A cell that carries no unit in its
name (synthesis names logic by number) counts for the unit of the named cells that it
drives. The clock report counts register clock pins that a tie cell holds low (the grade's
spare flops) apart and prints their number; any other register without a clock still
fails it. ``make signoff-1g25`` signs off the grade alone and runs these checks.

Clock insertion and skew
------------------------

The core clock must reach every flop and macro clock pin within 350 ps of the
``clk`` port, with at most 80 ps between the earliest and the latest sink, so
that the top can balance the block against its neighbours without added
buffers. ``scripts/clock_report.tcl`` reads one corner's Liberty, the layout
(DEF with LEFs in openroad, or a Verilog netlist in openroad or sta), the SPEF
when one is given and the committed SDC. It marks the tree as built before the
SDC is read, so that the port delays count from the mean arrival as in
sign-off, and then propagates every clock.

The sinks are all register and macro clock pins that OpenSTA finds
(``all_registers -clock_pins``). Clock gates are not sinks. For each sink the
late rising arrival is taken, with the SDC's derates, and the report gives the
earliest, latest and mean arrival and the skew (latest minus earliest) for
``clk`` and, for information only, for ``hclk``. It then walks the netlist
from every ``m_axi_*`` and ``ahb_*`` input to the first register, and back
from every ``m_axi_*``, ``ahb_*`` and ``irq`` output (clock pins are not
followed), and prints the least and the greatest offset of these port
registers from their clock's mean arrival over all sinks. The port register
spread is information here, because sign-off already judges it.

The check fails when the ``clk`` insertion or skew is over its limit, when a
sink has no clock or no finite propagated arrival, and when a sink still hangs
on the clock port's own net (no tree built). Run it once for each corner, for
example at the slow corner on the final layout::

  L=$FLOW_HOME/platforms/asap7/lib/NLDM
  R=build/flow/results/asap7/fba/base
  LIB_FILES="$(ls $L/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT}_SS_nldm_2*.lib*) $L/fakeram_256x128.lib \
    $L/fakeram_256x64.lib $L/fakeram7_64x256.lib" \
  NETLIST=$R/6_final.v SPEF=$R/6_final.spef SDC=constraints/fba_func.sdc CORNER=slow \
    sta -no_init -exit scripts/clock_report.tcl

The fast corner takes the ``FF`` files that the flow reads for its fast
corner, which ``make own-checks`` takes from the flow's ``FAST_LIB_FILES``.
Note that in this platform the SIMPLE RVT FF file of release 211120 is a link
to the file of release 250407, so the flow and the check both read the later
release for those cells. A pattern over the folder, as in the slow example,
would read that library twice. The limits of 350 and 80 ps hold at every
corner. ``DEF`` and ``LEF_FILES`` in place of ``NETLIST`` read the layout in
openroad.

Note that the skew here is global, over every sink pair, which is stricter
than the skew of launch and capture pairs that OpenSTA's own skew report
gives. The check reads a single corner and the SDC's derates, so the late
arrival already carries the 5% cell and net derate. Without a SPEF the wires
add no delay, and the first report line says so. Clock-path slew is not
measured, because the SDC sets no clock-path slew limit.

Threshold mix
-------------

Synthesis maps to LVT and RVT; the clock tree's buffers and the floorplan
stage's timing repair use SLVT (1,394 and 297 cells in release 1.2's ``fba``,
run 26). The
specification allows SLVT on at most 25% of the instances, for standby
leakage. ``scripts/vt_share.py`` counts the instances of each flavour by the
cell name's suffix (``_SL`` SLVT, ``_L`` LVT, ``_R`` RVT) in a DEF or a
Verilog netlist and prints the shares::

  python3 scripts/vt_share.py build/flow/results/asap7/fba/base/6_final.def

The denominator is every standard-cell instance. Macros (``fakeram*``) are
left out, and so are tap, fill and decap cells, which carry a flavour suffix
but no logic. Their number follows the fill step, and counting them would
lower the share. The script fails on an instance whose cell is neither a
standard cell nor a listed macro, on a component line of the DEF that it
cannot parse (the COMPONENTS section is the only section read), on any
Verilog statement that it cannot parse, and on an input without standard
cells.

Scan shift
----------

The chains are stitched in the layout, so the RTL testbench never sees them.
``tests/scan/run.sh`` takes the stitched netlist and checks all 16 chains in
two ways. ``tests/scan/chains.py`` first traces each chain from
``scan_in[i]`` through buffers, inverters and the SI to QN path of every scan
flop until it reaches ``scan_out[i]``. It reports each chain's length and
polarity, and fails on a chain that stops, forks, loops or ends at another
chain's port, and on scan flops that are on no chain. Because the SDFH cell
has only QN, every flop inverts, so a chain of odd length (with an even number
of inverters) inverts as a whole.

The testbench ``tests/scan/scan_tb.sv`` then simulates the netlist in
Verilator, with cell models that Yosys writes from the kit's Liberty in every
flavour and our own SRAM and clock-gate models in ``sim/``. It holds the shift
mode (``scan_en`` and ``test_mode`` high, both resets inactive), runs both
clock ports on one 10 ns clock and shifts random bits into every chain for the
longest traced length plus 128 cycles. For each chain it searches the delay
and polarity at which ``scan_out`` repeats ``scan_in`` over at least 64
cycles, and fails when there is none or when it differs from the trace. A
chain whose trace failed is still simulated, over as many cycles as there are
scan flops, so the simulation judges it on its own::

  tests/scan/run.sh build/flow/results/asap7/fba/base/6_final.v

The Liberty models hold each flop in a nonblocking register. We do not use the
kit's table models here. With them Verilator showed every chain about half as
long as traced, a sign that flops took their neighbour's new value within the
same edge, and a netlist of 27,000 scan flops took 14 minutes to build. With
the Liberty models the placed netlist of 47,000 scan flops builds in about ten
minutes and shifts in one second.

The simulation is two-state with random start values. It checks shift only.
Capture, the test coverage of the chains and the reset synchronizer flops,
which are not scanned, are left out.

Reset X check
-------------

After reset every control output must be known, whatever state the flops held
before. ``tests/xcheck/xcheck_tb.sv`` starts the block with every register
unknown, holds ``rst_n`` for its minimum of 32 ``clk`` cycles and ``hresetn``
for its minimum of 8 ``hclk`` cycles with both clocks running, keeps the bus
inputs idle and then samples the outputs mid-cycle for 200 ``clk`` and 72
``hclk`` cycles. An unknown or floating value on any of the outputs below is
an error.

=====================================  ======================================
output                                 checked
=====================================  ======================================
``m_axi_arvalid``, ``m_axi_awvalid``,  every cycle
``m_axi_wvalid``, ``m_axi_rready``,
``m_axi_bready``, ``irq``
``ahb_hreadyout``, ``ahb_hresp``       every ``hclk`` cycle
AR and AW id, address, length, size    while the channel's valid is high
and burst
``m_axi_wlast``                        while ``m_axi_wvalid`` is high
=====================================  ======================================

The four-state simulator runs it through ``tools/xcheck.sh``, on the RTL and
on a netlist, with one run for each seed (``SEEDS``, four by default). The
seed sets the phase of ``hclk`` against ``clk``. A netlist runs with the kit's
table models in every flavour, which ``scripts/cell_models.py`` writes into the
build folder with a 10 ps clock-to-output delay on every flop, so that no
zero-delay race between a gated and a free clock branch can hide or make an
unknown::

  tools/xcheck.sh rtl
  tools/xcheck.sh netlist build/synth/fba.v

``make own-checks`` runs it on the RTL, the synthesized netlist and the final
netlist, each in a work folder of its own (``XCHECK_WORK``), because runs in
one folder would overwrite each other's cell models and logs.

The bench does not start a job, so outputs that are only driven in a job are
checked only in their reset state. Data outputs (``m_axi_wdata``,
``m_axi_wstrb``, ``ahb_hrdata``) are not checked, and neither are resets of
one domain alone or in mid-traffic, which the top-level testbench covers.

Bad inputs
----------

Each check has been seen to fail on an input with a known fault. The scripts
that make these inputs are kept under ``tests/cases`` and write their faulty
copies into the build folder.

=======================================  ========================================  ===========================
script                                   fault                                     caught by
=======================================  ========================================  ===========================
``scan_cut/make_case.py``                one SI pin of chain 5 tied low            chain trace and shift
``scan_cut/make_case.py --enable``       one scan flop's SE tied low               shift
``xcheck_irq_reset/make_case.py``        the ``irq`` flop of the control unit      reset X check, RTL
                                         without its reset
``xcheck_irq_reset/make_netlist_case``   the ``irq`` flop's D left floating in a   reset X check, netlist
                                         netlist
``clock_sink/make_case.py --open``       one ``clk`` register without a clock      clock report
``clock_sink/make_case.py``              one ``clk`` register behind 12 extra      clock report, skew
                                         buffers
``vt_share/run.sh``                      SLVT majority, a broken DEF line, an      threshold mix
                                         empty file
``release_flop/make_case.py``            each AXI valid and ready flop held at 1   bench, ``axi_release_low``
                                         through ``rst_n``
=======================================  ========================================  ===========================

The unit testbenches have bad inputs of their own. The faults that the sign-off's
mutant check planted and the main testbench missed are kept as patches in the
``mutants/`` folder of the unit test that catches them (``tests/unit/cg``,
``tests/unit/match`` and ``tests/unit/warp``), and ``make mutants`` there runs the
unit test on a patched copy of ``rtl/`` and ``sim/``. The verification section,
under "Unit tests for surviving faults", lists them. A patch that breaks the build
was seen to fail each demonstration as it should.

Final netlist equivalence
-------------------------

The sign-off rtl check pairs registers by name, and synthesis drops constant
registers and joins equal ones, so that check cannot settle the final netlist
(see the pending list). ``make check-equiv_final`` stands in for it. It proves
the final netlist equal to the RTL with the equivalence checker, in functional
mode (``scan_en`` held at 0, scan outputs left out), with registers matched by
function rather than by name and the macros compared at their pins. It passes
only when the checker returns a proof. ``EQUIV_NETLIST`` points it at another
netlist, and ``tests/equiv/refuses_bad_netlist.sh`` uses that to turn the first
NAND2 of the final netlist into a NOR2 and expects the check to fail. On the
final netlist of run 16 the checker found no proof within its 20-minute budget,
so the check failed, as an undecided proof must.

