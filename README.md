# fba: focus-bracket alignment and breathing compensator

`fba` is the block of a camera SoC's focus-stacking ISP that aligns every
capture of a focus bracket to the bracket's reference capture. Pass 1 builds a
two-level luma pyramid of the capture, matches 16x16 blocks of the reference
pyramid against it on a sparse grid and fits scale, x and y shift and one
radial distortion term to the block vectors. Pass 2 resamples the capture's
luma and chroma bilinearly through that model, so focus breathing and the
radial term are removed. Frames are 10-bit 4:2:0 in DRAM, read and written over
one AXI4 master with 256-bit data; software drives the block through a 32-bit
AHB-Lite slave. The block is one flat level on ASAP7 with eight SRAM macros.

The head builds three levels from one RTL (`rtl/`): the frozen design `fba` at
1.1 GHz, its kit-update ECO `fba_eco`, and the 1.25 GHz speed grade `fba_1g25`,
laid out on the kit update from synthesis on. `fba` and `fba_eco` are the 1.1 GHz
hand-off that the specification asks for; `fba_1g25` is the current level.

**The design is not signed off.** The size target is the specification's figure of
about 50,000 standard cells, and every level has about 130,000 (the size check allows
75,000), so the size check fails on each level and the miss stands in
`signoff/pending`. While a row stays there, a sign-off run ends in SIGNOFF OPEN, not
PASS. Run 52 built every level from a clean checkout of `f1dd19f` with `build/` empty and
ran the whole sign-off of `fba_1g25` and of `fba` with `--record`; run 53 built the 1.1 GHz
levels again from a clean checkout of `e9e5b39` and ran the whole sign-off of `fba_eco`
with `--record`. Every check but `size` passed at each level (`runs/refill_repair.rst`,
runs 52 and 53; excerpts in `runs/signoff_run52.txt` and `runs/signoff_run53.txt`). Every
own check passed in run 53 for `fba` and `fba_eco`. In run 52 every own check passed but
the grade's scan check, whose chain tracer stopped at a clock-type inverter that the repair
had put on one chain while the chain itself shifted correctly; with the tracer mended, the
check passed on run 52's netlist.

![placement of the speed grade by unit](runs/pictures/fba_1g25_placement_small.png)

The picture shows the speed grade's placement (run 52's final DEF) on its die of
326.592 x 205.74 um, each standard cell coloured by its unit and the macros named: the
matcher's window banks and reference store in the south-west, the four warp tile banks
in the south-east, the pyramid's line store and the write master in the north band, and
the warp over the east half (`runs/pictures/fba_1g25_placement.png` is the large one).

## Targets and results

The figures of `fba` and `fba_1g25` come from run 52 at commit `f1dd19f`, and those of
`fba_eco` from run 53 at commit `e9e5b39`: the sign-off command's checks and figures
(recorded in `runs/signoff.csv`), and the own checks of `make own-checks` and
`make eco-checks` for the clock, SLVT, banned-cell and changed-instance rows. Run 53 rebuilt
`fba` and `fba_eco` with the same layout commands and RTL, and its own checks gave the same
clock, SLVT and change figures as run 52. The refill and result
cases come from `make -C tests/faults`, which the landing checks run; they passed there on
a clean checkout of `6759a17`, whose RTL is that of runs 52 and 53, in a run of the landing
checks that passed every step in 40 minutes with an empty HOME.

