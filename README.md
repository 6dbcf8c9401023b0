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

![routed layout](runs/pictures/fba_routed_small.png)

The picture shows the routed block of run 16 (M3, M4 and M7 drawn, supply grid
hidden) on a die of 341.28 x 214.92 um: the window banks and the reference
store in the south-west beside the SAD array, the four warp tile banks in the
south-east and the line store in the north band. A larger picture is
`runs/pictures/fba_routed.png`.

## Targets and results

The figures come from commit `a420023` (RTL frozen as of commit `2bbe6ab`),
whose flow built the database of run 16 and whose sign-off configuration ran
whole on it as run 17; run numbers refer to `runs/runs.csv` and the record
`runs/first_full_pass.rst`. Later commits change only documents, the own
checks and the sign-off configuration (the retimed register list that run 17
still carried was taken out again, see below). The design is **not signed
off**: run 17 ends in SIGNOFF FAIL on two checks, `rtl` (open on its 'tool:'
row) and `ir`, which failed only because its pending row was still listed
while the drop itself is 1.44%. That row is now gone; the run was not repeated.

| target | specification | measured | source | state |
|---|---|---|---|---|
| pass 1 on the 256x256 workload | >= 4.0 px/cycle | 4.0000 | sign-off `bench`, run 17 | met |
| pass 2 on the 256x256 workload | >= 4.0 px/cycle | 4.0000 | same | met |
| 12 MP projection | <= 7,000,000 cycles | 6,565,886 | same (`goals`) | met |
| both passes at 600 cycles of read latency and write stalls | 4.0 px/cycle | 4.0000 | `test=stress` | met |
| outputs against the reference model | bit-exact | every sample of all nine runs, on the RTL and on both netlists | sign-off `bench` and `gatesim`, run 17 | met |
| coverage | 90% of lines and branches | passes | sign-off `coverage`, run 17 | met |
| mutants | 85% of 30, 70% of 20 in control | both met; survivors listed below | sign-off `mutants`, run 17 | met |
| setup, hold and pulse width, both modes, slow and fast corners, extracted | >= 0 | all 42 items pass; setup +35.2 ps, hold +8.1 ps | sign-off `slack`, run 17 | met |
| setup margin kept for the kit update | >= 25 ps at sign-off | +35.2 ps (flow report +30.4 ps) | run 17, run 16 | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | all 13 items pass | sign-off `electrical`, run 17 | met |
| core clock insertion | <= 350 ps | 329.5 ps slow, 208.2 ps fast | own clock report, run 16 | met |
| core clock skew | <= 80 ps | 42.3 ps slow, 29.1 ps fast | same | met |
| port registers around the mean arrival | within 30 ps | -13.6 to +7.0 ps | same, and sign-off `clocks` | met |
| SLVT share | <= 25% of instances | 0.00% of 168,604 | own check, run 16 | met |
| static IR drop | <= 2.5% per rail | 1.44% (10.1 mV) on VDD, 1.13% on VSS | sign-off `ir`, run 17 | met |
| DRC, routing, LVS | clean | pass (DRC on 154 of 770 windows) | sign-off, run 17 | met |
| size | ceiling 150,000 cells without buffers and ties | 148,927 (149,501 in all) | sign-off `size`, run 17 | met |
| planned size | about 50,000 cells | 148,927 | synthesis | missed, listed |
| final netlist against the RTL | proved | sign-off `rtl` fails (tool row); the equivalence check proves it | run 17, own check | open |
| starting utilization and outline | 54%, 1.6:1 | 54%, core 336.96 x 210.60 um, die 341.28 x 214.92 um | floorplan, run 16 | met |
| whole sign-off | SIGNOFF PASS | FAIL: `rtl` (tool row) and the stale `ir` row; 26 checks pass | `runs/first_full_pass.rst` | open |

SRAM timing and power rest on the macros' typical views and the specified
macro power alone, so the figures that touch them are estimates. The pass 1
figure counts the pixels that the pyramid builder accepts, as specified: it
reads the last row of the frame twice to close the bottom L1 row, so on the
workload it accepts 65,792 pixels in 16,448 cycles, which is 3.98 frame pixels
a cycle. Rows that name a sign-off check come from the command, the others
from the flow's reports and the project's own checks (`make own-checks`).

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model (`model/`), the RTL at full size (`rtl/`), the
self-checking testbench with its nine runs (`tb/`), constraints for the modes
`func` and `shift` (`constraints/`), and the flow from synthesis to a routed
and streamed GDS with scan chains, clock tree, power grid and a routed repair
stage. Every sign-off check but `rtl` passes on run 16 (run 17).

RTL freeze: the RTL is frozen as it stands since commit `2bbe6ab`. Its
netlist has 27,612.9 um2 of standard cells with every flop counted as its scan
twin, and the macros take 10,685.2 um2, so the core at 54% starting
utilization and 1.6:1 is 336.96 x 210.60 um and the die 341.28 x 214.92 um
(73,348 um2). A later RTL change needs a reason from a report, a review or a
failing test.

Open, each listed in `signoff/pending`:

- `fba:rtl` (reason 'tool:'): the rtl check pairs registers by name and cannot
  follow synthesis that drops constant registers and joins equal ones. The
  final netlist's equivalence with the RTL (`make check-equiv_final`)
  stands in; it passes on run 16 and refuses a netlist with one gate changed.
  Synthesis that keeps every register pairs them, but the block is then 159,820
  cells, over the size ceiling.
- `planned_cells`: the block is three times its planned 50,000 cells, mostly in
  the warp.

Known weaknesses: the DRC deck runs on a fifth of the die's windows, and markers
of rule M4.S.2 lie inside the fakeram_256x128 and fakeram_256x64 abstracts
themselves (a 24 nm gap between their pins and their M4 supply rails), so a
draw that takes a window at a macro's pin edge may fail on it. Five mutants
survived the main testbench in the latest sign-off: unit tests now catch 8, 9,
93 and 108 (`make mutants` in `tests/unit/cg`, `tests/unit/match` and
`tests/unit/warp`), and 106 is equivalent (no group needs the warp planner's
two-pass commit, which is dead logic in the frozen RTL). About 4,200 hold
buffers remain on functional paths. The kit-update ECO has not started.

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
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make own-checks` | the own checks on the final database (`doc/own_checks.rst`) |
| `make bench-refuses` | the bench's reset release assertion on a copy of the RTL with an AXI valid or ready flop held at 1 in reset (`doc/units/verification.rst`) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner (one session each), netlist, SPEF, SDC |
| `make picture-final` | pictures of the routed layout |
| `make signoff` | rebuilds to GDS and views, runs the whole sign-off and the own checks |
| `.ci/run` | the landing checks (test command) |

The test command is `.ci/run`.

Own checks that the sign-off command does not make are described in
`doc/own_checks.rst`. Run records are in `runs/`.

The integration notes for the SoC team (`doc/integration.rst`) give the pins,
clock figures, port budgets, resets, scan chains, supply feed points and macros
of the block, and what the kit-update ECO changes.
