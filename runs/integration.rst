First runs of the whole block
=============================

With every unit in, the top-level testbench ran the REF and ALIGN jobs of the
256x256 workload and failed in three ways. Each was a fault of the bench or of
how a tool reads the RTL, not of the units, whose own benches had passed.

The ALIGN job ended with RANGE_ERROR although the fitted model was inside the
supported range. The control unit's range check had advanced one step before
its first cycle, so it never captured the distances from the optical center::

    step=1 s=01080000 k=00000000 tx=00040000 ty=fffe0000 params_ok=0 far=0,0

The bench released ``rst_n`` with a non-blocking assignment on the clock edge.
The clock gate is held open during reset, so the simulator took the release
edge through the gate and the gated flops saw ``rst_n`` already high: the check
counter left reset one step ahead. A real reset arrives after the edge, so the
bench now drives every input of the block 50 ps after its own edge. The same
change removes the race between gated flops and the AXI responses.

The matching check assumed 16 candidates a cycle and a pass formula with 16
cycles more per pass than the matcher section states. At 8 candidates and 200
cycles of read latency the matcher takes 2,754 cycles a point against 2,682
with a memory that keeps up, because a coarse window is still loading when the
fine search before it ends. The bench now holds matching to the section's
formula plus at most one read latency a point.

The mutant runs, which simulate the RTL as Yosys reads it, saw the warp's
output planes corrupted on every run that warps. Replacing one unit at a time
by its Yosys reading found the warp packer: a variable part-select whose last
index lies past its vector became a shifted mask that simulates differently.
The packer now writes its three slots by a case on the group index.

==========================================  ==============  ==============
run                                         before          after
==========================================  ==============  ==============
bench runs passing (of 9)                   0               9
workload outputs (luma, chroma) differing   98,304          0
pass 1 / pass 2 px/cycle                    4.0 / 0.0       4.0 / 4.0
mutant runs with no mutant on               fail (warp)     pass
==========================================  ==============  ==============

The sign-off command's bench check then passed on all nine runs (206 s with the
build). Its mutant check caught 25 of 30 in the draw over all modules, one short
of the bar; the survivors are listed in the verification section. Coverage,
gate-level simulation and every layout check were not run here.
