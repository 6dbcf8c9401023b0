Block matcher
-------------

``fba_match`` finds, for every grid point of an ANALYZE job, where the
reference's 16x16 block lies in the capture. A coarse search compares the L2
block with the capture's L2 at all 1,024 offsets of -16 to 15 in x and y, and a
fine search compares the L1 block at 81 offsets of -4 to 4 around twice the
coarse vector. Each search slides the block over a window held in SRAM,
CANDIDATES horizontal offsets and one block row a cycle, and keeps the offset of
least SAD. Window loads alternate between the two window banks, so that a
window is loaded while the previous one is searched. While the matcher is idle
the same two banks serve as the pyramid's input FIFO.

Interface
~~~~~~~~~

=============================  ====  =================================================================
signal                         dir   meaning
=============================  ====  =================================================================
``start``                      in    one-cycle pulse that begins matching with the grid of ``cfg``;
                                     the matcher must be idle
``done``                       out   one-cycle pulse in the cycle after the last point is taken
``fifo_mode``                  in    the banks form the pyramid's input FIFO; matching must be idle.
                                     Lowering it empties the FIFO
``fifo_in_*``                  in    client 0 data into the FIFO (valid, ready, data)
``fifo_out_*``                 out   FIFO data to the pyramid (valid, ready, data)
``win_req_*``, ``win_data_*``  out   read client 1, capture windows
``ref_req_*``, ``ref_data_*``  out   read client 2, reference blocks
``rd_data``                    in    read data of all clients; ``rd_data_last`` is not used
``pt_valid``, ``pt_ready``     out   one grid point, held until taken
``pt_x``, ``pt_y``             out   full-resolution position 4 bx + 32, 4 by + 32
``pt_vx``, ``pt_vy``           out   vector 2 (2 cv + d), signed 8-bit
``pt_ok``                      out   the point passes the validity rule below
``pt_last``                    out   last point of the grid
=============================  ====  =================================================================

The parameter CANDIDATES (8 to 24, default 16) sets the number of horizontal
offsets compared in one cycle. It changes the size and the cycle count, never
the results.

Grid points and results
~~~~~~~~~~~~~~~~~~~~~~~

Grid point (i, j) has its reference block at bx = GRID_ORIGIN.X + i STEP_X, by
= GRID_ORIGIN.Y + j STEP_Y in L2 pixels. Points are sent in raster order, j
outer and i inner. The coarse search compares the reference L2 block at (bx,
by) with the capture L2 at (bx + cv_x, by + cv_y) for cv in [-16, 15]^2. The
fine search compares the reference L1 block at (2 bx + 8, 2 by + 8) with the
capture L1 at (2 bx + 8 + 2 cv_x + d_x, 2 by + 8 + 2 cv_y + d_y) for d in [-4,
4]^2. The SAD of a candidate is the sum of the 256 absolute differences of the
10-bit samples, at most 261,888, so 18 bits.

Every sample address is clamped to its plane, column to [0, W_p - 1] and row to
[0, H_p - 1], where the plane is W/4 x H/4 for L2 and W/2 x H/2 for L1. Windows
and blocks at the border therefore see replicated edge samples, as the pyramid
does, and a grid that reaches past the plane reads only its last row and
column. Bits 15:10 of every sample container are ignored.

When two candidates have the same SAD, the first in raster order wins, that is
the one with the smaller dy, and for equal dy the smaller dx. The engine
compares the key {SAD, dy, dx} as one number, because it does not visit the
candidates in raster order.

The texture sums of a point are taken over its reference L1 block B:

.. math::

   T_h = \sum_{r=0}^{15} \sum_{c=0}^{14} |B_{r,c+1} - B_{r,c}|, \qquad
   T_v = \sum_{r=0}^{14} \sum_{c=0}^{15} |B_{r+1,c} - B_{r,c}|

Both are below 2^18. ``pt_ok`` is 1 exactly when all of these hold:

