Control, register slave and clock crossings
-------------------------------------------

Three units connect software to the core. ``fba_regs`` is the AHB-Lite slave and
register file on ``hclk``. ``fba_ctrl`` is the job sequencer on ``clk``: it starts
the units of each phase in turn, checks the model before any warp, counts the
figures and drives ``irq``. ``fba_cdc`` carries the configuration, START, the result
and the interrupt state between the two clocks, and tells each side when the other
is in reset. Registers, the START handshake and the reset rules as software sees them
are in the interface specification. This section covers how the units do it.

Sequencer
~~~~~~~~~

The sequencer talks to the units with one-cycle start and done pulses. A unit's
outputs that go with its done pulse (the fit results) must be valid in the cycle of
the pulse.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - signal
     - dir
     - meaning
   * - ``start``
     - in
     - one-cycle pulse from the crossing unit, with the job type and all parameters in
       ``cfg``, which holds still until the next ``start``
   * - ``busy``
     - out
     - 1 from the cycle after ``start`` until ``result_valid`` rises
   * - ``result_valid``
     - out
     - one-cycle pulse at the end of a job, after which ``result`` holds still until
       the next ``start``
   * - ``result_done``
     - in
     - one-cycle pulse when the register file has taken the result
   * - ``irq_clear``
     - in
     - IRQ written with 1, or the fabric reset
   * - ``pyr_start``, ``pyr_sel_ref``
     - out
     - start of the pyramid, with ``pyr_sel_ref`` 1 for REF (reference planes) and 0
       otherwise, held for the job
   * - ``pyr_done``, ``pyr_accept``
     - in
     - done pulse, and pixels accepted in each cycle (0 to 4)
   * - ``fifo_mode``
     - out
     - 1 except from ``match_start`` to ``match_done``, so the window banks serve as the
       pyramid's input buffer whenever the matcher is not searching
   * - ``match_start``, ``fit_start``
     - out
     - both pulse in the same cycle
   * - ``match_done``, ``fit_done``
     - in
     - done pulses, with ``fit_model``, ``fit_failed``, ``fit_reason`` and ``fit_points``
       taken in the cycle of ``fit_done``
   * - ``warp_start``, ``warp_model``
     - out
     - start of the warp, with ``warp_model`` still from before ``warp_start`` to the
       end of the job
   * - ``warp_done``, ``warp_written``
     - in
     - done pulse, and luma pixels written in each cycle (0 to 4)
   * - ``wr_idle``
     - in
     - the write master holds no beat and waits for no response
   * - ``rd_idle``
     - in
     - the read master has no burst outstanding or granted and holds no beat
   * - ``rd_error``, ``wr_error``
     - in
     - error flags of the AXI masters

The states are IDLE, PYR, PYR_DRAIN, MATCH, CHECK, WARP and WARP_DRAIN. A job moves
through them as its type asks:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - job
     - states
   * - REF
     - PYR (``pyr_sel_ref`` = 1), PYR_DRAIN
   * - ANALYZE
     - PYR (``pyr_sel_ref`` = 0), PYR_DRAIN, MATCH
   * - WARP
     - CHECK on the configured model, WARP, WARP_DRAIN
   * - ALIGN
     - PYR, PYR_DRAIN, MATCH, then, if the fit succeeded, CHECK on the fitted model,
       WARP, WARP_DRAIN

The job ends at the end of its last state, after MATCH if the fit failed in ALIGN,
and after CHECK if the check fails. Counting the cycle of ``start`` as cycle 0, the
schedule is:

* ``pyr_start`` is in cycle 1, and for WARP, CHECK takes cycles 1 to 15 and
  ``warp_start`` is in cycle 16.
* A drain state begins in the cycle after a done pulse (cycle d + 1 for a done in
  cycle d) and ends at the first cycle c >= d + 3 in which ``wr_idle`` and ``rd_idle``
  were both 1. Both are registered, the write master's falls in the cycle after it
  takes a beat and the read master's in the cycle after it grants a request, so three
  cycles are enough for the last beats and requests to show. The next phase's start pulse
  (``match_start`` and ``fit_start``, or ``result_valid``) follows in cycle c + 2.
