Timing exceptions of the top
============================

Sign-off counted 5,244 of the top's 31,108 timed endpoints under 12
exceptions. Most of them are asynchronous inputs and the clock-domain
crossings of the register block; the largest share of the rest of the
design sits under the mode's case analysis, which is not an exception of its
own. ``make exception-coverage`` now counts, for each mode's SDC, the
endpoints that each exception covers on the routed netlist, and fails if an
exception covers nothing or if a register between the two clocks is not on
the list of synchronizer stages and held-data registers.

Before
------

The crossings were bounded clock-wide, from all of ``clk_core`` to all of
``hclk`` and back. Endpoints covered, on the layout of the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Exception
     - func
     - shift
     - sleep
     - flow
     - Reason
   * - max delay and no hold, ``clk_core`` to ``hclk``
     - 71
     - 71
     - 71
     - 269
     - crossings into a synchronizer or onto held data
   * - max delay and no hold, ``hclk`` to ``clk_core``
     - 129
     - 129
     - 129
     - 129
     - same
   * - from ``rst_n`` and ``pwr_sw_good``
     - 476
     - 475
     - 480
     - 476
     - asynchronous inputs, synchronized where they enter
   * - from ``hresetn``
     - 197
     - 197
     - 197
     - 197
     - same
   * - case analysis on ``scan_en`` and ``test_mode``
     - 7,757
     - 7,757
     - 7,757
     -
     - the mode itself
   * - case analysis on the sequencer's clamp and clock outputs
     -
     -
     - 2,614
     -
     - sleep: slice clocks stopped, clamps shut
   * - case analysis on ``test_mode``
     -
     -
     -
     - 2,974
     - layout holds test mode off

In the three sign-off modes the 200 endpoints between the clocks were
already synchronizer stages and held-data registers. In the flow's SDC the
clock-wide bound from ``clk_core`` to ``hclk`` also covered 198 scan-enable
pins of the ``hclk`` chain, whose input budget counts from ``clk_core``. About
470 of the endpoints under ``rst_n`` are synchronous-reset data pins that the
test-mode reset bypass reaches, because the timer does not prune that
multiplexer with ``test_mode`` held at 0.

After
-----

The clock-wide bounds are gone. ``constraints/ack_engine_crossings.sdc``
bounds four groups of paths by their launching clock pins and capturing data
pins, each to one period of the capturing clock with no hold check. The flow
swaps every flop for its scan twin after reading its SDC, which drops
exceptions that name the old pins, so the flow's SDC names the launching
registers' output nets and the capturing clock instead; both forms cover the
same 200 endpoints. ``scan_en`` gets a bound of its own into ``hclk`` in the
flow.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Launched by
     - Captured by
     - Endpoints
   * - request into its synchronizer
     - ``u_register_block.request``
     - ``u_command.u_bus_sync.first_stage[0]``
     - 1
   * - command words
     - the register block's request copies (index, write, data byte, map
       index, map data, map flip, init PSN)
     - the command unit's state, acknowledge, response, map and init
       command registers and BIST starts
     - 128
   * - acknowledge and core reset into their synchronizer
     - ``u_command.acknowledge``, ``u_core_reset.second_stage``
     - ``u_register_block.u_core_sync.first_stage[1:0]``
     - 2
   * - response words
     - ``u_command.response_rdata``, ``response_error``,
       ``response_map_read``, ``response_map_status``
     - ``hrdata_q``, ``map_rdata``, ``map_rstatus``, the data-phase state,
       ``hreadyout_q``, ``hresp_q``
     - 69

Every held-data capture register loads only in the cycle in which the
synchronized request or acknowledge is seen, and the words it reads do not
change from the request's rise to the acknowledge's fall.

The held-data argument failed in one case, found while listing the
endpoints: ``hresetn`` cleared the command words at the next ``hclk`` edge,
about two ``clk_core`` cycles before the command unit saw the request fall,
and an init waiting behind one still presented to its slice read them in
that window. The register block now copies the words as the request rises
and does not reset the copies (review row F3), so the argument holds
through a reset too.

Sign-off's timing checks with the narrowed constraints, ``--only timing``:

.. list-table::
   :header-rows: 1

   * - Constraints and layout
     - Setup (ps)
     - Hold (ps)
     - Exceptions
     - Excepted / timed endpoints
   * - clock-wide, frozen-RTL layout
     - +96.3
     - +13.9
     - 12
     - 5,244 / 31,108
   * - narrowed, same layout
     - +96.3
     - +13.9
     - 16
     - 5,244 / 31,108
   * - narrowed, layout rebuilt with them
     - +105.0
     - +11.4
     - 16
     - 5,248 / 31,080

Sign-off's exceptions check reported no exception without a reason, none
matching no path, and no blanket. The excepted count hardly moves, because
almost all of it is the asynchronous inputs' bounds.

The check was seen to fail on three bad inputs (``make checks-selftest``):
the flow SDC with a clock-wide bound added back (198 rows, "under a bound
from a whole clock"), an exception on a path that does not exist ("matches no
endpoint"), and a netlist copy in which an ``hclk`` register is fed from a
``clk_core`` register off the list ("captured by a register that is not
listed").