- the fine SAD is below SAD_THRESHOLD,
- no component of cv is -16 or 15,
- no component of d is -4 or 4,
- T_h >= TEXTURE_MIN and T_v >= TEXTURE_MIN.

A vector on the edge of its range may be cut off by the range, and a block
without texture matches anywhere, so such points are sent but not used by the
fitter.

Task order and memories
~~~~~~~~~~~~~~~~~~~~~~~

Each grid point needs a coarse task C(k) and a fine task F(k), where k counts
points in raster order. The fine window depends on the coarse vector, so the
tasks run in the order C0, C1, F0, C2, F1, ..., C(n-1), F(n-2), F(n-1). Task t
uses window bank t mod 2 (``u_win0`` for even t). The window of task t is
loaded once task t - 2 has finished, which frees its bank, and by then the
coarse vector that a fine window needs is known. With a single grid point the
order is C0, F0, and F0's window also waits for C0. A search may start while
its window is still arriving. It reads a window row only after the last word
of that row is written, and its reads go ahead of the loader's writes to the
same bank.

=============  ===========  ====================================================================
instance       macro        content
=============  ===========  ====================================================================
``u_win0/1``   256 x 128    one window, 12 samples to a word and 4 words a row: a coarse window
                            of 47 rows (L2 columns bx - 16 to bx + 31, rows by - 16 to by + 30)
                            in words 0 to 187, or a fine window of 24 rows and 24 columns in
                            words 0 and 1 of each row
``u_ref``      256 x 64     six reference blocks in a ring, 6 samples to a word, packed across
                            word boundaries (1,536 samples in 256 words)
=============  ===========  ====================================================================

Block t of the task order goes into slot t mod 6 of ``u_ref``, which starts at
sample 256 (t mod 6), so slots 1, 2, 4 and 5 start inside a word. The store has
no write mask, so the loader writes the last, partly filled word of a block and
writes it again, complete, when the next block's first samples arrive. That
first write also overwrites the first samples of the following slot, so block
t is loaded only after block t - 5 has been copied out. This keeps up to four
blocks ahead of the search, which is more than the loads need.

Window and block loads
~~~~~~~~~~~~~~~~~~~~~~

Both read clients use the same loader (``fba_match_fetch``). For every row it
requests the beats that hold the clamped columns, at most 4 for a window row
and 2 for a block row, as one burst, or as two where the row crosses a 4 KB
boundary. The first row address, base + clamp(top) x stride, comes from a
12-step shift-and-add multiply. Addresses, bases and strides are counted in
beats of 32 bytes there, because their low five bits are always zero. A clamped
row is below 2048, so the first step clamps the row and the second takes its
two top bits. The carry out of the low 12 product bits is added one step late,
and the last two steps add the row base, low half first, so that no adder in
the loader is wider than 15 bits. The loader keeps the next row's address one
stride ahead in a register, and later rows take it while the row number is
inside the plane, so a new row only selects between two registers.

Returned beats wait in a two-beat queue, and ``data_ready`` is low while the
queue is full. The loader cuts each row into output words (12 samples for a
window, 16 for a block row). Let x0 be the row's first column and e run over
the beats floor(x0 / 16) to floor((x0 + L - 1) / 16) of an unclamped row of L
samples. A beat left of the plane is made of copies of sample 0 of beat 0, a
beat right of the plane of copies of the last sample, and in the plane's last
beat the lanes past the last column are replaced by it. Each real beat is
taken from the queue once it is no longer needed, and the next word is taken
from the last two beats by a shift of 0 to 15 samples. A window row of 48
samples gives 4 words, so a returned beat is written into the bank in about
one cycle.

Block rows go through a packer, which keeps up to 20 samples and writes a
6-sample word whenever it holds one.

Search engine
~~~~~~~~~~~~~

A task first copies its block from ``u_ref`` into the 16x16 block register, 43
or 44 reads (44 for slots 1 and 4). The rows are cut from the 6-sample words by
a 24-sample buffer, and a row is ready when 16, 18 or 20 samples of it are in
the buffer. A coarse task fills the window ring for its first pass during the
copy.

