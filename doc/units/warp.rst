Warp
====

The warp writes the output frame in vertical strips of 128 pixels (the last strip may be
narrower), strip by strip and top to bottom inside each strip. Every cycle it resamples
one group of four neighbouring luma pixels of a strip row and, on even rows, the two
chroma pairs that belong to them. The source rows of the strip wait in the tile store,
four single-port 256 x 128 banks that the refill fills ahead of the output through read
client 3. The planner gives every group its source positions, decides which tile words
it needs and books the bank reads, the resampler keeps the words it has read, picks the
taps and interpolates, and two packers form the output beats for write streams 2 (luma)
and 3 (chroma).

.. list-table:: submodules
   :header-rows: 1

   * - instance
     - module
     - work
   * - ``u_coord``
     - ``fba_coord``
     - model evaluations (see the coordinate generator section)
   * - ``u_plan``
     - ``fba_warp_plan``
     - evaluation order, interpolation, taps, read calendar, commit
   * - ``u_fetch``
     - ``fba_warp_fetch``
     - strip set-up, row requests, beat to word cutting, refill queues
   * - ``u_resample``
     - ``fba_warp_resample``
     - held words, tap select, bilinear interpolation
   * - ``u_pack_luma``, ``u_pack_chroma``
     - ``fba_warp_pack``
     - output beats and bursts
   * - ``u_tile00`` to ``u_tile11``
     - ``fba_sram_256x128``
     - tile bank (p, q): source rows of parity p, columns (chroma pairs) of parity q

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - signal
     - dir
     - meaning
   * - ``start``
     - in
     - one-cycle pulse, starts a warp of the whole frame with ``cfg`` and ``model``
   * - ``done``
     - out
     - one-cycle pulse once every output beat has been accepted by both streams and every
       tile read of the warp has returned
   * - ``written``
     - out
     - luma pixels passed to the luma packer in this cycle, 0 or 4
   * - ``rd_req_*``, ``rd_data_*``
     - both
     - read client 3 (tile refill)
   * - ``luma_*``
     - both
     - write stream 2, output luma
   * - ``chroma_*``
     - both
     - write stream 3, output chroma (interleaved Cb, Cr)

Every output beat is accepted some cycles after its pixels are counted in ``written``,
so the cycles from the first to the last non-zero ``written`` measure the warp itself.

Operation
---------

Groups and source positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Strip s covers output columns X0 = 128 s to X0 + w - 1 with w = min(128, W - X0). A strip
row has w/4 groups, and group g holds pixels X0 + 4g to X0 + 4g + 3. The planner asks
the coordinate generator for the points X0 + 8j (j = 0 to (w/4 - 1)/2 + 1, 17 points for
a full strip) of every row and keeps up to eight results in a queue. Group g uses the
evaluations j = g/2 and j + 1 and interpolates its four pixels at i = 4 (g mod 2) to
4 (g mod 2) + 3, as the coordinate generator section defines. Between two rows the
planner takes two new evaluations at once, so rows follow each other without a gap.

Taking evaluations from the queue involves no arithmetic, because the pop count is
known late in the cycle. Pixel n = 4 (g mod 2) + i is formed as
floor(((8 - n) E(j) + n E(j + 1)) / 8), which equals E(j) + floor(n (E(j + 1) - E(j)) / 8),
so no difference of the two evaluations is needed. Because g mod 2 is known from a
register, it only chooses the multiples of E(j) and E(j + 1) that enter the one sum of
each pixel (8 E(j) for an even group, 4 E(j) + 4 E(j + 1) for an odd one, plus
i (E(j + 1) - E(j)) formed from shifted copies).

Taps and interpolation
~~~~~~~~~~~~~~~~~~~~~~

For a luma pixel with source position (xs, ys) the planner forms x0 = xs >> 8,
fx = xs mod 256, y0 = ys >> 8 and fy = ys mod 256 (arithmetic shift, so x0 rounds down
for negative positions). The four taps are the samples at columns c0 = clamp(x0),
c1 = clamp(x0 + 1) and rows r0 = clamp(y0), r1 = clamp(y0 + 1), clamped to the source
plane (0 to W - 1, 0 to H - 1), which replicates the edges. With a = (r0, c0),
b = (r0, c1), c = (r1, c0) and d = (r1, c1)::

    top    = 256 a + (b - a) fx
    bottom = 256 c + (d - c) fx
    out    = (256 top + (bottom - top) fy + 2^15) >> 16

which equals the weighted sum (a (256 - fx) + b fx) (256 - fy) + (c (256 - fx) + d fx) fy
rounded half up, and stays within 0 to 1023. On even rows the chroma of pixels x = 2c
(the first and third pixel of the group) is computed the same way at (xs >> 1, ys >> 1),
in chroma samples, with columns clamped to 0 to W/2 - 1 and rows to 0 to H/2 - 1, once
for Cb and once for Cr. The reference model ``warp`` in ``model/fba_model/warp.py``
computes exactly this.

Tile store
~~~~~~~~~~

Each strip keeps a band of source columns that starts at a multiple of 16. A tile word
holds 12 samples of one row and one column parity, lane i (bits 10i + 9 to 10i) being
band column 24 j + q + 2 i of word j in bank (p, q). For chroma a word holds six pairs of
one pair parity, pair 12 j + q + 2 i in lanes 2i (Cb) and 2i + 1 (Cr). Bits 127 to 120 are
zero. A row slot is nine words, so a band is 216 columns (108 chroma pairs), and any 2 x 2
tap takes one sample from each bank.

.. list-table:: bank address map (every bank)
   :header-rows: 1

   * - words
     - content
   * - 0 to 161
     - 18 luma row slots of nine words, rows of the bank's parity
   * - 162 to 251
     - 10 chroma row slots of nine words
   * - 252 to 255
     - unused

Each plane and parity is a ring of slots (four rings: luma even and odd, chroma even and
odd), filled in row order across strips. So the store holds 36 luma rows and 20 chroma
rows.

Strip set-up
~~~~~~~~~~~~

Before it fetches a strip, the refill evaluates the model at eight points: (X0, 0),
(X0 + 128, 0), (xc, 0), (X0, H - 1), (X0 + 128, H - 1), (xc, H - 1), (X0, yc) and
(X0 + 128, yc), with xc = cx clamped to X0 to X0 + 128 and yc = cy clamped to 0 to H - 1.
Along a row, ys has its extreme at x = cx, and along a column xs has its extreme at
y = cy, so these points bound the strip. From them, with coordinates in pixels:

