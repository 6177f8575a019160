# Requester acknowledgment engine

The acknowledgment engine of a 400GbE RDMA NIC's go-back-N requester, in
ASAP7 at 900 MHz. It keeps the unacknowledged WQEs of 256 connections,
retires them against ACKs, NAKs and read responses, reports completions and
requests retransmissions. Four identical hardened slices (`ack_slice`, 64
connections and 6 SRAMs each) sit on the switched rail VDD_SW under the
always-on top (`ack_engine`, 3 SRAMs).

![routed top](doc/img/ack_engine.png)

The routed top: the QPN map at the west end, the four slices in a row along
the south edge, the staging SRAMs at the north-east corner, the spine along
the north strip.

**Status: not signed off.** Neither level has a `SIGNOFF PASS` yet. The open
items are listed below and, with their figures, in `signoff/pending`.

## Targets and results

Figures come from commit 4c1c1af, whose RTL is the frozen RTL of commit
8c820d2 and whose layouts were built at commit d8ec43b. Slice figures are
from the sign-off runs `ack_slice_full`, `ack_slice_function` and
`ack_slice_gatesim`, top figures
from `ack_engine_full`, `ack_engine_rest` and `ack_engine_cross`
(`runs/signoff_final.rst`), bench figures from `make sim`. SRAM timing and
power rest on the kit's typical-only SRAM views and the specification's
per-macro power estimates, so those parts are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +0.049 ns (slice), +0.075 ns (top), +0.049 ns flat | `ack_slice_full`, `ack_engine_full`, `make flat-timing` |
| Hold, SS and FF, 10 ps uncertainty | not negative | +0.018 ns (slice), +0.012 ns (top), +0.012 ns flat | same |
| Modes | func, shift, sleep signed off | timing passes in all three at both levels | same |
| Throughput | one descriptor a cycle (1000 a kcycle) | 1000 | `make sim`, `test=workload` |
| Descriptor to retransmit request | at most 12 cycles | 12 (11 when the walk stops in its first cycle) | `make sim`, `test=nak_latency` |
| Slice size | 26,000 cells (est.) | 11,703 synthesized, 15,684 placed; `RETIRE_WIDTH` 4 | `runs/rtl_sizing.rst`, `ack_slice_full` |
| Top size | 17,000 cells (est.) | 17,573 synthesized, 23,181 placed | `ack_engine_full`, `make level-summary` |
| SRAMs | 27 | 27 (6 in each slice, 3 in the top) | |
| Slice outline | near-square, 54% start, channels at most 12 um | 88.02 x 71.01 um, 53.9% at the floorplan, 63.2% placed, 11.98 um channels | `ack_slice_full`, floorplan check |
| Top outline | about 3:1, slices along the south | 445.1 x 182.0 um (2.45:1, derived in the plan) | top layout |
| SLVT share | at most 28% at each level | 5.5% (slice), 0.9% (top) | `make level-summary` |
| Static IR drop, slice | 0.7% of its share | 0.55% | `ack_slice_gatesim` |
| Static IR drop, top | 1.7% of its share, each rail from its own bumps | VDD 1.47%; VSS 1.82% and VDD_SWk 1.77%, over the limit (225 mW in all, 47.8 mW a slice) | `ack_engine_rest` |
| DRC and LVS | clean | clean at both levels | `ack_slice_full`, `ack_engine_full` |
| Isolation simulation | no top flip-flop or output unknown, power-down and power-up complete | passes on the final netlist | `make isolation-sim` |
| Scan | every chain shifts | 4 slice chains of 700 flops, 21 top chains, `pwr_sw_req` high in shift | `make scan-sim-slice scan-sim-top` |


## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan with its derivations, review
  table with a result for every finding, and both protocol models, which
  pass (`make model`).
- RTL of both levels at full size, `RETIRE_WIDTH` 4, frozen at commit 8c820d2
  (`runs/rtl_freeze.rst`).
- Testbench: all twelve runs pass; sign-off's coverage and mutants checks
  pass at both levels (engine 99.0% of lines, 98.0% of branches, 29 of 30
  and 17 of 20 mutants).
- Layout of both levels to GDS. Sign-off passes, at each level, timing in
  every mode at the slow, typical and fast corners, clocks, slew and load,
  constraints and exceptions, placement, routing, grid, DRC, LVS,
  equivalence with the synthesized netlist and with the RTL, structure,
  gate-level simulation of every run, power and crossings; and IR drop on
  the slice and on the top's VDD.
- The project's own checks on the final netlists: isolation simulation,
  scan shift through every chain of both levels, the four-state reset check,
  flat timing across the hierarchy, port-register clocks, the SLVT share, the
  floorplan check and the UPF check.
- Hand-off views (`make handoff`), UPF, bump map, `make signoff`.

Open (each in `signoff/pending` with its figure):

- The top's static IR drop: VSS 1.82% and each VDD_SW net 1.77% against
  1.7%, at the workload window's power (47.8 mW a slice). VDD passes at
  1.47%. The straps are at their widest; more bumps over the slices or a
  source model over each pad's whole area is the next step.
- `wqe_post_ready` stays high while a lone post waits on a full ring, where
  the specification says it falls within a few cycles. The directed run
  `test=post_stop` fails on it and stays out of the twelve regression runs
  until the RTL is fixed.
- The top's levels check, which needs a `SIGNOFF PASS` of the slice from one
  whole run. The slice's last whole run failed only coverage and mutants,
  which now pass with all twelve bench runs (98.5% of lines, 97.0% of
  branches, 26 of 30 and 18 of 20 mutants); a new whole run has not been
  made.
- A post written between a connection init's acceptance in the slice and the
  init's S2 cycle is discarded. The pipeline model shows it; the slice must
  hold such posts. This is the first RTL change after the freeze.
- The locked planned sizes are twice the specification's (52,000 and 34,000
  cells against 26,000 and 17,000). The slice synthesizes to 11,703 cells, far
  under its estimate, at the widest retirement width the specification
  accepts.

Not run: `make signoff` from a clean checkout as one command. Its steps were
run one by one on the same commit, the top's sign-off as a whole run
(`ack_engine_full`) and a second run of the checks that need the bench
(`ack_engine_rest`).

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, power grid and the
  derivations of the main sizes.
- `doc/interface.rst`: ports, registers and behaviour, the specification that
  the testbench is written from.
- `doc/design_review.rst`: review findings, their fixes and the tests that
  cover them.
- `doc/protocol_models.rst`: the two protocol models and what they found.
- `handoff/README.rst`: the views handed to chip integration.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that
  decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence
  tools, their versions and the steps each one runs.

## Building and testing

The project needs the machine's EDA tools on `PATH`: the sign-off command
`signoff` (only its `SIGNOFF PASS` is sign-off), Verilator, Yosys, OpenROAD
with OpenSTA, KLayout, and the four tools named in `tools/README.rst`. The
ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. Results go
to `build/`. A stage is redone only when the content of one of its inputs
changes.

| command | what it does |
|---|---|
| `make check` | the CI test (`.ci/run`): sign-off's lock, design and bench checks at both levels, synthesis and global placement of the slice with its flow checks, the floorplan check, equivalence of the placed slice with the RTL, and sign-off's early constraint checks at both levels |
| `make sim` | the self-checking testbench, all twelve runs |
| `make model` | the two protocol models (not in CI) |
| `make synth` | synthesis of both levels |
| `make slice-final slice-views` | the slice to GDS, with its LEF and Liberty views |
| `make top-final top-ir` | the top to GDS, and the flow's own drop estimate |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and bump map of both levels |
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, and the project's own checks |
