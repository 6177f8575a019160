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

Figures come from commit FIGURE_COMMIT. Slice figures are from the whole
sign-off run `ack_slice_full`, top figures from the whole run
`ack_engine_full`, bench figures from `make sim`; the run records in `runs/`
give the details. SRAM timing and power rest on the kit's typical-only SRAM
views and the specification's per-macro power estimates, so those parts are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +0.049 ns (slice), +0.075 ns (top), +0.049 ns flat | `ack_slice_full`, `ack_engine_full`, `make flat-timing` |
| Hold, SS and FF, 10 ps uncertainty | not negative | +0.018 ns (slice), +0.012 ns (top), +0.003 ns flat | same |
| Modes | func, shift, sleep signed off | timing passes in all three at both levels | same |
| Throughput | one descriptor a cycle (1000 a kcycle) | 1000 | `make sim`, `test=workload` |
| Descriptor to retransmit request | at most 12 cycles | 12 (11 when the walk stops in its first cycle) | `make sim`, `test=nak_latency` |
| Slice size | 26,000 cells (est.) | 11,703 synthesized, 15,684 placed; `RETIRE_WIDTH` 4 | `runs/rtl_sizing.rst`, `ack_slice_full` |
| Top size | 17,000 cells (est.) | 17,573 synthesized, 23,181 placed | `ack_engine_full`, `make level-summary` |
| SRAMs | 27 | 27 (6 in each slice, 3 in the top) | |
| Slice outline | near-square, 54% start, channels at most 12 um | 88.02 x 71.01 um, 53.9% at the floorplan, 63.2% placed, 11.98 um channels | `ack_slice_full`, floorplan check |
| Top outline | about 3:1, slices along the south | 445.1 x 182.0 um (2.45:1, derived in the plan) | top layout |
| SLVT share | at most 28% at each level | 5.5% (slice), 0.9% (top) | `make level-summary` |
| Static IR drop, slice | 0.7% of its share | 0.54% | `ack_slice_full` |
| Static IR drop, top | 1.7% of its share, each rail from its own bumps | VSS 1.52%, VDD_SWk 1.39%, VDD 0.85% (flow estimate at 45.9 mW a slice) | `make top-ir` |
| DRC and LVS | clean | clean at both levels | `ack_slice_full`, `ack_engine_full` |
| Isolation simulation | no top flip-flop or output unknown, power-down and power-up complete | passes on the final netlist | `make isolation-sim` |
| Scan | every chain shifts | 4 slice chains of 700 flops, 21 top chains, `pwr_sw_req` high in shift | `make scan-sim-slice scan-sim-top` |


## Closed and open

STATUS_TEXT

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
