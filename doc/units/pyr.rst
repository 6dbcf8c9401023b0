Pyramid builder
---------------

``fba_pyr`` turns a luma plane into its two pyramid levels. Every L1 sample is
the rounded mean of a 5x5 box of L0 samples centred on an even position, and
every L2 sample is formed the same way from L1:

.. math::

   L_1(x, y) = \mathrm{round}\Big(\tfrac{1}{25}\sum_{i,j=-2}^{2}
   L_0(c_W(2x+i),\, c_H(2y+j))\Big)

for x < W/2 and y < H/2, where c clamps a coordinate into the plane, so edge
samples are replicated. L2 applies the same formula to L1 and clamps at the L1
edges, so it replicates L1 edge samples and never forms L1 values from
replicated L0. The builder reads the reference luma into REF_L1 and REF_L2 when
``sel_ref`` is 1 at ``start``, and the capture into CAP_L1 and CAP_L2 when it is
0. The model is ``pyramid(luma)`` in ``model/fba_model/pyr.py``.

We read the frame in vertical strips, top to bottom, one quad of 4 samples a
cycle. The line store ``u_line`` keeps the last four rows of the strip as raw
samples. On every second row each column's five samples are summed, and a
window of column sums slides along the row as in Çakıcı and Şahin, "FPGA Based
Mean Image Filter Design", sections 2.1 and 2.4: the columns already summed are
held, and only the new ones are fetched for the next output. The same window
one level down gives the horizontal L2 sums, which are folded into vertical L2
partial sums that the line store also keeps.

Ports
~~~~~

==================  =====  ====================================================
port                dir    use
==================  =====  ====================================================
``start``           in     one-cycle pulse, taken only while idle
``sel_ref``         in     1: reference planes, 0: capture planes (sampled at
                           ``start``)
``done``            out    one-cycle pulse after the last L1 and L2 beats are
                           taken by the write streams
``accept``          out    luma samples taken from the input buffer this cycle
                           (0 or 4)
``rd_req_*``        out    read client 0 requests, 1 to 16 beats
``in_*``            in     input buffer (the window banks), one 256-bit beat
``l1_*``, ``l2_*``  out    write streams 0 and 1, bursts of 1 to 4 beats
==================  =====  ====================================================

Strips
~~~~~~

A strip fetches at most 256 columns and starts on a 16-sample boundary. Strip k
starts at column 240k and fetches 256 columns, except the last strip, which
starts at the 16-column boundary at or above W - 256 and so fetches 244 to 256
columns. A frame of 256 columns or fewer is one strip of W columns. Strip k
writes the L2 columns from 60k + 2 up to, but excluding, 60k + 62, and the L1
columns between twice those bounds; the first strip starts at column 0 and the
last one ends at the frame edge. The 13-column L0 footprint of every L2 column
that a strip writes lies inside the strip or is clamped at the frame edge, so
adjacent strips write disjoint samples, and a beat that two strips share is
written twice with disjoint strobes.

=====  ================================  ======================================
width  strip starts                      fetched columns
=====  ================================  ======================================
256    0                                 256
300    0, 48                             256, 252
516    0, 240, 272                       256, 256, 244
4000   0, 240, ..., 3600, 3744           256 each (17 strips)
=====  ================================  ======================================

We moved the last strip left, where the plan lets it shrink, because a strip
of fewer than about 100 columns leaves the line store too few free cycles
(see below). ``strips(width)`` in the model lists the strips.

Every strip reads its H rows and then its last row a second time. The repeated
row acts as row H, so L1 row H/2 - 1 comes from rows H - 4 to H - 1 and row
H - 1 again, exactly as the clamp asks, and is formed like every other row.

Steps and line-store schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strip row of n quads is cut into groups of 6 or 5 quads, one line-store word
each (24 samples of one row, 240 bits). The first n - 5G groups have 6 quads
and the rest 5, where G = ceil(n / 6). In the one case where n < 5G (n = 19, a
frame 76 columns wide) the last group has 4 quads and one step without input.
A 256-column row is 9 groups of 6 and 2 of 5 (64 steps).

