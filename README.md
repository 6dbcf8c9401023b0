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
The current level is the 1.25 GHz speed grade `fba_1g25`; releases 1.0 to 1.2
run at 1.1 GHz.

**Release 1.3 is commit `c97eaaf`.** It is the 1.25 GHz speed grade of release 1.2, laid out
anew and signed off as the level `fba_1g25`. Run 44, one `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of `f8c7610` with `build/` empty, ended in SIGNOFF PASS for `fba_1g25`
(27 checks; `lock` had no lock folder beside that checkout) with every own check passed,
and its figures are recorded in `runs/signoff.csv`. Run 45, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `c97eaaf` (run 44's commit with its record), ended in SIGNOFF PASS with the release bars (29 checks, `lock` and `record` among them) and every own check passed
(`runs/speed_grade.rst`, runs 44 and 45; `doc/release.rst`). Releases 1.0 to 1.2 stay
buildable from their commits, and the head builds release 1.2's three levels byte for byte.

![placement of the speed grade by unit](runs/pictures/fba_1g25_placement_small.png)

The picture shows the speed grade's placement (run 39's final DEF, which run 43
rebuilt byte for byte and runs 40 and 44 signed off) on its die of 326.592 x 205.74 um, each standard cell coloured by
its unit and the macros named: the matcher's window banks and reference store in the
south-west, the four warp tile banks in the south-east, the pyramid's line store and
the write master in the north band, and the warp over the east half
(`runs/pictures/fba_1g25_placement.png` is the large one).

## Release 1.3: the speed grade `fba_1g25`

Release 1.3 implements release 1.2's function again at every layer with `clk` at
800 ps, on the kit as its late release left it, and signs it off as the level
`fba_1g25`. The register map, the band rule, the outputs, the pins and the count
of scan chains are release 1.2's. The grade's RTL is release 1.2's, unchanged:
`designs/fba_1g25.json` lists `rtl/` with `rtl/meco/fba_ctrl.sv`, as
`designs/fba_meco.json` does, because every path family that release 1.2's RTL
left short at 800 ps closed by placement, repair settings and SLVT in named repair
steps (the specification, section Speed grade at 1.25 GHz; `runs/speed_grade.rst`).
`make GRADE=1g25 TARGET` builds the grade in `build/1g25`, synthesis and every
layout step on the kit update's banned cells and wire capacitance from the start,
with its own outline, spare clusters with flops at the control registers, and the
named SLVT steps. `make signoff` signs off the grade, and `make signoff-1v2` signs
off release 1.2's three levels, which the head still builds byte for byte as run 28
did: their stages were rebuilt after the grade's changes to the shared scripts, and at
`c97eaaf` every stage finds its inputs unchanged since (`runs/speed_grade.rst`).

Release 1.3 figures come from run 44, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit `f8c7610` with `build/` empty, which built the grade's database to GDS, ran its
whole sign-off and its own checks; the clock figures are the own clock report's and the SLVT
share the own check's of that run, the leakage that of the sign-off command's power table.
Release 1.2 figures come from run 28 (`2d07be1`), its leakage from a run of the same power
check on release 1.2's database, rebuilt byte for byte in this work.

| target | specification / release 1.3 | 1.2 `fba_meco` (run 28, `2d07be1`) | 1.3 `fba_1g25` (run 44, `f8c7610`) | source | state |
| --- | --- | --- | --- | --- | --- |
| core clock in `func` | 800 ps, setup uncertainty 27 ps, hold 8 ps, 5% OCV | 909 ps | 800 ps | constraints, sign-off `sdc` | met |
| setup / hold, every corner and mode, updated extraction | >= 0; WNS, TNS, endpoints within 20 ps | +37.3 / +9.9 ps | +16.4 / +9.9 ps; TNS 0; one endpoint within 20 ps (`func`, slow: a clock gate's enable from `rst_n`) | sign-off `slack` | met |
| locked testbench on the workload | bit-exact, >= 4.0 / 4.0 px per cycle, <= 7,000,000 cycles | bit-exact, 4.0 / 4.0, 6,565,886 | bit-exact, 4.0 / 4.0, 6,565,886 (nine runs, RTL and final netlist) | sign-off `bench`, `gatesim`, `goals` | met |
| nine-cycle rule of the warp | held | held | held: the warp unit testbench, which asserts the rule, passed all its cases with 0 errors on the grade's RTL (release 1.2's warp) at `c97eaaf`, and the final netlist is proved equal to that RTL | warp unit testbench (`make -C tests/unit/warp`), sign-off `equiv` | met |
| `clk` insertion / skew at slow | <= 350 / 80 ps | 298.3 / 50.3 ps | 293.6 / 54.9 ps (fast 196.6 / 31.9 ps) | own clock report | met |
| port registers around the mean | within 30 ps | -9.1 to +6.5 ps | -4.7 to +12.3 ps (fast -6.2 to +7.3 ps) | own clock report, sign-off `clocks` | met |
| SLVT share | <= 25%, only from named repair steps, by unit | 1.17% (297 logic cells from the floorplan repair) | 8.39% of 147,986 cells: 1,444 clock tree buffers and 10,977 logic cells from the repairs after the tree and after routing; by unit in the own check `vt_share` (resampler 10.8%, planner 9.9%) | own check `vt_share` | met |
| power at the workload's activity | <= 100 mW at 1.25 GHz | 79.8 mW at 1.1 GHz (72.5 pJ a cycle); cells' leakage 1.28 mW at TT, 0.10 mW of it SLVT | 88.6 mW (70.9 pJ a cycle); cells' leakage 1.41 mW at TT, 0.22 mW of it SLVT | sign-off `power` | met |
| static IR drop per rail | <= 2.5% | 1.37% VDD, 1.18% VSS | 1.81% VDD, 1.60% VSS | sign-off `ir` | met |
| banned cells of the kit update | 0, never used | 0 after the ECO | 0 of 18 banned cells; barred in synthesis and every layout step | own check `banned` | met |
| cells | within the locked ceiling; growth given with its cause | 129,978 | 131,970 (+1.5%, from synthesis for 800 ps on the kit update's cells) | sign-off `size` | met |
| die area | own outline at 54% and 1.6:1, <= 73,400 um2 | 66,663 um2 | 67,193 um2 (326.592 x 205.74 um) | sign-off `goals` | met |
| spares | about 0.5% of cells, flops among them | 696, no flops | 702 in 54 clusters, 54 flops; 24 clusters at the control registers | `scripts/spare_inventory.py`, integration notes | met |
| DRC, LVS, routing | clean | pass | pass (DRC on the command's windows) | sign-off `drc`, `lvs`, `routing` | met |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS (runs 28, 29) | SIGNOFF PASS, 27 checks (run 44); with the release bars, 29 checks (run 45, `c97eaaf`) | `make signoff` | met |

## Releases 1.0 to 1.2

**Release 1.0 is commit `0307270`**. It stays buildable from that commit: `git checkout 0307270`
and `make signoff SIGNOFF_FLAGS=--release` in a clean checkout rebuild both databases and run the
release bars. Release 1.0 has three faults in the warp that its testbench did not reach: a frame
wider than 256 pixels never ends, a row can be fetched one beat short, and the last strip of a
4000- or 4096-pixel frame is wrong (`runs/area_recovery.rst`). Use release 1.1 for frames wider
than 256 pixels.

**Release 1.1 is commit `0e47462`.** It is the area recovery of the warp on the RTL frozen at
commit `899a2a1`, with a smaller outline, and a clock tree on SLVT buffers. Run 26, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `6c0f9ed`, ended in SIGNOFF PASS
for the frozen design `fba` (28 checks) and for its kit-update ECO `fba_eco` (29 checks), with
every own check passed. Run 27, `make signoff SIGNOFF_FLAGS=--release` at `0e47462` in the same
build folder, ended in SIGNOFF PASS for both levels with every own check passed
(`runs/closure.rst`, Runs 26 and 27; `doc/release.rst`). An earlier layout of the same RTL with
LVT clock tree buffers, commit `c9b5b3b`, also passed the release bars (runs 24 and 25) but
missed the area recovery's clock insertion target; it is superseded.

**Release 1.2 is commit `b60cc15`.** It adds the band rule to the range check, so that
a model whose strips could need source columns past the warp's tile band (design review W2)
is refused with RANGE_ERROR, as a metal-only ECO of release 1.1's kit-update database: 32 spare
cells rewired and 52 nets routed again, with no cell added, removed, resized or moved and the
base layers unchanged. It is signed off as a third level, `fba_meco`. Run 28, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `2d07be1`, ended in SIGNOFF PASS
for `fba` (28 checks), `fba_eco` (29) and `fba_meco` (29), with every own check passed. Run 29,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `b60cc15` (run 28's commit with its
record), ended in SIGNOFF PASS with the release bars on the three levels and every own check
passed (`runs/closure.rst`, Runs 28 and 29; `doc/release.rst`). Later commits change documents,
run records and the warp unit's tests (two unit cases for mutants 8 and 27, and runs of the
warp-alone sign-off's testbench that carry two cases each), none of which the three levels'
sign-off reads.

The two RTL versions sit side by side. `rtl/` is release 1.1's frozen RTL, listed by
`design.json`, and the layout stages build `fba` and `fba_eco` from it exactly as run 26 did
(their DEFs are byte-identical). `designs/fba_meco.json` lists release 1.2's RTL: the same files
with `rtl/meco/fba_ctrl.sv`, the sequencer with the band rule, in place of `rtl/fba_ctrl.sv`.
Only the synthesis of release 1.2 (`make meco-synth`), the metal-only ECO (`make meco`) and the
level `fba_meco` read it. Releases 1.0 and 1.1 stay buildable from their commits.

## Targets and results of releases 1.0 to 1.2

Release 1.0 figures come from run 22, one `make signoff` from a clean checkout
of commit `ce78128` (repeated with the release bars by run 23 at `0307270`,
with the same figures). Release 1.1 figures come from run 26, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`6c0f9ed` with `build/` empty; run 27's release bars compared them with that
record. Release 1.2 figures come from run 28, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `2d07be1`
with `build/` empty, which built the three databases to GDS, ran the whole
sign-off on each and the three sets of own checks, and added `fba_meco` to
`runs/signoff.csv` (`runs/closure.rst`, section Run 28). In the 1.0 and 1.1
columns each cell gives the frozen design, then the kit-update ECO where they
differ; the 1.2 column gives the patched database `fba_meco`, whose `fba` and
`fba_eco` are 1.1's, rebuilt byte for byte.

| target | specification | 1.0 (run 22, `ce78128`) | 1.1 (run 26, `6c0f9ed`) | 1.2 `fba_meco` (run 28, `2d07be1`) | source | state |
| --- | --- | --- | --- | --- | --- | --- |
| pass 1 and pass 2 on the 256x256 workload | >= 4.0 px/cycle | 4.0000 and 4.0000 | 4.0000 and 4.0000 | 4.0000 and 4.0000 | sign-off `bench` | met |
| 12 MP projection | <= 7,000,000 cycles | 6,565,886 | 6,565,886 | 6,565,886 | sign-off `goals` | met |
| outputs against the reference model | bit-exact | all nine runs, RTL and netlists | all nine runs, RTL and netlists | all nine runs, RTL and netlists | sign-off `bench`, `gatesim` | met |
| coverage | 90% of lines and branches | 99.5% / 98.1% | 99.5% / 98.2% | 99.5% / 98.2% | sign-off `coverage` | met |
| mutants | 85% of 30, 70% of 20 in control | 93.3% / 85.0% | 93.3% / 85.0% | 93.3% / 80.0% | sign-off `mutants` | met |
| setup and hold, both modes, slow and fast corners, extracted | >= 0 | setup +44.2 / +34.3 ps, hold +9.3 / +10.0 ps | setup +42.9 / +39.7 ps, hold +9.8 / +9.9 ps | setup +37.3 ps, hold +9.9 ps | sign-off `slack` | met |
| setup margin kept for the kit update | >= 25 ps | +44.2 ps | +42.9 ps | +42.9 ps (`fba`) | sign-off `slack` | met |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass | pass | sign-off `electrical` | met |
| core clock insertion at slow (fast) | <= 350 ps | 341.0 (212.0) / 346.7 (215.4) ps | 294.1 (199.9) / 298.3 (202.8) ps | 298.3 (202.8) ps | own clock report | met |
| core clock skew at slow (fast) | <= 80 ps | 63.7 (38.8) / 64.5 (39.4) ps | 50.4 (36.6) / 50.3 (37.2) ps | 50.3 (37.2) ps | own clock report | met |
| port registers around the mean arrival | within 30 ps | -12.6 to +8.6 ps | -8.7 to +6.3 / -9.0 to +6.6 ps | -9.1 to +6.5 ps | own clock report, sign-off `clocks` | met |
| SLVT share | <= 25% of instances | 0.00% | 1.18% of 143,680 / 1.17% of 144,025 | 1.17% of 144,025 | own check | met |
| static IR drop | <= 2.5% per rail | 1.23% / 1.24% on VDD | 1.37% / 1.37% on VDD, 1.18% / 1.18% on VSS | 1.37% on VDD, 1.18% on VSS | sign-off `ir` | met |
| DRC, routing, LVS | clean | pass (DRC on 154 of 770 windows) | pass (DRC on 139 of 693 windows) | pass (DRC on 139 of 693 windows) | sign-off | met |
| banned cells of the kit update | none | 0 (17,731 resized) | 0 (17,536 resized) | 0 | own check, ECO report | met |
| changed-instance report | agrees with the frozen check | 17,731 resized, 139 added, 2,670 moved | 17,536 resized, 345 added, 1,958 moved | 32 spares, 104 pins rewired, 52 nets rerouted; none added, removed, resized or moved | own check, sign-off `frozen` | met |
| final netlist against the RTL | proved | pass | pass | pass, against release 1.2's RTL | sign-off `rtl`, `equiv` | met |
| size | ceiling of 1.5 times the planned 150,000 cells | 151,256 logic cells | 129,503 logic cells | 129,978 logic cells (release 1.2's synthesis) | sign-off `size` | met |
| die area (outline at RTL freeze) | <= 73,400 um2 | 73,348 um2 | 66,663 um2 | 66,663 um2 | sign-off `goals` | met |
| power at the workload's activity | reported | 84.3 / 84.7 mW | 79.4 / 79.8 mW | 79.8 mW | sign-off `power` | reported |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 / 29 checks | SIGNOFF PASS, 28 / 29 checks | SIGNOFF PASS, 28 / 29 / 29 checks (`fba`, `fba_eco`, `fba_meco`) | `make signoff` | met |
| release bars | `signoff run --release`, nothing open | SIGNOFF PASS (run 23, `0307270`) | SIGNOFF PASS (run 27, `0e47462`) | SIGNOFF PASS (run 29, `b60cc15`) |  | met |

The area recovery of release 1.1 set further targets of its own. Two are
missed and stay listed in `signoff/pending` with their figures and causes
(`runs/area_recovery.rst`, Targets of the area recovery, where each attempt is
given):

| target of release 1.1 | 1.0 (run 22) | 1.1 LVT tree (run 24, `37a4dd3`) | 1.1 (run 26, `6c0f9ed`) | state |
|---|---|---|---|---|
| logic cells of the whole block, at most 125,000 | 151,256 | 129,503 | 129,503 | missed |
| placed cells of the warp with its coordinate generator, at most 60,000 | 87,734 | 61,803 | 62,044 | missed |
| die area from the new count at 54% and 1.6:1 | 73,348 um2 | 66,663 um2 | 66,663 um2 | met |
| `clk` insertion at slow after the kit-update ECO, at most 330 ps | 346.7 ps | 335.4 ps | 298.3 ps | met |
| setup slack of the frozen design, at least +25 ps | +44.2 ps | +36.2 ps | +42.9 ps | met |
| power at the workload's activity, lower | 84.3 mW | 79.0 mW | 79.4 mW | met |

The cell targets were missed by three reworks of the warp and a register
record outside it, and two synthesis trials showed that the mapping leaves no
more to take (register policy `free`: 128,767 cells; `-goal area`: 129,867). The
clock insertion target was met on the fourth attempt, with the tree's buffers
in SLVT, for 0.5 mW more power than the LVT tree.

Release 1.2 set targets of its own, beside every target of the specification
(figures of run 28 unless named):

| target of release 1.2 | 1.1 (run 26) | 1.2 (run 28) | state |
|---|---|---|---|
| W2 model (4096 x 4096, centre (4095, 4095), N = 13, s = 17/16, k = 1/16, t = (128, 0)) refused: RANGE_ERROR, DONE, interrupt, no output beat, on RTL and on the patched netlist | accepted, 326 pixels wrong | refused on the RTL (block-level bench, unit bench) and on the patched netlist (own check `meco_refusal`: STATUS 0x22, no AXI read or write) | met |
| accepted models that need a column past their band, in the band sweep | 198,000 of 23.9 million on its grid, W2 among them | none (grid, two million random models, 28 million targeted ones; least spare 2 columns) | met |
| share of the supported range refused although it fits | 0 | 17.07% of a uniform sample, 1.47% of typical settings (7.34% on 4096 x 4096) | measured and stated |
| locked testbench on the workload | bit-exact, 4.0 / 4.0 px per cycle, 6,565,886 cycles | bit-exact, 4.0 / 4.0 px per cycle, 6,565,886 cycles | met |
| cells added, removed, resized or moved against `fba_eco`; base layers | | none; base layers, V0, V7, M8, V8, M9 and V9 unchanged (`frozen`) | met |
| spare cells used, by type and cluster, with what remains | 0 of 696 | 32 of 696 in five clusters, 664 left (`doc/integration.rst`, Band rule ECO) | met |
| setup / hold at sign-off, kit update's extraction, every corner and mode | +39.7 / +9.9 ps | +37.3 / +9.9 ps | met |
| `clk` insertion / skew at slow | 298.3 / 50.3 ps | 298.3 / 50.3 ps | met |
| static IR drop, SLVT share, DRC, LVS | pass | pass (1.37%, 1.17%, 0 violations, clean) | met |
| sign-off of the three levels with the release bars | `fba`, `fba_eco` | SIGNOFF PASS for all three with the release bars (run 29, `b60cc15`) | met |

The band sweep's figures come from `make band-sweep` (`runs/band_sweep.txt`), the
masks from the frozen check (`runs/meco_masks.txt`): M1 to M7 and the vias V1 to
V6 change.

SRAM timing and power rest on the macros' typical views and the specified
macro power alone, so the figures that touch them are estimates. The pass 1
figure counts the pixels that the pyramid builder accepts, as specified: it
reads the last row of the frame twice to close the bottom L1 row, so on the
workload it accepts 65,792 pixels in 16,448 cycles, which is 3.98 frame pixels
a cycle. Rows that name a sign-off check come from the command, the others
from the project's own checks (`make own-checks`, `make eco-checks`).

## What is closed and what is open

Release 1.3: the grade's timing plan and the fix of each path family (the
specification, section Speed grade at 1.25 GHz), its design review (G1 to G15 in
`doc/design_review.rst`, with two findings on release 1.2's patch, E1 and E2), its
flow on the kit update from synthesis on (`flow/grade_1g25.mk`, `flow/grade/`,
`tools/grade.mk`), its sign-off configuration (`signoff/fba_1g25.toml`), its
hand-off views (`make GRADE=1g25 views`, in `build/1g25/views`), the integration
notes beside release 1.2 (`doc/integration.rst`, section Speed grade) and the run
record (`runs/speed_grade.rst`, runs 30 to 45). Release 1.3 is
signed off by run 44, whose figures are recorded in `runs/signoff.csv`, and
the release bars passed in run 45 at `c97eaaf`.

Known weaknesses of release 1.3: the worst setup endpoints are the clock gates'
enables from `rst_n` (+16.4 ps at sign-off against +26.4 ps by the flow's
extraction), because each gate's clock pin leads its registers by 110 to 160 ps;
the repairs close them as the gates stand (design review G5). The SLVT share
follows the repair's choice of cones (8.4% here, 20.8% and 28.8% on two nearby
layouts), so each named SLVT step stops the flow above 20% (G15). A spare flop that a
later change uses stands outside the scan chains (G14). The grade's RTL is release
1.2's, so release 1.2's listed weaknesses below hold for it too.

Release 1.2 and earlier: the specification (`doc/plan.rst`), the interface specification
(`doc/interface.rst`, with the band rule of release 1.2), the integration notes
(`doc/integration.rst`, releases 1.1 and 1.2), the review table
(`doc/design_review.rst`, with the reviews of the warp's access-pattern sizing
and of the band rule), the bit-exact reference model (`model/`, with the band
demand of each strip), the RTL at full size (`rtl/`, and release 1.2's
sequencer in `rtl/meco/`), the self-checking testbench with its nine runs
(`tb/`), the unit testbenches (`tests/unit/`), the band rule's sweep and
block-level refusal bench (`tests/band/`), constraints for the modes `func`
and `shift` (`constraints/`), the flow from synthesis to a routed and streamed
GDS with scan chains, clock tree, power grid and a routed repair stage, the kit
update (`eco/kit_update.py`) and its ECO stage (`eco/kit_update.tcl`), the band
rule's metal-only ECO (`eco/meco.tcl`), and the hand-off views of the three
databases. Releases 1.0 and 1.1 are released (runs 23 and 27). Release 1.2 is
signed off at its three levels by run 28, whose figures the sign-off command
recorded in `runs/signoff.csv`, and the release bars passed on the three levels in run 29.

RTL freeze 1.1: the RTL was frozen again at commit `899a2a1` after the area
recovery of the warp. Its 24,063.5 um2 of standard cells (every flop counted as
its scan twin) and 10,685.2 um2 of macros at 54% starting utilization and 1.6:1
give a core of 320.976 x 200.61 um and a die of 325.296 x 204.93 um
(`doc/plan.rst`, Floorplan and RTL freeze). The function is that of release 1.0,
apart from three faults of 1.0's warp on wide frames that 1.1 fixes.

Open: the two cell targets of the area recovery above (`signoff/pending`).
The known weaknesses below stay listed; release 1.2 adds the band rule's
refusals beyond need.

Known weaknesses: the DRC deck runs on a fifth of the die's windows, and markers
of rule M4.S.2 lie inside the fakeram_256x128 and fakeram_256x64 abstracts
themselves (a 24 nm gap between their pins and their M4 supply rails), so a
draw that takes a window at a macro's pin edge may fail on it. Five mutants
survived the main testbench in the draw of runs 24 and 26 (2, 9, 93, 101 and 106); unit tests
catch each of them (`doc/units/verification.rst`, `make mutant-demos` in
`tests/unit/warp`, `make mutants` in `tests/unit/match`). Mutant 106 acts only where the
warp planner's commit stage waits with its first stage empty, which a last strip of 4 or 8
pixels brings about and the main testbench's frames (256, 128 and 100 pixels wide) never do
(`make top-hold` in `tests/unit/warp` counts it on every top-level run). The warp's own mutant
draw (`make mutants` in `tests/unit/warp`, the sign-off command on the warp alone
with a ports-only bench) now catches 28 of 30 against its own bar of 85%, and 19 of 20 in
control, with the design's own bench, which binds at a release (commit `f704110`). Six of
its twelve runs carry a second case each, built for the conditions of mutants 0, 8, 9 and
27. Two survivors are argued equivalent (17 and 26), and 101 in control
(`doc/units/verification.rst`, Mutants of the warp alone). The case that catches mutant 0
rests on a single five-cycle wait that the testbenches' random draws bring about, and the
first cases built for mutants 8 and 27 use a frame that the block's range check refuses;
two later cases catch both mutants with a model inside the range. SLVT is linked for the clock tree's buffers, and the
floorplan stage's timing repair, which does not read the flow's list of barred
cells, also takes 297 SLVT logic cells on critical paths (1.18% SLVT in all,
against the 25% ceiling). One
luma set of held words serves both output row parities, which costs up to a few
cycles a frame at the ends of the model range in the warp's unit testbench and
none on the workload. The band of the tile store holds 216 columns, so a model
with the optical centre far from the middle of a large frame (for example
4096 x 4096 with the centre at a corner) needs columns past the band; release 1.1's
range check accepts such a model and those pixels differ from the model
(`doc/design_review.rst`, W2), and release 1.2 refuses it. Release 1.2's band rule also
refuses models that would fit: 17.07% of a uniform sample of the supported range and
1.47% of typical settings, all of the latter on 4096 x 4096 frames with the centre more
than about 400 pixels off the middle at N = 12 (the warp unit's section Band demand of a
model; design review B4 and B10). The reset exception on the AXI valid and ready
outputs is covered at the release of `rst_n` by a bench assertion; its
assertion edge is asynchronous by the interface specification.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, Python 3.11 and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions and the step each runs. `build/` holds every output; it may be
a link to a cache folder.

| command | what it does |
|---|---|
| `make place` | release 1.2's `fba`: synthesis, floorplan, power grid, scan swap, placement, scan stitching, spare cells |
| `make report STAGE=3_place` | slack at both corners of one stage's database |
| `make clock-stage STAGE=4_cts` | the own clock report of one stage's database at both corners, wires estimated from placement |
| `make cts route final` | the rest of the flow to the frozen design's GDS |
| `make kit` | the kit update: banned cells and the new wire capacitance, into `build/kit` |
| `make eco` | the kit-update ECO on the final database, into `build/eco` |
| `make views`, `make eco-views` | hand-off views of each database: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode (`make views-list` says where each lands) |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make own-checks`, `make eco-checks` | the own checks of the first two databases (`doc/own_checks.rst`) |
| `make bench-refuses` | the bench's reset release assertion on a copy of the RTL with an AXI valid or ready flop held at 1 in reset (`doc/units/verification.rst`) |
| `make picture-placement`, `make picture-final` | pictures of the placement by unit and of the routed layout |
| `make unit-size` | synthesis estimate of the warp with each submodule counted apart (`UNIT_TOP`, `UNIT_FILES`, `UNIT_KEEP` for another unit) |
| `make register-record` | the registers that a synthesis free to drop them would find constant, equal or without effect |
| `make meco-synth`, `make meco` | synthesis of release 1.2's RTL (`designs/fba_meco.json`) and the band rule's metal-only ECO on the kit-update database, into `build/meco` |
| `make meco-views`, `make meco-checks` | release 1.2's hand-off views and own checks |
| `make band-sweep` | the band sweep of the range check (`RULE=1.1` runs release 1.1's check, which must fail) |
| `make picture-meco` | the picture of the band rule's patch |
| `make signoff` | rebuilds the current level, the speed grade `fba_1g25`, runs its whole sign-off and its own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-1v2` | rebuilds release 1.2's three levels, runs their three whole sign-offs and their own checks |
| `make GRADE=1g25 place`, `cts`, `route`, `final`, `views`, `equivalence`, `check-floorplan`, `early`, `own-checks`, `picture-placement` | the same steps for the speed grade, in `build/1g25` |
| `make GRADE=1g25 paths STAGE=3_place` | endpoint slack of one stage by unit and by path family (launching and capturing register groups) |
| `.ci/run` | the landing checks (test command) |

The test command is `.ci/run`.

Own checks that the sign-off command does not make are described in
`doc/own_checks.rst`. Run records are in `runs/`, with the run table in
`runs/runs.csv` and the sign-off command's recorded figures in
`runs/signoff.csv`.

The integration notes for the SoC team (`doc/integration.rst`) give the pins,
clock figures, port budgets, resets, scan chains, supply feed points and macros
of the block, what the kit-update ECO and the band rule's ECO changed, the
spare cells left, and how each database is rebuilt.
