Power grid: M8 straps joined to M5
==================================

The first floorplan stopped in the grid step with ``PDN-0179 Unable to repair all channels``, after a
warning that the whole core was a remaining channel on M6 (PDN-0178), and every cell and SRAM lay in a
part of the supply nets that did not reach the pins.

The grid joined M6 to M8, but on asap7 both run east to west, so the two sets of straps never cross and
no via stack is made. Everything below M8 was therefore cut off from the M9 pins. We now drop the M8 straps
to the north-south M5 straps (``add_pdn_connect -layers {M5 M8}``), and the M8 and M9 straps got the 1 um
spacing that pdngen asks for straps of their length. The grid then builds with the core, all eight SRAM
grids and the M9 pins connected.

============================  ==============  ==============
                              before          after
============================  ==============  ==============
grid step                     PDN-0179        passes
parts cut off from the pins   whole core      none
============================  ==============  ==============

One warning stays: the M2 rail just above ``u_line`` has no via up for about 54 um, because the SRAM grid's
halo takes the M5 straps out there (``PDN-0257``). It is one rail pair and is left for the drop analysis
to judge. Cut spacing of the V6 and V8 arrays (the ``-cut_pitch`` values) is only checked by the DRC deck
at sign-off, which has not run yet.
