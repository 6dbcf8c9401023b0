Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each finding below came with a
failing case worked through the plan; the plan was then fixed. A second
reading of the plan later added cases S1 to S5. Severity is high when the
design would fail a requirement or could not work as planned, and medium when
a budget would likely be missed or a large rework would follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Even output row 100, s = 1, k = 0, tx = ty = 0.25: the group x = 20..23
       needs two luma and two chroma words from ``u_tile00`` in one cycle;
       over 64 rows a bank needs about 1.7 reads a cycle against one port
     - high
     - Each bank keeps the current and next word of each row and plane in
       flops and is read only at word crossings; refill writes wait for free
       slots
     - bench run ``test=warp_range`` (extreme supported models at 4.0
       px/cycle); row-release assertions in the warp's unit bench
   * - R2
     - A 128-pixel strip row needs 17 evaluations; at one every two cycles the
       warp reaches 3.76 px/cycle
     - high
     - Pipelined evaluator at one evaluation a cycle
     - ``test=workload`` pass-2 figure; model comparison of every output
       sample
   * - R3
     - 16 outstanding reads of 9-beat rows cover only about 340 cycles of
       latency, 2.7 px/cycle at 500 cycles
     - medium
     - 32 outstanding bursts, room reserved in the destination before a
       request
     - ``test=stress`` (600 cycles of read latency, 4.0 in both passes);
       AXI unit bench (32-burst limit)
   * - R4
     - One shared 8-beat write buffer deadlocks with luma and chroma bursts
       half full; early AW stalls the warp on every WREADY stall
     - medium
     - One buffer per stream of one 4-beat burst plus slack, AW only for a
       complete burst
     - ``test=stress`` (random AWREADY and WREADY stalls)
   * - R5
     - The plan stored partial sums instead of the four filter rows that the
       requirement places in the line store
     - medium
     - Four raw rows, five-sample column sums, four columns held and one
       taken per output, odd outputs dropped; L2 keeps 8 words of partial sums
     - ``test=odd_sizes`` (bit-exact L1 and L2 on 100x68 and 68x76);
       line-store access assertion in the pyramid
   * - R6
     - A write in the first cycle after ``hresetn`` is released is answered
       OKAY and lost; a START in the window before the core sees its reset is
       dropped
     - high
     - Each reset used directly as its domain's synchronous reset; START ends
       only on the core's acknowledge or with ERROR
     - ``test=reset_core`` and ``test=reset_fabric``
   * - R7
     - ``rst_n`` falls after an edge while RVALID and RREADY are high, and a
       beat is taken in reset
     - high
     - Every AXI valid and ready ANDed with ``rst_n`` after its flop
     - ``test=reset_core`` (no handshake while ``rst_n`` is low, clock
       stopped too)
   * - R8
     - No valid point, one point, or all points at one radius give a zero
       determinant, and the divider returns all ones
     - high
     - Minimum point count, determinant against a fraction of the diagonal
       product, parameter range check, fit-failed status, no warp after a
       failed fit
     - ``test=fit_fail``
   * - R9
     - A coarse window at the plane's border reads outside the plane
     - high
     - Every window and block address clamped to its plane
     - ``test=border``
   * - R10
     - A clock gate closes in reset and the flops behind it are never reset
     - medium
     - Every clock gate but two held open while its domain's reset is asserted. The
       sequencer's gates of the model and of the result flops (``u_model_gate`` and
       ``u_count_gate``) stay shut in reset, because those flops have no reset and keep
       a result until the ``hclk`` side has taken it
     - four-state reset check from an all-unknown start (own checks);
       ``test=fit_reset`` (reset in the middle of a fit)
   * - R11
     - ``u_ref`` returns 6 samples a cycle, so a 16-sample block row needs
       3.3 reads and a grid point about 4,050 cycles
     - high
     - 16x16 block register loaded before each search
     - ``test=workload`` prints the matching cycles per point and holds them
       to the matcher section's formula
   * - R12
     - A west-fed trunk puts the eastern leaves 105 to 135 ps behind the
       western ones
     - high
     - Balanced tree from the pin with the clock wire RC of its layer, large
       buffers, gated nets balanced, macro clock pins hung after
     - own insertion and skew script at every corner (not yet run on the
       flow's tree); sign-off ``clocks`` not run yet
   * - R13
     - 700 ps of logic with RVT flops leaves -24 ps of slack, below the ECO's
       25 ps
     - medium
     - LVT flops and clock buffers, at most 650 ps of logic and wire a stage
     - placed timing of the trial netlist (runs/); sign-off ``slack`` on
       the routed trial netlist
   * - S1
     - Blocks on sky or defocused background give a flat SAD surface; the
       minimum falls at a random offset and passes the SAD threshold, so
       wrong vectors enter the fit while the count and determinant checks pass
     - high
     - Texture sums of the reference block (horizontal and vertical neighbour
       differences) against a programmable minimum; a flat block is invalid
     - ``test=fit_fail`` (no valid point through the texture minimum);
       matcher unit bench with flat blocks
   * - S2
     - After a NoC stall, 32 one-beat reference bursts arrive back to back
       while ``u_ref`` stores 6 samples a cycle; RREADY stays high and data is
       lost
     - high
     - Clients lower their data ready when the write queue is nearly full, and
       RREADY follows through a registered skid buffer
     - AXI unit bench with bursts returned back to back; ``test=stress``
   * - S3
     - ``fba_rst_sync`` asserts asynchronously into hclk flops that are not in
       reset; an ERROR response loses a cycle or HREADYOUT hangs
     - high
     - Each reset synchronizer output passes an ``fba_sync`` in the receiving
       domain before use
     - ``test=reset_core`` (START at 32 offsets around ``rst_n``); control
       unit bench; sign-off ``crossings`` not run yet
   * - S4
     - Held tap words make the 9-cycle rule unreachable: a held word is last
       used 6 cycles after its read, leaving two cycles for the tap and the
       whole bilinear calculation
     - high
     - See the warp section: the held words are re-read so that the
       bilinear pipeline has its stages within the rule
     - row-release and word-age assertions in the warp's unit bench;
       ``test=warp_range``
   * - S5
     - A WARP job with an out-of-range model needs more source rows than the
       tile store holds, and the warp and refill wait for each other forever
     - high
     - Range and norm check in the control unit before every warp, WARP jobs
       included; RANGE_ERROR and the interrupt instead of a warp
     - ``test=warp_range`` (five WARP jobs refused with RANGE_ERROR);
       control unit bench (every range bound)

Warp access pattern and sizing
------------------------------

The area recovery of the warp changed its architecture (the section Access
pattern and sizing of the warp unit, the tap select in two levels, and the
removal of the two-pass commit), so the new warp section was reviewed the same
way before its RTL was merged: one reviewer with no part in it, given only the
requirements and that section, who built a cycle model of the planner from the
section's rules and worked the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - 256x256, s = 1, k = 1/16, t = (0, 14.95), centre (128, 128), N = 8:
       the first group needs luma rows 10 to 12 and chroma rows 5 and 6 from
       ``u_tile00``. Read as written ("the misses that do fit are booked
       anyway"), a group that waits for its rows keeps booking reads, the bank
       is read in every cycle and the refill never fills the rings
     - high
     - None needed in the RTL: a group books its reads only in a cycle in
       which its rows are present, its output beat has room and the rings are
       primed. The section now says so; only a wait for read slots or entries
       carries bookings over
     - unit bench case ``rebook`` (this model at 600 cycles of read latency)
   * - W2
     - 4096x4096, centre (4095, 4095), N = 13, s = 17/16, k = 1/16,
       t = (128, 0): strip 2 needs luma column 232 with its band ending at
       231, so 326 pixels of column 383 differ from the model; with the centre
       outside the frame a strip can need 17 beats a row
     - high
     - Release 1.1: not fixed, rows stay at most 14 beats and words beyond the
       ninth are dropped, so the store is never overrun. Release 1.2: the range
       check's band rule (interface specification, section Jobs; warp unit,
       section Band demand of a model) refuses every model whose band demand can
       pass the band, W2 among them, with RANGE_ERROR; the register map is
       unchanged
     - band sweep (``make band-sweep``; fails on release 1.1's check), the
       sequencer's unit bench on the band rule (``tests/unit/ctrl``,
       ``make``), the block-level refusal bench
       (``tests/band/run_refusal.sh``) on the RTL and on the ECO's netlist
   * - W3
     - A start pulse in mid-job at strip 0, row 100, 600 cycles of latency,
       with rows in flight and a write burst open
     - low
     - The control unit starts the warp only when no job runs (START while
       BUSY is refused, see the interface specification), so this cannot
       arise in the block. The warp still ends such a job and the unit bench
       checks it
     - unit bench ``restart``, ``restart_strip``, ``restart_one`` (second job
       with another model, bit-exact)
   * - W4
     - 4000x3000: the band start limit 16 ceil((W - 216) / 16) pulls the
       last, 32-pixel strip's band down to column 3792, so it fetches
       13-beat rows instead of 3, about 35,000 to 49,000 extra cycles in a
       12 MP pass; for W = 132 the written range is empty
     - medium
     - The band start is clamped to 0 to 16 floor((W - 1) / 16); the row end
       e already bounds the right side
     - unit bench ``narrow`` 3,033 to 2,758 cycles, ``strip_edge_wide`` 5,362
       to 4,969, ``row_word`` 9,942 to 9,255, all bit-exact
   * - W5
     - The 4.0 pixels a cycle of the section leave out the start of a job,
       which waits for 36 luma and 20 chroma rows (about 700 to 1,100 cycles
       on the 256x256 workload)
     - medium
     - The figure is defined as the testbench measures pass 2, from the first
       to the last pixel written; the section now says which window it is.
       The start of a job counts in the job's cycles and in the 12 MP
       projection
     - top-level bench pass 2 figure and projection
   * - W6
     - The two-level select has more multiplexer levels at c + 6 than the
       48-way select (a 24-way cut and a 6-way pick against 48-way)
     - medium
     - The cut uses the window's word order and start lane, known a stage
       earlier, and the bank-to-tap swap moved into the bilinear weights
     - synthesis estimate of the resampler (meets 909 ps); placed and routed
       slack of the layout
   * - W7
     - "A stream that stays in one word is read again about every five
       groups": with an empty calendar a read serves only commits c to c + 2,
       so a stream is read about every three groups, which matches the 0.56
       to 0.61 reads a bank and cycle
     - low
     - Text corrected
     - unit bench BANKS figures
   * - W8
     - One luma set (eight held words a bank) gives 16,384 cycles on the
       workload and at most 6 more cycles on the other cases in the cycle
       model, against the section's claim that twelve are needed
     - low
     - Implemented and measured: with each miss booked into its earliest allowed
       slot, one set keeps every unit bench cycle count within a few cycles
       and saves about 4,000 cells, but its commit decision missed the clock
       by 108.7 ps at the whole block's placement (939 endpoints behind the
       commit). Not taken in this release; twelve entries stay
     - ``runs/area_recovery.rst`` (placement of both variants)
   * - W9
     - The slot release delay is 13 to 16 cycles, not at least 16
     - low
     - The reference is now sampled every 16 cycles and taken as the ring
       tail at the next sample, so a slot is released 16 to 31 cycles after
       its row falls below the reference; text corrected
     - unit bench check of nine cycles from the last read of a slot to its
       refill
   * - W10
     - The termination argument still cited passes; a norm-breaking model
       (256x256, centre (0, 0), N = 6) makes 152 groups need two words in one
       entry
     - low
     - A group commits once each of its misses has been booked once; its taps
       then read what the entry holds (the output of such a model is not
       specified). Text corrected
     - unit bench ``refused_norm`` and ``refused_model`` (job ends, every
       rule holds)

