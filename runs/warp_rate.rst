Warp rate at 600 cycles of read latency
=======================================

Run 54 measured pass 2 on the RTL of commit ``a902df9`` at a fixed read latency of 600
``clk`` cycles, with the planes placed in different ways within their 4 KB pages. The
top-level testbench keeps 4.0 pixels a cycle there with its own plane bases (rows 544
bytes apart), but the specification's Throughput section claimed 4.0 for the workload at
600 cycles without naming where the planes lie. It does not hold for every place. Where a
page boundary splits a row's read, the row costs two bursts, and with 32 bursts in flight
the read-ahead then covers fewer rows. The loss is largest where the split rows gather in
a few strips, as with a row pitch of half a page or a whole page (2,048 or 8,192 bytes),
where the rows repeat the same places in their pages.

How it was run
--------------

A copy of ``tb/fba_tb.sv`` outside the repository was built with the simulator on the RTL
of ``design.json`` and the models of ``sim/``. The copy differs from the testbench in six
places: the memory model sits at 0x9E000000 and holds 2^19 beats (16 MB), the scratch
array holds 2^18 beats, ``stride_y`` and the bases of CAP_Y, CAP_C, OUT_Y and OUT_C come
from plusargs when given (offsets from 0x9E000000), and one more test runs a single job::

    task automatic test_rate();
      ...
      read_latency = latency;
      u_mem.read_latency = latency;
      $readmemh(case_file(folder, {job, ".exp"}), words);
      set_layout(words[EXP_WIDTH], words[EXP_HEIGHT]);
      load_plane(case_file(folder, "cap_y"), P_CAP_Y, 1);
      load_plane(case_file(folder, "cap_c"), P_CAP_C, 1);
      reset_both();
      run_job(folder, job);
      $display("probe result: WARP_PIXELS %0d WARP_CYCLES %0d rate %0.4f", ...);
    endtask

``run_job`` is the testbench's own, so every output plane, STATUS and WARP_PIXELS is
compared with the reference model's. The 256 x 256 cases run the workload's WARP job
(``tests/cases/workload``). The wide cases use frames of ``frame()`` in
``model/gen_cases.py`` (seeds 31 for 1024 x 512 and 41 for 4096 x 512, chroma
interleaved as in the ``wide`` cases) and WARP jobs written by its ``write_job``:

=========  ==========================================================  ==============  ====
frame      model (MODEL_S, MODEL_K, MODEL_TX, MODEL_TY)                CENTER          NORM
=========  ==========================================================  ==============  ====
256x256    capture: 0x0107AE14, 0x000A3D71, 0x00038000, 0xFFFDC000     (128, 128)      8
1024x512   s and k at maxima: 0x01100000, 0x00100000, 0x00038000,      (512, 256)      10
           0xFFFDC000
1024x512   capture                                                     (512, 256)      10
4096x512   fitted: 0x010205EC, 0x000020A1, 0x0000AC12, 0x00039823      (2048, 260)     12
4096x512   capture                                                     (2048, 256)     12
=========  ==========================================================  ==============  ====

Random places are 32-byte aligned offsets drawn with Python's ``random.Random``: seed 54
for the 256 x 256 frame (CAP_Y in 0x200000 to 0x2F0000, CAP_C in 0x300000 to 0x3F0000),
seed 541 for the wide frames (offsets within the first page of each plane's region). The
115 jobs ran 8 and 10 at a time; a 256 x 256 job takes about a second and a 4096 x 512 job
25 seconds.

Results
-------

Every job ended in ``BENCH PASS`` with its outputs equal to the model's. The rate is
WARP_PIXELS / WARP_CYCLES, truncated to four decimals as the testbench prints it; each line
is in ``runs/warp_rate_run54.txt``.

=========  ===========  =====  ================================  ===================  ===============
frame      model        pitch  plane bases                       WARP_CYCLES          pixels/cycle
=========  ===========  =====  ================================  ===================  ===============
256x256    capture      512    CAP_Y 0x9E297980, CAP_C           16,450 (600),        3.9839
                               0x9E302BC0                        16,384 (500, 200)
256x256    capture      512    CAP_Y 0x9E200000, CAP_C           16,384               4.0000
                               0x9E300000
256x256    capture      512    16 random places                  16,384 to 16,462     3.9810 to 4.0000
256x256    capture      512    the same 16 places, 200           16,384               4.0000
1024x512   s, k maxima  2048   24 random places                  135,955 to 139,748   3.7517 to 3.8563
1024x512   s, k maxima  2048   page start + 0x40 and + 0x20      136,941 (600),       3.8285
                                                                 131,074 (200)
1024x512   s, k maxima  2048   page starts                       131,074 (600, 200)   3.9999
1024x512   capture      2048   24 random places                  134,940 to 138,361   3.7893 to 3.8853
1024x512   capture      2048   page start + 0x40 and + 0x20      136,415              3.8433
1024x512   capture      2048   page starts                       131,074              3.9999
1024x512   capture      2080   page start + 0x40 and + 0x20      131,074              3.9999
1024x512   capture      2080   page starts                       131,074              3.9999
4096x512   fitted       8192   8 random places                   545,061 to 545,855   3.8420 to 3.8476
4096x512   fitted       8192   page start + 0x40 and + 0x20      549,241 (600),       3.8182
                                                                 524,288 (200)
4096x512   fitted       8192   page starts                       549,864              3.8139
4096x512   capture      8192   8 random places                   545,611 to 545,993   3.8410 to 3.8437
4096x512   capture      8192   page start + 0x40 and + 0x20      549,135              3.8190
4096x512   capture      8192   page starts                       536,898              3.9060
4096x512   capture      8224   page start + 0x40 and + 0x20      524,290              3.9999
4096x512   capture      8224   page starts                       524,290              3.9999
=========  ===========  =====  ================================  ===================  ===============

The latency is 600 cycles where the table gives none. At 200 cycles every case run took
16,384, 131,074 or 524,288 cycles. A 1024 x 512 frame takes at least 131,074 cycles, two
more than four pixels a cycle, at both latencies run, and the 4096 x 512 frame with a
pitch 32 bytes longer than the row takes 524,290 at 600 cycles. Page-aligned planes kept the rate on 1024 x 512 but not on
4096 x 512. The least rate found is 3.7517, with s and k at their maxima on
1024 x 512.

The specification's section Throughput now states that pass 2 can fall below 4.0 at 600
cycles and gives these cases as examples, not as a bound. The AXI masters' section
Outstanding bursts, the warp unit's Known limits, the design review's G7, the integration
notes and the README refer to it.

Not run
-------

- Write stalls: every job ran with AWREADY and WREADY always high.
- Latencies between 200 and 600 cycles other than the one 500-cycle case, and random
  latencies.
- Netlists: the runs used the RTL only.
- The copy of the testbench is not in the repository. The changes are the ones listed
  above, on the testbench of ``a902df9``.
