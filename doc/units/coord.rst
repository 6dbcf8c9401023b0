Coordinate generator
====================

``fba_coord`` evaluates the model at one output pixel a cycle and returns the source
position (xs, ys) in fixed point. It sits inside the warp as ``u_coord`` and serves two
users in that unit: the planner, which asks for every eighth pixel of every strip row,
and the refill, which asks for eight points per strip to find the strip's source rows
and band. The planner has priority. It needs 17 evaluations in every 32 cycles of a full
strip, so the refill gets the remaining cycles. Between evaluations the planner
interpolates linearly, as described in the warp section.

Interface
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - signal
     - dir
     - meaning
   * - ``in_valid``
     - in
     - an evaluation is asked for in this cycle (taken in every cycle)
   * - ``in_x``, ``in_y``
     - in
     - output pixel, 13 bits each, x up to the frame width plus 128
   * - ``in_tag``
     - in
     - returned with the result (0 planner, 1 refill)
   * - ``out_valid``
     - out
     - result valid, exactly 11 cycles after ``in_valid``
   * - ``out_xs``, ``out_ys``
     - out
     - source position, signed, 24 bits, 8 fractional bits
   * - ``out_tag``
     - out
     - the tag of the request

Results leave in request order. The model and the configuration (``center_x``,
``center_y``, ``norm``) are read from the job's registers, which are stable during the job.

Arithmetic
----------

The model registers are first limited to the supported range of the package
(``S_MIN`` to ``S_MAX``, ``K_MIN`` to ``K_MAX``, ``T_MIN`` to ``T_MAX``). The control unit
refuses a warp with a model outside that range, so the limit changes nothing for a job
that runs. It keeps every width below finite and every source position inside a box
that the warp can handle, whatever the registers hold.

With s, k, tx and ty the limited register values (integers), N the norm, (cx, cy) the
optical centre and (x, y) the output pixel, the generator computes exactly::

    dx = x - cx
    dy = y - cy
    r  = dx*dx + dy*dy
    t  = clamp(floor(k * r / 4^N), -2^20, 2^20)
    m  = s + t
    xs = 256*cx + floor((dx*m + 256*tx + 2^15) / 2^16)
    ys = 256*cy + floor((dy*m + 256*ty + 2^15) / 2^16)

so xs and ys are in units of 1/256 pixel. The floor of the radial term loses less than
one unit of 2^-24 in m, which moves the result by less than 8192 * 2^-24 pixel, and the
final rounding adds at most 2^-9 pixel. The clamp of t is inactive for every model that
meets the norm rule, because \|k\| r / 4^N is then below 2^20. The evaluation therefore
differs from the real-valued model by less than 2^-9 + 2^-11 pixel.

.. list-table:: widths
   :header-rows: 1

   * - value
     - bits
     - range
   * - dx, dy
     - 14 signed
     - -8191 to 8191
   * - r
     - 27
     - below 2^27
   * - k r
     - 49 signed
     - \|k\| at most 2^20
   * - t
     - 22 signed
     - -2^20 to 2^20
   * - m
     - 25
     - 14 * 2^20 to 18 * 2^20
   * - dx m + 256 tx + 2^15
     - 41 signed
     -
   * - xs, ys
     - 24 signed
     - below 2^23 in magnitude

Pipeline
--------

Every stage holds at most one row of narrow multiplier arrays. The two wide products
are split into parts that are added in the next stage. Because k is fixed for the job,
its multiples 0 to 7 are held in registers (3k, 5k and 7k, the others are shifts), and
each 9-bit part of r takes k r as the sum of three of them chosen by its octal digits
(for example 0o725 gives 64 (7k) + 8 (2k) + 5k). The model does not change while the warp runs,
and the multiples follow it two cycles later, before the first request of the job
reaches stage 5. The value m is held once for each axis, to halve
its load.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - input register
   * - 2
     - dx and dy
   * - 3
     - dx*dx and dy*dy
   * - 4
     - r
   * - 5
     - k times each 9-bit part of r, from the held multiples
   * - 6
     - k r
   * - 7
     - shift by 2N, limit to +-2^20
   * - 8
     - m
   * - 9
     - dx and dy times bits 8 to 0, 16 to 9 and 24 to 17 of m
   * - 10
     - sums with 256 tx (256 ty) and 2^15
   * - 11
     - shift by 16, add 256 cx (256 cy)

The datapath registers sit behind one clock gate, open while a request is in the
pipeline. Only the valid bits are reset.

Interpolation error
-------------------

Along an output row the planner replaces the model by straight lines between the
evaluations at x = X0 + 8j. For x = X0 + 8j + i (i = 0 to 7)::

    xs(x) = E(j) + floor((E(j+1) - E(j)) * i / 8)

and the same for ys, where E(j) is the evaluation at X0 + 8j. The second derivatives of
the model along a row are d2xs/dx2 = 6 k dx / 4^N and d2ys/dx2 = 2 k dy / 4^N (in pixels
per square pixel). A straight line through two points 8 pixels apart departs from a
curve by at most 8^2/8 = 8 times the largest second derivative between them. The norm
rule gives \|dx\| < 2^N and \|dy\| < 2^N inside the frame, and the last evaluation of a
strip row can lie up to 8 pixels past the last column, so with \|k\| at most 1/16::

    |xs error| <= 3 (2^N + 8) / 4^N + 2^-8 + 2^-9 + 2^-11
    |ys error| <= (2^N + 8) / 4^N + 2^-8 + 2^-9 + 2^-11

in pixels, where 2^-8 is the floor of the interpolation and the rest the evaluation.
For the smallest frames (64 x 64, N = 6) this is at most 0.060 pixel in x and 0.024 in
y. For a 4000 x 3000 capture with the centre in the middle (N = 12) it is below 0.008
pixel. The reference model (``coords`` in ``model/fba_model/coord.py``) computes the
interpolated positions, not the real-valued model, and the warp is compared with it bit
for bit.

Chroma positions
----------------

The chroma of the even-row luma pixel x = 2c is taken at (xs/2, ys/2) in chroma
samples, because chroma sample (i, j) is co-sited with luma sample (2i, 2j). With the
same 8 fractional bits this is (xs >> 1, ys >> 1), an arithmetic shift that rounds down.