.. list-table::
   :header-rows: 1

   * - value
     - rule
   * - first row
     - floor(min ys of the first three points) - 1, clamped to 0 to H - 1
   * - last row
     - floor(max ys of points 4 to 6) + 2, clamped to 0 to H - 1
   * - first and last chroma row
     - the same from ys/2, clamped to 0 to H/2 - 1
   * - band start
     - 16 floor((floor(min xs of points 1, 4, 7) - 2) / 16), clamped to 0 to 16 floor((W - 1) / 16)
   * - beats per row
     - (e - band start) / 16 + 1, at most 14, with e = floor(max xs of points 2, 5, 8) + 2 clamped to the band start to W - 1

The planner clamps every tap to the strip's first and last rows and to the band
(band start to min(W - 1, band start + 215)). Where the band holds the strip (see
Capacity and latency) these limits lie outside every tap that the frame clamp leaves, so
they change no output. The band start only has to stay inside the frame, so a narrow last
strip fetches just the columns it needs (two beats a row for a 4-pixel strip) rather than
the last 216 columns of the frame. The
second tap row or column is the first plus one, except where the first lies below the
lower limit or on or above the upper one (then both are the limit), so the planner keeps
only the first and an edge flag. Only pixel 0 is compared with the band start, and only
pixels 0 and 3 with the strip's rows (see access pattern and sizing for why the other
pixels follow from them).

Refill
~~~~~~

The refill requests one row at a time, in order of need: chroma row c goes before luma
row r when 2c <= r + 1. A row is requested only when its ring has a released slot, so
every beat has room. A row is one burst of up to 14 beats from the band start, or two
where it would cross a 4 KB boundary. The ring of every requested row, and whether it
came in two bursts, waits in a queue of 56 entries until its beats arrive. That is
enough, because every row in flight holds a ring slot (18 + 18 + 10 + 10). The set-up
of the next strip starts only after the strip switch has taken the previous results.

Strips are set up and rows requested only while a warp runs, from ``start`` until the
planner has committed its last group. The warp's ``done`` also waits until the refill
has no request pending and no row in flight, because the next job must not meet a beat
of this one. The row counts take 13 bits for luma and 12 for chroma, one more than a
row number, since the last strip of a 4,096-row frame ends at row 4,095 (chroma 2,047).

A slot is released once the planner's reference has passed its row and at least 16 more
cycles have gone by. The refill samples the reference every 16 cycles, and a sample
becomes the ring's tail at the next sample, so the delay is 16 to 31 cycles.

Arriving beats are cut into words in groups of three (48 columns, two words per bank):
the second beat of a group completes the first word, the third beat the second. Each
beat is first split into the eight samples of each bank (even and odd columns for luma,
even and odd pairs for chroma), and the words are put together from these halves. The
last beat of a row writes the word it has begun, taking one more cycle when it has begun
two, and a tenth word is dropped.

Every bank has a refill queue of four words and takes a refill write in any cycle
without a warp read. An entry holds the 120 sample bits of a word with its bank address
and two flags. ``rd_data_ready`` is low while a queue of the row's parity is full. The
two banks of a parity take the same words in the same cycles, so they share a clock gate
and the address fields of their entries. Each queue is a shift register with the newest
word first, and each bank takes its next write from the entry that its own count points
to.

The depth of four follows from the refill rate. A row fills only the two banks of its
parity, with two words for every three beats, so while its beats stream at one a cycle
each of these banks receives 0.67 words a cycle. A bank writes only in cycles without a
read, 0.39 to 0.44 of them on average (see the bank schedule below), and the planner
can keep a bank reading for long runs: up to 12 cycles in a row in the steep case and 8
in the workload. So a queue fills while a row of its parity streams and drains while
rows of the other parity stream. A full queue holds up the read data, and the steepest
model, whose refill may ask for up to 26.25 beats in 32 cycles over a run of rows (a bound,
section Capacity and latency) from a client that delivers about 0.9 beats a cycle, has
little rate to spare. The unit testbench gives these cycle counts
for smaller queues:

.. list-table:: cycles of the unit testbench by refill queue depth
   :header-rows: 1

   * - words per bank
     - workload_600
     - steep
   * - 4
     - 16,384
     - 16,385
   * - 3
     - 16,384
     - 16,594
   * - 2
     - 16,791
     - 17,235

Four words is the smallest depth that keeps every case at its cycle count. Accepting the
first beat of a group while the queue is full (it writes no word) still leaves a depth
of three at 16,574 cycles in the steep case.

A row counts as present once both banks of its parity have written its last word. The
count of present rows of each ring is kept once, from the later bank of the parity: the
bank with more words queued, or either one when both write the same word in the same
cycle. The first group of the job waits until every requested row is present and the
next row in fetch order finds its ring full (or the strip has no rows left), so the
rings start full.

Held words and reads
~~~~~~~~~~~~~~~~~~~~

A bank cannot give every group its words from one read, because a group can need two
rows of one parity (where ys crosses a row inside the group) and two words of one row
(where the group crosses a word edge), in both planes. So every bank holds eight words
in flops, four for luma and four for chroma. Within a plane, a word goes to entry
(row bit 1, word bit 0), so the two rows and two words of a group never share an entry.

The planner runs in four stages. The first interpolates, the second clamps the taps, the
third finds the row slots of the group's rows and the column window of every bank (see
tap select below), and the fourth holds for every bank the entries that the group needs,
with their tile addresses, and commits. Every bank has a calendar of its next four read
slots, the cycles c + 1 to c + 4 after the commit cycle c. A word is reused when its entry
holds the same address and its read lies at c - 1 or later. Every other word (a miss) is
booked into a free slot of the calendar that the replacement rule below allows, and the
group commits once every miss of every bank has a slot, its rows are present and the
output queues have room. A bank takes a booked read in every slot that has one, and a
refill write otherwise, so a slot that no group takes goes to the refill.

Two rules keep the held words correct. A word read in slot t is captured at the end of
t + 1, and a group committed at c selects its taps at c + 6. So a new word may replace an
entry only when t is at least five cycles after the last commit that used the entry's
old word, because that user has then selected. If that commit was i cycles ago (i = 1
to 3), the miss can go into slot c + 5 - i at the earliest. A miss whose entry already
holds its word, which has only grown too old to reuse, can go into any slot. A bank is
ready when, for every k from 0 to 3, the misses that may not go before slot c + 1 + k
are no more than the free slots from there on. The planner keeps the last three commits
of every entry as a thermometer in flops, so each of these only asks whether at most one
to four of eight registered bits are set, and the commit waits for no count. The placement is worked out beside
the commit. The free slots are taken in order, and each takes the lowest-numbered
remaining miss that may go there. All misses share the last slot, so this places as
many as any order can, and all of them when the bank is ready. A miss that finds no
slot holds the group back. A group books reads only in a cycle in which its rows are
present, its output beat has room and the rings are primed. Once that holds, the misses
that fit are booked even if others do not, so a group with more misses than free slots
still commits a few cycles later; a group that waits for rows or output space books
nothing.
To keep the compares off the commit path, the misses of the group in the commit stage are
found a cycle ahead, from the held addresses as that cycle's bookings leave them. The
tile address alone tells a held word, because a row slot is refilled only sixteen cycles
or more after its last read (see the nine-cycle rule), long after a held word of it stops being
reused.