The ring holds 16 window rows of CANDIDATES + 15 samples. A pass covers the
offsets dx = p CANDIDATES to p CANDIDATES + CANDIDATES - 1 (window columns p
CANDIDATES onwards) and all dy. A coarse task needs ceil(32 / CANDIDATES)
passes and a fine task ceil(9 / CANDIDATES). Before a pass, 16 rows are read
from the window bank into the ring, each as the W_p words that hold the pass's
columns, and the next row goes into a 4-word row buffer.

Both the ring and the block register shift by one row a cycle, and the SAD
array compares their head rows. In a step (one dy) the block register moves on
after every compare but the last, so the block head starts each step one row
further back. The pairs are then (block row r, window row dy + r) as needed,
and window row dy reaches the head exactly when block row 0 does. In that cycle
the ring takes the buffered row dy + 16 instead of row dy, and the buffer
reads the next row. A step takes 16 compares. Rows 31 and 32 are needed one
cycle apart (dy = 15 and 16), so the second waits for its row.

For candidate k and column c the array forms t = B_c + ~W_{c+k} (11 bits) and
uses t xor ~t_10 as :math:`|B_c - W_{c+k}|` minus the carry t_10. A tree of 14
3:2 compressors in six levels reduces the 16 differences of a candidate to two
14-bit words. Each compressor's carry word has a free low bit, which takes one
of the missing carries. The last two go into the row adder and the
accumulator.

=======  ================================================================  ===========
stage    work                                                              registered
=======  ================================================================  ===========
launch   ring head and block head, both registers
1        16 differences                                                    16 x 10 + 16
2        compressor tree                                                   2 x 14 + 2
3        row sum, one 14-bit add                                           14 + 1
4        accumulator adds the row sum, or takes it on the first row        7 + 11 + 1
=======  ================================================================  ===========

The accumulator keeps the low 7 bits and the upper 11 bits of each sum apart.
The carry out of the low part goes into the upper part one row late, and the
sums output adds the last one, so no adder in the loop is wider than 11 bits.

The sums of a step are ready four cycles after its last compare. The fourth
stage only delays each task's result by one cycle, which the tasks in between
cover, so task lengths and the figures per grid point stay as below. A run's
total can move by a few cycles.

After the last row of a step the sums of all candidates are taken into a
shift register and compared with the running best two at a time, which takes
ceil(CANDIDATES / 2) cycles and ends well before the next step does.
Candidates past dx = 31 (coarse) or 8 (fine) are skipped.

A fine task also puts the copied block into the ring and runs two steps of the
block against itself before its window fill. Each ring row gets a seventeenth
sample equal to its sixteenth. In the first step candidate 1 sums
:math:`|B_{r,c} - B_{r,c+1}|` and gives T_h. In the second step the pairs are (block row r, ring
row r + 1), candidate 0 gives T_v, and the compare of row 15 with row 0 is left
out.

Cycle count
~~~~~~~~~~~

With memory that keeps up, a pass that reads W words a row and takes S steps
lasts

.. math::

   P(W, S) = 16 W + 16 S + 1 + W + [S > 16]\,W

cycles, for the ring fill (one row every W cycles, because a row goes into the
ring in the cycle after its last word lands), the compares, the wait for row 16
at the first compare and the second wait in a coarse pass. For a pass at
offset o = p CANDIDATES, W_p = floor(min(o + CANDIDATES + 14, 46) / 12) -
floor(o / 12) + 1 for a coarse task and 2 for a fine one. A coarse task copies
its block during the first fill and takes the sum of P(W_p, 32) over its
passes plus max(0, N - 16 W_0), where N is the number of block reads (44 in
slots 1 and 4, else 43). Only CANDIDATES of 8 and 9 give W_0 = 2, which makes
the copy the longer of the two. A fine task takes N + 35 plus the sum of P(2,
9) over its passes, where 35 covers the copy's last rows and the two texture
steps. One idle cycle follows every task.

