# Mirepoix-TXS

Mirepoix-TXS is the NVMe/TCP target transmit scheduler of a storage-offload NIC. One instance
serves one 200 Gb/s port and 1,024 connections. It queues completions and write commands from the
NVMe back end, C2H data descriptors and H2C-complete releases from the DMA engine, and send-window
grants from the TCP engine, and it sends one PDU header a cycle (CapsuleResp, C2HData or R2T) to
the TCP transmit engine. Connections are chosen by deficit round robin within each connection's
send-window credit and, for an R2T, below its outstanding-R2T limit. The block is one flat level
in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 16 SRAM macros and a hot set of
`HOT_ENTRIES` = 32 cached connections.

![Routed block, run 007](runs/layout.png)

The routed block of run 007: the payload and link SRAMs on the west, the context and credit
banks around the hot set in the middle, the builder on the east.

## Targets and results

Each figure names the run and commit that gave it. Run 008 (commit a6cffd5) is the latest layout,
on the reworked core of 304a964, and ran sign-off's `drc`, `electrical` and `slack` groups only.
Run 006 (commit 6dd0997, the core before its rework) is the only whole sign-off run so far.

| target | specification | measured | source |
|---|---|---|---|
| header rate, 16 busy connections | 100% | 100% (`bench_header_rate_pct`) | testbench, commit 0436bc1 |
| completion latency, cold connection | at most 12 cycles | 11 (`bench_cpl_latency_cycles`) | testbench, commit 0436bc1 |
| setup at SS, `func`, 952 ps | slack >= 0 | +34.4 ps (sign-off) | run 008 |
| hold at FF | slack >= 0 | +1.0 ps (sign-off) | run 008 |
| core clock skew, all corners, 5% derate | at most 60 ps | 79.0 / 67.3 / 63.2 ps at SS / TT / FF (own check, open); 43.4 ps by sign-off's reading | run 008; run 006 |
| clock slew at registers, TT | at most 60 ps | 53.3 ps (run 006); 106.2 ps once every port got a buffer (run 007, open) | runs 006, 007 |
| port skew | within 30 ps of the mean arrival | 27.8 ps | run 006 |
| SLVT share of instances | at most 25% | 9.7% | run 008 |
| banned cells (FA, HA, XOR2xp5, XNOR2xp5) in the frozen netlist | ECO changes at most 10% | 0 (synthesis bars FAx1) | run 008 |
| starting utilization | 62% | 61.96% at the floorplan, core 260.8 x 173.9 um | CI placement, commit bdb935e |
| placed cells | about 80,000 | 86,554 synthesized, 109,985 logic cells after the tree and repair | run 008 |
| router violations | 0 | 0 | run 008 |
| DRC | no class beyond a stock block's | 19 markers of V7.M7.EN.1 in the upper grid's via stacks (open) | run 008 |
| electrical | clean | 27 ports lost their buffer in later repair, 3 pins at 337 ps of slew (open) | run 008 |
| LVS | clean | passes | run 006 |
| idle power | at most 15% of full load | not measured yet | open |
| static IR drop | at most 3% a rail | not run yet | open |

## What is closed and what is open

Closed:
- The specification, the interface, the design review table, two Murphi models of the hot-set
  ownership and the context pipeline, and a Python reference model with its tests.
- The whole RTL at full size, and a self-checking testbench of twelve runs, all passing.
- Constraints for both modes, synthesis, floorplan, power grid, placement with 17 scan chains,
  clock tree, routing, routed repair and GDS.
- CI: the reference model's tests, the testbench and mutants, the flow through detailed routing
  (stopping on any router violation or negative routed slack that `signoff/pending` doesn't list),
  the early sign-off of the placed design, equivalence of the placed netlist with the RTL, and the
  floorplan and scan rules check. At commit 08bb8d9 the routed design read +37.4 ps of setup slack
  at SS and +3.5 ps of hold slack at FF in the flow's final report.

Open:
- SIGNOFF PASS has not been reached. The upper grid's via stacks still break V7.M7.EN.1, later
  repair removes some port buffers, and the checks that need the testbench (gate simulation,
  coverage, power, IR drop) have not run on a routed layout yet, since the testbench was not in
  the commit of the whole sign-off run.
- Mutants: 24 of 30 caught (80%, at least 85% needed); listed in `signoff/pending`.
- Core skew in the project's own check is over 60 ps at every corner, and clock slew rose past
  60 ps once the port buffers crowded the edge bands.
- Coverage is not in CI yet, and the scan shift simulation, the four-state reset check and the
  idle power script are not written.
- RTL freeze is not declared, and the kit-update ECO has not started.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation
and equivalence, with their versions and the step each runs), OpenROAD, KLayout, Murphi's rumur
for `make model`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants`, the flow through routing, `signoff run --early` on the placed DEF, routed slack check, equivalence, floorplan check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `gds` | one stage each, into `build/`; a stage is redone when its inputs' content changes |
| `make check-floorplan`, `check-route`, `check-skew`, `check-vt`, `check-banned` | the project's own checks of targets that sign-off does not measure |
| `make signoff` | the whole sign-off on the routed design (about 36 minutes, 36 GB) |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; it can be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and the microarchitecture.
- `doc/interface.rst`: ports, fields, registers and what is seen at them.
- `doc/design_review.rst`: the review table and what covers each row.
- `doc/models.rst`, `doc/verification.rst`: the Murphi models and the testbench.
- `runs/`: the run table and a record of each run that decided something.