Only the six reads at c - 1 to c + 4 reach a group's select. Every pixel takes one tap
from each bank and only two pixels of a group carry chroma, so a group needs at most
four luma and two chroma words from one bank for any register contents, and its wait for
read slots always ends. In the supported range it needs at most five (see access pattern
and sizing), which the testbench reaches.

Tap select
~~~~~~~~~~

The resampler gets the committed group in the cycle after the commit, delays it to
c + 6 and selects the taps there in two steps. In bank (p, q) the group's luma taps lie,
in each of its rows of parity p, in a window of three consecutive samples of column
parity q that starts at the group's lowest tap column of that parity. The planner sends
that start per column parity as a sample number n in the bank's row, split as
n = 3 t + phase into a triplet t and a phase (0 to 2). The two words of one row entry
(word bit 0 clear and set) form eight triplets, and the window lies in triplet t (modulo
eight) and the first two samples of the next one. So each bank first cuts, per row entry,
its three window samples out of these five, and each pixel then picks one of six: the row
entry of its row of parity p (row bit 1) and its offset (0 to 2) in the window. Chroma
works the same way with a window of two pairs, triplets of three pairs (four to a row
entry), and offsets 0 or 1 for the two positions.

The planner computes the offsets in its third stage from the first column of each pixel,
clamps them to the window, and takes the word of every tap from the clamped offset. For
a supported model the clamp never acts. For any other register contents a pixel may get
a wrong sample (the output is then unspecified), but it only ever selects a word that
the group has booked, so every rule on reads and word age still holds. The window starts
at the band's last sample at the latest, so a tap's word never leaves its row slot.

The bilinear units take their four samples by bank, not by tap, and the weights are
turned instead (see timing of a group), so no multiplexer maps banks to taps. A bank's
port takes the planner's read when there is one, else the head of its refill queue.

.. list-table:: group record from the planner to the resampler (151 bits)
   :header-rows: 1

   * - field
     - bits
     - use
   * - even row, group index, last group, last row, last chroma row
     - 9
     - output tags, chroma valid
   * - luma window (triplet, phase) per column parity
     - 10
     - window cut
   * - row bit 1 of both row parities, per pixel
     - 8
     - row entry
   * - offset per pixel and column parity
     - 16
     - sample in the window
   * - parities of r0, r1, c0 and c1 per pixel
     - 16
     - weights
   * - fx and fy per pixel
     - 64
     - weights
   * - chroma window (triplet, phase) per column parity
     - 8
     - chroma window cut
   * - chroma row bit 1 and offsets per position
     - 8
     - chroma pair
   * - chroma parities and bit 8 of both fractions per position
     - 12
     - chroma weights (bits 7 to 1 come from the luma fractions of pixels 0 and 2)

Timing of a group
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - c
     - commit, misses booked into slots c + 1 to c + 4
   * - c + 1 to c + 4
     - tile reads
   * - c + 2 to c + 5
     - read words captured in the held words
   * - c + 6
     - tap select into the tap register
   * - c + 7
     - horizontal interpolation (top row and the row difference, one product each)
   * - c + 8
     - vertical interpolation into the output pixel register
   * - c + 9
     - pixels enter the packers, ``written`` = 4

A unit gets the sample s(p, q) of every bank (p, q). Its weight x of the odd column is
fx where c0 is even, 256 - fx where c0 is odd, and 0 or 256 (all on c0) where c1 is
clamped onto c0. The weight y of the odd row follows from fy, r0 and r1 in the same way.
The weighted sum of the four samples is then the one of the model, and::

    top  = 256 s(0,0) + (s(0,1) - s(0,0)) x
    rise = 256 (s(1,0) - s(0,0)) + ((s(1,1) - s(1,0)) - (s(0,1) - s(0,0))) x
    out  = (256 top + rise y + 2^15) >> 16

give exactly its integer with three products a unit. For example, with c0 odd and
nothing clamped, s(0,1) is a and s(0,0) is b, and 256 b + (a - b)(256 - fx) equals
a (256 - fx) + b fx. The weights are known a stage before their products, so they are
registered as radix-4 digits (-2 to 2, digit 4 being 0 or 1 because a weight can be 256),
and each product stage only selects and adds partial products.

Nine-cycle rule
~~~~~~~~~~~~~~~

From the clock edge that takes a tile address into a bank to the edge that loads an
output pixel using that word, at most nine cycles pass. A word read in cycle t (address
taken at the end of t) serves groups committed up to c = t + 1, whose taps are selected
at c + 6 <= t + 7 and whose pixels are loaded at the end of c + 8 <= t + 9. The testbench
checks at every tap select that the word's read is at most seven cycles old.

A row slot is released as follows. Every ring has a reference row, the oldest row that a
group may still ask for. When the first group of an output row commits, the references
may move up to the row of the smallest ys among the previous row's evaluations (ys/2 for
chroma) and no further than the strip's last row. An interpolated position never lies
below the smaller of its two evaluations, so no later tap row lies below that. At the
first group of a strip they move to the strip's first rows. A reference moves one row a
cycle while its row plus two is at most the target. Each ring holds rows of one parity, so
the planner registers the limit (target - parity) / 2 when the target changes and compares
it with the reference's 11-bit row index, which holds at the last rows of a 4,096-row
frame, where the sum would pass 4,095. No group committed at or
after that moment needs a row below the reference, and every earlier group has booked
its reads, which take place at most four cycles after its commit. The refill may refill a
slot only after its row has fallen below the reference, and sees the reference through
a delay of 16 to 31 cycles (sampled every 16 cycles and taken as the ring's tail at the
next sample). So a slot is overwritten at least twelve cycles after the last address
into it. The testbench
checks that every read hits a slot whose row is written and not released, and that
every refill write comes at least nine cycles after the last read of its slot.

Output
~~~~~~

Each packer collects four groups (16 samples) into a beat, queues up to five beats and
sends the oldest from an output register. A beat's address is the plane base plus row
times ``stride_y`` plus 2 X0 plus 32 times the beat number. The last beat of a strip row
is partial when w is not a multiple of 16, and its strobes cover only the groups it
holds (8 bytes each). A burst ends after four beats, at the row end of the strip, or
before a 4 KB boundary. The chroma packer takes only even rows, and its row count
advances once per chroma row.

The planner reserves a beat when it commits the first group of that beat, and gets the
reservation back when the beat moves to the output register. A beat is reserved about
twelve cycles before it can leave the queue, three beats at one beat in four cycles, and
the other two ride out short write stalls. With four, random write stalls of 20% cost up
to 0.002 pixels a cycle. The reservations cover the beat being put together as well as
the complete ones, so five entries hold every beat from the newest group to the oldest
complete beat. The queue needs all five, because after a write stall longer than the
pipeline every reserved beat is complete and waiting.

