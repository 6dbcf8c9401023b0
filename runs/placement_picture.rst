Placement picture
=================

``runs/pictures/fba_placement_small.png`` (900 pixels wide) and ``runs/pictures/fba_placement.png``
(2,400 pixels) show the final DEF of run 26 (commit ``6c0f9ed``, the release 1.1 RTL with SLVT clock tree
buffers; a trial build of the same flow scripts gave a byte-identical DEF, which is the one drawn) on its die
of 325.296 x 204.93 um, with every standard cell coloured by the unit it belongs to and the eight macros drawn
as pale boxes labelled with their instance names. Run 24's layout (LVT tree) has the same floorplan; its
counts stand in the table, and its pictures are in the history of these files.
``runs/pictures/fba_placement_1_0.png`` and ``fba_placement_small_1_0.png`` show release 1.0 (run 22, commit
``ce78128``, die 341.28 x 214.92 um). A legend under the die gives each colour and how many cells carry it.
The routing is left out, so the picture can be read against the floorplan regions of the specification
(Floorplan, RTL freeze table).

``make picture-placement`` draws both from ``build/flow/results/asap7/fba/base/6_final.def``. Another layout
can be drawn without building the final stage, for example
``make picture-placement PLACEMENT_DEF=build/export/fba_placed.def``. The pictures land in
``build/pictures`` and the counts in ``build/pictures/placement.log``.

Colours
-------

A unit is a top-level instance of ``fba``. The cells that are no unit's logic have neutral colours.

=======================  ===========  ======================================================  ========  ========  ========
group                    colour       contents                                                1.0       run 24    run 26
=======================  ===========  ======================================================  ========  ========  ========
``u_warp``               blue         coordinate generator, tile store, bilinear resampling     87,734    61,803    62,044
``u_match``              red          coarse and fine SAD search                                34,022    33,746    33,849
``u_pyr``                green        luma pyramid                                              15,975    15,986    16,142
``u_axi_wr``             orange       AXI write master                                           8,887     8,937     8,905
``u_fit``                purple       model fit                                                  7,450     7,313     7,282
``u_regs``               brown        AHB-Lite slave, register file                              3,207     3,556     3,561
``u_cdc``                pink         crossings between ``hclk`` and ``clk``                     2,798     2,652     2,567
``u_ctrl``               cyan         job sequencer                                              2,024     2,001     2,007
``u_axi_rd``             olive        AXI read master                                            1,481     1,485     1,481
reset synchronizers      dark olive   ``u_fabric_rst_sync`` and ``u_core_rst_sync``                 20        23        31
                         and indigo
clock tree               black        ``clkbuf_*``                                               1,560     1,454     1,385
hold buffers             dark grey    ``hold*``                                                  3,800     3,677     3,378
other                    grey         spares and cells with no signal path to any unit           1,177     1,027     1,048
fill and tap             light grey   fill, decap, tap and row end cells                       224,935   198,392   200,772
=======================  ===========  ======================================================  ========  ========  ========

The script counts 170,135 cells outside fill and tap in 1.0, 143,660 in run 24 and 143,680 in run 26. The two reset
synchronizers hold too few cells to be seen at either size, and the 840 spare cells make up most of
"other".

How a cell finds its unit
-------------------------

The netlist is flat, so only registers and kept instances still have names of the form ``u_warp.…`` (43,600
cells). Synthesis names every other gate ``_N_``, and the later stages add ``rebuffer*``, ``remap*`` and
port buffers. The script gives each of these cells the unit that most of its neighbours already carry,
counting over the signal nets with a net of N pins weighing 1/(N-1), and repeats this outwards from the
named cells. On run 24's DEF seven rounds assigned 119,998 cells, on run 26's eight rounds 97,836.

This is a vote, not the RTL hierarchy. A gate between two units can take the colour of its neighbour, so
a border between units is uncertain by a few cells. The counts were not compared with a hierarchical
synthesis.

What the picture shows
----------------------

The positions below were measured on run 16's layout, the first that the script drew, for release 1.0;
run 22's picture shows the same arrangement. The 1.1 picture keeps it on the smaller die, with the warp
over the east half and the write master along the north edge.

The four tile banks sit in the south-east as planned, and ``u_warp`` fills the whole east half and the
middle of the die around them (x = 153 to 311 um for 80% of its cells). ``u_match`` lies in the west
around ``u_win1``, ``u_win0`` and ``u_ref`` and reaches up to y = 154 um. ``u_pyr`` takes the north-west
around ``u_line``, and ``u_axi_wr`` runs along the north edge under the AXI write pins, which are over the
east half.

Some units are not where the floorplan table puts them. The register slave, the crossings and the
control lie around ``u_win0`` and ``u_ref`` at mid height (x = 64 to 148 um, y = 57 to 140 um for 80% of
their cells), not in the north-west band, and ``u_fit`` sits at the south edge around ``u_win0``.
``u_axi_rd`` lies near the die centre (x = 145 um, y = 145 um on average) rather than under its pins over
the west half of the north edge. The placer was given no region for any unit, so these positions are its
own choice.

The dark grey block at the west edge of ``u_line``, where its pins are, is made of hold buffers.

The band rule's patch
---------------------

``runs/pictures/fba_meco_patch.png`` shows the window of release 1.2's patched layout around the band
rule's metal-only ECO (about 98 x 106 um, x = 102 to 200 um and y = 10 to 115 um), drawn by
``make picture-meco`` from ``build/meco/6_final.def`` and its change report (trial build, byte-identical to
run 28's DEF). The 32 spares that the patch uses are red and the spares left free orange, the 14 registers
that the patch reads and the four gates whose input it took over green, and the wires of the 52 nets that
the ECO routed again blue, on every layer from M1 to M7 at once. Every other cell is the grey ground. The
five clusters of used spares lie at x = 142 um (y = 22, 62 and 102 um) and x = 183 um (y = 22 and 62 um),
and the registers west of them; the long vertical wires run to cluster 12, which holds one NOR2x2, and
the tie-low nets of the five clusters were routed again too.