Range check band rule
---------------------

Release 1.2 adds the band rule to the range check (the warp unit's section Band demand of
a model), as a metal-only change of release 1.1. The rule and its derivation were reviewed
before the RTL was merged by one reviewer with no part in it, given the requirements, the
rule, its derivation, the reference model and the sweep. The reviewer worked the cases
below numerically, with a bench of the changed sequencer on 12,510 jobs beside them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The limit of 50 columns on Dh was set from the sweep, which is evidence
       and not a bound. The model with the least spare band of all accepted
       models lies at N = 11, where the rule does not look: 1568x1704, centre
       (380, 1668), s = 17/16, k = 1/16, tx = -127.125, with 2 columns to spare
       in the reference model's measure (4 chroma pairs exactly)
     - medium
     - The derivation now bounds the strip's span per class of accepted model
       (N, b, sign of k): the greatest span is 193.7 columns at N = 11 against
       the 196 that the band leaves, so every accepted model fits with at
       least 2 columns to spare. The rule is unchanged
     - the sweep's targeted stage, which reports the least margin of an
       accepted model and must reach 0 or more
   * - B2
     - "No model with Dh below 60 needs a column past its band" is false:
       2780x3640, centre (2153, 2688), N = 12, s = 17/16, k = 1/16,
       tx = 102 has Dh = 58.6 and a margin of -1; failures are possible from
       Dh of about 55. Both such models are refused
     - low
     - The figure and the margin of a sixth are taken out; the margin is given
       as in B1
     - the sweep's targeted stage
   * - B3
     - The sweep could not tell the rule from a looser, unsafe one: with L_12
       raised to 3100 it still passed, yet that rule accepts 3344x3124, centre
       (2300, 95), N = 12, k = 0x000BFFFF, tx = 0x006DD000, past its band. Its
       t grid and centre step are multiples of 16 pixels, so the band start's
       alignment is hardly varied, and no frame of it reaches the worst class
     - medium
     - A targeted stage runs the critical geometries of each class with t in
       1/16-pixel steps and a local search over the centre, and
       ``--limits L12,L13,L14`` runs the sweep on another rule
     - ``sweep.py --limits 3100,528,132`` must fail, as ``--rule 1.1`` does
   * - B4
     - 4096x4096 with the centre 512 pixels right of the middle, N = 12 (a =
       5), k = 1/16: refused with 9 columns to spare. 7.3% of typical
       4096x4096 settings are refused beyond need, which the average over five
       frames (1.47%) hid
     - medium
     - The figures are given per frame, and the interface specification names
       the case. A limit that depends on the sign of k would accept more, but
       costs spare cells; not taken in this release and listed as a known
       limit
     - the sweep's per-frame figures
   * - B5
     - A negative k read inverted gives \|k\| - 2^-24, which rounds down, not
       up: at the W2 geometry k = +1/32 is refused and k = -1/32 accepted (19
       columns to spare). It stays safe because (b + 1)/64 >= \|k\| still holds
     - low
     - Text corrected
     - the sequencer's unit bench (k = +-0x00080000), the sweep's grid of k
   * - B6
     - The interface example of a 4000 x 3000 frame with the centre at
       (2000, 1500) gives fx = 2000, so F = 6,250,000, not 6,246,001
     - low
     - Numbers corrected
     - none needed
   * - B7
     - W2's row and the warp unit's known limits still described the band's
       miss as open
     - low
     - Both now say that such models are refused
     - none needed
   * - B8
     - None: the changed sequencer equals the reference model's rule on 12,510
       jobs, WARP and ALIGN, and norm_sum holds fx^2 + fy^2 at step 14; the
       check still takes 15 cycles
     - sound
     - none
     - the sequencer's unit bench on the band rule
   * - B9
     - None in the rule: the band computation matches the strip set-up and the
       planner's clamps, and errs on the safe side. For W2 the exact figures
       are luma column 232 against a band end of 231 and 326 pixels, and the
       chroma taps lie about one pair inside the evaluation point the model uses
     - sound
     - W2's figures corrected
     - none needed
   * - B10
     - Frames of 216 columns or fewer can never need a column past the band,
       yet a centre far outside them is refused: 64x64, centre (8191, 0),
       N = 13, k = 1/32, with 76 columns to spare
     - low
     - Not taken: a compare on WIDTH would need more spare cells. Listed as a
       known limit
     - the sweep's per-frame figures
   * - B11
     - Every WARP and ALIGN job of the test cases is still accepted, but only
       one reaches an N that the rule looks at, and none is refused by it
     - low
     - The block-level refusal bench programs W2 and checks the refusal
     - ``tests/band/run_refusal.sh``
   * - B12
     - None: of 1,647 configurations (five frames, the centre at the corners,
       edge middles, middle and outside, N from the least legal value up, nine
       values of k), all 1,491 accepted ones fit; 13 refusals were needed and
       143 were beyond need. Every centre at the middle of a frame of up to
       4096 x 4096 is accepted at every N
     - sound
     - none
     - the sequencer's unit bench (corner and edge cases)

