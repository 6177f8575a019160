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

**Status: signed off, release 1.1.** Both levels give `SIGNOFF PASS`, held
to the release bars, from one `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit 8fbcf39, and all 32 steps of that run pass.
Release 1.1 gates every SRAM clock by the enables at its pins, which takes
the engine from 225.4 to 134.4 mW over the workload window. Release notes:
`doc/release_notes.rst`.

## Targets and results

Figures come from one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 8fbcf39 (`runs/signoff_release_1_1.rst`): the
sign-off runs of both levels in it and the project's checks that follow
them. SRAM timing and power rest on the kit's typical-only SRAM views and on
the specification's per-macro power estimates, so those figures are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty; release 1.1 keeps +50 ps | setup slack +65.5 ps (slice), +88.6 ps (top), +65.5 ps flat | `make signoff`, `make flat-timing` |
| Hold, SS and FF, 10 ps uncertainty | not negative in any mode or corner | +18.4 ps (slice), +10.2 ps (top), +10.8 ps flat | same |
| Modes | func, shift, sleep | timing passes in all three at both levels | same |
| Throughput | one descriptor a cycle (1000 a kcycle) | 1000 | `test=workload` |
| Descriptor to retransmit request | at most 12 cycles | 12 (11 when the walk stops in its first cycle) | `test=nak_latency` |
| Power, workload window | release 1.1: engine at most 150 mW, a slice at most 30 mW | 134.4 mW, 27.6 mW a slice (release 1.0: 225.4 and 47.8) | `make signoff` |
| Power by mode | stated with its basis | workload 133.8, idle 84.4, sleep 17.1, shift 88.9 mW, of which 63.4 mW (9.0 asleep) are the fixed per-macro estimates | `make power-modes` |
| SRAM clocks | each pin on its own gate, toggling at its enable's duty | 12 pins a slice and 5 in the top, each on its own gate and toggling at its enable's duty in the workload (the shared gate at its two enables' sum); slew 33 to 36 ps at SS (61 ps on the shared gate), pair skew 0.7 ps or less | `make sram-clocks sram-toggles power-modes` |
| Slice size | 12,000 cells planned (26,000 estimated) | 11,487 synthesized, 15,925 placed; `RETIRE_WIDTH` 4 | `make signoff` |
| Top size | 17,000 cells planned | 16,878 synthesized, 22,683 placed | same |
| Engine | about 121,000 cells estimated, 65,000 planned | 62,779 synthesized over both levels, 86,383 placed | same |
| SRAMs | 27 | 27 (6 in each slice, 3 in the top), each with its own clock gates | |
| Slice outline | near-square, 54% start, channels at most 12 um | 88.02 x 71.01 um (6,250 um2, goal 6,251), channels 11.964 um | `make signoff`, floorplan checks |
| Top outline | about 3:1, slices along the south | 445.07 x 181.98 um (80,993 um2, goal 81,000), 2.45:1 as derived in the plan | `make check-floorplan-top` |
| SLVT share | at most 28% at each level | 1.8% (slice), 1.9% (top) | `make level-summary` |
| Static IR drop, slice | 0.7% share, a tenth of a point to spare | 0.290% | `make signoff` |
| Static IR drop, top | 1.7% share, each rail from its own bumps, a tenth to spare | VSS 0.900%, VDD_SW0 to 3 0.848%, VDD 0.571% | same |
| DRC and LVS | clean | clean at both levels | same |
| Isolation simulation | no top flop or output unknown with the slices off; power-down and power-up complete | passes on the final netlists: all four slices go off and come back, traffic resumes | `make isolation-sim` |
| BIST | March C- on all 27 SRAMs, at RTL and on the final netlists | fault-free pass and every planted fault found in its own unit, 11 fault cases | `test=bist`, `make bist-faults bist-faults-gate` |
| Scan | every chain shifts with `pwr_sw_req` high | 16 slice chains of 700 to 701 flops, 4 top chains of 1,121 to 1,122, one `hclk` chain of 303; `pwr_sw_req` high throughout | `make scan-sim-slice scan-sim-top` |
| Hand-off | GDS, netlists, UPF, bump map, slice views, top timing model | every view read back; the top's model within 2.3 ps of flat timing where each check binds | `make handoff handoff-readback` |

## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan with its derivations, review
  table with a result for every finding, and both protocol models, which
  pass (`make model`).
- RTL of both levels at full size, `RETIRE_WIDTH` 4. Four changes were made
  after the freeze, each with its reason: three for failing cases (review
  rows P4, F1 and F3) and, in release 1.1, the SRAM clock gates for release
  1.0's power report (review rows G1 to G3, g1 and g2). Only `u_state_hi`
  relies on a same-edge read and write of one address, which
  `make collision-runs` shows, so it alone shares one gate between its ports.
- Testbench: twelve runs, locked for release 1.1, with every directed case
  of the review table and of the faults found later, and BIST against
  planted stuck-at and coupling faults. Coverage and mutants pass at both
  levels.
- Layout of both levels to GDS in the frozen outlines. Every sign-off check
  passes at both levels: timing in func, shift and sleep at the slow,
  typical and fast corners, clocks, slew and load, constraints and
  exceptions, placement, routing, grid, static drop on every net, DRC, LVS,
  equivalence, structure, crossings, gate-level simulation of every run,
  power, levels, goals and the recorded figures.
- The project's own checks on the final netlists: isolation simulation, scan
  shift through every chain of both levels, the four-state reset check, flat
  timing across the hierarchy, port-register clocks, the SLVT share, the
  floorplan checks of both levels, the SRAM clock record and toggle rates,
  power by mode, the UPF check, BIST fault runs at RTL and on the netlists,
  exception coverage and the hand-off read-back with the top's timing
  model. Each new check is seen to fail on a bad input.
- Hand-off views (`make handoff`), now with Liberty of the top at three
  corners, UPF, bump map and integration notes (`doc/integration.rst`).

Open: nothing in `signoff/pending`. These remain, and no sign-off check
judges them:

- Ring bank 3's inverted BIST write enable, a surviving mutant of the slice,
  is proved equal only under four written rules that the bench keeps
  (`make bist-write-proof`). A fault that appears in the last elements of a
  BIST pass tells the two apart, and the bench, locked for this release,
  cannot plant it. The slice's two walker survivors and the top's two
  survivors are proved equal (`make walker-proof survivor-proofs`).
- The hand-off SPEF comes from the layout tool's extraction. Against
  sign-off's parasitics the top's model is up to 14.9 ps optimistic at some
  ports, and at the typical corner the model reads 6.3 ps optimistic for
  setup at `cqe_ready` (recorded, not judged; `handoff/README.rst`).
- SRAM timing and power rest on the kit's typical-only views and the
  specification's estimates, and a post made for a connection during its
  `INIT_CMD` access is left to software (review row F2).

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
| `make bist-write-proof survivor-proofs` | the proofs of ring bank 3's BIST write-enable mutant and of the top's two survivors |
| `make collision-runs` | the bench with corrupted same-edge SRAM reads, one macro at a time |
| `make sram-clocks sram-toggles` | each SRAM clock pin's driver, slew, arrival and pair skew, and its toggle rate against its enable |
| `make power-modes` | power in the workload, idle, sleep and shift from gate-level activity |
| `make check-floorplan-top test-check-floorplan-top test-check-sram-clocks` | the top's floorplan check, and the fault tests of the floorplan and SRAM clock checks |
| `make bist-faults bist-faults-gate` | BIST against planted memory faults, at RTL and on the final netlists |
| `make synth` | synthesis of both levels |
| `make slice-final slice-views` | the slice to GDS, with its LEF and Liberty views |
| `make top-final top-ir` | the top to GDS, and the flow's own drop estimate |
| `make handoff handoff-readback` | the hand-off views of both levels, the top's timing model included, then each read back |
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, and the project's own checks; `SIGNOFF_FLAGS=--release` holds both levels to the release bars |
