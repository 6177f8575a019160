Sign-off of the frozen RTL
==========================

Both levels were signed off from the frozen RTL (commit 8c820d2) and the
layouts built from it. The slice ran whole (``ack_slice_full``), then its
function checks and the gate-level runs again with all twelve bench runs
(``ack_slice_function``, ``ack_slice_gatesim``), because its bench had named
the workload run alone. The top ran whole
(``ack_engine_full``) while a testbench edit was uncommitted, so the checks
that build the bench ran again on the committed bench (``ack_engine_rest``),
and the crossings once more after their entries were completed
(``ack_engine_cross``). Neither level reaches ``SIGNOFF PASS``.

Slice
-----

From ``ack_slice_full``::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      2 of 2 items passed
    SIGNOFF FAIL ack_slice (not signed off): 24 passed; failed: coverage, mutants

From ``ack_slice_function``::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

From ``ack_slice_gatesim``, all twelve runs on the synthesized and the final
netlist, and power and drop over the workload window::

    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed

Setup slack +49 ps at SS, hold +18 ps at FF, in every mode. Power 47.8 mW over
the workload window, IR drop 0.55% against 0.7%.

Top
---

From ``ack_engine_full``::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  grid         15 of 15 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 121 unread inputs not listed under [[allow]]

From ``ack_engine_rest``, with the unread reserved inputs listed::

    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           1 of 6 items passed
            fail drop/VSS: 1.8206 % (at most 1.7), 12.7 mV at u_slice3 (388.214, 37.26)
            fail drop/VDD_SW0: 1.7656 % (at most 1.7), 12.4 mV at u_slice0 (88.214, 37.307)
    FAIL  levels       0 of 1 items passed
            fail ack_slice: build/signoff/ack_slice_full/report.json says FAIL

From ``ack_engine_cross``, with the reset's crossings listed::

    PASS  crossings    13 of 13 items passed
    SIGNOFF PARTIAL ack_engine (not signed off): 1 passed

Setup slack +75 ps at SS, hold +12 ps at FF, in every mode. Power 225 mW in
all, 212.7 mW of it in the SRAMs of both levels at the specification's
estimates.

What failed and why
-------------------

The top's IR drop misses its 1.7% share on VSS and on the four VDD_SW nets by
0.07 to 0.12 points. An earlier run fed from the bump pins passed at 1.68%
with 45.9 mW a slice; the workload window raised the slice to 47.8 mW, and the
drop grew with it. The M8 and M9 straps are at their widest at minimum
spacing, so the remedy is more bumps over the slices or a source model over
each pad's whole area; neither was tried.

The slice's mutant survivors are in the retransmit queue's empty flag, the
BIST controller's address end, the input skid buffer and two walker
compares. They need directed tests; the design stays as it is.

The top's levels check follows the slice's verdict.

Afterwards
----------

Directed cases for the slice's surviving mutants (a NAK beside a READ, the
walk-cycle case tightened) brought the slice's function checks to a pass with
all twelve runs: 98.5% of lines, 97.0% of branches, 26 of 30 mutants and 18 of
20 in control logic. The engine's: 99.0%, 98.0%, 29 of 30 and 17 of 20. The
remaining survivors sit inside the March test (no memory fault can be
injected at the ports), in the order of an init and a descriptor both waiting
inside the slice (not visible at the ports), in the spare entry of post
steering, in a 3-bit ECC error, and in two walker selections that cannot
change the result. The slice has not had a new whole run since.

A directed run, ``test=post_stop``, shows that ``wqe_post_ready`` stays high
while a lone post waits on a full ring; the specification has it fall within
a few cycles. The run stays out of the twelve until the RTL is fixed, and the
miss is listed.