Findings on release 1.2's patch
-------------------------------

Two findings on the metal-only patch of release 1.2 came from its sign-off record, after
the release. They are kept here with the fix that the speed grade carries.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The patch rewired 32 spare cells and routed 52 nets again, and 13 masks changed:
       M1 to M7 and the vias V1 to V6. The router took the new nets to any layer up to M7
       and moved neighbouring wires on the way, so a change of 32 gates cost a new set of
       almost every metal mask
     - medium
     - The next metal-only change confines its wires. With spares within some 20 um of
       the registers that it joins, its nets fit on M2 and M3: the patch routes in a
       scratch session in which every other net is held as special wiring, with the
       layer range set to M2 and M3, and its wires are spliced into the patched DEF. The
       masks that change are then M1 to M3 with V1 and V2, and sign-off's frozen check
       holds the rest
     - the grade's spare clusters at the control registers (integration notes, section
       Speed grade); not yet exercised by a change on the grade
   * - E2
     - The spares that the patch used stood in five clusters east of the sequencer, up
       to some 200 um from the registers that the patch joined, because the 40 um grid
       held only 24 cells a cluster and the two nearest clusters ran out of AND2, NAND2,
       NOR2 and OR2. Long wires cost the patch 8 ps of its path's slack and pushed its
       routing onto the upper layers
     - medium
     - The grade adds 24 clusters on the squares with the most control registers, each
       with a spare flop, beside the 40 um grid. The registers that release 1.2's patch
       joined lie 10 to 20 um from a cluster, with 65 to 78 spares within 50 um
     - ``scripts/spare_inventory.py`` on run 39's layout (integration notes, section
       Speed grade)

