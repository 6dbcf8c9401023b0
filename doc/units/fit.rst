Model fitter
------------

``fba_fit`` estimates s, k, t_x and t_y from the block vectors of one ANALYZE
job. It keeps eleven exact integer sums of the normal equations, adds one
point's products to them while the matcher works on the next point, and solves
the system once the last point is in. All arithmetic runs on one 75-bit
accumulator, one sequential multiplier and one sequential divider, stepped by a
microprogram of 255 steps. A fit therefore always takes the same number of
cycles, and the model in ``model/fba_model/fit.py`` runs the same steps.

Interface
~~~~~~~~~

======================  ====  ==================================================================
signal                  dir   meaning
======================  ====  ==================================================================
``start``               in    one-cycle pulse that begins a fit, clears the count and the
                              results and abandons any fit in progress
``pt_valid``            in    point offered by the matcher
``pt_ready``            out   high while the fitter waits for a point; low before the first
                              ``start``, while a point is processed and while solving
``pt_ok``               in    the point takes part in the fit
``pt_last``             in    last point of the job; the solve starts after it
``pt_x``, ``pt_y``      in    full-resolution position of the reference block (unsigned)
``pt_vx``, ``pt_vy``    in    vector in pixels, signed 8-bit
``done``                out   one-cycle pulse when the fit ends, successful or not
``model``               out   s, k, t_x, t_y as register values, held until the next ``start``
``failed``              out   the fit failed; ``model`` must then not be written to MODEL_*
``reason``              out   0 none, 1 too few points, 2 singular, 3 out of range
``points``              out   valid points counted (pt_ok = 1), 8 bits
======================  ====  ==================================================================

The results stay valid from ``done`` until the next ``start``.

Least-squares problem
~~~~~~~~~~~~~~~~~~~~~

For every point with ``pt_ok`` = 1 we form

.. math::

   X = p_x - c_x,\quad Y = p_y - c_y,\quad u = v_x,\quad v = v_y,\quad
   R = X^2 + Y^2,\quad q = \min\left(\left\lfloor R\,2^{16} / 4^N \right\rfloor,\ 65535\right)

so q is rho^2 with 16 fraction bits, and a point outside the norm circle is
clamped just inside it. Writing a = s - 1 and fitting the vectors rather than
the capture positions, each point gives two equations

.. math::

   u = a X + k X q / 2^{16} + t_x, \qquad v = a Y + k Y q / 2^{16} + t_y

which have the same least-squares solution as the model itself and keep the
sums small. The sums over the n valid points are

============  ===============  ======  ==============================
sum           term             bits    bound
============  ===============  ======  ==============================
S_x, S_y      X, Y             22      192 x 8191 < 2^21
S_u, S_v      u, v             16      192 x 128
S_r           R                34      192 x 2^25 < 2^33
S_rq          R q              50      < 2^49
S_rqq         R q^2            65      < 2^63.6 under the norm rule
S_p           X u + Y v        29      192 x 2^20 < 2^28
S_pq          (X u + Y v) q    45      < 2^44
S_xq, S_yq    X q, Y q         37      192 x 4095 x 65535 < 2^36
============  ===============  ======  ==============================

Widths are of signed registers. The bounds assume that points and center lie
in the largest frame (4096 x 4096,
so \|X\|, \|Y\| <= 4095 and R < 2^25) and at most 192 points (16 x 12). S_x and
S_y also hold every value the 13-bit ports can give. For S_rqq the norm rule
matters, because R q^2 = 2^32 R^3 / 16^N is largest at N = 12, where it stays
below 2^56 per point. The sums wrap when these assumptions fail, and the model
wraps the same way.

Eliminating t_x and t_y and multiplying through by n leaves the 2x2 system

.. math::

   A_{11} = n S_r - S_x^2 - S_y^2,\quad
   A_{12} = n S_{rq} - S_x S_{xq} - S_y S_{yq},\quad
   A_{22} = n S_{rqq} - S_{xq}^2 - S_{yq}^2

.. math::

   B_1 = n S_p - S_x S_u - S_y S_v,\quad
   B_2 = n S_{pq} - S_{xq} S_u - S_{yq} S_v

in a and k/2^16. To bring both unknowns to the same scale we take k itself as
the second unknown and multiply the system by 2^32, which gives the exact
integer entries A_11 2^32, A_12 2^16, A_22, B_1 2^32 and B_2 2^16. Each fits
75 bits (the largest, A_12 2^16, is below 2^74).

Scaling and solution
~~~~~~~~~~~~~~~~~~~~

The five entries are computed twice. The first pass finds the smallest h such
that every entry shifted right by h (arithmetic, so rounded toward minus
infinity) fits a 31-bit signed number. The second pass computes them again and
stores them shifted by h as A'_11, A'_12, A'_22, B'_1 and B'_2. This keeps
about 30 significant bits whatever the frame and grid size, and saves storing
five 75-bit numbers. Then

