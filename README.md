# Requester acknowledgment engine

The acknowledgment engine of a 400GbE RDMA NIC's go-back-N requester, in
ASAP7 at 900 MHz. It keeps the unacknowledged WQEs of 256 connections,
retires them against ACKs, NAKs and read responses, reports completions and
requests retransmissions. Four identical hardened slices (`ack_slice`, 64
connections and 6 SRAMs each) sit on the switched rail VDD_SW under the
always-on top (`ack_engine`, 3 SRAMs). The NIC carries two engines, one per
port.

<img src="doc/img/ack_engine_eco.png" alt="routed top" width="480">

The routed top of release 1.2: the QPN map at the west end, the four slices
in a row along the south edge, the staging SRAMs at the north-east corner,
the spine along the north strip.

**Status: signed off, release 1.2.** Release 1.2 makes an init discard the
posts of its connection that were made before it (review row F2), in
hardware, as a functional ECO on the routed layouts of release 1.1. Both
ECO configurations give `SIGNOFF PASS`, held to the release bars, from one
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
347d3e4, and all 41 steps of that run pass. Later commits add documents,
records and pictures only. Release notes: `doc/release_notes.rst`; the
ECO's record: `runs/eco_release_1_2.rst`. Release 1.1 stays buildable from
its commit (4145c66).

## Targets and results

Figures come from one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 347d3e4 (`runs/signoff_release_1_2.rst`): the
sign-off runs of both ECO configurations in it and the project's checks
that follow them. SRAM timing and power rest on the kit's typical-only SRAM
views and on the specification's per-macro power estimates, so those
figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Init and post | the init's acceptance edge divides the connection's posts | every new case passes on the patched RTL and fails on release 1.1's | `make eco-sim eco-sim-base`, sign-off bench |
| Clock `clk_core` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty; release 1.2 keeps +50 ps | setup slack +65.5 ps (slice), +88.6 ps (top), +65.5 ps flat | `make signoff`, `make flat-timing` |
| Hold, SS and FF, 10 ps uncertainty | not negative in any mode or corner | +18.3 ps (slice), +10.3 ps (top), +10.3 ps flat | same |
| Modes | func, shift, sleep | timing passes in all three at both levels | same |
| ECO | outline, pins, pin order, ports, clock tree and every start cell's place kept | slice: 59 cells added, 7 removed, 0 resized, 0 moved, 125 nets rerouted; top: 501 added, 79 removed, 0 resized, 0 moved, 1,376 nets rerouted | sign-off `frozen` |
| Throughput | one descriptor a cycle (1000 a kcycle) | 1000 | `test=workload` |
| Descriptor to retransmit request | at most 12 cycles | 12 (11 when the walk stops in its first cycle) | `test=nak_latency` |
| Power, workload window | engine at most 150 mW, a slice at most 30 mW | 134.8 mW, 27.6 mW a slice (release 1.1: 134.4 and 27.6) | `make signoff` |
| Power by mode | stated with its basis | workload 134.1, idle 84.4, sleep 17.1, shift 89.0 mW, of which 63.4 mW (9.0 asleep) are the fixed per-macro estimates | `make power-modes` |
| SRAM clocks | each pin on its own gate, toggling at its enable's duty | 12 pins a slice and 5 in the top, each on its own gate; slew 33 to 36 ps at SS (61 ps on the shared gate); enable setup +196.3 ps at SS | `make sram-clocks sram-toggles` |
| Slice size | 12,000 cells planned (26,000 estimated) | 11,552 synthesized, 15,977 placed; `RETIRE_WIDTH` 4 | `make signoff` |
| Top size | 17,000 cells planned | 16,991 synthesized, 23,105 placed | same |
| Engine | about 121,000 cells estimated, 65,000 planned | 63,168 synthesized over both levels, 87,013 placed | same |
| SRAMs | 27 | 27 (6 in each slice, 3 in the top), each with its own clock gates | |
| Slice outline | near-square, 54% start, channels at most 12 um | 88.02 x 71.01 um (6,250 um2, goal 6,251), channels 11.964 um | `make signoff`, floorplan checks |
| Top outline | about 3:1, slices along the south | 445.07 x 181.98 um (80,993 um2, goal 81,000), 2.45:1 as derived in the plan | `make check-floorplan-top` |
| SLVT share | at most 28% at each level | 2.0% (slice), 2.9% (top) | `make level-summary` |
| Static IR drop, slice | 0.7% share, a tenth of a point to spare | 0.290% | `make signoff` |
| Static IR drop, top | 1.7% share, each rail from its own bumps, a tenth to spare | VSS 0.900%, VDD_SW0 to 3 0.849%, VDD 0.571% | same |
| DRC and LVS | clean | clean at both levels | same |
| Isolation simulation | no top flop or output unknown with the slices off; power-down and power-up complete | passes on the ECO's netlists | `make isolation-sim` |
| BIST | March C- on all 27 SRAMs, at RTL and on the final netlists | fault-free pass and every planted fault found in its own unit, 11 fault cases at RTL and on the netlists; a fault appearing late in a pass is found | `test=bist`, `make bist-faults bist-faults-gate` |
| Scan | every chain shifts with `pwr_sw_req` high | 16 slice chains of 700 to 701 flops, 4 top chains of 1,121 to 1,122, one `hclk` chain of 303 | `make scan-sim-slice scan-sim-top` |
| Hand-off | GDS, netlists, SPEF, UPF, bump map, slice views, top timing model, read back within 5 ps where each check binds | every view read back; the top's model within 1.6 ps of flat timing on sign-off's parasitics at every port, edge and corner | `make handoff handoff-readback` |