A queue entry holds the 16 samples of 10 bits, the beat address in beats, three group
flags (the first group is always present) and the burst end. The output register widens
the samples to 16-bit containers with bits 15 to 10 zero and forms the strobes from the
flags. The queue is a shift register with the newest beat first. The first group of a
beat moves every beat one place on and starts the newest entry, groups 1 to 3 are
written into that entry, and a beat moves to the output register from the entry that
the count of queued beats points to. Each of these writes has its own clock gate (the
shift, groups 1 to 3 and the output register), so no register needs a hold path. A
partial beat also writes its last group in the place of group 3, so the lanes without
strobes carry the same samples as in release 1.0.

The refill and the packers were reduced in area with unchanged ports. In every unit
testbench case every read request, tile bank write and output beat is the same as in
release 1.0, and so is every cycle count. Release 1.0 did not finish frames wider than
256 pixels, because it began a strip's set-up before the switch had taken the previous
results, and it counted the beats of a row from the band start before rounding, which
could leave the last source columns of an interior strip unloaded. Both now follow the
strip set-up rules. The figures below are synthesis estimates under the conditions of the
table in the verification section.

.. list-table:: synthesis estimate of the refill and the packers (909 ps)
   :header-rows: 1

   * - module
     - release 1.0 cells
     - release 1.0 registers
     - cells
     - registers
     - clock gates
   * - ``fba_warp_fetch``
     - 14,356
     - 3,279
     - 10,254
     - 2,925
     - 5 (1 before)
   * - ``fba_warp_pack`` (each of two)
     - 4,823 and 4,928
     - 1,332
     - 3,109
     - 1,207
     - 5 (1 before)

Reset
~~~~~

The unit takes ``rst_n`` through one flop of its own and resets every flop and clock
gate from that copy, so it enters and leaves reset one cycle after the port. The reset
port arrives late in the cycle and would otherwise carry its own fanout tree into every
control register. The read and write masters still drop their AXI valids at once, and a
job can start only through the register crossing, several cycles after the release, so
nothing outside the unit sees the extra cycle.

Special cases
-------------

A model outside the supported range cannot reach the warp through a normal job, but the
warp must end whatever its registers hold. The coordinate generator limits the model to
the supported range, taps are clamped to the strip's rows and band, and a tap row more
than 17 slots past a ring's reference is taken from the last of those slots. A group
therefore only ever waits for a row that the refill has been asked to fetch, and the
refill only waits for slots that the planner will release. A group waits for read slots
only until each of its misses has been booked once, which ends because no group needs
more than six words from one bank (four luma and two chroma words, with one pixel's taps
in each bank), and because no commit uses an entry while the group waits, so after three
cycles every miss may take any free slot. Two of its words may need one entry in a model
that breaks the norm rule; the group then commits with the word booked last, and its
taps read what the entry holds. So every job finishes. For such a model (and for a norm
that breaks the norm rule) the output is not specified.

A strip of 32 pixels or fewer runs below four pixels a cycle (about 3.3 at 32), because
its rows pass faster than the refill can fetch them. The last strip of a 4000-pixel row
is one of these. A 4-pixel last strip (132-pixel frame) runs at about 3 pixels a cycle
over the frame.

Capacity and latency
--------------------

The band holds 216 columns. A strip row spans at most 127 (s + \|k\| (3 dx^2 + dy^2)/4^N)
+ 2 <= 161 source columns, because the slope of xs is at most 17/16 + 3/16. Along the
strip's left edge xs changes over the frame by at most
D = \|k\| \|dx0\| (max dy^2 - min dy^2) / 4^N. With 15 columns lost to the alignment of the
band start and two of margin on each side, every strip fits when D <= 36 columns. That
holds for every frame with the optical centre at the frame centre, up to 4096 x 4096
(D <= 32), and for a 4000 x 3000 capture (D <= 17). An optical centre far from the middle
of a large frame can exceed it (4096 x 4096 with the centre at a corner gives D = 64).
Such models are refused by the range check's band rule (next section), so a tap is
clamped to the band only in a model that bypasses the control unit.

Band demand of a model
~~~~~~~~~~~~~~~~~~~~~~

A strip's band starts at bs = 16 floor((floor(min xs) - 2) / 16), clamped to 0 to
16 floor((W - 1) / 16), and ends at bs + 215. Its luma taps reach column
floor(max xs) + 1 and its chroma taps pair floor(max xs / 2) + 1, both clamped to the
frame, and the chroma band ends at pair bs/2 + 107. Along a row xs rises (its slope is at
least 0.75), and down a column xs moves by k dx (dy^2 - min dy^2) / 4^N, so the least xs of
a strip is taken at its first evaluation point and the greatest at its last one, each on
row 0, row H - 1 or the centre's row. The strip fits when both taps stay inside the band.
``model/fba_model/band.py`` computes this margin for each strip from those six evaluations,
exactly as the coordinate generator evaluates them, so it is at most one interpolation
step pessimistic at the last pixel of a strip.

The margin is lost to the row span (up to 160 columns), the alignment of the band start
(up to 15) and D. With fx and fy the farthest distances from the centre (as in the norm
rule) and F = fx^2 + fy^2 < 4^N, the product fx fy^2 is at most 2 / (3 sqrt 3) F^(3/2)
(the greatest x y^2 on a circle of radius sqrt F), so

    D <= Dh = 2 / (3 sqrt 3) \|k\| F^(3/2) / 4^N = 0.385 \|k\| r^3 2^N, with r^2 = F / 4^N < 1

Dh bounds D alone. The design review of the band rule (finding B1) bounds the whole span
of a strip for each class of accepted model, with s = 17/16, either sign of k, the near row
at dy = 0 and the far one at fy. The band leaves 196 columns of span after the alignment of
its start, the two columns of margin and the chroma end, and the greatest span of an
accepted model is 193.7 columns:

.. list-table:: greatest strip span of the accepted models (design review, finding B1)
   :header-rows: 1

   * - N
     - class
     - span (columns)
   * - 10 or less
     - all
     - 169.1
   * - 11
     - every \|k\| up to 1/16
     - 193.7
   * - 12
     - b = 3 with a up to 4, b = 2 with a up to 5, b up to 1
     - 189.9, 188.7, 189.5
   * - 13
     - b of 2 or 3 with a up to 2, b = 1 with a up to 4, b = 0
     - 184.4, 187.3, 187.4
   * - 14
     - b of 2 or 3 with a up to 1, b = 1 with a up to 2, b = 0
     - 187.4, 182.8, 171.9
   * - 15
     - all
     - 171.9

