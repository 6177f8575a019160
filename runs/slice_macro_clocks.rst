Slice clock tree: the SRAM clock pins
=====================================

The tree builder puts every macro on a tree of its own, balanced apart from
the registers. The slice's SRAM clock pins (``rclk`` and ``wclk``) are
therefore taken off ``clk_core`` before the tree is built. The first flow
then hung each macro on the nearest leaf net of the register tree, with no
buffer of its own.

The routed slice then failed the slew limit at the slow corner on the two
leaves that took the ring banks:

::

   Pin                                    Limit    Slew   Slack
   u_retransmit.write_pointer[2]$_SDFFE_PP0P_/CLK  320.00  406.26  -86.26 (VIOLATED)
   clkbuf_leaf_44_clk_core/Y             320.00  403.33  -83.33 (VIOLATED)

Each SRAM clock pin loads 25 fF (Liberty ``capacitance : 0.025``), so the
BUFx4f of one leaf drove two banks, four pins and 118 fF in all, against
about 10 fF on an ordinary leaf.

Each macro now gets a buffer of its own (BUFx16f, LVT) beside its clock
pins, fed from the net that drives the chosen leaf buffer, so that it sits
at the same depth as the registers next to it.

.. list-table::
   :header-rows: 1

   * - Routed slice, same netlist
     - Hung on a leaf
     - Own buffer
   * - Setup slack, SS (ps)
     - +19.9
     - +37.6
   * - Hold slack, FF (ps)
     - +18.2
     - +15.6
   * - Slew and capacitance violations
     - 33
     - 0
   * - Cells (without fill)
     - not recorded
     - 16,426

Setup and hold are the flow's own figures on extracted wires. Sign-off's
timing checks passed on the layout with its own buffers (setup +50.6 ps,
hold +16.8 ps, clock slew 31 ps).
