# Requester acknowledgment engine

The acknowledgment engine of a 400GbE RDMA NIC's go-back-N requester, in
ASAP7 at 900 MHz. It keeps the unacknowledged WQEs of 256 connections,
retires them against ACKs, NAKs and read responses, reports completions and
requests retransmissions. Four identical hardened slices (`ack_slice`, 64
connections and 6 SRAMs each) sit on the switched rail VDD_SW under the
always-on top (`ack_engine`, 3 SRAMs). The NIC carries two engines, one per
port.

<img src="doc/img/ack_engine_spares.png" alt="spare groups of the top" width="600">

The top of release 1.3 with its spare cells marked: the QPN map at the west
end, the four slices in a row along the south edge, the staging SRAMs at
the north-east corner, the spine along the north strip, 89 spare groups
(red) and a cluster beside each SRAM's pins (blue). The routed top is in
`doc/img/ack_engine.png` and the slice's spares in
`doc/img/ack_slice_spares.png`.

**Status: signed off, release 1.3.** Release 1.3 is the next all-layer base of the
block. Release 1.2's change (an init discards the posts of its connection
made before it) is folded into the sources, and both levels are laid out
again from them with spare cells for metal-only changes. Its function is
exactly release 1.2's. Both levels give `SIGNOFF PASS`, held to the release bars,
from one `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
commit f5cf064, and all 49 steps of that run pass (`runs/release_1_3.rst`).
An earlier clean run of b4a9674 passed 48 of them; its failing step, the
selftest of the slice model's read-back, is what f5cf064 fixes. Later
commits add documents, records and pictures only. Release notes:
`doc/release_notes.rst`; the release's record: `runs/release_1_3.rst`.

Earlier releases stay buildable from their commits. Release 1.2 (commit
347d3e4) is built with `make eco-sources` and then `make slice-eco
top-eco` in a checkout of that commit, which `make release-1-2` does in
`build/release_1_2`; its final layouts are the start of this release's
`[frozen]` tables. Release 1.1 is commit 4145c66 (`make slice-final
slice-views top-final`).

## Targets and results

Figures come from one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit f5cf064 (`runs/release_1_3.rst`): the sign-off runs of
both levels in it and the project's checks that follow them. SRAM timing and power rest on the kit's
typical-only SRAM views and on the specification's per-macro power
estimates, so those figures are estimates. Release 1.2's figures are in
parentheses.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | release 1.2's | all twelve bench runs and the release 1.2 cases pass on the folded sources; coverage and mutants pass at both levels | `make sim`, sign-off `bench`, `coverage`, `mutants` |
| Clock `clk_core` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty; release 1.3 keeps +50 ps | setup slack +70.9 ps (slice), +59.5 ps (top), +59.6 ps flat (+65.5, +88.6, +65.5) | `make signoff`, `make flat-timing` |
| Hold, SS and FF, 10 ps uncertainty | not negative in any mode or corner | +18.2 ps (slice), +13.1 ps (top), +13.1 ps flat (+18.3, +10.3, +10.3) | same |
| Modes | func, shift, sleep | timing passes in all three at both levels | same |
| Frozen | outline, pins, pin order and ports of release 1.2's final layouts | kept at both levels | sign-off `frozen` |
| Spare cells | groups within 20 um of every logic cell, a cluster beside each SRAM, fit for release 1.2's slice change | slice 19 groups and 6 clusters (517 cells with ties), worst reach 18.50 um; top 89 groups and 3 clusters (2,246 cells), worst reach 18.76 um; the fit check finds the change in 109 of the spares near the post path | `make check-spares-slice check-spares-top check-spare-fit` |
| Spare detour | 40 um detour at SS beside the 50 ps setup margin | median 52 ps (slice) and 50 ps (top) through the x2 buffer, 61 ps at x1 | `make spare-detour-slice spare-detour-top` |
| Throughput | one descriptor a cycle (1000 a kcycle) | 1000 | `test=workload` |
| Descriptor to retransmit request | at most 12 cycles | 12 (11 when the walk stops in its first cycle) | `test=nak_latency` |
| Power, workload window | engine at most 150 mW, a slice at most 30 mW | 135.0 mW, 27.6 mW a slice (134.8 and 27.6) | `make signoff` |
| Power by mode | stated with its basis | workload 134.4, idle 85.1, sleep 17.5, shift 89.0 mW (134.1, 84.4, 17.1, 89.0), of which 63.4 mW (9.0 asleep) are the fixed per-macro estimates | `make power-modes` |
| Slice size | 12,000 cells planned (26,000 estimated) | 11,552 synthesized, 16,280 placed of which 517 spare and tie cells; `RETIRE_WIDTH` 4 | `make signoff`, `make level-summary` |
| Top size | 17,000 cells planned | 17,269 synthesized, 25,290 placed of which 2,246 spare and tie cells | same |
| SRAMs | 27 | 27 (6 in each slice, 3 in the top), each with its own clock gates | |
| Slice outline | near-square, 54% start, channels at most 12 um | 88.02 x 71.01 um (6,250 um2, goal 6,251), channels 11.964 um | `make signoff`, floorplan checks |
| Top outline | about 3:1, slices along the south | 445.07 x 181.98 um (80,993 um2, goal 81,000), 2.45:1 as derived in the plan | `make check-floorplan-top` |
| SLVT share | at most 28% at each level | 2.4% (slice), 1.3% (top) | `make level-summary` |
| Static IR drop, slice | 0.7% share, a tenth of a point to spare | 0.289% (0.290%) | `make signoff` |
| Static IR drop, top | 1.7% share, each rail from its own bumps, a tenth to spare | VSS 0.901%, VDD_SW0 to 3 0.849%, VDD 0.572% (0.900%, 0.849%, 0.571%) | same |
| DRC and LVS | clean | clean at both levels | same |
| Isolation simulation | no top flop or output unknown with the slices off; power-down and power-up complete | passes on the final netlists; every top flip-flop, the 178 spare ones included, is known | `make isolation-sim` |
| BIST | March C- on all 27 SRAMs, at RTL and on the final netlists | fault-free pass and every planted fault found in its own unit, 11 fault cases at RTL and on the netlists | `test=bist`, `make bist-faults bist-faults-gate` |
| Scan | every chain shifts with `pwr_sw_req` high; spares in no chain | 16 slice chains of 700 to 701 flops, 4 top chains of 1,121 to 1,122, one `hclk` chain of 303; the 330 spare flip-flops (38 a slice, 178 in the top) in none | `make scan-sim-slice scan-sim-top` |
| Hand-off | GDS, netlists, SPEF, UPF, bump map, slice views, top timing model, spare ledgers, read back within 5 ps where each check binds | every view read back; the slice's model within 0.5 ps of the slice's own timing, and the top's within 0.6 ps of flat timing, on sign-off's parasitics at every port group, edge and corner, but for the scan inputs' hold at +3.8 to +4.2 ps | `make handoff handoff-readback` |

## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan with its derivations and the
  spare cells' design, and the review table with a result for every
  finding, rows I1 to I5 and i1 to i3 included; both protocol models and
  the pipeline model (`make model`).
- RTL of both levels at full size, `RETIRE_WIDTH` 4, and the testbench:
  release 1.2's patched files, locked. `eco/` holds no patch.
- Both levels laid out again with the spare stage, and every sign-off check
  passing at both: timing in func, shift and sleep at the slow, typical and
  fast corners, clocks, slew and load, constraints and exceptions,
  placement, routing, grid, static drop on every net, DRC, LVS, equivalence
  with the synthesized netlist and the RTL, structure, crossings, frozen
  against release 1.2, gate-level simulation of every run, power, levels,
  goals and the recorded figures.
- The spare checks of both levels and the fit check, each seen to fail on a
  bad layout, and the scan checks' spare rule with a spare stitched into a
  chain as its fault case.
- The project's own checks on the final netlists: isolation simulation,
  scan shift through every chain, the four-state reset check, equivalence
  with eqcheck, flat timing, port-register clocks, the SLVT share, the
  floorplan checks, the SRAM clock record and toggle rates, power by mode,
  the UPF check, BIST fault runs, exception coverage, the ECO tools' checks
  on this release's layouts, and the hand-off read-back of both levels'
  timing models.

Open: nothing in `signoff/pending`. These remain, and no sign-off check
judges them:

- The 40 um detour through a spare costs about 50 ps at SS at x2, twice the
  plan's first estimate, so a fix through a spare at the full reach takes
  the whole setup margin; a fix on a tighter path must use a nearer spare.
- The spares are sized for a control fix of release 1.2's slice change; a
  change of the size of release 1.2's top change is an all-layer change.
- SRAM timing and power rest on the kit's typical-only views and the
  specification's estimates.
- The slice keeps the retirement walker's two surviving mutants and the top
  its two, each proved equal at the ports (`make walker-proof
  survivor-proofs`).
- The full adder split keeps the `CON` to `SN` arc off the ports' worst
  setup paths at both levels; hold paths are not searched, and the
  read-back of both models is what would find an adder there.
- The top's worst setup path, an `rx_desc_data` input at +59.5 ps, runs
  through hold buffers that the flow sizes from estimates; builds that gave
  it one more kept only +35 to +49 ps.
- A spare that a later change marks used is exempt from the tie and open
  rules; that it matches the change's netlist rests on the change's own
  equivalence checks.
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
endpoint proofs, GNU patch, rumur for the protocol models, Python 3 with
NumPy (the spare stage's points, the spare pictures), and the four tools
named in `tools/README.rst`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`. Results go to `build/`, which should be a link
to a folder outside the repository. A stage is redone only when the content
of one of its inputs changes.

