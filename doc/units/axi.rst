AXI masters
===========

The block reaches DRAM through one AXI4 port with 256-bit data. The read master
``fba_axi_rd`` serves four read clients and the write master ``fba_axi_wr`` serves four
write streams. Both use INCR bursts of 32-byte beats (AxSIZE = 5), and the ID of every
burst is the number of its client or stream. Every AXI output comes from a flop next to
the port, and every AXI input goes into a flop after at most a few gates, because the
port budgets leave 400 ps after an input and require 450 ps before an output.

Read master
-----------

Clients and requests
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - client (ARID)
     - unit
     - typical burst
   * - 0
     - pyramid input
     - up to 16 beats
   * - 1
     - matcher windows
     - 1 to 4 beats
   * - 2
     - matcher reference blocks
     - 1 to 4 beats
   * - 3
     - warp tile refill
     - about 9 beats

A client asks for a burst with ``req_valid``, ``req_addr`` (32-byte aligned) and
``req_beats`` (1 to 16), and holds them until ``req_ready``. The burst must not cross a
4 KB boundary, and the client asks only when its destination has room for every beat
of it. ``req_ready`` is a flop, so a request is taken at the earliest in the cycle after
``req_valid`` rises. The grant is round-robin: the client after the one last taken has
the highest priority, so a client that is alone can be granted in every cycle and one
of four waits at most three grants. A granted request goes into the AR port register,
or, if that register is still waiting for ARREADY, into a pending entry behind it. A
grant is given only when the pending entry will be free in the next cycle, so a request
that is valid while its ``req_ready`` is high is always taken. The master accepts one
request a cycle while ARREADY is high.

Outstanding bursts
~~~~~~~~~~~~~~~~~~

The master counts bursts from the cycle their request is taken until their last beat
(RLAST) is taken from the port. It grants no request that would make the count exceed
32. The limit is set by the warp, whose source rows are about 9 beats long. 32 bursts of
9 beats hold 9,216 bytes, which the warp uses in about 680 cycles at its 13.5 bytes per
cycle. Short bursts cover less. A burst never crosses a 4 KB page boundary, so a row that
a boundary splits costs the warp two bursts, and at long read latencies its rate depends on
the row pitch and on where the planes lie in their pages. At 600 cycles pass 2 can fall
below 4.0 pixels a cycle there (the specification, section Throughput, gives the cases
measured). Matching asks for about 104 bursts of 1 to 4 beats per grid point, so 32 bursts in
flight allow one grid point per 650 cycles at the workload's 200 cycles of latency, well
inside the 1,350 cycles of a search, but only one per 1,950 cycles at 600 cycles of
latency. The testbench runs client 3 alone with 9-beat bursts
at a fixed latency of 600 cycles and must see at least 13.5 bytes per cycle (it sees
14.7).

Read data and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~

R goes through a skid buffer of two entries. The head entry drives ``data``,
``data_last`` and the one-hot ``data_valid``, whose set bit is the client named by RID
of that beat. A client takes the beat when its ``data_valid`` bit and its
``data_ready`` are both high. The second entry catches the beat that can arrive while
the head waits. RREADY is a flop that is high exactly when the second entry will be
empty in the next cycle. It falls in the cycle after the second entry fills, and rises
in the cycle after it empties. With ready clients the buffer passes one
beat per cycle and every beat spends one cycle in it.

A client can lower ``data_ready`` at any time, for example when its SRAM write queue is
nearly full. A beat for that client then waits at the head, and the beats behind it
wait too, whatever their client. We accept this head-of-line blocking because every
client reserves room for a whole burst before it asks for it, so the waiting beat is
always taken once the client's own write queue drains. Two rules keep it deadlock-free:

* a client must lower ``data_ready`` only for a bounded time that does not depend on
  data for another client, and
* ``data_ready`` should come from a flop or a short path, because it selects the skid
  buffer's next state and the enables of its two clock gates.

Beats of one ID return in order, as AXI requires, so each client receives its bursts
in request order. Beats of different IDs may return interleaved and in any order.

