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
     - Every clock gate held open while its domain's reset is asserted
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
