Warp read bandwidth
===================

Run 55 counted the warp's read traffic (ARID 3) over single WARP jobs on the RTL of
commit ``8a61632``, at 200 ``clk`` cycles of read latency with AWREADY and WREADY always
high, and one job at 600 cycles. The integration notes' section Read latency and
bandwidth gives its figures.

How it was run
--------------

The copy of ``tb/fba_tb.sv`` of run 54 (``runs/warp_rate.rst``, section How it was run)
was made again on the testbench of ``8a61632`` with one more change: two counters by ID,
of the bytes that every AR handshake asks for (32 x (ARLEN + 1)) and of the R beats taken,
cleared before the job and printed after it::

    always @(posedge clk) begin
      if (m_axi_arvalid && m_axi_arready_in) probe_ar_bytes[m_axi_arid] += 32 * (int'(m_axi_arlen) + 1);
      if (m_axi_rvalid_in && m_axi_rready) probe_r_beats[m_axi_rid_in] += 1;
    end

``run_job`` is the testbench's own, so every output plane, STATUS and WARP_PIXELS is
compared with the reference model's. The planes start on page boundaries (CAP_Y at
0x9E000000, CAP_C 2 MB above it, the outputs 4 and 6 MB above; 5, 8 and 12.5 MB for the
4096 x 512 frame), and the row pitch is twice the width. New frames of ``frame()`` in
``model/gen_cases.py`` (seeds 55, 56 and 57) carry WARP jobs written by its
``write_job``:

==========  =========================================================  ==========  ====
frame       model (MODEL_S, MODEL_K, MODEL_TX, MODEL_TY)               CENTER      NORM
==========  =========================================================  ==========  ====
256x256     fit to the workload capture: 0x01080000, 0, 0x00040000,    (128, 128)  8
            0xFFFE0000
256x256     s = 1.02, k = 0.025: 0x01051EB8, 0x00066666, 0x0001999A,   (128, 128)  8
            0xFFFF199A
256x256     capture: 0x0107AE14, 0x000A3D71, 0x00038000, 0xFFFDC000    (128, 128)  8
256x256     s and k at maxima: 0x01100000, 0x00100000, 0, 0            (128, 128)  8
256x256     s at its maximum: 0x01100000, 0, 0, 0                      (128, 128)  8
256x256     s at its minimum: 0x00F00000, 0, 0, 0                      (128, 128)  8
1024x256    s = 1.02, k = 0.025; s at its maximum                      (512, 128)  10
4096x64     s = 1.02, k = 0.025; s at its maximum                      (2048, 32)  12
==========  =========================================================  ==========  ====

The run also took the workload's own WARP job (``tests/cases/workload``) and run 54's
1024 x 512 and 4096 x 512 jobs. The 16 jobs ran 8 at a time and took 28 seconds.

Results
-------

Every job ended in ``BENCH PASS`` with its outputs equal to the model's, and in every job
the R beats of ID 3 were the AR bytes of ID 3 divided by 32; no other ID read. The rate
is the bytes of ARID 3 divided by WARP_CYCLES, which is also the beats of ARID 3 every 32
cycles. Each line is in ``runs/warp_reads_run55.txt``.

==========  ===========================  =========  ===========  ==========  =========
frame       model                        latency    ARID 3       WARP        beats
                                                    bytes        CYCLES      every 32
==========  ===========================  =========  ===========  ==========  =========
256x256     workload WARP job (capture)  200        208,896      16,384      12.750
256x256     fit to the workload capture  200        208,896      16,384      12.750
256x256     capture                      200        208,896      16,384      12.750
256x256     s at its minimum             200        210,816      16,384      12.867
256x256     s = 1.02, k = 0.025          200, 600   221,184      16,384      13.500
256x256     s and k at maxima            200        221,184      16,384      13.500
256x256     s at its maximum             200        221,184      16,384      13.500
1024x256    s = 1.02, k = 0.025          200        897,024      65,537      13.687
1024x256    s at its maximum             200        909,312      65,536      13.875
1024x512    capture, and s and k at      200        1,794,048    131,074     13.687
            maxima with its shift
4096x64     s = 1.02, k = 0.025          200        915,456      65,536      13.969
4096x64     s at its maximum             200        927,744      65,536      14.156
4096x512    fitted                       200        7,225,344    524,288     13.781
4096x512    capture                      200        7,249,920    524,290     13.828
==========  ===========================  =========  ===========  ==========  =========

A 256 x 256 strip with s of 1 or more reads all 256 luma and 128 chroma rows, so those
jobs read 768 rows, 8.5 or 9 beats a row on average. The rates lie between 12.75 and 14.16 beats every 32 cycles,
14.0 to 15.6 GB/s at 1.1 GHz and 15.9 to 17.7 GB/s at 1.25 GHz (bytes a cycle times the
clock). The bounds of 21 beats over a frame's full strips and 26 over a run of output rows
within a strip follow from the warp unit's sizing, not from this run.

Not run
-------

- The 4000 x 3000 frame: the testbench copy's memory holds 16 MB, and no 12 MP case with
  expected planes exists.
- The rate over windows shorter than a frame, such as the rings' fill at the start of a
  WARP; the counters give only a job's totals.
- Write stalls, random latencies, and latencies other than 200 cycles but for one job at
  600 cycles.
- Netlists: the runs used the RTL only.
- The copy of the testbench is not in the repository. Its changes are the ones listed here
  and in run 54's record, on the testbench of ``8a61632``.