Speed grade at 1.25 GHz
-----------------------

The grade's plan was reviewed before its sign-off against the requirements and the
specification. Each case was worked through the specification's section Speed grade at
1.25 GHz and release 1.2's RTL, and timed on run 39's routed database (run 38's layout built
again) with the flow's extracted parasitics, the grade's functional and shift constraints
and an open static timer at the slow and fast corners, and with the own clock report. The
sign-off command and the power and drop analysis were not run on the grade for this review,
and every figure that rests on the SRAM abstracts is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - None: the nine-cycle rule holds at 800 ps. A tile word read in cycle t is captured
       at the end of t + 1, selected at c + 6 <= t + 7 and loaded into an output pixel at
       c + 8 <= t + 9 (warp unit, section Nine-cycle rule), and the refill overwrites a
       slot at least twelve cycles after its last address. These are counts of cycles.
       The grade runs release 1.2's RTL with the warp's stages as they are, and
       equivalence holds the final netlist to that RTL, so no step of the plan adds or
       removes a stage. The read fits its cycle with 420 ps to spare (G3), and nine cycles
       now last 7.2 ns
     - sound
     - none
     - warp unit bench (word age at every tap select, nine cycles from the last read of a
       slot to its refill); own check ``equiv_final`` on the grade's final netlist
   * - G2
     - The specification plans the SAD loop as an 18-bit add and the enable. The RTL
       splits it into an 11-bit add of the upper part, which takes the lower part's carry
       one row late, a 7-bit add of the lower part and the first-row select, and the enable
       is the clock gate ``u_cg_accumulate``. In run 39 the worst upper loop
       (``sum_high[66]`` to ``sum_high[76]``) takes 86 ps of clock-to-output, 301 ps
       through seven full-adder carries and 176 ps through six gates of sum and select,
       562 ps against the 748 ps that remain after 27 ps of uncertainty, 19 ps of setup
       and the skew, and keeps +186.6 ps. The lower loop keeps +136.0 ps and the gate's
       enable +37.9 ps. The same ripple over 18 bits would need some 17 carries (about
       730 ps) and miss, so the split is what holds the loop at 800 ps
     - low
     - The list of planned paths describes the loop as the RTL builds it. No change to the
       design
     - sign-off ``slack`` at the slow corner (passed in runs 40 and 44); matcher unit
       bench (``tests/unit/match``) for the sums
   * - G3
     - The specification plans the warp tap as macro output, parity swap and lane select
       into one register. In the RTL each read word goes straight from the macro into its
       held word, the bank-to-tap swap lives in the weights, and the window cut and pick
       run from register to register at c + 6. In run 39 the worst read (``u_tile01``)
       takes 239.8 ps of clock-to-output (218 ps with the 10% macro derate), 72.6 ps
       through the buffer that drives the bit's eight held words and 15.6 ps of wire, and
       keeps +420.3 ps (``u_tile00`` +489.4, ``u_tile10`` +465.1, ``u_tile11``
       +436.1 ps). The horizontal stage after the select (``top2`` and ``rise2``) keeps
       +29.6 ps
     - low
     - The list of planned paths describes the tap as the RTL builds it. No change to the
       design
     - sign-off ``slack`` (passed in runs 40 and 44); held-word and word-age assertions of
       the warp unit bench
   * - G4
     - None: the AXI budgets hold. Register to output leaves 800 - 450 - 27 = 323 ps
       from the mean arrival. The worst data output, ``m_axi_araddr[7]``, uses 194 ps
       (clock-to-output 77 ps, an inverter 65 ps, the output buffer 50 ps) and keeps
       +129.5 ps. The five valid and ready outputs pass their ``rst_n`` AND gate and keep
       +134.4 ps (``m_axi_arvalid``) to +167.3 ps (``m_axi_rready``). From an input,
       ``m_axi_wready`` reaches ``u_axi_wr.w_select[1]`` through ten cells in 274 ps.
       That flop's clock comes 36.8 ps before the mean and asks 22.5 ps of setup, which
       leaves 313.7 ps, so it keeps +39.7 ps. ``rst_n`` to registers keeps +43.0 ps,
       ``irq`` +92.3 ps of its 273 ps, and the port registers lie -4.7 to +12.3 ps (slow)
       and -6.2 to +7.3 ps (fast) around the mean, inside 30 ps
     - sound
     - none
     - sign-off ``slack`` and ``clocks`` (port budgets and skew at port registers, passed
       in runs 40 and 44); ``test=reset_core`` (valid and ready low in reset, clock stopped)
   * - G5
     - ``rst_n`` to the clock gates' enables. The specification gives about 170 ps, with a
       gate clock pin that leads its registers by 110 to 150 ps. The input delay counts
       from the mean arrival, and in run 39 the gate clock pins lead that mean by up to
       158.4 ps (``u_match.u_engine.u_cg_ring`` at 122.9 ps against 281.4 ps), so the
       budget is 800 - 400 - 27 - 51 - 158 = 164 ps. The path (three BUFx12f, an AND2x4
       and an INVx8, all SLVT) takes 143 ps and keeps +20.3 ps with the timer used here
       and +26.4 ps in the flow's stage report, whose reference pin for the mean differs.
       It is the grade's worst setup path. Six endpoints lie below 25 ps, all of them such
       enables, and 57 enables lie below 50 ps, closed by cell choice with the clock tree
       as it stands
     - low
     - The specification's budget becomes 164 ps with the lead measured on the layout.
       The family needs no change unless sign-off finds it short
     - sign-off ``slack`` (passed in runs 40 and 44); ``make paths`` on each layout
   * - G6
     - None: the 12 MP projection stays at 6,565,886 cycles. The grade keeps release
       1.2's RTL, so the workload gives 4.0 pixels a cycle in both passes, and no stage,
       reset flop or handshake cycle is added. At 800 ps the capture takes 5.25 ms
       (5.97 ms at 909 ps). Sign-off runs the bench at the first clock's period, so the
       grade's figures are measured at 0.8 ns
     - sound
     - none
     - ``test=workload`` and ``test=stress`` at 0.8 ns, goal
       ``bench_projected_12mp_cycles`` (sign-off ``goals``, 6,565,886 in runs 40 and 44)
   * - G7
     - The bench's read latency of 200 and 600 cycles stands for 160 and 480 ns at 800 ps,
       against 182 and 545 ns at 909 ps. The steepest supported warp model reads about
       610 cycles ahead (warp unit, section Capacity and latency), which covers 488 ns now
       against 554 ns, and the same beats a cycle are 13.6% more bandwidth (the
       workload frame's reads of about 13.5 beats every 32 cycles are about 15 GB/s at
       1.1 GHz and 17 GB/s at 1.25 GHz). With a NoC whose latency is fixed in ns,
       the warp keeps 4 pixels a cycle on the workload at 160 ns, and at 480 ns its rate
       depends on the row pitch and on where the planes lie in their 4 KB pages (the
       specification, section Throughput)
     - low
     - The integration notes give the latency and read bandwidth that the grade needs in
       ns and GB/s
     - ``test=stress`` (600 cycles) at 0.8 ns; not covered in ns
   * - G8
     - None: the crossings hold. The constraints bound each one to 800 ps. In run 39 the
       configuration words into ``u_cdc.cfg_shadow`` keep +551.5 ps, the result words into
       the register file +561.8 ps, ``rst_n`` to the fabric side's reset copy +234.6 ps of
       1,200 ps, ``hresetn`` to the core side's +174.1 ps of 1,800 ps and the reset
       synchronizers' asynchronous inputs +320.0 and +342.9 ps. The second flop of every
       ``clk`` synchronizer keeps 656.7 to 664.3 ps of setup slack, the time left for the
       first flop to settle, about 110 ps less than at 909 ps, and the ``hclk`` side keeps
       2,215.6 ps or more. The words stay still for an ``hclk`` cycle and two ``clk`` edges
       before they are taken, so the bound is tighter than the handshakes need. The edge
       counts of the interface specification (section Reset) follow from the synchronizers,
       not from the period, and hold unchanged
     - sound
     - none
     - sign-off ``crossings``; ``test=reset_core`` and ``test=reset_fabric`` (sign-off
       ``crossings`` and ``bench`` passed in runs 40 and 44)
   * - G9
     - Figures that depend on the period still give release 1.2's clock. The interface
       specification lists ``clk`` at 909 ps, and its section Reset derives the core
       reset's minimum from about 12 ns or 14 cycles and gives 32 cycles as 29 ns. At
       800 ps the need is four ``hclk`` edges and two ``clk`` edges, 11.6 ns or 15 cycles,
       and 32 cycles are 25.6 ns, still more than twice that. The integration notes give a
       mean ``clk`` arrival of 273 ps for the top to balance to, where the grade has
       281.2 ps (slow) and 187.1 ps (fast), with 293.6 and 196.6 ps of insertion and 54.9
       and 31.9 ps of skew. The 7 to 12 wait states of an idle START come from the
       control unit bench at 910 ps
     - low
     - The grade's period, reset lengths in ns and clock figures go into the interface
       specification and the integration notes beside release 1.2's
     - own clock report for the figures; ``test=reset_core`` (resets of 32 cycles at
       0.8 ns); the documents are not covered
   * - G10
     - None: scan shift holds. In mode ``shift`` (both clocks at 10 ns, every clock gate
       open) the worst hold at the fast corner is +10.96 ps (``u_pyr.held_addr[4]`` at its
       scan input), the SRAM inputs keep +16.2 ps or more and setup keeps 3,736 ps. The
       16 chains keep release 1.2's count, and a chain of some 2,600 flops loads in 26 us.
       In the functional mode the scan ports keep +149.9 ps (``scan_out[1]``) and
       +148.5 ps (a ``scan_in`` to its first flop)
     - sound
     - none
     - own check ``scan`` (shift simulation through every chain) and sign-off ``slack`` in
       mode shift, neither run on the grade yet
   * - G11
     - None: hold holds with the faster cells. At the fast corner the worst functional
       hold is +10.51 ps (``u_match.u_engine.ring[2504]``, register to register), no
       endpoint lies below 10 ps and 2,399 lie below 15 ps. The SRAM inputs keep +16.2 ps
       (``u_tile01``, ``u_tile00``, ``u_ref``) to +24.0 ps (``u_tile11``) over the macros'
       50 ps of hold, because each macro clock arrives after the registers that write it
       (``u_win1`` at 173.2 ps against 158.3 ps at its launching register), and the AXI
       inputs keep +14.6 ps. SLVT takes 12,421 of 147,986 instances (8.39%), the tree's
       buffers included, and no banned cell remains
     - sound
     - none
     - sign-off ``slack`` at the fast corner with the kit's fast extraction (+9.9 ps in
       runs 40 and 44); own checks ``vt_share`` and ``banned``
   * - G12
     - Release 1.2 took 79.8 mW on the workload at 1.1 GHz (72.5 pJ a cycle) with 1.37% of
       static drop on ``VDD``. At the same energy a cycle the grade takes 90.7 mW. The
       flow's vectorless estimate rises from 329 pJ a cycle (release 1.2's frozen
       database, 362 mW at 909 ps) to 358 pJ (run 39, 448 mW at 800 ps), 9% more for the
       larger and SLVT cells, which puts the workload near 98.7 mW. Scaled with the power,
       the drop becomes 1.56% to 1.69% (10.9 to 11.9 mV), inside 2.5%, and less in fact,
       because the macros' power in the analysis is fixed
     - low
     - Measure on the grade's final netlist with the workload's activity at 0.8 ns and
       give the figure in the integration notes. The specification sets no power limit,
       so the figure is reported and not held
     - sign-off ``power`` and ``ir`` on ``fba_1g25``: 88.6 mW, 1.81% and 1.60% (runs 40 and
       44)
   * - G13
     - The grade puts a DFFHQNx1 into every spare cluster, 54 in run 39, with its clock
       pin tied low. The own clock report takes every register clock pin as a sink and
       fails on each one without a propagated clock. On run 39 it prints a FAIL line for
       ``spare_0_9/CLK`` and the other spare flops at both corners, although insertion
       (293.6 ps slow, 196.6 ps fast), skew (54.9 and 31.9 ps) and the port registers meet
       their limits. So the own checks ``clock_slow`` and ``clock_fast`` fail, and
       ``make signoff`` cannot pass on the grade. The timer also reports 54 unclocked
       register pins
     - high
     - The clock report leaves out register clock pins held at a constant, found by
       query, and prints their count. It still fails on a register with neither a clock
       nor a tie, which a functional register with its clock net cut must show
     - own checks ``clock_slow`` and ``clock_fast``: the report now counts the 54 tied
       clock pins apart and passed at both corners on run 39's layout (run 40); sign-off
       ``clocks`` passed in run 40
   * - G14
     - A functional change that takes one of the spare flops adds a register on no scan
       chain, where the specification allows only the reset synchronizers' flops without
       scan, and a clock sink that the tree never balanced. The floorplan check already
       passes spare flops by name
     - low
     - State the exception in the specification's section Outline and spares, and have
       such a change run the own clock report and the scan check again, or make the spare
       a scan flop (SDFHx1 with SE and SI tied). The integration notes state that a used
       spare flop stands outside the chains and joins the tree at its nearest leaf
     - not covered until a change uses a spare flop
   * - G15
     - SLVT stays under 25% only as an outcome. The repair after the tree sizes whole
       cones at once, so the share moved from 28.8% (run 34, over the limit) to 9.6%,
       13.0% and 8.4% (runs 36 to 38) with small changes of the netlist or the outline,
       and a closing ECO may take SLVT too. A rebuild or an ECO can pass 25% and be seen
       only at the own check
     - medium
     - The named repair steps stop taking SLVT, or fall back to LVT, once the share would
       pass a set figure below 25% (20%, say), and the run record gives the share after
       each step
     - each named step now fails above 20% (``flow/grade/slvt.tcl``, seen to refuse run
       38's layout at a cap of 5%); own check ``vt_share`` (fails above 25%, by unit)
