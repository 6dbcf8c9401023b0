Area recovery outside the warp
==============================

Synthesis keeps every register under its RTL name, so a register that is
constant or copies another one still costs a flop and the logic in front of
it. Run 19 left 21 such bits in the RTL. This record covers the units outside
the warp (``u_warp`` and its coordinate generator are left to their own
rework): the 15 of those bits that lie there, and a search of the same units
for further state without function.

How the bits were found
-----------------------

``make register-record`` synthesizes the block with registers free to go and
prints the fate of every bit that such a synthesis would drop or join: bits
that are constant from reset on, bits equal to another register, and bits
that the logic reads to no effect on an output. Unread bits are left out of
the listing, because the block's own synthesis drops them as well. The lines
it printed outside the warp for the RTL of commit ``e907e82`` and for the new
RTL are kept in ``tools/logs/area_recovery_units.txt``, together with the
synthesis summaries and the equivalence verdicts given below.

The search for bits read to no effect covers the whole flat design, so it
also searched the largest units: the matcher engine (9,282 registers), the
pyramid (4,890) and the AXI write buffers (4,300). Apart from the two ``top_row``
registers of the matcher's fetchers it found nothing in them. We also read
the engine and the write buffers against the readers of their registers and
found no kept bit without an effect on an output.

Register record
---------------

==========================  ====  ==================================  =====================  ==================================================
unit                        bits  what                                how found              outcome
==========================  ====  ==================================  =====================  ==================================================
control (``u_ctrl``)        4     bits 1:0 of the pyramid and warp    record: constant 0     removed, each strobe is now one bit per quad
                                  pixel strobes
control (``u_ctrl``)        4     bits 1:0 of ``pyr_pixels_q`` and    record: constant       removed, the counters hold bits 31:2
                                  ``warp_pixels_q``
register file (``u_regs``)  4     bits 1:0 of ``pyr_pixels`` and      record: constant       removed, PYR_PIXELS and WARP_PIXELS read them as 0
                                  ``warp_pixels``
fitter (``u_fit``)          2     bit 0 of ``vector_x`` and           record: constant 0     removed, the matcher-to-fitter port carries bits
                                  ``vector_y``                                               7:1
matcher fetchers            32    ``top_row`` of the window and       record: no effect      removed, the clamp reads ``row_y``, which holds
                                  block fetchers                      (bits 14:0)            the same row until the first request
AXI write master            1     ``b_ready``                         record: equal to       kept, its twin sits inside the warp, which this
                                                                      ``u_warp.unit_rst_n``  change leaves alone
matcher task iterators      2     ``coarse_parity`` of the window     record: no effect,     kept in the RTL without a flop, the search
                                  and block iterators                 unread                 iterator (same module) reads it
four units                  344   unread bits of the pyramid,         record: unread         kept in the RTL without a flop, synthesis drops
                                  matcher, fitter and AXI read                               them
                                  master (read data bits 15:10 of
                                  each sample, flags, low address
                                  bits)
==========================  ====  ==================================  =====================  ==================================================

Bit 15 of each ``top_row`` is not among the bits read to no effect, since the
sign also steers the clamp. It was taken out with the rest, because ``row_y``
equals ``top_row`` in every cycle in which the clamp reads it.

The pixel figures rest on the warp writing whole quads. The warp's 3-bit
count still enters the top level, which takes bit 2 and asserts that bits 1:0
are zero, so a warp that wrote a partial quad would be caught in simulation.
The register map is unchanged, and the specification now says that the
pyramid accepts 0 or 4 pixels a cycle.

Results
-------

================================  ===========  ===========
figure                            before       after
================================  ===========  ===========
registers (synthesis)             43,410       43,364
cells (synthesis)                 151,886      151,949
area (synthesis)                  35,060.9     35,023.9
``u_ctrl`` registers              474          466
``u_regs`` registers              815          811
``u_fit`` registers               1,301        1,299
``u_match.u_block_fetch``         874          858
``u_match.u_window_fetch``        835          819
================================  ===========  ===========

Registers are counted by instance prefix in ``build/synth/fba.v``, and no
other unit changed. The cell total is within the variation of synthesis: for
the same kind of small edit it gave 151,121 cells after the first commit and
151,949 after the second. Each unit synthesized alone (``make unit-size``)
shows the change more directly: the control unit went from 2,197 to 2,176
cells, the register file from 3,812 to 3,786 and a matcher fetcher from
4,283 to 4,229. The fitter went from 7,161 to 7,210, again within the
variation, since alone its vector bit 0 came from a port and was not constant.

The unit benches of control, pyramid and matcher (16 and 8 candidates) pass
and give the same figures and cycle counts as before. The fitter bench passes
its 59 cases at seeds 1 to 3; its cases now carry even vectors only, as the
matcher gives them, so its expected results are new. The AXI, clock gate and
warp benches, whose files did not change, pass too. The pyramid, AXI and
clock gate Makefiles now create their build folder, without which they failed
in an empty ``build/``. The top-level bench passes with the recorded figures
(``bench_cycles`` 62,811 and 2,757.1 matching cycles per point).

Each changed unit was also synthesized before and after, and the equivalence
checker compared the two netlists from reset, with registers free to differ.
The control unit, the register file and the fitter were wrapped so that the
old unit received the zero bits that the new one leaves out, and the old
result bus was compared in full, so its pixel bits 1:0 were proved zero too.
All four units (with a matcher fetcher) came out equivalent. The same job on
a fitter fed odd vectors found no proof and named a differing register, and
the job on the whole block gave no answer: its search for a relation between
the registers stopped after 818 s, before any output was compared. A second
run, which like the unit jobs let registers without a reset take any value
once the reset has been seen, stopped the same way after 991 s.

Not checked here: the sign-off ``rtl`` check, which pairs registers by name,
was not run on the new RTL, nor was the layout. The new registers with bit
ranges that start above 0 are plain vectors, which synthesis and that check
have numbered alike so far (``point_vx[7:1]`` of the matcher).
