Hold buffers on functional paths
================================

The routed database of run 16 carries 4,739 hold buffers (``hold*`` cells):
3,802 from the repair after the tree, 936 from the repair at global route and
one from placement. We traced each of them to the worst fast-corner hold path
through it. The routed database was extracted again, the functional
constraints read, and the worst path to every endpoint within 100 ps of hold
slack listed. Each buffer goes to the endpoint with the least slack among the
paths that pass it. 4,709 buffers lie on such a path. The 488 on shift paths
(``SI`` pins and ``scan_in`` ports) are left aside, which leaves 4,221 on
functional paths. Run 18 is the same flow with the fix below, built through
the final stage.

Where they sit
--------------

========================================================  ======  ======
launch group -> capture group                             run 16  run 18
========================================================  ======  ======
``u_warp.u_fetch`` slots -> ``u_tile00`` to ``u_tile11``   1,698     436
``u_pyr`` collect, partial word -> ``u_pyr.u_line``          969       6
``u_match.u_fifo`` -> ``u_win0``, ``u_win1``                 201     161
``u_match.u_pack``, ``u_engine`` -> ``u_ref``                 88      16
``m_axi_rdata`` -> ``u_axi_rd`` skid and head data           572     386
other AXI inputs -> ``u_axi_rd``, ``u_axi_wr``                21      16
``u_match.u_engine`` -> itself (ring, block, SAD)            312     373
``u_warp`` planner -> planner, resampler                     195     236
``u_cdc`` configuration shadow -> its users                  115     129
other register -> register                                    50      55
shift paths (``SI``, ``scan_in``)                            488     514
total on traced paths                                      4,709   2,328
========================================================  ======  ======

The first four rows are SRAM inputs (``wd_in`` almost all, ``addr_in`` for
the rest), 2,956 buffers or 70% of those on functional paths.

Cause
-----

SRAM inputs. The macro Liberty asks for 50 ps of hold on every input, where
an SDFH flop asks for about 6 ps, and each macro clock pin hung one stage
below the net above its nearest register leaf. That made the macros nearly
the latest sinks of ``clk`` (302 to 327 ps at the slow corner, registers 287
to 330 ps), while the registers that write them sit behind clock gates that
arrive early. The four warp tiles shared one feed whose leaf is up to 58 um
away. At the fast corner the tile 11 path of run 16 reads::

   0.3  156.2 ^ u_warp.u_fetch.g_bank[3].slots[3][90]$_DFFE_PP_/CLK
  ...
  22.0  160.2 ^ clkbuf_6_25__f_clk/Y (BUFx12f_ASAP7_75t_L)
  38.4  198.6 ^ clkbuf_macro21306/Y (BUFx16f_ASAP7_75t_L)
   2.3  201.0 ^ u_warp.u_tile11.u_macro/clk (fakeram_256x128)
  50.0  253.0   library hold time

so 45 ps of skew and the 50 ps hold were paid with four buffers on that pin.
The macro's 218 ps of clock-to-output leaves the read side with room to
spare, so the macro clock is the place to fix it.

AXI inputs. Every input has a minimum input delay of 0 from the mean clock
arrival, which the constraints give as the clock pin of one register. For
hold the timer takes that pin's early arrival and the capture register's late
arrival, with no common path to take back, so a port path of about 45 ps
(port, input buffer, one gate) into the skid and head registers behind
``u_axi_rd``'s clock gates misses by a few ps and gets one or two buffers per
bit. After the tree the estimate asked for 149 of them, and global route
added some 420. The budget is not wrong for a source we know nothing about,
so it stays. A minimum delay agreed with the SoC (the interconnect's
clock-to-output) would remove most of these buffers. Note that such a buffer
can land on a shared input net: in one trial a buffer from global route on
``m_axi_wready`` cost 41 ps on its setup path to ``u_axi_wr.w_select``.

Registers. The remaining 700 or so sit on direct register to register paths
(the matcher's window ring and block store, the planner's group registers,
the configuration shadow). Launch and capture part two stages above their
leaves, and the leaves differ by a few ps, so once the derates are counted
the capture clock is late by more than a flop's clock-to-output can cover::

   1.5  157.8 ^ u_match.u_engine.ring[1022]$_DFF_P_/CLK
  31.0  188.8 v u_match.u_engine.ring[1022]$_DFF_P_/QN
  14.9  203.7 v hold33433/Y (BUFx2_ASAP7_75t_R)
   3.0  191.4 ^ u_match.u_engine.ring[792]$_DFF_P_/CLK
   8.0  199.4   clock uncertainty
 -17.4  182.0   clock reconvergence pessimism
   6.8  188.8   library hold time

