Landing checks on the full netlist
==================================

``.ci/run`` was run on this checkout with an empty ``HOME``, after the flow had placed the 148,399-cell
netlist, so its placement step found its inputs unchanged. A first run, which did synthesize and place,
took 93 s for that step.

=======================================  ========  =====================================================
step                                     seconds   result
=======================================  ========  =====================================================
sign-off lock, design, bench             217       bench fails (``STATUS 00000000 after START``)
place (unchanged inputs)                 1         passes
placed layout and floorplan check        7         passes: check_setup clean, supplies, macros, 16 chains
floorplan check on the bad case          0         refuses it, as it must
equivalence of the placed netlist        51        equivalent
sign-off early on the placed DEF         349       lock, taps, exceptions, constrained pass; sdc fails
total                                    625
=======================================  ========  =====================================================

With synthesis and placement redone the run stays near 12 minutes, inside the 20 we aim at. The two
failures are not in the flow. The bench's workload run fails in the RTL. ``sdc`` fails because the sign-off
configuration gives no port entry for ``rst_n``, ``hresetn`` and the scan ports in mode ``func``, none for
any port in mode ``shift``, and no driver or load for any port::

    fail input_delay/func: hresetn, scan_in[0]: no [[timing.port]] gives input_ns
    fail driver/func: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and 240 more: driven by BUFx4_ASAP7_75t_R,
         and no [[timing.port]] gives its driver

The constraints already hold those figures (resets and scan ports at their domain's budget, 3 ns on every
port in shift, a ``BUFx4`` driver and 5 fF); the entries belong in the configuration.

The first landing run also showed the check target passing without the LEF sizes, so utilization, halos
and pin channels were not measured in it; the target now passes them, and the check gives 0.560 and no
failure on this layout.