| command | what it does |
|---|---|
| `make check` | the CI test (`.ci/run`): sign-off's lock, design, bench, coverage and mutants checks at both levels, synthesis and placement of the slice with its flow checks, the floorplan check, equivalence of the placed slice with the RTL, and sign-off's early checks at both levels |
| `make sim` | the self-checking testbench, all twelve runs |
| `make model` | the two protocol models and the pipeline model (not in CI) |
| `make synth` | synthesis of both levels |
| `make slice-final slice-views` | the slice to GDS, with its LEF and Liberty views |
| `make top-final top-ir` | the top to GDS, and the flow's own drop estimate |
| `make release-1-2` | release 1.2's final layouts, built from its commit in `build/release_1_2`, for the `[frozen]` tables |
| `make spare-ledgers check-spares-slice check-spares-top check-spare-fit` | each level's spare ledger from its final layout, the spare checks and the fit check (`test-check-spares-*`, `test-check-spare-fit`: the checks on faulty copies) |
| `make spare-detour-slice spare-detour-top spare-pictures` | the 40 um detour's delay at SS, and the pictures that mark the spares |
| `make slice-eco top-eco` | the ECO stage of each level on this release's layouts, for a later change patched in `eco/` |
| `make check-eco-clock-gates-slice check-eco-clock-gates-top` | every clock pin of a layout under the gate that clocks it in the synthesized netlist (`test-eco-clock-gates-*`: the check on a faulty copy) |
| `make walker-proof survivor-proofs` | the proofs of the surviving mutants |
| `make collision-runs` | the bench with corrupted same-edge SRAM reads, one macro at a time |
| `make sram-clocks sram-toggles` | each SRAM clock pin's driver, slew, arrival and pair skew, and its toggle rate against its enable |
| `make power-modes` | power in the workload, idle, sleep and shift from gate-level activity |
| `make check-floorplan-top test-check-floorplan-top test-check-sram-clocks` | the top's floorplan check, and the fault tests of the floorplan and SRAM clock checks |
| `make bist-faults bist-faults-gate` | BIST against planted memory faults, at RTL and on the final netlists |
| `make handoff handoff-readback` | the hand-off views of both levels, the timing models and spare ledgers included, then each read back |
| `make signoff` | from a clean checkout: both levels to GDS, release 1.2's layouts, the sign-off command on both levels, and the project's own checks; `SIGNOFF_FLAGS=--release` holds both levels to the release bars |