So every accepted model fits with at least 2 columns to spare. The binding class is N = 11,
where the rule does not look, and the sweep's targeted stage reaches exactly that margin
(1568 x 1704 with the centre at (380, 1668), s = 17/16, k = 1/16, tx = -127.125). Models
that need a column past the band occur from a Dh of about 55 up, and the range check
refuses every model whose Dh, with r^2 and \|k\| rounded up to the next step, reaches 50
columns:

* a = floor(8 F / 4^N), the three bits of F below bit 2N, so r^2 <= (a + 1) / 8,
* b = floor(64 \|k\|), the two bits of \|k\| below 1/16 (b = 3 for \|k\| = 1/16), so
  \|k\| <= (b + 1) / 64. A negative k is read inverted, which gives \|k\| - 2^-24, so at
  the exact value of a step (k = -1/32, say) b is one lower. That stays safe, because
  (b + 1) / 64 >= \|k\| still holds,
* refused where (b + 1)^2 (a + 1)^3 >= L_N, with L_12 = 2110, L_13 = 528 and L_14 = 132.

For N of 11 or less Dh stays below 0.385 x 2^11 / 16 = 49.3, and for N = 15 F < 2^27 =
4^15 / 8 keeps Dh below 35, so only N = 12, 13 and 14 are looked at. That leaves this
table, in which a refused entry needs the given a or more:

.. list-table:: band rule, least a that is refused
   :header-rows: 1

   * - b (\|k\| up to)
     - N = 12
     - N = 13
     - N = 14
   * - 3 (1/16)
     - 5
     - 3
     - 2
   * - 2 (3/64)
     - 6
     - 3
     - 2
   * - 1 (1/32)
     - never
     - 5
     - 3
   * - 0 (1/64)
     - never
     - never
     - never

The rule refuses more than it must, because it takes fx fy^2 at its largest for the given F
and rounds r^2 and \|k\| up. Every model whose centre lies at the middle of a frame of up
to 4096 x 4096 is accepted at every N (a is at most 4 at N = 12 and at most 1 above).
The sweep's figures, on two million models of each kind over the five frame sizes of the
sweep (64 x 64, 132 x 132, 256 x 256, 4000 x 3000 and 4096 x 4096, 400,000 models each):

.. list-table:: models refused by the band rule although they fit
   :header-rows: 1

   * - sample
     - need a column past the band
     - refused although they fit
   * - uniform: centre anywhere CENTER allows, N from the least legal value to 15, s, k and t uniform
     - 0.67%
     - 17.07% (16.6% to 17.3% in each frame)
   * - typical: centre within W/8 and H/8 of the middle, the least N or one more
     - 0
     - 1.47%, all of them on the 4096 x 4096 frame (7.34% of its models)

In the uniform sample most of the models refused beyond need have their centre outside
the frame, where the farthest distances overstate the change of dy^2 over the frame. Frames
of 216 columns or fewer, which can never need a column past the band, are refused too with
such a centre (design review B10). In the typical settings they all lie on the 4096 x 4096
frame at N = 12, with the centre more than about 400 pixels off the middle and \|k\| of
3/64 or more (B4): a centre at (2560, 2048) and k = 1/16 is refused with 9 columns to spare.
A larger N does not help there, because k must then be four times larger. A limit that
depends on the sign of k, or no rule for frames of 216 columns or fewer, would accept more,
but costs spare cells, so neither is in this release.

Across a strip row ys changes by at most 128 \|dys/dx\| <= 128 \|k\| = 8 rows, so a row of
output needs at most 10 luma and 6 chroma source rows, and the reference lags one output
row behind. The rest of the rings (about 24 luma rows of 36, and 12 chroma rows of 20,
which are 24 luma rows) is read ahead. At the steepest supported model, 1.25 source rows
a 32-cycle output row, this covers about 610 cycles of read latency, and about 770
cycles at s = 1. The next strip's first rows take the slots of the current strip's
released rows, and are requested more than 600 cycles before the strip ends.

A row costs at most 14 beats, so over a run of output rows within a strip the steepest
model asks for at most 1.875 rows of 14 beats, 26.25 beats in 32 cycles. That is a bound. Over a frame the warp reads
each source row once a strip, at most H luma and H/2 chroma rows, and the rates that the
port shows are given in the integration notes, section Read latency and bandwidth.

Access pattern and sizing
-------------------------

The held words and the tap select are sized from the access pattern that the supported
model range allows. The control unit admits \|s - 1\| <= 1/16, \|k\| <= 1/16,
\|t_x\|, \|t_y\| <= 128 pixels and a norm with rho^2 = (dx^2 + dy^2) / 4^N < 1 over the
whole frame. From one output pixel to the next along a row the source position moves by

    dxs/dx = s + k (3 dx^2 + dy^2) / 4^N, between 15/16 - 3/16 = 0.75 and 17/16 + 3/16 = 1.25 pixels

    dys/dx = 2 k dx dy / 4^N, at most \|k\| = 1/16 of a row

at both ends of the range. The four positions of a group are interpolated linearly
between two evaluations eight pixels apart, so xs rises and ys is monotone across the
group's pixels.

Columns. The four luma pixels of a group span at most 3 x 1.25 = 3.75 source columns, so
c0 of the last pixel is at most c0 of the first plus 4, and every tap of the group lies in
the six columns c0 to c0 + 5 of the first pixel, three of each parity. A word holds twelve
columns of one parity, so these three lie in one word or cross one word edge. The two
chroma positions (pixels 0 and 2) are at most 2.5 luma pixels or 1.25 pairs apart, so
their taps lie in four consecutive pairs, two of each parity, in one six-pair word or
across one edge. The lowest tap column of parity q is therefore c0 or c0 + 1 of the first
pixel, whichever has parity q, and the planner takes the window start from there.

Rows. ys changes by at most 3/16 of a row across a group, so r0 changes at most once and
the taps lie in three consecutive rows, at most two of each parity. Chroma rows move at
half that rate.

The planner works from these bounds. Pixels 1 and 2 lie in the row of pixel 0 or of
pixel 3, whichever has the same row bit 0, and pixel 2 in the chroma row of one of them,
so only pixels 0 and 3 are clamped to the strip's rows. Every pixel's column is that of
pixel 0 plus the difference d (0 to 4) of their low three column bits, so only pixel 0
is compared with the band start, and each pixel compares its distance from the band start
(held to -8 to 255) plus d with the band width. The third stage takes the lower of the
first tap rows of pixels 0 and 3 as the group's row R, keeps each tap row as a step of
0 to 2 from R, and finds the row slot and sequence number once per ring for the ring's
first row at or above R and the row after it. The ring of parity p holds R and R + 2 (or
only R + 1), which differ in row bit 1, and the taps of column parity q lie in the
window's first word or the next, which differ in word bit 0. So each of a bank's entries
names one row slot and one word, and its address is formed once per entry, not per
tap. The presence check asks each ring for the rows of those two that the taps use.