This is the skew between leaves within the builder's bound (28 ps by its
own count), and the flow has no setting that changes it short of another
tree, so these stay. Scan stitching by leaf already keeps the shift paths
few.

Fix
---

Each macro still gets its own buffer beside its clock pin, but the buffer is
fed about one tree stage ahead of the registers around it
(``flow/cts_post.tcl``). The nearest register leaf sets the aim, the arrival
of its input net less the leaf's own stage, and the feed is the tree net
within 45 um of the clock pin, driving no register, that comes closest to it.
A feed more than half a stage early is passed by, because the macro pins count
in the 80 ps skew limit of the core clock. Where nothing near fits
(``u_tile00`` and ``u_win1`` on this placement) the macro stays on the input
net of its nearest leaf as before. The choice uses the tree's arrivals and no
instance names, so it carries over to the larger netlist. The same tile 11
path of run 18 needs no hold buffer::

   0.4  162.9 ^ u_warp.u_fetch.g_bank[3].slots[3][90]$_DFFE_PP_/CLK
  ...
  34.3  137.0 ^ clkbuf_leaf_22_clk/Y (BUFx12f_ASAP7_75t_L)
  29.0  166.0 ^ clkbuf_macro21306/Y (BUFx16f_ASAP7_75t_L)
   2.3  168.4 ^ u_warp.u_tile11.u_macro/clk (fakeram_256x128)
  50.0  212.8   library hold time
          39.5   slack (MET)

Three variants failed before it. Feeding every macro two levels above its
leaf left the tiles where they were, because 144 um of wire then lay between
the feed and tile 11 (5,203 hold buffers after the tree with the buffer beside
the feed's tree buffer, 3,597 with it beside the macro). The timing-driven
choice with a 30 um radius left tiles 00 and 01 and ``u_win1`` on their old
feeds (2,603 buffers in the routed database). With 45 um and no early bound it
fed ``u_win1`` 29 ps ahead of its aim (2,041 buffers), which would have put
the ``clk`` skew near 77 ps.

Figures
-------

Run 16 is the database of commit ``1dffc7b``, which our build reproduced to
the same hold counts and slacks, and run 18 is commit ``395c380``. The stage
report is ``flow/report_stage.tcl`` on the final database (constraints read
again, extraction with the platform's rules). The routed repair figures are
the flow's own.

==========================================  ===============  ===============
figure                                      run 16           run 18
==========================================  ===============  ===============
hold buffers after the tree                 3,802            1,429
hold buffers at global route                936              743
hold buffers at the routed repair           0                158
hold buffers in the final database          4,739            2,331
of them on SRAM inputs                      2,956            619
slow setup WNS, stage report                +30.4 ps         +31.5 ps
fast hold WNS, stage report                 +6.0 ps          +9.0 ps
slow setup WNS, routed repair               +30.5 ps         +30.0 ps
fast hold WNS, routed repair                +6.6 ps          +4.2 ps
worst setup into an SRAM                    +43.6 ps         +40.7 ps
worst setup out of an SRAM                  +54.6 ps         +84.0 ps
design area                                 40,498 um2       40,436 um2
``clk`` insertion, slow corner              287.2 to 329.5   267.5 to 326.4
``clk`` skew, slow and fast corner          42.3, 29.1 ps    58.9, 36.0 ps
port registers about the mean arrival       -13.6 to +7.0    -13.1 to +8.3
==========================================  ===============  ===============

The setup margin of 25 ps for the kit update holds in both views, and the
own clock report passes at both corners (the earliest ``clk`` sink is now
``u_tile11``). The route reported no DRC markers.

What was not checked
--------------------

The shift mode was not timed on run 18 (the flow repairs hold in the
functional mode only), and the sign-off was not run. The routed repair stage
ended 0.8 ps short of its own 5 ps hold aim, while the stage report, which
reads the constraints again, gives +9.0 ps. How much the fix gains depends on
the tree nets near the macros: here six of the eight found one, and
``u_tile00`` and ``u_win1`` still carry 465 buffers between them. Run 18 was
built before the comments of ``flow/cts_post.tcl`` took their final wording,
with the commands of the commit.
