# fba: focus-bracket alignment and breathing compensator

`fba` is the block of a camera SoC's focus-stacking ISP that aligns every
capture of a focus bracket to the bracket's reference capture. Pass 1 builds a
two-level luma pyramid of the capture, matches 16x16 blocks of the reference
pyramid against it on a sparse grid and fits scale, x and y shift and one
radial distortion term to the block vectors. Pass 2 resamples the capture's
luma and chroma bilinearly through that model, so focus breathing and the
radial term are removed. Frames are 10-bit 4:2:0 in DRAM, read and written over
one AXI4 master with 256-bit data; software drives the block through a 32-bit
AHB-Lite slave. The block is one flat level on ASAP7 at 1.1 GHz with eight SRAM
macros.

![placed layout](runs/pictures/fba_placed_small.png)

The picture shows the placed netlist (run 10, supply grid hidden): the window
banks and the reference store in the south-west beside the SAD array, the four warp tile banks in the south-east and the line
store in the north band, on a die of 350.8 x 221.4 um.

## Targets and results

Every figure comes from commit `51dd435`, whose RTL, testbench and flow are
those of this checkout; the run numbers refer to `runs/runs.csv`. The design is
**not signed off**: the first whole sign-off run was stopped before it ended
(`runs/signoff_first.rst`).

| target | specification | measured | source | state |
|---|---|---|---|---|
| pass 1 on the 256x256 workload | >= 4.0 px/cycle | 4.0000 | sign-off bench check, `test=workload` | met |
| pass 2 on the 256x256 workload | >= 4.0 px/cycle | 4.0000 | same | met |
| 12 MP projection | <= 7,000,000 cycles | 6,565,886 | same | met |
| both passes at 600 cycles of read latency and write stalls | 4.0 px/cycle | 4.0000 | `test=stress` | met |
| outputs against the reference model | bit-exact | every sample of all nine runs | sign-off bench check | met |
| mutants | 26 of 30 and 14 of 20 | both draws met | sign-off mutant check | met |
| core clock, placed, slow corner | WNS >= -45 ps at 909 ps | +10.9 ps | run 10 | met |
| setup, hold and pulse width, both modes, slow and fast corners, extracted | >= 0 | every item passes | sign-off `slack`, run 11 | met |
| slew, capacitance, fanout | Liberty and SDC limits | every item passes | sign-off `electrical`, run 11 | met |
| coverage | 90% of lines and branches | passes | sign-off `coverage` | met |
| equivalence, placement, grid, LVS | clean | pass | sign-off, run 11 | met |
| core clock insertion at SS | <= 350 ps | 365.8 ps | own clock report, run 11 | missed |
| core clock skew at SS | <= 80 ps | 45.4 ps | same | met |
| port registers around the mean arrival | within 30 ps | -9.4 to +10.9 ps | same | met |
| SLVT share | <= 25% of instances | 0% | `scripts/vt_share.py`, run 10 | met |
| port budgets, uncertainty, derates | as specified | read back from the SDC | sign-off early run on the placed DEF | met |
| starting utilization and outline | 54%, 1.6:1 | 54%, 350.8 x 221.4 um die | floorplan check, run 10 | met |
| size | about 50,000 cells; ceiling 150,000 without buffers | 160,283 cells; 159,820 without buffers and ties | synthesis, sign-off `size` | missed |
| CANDIDATES | 8 to 24, nearest 50,000 cells | 8 | unit synthesis | set |
| static IR drop | <= 2.5% per rail | 15% (flow's estimate, run 7) | flow | missed, sign-off analysis not run |
| whole sign-off | SIGNOFF PASS | stopped before the end; size failed, DRC, routing, drop, gate-level simulation and the RTL check not reported | `runs/signoff_first.rst` | open |

SRAM timing and power rest on the macros' typical views alone, so every timing
figure here is an estimate. The pass 1 figure counts the pixels that the
pyramid builder accepts, as specified: it reads the last row of the frame twice
to close the bottom L1 row, so on the workload it accepts 65,792 pixels in
16,448 cycles, which is 3.98 frame pixels a cycle. The placed and routed
figures of runs 10 and 11 come from the flow's own reports and the project's
clock report; the rows that name a sign-off check come from the command.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model (`model/`), the whole RTL at full size (`rtl/`), the
self-checking testbench with its nine runs (`tb/`), constraints for the modes
`func` and `shift` (`constraints/`), and the flow from synthesis through a
placed design on the planned floorplan that meets 909 ps, with the landing
checks in `.ci/run`. The flow also routes the design and writes its GDS.

Open, each listed in `signoff/pending`: the block is three times its planned
size, mostly in the warp, and over the sign-off ceiling; the clock insertion at
a warp tile's clock pin is 16 ps over its limit; the static drop has only the
flow's estimate. Not reported yet: gate-level simulation, the RTL check, DRC,
routing, static drop, the clock and SDC checks of a whole sign-off run, the scan
shift simulation and the four-state reset check on the final netlist, and the
fast-corner clock report. The RTL freeze and the kit-update ECO have not
started.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, Python 3.11 and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions. `build/` holds every output; it may be a link to a cache
folder.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap, placement, scan stitching, spare cells |
| `make report STAGE=3_place` | slack at both corners of one stage's database |
| `make cts route final views` | the rest of the flow and the hand-off views |
| `make eqcheck` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make signoff` | the whole sign-off run and the own checks (written, not yet run) |
| `.ci/run` | the landing checks (test command) |

The test command is `.ci/run`.

Own checks that the sign-off command does not make are described in
`doc/own_checks.rst`. Run records are in `runs/`.