For other register contents the bounds need not hold, and the planner keeps its rules
instead of its output. A pixel's column difference is taken modulo 8 (pairs modulo 4)
and stays in the band, a pixel's first tap row is moved to R or R + 1 by its row
parity, and its second tap row onto the first where it would pass the strip's last row.
So every tap row is one that the refill fetches, and every word a pixel selects is one
that the group books.

Words per bank. Bank (p, q) gives every pixel its tap of row parity p and column parity q.
Taken in pixel order, that tap's row changes at most once and its word at most once, both
in one direction, so the taps of one bank visit at most three (row, word) pairs: a group
needs at most three luma words from one bank. The two chroma positions need at most two,
so a group needs at most five words from one bank, a figure that the steep, shallow and
workload cases of the testbench reach.

.. list-table:: access figures of one bank
   :header-rows: 1

   * - figure
     - luma
     - chroma
     - reason
   * - taps per group
     - 4 (one per pixel)
     - 4 (Cb and Cr at two positions, even rows only)
     - one bilinear tap per bank and pixel
   * - columns of the bank's parity per group
     - at most 3
     - at most 2 pairs
     - slope at most 1.25
   * - rows of the bank's parity per group
     - at most 2
     - at most 2
     - dys/dx at most 1/16
   * - words per group
     - at most 3
     - at most 2
     - one row change and one word change
   * - groups served by one word of one row
     - 4.8 to 8
     - 4.8 to 8
     - 24 columns at 5 to 3 columns a group
   * - read slots booked ahead of a commit
     - 4 (c + 1 to c + 4)
     - shared with luma
     - select at c + 6, nine-cycle rule
   * - time a read word serves
     - captured at t + 1, last select at t + 7
     - the same
     - nine-cycle rule

Hold time. A word read in cycle t is captured at the end of t + 1. It may serve only
groups committed up to c = t + 1, whose taps are selected at c + 6 <= t + 7 and whose
pixels are loaded at c + 8 <= t + 9. So a held word is live for at most six cycles after
its capture. With an empty calendar a group books its miss into slot c + 1, and that read
serves only the commits c to c + 2, so a stream that stays in one word is read again
about every three groups, which fits the 0.56 to 0.61 reads a bank and cycle below.

Entries. A group needs at most three luma words of one bank, whose rows differ by two
and whose words differ by one. With the entry given by (row bit 1, word bit 0) the words
of a group never share an entry, and placing a word needs no compare. Three entries would
need an allocator, and a group that moves to a new word while a recent group still uses
the third entry would have to wait.

The first group of an output row reads words at the band start while the last groups of
the row before still select from theirs, often from the same entries. One set of four
luma entries still suffices, because of the replacement rule and the last read slot. If
the entry's last user was committed at c - 1, it selects at c + 5, and a read booked at c
into slot c + 4 is captured at the end of c + 5, by the same edge that loads that user's
taps, so the user still selects the old word. So the first group of the row books such a
miss into slot c + 4 (c + 3 or c + 2 where the last user committed two or three cycles
earlier) and commits on time. It waits when two of its misses in one bank can only take
slot c + 4, or when the slots it may take are booked, and one cycle later the earliest
slot of every such miss has moved up by one. The slots that a late read passes over stay
free for the next groups. In the unit testbench one set costs cycles only in the
row_word case (9,277 against 9,255 with a second luma set by output row parity), and every
case with an exact count keeps it, among them the workload and stress cases at 16,384.

Chroma is read on even rows only and keeps its own four entries. It cannot share the luma
entries, because a group on an even row can need three luma and two chroma words from one
bank (five in the steep, shallow, workload and stress cases), more than four entries hold.
So every bank keeps eight words.

Tap select. Because the taps of one bank lie in one window of three samples (two chroma
pairs) per row, the select cuts the window once per bank and row entry and lets each
pixel choose among six samples (each chroma position among four pairs), instead of a
choice among 48 lanes per pixel and bank. The window is cut from the five samples (four
pairs) of a triplet and the start of the next one. Counted in two-input multiplexers per
sample bit, that cut costs about the same for blocks of three, four or six samples and
less than a full rotation of the 24 samples.

Bank schedule for the extreme models
------------------------------------

Every group needs, per bank and plane, one or two words of one row, and two rows of one
parity where ys crosses a row inside the group (three-row groups). We call the words of
one row and plane in one bank a stream. A word covers 24 source columns, so a stream
moves to a new word every 24 / 5 groups at the steepest slope (1.25) and every 8 groups
at the shallowest (0.75). A read serves only the groups committed from its booking up to
one cycle after it, so a stream that stays in one word is read again about every five
groups. A bank serves one luma stream (two in a three-row group) and, on even rows, one
chroma stream, which gives about 0.4 reads a cycle, more at word and row crossings. The
first group of a row books up to four words, behind which the next groups mostly reuse.
The refill takes the remaining cycles. Pixels a cycle are counted from the first to the last pixel written, as in the
testbench's pass 2 figure; the start of a job, which waits for the rings to fill (about
700 to 1,100 cycles on the workload), counts in the job's cycles and in the 12 MP
projection, not in this figure. The figures below are averages over the frame,
per bank and cycle, measured in the unit testbench (256 x 256, read latency up to 600
cycles, 20% stalls on both write streams). For the steep model that is 36,700 reads and
10,900 refill writes over the four banks in 16,385 cycles.

.. list-table::
   :header-rows: 1

   * - case
     - model
     - reads
     - refill writes
     - pixels a cycle
   * - workload
     - s = 1 + 1/50, k = 1/40, t = (1.6, -0.9), centre in the middle
     - 0.58
     - 0.17
     - 4.0000
   * - steep
     - s = 17/16, k = 1/16, t = 0, centre (0, 0), N = 9
     - 0.56
     - 0.17
     - 3.9998
   * - shallow
     - s = 15/16, k = -1/16, t = 0, centre (255, 255), N = 9
     - 0.61
     - 0.15
     - 3.9988
   * - stress
     - s = 15/16, k = 1/16, t = (128, 128), centre in the middle
     - 0.32
     - 0.09
     - 4.0000

The most words that one group took from one bank in these cases is five. In the steep and shallow cases one to
four groups in the frame find no free slot for a miss, or an entry still in use, and wait
a cycle, and in the shallow case one group waits once for output space.

Verification
------------

The unit testbench (``tests/unit/warp``, ``make`` there) runs the warp alone with a
behavioural memory on read client 3 (random latency up to the case's limit, random gaps
between beats, requests in order) and write sinks with random stalls. It checks every
request and burst rule, compares every output sample with the reference model, and
asserts the nine-cycle rule (word age at every tap select, live slots at every read, nine
cycles from the last read of a slot to its refill). At every tap select it also checks
that each entry the group needs holds exactly the tile word that the group booked or
reused, so that no entry is overwritten before its last user has selected. Every case
also checks that each burst ends exactly where the output rules say and that W x H luma
pixels are written, and holds the cycles from the first to the last written group to a
count taken from the RTL of release 1.0. The count is exact where the unit keeps four
pixels a cycle and an upper bound where read latency and stalls cost cycles. The workload must take exactly 16,384
cycles (4.0000 pixels a cycle).

