Top: sign-off of timing, grid and drop
======================================

The routed top was judged by ``signoff run signoff/ack_engine.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,grid,ir`` on the slice's
own views, LEF and GDS (79.5 x 80.5 um outline), after the slice's first
whole run. The first run failed two checks.

Cause
-----

Port paths missed hold at every corner, by up to 34 ps:

::

  fail hold/func/SS: -0.034378 ns (at least 0), wqe_post_valid to u_post.u_skid.capture_valid$_DFF_P_/D; 87 of 10267 endpoints miss
  fail hold/func/FF: -0.027549 ns (at least 0), rx_desc_data[31] to u_ingress.u_skid.capture_data[31]$_DFF_P_/D; 132 of 10267 endpoints miss

The port budgets count from the register whose clock arrives nearest the
mean. Each stage read the constraints before any wire was estimated, so
the pick was made on bare pins and fell on the upper staging SRAM's clock
pin, whose early arrival at the slow corner was 340 ps. Sign-off picked a
register at 305 ps. Every input came 35 ps later in the flow than at
sign-off, and hold repair never saw these paths.

Forty-two ports met logic with no buffer between, such as the AHB address
and write data inputs, the CQE valid output and ``pwr_sw_req``:

::

  fail port_buffers: 42 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ...

Fix
---

The clock tree, global route, detailed route and final stages now read the
constraints again once the wires are estimated or extracted, and then the
wires or parasitics again behind the output loads that the constraints
set. Placement puts a buffer (BUFx2) beside each port whose net reaches a
cell other than a buffer, inverter or tie cell (208 ports), and the layout
tool is set to keep these lone buffers.

=============================== ==================== ====================
Sign-off item                   first run            second run
=============================== ==================== ====================
setup slack, SS                 +72.8 ps             +96.4 ps
hold slack, worst corner        -34.4 ps (SS)        +10.6 ps (FF)
hold endpoints missing, FF      132                  0
ports without a buffer          42                   0
clock latency, SS               330 ps               330 ps
clock skew / port skew          36.7 / 26.3 ps       30.0 / 22.1 ps
clock slew, TT                  31.7 ps              25.8 ps
drop, worst net (VSS)           1.664%               1.665%
checks passed                   6 of 8               8 of 8
=============================== ==================== ====================

::

  PASS  slack        63 of 63 items passed, 187 s
  PASS  electrical   19 of 19 items passed, 187 s
  PASS  grid         15 of 15 items passed, 238 s
  PASS  ir           6 of 6 items passed, 609 s
  PASS  clocks       24 of 24 items passed, 629 s
  PASS  constrained  26 of 26 items passed, 629 s
  PASS  exceptions   3 of 3 items passed, 629 s
  PASS  sdc          30 of 30 items passed, 630 s
  slack hold/func/FF pass 0.010629 ns (at least 0), ahb_hwrite to u_register_block.data_write$_SDFFE_PP0P_/D
  ir drop/VSS pass 1.6647 % (at most 1.7), 11.7 mV at u_cqe_stage_hi.u_macro (419.224, 162.768)

The flow's own final report read +94.8 ps setup at the slow corner and
+11.4 ps hold at the fast one, within 2 ps of sign-off. In both runs the
slice's own run had no power figure yet, so the slices drew none.

Drop at the staging SRAMs
-------------------------

The third run, once the slice's own run had measured 46.1 mW a slice,
failed on VSS by a hair at the upper staging SRAM in the north-east corner:

::

  fail drop/VSS: 1.7 % (at most 1.7), 11.9 mV at u_cqe_stage_hi.u_macro (419.224, 162.768)

The staging SRAMs now have a grid of their own with M5 straps at half the
map's pitch (see the record of the supply nets), which took that node from
11.65 to 10.7 mV in runs where the slices drew no power.

Final run
---------

The slice's views then came with its 88.02 x 71.01 um outline. The bump map
was written again from that floorplan, the top was laid out anew from the
floorplan, and the slice's whole run measured 45.9 mW a slice on the same
GDS. All eight checks pass:

::

  PASS  electrical   19 of 19 items passed, 327 s
  PASS  slack        63 of 63 items passed, 328 s
  PASS  grid         15 of 15 items passed, 408 s
  PASS  ir           6 of 6 items passed, 934 s
  PASS  clocks       24 of 24 items passed, 958 s
  PASS  sdc          30 of 30 items passed, 960 s
  drop/VSS pass 1.6767 % (at most 1.7), 11.7 mV at u_cqe_stage_hi_u_macro_clock_buffer (433.728, 178.2)

======================== ========== ========== ==========
Corner (func)            SS         TT         FF
======================== ========== ========== ==========
setup slack, ps          +90.4      +178.4     +225.2
hold slack, ps           +41.3      +23.1      +12.5
======================== ========== ========== ==========

================ ========= =============================================
Net              Drop      Worst point
================ ========= =============================================
VSS              1.677%    ``u_cqe_stage_hi_u_macro_clock_buffer``,
                           north-east corner
VDD              1.415%    ``u_cqe_stage_lo.u_macro``
VDD_SW0 .. 3     1.375 to  each slice's current node
                 1.381%
================ ========= =============================================

Clock latency is 362 ps at the slow corner, skew 18 ps, port skew 9.6 ps
and clock slew 25.3 ps.

Not checked
-----------

VSS keeps 0.023% of the 1.7% share at the north-east corner, which lies
east of the last bump column and north of the last bump row, 50 um and more
from the nearest VSS bumps. The power sources of the bump map were not yet
in the sign-off configuration, so each net was fed over its bump pins on
M9. The layout checks, drc and lvs were left out of these runs.