``idle`` is a flop that is 1 when, in the previous cycle, no burst was outstanding, no
request was granted and neither entry of the skid buffer held a beat. A grant counts as
busy because its request may be taken in the same cycle. The control unit ends a phase
only when this ``idle`` and the write master's are both 1, so no job ends with a read of
its own outstanding.

Write master
------------

Streams and buffers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stream (AWID)
     - data
     - peak rate
     - buffer depth (beats)
   * - 0
     - L1
     - one beat in 8 cycles on every second row, one in 16 on average
     - 4
   * - 1
     - L2
     - one beat in 16 cycles on every fourth row, one in 64 on average
     - 4
   * - 2
     - output luma
     - one beat in 4 cycles
     - 8
   * - 3
     - output chroma
     - one beat in 4 cycles on even rows
     - 8

A stream offers beats with ``wr_valid``, ``wr_addr``, ``wr_data``, ``wr_strb`` and
``wr_last``. A burst is one to four beats at consecutive addresses. It ends at the beat
with ``wr_last`` or after its fourth beat, whichever comes first, and it must not cross
a 4 KB boundary. Each stream has its own ring of 288-bit words (data and strobes) and a
queue of two burst entries that hold the burst's address and length. ``wr_ready`` is a
flop. It is high when the ring will have a free word in the next cycle and, if the next
beat opens a burst, the burst queue has a free entry. Every ring word sits behind its own
clock gate, which opens only in the cycle that writes the word, so the 7,000 buffer
flops need no hold multiplexers.

AW and W
~~~~~~~~

A burst is offered for AW only when it is complete, because AXI4 does not interleave
write data and a partial burst on W would block the other streams. The arbiter picks
one of the streams whose oldest burst is complete, by fixed priority (luma, chroma, L1,
L2), and commits it. Luma goes first because it writes on every row, while chroma has
the odd rows to catch up. With round-robin, luma still found its buffer full at depth 8
and 30% stalls (one cycle in 4 million). No stream can be starved, because every writer
makes at most one beat in 4 cycles and the write channel carries one a cycle. A commit
loads the AW port register, or the pending entry behind it while AWREADY is low, and
appends the stream and burst length to a four-entry order queue. A burst is committed only
while the pending entry is known to be free, so AWREADY drives no arbitration logic.

The W channel follows the order queue. It loads the W port register with the next beat
of the oldest committed burst whenever the register is empty or WREADY is high, so it
sends one beat per cycle while WREADY stays high, and it sets WLAST on the burst's last
beat. W data thus follow AW in order. W usually starts one cycle after its AW, but
while AWREADY is low W may run ahead of AW, which AXI4 allows.

B responses
~~~~~~~~~~~

BREADY is high from the second cycle after the reset is released. The master counts committed bursts
whose B has not returned and commits no burst while 255 are outstanding, which only
bounds the counter. ``idle`` is a flop that is 1 when every stream buffer was empty, no
beat was taken from any stream and no B was outstanding in the previous cycle. The
control unit can therefore end a phase on ``idle``, knowing that every beat it wrote has
been answered.

Buffer depth
~~~~~~~~~~~~

The buffers hold 24 words of 288 bits, about 7,000 flops, and set the size of the
write master. We chose the smallest depths that never stalled the streams in the
testbench with AWREADY and WREADY each low in a random 30% of cycles and B latency up
to 600 cycles. A stream needs at least four words, because a burst is issued only when
it is complete. L1 and L2 leave the write channel nearly idle in pass 1, so four words
are enough: after a burst closes, the next L1 beat comes 8 cycles later and the channel
has freed a word by then.

Luma and chroma are the hard case. On an even row both streams close a 4-beat burst
every 16 cycles, often in the same cycle, so the write channel carries 0.5 beats per
cycle against the 0.7 that 30% WREADY stalls leave, and one of the two bursts must wait
for the other. A stream keeps accepting while its previous burst waits only if it has
room for a second burst. The table counts the cycles in which luma or chroma found its
buffer full, over ten runs of 400,000 pass-2 cycles each, paced as in the warp (seeds
21 to 30, for example ``make SEED=21 ARGS='+paced=400000 +stall=30'``, with the depths
given as ``PARAMS='-GDEPTH_LUMA=7 -GDEPTH_CHROMA=7'`` and their own ``BUILD`` folder).