.. math::

   D = A'_{11} A'_{22} - A'^2_{12},\quad
   N_a = B'_1 A'_{22} - B'_2 A'_{12},\quad
   N_k = A'_{11} B'_2 - A'_{12} B'_1

all below 2^61 in magnitude. With round(x) rounding halves away from zero,

.. math::

   a = \mathrm{round}(2^{24} N_a / D),\qquad k = \mathrm{round}(2^{24} N_k / D),\qquad s = 2^{24} + a

in register units. The shifts are back-substituted with the rounded a and k:

.. math::

   T_x = S_u 2^{40} - a S_x 2^{16} - k S_{xq},\qquad t_x = \mathrm{round}\left(T_x / (n\, 2^{24})\right)

and the same for t_y with S_v, S_y and S_yq. \|T_x\| stays below 2^58.

The divider works on magnitudes and applies the sign at the end. For a and k it
forms Q = floor(\|N\| 2^25 / D) in 25 steps and returns (Q + 1) >> 1. For the
shifts it forms Q = floor(floor(\|T\| / 2^23) / n) and returns (Q + 1) >> 1, which
equals the rounded quotient because flooring twice equals flooring once.

Checks
~~~~~~

=======  ===================================================================
reason   condition
=======  ===================================================================
1        n < MIN_POINTS, checked before any product of the solve
2        D <= (A'_11 A'_22) >> DET_SHIFT, that is 1 - r^2 <= 2^-DET_SHIFT for
         the correlation r of the two columns
3        a quotient reaches 2^25 (\|N\| >= D, or floor(\|T\| / 2^23) >= n 2^25),
         or \|a\| > 2^20, \|k\| > 2^20, \|t_x\| > 2^23 or \|t_y\| > 2^23 in
         register units, which is the range S_MIN to T_MAX of ``fba_pkg``
=======  ===================================================================

The checks of reason 3 run in the order s, k, t_x, t_y, and the fit stops at
the first failure. A parameter is written only when it passes, so after a
failure the parameters not written read as the identity (s = 2^24, k = t_x =
t_y = 0). With no valid point all sums read as zero and every entry is 0, so a
MIN_POINTS of 0 still ends with reason 2. One point gives A_11 = 0 and thus D
<= 0. Points at a single radius make the k column a multiple of the a column,
so D = 0 (the 2x2 grid on a 256 x 256 frame with the center in the middle). A
DET_SHIFT of 0 fails every fit. X and X q are strongly correlated, so 1 - r^2
is small even for good grids: 0.07 for a 3 x 3 grid on 256 x 256 and about
0.16 for 12 x 9 grids on larger frames. A DET_SHIFT of 4 or more passes them.

Datapath and schedule
~~~~~~~~~~~~~~~~~~~~~

The multiplier takes a 37-bit signed multiplicand and a 65-bit signed
multiplier and adds one multiplier bit a cycle (65 cycles, the last one
subtracts). Its 39-bit adder is the only adder in that loop, and the product is
kept to 75 bits. An addition into the accumulator takes three cycles. The
first registers the operand from the bus, shifted and inverted as the step
asks, and the next two add the low 38 and the high 37 bits. The operand bus and
the carry chain are thus never in the same cycle, and no carry chain is longer
than 38 bits. The divider registers its divisor when a division starts and
then subtracts it from a 64-bit remainder once a cycle. All operands reach the
multiplier and the accumulator over one operand bus.

A valid point takes 718 cycles: nine products, the radius shift (30 cycles)
and the additions into the sums. ``pt_ready`` is low meanwhile, so successive
valid handshakes are at least 719 cycles apart. A point with ``pt_ok`` = 0 is
taken at once. The matcher spends about 1,350 cycles on a point (900 at 24
candidates), so the fitter never holds it up.

The solve takes 3,400 cycles: 40 products (30 for the five entries in two
passes, 6 for D, N_a and N_k, and 4 for the shifts), four divisions of 28
cycles and the scaling steps. ``done`` is therefore high in the 4,119th cycle
after the handshake of a valid last point, or the 3,401st after a last point
with ``pt_ok`` = 0. A failed fit ends earlier. Counted from the start of the
solve, reason 1 ends after 1 cycle, reason 2 after 2,709, and reason 3 after
2,880, 3,051, 3,225 or 3,399 cycles when s, k, t_x or t_y fails. ``fit()`` in
the model returns the count from the last handshake to ``done`` for every case,
and ``fit_cycles()`` the count of a successful fit.

Clocking and reset
~~~~~~~~~~~~~~~~~~

The sums, the scaled system, the point registers, the accumulator and the
multiplier sit behind one ``fba_cg`` gate, open while a point is accepted or
the fitter runs. The divider has its own gate, open during divisions. The
sequencer, the point count and the results are on the ungated clock and are
reset synchronously. The sums need no reset, because they read as zero until
the first valid point has been added.
