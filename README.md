# Requester acknowledgment engine

The acknowledgment engine of a 400GbE RDMA NIC's go-back-N requester, in
ASAP7 at 900 MHz. It keeps the unacknowledged WQEs of 256 connections,
retires them against ACKs, NAKs and read responses, reports completions and
requests retransmissions. Four identical hardened slices (`ack_slice`, 64
connections and 6 SRAMs each) sit on the switched rail VDD_SW under the
always-on top (`ack_engine`, 3 SRAMs). The NIC carries two engines, one per
port.

<img src="doc/img/ack_engine.png" alt="routed top" width="480">

The routed top: the QPN map at the west end, the four slices in a row along
the south edge, the staging SRAMs at the north-east corner, the spine along
the north strip.

**Status: signed off.** Both levels give `SIGNOFF PASS`, held to the
release bars, from one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 2bff547, and the project's own checks in that run pass.
Release 1.0 is described in `doc/release_notes.rst`.

## Targets and results

Figures come from one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 2bff547 (`runs/signoff_closing.rst`): the sign-off runs of
both levels in it and the project's checks that follow them. Release 1.0
adds documents, records and the CI's tool check to that commit, none of
which the build or sign-off reads. SRAM timing and power rest on the kit's
typical-only SRAM views and on the specification's per-macro power
estimates, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +85.8 ps (slice), +101.8 ps (top), +85.8 ps flat | `make signoff` at 2bff547, `make flat-timing` |
| Hold, SS and FF, 10 ps uncertainty | not negative | +17.8 ps (slice), +6.5 ps (top), +5.7 ps flat | same |
| Modes | func, shift, sleep | timing passes in all three at both levels | same |
| Throughput | one descriptor a cycle (1000 a kcycle) | 1000 | `test=workload` |
| Descriptor to retransmit request | at most 12 cycles | 12 (11 when the walk stops in its first cycle) | `test=nak_latency` |
| Slice size | 12,000 cells planned (26,000 estimated) | 11,495 synthesized, 15,756 placed; `RETIRE_WIDTH` 4 | `make signoff` at 2bff547 |
| Top size | 17,000 cells planned | 16,883 synthesized, 23,525 placed | `make signoff` at 2bff547 |
| Engine | about 121,000 cells estimated, 65,000 planned | 62,832 synthesized over both levels, 86,549 placed | same |
| SRAMs | 27 | 27 (6 in each slice, 3 in the top) | |
| Slice outline | near-square, 54% start, channels at most 12 um | 88.02 x 71.01 um (6,250 um2, goal 6,251), 63.8% placed, 11.98 um channels | `make signoff` at 2bff547, floorplan check |
| Top outline | about 3:1, slices along the south | 445.07 x 181.98 um (80,993 um2, goal 81,000), 2.45:1 as derived in the plan | same |
| SLVT share | at most 28% at each level | 0.8% (slice), 4.6% (top) | `make level-summary` |
| Static IR drop, slice | 0.7% share | 0.548% | `make signoff` at 2bff547 |
| Static IR drop, top | 1.7% share, each rail from its own bumps | VSS 1.549%, VDD_SW0 to 3 1.47%, VDD 1.07% | same |
| Power, workload window | estimate | 225.4 mW (47.8 mW a slice, of it 43.6 mW SRAM) | same |
| DRC and LVS | clean | clean at both levels | same |
| Isolation simulation | no top flop or output unknown with the slices off; power-down and power-up complete | passes on the final netlists: all four slices go off and come back, traffic resumes | `make isolation-sim` |
| BIST | March C- on all 27 SRAMs, at RTL and on the final netlists | fault-free pass and every planted fault found in its own unit, 11 fault cases | `test=bist`, `make bist-faults bist-faults-gate` |
| Scan | every chain shifts with `pwr_sw_req` high | 16 slice chains of 700 to 701 flops, 4 top chains of 1,121 to 1,122, one `hclk` chain of 303; `pwr_sw_req` high throughout | `make scan-sim-slice scan-sim-top` |

## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan with its derivations, review
  table with a result for every finding, and both protocol models, which
  pass (`make model`).
- RTL of both levels at full size, `RETIRE_WIDTH` 4. Three changes were made
  after the freeze, each with the failing case that was its reason (review
  rows P4, F1 and F3): posts wait while an init is inside the slice,
  `wqe_post_ready` falls while a post waits on a full ring, and the register
  block copies the command words so that `hresetn` cannot change them in
  mid-command.
- Testbench: twelve runs, with every directed case of the review table and of
  the faults found later, and BIST against planted stuck-at and coupling
  faults. Coverage and mutants pass at both levels; the slice's two walker
  survivors are proved equivalent (`make walker-proof`).
- Layout of both levels to GDS in the frozen outlines, with the bump pads
  drawn on M9. Every sign-off check passes at both levels: timing in func,
  shift and sleep at the slow, typical and fast corners, clocks, slew and
  load, constraints and exceptions, placement, routing, grid, static drop on
  every net, DRC, LVS, equivalence, structure, crossings, gate-level
  simulation of every run, power, levels, goals and the recorded figures.
- The crossing bounds between `clk_core` and `hclk` name only synchronizer
  stages and held-data registers (`make exception-coverage`).
- The project's own checks on the final netlists: isolation simulation, scan
  shift through every chain of both levels, the four-state reset check, flat
  timing across the hierarchy, port-register clocks, the SLVT share, the
  floorplan check, the UPF check, BIST fault runs at RTL and on the netlists,
  and the hand-off read-back.
- Hand-off views (`make handoff`), UPF, bump map and integration notes
  (`doc/integration.rst`).

Open: nothing in `signoff/pending`. Known limits, which no check judges, are
listed in `doc/release_notes.rst`: SRAM timing and power rest on the kit's
typical-only views and the specification's estimates, the SRAM clocks run
every cycle, and a post made for a connection during its `INIT_CMD` access
is left to software (review row F2).

## Documents

- `doc/interface.rst`: ports, registers and behaviour, the specification that
  the testbench is written from.
- `doc/plan.rst`: the plan, with floorplan, clocking, power grid and the
  derivations of the main sizes.
- `doc/integration.rst`: what chip integration needs, and which view serves
  which step.
- `doc/design_review.rst`: review findings and faults found later, their fixes
  and the tests that cover them.
- `doc/protocol_models.rst`: the two protocol models and what they found.
- `doc/release_notes.rst`: what each release contains and its known limits.
- `handoff/README.rst`: the views handed to chip integration.
- `runs/`: the table of runs (`runs.csv`), the recorded sign-off figures
  (`signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence
  tools, their versions and the steps each one runs.

## Building and testing

The project needs the machine's EDA tools on `PATH`: the sign-off command
`signoff` (only its `SIGNOFF PASS` is sign-off), Verilator, Yosys with SBY,
OpenROAD with OpenSTA, KLayout, rumur for the protocol models, and the four
tools named in `tools/README.rst`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`. Results go to `build/`, which should be a link
to a folder outside the repository. A stage is redone only when the content
of one of its inputs changes.

| command | what it does |
|---|---|
| `make check` | the CI test (`.ci/run`): sign-off's lock, design, bench, coverage and mutants checks at both levels, synthesis and global placement of the slice with its flow checks, the floorplan check, equivalence of the placed slice with the RTL, and sign-off's early checks at both levels |
| `make sim` | the self-checking testbench, all twelve runs |
| `make model` | the two protocol models (not in CI) |
| `make walker-proof` | the proofs of the retirement walker's two surviving mutants |
| `make bist-faults bist-faults-gate` | BIST against planted memory faults, at RTL and on the final netlists |
| `make synth` | synthesis of both levels |
| `make slice-final slice-views` | the slice to GDS, with its LEF and Liberty views |
| `make top-final top-ir` | the top to GDS, and the flow's own drop estimate |
| `make handoff handoff-readback` | the hand-off views of both levels, then each read back |
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, and the project's own checks; `SIGNOFF_FLAGS=--release` holds both levels to the release bars |