The sizing of the tile store rests on a few access situations, so the test counts them
for every case from the reference model's positions and the tile layout, and a case fails
when the situation it is meant for never occurs. The counts are the groups that need three
luma words from one bank, the groups whose taps change row and cross a word edge (in luma,
and in both planes at once), the chroma groups that need two words from one bank, and the
groups inside the source whose four positions span at least 3.7 or at most 2.3 columns.
The steepest slope that a frame of 64 rows allows is 1.237 at N = 8 (dx = 247), because a
slope of 1.25 needs dx close to 2^N. The cases that reach 1.246 take frames of 508 pixels
(see below).

.. list-table:: cases of the unit test
   :header-rows: 1
   :widths: 14 30 26 16 14

   * - case
     - frame and model
     - reaches
     - groups with 3 luma words, row and word change (luma, both planes), 2 chroma words
     - cycles
   * - ``identity``, ``shift``
     - 128 x 64, s = 1, shift 0 and (3.3, -2.7)
     - chroma windows at a word edge
     - 0, 0, 0, 160
     - 2,048
   * - ``zoom_in``, ``zoom_out``
     - 256 x 64, s = 1 +- 1/16, k = +-1/16, shifts of 128
     - clamping at the frame edges
     - 0, 0, 0, 165 and 128
     - 4,096
   * - ``corner``
     - 256 x 64, centre (0, 0), N = 9
     - three luma words
     - 4, 4, 1, 294
     - 4,096
   * - ``narrow``
     - 132 x 68, 4-pixel last strip, latency 300
     - narrow strip
     - 2, 2, 0, 173
     - at most 3,047
   * - ``workload``, ``workload_600``
     - 256 x 256, workload model, latency 200 and 600
     - throughput
     - 12, 19, 3, 1,301
     - 16,384
   * - ``steep``, ``shallow``
     - 256 x 256, the models of the bank schedule
     - three luma words
     - 38, 44, 9, 1,301 and 41, 57, 6, 1,352
     - at most 16,385 and 16,388
   * - ``refused_model``, ``refused_norm``
     - 256 x 64, registers that the control unit refuses
     - the job ends, samples not compared
     -
     - 4,096
   * - ``stress``
     - 256 x 256, s = 15/16, k = 1/16, shifts of 128
     - three luma words
     - 14, 18, 3, 691
     - 16,384
   * - ``restart``
     - 256 x 64, start in the last rows with a luma burst open
     - restart in a burst
     - 1, 1, 1, 291
     - 4,096
   * - ``slope_high``
     - 248 x 64, s = 17/16, k = 1/16, centre (0, 0), N = 8
     - slope 1.237, 110 groups spanning 3.7 columns or more
     - 13, 16, 4, 293
     - 3,968
   * - ``slope_low``
     - 248 x 64, s = 15/16, k = -1/16, centre (0, 0), N = 8
     - slope 0.763, 94 groups spanning 2.3 columns or less
     - 11, 12, 0, 267
     - 3,968
   * - ``row_word``
     - 180 x 180, s = 17/16, k = 1/16, centre (0, 0), N = 8
     - row and word change in both planes
     - 44, 54, 8, 661
     - at most 10,034
   * - ``chroma_edge``
     - 244 x 64, second strip of 116 pixels
     - chroma windows at a word edge, up to the band's last word
     - 0, 0, 0, 284
     - 3,904
   * - ``strip_edge``
     - 132 x 64, 4-pixel last strip, latency 600, 20% stalls
     - strip change and narrow strip competing for the refill
     - 0, 1, 0, 162
     - at most 3,026
   * - ``restart_strip``
     - 256 x 64, start in the first rows of the second strip
     - restart with the rings full
     - 1, 1, 1, 291
     - 4,096
   * - ``far_centre``
     - 256 x 64, centre (4200, 0), N = 13
     - dx^2 of 2^24 and more
     - 0, 1, 0, 315
     - 4,096
   * - ``top_curve``
     - 256 x 220, centre (127, 219), k = 1/16, N = 8
     - top rows that curve by 3.4 rows across the strip set-up points
     - 86, 114, 19, 1,178
     - at most 14,081
   * - ``page_rows``
     - 128 x 64, rows 4,064 bytes apart
     - 14 rows requested in two bursts, one after another
     - 0, 0, 0, 160
     - 2,048
   * - ``restart_one``
     - 128 x 64, start in the last rows of a one-strip frame
     - restart with one strip description used
     - 0, 0, 0, 129
     - 2,048

A restart runs the model shifted by (24, 6) pixels, so any state that start fails to clear
shows in the output. Five more cases reach frames wider than two strips:
``slope_high_wide`` and ``slope_low_wide`` (508 x 64, N = 9, slopes 1.246 and 0.754),
``strip_edge_wide`` (260 x 64), ``wide_4000`` and ``wide_4096`` (32 strips, bands that start
past column 3,888), and ``band_offset`` (``slope_low`` shifted by two pixels less) has a
band start that rounds down past a 16-column edge. In release 1.0 the first three never
ended, because the refill started the set-up of the third strip before the second strip's
description was held, ``band_offset`` and ``slope_high_wide`` read zeros at the right edge
of a strip, because a row was counted from the band column before rounding and fetched one
beat short, and the widest frames were wrong in their last strip, because the band end
wrapped past 4095. All of them now pass.

A second testbench (``tb_warp_unit.sv``) serves the sign-off command's function checks of
the warp alone (``signoff/warp_unit.toml``, ``make mutants`` in ``tests/unit/warp``). It
sees only the ports, forms the capture from a hash of the position, and compares every
output beat, its strobes and its burst with the planes in ``tests/cases/warp_unit``, which
``gen_unit_cases.py`` writes with the reference model. Each run also holds the cycles from
the first to the last written group to the count that the RTL gives with the testbench's
fixed seed, so a fault that costs one cycle fails it. The runs that start one job with a
model inside the range also count the requested beats and compare them with the strip
set-up rule above. A run can hold several cases one after another, each from its own
reset. Its twelve runs (workload, identity with rows 4,064 bytes apart followed by
``late_three``, the two slopes followed by ``late_two`` and ``late_in_range``,
``row_word`` followed by ``late_in_range_high``,
``chroma_edge``, ``strip_edge``, a restart in a one-strip frame, ``restart_strip``,
refused registers that put every tap above the first row, ``far_centre`` followed by
``late_three_high``, and ``top_curve`` followed by ``chroma_behind``) take a few seconds
together. On the present RTL they catch 28 of the 30 mutants drawn over the unit (93.3%,
where sign-off asks for 85%) and 18 of the 20 drawn in its control logic.
The survivors, and which of them the unit test catches, are listed in the verification
document, section Mutants of the warp alone.

