Slice sign-off runs
===================

The routed slice went through the timing checks first and then through
whole runs of ``signoff/ack_slice.toml``. The first four runs were on a
netlist of 12,305 synthesized cells (16,402 placed without fill).

Timing checks
-------------

``--only slack,electrical,clocks,sdc,constrained,exceptions`` passed on the
first try, on the layout of an earlier netlist (setup +50.6 ps, hold
+16.8 ps), within every whole run below, and again on the final layout
(setup +49.1 ps, hold +17.9 ps, 18,462 timed endpoints). No flow change was
needed for timing, and no ECO stage was written.

First whole run
---------------

``SIGNOFF FAIL``: 16 passed. Every check that reads the routed netlist as
Verilog stopped in its reader:

::

   ERROR rtl          0 of 1 items passed, 10 s
       error run: yosys exited with 1: .../layout/final.v:82431: ERROR: Cannot add cell
       `\u_ring0_u_macro_clock' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 472 s
       fail SS: 6 of 16965 loaded nets have no or partial parasitics (unrouted or open?):
       u_ring0_u_macro_clock, u_ring1_u_macro_clock, ...

The buffer that drives each SRAM clock pin had the same name as the net it
drives. The buffer is now ``<macro>_clock_buffer`` and its net
``<macro>_clock``. The layout is otherwise the same, so routing, DRC and LVS
results carried over.

Second whole run
----------------

``SIGNOFF FAIL``: 21 passed, every layout and timing check among them
(setup +35.0 ps at SS, hold +17.9 ps at FF, router and DRC clean). Bench,
coverage, mutants, both gate-level simulations, power and IR stopped
because the engine testbench, in which the slice is tested, needs a model
of the QPN map that the slice's configuration did not name:

::

   ERROR bench        0 of 1 items passed, 139 s
       error run: the bench does not build: %Error-MODMISSING: rtl/common/ram_1rw_2048x39.sv:26:3:
       Cannot find file containing module: 'fakeram7_2048x39' (a macro needs its [[macro]] entry, ...)

With that model named, power and IR ran and IR failed at the state macros,
which led to the grid change in the IR record.

Third and fourth whole runs
---------------------------

The third run, on the new grid, failed DRC in two rules (M7 width and V6
spacing, see the IR record). The fourth, with the M7 straps moved, passed
every layout check but failed ``rtl``: the slice RTL had changed after
synthesis (2,749 of 2,791 registers differed), so the layout was rebuilt
from a new synthesis.

Fifth whole run
---------------

On the netlist synthesized from the changed RTL (11,703 logic cells, 15,684
placed without fill, die 88.02 x 71.01 um), ``SIGNOFF FAIL`` with 25 passed. Every layout, timing,
power and IR check passed. What failed is the testbench's reach and the
record:

::

   FAIL  coverage     1 of 3 items passed
       fail lines: 80.3 % (at least 90), 428 of 533 covered
       fail branches: 66.524 % (at least 90), 155 of 233 covered
   FAIL  mutants      0 of 2 items passed
       fail all: 26.667 % (at least 85), 8 of 30 caught
       fail control: 50 % (at least 70), 10 of 20 caught
   ERROR record       0 of 1 items passed, 0 s
       error run: runs/signoff.csv has no row for ack_slice: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ns)
     - 0.0491
     - 0.2716
     - 0.3765
   * - Hold slack, func (ns)
     - 0.0401
     - 0.0249
     - 0.0179
   * - Setup slack, sleep (ns)
     - 0.0491
     - 0.2716
     - 0.3774
   * - Setup slack, shift (ns)
     - 5.474
     - 5.629
     - 5.710

Hold in shift and sleep equals hold in func. Clock latency 0.168 ns, skew
24 ps, port skew 13 ps, clock slew 26 ps. Router violations 0, DRC 0 on 36
of 72 windows (23,313 markers in rules that stock blocks also break, not
judged), LVS, equivalence and the RTL comparison passed. Power 45.9 mW
(43.1 mW of it in the SRAMs, from their views), IR drop 0.54% (3.79 mV)
against 0.7%. Wire 112,572 um, cell area 2,275.9 um\ :sup:`2`,
utilization 63.2%.

Not checked: the DRC deck ran on half of the windows in each run (two draws
on the previous layout); the SRAMs have no layout, so LVS and DRC take them
as their LEF pins; their timing and power are typical-corner estimates.