Coarse tasks use slots 1, 3 and 5 in turn and fine tasks slots 2, 4 and 0, so
the mean per grid point is

==========  ================  ===========  ===============
CANDIDATES  coarse task       fine task    per grid point
==========  ================  ===========  ===============
8           2,243 or 2,244    436 or 437   2,681.7
9           2,243 or 2,244    257 or 258   2,502.7
10          2,250             257 or 258   2,509.3
11          1,719             257 or 258   1,978.3
12 to 15    1,683             257 or 258   1,942.3
16 to 21    1,134             257 or 258   1,393.3
22, 23      1,152             257 or 258   1,411.3
24          1,134             257 or 258   1,393.3
==========  ================  ===========  ===============

Only the number of coarse passes matters, so 16 gains as much as 24. A job
also spends about one read latency and 100 cycles on its first loads and its
last point. In the testbench the 3 x 3 grid took 1,410 cycles a point with
read latencies of up to 40 cycles and 1,457 with up to 200, because a coarse
window is then not complete when the fine search before it ends.
``match_cycles_per_point()`` and ``search_cycles()`` in
``model/fba_model/match.py`` give these figures, and the testbench holds every
task to them.

The throughput table's estimate of about 1,350 cycles a point at 16
candidates left out the fine task's copy and texture steps and the ring fills. The engine-bound 1,393
adds less than 0.01 M cycles over the 108 points of a 12 MP frame.

Pyramid input FIFO
~~~~~~~~~~~~~~~~~~

One cycle after ``fifo_mode`` rises, the two banks hold a FIFO of 256 beats, samples 0 to 7
of a beat in ``u_win0`` and 8 to 15 in ``u_win1``, 10 bits each. An accepted
beat waits in one register for a cycle in which the banks are not read, so
``fifo_in_ready`` is high every second cycle at most, and a beat is never lost.
The output keeps two beats in registers and reads ahead as soon as fewer than
two are held or on their way. A consumer that takes a beat in every cycle is
therefore served in every cycle while the banks hold data, and reads go before
writes. A beat accepted by an empty FIFO is offered on ``fifo_out`` four
cycles later. The read decision takes ``fifo_out_ready`` to the bank
address in the same cycle, so the pyramid must drive it from a register. Bits 15:10 of every output sample are zero. The pyramid keeps
at most 256 beats outstanding, which the banks, the input register and the
output registers always hold.

Clocks, resets and gating
~~~~~~~~~~~~~~~~~~~~~~~~~

Control state, valids and counters have synchronous resets. The block
register, the ring, the row buffer words, the four SAD stages, the scan
register and the FIFO registers are behind their own ``fba_cg`` gates, opened
by the cycles that write them. Rows at odd places of the block register and
the ring hold complemented samples. The kit's flops have only an inverting
output, so a shift between places of opposite polarity needs no inverter, and
the block has about 7,500 fewer cells for it.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of ``fba_match`` alone at the slow corner, with the block's LVT and
RVT cells, registers kept as written and the macros as black boxes, gives
(estimates, before layout):

==========  =======  =========  ===================================
CANDIDATES  cells    registers  slack estimate at 909 ps
==========  =======  =========  ===================================
8           31,898   12,107     0 ps
16          40,970   15,451     +12 ps
24          50,462   18,805     0 ps
==========  =======  =========  ===================================

Each candidate adds about 1,160 cells and 420 registers, most of them in its
16 difference units, its stage registers and 160 ring registers. Synthesis
builds every path up to the clock, so the latest paths move between the
loaders' address sums, the SAD stages and the accumulators from run to run.
The ring and block heads drive up to CANDIDATES difference units each and are
left to layout for duplication. The shifter selects of the two loaders and
the packer's place select drive about 200 multiplexers each and need buffer
trees in layout as well.

At the trial placement of the whole block with 8 candidates, the worst slack
of a matcher endpoint at the slow corner was -28 ps, on a path from the
``rst_n`` input, and -13 ps on a path that starts in the matcher.