The unit was synthesized alone at the slow corner (LVT and RVT cells, 909 ps clock,
inputs 150 ps and outputs 300 ps after the clock, each submodule kept apart) with
``make unit-size``, which gives the figures below. The estimate meets the clock with
24 ps to spare, on the resampler's path from the tap register to the row difference
product; the margin moves by 20 ps or more from one synthesis of the unit to the next,
and the layout decides. The SRAM figures rest on the macro's typical model.

.. list-table:: synthesis estimate (909 ps, ``make unit-size``)
   :header-rows: 1

   * - module
     - cells
     - registers
   * - ``fba_warp`` (whole unit)
     - 58,438
     - 14,810
   * - ``fba_warp_plan``
     - 15,725
     - 3,021
   * - ``fba_warp_resample``
     - 20,266
     - 5,536
   * - ``fba_warp_fetch``
     - 10,174
     - 2,925
   * - ``fba_warp_pack`` (two)
     - 3,121 and 3,125
     - 1,207 each
   * - ``fba_coord``
     - 5,630
     - 895

In the resampler the 32 held words take 3,840 flops behind their own clock gates.
With twelve words a bank and without the bilinear arithmetic it synthesized to 14,600
cells, so the eight bilinear units take about 9,700 cells with their pipeline
registers. The planner and the resampler reached these sizes in the steps below, each with
the same output and cycle count in every case of the unit testbench.

.. list-table:: size of planner and resampler by step (cells / registers)
   :header-rows: 1

   * - step
     - ``fba_warp_plan``
     - ``fba_warp_resample``
   * - earlier design (48-lane select per pixel, two-pass commit, five products a unit)
     - 22,626 / 3,871
     - 32,018 / 7,596
   * - no two-pass commit
     - 22,291 / 3,859
     - 30,912 / 7,580
   * - two-level luma select, taps by bank, record of 155 bits
     - 21,898 / 3,797
     - 30,548 / 7,542
   * - three products a bilinear unit
     - 21,902 / 3,797
     - 25,953 / 7,476
   * - one interpolation half, row of the smallest ys carried
     - 20,823 / 3,589
     - 26,376 / 7,476
   * - chroma window, five-sample luma cut, record of 151 bits
     - 20,277 / 3,569
     - 25,035 / 7,456
   * - edge flag for the second tap row
     - 20,154 / 3,505
     - 24,901 / 7,456
   * - window start held inside the band
     - 20,199 / 3,505
     - 24,991 / 7,456
   * - row slots once per ring for rows R to R + 2, addresses by entry
     - 18,117 / 3,391
     - 24,904 / 7,456
   * - one sequence number and a step flag per ring
     - 17,841 / 3,335
     - 24,704 / 7,456
   * - rows clamped for pixels 0 and 3 only
     - 17,844 / 3,306
     - 25,013 / 7,456
   * - columns from pixel 0 and the band width
     - 17,526 / 3,284
     - 24,874 / 7,456
   * - smallest ys of a row kept as its row
     - 17,363 / 3,268
     - 24,900 / 7,456
   * - one luma set (eight words a bank), misses in their earliest slot, fit tests
       without adders
     - 15,725 / 3,021
     - 20,266 / 5,536

Each step's synthesis also moves modules that did not change by up to about 1.5%, as
the resampler's figures in the fifth row show. With the refill and packer changes of the
Refill and Output sections, the whole unit went from 85,064 cells (18,328 registers,
2 ps to spare) to 58,438 (14,810, 24 ps to spare). The last step changes a few cycle
counts of the unit testbench, as given under Entries.

Placed timing
~~~~~~~~~~~~~

At the trial placement of the whole block (slow corner, parasitics estimated from the
placement) the warp first missed the clock by up to 214 ps. Most of that came from four
sources: arithmetic behind the planner's pop and commit decisions, the late reset port
with its own fanout into every control register, a few wide fanouts (the
ring bases, the completed-row counts, the resampler's row parity) and the widest
products of the coordinate generator and the resampler. Each of these was moved off its path, copied
where it fans out, or split, without changing any cycle count of the unit testbench.

.. list-table:: violating warp endpoints at the placed slow corner
   :header-rows: 1

   * - module
     - before
     - after
   * - ``fba_warp_plan``
     - 925, worst -214 ps
     - 30, worst -30 ps
   * - ``fba_coord``
     - 137, worst -182 ps
     - 10, worst -33 ps
   * - ``fba_warp_resample``
     - 155, worst -167 ps
     - 91, worst -53 ps
   * - ``fba_warp_fetch``
     - 208, worst -164 ps
     - 4, worst -28 ps
   * - ``fba_warp_pack`` (both)
     - 109, worst -105 ps
     - none

The figures after come from one placement of the design before its tap select and
bilinear units took their present form. Synthesis of the whole block still misses
its own estimate by about 150 ps on paths outside the warp, and then aims at that
longer period everywhere, so it builds slower adders and takes RVT cells in the warp's
arithmetic stages too. The remaining misses are such stages (the bilinear products, the
products of the coordinate generator and the position interpolation), and their slack
moves by 30 to 50 ps from one synthesis to the next. Four more endpoints, not in the
table, are scan inputs of the resampler's held words and delay registers and of the
planner (worst -90 ps), where the chain hops between distant flops.

Known limits
------------

- The warp is about 4.7 times the planned 16,000 cells (10,000 for the warp and 6,000
  for the coordinate generator, which alone meets its share). The held words, the tap
  select, the eight bilinear units, the planner's per-bank word lists and the refill
  queues each cost more than the plan allowed.
- Every held word has its own clock gate (48 in the resampler), more than the handful a
  unit should have. With one gate per bank and hold multiplexers the resampler is 6,400
  cells larger.
- Models other than the workload's can lose a few cycles a frame to the bank schedule,
  and the extreme ones run at 3.9988 to 3.9998 pixels a cycle in the unit testbench. At
  long read latencies the rate also depends on the row pitch and on where the planes lie
  in their 4 KB pages, and at 600 cycles it can fall below 4.0 (the specification, section
  Throughput). The read-ahead of the steepest model is
  close to 600 cycles, and models whose band demand can pass the band (optical centres
  far from the middle of the largest frames) are refused by the range check, some of
  them beyond need (see band demand of a model).
- Last strips of 32 pixels or fewer, that of a 4000-pixel row among them, run below four
  pixels a cycle (see special cases).
- At the trial placement the warp still misses the clock by up to 53 ps at register
  inputs, in its arithmetic stages, and by up to 90 ps at four scan inputs (see placed
  timing).