* MATCH ends once both done pulses have been seen, which may come in either order,
  at the first cycle three or more cycles after the later one in which both masters
  were idle. CHECK then runs for 15 cycles, and ``warp_start`` follows.
* ``result_valid`` is high in the cycle after the last state ends, and ``busy``
  falls with it.

The model register ``model_q`` (128 bits) is loaded with the configured model at
``start`` and replaced by ``fit_model`` at a ``fit_done`` without ``fit_failed``. It
drives both ``warp_model`` and the result's model, so the register file gets the fitted
model after a successful fit and the configured one otherwise.

Result and figures
~~~~~~~~~~~~~~~~~~

The result is a set of flops that are cleared at ``start`` and hold from
``result_valid`` until the next ``start``. The crossing unit does not let a job start
before the register file has taken the previous result, so these flops are the source
of the result crossing and need no copy. They are not reset by ``rst_n``, because a
reset neither completes a job nor needs their value.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - field
     - bits
     - how it is formed
   * - ``fit_failed``, ``fit_reason``, ``valid_points``
     - 1, 2, 8
     - taken at ``fit_done``, and 0 for jobs without a fit
   * - ``range_error``
     - 1
     - set when CHECK fails
   * - ``axi_error``
     - 1
     - set by ``rd_error`` or ``wr_error`` in any cycle of the job (inputs registered)
   * - ``model``
     - 128
     - ``model_q``
   * - ``pyr_pixels``, ``warp_pixels``
     - 32 each
     - sums of ``pyr_accept`` and ``warp_written``
   * - ``pyr_cycles``, ``warp_cycles``
     - 32 each
     - span counter value at the last active cycle
   * - ``match_cycles``
     - 32
     - cycles in MATCH after the one with ``match_start``, up to the one with
       ``match_done``
   * - ``fit_cycles``
     - 32
     - cycles in MATCH after the one with ``match_done``, up to the one with
       ``fit_done``, or 0 if ``fit_done`` came first

``pyr_accept`` and ``warp_written`` are registered before they are counted. One 32-bit
span counter serves both passes, since they never overlap. It is cleared at ``start``
and again at ``warp_start``, runs from the first active cycle on, and in each active
cycle its incremented value is copied into ``pyr_cycles`` or ``warp_cycles``. The copy
therefore counts the first and the last active cycle and all cycles between them.

A successful fit is the only case in which a result has ``fit_failed`` = 0 and
``valid_points`` > 0, because a fit with no valid point fails as singular (model
fitter section). The register file uses that rule to decide whether to write the model
into MODEL_*, so the result needs no separate flag. It takes the status in the cycle
of ``result_valid_hclk`` and writes the model one cycle later, selected by the status
it has just captured, so that no bit of the result reaches a select or a clock gate
directly. The model is still held then, because the core cannot start the next job
until the acknowledge has crossed back and a new configuration has been copied.

``irq`` is set by ``result_done`` when ``cfg.irq_enable`` is 1, and cleared by
``irq_clear`` and by ``start``. A set wins over a clear in the same cycle.

Range check
~~~~~~~~~~~

CHECK takes 15 cycles. Step 0 forms the farthest horizontal and vertical distances from
the optical center,

.. math::

   f_x = \max(c_x, W - 1 - c_x), \qquad f_y = \max(c_y, H - 1 - c_y),

with W - 1 - c_x computed in 14 bits, so that a center right of the frame gives a
negative value and f_x = c_x. Step 0 also compares the four parameters of ``model_q``
with the constants S_MIN to T_MAX of the package, both bounds included, and registers
the outcome. Steps 1 to 13 form f_x^2 + f_y^2 by shift and add, most significant bit
first. With b = 13 - step,

.. math::

   \mathit{sum} \leftarrow 2\,\mathit{sum} + f_{x,b}\, f_x + f_{y,b}\, f_y ,