| target | specification | `fba`, 1.1 GHz | `fba_eco`, 1.1 GHz | `fba_1g25`, 1.25 GHz | source | state |
| --- | --- | --- | --- | --- | --- | --- |
| core clock in `func` | 909 ps (1.1 GHz), 800 ps for the grade; setup uncertainty 27 ps, hold 8 ps, 5% OCV | 909 ps | 909 ps | 800 ps | constraints, sign-off `sdc` | met |
| setup / hold, both modes, every corner, extracted | >= 0 | +34.2 / +6.0 ps (worst setup: `m_axi_wready` to a write buffer's ready flop) | +33.4 / +9.8 ps (worst setup: `m_axi_wready` to a write buffer's ready flop) | +20.5 / +9.8 ps (worst setup: `rst_n` to a clock gate's enable) | sign-off `slack` | met |
| setup margin of the frozen design for the kit update | >= 25 ps | +34.2 ps | | | sign-off `slack` | met |
| locked testbench on the workload | bit-exact, >= 4.0 / 4.0 px per cycle, <= 7,000,000 cycles for 12 MP | bit-exact, 4.0 / 4.0, 6,565,886 (nine runs on the RTL, the synthesized and the final netlist) | bit-exact, 4.0 / 4.0, 6,565,886 (nine runs on the RTL, the synthesized and the ECO's final netlist) | bit-exact, 4.0 / 4.0, 6,565,898 (nine runs on the RTL, the synthesized and the final netlist) | sign-off `bench`, `gatesim`, `goals` | met |
| refill and result cases | each passes | the four cases pass on the RTL, which all levels share | | | `make -C tests/faults` (CI) | met |
| coverage | 90% of lines and branches | 99.53% / 98.22% | 99.53% / 98.22% | 99.53% / 98.22% | sign-off `coverage` | met |
| mutants | 85% of 30, 70% of 20 in control | 93.3% / 80.0% | 93.3% / 80.0% | 93.3% / 80.0% | sign-off `mutants` | met |
| `clk` insertion / skew at slow (fast) | <= 350 / 80 ps | 288.5 / 64.2 ps (197.1 / 44.4 ps) | 294.1 / 65.8 ps (200.9 / 45.6 ps) | 315.3 / 57.6 ps (214.6 / 40.4 ps) | own clock report | met |
| port registers around the mean arrival | within 30 ps | -10.6 to +13.6 ps (fast -8.1 to +16.5 ps) | -10.6 to +14.3 ps (fast -8.2 to +17.2 ps) | -16.6 to +5.0 ps (fast -11.3 to +5.0 ps) | own clock report, sign-off `clocks` | met |
| SLVT share | <= 25% | 1.13% of 143,796 cells | 1.13% of 144,139 cells | 3.65% of 149,946 cells | own check `vt_share` | met |
| power at the workload's activity | <= 100 mW at 1.25 GHz; reported at 1.1 GHz | 79.6 mW, cells' leakage 1.28 mW at TT | 80.0 mW, cells' leakage 1.28 mW at TT | 88.9 mW, cells' leakage 1.33 mW at TT | sign-off `power` | met |
| static IR drop per rail | <= 2.5% | 1.33% VDD, 1.27% VSS | 1.34% VDD, 1.28% VSS | 2.15% VDD, 2.02% VSS | sign-off `ir` | met |
| banned cells of the kit update | none | used before the ECO, as planned | 0 after the ECO (18,201 resized) | 0 of 18 banned cells; barred in synthesis and every layout step | own checks `eco_banned`, `banned` | met |
| changed-instance report of the ECO | agrees with the frozen check | | 18,204 resized (18,201 banned, 3 for timing), 343 added, none removed, 2,434 moved | | own check `eco_changes`, sign-off `frozen` | met |
| cells | about 50,000 (the size check allows 75,000) | 128,720 | 128,720 (the frozen design's netlist) | 131,810 | sign-off `size` | missed: the architecture needs them at the least accepted matcher width |
| die area | <= 73,400 um2 | 66,663 um2 | 66,663 um2 | 67,193 um2 | sign-off `goals` | met |
| spare cells | about 0.5% of cells | 696 in 29 clusters | 696 in 29 clusters | 756 in 54 clusters, 54 of them flops | `scripts/spare_inventory.py` | met |
| DRC, LVS, routing | clean | pass (0 deck violations) | pass (0 deck violations) | pass (0 deck violations) | sign-off `drc`, `lvs`, `routing` | met |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN: 27 passed, `size` open | SIGNOFF OPEN: 28 passed (`frozen` too), `size` open | SIGNOFF OPEN: 27 passed, `size` open | `make signoff` | open |

SRAM timing and power rest on the macros' typical views and the specified macro power
alone, so the figures that touch them are estimates. The pass 1 figure counts the pixels
that the pyramid builder accepts, as specified: it reads the last row of the frame twice
to close the bottom L1 row, so on the workload it accepts 65,792 pixels in 16,448 cycles,
which is 3.98 frame pixels a cycle.

## What is closed and what is open

Closed at the head:

- The warp's tile refill reads only while a warp runs, a job ends only when every read
  it issued has returned (the warp waits for its refill, and the sequencer ends every
  phase with both AXI masters idle), and frames of 4096 rows end. A core reset never
  leaves a successful fit's status without its model. Each of these has a case in the
  block-level refill and result bench (`tests/faults/`), and every case passes.
- Every level is laid out from that RTL. The band rule of release 1.2 is part of the
  sequencer (`rtl/fba_ctrl.sv`), so `fba` carries it in its own layout and release 1.2's
  metal-only ECO is no longer needed.
- The speed grade's repair after the clock tree prices power, which holds its SLVT share
  at 3.65% where the unpriced repair took 21% to 23% of the cells on the repaired RTL.
- Every check of the sign-off command but `size` passes at all three levels, `fba_eco`
  included (run 53: bench and gate-level runs on the ECO's netlist, power, drop, DRC, LVS,
  coverage, mutants and the frozen design's five items).

Open:

- Size, on every level (`signoff/pending`): 128,720 cells for `fba` and `fba_eco` and
  131,810 for `fba_1g25`, against about 50,000. The matcher runs at 8 candidates a
  cycle, the least that the specification accepts, and the warp with its held words and
  the matcher's window logic need the rest. No accepted setting comes near the figure, and
  a smaller design is an architecture change (the specification, section Size and the
  matcher's width).
- The two cell targets of release 1.1's area recovery (`signoff/pending`): at most
  125,000 logic cells (131,810 now) and at most 60,000 placed cells of the warp
  with its coordinate generator (64,800 in `fba_1g25`, run 52; 62,044 in release 1.1's
  run 26).
- The release bars (`--release`) were not run at the head: they admit no open check, and
  `size` is open at every level.
- The fault bench (`tests/faults/`) runs on the RTL only, not on any netlist.

Known weaknesses:

- The worst setup endpoints of the speed grade are the clock gates' enables from `rst_n`,
  because each gate's clock pin leads its registers by 110 to 160 ps; the routed repair
  closes them as the gates stand.
- The SLVT share of the speed grade follows the repair's choice of cones. Each named SLVT
  step stops the flow above 20%.
- Spare flops stand outside the scan chains.
- The DRC deck runs on a fifth of the die's windows, and markers of rule M4.S.2 lie inside
  the fakeram_256x128 and fakeram_256x64 abstracts themselves (a 24 nm gap between their
  pins and their M4 supply rails), so a draw that takes a window at a macro's pin edge may
  fail on it.
- A last strip of 32 pixels or fewer runs below four pixels a cycle (about 3.3 at 32), and
  the last strip of a 4000-pixel row is 32 pixels wide, so a 12 MP warp takes about
  3.005 M cycles rather than 12 M / 4 (the warp unit's section Special cases). Models other
  than the workload's can lose a few cycles a frame to the warp's bank schedule. At 600
  cycles of read latency pass 2 can fall below 4.0 where 4 KB page boundaries split the
  rows' read bursts, which depends on the row pitch and on where the planes lie (the
  specification, section Throughput, with cases down to 3.75 pixels a cycle measured in
  run 54 on the RTL, `runs/warp_rate.rst`).
- The band rule refuses models that would fit: 17.07% of a uniform sample of the supported
  range and 1.47% of typical settings, all of the latter on 4096 x 4096 frames with the
  centre more than about 400 pixels off the middle at N = 12.
- The warp-alone mutant draw leaves 2 of 30 and 2 of 20 control mutants: 17, 26 and 95
  are argued equivalent, and 103 in control (`doc/units/verification.rst`). Six mutants
  of the block's draw in run 52 (2, 9, 93, 97, 102 and 107) survive its main testbench and
  are caught by unit tests (`make mutant-demos` in `tests/unit/warp`, `make mutants` in
  `tests/unit/match` and `tests/unit/ctrl`).
- The planner's ring-0 base row still wraps to 0 when a strip's first row is 4095, which
  no supported model reaches; a refused register set could stall ring 0 for up to about
  256 cycles there.
- The reset exception on the AXI valid and ready outputs is covered at the release of
  `rst_n` by a bench assertion; its assertion edge is asynchronous by the interface
  specification.

## Releases

| release | commit | what it is |
|---|---|---|
| 1.0 | `0307270` | the first sign-off at 1.1 GHz, with three warp faults on wide frames |
| 1.1 | `0e47462` | the warp's area recovery on the RTL frozen at `899a2a1`, and its kit-update ECO |
| 1.2 | `b60cc15` | the band rule as a metal-only ECO of 1.1's kit-update database, level `fba_meco`; its scripts (`eco/meco*`, `tools/meco_patch.tcl`) stay in the tree, outside the build and CI, and run at this commit |
| 1.3 | `c97eaaf` | the 1.25 GHz speed grade `fba_1g25` of release 1.2 |

Each release stays buildable from its commit with `make signoff SIGNOFF_FLAGS=--release`
in a clean checkout (`doc/release.rst`). The head's three levels carry the repairs above and
are not a release, since they are not signed off.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, Python 3.11 and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions and the step each runs. `build/` holds every output; it may be
a link to a cache folder.

| command | what it does |
|---|---|
| `make place` | the 1.1 GHz level `fba`: synthesis, floorplan, power grid, scan swap, placement, scan stitching, spare cells |
| `make report STAGE=3_place` | slack at both corners of one stage's database |
| `make clock-stage STAGE=4_cts` | the own clock report of one stage's database at both corners, wires estimated from placement |
| `make cts route final` | the rest of the flow to the frozen design's GDS |
| `make kit` | the kit update: banned cells and the new wire capacitance, into `build/kit` |
| `make eco` | the kit-update ECO on the final database, into `build/eco` |
| `make views`, `make eco-views` | hand-off views of each database: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode (`make views-list` says where each lands) |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early`, `make early LEVEL_CONFIG=signoff/fba_eco.toml` | the sign-off command's early run on the placed layout |
| `make own-checks`, `make eco-checks` | the own checks of the two 1.1 GHz databases (`doc/own_checks.rst`) |
| `make GRADE=1g25 place`, `cts`, `route`, `final`, `views`, `equivalence`, `check-floorplan`, `early`, `own-checks`, `picture-placement` | the same steps for the speed grade, in `build/1g25` |
| `make GRADE=1g25 paths STAGE=3_place` | endpoint slack of one stage by unit and by path family (launching and capturing register groups) |
| `make signoff` | rebuilds every level, runs the whole sign-off of `fba`, `fba_eco` and `fba_1g25` one after another and their own checks (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make signoff-1g1`, `make signoff-1g25` | the same for the 1.1 GHz levels or the speed grade alone |
| `make -C tests/faults` | the block-level cases of the refill and result faults (`tests/faults/README.rst`) |
| `make bench-refuses` | the bench's reset release assertion on a copy of the RTL with an AXI valid or ready flop held at 1 in reset (`doc/units/verification.rst`) |
| `make band-sweep` | the band sweep of the range check (`RULE=1.1` runs release 1.1's check, which must fail) |
| `make picture-placement`, `make picture-final` | pictures of the placement by unit and of the routed layout |
| `make unit-size` | synthesis estimate of the warp with each submodule counted apart (`UNIT_TOP`, `UNIT_FILES`, `UNIT_KEEP` for another unit) |
| `make register-record` | the registers that a synthesis free to drop them would find constant, equal or without effect |
| `.ci/run` | the landing checks (test command) |

The test command is `.ci/run`.

Own checks that the sign-off command does not make are described in
`doc/own_checks.rst`. Run records are in `runs/`, with the run table in
`runs/runs.csv` and the sign-off command's recorded figures in
`runs/signoff.csv`. The integration notes for the SoC team (`doc/integration.rst`) give
the pins, clock figures, port budgets, the warp's read latency and bandwidth (13.5 beats
of 32 bytes every 32 cycles on the workload, run 55 on the RTL, `runs/warp_reads.rst`),
resets, scan chains, supply feed points and macros of the block, what the kit-update ECO changed, the spare cells, and how each database is
rebuilt.