.. list-table::
   :header-rows: 1

   * - luma and chroma depth
     - stalls of AWREADY and WREADY
     - runs with a full buffer
     - full-buffer cycles in those runs
   * - 6
     - 30%
     - 9 of 10
     - 1 to 529
   * - 7
     - 30%
     - 9 of 10
     - 1 to 16
   * - 8
     - 30%
     - 0 of 10
     - none
   * - 8
     - 35%
     - 2 of 10
     - 1
   * - 8
     - 40%
     - 6 of 10
     - 2 to 10

Depth 8 keeps the warp at 4 pixels per cycle for 4 million cycles at 30% stalls, about
240 frames of 256 x 256. Its margin is small, as the rows at 35% and 40% show. The
pyramid streams did not find a full buffer at depth 4 even at 40%.

Errors
------

``error`` of either master is set by any RRESP or BRESP other than OKAY and stays set
until ``rst_n``. The read master still delivers the beat, and the write master still
counts the response, so the job completes and the control unit reports AXI_ERROR.

Reset
-----

``rst_n`` is the synchronous reset of both masters. It clears every valid, grant, count
and pointer, and with them every request, buffered beat and outstanding burst. The wide
data registers are not reset. ARVALID, RREADY, AWVALID, WVALID and BREADY are also
ANDed with ``rst_n`` after their flops, so they fall as soon as ``rst_n`` is asserted,
also with the clock stopped, and no handshake completes while it is low. Because the
outstanding counts are lost, the NoC port must be reset together with the block (it is
reset by ``rst_n``). In the first cycle after the release, RREADY, BREADY and the
request and stream readies are still low, and they rise in the second cycle.

Timing and size
---------------

Every port register has at most one gate behind it (the ``rst_n`` AND of the valids
and readies), and every AXI input reaches its flops through a few gates. The offer of
each stream to the arbiter is registered, and the word multiplexer is selected by
one-hot read pointers and a registered one-hot stream select, so neither holds a
decoder. Synthesis of each master alone, at the slow corner with a 909 ps clock and the
AXI and reset budgets of the block's constraints, gave these figures. The other unit
ports were given 200 ps of input delay and 300 ps of output delay.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
     - clock gates
     - estimated slack (ps)
   * - ``fba_axi_rd``
     - 1,460
     - 605
     - 2
     - 37
   * - ``fba_axi_wr``
     - 13,741
     - 7,623
     - 25
     - 3

The write master is more than twice the plan's figure of 6,000 cells, because its
buffers alone hold 6,912 flops and the multiplexer from the 24 words into the W
register takes about 5,000 cells. The read master is well below its 4,500. The worst
path of the read master runs from ARREADY into the pending entry (37 ps). In the write
master it runs from the W valid register through the ``rst_n`` AND to WVALID, at its
450 ps output budget (3 ps). The worst path inside the write master runs from a
stream's offer through the arbiter into the pending AW entry (25 ps).

Verification
------------

The unit testbench (``tests/unit/axi``, run with ``make``) drives both masters against
an AXI memory model with a random latency of 1 to 600 cycles per burst, random ARREADY,
AWREADY and WREADY stalls (30%), out-of-order returns across IDs with interleaved beats,
and clients with random backpressure. It checks every beat per client and per stream,
WLAST, the 32-burst read limit (and that it is reached), that no burst crosses 4 KB, that
``idle`` is never high with a beat or response pending, and the sticky errors. It asserts
``rst_n`` in mid-traffic at a random phase, once with the clock running and once with
the clock stopped, and checks that no valid or ready is high while ``rst_n`` is low. It
also runs the paced pass-1 and pass-2 streams and fails on any stall cycle. The
synthesized netlists of both masters pass the same testbench (seeds 1 to 3, with plain
flop and clock-gate models). The testbench does not model the real clients, so the
head-of-line rule and the clients' reserved room are checked only at the top level.
