Closure
=======

Runs 19 to 22 take the block from run 17 (26 checks passing, ``rtl`` open on a
'tool:' row) to one ``make signoff`` from a clean checkout with an empty
pending list, both levels included.

Run 19: every register kept
---------------------------

The rtl check compares the final netlist with the RTL register by register,
from matching start states. Synthesis had dropped registers that are constant
from reset on and joined registers that copy another, so from those start
states the two designs were different machines. Run 17's report showed it
plainly: 17 outputs differed (``m_axi_bready`` and the odd ``m_axi_wstrb``
bits), 4,539 registers had no partner and 1,336 were undecided.

Synthesis now keeps every register under its RTL name (``tools/synth.tcl``).
Run 19 synthesized the RTL of run 17 that way (160,283 cells), took it through
the flow and ran the rtl check alone on the routed netlist::

    PASS  rtl          7 of 7 items passed, 1605 s
            note: not a full proof: 1932 of 144421 compare points rest on 20000 random cycles

The size ceiling is now 225,000 cells, so the extra 10,000 cells fit. The
constant and copied registers were then taken out of the RTL, since they serve
no function. The synthesis register record of run 17 listed each one:

=====================================================  ======  ==========================
unit                                                   bits    how
=====================================================  ======  ==========================
AXI write buffers (bits 15:10 of each sample, strobes)  2,928  ten sample bits and one
                                                               strobe per sample group
AXI write channel word                                    112  the same packing
warp (resample, planner, coordinates, fetch, packers)     765  shared fractions and
                                                               weights, beat numbers
register file, crossing shadow                            245  only the named fields
pyramid, matcher, fitter                                  217  one product register,
                                                               shared limits, beat
                                                               numbers
=====================================================  ======  ==========================

Ten bits stay: four in the resampler whose removal would split the digit
arrays unevenly, four low pixel-count bits that are zero only because the
control unit counts whole quads, and two vector bits that are zero only
because the matcher's vectors are even. Every unit bench and the top-level
bench give the same results and cycle counts as before. The AXI write buffers
assert what they now rely on (bits 15:10 zero, one strobe per group), and the
AXI unit bench drives packed samples. Synthesis of the new RTL gives 151,886
cells with 43,410 flops.

Run 20: whole sign-off on the new RTL
-------------------------------------

Commit ``01f8498`` built the database (4.5 minutes to GDS) and the whole
sign-off ran on it with seven jobs in 75 minutes. It also carries the earlier
SRAM clock feed of ``runs/hold_buffers.rst``. 27 checks passed and two
failed::

    FAIL  rtl          5 of 6 items passed, 4505 s
            fail registers: 454 of 43511 registers' next states differ from the RTL: u_cdc.cfg_shadow[254], ...
            note: 60 registers of the final netlist have no partner: u_regs.base[10][27], ...
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 3615, recorded as 3599 (within 0.02)

The register file now held its bases and strides as arrays of ``[31:5]`` and
``[15:5]`` words. Synthesis named those bits by the declared range and the
check counted them from 0, so bits 27 to 31 of each base had no partner, bits
5 to 26 were paired with the wrong bits, and the crossing shadow and the read
data behind them differed. The words are now counted from bit 0 (commit
``ec7a7d3``); no other array of the RTL has a declared range that starts above
0. The record check compares the run's figures with ``runs/signoff.csv``,
which held run 17's; the next run records its own.

Figures of run 20: setup +37.1 ps (slow), hold +9.1 ps (fast), clock latency
319 ps, skew 28.6 ps, power 84.8 mW, IR drop 1.37%, DRC clean on 154 windows,
wire 1.22 m, 3,503 hold buffers in the database. Coverage 99.5% of lines and
98.1% of branches, mutants 93.3% (85.0% in control).

The kit-update ECO ran on a copy of run 20's database (``make eco
ECO_START=...``): 17,422 banned instances resized, 174 hold buffers added, no
banned instance left, and ``--only frozen,slack,electrical,clocks`` of its
configuration passed at the new capacitance (slow setup +25.4 ps, fast hold
+7.5 ps by the ECO's own extraction).