which is one 27-bit sum of three terms per cycle. The largest value,
2 x 8191^2 = 134,184,962, fits in 27 bits. Step 14 passes the norm when all bits of
the sum at position 2N or above are 0, which is sum < 4^N. For 2N >= 27 it always
passes. The warp is started only if both tests pass, otherwise RANGE_ERROR is set and
the job ends.

For example, W = 257, H = 4, c = (0, 0) and N = 8 give f_x = 256, f_y = 3 and
sum = 65,545 >= 65,536, so the warp is refused, while W = 256 gives 65,034 and passes.
The testbench checks the bounds of each parameter, their neighbours just outside, the
norm at 4^N exactly, and 40 random cases against its own arithmetic.

Release 1.2 added the band rule (the warp unit's section Band demand of a model) to the
decision of step 14. For N of 12 to 14 it reads a, the three bits of the sum below bit 2N
(bits 23:21, 25:23 or 26:25 with a leading 0), and b, bits 19:18 of k (of its complement
for a negative k, and 3 for k = 0x00100000), and refuses where (b + 1)^2 (a + 1)^3
reaches 2110, 528 or 132. The decision needs no extra cycle, so CHECK still takes 15
cycles. Every level lays out these gates with the sequencer. Release 1.2 added them to its
layout as spare cells by a metal-only change (integration notes, section Band rule ECO).
The unit bench (``tests/unit/ctrl``) expects the rule and checks every edge of it from both
sides.

Register slave
~~~~~~~~~~~~~~

The slave has six phases: IDLE, READ, CTRL, START, ERROR and ERROR_END. A transfer is
taken when HSEL, HTRANS[1], HREADY and its own HREADYOUT are all 1. A write to any
register but CTRL is done in the one data-phase cycle that follows. A read goes to
READ, where the read multiplexer is registered into HRDATA, and a CTRL write goes to
CTRL, where HWDATA[31] is looked at. Both set HREADYOUT to 0 for that cycle. Without
START, the CTRL write ends in the next cycle. With START, the slave writes the fields,
and goes to ERROR if it sees the core in reset, or to START otherwise. In START it
raises ``start_req`` once the previous acknowledge and refusal have fallen, and waits.
An acknowledge together with ``busy`` ends the write with OKAY, and clears DONE. A
refusal, or the core seen in reset, goes to ERROR. ERROR drives HRESP = 1 with
HREADYOUT = 0 for one cycle, and ERROR_END drives HRESP = 1 with HREADYOUT = 1, during
which the next transfer may already be taken.

The configuration words sit behind one clock gate, which opens for a register write,
a CTRL write and the write of a fitted model. The status and figure registers sit behind a
second one, opened by ``result_valid``. Unused bits are constant 0 and are removed by
synthesis. BUSY is the synchronized ``busy`` masked by DONE, so it falls in the cycle
in which DONE rises. IRQ bit 0 is the synchronized ``irq``, and writing 1 to it
toggles ``irq_clear``.

Clock crossings
~~~~~~~~~~~~~~~

Each crossing is either a single bit into an ``fba_sync`` or a bus that is sampled
only when a synchronized handshake bit says that it is stable (a qualified crossing).
No combinational logic sits between a source flop and a synchronizer. Both reset
states cross through ``fba_rst_sync`` in ``fba`` and then an ``fba_sync`` in
``fba_cdc``, and only the second output is used. The synchronizers are reset by their
own domain's reset alone, so that nothing but that reset gates their stages. The
handshake flops around them are reset also by the other domain's reset as seen through
its synchronizer (``hresetn & core_rst_n_sync`` and ``rst_n & fabric_rst_n_sync``),
so every crossing returns to idle when either domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - signal (bits)
     - scheme
     - from
     - to
   * - ``rst_n`` (1)
     - reset synchronizer, then synchronizer
     - port ``rst_n``
     - ``u_core_rst_sync``, ``u_cdc.u_core_rst_sync`` (hclk)
   * - ``hresetn`` (1)
     - reset synchronizer, then synchronizer
     - port ``hresetn``
     - ``u_fabric_rst_sync``, ``u_cdc.u_fabric_rst_sync`` (clk)
   * - ``start_req`` (1)
     - synchronizer, four-phase request
     - ``u_regs.start_req`` (hclk)
     - ``u_cdc.u_start_req_sync`` (clk)
   * - ``start_ack_clk`` (1)
     - synchronizer, four-phase acknowledge
     - ``u_cdc.start_ack_clk`` (clk)
     - ``u_cdc.u_start_ack_sync`` (hclk)
   * - ``start_err_clk`` (1)
     - synchronizer, four-phase refusal
     - ``u_cdc.start_err_clk`` (clk)
     - ``u_cdc.u_start_err_sync`` (hclk)
   * - ``busy_clk`` (1)
     - synchronizer, level
     - ``u_cdc.busy_clk`` (clk)
     - ``u_cdc.u_busy_sync`` (hclk)
   * - ``irq`` (1)
     - synchronizer, level
     - ``u_ctrl.irq`` (clk)
     - ``u_cdc.u_irq_sync`` (hclk)
   * - ``irq_clear`` (1)
     - synchronizer, toggle
     - ``u_regs.irq_clear`` (hclk)
     - ``u_cdc.u_irq_clear_sync`` (clk)
   * - ``result_req_clk`` (1)
     - synchronizer, four-phase request
     - ``u_cdc.result_req_clk`` (clk)
     - ``u_cdc.u_result_req_sync`` (hclk)
   * - ``result_ack_hclk`` (1)
     - synchronizer, four-phase acknowledge
     - ``u_cdc.result_ack_hclk`` (hclk)
     - ``u_cdc.u_result_ack_sync`` (clk)
   * - ``cfg_hclk`` (494)
     - qualified by ``start_req`` through ``u_start_req_sync``
     - ``u_regs`` configuration flops (hclk)
     - ``u_cdc.cfg_shadow`` behind ``u_cdc.u_cfg_gate`` (clk)
   * - ``result`` (333)
     - qualified by ``result_req_clk`` through ``u_result_req_sync``
     - ``u_ctrl`` result and ``model_q`` flops (clk)
     - ``u_regs`` status, figure and MODEL flops (hclk)

That is ten synchronizers of one bit, two reset synchronizers, and two buses of 494
and 333 bits. The configuration bus is 554 bits wide, but bits 4:0 of the nine
base addresses and three strides are 0 by definition. The register file stores only
the bits that a field names, and the shadow leaves those 60 bits out too.

START. ``start_req`` rises one ``hclk`` cycle after the CTRL write, and the stalled
bus keeps the configuration registers still until the write ends. The core's side
(state machine IDLE, CHECK, HOLD) takes a request only when no result is pending and
none is being returned in that cycle. If ``busy`` is 1 it raises ``start_err_clk``.
Otherwise it loads the shadow registers through their clock gate (``cfg_load``), waits
in CHECK for four cycles, and then pulses ``start`` and raises ``start_ack_clk``. It
drops the acknowledge or refusal when the request has fallen. The configuration is
stable for at least one ``hclk`` cycle and two ``clk`` cycles before it is sampled, so
its paths need a maximum delay of one ``clk`` period and no more.

The four cycles in CHECK guard the copy against the fabric reset, which clears the
register file while the core may be sampling it. The register flops change at the
first ``hclk`` edge after ``hresetn`` falls, and the reset synchronizer's output falls
with ``hresetn`` itself. So when the copy is hit, the fabric reset reaches the
synchronizer before the copy edge and is seen, at the latest, at the second ``clk`` edge
after it (third, if the first one went metastable). That resets the state machine
before CHECK ends, and the damaged copy never starts a job. The request falling is
checked in CHECK as well.

Result. ``result_valid`` sets ``result_pending``, which is reset by ``rst_n`` only.
While it is set and the acknowledge is low, ``result_req_clk`` rises. The ``hclk``
side takes the result in the one cycle in which the synchronized request is 1 and its
acknowledge still 0 (``result_valid_hclk``), and raises ``result_ack_hclk`` in the
same edge. When the acknowledge reaches the core, ``result_done`` pulses, the request
and ``result_pending`` fall, and ``irq`` may rise. A fabric reset drops the request but
not ``result_pending``, so a result that ends during the reset is sent once the
reset is over. The result flops have been still for two ``clk`` cycles before the
request rises, and stay still until the next ``start``, which cannot come before
``result_done``.

Busy. ``busy_clk`` is the registered OR of the sequencer's ``busy``, ``start``,
``result_valid``, ``result_pending``, CHECK, and a request waiting in IDLE. It is 1
from the request to the return of the result without a gap, so the ``hclk`` side never
sees BUSY drop between a START and its DONE.

Interrupt clear. ``irq_clear`` toggles on each write of 1 to IRQ bit 0. The core
compares the synchronized toggle with its value one cycle earlier and clears ``irq``
on a difference, or while the fabric reset is seen. Both sides reset the toggle, so a
reset of either side can give at most one spurious clear, at a time when ``irq`` is
low anyway.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of each unit alone at the slow corner, with LVT cells, a 909 ps ``clk``
(27 ps uncertainty), a 2.5 ns ``hclk`` (75 ps), the AHB-Lite budgets, 500 ps for
``irq`` and 150 ps at the other unit ports, gave:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - unit
     - cells
     - registers
     - timing
   * - ``fba_regs``
     - 3,462
     - 815
     - met with 641 ps to spare at 2.5 ns
   * - ``fba_cdc``
     - 1,605
     - 586
     - met with 390 ps to spare at 909 ps
   * - ``fba_ctrl``
     - 2,124
     - 473
     - met at 650 ps, so every stage holds at most about 600 ps of logic
   * - total
     - 7,191
     - 1,874
     -

The total is more than twice the plan's 3,000. The kit's flops give only an inverted
output, and the netlists hold about one inverter per flop. The two buses also need
their registers on both sides, 494 shadow bits and 205 bits of recorded result and
status. Of the crossing
unit's cells, 393 are buffers at its ports that the block-level netlist will not
have. The longest ``clk`` paths are the 27-bit sum of the range check and the 32-bit
figure counters.

Testbench
~~~~~~~~~

``tests/unit/ctrl`` (``make``) runs the register slave, the crossings and the
sequencer together with both clocks (910 ps and 2.5 ns), the two reset synchronizers
and stub units that accept, write and finish after a few cycles, behind an AHB-Lite
master. It checks the register map with its masks and byte writes, each job type with
its phases and figures, the failed and the refused ALIGN, 64 range checks, START while
busy, START in 40 cycles around the end of a job, AXI errors, and the interrupt. It
resets the core alone and the fabric alone in mid-job, both together, a fabric reset
in which the job ends, all at the minimum lengths, with accesses in the first cycle
after each release. It writes START at 32 offsets around an ``rst_n`` assertion and
226 around an ``hresetn`` assertion, 196 of them 23 ps apart where the core copies
the configuration. The stub write master lets ``wr_idle`` lag its last beat by two
cycles, one more than the real one. Monitors check the two cycles of every ERROR
response, that no handshake hangs, that no phase starts before the writes have
drained, that each captured result equals the one sent, that ``irq`` does not rise
before DONE, and that a job started around a fabric reset has the whole configuration. The run takes
about 0.3 s after a 35 s build. It also passes in the four-state simulator, where the
checks for unknown outputs have effect, and from random start states of all flops
(``make SEED=n``, seeds 1 to 12 run). Starting the job one cycle after the copy
instead of four makes the dense fabric-reset sweep fail, and so do a drain without its
three-cycle wait, an interrupt raised at the end of the job instead of at the
recording of its result, and a START taken while the previous result is on its way.
Scan and the full-block testbench were not run here.