Words 0 to 43 hold four rows, 11 words each, in slot (row mod 4). Words 44 to
51 hold the L2 partial sums. Within a group the steps use the port as follows:

=====  ================================================  ===================
step   access                                            rows
=====  ================================================  ===================
0      write the previous group's collected word         every row
1-4    read the stored rows r-4, r-3, r-2, r-1           rows r = 2, 4, ..., H
5      free (6-quad groups only)
=====  ================================================  ===================

At row 2 the rows r - 4 and r - 3 are read from the slot of row 0. Summing
stage j reads its word in the step where it takes the last quad of the previous
word, takes the first quad straight from the macro in the next cycle and holds
the word for the others, so the four stages run one step apart and each needs
one 240-bit register. A 256-column row takes 11 writes, plus 44 reads on rows
that complete an L1 row (55 of 64 cycles). The L2 fold takes 8 reads and 8
writes for every L1 row, in the cycles that the rows leave free: 9 on the
completing row and 53 on the next. So the port is busy for at most 82 of every
128 cycles, and an assertion checks that it never gets two requests in one
cycle.

Column sums and L1
~~~~~~~~~~~~~~~~~~

The four stages add the stored rows to the delayed input quad, one row a step,
to 13-bit column sums. The L1 window holds the previous quad's four column
sums, the sum of the last two columns of the quad before and the pair sums of
the previous quad. With the first column of the new quad it forms the two even
outputs of the previous quad; odd positions are never formed, since decimation
drops them. At the frame's left edge columns -2 and -1 take column 0's sum,
and at the right edge column W takes column W - 1's. A box sum is at most
25 x 1023 = 25,575 (15 bits).

Division by 25
~~~~~~~~~~~~~~

The quotient is (sum x 41943 + 2^19) >> 20, in two pipeline steps. The first
forms the product by 41 and the second multiplies it by 1023 as a shifted
difference (41943 = 41 x 1023). For every sum s from 0 to 25,575 it equals the
rounded quotient. Write s / 25 = q + f, where f is a multiple of 1/25, so either
f <= 12/25 or f >= 13/25. The multiplier differs from 2^20 / 25 by -0.04, so
s x 41943 / 2^20 = s / 25 - e with 0 <= e < 25,575 x 0.04 / 2^20 < 0.001. After
adding one half, the value lies in [q + 0.499, q + 0.98] when f <= 12/25 and in
[q + 1.019, q + 1.5] when f >= 13/25, so the floor is the rounded quotient.
With K = 19 (M = 20972) the error reaches 0.023 and 149 sums round wrongly.
``tests/unit/pyr/check_div25.py`` checks both claims over every sum.

L2
~~

The L1 pairs pass through the same window at the L1 level, giving one 13-bit
horizontal sum per quad, with the L1 edges replicated. A completing row's sums
are held in a 64 x 13-bit register row, and the fold adds them into the
partial-sum words, one word of 8 L2 columns at a time, as soon as that word's
8 sums are written. Per L2 column a word holds A, the older open L2 row, and B,
the next one (15 bits each). For L1 row m with horizontal sum h:

===================  ============  ===========  ===============
L1 row               output        new A        new B
===================  ============  ===========  ===============
m = 0                none          3h           h
m even, m > 0        A + h         B + h        h
m odd, m < M - 1     none          A + h        B + h
m = M - 1 (last)     A + 2h        (unwritten)  (unwritten)
===================  ============  ===========  ===============

where M = H / 2. The weights 3 and 2 replicate the first and last L1 rows. The
fold handles two columns a cycle, so a word takes one read, four fold cycles
and one write, and the two L2 dividers follow it. The word's 8 held sums are
copied into a register together with its partial sums and shift along with
them, so the fold adders never wait for the 64-way select of the held row.
The fold of the strip's last L1 row runs during the next strip's first two
rows, which complete nothing. In strips narrower than about 100 columns the
rows leave too few free cycles, and the steps wait at the first sum of the next
L1 row until the fold is done.

