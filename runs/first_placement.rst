First placements: LVT scan flops and the reset crossings
========================================================

The first placement ran on the register file, crossing and AXI masters with the other units still
skeletons (46,778 cells, 15,422 registers). It reached detailed placement at 56% utilization with a
worst slack of -218 ps, and showed two faults of ours rather than of the RTL.

Flops had become RVT. Synthesis maps every register to an LVT ``DFFHQNx1``, but the floorplan step's repair
swapped 19,649 instances to another Vt where slack allowed, flops included, and the scan swap kept each
flop's Vt. The placed netlist had 14,662
``SDFHx1_ASAP7_75t_R`` against 689 LVT. The plan counts on LVT clock-to-output (about 82 ps against
110 ps), so the scan swap now always takes the LVT ``SDFH`` of the same drive.

The reset ports crossed into the other domain with the bound meant for register-to-register crossings::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_fabric_rst_sync.held$_DFF_PN0_ (recovery check against rising-edge clock clk)
        909.00  909.00   max_delay
                               -128.60   slack (VIOLATED)

That bound counts from the port's 1,000 ps input delay, so no layout can meet it. The reset ports now get
their own bound of input delay plus one core period. The AXI valid and ready outputs, each its flop ANDed
with ``rst_n``, gave a port-to-port path of 400 ps in and 450 ps out against 909 ps (-146 ps). The flops
hold 0 whenever ``rst_n`` changes, so only the asynchronous assertion passes the gate; setup on those five
paths is no longer checked, hold still is.

========================  ============  ============
                          run 2         run 3
========================  ============  ============
cells (synthesis)         46,778        98,976
LVT share of scan flops   5%            100%
worst setup slack         -218 ps       -25.5 ps
total negative slack      -100.4 ns     -0.19 ns
worst path                reset port    ``u_pyr`` into ``u_line``
========================  ============  ============

Run 3 already had more RTL in it, so its slack is not a like-for-like comparison; the reset paths were met
by over 600 ps in it. Slack is at placement with ideal clocks, before the tree.