## Closed and open

Closed:

- Specification (`doc/interface.rst`), now with the rule that the edge at
  which the slice accepts an init divides the connection's posts; plan with
  its derivations and a section on how a late functional change is taken by
  ECO; review table with a result for every finding; both protocol models,
  which pass, and the pipeline model's F2 trace, which fails under release
  1.1's rule as it must (`make model`).
- RTL of both levels at full size, `RETIRE_WIDTH` 4. Release 1.1's RTL stays
  as it was signed off and the lock holds it. Release 1.2's change is the
  patch `eco/rtl.patch` (review rows F2, H1 to H5 and h1 to h3).
- Testbench: release 1.1's twelve runs, locked, and the patch
  `eco/tb.patch` with six new case files in `eco/tests/cases`, each failing
  on release 1.1's RTL and passing on the patched RTL. The patched
  testbench's BIST run plants a fault late in a pass, which catches ring
  bank 3's inverted BIST write enable. Coverage and mutants pass at both
  ECO configurations.
- The base: `make` rebuilds release 1.1's layouts, shown equal to a build of
  the release commit cell by cell and wire by wire (`make base-compare`).
- The ECO stage of both levels (`make slice-eco top-eco`): the cones of
  every changed endpoint copied into the routed base, with no start cell
  moved or resized, and the `[frozen]` check passing at both levels.
- Every sign-off check passes at both ECO configurations: timing in func,
  shift and sleep at the slow, typical and fast corners, clocks, slew and
  load, constraints and exceptions, placement, routing, grid, static drop on
  every net, DRC, LVS, equivalence with the resynthesized netlist and with
  the patched RTL, structure, crossings, frozen, gate-level simulation of
  every run, power, levels, goals and the recorded figures.
- The project's own checks on the ECO's netlists, patched RTL and patched
  testbench: isolation simulation, scan shift through every chain of both
  levels, the four-state reset check, equivalence with eqcheck, flat timing
  across the hierarchy, port-register clocks, the SLVT share, the floorplan
  checks of both levels, the ECO's clock-gate check, the SRAM clock record
  and toggle rates, power by mode, the UPF check, BIST fault runs at RTL and
  on the netlists, exception coverage and the hand-off read-back. Each new
  check is seen to fail on a bad input.