Outputs and input requests
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream packs two samples a step into a 16-sample beat with byte strobes
and hands it to an output register, so the stream may be stalled for up to 7
cycles of a full beat without stopping the steps. A burst ends with ``last``
at every 128-byte boundary and at the end of the strip's columns in the row,
so it never exceeds 4 beats or crosses 4 KB. The read requests run ahead of the
steps, one or two bursts a row (split at a 4 KB boundary), and a burst is
issued only while the beats requested and not yet taken, plus the burst, stay
within the 256 beats of the input buffer. Every burst is followed by two cycles
without a request, in which the next burst's length, its room check and its
addresses are registered, so bursts go out at most every third cycle. That is
always faster than they are used, since a strip row of up to 17 beats takes 64
steps. The room check counts the beats taken one cycle late, which only makes
it stricter.

Timing
~~~~~~

Adders whose operands arrive late are split at bit 8, with the upper 7 bits
formed for both carries. These are the four summing stages, whose stored
samples come from the macro or through the lane select, the fold adders and
the box sums, which add their three operands carry-save first. A sample's
output address is an 8-bit add on its row address, next to which the upper 24
bits plus one are kept. The row and strip addresses are prepared ahead from
the strides and plane bases, and each of their 32-bit adds takes two cycles,
low half first.

Only the states, valids and counters that are read before a job sets them are
reset. The step counters are cleared in setup, the fold's counters and flags
are set at every fold start, and every flag other than valid matters only
together with it. This keeps the core reset, which arrives late at the unit,
off the sequencer and fold logic. At the trial placement the unit's worst
slow-corner slack is -12 ps, on the reset of the fold state, and every other
path meets the 909 ps clock.

Throughput and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~~~

Without stalls the builder takes one quad every step, across rows and strips,
and ``accept`` counts the samples taken, the strip overlap and the repeated
rows included. From the first to the last accepting cycle a frame takes

.. math::

   C = (H + 1) \sum_k s(n_k), \qquad s(n) = \max(n,\ 5\lceil n/6 \rceil)

cycles, where n_k is strip k's fetched width in quads. The builder starts
accepting 4 cycles plus the read latency after ``start`` and raises ``done``
about 25 cycles after the last accept (16 flush steps, the last fold and the
last beats). ``pyramid_cycles(width, height)`` in the model gives C.

===================  ===========  ================  ==================
frame                strips       accepted pixels   cycles C
===================  ===========  ================  ==================
256 x 256            1            65,792            16,448 (4.0 a cycle)
300 x 64             2            33,020            8,255
4000 x 3000          17           13,060,352        3,265,088
===================  ===========  ================  ==================

The useful rate of the 256 x 256 frame, 65,536 frame pixels in 16,448 cycles,
is 3.98 pixels a cycle, because the last row is read twice.

Verification
~~~~~~~~~~~~

The unit testbench in ``tests/unit/pyr`` (``make``) serves read client 0 from
a memory with a fixed latency, stands in for the window banks with a plain
256-beat FIFO, stalls both write streams at random, and compares every L1 and
L2 sample and the untouched padding with the model. It also checks the request
rules, the burst rules and the accepted-pixel count, and reports the accepted
pixels per cycle.

================  ========  ======  =====  ===============
frame             latency   stall   rate   stall cycles
================  ========  ======  =====  ===============
256 x 256         200       20 %    4.0    0
256 x 256 (REF)   600       40 %    4.0    0
300 x 64          200       30 %    4.0    0
516 x 64          300       30 %    3.99   27 (write)
64 x 64           30        50 %    3.99   3 (write)
100 x 68          200       30 %    3.90   33 fold, 9 write
68 x 52 (REF)     50        30 %    3.84   25 fold, 13 write
76 x 64           100       20 %    3.71   30 fold, 2 write
================  ========  ======  =====  ===============

Write stalls show up only where a strip's columns end inside a beat, so two
beats follow each other within a few cycles; the testbench drops ``ready``
far more often than the write master's stream buffers will.
