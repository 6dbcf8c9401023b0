First sign-off run
==================

The sign-off command ran whole on the routed database of run 11 (commit
``51dd435``'s RTL and flow) with four jobs. The session ended before the run
did, so it was stopped; the checks below are the ones that had reported by
then, in the order they finished::

    FAIL  size         fail cells: 1.5982e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    FAIL  structure    fail constant_output: 30 constant outputs not listed ...
                       fail unread_input: 99 unread inputs not listed ...
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    FAIL  crossings    fail unlisted/func: 895 crossings with no [[crossing]] entry ...
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        13 of 13 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed

Setup, hold, recovery, removal, gating and pulse width pass in both modes at
the slow and the fast corner with extracted parasitics and the derates. The two
configuration faults were mended and checked alone on the same database:
``structure`` now lists the port bits that the AXI and AHB use fixes (32-byte
aligned full-width bursts of at most 16 read and 4 write beats, sample bits
15:10, the B ID and HTRANS bit 0), and ``crossings`` lists every crossing with
its scheme (the two reset synchronizers, the handshake and level
synchronizers, and the configuration and result words qualified by their
synchronized requests). Both pass alone (``--only structure``, 71 s, and
``--only crossings``, 196 s).

``size`` stays a miss: the block has 159,820 cells without buffers and ties
against a ceiling of 150,000, 1.5 times the limits' 100,000. Gate-level
simulation, the RTL check, mutants, DRC, routing, static drop, clocks, the SDC
checks and the goals had not reported when the run was stopped, so they are
unchecked on this database. The SRAM figures rest on typical views only.