- Hand-off views (`make handoff`) from the sign-off runs: netlists and SPEF
  as sign-off extracted them, and timing models of both levels written from
  those parasitics; the top's model read back against flat timing on them
  for each edge of each port.

Open: nothing in `signoff/pending`. These remain, and no sign-off check
judges them:

- SRAM timing and power rest on the kit's typical-only views and the
  specification's estimates.
- The slice keeps the retirement walker's two surviving mutants and the top
  its two, each proved equal at the ports (`make walker-proof
  survivor-proofs`).
- The layout tool's timing model writer leaves out a full adder's `CON` to
  `SN` arc. The top's ECO splits each adder on an input port's worst path
  (one, on `cqe_ready`); a later change that puts one there again would
  make the model optimistic, which the read-back would find.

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
OpenROAD with OpenSTA, KLayout with its `strmcmp`, Yosys's ABC for the ECO's
endpoint proofs, GNU patch, rumur for the protocol models, and the four
tools named in `tools/README.rst`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`. Results go to `build/`, which should be a link
to a folder outside the repository. A stage is redone only when the content
of one of its inputs changes.

| command | what it does |
|---|---|
| `make check` | the CI test (`.ci/run`): sign-off's lock, design, bench, coverage and mutants checks at both levels and at both ECO configurations (after `make eco-sources`), synthesis and global placement of the slice with its flow checks, the floorplan check, equivalence of the placed slice with the RTL, and sign-off's early checks at both levels |
| `make sim` | the self-checking testbench of release 1.1, all twelve runs, on release 1.1's RTL |
| `make eco-sources eco-sim` | the patched RTL and testbench of release 1.2 in `build/eco/src`, and the patched testbench's twelve runs on it (`make eco-sim-base`: on release 1.1's RTL) |
| `make slice-eco top-eco` | the ECO stage of each level on its rebuilt release 1.1 layout, to GDS and views |
| `make base-compare` | the rebuilt release 1.1 layouts against a build of the release 1.1 commit, cell by cell and wire by wire |
| `make check-eco-clock-gates-slice check-eco-clock-gates-top` | every clock pin of an ECO layout under the gate that clocks it in the resynthesized netlist (`test-eco-clock-gates-*`: the check on a faulty copy) |
| `make model` | the two protocol models (not in CI) |
| `make walker-proof` | the proofs of the retirement walker's two surviving mutants |
| `make bist-write-proof survivor-proofs` | the proof of ring bank 3's BIST write-enable mutant under release 1.1's testbench, and of the top's two survivors |
| `make collision-runs` | the bench with corrupted same-edge SRAM reads, one macro at a time |
| `make sram-clocks sram-toggles` | each SRAM clock pin's driver, slew, arrival and pair skew, and its toggle rate against its enable |
| `make power-modes` | power in the workload, idle, sleep and shift from gate-level activity |
| `make check-floorplan-top test-check-floorplan-top test-check-sram-clocks` | the top's floorplan check, and the fault tests of the floorplan and SRAM clock checks |
| `make bist-faults bist-faults-gate` | BIST against planted memory faults, at RTL and on the final netlists |
| `make synth` | synthesis of both levels |
| `make slice-final slice-views` | the slice to GDS, with its LEF and Liberty views |
| `make top-final top-ir` | the top to GDS, and the flow's own drop estimate |
| `make handoff handoff-readback` | the hand-off views of both levels, the top's timing model included, then each read back |
| `make signoff` | from a clean checkout: release 1.1's layouts of both levels, the ECO of both, the sign-off command on both ECO configurations, and the project's own checks on the ECO's netlists, patched RTL and patched testbench; `SIGNOFF_FLAGS=--release` holds both levels to the release bars |
