# Requester acknowledgment engine

The acknowledgment engine of a 400GbE RDMA NIC's go-back-N requester, in
ASAP7 at 900 MHz. It keeps the unacknowledged WQEs of 256 connections,
retires them against ACKs, NAKs and read responses, reports completions and
requests retransmissions. Four identical hardened slices (`ack_slice`, 64
connections and 6 SRAMs each) sit on the switched rail VDD_SW under the
always-on top (`ack_engine`, 3 SRAMs). The NIC carries two engines, one per
port.

<img src="doc/img/ack_engine_spares.png" alt="spare groups of the top" width="600">

The top of release 1.4 with its spare cells marked: the QPN map at the west
end, the four slices in a row along the south edge, the staging SRAMs at
the north-east corner, the spine along the north strip, 82 spare groups
(red) and a cluster beside each SRAM's pins (blue). The routed top is in
`doc/img/ack_engine.png` and the slice's spares in
`doc/img/ack_slice_spares.png`.

**Status: signed off, release 1.4.** Release 1.4 mends three faults of
release 1.3's RTL (an init issued during a slice BIST had no effect, a
slice's BIST result was lost over a power cycle, a core reset could end an
answered access with cleared words) and times `hresetn` as the `hclk` input
that it is. Release 1.3's sources stay as they are: the changes are patches
in `patches/`, which `make` applies to a copy in `build/src`, and both levels
are laid out again from the patched sources. Both levels give `SIGNOFF PASS`,
held to the release bars, from one `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of commit 6b8a5c1, and all 50 steps of that run pass (`runs/release_1_4.rst`).
Later commits add documents and records only. Release notes:
`doc/release_notes.rst`; the release's record: `runs/release_1_4.rst`.

Earlier releases stay buildable from their commits. Release 1.3 is commit
f5cf064 (`make slice-final slice-views top-final`), which `make release-1-3`
builds in `build/release_1_3`; its final layouts are the start of this
release's `[frozen]` tables. Release 1.2 (commit 347d3e4) is built with
`make eco-sources` and then `make slice-eco top-eco` in a checkout of that
commit, and release 1.1 is commit 4145c66 (`make slice-final slice-views
top-final`).

## Targets and results

Figures come from one `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 6b8a5c1 (`runs/release_1_4.rst`): the sign-off runs of
both levels in it and the project's checks that follow them. SRAM timing and power rest on the kit's
typical-only SRAM views and on the specification's per-macro power
estimates, so those figures are estimates. Release 1.3's figures are in
parentheses.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | release 1.3's, with the three faults mended | all twelve bench runs pass on the patched sources, the three new cases among them; each new case fails on release 1.3's sources; coverage and mutants pass at both levels | `make sim sim-cases-base`, sign-off `bench`, `coverage`, `mutants` |
| Clock `clk_core` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty; +50 ps kept for a spare detour | setup slack +69.2 ps (slice), +65.9 ps (top), +65.9 ps flat (+70.9, +59.5, +59.6) | `make signoff`, `make flat-timing` |
| Hold, SS and FF, 10 ps uncertainty | not negative in any mode or corner | +17.8 ps (slice), +11.3 ps (top), +11.4 ps flat (+18.2, +13.1, +13.1) | same |
| Modes | func, shift, sleep | timing passes in all three at both levels | same |
| `hresetn` | an `hclk` input, 0 to 50% of `hclk` outside, hold checked, in func and sleep | setup +631.5 ps into the register block at SS, hold +23.5 ps at FF (release 1.3 bounded it to 2.0 ns inside with no hold check) | sign-off `slack` |
| Frozen | outline, pins, pin order and ports of release 1.3's final layouts | kept at both levels | sign-off `frozen` |
| Spare cells | groups within 20 um of every logic cell, a cluster beside each SRAM, fit for release 1.2's slice change | slice 18 groups and 6 clusters (492 cells with ties), worst reach 18.58 um; top 82 groups and 3 clusters (2,071 cells), worst reach 18.74 um; the fit check finds the change in 109 of the spares near the post path | `make check-spares-slice check-spares-top check-spare-fit` |
| Spare detour | 40 um detour at SS beside the 50 ps setup margin | median 51.5 ps (slice) and 52.4 ps (top) through the x2 buffer, 61 ps at x1 | `make spare-detour-slice spare-detour-top` |
| Throughput | one descriptor a cycle (1000 a kcycle) | 1000 | `test=workload` |
| Descriptor to retransmit request | at most 12 cycles | 12 (11 when the walk stops in its first cycle) | `test=nak_latency` |
| Power, workload window | engine at most 150 mW, a slice at most 30 mW | 135.2 mW, 27.7 mW a slice (135.0 and 27.6) | `make signoff` |
| Power by mode | stated with its basis | workload 134.5, idle 85.0, sleep 17.4, shift 89.1 mW (134.4, 85.1, 17.5, 89.0), of which 63.4 mW (9.0 asleep) are the fixed per-macro estimates | `make power-modes` |
| Slice size | 12,000 cells planned (26,000 estimated) | 11,610 synthesized, 16,447 placed of which 492 spare and tie cells; `RETIRE_WIDTH` 4 | `make signoff`, `make level-summary` |
| Top size | 17,000 cells planned | 17,210 synthesized, 25,849 placed of which 2,071 spare and tie cells | same |
| SRAMs | 27 | 27 (6 in each slice, 3 in the top), each with its own clock gates | |
| Slice outline | near-square, 54% start, channels at most 12 um | 88.02 x 71.01 um (6,250 um2, goal 6,251), channels 11.964 um | `make signoff`, floorplan checks |
| Top outline | about 3:1, slices along the south | 445.07 x 181.98 um (80,993 um2, goal 81,000), 2.45:1 as derived in the plan | `make check-floorplan-top` |
| SLVT share | at most 28% at each level | 2.3% (slice), 3.1% (top) | `make level-summary` |
| Static IR drop, slice | 0.7% share, a tenth of a point to spare | 0.358% (0.289%) | `make signoff` |
| Static IR drop, top | 1.7% share, each rail from its own bumps, a tenth to spare | VSS 0.903%, VDD_SW0 to 3 0.849% to 0.851%, VDD 0.603% (0.901%, 0.849%, 0.572%) | same |
| DRC and LVS | clean | clean at both levels | same |
| Isolation simulation | no top flop or output unknown with the slices off; power-down and power-up complete | passes on the final netlists: all four slices go off and come back, and no top flip-flop or output that was known goes unknown (3,196 of 4,968 top flip-flops and 186 of 252 outputs are known at the end of the run) | `make isolation-sim` |
| BIST | March C- on all 27 SRAMs, at RTL and on the final netlists | fault-free pass and every planted fault found in its own unit, 11 fault cases at RTL and on the netlists; each slice's result kept over a power cycle | `test=bist`, `make bist-faults bist-faults-gate` |
| Scan | every chain shifts with `pwr_sw_req` high; spares in no chain | 16 slice chains of 700 to 701 flops, 4 top chains of 1,124 to 1,125, one `hclk` chain of 303; the 308 spare flip-flops (36 a slice, 164 in the top) in none | `make scan-sim-slice scan-sim-top` |
| Hand-off | GDS, netlists, SPEF, UPF, bump map, slice views, top timing model, spare ledgers, read back within 5 ps where each check binds | every view read back; the top's model within 2.6 ps of flat timing at every port group, edge and corner (the scan ports' hold at worst), and the slice's within 0.3 ps of the slice's own timing but for the setup of `rst_n` at SS, where the model reads 7.7 ps less slack | `make handoff handoff-readback` |

## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan with its derivations and the
  spare cells' design, and the review table with a result for every
  finding, rows J1 to J4 included; both protocol models and the pipeline
  model (`make model`).
- RTL of both levels at full size, `RETIRE_WIDTH` 4, and the testbench:
  release 1.3's files, locked, with this release's patches in `patches/`
  (the three mends, a bench case for each, and a check of `ahb_hreadyout`
  and `ahb_hresp` at every release of `hresetn`). `eco/` holds no patch.
- `hresetn` timed as an `hclk` input with the AHB-Lite budget in func and
  sleep, hold checked, and its crossing into `clk_core` bounded as before.
- Both levels laid out again from the patched sources, and every sign-off check
  passing at both: timing in func, shift and sleep at the slow, typical and
  fast corners, clocks, slew and load, constraints and exceptions,
  placement, routing, grid, static drop on every net, DRC, LVS, equivalence
  with the synthesized netlist and the RTL, structure, crossings, frozen
  against release 1.3, gate-level simulation of every run, power, levels,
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
- The top's worst setup path, an `rx_desc_data` input at +65.9 ps, runs
  through hold buffers that the flow sizes from estimates; release 1.3's
  builds that gave it one more kept only +35 to +49 ps.
- No spare is used yet, so a metal-only change and the `base_layers` table
  of `[frozen]` wait for a later fix; this release was laid out again.
- After a slice BIST is started, its kept result reads the old value for
  three cycles; that no register read falls inside them rests on the
  handshake's length.
- The slice flow's global route lets one edge over its adjusted capacity by
  one track go on to detailed routing (the final slice had none).
- Sign-off's checks also pass release 1.3's top under this release's
  limits, whose bound on `hresetn` with no hold check takes precedence over
  the budget, so the constraints themselves show that `hresetn` is now
  timed.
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
| `make check` | the CI test (`.ci/run`): the patched sources, the new bench cases on release 1.3's sources, sign-off's lock, design, bench, coverage and mutants checks at both levels, synthesis and placement of the slice with its flow checks, the floorplan check, equivalence of the placed slice with the RTL, and sign-off's early checks at both levels |
| `make sources` | release 1.3's sources with `patches/*.patch` applied, in `build/src`, which the design files name |
| `make sim` | the self-checking testbench on the patched sources, all twelve runs |
| `make sim-cases-base` | the three new bench cases on release 1.3's sources, each of which must fail |
| `make model` | the two protocol models and the pipeline model (not in CI) |
| `make synth` | synthesis of both levels |
| `make slice-final slice-views` | the slice to GDS, with its LEF and Liberty views |
| `make top-final top-ir` | the top to GDS, and the flow's own drop estimate |
| `make release-1-3` | release 1.3's final layouts, built from its commit in `build/release_1_3`, for the `[frozen]` tables |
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
| `make signoff` | from a clean checkout: both levels to GDS, release 1.3's layouts, the sign-off command on both levels, and the project's own checks; `SIGNOFF_FLAGS=--release` holds both levels to the release bars |
